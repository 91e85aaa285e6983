Careen-L1D specification
========================

Careen-L1D is the 64 KB, four-way, sum-addressed L1 data cache of one server core, built in ASAP7 for 800 MHz at the slow corner. It is eight identical hardened bank partitions (``l1d_bank``, instances ``u_bank0`` to ``u_bank7``) under the top level ``careen_l1d``, with 48 SRAM macros in all. The ports, registers and ordering rules seen from outside are in the interface note (Careen-L1D interface). This note gives the units, the pipeline, the partition ports and the rules inside the banks, and the floorplan note (Careen-L1D floorplan) gives sizes, pin sides, the power grid and the clock tree.

Memories
--------

Bank b holds doubleword b of every 64-byte line. It has six single-port macros with no write mask, 256 words deep, one word a set:

============== ===================== ===============================================
Instance       Macro                 Contents
============== ===================== ===============================================
u_way0..3      fakeram_256x64        data of way 0 to 3
u_check        fakeram7_256x32       check byte of way w in bits 8w+7:8w
u_utag         fakeram7_256x32       micro-tag of way w in bits 8w+7:8w
============== ===================== ===============================================

Each macro sits behind a wrapper (``l1d_sram_256x64``, ``l1d_sram_256x32``). The macros have a typical Liberty view only, so their timing at SS and FF is an estimate with a 10% derate. A bank does one array operation a cycle, at one set: a read (a load reads all six macros, a drain or eviction read its way and the check word, a fill read the check and micro-tag words), or a write (drain write: one way and the check word; fill write: one way, the check word and the micro-tag word).

Check code
~~~~~~~~~~

The code is a Hsiao (72,64) SEC-DED code. Data bit i (0 to 63) has an 8-bit column: the 56 columns of weight 3 in increasing numeric order for bits 0 to 55, then the first 8 columns of weight 5 in increasing order for bits 56 to 63. Check bit j has column ``1 << j``. Check bit j is the XOR of the data bits whose column has bit j set. The syndrome is the stored check byte XOR the check byte of the read data. A zero syndrome is clean. A syndrome equal to one column is a single-bit error in that bit, which correction inverts. Any other syndrome is uncorrectable. The poison pattern is 0x03, which has even weight and so always reads as uncorrectable.

Pipeline
--------

Cycle t is the cycle in which a load is accepted at the pins.

===== ========= =====================================================================================
Cycle Where     Load
===== ========= =====================================================================================
t     pins      base and offset arrive 560 ps after the edge, the top's port registers capture
t+1   top       sums, carry-free bank decode, port 0/1 arbitration, row-length fan-out, bank request register captures
t+2   bank      bank arbiter, merge-buffer lookup by set, macro address and enable, macros capture. Top reads the valid bits
t+3   bank      macro access, then per-way forwarding merge, alignment and syndrome beside the micro-tag compare (masked by the valid bits and way disable). Read registers capture each way's aligned data, hit and flags
t+4   bank, top four-way select, return AND-OR, top load register captures
t+5   pins      data, way, hit and conflict out. Bank registers the hit way's ECC flags
t+6   pins      ECC flags out
===== ========= =====================================================================================

Stages t+1 and t+4 carry the row-length wires and are the critical ones. Forwarding, alignment and the compare all run on each way in parallel in t+3, after the macro access, so stage t+4 in the bank is the four-way select alone and leaves the cycle to the return wires. A store takes the same stages t to t+1 and enters its bank's merge buffer at the end of t+2.

Top level
---------

Port registers
  Both load ports, the store port, the fill and the eviction are registered at the pins. The fill data and eviction data registers lie in the south strip under their banks.

Address sums and bank decode
  Set and micro-tag are bits 21:6 of the full sum of base and offset. The bank select is decoded without carry propagation: for each bank K and carry-in c, the test A + B + c = K on bits 5:3 holds when, at every bit i, A_i XOR B_i XOR K_i equals the carry required into bit i, which is c at bit 3 and (A_{i-1} AND B_{i-1}) OR ((A_{i-1} OR B_{i-1}) AND NOT K_{i-1}) above it. The carry out of bits 2:0 then picks between the two precomputed one-hot answers (Heald et al., 64kB Sum-Addressed-Memory Cache with 1.6ns Cycle and 2.6ns Latency, Figures 1 to 4).

