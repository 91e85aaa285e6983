RTL freeze
==========

The RTL is frozen at commit 6b7b63c, the last commit that changed ``rtl/``. From there on an RTL change needs a reason from a report, a review or a failing test, and a record here.

At the freeze, both levels had reached GDS and a whole sign-off run, and coverage was measured by ``signoff run ... --only coverage``:

========== ============== ================= =========================== ==================== ============
Level      Lines          Branches          Cells (synthesis)           Outline at 53% (um)  Die (um2)
========== ============== ================= =========================== ==================== ============
l1d_bank   100%           100%              20,083 and 6 SRAMs          80.352 x 150.660     12,106
careen_l1d 100% (703)     99.1%             10,693 and 8 banks          725.760 x 180.900    131,290
========== ============== ================= =========================== ==================== ============

The two branches left at the top are the saturation of the ERR_COUNT counters, which needs 65,535 error events and no run of the bench reaches. The outlines are the ones that 53% starting utilization gives the bank at its frozen cell count, and the 4:1 die built from eight banks on their pitch with the 24 um and 6 um strips (Careen-L1D floorplan, Outline).

The RTL has not changed since. Synthesis of the top later kept the borders of the return gating (commit 0e750dd), which took the top from 10,693 to 11,952 cells with the same RTL and the same outline, and the testbench gained the ``buffer_entries`` run.

Release 1.1
-----------

The RTL changes again at commit 79b4b02, for power. Release 1.0 clocks every register and every macro in every cycle. Its power check on the workload (``+test=workload +seed=1``, 1.25 ns, TT) puts most of a bank's power in the macros, and most of that in their clock pins, which their Liberty charges on every edge whether ``ce_in`` is high or not. Enables alone therefore save little, and release 1.1 sets targets that only clock gates can reach:

========================================== ================ ==================
Figure                                     Release 1.0 (mW) Release 1.1 target
========================================== ================ ==================
bank                                       30.21            at most 22.6
macros of a bank                           23.14
macros' clock pins, charged on every edge  12.9
macros' full-rate figure that limits add   9.2
macros' leakage                            0.77
3,795 flops of a bank                      3.90
bank clock tree                            1.56
other logic of a bank                      1.60
top's own share                            9.27             at most 8.2
block                                      250.92           at most 189
========================================== ================ ==================

At commit 79b4b02 each macro of the bank has its own clock gate on its ``ce_in``, and a drain, scrub or eviction now reads only its way and the check macro, and a fill only the check and micro-tag macros. Register groups that hold their value in most cycles sit behind 58 more gates (Careen-L1D specification, Clock gating). Hit, way, flags, error events and stage-valid bits stay ungated. Synthesis of the bank gives:

====================================== =========== ===========
Figure                                 release 1.0 79b4b02
====================================== =========== ===========
cells                                  20,083      19,073
flops                                  3,795       3,799
clock gates (ICGx2)                    0           64
flops behind a gate                    0           2,856
latch cells                            0           0
worst slack, ideal clock (ps)          +0.2        -14.7
====================================== =========== ===========

The four new flops are the read stage bit, which became one a way and one for the check word, so that each read register group is enabled only after its own macro was read. The worst path of 79b4b02 runs from the ``evict_set`` input, 600 ps after the edge, through the merge buffer's match of every entry to ``evict_clear``. It is logic that did not change. Its port net drives 24 compares through one small inverter, and the synthesis estimate of the layout, which counts buffers at the ports, meets the clock with 4 ps to spare. The timer, run by hand on the synthesized netlist with ideal clocks at SS, gives the worst clock-gating check 484 ps of slack (the enable of a way macro's gate), so the gates' earlier clocks leave ample room.

The bank's bench, coverage (100% of lines and branches) and mutants (30 of 30, and 19 of 20 in control, the one survivor being the ``evict_clear`` store-way compare of release 1.0), the top's bench, the four-state reset check, the size check and gate simulation of the synthesized bank in the top's bench all pass, and the synthesized netlist is proved equal to the RTL. Power has not been measured: it needs the layout of the gated bank, and so do the structure check and gate simulation of the final netlist.
