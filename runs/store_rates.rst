Throughput at the bank limit
============================

The interface note stated that a store stream in one bank runs at 0.5 a cycle and that the per-bank condition (loads plus twice the drains at most one a cycle) is enough for full rate. Neither holds for stores that take the ways of one set in turn, because drains of one set cannot overlap under the read-merge-write interlock and the oldest entry drains first, so a younger entry of another set cannot use the free cycle. The condition also did not say over how many cycles it is counted. We measured both cases on the RTL of commit 0cc8f1e in the simulator, as run rates-1.

Every run is ``make bench-run`` with ``BENCH_ROOT`` at a checkout of 0cc8f1e, ``BENCH_TOP=careen_l1d_tb`` and a scratch copy of ``tb/careen_l1d_tb.sv`` with three added tests in place of the bench file. The copy lies under ``build/`` and is not kept in the tree. The tests reuse the bench's class and model, so every load that returns is checked against the model, and each run ends with the bench's error-count check. Every run printed ``BENCH PASS``.

Store streams
-------------

Every way of all 256 sets is filled first. The stream then offers one store in every cycle to bank 5, of a random size (1 to 8 bytes) at a random byte, and moves to the next (set, way) only when the store is accepted. Store k goes to set k / w and way k mod w, for w ways per set. After the stream, every line that it wrote is loaded back and checked against the model. The rate is taken from the 40th accepted store, when the merge buffer has filled, to the last. All runs use seed 1.

============================ ======= ====== ================= =========== =========
Stream (w ways per set)      Stores  Cycles Window            Rate        Read back
============================ ======= ====== ================= =========== =========
one way, 256 sets            256     480    216 in 433        0.499       256 hits
two ways, 256 sets           512     1,482  472 in 1,412      0.334       512 hits
four ways, 256 sets          1,024   3,524  984 in 3,445      0.286       1,024 hits
============================ ======= ====== ================= =========== =========

``lsu_st_ready`` paces each stream in bursts. Counted between the first stores of two bursts, the one-way stream runs at 210 stores in 420 cycles (0.500), the two-way stream at 465 in 1,394 (0.334) and the four-way stream at 980 in 3,430 (0.286, two stores every seven cycles). No store was lost, and no load mismatched.

::

  FIGURE stream_total_stores 512 stream_total_cycles 1482
  FIGURE stream_window_stores 472 stream_window_cycles 1412
  FIGURE stream_rate 0.334
  FIGURE readback_hits 512

Random traffic
--------------

Every way of all 256 sets is filled first. Each cycle then offers two loads to different banks and one store, each bank drawn at random from a subset of n banks, with random sets, ways, sizes and bytes, so that loads plus twice the stores come to 4/n a cycle in each bank. The loads use the micro-tags of filled lines, and no fill or eviction runs. After 1,000 cycles of warm-up, a window of 20,000 cycles is counted. ``load_rate`` counts the loads accepted in the window that returned without conflict, per cycle, and ``store_rate`` the stores accepted, per cycle.

========== ========= ===== ======= ========== ======== ========= ==========
Banks      Per bank  Seed  Window  Conflicts  Stores   load_rate store_rate
========== ========= ===== ======= ========== ======== ========= ==========
0 1 3 4 6  0.8       1     20,000  0          20,000   2.000     1.000
0 1 3 4 6  0.8       2     20,000  0          20,000   2.000     1.000
0 2 4 6    1.0       1     20,000  839        19,489   1.958     0.974
0 2 4 6    1.0       2     20,000  699        19,530   1.965     0.977
0 2 4 6    1.0       3     20,000  715        19,562   1.964     0.978
0 2 4 6    1.0       1     100,000 3,560      97,717   1.964     0.977
========== ========= ===== ======= ========== ======== ========= ==========

At 1.0 a cycle drains become due ahead of loads and ``lsu_st_ready`` falls. Over the whole seed 1 run, fills and warm-up included (23,526 cycles), some merge buffer was at its high-water mark in 514 cycles, and some entry had reached age 64 in 1,186, while at 0.8 neither happened once. The bench's model allowed every conflict as one of a pending drain, and the loss holds steady over the longer window.

::

  FIGURE window_loads 40000 window_served 39161 first 3285 last 23284
  FIGURE rate_window 20000 loads_returned 40008 conflicts 839 stores 19489
  FIGURE load_rate 1.958
  FIGURE store_rate 0.974

The span of the condition
-------------------------

The bench's workload keeps for every bank a debt of array cycles, which falls by one a cycle and takes a load or store only while it is at most 1. A copy of the workload test that printed the largest debt found 3 on seeds 1, 2 and 3, and never had to place a store outside that rule. Since the debt at the end of any n cycles bounds what was given beyond n, every bank got at most n + 3 array cycles of loads and stores in any n cycles, and the workload still ran at 2.000 and 1.000. The interface note gives that bound as what the workload draws, not as a condition for full rate, which the next run shows it is not.

A pattern within the bound
--------------------------

Run span-1 is ``make bench-run`` on the RTL of commit 3412814 with ``BENCH_TOP=careen_l1d_tb``, ``+test=span +seed=1`` and a scratch copy of ``tb/careen_l1d_tb.sv`` with one added test, which lay under ``/var/cache`` and is not kept in the tree. It fills every way of sets 0 to 63 and then offers, for 600 cycles, two 8-byte loads that hit and one 8-byte store in every cycle. Port 0 loads bank 2 in every cycle except cycles 98 and 99 of each 100, when it loads the bank after port 1's in the walk below. Port 1 walks banks 0, 1, 3, 4, 5, 6 and 7, one a cycle. Bank 2 takes one store at cycle 0 of each 100, in a new set each time, and the other stores walk the same seven banks three steps ahead of port 1, the set rising by one with each store. A script over the same sequence found at most n + 2 array cycles of loads and stores in any n cycles for bank 2 and n + 1 for the others.

Every store was accepted in its cycle, and 12 of the 1,200 loads returned conflict, so the load rate was 1.980. A print added to the scratch copy showed which: in each 100 cycles, the two loads of port 0 accepted 65 and 68 cycles after the store to bank 2, and no other. Bank 2's only free array cycles, 98 and 99, come before its next store, so each drain waited until its entry's age reached 64 and then took its read and write cycles from port 0's loads. The bench printed ``BENCH PASS``, with its model allowing every conflict as one of a pending drain.

::

  FIGURE span_cycles 600 loads 1200 conflicts 12 stores 600 not_taken 0
  FIGURE span_load_rate 1.980

Not checked
-----------

- Only the streams above were run, in one bank with one seed, and only per-bank averages of 0.8 and 1.0 for random traffic. The highest average that random traffic can hold at full rate lies between them and was not searched for.
- The runs were made in the project's simulator alone, not in the sign-off command's.
