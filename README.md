# Careen-L1D

Careen-L1D is the 64 KB, four-way, sum-addressed L1 data cache of one server core, in ASAP7 at 800 MHz. It serves two loads and one store a cycle from the load-store unit, takes 512-bit line fills and returns evictions on the L2 side, and has AXI4-Lite registers for way disable, error log and error injection. It is built as eight identical hardened bank partitions (`l1d_bank`, six SRAM macros each, 48 in all) under the top level `careen_l1d`, about 173,000 cells after synthesis.

![Careen-L1D, routed](doc/images/careen_l1d_small.png)

**Status: release 1.0, signed off at both levels.** `make signoff` from a clean checkout of commit 2662d21 rebuilt both levels from the committed files and gave SIGNOFF PASS for the bank partition `l1d_bank` and the top `careen_l1d` (route-13), and the project's own checks passed on the same layouts (`runs/closure.rst`, `runs/reports/l1d_bank_signoff.txt`, `runs/reports/careen_l1d_signoff.txt`, `runs/reports/closure_checks.txt`). The top's whole run takes about 80 minutes at two cores, alone on the machine, because its mutant proofs take about 15 GB each. Nothing stands in `signoff/pending`. What remains open is listed below the table.

## Targets and results

All figures come from the clean-checkout `make signoff` of commit 2662d21 (route-13), unless the Run column names another run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, 0.63 V, 100 C | 1.25 ns | setup slack +110.8 ps in the top's run; flat across both levels +86.7 ps at SS, +236.5 ps at FF | sign-off slack check; `make checks` (flat timing) |
| Clock `axi_clk` | 2.5 ns, synchronous half rate | timed with `clk` in the same runs, no failing path | sign-off slack check |
| Hold at SS and FF, 10 ps uncertainty | met | top's run +14.1 ps (FF); flat +37.6 ps at SS, +14.1 ps at FF; bank's run +17.4 ps (FF) | sign-off slack check; flat timing |
| Cross-boundary hold | met | top to bank +58.8 ps, bank to top +36.0 ps at FF | flat timing |
| Modes | func and shift | both timed; shift hold as func, setup +7,728.5 ps | flat timing |
| Clock insertion across both levels | at most 595 ps | 418.4 ps at SS, 269.1 ps at FF | flat timing |
| Clock skew across both levels | at most 100 ps | 53.7 ps at SS, 33.8 ps at FF | flat timing |
| Load latency | 5 cycles, ECC flags 1 later | checked in every bench run | bench at both levels |
| Throughput | load_rate 2.0, store_rate 1.0 | 2.000 and 1.000 | workload run, both levels' sign-off runs |
| Hold buffers | under 10% of cell area | 2.38% of 29,757 um2 (10,891 cells) | `make checks` (cell mix) |
| SLVT cells | at most 32% | 0.89% of 203,945 placed cells | `make checks` (cell mix) |
| Static IR drop | 1.0% bank, 2.0% top | bank 0.29%; top 1.60%, fed at all its M9 pin shapes (no bump map yet) | both levels' sign-off runs |
| Die area (locked goals) | at most 12,106 um2 bank, 131,290 um2 top | 12,105.8 and 131,290.0 um2 | sign-off goals check |
| Starting utilization of the bank | 53% | 52.97% | `make cell-mix-floorplan` |
| Global route overflow | none before detailed routing | 0 edges over reserved capacity, before and after the repair | route-13 (`runs/top_route13.rst`) |
| Scan | every chain shifts | 10 chains (8 x 3,795, 2,896 and 59 flops), no mismatch | `make checks` (scan shift) |
| Reset | no control output unknown after reset | 0 unknown bits over 246 cycles | `make checks` (four-state reset check) |
| Cells | about 20,000 a bank, 12,000 at the top | 20,083 a bank, 11,952 at the top after synthesis | sign-off size check |

SRAM timing, power and IR figures rest on the macros' typical-only views, with a 10% derate at SS and FF, and are estimates. The locked limits give each level a `cells` figure of twice its estimate (40,000 a bank and 24,000 at the top). It is a planning ceiling for the size check, because synthesis settings alone move a count by half, and the table above compares the counts with the requirements' own estimates. The deck of the sign-off command judges 278 of the top's 1,387 windows in each draw, and a fault outside them would not be seen. runs/index.rst lists every run.

## Open items

- The deck has judged two draws of 278 of the top's 1,387 windows on route-13 (the default and seed 7), both with no fault. Six draws on route-12 passed.
- The top's drop was judged with ideal supplies at all 42 M9 pin shapes of each net, since no bump map is given.
- The top's M9 supply straps reach 9 nm past its north and south edges, and its abstract shows them so.
- The hand-off SDC was checked in the layout tool's timer, which joins the two levels' SPEF across each bank's edge. Plain OpenSTA does not (`doc/integration.rst`).
- Bank mutant 90 (the store-way compare of `evict_clear`) survives at the bank level only, since the top ignores `evict_clear` in the second cycle of `evict_req`.
- SRAM figures are estimates, as above.

## Building

The project needs the `signoff` command, the ASAP7 kit in `$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout's Python module (`$PYTHON_EXE`), Python 3 and GNU make. The synthesis, layout, simulation and equivalence tools and their versions are listed in [tools/README.rst](tools/README.rst), which also holds every line that names them.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench at both levels, mutants, synthesis, equivalence, placement of both levels, floorplan checks, early sign-off and the project's own checks |
| `make route-bank route-top` | every stage of both levels to GDS, each redone only when its inputs' content changes |
| `make strip-cuts` | nets across vertical cuts of the top's north strip, by their source |
| `make signoff` | both levels from a clean build to GDS, the sign-off command at each level with `--record`, then the project's own checks |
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

## Release

This is release 1.0, commit 9851da9. From a clean checkout of it, `make release` gave SIGNOFF PASS with the release bars at both levels, every figure of the table above read the same, and `make handoff` built every view of [doc/integration.rst](doc/integration.rst) (`runs/release.rst`, `runs/reports/l1d_bank_release.txt`, `runs/reports/careen_l1d_release.txt`). The release leaves open what is listed under Open items. A clean-clone CI run (`make ci`) passes its 17 steps in about 18 minutes (`runs/ci_time.rst`).
