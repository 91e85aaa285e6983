Careen-L1D integration
======================

Careen-L1D is delivered as one hard block, ``careen_l1d``, of 722.304 x 180.630 um in ASAP7. It holds eight placed copies of the hardened bank ``l1d_bank`` (``u_bank0`` to ``u_bank7``) in one row between a north and a south strip. The load-store interface is on the north edge, the fill and eviction buses on the south edge, and AXI4-Lite and scan on the west edge. Signals route on M2 to M7 over the rails on M1, and M8 and M9 carry the supply mesh. The floorplan and clock tree are described in *Careen-L1D floorplan* and *Careen-L1D clock tree*, and the ports in *Careen-L1D interface*.

Release 1.3 is ``make signoff`` from a clean checkout of commit 88359a1 (route-18), which rebuilt both levels from the committed files and ran the sign-off command at each level, followed by the project's own checks, and ``make release`` from a clean checkout of a6a4f60, whose code is the same (``runs/release_1_3.rst``, ``runs/reports/l1d_bank_signoff_1_3.txt``, ``runs/reports/careen_l1d_signoff_1_3.txt``). Both levels give ``SIGNOFF PASS`` under ``make signoff``, with nothing pending. Every figure below names its run. The static drop was judged with the top fed at all of its M9 pin shapes, since no bump map is given yet, and SRAM figures rest on typical-only views and are estimates.

Hand-over views
---------------

``make handoff`` writes the views into ``build/handoff/`` after ``make signoff``, from that run's netlists and parasitics. After ``make release``, it takes the release runs' with ``SIGNOFF_TOP_DIR=build/signoff/careen_l1d.release`` and ``SIGNOFF_BANK_DIR=build/signoff/l1d_bank.release``, as for release 1.0 (``runs/release.rst``). Every view is a file target with its inputs as prerequisites, so a missing input stops the build with its name, and nothing is skipped.

=================================== ==========================================================================================
File                                Contents
=================================== ==========================================================================================
``careen_l1d.gds``                  top layout, with the banks' layout merged in
``l1d_bank.gds``                    bank layout
``careen_l1d.lef``                  top abstract: signal pins on their edges, obstructions on M1 to M8, ``VDD`` and ``VSS`` on M9
``l1d_bank.lef``                    bank abstract, every pin and obstruction within the outline
``careen_l1d_SS.lib``, ``_TT``,     top timing model at each corner, with the clock tree's arcs, the banks timed by their own
``_FF``                             models
``l1d_bank_SS.lib``, ``_TT``,       bank timing model at each corner, with the clock tree's arcs of the bank's own tree
``_FF``
``careen_l1d.v``                    hierarchical netlist of ``careen_l1d`` and ``l1d_bank``, without filler and tap cells
``careen_l1d_flat.v``               the whole block as one module, bank cells named by their path (``u_bank3/...``)
``careen_l1d_top_SS.spef``, ``_FF`` parasitics of the top's own nets
``l1d_bank_SS.spef``, ``_FF``       parasitics of one bank, read under each of ``u_bank0`` to ``u_bank7``
``spef_map.txt``                    instance path, corner and SPEF file
``careen_l1d.func.SS.sdc`` and      the top's constraints by mode and corner, with the clock reference as fixed delays
``.func.FF``, ``.shift.SS``,
``.shift.FF``
``l1d_bank.func.SS.sdc`` and        the bank's own constraints, resolved the same way from the bank alone
the same three
``l1d_bank_budgets.csv``            every bank port or bus: direction, layer, edge, clock, maximum and minimum delay, driver, load
``clock_report.txt``                tap arrivals, insertion and skew of every register group, and the worst hold across each
                                    bank's boundary in both directions, at SS and FF, from flat timing
``clock_tree/``                     the H-tree scripts (``8_clock_tree.tcl``, ``clock_taps.tcl``)
``careen_l1d_scan_chains.txt``,     chain order of each level, as the stitching stage wrote it
``l1d_bank_scan_chains.txt``
``timing/``                         the resolved clock references, and the slacks of the check below
=================================== ==========================================================================================

