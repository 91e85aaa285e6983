# Careen-L1D

Careen-L1D is the 64 KB, four-way, sum-addressed L1 data cache of one server core, in ASAP7 at 800 MHz. It serves two loads and one store a cycle from the load-store unit, takes 512-bit line fills and returns evictions on the L2 side, and has AXI4-Lite registers for way disable, error log and error injection. It is built as eight identical hardened bank partitions (`l1d_bank`, six SRAM macros each, 48 in all) under the top level `careen_l1d`, about 164,000 cells after synthesis. Release 1.1 clocks each macro and each register group that holds its value through its own clock gate.

![Careen-L1D, routed](doc/images/careen_l1d_small.png)

**Status: release 1.1 is not signed off at the top.** `make signoff` from a clean checkout of commit 7213a64 rebuilt both levels and gave SIGNOFF PASS for the bank partition `l1d_bank` (28 passed) and SIGNOFF OPEN for the top `careen_l1d` (route-15, 28 passed), whose one open check is the command's own gate simulation (`runs/release_1_1.rst`, `runs/reports/l1d_bank_signoff_1_1_route15.txt`, `runs/reports/careen_l1d_signoff_1_1_route15.txt`). Its simulator keeps stale data in the registers behind the AXI4-Lite register file's clock gates, where an event-driven simulator passes the same netlist and models, so the check stands in `signoff/pending` with a `tool:` reason and `make gatesim-top` stands in for it (every run passes on both netlists). Every other check passed at both levels, and the project's own checks passed on the same layouts. Release 1.0 (commit 9851da9) is signed off, and both its levels were rebuilt from the committed files of 604d12f, whose code is that of 9851da9, for the power runs of `runs/power_gating.rst`.

## Targets and results

All figures come from the clean-checkout `make signoff` of commit 7213a64 (route-15, signoff-22 and signoff-23) and `make checks` on its runs, unless the Run column names another run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, 0.63 V, 100 C | 1.25 ns | setup slack +105.2 ps in the top's run, +87.3 ps in the bank's; flat across both levels +87.7 ps at SS, +216.1 ps at FF | sign-off slack check; `make checks` (flat timing) |
| Clock `axi_clk` | 2.5 ns, synchronous half rate | timed with `clk` in the same runs, no failing path | sign-off slack check |
| Hold at SS and FF, 10 ps uncertainty | met | top's run +13.0 ps (FF); flat +36.7 ps at SS, +13.0 ps at FF; bank's run +18.5 ps (FF) | sign-off slack check; flat timing |
| Cross-boundary hold | met | top to bank +59.8 ps, bank to top +38.9 ps at FF | flat timing |
| Modes | func and shift | both timed; shift hold as func, setup +7,743.2 ps | flat timing |
| Clock insertion across both levels | at most 595 ps | 424.3 ps at SS, 264.8 ps at FF | flat timing |
| Clock skew across both levels | at most 100 ps | 35.0 ps at SS, 25.8 ps at FF; every gated group's latest register within 424.3 ps at SS | flat timing; clock report of the hand-off (`runs/reports/careen_l1d_clock_report_1_1_route15.txt`) |
| Clock-gating checks | met at SS in both modes | no failing gating check in either mode | sign-off slack check, both levels |
| Power, workload at 1.25 ns, TT | at most 22.6 mW a bank, 8.2 mW top's own, 189 mW block | 18.15 mW a bank, 7.36 mW top's own, 152.53 mW block (release 1.0: 30.21, 9.27, 250.92) | sign-off power check, both levels (`runs/power_gating.rst`) |
| Load latency | 5 cycles, ECC flags 1 later | checked in every bench run | bench at both levels |
| Throughput | load_rate 2.0, store_rate 1.0 | 2.000 and 1.000 | workload run, both levels' sign-off runs |
| Hold buffers | under 10% of cell area | 3.35% of 29,489 um2 (15,015 cells) | `make checks` (cell mix) |
| SLVT cells | at most 32% | 3.56% of 201,298 placed cells | `make checks` (cell mix) |
| Static IR drop | 1.0% bank, 2.0% top | bank 0.32%; top 1.20%, fed at all its M9 pin shapes (no bump map yet) | both levels' sign-off runs |
| Die area (locked goals) | at most 12,106 um2 bank, 131,290 um2 top | 11,868.4 and 129,845.5 um2 | sign-off goals check |
| Starting utilization of the bank | 53% | 53.03% | `make cell-mix-floorplan` |
| Global route overflow | none before detailed routing | 0 edges over reserved capacity at the end of global route and after the repair | route-15 (`runs/top_outline.rst`) |
| Metal inside the outline | supply straps inside the die outline | M8 and M9 end on or inside the outline; no shape of the top's GDS and no pin or obstruction of its abstract reaches past it | route-15; `make gds-outline`, hand-off abstract check |
| Scan | every chain shifts | 10 chains (8 x 3,799, 2,896 and 59 flops), no mismatch | `make checks` (scan shift) |
| Reset | no control output unknown after reset | 0 unknown bits over 246 cycles | `make checks` (four-state reset check) |
| Gate-level simulation | every bench run passes on both netlists | bank: 24 of 24 in the sign-off check; top: 12 of 24 in the sign-off check (open, tool), 24 of 24 in `make gatesim-top` | sign-off gatesim; `make gatesim-top` |
| Cells | about 20,000 a bank, 12,000 at the top | 19,073 a bank, 11,792 at the top after synthesis | sign-off size check |

