Release 1.2
===========

Release 1.2 routes every testbench input that the bench's class writes through a module variable with a non-blocking copy, so that the sign-off command's gate simulation of the top passes and its open row is gone (``runs/bench_port_copies.rst``), and stops the bank's rows two rows short of its north and south edges, so that every shape of both levels' GDS lies inside its die and no step clips the abstracts (``runs/bank_outline.rst``). This record holds the clean-checkout runs of its first cut, route-16, which gave SIGNOFF PASS at both levels but put the top's own power over its share, and of the cut that replaces it, route-17, whose top is placed with the routability target of release 1.1 again (``runs/top_power_1_2.rst``). The bank is the same in both: route-17 built the same bank DEF as route-16, byte for byte.

First cut: sign-off
-------------------

A clean clone of f07ee8b, placed where the lock check finds the locked limits, with an empty build folder, ran ``make signoff`` in 101 minutes. Commit f07ee8b is the code of 8f000fb with the hand-off's reference fix (see First cut: hand-off). Both levels were rebuilt from the committed files in four minutes (route-16; the same bank and top DEFs, byte for byte, as the working tree's route-16 of ``runs/bank_outline.rst``), and the sign-off command ran whole at each level with ``--record``, the bank at four cores (18 minutes, signoff-36) and the top at two (79 minutes, signoff-37). ``make checks`` then ran and passed (flat-12). Excerpts are in ``runs/reports/l1d_bank_signoff_1_2_route16.txt``, ``runs/reports/careen_l1d_signoff_1_2_route16.txt`` and ``runs/reports/release_1_2_route16_checks.txt``.

::

   PASS  gatesim      24 of 24 items passed, 1031 s
   SIGNOFF PASS l1d_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed, 1791 s
   PASS  mutants      2 of 2 items passed, 4146 s
   SIGNOFF PASS careen_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's gate simulation passed all 24 runs in the command on route-16, and ``make gatesim-top`` passed every run on the synthesized and final netlists. The top's power check gave the block 154.16 mW, of which the banks take 8 x 18.21 mW, which leaves 8.50 mW for the top's own logic, over the 8.2 mW of its share. The command's limits bound the block (189 mW) and not the share, so it passed. ``runs/top_power_1_2.rst`` finds the cause and the fix, and the figures of route-16 are in the table of the second cut below.

First cut: hand-off
-------------------

``make handoff`` on the runs of ``make signoff`` built every view in three minutes. The hand-off SDC gave flat timing's worst slacks within 0.04 ps in a fresh session. An earlier clone of 8f000fb had stopped there with the hand-off's setup slack at SS 1.62 ps off flat timing's, over the 1.0 ps allowed: the hand-off's own search for the reference register had taken a register in ``u_bank5`` whose arrival lay as near the mean as the sign-off SDC helper's choice in ``u_bank3``. Commit f07ee8b takes the SDC helper's own choice (*Careen-L1D integration*, Constraints for chip integration). That earlier run's log is lost with its machine.

First cut: release bars
-----------------------

In the same clone, after the hand-off, ``make release`` ran the release bars. The bank passed, its record check comparing 18 figures with the ``runs/signoff.csv`` that ``make signoff`` had just written (release-4, ``runs/reports/l1d_bank_release_1_2_route16.txt``):

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS l1d_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run was stopped 12 minutes in, once the power share was found over its target, and has no verdict.

First cut: deck draws
---------------------

Besides the default draw of each whole run, the deck ran with two other seeds on the top's GDS and one on the bank's, each with its own ``--out`` and beside the other runs. No draw found a fault. ``scripts/deck_windows.py`` lists each draw's windows in ``runs/reports/deck_windows_*_route16.txt``, by the box of the cells in each.

============= ========== ================ ==================== ======== ==========
Run           Level      Draw             Windows judged       Faults   Time (s)
============= ========== ================ ==================== ======== ==========
signoff-36    l1d_bank   default          36 of 120            0        in the run
signoff-38    l1d_bank   ``--seed 11``    36 of 120            0        811
signoff-37    careen_l1d default          278 of 1,387         0        in the run
signoff-39    careen_l1d ``--seed 23``    278 of 1,387         0        1,661
signoff-40    careen_l1d ``--seed 11``    278 of 1,387         0        1,380
============= ========== ================ ==================== ======== ==========

