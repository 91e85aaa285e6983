Top power on release 1.3
========================

Release 1.3 mends the command handshakes and the response registers across a reset of one clock domain (``runs/reset_domains.rst``). The change touches a few registers of both levels, yet the first layout of the mended RTL, route-18a, built with the settings of release 1.2, gave the top's own workload power 8.54 mW, over its 8.2 mW share, and 46 gcell edges over the reserved capacity after global route, where route-17 had none. This record finds the cause and the setting of route-18, the layout of release 1.3.

Every power figure is the sign-off command's power check at the top (``signoff run signoff/careen_l1d.toml --only power``), which counts the top's own cells alone when no bank run lies beside it. Setup is the layout's own at SS after the ECO stage, hold at FF, and GR the edges over the reserved capacity after the first global route (and after the repair). Wire is the placer's final HPWL. Each trial was built with ``make route-top`` in a work tree of its own from the mended RTL, at four threads.

The cause
---------

The netlists of both levels changed by a few registers and gates, and synthesis of the top moved a carry chain of the store address sum (its estimate fell from 12 to 1 ps of slack), but neither change explains 94 mm more wire. Route-18k and route-18l take one level's change each and land between route-17 and route-18a, and two more draws of the placer on the mended RTL (route-18b, route-18c) gave 8.46 and 9.01 mW. So the top's power at these settings moves by several tenths of a milliwatt from one placement to the next, and route-17's 8.14 mW lay at the low end.

The placer's log shows where the wire comes from. With a routability target of 0.65 it swells cells on eight rounds, and on each the estimate of the hottest edges, at the centre of the north strip beside the request and response logic, stays between 1.64 and 1.70 times the target, while the wire grows from 350 to 577 mm (route-18a):

::

   [INFO GPL-0047] Routing estimate: top 1% at 1.665 of the target, top 5% 1.043 horizontal, 0.328 vertical, wire 356067 um.
   [INFO GPL-0047] Routing estimate: top 1% at 1.697 of the target, top 5% 1.066 horizontal, 0.280 vertical, wire 429301 um.
   [INFO GPL-0047] Routing estimate: top 1% at 1.647 of the target, top 5% 0.998 horizontal, 0.251 vertical, wire 576839 um.

Those edges carry the buses that cross the centre cut, which no spreading of cells shortens, so the rounds only spread the strip's cells and lengthen every other net, which the repairs then buffer. Pricing power in placement and repair (``set_power_test``, vectorless in route-18d and on the workload's port activity in route-18e) spread the cells further still. Without the routability rounds (route-18f) the wire fell to 328 mm, but the global route left 41 edges over the reserve and setup fell to +2.1 ps. A target of 0.75 or 0.8 stops the rounds early.

Trials
------

========== ============================================== ======= ========= ======== ======= =========
Run        Change                                         Wire    GR        Setup    Hold    Top's own
                                                          (mm)              (ps)     (ps)    (mW)
========== ============================================== ======= ========= ======== ======= =========
route-17   release 1.2, target 0.65                       470.6   0 (0)     +50.1    +13.9   8.141
route-18a  mended RTL, target 0.65                        565.0   46 (46)   +82.7    +13.3   8.542
route-18b  route-18a, placer seed 2                       495.7   1 (1)     +55.1    +14.0   9.005
route-18c  route-18a, placer seed 3                       496.4   2 (2)     +60.8    +14.0   8.455
route-18d  route-18a, power priced, vectorless            616.6   20 (11)   +93.5    +14.2   \-
route-18e  route-18a, power priced on the workload        612.0   34 (23)   +82.9    +12.8   8.494
route-18f  no routability rounds                          328.4   72 (41)   +2.1     +14.3   \-
route-18g  target 0.8                                     342.2   10 (4)    +116.3   +13.7   7.797
route-18h  target 0.8, placer seed 2                      337.8   5 (2)     +86.5    +13.4   7.731
route-18i  target 0.75                                    347.6   3 (4)     +66.3    +12.5   7.781
route-18j  target 0.75, placer seed 2                     342.1   3 (3)     +99.6    +14.0   7.848
route-18k  release 1.2 top, mended bank, target 0.65      491.3   0 (0)     +64.2    +13.9   \-
route-18l  mended top, release 1.2 bank, target 0.65      493.1   0 (0)     +87.7    +14.2   \-
========== ============================================== ======= ========= ======== ======= =========

Every trial's detailed route ended with no violation. The port activity of route-18e came from a run of the workload in the project's simulator with a dump of the whole design, which was not kept.

The top's own power of route-17, route-18a and route-18g by kind of cell, from the per-instance table of the power check (``power/instances.tsv``), summed by the name that the layout tool gives each kind of buffer:

=============================== ========= ========= =========
Cells, mW                       route-17  route-18a route-18g
=============================== ========= ========= =========
hold buffers                    0.407     0.385     0.390
input port buffers              0.185     0.221     0.260
flops                           2.331     2.394     2.302
timing repair buffers           1.304     1.090     1.047
slew repair buffers             1.699     2.220     1.815
clock tree and clock gates      1.641     1.630     1.466
other logic and output buffers  0.573     0.601     0.518
top's own, total                8.141     8.542     7.797
=============================== ========= ========= =========

The fix
-------

Route-18 is route-18g: the routability target of 0.8 (``flow/top/settings.tcl``), with the placer's default seed, built again in the release's work tree to the same DEF, byte for byte. The four trials at 0.75 and 0.8 gave 7.73 to 7.85 mW over two draws each, 0.35 to 0.47 mW under the share, against 8.46 to 9.01 mW at 0.65. Route-18 leaves 4 edges over the reserve after the repair, by 5 tracks in all and each with free tracks, as the bank has had edges over it since release 1.1, and the detailed route is clean. The command's slack and electrical checks passed on it (signoff-53: +118.8 ps setup, +12.9 ps hold at the top). Route-18a's figures come from signoff-51 (power, slack and electrical, +129.0 ps and +13.1 ps) beside the bank's run on the same bank (signoff-52, 18.13 mW).

- Only the top's own power was measured in the trials. The block's figure and the banks' are in ``runs/release_1_3.rst``.
- The draws show the spread of one setting over two placements each, not a rule. A later change to the top's placement or repair should measure the power again.
