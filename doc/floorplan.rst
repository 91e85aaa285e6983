Careen-L1D floorplan
====================

The block is one row of eight identical bank partitions (``l1d_bank``) between a north strip and a south strip. Loads enter on the north edge and lines leave on the south edge, and both cross the same bank. Each bank has two columns of SRAM macros on its west and east edges and a logic column between them.

.. image:: images/top_routed.png

Outline
-------

We size the bank from the first synthesis. Utilization counts cells and macros over the core, and the partitions start at 53%:

- bank area A = (cells + macros) / 0.53, with macros = 4 x 16.72 x 42 + 2 x 8.36 x 42 = 3,511.2 um2
- the die is 4:1, eight banks wide on a pitch of W/8, with channels c = 10 um, so 8 (A / h + c) = 4 (h + s) for the bank's core height h
- s counts what the die holds above and below the bank cores: the strips (24 + 6 um) and two empty rows at the north and south edges of each level's core (4 x 0.54 um), 32.16 um in all
- this is a quadratic in the die height H = h + s, 4 H^2 - (4 s + 8 c) H + 8 c s - 8 A = 0, and we take its positive root

The bank's core height is rounded up to whole rows (0.27 um) and its width to the 0.432 um step that the sites (0.054 um) and the M5 tracks (0.048 um) share. The bank's die adds its two empty rows at each end. The top then rounds the pitch up to the same step, which sets the channel. The cell area is that of the synthesized netlist before scan, taps and repair.

==================================== ================ =============================== =============================== ===============================
Item                                 First estimate   First synthesis                 Release 1.1                     Release 1.2
==================================== ================ =============================== =============================== ===============================
bank cell area                       2,200 um2        2,901.3 um2                     2,782.5 um2                     2,782.5 um2
bank core                            76 x 142 um      80.352 x 150.660 um             79.488 x 149.310 um             79.920 x 148.230 um
bank die                             76 x 142 um      80.352 x 150.660 um             79.488 x 149.310 um             79.920 x 149.310 um
starting utilization                 53%              52.97%                          53.0%                           53.1%
band at each end of the columns      8 um             12.06 um                        11.39 um                        10.85 um
bank pitch                           86 um            90.720 um                       89.856 um                       90.288 um
channel                              10 um            10.368 um                       10.368 um                       10.368 um
short-edge margin                    5 um             5.184 um                        5.184 um                        5.184 um
north strip                          24 um            24.03 um (89 rows)              24.03 um (89 rows)              24.03 um (89 rows)
south strip                          6 um             6.21 um (23 rows)               6.21 um (23 rows)               6.21 um (23 rows)
empty rows at the die's edges        none             none                            2 at the top's edges (0.54 um)  2 at each level's edges
die                                  688 x 172 um     725.760 x 180.900 um (4.012:1)  718.848 x 180.630 um (3.980:1)  722.304 x 180.630 um (3.999:1)
die area, bank and top                                12,105.8 and 131,290.0 um2      11,868.4 and 129,845.5 um2      11,932.9 and 130,469.8 um2
==================================== ================ =============================== =============================== ===============================

The first synthesis has 20,083 cells in the bank, 3,795 of them registers. Both bank sides grew from the first estimate, and the die kept its 4:1 outline. The clock gates of release 1.1 replace enable multiplexers, so its bank has 19,073 cells and 3,799 registers, and the same rule gives a bank 1.1% narrower and 0.9% lower and a die 6.9 um narrower. A band under 4 um stops the floorplan, because it could not hold the port registers under the pin edges. In release 1.1 only the top's core stopped two rows short of its die edges, which made the die 1.08 um taller than the quadratic gave and 0.5% short of 4:1. Release 1.2 stops both levels' cores two rows short (see Power grid) and counts those rows in s, so the bank's core is four rows (1.08 um) lower and one step wider, its die keeps release 1.1's height, and the die is within 0.03% of 4:1. Both die areas stay under their goals of 12,106 and 131,290 um2, and the channel stays at 10.368 um, under its 12 um limit.

Bank
----

.. image:: images/bank_routed.png

Macro columns
~~~~~~~~~~~~~

