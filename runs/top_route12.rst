Top level, route 12: bands along the bank edges, and the first SIGNOFF PASS
===========================================================================

The whole run on route-11 left one deck fault, ``rule/M3.S.6`` ('Min. corner-to-corner spacing between two M3 : 20nm') at (604.86, 156.89), 13 nm above bank 6's north edge, between a top-level M3 wire and the bank's own M3 (``runs/top_route11.rst``).

Diagnosis
---------

The top sees each bank through its abstract, which obstructs every layer the bank draws on up to the outline. The router keeps line and end spacing to such an obstruction, but not corner-to-corner spacing, so a top wire may end diagonally off a corner of the bank's own metal closer than the deck allows. The bank has no pins on M2 or M3, and its M4 and M5 pins sit on known edges, so the top loses nothing by keeping its wires a little way off the outline.

Fix
---

``flow/top/11_detail_route.tcl`` (commit 67cf139) blocks a band 40 nm wide just outside every edge of every bank on M2 to M6 before detailed routing, with a gap over each of the bank's pins on that layer, 0.1 um wider than the pin on each side (``bank_edge_band``, ``bank_edge_band_layers`` and ``bank_edge_pin_margin`` in ``flow/top/settings.tcl``). The stage made 608 pieces. Stages 1 to 10 and the global route are the same as route-11's.

This was also the first build on a newly provisioned machine. ``make route-bank route-top`` rebuilt both levels from the synthesized netlists in about three minutes at four threads; the bank's layout picture came out the same byte for byte, and the bank's whole run gave the same figures as before. A clean clone of commit 67cf139 then rebuilt both levels with the same final DEFs, netlist, parasitics, bank views and GDS records (the GDS files differ only in their time stamps).

Results
-------

- Detailed route: no violation. A one-off scan of the routed DEF (not kept in the project) found no routed point of M2 to M6 within 40 nm outside any bank edge. The 20,570 cut faults that the router does not count are the V1 keep-outs over the rail vias' own cuts, as on route-11.
- Deck only, ``signoff run signoff/careen_l1d.toml --only drc -j 6`` with the default draw and with ``--seed 7``, ``--seed 11``, ``--seed 23``, ``--seed 31`` and ``--seed 47``, 18 to 22 minutes each: no fault in any draw (table below). Each draw judges 278 of the 1,387 windows. The default draw's run still ended FAIL, only because the pending row for ``rule/M3.S.6`` then had nothing under it; the row was removed.
- Whole run, ``signoff run signoff/careen_l1d.toml -j 2 --record``, alone on the machine, 81 minutes (``runs/reports/careen_l1d_signoff.txt``): **SIGNOFF PASS**, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record. Setup +128.8 ps and hold +3.7 ps by the top's own timing, static drop 1.60% on VDD and VSS fed at its 42 M9 pin shapes of each net, every port register within 23.8 ps of its clock's mean at SS, mutants 30 of 30 and 20 of 20, and the levels check read the bank's whole run as PASS.
- Bank, ``signoff run signoff/l1d_bank.toml -j 3`` on the same bank layout (``runs/reports/l1d_bank_signoff.txt``): SIGNOFF PASS, setup +93.4 ps, hold +17.4 ps.

============================================ =========== ===========
Figure                                       route-11    route-12
============================================ =========== ===========
deck faults, default draw                    1           0
deck faults, draws 7, 11, 23, 31 and 47      \-          0 in each
edges over, global route (after repair)      52 (33)     52 (33)
setup at SS, layout flow (ps)                +136.3      +135.2
hold at FF, layout flow (ps)                 +2.8        +2.8
setup at SS, whole run (ps)                  +127.9      +128.8
hold, whole run (ps)                         +3.8        +3.7
============================================ =========== ===========

Flat timing of both levels on the sign-off netlists and parasitics of these two whole runs (``make flat-timing SIGNOFF_TOP_DIR=build/signoff/top_whole12 SIGNOFF_BANK_DIR=build/signoff/bank_whole``):

============================================ ============ ============
Figure                                       SS           FF
============================================ ============ ============
setup slack (ps)                             +116.0       +272.8
hold slack (ps)                              +9.4         +3.8
hold, top to bank hops (ps)                  +124.3       +60.6
hold, bank to top hops (ps)                  +85.5        +33.0
clock insertion, latest register (ps)        409.4        265.5
clock skew, both levels (ps)                 48.2         39.3
bank pin arrivals (ps)                       232.2-245.7  154.8-166.0
============================================ ============ ============

The worst hold at both corners is still the path from ``scan_in[9]`` to the scan input of ``u_config.bvalid_q``, an ``axi_clk`` register. ``make scan-shift`` on the same netlists shifted all ten chains with no mismatch, and ``make cell-mix-layout`` counted 203,561 placed cells, 1.14% SLVT and 2.31% of the cell area in 10,439 hold buffers, as on route-11, since placement did not change.

Left open
---------

- The global route's 52 edges over reserved capacity (33 after repair) in the north strip stay in ``signoff/pending`` as ``careen_l1d_north_strip_overflow``.
- The deck judges a sample of windows in each draw; six draws of 278 windows each passed, and windows outside them were not judged.
