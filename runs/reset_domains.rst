Resets of one domain in mid-traffic
===================================

Release 1.2 passed every bench run that reset one clock domain, yet three faults showed when a reset fell in the few cycles around an injected write, an eviction's return or a load's response. Release 1.3 mends them in the RTL of both levels, and the testbench ``careen_l1d_reset_tb`` (an extra bench of the top's sign-off configuration) holds each case.

Faults and causes
-----------------

- INJECT across ``rst_n``. ``rst_n`` cleared the ``clk`` side of the handshake (the top's per-bank request and acknowledge, the bank's request register and acknowledge), while the request on ``axi_clk`` stayed high until it saw the acknowledge. A reset between the injected write and that acknowledge let the bank see the request again with its acknowledge clear, and the next write of the bank, an ordinary store, scrub or fill, was corrupted too.
- INJECT across ``axi_rst_n``. ``arm`` read as the request or the acknowledge, and a write to INJECT was ignored while it was set. ``axi_rst_n`` cleared the request, but the acknowledge of the dropped command falls only after the request has passed three ``clk`` registers, so INJECT read 1 after the reset and a new command written at once was dropped. Without that term, a new command could have met the old acknowledge and been taken as done.
- Eviction data across ``rst_n``. The eviction data register was enabled by the return alone, so it loaded at the first reset edge while the valid was cleared (reset from e+8 for an eviction due in e+9), and ``evict_data_valid`` was masked by ``rst_n``, so a line registered before the reset showed its data and ``evict_error`` in the first reset cycle without its valid (reset from e+9). The same search found the load data register of each port, which is ungated and loaded the word of a load due in the second reset cycle while ``rvalid`` was cleared.

Mend
----

- The ``clk`` side of the INJECT handshake has no reset of its own. It follows the request, which ``axi_rst_n`` clears, so a command done before ``rst_n`` stays done and one not yet done corrupts the first write of its bank after the reset.
- ``arm`` does not read the acknowledge for two ``axi_clk`` cycles after ``axi_rst_n``, and a command written in that time waits as pending and is sent at the end of the third cycle, when the dropped command's acknowledge has fallen.
- The eviction data register's gate takes ``rst_n`` into its enable, and ``evict_data_valid`` is a plain register: a line registered before the reset shows in the first reset cycle whole, with its valid.
- The load data register is cleared with ``rvalid``.

The ERR_CLEAR handshake was left as it is. A clear that ``rst_n`` cuts short is carried out again after the reset, on a log that the reset has cleared, and after ``axi_rst_n`` a new clear waits for the old acknowledge, so neither reset loses or repeats a visible clear. The interface note states the new behaviour at the ports.

Tests
-----

The testbench runs five tests, each in the project's simulator on the RTL of release 1.2 (289f0c0) and on the mended RTL. Its monitor judges the outputs at the end of each cycle, after that cycle's inputs, as a receiver registers them, and checks in every cycle of every test that the load outputs are low while ``rvalid`` is low, that ``evict_data`` holds and ``evict_error`` is low while ``evict_data_valid`` is low, and that no response comes from the second reset cycle on.

============== ======================================================= ================================ =========
Test           Stimulus                                                Release 1.2 RTL                  Mended
============== ======================================================= ================================ =========
inject_rst     ``rst_n`` for one cycle at f+6, f+7, f+8 after an       fails at f+6, f+7 and f+8: a     passes
               injected fill, and before the injected write            store's word returns with the
                                                                       error
inject_axi_rst ``axi_rst_n`` for one ``axi_clk`` cycle from f+3, f+4,  fails at f+6 and f+8: INJECT     passes
               f+6, f+8, then INJECT read and written at once          reads 1 after the reset
evict_rst      ``rst_n`` from e+8 and from e+9 for 12 cycles           fails in both: ``evict_data``    passes
                                                                       changes, and at e+9
                                                                       ``evict_error`` rises, without
                                                                       the valid
load_rst       ``rst_n`` at t+4 and t+5 of loads on both ports         fails: data without ``rvalid``   passes
clear_rst      ERR_CLEAR across each reset, and right after            passes                           passes
               ``axi_rst_n``
============== ======================================================= ================================ =========

::

   MISMATCH cycle 690: inject_rst f+6, set 201: evicted line differs: bank 3 e380efc0e1145a07 error 1, expected e380efc0e1145a03 error 0;
   MISMATCH cycle 247: inject_axi_rst f+6: INJECT reads 00000001 after axi_rst_n, expected 0
   MISMATCH cycle 92: evict_data changed while evict_data_valid is low: bank 0 c4b0389983c23088 ..., expected 4c6c5f74c2c37965 ...
   MISMATCH cycle 190: evict_error 00100000 while evict_data_valid is low
   MISMATCH cycle 36: lsu_ld0_rvalid low with data 5bf67dcfdbe87be2 way 0 hit 0 conflict 0

A first version of the monitor copied the outputs at the falling edge, before that cycle's inputs, and saw ``evict_data_valid`` with the ``rst_n`` of the cycle before, so the case from e+9 passed on release 1.2's RTL. Judged at the end of the cycle, it fails there as above.

On the mended RTL the main bench's 12 runs pass in the project's simulator and in the sign-off command's bench check, the gating bench's 4 runs pass in the command's coverage check, and every test above passes with seeds 11 and 12 as well. Clear_rst passes on both RTLs and stays as a test of the ERR_CLEAR rule.
