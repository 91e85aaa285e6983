Release 1.3
===========

Release 1.3 keeps the INJECT command and the response outputs right across a reset of one clock domain in mid-traffic (``runs/reset_domains.rst``). The RTL of both levels changed, so both were laid out anew. The first layout, route-18a, put the top's own power over its share, and route-18 takes a routability target of 0.8 for the top's placement (``runs/top_power_1_3.rst``). The bank of route-18 is that of route-18a. No ECO script or patch was retired: the top's routed ECO stage runs in the build as before.

Sign-off
--------

The release bars compare with ``runs/signoff.csv``, which took route-18's figures first (commit a6a4f60): the bank's from a whole sign-off run with ``--record`` on the build of ea2249c (signoff-54, SIGNOFF PASS, 28 passed), and the top's from runs with ``--only placement,routing,power,slack,constrained,exceptions,levels --record`` and ``--only size --record`` on the same build (signoff-55, signoff-56). Commit 88359a1 is the code of a6a4f60 without that file; between ea2249c and 88359a1 only documents and the reset testbench changed.

A clean clone of 88359a1, placed where the lock check finds the locked limits, with an empty build folder, ran ``make signoff`` in 121 minutes: both levels rebuilt to the same DEFs as route-18, byte for byte, the bank at four cores (signoff-57) and the top at two (signoff-58), then ``make checks`` (flat-14). Excerpts are in ``runs/reports/l1d_bank_signoff_1_3.txt``, ``runs/reports/careen_l1d_signoff_1_3.txt`` and ``runs/reports/release_1_3_checks.txt``.

::

   PASS  gatesim      24 of 24 items passed, 1119 s
   SIGNOFF PASS l1d_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed, 2382 s
   PASS  mutants      2 of 2 items passed, 5271 s
   SIGNOFF PASS careen_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make gatesim-top`` passed every run on the synthesized and final netlists, and the GDS check found no shape past either die. Release 1.2 and release 1.3 compare as follows:

=============================================== ==================== ====================
Figure                                          release 1.2          release 1.3
                                                (route-17)           (route-18)
=============================================== ==================== ====================
setup slack, top's run, SS (ps)                 +93.5                +118.8
hold slack, top's run, FF (ps)                  +13.9                +12.9
setup and hold, bank's run (ps)                 +88.6, +18.6         +79.9, +18.5
flat setup at SS and FF (ps)                    +50.7, +229.6        +114.3, +249.5
flat hold at SS and FF (ps)                     +38.1, +13.9         +38.5, +12.9
cross-boundary hold at FF (ps)                  +60.4, +41.1         +56.5, +38.9
shift setup at SS (ps)                          +7,735.3             +7,625.8
insertion at SS and FF (ps)                     443.5, 274.1         442.9, 267.6
skew at SS and FF (ps)                          42.8, 32.5           43.4, 30.1
load and store rate                             2.000, 1.000         2.000, 1.000
power, bank (mW)                                18.21                18.13
power, top's own share (mW)                     8.14                 7.80
power, block (mW)                               153.80               152.83
hold buffers, share of cell area                4.06%                3.60%
SLVT share                                      3.29%                1.09%
IR drop, bank and top                           0.32%, 1.36%         0.20%, 1.26%
cells after synthesis, bank and top             19,073, 11,792       18,700, 11,760
edges over the reserve, bank and top GR         3 (2), 0 (0)         4 (0), 10 (4)
scan shift, ten chains                          no mismatch          no mismatch
four-state reset check, unknown bits            0                    0
gate simulation of the top, command's runs      24 of 24             24 of 24
mutants caught by the own bench, bank           100%, 95%            100%, 95%
mutants caught by the own bench, top            100%, 100%           96.7%, 100%
deck faults, default draws                      0                    0
=============================================== ==================== ====================

- The worst flat path at SS still runs from ``rst_n`` to a ready output (``lsu_st_ready``), at +114.3 ps against ``rst_n``'s 300 ps budget. ``evict_data_valid`` is no longer masked by ``rst_n``, so that output has left the list.
- The top's mutant 16 (the eviction data gate's enable held on) is caught by ``careen_l1d_reset_tb`` alone, which counts for the mutants check but not at a release, so the top's own bench catches 29 of the 30 mutants drawn over all modules, against the bar of 26.
- The bank's equivalence in CI now runs in two steps (tools/README.rst, Equivalence). A clean-clone CI run of 88359a1 (ci-9) failed on the direct job with ``INCONCLUSIVE (exit 2)``, and the two steps replace it.

Hand-off
--------

``make handoff`` on the runs of ``make signoff`` first stopped at its slack check: the hand-off SDC gave flat timing's FF setup slack 2.3 ps off (251.82 ps against 249.5 ps), past the 1.0 ps allowed. The clock reference had been chosen by the sign-off SDC helper in a session with both corners loaded, one register for both corners, while flat timing, like sign-off, loads one corner a session and takes the register nearest the mean at that corner. At FF the shared register's early arrival lay 1.2 ps later and its late arrival 1.1 ps earlier than those of the register that flat timing's FF session took (u_bank1's ``check_q[31]``, 219.0 and 255.3 ps), and the worst FF setup path, from ``rst_n`` to ``lsu_st_ready``, takes one end for its input delay and the other for its output delay. Taken per corner, the hand-off's FF register (219.3 and 255.0 ps) lies within 0.3 ps of it at both ends, though it is another register. Commit c55c98d takes each corner's reference in a session of its own. With that rule, in the same clone, every view was built and the slack check came within 0.66 ps (``runs/reports/handoff_slack_check_1_3.txt``). The clock report's copy is ``runs/reports/careen_l1d_clock_report_1_3_route18.txt``, from which ``doc/clock_tables.rst`` is generated.

::

   func   FF     setup        250.16        249.5      +0.66

Release bars
------------

A clean clone of a6a4f60, placed where the lock check finds the locked limits, with an empty build folder, ran ``make release``, rebuilding both levels to the same DEFs. Its bank's run passed, the record check comparing 18 figures with the committed ``runs/signoff.csv`` (release-6, ``runs/reports/l1d_bank_release_1_3.txt``). Its top's run was held at its start until the sign-off run's top had ended, since the two together would not fit the machine's memory (one whole top run keeps about 24 GB). The watcher that held it did not resume it when that run ended at 01:29, and it was resumed by hand at 02:12. It then ran alone but for CI's run ci-10 (``runs/reports/careen_l1d_release_1_3.txt``):

::

   PASS  gatesim      24 of 24 items passed, 1817 s
   PASS  mutants      2 of 2 items passed, 3901 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS careen_l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's run ended with ``SIGNOFF PASS l1d_bank: 29 passed``. ``make release`` took 209 minutes with the wait. Release 1.3 is signed off at both levels, with nothing on the pending list.

What was not run
----------------

- Only the default deck draws ran; the other windows of either level were not judged.
- The top's drop is with ideal supplies at its 41 VDD and 42 VSS M9 pin shapes, and SRAM figures rest on typical-only views and are estimates.
- Earlier releases were not rebuilt for this release.
