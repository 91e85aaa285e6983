Careen-L1D interface
====================

Careen-L1D is the 64 KB, four-way, sum-addressed L1 data cache of one server core. It takes two loads and one store a cycle from the load-store unit (LSU) on its north edge, takes line fills and returns evictions on the L2 side of its south edge, and has an AXI4-Lite register file on its west edge. Full tags, misses and coherence belong to the LSU side. This note gives what is seen at the ports and registers, with enough detail to verify the block from it.

Clocks and resets
-----------------

========== ======= ==================================================================
Port       Period  Use
========== ======= ==================================================================
clk        1.25 ns loads, stores, fills, evictions, error log, the banks
axi_clk    2.5 ns  AXI4-Lite register file
rst_n      \-      synchronous reset of every clk register, active low
axi_rst_n  \-      synchronous reset of every axi_clk register, active low
========== ======= ==================================================================

``axi_clk`` is a synchronous half-rate clock from the same source as ``clk``. Every rising edge of ``axi_clk`` coincides with a rising edge of ``clk``. There are no asynchronous domains.

A reset of one domain clears that domain's registers alone:

- ``rst_n`` low clears the valid bits (every line becomes invalid), the merge buffers (stores accepted but not yet written to the arrays are lost), every request in flight, the error log and counts, and the clk side of the ERR_CLEAR handshake. The array contents are not cleared. While ``rst_n`` is low, ``lsu_ready``, ``lsu_st_ready``, ``fill_ready`` and ``evict_ready`` are low, from the first cycle in which ``rst_n`` is low.

  The response outputs are registered, so a response due in the first cycle of the reset still appears in that cycle, and every response valid is low from the second. The LSU must ignore a load response in that first cycle, because the reset clears its ECC flags in the next cycle. An eviction response in that first cycle is whole: ``evict_data_valid`` is high with its ``evict_data`` and ``evict_error``. No response comes for a load or eviction due after that cycle, and ``evict_data`` keeps the last line returned. The reset clears the load data registers as well, so the load outputs are low with ``rvalid`` (see Load response).

  The clk copy of the way-disable mask (``lsu_way_disable``) is 0 from the second cycle of the reset until the first cycle after it, and equals WAY_DISABLE again from the next cycle, so every load accepted after the reset sees WAY_DISABLE.

  ``rst_n`` does not cancel an INJECT command, and a command still corrupts exactly one write. A command whose write was done before the reset stays done. A command whose write is not done when the reset starts corrupts the next array write of its bank, which is the first write after the reset unless one falls in the first cycle of the reset. A clear whose handshake the reset cuts short is carried out again after the reset, on the log that the reset has already cleared.

- ``axi_rst_n`` low returns the AXI4-Lite registers to their reset values and drops any command that waits for its acknowledge. A dropped INJECT command can still corrupt a write of its bank in the first four ``clk`` cycles from the start of the reset. While ``axi_rst_n`` is low, ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are low, and ``cfg_bvalid`` and ``cfg_rvalid`` are low, from the first cycle in which it is low. The clk-side copy of the way-disable mask follows the reset value within four ``clk`` cycles. Loads accepted from 8 ``clk`` cycles after the first cycle of the reset see it, and for loads accepted from that first cycle until then the order is free.

A ready output that was low during a reset rises within two ``clk`` cycles (four for the AXI readies, counted in ``clk``) after the reset ends, and a transfer can be made in the first cycle in which it is high.

Addresses
---------

A load or store gives its address as base and offset, and the cache uses their sum. The LSU sends bits 21:0 for loads and bits 13:0 for the store, whose way it already knows.

============ =================================================
Bits of sum  Use
============ =================================================
2:0          byte within the doubleword
5:3          bank, which holds doubleword 5:3 of every 64-byte line
13:6         set
21:14        micro-tag (loads only)
============ =================================================

The access size is 1, 2, 4 or 8 bytes (``size`` 0 to 3). The byte address is aligned down to the size, so the low bits below the size are ignored, and an access never crosses a doubleword. The LSU must split a misaligned access.

Load-store ports
----------------

All LSU ports are timed on ``clk``. Inputs arrive 560 ps after the edge, and outputs are valid 500 ps before the next edge.