- The west column holds way 0, the check macro and way 1 from north to south, and the east column way 2, the micro-tag macro and way 3. The compare can sit mid-column beside the micro-tag macro, and every way register is within about 42 um of it.
- The macros have all their signal pins on one edge (M4). The west column is mirrored (MY) to turn its pins east, and the east column stays R0 with its pins facing west.
- Both columns keep their outer edges on the die edge and are centred in the bank height. The macros of a column stand one row (0.27 um) apart, because the lowest pin of a 256x32 macro lies 0.048 um above its edge, and its M4 wire would otherwise come closer to the way macro's M4 obstruction than the 0.072 um that wide metal asks. The column is then 3 x 42 + 2 x 0.27 = 126.54 um tall, which leaves a band of 12.06 um at each end for the port registers.
- The macro placer moves each origin up to a multiple of 0.048 um in y, so as placed the gaps are 0.288 um above the middle macro and 0.240 um below it, and the bands are 12.13 um (north) and 12.00 um (south). The router left no violation at either gap.
- Each 256x32 macro is half as wide as a way and leaves a pocket of 8.36 um by 42 um beside it, which opens into the logic column.
- The scripts find the macros by master and tell them apart by instance name (``g_way[w].u_way``, ``u_check``, ``u_utag``).

Keep-outs
~~~~~~~~~

Rows end 2.0 um from every macro edge with pins. A way macro has 139 signal pins on 42 um of M4 (one every 0.288 um), and the margin keeps their escapes clear of cell pins. The top and bottom of every macro get 0.54 um (two rows), which also covers the one-row gaps inside a column. The outer macro edges lie on the die's west and east edges. The core stops two rows (0.54 um) short of the die's north and south edges, so that the outermost rails, their vias and M5 pads and the end cells' own layers, which reach up to 23 nm past their rows, lie inside the bank's outline. Only the pins and their wires cross the empty rows.

Pins
~~~~

============ ================================================================================= =====
Edge         Ports                                                                             Pins
============ ================================================================================= =====
north        ``rst_n``, ``ld0_*``, ``ld1_*``, ``st_*``, ``way_disable``, ``inject_*``,           246
             ``rsp_*``, ``mb_high``, ``err_*``, ``scan_*``
south        ``fill_*``, ``evict_*``                                                           161
centre       ``clk`` on M6                                                                     1
============ ================================================================================= =====

North and south pins are on M5, within the 46.912 um span of the logic column, which has about 480 slots at two tracks apart. Pins are placed once at the floorplan and again after a first placement, by wire length. The clock pin is a 1.0 x 0.160 um M6 shape on the M6 track nearest the bank centre, where the top's M7 drop lands. M6 takes only the widths of its width table (0.032, 0.160 and 0.288 um). A port that matches no prefix stops the floorplan.

Top
---

- The banks are placed R0 in one row on the south strip, at x = 5.184 + 90.720 b um. All copies are placed alike, and their clock pins and supply straps repeat on the pitch.
- Rows stop 6 um (half the 12 um channel limit) from the side edges of every bank, which removes them from the channels and short-edge margins. The channels stay plain for the clock tree's M6 branches and the wires between the strips.
- Rows stop 0.54 um from the north and south bank edges. This keep-out stays although the bank's own shapes now lie inside its outline, because the top's own rows reach up to 23 nm past their edges in the same way, and without it their rails and end cells would lie over the bank's outline and against its edge pins.
- Cells go into the strips alone. The north strip takes the port registers, decode, valid bits, the return AND-OR and, at its west end, the AXI4-Lite registers. The south strip takes the fill and eviction port registers under their banks.

============ ==================================================================================== ======
Edge         Ports                                                                                Layer
============ ==================================================================================== ======
north        ``lsu_*`` and ``rst_n`` over the middle third, ``clk`` at the centre                 M5, M7
south        bits 64b to 64b+63 of ``fill_data`` and ``evict_data`` under bank b, the other        M5
             ``fill_*`` and ``evict_*`` over the middle third
west         ``cfg_*``, ``axi_clk``, ``axi_rst_n``, ``scan_*``                                    M4
============ ==================================================================================== ======

North strip wiring
~~~~~~~~~~~~~~~~~~

The banks take M2 to M6 under their outlines, so every horizontal wire of the top runs in the strips, on M2, M4 and M6. The plan sizes the north strip by the wires at its centre cut, and counts on a return AND-OR that is gated above each bank and chained towards the centre, so that each cut carries two ports' worth of return wires.

``make strip-cuts`` (``scripts/strip_cuts.tcl``) counts the nets that cross vertical cuts of the strip in the top's global route, by the logic or port where each starts, with buffers followed back to their source. Flat synthesis had merged the eight gating stages into one wide AND-OR left of the centre, so the raw responses of banks 4 to 7 all crossed the centre cut (``runs/reports/strip_cuts_route8.txt``). Synthesis now keeps the borders of ``l1d_top_return``, one instance above each bank, and the chain stays as planned (``runs/reports/strip_cuts_route9.txt``, ``runs/reports/strip_cuts_route10.txt``):

