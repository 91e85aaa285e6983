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