Counted by the box of their cells, the bank's two draws share 22 of their 36 windows, so the deck has judged 50 of the bank's 120 windows on this layout, and the top's three draws share between 181 and 189 windows pairwise and together judged 437 of its 1,387 (two windows of the top's default draw have the same box, so that count may be one short). The other windows were not judged.

Power and the second cut
------------------------

``runs/top_power_1_2.rst`` traces the top's 8.50 mW to two causes. The bench's port copies let the class-driven inputs toggle in the command's power run, which had held them still in release 1.1 (route-15 gives 8.01 mW with the new bench against the 7.36 mW that release 1.1 recorded), and route-16's routability target of 0.6 spread the north strip's cells and added 0.49 mW of repair buffers and wire. Route-17 keeps route-16's bank and clear band and takes the target of 0.65 again (commit 253ea4d): 8.14 mW, with no edge over the reserve in either global route.

Before the release bars, ``runs/signoff.csv`` took route-17's figures (commit 7fd5663): the bank's from signoff-36, whose bank route-17 keeps, and the top's from a run with ``--only placement,routing,power,slack,constrained,exceptions,levels --record`` on a clean build of 253ea4d (signoff-46), after the bank's whole run on the same build (signoff-45, SIGNOFF PASS, 29 passed), since the top's power and level checks take each bank's power from a run of its own on the same GDS. Two tries before it, on a copy of signoff-36's folder, gave the top's own share alone and then failed the level check (``no run of its own has judged this GDS``), because the two builds' bank GDS differ in their files' time stamps, though not in a shape.

Second cut: sign-off
--------------------

A clean clone of 253ea4d, placed where the lock check finds the locked limits, with an empty build folder, ran ``make signoff`` in 109 minutes: both levels rebuilt (route-17; the bank's DEF the same as route-16's, the top's the same as route-17e's, byte for byte), the bank at four cores (signoff-49) and the top at two (signoff-50), then ``make checks`` (flat-13). It ran beside the runs of the paragraph above and the deck draws below. Excerpts are in ``runs/reports/l1d_bank_signoff_1_2.txt``, ``runs/reports/careen_l1d_signoff_1_2.txt`` and ``runs/reports/release_1_2_checks.txt``.

::

   PASS  gatesim      24 of 24 items passed, 1171 s
   SIGNOFF PASS l1d_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed, 2225 s
   PASS  mutants      2 of 2 items passed, 4398 s
   SIGNOFF PASS careen_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make gatesim-top`` passed every run on the synthesized and final netlists, the GDS check found no shape past either die, and ``runs/signoff.csv`` as written by this run is the file committed in 7fd5663, figure for figure. Release 1.1 (route-15, ``runs/release_1_1.rst``), the first cut and the second cut compare as follows:

=============================================== ==================== ==================== ====================
Figure                                          release 1.1          route-16             route-17
=============================================== ==================== ==================== ====================
setup slack, top's run, SS (ps)                 +105.2               +126.3               +93.5
hold slack, top's run, FF (ps)                  +13.0                +14.1                +13.9
setup and hold, bank's run (ps)                 +87.3, +18.5         +88.6, +18.6         +88.6, +18.6
flat setup at SS and FF (ps)                    +87.7, +216.1        +110.2, +247.2       +50.7, +229.6
flat hold at SS and FF (ps)                     +36.7, +13.0         +35.3, +14.1         +38.1, +13.9
cross-boundary hold at FF (ps)                  +59.8, +38.9         +57.1, +39.8         +60.4, +41.1
shift setup at SS (ps)                          +7,743.2             +7,715.1             +7,735.3
insertion at SS and FF (ps)                     424.3, 264.8         445.1, 276.8         443.5, 274.1
skew at SS and FF (ps)                          35.0, 25.8           41.7, 32.1           42.8, 32.5
load and store rate                             2.000, 1.000         2.000, 1.000         2.000, 1.000
power, bank (mW)                                18.15                18.21                18.21
power, top's own share (mW)                     7.36 (still inputs)  8.50                 8.14
power, block (mW)                               152.53               154.16               153.80
hold buffers, share of cell area                3.35%                4.12%                4.06%
SLVT share                                      3.56%                3.70%                3.29%
IR drop, bank and top                           0.32%, 1.20%         0.32%, 1.35%         0.32%, 1.36%
die area, bank and top (um2)                    11,868.4, 129,845.5  11,932.9, 130,469.8  11,932.9, 130,469.8
shapes past the die, bank and top GDS           13,466, 0            0, 0                 0, 0
edges over the reserve, bank and top GR         3 (1), 0 (0)         3 (2), 0 (0)         3 (2), 0 (0)
scan shift, ten chains                          no mismatch          no mismatch          no mismatch
four-state reset check, unknown bits            0                    0                    0
gate simulation of the top, command's runs      12 of 24             24 of 24             24 of 24
mutants caught, all and control, bank           100%, 95%            100%, 95%            100%, 95%
mutants caught, all and control, top            100%, 100%           100%, 100%           100%, 100%
deck faults, default draws                      0                    0                    0
=============================================== ==================== ==================== ====================