==================================== ========== ========== ========== ==========
Centre cut (x = 362.88 um)           route-8    route-9    route-10   route-13
==================================== ========== ========== ========== ==========
nets crossing                        794        563        580        630
raw responses of banks 4 to 7        289        10         11         9
return chain (gated)                 0          130        146        146
valid array                          259        190        214        256
gcell edges over reserved capacity   63         26         52         0
the same after the repair            37         18         33         0
==================================== ========== ========== ========== ==========

Route-10 differs from route-9 only in the top's power grid (M7 straps under the M9 straps, two-cut rail vias), which moved placement and routing enough to change the counts. Route-11 and route-12 share route-10's global route; route-11 adds V1 keep-outs to the detailed route, and route-12 the bands along the bank edges.

The overflow of route-8 to route-12 was not at the centre cut alone. It lay in the lowest 4 um of the strip from x = 67 to 560 um, where the request buses to all eight banks and the banks' own pin nets run along the rows just above the banks' pins, and where repair placed its buffers beside those pins. Route-13 keeps cells out of a 2.7 um band of rows above the banks until fill, aims the routability-driven placement at 0.7 of the reserved capacity, and routes globally by congestion alone. Both global routes then end with no edge over the reserved capacity, although more nets cross the centre cut, spread over the strip's height (``runs/top_route13.rst``, ``runs/reports/strip_cuts_route13.txt``). Gathering the valid array into a box of the strip made its own wiring far denser and the overflow ten times worse (``runs/top_route9.rst``, ``runs/top_route13.rst``), so the placer spreads it.

Power grid
----------

================ ======= ========= ================================================================
Layer            Width   Pitch     Use
================ ======= ========= ================================================================
bank M1          0.018   rows      rails, the width of the cells' own rail pins
bank M2          0.018   rows      the same rails again, over those on M1
bank M5          0.120   3.888     crosses each 8.36 um macro at least twice per net, and its M4 pins
bank M6          0.288   8.640     supply pins of the bank, 32 rows and 135 M6 tracks per pitch
top M1           0.018   rows      rails in the strips
top M5           0.120   7.776     strips only, half as dense as the bank to leave tracks to pins
top M6           0.288   8.640     strips only, one pair centred in the 6.21 um south strip
top M7           0.544   17.280    under the M9 straps, carries the stacks from M6 to M8
top M8           1.600   21.600    mesh
top M9           1.600   17.280    mesh and supply pins, four straps of each net over every bank
================ ======= ========= ================================================================

