Closure: make signoff from a clean checkout
===========================================

``make signoff`` ran from a clean clone of commit 2662d21 with an empty build folder, placed where the lock check finds the locked limits, so that they were compared. It synthesized both levels, built the bank and the top (route-13) to GDS from the committed files, ran the sign-off command on each level with ``--record`` (the bank at four cores, then the top alone at two) and then the project's own checks. It took 102 minutes, of which the bank's run took about 20 and the top's about 80. Both levels give ``SIGNOFF PASS``, and every own check passed.

::

   SIGNOFF PASS l1d_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS careen_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A build of the same commit in the working folder gave the same final DEF, netlist and SPEF of both levels and the same bank timing models, byte for byte apart from date lines. The sign-off reports are excerpted in ``runs/reports/l1d_bank_signoff.txt`` and ``runs/reports/careen_l1d_signoff.txt``, the own checks in ``runs/reports/closure_checks.txt``, and the recorded figures are in ``runs/signoff.csv``.

What changed from route-12
--------------------------

The bank is unchanged, and its figures are those of its earlier whole runs. At the top, route-13 clears the north strip's overflow and adds the routed ECO stage (``runs/top_route13.rst``). The ECO repaired hold to 10 ps in both modes, which lifted the thin hold on ``scan_in[9]`` from +3.7 to +14.1 ps at FF. It also turned the input and output port buffers of the ``rst_n`` to ``lsu_st_ready`` path into hold buffers, and that path, from pin to pin without a register, is now the worst setup path in flat timing.

============================================== ============== ==============
Figure                                         route-12       route-13
============================================== ============== ==============
global route, edges over reserved capacity     52 (33)        0 (0)
top run: setup at SS (ps)                      +128.8         +110.8
top run: hold, worst corner (ps)               +3.7 (FF)      +14.1 (FF)
top run: IR drop                               1.60%          1.60%
top run: power (mW)                            250.97         250.92
top run: cell area at the top (um2)            2,694.5        2,706.3
top run: wire length (um)                      354,752        367,494
top run: clock skew, port skew (ps)            40.9, 23.8     32.7, 17.7
top run: deck, 278 of 1,387 windows            0              0
flat, setup at SS and FF (ps)                  +116.0, +272.8 +86.7, +236.5
flat, hold at SS and FF (ps)                   +9.4, +3.8     +37.6, +14.1
flat, top to bank hold at SS and FF (ps)       +124.3, +60.6  +134.2, +58.8
flat, bank to top hold at SS and FF (ps)       +85.5, +33.0   +87.8, +36.0
flat, clk insertion at SS and FF (ps)          409.4, 265.5   418.4, 269.1
flat, clk skew at SS and FF (ps)               48.2, 39.3     53.7, 33.8
cells placed, both levels                      203,561        203,945
hold buffers, share of cell area               2.31%          2.38%
SLVT share of cells                            1.14%          0.89%
scan shift, ten chains                         no mismatch    no mismatch
four-state reset check, unknown bits           0              0
============================================== ============== ==============

The route-12 column comes from its whole runs and ``make flat-timing`` on them (``runs/top_route12.rst``). The flat figures are from ``make checks`` on the sign-off netlists and parasitics of both levels, in func mode. The shift mode reads the same hold and insertion, and setup of +7,728.5 ps at SS.

Limits and goals
----------------

The locked limits now hold die-area goals of 131,290 um2 for ``careen_l1d`` and 12,106 um2 for ``l1d_bank``. The dies measure 131,289.984 um2 and 12,105.832 um2, and both goal checks pass. The limits' ``cells`` figure is a planning ceiling at twice each level's estimate, so the size check allows 1.5 times that. The synthesized counts (11,952 at the top and 20,083 a bank) are compared with the requirements' estimates in the README.

What was not run
----------------

- The deck judged 278 of the top's 1,387 windows in the whole run (the default draw). A second draw on route-13 (``signoff run signoff/careen_l1d.toml --only drc --seed 7``) judged another 278 windows with no fault. The other windows were not judged.
- The top's drop was found with ideal supplies at all 42 M9 pin shapes of each net. No bump map is given.
