Release 1.1
===========

Release 1.1 adds clock gates to the macros and to the register groups that hold their value (``runs/rtl_freeze.rst``, ``runs/clock_gating.rst``), which bring the block from 250.92 to 152.76 mW on the workload (``runs/power_gating.rst``), and ends the top's M9 straps inside its outline. This record holds the clean-checkout runs of its first cut, commit 3923766, and of the cut that replaces it, commit 7213a64, whose top keeps every shape of its GDS inside the outline (route-15, ``runs/top_outline.rst``). The clones were taken before the message of an earlier commit was reworded, which renamed 3923766 and 40c1df9 without changing their trees.

First cut: sign-off
-------------------

A clean clone of 3923766, placed where the lock check finds the locked limits, with an empty build folder, ran ``make signoff``. Both levels were rebuilt from the committed files (route-14 at the top), and the sign-off command ran whole at each level with ``--record``, the bank at four cores (16 minutes, signoff-17) and the top at two (94 minutes, signoff-18). Excerpts are in ``runs/reports/l1d_bank_signoff_1_1.txt`` and ``runs/reports/careen_l1d_signoff_1_1.txt``.

::

   SIGNOFF PASS l1d_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  gatesim      12 of 24 items passed, 1928 s
   SIGNOFF FAIL careen_l1d (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults, record

The top's gate simulation failed 12 of its 24 runs (six testbench runs on each netlist, from every start), each on WAY_DISABLE or the INJECT fields of the AXI4-Lite register file:

::

   fail synth/test=reset_axi,seed=4: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH cycle 157: lsu_way_disable 0001, expected 0101

We rebuilt the command's own flattened netlist and cell models of that run and added a print at the WAY_DISABLE gate. At the axi_clk edge that takes the write of 0x5, the ports read ``cfg_wdata`` 0x5, while the register's data input, a plain AND of ``cfg_wdata[2]`` and ``axi_rst_n``, still held the value before the testbench's change half a cycle earlier, so the register took 0x1. Writing the model's latches with nonblocking assignments changed nothing. The same netlist and models, with the same testbench run, pass in the project's event-driven simulator, and so do ``reset_axi``, ``ecc``, ``way_disable`` and ``directed_ecc``, which fail in the command. The testbench writes ``cfg_wdata`` through an interface from a class, which is the evaluation fault that release 1.0 met on the AXI address buses and routed round in its testbench, locked now. The item stands in ``signoff/pending`` with a ``tool:`` reason, and ``make gatesim-top`` stands in: every run of the top's testbench on the synthesized netlist and on the top's sign-off netlist, with the kit's cell models and the banks as RTL, passes (24 of 24). Its failing case ties the WAY_DISABLE gate's enable low in a copy of the synthesized netlist, and ``way_disable`` then fails.

``make signoff`` stopped at the top's failure, before ``make checks``, so the checks ran by hand on the same runs (``make checks`` in the clone, ``make gatesim-top`` with ``SIGNOFF_TOP_DIR`` at the clone's top run), all passing:

=============================================== ====================== ======================
Figure                                          release 1.0            release 1.1
=============================================== ====================== ======================
setup slack, top's run, SS (ps)                 +110.8                 +169.2
hold slack, top's run, FF (ps)                  +14.1                  +11.8
setup and hold, bank's run (ps)                 +93.4, +17.4           +87.3, +18.5
flat setup at SS and FF (ps)                    +86.7, +236.5          +110.6, +223.7
flat hold at SS and FF (ps)                     +37.6, +14.1           +29.5, +11.8
cross-boundary hold at FF (ps)                  +58.8, +36.0           +58.6, +39.4
shift setup at SS (ps)                          +7,728.5               +7,726.8
insertion at SS and FF (ps)                     418.4, 269.1           422.0, 271.4
skew at SS and FF (ps)                          53.7, 33.8             39.7, 31.3
load and store rate                             2.000, 1.000           2.000, 1.000
power, bank (mW)                                30.21                  18.15
power, top's own share (mW)                     9.27                   7.59
power, block (mW)                               250.92                 152.76
hold buffers, share of cell area                2.38%                  3.35%
SLVT share                                      0.89%                  3.85%
IR drop, bank and top                           0.29%, 1.60%           0.32%, 1.51%
die area, bank and top (um2)                    12,105.8, 131,290.0    11,868.4, 129,069.2
scan shift, ten chains                          no mismatch            no mismatch
four-state reset check, unknown bits            0                      0
cells after synthesis, bank and top             20,083, 11,952         19,073, 11,792
mutants caught, all and control, bank           100%, 95%              100%, 100%
mutants caught, all and control, top            100%, 100%             100%, 100%
deck faults, default draw (278 or 260 windows)  0                      0
=============================================== ====================== ======================

- The bank's control mutants reach 100% with the bank-level testbench, which catches mutant 90. At a release only the bank's own testbench binds, and there they stay at 95%.
- The top's power figure in its run is the block's: the eight banks at the bank's own run (18.146 mW each) and the top's own 7.588 mW of sequential, clock and combinational power.
- The hold buffers rose from 10,891 to 15,046 and the SLVT share from 0.89% to 3.85%, both well under their bars (10% of cell area, 32% of cells). Where the new ones stand was not broken down.