- The M6 straps of VDD and VSS alternate every 4.32 um. Their offset puts the bank's clock pin midway between two of them.
- The top's M7 straps lie under its M9 straps, and each bank's clock drop comes down on M7 to the pin at the bank's centre. A strap over that pin leaves the drop no track, so the mesh takes the offset nearest a quarter pitch that keeps every M7 strap 0.5 um clear of every bank clock pin (5.184 um in release 1.1, whose narrower die put straps over the pins of banks 1 and 6 at 4.320 um). The bank pitch leaves the pins at five phases 1.728 um apart on the 8.64 um strap pitch, so 0.59 um is the most that any offset gives.
- The macro supply pins are M4 straps every 0.768 um across each macro. The bank's M5 straps run over the macros and take vias at every crossing.
- The bank's rails are doubled on M2, and the straps take their vias from M2. A V1 straight from an M1 rail up the strap stack has no M2 end cap, and then breaks the corner spacing of V1 (V1.S.3) against the router's vias on cell pins.
- The bank joins M1 to M2, M2 to M5 and M5 to M6. The top joins M1 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9.
- The top's rail vias to its M5 straps have no M2 rail above them, so their M2 pads end 5 nm past the cuts. M2 rails as in the bank took so many M2 tracks in the strips that global route ended 559 gcell edges over in a trial, so the top's detailed route instead keeps V1 out of a 30 nm margin around each rail via (``flow/top/11_detail_route.tcl``).
- The bank's abstract obstructs each of its layers up to its outline. The router keeps line and end spacing to such an obstruction but not corner spacing, and on route-11 a top-level M3 wire ended 13 nm above bank 6's north edge, diagonally from the bank's own M3, where M3.S.6 asks 20 nm. The top's detailed route therefore blocks a 40 nm band just outside every bank edge on M2 to M6, with a gap 0.1 um wider on each side than each of the bank's pins on that layer (608 pieces on route-12).
- The top joins each bank from the bank's M6 pins to its own M7 straps, with V6 cuts at a pitch of 0.078 um, and M8 and M9 join at 0.114 um. Stacks straight from M6 to M9 left M7 pads 1.58 um wide, over M7's limit of 0.64 um on horizontal width (M7.W.2), and V6 cuts 34 nm apart (V6.S.1-2-3).
- The top's grid keeps a halo of 0.5 um around every bank. Without it the strips' M6 straps stopped 0.064 um short of a bank's side edge and broke M6 spacing to the bank's own straps.
- The grid generator also makes supply pins of the rail ends on the die edge. The bank's script removes them, which leaves its supply pins on M6 alone. The top's script makes each M9 strap one pin shape of its net, 41 for VDD and 42 for VSS with the mesh offset of release 1.1 (42 of each in release 1.0).
- The top's M9 straps run from the south die edge to the north one and end on them. In release 1.0 the rows ended on the die's north and south edges, so the outermost rails reached 9 nm past both, their vias and M5 pads up to 23 nm, and the end cells' own layers up to 22 nm. The top's core therefore stops two rows (0.54 um) short of those edges, and only the M9 straps and the pins cross the empty rows. One row was enough to hold every shape inside, but its placement left one M2 edge a track over the reserved capacity after the first global route (route-15a in ``runs/top_outline.rst``). Release 1.2 does the same in the bank, whose GDS had 13,466 shapes up to 23 nm past its north and south edges on route-15 (``runs/bank_outline.rst``). ``make gds-outline`` checks every shape of both levels' GDS against their dies, and the hand-off copies neither GDS without it.
- Each supply net passes the connectivity check at both levels.

The static drop is shared as 1.0% in a bank and 2.0% at the top. The sign-off IR check on the current routed bank, fed at its own M6 pins, gave 0.28% on VDD and 0.29% on VSS (``build/signoff/l1d_bank/ir``). The top's run in the clean-checkout ``make signoff`` of route-14 read 1.51%, fed at every one of its M9 pin shapes, since no bump map is given yet (``runs/release_1_1.rst``). The bank's read 0.32% there.

Taps
----

The kit asks for every cell within 30 um of a tap along both wells. We place taps and end caps with a step of 24 um (0.8 of that), and the worst cell is then about 12 um from one.

Scan
----

- After the floorplan, every DFFHQNx1, x2 and x3 is rebuilt in place as SDFHx1, x2 or x3 of the same threshold, under its own name, with SE on ``scan_en``. Any other register stops the flow.
- DFFHQN gives QN = not D. SDFH gives QN = not D in capture and QN = not SI in shift. The swap keeps the function, and each chain stage inverts in shift. A bit shifted through n flops comes out inverted n times.
- After a first global placement, chains are stitched by location. Each chain runs out along the long side of its flops in the half nearer its scan input and back in the other half, as a serpentine in bands one flop spacing wide, and ends near its scan output.
- The RTL ties each scan output low. The stitch removes the tie and drives the port from the last flop through a buffer.
- Each chain has one clock. A flop whose clock has no chain stops the stitch, so no chain mixes clocks and no lockup latch is needed.
- The chain order is written to ``scan_chains.txt`` beside the databases, for the shift simulation.

=========== ===================================== =========== ======
Level       Chain                                 Clock       Flops
=========== ===================================== =========== ======
bank        ``scan_in`` to ``scan_out``           clk         3,795
top         ``scan_in[8]`` to ``scan_out[8]``     clk         2,896
top         ``scan_in[9]`` to ``scan_out[9]``     axi_clk     59
=========== ===================================== =========== ======

Chains 0 to 7 pass through the banks and are joined to the top's ports in the RTL.

Placement
---------

The placement density is the cells' share of the free rows plus a margin of 0.15 in the bank and 0.25 at the top, which gives 0.55 (3,223.6 um2 of cells in 8,001.2 um2 of rows) and 0.34. The margin gathers the logic near the macro pins and the strips' centre and leaves room for repair. With 0.25 in the bank too, the logic column filled to 65 to 77% between the macro columns, and global route overflowed beside way 1. A first pass runs with free pins, the pins are placed again, and a timing- and routability-driven pass follows. After stitching, the design is repaired for slew, capacitance and setup, legalized and improved. Signals route on M2 to M6 in the bank and M2 to M7 at the top, since M1 holds the rails and cell pins. The top's clock trunks and drops route on M6 and M7 alone.

