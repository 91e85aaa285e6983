Careen-L1D integration
======================

Careen-L1D is delivered as one hard block, ``careen_l1d``, of 725.760 x 180.900 um in ASAP7. It holds eight placed copies of the hardened bank ``l1d_bank`` (``u_bank0`` to ``u_bank7``) in one row between a north and a south strip. The load-store interface is on the north edge, the fill and eviction buses on the south edge, and AXI4-Lite and scan on the west edge. Signals route on M2 to M7 over the rails on M1, and M8 and M9 carry the supply mesh. The floorplan and clock tree are described in *Careen-L1D floorplan* and *Careen-L1D clock tree*, and the ports in *Careen-L1D interface*.

Both levels give ``SIGNOFF PASS`` in a whole run of the sign-off command on their final layouts: the bank on its route and the top on route-12, with flat timing across both levels as in *Careen-L1D clock tree* (``runs/reports/l1d_bank_signoff.txt``, ``runs/reports/careen_l1d_signoff.txt``, ``runs/top_route12.rst``). The project's own open items are in ``signoff/pending``: the north strip's soft overflow at global route, and the locked cell counts, which are twice the requirements' estimates. The static drop was judged with the top fed at all of its M9 pin shapes, since no bump map is given yet, and SRAM figures rest on typical-only views and are estimates.

Hand-over views
---------------

``make handoff`` builds both levels to GDS if needed and copies their views into ``build/handoff/``.

=============================== =======================================================================
File                            Contents
=============================== =======================================================================
``careen_l1d.gds``              top layout, with the banks' layout merged in
``l1d_bank.gds``                bank layout
``l1d_bank.lef``                bank abstract, obstructions clipped to the outline
``l1d_bank_SS.lib``             bank timing model at SS, with the clock tree arcs of the bank's own tree
``l1d_bank_TT.lib``             the same at TT
``l1d_bank_FF.lib``             the same at FF
``careen_l1d_flat.v``           routed netlists of the top and the bank in one file
``careen_l1d.spef``             top parasitics, banks as blocks
``l1d_bank.spef``               parasitics of one bank, read once for each instance
``constraints/``                ``func`` and ``shift`` constraints of both levels and their port files
``h_tree.tcl``                  the H-tree script (``flow/top/8_clock_tree.tcl``)
``clock_taps.rpt``              tap arrivals at SS and FF (``build/pnr/top/reports/12_taps.rpt``)
=============================== =======================================================================

- The SRAM macros have no GDS in the kit. They are empty cells in both GDS files, and must be taken as black boxes by their LEF.
- The netlist keeps the hierarchy. The top instantiates ``l1d_bank`` eight times, and flat timing reads ``l1d_bank.spef`` under each instance path.
- Both netlists still contain the filler and tap cells, which have no logic.
- ``h_tree.tcl`` is a copy for reading. It runs only from the repository, where it takes ``flow/top/settings.tcl`` and ``flow/top/clock_taps.tcl``.
- Both levels' SDC files take their port delays from the mean clock arrival of the built tree through the sign-off command's SDC helper. Outside the project, those lines need the helper or a fixed reference in its place.

Partition budgets
-----------------

The bank's ports are budgeted from the two critical stages, as derived in *Careen-L1D specification*, section Partition budgets. Delays count from the mean arrival of ``clk`` at the bank's registers. Every minimum delay is 0 ps, inputs are driven by a BUFx4_ASAP7_75t_R and outputs carry 4 fF.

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

The top's ports follow the requirements. The same driver, load and zero minimum apply.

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

``clk`` enters on M7 at the centre of the north edge (362.896, 180.865 um). From there a symmetric binary H-tree of BUFx16f_ASAP7_75t_L cells runs along one trunk row in the north strip on M6 and drops on M7 to the clock pin at the centre of each bank, which is 1.0 x 0.160 um on M6. Every branch from the pin to a bank passes the same four buffers and the same wire. Each bank builds its own tree from that pin. The top's own registers hang from north and south taps at each leaf, behind delay buffers that bring their mean arrival to that of the banks' registers. ``axi_clk`` enters on the west edge, has a tree of its own, and is matched the same way. It is a synchronous half-rate clock from the same source, in phase with ``clk``.

