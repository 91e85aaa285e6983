CI run time
===========

A CI run from a clean clone (``.ci/run``, which calls ``make ci``) ran its 17 steps one after another and took 22.9 minutes, against the requirements' aim of 20. One step sets the time. The mutant check at the top first builds two proof models of the flat RTL, which takes about 9.5 minutes at about 15 GB each. The mutant runs then take one to two minutes, and deciding one survivor takes four more before the bank's mutants start. All the other steps together take about seven minutes, and none of them was seen above 3.5 GB.

Two lanes
---------

``make ci`` now runs the steps with ``make -j 2``. The mutants step starts first and has one lane to itself. The other steps take turns in the second lane, each after the steps that build its inputs: synthesis first, then equivalence and placement, then the floorplan check, early sign-off, the fault cases and the cell mix. No synthesis or placement runs twice. The sign-off runs in the second lane get ``-j 4`` and the mutants get ``-j 9``, so with the two proofs the run stays within the machine's 15 cores. A step writes its log to ``build/ci/STEP.log`` and prints one line when it ends, followed by the last 30 lines of its log if it failed. The summary lists every step's result and time, and the last line still counts the passed and failed steps.

The first run in two lanes (ci-2) failed the fault cases:

::

   strip_cuts: missing input .../build/pnr/bank/l1d_bank.lef
   expect_failure: env STRIP_DEF=tests/cases/cell_mix_no_rows.def ... failed without saying 'holds no careen_l1d'

The strip cut case reads the bank's routed abstract. In the serial order it was always built earlier, inside place-top. ``check-faults`` now has the bank's final stage as a prerequisite, and CI runs it after place-top. The next run (ci-3) passed all 17 steps in 17.2 minutes.

Results
-------

ci-1 is the serial CI and ci-3 the two lanes, each from a clean clone. The times are in seconds, and ci-3's total is its wall time. ci-1's step times come from when each step's marker reached its log.

=================== ======= ======= ======
Step                ci-1    ci-3    Lane
=================== ======= ======= ======
lock                <1      0       2
bench               55      57      2
coverage            68      74      2
mutants, top        938     968     1
mutants, bank       62      63      1
synth-bank          11      10      2
synth-top           6       7       2
equiv-bank          6       6       2
equiv-top           3       4       2
place-bank          13      15      2
place-top           77      68      2
equiv-placed-bank   8       6       2
check-floorplan     7       6       2
early               113     143     2
check-faults        2       2       2
xcheck              1       0       2
cell-mix-synth      <1      0       2
cell-mix-floorplan  <1      0       2
second lane         \-      398     2
total               1373    1032
=================== ======= ======= ======

The peak memory of the CI run's own processes, sampled every 3 seconds, was 32.3 GB in all three runs, set by the top's two mutant proofs near the end of their build. In ci-3 the second lane ended 40 seconds before that sample. Its last sample, with early sign-off running beside the growing proofs, was 31.9 GB. The machine as a whole reached 38.1 GB in ci-1 and 40.3 GB in ci-3, with unrelated jobs running beside CI. ci-2 took 17.9 minutes.

In ci-3 the mutant step at the top spent 9.0 minutes on its proofs, 2.0 minutes on the mutant runs and 3.8 minutes on the survivor, and the bank's mutants followed in 63 seconds.

On the closure code
-------------------

A last run (ci-4) from a clean clone of commit ff6fce4, which adds the hand-off rules, their fault cases and the top's new layout stages, passed all 17 steps in 18.3 minutes (1,099 s). The mutant step set the time alone, and the second lane ended after about 8 minutes. A hand-off build ran beside it for its first three minutes.

On release 1.1
--------------

A run (ci-5) from a clean clone of commit 40c1df9 with an empty home folder passed all 17 steps in 12.3 minutes (741 s), the mutant step again setting the time (740 s). The bank release run of ``runs/release_1_1.rst`` ran beside it on four cores. Synthesis and placement were far quicker than in ci-4 (``synth-bank`` 12 s, ``place-top`` 96 s), on inputs that this machine had built earlier in the day. We did not find out why, so a fresh machine may well take the minutes of ci-4 there. The fault cases now include the gating benches' ten runs and the gate simulation of the top on a netlist with a gate tied shut, and the coverage and mutant steps run the two new benches.

A run (ci-6) from a clean clone of commit a21b832, the second cut of release 1.1 with the GDS outline check's fault case, with an empty home folder and nothing else running, passed all 17 steps in 10.5 minutes (629 s, the mutant step 628 s of them).

On release 1.2
--------------

A run (ci-7) from a clean clone of commit f07ee8b, the code of release 1.2's first cut (route-16) with the hand-off's reference fix, with an empty home folder, passed all 17 steps in 12.6 minutes (753 s, the mutant step 752 s of them). The bank's sign-off run of ``runs/release_1_2.rst`` ran beside it at four cores, and the deck's draws with seed 11 on the bank (two cores) and seed 23 on the top (four).

A run (ci-8) from a clean clone of commit 555260c, whose code is that of release 1.2 (253ea4d), with an empty home folder and nothing else running, passed all 17 steps in 9.8 minutes (586 s, the mutant step 585 s of them).

On release 1.3
--------------

A run (ci-9) from a clean clone of commit 88359a1, the code of release 1.3, with an empty home folder, passed 16 of its 17 steps in 14.2 minutes. The bank's equivalence step ended with ``INCONCLUSIVE (exit 2)`` after 81 s, since the checker finds no register relation between the bank's synthesized netlist and the RTL once the INJECT handshake registers keep their state across ``rst_n`` (tools/README.rst, Equivalence). The sign-off runs of ``runs/release_1_3.rst`` ran beside it.

A run (ci-10) from a clean clone of commit b6292d7, which proves the bank's synthesized netlist through the placed one, with an empty home folder, passed all 17 steps in 10.5 minutes (631 s, the mutant step 630 s of them), beside the top's release run at two cores. The bank's equivalence step now follows the placed proof and took 11 s.

Not measured and still open
---------------------------

- We sampled only the load average, not each step's core use. It peaked at 12.6 in ci-1 and at 14.3 in ci-3, with the other jobs included.
- Fewer cores slow some steps down. Early sign-off took 143 s at ``-j 4`` against 113 s with every core, which the second lane can afford. The mutant runs at the top took 2.0 minutes at ``-j 9`` against 75 s at 15 cores, and they are on the critical path.
- The bank's mutants still follow the top's in the first lane. Running them in the second lane would save about a minute, but only if the mutants target were split by level.
