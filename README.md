# Careen-L1D

Careen-L1D is the 64 KB, four-way, sum-addressed L1 data cache of one server core, in ASAP7 at 800 MHz. It serves two loads and one store a cycle from the load-store unit, takes 512-bit line fills and returns evictions on the L2 side, and has AXI4-Lite registers for way disable, error log and error injection. It is built as eight identical hardened bank partitions (`l1d_bank`, six SRAM macros each, 48 in all) under the top level `careen_l1d`, about 161,000 cells after synthesis. Release 1.1 clocks each macro and each register group that holds its value through its own clock gate, release 1.2 keeps every shape of both levels' layouts inside their outlines, and release 1.3 keeps the INJECT command and the response outputs right across a reset of one clock domain in mid-traffic (`runs/reset_domains.rst`).

![Careen-L1D, routed](doc/images/careen_l1d_small.png)

**Status: release 1.3 is signed off at both levels.** From a clean checkout, `make signoff` of commit 88359a1 gave SIGNOFF PASS for the bank partition `l1d_bank` (28 passed, signoff-57) and for the top `careen_l1d` (29 passed, signoff-58) on route-18, and the project's own checks passed on the same runs (flat-14). `make handoff` built every view, with its clock references taken one corner a session (`runs/release_1_3.rst`). `make release` of commit a6a4f60, whose code is that of 88359a1, gave SIGNOFF PASS with the release bars at both levels (29 and 30 passed, record 18 of 18 each, release-6). No row is pending. Release 1.2 (commit 253ea4d, with 7fd5663's figures) and release 1.0 (commit 9851da9) are signed off; release 1.1 (commit 7213a64) is not signed off at the top. No earlier release was rebuilt for release 1.3.

## Targets and results

All figures come from the clean-checkout `make signoff` of commit 88359a1 (route-18, signoff-57 and signoff-58) and `make checks` on its runs (flat-14), unless the Run column names another run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, 0.63 V, 100 C | 1.25 ns | setup slack +118.8 ps in the top's run, +79.9 ps in the bank's; flat across both levels +114.3 ps at SS, +249.5 ps at FF, the worst flat path running from `rst_n` to a ready output at `rst_n`'s 300 ps input budget (at the 560 ps of the other core inputs it would fail by about 146 ps) | sign-off slack check; `make checks` (flat timing) |
| Clock `axi_clk` | 2.5 ns, synchronous half rate | timed with `clk` in the same runs, no failing path | sign-off slack check |
| Hold at SS and FF, 10 ps uncertainty | met | top's run +12.9 ps (FF); flat +38.5 ps at SS, +12.9 ps at FF; bank's run +18.5 ps (FF) | sign-off slack check; flat timing |
| Cross-boundary hold | met | top to bank +56.5 ps, bank to top +38.9 ps at FF | flat timing |
| Modes | func and shift | both timed; shift hold as func, setup +7,625.8 ps | flat timing |
| Clock insertion across both levels | at most 595 ps | 442.9 ps at SS, 267.6 ps at FF | flat timing |
| Clock skew across both levels | at most 100 ps | 43.4 ps at SS, 30.1 ps at FF; every gated group's latest register within 442.9 ps at SS | flat timing; clock report of the hand-off (`runs/reports/careen_l1d_clock_report_1_3_route18.txt`) |
| Clock-gating checks | met at SS in both modes | no failing gating check in either mode | sign-off slack check, both levels |
| Power, workload at 1.25 ns, TT | at most 22.6 mW a bank, 8.2 mW top's own, 189 mW block | 18.13 mW a bank, 7.80 mW top's own, 152.83 mW block | sign-off power check, both levels (`runs/top_power_1_3.rst`) |
| Load latency | 5 cycles, ECC flags 1 later | checked in every bench run | bench at both levels |
| Throughput | load_rate 2.0, store_rate 1.0 | 2.000 and 1.000 | workload run, both levels' sign-off runs |
| Hold buffers | under 10% of cell area | 3.60% of 29,439 um2 (16,372 cells) | `make checks` (cell mix) |
| SLVT cells | at most 32% | 1.09% of 200,559 placed cells | `make checks` (cell mix) |
| Static IR drop | 1.0% bank, 2.0% top | bank 0.20%; top 1.26%, fed at all its M9 pin shapes (no bump map yet) | both levels' sign-off runs |
| Die area (locked goals) | at most 12,106 um2 bank, 131,290 um2 top | 11,932.9 and 130,469.8 um2 | sign-off goals check |
| Starting utilization of the bank | 53% | 53.07% | `make cell-mix-floorplan` |
| Global route overflow | none before detailed routing | no gcell edge short of tracks at either level; top 10 edges over the reserved capacity after the first global route and 4 after the repair, bank 4 and none, each with free tracks; the detailed routes are clean | route-18 (`runs/top_power_1_3.rst`) |
| Metal inside the outline | every shape inside the die | no shape of either level's GDS past its die, and no pin or obstruction of either abstract past its outline | `make gds-outline` (both levels), hand-off abstract check |
| Scan | every chain shifts | 10 chains (8 x 3,799, 2,896 and 62 flops), no mismatch | `make checks` (scan shift) |
| Reset | no control output unknown after reset | 0 unknown bits over 246 cycles | `make checks` (four-state reset check) |
| Reset of one domain in mid-traffic | legal and tested | 5 tests of `careen_l1d_reset_tb` pass; 4 of them fail on release 1.2's RTL | extra bench in the coverage and mutants checks (`runs/reset_domains.rst`) |
| Gate-level simulation | every bench run passes on both netlists | 24 of 24 at each level in the sign-off check; 24 of 24 in `make gatesim-top` | sign-off gatesim, both levels; `make gatesim-top` |
| Cells | about 20,000 a bank, 12,000 at the top | 18,700 a bank, 11,760 at the top after synthesis | sign-off size check |