==================== ===== ====== ==========================================================
Port                 Dir   Width  Meaning
==================== ===== ====== ==========================================================
lsu_ready            out   1      loads are accepted (low during ``rst_n`` and in the cycle after it)
lsu_ld0_valid        in    1      load request on port 0
lsu_ld0_base         in    22     address base
lsu_ld0_offset       in    22     address offset
lsu_ld0_size         in    2      log2 of the size in bytes
lsu_ld0_signed       in    1      sign-extend the result
lsu_ld1_*            in           the same for load port 1
lsu_st_ready         out   1      a store is accepted
lsu_st_valid         in    1      store request
lsu_st_base          in    14     address base
lsu_st_offset        in    14     address offset
lsu_st_size          in    2      log2 of the size in bytes
lsu_st_way           in    2      way that holds the line
lsu_st_data          in    64     store data, right-aligned (byte 0 is the first byte stored)
lsu_ld0_rvalid       out   1      response of port 0 (5 cycles after the request)
lsu_ld0_data         out   64     loaded data, right-aligned and extended
lsu_ld0_way          out   2      way that hit
lsu_ld0_hit          out   1      a valid, enabled way's micro-tag matched
lsu_ld0_conflict     out   1      the load was not performed, replay it
lsu_ld0_ecc_error    out   1      one cycle after ``rvalid``: the returned word had an ECC error
lsu_ld0_ecc_fatal    out   1      one cycle after ``rvalid``: the error is uncorrectable
lsu_ld1_*            out          the same for load port 1
lsu_way_disable      out   4      clk copy of the way-disable mask
==================== ===== ====== ==========================================================

A load is accepted in a cycle in which ``lsu_ldN_valid`` and ``lsu_ready`` are high, and a store when ``lsu_st_valid`` and ``lsu_st_ready`` are high. There is no other back-pressure on loads.

Load response
~~~~~~~~~~~~~

A load accepted in cycle t returns in cycle t+5 with ``lsu_ldN_rvalid`` high, and its ECC flags follow in cycle t+6. Every accepted load returns exactly once. The response is one of:

- hit: ``hit`` high, ``conflict`` low, ``way`` the way that hit, ``data`` the bytes at the address, right-aligned, with the upper bytes zero or copies of the top loaded bit when ``signed`` was set.
- miss: ``hit``, ``conflict``, ``way`` and ``data`` low. No valid, enabled way's micro-tag matched.
- conflict: ``conflict`` high, ``hit``, ``way`` and ``data`` low. The load must be replayed.

A load returns conflict when the other load port took the same bank in the same cycle (port 0 wins), or when its bank was taken in the cycle of its array read by a fill, an eviction, or a store drain that was due ahead of loads (merge buffer at its high-water mark, an eviction waiting on the entry, or an entry whose age has reached 64).

In every cycle in which ``lsu_ldN_rvalid`` is low, ``lsu_ldN_data``, ``lsu_ldN_way``, ``lsu_ldN_hit`` and ``lsu_ldN_conflict`` are low.

The ECC flags of cycle t+6 belong to a hit of cycle t+5 and are low after a miss or a conflict. ``ecc_error`` is high for any error in the 72-bit word that was read, and ``ecc_fatal`` is high as well when the error is uncorrectable. The data of a hit with an error is the raw word, not corrected. A correctable error starts a scrub of that word in its bank, and the LSU is expected to replay the load. An uncorrectable error is not repaired, and the LSU must not replay it. Flags are low when every byte the load returns came from the merge buffer (see Ordering), and such a load logs no error. When a replayed load sees a correctable error on the same word again (a stuck cell that a scrub cannot repair), the LSU side must evict the line, which returns corrected data, and refill it into another way. If the line has already been evicted by then, the load is simply replayed.

The micro-tag is bits 21:14 of the load's address sum. A way hits when its stored micro-tag equals it, its valid bit is set and its bit of the way-disable mask is clear. The mask affects load hits alone. Stores, fills, evictions and WAY_STATUS[7:4] ignore it. The LSU side keeps micro-tags unique among the valid ways of a set, so at most one way hits. If two do, the outputs are undefined.

Store
~~~~~

A store writes ``size`` bytes of ``lsu_st_data`` at its address in the given way, whether or not the line is valid. It enters its bank's merge buffer two cycles after acceptance and is written into the arrays later by a drain. ``lsu_st_ready`` falls when any bank's merge buffer reaches its high-water mark, when an eviction waits, and during ``rst_n``.

Fill and evict ports
--------------------

Timed on ``clk``, 440 ps each way. Bit ``64*b + i`` of ``fill_data`` and ``evict_data`` is bit i of doubleword b, which bank b holds.

==================== ===== ====== ==========================================================
Port                 Dir   Width  Meaning
==================== ===== ====== ==========================================================
fill_ready           out   1      a fill is accepted
fill_valid           in    1      fill request
fill_set             in    8      set
fill_way             in    2      way
fill_utag            in    8      micro-tag of the line
fill_data            in    512    the line
evict_ready          out   1      an eviction is accepted
evict_valid          in    1      eviction request
evict_set            in    8      set
evict_way            in    2      way
evict_data_valid     out   1      eviction data
evict_data           out   512    the line, corrected
evict_error          out   8      doubleword b was uncorrectable
==================== ===== ====== ==========================================================