- The flat setup slack at SS fell from +110.2 to +50.7 ps, while the top's own run, which times the banks by their Liberty, reads +93.5 ps. On both layouts the worst flat path at SS runs from the ``rst_n`` port to a ready output (``lsu_ready`` on route-16, ``evict_ready`` on route-17) through its port buffers, a hold buffer and repair buffers, against 300 ps of input and 440 ps of output delay counted from the reference register's late and early arrival (``build/checks/flat_timing/func/paths_SS.txt``). Route-17's path has five repair buffers on the way to ``u_flow``.
- The mutant scores are those of the runs' notes: the bank's control mutants stand at 95% with the bank's own bench, which binds at a release, as in release 1.1 (``runs/bench_port_copies.rst``).
- Release 1.1's edges over the reserve and its bank's shapes past the die are from ``runs/bank_outline.rst``.

Second cut: hand-off
--------------------

``make handoff`` on the runs of ``make signoff`` built every view in three minutes. The GDS and abstract checks found no shape past either outline (41 VDD and 42 VSS supply shapes on the top's M9), and the hand-off SDC gave flat timing's worst slacks within 0.56 ps in a fresh session (``runs/reports/handoff_slack_check_1_2.txt``), against the 1.0 ps allowed. The clock report's copy is ``runs/reports/careen_l1d_clock_report_1_2_route17.txt``, from which ``doc/clock_tables.rst`` is generated.

Second cut: release bars
------------------------

A clean clone of 7fd5663, placed where the lock check finds the locked limits, with an empty build folder, ran ``make release`` beside the sign-off run, rebuilding both levels (the same DEFs). Its bank's run passed, the record check comparing 18 figures with the committed ``runs/signoff.csv`` (release-5, ``runs/reports/l1d_bank_release_1_2.txt``). Its top's run was held at its start until the sign-off run's top had ended, since the two runs together would not fit the machine's memory (one whole top run keeps about 23 GB), and then ran alone (``runs/reports/careen_l1d_release_1_2.txt``):

::

   PASS  gatesim      24 of 24 items passed, 1798 s
   PASS  mutants      2 of 2 items passed, 4031 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS careen_l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's run ended with ``SIGNOFF PASS l1d_bank: 29 passed``. The top's run was stopped at 07:41, a second after it started, and went on at 08:18, when the sign-off run's top had ended. ``make release`` took 129 minutes with that wait. Release 1.2 is signed off at both levels, with nothing on the pending list.

Second cut: deck draws
----------------------

The bank's GDS of route-17 holds the same shapes as route-16's (KLayout's layout comparison, ``LayoutDiff``, found no difference; the files differ in their time stamps), so the bank's default draw and its draw with seed 11 above stand for it. On the top's GDS of route-17, the whole run's default draw and two more seeds ran, each with its own ``--out``:

============= ========== ================ ==================== ======== ==========
Run           Level      Draw             Windows judged       Faults   Time (s)
============= ========== ================ ==================== ======== ==========
signoff-50    careen_l1d default          278 of 1,387         0        in the run
signoff-47    careen_l1d ``--seed 11``    278 of 1,387         0        2,272
signoff-48    careen_l1d ``--seed 23``    278 of 1,387         0        2,312
============= ========== ================ ==================== ======== ==========

Counted by the box of their cells, the three draws share between 176 and 181 windows pairwise and together judged 449 of the top's 1,387 windows (two windows in each of two draws have the same box, so the count may be two short). The windows are listed in ``runs/reports/deck_windows_careen_l1d_*_route17.txt``.

What was not run
----------------

- The deck's other windows were not judged, at either level.
- The top's drop is with ideal supplies at its 41 VDD and 42 VSS M9 pin shapes, and SRAM figures rest on typical-only views and are estimates.
- The release bars of route-16's top did not run to a verdict.
- No power trial changed the logic (``runs/top_power_1_2.rst``, Not done).
