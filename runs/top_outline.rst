Top outline: every shape inside the die
=======================================

Release 1.1 ended the top's M9 straps on its die edges, but the rows still ran to the north and south edges. A new check of the GDS (``scripts/check_gds_outline.py``, ``make gds-outline``) reads every shape of the top's hierarchy, cells included, and fails any that reaches past the DEF's die area. On route-14 it found 80,654 shapes on 13 layers:

::

   FAIL layer 19/0: 12301 shapes past the outline, up to 9 nm past the south edge
   FAIL layer 50/0: 370 shapes past the outline, up to 23 nm past the south edge
   FAIL layer 10/0: 12114 shapes past the outline, up to 22 nm past the south edge
   check_gds_outline: 80654 shapes past the die (0.000 0.000) (718.848 179.550) on 46 layers of .../pnr/top/final.gds

These are the outermost M1 rails (half their 18 nm width), the rail vias and their pads up to M5 at each M5 strap, and the cells' own layers in the first and last rows, which reach a few nm past their boundary by design. An integrator's abutment check rejects any of them.

Fix
---

The top's core now stops short of the die's north and south edges by a whole number of rows (``die_edge_rows`` in the top's settings), and the die grows by the same amount. The banks, the strips and the rows keep their places relative to the core. The M6 strap offset and the clock tree's trunk and south tap rows are taken from the core's edges instead of the die's, and the M9 straps, which are the supply pins, still run to the die edges across the empty rows. Pins stay on the die edges.

================================= ============ ============ ============
Figure (top, layout flow)         route-14     route-15a    route-15
================================= ============ ============ ============
empty rows at each edge           0            1            2
die height (um)                   179.550      180.090      180.630
shapes past the outline           80,654       0            0
global route, edges over          0            1 (0)        0 (0)
global route wire length (um)     500,453      520,700      498,481
setup at SS after finishing (ps)  +119.5       +68.8        +86.7
hold after finishing (ps)         +12.7        +14.6        +13.8
================================= ============ ============ ============

The figure in brackets is after the repair at global route. One empty row was enough to bring every shape inside, but its placement came out differently and left one M2 edge in the north strip (x = 429 um, y = 172 um) a track over the reserved capacity after the first global route, with free tracks under it, and the wire length 4% longer. Cells covered 14% of a 9 x 7 um box around that edge, against 17% in the same box of route-14. We found no cause other than the placer's different outcome. Two rows gave a placement with no edge over and a wire length like route-14's, so route-15 keeps two, at 776 um2 more die than route-14 (129,845.5 um2 against the goal of 131,290). The die is then 3.980:1, 0.5% short of 4:1, within the floorplan check's 1%. The same stages run twice gave the same DEF.

Checks on route-15
------------------

``signoff run --only`` with every layout and timing group (signoff-21, 28 minutes at four cores) passed all 17 groups it ran: structure, placement, grid, routing, parasitics, electrical, slack, corners, macros, power, lvs, exceptions, clocks, constrained, sdc, ir and drc. The deck judged 274 of the die's 1,368 windows with no fault. The top's own timing gave setup +105.2 ps at SS and hold +13.0 ps at FF, the drop 1.14% (1.51% on route-14, and 1.20% in the whole run signoff-23, where the banks' 145.2 mW from their own run enter the power check, which the partial run left at 0), and the top's own power 7.36 mW. Flat timing on that run's netlist and parasitics with the bank's sign-off run (flat-10):

=================================== ============== ==============
Figure (flat, both levels)          route-14       route-15
=================================== ============== ==============
setup at SS, FF (ps)                +110.6, +223.7 +87.7, +216.1
hold at SS, FF (ps)                 +29.5, +11.8   +36.7, +13.0
cross-boundary hold at FF (ps)      +58.6, +39.4   +59.8, +38.9
insertion at SS, FF (ps)            422.0, 271.4   424.3, 264.8
skew at SS, FF (ps)                 39.7, 31.3     35.0, 25.8
=================================== ============== ==============

The bank is unchanged. Its own GDS still reaches up to 23 nm past its north and south edges in the same way (13,466 shapes), into the top's 0.54 um row keep-out at each bank end, where no top cell stands. A bank placed anywhere else would need the same empty rows.

The gate simulation again
-------------------------

The command's gate simulation of the top ran once more on route-14 (``--only gatesim``, signoff-20) and failed as before, 12 of 24 runs, on WAY_DISABLE and the INJECT fields:

::

   fail final/test=way_disable,seed=6: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH cycle 378: lsu_way_disable 0000, expected 0011

The row in ``signoff/pending`` stays, with that run named.