Port arbitration
  Port 0 wins a bank that both loads select, and port 1 then returns conflict from the top. The store goes to its bank in the same cycle and never conflicts with loads at the top.

Valid bits
  One bit for each set and way, 1,024 registers, cleared by ``rst_n``. A fill sets its bit at the end of the cycle of its array write, and an eviction clears its bit at the end of the cycle of its array read. In cycle t+2 the top reads the four bits of each load's set, and registers them. In t+3 both ports' bits go to every bank (``ld0_way_valid``, ``ld1_way_valid``) and the bank serving a load takes its port's bits.

Return path
  In t+4 each bank drives its response. Above each bank the top gates the response with its own registered bank selects of each port, and ORs the gated responses in pairs towards the centre, so that every cut of the north strip carries two ports' worth of return wires. The top load registers capture at the end of t+4 and drive the pins in t+5. The ECC flags take the same path one cycle later.

Flow control
  ``lsu_st_ready`` is registered and is low when any bank's ``mb_high`` is set, while an eviction waits or a fill is held, and during ``rst_n``. The high-water mark leaves room for the three stores that can be in flight behind a registered ``mb_high`` and a registered ``lsu_st_ready``. ``fill_ready`` is registered and is low in the cycle after a fill is accepted, while an eviction waits, while a fill is held, and during ``rst_n``. ``evict_ready`` is low while an eviction waits and during ``rst_n``.

Fill sequencing
  A fill leaves the port registers for the banks (``fill_valid`` to every bank) in the cycle after it is accepted, unless an eviction waits, in which case it is held there until the eviction's ``evict_go`` has been sent. Every bank sees each fill in the same cycle.

Eviction sequencing
  An accepted eviction raises ``evict_req`` with its set and way to every bank from the next cycle on. When every bank's ``evict_clear`` is high and no fill is within the five bank cycles of its sequence, the top sends ``evict_go`` for one cycle, with ``evict_req`` low from that cycle on, and clears the valid bit at the end of the cycle in which the banks read. Each bank returns its corrected doubleword in the fourth cycle after ``evict_go`` (the third after its read), the top registers all eight in the south strip, and drives ``evict_data_valid`` in the next cycle. The top trusts ``evict_clear`` from the third cycle of ``evict_req`` on, when it covers every store accepted before or with the eviction.

Error log
  Each bank reports error events on ``err_*``. The top merges them along the north strip towards the west end through one register stage above each bank, carrying one captured event, the overflow flag and the counts to add. The log registers at the west end hold ERR_INFO and ERR_COUNT on ``clk``. An event from bank 7 reaches the counts 9 cycles after the bank reports it. ``overflow`` is also set when one merged packet carries more events than the one it captures.

AXI4-Lite register file
  The register file runs on ``axi_clk``. Paths between the two clocks are timed, because the clocks are synchronous. ``WAY_DISABLE`` is copied to a ``clk`` register at the top, then to a register in each bank, so stage t+4 starts from a local flop. ERR_CLEAR and INJECT are passed to ``clk`` as levels held until the ``clk`` side acknowledges them, because a one-cycle ``clk`` event falls between two ``axi_clk`` edges half of the time, and a one-cycle ``axi_clk`` pulse is seen by two ``clk`` edges. The INJECT acknowledge of a command that ``axi_rst_n`` dropped can still rise in the first two ``axi_clk`` cycles after the reset, so the register file does not read it as ``arm`` then, and holds a command written in those cycles until the end of the third.

Bank partition
--------------

Ports
~~~~~

Inputs sampled "end t+1" are captured by the bank's request register at the end of the cycle in which the top drives them.