Flow
----

Each stage is one script, run in order by the place-and-route tool named in the Tools note, from the project root with four threads (``make route-bank`` and ``make route-top``). Each reads the previous stage's database and writes its own database and DEF to ``build/pnr/bank/`` or ``build/pnr/top/``. Settings are in ``settings.tcl`` of each level and ``flow/common/outline.tcl``, by stage. Stages 1 to 7 are alike at both levels.

================== ===================================================================
Script             Step
================== ===================================================================
1_floorplan        outline, rows, tracks, macros or banks, pins
2_tapcell          row cuts around macros, taps and end caps
3_pdn              supply nets and power grid
4_scan_swap        scan flops
5_global_place     global placement, pins again, timing-driven placement
6_scan_stitch      scan chains
7_detail_place     repair, legalization, placed timing reports
================== ===================================================================

The bank then runs stages 8 to 16. From stage 9 on, each session times the SS and FF corners together, and the repairs work on both.

================== ===================================================================
Bank script        Step
================== ===================================================================
8_abstract         abstract LEF, SS timing model and netlist of the placed bank
9_cts              port buffers, clock tree, setup and hold repair
10_global_route    global route, repair on the routes, changed nets routed again
11_detail_route    detailed route on M2 to M6
12_route_repair    extraction, repair on the extracted wires, changed nets routed again
13_fill            filler cells
14_final           final database, DEF and netlist, abstract LEF, SPEF, timing reports
15_gds             GDS merge
16_lib_SS, TT, FF  timing model at one corner each, from the final SPEF
================== ===================================================================

- The tree builder would put the SRAMs on a tree of their own. Their clock pins are cut off before the tree is built and each is joined to the register leaf net whose driver is nearest.
- Stage 12 repairs setup only where it lacks its 30 ps margin, because a full pass resizes thousands of routed cells. Hold is repaired to 20 ps at the clock tree and global route, and to 10 ps on the extracted wires, which covers the loss to flat timing across both levels.
- With every shape inside the outline, the abstract's obstructions end on it, and stage 14 writes the abstract as the tool gives it.
- Both timing modes hold ``scan_en`` constant, so the timer gives its buffer tree no slew. Stage 12 lifts that case for its slew repair, because sign-off checks the tree's slew all the same. Stage 9 marks the buffered port nets as not to be touched, so that no repair joins a load to a port's net ahead of its buffer.

The top runs stages 8 to 15. The H-tree and the tap matching are described in *Careen-L1D clock tree*.

================== =========================================================================================
Top script         Step
================== =========================================================================================
8_clock_tree       H-tree, taps, tap trees and delay buffers
9_repair           port buffers, setup and hold repair at SS and FF
10_global_route    global route, taps matched again on the routes, repair
11_detail_route    V1 keep-outs around the rail vias, bands along the bank edges, detailed route on M2 to M7
12_eco             extraction, hold and setup repair in the func and shift modes, changed nets routed again
13_finish          placement blockages lifted, fill, final database, DEF and netlist, SPEF, timing and tap reports
14_gds             GDS merge with the bank's layout
15_abstract        the top's abstract LEF for chip integration
15_lib_SS, TT, FF  the top's timing model at one corner each, the banks timed by their own models
================== =========================================================================================

- At the top, stage 5 blocks the rows of a 3.24 um band of the north strip above the banks, between their fixed tap and end cells, and stage 13 lifts the blockages before fill (see North strip wiring). The band is 12 rows, since the wider banks of release 1.2 left single edges a track over the reserve just above a 2.7 um band. The timing-driven placement pass is routability-driven and aims at 0.8 of the reserved routing capacity. Lower targets spread the strip's cells on every round without relieving the edges at the centre cut, which no placement shortens, and their longer nets cost the top's own workload power 0.3 to 0.9 mW in repair buffers, over its share. At 0.8 route-18 leaves 4 edges over the reserve after the repair, by 5 tracks in all and each with free tracks (``runs/top_power_1_3.rst``).
- The top repairs setup to a 10 ps margin and hold to 15 ps before detailed routing, because detailed routing took up to 12 ps of hold from what global route foretold.
- The ECO stages (the bank's 12_route_repair and the top's 12_eco) run on every build, on the routed database and its extraction. They repair hold to 10 ps and setup below its margin, and route again only the nets that changed. With nothing to repair, the database passes through unchanged. The top's 12_eco times each mode with its own case analysis, so the scan inputs' paths to the chain heads are repaired too.
- make route-top ends with stage 14. ``make handoff`` runs the top's stage 15.

