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

Gated groups
------------

Release 1.1 puts clock gates on the macros and on the register groups that hold their value in most cycles (Careen-L1D specification, Clock gating): 64 in each bank and 19 at the top. The H-tree is unchanged, and the tree is built through each gate.

- In the bank the tree builder runs on the whole clock, with each gate as an ordinary sink, and balances the branches behind the gates against the rest, so a gate's clock pin comes earlier by its own delay and that of its tree. A macro's gate is one such sink, and the macro's clock arrives with the bank's registers. The stage stops if a macro is clocked by anything but its own gate.
- At the top the tree builder builds trees on the listed nets alone and does not balance a gate's branch against its tap. The gates of each south tap therefore hang from a gate tap of their own, a BUFx12f_ASAP7_75t_L one row above the tap driver on the same drop, and ``axi_clk``'s ungated and gated registers get a root buffer each, 3 um in from the west edge. Each root is matched to the banks by itself, so a gate's clock pin gets the earlier arrival that its registers need.
- Each gate at the top is placed at the middle of its registers before the taps are assigned, and is assigned by that place. The nets behind the gates are listed to the tree builder, so each gets a tree of its own.
- The bank's clock arcs are written again from the gated bank, and the top's delay buffers are matched to them.
- The clock report gives each kind of gate's clock pin and registers at SS and FF, beside the ungated registers of each level (``make handoff-timing``).

On route-18 (release 1.3) the groups are, from the tree stage's log (``build/pnr/top/8_clock_tree.log``: the delay buffers that each root gets, and the sinks of each tap's net):

=============== ============================== ===========================================
Group           Delay buffers                  Registers
=============== ============================== ===========================================
north 0-6       3, 3, 2, 2, 1, 3, 4            113, 36, 234, 531, 688, 154, 23
south 2-5       4, 2, 3, 4                     3, 63, 23, 4 (ungated)
gates south 0-7 1 each                         two gates and 128 registers each
axi_clk         13 ungated, 11 gated           8 ungated, 54 behind three gates
=============== ============================== ===========================================

The south taps of leaves 0, 1, 6 and 7 and the north tap of leaf 7 have no ungated registers and are taken out. The routability target of release 1.3 packs the north strip's logic towards its centre, so the taps of leaves 3 and 4 carry most of its registers.

Tap arrivals
------------

The tables below are generated from the clock report that the hand-off writes (``scripts/clock_report.tcl``, ``make handoff-timing``), and their titles name the layout run of that report. The report times both levels flat with the sign-off netlists, parasitics and derating, so the bank's registers are timed through its own routed tree. ``make clock-tables`` writes the tables again from a new report.

A tap's arrival is given early-late at the input of its driver, and a tap that the layout does not have reads none. A group's earliest is the earliest early arrival of its clock pins, and its mean, latest and skew are of the late arrivals. The SRAM groups are the bank's six macros. The last row covers every register of ``clk`` at both levels, and the insertion and skew targets apply to it (Careen-L1D integration, Clock).

.. include:: clock_tables.rst

- ``axi_clk`` runs through buffers alone, while ``clk`` has long trunks. The timed paths between the two clocks absorb the difference between their means.
- Earlier versions of this section took their tables from the top's layout stage on route-14 (the router's extraction and the bank's clock arcs), so the bank's registers were estimates. There the routed trunks put the bank pins within 8.6 ps of each other at SS (11.4 ps on route-13), and the bank's spread between its earliest and latest register was 28 ps in its clock arcs, against 44 ps in release 1.0, because release 1.1 balances the bank's tree through the gates and the macros' gates.
