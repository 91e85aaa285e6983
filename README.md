# Careen-L1D

Careen-L1D is the 64 KB, four-way, sum-addressed L1 data cache of one server core, in ASAP7 at 800 MHz. It serves two loads and one store a cycle from the load-store unit, takes 512-bit line fills and returns evictions on the L2 side, and has AXI4-Lite registers for way disable, error log and error injection. It is built as eight identical hardened bank partitions (`l1d_bank`, six SRAM macros each, 48 in all) under the top level `careen_l1d`, about 164,000 cells after synthesis. Release 1.1 clocks each macro and each register group that holds its value through its own clock gate, and release 1.2 keeps every shape of both levels' layouts inside their outlines.

![Careen-L1D, routed](doc/images/careen_l1d_small.png)

**Status: release 1.2 is signed off at both levels.** From clean checkouts, `make signoff` of commit 253ea4d gave SIGNOFF PASS for the bank partition `l1d_bank` (28 passed, signoff-49) and for the top `careen_l1d` (29 passed, signoff-50) on route-17, and the project's own checks passed on the same runs (flat-13). `make release` of commit 7fd5663, whose code is that of 253ea4d, gave SIGNOFF PASS with the release bars at both levels (29 and 30 passed, release-5), and `make handoff` built every view (`runs/release_1_2.rst`). The top's gate simulation now passes in the sign-off command (24 of 24), since the testbench passes every class-driven input through a module variable (`runs/bench_port_copies.rst`), and no row is pending. Release 1.1 (commit 7213a64) is not signed off at the top, where that gate simulation stood open with a `tool:` reason; release 1.0 (commit 9851da9) is signed off. A clean clone of 7213a64 was built to GDS again for `runs/top_power_1_2.rst`; 9851da9 was not rebuilt for this release.

## Targets and results

All figures come from the clean-checkout `make signoff` of commit 253ea4d (route-17, signoff-49 and signoff-50) and `make checks` on its runs (flat-13), unless the Run column names another run. The bank of route-17 is that of route-16, byte for byte in its DEF.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, 0.63 V, 100 C | 1.25 ns | setup slack +93.5 ps in the top's run, +88.6 ps in the bank's; flat across both levels +50.7 ps at SS, +229.6 ps at FF, the worst flat path running from `rst_n` to a ready output at `rst_n`'s 300 ps input budget (at the 560 ps of the other core inputs it would fail by about 209 ps) | sign-off slack check; `make checks` (flat timing) |
| Clock `axi_clk` | 2.5 ns, synchronous half rate | timed with `clk` in the same runs, no failing path | sign-off slack check |
| Hold at SS and FF, 10 ps uncertainty | met | top's run +13.9 ps (FF); flat +38.1 ps at SS, +13.9 ps at FF; bank's run +18.6 ps (FF) | sign-off slack check; flat timing |
| Cross-boundary hold | met | top to bank +60.4 ps, bank to top +41.1 ps at FF | flat timing |
| Modes | func and shift | both timed; shift hold as func, setup +7,735.3 ps | flat timing |
| Clock insertion across both levels | at most 595 ps | 443.5 ps at SS, 274.1 ps at FF | flat timing |
| Clock skew across both levels | at most 100 ps | 42.8 ps at SS, 32.5 ps at FF; every gated group's latest register within 441.8 ps at SS | flat timing; clock report of the hand-off (`runs/reports/careen_l1d_clock_report_1_2_route17.txt`) |
| Clock-gating checks | met at SS in both modes | no failing gating check in either mode | sign-off slack check, both levels |
| Power, workload at 1.25 ns, TT | at most 22.6 mW a bank, 8.2 mW top's own, 189 mW block | 18.21 mW a bank, 8.14 mW top's own, 153.80 mW block | sign-off power check, both levels (`runs/top_power_1_2.rst`) |
| Load latency | 5 cycles, ECC flags 1 later | checked in every bench run | bench at both levels |
| Throughput | load_rate 2.0, store_rate 1.0 | 2.000 and 1.000 | workload run, both levels' sign-off runs |
| Hold buffers | under 10% of cell area | 4.06% of 29,715 um2 (18,675 cells) | `make checks` (cell mix) |
| SLVT cells | at most 32% | 3.29% of 204,561 placed cells | `make checks` (cell mix) |
| Static IR drop | 1.0% bank, 2.0% top | bank 0.32%; top 1.36%, fed at all its M9 pin shapes (no bump map yet) | both levels' sign-off runs |
| Die area (locked goals) | at most 12,106 um2 bank, 131,290 um2 top | 11,932.9 and 130,469.8 um2 | sign-off goals check |
| Starting utilization of the bank | 53% | 53.13% | `make cell-mix-floorplan` |
| Global route overflow | none before detailed routing | no gcell edge short of tracks at either level; top 0 edges over the reserved capacity after the first global route and after the repair; bank 3 edges one track over it (2 after the repair), each with free tracks, as in release 1.1 | route-17 (`runs/top_power_1_2.rst`, `runs/bank_outline.rst`) |
| Metal inside the outline | every shape inside the die | no shape of either level's GDS past its die, and no pin or obstruction of either abstract past its outline | `make gds-outline` (both levels), hand-off abstract check |
| Scan | every chain shifts | 10 chains (8 x 3,799, 2,896 and 59 flops), no mismatch | `make checks` (scan shift) |
| Reset | no control output unknown after reset | 0 unknown bits over 246 cycles | `make checks` (four-state reset check) |
| Gate-level simulation | every bench run passes on both netlists | 24 of 24 at each level in the sign-off check; 24 of 24 in `make gatesim-top` | sign-off gatesim, both levels; `make gatesim-top` |
| Cells | about 20,000 a bank, 12,000 at the top | 19,073 a bank, 11,792 at the top after synthesis | sign-off size check |

