Top power on release 1.2
========================

The whole sign-off run of route-16 (signoff-37, ``runs/release_1_2.rst``) gave the block 154.16 mW on the workload, of which the eight banks take 145.66 mW at their own run's 18.21 mW. The top's own share is then 8.50 mW, over release 1.1's target of 8.2 mW, although release 1.1 had measured 7.36 mW on route-15. This record finds the two causes and the layout that meets the target again.

Every figure below is the sign-off command's power check (``signoff run signoff/careen_l1d.toml --only power``, three minutes), which counts the top's own cells alone when no bank run lies beside it, and the per-instance table it writes (``power/instances.tsv``), summed by the name that the layout tool gives each kind of buffer. The runs are in ``runs/index.rst``.

The testbench
-------------

Release 1.2 routes every input that the testbench's class writes through a module variable with a non-blocking copy (``runs/bench_port_copies.rst``), and the command's simulator now passes those writes to the ports. In release 1.1's activity 705 of the top's 1,537 ports never moved, among them ``fill_data``, ``evict_set``, ``evict_way``, ``cfg_wdata`` and ``cfg_wstrb``, which the workload drives with new values in most cycles; the toggle rates summed over all ports rose from 6.3e10 to 3.3e11 per second. The same route-15 layout gives (signoff-41, signoff-42):

=============================== ============= ============= ============= ========
Buffers and cells, mW           route-15,     route-15,     route-16,     route-17
                                1.1 bench     1.2 bench     1.2 bench     1.2 bench
=============================== ============= ============= ============= ========
hold buffers                    0.069         0.410         0.445         0.407
input port buffers              0.021         0.188         0.219         0.185
flops                           2.194         2.306         2.354         2.331
timing repair buffers           1.143         1.158         1.341         1.304
slew repair buffers             1.793         1.805         1.886         1.687
clock tree and clock gates      1.583         1.583         1.645         1.641
other logic and output buffers  0.558         0.562         0.610         0.585
top's own, total                7.361         8.010         8.501         8.141
=============================== ============= ============= ============= ========

So release 1.1's 7.36 mW rested on an activity in which the class-driven inputs stood still, and its layout gives 8.01 mW on the workload as the testbench drives it. Nothing in the bench's stimulus changed (``runs/reports/bench_port_copies_counts.rst``).

The layout
----------

Route-16 costs another 0.49 mW over route-15 on the same bench, most of it in timing and slew repair buffers of the north strip (285 more of the first and 653 more of the second). Its changes at the top were the wider banks, the 3.24 um clear band and a routability target of 0.6 (``runs/bank_outline.rst``). Trials from route-16, each built with ``make route-top`` on route-16's bank and judged with the power check; setup is the layout's own at SS after the ECO stage, hold at FF, and GR the edges over the reserved capacity after the first global route (and after the repair):

========== ============================================ ======== ========= ======= =========
Run        Change from route-16                         GR       Setup     Hold    Top's own
                                                                 (ps)      (ps)    (mW)
========== ============================================ ======== ========= ======= =========
route-16   band 3.24 um, target 0.6                     0 (0)    +111.7    +14.3   8.501
route-17a  slew repair margin 20 to 10%                 0 (0)    +114.1    +14.5   8.438
route-17b  hold repair margin 15 to 5 ps                0 (0)    +106.5    +12.0   8.410
route-17c  both                                         0 (0)    +97.7     +12.2   8.509
route-17d  band 2.7 um, target 0.65 (route-16d's)       3 (1)    +106.5    +14.4   8.197
route-17e  band 3.24 um, target 0.65                    0 (0)    +49.7     +13.9   8.141
route-17f  band 2.7 um, target 0.6                      0 (0)    +106.2    +13.9   8.742
route-17g  route-17e with hold margin 5 ps              0 (0)    +74.5     +12.5   8.518
route-17h  band 3.24 um, target 0.7                     0 (0)    +70.6     +14.3   8.290
route-17i  route-17e with slew margin 10%               0 (0)    +107.1    +12.9   8.367
========== ============================================ ======== ========= ======= =========

- The routability target moves the power most: at 0.6 the placer spreads the strip's cells further from the bank pins and the request buses, and the repairs buffer the longer nets. The 3.24 um band alone keeps the global route clear of edges over the reserve, which was the reason for both changes of route-16.
- The margins and the target do not add: route-17g and route-17i each take one more change on top of route-17e and come out 0.2 to 0.4 mW higher, and route-17c is higher than either of its parts. Power here moves by a few tenths of a milliwatt between placements of nearby settings, so these trials show the direction of the target, not a rule.
- Route-17b and route-17e passed the command's slack and electrical checks (signoff-43: +119.6 ps setup, +11.9 ps hold; signoff-44: +93.5 ps, +13.9 ps).

Route-17e is the layout of release 1.2, built again from its commit as route-17 with the same DEF, byte for byte. Its 8.14 mW lies 0.06 mW under the target. The figure is exact for this layout, since every stage repeats at its thread count, but a later change to the top's placement or repair should measure it again.

Not done
--------

- No change was tried in the logic itself, such as holding the fill and eviction buses' input registers or the hold buffers behind them, whose power now follows the workload's data on idle cycles.
- The trials were judged by the top's own power, slack and electrical checks alone; the whole sign-off of route-17 is in ``runs/release_1_2.rst``.
