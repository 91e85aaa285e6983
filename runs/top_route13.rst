Top level, route-13: the north strip without overflow, and the routed ECO
=========================================================================

Route-10 to route-12 ended global route with 52 gcell edges over their reserved capacity (33 after the repair at global route), all in the lowest rows of the north strip. The plan asks for none before detailed routing. Route-13 ends both passes of global route with none, and adds the ECO stage on the routed database.

Cause
-----

We read the route guides of route-12 by gcell row (0.57 um) at vertical cuts through the centre of the strip. At x = 300 um every row in the lowest 12 um carried 20 to 27 horizontal guides on M2, M4 and M6, against a capacity of 17 to 23 after the 25% reserve, and the upper rows 10 to 19. The overflowing edges were all in the lowest 4 um, between x = 67 and 560 um, and not only at the centre.

- The request buses reach all eight banks and the banks' pin nets end at the banks' north edge, so their shortest routes run along the rows just above the banks' pins. ``make strip-cuts`` counts about 125 request nets at every cut from x = 100 to 650 um.
- Cells and buffers gathered beside those pins. Even with a soft placement blockage over the lowest 2.7 um, 1,480 cells stood there at global route, almost all buffers (BUFx2 to BUFx6f) and hold buffers that repair placed after global placement, beside the pins they drive.
- The global router ends its rounds once every over-full edge still has free tracks, so a small excess of local demand stays as overflow.

The valid array's read multiplexers add about 210 nets to the centre cut, since the placer spreads the array over 180 um. Gathering it in one box (the first two attempts below) made its own wiring far denser and the overflow ten times worse, so the spread placement is kept.

Attempts
--------

Each attempt ran from route-12's scan-swapped netlist (stage 4) to global route, and was judged by the overflow of the first global route and of the route after the repair, and the setup slack at SS after that repair.

========================================================================= ============== ===========
Change from route-12                                                      Edges over     Setup (ps)
                                                                          (after repair) at GR
========================================================================= ============== ===========
none (route-12)                                                           52 (33)        +79.6
valid array in a box x = 140 to 240 um, full strip height, others free    514 (351)      +38.1
valid array in a box x = 620 to 720 um                                    359 (143)      +38.4
routability-driven placement aimed at 0.8 of the reserved capacity        19 (13)        +67.7
the same at 0.7                                                           16 (9)         +46.3
0.7, and global route by congestion alone (no slack weights)              3 (4)          +76.7
0.6, by congestion alone                                                  3 (6)          +22.8
0.7, by congestion alone, 15% less capacity in the lowest 3 um            951 (363)      +98.8
0.7, by congestion alone, soft blockage over the lowest 2.7 um            2 (1)          +65.6
0.7, by congestion alone, hard blockage over the lowest 2.7 um            stopped        \-
0.7, by congestion alone, hard blockage between the fixed cells (kept)    0 (0)          +79.2
========================================================================= ============== ===========

- A region adjustment only takes capacity away, so the row with 15% less was a check of the command, not a fix.
- A hard blockage over the whole band stopped detailed placement (DPL-0033), since 151 fixed tap and end cells lie under it.

Fix
---

- The rows of a 2.7 um band above the banks take no cells until fill. Stage 5 blocks each row of the band between its fixed tap and end cells (143 blockages), and stage 13 lifts them before filler placement, so every row is still filled.
- The routability-driven placement pass aims at 0.7 of the reserved capacity instead of 1.0.
- Global route weighs congestion alone (``-critical_nets_percentage 0``). Setup at global route stayed at +79.2 ps, as on route-12.

On route-13, ``make strip-cuts`` counts 630 nets at the centre cut, 256 of them from the valid array (``runs/reports/strip_cuts_route13.txt``). More nets cross than on route-12 (580), but they are spread over the strip's height, and no edge is over its reserved capacity.

Routed ECO
----------

Stage 12, ``12_eco``, extracts the routed database, repairs hold to 10 ps and setup below 10 ps in the func and then the shift mode, each with its own case analysis, and routes the changed nets again. On route-13 it found hold at -5.5 ps at SS and -5.6 ps at FF (``scan_in[9]`` to the SI pin of ``u_config.bvalid_q``, and port paths close to it), added hold buffers on 2,328 nets, and ended with hold at +38.2 ps (SS) and +14.6 ps (FF). Setup at SS in the flow's own view went from +133.8 to +87.3 ps, because the input and output port buffers of the ``rst_n`` to ``lsu_st_ready`` path became hold buffers. The router ended the ECO with no violation.

Figures of route-13
-------------------

=========================================== ============== ==============
Figure                                      route-12       route-13
=========================================== ============== ==============
edges over reserved capacity, GR (repair)   52 (33)        0 (0)
setup at GR, SS (ps)                        +79.6          +79.2
router violations                           0              0
flow setup after fill, SS (ps)              +135.2         +88.1
flow hold after fill (ps)                   +2.8           +14.6
clk insertion, SS and FF (ps, tap report)   367.0 / 234.1  375.2 / 240.2
clk skew, SS and FF (ps, tap report)        50.0 / 32.3    55.7 / 34.1
=========================================== ============== ==============

The sign-off figures of route-13 are those of the whole runs in the closure record.