A fill writes the line, its check bytes and its micro-tag into the set and way in every bank, and sets the line's valid bit. ``fill_ready`` is low in the cycle after a fill is accepted, so fills come at most every second cycle, and is low while an eviction waits or a fill is held, and during ``rst_n``.

An eviction reads the line in every bank in one cycle, clears its valid bit, and returns the corrected 512 bits with ``evict_data_valid`` exactly 4 cycles after that read. ``evict_error[b]`` is set when doubleword b was uncorrectable, and its data is then the raw word. ``evict_error`` is low in every other cycle, and ``evict_data`` holds the last returned line until the next one. Before the read, the eviction waits until every store to its set and way that was accepted before or with it has been drained, and while it waits those drains go ahead of loads, and ``evict_ready``, ``fill_ready`` and ``lsu_st_ready`` are low. With no stores pending and no fill in progress, ``evict_data_valid`` comes 9 cycles after the eviction is accepted. An eviction of a line that is not valid returns whatever the arrays hold and leaves the valid bit clear.

Ordering
--------

Requests take effect in the order of the cycle in which they are accepted. Within one cycle the order is: load port 0, load port 1, the store, the eviction, the fill.

- A load sees every store accepted in an earlier cycle, and not a store accepted in its own cycle. Merge-buffer entries of the load's set are merged byte by byte into each way's data ahead of the way select, so a load is never replayed for a pending store.
- Stores to one doubleword take effect in order, and a later store's bytes replace an earlier one's.
- An eviction returns every store to its set and way accepted before it or in its cycle.
- A fill discards every store to its set and way accepted before it or in its cycle. Stores accepted after the fill are kept and apply to the new line.
- A fill accepted in the cycle of an eviction is held until that eviction has read the line, so the eviction returns the old line.
- A fill accepted in cycle t is seen by loads accepted from cycle t+5 on, when no eviction holds it. A load of the fill's set and way accepted from t+1 to t+4 returns conflict, or a hit or miss whose data is unspecified, because the LSU side does not expect the line before its fill completes.
- A fill held by an eviction takes effect as if it had been accepted 5 cycles before that eviction's ``evict_data_valid``.
- A load accepted after an eviction but before the eviction's read can still hit the line. Loads accepted from the cycle after ``evict_data_valid`` on miss.
- A change of the way-disable mask is seen by loads accepted from 8 ``clk`` cycles after the write's ``cfg_bvalid`` on. For loads accepted from the ``axi_clk`` cycle of the write's handshake until then, the order is free, and earlier loads see the old mask.

Error correction
----------------

Each doubleword is stored with an 8-bit Hsiao SEC-DED check byte. Drains, scrubs and evictions correct a single-bit error. A drain or scrub that finds an uncorrectable word writes it back with a poisoned check byte (the check byte of the merged data, XOR 0x03), so the word stays uncorrectable, except that a store that writes all eight bytes replaces the word and writes a clean check byte. A drain whose entry covers all eight bytes still logs the error that it finds in the old word. Every error found by a load, a drain, a scrub or an eviction is logged.

AXI4-Lite register file
-----------------------

The ``cfg_*`` ports are an AXI4-Lite subordinate on ``axi_clk`` with a 12-bit address and 32-bit data, without ``prot`` signals, timed 1,000 ps each way. A write needs ``cfg_awvalid`` and ``cfg_wvalid`` together, and ``cfg_awready`` and ``cfg_wready`` are high only while both valids are. Both are accepted in one cycle, the register changes on that edge, and ``cfg_bvalid`` follows in the next cycle. ``cfg_wstrb`` and address bits 1:0 are ignored. A read is accepted with ``cfg_arready`` and answered with ``cfg_rvalid`` in the next cycle. Every response is OKAY. An address with no register reads as zero and ignores writes. Unused bits, and ERR_CLEAR, read as 0. A new write is accepted only after the last write response has been taken, and a new read only after the last read data.

======= ============ ====== ==================================================================
Offset  Name         Access Fields
======= ============ ====== ==================================================================
0x000   ID           RO     0x4C314431
0x004   WAY_DISABLE  RW     [3:0] way-disable mask, reset 0
0x008   ERR_INFO     RO     [0] valid, [1] fatal, [3:2] source, [6:4] bank, [15:8] set, [17:16] way, [31] overflow
0x00C   ERR_COUNT    RO     [15:0] corrected errors, [31:16] uncorrectable errors, each saturating
0x010   ERR_CLEAR    WO     writing 1 to bit 0 clears ERR_INFO and ERR_COUNT
0x014   INJECT       RW     [0] arm, [3:1] bank, [10:4] first bit, [17:11] second bit, [18] double, reset 0
0x018   WAY_STATUS   RO     [3:0] clk copy of the mask, [7:4] way holds at least one valid line
======= ============ ====== ==================================================================