First cut: release bars and hand-off
------------------------------------

``runs/signoff.csv`` took the figures of both sign-off runs (commit 40c1df9). A clean clone of 40c1df9, whose code is that of 3923766, rebuilt both levels and ran ``make release``. The bank's run with the release bars passed, its record check comparing 18 figures with ``runs/signoff.csv`` (``runs/reports/l1d_bank_release_1_1.txt``):

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS l1d_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run with the release bars passed every check but the gate simulation again, with the same 12 of 24 runs failing, and its record check passed too (``runs/reports/careen_l1d_release_1_1.txt``):

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL careen_l1d (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults

At a release nothing may stand open, so the pending row does not carry the top, and release 1.1 is not signed off there.

``make handoff`` on the runs of ``make signoff`` built every view of *Careen-L1D integration* in three minutes, with the top's abstract check finding no shape past the outline (supply shapes of 41 VDD and 42 VSS straps on M9) and the hand-off SDC giving flat timing's worst slacks within 0.6 ps in a fresh session.

First cut: what was not run
---------------------------

- The deck judged the default draw of 260 of the top's 1,296 windows in the whole run, and a second draw (``--only drc --seed 7``, 31 minutes, signoff-19) on the same GDS found no fault either. The other windows were not judged.
- The top's drop is with ideal supplies at all 42 M9 pin shapes of each net, and SRAM figures rest on typical-only views.

Second cut: sign-off
--------------------

The first cut's top GDS had 80,654 shapes past its north and south edges (``runs/top_outline.rst``). Commit 7213a64 stops the top's core two rows short of those edges and checks the GDS against the die. The bank is unchanged. A clean clone of 7213a64, placed where the lock check finds the locked limits, with an empty build folder, ran ``make signoff`` in 100 minutes: the bank at four cores (signoff-22) and the top at two (about 80 minutes, signoff-23). Excerpts are in ``runs/reports/l1d_bank_signoff_1_1_route15.txt`` and ``runs/reports/careen_l1d_signoff_1_1_route15.txt``.

::

   SIGNOFF PASS l1d_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  gatesim      12 of 24 items passed, 1718 s
   SIGNOFF OPEN careen_l1d (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, faults, record

The gate simulation failed the same 12 runs on WAY_DISABLE and the INJECT fields. The bank's run gave the same figures as the first cut, since its layout is the same. ``make checks`` then ran inside ``make signoff`` and passed (``runs/reports/release_1_1_route15_checks.txt``):

=============================================== ====================== ======================
Figure                                          first cut (route-14)   second cut (route-15)
=============================================== ====================== ======================
setup slack, top's run, SS (ps)                 +169.2                 +105.2
hold slack, top's run, FF (ps)                  +11.8                  +13.0
flat setup at SS and FF (ps)                    +110.6, +223.7         +87.7, +216.1
flat hold at SS and FF (ps)                     +29.5, +11.8           +36.7, +13.0
cross-boundary hold at FF (ps)                  +58.6, +39.4           +59.8, +38.9
shift setup at SS (ps)                          +7,726.8               +7,743.2
insertion at SS and FF (ps)                     422.0, 271.4           424.3, 264.8
skew at SS and FF (ps)                          39.7, 31.3             35.0, 25.8
power, top's own share and block (mW)           7.59, 152.76           7.36, 152.53
hold buffers, share of cell area                3.35%                  3.35%
SLVT share                                      3.85%                  3.56%
IR drop, top                                    1.51%                  1.20%
die area, top (um2)                             129,069.2              129,845.5
shapes of the top's GDS past the outline        80,654                 0
scan shift, ten chains                          no mismatch            no mismatch
four-state reset check, unknown bits            0                      0
``make gatesim-top``, runs passed               24 of 24               24 of 24
deck faults, default draw                       0 (260 windows)        0 (274 of 1,368)
=============================================== ====================== ======================

``runs/signoff.csv`` took the figures of both runs. ``make handoff`` on the same runs built every view in under three minutes, with the GDS check finding no shape past the die and the hand-off SDC giving flat timing's worst slacks within 0.6 ps in a fresh session.

Second cut: release bars
------------------------

In the same clone, after the hand-off, ``make release`` ran the release bars on the same layouts (97 minutes). The bank passed, its record check comparing 18 figures with the ``runs/signoff.csv`` that ``make signoff`` had just written, which is the file committed in a21b832 (``runs/reports/l1d_bank_release_1_1_route15.txt``):

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS l1d_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top passed every check but the gate simulation, with the same 12 of 24 runs failing, and its record check passed too (``runs/reports/careen_l1d_release_1_1_route15.txt``):

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL careen_l1d (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 is therefore still not signed off at the top, for the one reason of the first cut.

Second cut: what was not run
----------------------------

- The deck judged the default draw of 274 of the top's 1,368 windows in each whole run. No second draw was run on route-15.
- The bank's own GDS still reaches up to 23 nm past its north and south edges, inside the top's keep-out at each bank end (``runs/top_outline.rst``).
- The top's drop is with ideal supplies at its 41 VDD and 42 VSS M9 pin shapes, and SRAM figures rest on typical-only views.