SRAM timing, power and IR figures rest on the macros' typical-only views, with a 10% derate at SS and FF, and are estimates. The locked limits give each level a `cells` figure of twice its estimate (40,000 a bank and 24,000 at the top). It is a planning ceiling for the size check, because synthesis settings alone move a count by half, and the table above compares the counts with the requirements' own estimates. Each draw of the sign-off command's deck judges 36 of the bank's 120 windows and 278 of the top's 1,387. On release 1.3 only the default draws ran, and found no fault; a fault outside their windows would not be seen. runs/index.rst lists every run.

## Open items

- The bank's synthesized netlist is proven against the RTL in two steps, through the placed netlist (`make equiv-bank` and `make equiv-placed-bank`). Directly against the RTL the equivalence checker finds no relation between the registers since the INJECT handshake registers keep their state across `rst_n` (tools/README.rst).
- Top mutant 16 (the eviction data gate's enable held on) and bank mutant 90 (the store-way compare of `evict_clear`) are caught only by extra benches (`careen_l1d_reset_tb`, `l1d_bank_evict_tb`), which count for the mutants check but not at a release, where the level's own bench binds. Mutants 98 and 107 of the bank, which change only a RAM's idle pins or unused reads, were set aside by the command without proof.
- The top's global route ends with 4 gcell edges over the reserved capacity after the repair (5 tracks), and the bank's first global route with 4, each with free tracks; the detailed routers leave no violation. The router calls these edges 'overflow' in its messages.
- The top's own power depends on its placement, which aims at 0.8 of the reserved routing capacity for the reason that [doc/floorplan.rst](doc/floorplan.rst) gives (section Flow). At that target it was measured on two draws of the placer at 0.75 and at 0.8 (7.73 to 7.85 mW, `runs/top_power_1_3.rst`); a later change to the top's placement or repair must measure it again.
- The top's drop was judged with ideal supplies at all its M9 pin shapes (41 of VDD and 42 of VSS), since no bump map is given.
- The deck judged only the default draws' windows on release 1.3 (36 of the bank's 120, 278 of the top's 1,387).
- The hand-off SDC was checked in the layout tool's timer, which joins the two levels' SPEF across each bank's edge. Plain OpenSTA does not (`doc/integration.rst`).
- The project's simulator runs the RTL to slightly other transaction counts than the sign-off command's simulator, on the main bench and the eviction bench alike (6,861 loads against 6,870 in the workload run); every run passes in both, and the cause was not found (`runs/bench_port_copies.rst`).
- The extra benches run on the RTL alone. `careen_l1d_gating_tb` and `l1d_bank_evict_tb` drive the DUT straight from their interfaces, and `careen_l1d_reset_tb` has no netlist setup.
- Route-16b's top failed the electrical check in shift mode on `u_bank3/rst_n` (0.597 ns against 0.255 ns), which the layout tool's timer did not see. No later layout showed it, and the cause was not found (`runs/bank_outline.rst`).
- The AXI4-Lite read data register is cleared by `axi_rst_n` while `cfg_rvalid` is low, so `cfg_rdata` changes without its valid at that reset; the interface gives no rule for `cfg_rdata` without `cfg_rvalid`.
- SRAM figures are estimates, as above.

## Building

The project needs the `signoff` command, the ASAP7 kit in `$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout's Python module (`$PYTHON_EXE`), Python 3 and GNU make. The synthesis, layout, simulation and equivalence tools and their versions are listed in [tools/README.rst](tools/README.rst), which also holds every line that names them.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench at both levels, mutants, synthesis, equivalence, placement of both levels, floorplan checks, early sign-off and the project's own checks |
| `make route-bank route-top` | every stage of both levels to GDS, each redone only when its inputs' content changes |
| `make strip-cuts` | nets across vertical cuts of the top's north strip, by their source |
| `make signoff` | both levels from a clean build to GDS, the sign-off command at each level with `--record`, then the project's own checks |
| `make gds-outline` | every shape of both levels' GDS against their die outlines (part of `make checks`, and run before the hand-off copies either GDS) |
| `make gatesim-top` | every run of the top's testbench on its synthesized and final netlists in the simulator, the project's own check beside the command's gate simulation |
| `make check-counts` | every RTL run's transaction and check counts on the testbench of release 1.1 and on the current one, which must be equal (`runs/bench_port_copies.rst`) |
| `make clock-tables` | the clock tree note's arrival tables again, from the hand-off's clock report |
| `make release` | the sign-off command's release bars at both levels, on the same layouts |
| `make handoff` | the hand-off views in `build/handoff`, after `make signoff` (see [doc/integration.rst](doc/integration.rst)) |
| `make model` | the Murphi models of the ordering rules (outside CI) |

`build/` may be a link to a folder elsewhere, and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): units, pipeline, partition ports and the bank's rules
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and ordering seen from outside
- [doc/floorplan.rst](doc/floorplan.rst) and [doc/clock_tree.rst](doc/clock_tree.rst): sizes, pins, power grid and the H-tree
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/models.rst](doc/models.rst): what the Murphi models check and found
- [doc/integration.rst](doc/integration.rst): what chip integration receives
- [runs/index.rst](runs/index.rst): every run with its figures, and a record of each run that decided something

## Releases

Release 1.3 is the code of commit 88359a1 (route-18), with a6a4f60 adding the figures that its release bars compare with. It is a new layout run of both levels; no ECO script or patch was retired, and the top's routed ECO stage runs in the build as before. From clean checkouts, `make signoff` of 88359a1 gave SIGNOFF PASS at both levels and the project's own checks passed, `make handoff` on those runs, with the hand-off rules of commit c55c98d, built every view of [doc/integration.rst](doc/integration.rst), and `make release` of a6a4f60 gave SIGNOFF PASS with the release bars at both levels (`runs/release_1_3.rst`). Later commits change the CI's bank equivalence job, the hand-off's clock references and documents, not the design. A clean-clone CI run of commit b6292d7 passed its 17 steps in 10.5 minutes (ci-10, `runs/ci_time.rst`).

Release 1.2 is the code of commit 253ea4d (route-17), with 7fd5663 adding the figures that its release bars compare with. From clean checkouts, `make signoff` of 253ea4d gave SIGNOFF PASS at both levels and the project's own checks passed, `make handoff` built every view of [doc/integration.rst](doc/integration.rst), and `make release` of 7fd5663 gave SIGNOFF PASS with the release bars at both levels (`runs/release_1_2.rst`). A clean-clone CI run (`make ci`) of commit 555260c, whose code is that of 253ea4d, passed its 17 steps in 9.8 minutes (ci-8, `runs/ci_time.rst`).

Release 1.1 is the code of commit 7213a64. From a clean checkout, `make signoff` gave SIGNOFF PASS for the bank and SIGNOFF OPEN for the top, whose one open check was the command's gate simulation with its `tool:` reason, and `make release` failed at the top on that check alone (29 passed), which a release cannot leave open. Release 1.1 is therefore not signed off at the top (`runs/release_1_1.rst`). Its power figures rest on an activity in which the testbench's class-driven inputs never moved (`runs/top_power_1_2.rst`).

Release 1.0 is commit 9851da9. From a clean checkout of it, `make release` gave SIGNOFF PASS with the release bars at both levels, and `make handoff` built every view (`runs/release.rst`, `runs/reports/l1d_bank_release.txt`, `runs/reports/careen_l1d_release.txt`).
