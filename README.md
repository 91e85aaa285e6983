# Careen-L1D

Careen-L1D is the 64 KB, four-way, sum-addressed L1 data cache of one server core, in ASAP7 at 800 MHz. It serves two loads and one store a cycle from the load-store unit, takes 512-bit line fills and returns evictions on the L2 side, and has AXI4-Lite registers for way disable, error log and error injection. It is built as eight identical hardened bank partitions (`l1d_bank`, six SRAM macros each, 48 in all) under the top level `careen_l1d`, about 173,000 cells after synthesis.

![Careen-L1D, routed](doc/images/careen_l1d_small.png)

**Status: signed off at both levels, with items of the project's own still open.** The bank partition `l1d_bank` and the top `careen_l1d` each give SIGNOFF PASS in a whole run of the sign-off command on their final layouts (route-12 at the top; `runs/reports/careen_l1d_signoff.txt`, `runs/reports/l1d_bank_signoff.txt`). The top's whole run took 81 minutes at two cores, alone on the machine, because its mutant proofs take about 15 GB each. The project's own open items stand in `signoff/pending`: the north strip's soft overflow at global route, and the locked cell counts, which are twice the requirements' estimates.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, 0.63 V, 100 C | 1.25 ns | flat across both levels: setup slack +116.0 ps at SS, +272.8 ps at FF | `make flat-timing` on route-12 |
| Clock `axi_clk` | 2.5 ns, synchronous half rate | timed with `clk` in the same runs, no failing path | sign-off slack check, route-12 |
| Hold at SS and FF, 10 ps uncertainty | met | flat: +9.4 ps at SS, +3.8 ps at FF (both from `scan_in[9]` to an `axi_clk` register) | `make flat-timing` on route-12 |
| Cross-boundary hold | met | top to bank +60.6 ps, bank to top +33.0 ps at FF | `make flat-timing` on route-12 |
| Modes | func and shift | both timed; shift hold as func, setup +7,745.9 ps | `make flat-timing` on route-12 |
| Clock insertion across both levels | at most 595 ps | 409.4 ps at SS, 265.5 ps at FF | `make flat-timing` on route-12 |
| Clock skew across both levels | at most 100 ps | 48.2 ps at SS, 39.3 ps at FF | `make flat-timing` on route-12 |
| Load latency | 5 cycles, ECC flags 1 later | checked in every bench run | `make bench` |
| Throughput | load_rate 2.0, store_rate 1.0 | 2.000 and 1.000 | workload run, both levels' sign-off runs |
| Hold buffers | under 10% of cell area | 2.31% of 29,746 um2 (10,439 cells) | `make cell-mix-layout` on route-12 |
| SLVT cells | at most 32% | 1.14% of 203,561 placed cells | `make cell-mix-layout` on route-12 |
| Static IR drop | 1.0% bank, 2.0% top | bank 0.28%; top 1.60%, fed at all its M9 pin shapes (no bump map yet) | both levels' sign-off runs |
| Starting utilization of the bank | 53% | 52.97% | `make cell-mix-floorplan` |
| Scan | every chain shifts | 10 chains (8 x 3,795, 2,896 and 59 flops), no mismatch | `make scan-shift` on route-12 |
| Cells | about 20,000 a bank, 12,000 at the top | 20,083 a bank, 11,952 at the top after synthesis | `make synth-bank synth-top` |

SRAM timing, power and IR figures rest on the macros' typical-only views, with a 10% derate at SS and FF, and are estimates. The figures come from the layouts of commit 67cf139 (route-12), which the flow rebuilt in a clean checkout with the same DEFs, netlist, parasitics, timing views and GDS records (the GDS differ only in their time stamps), and from the sign-off netlists and parasitics of its whole runs; runs/index.rst lists every run. The deck of the sign-off command judges 278 of the top's 1,387 windows in each draw; six draws passed (the default and seeds 7, 11, 23, 31 and 47), and a fault outside them would not be seen.

## Building

The project needs the `signoff` command, the ASAP7 kit in `$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout's Python module (`$PYTHON_EXE`), Python 3 and GNU make. The synthesis, layout, simulation and equivalence tools and their versions are listed in [tools/README.rst](tools/README.rst), which also holds every line that names them.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench at both levels, mutants, synthesis, equivalence, placement of both levels, floorplan checks, early sign-off and the project's own checks |
| `make route-bank route-top` | every stage of both levels to GDS, each redone only when its inputs' content changes |
| `make strip-cuts` | nets across vertical cuts of the top's north strip, by their source |
| `make signoff` | both levels from a clean build to GDS, the sign-off command at each level, then the project's own checks |
| `make handoff` | the hand-off views in `build/handoff` |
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
