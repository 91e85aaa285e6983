Release 1.1 layout: clock trees through the gates
=================================================

Release 1.1 puts 64 clock gates in each bank (six on the macros, 58 on 2,856 of its 3,799 flops) and 19 at the top (two under each bank on the fill and eviction line registers, three in the AXI4-Lite register file, 1,078 of its 2,955 flops). The RTL is recorded in ``runs/rtl_freeze.rst``. These runs took both levels to GDS with the gated netlists and decided how the trees are built through the gates. Figures are from the layout flow's own reports, with the router's extraction, unless a line says otherwise.

Gates
-----

Counted in the synthesized netlists, each gate one ICGx2_ASAP7_75t_R, with the flops (or the macro) on its gated clock:

=============================================== ======= ======= ============
Gate                                            Level   Gates   Each covers
=============================================== ======= ======= ============
macros (``u_way``, ``u_check``, ``u_utag``)     bank    6       one macro
merge-buffer entry (set, way, data, mask)       bank    22      82 flops
merge-buffer entry age                          bank    22      7 flops
forwarding capture data, a way                  bank    4       64 flops
read data and syndrome, a way                   bank    4       72 flops
check word as read                              bank    1       32 flops
drain slot address                              bank    2       32 flops
drain hold register                             bank    2       97 flops
eviction data                                   bank    1       64 flops
fill line register, a bank                      top     8       64 flops
eviction data register, a bank                  top     8       64 flops
WAY_DISABLE                                     top     1       4 flops
INJECT bank, bits and double                    top     1       18 flops
AXI4-Lite read data                             top     1       32 flops
=============================================== ======= ======= ============

A bank has 64 gates over its six macros and 2,856 of its 3,799 flops, and the top 19 over 1,078 of its 2,955 flops.

Bank
----

Release 1.0 cut the macros' clock pins before the tree and hung them on the nearest register leaf afterwards, because the tree builder put the macros on a tree of their own. With a gate in front of each macro the cut would have bypassed the gate. The bank's tree stage now runs the tree builder on the whole clock, with each macro's gate as an ordinary sink, and stops if a macro is clocked by anything but its own gate (``require_gated_macro_clocks``). The builder balances the branches behind the gates against the rest.

At placement estimates, every register and macro of the bank arrived within 151 to 165 ps at SS, gated or not (the gates' own clock pins at 59 to 135 ps). The SRAM group, which came 59 ps after the earliest register in release 1.0, now lies inside the registers' spread.

=========================================== ================= =================
Figure (bank, layout flow)                  release 1.0       release 1.1
=========================================== ================= =================
cells after synthesis                       20,083            19,073
outline at 53% (um)                         80.352 x 150.660  79.488 x 149.310
setup at SS after the tree (ps)             +79.2             +40.8
hold buffers added at the tree              723               1,134
setup at SS, final (ps)                     +89.8             +81.2
hold at FF, final (ps)                      +17.8             +19.0
bank's internal insertion at SS (ps)        \-                138 to 166
=========================================== ================= =================

- The outline follows the synthesized cell area at 53% starting utilization, as in release 1.0, so the bank is 1.1% narrower and 0.9% lower, and the top's die follows it (718.848 x 179.550 um).
- Of the 1,134 hold buffers at the tree stage, 864 sit on scan inputs, where the chain's hops between flops of one tree are short.
- The worst path after the tree is the fill's check byte into ``u_check``'s write data, which now sees the macro clock with the flops' arrival instead of 59 ps after them.

Top
---

``flow/top/8_clock_tree.tcl`` builds trees on the tap nets alone, so a net behind a gate gets a tree only if it is listed, and branches behind gates are not balanced against the tap. Route-14a listed the 19 gated nets and counted the registers behind each gate into its tap's group. The gated registers then came 70 to 90 ps after the ungated registers of the same south tap:

::

   clk_tap_south3   ungated                                    65 min 311.5 mean 313.3 max 314.1
   clk_tap_south3   g_strip[3].u_line.u_fill_gate.u_cell       64 min 386.0 mean 386.4 max 386.8
   clk_tap_south3   g_strip[3].u_line.u_evict_gate.u_cell      64 min 400.6 mean 401.2 max 401.9

Route-14b hangs the gates of each tap from a gate tap of their own, a driver beside the tap driver on the same input, and gives the ungated and the gated registers of ``axi_clk`` a root buffer each. The delay buffers then match each group to the banks by itself, so a gate's clock pin gets the earlier arrival that its registers need. Each gate is also moved to the middle of its registers before the taps are assigned, which puts the gate of strip 7 on leaf 7 (route-14a had hung it on leaf 6's tap).

The die of release 1.1 is 6.9 um narrower, which moved the M7 straps of the mesh over the clock pins of banks 1 and 6. Their drops then had no M7 track in the pin's column and nothing horizontal over the bank to reach it from the next, and global route counted the two edges in its rounds. Route-14c chooses the mesh's offset, the one nearest a quarter pitch (5.184 um instead of 4.320) that keeps every M7 strap 0.5 um clear of every bank clock pin. With five pin phases 1.728 um apart on the 8.64 um strap pitch, 0.59 um is the most that any offset gives. Route-14 (final) spreads the placement once routes fill past 0.65 of the reserved capacity (0.7 before), which took the worst setup path, ``rst_n`` to the ready outputs, from +41.8 to +119.5 ps.

======================================== ========== ========== ========== ==========
Figure (top, layout flow)                route-14a  route-14b  route-14c  route-14
======================================== ========== ========== ========== ==========
clk skew, both levels, SS (ps)           98.9       36.1       \-         42.9
clk skew, both levels, FF (ps)           56.0       23.9       \-         26.5
clk insertion, both levels, SS (ps)      401.9      375.1      \-         379.8
setup at SS, finish (ps)                 +57.5      +41.8      \-         +119.5
hold at FF, finish (ps)                  +14.3      +14.3      \-         +12.7
global route, edges over at the end      0          0          0          0
======================================== ========== ========== ========== ==========

Skew and insertion here take the banks' registers from their Liberty clock arcs (``13_taps.rpt``). Route-14c was built for its grid and power figures alone, and its timing reports were not kept. The clock figures of record are those of flat timing in ``runs/release_1_1.rst``.

Flat timing on route-14
-----------------------

``make flat-timing`` on the sign-off netlists and parasitics of the layout runs above (``signoff run ... --only parasitics`` at both levels):

============================================ ============ ============ ============
Figure                                       release 1.0  route-14 SS  route-14 FF
============================================ ============ ============ ============
setup, func (ps)                             +86.7 SS     +110.6       +223.7
hold, func (ps)                              +14.1 FF     +29.5        +11.8
hold top to bank, bank to top (ps)           +58.8, +36.0 \-           +58.6, +39.4
insertion (ps)                               418.4 SS     422.0        271.4
skew (ps)                                    53.7 SS      39.7         31.3
============================================ ============ ============ ============

The clock report of that run (``make build/handoff/clock_report.txt``) shows every kind of gate's registers within the ungated registers' spread. At SS the bank's gated groups end at 405.7 to 416.4 ps against 413.0 for its ungated registers, and the top's south gates at 414.9 and 415.8 against 422.0. The AXI gates' registers lie within 32.4 ps of each other.

Not checked here
----------------

- The global router's edges over capacity were read from its log (the last round that reports overflow, and the incremental route after repair, which reports none). The congestion map was not drawn for these runs.
- Route-14b and route-14c were not taken to a power run of their own. The top's power run on route-14c is in ``runs/power_gating.rst``.