================= ===== ====== ========= ===============================================================
Port              Dir   Width  Edge      Meaning
================= ===== ====== ========= ===============================================================
clk               in    1      centre    clock
rst_n             in    1      north     synchronous reset, active low
ld0_sel           in    1      north     this bank serves load port 0 (end t+1)
ld0_set           in    8      north     set of port 0 (broadcast to every bank)
ld0_utag          in    8      north     micro-tag of port 0
ld0_byte          in    3      north     byte address within the doubleword
ld0_size          in    2      north     log2 of the size
ld0_signed        in    1      north     sign-extend
ld1_*             in           north     the same for port 1
ld0_way_valid     in    4      north     valid bits of port 0's set (end t+3)
ld1_way_valid     in    4      north     valid bits of port 1's set (end t+3)
st_sel            in    1      north     a store for this bank (end t+1)
st_set            in    8      north     set
st_way            in    2      north     way
st_byte           in    3      north     byte address
st_size           in    2      north     log2 of the size
st_data           in    64     north     store data, right-aligned
way_disable       in    4      north     clk copy of the way-disable mask
inject_req        in    1      north     injection command for this bank, a held level
inject_bit_a      in    7      north     first codeword bit to invert
inject_bit_b      in    7      north     second codeword bit
inject_double     in    1      north     invert the second bit too
inject_ack        out   1      north     the injected write is done, held while ``inject_req`` is high
rsp_conflict      out   1      north     the load in t+2 did not get the array (t+4)
rsp_hit           out   1      north     hit (t+4)
rsp_way           out   2      north     way that hit (t+4)
rsp_data          out   64     north     aligned and extended data (t+4)
rsp_ecc_error     out   1      north     ECC error on the hit word (t+5)
rsp_ecc_fatal     out   1      north     uncorrectable (t+5)
mb_high           out   1      north     merge buffer at or above its high-water mark, registered
err_valid         out   1      north     an error event, registered, one cycle
err_fatal         out   1      north     the event is uncorrectable
err_source        out   2      north     0 load, 1 drain or scrub, 2 eviction
err_set           out   8      north     set of the event
err_way           out   2      north     way of the event
err_extra         out   1      north     a second event in the same cycle, counted only
err_extra_fatal   out   1      north     the second event is uncorrectable
scan_en           in    1      north     shift mode
scan_in           in    1      north     chain input
scan_out          out   1      north     chain output (tied low in the RTL)
fill_valid        in    1      south     fill sequence starts (end of the cycle driven)
fill_set          in    8      south     set
fill_way          in    2      south     way
fill_utag         in    8      south     micro-tag
fill_data         in    64     south     this bank's doubleword of the line
evict_req         in    1      south     an eviction waits, a held level
evict_set         in    8      south     set
evict_way         in    2      south     way
evict_clear       out   1      south     no entry of (evict_set, evict_way) is pending, registered
evict_go          in    1      south     read the line now (end of the cycle driven)
evict_data        out   64     south     corrected doubleword, registered, valid in the fourth cycle after ``evict_go``
evict_error       out   1      south     that doubleword was uncorrectable
================= ===== ====== ========= ===============================================================

Every ``rsp_*`` output is low in a cycle with no load in stage t+4 (or t+5 for the flags). The parameter ``STORE_MERGE_ENTRIES`` sets the merge-buffer size, planned 16 and accepted 8 to 24. It is 22, the size whose first synthesis came nearest the bank's estimate of 20,000 cells, and the top instantiates the bank with no override.

Bank cycle numbering
~~~~~~~~~~~~~~~~~~~~

In what follows, cycle A is the first cycle in which a request sits in the bank's request register, which is t+2 for a load or store accepted at the pins in cycle t.

Array arbitration
~~~~~~~~~~~~~~~~~

Each cycle the bank gives the array to one operation, in this order:

1. the fill sequence's read (A+3) or write (A+4), or an eviction read (the cycle after ``evict_go``)
2. a drain write that must finish before a fill's read, in A+1 or A+2 of a fill
3. a drain that is due: the merge buffer holds at least its high-water mark (``STORE_MERGE_ENTRIES`` - 3) entries, an eviction waits on the entry, or an entry whose age has reached 64
4. the load, if any
5. a drain that is not due, the write of one in flight before the read of a new one