- The SRAM macros have no GDS in the kit. They are empty cells in both GDS files, and must be taken as black boxes by their LEF.
- The top's abstract blocks M8 too, since it carries the supply mesh. Its M9 straps run from the south die edge to the north one and end on them. The hand-off checks that every pin and obstruction of the abstract, and every shape of the GDS down to the cells' own layers, lies within the outline. The core stops two rows short of the north and south edges, which only the M9 straps and the pins cross (*Careen-L1D floorplan*, section Power grid). The bank's core stops two rows short of its north and south edges in the same way, its abstract is written unclipped, and the hand-off copies the bank's GDS only after the same check of every shape against the bank's die. The top keeps its rows 0.54 um from each bank's north and south edges, because the top's own rails and end cells reach up to 23 nm past their rows (*Careen-L1D floorplan*, section Keep-outs).
- The timing models are written one corner to a session from constraints without ``set_driving_cell``, so the fast model keeps the fast clock-to-output and the inputs see an ideal edge. The top's models time the layout's own extraction, while the SPEF files are those of the sign-off run, which reads about 8% less wire capacitance.
- The flat netlist is proven equal to the hierarchical one by the equivalence checker (``make equiv-handoff``), with the scan ports on both sides and ``scan_en`` free, so the chains are compared too. Both are written from the sign-off run's netlists.
- The SPEF of both levels come from the sign-off run's extraction, which serves SS and FF alike, so the two corners' files are the same. Flat timing reads the bank's file once under each instance path (``read_spef -path``).

Constraints for chip integration
--------------------------------

The project's constraints take their port delays from the mean clock arrival of the built tree through the sign-off command's SDC helper. The hand-off SDC replaces that reference by fixed delays. For each clock and corner, the reference register is the one that the helper itself chooses in a session with that corner alone loaded, as sign-off times each corner, the register whose midpoint between early and late arrival lies nearest the mean, and its late arrival serves input maximum and output minimum delays, its early arrival input minimum and output maximum. The values, from the sign-off netlists and parasitics of release 1.3 (route-18, ``build/handoff/timing/reference_*.txt``), are in ps.

=========================== ====== ================================================== ===============
Level and clock             Corner Reference register                                 Early / late
=========================== ====== ================================================== ===============
``careen_l1d``, ``clk``     SS     ``u_bank1/g_read_register[0].data_q[14]``          337.8 / 397.2
``careen_l1d``, ``clk``     FF     ``u_bank6/u_merge_buffer.g_entry[20].age_q[3]``    219.3 / 255.0
``careen_l1d``, ``axi_clk`` SS     ``u_config.inject_bit_a[1]``                       380.9 / 436.8
``careen_l1d``, ``axi_clk`` FF     ``u_config.inject_bit_a[0]``                       219.7 / 249.8
``l1d_bank``, ``clk``       SS     ``g_read_register[3].data_q[28]``                  138.4 / 168.9
``l1d_bank``, ``clk``       FF     ``u_merge_buffer.g_entry[8].set_q[5]``             84.0 / 99.0
=========================== ====== ================================================== ===============

A fresh timer session without the helper, on the hand-off netlists and SPEF, reads the hand-off SDC and gives the worst slacks of flat timing within 0.7 ps on release 1.3 (``build/handoff/timing/slack_check.txt``, a copy in ``runs/reports/handoff_slack_check_1_3.txt``):

====== ====== =============== ============ ============== ===========
Mode   Corner Setup, hand-off Setup, flat  Hold, hand-off Hold, flat
====== ====== =============== ============ ============== ===========
func   SS     114.40          114.3        38.51          38.5
func   FF     250.16          249.5        12.91          12.9
shift  SS     7,625.77        7,625.8      38.51          38.5
shift  FF     7,799.80        7,799.9      12.91          12.9
====== ====== =============== ============ ============== ===========

