Top level, route-9: the north strip's overflow
==============================================

Route-8 passed every check that reported, but its global route ended with 63 gcell edges over their reserved capacity in the north strip (37 after the repair at global route), all on the horizontal layers M2, M4 and M6, in the middle of the strip and mostly in its lowest rows. The plan asks for no overflow before detailed routing, and the item stood open in ``signoff/pending``.

Cause
-----

The banks take M2 to M6 under their outlines, so every horizontal wire of the top runs in the two strips. ``make strip-cuts`` counts the nets that cross vertical cuts of the north strip, by where each starts (buffers followed back to their source). On route-8 (rebuilt from commit 942deca into a scratch folder, byte for byte the same global route), 794 nets crossed the centre cut (``runs/reports/strip_cuts_route8.txt``). 289 of them were the raw 72-bit responses of banks 4 to 7: synthesis had flattened the eight gating stages of the return AND-OR into one wide AND-OR left of the centre, so every bank's response crossed the strip to it. The plan's chain, gated above each bank and ORed towards the centre, carries two ports' worth at each cut instead.

Two settings were tried first, on the route-8 placement, and neither helped, because the global router ends its rounds once every over-full edge still has free tracks:

- capacity reserved for detailed routing lowered from 0.25 to 0.15 on M3 to M7 (M2 kept at 0.25): 61 edges over;
- the layout flow's buffering of nets into the banks against crosstalk turned off (no limit asks for it): 63 edges over from the same placement; 109 (68 after repair) when placement ran without it too.

Fix
---

Synthesis keeps the borders of ``l1d_top_return`` (commit 0e750dd), one instance above each bank, so the gating and the OR stay a chain a bank long. The RTL is unchanged; the synthesized netlist was proven equal to it (``make equiv-top``). The top has 11,952 cells after synthesis, against 10,693.

On route-9, 563 nets cross the centre cut, 130 of them the gated chain and 10 raw bank responses (``runs/reports/strip_cuts_route9.txt``). Global route ends 26 edges over the reserved capacity, 18 after the repair, again none short of real tracks, and detailed routing ends with no violation.

The valid array (1,024 flops and their read multiplexers) is the largest group left at the centre cut, 190 nets. Four placements of it in a band of the strip were tried, from the same netlist and floorplan, and judged at global route:

================================================ ============== =========== ============================================
Valid array                                      Edges over     Setup (ps)  Seen
                                                 (after repair) at GR
================================================ ============== =========== ============================================
spread by the placer (route-9)                   26 (18)        +76.5       bank pins within 6 ps at SS
band x = 140 to 240 um, full strip height        17 (12)        +84.2       the band fenced the H-tree's leaf 2 buffer
                                                                            out; its bank pins ~30 ps late, flat skew
                                                                            107.7 ps and flat hold -1.6 ps at FF
band as above, guiding global placement only     40 (19)        +79.5       west half of the H-tree 26 ps late
band x = 20 to 130 um                            48 (44)        +23.8       channel between banks 1 and 2 over
band x = 140 to 240 um, above the lowest 5 um    59 (53)        +69.2       lowest rows under the band over
================================================ ============== =========== ============================================

None was kept. A repair of hold to 20 ps on the extracted routes after detailed routing was tried on the first band layout: it added 3,415 hold buffers and took setup at SS from +109.0 to +12.2 ps, so it was not kept either.

Figures of route-9
------------------

Layout flow, after fill, with the router's extraction and the bank's SS and FF views (``build/pnr/top/12_finish.log``): setup +112.0 ps, hold +13.7 ps, clock insertion 370.5 ps at SS and 237.0 ps at FF, skew 56.3 and 34.3 ps (the bank's registers by its Liberty arcs).

Flat timing of both levels (``make flat-timing-func``) on the layout flow's own netlist of route-9 with fillers taken out, its extraction read for both corners, and the bank's sign-off netlist and parasitics:

============================================ ============ ============
Figure                                       SS           FF
============================================ ============ ============
setup slack (ps)                             +112.9       +253.2
hold slack (ps)                              +36.0        +13.6
hold, top to bank hops (ps)                  +107.8       +54.5
hold, bank to top hops (ps)                  +85.2        +34.0
clock insertion, latest register (ps)        406.6        246.4
clock skew, both levels (ps)                 44.7         28.6
============================================ ============ ============

Hold at FF rose from +0.2 ps on route-8 to +13.6 ps.
