Benches for resets with gated state and the eviction clear
==========================================================

Release 1.1 puts clock gates on the macros and on register groups, and its review found two ways for gated state to show at the ports: a synchronous reset that a closed gate never captures (second fault), and a gated read register that repeats a response and its error (fourth fault). The release 1.0 bench is locked, so we added two benches of our own, written from the interface note and the specification, and registered them as extra benches.

- ``careen_l1d_gating_tb`` drives the block. ``reset_clk`` and ``reset_axi`` reset one domain alone in mid-traffic, with valid lines, stores pending, a held fill line, WAY_DISABLE set and an injection armed, and offer loads, a store, a fill or an eviction, or AXI transfers, through the reset and from its first cycle. ``valid_reset`` is the review's case of a set refilled after ``rst_n`` with the old way's micro-tag. ``idle_error`` follows a flagged load with idle cycles, and each reset with idle cycles.
- ``l1d_bank_evict_tb`` drives one bank. It judges ``evict_clear`` in every cycle of ``evict_req`` against stores of the evicted line, of the other ways of its set and of its way in neighbouring sets, checks the evicted word, and counts a flagged load's error events in idle cycles.

Both top-level configurations run the gating bench. The bank's configuration takes it with the top's RTL among its files, as its main bench does, and takes the eviction bench with the bank itself as the design under test.

Results
-------

All runs were made on release 1.0's RTL with the clock gate wrapper, which has no gate in use yet.

================================================ ==========================================================
Run                                              Result
================================================ ==========================================================
lock, design, bench, top                         pass, 16 of 16 bench items (the extra benches are not run)
lock, design, bench, bank                        pass, 15 of 15 bench items
coverage, top                                    lines 703 of 703, branches 219 of 221, every extra run passes
coverage, bank                                   lines 454 of 454, branches 148 of 148, every extra run passes
mutants, bank                                    30 of 30, control 20 of 20
================================================ ==========================================================

The bank's mutant 90 (``next_store_way == evict_way`` stuck at 1) had survived every run of release 1.0. It is now caught by ``l1d_bank_evict_tb`` in ``+test=evict_clear +seed=1``, which sees ``evict_clear`` fall in the second cycle of ``evict_req`` when a store of another way of the set reaches the bank. The top's mutants were not run again.

Every run also passes in the simulator, through ``make bench-run``.

Bad inputs
----------

``make bench-faults`` (part of ``check-faults``) patches a copy of the RTL with each case of ``tests/cases`` and expects one run to fail with the message given.

====================================== ====================== ==================================================
Case                                   Run                    Failure that the case expects
====================================== ====================== ==================================================
top_valid_gate_without_reset           valid_reset            the refill after rst_n hits two ways (way 3)
top_valid_kept_by_later_reset          reset_clk              loads from the first cycle after rst_n hit
top_way_disable_kept_by_later_reset    reset_axi              ``lsu_way_disable`` stays 0100 after axi_rst_n
top_injection_kept_by_later_reset      reset_axi              the fill after axi_rst_n is corrupted in bank 6
top_log_kept_by_later_reset            reset_clk              ERR_COUNT reads 2 after rst_n
top_fill_ready_first_reset_cycle       valid_reset            ``fill_ready`` high in the first cycle of rst_n
bank_stores_kept_by_later_reset        reset_clk              a store of the last five cycles reaches the array
bank_hit_held_in_idle                  idle_error (bank)      a hit three cycles after no load
bank_hit_held_in_idle                  idle_error (top)       a control output unknown after reset
bank_evict_clear_any_way               evict_clear            ``evict_clear`` falls beside another way's store
====================================== ====================== ==================================================

The gating bench passes on the last case, because the top reads ``evict_clear`` only from the third cycle of ``evict_req``. The held hit register shows at the top as an unknown control output in the four-state simulator, and in two-state runs only as ERR_COUNT 8 where 2 are expected, since the top masks a bank's response with its own bank selects.

Open points
-----------

- The interface note has every response valid low while ``rst_n`` is low. The RTL still shows the registered response of a load accepted five cycles before, or an eviction's data, in the first cycle of ``rst_n``. The bench judges such a response as usual and holds the valids low from the second cycle. The note or the RTL has to change.
- ``evict_clear`` is low in the first cycle of ``evict_req`` even for a line with nothing pending, since the register was loaded while ``evict_req`` was low. We read "correct from the first cycle" as never high too early, and judge the first cycle for that alone.
- A load's correctable error is counted twice, once for the load and once for its own scrub's read, so ERR_COUNT rises by two. The bench checks exactly two, with ERR_INFO naming the load, and exactly one for an uncorrectable error, which starts no scrub.
- In the four-state simulator, ``evict_clear +seed=1`` sees ``evict_clear`` rise one cycle later in cycle 245 than the two-state runs do from zero, random and all-ones starts. Both pass, and the cause was not found.
- The gated RTL is not merged yet. These runs are to be repeated on it.