ERR_INFO holds the first error that reaches the log after reset or after a clear. Its source is 0 for a load, 1 for a drain or scrub, 2 for an eviction. ``overflow`` is set when a later error was counted but not captured. When errors in several banks come within a few cycles, which of them is captured is free. ERR_COUNT counts every error event, one for each word read. A read of ERR_INFO or ERR_COUNT accepted at the end of the 13th ``clk`` cycle after the array read that found an event, or later, sees that event. The log is kept on ``clk`` and held until it is cleared, so every event is counted exactly once, whichever ``clk`` phase it falls on.

ERR_CLEAR and INJECT are commands to the ``clk`` domain. Each is held as a level until the ``clk`` side acknowledges it. A clear takes effect within 8 ``clk`` cycles of its write, and an error that reaches the log in the cycle of the clear may be lost. Writing INJECT with ``arm`` set corrupts the first array write in the given bank (a drain, scrub or fill) from the third ``clk`` cycle after the edge that accepts the INJECT write. An earlier write is not corrupted. The first bit of the 72-bit codeword (bit i below 64 is data bit i, and bit 64 + j is check bit j) is inverted, and the second as well when ``double`` is set. A bit number above 71 inverts nothing, although the write still completes the command, and with ``double`` set and two equal bit numbers that bit is inverted once. Exactly one write is corrupted. ``arm`` reads as 1 until the write has been done and acknowledged, and a write to INJECT while it is 1 is ignored.

INJECT reads 0 after ``axi_rst_n``, also while the clk side still acknowledges a dropped command. A command written in the first two ``axi_clk`` cycles after the reset is accepted and held, with ``arm`` reading 1, and is sent at the edge that ends the third ``axi_clk`` cycle after the reset. It then corrupts the first array write of its bank from the third ``clk`` cycle after that edge.

Scan
----

============ ===== ====== ==========================================================
Port         Dir   Width  Meaning
============ ===== ====== ==========================================================
scan_en      in    1      shift mode when high, held low in functional mode
scan_in      in    10     chain inputs: 0 to 7 through bank 0 to 7, 8 the top's clk registers, 9 its axi_clk registers
scan_out     out   10     chain outputs
============ ===== ====== ==========================================================

In shift mode both clocks run at 100 MHz. Each chain is clocked by one clock alone. The chains are stitched after placement. The RTL ties ``scan_out`` low.

Throughput
----------

A load takes one array cycle of its bank and a store drain two, since the check word is shared by the four ways. Two loads to different banks and one store in every cycle therefore need, in every bank, loads plus twice the stores (before coalescing) to come to at most one a cycle, and a bank's successive drains to fall in different sets. This is necessary for full rate, not sufficient: array cycles that a bank leaves free before a store's entry is allocated do not serve its drain, and a drain that has not had its two array cycles by the time its entry's age reaches 64 is due and takes those it still needs from loads, which return conflict (Load response; run span-1, *Throughput at the bank limit*). The testbench's workload draws its loads and stores so that in any n cycles the loads of a bank plus twice its stores come to at most n + 3, with addresses otherwise at random, and runs at 2.0 loads and 1.0 store a cycle (``+test=workload``, 2.000 and 1.000 in signoff-57 and signoff-58). A stream of stores that stays in one bank runs at 0.5 a cycle (rates-1), paced by ``lsu_st_ready``, with no store lost.

Drains of one set cannot overlap, and the oldest entry drains first, so a younger entry of another set cannot use the free cycle. A stream of stores into one bank that takes the ways of a set in turn therefore runs slower, again paced by ``lsu_st_ready`` with no store lost. Over (s, w0), (s, w1), (s+1, w0), (s+1, w1) and so on it runs at 0.334 a cycle, and over the four ways of each set in turn at 0.286 (rates-1, *Throughput at the bank limit*, ``runs/store_rates.rst``).

Random traffic needs a margin under one a cycle, because random arrivals at exactly that average build a backlog that no finite merge buffer absorbs. Two loads and one store a cycle spread at random over five banks, where loads plus twice the stores come to 0.8 a cycle in each, run at 2.0 loads and 1.0 store a cycle. Spread over four banks (1.0 a cycle in each) they run at 1.96 and 0.97 (rates-1).
