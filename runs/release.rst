Release 1.0
===========

Release 1.0 is commit 9851da9. From a clean clone of it, placed where the lock check finds the locked limits, we rebuilt both levels (``make route-bank route-top``, 227 s), ran the release bars at both levels (``make release``, which runs the sign-off command with ``--release`` and its own ``--out`` at each level), then the project's own checks and the hand-off views on those runs' netlists and parasitics::

   make route-bank route-top
   make release
   make checks handoff SIGNOFF_TOP_DIR=build/signoff/careen_l1d.release SIGNOFF_BANK_DIR=build/signoff/l1d_bank.release

The rebuilt final DEF, netlist and SPEF of both levels equal those of the closure run (commit 2662d21) byte for byte apart from date lines. Both release runs give ``SIGNOFF PASS`` with nothing open, and each one's record check compared its figures with ``runs/signoff.csv`` from the closure run and passed all 18. The release runs took 106 minutes together, the top's about 87 of them alone on the machine. The checks and the hand-off took four minutes.

::

   SIGNOFF PASS l1d_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS careen_l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts are in ``runs/reports/l1d_bank_release.txt`` and ``runs/reports/careen_l1d_release.txt``.

The release against the README
------------------------------

Every figure of the README's table was read again from the release runs and the checks on them. None moved.

=============================================== ======================== ========================
Figure                                          README                   Release run
=============================================== ======================== ========================
setup slack, top's run, SS (ps)                 +110.8                   +110.8
hold slack, top's run, FF (ps)                  +14.1                    +14.1
setup and hold, bank's run (ps)                 +93.4, +17.4             +93.4, +17.4
flat setup at SS and FF (ps)                    +86.7, +236.5            +86.7, +236.5
flat hold at SS and FF (ps)                     +37.6, +14.1             +37.6, +14.1
cross-boundary hold at FF (ps)                  +58.8, +36.0             +58.8, +36.0
shift setup at SS (ps)                          +7,728.5                 +7,728.5
insertion at SS and FF (ps)                     418.4, 269.1             418.4, 269.1
skew at SS and FF (ps)                          53.7, 33.8               53.7, 33.8
load and store rate                             2.000, 1.000             2.000, 1.000
hold buffers, share of cell area                2.38%                    2.38%
SLVT share                                      0.89%                    0.89%
IR drop, bank and top                           0.29%, 1.60%             0.29%, 1.60%
die area, bank and top (um2)                    12,105.8, 131,290.0      12,105.8, 131,290.0
scan shift, ten chains                          no mismatch              no mismatch
four-state reset check, unknown bits            0                        0
cells after synthesis, bank and top             20,083, 11,952           20,083, 11,952
deck, 278 windows (default draw)                0                        0
hand-off SDC against flat timing                within 0.04 ps           within 0.04 ps
=============================================== ======================== ========================

Hand-off
--------

``make handoff`` wrote every view listed in *Careen-L1D integration* into ``build/handoff/`` (29 files, the folder ``clock_tree/`` with the two H-tree scripts, and the folder ``timing/`` with 22 files of the clock references and the slack check). The flat netlist was proven equal to the hierarchical one, the top's abstract passed its own check, and the hand-off SDC in a fresh session gave flat timing's worst slacks within 0.04 ps in both modes at SS and FF.

What the release leaves open
----------------------------

- The deck judged 278 of the top's 1,387 windows in the release run (the default draw), and a second draw of 278 (seed 7) on the same layout. The other windows were not judged.
- The top's drop rests on ideal supplies at all its M9 pin shapes, and SRAM timing, power and drop on typical-only views. Both are estimates.
- The top's M9 straps reach 9 nm past its north and south edges.
- The hand-off SDC was checked in the layout tool's timer. Plain OpenSTA cannot join the two levels' SPEF across a bank's edge.
- Bank mutant 90 survives at the bank level, as the release run reports.