Slacks are in ps. The flat figures are those of ``make checks`` in the same ``make signoff``. The reference must be the helper's own choice for each corner: another register whose midpoint lies within 0.1 ps of it, or one register taken for both corners in a session with both loaded, can leave the hand-off's slacks more than the 1.0 ps that the check allows off flat timing's (``runs/release_1_2.rst``, ``runs/release_1_3.rst``).

The session runs in the layout tool's timer (``make handoff-timing``). Plain OpenSTA keeps one parasitic network for each driver, so a net across a bank's edge keeps only the SPEF read last and the clock reached the bank registers 45 to 160 ps early on route-12. An integrator's timer must join the two levels' parasitics across each bank's edge.

Partition budgets
-----------------

The bank's ports are budgeted from the two critical stages, as derived in *Careen-L1D specification*, section Partition budgets. Delays count from the mean arrival of ``clk`` at the bank's registers. Every minimum delay is 0 ps, inputs are driven by a BUFx4_ASAP7_75t_R and outputs carry 4 fF. ``l1d_bank_budgets.csv`` lists them port by port, from the bank's constraints and abstract.

====== ========= ============================================================================
Dir    Max (ps)  Bank ports
====== ========= ============================================================================
in     850       ``ld0_*`` and ``ld1_*`` (sel, set, utag, byte, size, signed), ``st_*``
in     600       ``ld0_way_valid``, ``ld1_way_valid``, ``way_disable``, ``inject_req``,
                 ``inject_bit_a``, ``inject_bit_b``, ``inject_double``, ``fill_*``,
                 ``evict_*`` inputs, ``rst_n``, ``scan_in``
out    600       ``rsp_conflict``, ``rsp_hit``, ``rsp_way``, ``rsp_data``
out    700       ``rsp_ecc_*``, ``inject_ack``, ``mb_high``, ``err_*``, ``evict_*`` outputs,
                 ``scan_out``
====== ========= ============================================================================

The top's ports follow the requirements, except ``rst_n``, for which they give no figure. Its 300 ps is the block's own demand on the core. ``rst_n`` gates the readies straight to the output pins, so the core must drive it from a register, and close enough that it arrives within 300 ps of the clock edge. On release 1.3 the path from ``rst_n`` to a ready output is the worst of flat timing, with +114.3 ps of setup slack at SS (route-18, flat-14). The 560 ps of the other core inputs, 260 ps more, would make it fail. The same driver, load and zero minimum apply to every port.

===================================== =========== ========= ==========
Top ports                             Clock       In (ps)   Out (ps)
===================================== =========== ========= ==========
``lsu_*``                             clk         560       500
``fill_*``, ``evict_*``               clk         440       440
``rst_n``                             clk         300
``cfg_*``                             axi_clk     1,000     1,000
``axi_rst_n``                         axi_clk     1,000
``scan_in``, ``scan_out`` [0] to [8]  clk         250       250
``scan_in``, ``scan_out`` [9]         axi_clk     250       250
===================================== =========== ========= ==========

Cells and nets are derated by 5% either way at both levels, and the SRAMs by 10% (see below).

Clock
-----

``clk`` enters on M7 at the centre of the north edge (361.168, 180.595 um). From there a symmetric binary H-tree of BUFx16f_ASAP7_75t_L cells runs along one trunk row in the north strip on M6 and drops on M7 to the clock pin at the centre of each bank, which is 1.0 x 0.160 um on M6. Every branch from the pin to a bank passes the same four buffers and the same wire. Each bank builds its own tree from that pin. The top's own registers hang from north and south taps at each leaf, and its clock gates from gate taps beside them, behind delay buffers that bring each group's mean arrival to that of the banks' registers. ``axi_clk`` enters on the west edge, has a tree of its own, and is matched the same way. It is a synchronous half-rate clock from the same source, in phase with ``clk``.