A load that loses the array returns conflict. Fills and eviction reads are sequenced by the top so they never meet in a bank.

Read-merge-write interlock
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every write of a shared word (the check word, and the micro-tag word for fills) is the second half of a read-merge-write, and only one is in flight for a set at a time. While a drain has read a set and not yet written it, no other drain reads that set, and a fill's read waits for every drain in flight to write. Two drains of different sets may be in flight, so a single bank retires a store every two cycles although a drain's write comes three cycles after its read at the earliest. A fill seen in cycle A lets no drain read in A, A+1 and A+2, and the drains that read before A write in A+1 and A+2 at the latest (corrected data is ready two cycles after the read). The fill reads the check and micro-tag words in A+3 and writes the way, the merged check word and the merged micro-tag word in A+4, merging straight from the macro outputs. Fills a second cycle apart therefore overlap without meeting. Loads may read in any cycle between the two halves of a read-merge-write, because they only read and they forward the pending entry.

Merge buffer
~~~~~~~~~~~~

An entry holds a set, a way, a doubleword of data, a byte mask and an age. Entries are kept oldest first by an age order.

- Store. A store in cycle A merges its bytes into the valid entry of its (set, way), if there is one and that entry is not being written in cycle A, else it takes a free entry. A store never finds the buffer full, because ``lsu_st_ready`` leaves room for the stores in flight. When a fill of the same (set, way) is seen in the same cycle, the store is dropped, because it was accepted with or before the fill.
- Drain. The oldest entry drains first, except that the entry of a waiting eviction drains ahead of all others. The candidate and whether it is due are registered, so the choice is made a cycle ahead. A drain reads its way and the check word (cycle D), copies its way's word and the check word to a hold register in D+2 while it corrects the word, and writes in D+3 or later: the entry's bytes over the corrected word, a new check byte for that way, and the other three check bytes as read. The entry stays valid, and loads forward it, until the end of the cycle of its write. A word found uncorrectable is written with its check byte XOR 0x03, unless the entry's mask is full.
- Scrub. A load whose hit word has a correctable error adds an entry with an empty mask for that (set, way) in t+5, unless an entry for it exists, the buffer is at its high-water mark, a store takes the buffer's write port in that cycle, or an eviction of that (set, way) waits. A dropped scrub is found again by the replayed load. A scrub drains like a store, so its write can never undo a drained store.
- Fill. A fill seen in cycle A discards the entries of its (set, way) at the end of A, except one being drained, whose write comes before the fill's. That entry is marked superseded: later stores to its (set, way) take a new entry, and loads do not forward it, so a store accepted after the fill can never be written under the fill.
- Forwarding. In cycle A of a load the bank captures, for each way, the data and mask of the entry with the load's set and that way. In t+4 each way's bytes are taken from that entry where its mask is set, and from the array elsewhere.
- Age. An entry's age counts cycles since it was allocated and saturates at 64. ``mb_high`` is the registered comparison of the number of valid entries with the high-water mark.

ECC flags and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~

A load's flags are computed on the hit way's 72-bit word as read. They are suppressed when every byte the load returns comes from the merge buffer, because the array word then does not reach the LSU.

Injection
~~~~~~~~~

While ``inject_req`` is high and ``inject_ack`` is low, the next array write of a way word (drain, scrub or fill) inverts ``inject_bit_a`` of the 72-bit codeword written, and ``inject_bit_b`` as well when ``inject_double`` is set. The bank raises ``inject_ack`` in the next cycle and holds it until ``inject_req`` falls. The bank's request register and ``inject_ack``, and the top's ``clk`` copies of the request and acknowledge, have no reset, so ``rst_n`` neither cancels a command nor lets a done one corrupt a second write. Only the request level on ``axi_clk`` ends a command.

Eviction
~~~~~~~~

