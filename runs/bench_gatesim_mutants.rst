Bench on netlists, and mutants
==============================

Gate simulation
---------------

The first whole runs failed gate simulation at the top on every test and every start state, on the synthesized and the final netlist alike, while the RTL bench passed and the netlists were proved equal to the RTL:

::

   MISMATCH cycle 21: register 004 reads 4c314431, expected 00000000 under mask 0000000f

Every AXI4-Lite read returned the ID register. Probes in the gate run showed the address pins changing while the decode gates fed by them kept their time-zero values. In both netlists, 18 gates depend only on bench inputs, all of them decoders of ``cfg_araddr``, ``cfg_awaddr`` and ``cfg_wdata``, and the simulator evaluated them only at start-up because the bench class writes those inputs through an interface. In the RTL the decode shares a procedure with register values, so it was always evaluated again. The bench now passes the two address buses through module variables with non-blocking copies, and gate simulation passed 20 of 20 at the top and at the bank. No RTL or netlist changed.

Mutants
-------

======================== =========== =========== =============
Bench                    Bank, all   Bank, ctrl  Top, all
======================== =========== =========== =============
first whole runs         20 of 30    \-          22 of 30
random idle fields,      22 of 30    17 of 20    29 of 30
ECC sweeps
merge_buffer run         30 of 30    19 of 20    30 of 30
buffer_entries run       30 of 30    19 of 20    30 of 30
======================== =========== =========== =============

The survivors in the bank were the merge buffer's forwarding mask bits, store coalescing, the age bound, the superseded marking and the high-water compare. The ``merge_buffer`` run checks what the specification states of them: ``lsu_st_ready`` falls exactly four cycles after the store that reaches the high-water mark, a stream of stores to one doubleword keeps it high, every forwarding lane and size while a store is pending, an eviction of an entry held past the age bound in 9 cycles, and stores just after a fill over a draining entry. One bank mutant survives, ``next_store_way == evict_way`` stuck at 1. It changes ``evict_clear`` only in the second cycle of ``evict_req``, which the top does not read, so no test at the block's ports can show it.

The whole run of the top on route-9 (``signoff run signoff/careen_l1d.toml -j 2``) caught 30 of 30 in its full draw and 17 of 20 in its control draw. The three survivors were an inverted ``evict_req`` condition in the eviction register of banks 6 and 3 (102 and 110), and the age bound's top bit stuck in bank 5 (108). The ``buffer_entries`` run was then added. In every bank it fills the merge buffer until ``lsu_st_ready`` falls, lets every entry age past the bound (also with a fill every second cycle, which keeps drains from the array) and checks that each line then evicts in 9 cycles, merges a store into every entry, and checks the 15 or 14 cycles of an eviction that waits for the drain of a store accepted with it or just before. Each survivor was put by hand into a copy of the RTL and the new run failed on it:

======== ==========================================================================================
Mutant   First failure of ``buffer_entries`` on the copy
======== ==========================================================================================
25       aged drains, bank 7: an eviction of a line never returns
101      a load of bank 7 returns the way's old data, not the merged store
102      waiting eviction, bank 6: ``evict_data_valid`` 78 cycles after the eviction, 15 expected
108      aged drains, bank 5: an eviction takes 11 cycles with every entry past the age bound
110      waiting eviction, bank 3: 78 cycles, 15 expected
======== ==========================================================================================

Mutants 25 and 101 had already been caught by the ``merge_buffer`` run. The bank's survivor 90 still passes, for the reason above. With the new bench, sign-off's mutant check in a clean clone (``make ci``, its mutants step) caught 30 of 30 and 20 of 20 at the top, where one more control mutant was proved equivalent, and 30 of 30 and 19 of 20 in the bank, where survivor 90 stands.

