Testbench inputs through module variables
=========================================

Cause
-----

The sign-off command's gate simulation of the top failed 12 of its 24 runs on release 1.1 (signoff-18, signoff-20, signoff-23), on the synthesized and the final netlist alike and from every start state. Every failure was a stale WAY_DISABLE or INJECT value. Two of the lines in the release report:

::

   synth/test=way_disable,seed=6: MISMATCH cycle 371: lsu_way_disable 0001, expected 0011
   final/test=directed_ecc,seed=8: MISMATCH cycle 213: register 014 reads 00000001, expected 00054a85 under mask 0007ffff

With the AXI4-Lite register file behind clock gates, the D pins of the WAY_DISABLE and INJECT registers are driven by netlist gates whose only inputs are ``cfg_wdata`` and ``axi_rst_n``. The bench class writes both through the interface ``careen_l1d_ports``, and the command's simulator never evaluates such a gate again after start-up. Release 1.0 met the same fault on ``cfg_awaddr`` and ``cfg_araddr`` and passed them through module variables with non-blocking copies. No other input has shown it yet, but any of them can as soon as synthesis builds a gate fed by bench inputs alone.

Change
------

Every top-level input that the class writes now reaches the DUT through a module variable of ``careen_l1d_tb``, copied with a non-blocking assignment whenever the interface member changes. This covers both resets, both load ports, the store port, the fill and eviction requests, every AXI4-Lite input and the scan inputs. The module drives the two clocks itself, and they are unchanged. No stimulus, run, seed, check or expected value changed.

A copy cannot move an input across a clock edge, at RTL or at gate level:

- The clock process raises ``clk`` at odd multiples of half the period and lowers it at whole periods. ``axi_clk`` toggles only together with a rising edge of ``clk``.
- The class writes DUT inputs in two places alone. Its start-up code writes them at time zero, before its first wait. ``step`` writes them after ``@(ports.sampled)``, which the ``negedge clk`` block triggers. The class has no other wait and no delay, so every later write falls in the time step of a falling edge of ``clk``, half a period before the next rising edge. The AXI4-Lite inputs change in the first ``clk`` cycle of an ``axi_clk`` cycle.
- Time zero holds no rising edge, because both clocks start low.
- The copy lands in the same time step as the write, so the DUT sees each input at the same simulated time as before. The netlists run with zero delay, so the same holds for them.
- The ``negedge clk`` block samples the DUT's outputs before it triggers ``ports.sampled``, so the outputs are still taken before the class writes new inputs.

No input is written in the time step of a rising clock edge. ``scan_en`` and ``scan_in`` are written only at time zero, so their copies rely on the simulator passing a change made before the copy's first wait. A small module with the same pattern took the time-zero write in both simulators (from random and all-ones starts in sign-off's two-state simulator, from X in the project's four-state one), and the gate runs below pass from random and all-ones starts.

The other benches were left as they are:

- ``careen_l1d_gating_tb`` and ``l1d_bank_evict_tb`` also write DUT inputs through interfaces, but they run on the RTL alone, as extra benches of sign-off's mutant and coverage checks and in ``make bench-run``. They need the same copies before any netlist run.
- ``tb/scan/scan_shift_tb.sv`` runs on netlists, but it has no class and drives its inputs from module variables.
- ``tb/xcheck/careen_l1d_xcheck_tb.sv`` has no class and runs on the RTL alone.

Before and after on the RTL
---------------------------

The bench check ran at both levels on the bench of 7213a64 and on the new one (7fb80d7), with ``--only lock,design,bench -j 4`` (signoff-26):

::

   careen_l1d 7213a64   PASS  bench        16 of 16 items passed, 22 s
   careen_l1d 7fb80d7   PASS  bench        16 of 16 items passed, 30 s
   l1d_bank   7213a64   PASS  bench        15 of 15 items passed, 24 s
   l1d_bank   7fb80d7   PASS  bench        15 of 15 items passed, 32 s

Every run's log of the new bench is the same as the old one line by line, except for the simulator's closing report.

The bench prints no count of its checks, so ``make check-counts`` counts them on copies of both commits' benches. Each copy has a counter at the if or case that decides each ``fail`` call, or at the entry of the function or task where the call follows early returns alone, and prints the counts at the end. The main bench has 92 such sites, the gating bench 70 and the eviction bench 24. The copies are built as sign-off builds its bench, because the project's simulator runs the main bench to other transaction counts. The counting runs print the same lines as the plain runs: the script holds every main bench run to sign-off's own log of it, and the extra benches' runs were compared with plain builds by hand. The extra benches are not run by sign-off's bench check, so their transaction counts come from the counting runs. The eviction bench's ``idle_error`` run prints no transaction line.

Every one of the 35 runs has the same transactions, cycles, figures and checks before and after:

.. include:: reports/bench_port_copies_counts.rst

Gate simulation
---------------

Both levels ran ``--only gatesim -j 4`` on route-15's synthesized and final netlists (7213a64), the top as signoff-27 and the bank as signoff-28, and ``make gatesim-top`` ran the top's bench in the project's simulator on the same two netlists:

::

   careen_l1d   PASS  gatesim      24 of 24 items passed, 128 s
                        note: nothing fails under the pending row careen_l1d:gatesim in signoff 1.6d: remove the row if its fault is mended
   l1d_bank     PASS  gatesim      24 of 24 items passed, 225 s
   gatesim_top: every run passed on build/synth/careen_l1d/careen_l1d.v build/signoff/careen_l1d.gatesim/layout/final.v

Every item of the top passes from ``seed1, seed2, seed3, ones``.

Mutants
-------

The bank's mutants ran first (signoff-24), then the top's (signoff-25), each alone with ``--only mutants -j 4``. The scores are those of release 1.1's reports:

========== ======== =================================== ===================================
Level      Draw     Release 1.1                         New bench
========== ======== =================================== ===================================
l1d_bank   all      30 of 30                            30 of 30
l1d_bank   control  20 of 20 (2 set aside)              20 of 20 (2 set aside, 98 and 106)
careen_l1d all      30 of 30                            30 of 30
careen_l1d control  20 of 20                            20 of 20
========== ======== =================================== ===================================

::

   l1d_bank     PASS  mutants      2 of 2 items passed, 105 s
   careen_l1d   PASS  mutants      2 of 2 items passed, 663 s

Open points and what was not run
--------------------------------

- The project's simulator runs the RTL to other transaction counts than sign-off's simulator, on both benches alike. The main bench's workload run returns 6,861 loads there against 6,870, and the eviction bench's ``evict_clear +seed=1`` run has 446 hits and 452 conflicts against 474 and 385. Every run that we compared passes in both, and the cause was not found. It may be an ordering race in the benches or the RTL that the two resolve differently.
- The extra benches still drive the DUT straight from their interfaces.
- Coverage, the other sign-off checks, ``make ci`` and ``make check-faults`` as a whole were not run. ``check-faults`` would rebuild synthesis and layout here. Its two new cases were run by hand and failed with the messages that it expects.
- ``signoff/pending`` still held the row ``careen_l1d:gatesim`` during these runs. It was removed in 8f000fb, whose bench and pending list release 1.2 keeps.