Every stage from 5 on that changes the layout stops on a supply pin without its net. Stages 5, 7 and 9, and the top's stage 13, also stop on a macro off the die, off the manufacturing grid, unfixed or overlapping another. Stage 6 and every stage that repairs stop on an unconstrained endpoint or an unclocked register.

The top reads the routed bank's abstract and its SS and FF timing models (``l1d_bank.lef``, ``l1d_bank_SS.lib``, ``l1d_bank_FF.lib``) once they exist, and the placed bank's (``l1d_bank_placed.*``) until then. ``BANK_NETLIST``, ``BANK_SDC``, ``BANK_OUT``, ``BANK_VIEW``, ``BANK_LEF``, ``BANK_LIB_SS``, ``BANK_LIB_FF``, ``BANK_GDS``, ``TOP_NETLIST``, ``TOP_SDC``, ``TOP_SDC_SHIFT`` and ``TOP_OUT`` override the default paths.

The pictures in this note are drawn from the routed DEFs by ``make pictures`` (``mk/pictures.mk``), which runs ``flow/common/picture.tcl`` in OpenROAD without a display. The script draws cells, macros, pins and the signal and clock wires, and leaves out rows, taps, fill and the supply nets, whose mesh would cover the rest. The top reads the bank's abstract, so the banks are drawn as blocks with their pins and obstructions, and the top's own M7 wires over them show.

Checks
------

``scripts/check_floorplan.tcl`` runs in OpenROAD on the floorplan and placed DEFs of one level and holds them and the level's settings to the targets below. It prints one line per check and ``N passed, N failed``, and exits 1 on any failure or on a missing input.

- bank: starting utilization 53% within one point, over the rows' box, the macro columns on their edges in order with pins facing the logic column, keep-outs, pin edges by prefix, the clock pin on M6 at the centre
- top: the 4:1 outline within 1%, eight banks R0 on the W/8 pitch in one row, channels of at most 12 um and free of cells, the strips, pin edges, ``lsu_*`` over the middle third, line bits under their bank
- both: every port on an edge, signal pins and routing settings up to M6 (bank) or M7 (top), supply pins on M6 or M9, every register scanned with SE from ``scan_en``, each chain stitched from its input to its output on one clock, every scan flop on a chain, and at the top the bank chains joined to their ports

``CHECK_LEVEL=bank openroad -exit scripts/check_floorplan.tcl`` checks the bank. The current layout passes all 44 checks of the bank and all 82 of the top. The hand-written bad bank in ``tests/cases/floorplan_bad_bank.def`` (given as both DEFs) fails 13 of its 44 checks: utilization, an unmirrored west macro, a cell in a keep-out, pins on the wrong edges and layers, no grid, a plain flop and an unstitched chain.

Placed timing
-------------

Setup at SS with the functional constraints, ideal clocks and wire estimates from placement, from ``build/pnr/bank/reports/7_setup.rpt`` and ``build/pnr/top/reports/7_setup.rpt`` of the current layout. The SRAMs have a typical view derated by 10%, and the top times the banks by the routed bank's SS model, so these figures are estimates. Hold is left to the clock tree step.

======= ========= ======= ==============================================================================
Level   WNS       TNS     Worst paths and cause
======= ========= ======= ==============================================================================
bank    +105.3 ps 0 ps    the merge buffer's drain choice, ``entry_set`` to ``candidate_set`` (18 gates,
                          1,071 ps from the clock edge), then ``st_set`` pin to ``evict_clear`` (+111.7 ps)
top     +118.6 ps 0 ps    ``rst_n`` pin to ``fill_ready`` pin, then ``rst_n`` to the reset pins of
                          ``u_bank7`` and ``u_bank0`` (+122.7 and +131.1 ps)
======= ========= ======= ==============================================================================

Two things decide the top's worst paths:

- ``rst_n`` gates the ready and valid outputs without a register. Its 300 ps input budget and the 440 ps output budget of ``fill_ready`` leave 470 ps after the uncertainty, and the path from pin to pin takes 377 ps of buffers and one AND gate.
- The sums of stage t+1 settle 580 ps after the clock edge, at the end of a carry chain of full adders, and reach bank 0 from the middle of the row through 264 ps of buffers.
