Careen-L1D clock tree
=====================

``clk`` enters at the centre of the north edge and reaches the eight banks through a symmetric binary H-tree. Each bank builds its own tree from the clock pin at its centre. The top's own registers hang from the leaves of the H-tree behind delay buffers, so that they are clocked together with the registers inside the banks. ``axi_clk`` has a tree of its own from the west edge, delayed to the same arrival.

The tree is built by ``flow/top/8_clock_tree.tcl``, which finds the clock pins, banks and registers by query and derives every place from the floorplan. ``flow/top/clock_taps.tcl`` holds the matching and the tap report that later stages use again.

Structure
---------

The banks sit on a pitch of W/8 (90.72 um), so their clock pins lie at W/16 times 1, 3, 5 and so on up to 15. We pair neighbouring leaves and put each node midway between its two children. Level k then lies at W/2^(k+1) times an odd number, and the root at W/2 lies under the ``clk`` pin. The script stops if a leaf is more than 0.1 um off its place or the pin is off the root.

========= ======= ========================================= ==========================================
Level     Nodes   Places (um)                                Net it drives
========= ======= ========================================= ==========================================
root      1       362.88                                    M6 trunk to both level-1 nodes, 181.44 um each way
1         2       181.44, 544.32                            M6 trunk to two level-2 nodes, 90.72 um each way
2         4       90.72, 272.16, 453.60, 635.04             M6 trunk to two leaves, 45.36 um each way
leaf      8       45.36 + 90.72 b                           M7 drop of 79 um to the bank's clock pin
========= ======= ========================================= ==========================================

- Every node is a BUFx16f_ASAP7_75t_L in one trunk row, 3.6 um above the bank row (15% of the north strip), where the drops to the bank centres are short. The die width, the bank pitch and the trunk row all come from the database.
- Each branch from the ``clk`` pin to a bank pin passes the same four buffers and the same wire: 20 um of stub from the pin to the root, then 181.44, 90.72 and 45.36 um of M6, then 79 um of M7.
- Clock nets that reach no register or bank pin route on M6 and M7 alone (``set_routing_layers -clock M6-M7``), which holds the trunks and the south drops there. The banks block M1 to M6 over their area, so the bank drops take M7 over the bank as well.
- We tried the trunks and drops at 0.16 um width. The global router then took the east half's trunks down to M2 to M4, and banks 4 to 7 came 20 ps later than banks 0 to 3. At the default width every trunk stayed on M6 and M7.
- The H-tree's cells are fixed after one legalization (they moved at most 0.4 um) and marked dont_touch, so repair leaves them as they are.

Top registers
-------------

The top has 2,896 registers on ``clk``. Those in the north strip go to the leaf nearest in x and those in the south strip to the leaf above them.

- North tap: a BUFx12f_ASAP7_75t_L at the head of each drop, one row below the leaf, feeds the north strip registers of that column. Leaf 7 has none, and its tap is removed.
- South tap: a second leaf buffer drives its own 157 um M7 drop over the bank to the middle of the south strip, where a BUFx12f_ASAP7_75t_L feeds the fill and eviction registers under that bank. The bank's drop then carries the bank pin and the north tap alone, which keeps its slew low. An earlier version hung the south tap on the bank's drop, and the bank pin saw 193 ps of slew.
- The tree builder then builds a tree on each tap net and on ``axi_clk`` alone (``clock_tree_synthesis -clk_nets``), each with under 5 ps of skew of its own.
- Delay buffers (BUFx4_ASAP7_75t_L) go between each tap driver and its tree until the registers' mean arrival at SS is within half a buffer of the mean arrival of the banks' registers. That arrival is the bank pin's plus the bank's internal insertion, read from the clock tree arcs (``min_clock_tree_path``, ``max_clock_tree_path``) of the bank's Liberty at the pin's slew.
- Placement estimates foretell the trunks faster than their routes, so the tree stage stops 20 ps short of the banks and the global-route stage adds the rest on the routes. Buffers are only added, never removed, so a group that comes late stays late.

``axi_clk`` is matched the same way to the banks' registers, and so to the top's registers of ``clk``.