SRAM timing, power and IR figures rest on the macros' typical-only views, with a 10% derate at SS and FF, and are estimates. The locked limits give each level a `cells` figure of twice its estimate (40,000 a bank and 24,000 at the top). It is a planning ceiling for the size check, because synthesis settings alone move a count by half, and the table above compares the counts with the requirements' own estimates. The deck of the sign-off command judges 274 of the top's 1,368 windows in each draw on route-15 (260 of 1,296 on route-14), and a fault outside them would not be seen. runs/index.rst lists every run.

## Open items

- `careen_l1d:gatesim` is open with a `tool:` reason (`signoff/pending`), and failed the same 12 of 24 runs when tried again (signoff-20, signoff-23). The command's gate simulation builds the top's netlist in Verilator, which does not pass the testbench's changes of `cfg_wdata` to the registers behind the AXI4-Lite register file's gates. The same flattened netlist and cell models pass in an event-driven simulator, `make gatesim-top` passes every run on both netlists, and the equivalence and RTL checks prove the netlists equal to the RTL. Release 1.0 met the same fault on the AXI address buses and routed them through module variables in its testbench, which is locked for this release.
- The deck has judged the default draw of 274 of the top's 1,368 windows on route-15 with no fault (and two draws of 260 windows on route-14). The other windows were not judged.
- The top's drop was judged with ideal supplies at all its M9 pin shapes (41 of VDD and 42 of VSS), since no bump map is given.
- The bank's own GDS reaches up to 23 nm past its north and south edges (rails, their vias and the end cells' layers). In the top they lie in the 0.54 um row keep-out at each bank end, and a placement of the bank anywhere else would need the same keep-out.
- The hand-off SDC was checked in the layout tool's timer, which joins the two levels' SPEF across each bank's edge. Plain OpenSTA does not (`doc/integration.rst`).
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
| `make gds-outline` | every shape of the top's GDS against its die outline (part of `make checks`, and run before the hand-off copies the GDS) |
| `make gatesim-top` | every run of the top's testbench on its synthesized and final netlists in the simulator, which stands in for the command's gate simulation of the top |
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

Release 1.1 is the code of commit 7213a64, which replaces a first cut at 3923766 whose top GDS reached up to 23 nm past the die's north and south edges. From a clean checkout of 7213a64, `make signoff` gave SIGNOFF PASS for the bank and SIGNOFF OPEN for the top, whose one open check is the command's gate simulation with its `tool:` reason, and the project's own checks passed on the same runs. `make handoff` then built every view of [doc/integration.rst](doc/integration.rst), and `make release` in the same checkout gave SIGNOFF PASS with the release bars for the bank and, at the top, the same single failure of the gate simulation (29 passed), which a release cannot leave open. Release 1.1 is therefore not signed off at the top (`runs/release_1_1.rst`). The first cut's runs are recorded there too. A clean-clone CI run (`make ci`) of a21b832 passed its 17 steps in 10.5 minutes (ci-6, `runs/ci_time.rst`).

Release 1.0 is commit 9851da9. From a clean checkout of it, `make release` gave SIGNOFF PASS with the release bars at both levels, and `make handoff` built every view (`runs/release.rst`, `runs/reports/l1d_bank_release.txt`, `runs/reports/careen_l1d_release.txt`). It still builds from its commit.