The insertion target is 595 ps and the skew target 100 ps, both over every register of ``clk`` at both levels. The current layout gives the figures below (``build/pnr/top/reports/12_taps.rpt``, from the layout's own extraction). The banks' registers are taken as the bank pin's arrival plus the early and late tree arcs of the bank's Liberty, so they are estimates until flat timing confirms them.

======================================== ============== ============== ========
Figure                                   SS             FF             Target
======================================== ============== ============== ========
arrival at the bank clock pins           202.8-208.6    133.9-138.4
bank's own tree (Liberty arcs)           114.2-158.5    70.6-95.7
insertion, latest register of ``clk``    367.0          234.1          595
skew, registers of ``clk``, both levels  50.0           32.3           100
top registers of ``clk``, mean           347.0          216.9
``axi_clk`` registers, mean              385.3          223.3
======================================== ============== ============== ========

All figures are in ps, from route-12. Flat timing of both levels on the sign-off netlists and parasitics (``make flat-timing``, route-12) reads an insertion of 409.4 ps at SS and 265.5 ps at FF and a skew of 48.2 ps and 39.3 ps.

Power
-----

- Supply pins are ``VDD`` and ``VSS`` on M9 at the top (42 pin shapes of each in the routed DEF of route-12), the straps of a 1.6 um mesh at a 17.28 um pitch. M8 carries the second layer of the mesh, 1.6 um wide at a 21.6 um pitch. The mesh is meant to be fed from bumps on M9.
- Each bank has its supply pins on M6 (51 shapes per net), and the top reaches them by V6 to V8 stacks from its M9 straps.
- The static IR drop is shared out as 1.0% in a bank and 2.0% at the top (``signoff/l1d_bank.limits.toml``, ``signoff/careen_l1d.limits.toml``), since the drops of the two levels add.
- The bank's sign-off run on the current layout measured 0.28% on VDD and 0.29% on VSS of 0.70 V, with ideal supplies at its M6 pins, at 30.2 mW (``build/signoff/l1d_bank/ir``, ``build/signoff/l1d_bank.whole.log``). The SRAMs count as 1.8 mW per 256x64 and 1.0 mW per 256x32.
- The top's drop has not been measured. The last top sign-off run that reached the power and IR checks stopped there, because the workload failed on its netlist (``build/signoff/careen_l1d.tl.log``).

Scan
----

There are ten chains, all shifted with ``scan_en`` high and both clocks at 100 MHz in phase. In functional mode ``scan_en`` is held low. The ports are ``scan_en``, ``scan_in[9:0]`` and ``scan_out[9:0]``, all on the west edge.

======== ===================================== =========== ======
Chain    Through                               Clock       Flops
======== ===================================== =========== ======
0 to 7   ``u_bank0`` to ``u_bank7``            clk         3,795
8        top registers                         clk         2,896
9        top registers                         axi_clk     59
======== ===================================== =========== ======

- Every register is an SDFH scan flop, which gives QN = not SI in shift. Each chain stage inverts, so a bit shifted through n flops comes out inverted n times.
- The chain order is written by the stitching stage to ``build/pnr/bank/scan_chains.txt`` and ``build/pnr/top/scan_chains.txt``. These two reports are not yet among the hand-over files.
- The scan shift simulation (``make scan-shift``) passed every chain with no mismatch on an earlier routed layout (``build/checks/routed/scan_shift_top.txt``). It has not been run on the current one.

What is estimated
-----------------

- The SRAMs (fakeram_256x64, fakeram7_256x32) have a typical timing view only, which serves every corner. Their cell delays are derated by 10% either way at both levels, and every slack through them is an estimate. This holds for the bank's Liberty views too.
- Their power is the stated 1.8 and 1.0 mW, so power and IR drop are estimates.
- The tap report's bank figures rest on the bank's Liberty, not on flat timing.
- Flat timing across both levels with extracted parasitics (``make flat-timing``), which gives the cross-boundary hold slack at both corners, has not been run on the current layout. Its last figures in ``build/checks/routed/flat_timing_func.txt`` belong to an earlier layout, and the hand-over files do not yet hold its report.