=========== =========================== ===================================
Group       Delay buffers               Registers
=========== =========================== ===================================
north 0-6   3, 4, 2, 1, 2, 4, 4         112, 40, 87, 696, 804, 51, 13
south 0-7   2, 2, 2, 2, 2, 3, 3, 3      128, 128, 131, 153, 166, 131, 128, 128
axi_clk     14                          59
=========== =========================== ===================================

Gated groups
------------

Release 1.1 puts clock gates on the macros and on the register groups that hold their value in most cycles (Careen-L1D specification, Clock gating). The H-tree and its taps are unchanged, and the tree is built through each gate.

- A gate is placed beside its flops or its macro, and is a sink of the tree that fed those flops in release 1.0.
- A register gate's clock pin gets an earlier target by its own delay and that of the tree below it, so that its flops arrive with the ungated flops of the same tap, within the skew target of 100 ps across both levels.
- A macro's gate hangs where the macro's clock pin hung, and the macro's clock arrives later by the gate's delay. The macro's input and output paths absorb it.
- The bank's clock arcs are written again from the gated bank, and the top's delay buffers are matched again to them.
- Each gated group's arrival is reported at SS and FF in the clock report, beside the ungated registers of its tap.

Tap arrivals
------------

The arrivals below are after detailed routing and the ECO stage, from the router's extraction with the kit's rules and the routed bank's SS and FF views (``flow/top/13_finish.tcl``, ``build/pnr/top/reports/13_taps.rpt``, route-13). Times are the mean of early and late in ps. The bank's registers are its pin arrival plus the early and late internal insertion of its Liberty, not flat timing, so they are estimates.

======= ========= ============== ========= ========= ========= ============== ========= =========
Leaf    SS pin    SS bank regs   SS north  SS south  FF pin    FF bank regs   FF north  FF south
======= ========= ============== ========= ========= ========= ============== ========= =========
0       216.7     331.3-375.1    357.7     369.9     144.5     215.3-240.2    222.9     237.6
1       216.7     331.3-375.2    357.5     345.9     144.5     215.3-240.2    221.6     223.6
2       216.1     330.7-374.6    353.1     347.6     143.6     214.4-239.3    221.0     223.9
3       215.7     330.4-374.3    367.2     354.9     143.3     214.2-239.1    223.5     227.0
4       207.8     322.5-366.3    360.5     350.4     137.3     208.2-233.1    222.8     223.0
5       207.8     322.4-366.3    351.8     342.2     137.3     208.1-233.1    216.0     218.9
6       207.1     321.7-365.5    348.6     360.7     136.8     207.6-232.6    216.5     230.1
7       205.3     319.5-363.4    none      359.6     135.5     206.1-231.0    none      229.2
======= ========= ============== ========= ========= ========= ============== ========= =========

====================================== ============ ============ ===========
Figure                                 SS           FF           Target
====================================== ============ ============ ===========
insertion, latest register of clk      375.2 ps     240.2 ps     595 ps
skew, registers of clk at both levels  55.7 ps      34.1 ps      100 ps
top registers of clk, mean             357.7 ps     223.6 ps
``axi_clk`` registers, mean            359.9 ps     208.6 ps
====================================== ============ ============ ===========

- The routed trunks put the bank pins within 11.4 ps of each other at SS on route-13 (5.8 ps on route-12, 2.1 ps on route-8), the west half later. Most of the skew is the bank's own spread of 44 ps between its earliest and latest register.
- ``axi_clk`` runs through buffers alone, while ``clk`` has long trunks. The timed paths between the two clocks absorb the difference between their means.
- The top's flat timing across both levels, with the sign-off netlists and parasitics of both levels (``make checks`` in the clean-checkout ``make signoff`` of commit 2662d21, route-13), is the measure of record: insertion 418.4 ps at SS and 269.1 ps at FF, skew 53.7 ps and 33.8 ps, and late bank pin arrivals of 229.4 to 250.4 ps at SS and 152.0 to 169.8 ps at FF (``runs/reports/careen_l1d_clock_report.txt``). The figures above come from the layout stage alone.