While ``evict_req`` is high, ``evict_clear`` is the registered result of: no valid entry of (``evict_set``, ``evict_way``), none being drained, and no store of that (set, way) in the request register or at the bank's inputs. It is therefore never high too early from the first cycle of ``evict_req``. Because the register took its inputs while ``evict_req`` was still low, it is low in that first cycle and rises at the earliest in the second. An eviction read in cycle G reads the evicted way and the check word, corrects in G+2 and drives ``evict_data`` and ``evict_error`` from registers in G+3. ``evict_error`` is low in every other cycle, and ``evict_data`` holds its word until the next eviction. An eviction's errors are logged with source 2.

Error events
~~~~~~~~~~~~

A bank can find at most two errors in one cycle: a load's flags (three cycles after its read) and a drain, scrub or eviction word (two cycles after its read). The drain or eviction event is reported on ``err_valid`` with its set and way, and a load event in the same cycle is counted on ``err_extra``. A load event alone is reported on ``err_valid``.

Clocks, resets and modes
------------------------

================ ========== ============ ===============================================
Clock            Pin        Func period  Shift period
================ ========== ============ ===============================================
clk              north      1.25 ns      10 ns
axi_clk          west       2.5 ns       10 ns
================ ========== ============ ===============================================

The modes are ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en`` at 1, both clocks at 100 MHz). Every register becomes an SDFH scan flop after the floorplan, chains are stitched by location after a first global placement, and no chain mixes the two clocks. Each bank's chain comes out on its own scan ports, and the top links it to ``scan_in[b]`` and ``scan_out[b]``. Both resets are synchronous, so no register has an asynchronous reset.

Clock gating
------------

Every clock gate is an instance of ``l1d_clock_gate``, which synthesis builds as one integrated clock gate cell (ICGx2_ASAP7_75t_R) and simulation runs as that cell's latch and AND: the enable is taken while the clock is low and opens the next rising edge alone. Its test enable is ``scan_en``, so shift mode clocks every flop and the scan chains are those of release 1.0. The enable of a gate is a register, logic of the cycle's request registers and registered state, or the valid and address of a request at the block's ports, never the decode of a summed index. Enables are kept shallow, because a gate's clock pin is reached earlier than its flops and its clock-gating check has that much less of the cycle. A gate whose flops have a synchronous reset takes that reset into its enable.

Macros
~~~~~~

Each macro has a gate of its own, whose enable is the macro's ``ce_in``, so a macro is clocked only in the cycles in which it is read or written:

================================ ===================================================
Operation                        Macros clocked
================================ ===================================================
load read                        all six
drain or scrub read              the entry's way and ``u_check``
eviction read                    the evicted way and ``u_check``
fill read (A+3)                  ``u_check`` and ``u_utag``
fill write (A+4)                 the fill's way, ``u_check`` and ``u_utag``
drain or scrub write             the entry's way and ``u_check``
================================ ===================================================

A macro that is not clocked keeps its last read data on its outputs. Only the outputs of the macros that an operation clocks are used in the cycle after it.

Registers
~~~~~~~~~

================================= ======= ============================================================
Group                             Level   Enable
================================= ======= ============================================================
merge-buffer entry contents       bank    a store or scrub while the entry is the first free one, or a store of the entry's set and way that is not dropped
merge-buffer entry age            bank    a store or scrub while the entry is the first free one, or the entry is valid and below 64
forwarding capture data, a way    bank    the load gets the array (cycle A)
read data and syndrome, a way     bank    a load, or a drain or eviction of that way, read the array in the cycle before
check word as read                bank    a drain read the array in the cycle before
drain slot (entry, set, way)      bank    a drain reads into the slot, or slot 0 writes and takes slot 1's
drain hold register, a slot       bank    the slot captures its corrected word, or slot 0 writes and takes slot 1's
eviction data register            bank    an eviction's corrected word is ready (G+2)
fill line register, a bank        top     ``fill_valid`` while ``fill_ready`` is high
eviction data register, a bank    top     the banks' eviction data is valid this cycle and ``rst_n`` is high
WAY_DISABLE                       top     a write to WAY_DISABLE, or ``axi_rst_n`` low
INJECT bank, bits and double      top     a write to INJECT that is taken, or ``axi_rst_n`` low
AXI4-Lite read data               top     a read is accepted, or ``axi_rst_n`` low
================================= ======= ============================================================

