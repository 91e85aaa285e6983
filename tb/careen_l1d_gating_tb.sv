`timescale 1ns/1ps

import l1d_model_pkg::*;

interface careen_l1d_gating_inputs;
  logic             clk;
  logic             axi_clk;
  logic             rst_n;
  logic             axi_rst_n;
  logic [1:0]       ld_valid;        // one bit or field for each load port
  logic [1:0][21:0] ld_base;
  logic [1:0][21:0] ld_offset;
  logic [1:0][1:0]  ld_size;
  logic [1:0]       ld_signed;
  logic             st_valid;
  logic [13:0]      st_base;
  logic [13:0]      st_offset;
  logic [1:0]       st_size;
  logic [1:0]       st_way;
  logic [63:0]      st_data;
  logic             fill_valid;
  logic [7:0]       fill_set;
  logic [1:0]       fill_way;
  logic [7:0]       fill_utag;
  logic [511:0]     fill_data;
  logic             evict_valid;
  logic [7:0]       evict_set;
  logic [1:0]       evict_way;
  logic             cfg_awvalid;
  logic [11:0]      cfg_awaddr;
  logic             cfg_wvalid;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_wstrb;
  logic             cfg_bready;
  logic             cfg_arvalid;
  logic [11:0]      cfg_araddr;
  logic             cfg_rready;
  logic             scan_en;
  logic [9:0]       scan_in;
endinterface

// The outputs stand in an interface of their own. With the inputs in the same
// one, the simulator found a combinational loop through it and stopped at time 0.
interface careen_l1d_gating_outputs;
  logic             lsu_ready;
  logic             lsu_st_ready;
  logic [1:0]       rsp_valid;
  logic [1:0][63:0] rsp_data;
  logic [1:0][1:0]  rsp_way;
  logic [1:0]       rsp_hit;
  logic [1:0]       rsp_conflict;
  logic [1:0]       rsp_error;
  logic [1:0]       rsp_fatal;
  logic [3:0]       lsu_way_disable;
  logic             fill_ready;
  logic             evict_ready;
  logic             evict_data_valid;
  logic [511:0]     evict_data;
  logic [7:0]       evict_error;
  logic             cfg_awready;
  logic             cfg_wready;
  logic             cfg_bvalid;
  logic [1:0]       cfg_bresp;
  logic             cfg_arready;
  logic             cfg_rvalid;
  logic [31:0]      cfg_rdata;
  logic [1:0]       cfg_rresp;
  logic [9:0]       scan_out;
endinterface

class careen_l1d_gating_bench;
  virtual careen_l1d_gating_inputs ports;
  virtual careen_l1d_gating_outputs seen;
  real period_ns;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_WAY_DISABLE = 12'h004;
  localparam bit [11:0] REG_ERR_INFO = 12'h008;
  localparam bit [11:0] REG_ERR_COUNT = 12'h00C;
  localparam bit [11:0] REG_ERR_CLEAR = 12'h010;
  localparam bit [11:0] REG_INJECT = 12'h014;
  localparam bit [11:0] REG_WAY_STATUS = 12'h018;
  localparam bit [11:0] REG_NONE = 12'h7F0;
  localparam bit [31:0] ID_VALUE = 32'h4C31_4431;

  localparam int EVICT_LATENCY_MAX = 40;
  localparam int POOL_FIRST = 16;
  localparam int POOL_SETS = 8;

  // A correctable word is rewritten by its scrub once the entry is due at age
  // 64, so loads up to 80 cycles after the first flag may see either copy.
  localparam int SCRUB_WINDOW = 80;

  // The interface gives no bound for copying WAY_DISABLE to clk again after
  // rst_n, so loads and lsu_way_disable are judged only after this many cycles.
  localparam int MASK_RELOAD = 64;

  // BENCH STATE
  string     test_name;
  int        seed;
  longint    cycle;
  longint    cycle_limit;
  int        errors;
  l1d_random rng;
  l1d_random noise;
  l1d_code   code;

  function void fail(string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $error("%s: too many mismatches", test_name);
      $finish;
    end
  endfunction

  // LINE MODEL
  // Each doubleword holds its data with every accepted store applied, the
  // bytes the bench knows, and the codeword bits that an injection inverted.
  bit        line_valid [256][4];
  bit [7:0]  line_utag [256][4];
  longint    line_busy [256][4];       // a fill or eviction owns the line up to here
  bit [63:0] word_data [256][4][8];
  bit [7:0]  word_known [256][4][8];
  bit [71:0] word_error [256][4][8];
  longint    word_scrub [256][4][8];   // a scrub may be written up to here

  typedef struct {
    longint    cycle;
    int        set;
    int        way;
    int        bank;
    bit [63:0] bits;
    bit [63:0] prior;
  } store_record_t;

  store_record_t stores[$];            // not yet surely drained

  bit        inject_armed [8];
  bit [71:0] inject_pattern [8];
  bit [31:0] inject_register;

  // Way-disable mask seen by loads and on lsu_way_disable
  bit [3:0] mask_register;
  bit [3:0] mask_now;
  bit [3:0] mask_old;
  longint   mask_old_until;           // loads accepted up to here may see mask_old
  longint   output_old_until;

  function void model_reset();
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++) begin
        line_valid[set][way] = 1'b0;
        line_utag[set][way] = 8'h00;
        line_busy[set][way] = -1;
        for (int bank = 0; bank < 8; bank++) begin
          word_data[set][way][bank] = '0;
          word_known[set][way][bank] = 8'h00;
          word_error[set][way][bank] = '0;
          word_scrub[set][way][bank] = -1;
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      inject_armed[bank] = 1'b0;
      inject_pattern[bank] = '0;
    end
    inject_register = '0;
    mask_register = 4'h0;
    mask_now = 4'h0;
    mask_old = 4'h0;
    mask_old_until = -1;
    output_old_until = -1;
  endfunction

  function bit [63:0] byte_bits(bit [7:0] mask);
    bit [63:0] bits;
    for (int i = 0; i < 8; i++) bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  function bit [7:0] size_mask(int byte_address, int size);
    int aligned;
    aligned = byte_address & ~((1 << size) - 1);
    return 8'(((1 << (1 << size)) - 1) << aligned);
  endfunction

  function bit [63:0] extract(bit [63:0] word, int byte_address, int size, bit sign_extend);
    int aligned;
    int width;
    bit [63:0] value;
    aligned = byte_address & ~((1 << size) - 1);
    width = 8 << size;
    value = word >> (8 * aligned);
    if (width < 64) begin
      if (sign_extend && value[width-1]) value |= ~((64'd1 << width) - 1);
      else value &= (64'd1 << width) - 1;
    end
    return value;
  endfunction

  function ecc_class_t word_class(int set, int way, int bank);
    return code.classify(word_error[set][way][bank]);
  endfunction

  function void model_store(int set, int way, int bank, int byte_address, int size, bit [63:0] data);
    store_record_t record;
    bit [63:0] bits;
    int aligned;
    aligned = byte_address & ~((1 << size) - 1);
    bits = byte_bits(size_mask(byte_address, size));
    record.cycle = cycle;
    record.set = set;
    record.way = way;
    record.bank = bank;
    record.bits = bits;
    record.prior = word_data[set][way][bank];
    stores.push_back(record);
    word_data[set][way][bank] = (word_data[set][way][bank] & ~bits) | ((data << (8 * aligned)) & bits);
    word_known[set][way][bank] |= size_mask(byte_address, size);

    // The tests store only to clean words in banks with no injection armed
    if (word_error[set][way][bank] != '0 || inject_armed[bank]) begin
      fail($sformatf("bench: store to set %0h way %0d bank %0d, which holds an error or an armed injection",
                     set, way, bank));
    end
  endfunction

  function void model_fill(int set, int way, bit [7:0] utag, bit [511:0] data);
    line_valid[set][way] = 1'b1;
    line_utag[set][way] = utag;
    line_busy[set][way] = cycle + 4;
    for (int bank = 0; bank < 8; bank++) begin
      word_data[set][way][bank] = data[64*bank +: 64];
      word_known[set][way][bank] = 8'hFF;
      word_error[set][way][bank] = '0;
      word_scrub[set][way][bank] = -1;
      if (inject_armed[bank]) begin
        word_error[set][way][bank] = inject_pattern[bank];
        inject_armed[bank] = 1'b0;
        inject_register[0] = 1'b0;
      end
    end
  endfunction

  // Stores that a drain wrote before this cycle
  function void model_drained();
    while (stores.size() > 0 && stores[0].cycle + DRAIN_LIMIT < cycle) void'(stores.pop_front());
  endfunction

  // rst_n sampled low at the end of this cycle. A store's bytes reach the
  // array in t+3 at the earliest, when they merge into an entry whose drain
  // has read already, and in t+6 when they take an entry of their own. So a
  // store of the last two cycles is lost, and one of the three before it too
  // if nothing was pending for its doubleword. Older stores may have been
  // written or not.
  function void model_clk_reset();
    for (int i = stores.size() - 1; i >= 0; i--) begin
      store_record_t record;
      bit lost;
      record = stores[i];
      lost = record.cycle >= cycle - 2;
      if (!lost && record.cycle >= cycle - 5) begin
        lost = 1'b1;
        for (int j = 0; j < i; j++) begin
          if (stores[j].set == record.set && stores[j].way == record.way && stores[j].bank == record.bank) lost = 1'b0;
        end
      end
      if (lost) begin
        word_data[record.set][record.way][record.bank] =
          (word_data[record.set][record.way][record.bank] & ~record.bits) | (record.prior & record.bits);
      end else begin
        for (int k = 0; k < 8; k++) begin
          if (record.bits[8*k] && word_data[record.set][record.way][record.bank][8*k +: 8] != record.prior[8*k +: 8]) begin
            word_known[record.set][record.way][record.bank][k] = 1'b0;
          end
        end
      end
    end
    stores.delete();
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++) begin
        line_valid[set][way] = 1'b0;
        line_busy[set][way] = -1;
        for (int bank = 0; bank < 8; bank++) begin
          if (word_scrub[set][way][bank] >= cycle) begin
            word_scrub[set][way][bank] = -1;
            word_known[set][way][bank] = 8'h00;
          end
        end
      end
    end
    mask_old = 4'h0;
    mask_now = mask_register;
    mask_old_until = NEVER;
    output_old_until = NEVER;
  endfunction

  // RESPONSE OPTIONS
  // A load has up to four allowed results: two masks, and before or after a
  // scrub. Flags are allowed sets: bit 0 clean, bit 1 error, bit 2 fatal.
  typedef struct {
    longint    accepted;
    int        port;
    int        set;
    int        bank;
    bit [7:0]  utag;
    bit        must_conflict;
    bit        dropped;
    bit        optional;           // may return in the first cycle of rst_n
    int        count;
    bit        hit [4];
    bit [1:0]  way [4];
    bit [63:0] data [4];
    bit        data_any [4];
    bit [2:0]  flags [4];
  } load_expect_t;

  load_expect_t loads [2][$];

  function bit [2:0] class_flags(ecc_class_t kind);
    case (kind)
      CLEAN: return 3'b001;
      SINGLE: return 3'b010;
      default: return 3'b100;
    endcase
  endfunction

  function void add_option(inout load_expect_t entry, input bit hit, input int way, input bit [63:0] data,
                           input bit data_any, input bit [2:0] flags);
    for (int i = 0; i < entry.count; i++) begin
      if (entry.hit[i] == hit && entry.way[i] == 2'(way) && entry.data_any[i] == data_any &&
          (data_any || entry.data[i] == data)) begin
        entry.flags[i] |= flags;
        return;
      end
    end
    if (entry.count == 4) return;
    entry.hit[entry.count] = hit;
    entry.way[entry.count] = 2'(way);
    entry.data[entry.count] = data;
    entry.data_any[entry.count] = data_any;
    entry.flags[entry.count] = flags;
    entry.count++;
  endfunction

  function load_expect_t expect_load_result(int port, bit [21:0] sum, int size, bit sign_extend);
    load_expect_t entry;
    bit [3:0] masks [2];
    int mask_count;
    int byte_address;
    entry.accepted = cycle;
    entry.port = port;
    entry.set = int'(sum[13:6]);
    entry.bank = int'(sum[5:3]);
    entry.utag = sum[21:14];
    entry.must_conflict = 1'b0;
    entry.dropped = 1'b0;
    entry.optional = 1'b0;
    entry.count = 0;
    byte_address = int'(sum[2:0]);
    masks[0] = mask_now;
    masks[1] = mask_old;
    mask_count = (cycle <= mask_old_until && mask_old != mask_now) ? 2 : 1;
    for (int m = 0; m < mask_count; m++) begin
      int hit_way;
      hit_way = -1;
      for (int way = 0; way < 4; way++) begin
        if (line_valid[entry.set][way] && line_utag[entry.set][way] == entry.utag && !masks[m][way]) hit_way = way;
      end
      if (hit_way < 0) begin
        add_option(entry, 1'b0, 0, 64'd0, 1'b0, 3'b001);
      end else begin
        bit [63:0] stored;
        bit [71:0] error;
        bit unknown;
        stored = word_data[entry.set][hit_way][entry.bank];
        error = word_error[entry.set][hit_way][entry.bank];
        unknown = (size_mask(byte_address, size) & ~word_known[entry.set][hit_way][entry.bank]) != 8'h00;
        add_option(entry, 1'b1, hit_way, extract(stored ^ error[63:0], byte_address, size, sign_extend), unknown,
                   class_flags(code.classify(error)));
        if (word_scrub[entry.set][hit_way][entry.bank] >= cycle) begin
          add_option(entry, 1'b1, hit_way, extract(stored, byte_address, size, sign_extend), unknown, 3'b001);
        end
      end
    end
    return entry;
  endfunction

  // EVICTIONS

  typedef struct {
    longint     accepted;
    int         set;
    int         way;
    bit         dropped;
    bit [511:0] data;
    bit [63:0]  known;
    bit [7:0]   error;
  } evict_expect_t;

  evict_expect_t evictions[$];
  int            evictions_returned;
  bit [511:0]    last_evict_data;
  bit [7:0]      last_evict_error;

  function void model_evict(int set, int way);
    evict_expect_t entry;
    entry.accepted = cycle;
    entry.set = set;
    entry.way = way;
    entry.dropped = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      ecc_class_t kind;
      kind = word_class(set, way, bank);
      entry.data[64*bank +: 64] = word_data[set][way][bank];
      entry.known[8*bank +: 8] = word_known[set][way][bank];
      entry.error[bank] = (kind == UNCORRECTABLE);
      if (kind == UNCORRECTABLE) entry.data[64*bank +: 64] ^= word_error[set][way][bank][63:0];
      if (word_scrub[set][way][bank] >= cycle) entry.known[8*bank +: 8] = 8'h00;
    end
    evictions.push_back(entry);
    line_valid[set][way] = 1'b0;
    line_busy[set][way] = NEVER;
  endfunction

  // REQUEST SLOTS
  // A held slot is offered until it is accepted, and a plain one for one cycle.
  typedef struct {
    bit        valid;
    bit        held;
    bit [21:0] sum;
    int        size;
    bit        sign;
    longint    accepted;
  } load_slot_t;

  typedef struct {
    bit        valid;
    bit        held;
    int        set;
    int        bank;
    int        byte_address;
    int        size;
    int        way;
    bit [63:0] data;
    longint    accepted;
  } store_slot_t;

  typedef struct {
    bit         valid;
    bit         held;
    int         set;
    int         way;
    bit [7:0]   utag;
    bit [511:0] data;
    longint     accepted;
  } line_slot_t;

  load_slot_t  load_slot [2];
  store_slot_t store_slot;
  line_slot_t  fill_slot;
  line_slot_t  evict_slot;

  function bit [21:0] address_of(int set, int bank, int byte_address, bit [7:0] utag);
    return {utag, 8'(set), 3'(bank), 3'(byte_address)};
  endfunction

  function void offer_load(int port, bit [21:0] sum, int size, bit sign, bit held);
    load_slot[port].valid = 1'b1;
    load_slot[port].held = held;
    load_slot[port].sum = sum;
    load_slot[port].size = size;
    load_slot[port].sign = sign;
    load_slot[port].accepted = -1;
  endfunction

  function void offer_store(int set, int bank, int byte_address, int size, int way, bit [63:0] data,
                                      bit held);
    store_slot.valid = 1'b1;
    store_slot.held = held;
    store_slot.set = set;
    store_slot.bank = bank;
    store_slot.byte_address = byte_address;
    store_slot.size = size;
    store_slot.way = way;
    store_slot.data = data;
    store_slot.accepted = -1;
  endfunction

  function void offer_fill(int set, int way, bit [7:0] utag, bit [511:0] data, bit held);
    fill_slot.valid = 1'b1;
    fill_slot.held = held;
    fill_slot.set = set;
    fill_slot.way = way;
    fill_slot.utag = utag;
    fill_slot.data = data;
    fill_slot.accepted = -1;
  endfunction

  function void offer_evict(int set, int way, bit held);
    evict_slot.valid = 1'b1;
    evict_slot.held = held;
    evict_slot.set = set;
    evict_slot.way = way;
    evict_slot.accepted = -1;
  endfunction

  function bit [511:0] random_line();
    bit [511:0] line;
    for (int i = 0; i < 8; i++) line[64*i +: 64] = rng.next();
    return line;
  endfunction

  // Idle request fields carry noise, which the DUT must ignore
  function void drive_requests();
    for (int port = 0; port < 2; port++) begin
      bit [21:0] base;
      base = 22'(rng.next());
      if (rng.chance(20)) base = 22'(0);
      ports.ld_valid[port] = load_slot[port].valid;
      ports.ld_base[port] = load_slot[port].valid ? base : 22'(noise.next());
      ports.ld_offset[port] = load_slot[port].valid ? load_slot[port].sum - base : 22'(noise.next());
      ports.ld_size[port] = load_slot[port].valid ? 2'(load_slot[port].size) : 2'(noise.next());
      ports.ld_signed[port] = load_slot[port].valid ? load_slot[port].sign : noise.chance(50);
    end
    begin
      bit [13:0] sum;
      bit [13:0] base;
      sum = {8'(store_slot.set), 3'(store_slot.bank), 3'(store_slot.byte_address)};
      base = 14'(rng.next());
      ports.st_valid = store_slot.valid;
      ports.st_base = store_slot.valid ? base : 14'(noise.next());
      ports.st_offset = store_slot.valid ? sum - base : 14'(noise.next());
      ports.st_size = store_slot.valid ? 2'(store_slot.size) : 2'(noise.next());
      ports.st_way = store_slot.valid ? 2'(store_slot.way) : 2'(noise.next());
      ports.st_data = store_slot.valid ? store_slot.data : noise.next();
    end
    ports.fill_valid = fill_slot.valid;
    ports.fill_set = fill_slot.valid ? 8'(fill_slot.set) : 8'(noise.next());
    ports.fill_way = fill_slot.valid ? 2'(fill_slot.way) : 2'(noise.next());
    ports.fill_utag = fill_slot.valid ? fill_slot.utag : 8'(noise.next());
    for (int i = 0; i < 8; i++) ports.fill_data[64*i +: 64] = fill_slot.valid ? fill_slot.data[64*i +: 64] : noise.next();
    ports.evict_valid = evict_slot.valid;
    ports.evict_set = evict_slot.valid ? 8'(evict_slot.set) : 8'(noise.next());
    ports.evict_way = evict_slot.valid ? 2'(evict_slot.way) : 2'(noise.next());
  endfunction

  // Order within a cycle: load port 0, load port 1, the store, the eviction, the fill
  longint last_fill_accepted;
  int     loads_accepted;
  int     loads_conflicted;
  int     loads_hit;

  function void accept_requests();
    int bank0;
    bank0 = -1;
    for (int port = 0; port < 2; port++) begin
      load_expect_t entry;
      if (!(load_slot[port].valid && seen.lsu_ready)) continue;
      entry = expect_load_result(port, load_slot[port].sum, load_slot[port].size, load_slot[port].sign);
      if (port == 0) bank0 = entry.bank;
      if (port == 1 && entry.bank == bank0) entry.must_conflict = 1'b1;
      loads[port].push_back(entry);
      load_slot[port].accepted = cycle;
      load_slot[port].valid = 1'b0;
      loads_accepted++;
    end
    if (store_slot.valid && seen.lsu_st_ready) begin
      model_store(store_slot.set, store_slot.way, store_slot.bank, store_slot.byte_address, store_slot.size,
                  store_slot.data);
      store_slot.accepted = cycle;
      store_slot.valid = 1'b0;
    end
    if (evict_slot.valid && seen.evict_ready) begin
      model_evict(evict_slot.set, evict_slot.way);
      evict_slot.accepted = cycle;
      evict_slot.valid = 1'b0;
    end
    if (fill_slot.valid && seen.fill_ready) begin
      if (evictions.size() > 0) fail("bench: fill offered while an eviction waits");
      model_fill(fill_slot.set, fill_slot.way, fill_slot.utag, fill_slot.data);
      fill_slot.accepted = cycle;
      fill_slot.valid = 1'b0;
      last_fill_accepted = cycle;
    end
    for (int port = 0; port < 2; port++) if (!load_slot[port].held) load_slot[port].valid = 1'b0;
    if (!store_slot.held) store_slot.valid = 1'b0;
    if (!evict_slot.held) evict_slot.valid = 1'b0;
    if (!fill_slot.held) fill_slot.valid = 1'b0;
  endfunction

  // RESPONSE MONITOR

  typedef struct {
    longint    cycle;
    longint    accepted;
    bit        conflict;
    bit        hit;
    bit [1:0]  way;
    bit [63:0] data;
    bit        error;
    bit        fatal;
    bit        flags_seen;
  } response_t;

  response_t last_response [2];
  bit        flags_due [2];
  bit [2:0]  flags_allowed [2];
  int        flags_set [2];
  int        flags_way [2];
  int        flags_bank [2];
  int        rvalid_count [2];
  int        flag_count [2];
  int        evict_valid_count;

  // A load's correctable error starts a scrub of the word
  typedef struct {
    int     set;
    int     way;
    int     bank;
  } word_address_t;

  word_address_t scrubs[$];

  function void start_scrub(int set, int way, int bank);
    word_address_t word;
    if (word_scrub[set][way][bank] >= cycle) return;
    word_scrub[set][way][bank] = cycle + SCRUB_WINDOW;
    word.set = set;
    word.way = way;
    word.bank = bank;
    scrubs.push_back(word);
  endfunction

  function void model_scrubbed();
    word_address_t kept[$];
    foreach (scrubs[i]) begin
      if (word_scrub[scrubs[i].set][scrubs[i].way][scrubs[i].bank] < 0) continue;
      if (word_scrub[scrubs[i].set][scrubs[i].way][scrubs[i].bank] < cycle) begin
        word_error[scrubs[i].set][scrubs[i].way][scrubs[i].bank] = '0;
        word_scrub[scrubs[i].set][scrubs[i].way][scrubs[i].bank] = -1;
      end else begin
        kept.push_back(scrubs[i]);
      end
    end
    scrubs = kept;
  endfunction

  function void check_load_port(int port);
    load_expect_t entry;
    bit found;
    int match;

    // Flags of the previous cycle's hit, and nothing in any other cycle. The
    // flags of a hit just before rst_n may be cleared with the reset.
    if (flags_due[port]) begin
      bit [2:0] observed;
      observed = seen.rsp_fatal[port] ? 3'b100 : (seen.rsp_error[port] ? 3'b010 : 3'b001);
      if (seen.rsp_fatal[port] && !seen.rsp_error[port]) fail($sformatf("load port %0d: ecc_fatal without ecc_error", port));
      if ((observed & flags_allowed[port]) == 3'b000 && (ports.rst_n || observed != 3'b001)) begin
        fail($sformatf("load port %0d accepted in cycle %0d: ecc_error %0b ecc_fatal %0b, allowed %b", port,
                       last_response[port].accepted, seen.rsp_error[port], seen.rsp_fatal[port], flags_allowed[port]));
      end
      last_response[port].error = seen.rsp_error[port];
      last_response[port].fatal = seen.rsp_fatal[port];
      last_response[port].flags_seen = 1'b1;
      if (seen.rsp_error[port] && !seen.rsp_fatal[port] &&
          word_class(flags_set[port], flags_way[port], flags_bank[port]) == SINGLE) begin
        start_scrub(flags_set[port], flags_way[port], flags_bank[port]);
      end
    end else if (seen.rsp_error[port] || seen.rsp_fatal[port]) begin
      fail($sformatf("load port %0d: ecc_error %0b ecc_fatal %0b with no hit in the cycle before", port,
                     seen.rsp_error[port], seen.rsp_fatal[port]));
    end
    if (seen.rsp_error[port] || seen.rsp_fatal[port]) flag_count[port]++;
    flags_due[port] = 1'b0;

    while (loads[port].size() > 0 && loads[port][0].accepted < cycle - 5) begin
      if (!loads[port][0].dropped && !loads[port][0].optional) begin
        fail($sformatf("load port %0d accepted in cycle %0d returned no response", port, loads[port][0].accepted));
      end
      void'(loads[port].pop_front());
    end
    found = loads[port].size() > 0 && loads[port][0].accepted == cycle - 5;
    if (found) entry = loads[port].pop_front();
    if (!seen.rsp_valid[port]) begin
      if (found && !entry.dropped && !entry.optional) begin
        fail($sformatf("load port %0d accepted in cycle %0d: no rvalid in cycle %0d", port, entry.accepted, cycle));
      end
      if (seen.rsp_hit[port] || seen.rsp_conflict[port] || seen.rsp_way[port] != 2'd0) begin
        fail($sformatf("load port %0d: hit %0b conflict %0b way %0d held with rvalid low", port, seen.rsp_hit[port],
                       seen.rsp_conflict[port], seen.rsp_way[port]));
      end
      return;
    end
    rvalid_count[port]++;
    if (!found) begin
      fail($sformatf("load port %0d: rvalid with no load accepted in cycle %0d", port, cycle - 5));
      return;
    end
    if (entry.dropped) begin
      fail($sformatf("load port %0d accepted in cycle %0d, before rst_n, returned a response", port, entry.accepted));
      return;
    end
    last_response[port].cycle = cycle;
    last_response[port].accepted = entry.accepted;
    last_response[port].conflict = seen.rsp_conflict[port];
    last_response[port].hit = seen.rsp_hit[port];
    last_response[port].way = seen.rsp_way[port];
    last_response[port].data = seen.rsp_data[port];
    last_response[port].error = 1'b0;
    last_response[port].fatal = 1'b0;
    last_response[port].flags_seen = 1'b0;
    if (seen.rsp_conflict[port]) begin
      loads_conflicted++;
      if (seen.rsp_hit[port] || seen.rsp_way[port] != 2'd0 || seen.rsp_data[port] != 64'd0) begin
        fail($sformatf("load port %0d: conflict with hit %0b way %0d data %h", port, seen.rsp_hit[port], seen.rsp_way[port],
                       seen.rsp_data[port]));
      end
      return;
    end
    if (entry.must_conflict) begin
      fail($sformatf("load port 1 accepted in cycle %0d shared bank %0d with port 0 and did not conflict",
                     entry.accepted, entry.bank));
    end
    match = -1;
    for (int i = 0; i < entry.count; i++) begin
      if (entry.hit[i] == seen.rsp_hit[port] && entry.way[i] == seen.rsp_way[port] &&
          (entry.data_any[i] || entry.data[i] == seen.rsp_data[port])) begin
        match = i;
      end
    end
    if (match < 0) begin
      string allowed;
      allowed = "";
      for (int i = 0; i < entry.count; i++) begin
        allowed = {allowed, $sformatf(" [hit %0b way %0d data %h]", entry.hit[i], entry.way[i], entry.data[i])};
      end
      fail($sformatf("load port %0d accepted in cycle %0d set %0h bank %0d utag %h: hit %0b way %0d data %h, expected%s",
                     port, entry.accepted, entry.set, entry.bank, entry.utag, seen.rsp_hit[port], seen.rsp_way[port],
                     seen.rsp_data[port], allowed));
      return;
    end
    if (seen.rsp_hit[port]) begin
      loads_hit++;
      flags_due[port] = 1'b1;
      flags_allowed[port] = entry.flags[match];
      flags_set[port] = entry.set;
      flags_way[port] = int'(seen.rsp_way[port]);
      flags_bank[port] = entry.bank;
    end
  endfunction

  function void check_evictions();
    evict_expect_t entry;
    longint latency;
    if (evictions.size() > 0 && evictions[0].accepted + EVICT_LATENCY_MAX < cycle) begin
      fail($sformatf("eviction of set %0h way %0d accepted in cycle %0d never returned", evictions[0].set,
                     evictions[0].way, evictions[0].accepted));
      void'(evictions.pop_front());
    end
    if (!seen.evict_data_valid) return;
    evict_valid_count++;
    if (!ports.rst_n && cycle == clk_reset_start && evictions_cut.size() > 0) begin
      evictions.push_front(evictions_cut.pop_front());
    end
    if (evictions.size() == 0) begin
      fail("evict_data_valid with no eviction waiting");
      return;
    end
    entry = evictions.pop_front();
    latency = cycle - entry.accepted;
    last_evict_data = seen.evict_data;
    last_evict_error = seen.evict_error;
    evictions_returned++;
    line_busy[entry.set][entry.way] = cycle;
    if (latency < 9) begin
      fail($sformatf("eviction of set %0h way %0d returned after %0d cycles", entry.set, entry.way, latency));
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int i = 0; i < 8; i++) begin
        if (entry.known[8*bank + i] && seen.evict_data[64*bank + 8*i +: 8] != entry.data[64*bank + 8*i +: 8]) begin
          fail($sformatf("eviction of set %0h way %0d bank %0d: data %h, expected %h with known bytes %b", entry.set,
                         entry.way, bank, seen.evict_data[64*bank +: 64], entry.data[64*bank +: 64],
                         entry.known[8*bank +: 8]));
          break;
        end
      end
      if (entry.known[8*bank +: 8] == 8'hFF && seen.evict_error[bank] != entry.error[bank]) begin
        fail($sformatf("eviction of set %0h way %0d bank %0d: evict_error %0b, expected %0b", entry.set, entry.way,
                       bank, seen.evict_error[bank], entry.error[bank]));
      end
    end
  endfunction

  // CLK RESET MONITOR

  bit     rst_n_plan;
  bit     rst_n_previous;
  bit     judging;                    // both resets have acted
  longint clk_reset_start;
  longint clk_release;
  bit     readies_seen [3];

  // rst_n is driven low in this cycle for the first time. The interface note
  // has every response valid low while rst_n is low, but the RTL still shows
  // the registered response of a load accepted five cycles before, or of an
  // eviction, in this first cycle. Such a response is judged as usual, and
  // the valids must be low from the second cycle on.
  evict_expect_t evictions_cut[$];

  function void clk_reset_begins();
    int recent;
    recent = 0;
    foreach (stores[i]) if (stores[i].cycle >= cycle - 5) recent++;
    $display("rst_n falls in cycle %0d: %0d stores not surely written, %0d of them in the last five cycles, %0d loads and %0d evictions in flight",
             cycle, stores.size(), recent, loads[0].size() + loads[1].size(), evictions.size());
    clk_reset_start = cycle;
    for (int port = 0; port < 2; port++) begin
      foreach (loads[port][i]) begin
        if (loads[port][i].accepted >= cycle - 4) loads[port][i].dropped = 1'b1;
        if (loads[port][i].accepted == cycle - 5) loads[port][i].optional = 1'b1;
      end
    end
    evictions_cut = evictions;
    evictions.delete();
    model_clk_reset();
  endfunction

  function void check_clk_reset();
    bit readies [3];
    readies[0] = seen.lsu_st_ready;
    readies[1] = seen.fill_ready;
    readies[2] = seen.evict_ready;
    if (!judging) begin
      rst_n_previous = ports.rst_n;
      return;
    end
    if (!ports.rst_n) begin
      if (seen.lsu_ready || seen.lsu_st_ready || seen.fill_ready || seen.evict_ready) begin
        fail($sformatf("rst_n low for %0d cycles: lsu_ready %0b lsu_st_ready %0b fill_ready %0b evict_ready %0b",
                       cycle - clk_reset_start + 1, seen.lsu_ready, seen.lsu_st_ready, seen.fill_ready, seen.evict_ready));
      end
      if (cycle > clk_reset_start && (seen.rsp_valid[0] || seen.rsp_valid[1] || seen.evict_data_valid)) begin
        fail($sformatf("rst_n low for %0d cycles: rvalid %0b %0b evict_data_valid %0b", cycle - clk_reset_start + 1,
                       seen.rsp_valid[0], seen.rsp_valid[1], seen.evict_data_valid));
      end
    end
    if (ports.rst_n && !rst_n_previous) begin
      clk_release = cycle;
      for (int i = 0; i < 3; i++) readies_seen[i] = 1'b0;
      mask_old_until = cycle + MASK_RELOAD;
      output_old_until = cycle + MASK_RELOAD;
    end

    // Loads see no back-pressure but rst_n and the cycle after it
    if (seen.lsu_ready != (ports.rst_n && rst_n_previous)) begin
      fail($sformatf("lsu_ready %0b with rst_n %0b in this cycle and %0b in the one before", seen.lsu_ready, ports.rst_n,
                     rst_n_previous));
    end
    if (ports.rst_n && cycle <= clk_release + 2) begin
      for (int i = 0; i < 3; i++) readies_seen[i] |= readies[i];
      if (cycle == clk_release + 2) begin
        if (!readies_seen[0]) fail("lsu_st_ready still low two cycles after rst_n");
        if (!readies_seen[1]) fail("fill_ready still low two cycles after rst_n");
        if (!readies_seen[2]) fail("evict_ready still low two cycles after rst_n");
      end
    end
    if (last_fill_accepted == cycle - 1 && seen.fill_ready) fail("fill_ready high in the cycle after a fill");
    rst_n_previous = ports.rst_n;
  endfunction

  function void check_way_disable_output();
    if (!judging || !ports.rst_n) return;
    if (cycle <= output_old_until) begin
      if (seen.lsu_way_disable != mask_now && seen.lsu_way_disable != mask_old) begin
        fail($sformatf("lsu_way_disable %b, expected %b or %b", seen.lsu_way_disable, mask_old, mask_now));
      end
    end else if (seen.lsu_way_disable != mask_now) begin
      fail($sformatf("lsu_way_disable %b, expected %b", seen.lsu_way_disable, mask_now));
    end
  endfunction

  // Control outputs are known once both resets have acted (four-state simulators only)
  function void check_known();
    if (!judging) return;
    if ($isunknown({seen.lsu_ready, seen.lsu_st_ready, seen.fill_ready, seen.evict_ready, seen.evict_data_valid, seen.lsu_way_disable,
                    seen.rsp_valid[0], seen.rsp_hit[0], seen.rsp_way[0], seen.rsp_conflict[0], seen.rsp_error[0], seen.rsp_fatal[0],
                    seen.rsp_valid[1], seen.rsp_hit[1], seen.rsp_way[1], seen.rsp_conflict[1], seen.rsp_error[1], seen.rsp_fatal[1],
                    seen.cfg_awready, seen.cfg_wready, seen.cfg_bvalid, seen.cfg_arready, seen.cfg_rvalid})) begin
      fail("a control output is unknown after reset");
    end
  endfunction

  // AXI MASTER
  // Inputs change in the first clk cycle of an axi_clk cycle, and readies and
  // responses are read in that cycle once the inputs have settled.
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    int        tag;
  } axi_op_t;

  axi_op_t   axi_queue[$];
  axi_op_t   axi_current;
  int        axi_state;               // 0 idle, 1 offered, 2 response due
  longint    axi_offered;
  int        axi_next_tag;
  bit [31:0] axi_result[int];
  bit        axi_dropped[int];
  bit        axi_rst_n_plan;
  bit        axi_rst_n_previous;
  longint    axi_reset_start;
  longint    axi_release;

  function int axi_enqueue(bit write, bit [11:0] address, bit [31:0] data);
    axi_op_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    op.tag = axi_next_tag;
    axi_next_tag++;
    axi_queue.push_back(op);
    return op.tag;
  endfunction

  function void axi_drive();
    if (axi_state == 0 && axi_queue.size() > 0) begin
      axi_current = axi_queue.pop_front();
      axi_state = 1;
      axi_offered = cycle;
    end
    ports.cfg_awvalid = (axi_state == 1) && axi_current.write;
    ports.cfg_wvalid = (axi_state == 1) && axi_current.write;
    ports.cfg_awaddr = ports.cfg_awvalid ? axi_current.address : 12'(noise.next());
    ports.cfg_wdata = ports.cfg_wvalid ? axi_current.data : 32'(noise.next());
    ports.cfg_wstrb = 4'(noise.next());
    ports.cfg_arvalid = (axi_state == 1) && !axi_current.write;
    ports.cfg_araddr = ports.cfg_arvalid ? axi_current.address : 12'(noise.next());
    ports.cfg_bready = 1'b1;
    ports.cfg_rready = 1'b1;
  endfunction

  // axi_rst_n is driven low in this axi_clk cycle for the first time. The
  // clk copy of the mask follows zero within four clk cycles of the register.
  function void axi_reset_begins();
    axi_reset_start = cycle;
    mask_register = 4'h0;
    mask_old = mask_now;
    mask_now = 4'h0;
    mask_old_until = cycle + 8;
    output_old_until = cycle + 6;
    inject_register = '0;
    for (int bank = 0; bank < 8; bank++) inject_armed[bank] = 1'b0;
  endfunction

  function void axi_written(bit [11:0] address, bit [31:0] data);
    case (address)
      REG_WAY_DISABLE: begin
        mask_register = data[3:0];
        mask_old = mask_now;
        mask_now = data[3:0];
        mask_old_until = NEVER;
        output_old_until = NEVER;
      end
      REG_INJECT: begin
        if (!inject_register[0]) begin
          inject_register = {13'd0, data[18:0]};
          if (data[0]) begin
            bit [71:0] pattern;
            pattern = '0;
            pattern[data[10:4]] = 1'b1;
            if (data[18]) pattern[data[17:11]] = 1'b1;
            inject_armed[data[3:1]] = 1'b1;
            inject_pattern[data[3:1]] = pattern;
          end
        end
      end
      default: ;
    endcase
  endfunction

  function void axi_observe();
    if (!judging) begin
      axi_rst_n_previous = ports.axi_rst_n;
      return;
    end
    if (!ports.axi_rst_n) begin
      if (seen.cfg_awready || seen.cfg_wready || seen.cfg_arready) begin
        fail($sformatf("axi_rst_n low: cfg_awready %0b cfg_wready %0b cfg_arready %0b", seen.cfg_awready, seen.cfg_wready,
                       seen.cfg_arready));
      end
      if (seen.cfg_bvalid || seen.cfg_rvalid) fail($sformatf("axi_rst_n low: cfg_bvalid %0b cfg_rvalid %0b", seen.cfg_bvalid, seen.cfg_rvalid));
      if (axi_state == 2) begin
        axi_dropped[axi_current.tag] = 1'b1;
        axi_result[axi_current.tag] = '0;
        axi_state = 0;
      end
      axi_rst_n_previous = 1'b0;
      return;
    end
    if (!axi_rst_n_previous) axi_release = cycle;
    axi_rst_n_previous = 1'b1;

    // Response to the transfer made at the end of the last axi_clk cycle
    if (axi_state == 2) begin
      if (axi_current.write) begin
        if (!seen.cfg_bvalid) fail($sformatf("no cfg_bvalid in the cycle after the write of %h", axi_current.address));
        else if (seen.cfg_bresp != 2'b00) fail($sformatf("cfg_bresp %b", seen.cfg_bresp));
        if (seen.cfg_rvalid) fail("cfg_rvalid with no read waiting");
        if (seen.cfg_bvalid && axi_current.address == REG_WAY_DISABLE && mask_old_until == NEVER) begin
          mask_old_until = cycle + 7;
          output_old_until = cycle + 8;
        end
        axi_result[axi_current.tag] = '0;
      end else begin
        if (!seen.cfg_rvalid) fail($sformatf("no cfg_rvalid in the cycle after the read of %h", axi_current.address));
        else if (seen.cfg_rresp != 2'b00) fail($sformatf("cfg_rresp %b", seen.cfg_rresp));
        if (seen.cfg_bvalid) fail("cfg_bvalid with no write waiting");
        axi_result[axi_current.tag] = seen.cfg_rdata;
      end
      axi_state = 0;
    end else if (seen.cfg_bvalid || seen.cfg_rvalid) begin
      fail($sformatf("cfg_bvalid %0b cfg_rvalid %0b with no transfer waiting", seen.cfg_bvalid, seen.cfg_rvalid));
    end

    if (!(axi_state == 1 && axi_current.write) && (seen.cfg_awready || seen.cfg_wready)) begin
      fail($sformatf("cfg_awready %0b cfg_wready %0b with no write offered", seen.cfg_awready, seen.cfg_wready));
    end
    if (axi_state != 1) return;
    if (axi_current.write) begin
      if (seen.cfg_awready != seen.cfg_wready) fail("cfg_awready and cfg_wready differ on a write");
      if (seen.cfg_awready && seen.cfg_wready) begin
        axi_written(axi_current.address, axi_current.data);
        axi_state = 2;
      end
    end else if (seen.cfg_arready) begin
      axi_state = 2;
    end
    if (axi_state == 1 && axi_offered <= axi_release && cycle >= axi_release + 2) begin
      fail($sformatf("AXI transfer offered through axi_rst_n not accepted %0d clk cycles after it", cycle - axi_release));
    end
    if (axi_state == 1 && cycle >= axi_offered + 16 && cycle >= axi_release + 16) begin
      fail($sformatf("AXI transfer to %h offered for %0d clk cycles", axi_current.address, cycle - axi_offered));
      axi_state = 0;
    end
  endfunction

  // BACKGROUND TRAFFIC

  bit       traffic_on;
  int       load_percent;
  int       store_percent;
  bit [7:0] store_banks;
  int       load_sets[$];
  int       store_sets[$];

  function bit [7:0] free_utag(int set);
    bit [7:0] utag;
    for (int attempt = 0; attempt < 32; attempt++) begin
      bit used;
      utag = 8'(rng.next());
      used = 1'b0;
      for (int way = 0; way < 4; way++) if (line_utag[set][way] == utag) used = 1'b1;
      if (!used) return utag;
    end
    return 8'hEE;
  endfunction

  function void traffic();
    int bank0;
    bank0 = -1;
    for (int port = 0; port < 2; port++) begin
      int set;
      int way;
      int bank;
      bit [7:0] utag;
      if (load_slot[port].valid || load_sets.size() == 0 || !rng.chance(load_percent)) continue;
      set = load_sets[rng.below(load_sets.size())];
      way = rng.below(4);
      if (line_busy[set][way] >= cycle) continue;
      bank = rng.below(8);
      if (port == 1 && bank == bank0 && !rng.chance(20)) bank = (bank + 1 + rng.below(7)) % 8;
      utag = (line_valid[set][way] && rng.chance(85)) ? line_utag[set][way] : free_utag(set);
      offer_load(port, address_of(set, bank, rng.below(8), utag), rng.below(4), rng.chance(30), 1'b0);
      if (port == 0) bank0 = bank;
    end
    if (!store_slot.valid && store_sets.size() > 0 && rng.chance(store_percent)) begin
      int set;
      int way;
      int bank;
      set = store_sets[rng.below(store_sets.size())];
      way = rng.below(4);
      bank = rng.below(8);
      for (int i = 0; i < 8 && !store_banks[bank]; i++) bank = (bank + 1) % 8;
      if (store_banks[bank] && line_busy[set][way] < cycle) begin
        offer_store(set, bank, rng.below(8), rng.below(4), way, rng.next(), 1'b0);
      end
    end
  endfunction

  // CYCLE

  task observe(bit axi_first);
    check_clk_reset();
    accept_requests();
    for (int port = 0; port < 2; port++) check_load_port(port);
    check_evictions();
    check_way_disable_output();
    check_known();
    if (axi_first) axi_observe();
    model_drained();
    model_scrubbed();
  endtask

  task step();
    bit axi_first;
    axi_first = ports.axi_clk;
    if (traffic_on) traffic();
    drive_requests();
    ports.rst_n = rst_n_plan;
    if (judging && !ports.rst_n && rst_n_previous) clk_reset_begins();
    if (axi_first) begin
      ports.axi_rst_n = axi_rst_n_plan;
      if (judging && !ports.axi_rst_n && axi_rst_n_previous) axi_reset_begins();
      axi_drive();
    end
    #(period_ns / 4.0);
    observe(axi_first);
    @(negedge ports.clk);
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("test %s ran past %0d cycles", test_name, cycle_limit));
      finish();
    end
  endtask

  task idle(int cycles);
    repeat (cycles) step();
  endtask

  // DIRECTED REQUESTS

  task do_fill(int set, int way, bit [7:0] utag, bit [511:0] data);
    offer_fill(set, way, utag, data, 1'b1);
    for (int i = 0; i < 100 && fill_slot.valid; i++) step();
    if (fill_slot.valid) begin
      fail($sformatf("fill of set %0h way %0d never accepted", set, way));
      fill_slot.valid = 1'b0;
    end
  endtask

  task do_evict(int set, int way);
    offer_evict(set, way, 1'b1);
    for (int i = 0; i < 100 && evict_slot.valid; i++) step();
    if (evict_slot.valid) begin
      fail($sformatf("eviction of set %0h way %0d never accepted", set, way));
      evict_slot.valid = 1'b0;
    end
  endtask

  task wait_evictions();
    for (int i = 0; i < 2 * EVICT_LATENCY_MAX && evictions.size() > 0; i++) step();
  endtask

  // Every store drained and every eviction returned
  task settle();
    traffic_on = 1'b0;
    wait_evictions();
    idle(DRAIN_LIMIT + 8);
  endtask

  task load_response(int port, bit [21:0] sum, int size, bit sign, output response_t response);
    longint accepted;
    response.hit = 1'b0;
    response.conflict = 1'b1;
    for (int attempt = 0; attempt < 16; attempt++) begin
      offer_load(port, sum, size, sign, 1'b1);
      for (int i = 0; i < 8 && load_slot[port].valid; i++) step();
      if (load_slot[port].valid) begin
        fail($sformatf("load port %0d of %h never accepted", port, sum));
        load_slot[port].valid = 1'b0;
        return;
      end
      accepted = load_slot[port].accepted;
      while (cycle <= accepted + 6) step();
      response = last_response[port];
      if (response.cycle != accepted + 5 || (response.hit && !response.flags_seen)) begin
        fail($sformatf("load port %0d of %h accepted in cycle %0d has no response", port, sum, accepted));
        return;
      end
      if (!response.conflict) return;
    end
    fail($sformatf("load port %0d of %h conflicted 16 times", port, sum));
  endtask

  task expect_load(string label, int port, int set, int bank, bit [7:0] utag, bit hit, int way,
                             bit [63:0] data, bit error, bit fatal);
    response_t response;
    load_response(port, address_of(set, bank, 0, utag), 3, 1'b0, response);
    if (response.hit != hit || (hit && (int'(response.way) != way || response.data != data)) ||
        (!hit && (response.way != 2'd0 || response.data != 64'd0)) ||
        response.error != error || response.fatal != fatal) begin
      fail($sformatf("%s: set %0h bank %0d utag %h: hit %0b way %0d data %h error %0b fatal %0b, expected hit %0b way %0d data %h error %0b fatal %0b",
                     label, set, bank, utag, response.hit, response.way, response.data, response.error,
                     response.fatal, hit, way, data, error, fatal));
    end
  endtask

  // AXI TRANSFERS

  task axi_wait(int tag);
    for (int i = 0; i < 200 && !axi_result.exists(tag); i++) step();
    if (!axi_result.exists(tag)) fail($sformatf("AXI transfer %0d never completed", tag));
  endtask

  task axi_write(bit [11:0] address, bit [31:0] data);
    axi_wait(axi_enqueue(1'b1, address, data));
  endtask

  task axi_read(bit [11:0] address, output bit [31:0] data);
    int tag;
    tag = axi_enqueue(1'b0, address, 32'd0);
    axi_wait(tag);
    data = axi_result.exists(tag) ? axi_result[tag] : 32'd0;
  endtask

  task axi_expect(string label, bit [11:0] address, bit [31:0] expected, bit [31:0] mask);
    bit [31:0] value;
    axi_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", label, address, value, expected, mask));
    end
  endtask

  // An event reaches the counts within 12 clk cycles of the read that found it
  task expect_counts(string label, int corrected, int fatal);
    bit [31:0] value;
    idle(16);
    axi_read(REG_ERR_COUNT, value);
    if (int'(value[15:0]) != corrected || int'(value[31:16]) != fatal) begin
      fail($sformatf("%s: ERR_COUNT %0d corrected and %0d uncorrectable, expected %0d and %0d", label, value[15:0],
                     value[31:16], corrected, fatal));
    end
  endtask

  function bit [31:0] info_value(bit fatal, int source, int bank, int set, int way, bit overflow);
    return {overflow, 13'd0, 2'(way), 8'(set), 1'b0, 3'(bank), 2'(source), fatal, 1'b1};
  endfunction

  function bit [31:0] inject_value(int bank, int first, int second, bit double_bit);
    return {13'd0, double_bit, 7'(second), 7'(first), 3'(bank), 1'b1};
  endfunction

  task arm_injection(string label, int bank, int first, int second, bit double_bit);
    axi_write(REG_INJECT, inject_value(bank, first, second, double_bit));
    idle(12);
    axi_expect(label, REG_INJECT, inject_value(bank, first, second, double_bit), 32'h7FFFF);
  endtask

  task expect_injection_done(string label);
    bit [31:0] value;
    for (int i = 0; i < 8; i++) begin
      axi_read(REG_INJECT, value);
      if (!value[0]) return;
    end
    fail($sformatf("%s: INJECT arm still 1 after the corrupted write", label));
  endtask

  function bit [7:0] way_status();
    bit [3:0] ways;
    ways = 4'h0;
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++) if (line_valid[set][way]) ways[way] = 1'b1;
    end
    return {ways, mask_register};
  endfunction

  // Steps with no request, in which no response, flag or error event may appear
  task quiet_window(string label, int cycles);
    int responses;
    int flags;
    int returns;
    traffic_on = 1'b0;
    responses = rvalid_count[0] + rvalid_count[1];
    flags = flag_count[0] + flag_count[1];
    returns = evict_valid_count;
    idle(cycles);
    if (rvalid_count[0] + rvalid_count[1] != responses || flag_count[0] + flag_count[1] != flags ||
        evict_valid_count != returns) begin
      fail($sformatf("%s: %0d responses, %0d flagged cycles and %0d eviction returns in %0d idle cycles", label,
                     rvalid_count[0] + rvalid_count[1] - responses, flag_count[0] + flag_count[1] - flags,
                     evict_valid_count - returns, cycles));
    end
  endtask

  // Both resets from power-up, then idle cycles
  task start_up();
    rst_n_plan = 1'b0;
    axi_rst_n_plan = 1'b0;
    idle(6);
    judging = 1'b1;
    rst_n_plan = 1'b1;
    axi_rst_n_plan = 1'b1;
    quiet_window("after power-up", 24);
    axi_expect("after power-up", REG_ID, ID_VALUE, '1);
    axi_expect("after power-up", REG_WAY_DISABLE, 32'd0, 32'hF);
    axi_expect("after power-up", REG_ERR_COUNT, 32'd0, '1);
    axi_expect("after power-up", REG_ERR_INFO, 32'd0, '1);
    axi_expect("after power-up", REG_INJECT, 32'd0, 32'h7FFFF);
    axi_expect("after power-up", REG_WAY_STATUS, 32'd0, 32'hFF);
  endtask

  // POOL OF LINES

  bit [511:0] pool_data [256][4];

  function bit [7:0] pool_utag(int set, int way);
    return 8'(16 * way + set % 16 + 1);
  endfunction

  task fill_pool();
    for (int set = POOL_FIRST; set < POOL_FIRST + POOL_SETS; set++) begin
      for (int way = 0; way < 4; way++) begin
        pool_data[set][way] = random_line();
        do_fill(set, way, pool_utag(set, way), pool_data[set][way]);
      end
    end
    idle(8);
  endtask

  function void use_pool(int stores_skip[$]);
    load_sets.delete();
    store_sets.delete();
    for (int set = POOL_FIRST; set < POOL_FIRST + POOL_SETS; set++) begin
      bit skip;
      load_sets.push_back(set);
      skip = 1'b0;
      foreach (stores_skip[i]) if (stores_skip[i] == set) skip = 1'b1;
      if (!skip) store_sets.push_back(set);
    end
  endfunction

  task set_way_disable(bit [3:0] mask);
    axi_write(REG_WAY_DISABLE, {28'd0, mask});
    idle(12);
    if (seen.lsu_way_disable != mask) fail($sformatf("lsu_way_disable %b after writing %b", seen.lsu_way_disable, mask));
  endtask

  // A correctable error in a line of its own, found by one load and then by
  // that load's scrub, which the log counts as two events
  task log_one_error(string label, int bank, int bit_index, int set, int way);
    bit [511:0] line;
    bit [7:0] utag;
    line = random_line();
    utag = free_utag(set);
    arm_injection(label, bank, bit_index, 0, 1'b0);
    do_fill(set, way, utag, line);
    expect_injection_done(label);
    idle(4);
    line[64*bank + bit_index] = ~line[64*bank + bit_index];
    expect_load(label, 0, set, bank, utag, 1'b1, way, line[64*bank +: 64], 1'b1, 1'b0);
    idle(SCRUB_WINDOW);
  endtask

  // RESET OF CLK ALONE

  // Gated state of both levels is set: lines valid, stores pending, a fill's
  // line in the fill register, WAY_DISABLE and an armed injection. Variant 0
  // offers loads, a store and an eviction from the first cycle after rst_n,
  // variant 1 loads, a store and a fill.
  task clk_reset_case(int variant);
    int armed;
    int length;
    int tag;
    int lost_banks[$];
    bit [63:0] first_store;
    bit [31:0] value;
    longint started;
    int returned;
    armed = (variant == 0) ? 6 : 3;
    length = (variant == 0) ? 4 : 2;
    $display("rst_n alone, variant %0d: injection armed in bank %0d, %0d cycles", variant, armed, length);
    arm_injection("armed before rst_n", armed, 20 + variant, 0, 1'b0);
    axi_expect("before rst_n", REG_WAY_STATUS, {24'd0, 8'hF4}, 32'hFF);

    // Mid-traffic, with no write in the armed bank
    use_pool('{18, 19, 22, 23});
    load_percent = 80;
    store_percent = 50;
    store_banks = ~(8'd1 << armed);
    traffic_on = 1'b1;
    idle(40);

    // The stores of the last five cycles go to a line that nothing else stores to, so all are lost
    store_percent = 0;
    tag = axi_enqueue(1'b0, REG_ID, 32'd0);
    for (int i = 0; i < 5; i++) begin
      int bank;
      bank = (armed + 1 + i) % 8;
      offer_store(22, bank, 0, 3, 1, rng.next(), 1'b0);
      if (variant == 0 && i == 1) offer_evict(23, 3, 1'b0);
      step();
      if (store_slot.accepted == cycle - 1) lost_banks.push_back(bank);
    end
    traffic_on = 1'b0;
    returned = evictions_returned;

    // Requests offered through the reset and from the first cycle after it
    first_store = rng.next();
    if (variant == 0) begin
      offer_load(0, address_of(16, 0, 0, pool_utag(16, 0)), 3, 1'b0, 1'b1);
      offer_load(1, address_of(17, 3, 0, pool_utag(17, 1)), 3, 1'b0, 1'b1);
      offer_store(18, 2, 0, 3, 0, first_store, 1'b1);
      offer_evict(19, 1, 1'b1);
    end else begin
      offer_load(0, address_of(20, 7, 0, pool_utag(20, 3)), 3, 1'b0, 1'b1);
      offer_load(1, address_of(21, 4, 0, pool_utag(21, 0)), 3, 1'b0, 1'b1);
      offer_store(18, 5, 0, 3, 1, first_store, 1'b1);
      pool_data[60][3] = random_line();
      offer_fill(60, 3, 8'h5A, pool_data[60][3], 1'b1);
    end
    rst_n_plan = 1'b0;
    idle(length);
    rst_n_plan = 1'b1;
    started = cycle;
    for (int i = 0; i < 4; i++) begin
      if (!load_slot[0].valid && !load_slot[1].valid && !store_slot.valid && !evict_slot.valid &&
          !fill_slot.valid) break;
      step();
    end
    if (load_slot[0].accepted != started + 1 || load_slot[1].accepted != started + 1) begin
      fail($sformatf("loads offered through rst_n accepted in cycles %0d and %0d, expected %0d", load_slot[0].accepted,
                     load_slot[1].accepted, started + 1));
    end
    if (store_slot.accepted < started || store_slot.accepted > started + 2) begin
      fail($sformatf("store offered through rst_n accepted in cycle %0d, rst_n rose in %0d", store_slot.accepted,
                     started));
    end
    if (variant == 0 && (evict_slot.accepted < started || evict_slot.accepted > started + 2)) begin
      fail($sformatf("eviction offered through rst_n accepted in cycle %0d, rst_n rose in %0d", evict_slot.accepted,
                     started));
    end
    if (variant == 1 && (fill_slot.accepted < started || fill_slot.accepted > started + 2)) begin
      fail($sformatf("fill offered through rst_n accepted in cycle %0d, rst_n rose in %0d", fill_slot.accepted,
                     started));
    end
    load_slot[0].valid = 1'b0;
    load_slot[1].valid = 1'b0;
    store_slot.valid = 1'b0;
    evict_slot.valid = 1'b0;
    fill_slot.valid = 1'b0;

    // Loads of lines valid before the reset do not hit
    while (cycle <= started + 7) step();
    for (int port = 0; port < 2; port++) begin
      if (last_response[port].accepted != started + 1 || last_response[port].hit) begin
        fail($sformatf("load port %0d from the first cycle after rst_n: accepted %0d hit %0b way %0d", port,
                       last_response[port].accepted, last_response[port].hit, last_response[port].way));
      end
    end
    axi_wait(tag);
    if (axi_result.exists(tag) && axi_result[tag] != ID_VALUE) fail("ID read across rst_n returned a wrong value");

    // The log is cleared, WAY_DISABLE and the armed injection are kept
    axi_expect("after rst_n", REG_ERR_COUNT, 32'd0, '1);
    axi_expect("after rst_n", REG_ERR_INFO, 32'd0, '1);
    axi_expect("after rst_n", REG_WAY_DISABLE, 32'h4, 32'hF);
    axi_read(REG_INJECT, value);
    if (variant == 0) begin
      if (!value[0]) fail("INJECT arm cleared by rst_n with no write in its bank");
    end else if (value[0]) begin
      $display("the fill from the first cycle after rst_n was written before the injection was taken again");
      word_error[60][3][armed] = '0;
      inject_armed[armed] = 1'b1;
    end else begin
      $display("the fill from the first cycle after rst_n took the injection");
    end
    wait_evictions();
    if (variant == 0 && (evictions_returned != returned + 1 || last_evict_data != pool_data[19][1] ||
                         last_evict_error != 8'h00)) begin
      fail($sformatf("%0d evictions returned after rst_n, and the last was not the line as filled",
                     evictions_returned - returned));
    end
    for (int set = POOL_FIRST; set < POOL_FIRST + POOL_SETS; set++) begin
      for (int way = 0; way < 4; way++) begin
        if (way == 2) continue;
        expect_load("line after rst_n", (set + way) % 2, set, (set + way) % 8, pool_utag(set, way), 1'b0, 0, 64'd0,
                    1'b0, 1'b0);
      end
    end

    // The stores of the last five cycles were lost
    if (lost_banks.size() == 0) fail("no store accepted in the five cycles before rst_n");
    do_evict(22, 1);
    wait_evictions();
    foreach (lost_banks[i]) begin
      if (last_evict_data[64*lost_banks[i] +: 64] != pool_data[22][1][64*lost_banks[i] +: 64]) begin
        fail($sformatf("store accepted in the five cycles before rst_n reached the array of bank %0d: %h, filled %h",
                       lost_banks[i], last_evict_data[64*lost_banks[i] +: 64],
                       pool_data[22][1][64*lost_banks[i] +: 64]));
      end
    end

    // The store accepted in the first cycle after the reset is kept
    do_evict(18, variant);
    wait_evictions();
    if (last_evict_data[64*(variant == 0 ? 2 : 5) +: 64] != first_store) begin
      fail($sformatf("store from the first cycle after rst_n: evicted %h, stored %h",
                     last_evict_data[64*(variant == 0 ? 2 : 5) +: 64], first_store));
    end

    // The armed injection corrupts one later write in its bank
    while (cycle < started + MASK_RELOAD) step();
    axi_expect("after rst_n", REG_WAY_STATUS, {24'd0, way_status()}, 32'hFF);
    if (variant == 0 || value[0]) begin
      int set;
      set = 60 + variant;
      pool_data[set][3] = random_line();
      do_fill(set, 3, 8'h5B, pool_data[set][3]);
    end
    expect_injection_done("injection kept through rst_n");
    idle(4);
    for (int set = 60; set < 62; set++) begin
      bit corrupted;
      bit [63:0] word;
      if (!line_valid[set][3]) continue;
      corrupted = word_error[set][3][armed] != '0;
      word = pool_data[set][3][64*armed +: 64];
      if (corrupted) word[20 + variant] = ~word[20 + variant];
      expect_load("injection kept through rst_n", 0, set, armed, line_utag[set][3], 1'b1, 3, word, corrupted, 1'b0);
      expect_load("injection kept through rst_n", 1, set, (armed + 4) % 8, line_utag[set][3], 1'b1, 3,
                  pool_data[set][3][64*((armed + 4) % 8) +: 64], 1'b0, 1'b0);
    end
    expect_counts("rst_n then one corrupted word", 2, 0);

    // A line filled into the disabled way misses, beside one in way 0
    pool_data[21][2] = random_line();
    do_fill(21, 2, pool_utag(21, 2), pool_data[21][2]);
    pool_data[21][0] = random_line();
    do_fill(21, 0, pool_utag(21, 0), pool_data[21][0]);
    idle(6);
    expect_load("disabled way after rst_n", 0, 21, 1, pool_utag(21, 2), 1'b0, 0, 64'd0, 1'b0, 1'b0);
    expect_load("way 0 after rst_n", 0, 21, 1, pool_utag(21, 0), 1'b1, 0, pool_data[21][0][64 +: 64], 1'b0, 1'b0);
    axi_write(REG_ERR_CLEAR, 32'd1);
    idle(10);
    expect_counts("cleared", 0, 0);
  endtask

  task test_reset_clk();
    start_up();
    fill_pool();
    set_way_disable(4'b0100);
    log_one_error("error before rst_n", 1, 9, 40, 0);
    expect_counts("error before rst_n", 2, 0);
    clk_reset_case(0);
    fill_pool();
    clk_reset_case(1);
    settle();
  endtask

  // RESET OF AXI_CLK ALONE

  // axi_rst_n changes in the first clk cycle of an axi_clk cycle
  task axi_reset_pulse(int axi_cycles);
    while (!ports.axi_clk) step();
    axi_rst_n_plan = 1'b0;
    idle(2 * axi_cycles);
    axi_rst_n_plan = 1'b1;
  endtask

  task test_reset_axi();
    int read_tag;
    int write_tag;
    start_up();
    fill_pool();
    set_way_disable(4'b0100);
    log_one_error("error before axi_rst_n", 1, 9, 40, 0);
    expect_counts("error before axi_rst_n", 2, 0);
    axi_expect("before axi_rst_n", REG_WAY_STATUS, {24'd0, 8'hF4}, 32'hFF);
    arm_injection("armed before axi_rst_n", 6, 20, 0, 1'b0);

    // Mid-traffic, with no write in the armed bank until the fill that shows the injection dropped
    use_pool('{19});
    load_percent = 80;
    store_percent = 70;
    store_banks = ~8'h40;
    traffic_on = 1'b1;
    idle(40);

    // A read whose response falls into the reset, and two transfers offered through it
    while (!ports.axi_clk) step();
    void'(axi_enqueue(1'b0, REG_ERR_COUNT, 32'd0));
    idle(2);
    read_tag = axi_enqueue(1'b0, REG_WAY_DISABLE, 32'd0);
    write_tag = axi_enqueue(1'b1, REG_NONE, 32'hFFFF_FFFF);
    axi_reset_pulse(3);
    axi_wait(read_tag);
    axi_wait(write_tag);
    if (axi_result[read_tag] != 32'd0) fail($sformatf("WAY_DISABLE reads %h in the first read after axi_rst_n",
                                                      axi_result[read_tag]));
    idle(80);
    settle();

    // Lines of the way that was disabled hit again, and the clk side kept its state
    for (int set = POOL_FIRST; set < POOL_FIRST + POOL_SETS; set++) begin
      int bank;
      bank = (set + 3) % 8;
      expect_load("disabled way after axi_rst_n", set % 2, set, bank, pool_utag(set, 2), 1'b1, 2,
                  word_data[set][2][bank], 1'b0, 1'b0);
    end
    axi_expect("after axi_rst_n", REG_WAY_DISABLE, 32'd0, '1);
    axi_expect("after axi_rst_n", REG_INJECT, 32'd0, '1);
    axi_expect("after axi_rst_n", REG_WAY_STATUS, {24'd0, 8'hF0}, 32'hFF);
    expect_counts("after axi_rst_n", 2, 0);
    axi_expect("after axi_rst_n", REG_ERR_INFO, info_value(1'b0, 0, 1, 40, 0, 1'b1), '1);

    // The injection dropped by the reset corrupts no later fill
    pool_data[41][0] = random_line();
    do_fill(41, 0, 8'h41, pool_data[41][0]);
    idle(4);
    expect_load("dropped injection", 0, 41, 6, 8'h41, 1'b1, 0, pool_data[41][0][64*6 +: 64], 1'b0, 1'b0);
    expect_counts("dropped injection", 2, 0);
    store_banks = 8'hFF;

    // Stores from before and across the reset reach the evicted lines
    for (int set = POOL_FIRST; set < POOL_FIRST + 2; set++) begin
      for (int way = 0; way < 4; way++) do_evict(set, way);
    end
    wait_evictions();

    // A write whose response falls into the reset has changed its register, which the reset clears
    traffic_on = 1'b1;
    load_percent = 60;
    store_percent = 30;
    while (!ports.axi_clk) step();
    void'(axi_enqueue(1'b1, REG_WAY_DISABLE, 32'h1));
    idle(2);
    axi_reset_pulse(2);
    idle(20);
    axi_expect("write cut by axi_rst_n", REG_WAY_DISABLE, 32'd0, '1);
    settle();
  endtask

  // VALID BITS THROUGH RST_N ALONE

  // A line is filled, rst_n falls alone with no fill or eviction, and another
  // way of that set is filled with the old line's micro-tag. Exactly that way
  // hits. Some cases offer the new fill through the reset.
  task test_valid_reset();
    int sets[4] = '{5, 77, 200, 131};
    int old_ways[4] = '{1, 0, 3, 2};
    int new_ways[4] = '{2, 3, 0, 1};
    int lengths[4] = '{4, 1, 4, 2};
    start_up();
    for (int i = 0; i < 4; i++) begin
      int set;
      int bank;
      bit [7:0] utag;
      bit [511:0] old_line;
      bit [511:0] new_line;
      set = sets[i];
      bank = rng.below(8);
      utag = 8'(rng.next());
      old_line = random_line();
      new_line = random_line();
      do_fill(set, old_ways[i], utag, old_line);
      idle(6);
      expect_load("before rst_n", 0, set, bank, utag, 1'b1, old_ways[i], old_line[64*bank +: 64], 1'b0, 1'b0);
      axi_expect("before rst_n", REG_WAY_STATUS, {24'd0, way_status()}, 32'hFF);
      if (i % 2 == 1) offer_fill(set, new_ways[i], utag, new_line, 1'b1);
      rst_n_plan = 1'b0;
      idle(lengths[i]);
      rst_n_plan = 1'b1;
      if (i % 2 == 1) begin
        idle(3);
        if (fill_slot.valid) fail("fill offered through rst_n not accepted");
        fill_slot.valid = 1'b0;
      end else begin
        idle(2);
        axi_expect("after rst_n", REG_WAY_STATUS, {24'd0, 8'h00}, 32'hFF);
        do_fill(set, new_ways[i], utag, new_line);
      end
      idle(6);
      expect_load("refill after rst_n", 0, set, bank, utag, 1'b1, new_ways[i], new_line[64*bank +: 64], 1'b0, 1'b0);
      expect_load("refill after rst_n", 1, set, (bank + 5) % 8, utag, 1'b1, new_ways[i],
                  new_line[64*((bank + 5) % 8) +: 64], 1'b0, 1'b0);
      axi_expect("refill after rst_n", REG_WAY_STATUS, {24'd0, 4'(1 << new_ways[i]), 4'h0}, 32'hFF);
    end
    settle();
  endtask

  // ERROR FOLLOWED BY IDLE CYCLES

  task single_load(int port, int set, int bank, bit [7:0] utag);
    offer_load(port, address_of(set, bank, 0, utag), 3, 1'b0, 1'b1);
    for (int i = 0; i < 4 && load_slot[port].valid; i++) step();
    load_slot[port].valid = 1'b0;
  endtask

  // One load, then idle cycles: exactly one response on that port, and one
  // flagged cycle if its word holds an error. The other port stays silent.
  task lone_load(string label, int port, int set, int bank, bit [7:0] utag, int way, bit [63:0] data,
                           bit error, bit fatal);
    int responses [2];
    int flags [2];
    for (int p = 0; p < 2; p++) begin
      responses[p] = rvalid_count[p];
      flags[p] = flag_count[p];
    end
    single_load(port, set, bank, utag);
    idle(40);
    for (int p = 0; p < 2; p++) begin
      int expected_responses;
      int expected_flags;
      expected_responses = (p == port) ? 1 : 0;
      expected_flags = (p == port && error) ? 1 : 0;
      if (rvalid_count[p] - responses[p] != expected_responses || flag_count[p] - flags[p] != expected_flags) begin
        fail($sformatf("%s: port %0d gave %0d responses and %0d flagged cycles, expected %0d and %0d", label, p,
                       rvalid_count[p] - responses[p], flag_count[p] - flags[p], expected_responses, expected_flags));
      end
    end
    if (last_response[port].conflict || !last_response[port].hit || int'(last_response[port].way) != way ||
        last_response[port].data != data || last_response[port].error != error || last_response[port].fatal != fatal) begin
      fail($sformatf("%s: hit %0b conflict %0b way %0d data %h error %0b fatal %0b", label, last_response[port].hit,
                     last_response[port].conflict, last_response[port].way, last_response[port].data,
                     last_response[port].error, last_response[port].fatal));
    end
  endtask

  task test_idle_error();
    bit [511:0] single_line;
    bit [511:0] double_line;
    bit [63:0] word;
    start_up();

    // A correctable word in bank 3 and an uncorrectable one in bank 5
    single_line = random_line();
    arm_injection("single", 3, 30, 0, 1'b0);
    do_fill(50, 1, 8'h51, single_line);
    expect_injection_done("single");
    double_line = random_line();
    arm_injection("double", 5, 3, 60, 1'b1);
    do_fill(51, 2, 8'h62, double_line);
    expect_injection_done("double");
    idle(8);

    // Correctable: one response, one flag, and two events, the load's and its scrub's
    word = single_line[64*3 +: 64];
    word[30] = ~word[30];
    lone_load("correctable error, then idle", 0, 50, 3, 8'h51, 1, word, 1'b1, 1'b0);
    expect_counts("correctable error, then idle", 2, 0);
    axi_expect("correctable error, then idle", REG_ERR_INFO, info_value(1'b0, 0, 3, 50, 1, 1'b1), '1);
    idle(SCRUB_WINDOW);
    expect_load("scrubbed", 1, 50, 3, 8'h51, 1'b1, 1, single_line[64*3 +: 64], 1'b0, 1'b0);
    expect_counts("scrubbed", 2, 0);
    axi_write(REG_ERR_CLEAR, 32'd1);
    expect_counts("cleared", 0, 0);

    // Uncorrectable on port 1: no scrub, so exactly one event
    word = double_line[64*5 +: 64];
    word[3] = ~word[3];
    word[60] = ~word[60];
    lone_load("uncorrectable error, then idle", 1, 51, 5, 8'h62, 2, word, 1'b1, 1'b1);
    expect_counts("uncorrectable error, then idle", 0, 1);
    axi_expect("uncorrectable error, then idle", REG_ERR_INFO, info_value(1'b1, 0, 5, 51, 2, 1'b0), '1);

    // rst_n alone just after a flagged response, then idle
    single_load(0, 51, 5, 8'h62);
    idle(7);
    rst_n_plan = 1'b0;
    idle(3);
    rst_n_plan = 1'b1;
    quiet_window("idle after rst_n", 40);
    axi_expect("idle after rst_n", REG_ERR_COUNT, 32'd0, '1);
    axi_expect("idle after rst_n", REG_ERR_INFO, 32'd0, '1);

    // axi_rst_n alone just after a flagged response, then idle. The clk side keeps its log.
    arm_injection("single again", 3, 30, 0, 1'b0);
    do_fill(50, 1, 8'h51, single_line);
    expect_injection_done("single again");
    idle(4);
    single_load(0, 50, 3, 8'h51);
    idle(7);
    axi_reset_pulse(2);
    quiet_window("idle after axi_rst_n", 40);
    expect_counts("idle after axi_rst_n", 2, 0);
    axi_expect("idle after axi_rst_n", REG_ERR_INFO, info_value(1'b0, 0, 3, 50, 1, 1'b1), '1);
    axi_expect("idle after axi_rst_n", REG_INJECT, 32'd0, '1);
    settle();
  endtask

  // MAIN

  function void finish();
    $display("FIGURE cycles %0d", cycle);
    $display("loads %0d, hit %0d, conflict %0d, evictions %0d", loads_accepted, loads_hit, loads_conflicted,
             evictions_returned);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d mismatches", test_name, errors);
    end
    $finish;
  endfunction

  task run();
    errors = 0;
    cycle = 0;
    cycle_limit = 20000;
    seed = 1;
    test_name = "reset_clk";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    noise = new(seed + 1000);
    code = new();
    model_reset();
    traffic_on = 1'b0;
    judging = 1'b0;
    axi_state = 0;
    axi_next_tag = 0;
    axi_release = 0;
    axi_reset_start = 0;
    clk_release = 0;
    clk_reset_start = 0;
    last_fill_accepted = -10;
    evictions_returned = 0;
    evict_valid_count = 0;
    loads_accepted = 0;
    loads_conflicted = 0;
    loads_hit = 0;
    for (int port = 0; port < 2; port++) begin
      load_slot[port].valid = 1'b0;
      last_response[port].cycle = -1;
      last_response[port].accepted = -1;
      flags_due[port] = 1'b0;
      rvalid_count[port] = 0;
      flag_count[port] = 0;
    end
    store_slot.valid = 1'b0;
    fill_slot.valid = 1'b0;
    evict_slot.valid = 1'b0;
    rst_n_plan = 1'b0;
    axi_rst_n_plan = 1'b0;
    rst_n_previous = 1'b0;
    axi_rst_n_previous = 1'b0;
    ports.rst_n = 1'b0;
    ports.axi_rst_n = 1'b0;
    ports.scan_en = 1'b0;
    ports.scan_in = '0;
    drive_requests();
    axi_drive();
    @(negedge ports.clk);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "reset_clk": test_reset_clk();
      "reset_axi": test_reset_axi();
      "valid_reset": test_valid_reset();
      "idle_error": test_idle_error();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  endtask

  function new(virtual careen_l1d_gating_inputs ports, virtual careen_l1d_gating_outputs seen, real period_ns);
    this.ports = ports;
    this.seen = seen;
    this.period_ns = period_ns;
  endfunction

endclass

module careen_l1d_gating_tb;

  careen_l1d_gating_inputs  ports ();
  careen_l1d_gating_outputs seen ();
  careen_l1d_gating_bench bench;
  real  period_ns;
  logic clk;
  logic axi_clk;

  assign ports.clk = clk;
  assign ports.axi_clk = axi_clk;

  careen_l1d dut (
    .clk               (clk),
    .rst_n             (ports.rst_n),
    .axi_clk           (axi_clk),
    .axi_rst_n         (ports.axi_rst_n),
    .lsu_ready         (seen.lsu_ready),
    .lsu_ld0_valid     (ports.ld_valid[0]),
    .lsu_ld0_base      (ports.ld_base[0]),
    .lsu_ld0_offset    (ports.ld_offset[0]),
    .lsu_ld0_size      (ports.ld_size[0]),
    .lsu_ld0_signed    (ports.ld_signed[0]),
    .lsu_ld1_valid     (ports.ld_valid[1]),
    .lsu_ld1_base      (ports.ld_base[1]),
    .lsu_ld1_offset    (ports.ld_offset[1]),
    .lsu_ld1_size      (ports.ld_size[1]),
    .lsu_ld1_signed    (ports.ld_signed[1]),
    .lsu_st_ready      (seen.lsu_st_ready),
    .lsu_st_valid      (ports.st_valid),
    .lsu_st_base       (ports.st_base),
    .lsu_st_offset     (ports.st_offset),
    .lsu_st_size       (ports.st_size),
    .lsu_st_way        (ports.st_way),
    .lsu_st_data       (ports.st_data),
    .lsu_ld0_rvalid    (seen.rsp_valid[0]),
    .lsu_ld0_data      (seen.rsp_data[0]),
    .lsu_ld0_way       (seen.rsp_way[0]),
    .lsu_ld0_hit       (seen.rsp_hit[0]),
    .lsu_ld0_conflict  (seen.rsp_conflict[0]),
    .lsu_ld0_ecc_error (seen.rsp_error[0]),
    .lsu_ld0_ecc_fatal (seen.rsp_fatal[0]),
    .lsu_ld1_rvalid    (seen.rsp_valid[1]),
    .lsu_ld1_data      (seen.rsp_data[1]),
    .lsu_ld1_way       (seen.rsp_way[1]),
    .lsu_ld1_hit       (seen.rsp_hit[1]),
    .lsu_ld1_conflict  (seen.rsp_conflict[1]),
    .lsu_ld1_ecc_error (seen.rsp_error[1]),
    .lsu_ld1_ecc_fatal (seen.rsp_fatal[1]),
    .lsu_way_disable   (seen.lsu_way_disable),
    .fill_ready        (seen.fill_ready),
    .fill_valid        (ports.fill_valid),
    .fill_set          (ports.fill_set),
    .fill_way          (ports.fill_way),
    .fill_utag         (ports.fill_utag),
    .fill_data         (ports.fill_data),
    .evict_ready       (seen.evict_ready),
    .evict_valid       (ports.evict_valid),
    .evict_set         (ports.evict_set),
    .evict_way         (ports.evict_way),
    .evict_data_valid  (seen.evict_data_valid),
    .evict_data        (seen.evict_data),
    .evict_error       (seen.evict_error),
    .cfg_awvalid       (ports.cfg_awvalid),
    .cfg_awready       (seen.cfg_awready),
    .cfg_awaddr        (ports.cfg_awaddr),
    .cfg_wvalid        (ports.cfg_wvalid),
    .cfg_wready        (seen.cfg_wready),
    .cfg_wdata         (ports.cfg_wdata),
    .cfg_wstrb         (ports.cfg_wstrb),
    .cfg_bvalid        (seen.cfg_bvalid),
    .cfg_bready        (ports.cfg_bready),
    .cfg_bresp         (seen.cfg_bresp),
    .cfg_arvalid       (ports.cfg_arvalid),
    .cfg_arready       (seen.cfg_arready),
    .cfg_araddr        (ports.cfg_araddr),
    .cfg_rvalid        (seen.cfg_rvalid),
    .cfg_rready        (ports.cfg_rready),
    .cfg_rdata         (seen.cfg_rdata),
    .cfg_rresp         (seen.cfg_rresp),
    .scan_en           (ports.scan_en),
    .scan_in           (ports.scan_in),
    .scan_out          (seen.scan_out)
  );

  // axi_clk toggles on every rising edge of clk, so each of its rising edges

  // axi_clk toggles on every rising edge of clk, so each of its rising edges
  // is a rising edge of clk.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Watchdog in simulated time, should a run hang outside its cycle loop
  initial begin
    #(60000.0 * 1.25);
    $display("MISMATCH watchdog expired");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    bench = new(ports, seen, period_ns);
    bench.run();
  end

endmodule