SRAM timing, power and IR figures rest on the macros' typical-only views, with a 10% derate at SS and FF, and are estimates. The locked limits give each level a `cells` figure of twice its estimate (40,000 a bank and 24,000 at the top). It is a planning ceiling for the size check, because synthesis settings alone move a count by half, and the table above compares the counts with the requirements' own estimates. Each draw of the sign-off command's deck judges 36 of the bank's 120 windows and 278 of the top's 1,387. On release 1.2 the default draws and three more (seed 11 on the bank, seeds 11 and 23 on the top) found no fault; together the bank's draws judged 50 of its windows and the top's 449 (counted by the box of their cells), and a fault outside them would not be seen (`runs/release_1_2.rst`). runs/index.rst lists every run.

Release 1.1 measured the top's own power at 7.36 mW, but on an activity in which the inputs that the testbench's class writes never moved in the command's simulator. Its layout gives 8.01 mW on the workload as the bench of release 1.2 drives it, and route-16, the first cut of release 1.2, gave 8.50 mW, over the share, until route-17 took the top's routability target of release 1.1 again (`runs/top_power_1_2.rst`).

## Open items

- The top's own power, 8.14 mW against 8.2 mW, has 0.7% to spare. Nearby placement settings moved it by up to 0.6 mW in the trials of `runs/top_power_1_2.rst`, so any change to the top's placement or repair must measure it again. Since release 1.2 the hold and input buffers on the fill and eviction buses switch with the workload's data on idle cycles; no change to the logic was tried.
- The bank's global route ends with 3 gcell edges one track over the reserved capacity (2 after the repair), each with free tracks, as in release 1.1; the detailed router then leaves no violation.
- The top's drop was judged with ideal supplies at all its M9 pin shapes (41 of VDD and 42 of VSS), since no bump map is given.
- The deck has judged 50 of the bank's 120 windows and 449 of the top's 1,387 on release 1.2, with no fault. The other windows were not judged.
- The hand-off SDC was checked in the layout tool's timer, which joins the two levels' SPEF across each bank's edge. Plain OpenSTA does not (`doc/integration.rst`).
- The project's simulator runs the RTL to slightly other transaction counts than the sign-off command's simulator, on the main bench and the eviction bench alike (6,861 loads against 6,870 in the workload run); every run passes in both, and the cause was not found (`runs/bench_port_copies.rst`).
- The extra benches `careen_l1d_gating_tb` and `l1d_bank_evict_tb` still drive the DUT straight from their interfaces. They run on the RTL alone, and would need the port copies before any netlist run.
- Route-16b's top failed the electrical check in shift mode on `u_bank3/rst_n` (0.597 ns against 0.255 ns), which the layout tool's timer did not see. No later layout showed it, and the cause was not found (`runs/bank_outline.rst`).
- Bank mutant 90 (the store-way compare of `evict_clear`) is caught by the bank-level testbench `l1d_bank_evict_tb`, which counts for the mutants check but not at a release, where the bank's own bench binds and the mutant survives.
- Mutants 98 and 106 of the bank, a macro gate's enable held on, only cost power, which no testbench sees. The command sets them aside.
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

Release 1.2 is the code of commit 253ea4d (route-17), with 7fd5663 adding the figures that its release bars compare with. It replaces a first cut, route-16 (commit f07ee8b), which gave SIGNOFF PASS at both levels under `make signoff` but put the top's own power at 8.50 mW, over its share. From clean checkouts, `make signoff` of 253ea4d gave SIGNOFF PASS at both levels and the project's own checks passed, `make handoff` built every view of [doc/integration.rst](doc/integration.rst), and `make release` of 7fd5663 gave SIGNOFF PASS with the release bars at both levels (`runs/release_1_2.rst`). A clean-clone CI run (`make ci`) of commit 555260c, whose code is that of 253ea4d, passed its 17 steps in 9.8 minutes (ci-8, `runs/ci_time.rst`).

Release 1.1 is the code of commit 7213a64. From a clean checkout, `make signoff` gave SIGNOFF PASS for the bank and SIGNOFF OPEN for the top, whose one open check was the command's gate simulation with its `tool:` reason, and `make release` failed at the top on that check alone (29 passed), which a release cannot leave open. Release 1.1 is therefore not signed off at the top (`runs/release_1_1.rst`). Its power figures rest on an activity in which the testbench's class-driven inputs never moved, as above.

Release 1.0 is commit 9851da9. From a clean checkout of it, `make release` gave SIGNOFF PASS with the release bars at both levels, and `make handoff` built every view (`runs/release.rst`, `runs/reports/l1d_bank_release.txt`, `runs/reports/careen_l1d_release.txt`).