An entry's contents are its set, way, data and mask, under one gate, and its age has a gate of its own. The free entry is loaded for every store or scrub, since only its valid bit waits for the late decision, and a store also merges into an entry that a drain writes in the same cycle, which the write frees. Nothing reads an entry that is not valid, so neither shows. No gated register of the bank has a reset, so no bank gate takes ``rst_n``. A bank has 64 gates: six on the macros and 58 on 2,856 of its 3,799 flops. The top has 19 gates on 1,078 of its 2,955 flops: two under each bank and three in the register file.

Hit, way, ECC flags, conflict, error events and every stage-valid bit are captured in every cycle and cleared in idle cycles, so no response or error event repeats from a held register. ``evict_error`` is among them at both levels. The AXI4-Lite handshake bits, the clear command and the INJECT arm level stay ungated as well, because each of them also falls on a ready or an acknowledge. The top's valid-bit array stays ungated, because gating groups of sets would gather its flops away from the north tap columns that they hang from.

Resets with gated state
~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_n`` alone clears the valid and stage bits, which are ungated. The gated data registers of both levels keep their contents, which nothing reads until a new request loads them, because the valid bits that qualify them are clear. Two groups of output registers differ: the top's load data register of each port, which is ungated, is cleared with ``rvalid``, and the top's eviction data registers do not load at a reset edge, so ``evict_data`` keeps the last line returned while ``evict_data_valid`` is low.
- ``axi_rst_n`` alone clears the AXI4-Lite register file. Its gates open while ``axi_rst_n`` is low, so the clear is captured in mid-traffic, and the ``clk`` side then takes the cleared way-disable mask as usual.
- In the first cycle after either reset ends, every gate takes its enable from the new request as in any other cycle.

Partition budgets
------------------

The bank's ports are timed against the bank clock pin's mean arrival, from the stage budgets of the two critical stages:

- Stage t+1 (top to bank request register): the top's port register, the sums and decode take about 500 ps, and the row-length fan-out up to about 250 ps, so the bank's request inputs get 850 ps of input delay and the bank registers them at once.
- Stage t+4 (read registers to top load register): the bank's compare, merge, alignment and way select must be out at 600 ps before the edge's end, leaving 600 ps of output delay for the return AND-OR along half the row and the top register's setup.
- Registered bank outputs (``mb_high``, ``err_*``, ``evict_clear``, ``evict_data``, ``evict_error``, ``inject_ack``, ``rsp_ecc_*``) get 700 ps of output delay, and inputs that come from top registers (``ldN_way_valid``, ``way_disable``, ``inject_*``, ``evict_req``, ``evict_go``, ``fill_*``) get 600 ps of input delay.

Throughput
----------

In one bank, a load takes one array cycle and a drain two. Two loads to different banks and one store in every cycle need, in every bank, loads plus twice the drains at most one a cycle, before coalescing, and a bank's successive drains in different sets. With uniformly random banks this comes to 0.25 + 2 x 0.125 = 0.5 a cycle in each bank. The condition is not sufficient: a drain that has not had its two array cycles by the time its entry's age reaches 64 is due (Array arbitration) and takes those it still needs from loads, which return conflict. A store stream that stays in one bank, with no coalescing, runs at 0.5 a cycle, paced by ``lsu_st_ready``, when its successive drains fall in different sets. Drains of one set cannot overlap (Read-merge-write interlock), and the oldest entry drains first, so a younger entry of another set cannot use the free cycle, and a stream that takes the ways of one set in turn runs slower. The interface note (Careen-L1D interface, section Throughput) gives the bound within which the testbench's workload draws its addresses, and the rates of such streams and of random traffic. The workload measures ``load_rate`` (loads returned without conflict, per cycle) and ``store_rate`` (stores accepted, per cycle) over a window of random addresses drawn within that bound, with no fills.