The insertion target is 595 ps and the skew target 100 ps, both over every register of ``clk`` at both levels. The figures below are from flat timing of both levels on the sign-off netlists and parasitics of release 1.3, route-18 (``build/handoff/clock_report.txt``, a copy in ``runs/reports/careen_l1d_clock_report_1_3_route18.txt``), in ps. The report also gives each kind of clock gate's clock pin and registers at both corners.

========================================== ============== ============== ========
Figure                                     SS             FF             Target
========================================== ============== ============== ========
arrival at the bank clock pins, late       218.4-239.6    144.4-161.8
insertion, latest register of ``clk``      411.9          267.6          595
skew, registers of ``clk``, both levels    43.4           30.1           100
skew within each bank                      28.8           17.6
skew of the top's ``clk`` registers        28.8           23.2
skew of the ``axi_clk`` registers          33.1           18.9
worst hold, top to bank                    +124.9         +56.5
worst hold, bank to top                    +92.2          +38.9
========================================== ============== ============== ========

The clock report gives the worst hold across the boundary for each bank and direction. The top's layout stage reports its own view of the taps in ``build/pnr/top/reports/13_taps.rpt``, from the router's extraction and the banks' Liberty arcs.

Power
-----

- Supply pins are ``VDD`` and ``VSS`` on M9 at the top (41 pin shapes of VDD and 42 of VSS), the straps of a 1.6 um mesh at a 17.28 um pitch. M8 carries the second layer of the mesh, 1.6 um wide at a 21.6 um pitch. The mesh is meant to be fed from bumps on M9.
- Each bank has its supply pins on M6 (51 shapes per net), and the top reaches them by V6 to V8 stacks from its M9 straps.
- The static IR drop is shared out as 1.0% in a bank and 2.0% at the top (``signoff/l1d_bank.limits.toml``, ``signoff/careen_l1d.limits.toml``), since the drops of the two levels add.
- The bank's sign-off run of release 1.3 (signoff-57) measured 0.20% of 0.70 V with ideal supplies at its M6 pins, at 18.13 mW. The SRAMs count as 1.8 mW per 256x64 and 1.0 mW per 256x32.
- The top's sign-off run of release 1.3 (route-18, signoff-58) measured 1.26% with ideal supplies at its M9 pin shapes, at 152.83 mW, of which the eight banks take 145.03 mW (18.13 mW each, from the bank's own run) and the top's own logic 7.80 mW. A bump map would move the feed points and raise the drop.
- The top's own 7.80 mW lies 0.40 mW under its target of 8.2 mW. It depends on the top's placement, whose routability target *Careen-L1D floorplan* gives with its reason (section Flow).

Scan
----

There are ten chains, all shifted with ``scan_en`` high and both clocks at 100 MHz in phase. In functional mode ``scan_en`` is held low. The ports are ``scan_en``, ``scan_in[9:0]`` and ``scan_out[9:0]``, all on the west edge.

======== ===================================== =========== ======
Chain    Through                               Clock       Flops
======== ===================================== =========== ======
0 to 7   ``u_bank0`` to ``u_bank7``            clk         3,799
8        top registers                         clk         2,896
9        top registers                         axi_clk     59
======== ===================================== =========== ======

- Every register is an SDFH scan flop, which gives QN = not SI in shift. Each chain stage inverts, so a bit shifted through n flops comes out inverted n times.
- The chain order of each level is among the hand-over files (``careen_l1d_scan_chains.txt``, ``l1d_bank_scan_chains.txt``).
- The scan shift simulation (``make scan-shift``, part of ``make checks``) shifted every chain on the sign-off netlists of both levels, over 3,863 cycles, with no mismatch.

What is estimated
-----------------

- The SRAMs (fakeram_256x64, fakeram7_256x32) have a typical timing view only, which serves every corner. Their cell delays are derated by 10% either way at both levels, and every slack through them is an estimate. This holds for the bank's and the top's Liberty views too.
- Their power is the stated 1.8 and 1.0 mW, so power and IR drop are estimates.
- The top's drop was found with ideal supplies at every M9 pin shape. Drop from a real bump map will be higher.
