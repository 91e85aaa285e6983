Careen-L1D design review
========================

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second set of cases came later from a reading of the plan alone. Every case below held for the plan as reviewed. The fix is what the specification now states, and the last column names the testbench run (``+test=NAME``), model or layout run that covers it.

================ ======== =============================================================== =============================================================== ==========================================
Case             Severity Failing case                                                    Fix                                                             Covered by
================ ======== =============================================================== =============================================================== ==========================================
DR1              high     A fill of way 2 reads the check word after a drain of way 1     One read-merge-write in flight per bank. A fill lets no drain   bank pipeline model, ``+test=directed_order``
                          read it, and the drain's write puts the old check byte back.    read in its first three cycles and reads the check word only
                                                                                          after any drain has written.
DR2              high     After reset, stale micro-tags of never-filled ways hit.         1,024 valid bits at the top, cleared by ``rst_n``, set by a     ``+test=reset_clk``, gate simulation from
                                                                                          fill, cleared by an eviction, masking the compare.              random and all-ones starts
DR3              high     A spinning load stream starves the drain of an entry that an    While an eviction waits its entry drains ahead of loads, and    both models, ``+test=directed_order``, ``+test=merge_buffer``
                          eviction waits on, and a fill overtakes the eviction.           ``lsu_st_ready`` and ``fill_ready`` stay low until it reads.
                                                                                          An entry whose age has reached 64 drains ahead of loads.
DR4              high     A partial store re-encodes an uncorrectable word clean.         An uncorrectable word is written with its check byte XOR 0x03,  ``+test=directed_ecc``, ``+test=ecc``
                                                                                          and ``evict_error`` marks each bad doubleword.
DR5              high     A scrub writes the load's stale copy over a drained store.      A scrub is a merge-buffer entry with an empty mask that does    both models, ``+test=directed_ecc``
                                                                                          its own read, correct and write under the DR1 interlock.
DR6              medium   A one-cycle clk event is missed by axi_clk, and a one-cycle     Events are counted and held on clk. Clear and inject are        ``+test=directed_ecc``
                          axi_clk injection is seen twice.                                levels held until the clk side acknowledges them.
DR7              medium   A store stream that stays in one bank runs at 0.5 a cycle.      The per-bank throughput condition is specified for a bank's     ``+test=workload`` (FIGURE lines),
                                                                                          successive drains in different sets, and the workload's         ``+test=directed_order`` (single bank),
                                                                                          window meets it. Streams over the ways of one set run slower    rates-1 (``runs/store_rates.rst``)
                                                                                          (0.334 and 0.286 a cycle).
DR8              medium   276 return wires at the centre cut overflow a 16 um strip.      Return AND-OR gated above each bank and ORed in pairs toward    top global route and congestion map
                                                                                          the centre, and a 24 um north strip.
DR9              medium   The way-disable path from the west end misses stage t+4.        A clk copy of way disable in each bank, so t+4 starts from a    placed timing at SS
                                                                                          local flop.
DR10             medium   Stage t+4 closes only with LVT.                                 Forwarding merge and alignment run per way beside the compare,  placed timing at SS, flat timing after
                                                                                          so the way select is the bank's last step.                      routing
S1               medium   A stuck cell gives the same correctable error on every          The LSU side evicts the line after a repeated correctable       message model, ``+test=directed_ecc``
                          replay, and the load replays forever.                           error, which returns it corrected, and refills another way.
S2               high     An eviction, a fill and a store to one (set, way) in one cycle  Order within a cycle is loads, store, eviction, fill. A fill    message model, ``+test=directed_order``
                          have no defined order.                                          accepted with an eviction is held until the eviction reads.
S3               medium   Disabling a way hides a line with a drained store, and the      The mask is output on ``lsu_way_disable``, the LSU side         ``+test=directed_order``, ``+test=way_disable``
                          LSU side is not told.                                           evicts the way's lines (evictions ignore the mask) and stops
                                                                                          filling it.
S4               medium   A full doubleword store over a poisoned word stays poisoned,    A full mask writes a clean check byte, and the drain still      ``+test=directed_ecc``
                          and fully forwarded loads report the old word's error.          logs the error that it finds in the old word. Flags are
                                                                                          suppressed when every loaded byte is forwarded.
================ ======== =============================================================== =============================================================== ==========================================

Release 1.1
-----------

The plan's release 1.1 section, clock gates on the macros and on held register groups, was reviewed in the same way before its RTL was written. The testbench runs named here belong to the benches ``careen_l1d_gating_tb`` and ``l1d_bank_evict_tb``.

================ ======== =============================================================== =============================================================== ==========================================
Case             Severity Failing case                                                    Fix                                                             Covered by
================ ======== =============================================================== =============================================================== ==========================================
R1               high     The macros' Liberty charges their clock pin on every edge, so   Each macro's clock passes its own gate, enabled exactly when    power runs of both levels before and
                          access enables alone save about 0.26 mW a bank and the block    its ``ce_in`` is. The targets are 22.6 mW a bank, 8.2 mW for    after (``runs/power_gating.rst``)
                          target is missed.                                               the top's own share and 189 mW for the block.
R2               high     ``rst_n`` alone for four cycles with no fill leaves a gated     A gate over flops with a synchronous reset takes that reset     ``+test=reset_clk``, ``+test=reset_axi``,
                          valid bit set, and a refill with the old micro-tag hits two     into its enable. The valid array stays ungated.                 ``+test=valid_reset``, four-state reset
                          ways. ``axi_rst_n`` alone keeps WAY_DISABLE.                                                                                    check
R3               medium   Gate delay makes the south group under bank 0 about 80 ps late  The tree is built through each gate, the top's gates hang from  flat timing and the clock report at SS
                          against the earliest register, so skew reaches 130 ps, and a    gate taps of their own matched to the banks, and every gated    and FF (``make checks``)
                          bank-to-top hop into a gated register loses its hold margin.    group's arrival is reported.
R4               medium   A gated hit register repeats a load's response and its error    Hit, way, flags and stage-valid bits stay ungated and cleared   ``+test=idle_error`` at both levels,
                          flag in the idle cycle after it, and the error is counted       in idle cycles. Only data bits are gated.                       four-state reset check
                          twice.
R5               medium   Gating the valid array by groups of sets gathers its flops      The valid array stays ungated.                                  top global route, clock report
                          away from the north tap columns, which overflowed ten times
                          more in global route.
================ ======== =============================================================== =============================================================== ==========================================
