Bank outline
============

The bank's rows ended on its die's north and south edges up to route-15, so its outermost M1 and M2 rails, their vias and M5 pads and the end cells' own layers reached up to 23 nm past both edges (13,466 shapes in route-15's GDS). Stage 14 then clipped the abstract's obstructions to the outline, so the bank's LEF did not show that metal. Inside the top these shapes lay in the top's 0.54 um row keep-out at each bank end, but a bank placed anywhere else would have met shorts and spacing faults that its abstract hides.

Fix
---

The bank's core now stops short of its die's north and south edges, as the top's did in route-15. The outline's quadratic counts both levels' empty rows, so the bank's core is 1.08 um lower and one 0.432 um step wider, and utilization stays at 53% over the core (``doc/floorplan.rst``, Outline). With every shape inside, the abstract's obstructions end on the outline, and the clipping step is gone at both levels. On route-15 it counted 12 rectangles in the bank and 15 at the top, but the top's abstract, written again without it on the trial layout, had no rectangle past the outline: the count came from the step writing ``0`` as ``0.0``.

``make gds-outline`` now checks the bank's GDS as well, and fails on a generated bank layout with a rail 9 nm past its north edge (``tests/cases/gds_outside_outline.py``, in ``make check-faults``). The floorplan check takes the bank's starting utilization over the rows' box, since the die is no longer the core.

Runs
----

Each trial was built with ``make route-bank route-top`` and judged with ``signoff run ... --only slack,electrical`` on its own folder. Overflow is gcell edges over the reserved capacity after the first global route, and after the repair in brackets; every one of them still had free tracks.

========== ===================================== ========== ========== ========== ========== =====================================
Run        Change                                Bank GR    Bank setup Top GR     Top setup  Sign-off (slack, electrical)
========== ===================================== ========== ========== ========== ========== =====================================
route-15   release 1.1                           3 (1)      +81.2      0 (0)      +86.7      both passed (release 1.1)
route-16a  one empty row at each bank end        4 (4)      +64.1      0 (0)      +104.3     bank electrical failed (signoff-29)
route-16b  scan_en slew repaired in the bank     4 (4)      +64.1      1 (0)      +69.2      bank passed (signoff-30); top
                                                                                             electrical failed in shift (signoff-31)
route-16c  two empty rows at each bank end       2 (0)      +60.7      0 (0)      +88.9      bank electrical failed (signoff-32)
route-16d  bank port nets kept from repair       3 (2)      +77.2      3 (1)      +106.5     both passed (signoff-33, signoff-34)
route-16   top band 3.24 um, target 0.6          3 (2)      +77.2      0 (0)      +111.7     both passed (signoff-33, signoff-35)
========== ===================================== ========== ========== ========== ========== =====================================

Setup is the worst slack at SS after the last repair stage (bank stage 14, top stage 12), in ps. Every run's bank and top GDS had no shape past its die, and the detailed routes ended with no violation.

- Route-16a failed the bank's electrical check on 30 pins of the ``scan_en`` tree, up to 0.371 ns against 0.32 ns at SS (``rebuffer34`` drove 29 loads, one of them 60 um away). Both modes hold ``scan_en`` by case analysis, so the layout's timer gave the tree no slew, and repair never saw it. Stage 12 now lifts the case for its slew repair, as the top's stage 10 already did, and puts it back after.
- Route-16b's top failed electrical in shift mode alone, with ``u_bank3/rst_n`` at 0.597 ns against the bank model's 0.255 ns and two capacitance faults on repair buffers. Its global route had also left one M4 edge over the reserve at x = 200 um, just above the north strip's clear band. The layout's timer saw no violation in either mode. We did not find the cause before the next change replaced this layout, and no later layout showed it.
- Route-16c, with two empty rows in the bank as at the top, keeps the bank's height of release 1.1 and puts the die within 0.03% of 4:1. Its bank failed ``port_buffers``: timing repair at stage 9 had joined an AND gate and a hold buffer to the ``rst_n`` port's net, ahead of its buffer. Stage 9 now marks every buffered port net (407) as not to be touched.
- Route-16d passed both checks at both levels, but its top's first global route left three edges a track over the reserve (one after the repair), on M2 and M4 just above the 2.7 um clear band over banks 1 and 2 and beside the north pins. The router ends its rounds once every over-full edge has free tracks, so we spread the strip's lowest cells instead: the band grows to 12 rows (3.24 um) and the routability-driven placement aims at 0.6 of the reserved capacity. Route-16 then ended the top's first global route and its repair with no edge over the reserve; the bank's stayed at 3 (2), each with free tracks.

Route-16 was the first cut of release 1.2. A clean clone of its commit built the same bank and top DEFs, byte for byte, as the working tree. Its top's own power came out over its share, and route-17 keeps its bank and its band but takes the top's routability target of 0.65 again, which alone was enough for a global route with no edge over the reserve (``runs/top_power_1_2.rst``). Route-17 is the layout of release 1.2.

Not checked
-----------

- The top's shift-mode slew fault of route-16b was not explained.
- The bank's global route still ends a few edges a track over the reserved capacity (route-15 had the same), with free tracks on every one and no violation after detailed routing.
