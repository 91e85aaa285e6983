`timescale 1ns/1ps

import l1d_model_pkg::*;

interface careen_l1d_ports;
  event sampled;

  // CLOCKS AND RESETS
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // LOAD-STORE PORTS
  logic         lsu_ready;
  logic         lsu_ld0_valid;
  logic [21:0]  lsu_ld0_base;
  logic [21:0]  lsu_ld0_offset;
  logic [1:0]   lsu_ld0_size;
  logic         lsu_ld0_signed;
  logic         lsu_ld1_valid;
  logic [21:0]  lsu_ld1_base;
  logic [21:0]  lsu_ld1_offset;
  logic [1:0]   lsu_ld1_size;
  logic         lsu_ld1_signed;
  logic         lsu_st_ready;
  logic         lsu_st_valid;
  logic [13:0]  lsu_st_base;
  logic [13:0]  lsu_st_offset;
  logic [1:0]   lsu_st_size;
  logic [1:0]   lsu_st_way;
  logic [63:0]  lsu_st_data;
  logic         lsu_ld0_rvalid;
  logic [63:0]  lsu_ld0_data;
  logic [1:0]   lsu_ld0_way;
  logic         lsu_ld0_hit;
  logic         lsu_ld0_conflict;
  logic         lsu_ld0_ecc_error;
  logic         lsu_ld0_ecc_fatal;
  logic         lsu_ld1_rvalid;
  logic [63:0]  lsu_ld1_data;
  logic [1:0]   lsu_ld1_way;
  logic         lsu_ld1_hit;
  logic         lsu_ld1_conflict;
  logic         lsu_ld1_ecc_error;
  logic         lsu_ld1_ecc_fatal;
  logic [3:0]   lsu_way_disable;

  // FILL AND EVICT PORTS
  logic         fill_ready;
  logic         fill_valid;
  logic [7:0]   fill_set;
  logic [1:0]   fill_way;
  logic [7:0]   fill_utag;
  logic [511:0] fill_data;
  logic         evict_ready;
  logic         evict_valid;
  logic [7:0]   evict_set;
  logic [1:0]   evict_way;
  logic         evict_data_valid;
  logic [511:0] evict_data;
  logic [7:0]   evict_error;

  // AXI4-LITE PORTS
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  // SCAN
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;
endinterface

class careen_l1d_bench;
  virtual careen_l1d_ports ports;
  real period_ns;


  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_WAY_DISABLE = 12'h004;
  localparam bit [11:0] REG_ERR_INFO = 12'h008;
  localparam bit [11:0] REG_ERR_COUNT = 12'h00C;
  localparam bit [11:0] REG_ERR_CLEAR = 12'h010;
  localparam bit [11:0] REG_INJECT = 12'h014;
  localparam bit [11:0] REG_WAY_STATUS = 12'h018;
  localparam bit [31:0] ID_VALUE = 32'h4C31_4431;

  // An eviction waits only for the drains of its own line, which go ahead of
  // loads. 40 cycles is well below the 64-cycle age at which an entry drains
  // anyway, so a pass shows that the eviction did not wait for ageing.
  localparam int EVICT_BOUND = 40;

  // BENCH STATE
  l1d_model  model;
  l1d_random rng;
  l1d_random noise;               // idle AXI fields, apart from the test's own draws
  string     test_name;
  longint    seed;
  longint    cycle;
  longint    cycle_limit;
  int        errors;

  function void fail(string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $error("too many mismatches");
      $finish;
    end
  endfunction

  // REQUEST SLOTS
  typedef struct {
    bit        valid;
    bit [21:0] base;
    bit [21:0] offset;
    bit [1:0]  size;
    bit        sign;
  } load_request_t;

  typedef struct {
    bit        valid;
    bit [13:0] base;
    bit [13:0] offset;
    bit [1:0]  size;
    bit [1:0]  way;
    bit [63:0] data;
  } store_request_t;

  typedef struct {
    bit         valid;
    bit [7:0]   set;
    bit [1:0]   way;
    bit [7:0]   utag;
    bit [511:0] data;
  } fill_request_t;

  typedef struct {
    bit       valid;
    bit [7:0] set;
    bit [1:0] way;
  } evict_request_t;

  load_request_t  load_slot[2];
  store_request_t store_slot;
  fill_request_t  fill_slot;
  evict_request_t evict_slot;
  bit load_taken[2];
  bit store_taken;
  bit fill_taken;
  bit evict_taken;
  bit background;               // random traffic in idle slots

  // Readies seen in the current cycle
  bit ready_lsu;
  bit ready_store;
  bit ready_fill;
  bit ready_evict;
  bit history_store_ready[256];
  bit history_fill_ready[256];
  bit history_evict_ready[256];
  longint last_fill_accepted;

  // SCOREBOARD
  typedef struct {
    longint       due;
    bit           hit;
    load_expect_t expect_entry;
    int           result_index;
  } flag_check_t;

  typedef struct {
    longint accepted;
    int     bank;
    int     port;
  } conflict_t;

  typedef struct {
    longint    cycle;
    bit        conflict;
    bit        hit;
    bit [1:0]  way;
    bit [63:0] data;
    bit        error;
    bit        fatal;
    bit        flags_seen;
  } response_t;

  load_expect_t load_queue[2][$];
  flag_check_t  flag_queue[2][$];
  conflict_t    conflicts[$];
  response_t    last_response[2];
  longint       last_eviction_latency;
  bit [511:0]   last_eviction_data;
  bit [7:0]     last_eviction_error;
  longint       loads_returned;
  longint       stores_accepted;
  longint       store_stalls;         // cycles with lsu_st_ready low outside resets
  longint       loads_conflicted;
  longint       loads_hit;
  longint       evictions_returned;
  longint       conflict_accepted[$]; // acceptance cycles of port 0 loads that returned conflict

  // Reset tracking
  bit     rst_n_driven;
  bit     rst_n_previous;
  bit     axi_rst_n_driven;
  bit     axi_rst_n_previous;
  longint clk_release;          // first cycle with rst_n high after a reset
  longint axi_release;
  bit     ready_rose[4];
  bit     axi_ready_rose;

  // AXI MASTER
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    int        tag;
  } axi_op_t;

  axi_op_t     axi_queue[$];
  axi_op_t     axi_current;
  int          axi_state;       // 0 idle, 1 write address, 2 write response, 3 read address, 4 read data
  int          axi_next_tag;
  bit [31:0]   axi_result[int];
  longint      axi_done_cycle[int];
  int          axi_waited;      // axi_clk cycles that a response has been held
  int          held_tag;        // transfer followed across a reset
  bit [31:0]   axi_held_data;

  // ADDRESSES

  function bit [21:0] address_of(int set, int bank, int byte_address, bit [7:0] utag);
    return {utag, 8'(set), 3'(bank), 3'(byte_address)};
  endfunction

  function void set_load(int port, bit [21:0] sum, bit [1:0] size, bit sign);
    bit [21:0] base;
    base = 22'(rng.next());
    if (rng.chance(15)) base = 22'(0);
    if (rng.chance(15)) base = sum;
    load_slot[port].valid = 1'b1;
    load_slot[port].base = base;
    load_slot[port].offset = sum - base;
    load_slot[port].size = size;
    load_slot[port].sign = sign;
  endfunction

  function void set_store(int set, int bank, int byte_address, bit [1:0] size, int way,
                          bit [63:0] data);
    bit [13:0] sum;
    bit [13:0] base;
    sum = {8'(set), 3'(bank), 3'(byte_address)};
    base = 14'(rng.next());
    if (rng.chance(15)) base = 14'(0);
    store_slot.valid = 1'b1;
    store_slot.base = base;
    store_slot.offset = sum - base;
    store_slot.size = size;
    store_slot.way = 2'(way);
    store_slot.data = data;
  endfunction

  function void set_fill(int set, int way, bit [7:0] utag, bit [511:0] data);
    fill_slot.valid = 1'b1;
    fill_slot.set = 8'(set);
    fill_slot.way = 2'(way);
    fill_slot.utag = utag;
    fill_slot.data = data;
  endfunction

  function void set_evict(int set, int way);
    evict_slot.valid = 1'b1;
    evict_slot.set = 8'(set);
    evict_slot.way = 2'(way);
  endfunction

  function bit [511:0] random_line();
    bit [511:0] line;
    for (int i = 0; i < 8; i++) line[64*i +: 64] = rng.next();
    return line;
  endfunction

  // Fields of an idle request carry random values, which the DUT must ignore
  function void clear_slots();
    for (int port = 0; port < 2; port++) begin
      load_slot[port].valid = 1'b0;
      load_slot[port].base = 22'(noise.next());
      load_slot[port].offset = 22'(noise.next());
      load_slot[port].size = 2'(noise.next());
      load_slot[port].sign = noise.chance(50);
    end
    store_slot.valid = 1'b0;
    store_slot.base = 14'(noise.next());
    store_slot.offset = 14'(noise.next());
    store_slot.size = 2'(noise.next());
    store_slot.way = 2'(noise.next());
    store_slot.data = noise.next();
    fill_slot.valid = 1'b0;
    fill_slot.set = 8'(noise.next());
    fill_slot.way = 2'(noise.next());
    fill_slot.utag = 8'(noise.next());
    for (int i = 0; i < 8; i++) fill_slot.data[64*i +: 64] = noise.next();
    evict_slot.valid = 1'b0;
    evict_slot.set = 8'(noise.next());
    evict_slot.way = 2'(noise.next());
  endfunction

  // DRIVE AND ACCEPT

  function void drive_requests();
    ports.lsu_ld0_valid = load_slot[0].valid;
    ports.lsu_ld0_base = load_slot[0].base;
    ports.lsu_ld0_offset = load_slot[0].offset;
    ports.lsu_ld0_size = load_slot[0].size;
    ports.lsu_ld0_signed = load_slot[0].sign;
    ports.lsu_ld1_valid = load_slot[1].valid;
    ports.lsu_ld1_base = load_slot[1].base;
    ports.lsu_ld1_offset = load_slot[1].offset;
    ports.lsu_ld1_size = load_slot[1].size;
    ports.lsu_ld1_signed = load_slot[1].sign;
    ports.lsu_st_valid = store_slot.valid;
    ports.lsu_st_base = store_slot.base;
    ports.lsu_st_offset = store_slot.offset;
    ports.lsu_st_size = store_slot.size;
    ports.lsu_st_way = store_slot.way;
    ports.lsu_st_data = store_slot.data;
    ports.fill_valid = fill_slot.valid;
    ports.fill_set = fill_slot.set;
    ports.fill_way = fill_slot.way;
    ports.fill_utag = fill_slot.utag;
    ports.fill_data = fill_slot.data;
    ports.evict_valid = evict_slot.valid;
    ports.evict_set = evict_slot.set;
    ports.evict_way = evict_slot.way;
  endfunction

  // Order within a cycle: load port 0, load port 1, the store, the eviction, the fill
  function void accept_requests();
    int bank0;
    load_taken[0] = 1'b0;
    load_taken[1] = 1'b0;
    store_taken = 1'b0;
    fill_taken = 1'b0;
    evict_taken = 1'b0;
    bank0 = -1;
    for (int port = 0; port < 2; port++) begin
      load_expect_t entry;
      if (!(load_slot[port].valid && ready_lsu)) continue;
      entry = model.load(cycle, port, load_slot[port].base, load_slot[port].offset,
                         load_slot[port].size, load_slot[port].sign);
      if (port == 0) bank0 = entry.bank;
      if (port == 1 && entry.bank == bank0) entry.must_conflict = 1'b1;
      load_queue[port].push_back(entry);
      load_taken[port] = 1'b1;
    end
    if (store_slot.valid && ready_store) begin
      model.store(cycle, store_slot.base, store_slot.offset, store_slot.size, store_slot.way,
                  store_slot.data);
      store_taken = 1'b1;
      stores_accepted++;
    end
    if (evict_slot.valid && ready_evict) begin
      void'(model.evict(cycle, int'(evict_slot.set), int'(evict_slot.way)));
      evict_taken = 1'b1;
    end
    if (fill_slot.valid && ready_fill) begin
      model.fill(cycle, int'(fill_slot.set), int'(fill_slot.way), fill_slot.utag, fill_slot.data);
      fill_taken = 1'b1;
      last_fill_accepted = cycle;
    end
  endfunction

  // MONITOR

  function void check_response(int port);
    bit rvalid;
    bit conflict;
    bit hit;
    bit [1:0] way;
    bit [63:0] data;
    load_expect_t entry;
    flag_check_t flag_entry;
    int match;
    rvalid = (port == 0) ? ports.lsu_ld0_rvalid : ports.lsu_ld1_rvalid;
    conflict = (port == 0) ? ports.lsu_ld0_conflict : ports.lsu_ld1_conflict;
    hit = (port == 0) ? ports.lsu_ld0_hit : ports.lsu_ld1_hit;
    way = (port == 0) ? ports.lsu_ld0_way : ports.lsu_ld1_way;
    data = (port == 0) ? ports.lsu_ld0_data : ports.lsu_ld1_data;
    if (load_queue[port].size() > 0 && load_queue[port][0].accepted < cycle - 5) begin
      fail($sformatf("load port %0d accepted in cycle %0d returned no response", port,
                     load_queue[port][0].accepted));
      void'(load_queue[port].pop_front());
    end
    if (!rvalid) begin
      if (load_queue[port].size() > 0 && load_queue[port][0].accepted == cycle - 5) begin
        fail($sformatf("load port %0d accepted in cycle %0d: no rvalid in cycle %0d", port,
                       load_queue[port][0].accepted, cycle));
        void'(load_queue[port].pop_front());
      end
      return;
    end
    if (load_queue[port].size() == 0 || load_queue[port][0].accepted != cycle - 5) begin
      fail($sformatf("load port %0d: rvalid with no load accepted in cycle %0d", port, cycle - 5));
      return;
    end
    entry = load_queue[port].pop_front();
    loads_returned++;
    last_response[port].cycle = cycle;
    last_response[port].conflict = conflict;
    last_response[port].hit = hit;
    last_response[port].way = way;
    last_response[port].data = data;
    last_response[port].flags_seen = 1'b0;
    flag_entry.due = cycle + 1;
    flag_entry.hit = 1'b0;
    flag_entry.expect_entry = entry;
    flag_entry.result_index = -1;
    if (conflict) begin
      conflict_t record;
      loads_conflicted++;
      if (port == 0) begin
        conflict_accepted.push_back(entry.accepted);
        if (conflict_accepted.size() > 512) void'(conflict_accepted.pop_front());
      end
      if (hit || way != 2'd0 || data != 64'd0) begin
        fail($sformatf("load port %0d: conflict with hit %0b way %0d data %h", port, hit, way, data));
      end
      if (!entry.must_conflict) begin
        record.accepted = entry.accepted;
        record.bank = entry.bank;
        record.port = port;
        conflicts.push_back(record);
      end
      flag_queue[port].push_back(flag_entry);
      return;
    end
    if (entry.must_conflict) begin
      fail($sformatf("load port 1 accepted in cycle %0d shared bank %0d with port 0 and did not conflict",
                     entry.accepted, entry.bank));
    end
    match = -1;
    for (int i = 0; i < entry.count; i++) begin
      if (entry.results[i].hit == hit && entry.results[i].way == way && entry.results[i].data == data) begin
        match = i;
        break;
      end
    end
    if (match < 0) begin
      string allowed;
      allowed = "";
      for (int i = 0; i < entry.count; i++) begin
        allowed = {allowed, $sformatf(" [hit %0b way %0d data %h]", entry.results[i].hit,
                                      entry.results[i].way, entry.results[i].data)};
      end
      fail($sformatf("load port %0d accepted %0d set %0h bank %0d utag %h: got hit %0b way %0d data %h, expected%s",
                     port, entry.accepted, entry.set, entry.bank, entry.utag, hit, way, data, allowed));
      flag_entry.hit = hit;
      flag_queue[port].push_back(flag_entry);
      return;
    end
    if (hit) loads_hit++;
    flag_entry.hit = hit;
    flag_entry.result_index = match;
    flag_queue[port].push_back(flag_entry);
  endfunction

  function void check_flags(int port);
    bit error;
    bit fatal;
    flag_check_t entry;
    bit [2:0] seen;
    error = (port == 0) ? ports.lsu_ld0_ecc_error : ports.lsu_ld1_ecc_error;
    fatal = (port == 0) ? ports.lsu_ld0_ecc_fatal : ports.lsu_ld1_ecc_fatal;
    while (flag_queue[port].size() > 0 && flag_queue[port][0].due < cycle) void'(flag_queue[port].pop_front());
    if (flag_queue[port].size() == 0 || flag_queue[port][0].due != cycle) return;
    entry = flag_queue[port].pop_front();
    last_response[port].error = error;
    last_response[port].fatal = fatal;
    last_response[port].flags_seen = 1'b1;
    if (!entry.hit) begin
      if (error || fatal) fail($sformatf("load port %0d: ECC flags after a miss or conflict", port));
      return;
    end
    if (entry.result_index < 0) return;
    seen = fatal ? FLAGS_FATAL : (error ? FLAGS_ERROR : FLAGS_NONE);
    if (fatal && !error) fail($sformatf("load port %0d: ecc_fatal without ecc_error", port));
    if ((entry.expect_entry.results[entry.result_index].flags & seen) == 3'b000) begin
      fail($sformatf("load port %0d accepted %0d set %0h way %0d bank %0d: flags error %0b fatal %0b, allowed %b",
                     port, entry.expect_entry.accepted, entry.expect_entry.set,
                     entry.expect_entry.results[entry.result_index].way, entry.expect_entry.bank,
                     error, fatal, entry.expect_entry.results[entry.result_index].flags));
      return;
    end
    model.load_flags(entry.expect_entry, entry.result_index, error, fatal, cycle);
  endfunction

  function void check_eviction();
    eviction_t entry;
    longint latency;
    longint read_cycle;
    if (!ports.evict_data_valid) return;
    if (model.evictions.size() == 0) begin
      fail("evict_data_valid with no eviction waiting");
      return;
    end
    entry = model.evictions[0];
    latency = cycle - entry.accepted;
    read_cycle = cycle - 4;
    evictions_returned++;
    last_eviction_latency = latency;
    last_eviction_data = ports.evict_data;
    last_eviction_error = ports.evict_error;
    if (entry.quiet && latency != 9) begin
      fail($sformatf("eviction of set %0h way %0d with nothing pending took %0d cycles, not 9",
                     entry.set, entry.way, latency));
    end
    if (latency < 9 || latency > EVICT_BOUND) begin
      fail($sformatf("eviction of set %0h way %0d took %0d cycles", entry.set, entry.way, latency));
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int i = 0; i < 8; i++) begin
        if (entry.known[8*bank + i] && ports.evict_data[64*bank + 8*i +: 8] != entry.data[64*bank + 8*i +: 8]) begin
          fail($sformatf("eviction of set %0h way %0d bank %0d: data %h, expected %h (known bytes %b)",
                         entry.set, entry.way, bank, ports.evict_data[64*bank +: 64], entry.data[64*bank +: 64],
                         entry.known[8*bank +: 8]));
          break;
        end
      end
      if (entry.error_known[bank] && ports.evict_error[bank] != entry.error[bank]) begin
        fail($sformatf("eviction of set %0h way %0d bank %0d: evict_error %0b, expected %0b",
                       entry.set, entry.way, bank, ports.evict_error[bank], entry.error[bank]));
      end
    end
    // Readies stay low from the cycle after acceptance until the read. In the
    // read cycle itself a ready may be high, because a request accepted then
    // reaches the banks after the read.
    if (read_cycle - entry.accepted < 200) begin
      for (longint c = entry.accepted + 1; c < read_cycle; c++) begin
        if (history_store_ready[c % 256] || history_fill_ready[c % 256] || history_evict_ready[c % 256]) begin
          fail($sformatf("eviction accepted in cycle %0d, read in %0d: in cycle %0d lsu_st_ready %0b fill_ready %0b evict_ready %0b",
                         entry.accepted, read_cycle, c, history_store_ready[c % 256], history_fill_ready[c % 256],
                         history_evict_ready[c % 256]));
          break;
        end
      end
    end
    model.eviction_returned(entry.id, cycle);
  endfunction

  function void check_conflicts();
    conflict_t kept[$];
    foreach (conflicts[i]) begin
      if (conflicts[i].accepted + 12 > cycle) begin
        kept.push_back(conflicts[i]);
      end else if (!model.conflict_allowed(conflicts[i].accepted, conflicts[i].bank)) begin
        fail($sformatf("load port %0d accepted in cycle %0d on bank %0d returned conflict with no fill, eviction or pending drain",
                       conflicts[i].port, conflicts[i].accepted, conflicts[i].bank));
      end
    end
    conflicts = kept;
  endfunction

  function void check_way_disable_output();
    bit [3:0] masks[2];
    int count;
    count = model.mask_options(cycle, masks);
    if (ports.lsu_way_disable != masks[0] && (count < 2 || ports.lsu_way_disable != masks[1])) begin
      fail($sformatf("lsu_way_disable %b, expected %b", ports.lsu_way_disable, masks[count - 1]));
    end
  endfunction

  // The smallest accepted merge buffer has a high-water mark of five entries, so
  // a bank with at most four stores and scrubs within the drain limit cannot
  // hold lsu_st_ready low
  function void check_store_ready();
    if (!rst_n_driven || cycle <= clk_release + 2 || ports.lsu_st_ready) return;
    if (model.evictions.size() > 0) return;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (model.bank_stores[bank].size() + model.bank_scrubs[bank].size() > 4) return;
    end
    fail("lsu_st_ready low with no merge buffer near its high-water mark, no eviction waiting and no reset");
  endfunction

  function int conflicts_between(longint first, longint last);
    int count;
    count = 0;
    foreach (conflict_accepted[i]) begin
      if (conflict_accepted[i] >= first && conflict_accepted[i] <= last) count++;
    end
    return count;
  endfunction

  function void check_resets();
    bit readies[4];
    readies[0] = ports.lsu_ready;
    readies[1] = ports.lsu_st_ready;
    readies[2] = ports.fill_ready;
    readies[3] = ports.evict_ready;

    // Reset in effect, with rst_n low in this cycle and the one before
    if (!rst_n_driven && !rst_n_previous) begin
      if (ports.lsu_ready || ports.lsu_st_ready || ports.fill_ready || ports.evict_ready) fail("a ready is high during rst_n");
      if (ports.lsu_ld0_rvalid || ports.lsu_ld1_rvalid || ports.evict_data_valid) fail("a response valid is high during rst_n");
    end
    if (rst_n_driven && !rst_n_previous) begin
      clk_release = cycle;
      for (int i = 0; i < 4; i++) ready_rose[i] = 1'b0;
    end
    if (rst_n_driven && cycle >= clk_release && cycle <= clk_release + 2) begin
      for (int i = 0; i < 4; i++) ready_rose[i] |= readies[i];
      if (cycle == clk_release + 2) begin
        for (int i = 0; i < 4; i++) begin
          if (!ready_rose[i]) fail($sformatf("ready %0d still low two cycles after rst_n", i));
        end
      end
    end
    if (rst_n_driven && cycle > clk_release + 2 && !ports.lsu_ready) fail("lsu_ready low outside rst_n");
    rst_n_previous = rst_n_driven;
  endfunction

  function void monitor();
    ready_lsu = ports.lsu_ready;
    ready_store = ports.lsu_st_ready;
    ready_fill = ports.fill_ready;
    ready_evict = ports.evict_ready;
    history_store_ready[cycle % 256] = ports.lsu_st_ready;
    history_fill_ready[cycle % 256] = ports.fill_ready;
    history_evict_ready[cycle % 256] = ports.evict_ready;
    if (rst_n_driven && !ports.lsu_st_ready) store_stalls++;
    check_resets();
    if (last_fill_accepted == cycle - 1 && ports.fill_ready) fail("fill_ready high in the cycle after a fill");
    for (int port = 0; port < 2; port++) begin
      check_response(port);
      check_flags(port);
    end
    check_eviction();
    check_conflicts();
    if (rst_n_driven && cycle > clk_release + 2) check_way_disable_output();
    check_store_ready();
    model.tick(cycle);
  endfunction

  // AXI TRANSFERS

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

  // Inputs change in the first clk cycle of each axi_clk cycle
  function void axi_drive();
    if (!ports.axi_clk) return;
    if (axi_state == 0 && axi_queue.size() > 0 && axi_rst_n_driven) begin
      axi_current = axi_queue.pop_front();
      axi_state = axi_current.write ? 1 : 3;
    end
    ports.cfg_awvalid = (axi_state == 1);
    ports.cfg_wvalid = (axi_state == 1);
    ports.cfg_awaddr = (axi_state == 1) ? axi_current.address : 12'(noise.next());
    ports.cfg_wdata = (axi_state == 1) ? axi_current.data : 32'(noise.next());
    ports.cfg_wstrb = 4'(noise.next());
    ports.cfg_arvalid = (axi_state == 3);
    ports.cfg_araddr = (axi_state == 3) ? axi_current.address : 12'(noise.next());
    ports.cfg_bready = noise.chance(70);
    ports.cfg_rready = noise.chance(70);
  endfunction

  function void axi_written(bit [11:0] address, bit [31:0] data, longint first_cycle);
    case (address)
      REG_WAY_DISABLE: model.way_disable_write(data[3:0], first_cycle);
      REG_ERR_CLEAR: if (data[0]) model.clear_log();
      REG_INJECT: begin
        if (!model.inject_register[0]) begin
          model.inject_register = {13'd0, data[18:0]};
          if (data[0]) begin
            bit [71:0] pattern;
            pattern = '0;
            pattern[data[10:4]] = 1'b1;
            if (data[18]) pattern[data[17:11]] = 1'b1;
            model.inject_armed[data[3:1]] = 1'b1;
            model.inject_pattern[data[3:1]] = pattern;
          end
        end
      end
      default: ;
    endcase
  endfunction

  // Outputs are judged in the second clk cycle of each axi_clk cycle
  function void axi_monitor();
    if (ports.axi_clk) return;
    if (!axi_rst_n_driven && !axi_rst_n_previous) begin
      if (ports.cfg_awready || ports.cfg_wready || ports.cfg_arready) fail("an AXI ready is high during axi_rst_n");
      if (ports.cfg_bvalid || ports.cfg_rvalid) fail("an AXI response valid is high during axi_rst_n");
    end
    if (axi_rst_n_driven && !axi_rst_n_previous) begin
      axi_release = cycle - 1;
      axi_ready_rose = 1'b0;
    end
    // cfg_awready and cfg_wready may wait for both valids, so the read ready stands for them
    if (axi_rst_n_driven && cycle <= axi_release + 5) begin
      axi_ready_rose |= ports.cfg_arready;
      if (cycle >= axi_release + 4 && !axi_ready_rose) fail("cfg_arready still low four cycles after axi_rst_n");
    end
    axi_rst_n_previous = axi_rst_n_driven;
    if (!axi_rst_n_driven) begin
      axi_state = 0;
      return;
    end
    if (ports.cfg_bvalid && axi_state != 2) fail("cfg_bvalid with no write waiting");
    if (ports.cfg_rvalid && axi_state != 4) fail("cfg_rvalid with no read waiting");
    case (axi_state)
      1: begin
        if (ports.cfg_awready != ports.cfg_wready) fail("cfg_awready and cfg_wready differ on a write");
        if (ports.cfg_awready && ports.cfg_wready) begin
          axi_written(axi_current.address, axi_current.data, cycle - 1);
          axi_state = 2;
          axi_waited = 0;
        end
      end
      2: begin
        if (!ports.cfg_bvalid) begin
          fail(axi_waited == 0 ? "cfg_bvalid not in the cycle after the write" : "cfg_bvalid fell before cfg_bready");
          axi_state = 0;
        end else begin
          if (ports.cfg_bresp != 2'b00) fail($sformatf("cfg_bresp %b", ports.cfg_bresp));
          if (axi_waited == 0 && axi_current.address == REG_WAY_DISABLE) model.way_disable_answered(cycle - 1);
          axi_waited++;
          if (ports.cfg_bready) begin
            axi_result[axi_current.tag] = 32'd0;
            axi_done_cycle[axi_current.tag] = cycle - 1;
            axi_state = 0;
          end
        end
      end
      3: begin
        if (ports.cfg_arready) axi_state = 4;
        axi_waited = 0;
      end
      4: begin
        if (!ports.cfg_rvalid) begin
          fail(axi_waited == 0 ? "cfg_rvalid not in the cycle after the read" : "cfg_rvalid fell before cfg_rready");
          axi_state = 0;
        end else begin
          if (ports.cfg_rresp != 2'b00) fail($sformatf("cfg_rresp %b", ports.cfg_rresp));
          if (axi_waited > 0 && ports.cfg_rdata != axi_held_data) fail("cfg_rdata changed before cfg_rready");
          axi_held_data = ports.cfg_rdata;
          axi_waited++;
          if (ports.cfg_rready) begin
            axi_result[axi_current.tag] = ports.cfg_rdata;
            axi_done_cycle[axi_current.tag] = cycle - 1;
            axi_state = 0;
          end
        end
      end
      default: ;
    endcase
  endfunction

  // CYCLE

  task step();
    if (background) background_traffic();
    drive_requests();
    accept_requests();
    axi_drive();
    ports.rst_n = rst_n_driven;
    ports.axi_rst_n = axi_rst_n_driven;
    if (!rst_n_driven && rst_n_previous) clk_reset_applied();
    @(ports.sampled);
    cycle++;
    clear_slots();
    monitor();
    axi_monitor();
    if (cycle > cycle_limit) begin
      fail($sformatf("test %s ran past its %0d cycles", test_name, cycle_limit));
      finish();
    end
  endtask

  task idle(int cycles);
    for (int i = 0; i < cycles; i++) step();
  endtask

  // rst_n is sampled low at the end of this cycle, and nothing in flight returns
  function void clk_reset_applied();
    load_queue[0].delete();
    load_queue[1].delete();
    flag_queue[0].delete();
    flag_queue[1].delete();
    conflicts.delete();
    model.clk_reset(cycle);

    // Whether rst_n clears the clk copy of the mask is not stated, so either
    // value is allowed until well after the reset
    model.way_disable_clk_reset(cycle, cycle + 64);
  endfunction

  // Blocking AXI transfers, with background traffic in the other slots
  task axi_write(bit [11:0] address, bit [31:0] data);
    int tag;
    tag = axi_enqueue(1'b1, address, data);
    while (!axi_done_cycle.exists(tag)) step();
  endtask

  task axi_read(bit [11:0] address, output bit [31:0] data);
    int tag;
    tag = axi_enqueue(1'b0, address, 32'd0);
    while (!axi_done_cycle.exists(tag)) step();
    data = axi_result[tag];
  endtask

  task axi_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    axi_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  // ERROR LOG CHECKS

  task check_error_log(string label);
    bit [31:0] count;
    bit [31:0] info;
    int corrected;
    int fatal;
    bit matched;
    idle(16);
    axi_read(REG_ERR_COUNT, count);
    axi_read(REG_ERR_INFO, info);
    corrected = int'(count[15:0]);
    fatal = int'(count[31:16]);
    if (corrected < model.corrected_min || corrected > model.corrected_max ||
        fatal < model.fatal_min || fatal > model.fatal_max) begin
      foreach (model.events[i]) begin
        $display("  possible event: fatal %0b source %0d bank %0d set %0h way %0d", model.events[i].fatal,
                 model.events[i].source, model.events[i].bank, model.events[i].set, model.events[i].way);
      end
    end
    if (corrected < model.corrected_min || corrected > model.corrected_max) begin
      fail($sformatf("%s: ERR_COUNT corrected %0d, expected %0d to %0d", label, corrected,
                     model.corrected_min, model.corrected_max));
    end
    if (fatal < model.fatal_min || fatal > model.fatal_max) begin
      fail($sformatf("%s: ERR_COUNT uncorrectable %0d, expected %0d to %0d", label, fatal,
                     model.fatal_min, model.fatal_max));
    end
    if (corrected + fatal == 0) begin
      if (info != 32'd0) fail($sformatf("%s: ERR_INFO %h with no error counted", label, info));
      return;
    end
    if (!info[0]) fail($sformatf("%s: ERR_INFO not valid after %0d errors", label, corrected + fatal));
    if (info[31] != (corrected + fatal > 1)) begin
      fail($sformatf("%s: ERR_INFO overflow %0b after %0d errors", label, info[31], corrected + fatal));
    end
    // Which of several close errors is captured is free, so any logged one matches
    if (model.info_any) return;
    matched = 1'b0;
    foreach (model.events[i]) begin
      if (info[1] == model.events[i].fatal && int'(info[3:2]) == model.events[i].source &&
          int'(info[6:4]) == model.events[i].bank && int'(info[15:8]) == model.events[i].set &&
          int'(info[17:16]) == model.events[i].way) begin
        matched = 1'b1;
      end
    end
    if (!matched) fail($sformatf("%s: ERR_INFO %h matches no logged error", label, info));
  endtask

  task expect_error_counts(string label, int corrected, int fatal);
    if (model.corrected_min != corrected || model.corrected_max != corrected ||
        model.fatal_min != fatal || model.fatal_max != fatal) begin
      fail($sformatf("%s: model counts %0d..%0d corrected and %0d..%0d uncorrectable, case expects %0d and %0d",
                     label, model.corrected_min, model.corrected_max, model.fatal_min, model.fatal_max,
                     corrected, fatal));
    end
    check_error_log(label);
  endtask

  task clear_errors();
    axi_write(REG_ERR_CLEAR, 32'd1);
    idle(10);
    model.clear_log();
  endtask

  // RANDOM TRAFFIC

  typedef struct {
    int load_percent;
    int same_bank_percent;
    int store_percent;
    int fill_percent;
    int evict_percent;
    int forward_percent;
  } profile_t;

  profile_t profile;
  int       set_pool[$];

  typedef struct {
    int set;
    int way;
    int bank;
    int byte_address;
    int size;
  } recent_store_t;

  recent_store_t recent_stores[$];

  function bit utag_free(int set, bit [7:0] utag);
    for (int way = 0; way < WAYS; way++) begin
      if (model.lines[set][way].valid && model.lines[set][way].utag == utag) return 1'b0;
    end
    foreach (model.transitions[i]) begin
      if (model.transitions[i].set == set && model.transitions[i].old.valid &&
          model.transitions[i].old.utag == utag) return 1'b0;
    end
    return 1'b1;
  endfunction

  function bit [7:0] fresh_utag(int set);
    bit [7:0] utag;
    for (int attempt = 0; attempt < 64; attempt++) begin
      utag = 8'(rng.next());
      if (utag_free(set, utag)) return utag;
    end
    return 8'(rng.next());
  endfunction

  function bit line_busy(int set, int way);
    return model.in_transition(set, way) || model.eviction_waiting(set, way) ||
           (fill_slot.valid && int'(fill_slot.set) == set && int'(fill_slot.way) == way) ||
           (evict_slot.valid && int'(evict_slot.set) == set && int'(evict_slot.way) == way);
  endfunction

  function bit line_known(int set, int way);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (model.lines[set][way].words[bank].now.class_unknown) return 1'b0;
    end
    return 1'b1;
  endfunction

  function int random_set();
    if (set_pool.size() == 0) return rng.below(SETS);
    return set_pool[rng.below(set_pool.size())];
  endfunction

  function void use_sets(int first, int count);
    for (int set = first; set < first + count; set++) set_pool.push_back(set);
  endfunction

  // Groups of four sets that differ in set bits 5 and 7 alone, so that a
  // fault on one index bit makes two lines of the pool share a row
  function void use_scattered_sets(int groups);
    for (int group = 0; group < groups; group++) begin
      int value;
      int base;
      value = 8 * group + rng.below(8);
      base = (value & 'h1F) | ((value & 'h20) << 1);
      set_pool.push_back(base);
      set_pool.push_back(base | 'h20);
      set_pool.push_back(base | 'h80);
      set_pool.push_back(base | 'hA0);
    end
  endfunction

  function void random_load(int port, int bank_wanted, int bank_avoid);
    int set;
    int way;
    int bank;
    bit [7:0] utag;
    int kind;
    set = random_set();
    way = rng.below(4);
    bank = bank_wanted >= 0 ? bank_wanted : rng.below(8);
    if (bank == bank_avoid) bank = (bank + 1 + rng.below(7)) % 8;
    utag = 8'(rng.next());
    kind = rng.below(100);
    if (kind < profile.forward_percent && recent_stores.size() > 0) begin
      recent_store_t entry;
      entry = rng.chance(50) ? recent_stores[$] : recent_stores[rng.below(recent_stores.size())];
      if ((bank_wanted < 0 || entry.bank == bank_wanted) && entry.bank != bank_avoid) begin
        set_load(port, address_of(entry.set, entry.bank, entry.byte_address,
                                  model.lines[entry.set][entry.way].utag),
                 2'(rng.below(4)), rng.chance(30));
        return;
      end
    end
    if (kind < 80 && model.lines[set][way].valid) utag = model.lines[set][way].utag;
    set_load(port, address_of(set, bank, rng.below(8), utag), 2'(rng.below(4)), rng.chance(30));
  endfunction

  // A store to a random line, or to the line of the last store so that stores coalesce
  function void random_store(int bank_wanted, int coalesce_percent);
    int set;
    int way;
    int bank;
    int byte_address;
    int size;
    recent_store_t entry;
    for (int attempt = 0; attempt < 8; attempt++) begin
      set = random_set();
      way = rng.below(4);
      bank = bank_wanted >= 0 ? bank_wanted : rng.below(8);
      if (recent_stores.size() > 0 && rng.chance(coalesce_percent)) begin
        set = recent_stores[$].set;
        way = recent_stores[$].way;
        if (bank_wanted < 0) bank = recent_stores[$].bank;
      end
      if (!line_known(set, way) || line_busy(set, way)) continue;
      size = rng.below(4);
      byte_address = rng.below(8);
      set_store(set, bank, byte_address, 2'(size), way, rng.next());
      entry.set = set;
      entry.way = way;
      entry.bank = bank;
      entry.byte_address = byte_address;
      entry.size = size;
      recent_stores.push_back(entry);
      if (recent_stores.size() > 16) void'(recent_stores.pop_front());
      return;
    end
  endfunction

  function void random_fill();
    int set;
    int way;
    for (int attempt = 0; attempt < 8; attempt++) begin
      set = random_set();
      way = rng.below(4);
      if (model.lines[set][way].valid || line_busy(set, way)) continue;
      set_fill(set, way, fresh_utag(set), random_line());
      return;
    end
  endfunction

  function void random_evict();
    int set;
    int way;
    for (int attempt = 0; attempt < 8; attempt++) begin
      set = random_set();
      way = rng.below(4);
      if (!model.lines[set][way].valid || line_busy(set, way)) continue;
      set_evict(set, way);
      return;
    end
  endfunction

  function void background_traffic();
    int bank0;
    bank0 = -1;
    if (!load_slot[0].valid && rng.chance(profile.load_percent)) begin
      random_load(0, -1, -1);
    end
    if (load_slot[0].valid) bank0 = int'(model.load_sum(load_slot[0].base, load_slot[0].offset) >> 3) & 7;
    if (!load_slot[1].valid && rng.chance(profile.load_percent)) begin
      if (bank0 >= 0 && rng.chance(profile.same_bank_percent)) random_load(1, bank0, -1);
      else random_load(1, -1, bank0);
    end
    if (!store_slot.valid && ready_store && rng.chance(profile.store_percent)) random_store(-1, 30);
    if (!evict_slot.valid && ready_evict && rng.chance(profile.evict_percent)) random_evict();
    if (!fill_slot.valid && ready_fill && rng.chance(profile.fill_percent)) random_fill();
  endfunction

  function void set_profile(int load_percent, int same_bank_percent, int store_percent, int fill_percent,
                            int evict_percent, int forward_percent);
    profile.load_percent = load_percent;
    profile.same_bank_percent = same_bank_percent;
    profile.store_percent = store_percent;
    profile.fill_percent = fill_percent;
    profile.evict_percent = evict_percent;
    profile.forward_percent = forward_percent;
  endfunction

  // DIRECTED REQUESTS

  task do_fill(int set, int way, bit [7:0] utag, bit [511:0] data);
    for (int attempt = 0; attempt < 200; attempt++) begin
      set_fill(set, way, utag, data);
      step();
      if (fill_taken) return;
    end
    fail($sformatf("fill of set %0h way %0d never accepted", set, way));
  endtask

  task do_store(int set, int bank, int byte_address, bit [1:0] size, int way, bit [63:0] data);
    for (int attempt = 0; attempt < 200; attempt++) begin
      set_store(set, bank, byte_address, size, way, data);
      step();
      if (store_taken) return;
    end
    fail($sformatf("store to set %0h bank %0d never accepted", set, bank));
  endtask

  task do_evict(int set, int way);
    for (int attempt = 0; attempt < 200; attempt++) begin
      set_evict(set, way);
      step();
      if (evict_taken) return;
    end
    fail($sformatf("eviction of set %0h way %0d never accepted", set, way));
  endtask

  task wait_evictions();
    for (int i = 0; i < 400 && model.evictions.size() > 0; i++) step();
    if (model.evictions.size() > 0) fail("an eviction never returned");
  endtask

  // Every pending write drained and every eviction returned
  task settle();
    wait_evictions();
    idle(DRAIN_LIMIT + 8);
  endtask

  task fill_lines(int set_first, int set_count, int ways);
    for (int set = set_first; set < set_first + set_count; set++) begin
      for (int way = 0; way < ways; way++) begin
        if (!utag_free(set, 8'(set + 16 * way + 1))) continue;
        do_fill(set, way, 8'(set + 16 * way + 1), random_line());
      end
    end
  endtask

  task fill_pool(int ways);
    foreach (set_pool[i]) begin
      for (int way = 0; way < ways; way++) do_fill(set_pool[i], way, fresh_utag(set_pool[i]), random_line());
    end
  endtask

  task start();
    bit [31:0] value;
    rst_n_driven = 1'b0;
    axi_rst_n_driven = 1'b0;
    idle(6);
    rst_n_driven = 1'b1;
    axi_rst_n_driven = 1'b1;
    idle(6);
    axi_expect(REG_ID, ID_VALUE);
    axi_expect(REG_WAY_DISABLE, 32'd0, 32'hF);
    axi_expect(12'h7F0, 32'd0);
    axi_read(REG_ERR_COUNT, value);
    if (value != 32'd0) fail($sformatf("ERR_COUNT %h after reset", value));
  endtask

  function void finish();
    $display("FIGURE cycles %0d", cycle);
    $display("loads returned %0d, hit %0d, conflict %0d, forwarded %0d, evictions %0d", loads_returned, loads_hit,
             loads_conflicted, model.forwarded_hits, evictions_returned);
    if (load_queue[0].size() + load_queue[1].size() > 0) fail("loads without a response at the end");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  endfunction

  // LOAD CHECKS

  // A load on port 0, replayed after a conflict, with its flags
  task load_response(bit [21:0] sum, bit [1:0] size, bit sign, output response_t response);
    longint accepted;
    for (int attempt = 0; attempt < 16; attempt++) begin
      set_load(0, sum, size, sign);
      accepted = cycle;
      step();
      if (!load_taken[0]) continue;
      while (cycle < accepted + 6) step();
      response = last_response[0];
      if (response.cycle != accepted + 5 || !response.flags_seen) begin
        fail($sformatf("load of %h accepted in cycle %0d has no response", sum, accepted));
        return;
      end
      if (!response.conflict) return;
    end
    fail($sformatf("load of %h conflicted 16 times", sum));
  endtask

  task expect_load(string label, bit [21:0] sum, bit [1:0] size, bit hit, int way,
                   bit [63:0] data, bit error, bit fatal);
    response_t response;
    load_response(sum, size, 1'b0, response);
    if (response.hit != hit || (hit && (int'(response.way) != way || response.data != data)) ||
        response.error != error || response.fatal != fatal) begin
      fail($sformatf("%s: load of %h got hit %0b way %0d data %h error %0b fatal %0b, expected hit %0b way %0d data %h error %0b fatal %0b",
                     label, sum, response.hit, response.way, response.data, response.error, response.fatal,
                     hit, way, data, error, fatal));
    end
  endtask

  task expect_eviction(string label, int set, int way, bit [511:0] data, bit [7:0] error);
    do_evict(set, way);
    wait_evictions();
    if (last_eviction_data != data || last_eviction_error != error) begin
      fail($sformatf("%s: eviction of set %0h way %0d returned error %b, expected %b", label, set, way,
                     last_eviction_error, error));
      for (int bank = 0; bank < 8; bank++) begin
        if (last_eviction_data[64*bank +: 64] != data[64*bank +: 64]) begin
          fail($sformatf("%s: bank %0d returned %h, expected %h", label, bank,
                         last_eviction_data[64*bank +: 64], data[64*bank +: 64]));
        end
      end
    end
  endtask

  function bit [63:0] flip(bit [63:0] word, int first, int second = -1);
    if (first < 64) word[first] = ~word[first];
    if (second >= 0 && second < 64) word[second] = ~word[second];
    return word;
  endfunction

  // INJECTION

  function bit [31:0] inject_value(int bank, int first, int second, bit double_bit);
    return {13'd0, double_bit, 7'(second), 7'(first), 3'(bank), 1'b1};
  endfunction

  // Arms an injection and waits until the clk side holds it
  task arm_injection(int bank, int first, int second, bit double_bit);
    bit [31:0] value;
    axi_write(REG_INJECT, inject_value(bank, first, second, double_bit));
    idle(12);
    axi_read(REG_INJECT, value);
    if (!value[0]) fail("INJECT arm reads 0 before any array write");
  endtask

  task expect_injection_done(string label);
    bit [31:0] value;
    for (int i = 0; i < 16; i++) begin
      axi_read(REG_INJECT, value);
      if (!value[0]) return;
    end
    fail($sformatf("%s: INJECT arm still 1 after the corrupted write", label));
  endtask

  // WORKLOAD

  longint window_first;
  longint window_last;

  task test_workload();
    int debt[8];
    int banks[8];
    int count;
    int bank0;
    int bank1;
    int store_bank;
    longint loads_start;
    longint conflicts_start;
    longint stores_start;
    real load_rate;
    real store_rate;
    start();

    // Warm-up fills every way of sets 0 to 63 so that loads hit
    fill_lines(0, 64, 4);
    idle(16);

    // Throughput window, with banks drawn so that loads plus twice the stores stay within one a cycle
    for (int bank = 0; bank < 8; bank++) debt[bank] = 0;
    stores_start = stores_accepted;
    loads_start = loads_returned;
    conflicts_start = loads_conflicted;
    window_first = cycle;
    for (int i = 0; i < 2000; i++) begin
      int set;
      int way;
      for (int bank = 0; bank < 8; bank++) if (debt[bank] > 0) debt[bank]--;
      count = 0;
      for (int bank = 0; bank < 8; bank++) if (debt[bank] <= 1) begin banks[count] = bank; count++; end
      bank0 = banks[rng.below(count)];
      debt[bank0]++;
      count = 0;
      for (int bank = 0; bank < 8; bank++) if (debt[bank] <= 1 && bank != bank0) begin banks[count] = bank; count++; end
      bank1 = banks[rng.below(count)];
      debt[bank1]++;
      count = 0;
      for (int bank = 0; bank < 8; bank++) if (debt[bank] <= 1) begin banks[count] = bank; count++; end
      store_bank = count > 0 ? banks[rng.below(count)] : rng.below(8);
      set = rng.below(64);
      way = rng.below(4);
      set_load(0, address_of(set, bank0, rng.below(8), model.lines[set][way].utag), 2'(rng.below(4)), rng.chance(30));
      set = rng.below(64);
      way = rng.below(4);
      set_load(1, address_of(set, bank1, rng.below(8), model.lines[set][way].utag), 2'(rng.below(4)), rng.chance(30));
      set_store(rng.below(64), store_bank, rng.below(8), 2'(rng.below(4)), rng.below(4), rng.next());
      step();
      if (store_taken) debt[store_bank] += 2;
    end
    window_last = cycle - 1;
    idle(8);
    load_rate = real'((loads_returned - loads_start) - (loads_conflicted - conflicts_start)) /
                real'(window_last - window_first + 1);
    store_rate = real'(stores_accepted - stores_start) / real'(window_last - window_first + 1);
    if (loads_returned - loads_start != 2 * (window_last - window_first + 1)) begin
      fail($sformatf("workload window returned %0d loads in %0d cycles", loads_returned - loads_start,
                     window_last - window_first + 1));
    end
    $display("FIGURE load_rate %0.3f", load_rate);
    $display("FIGURE store_rate %0.3f", store_rate);

    // Power phase with fills and evictions over twice the sets
    use_sets(0, 64);
    use_sets(128, 64);
    background = 1'b1;
    set_profile(95, 0, 70, 30, 25, 10);
    idle(1500);
    background = 1'b0;
    settle();
    expect_error_counts("workload", 0, 0);
    axi_expect(REG_WAY_STATUS, {24'd0, model.ways_in_use(), 4'h0}, 32'hFF);
  endtask

  // RANDOM MIX

  // A load on the bank in every cycle holds off its drains, so stores build
  // up towards the high-water mark and drain only when due
  task hog_bank(int bank, int cycles);
    int set;
    int way;
    longint first;
    longint stores_start;
    longint stalls_start;
    longint forwarded_start;
    first = cycle;
    stores_start = stores_accepted;
    stalls_start = store_stalls;
    forwarded_start = model.forwarded_hits;
    for (int i = 0; i < cycles; i++) begin
      set = random_set();
      way = rng.below(4);
      set_load(0, address_of(set, bank, rng.below(8), model.lines[set][way].utag), 2'(rng.below(4)), rng.chance(30));
      random_load(1, -1, bank);
      if (ready_store && rng.chance(90)) random_store(bank, 5);
      step();
    end
    $display("hog bank %0d for %0d cycles: %0d stores, %0d cycles with lsu_st_ready low, %0d forwarded", bank,
             cycle - first, stores_accepted - stores_start, store_stalls - stalls_start,
             model.forwarded_hits - forwarded_start);
  endtask

  task test_random();
    start();
    use_scattered_sets(8);
    fill_pool(3);
    idle(8);

    background = 1'b1;
    set_profile(75, 25, 45, 6, 4, 25);
    idle(1500);
    for (int bank = 0; bank < 8; bank++) hog_bank(bank, 80);
    idle(300);

    // Without stores, a conflict needs a fill, an eviction or the other port
    set_profile(80, 25, 0, 5, 4, 0);
    idle(DRAIN_LIMIT + 300);
    set_profile(70, 20, 60, 3, 2, 40);
    idle(800);

    background = 1'b0;
    settle();
    expect_error_counts("random", 0, 0);
    axi_expect(REG_WAY_STATUS, {24'd0, model.ways_in_use(), 4'h0}, 32'hFF);
  endtask

  // RESETS

  task test_reset_clk();
    bit done[4];
    bit [511:0] lines[16];
    start();
    fill_lines(0, 16, 4);
    use_sets(0, 16);
    background = 1'b1;
    set_profile(70, 20, 40, 5, 3, 20);
    idle(300);

    // rst_n alone, with requests still offered and an AXI read across it
    held_tag = axi_enqueue(1'b0, REG_ID, 32'd0);
    rst_n_driven = 1'b0;
    idle(5);
    background = 1'b0;
    rst_n_driven = 1'b1;

    // One request on every port from the first cycle after the reset
    void'(axi_enqueue(1'b0, REG_ERR_COUNT, 32'd0));
    void'(axi_enqueue(1'b1, REG_WAY_DISABLE, 32'd0));
    for (int i = 0; i < 4; i++) done[i] = 1'b0;
    for (int attempt = 0; attempt < 3; attempt++) begin
      if (!done[0]) set_load(0, address_of(2, 5, 0, model.lines[2][1].utag), 2'd3, 1'b0);
      if (!done[1]) set_store(3, 2, 4, 2'd2, 0, rng.next());
      if (!done[2]) set_fill(5, 0, 8'hA5, random_line());
      if (!done[3]) set_evict(4, 2);
      step();
      done[0] |= load_taken[0];
      done[1] |= store_taken;
      done[2] |= fill_taken;
      done[3] |= evict_taken;
    end
    for (int i = 0; i < 4; i++) if (!done[i]) fail($sformatf("request %0d not accepted within two cycles of rst_n", i));
    while (!axi_done_cycle.exists(held_tag)) step();
    if (axi_result[held_tag] != ID_VALUE) fail("ID read across rst_n returned a wrong value");
    wait_evictions();
    idle(20);

    // DR2 fills of one way of many sets after the reset, beside the other ways' stale micro-tags
    for (int set = 0; set < 16; set++) begin
      lines[set] = random_line();
      do_fill(set, 0, 8'(set + 16 + 1), lines[set]);
    end
    idle(8);
    for (int set = 0; set < 16; set++) begin
      expect_load("DR2 way 0", address_of(set, set % 8, 0, 8'(set + 16 + 1)), 2'd3, 1'b1, 0,
                  lines[set][64*(set % 8) +: 64], 1'b0, 1'b0);
      expect_load("DR2 stale way 2", address_of(set, (set + 3) % 8, 0, 8'(set + 32 + 1)), 2'd3, 1'b0, 0,
                  64'd0, 1'b0, 1'b0);
      expect_load("DR2 stale way 3", address_of(set, (set + 5) % 8, 0, 8'(set + 48 + 1)), 2'd3, 1'b0, 0,
                  64'd0, 1'b0, 1'b0);
    end
    for (int set = 32; set < 40; set++) begin
      expect_load("DR2 unfilled", address_of(set, set % 8, 0, 8'h00), 2'd3, 1'b0, 0, 64'd0, 1'b0, 1'b0);
      expect_load("DR2 unfilled", address_of(set, set % 8, 0, 8'hFF), 2'd3, 1'b0, 0, 64'd0, 1'b0, 1'b0);
    end

    background = 1'b1;
    set_profile(70, 20, 40, 5, 3, 20);
    idle(600);
    background = 1'b0;
    settle();
    expect_error_counts("reset_clk", 0, 0);
  endtask

  // axi_rst_n changes in the first clk cycle of an axi_clk cycle
  task axi_reset_pulse(int axi_cycles);
    while (!ports.axi_clk) step();
    axi_rst_n_driven = 1'b0;
    model.way_disable_reset(cycle, cycle + 2 * axi_cycles + 16);
    for (int bank = 0; bank < 8; bank++) model.inject_armed[bank] = 1'b0;
    model.inject_register = 32'd0;
    idle(2 * axi_cycles);
    axi_queue.delete();
    axi_rst_n_driven = 1'b1;
  endtask

  task test_reset_axi();
    bit [511:0] line;
    bit [31:0] value;
    start();
    fill_lines(0, 16, 4);
    axi_write(REG_WAY_DISABLE, 32'h5);
    use_sets(0, 16);

    // A corrected error in the clk-domain log, which the AXI reset keeps
    line = random_line();
    arm_injection(3, 17, 0, 1'b0);
    do_fill(20, 1, 8'h21, line);
    expect_injection_done("reset_axi");
    expect_load("reset_axi injected", address_of(20, 3, 0, 8'h21), 2'd3, 1'b1, 1, flip(line[64*3 +: 64], 17),
                1'b1, 1'b0);
    idle(30);
    expect_error_counts("before axi_rst_n", 2, 0);

    // An armed injection that no write consumes is dropped by the reset
    arm_injection(6, 5, 0, 1'b0);

    background = 1'b1;
    set_profile(70, 20, 0, 0, 0, 0);
    idle(100);
    void'(axi_enqueue(1'b0, REG_ERR_COUNT, 32'd0));
    idle(1);
    axi_reset_pulse(4);

    // A write and a read in the first AXI cycle after the reset
    void'(axi_enqueue(1'b1, REG_WAY_DISABLE, 32'h2));
    axi_read(REG_WAY_DISABLE, value);
    if (value[3:0] != 4'h2) fail($sformatf("WAY_DISABLE reads %h after the first write", value));
    axi_expect(REG_INJECT, 32'd0, 32'h1);
    idle(20);

    // The dropped injection corrupts nothing
    background = 1'b0;
    line = random_line();
    do_fill(21, 3, 8'h31, line);
    idle(8);
    expect_load("dropped injection", address_of(21, 6, 0, 8'h31), 2'd3, 1'b1, 3, line[64*6 +: 64],
                1'b0, 1'b0);

    background = 1'b1;
    set_profile(70, 20, 40, 5, 3, 20);
    idle(400);
    background = 1'b0;
    settle();
    expect_error_counts("after axi_rst_n", 2, 0);
    axi_write(REG_WAY_DISABLE, 32'h0);
  endtask

  // RANDOM ERROR INJECTION

  task test_ecc();
    start();
    fill_lines(0, 16, 4);
    idle(8);

    // Every bank with a correctable error that a scrub repairs, and an uncorrectable one
    for (int bank = 0; bank < 8; bank++) begin
      bit [511:0] line;
      bit [511:0] second_line;
      int first;
      int second;
      bit [7:0] utag;
      line = random_line();
      second_line = random_line();
      first = rng.below(72);
      second = (first + 1 + rng.below(71)) % 72;
      utag = 8'(8'h80 + bank);
      $display("bank sweep: bank %0d bits %0d %0d", bank, first, second);
      arm_injection(bank, first, 0, 1'b0);
      do_fill(128 + bank, 0, utag, line);
      expect_injection_done("bank sweep single");
      expect_load("bank sweep single", address_of(128 + bank, bank, 0, utag), 2'd3, 1'b1, 0,
                  flip(line[64*bank +: 64], first), 1'b1, 1'b0);

      // The scrub is due at the latest once it is 64 cycles old
      idle(80);
      expect_load("bank sweep scrubbed", address_of(128 + bank, bank, 0, utag), 2'd3, 1'b1, 0,
                  line[64*bank +: 64], 1'b0, 1'b0);
      arm_injection(bank, first, second, 1'b1);
      do_fill(128 + bank, 1, utag + 8'h10, second_line);
      expect_injection_done("bank sweep double");
      expect_load("bank sweep double", address_of(128 + bank, bank, 0, utag + 8'h10), 2'd3, 1'b1, 1,
                  flip(second_line[64*bank +: 64], first, second), 1'b1, 1'b1);
      expect_eviction("bank sweep single", 128 + bank, 0, line, 8'h00);
      second_line[64*bank +: 64] = flip(second_line[64*bank +: 64], first, second);
      expect_eviction("bank sweep double", 128 + bank, 1, second_line, 8'(1 << bank));
    end
    settle();
    expect_error_counts("bank sweep", 16, 16);
    clear_errors();
    for (int iteration = 0; iteration < 10; iteration++) begin
      int kind;
      int bank;
      int first;
      int second;
      int set;
      int way;
      bit [511:0] line;
      kind = rng.below(4);
      bank = rng.below(8);
      first = rng.below(72);
      second = (first + 1 + rng.below(71)) % 72;
      set = 64 + iteration;
      way = rng.below(4);
      line = random_line();
      $display("ecc iteration %0d: kind %0d bank %0d bits %0d %0d set %0h way %0d", iteration, kind, bank, first,
               second, set, way);
      case (kind)
        0, 1: begin
          arm_injection(bank, first, second, kind == 1);
          do_fill(set, way, 8'(iteration + 1), line);
          expect_injection_done("fill injection");
        end
        2: begin
          do_fill(set, way, 8'(iteration + 1), line);
          idle(10);
          arm_injection(bank, first, second, rng.chance(50));
          do_store(set, bank, rng.below(8), 2'(rng.below(3)), way, rng.next());
          idle(20);
          expect_injection_done("drain injection");
        end
        default: begin
          arm_injection(bank, first, second, 1'b0);
          do_fill(set, way, 8'(iteration + 1), line);
          expect_injection_done("fill injection");
          idle(10);
          arm_injection(bank, first, second, 1'b0);
          for (int i = 0; i < 4; i++) begin
            set_load(0, address_of(set, bank, rng.below(8), 8'(iteration + 1)), 2'(rng.below(4)), 1'b0);
            idle(1);
          end
          idle(40);
          expect_injection_done("scrub injection");
        end
      endcase

      // Loads, a store and more loads on the damaged word
      for (int i = 0; i < 6; i++) begin
        set_load(0, address_of(set, bank, rng.below(8), 8'(iteration + 1)), 2'(rng.below(4)), rng.chance(50));
        set_load(1, address_of(set, (bank + 1 + rng.below(7)) % 8, rng.below(8), 8'(iteration + 1)),
                 2'(rng.below(4)), 1'b0);
        if (i == 2 && rng.chance(60)) set_store(set, bank, rng.below(8), 2'(rng.below(4)), way, rng.next());
        step();
        idle(rng.below(12));
      end
      idle(20);
      if (rng.chance(70)) do_evict(set, way);
      settle();
      check_error_log($sformatf("ecc iteration %0d", iteration));
      if (rng.chance(40)) clear_errors();
    end
  endtask

  // Every codeword bit of every bank as a single error on a fill, found by a
  // load and corrected by the scrub or the eviction. Banks alternate so that
  // a bank's scrub is written long before its next injection is armed.
  task test_ecc_sweep();
    start();
    for (int bit_index = 0; bit_index < 72; bit_index++) begin
      for (int bank = 0; bank < 8; bank++) begin
        int set;
        int way;
        bit [7:0] utag;
        bit [511:0] line;
        int case_index;
        case_index = 8 * bit_index + bank;
        set = case_index % SETS;
        way = case_index / SETS;
        utag = fresh_utag(set);
        line = random_line();
        axi_write(REG_INJECT, inject_value(bank, bit_index, 0, 1'b0));
        idle(6);
        do_fill(set, way, utag, line);
        expect_injection_done("ecc sweep");
        set_load(0, address_of(set, bank, rng.below(8), utag), 2'(rng.below(4)), rng.chance(50));
        step();
        set_load(0, address_of(set, bank, 0, utag), 2'd3, 1'b0);
        set_evict(set, way);
        step();
        while (!evict_taken) begin
          set_evict(set, way);
          step();
        end
      end
    end
    settle();
    check_error_log("ecc sweep");
  endtask

  // WAY DISABLE

  task test_way_disable();
    bit [3:0] mask;
    start();
    fill_lines(0, 32, 4);
    use_sets(0, 32);
    background = 1'b1;
    set_profile(85, 20, 30, 3, 3, 15);
    mask = 4'h0;
    for (int i = 0; i < 10; i++) begin
      idle(60 + rng.below(80));
      mask = 4'(rng.next());
      axi_write(REG_WAY_DISABLE, {28'd0, mask});
      idle(16);
      axi_expect(REG_WAY_DISABLE, {28'd0, mask}, 32'hF);
    end
    background = 1'b0;
    settle();
    axi_expect(REG_WAY_STATUS, {24'd0, model.ways_in_use(), mask}, 32'hFF);
    axi_write(REG_WAY_DISABLE, 32'h0);
    idle(16);
    expect_error_counts("way_disable", 0, 0);
  endtask

  // DIRECTED: ORDERING AND THROUGHPUT

  task test_directed_order();
    bit [511:0] lines[4];
    bit [511:0] expected;
    bit [63:0] data;
    longint accepted;
    start();
    fill_lines(0, 128, 2);
    idle(8);

    // Loads in the cycles after a store in every bank read its bytes from the merge buffer
    for (int bank = 0; bank < 8; bank++) begin
      int set;
      set = 8 * bank + 3;
      do_store(set, bank, 0, 2'd3, 0, rng.next());
      for (int i = 0; i < 6; i++) begin
        set_load(0, address_of(set, bank, rng.below(8), model.lines[set][0].utag), 2'(rng.below(4)), rng.chance(50));
        set_load(1, address_of(set ^ 32, bank ^ 1, 0, model.lines[set ^ 32][0].utag), 2'd3, 1'b0);
        case (i)
          0: set_store(set ^ 32, bank, 0, 2'd3, 0, rng.next());
          1: set_store(set, bank, 2, 2'd1, 0, rng.next());
          2: set_store(set, bank, 5, 2'd0, 1, rng.next());
          3: set_store(set ^ 64, bank, 4, 2'd2, 0, rng.next());
          default: ;
        endcase
        step();
      end
      set_load(0, address_of(set ^ 32, bank, 0, model.lines[set ^ 32][0].utag), 2'd3, 1'b0);
      step();
      set_load(0, address_of(set ^ 64, bank, 0, model.lines[set ^ 64][0].utag), 2'd3, 1'b0);
      step();
      set_load(0, address_of(set, bank, 0, model.lines[set][1].utag), 2'd3, 1'b0);
      set_load(1, address_of(set, (bank + 1) % 8, 0, model.lines[set][0].utag), 2'd3, 1'b0);
      step();
      set_load(0, address_of(set, bank, 0, model.lines[set][0].utag), 2'd3, 1'b0);
      step();
    end
    idle(8);
    if (model.forwarded_hits < 24) fail($sformatf("only %0d loads needed forwarding", model.forwarded_hits));

    // DR1 fill into a set while two other ways of that set drain, in every bank and at every spacing
    for (int spacing = 0; spacing < 8; spacing++) begin
      int set;
      int bank;
      set = 200 + spacing;
      bank = (spacing + 2) % 8;
      lines[0] = random_line();
      lines[1] = random_line();
      lines[2] = random_line();
      do_fill(set, 0, 8'h10, lines[0]);
      do_fill(set, 1, 8'h11, lines[1]);
      idle(8);
      data = rng.next();
      do_store(set, bank, 3, 2'd0, 0, data);
      lines[0][64*bank + 24 +: 8] = data[7:0];
      do_store(set, bank, 0, 2'd3, 1, data);
      lines[1][64*bank +: 64] = data;
      idle(spacing);
      do_fill(set, 2, 8'h12, lines[2]);
      idle(10);
      for (int way = 0; way < 3; way++) begin
        expect_load("DR1", address_of(set, bank, 0, 8'(8'h10 + way)), 2'd3, 1'b1, way,
                    lines[way][64*bank +: 64], 1'b0, 1'b0);
      end
      for (int way = 0; way < 3; way++) expect_eviction("DR1", set, way, lines[way], 8'h00);
    end
    expect_error_counts("DR1", 0, 0);

    // DR3 load stream on the bank of a pending store, and an eviction of that line
    lines[0] = random_line();
    do_fill(210, 0, 8'h40, lines[0]);
    settle();
    data = rng.next();
    set_store(210, 3, 0, 2'd3, 0, data);
    set_load(0, address_of(17, 3, 0, model.lines[17][0].utag), 2'd3, 1'b0);
    step();
    if (!store_taken) fail("DR3 store not accepted");
    lines[0][64*3 +: 64] = data;
    for (int i = 0; i < 60; i++) begin
      set_load(0, address_of(i % 64, 3, 0, model.lines[i % 64][0].utag), 2'd3, 1'b0);
      if (i == 1) set_evict(210, 0);
      step();
      if (i == 1 && !evict_taken) fail("DR3 eviction not accepted");
    end
    wait_evictions();
    if (last_eviction_latency > EVICT_BOUND) fail("DR3 eviction latency");
    if (last_eviction_data != lines[0]) fail("DR3 eviction lost the pending store");

    // A store, an eviction and a fill of one line accepted in one cycle
    lines[0] = random_line();
    lines[1] = random_line();
    do_fill(211, 1, 8'h51, lines[0]);
    settle();
    while (!(ready_store && ready_evict && ready_fill)) step();
    data = rng.next();
    set_store(211, 6, 0, 2'd3, 1, data);
    set_evict(211, 1);
    set_fill(211, 1, 8'h52, lines[1]);
    accepted = cycle;
    step();
    if (!(store_taken && evict_taken && fill_taken)) fail("store, eviction and fill not accepted together");
    expected = lines[0];
    expected[64*6 +: 64] = data;
    wait_evictions();
    if (last_eviction_data != expected) fail("eviction in the cycle of a fill lost the store or returned the new line");
    idle(8);
    expect_load("fill after eviction", address_of(211, 6, 0, 8'h52), 2'd3, 1'b1, 1, lines[1][64*6 +: 64],
                1'b0, 1'b0);
    expect_load("old line gone", address_of(211, 6, 0, 8'h51), 2'd3, 1'b0, 0, 64'd0, 1'b0, 1'b0);

    // DR7 store stream in one bank with a 64-byte stride, measured after the buffer has filled
    begin
      longint stores_start;
      real rate;
      for (int i = 0; i < 40; i++) begin
        set_store(i, 5, 0, 2'd3, 0, rng.next());
        step();
      end
      stores_start = stores_accepted;
      for (int i = 0; i < 240; i++) begin
        set_store(40 + int'(stores_accepted - stores_start) % 88, 5, 0, 2'd3, 0, rng.next());
        step();
      end
      rate = real'(stores_accepted - stores_start) / 240.0;
      $display("FIGURE single_bank_store_rate %0.3f", rate);
      if (rate < 0.49) fail($sformatf("DR7 single-bank store rate %0.3f is below 0.5", rate));
      settle();
      for (int set = 0; set < 128; set++) begin
        set_load(0, address_of(set, 5, 0, model.lines[set][0].utag), 2'd3, 1'b0);
        step();
      end
      idle(8);
    end

    // Way disable of a line with a drained store
    lines[0] = random_line();
    do_fill(220, 2, 8'h77, lines[0]);
    data = rng.next();
    do_store(220, 4, 0, 2'd3, 2, data);
    lines[0][64*4 +: 64] = data;
    settle();
    axi_write(REG_WAY_DISABLE, 32'h4);
    idle(9);
    if (ports.lsu_way_disable != 4'h4) fail("lsu_way_disable does not show way 2");
    axi_expect(REG_WAY_STATUS, 32'h4, 32'hF);
    expect_load("disabled way", address_of(220, 4, 0, 8'h77), 2'd3, 1'b0, 0, 64'd0, 1'b0, 1'b0);
    expect_eviction("disabled way", 220, 2, lines[0], 8'h00);
    axi_write(REG_WAY_DISABLE, 32'h0);
    idle(9);

    // Way 3 of every set, a few evictions, then a load of every set
    for (int set = 0; set < SETS; set++) do_fill(set, 3, fresh_utag(set), random_line());
    for (int i = 0; i < 4; i++) do_evict(rng.below(SETS), 3);
    wait_evictions();
    for (int set = 0; set < SETS; set += 2) begin
      set_load(0, address_of(set, rng.below(8), rng.below(8), model.lines[set][3].utag), 2'(rng.below(4)), 1'b0);
      set_load(1, address_of(set + 1, rng.below(8), rng.below(8), model.lines[set + 1][3].utag), 2'(rng.below(4)), 1'b0);
      step();
    end
    idle(8);
    settle();
    expect_error_counts("directed_order", 0, 0);
  endtask

  // MERGE BUFFER

  int buffer_entries;           // stores that one bank takes before lsu_st_ready falls
  int high_water;
  int round_set[$];             // lines of the bank's buffer in the current round
  int round_way[$];

  // A load on the bank on port 0 in every cycle, so that only due drains take its array
  function void stream_load(int bank);
    int set;
    int way;
    int pick;
    bit [1:0] size;
    if (round_set.size() > 0 && rng.chance(80)) begin
      pick = rng.below(round_set.size());
      set = round_set[pick];
      way = round_way[pick];
    end else begin
      set = rng.below(64);
      way = rng.below(4);
    end
    size = rng.chance(50) ? 2'd3 : 2'(rng.below(4));
    set_load(0, address_of(set, bank, rng.below(8), model.lines[set][way].utag), size, rng.chance(30));
    set = rng.below(64);
    way = rng.below(4);
    set_load(1, address_of(set, (bank + 1 + rng.below(7)) % 8, rng.below(8), model.lines[set][way].utag),
             2'(rng.below(4)), rng.chance(30));
  endfunction

  // Patterns: 0 a new line for every store, 1 two stores to each line, 2 every
  // third store to an earlier line of the round, 3 every store to one line
  task buffer_round(int bank, int round, int pattern);
    longint stream_first;
    longint first_store;
    longint fall;
    longint quiet_last;
    longint due_first;
    longint allocated_at[$];
    int stores;
    int set;
    int way;
    bit fresh;
    string label;
    label = $sformatf("bank %0d round %0d pattern %0d", bank, round, pattern);
    round_set.delete();
    round_way.delete();
    stream_first = cycle;
    for (int i = 0; i < 3; i++) begin
      stream_load(bank);
      step();
    end

    // Stores in every cycle until lsu_st_ready falls
    first_store = cycle;
    stores = 0;
    fall = -1;
    while (fall < 0 && stores < 56) begin
      longint accepted;
      stream_load(bank);
      fresh = 1'b1;
      set = (13 * round + 5 * allocated_at.size()) % 64;
      way = (allocated_at.size() + round) % 4;
      if (round_set.size() > 0) begin
        if ((pattern == 1 && stores % 2 == 1) || pattern == 3) begin
          set = round_set[$];
          way = round_way[$];
          fresh = 1'b0;
        end else if (pattern == 2 && stores % 3 == 2) begin
          int pick;
          pick = rng.below(round_set.size());
          set = round_set[pick];
          way = round_way[pick];
          fresh = 1'b0;
        end
      end
      set_store(set, bank, rng.below(8), 2'(rng.below(4)), way, rng.next());
      accepted = cycle;
      step();
      if (store_taken) begin
        stores++;
        if (fresh) begin
          round_set.push_back(set);
          round_way.push_back(way);
          allocated_at.push_back(accepted);
        end
      end
      if (!ready_store) fall = cycle;
    end

    // The first round measures the buffer, with one line a store
    if (high_water == 0) begin
      if (pattern != 0 || fall < 0 || stores < 8 || stores > 24) begin
        fail($sformatf("%s: lsu_st_ready fell after %0d stores to one bank, expected 8 to 24", label, stores));
        high_water = 5;
      end else begin
        buffer_entries = stores;
        high_water = stores - 3;
        $display("merge buffer: %0d stores accepted before lsu_st_ready fell, high-water mark %0d", stores,
                 high_water);
      end
    end

    // lsu_st_ready falls in the fourth cycle after the store that fills the buffer to its high-water mark
    quiet_last = first_store + 56;
    due_first = -1;
    if (allocated_at.size() >= high_water) begin
      due_first = allocated_at[high_water - 1];
      if (due_first < quiet_last) quiet_last = due_first;
      if (fall != due_first + 4) begin
        fail($sformatf("%s: store %0d to a new line accepted in cycle %0d, lsu_st_ready fell in cycle %0d", label,
                       high_water, due_first, fall));
      end
    end else if (fall >= 0) begin
      fail($sformatf("%s: lsu_st_ready fell in cycle %0d with %0d lines in the buffer", label, fall,
                     allocated_at.size()));
    end else if (fall < 0 && cycle < quiet_last) begin
      quiet_last = cycle - 1;
    end

    // Loads go on until every entry is due by age and has drained
    for (int i = 0; i < 64 + 3 * buffer_entries + 24; i++) begin
      stream_load(bank);
      step();
    end
    if (conflicts_between(stream_first, quiet_last) != 0) begin
      fail($sformatf("%s: %0d loads from cycle %0d to %0d conflicted with no drain due", label,
                     conflicts_between(stream_first, quiet_last), stream_first, quiet_last));
    end
    if (due_first >= 0 && conflicts_between(due_first + 1, due_first + 12) == 0) begin
      fail($sformatf("%s: no load conflicted after the buffer reached its high-water mark in cycle %0d", label,
                     due_first + 2));
    end

    // The youngest line has drained, so its eviction waits for nothing
    set = round_set[$];
    way = round_way[$];
    for (int attempt = 0; attempt < 8; attempt++) begin
      stream_load(bank);
      set_evict(set, way);
      step();
      if (evict_taken) break;
    end
    for (int i = 0; i < 40 && model.evictions.size() > 0; i++) begin
      stream_load(bank);
      step();
    end
    if (model.evictions.size() > 0) fail($sformatf("%s: eviction did not return", label));
    if (last_eviction_latency != 9) begin
      fail($sformatf("%s: eviction of set %0h way %0d took %0d cycles after a load stream longer than the age bound",
                     label, set, way, last_eviction_latency));
    end
    round_set.delete();
    round_way.delete();
    idle(8);
    do_fill(set, way, fresh_utag(set), random_line());
    idle(8);
  endtask

  // A fill over the line of an entry that is being drained, with stores to
  // that line in the two cycles after the fill. The depth puts the entry
  // behind as many others, and the delay sweeps the fill over its drain.
  task superseded_case(int bank, int depth, int delay);
    int set;
    int way;
    bit [7:0] utag;
    for (int i = 0; i < 2; i++) begin
      stream_load(bank);
      step();
    end
    for (int j = 0; j < depth; j++) begin
      stream_load(bank);
      set_store((5 * j + delay) % 64, bank, rng.below(8), 2'(rng.below(4)), j % 4, rng.next());
      step();
      if (!store_taken) fail($sformatf("superseded case depth %0d: store %0d not accepted", depth, j));
    end
    set = 96 + bank;
    way = (depth + delay) % 4;
    stream_load(bank);
    set_store(set, bank, rng.below(8), 2'(rng.below(4)), way, rng.next());
    step();
    for (int i = 0; i < 2; i++) begin
      stream_load(bank);
      step();
    end
    idle(delay);
    utag = fresh_utag(set);
    do_fill(set, way, utag, random_line());
    // The two stores take different halves of the doubleword, so neither hides the other
    set_store(set, bank, rng.below(4), 2'(rng.below(3)), way, rng.next());
    step();
    set_store(set, bank, 4 + rng.below(4), 2'(rng.below(3)), way, rng.next());
    step();
    idle(3);
    for (int i = 0; i < 3; i++) begin
      set_load(0, address_of(set, bank, 0, utag), 2'd3, 1'b0);
      step();
    end
    do_evict(set, way);
    wait_evictions();
    idle(2 * depth + 8);
  endtask

  task test_merge_buffer();
    start();
    fill_lines(0, 64, 4);
    for (int bank = 0; bank < 8; bank++) begin
      for (int way = 0; way < 4; way++) do_fill(96 + bank, way, fresh_utag(96 + bank), random_line());
    end
    idle(16);
    buffer_entries = 0;
    high_water = 0;

    // Every pattern in every bank, twice, with the ways of the lines rotated
    for (int round = 0; round < 8; round++) begin
      for (int bank = 0; bank < 8; bank++) buffer_round(bank, round, (round + bank) % 4);
    end
    settle();

    // Superseded entries at every depth below the high-water mark
    for (int bank = 0; bank < 8; bank++) begin
      for (int depth = bank; depth <= high_water - 2; depth += 8) begin
        for (int delay = (2 * depth > 4) ? 2 * depth - 4 : 0; delay <= 2 * depth + 6; delay++) begin
          superseded_case(bank, depth, delay);
        end
      end
    end
    settle();
    expect_error_counts("merge_buffer", 0, 0);
  endtask

  // BUFFER ENTRIES

  int burst_size;               // stores that an empty buffer takes before lsu_st_ready falls
  int burst_set[$];             // lines of the current burst, in the order they were stored
  int burst_way[$];
  int fills_sent;

  // Port 0 loads the bank in every cycle, so that a drain takes the array only when it is due
  function void hold_bank(int bank);
    int set;
    int way;
    set = rng.below(64);
    way = rng.below(4);
    set_load(0, address_of(set, bank, rng.below(8), model.lines[set][way].utag), 2'(rng.below(4)), rng.chance(30));
    random_load(1, -1, bank);
  endfunction

  function void load_line(int bank, int set, int way);
    set_load(0, address_of(set, bank, 0, model.lines[set][way].utag), 2'd3, 1'b0);
  endfunction

  // Stores to the listed lines, one a cycle, until lsu_st_ready falls, each line
  // loaded in the next cycle. The list keeps the lines that were accepted.
  task store_burst(int bank, bit whole, string label);
    int accepted;
    accepted = 0;
    while (accepted < burst_set.size()) begin
      hold_bank(bank);
      if (accepted > 0) load_line(bank, burst_set[accepted - 1], burst_way[accepted - 1]);
      if (whole) set_store(burst_set[accepted], bank, 0, 2'd3, burst_way[accepted], rng.next());
      else set_store(burst_set[accepted], bank, rng.below(8), 2'(rng.below(4)), burst_way[accepted], rng.next());
      step();
      if (store_taken) accepted++;
      if (!ready_store) break;
    end
    while (burst_set.size() > accepted) begin
      void'(burst_set.pop_back());
      void'(burst_way.pop_back());
    end
    if (burst_size == 0) begin
      burst_size = accepted;
      $display("buffer entries: an empty buffer took %0d stores before lsu_st_ready fell", accepted);
    end else if (accepted != burst_size) begin
      fail($sformatf("%s: an empty buffer took %0d stores before lsu_st_ready fell, the first one %0d", label,
                     accepted, burst_size));
    end
  endtask

  task quiet_eviction(int bank, int set, int way, string label);
    for (int attempt = 0; attempt < 16; attempt++) begin
      hold_bank(bank);
      set_evict(set, way);
      step();
      if (evict_taken) break;
    end
    if (!evict_taken) begin
      fail($sformatf("%s: eviction of set %0h way %0d not accepted", label, set, way));
      return;
    end
    for (int i = 0; i < 64 && model.evictions.size() > 0; i++) begin
      hold_bank(bank);
      step();
    end
    if (model.evictions.size() > 0) begin
      fail($sformatf("%s: eviction of set %0h way %0d did not return", label, set, way));
    end else if (last_eviction_latency != 9) begin
      fail($sformatf("%s: eviction of set %0h way %0d took %0d cycles with every entry older than the age limit",
                     label, set, way, last_eviction_latency));
    end
  endtask

  // Every entry of a full buffer drains once it is older than 64 cycles, with a
  // load on the bank in every cycle, so afterwards no eviction of its lines waits
  task aged_drains(int bank, int fill_cycles);
    string label;
    label = $sformatf("aged drains bank %0d after %0d cycles of fills", bank, fill_cycles);
    burst_set.delete();
    burst_way.delete();
    for (int k = 0; k < 32; k++) begin
      burst_set.push_back(64 + k);
      burst_way.push_back(0);
    end
    store_burst(bank, 1'b0, label);

    // A fill every second cycle keeps drains from reading, so that every entry
    // is older than twice the age limit when the buffer drains
    for (int i = 0; i < fill_cycles; i++) begin
      hold_bank(bank);
      if (ready_fill) begin
        int set;
        set = 128 + fills_sent % 128;
        set_fill(set, (fills_sent / 128) % 4, fresh_utag(set), random_line());
      end
      step();
      if (fill_taken) fills_sent++;
    end

    for (int i = 0; i < (fill_cycles > 0 ? 0 : 64) + 2 * burst_set.size() + 16; i++) begin
      hold_bank(bank);
      step();
    end
    for (int k = burst_set.size() - 1; k >= 0; k--) quiet_eviction(bank, burst_set[k], burst_way[k], label);
  endtask

  // A store merged into a line, then a load of the line in each of the next three
  // cycles, so that at least one of them finds the array free of drains
  task merge_store(int bank, int set, int way, string label);
    for (int attempt = 0; attempt < 200; attempt++) begin
      hold_bank(bank);
      set_store(set, bank, rng.below(8), 2'(rng.below(4)), way, rng.next());
      step();
      if (store_taken) break;
    end
    if (!store_taken) begin
      fail($sformatf("%s: store to set %0h way %0d never accepted", label, set, way));
      return;
    end
    for (int i = 0; i < 3; i++) begin
      load_line(bank, set, way);
      random_load(1, -1, bank);
      step();
    end
  endtask

  // Every entry is merged into while it is younger than the age limit, and loads
  // of its line see the bytes of both stores. The first store to a line writes
  // the whole doubleword, so that no byte of a wrongly merged pair passes unseen.
  task merge_every_entry(int bank);
    string label;
    int line;
    int last_set;
    int last_way;
    bit second;
    label = $sformatf("merge into every entry of bank %0d", bank);

    // Each line stored and merged into in the next cycle, until lsu_st_ready falls
    line = 0;
    second = 1'b0;
    last_set = -1;
    last_way = 0;
    while (line < 32) begin
      int set;
      int way;
      set = (7 * line + 11 * bank) % 64;
      way = line % 4;
      hold_bank(bank);
      if (last_set >= 0) load_line(bank, last_set, last_way);
      if (second) set_store(set, bank, rng.below(8), 2'(rng.below(4)), way, rng.next());
      else set_store(set, bank, 0, 2'd3, way, rng.next());
      step();
      if (store_taken) begin
        last_set = set;
        last_way = way;
        if (second) line++;
        second = !second;
      end
      if (!ready_store) break;
    end
    idle(2 * burst_size + 64);

    // The youngest entries of a full buffer, merged into once lsu_st_ready is back
    burst_set.delete();
    burst_way.delete();
    for (int k = 0; k < 32; k++) begin
      burst_set.push_back((7 * k + 11 * bank + 32) % 64);
      burst_way.push_back((k + 1) % 4);
    end
    store_burst(bank, 1'b1, label);
    for (int k = burst_set.size() - 1; k >= 0 && k >= burst_set.size() - 7; k--) begin
      merge_store(bank, burst_set[k], burst_way[k], label);
    end
    idle(2 * burst_size + 64);
  endtask

  // A store waits in the buffer behind a load in every cycle until an eviction of
  // its line makes it due. The drain reads in the cycle after the bank holds both
  // the eviction and the entry, because the choice is registered, which is the
  // third cycle after the eviction is accepted, or the fourth when the store is
  // accepted with it. The write follows three cycles after the read, evict_clear
  // two cycles after the write, evict_go one cycle later, and evict_data_valid
  // five cycles after evict_go.
  task waiting_eviction(int bank, int delay);
    string label;
    int set;
    int way;
    int expected;
    label = $sformatf("waiting eviction bank %0d, %0d cycles after the store", bank, delay);
    set = 120 + delay;
    way = 1;
    expected = (delay == 0) ? 15 : 14;

    // The idle eviction fields carry the same set and another way in the cycle
    // before the eviction, and the bank must take the way of the eviction itself
    hold_bank(bank);
    if (delay == 0) begin
      evict_slot.set = 8'(set);
      evict_slot.way = 2'(way ^ 1);
    end
    step();
    for (int i = 0; i <= delay; i++) begin
      hold_bank(bank);
      if (i == 0) set_store(set, bank, rng.below(8), 2'(rng.below(4)), way, rng.next());
      if (i == delay - 1) begin
        evict_slot.set = 8'(set);
        evict_slot.way = 2'(way ^ 1);
      end
      if (i == delay) set_evict(set, way);
      step();
      if (i == 0 && !store_taken) fail($sformatf("%s: store not accepted", label));
    end
    if (!evict_taken) begin
      fail($sformatf("%s: eviction not accepted", label));
      return;
    end
    for (int i = 0; i < 100 && model.evictions.size() > 0; i++) begin
      hold_bank(bank);
      step();
    end
    if (model.evictions.size() > 0) begin
      fail($sformatf("%s: eviction did not return", label));
    end else if (last_eviction_latency != expected) begin
      fail($sformatf("%s: evict_data_valid came %0d cycles after the eviction, expected %0d", label,
                     last_eviction_latency, expected));
    end
  endtask

  task test_buffer_entries();
    start();
    fill_lines(0, 64, 4);
    fill_lines(64, 64, 2);
    idle(16);
    burst_size = 0;
    fills_sent = 0;
    for (int bank = 0; bank < 8; bank++) begin
      aged_drains(bank, 0);
      aged_drains(bank, 104);
      merge_every_entry(bank);
      for (int delay = 0; delay < 4; delay++) waiting_eviction(bank, delay);
    end
    settle();
    expect_error_counts("buffer_entries", 0, 0);
  endtask

  // DIRECTED: ERROR CORRECTION

  task test_directed_ecc();
    bit [511:0] line;
    bit [63:0] word;
    bit [63:0] data;
    bit [31:0] value;
    response_t response;
    start();
    fill_lines(0, 16, 4);
    idle(8);
    clear_errors();

    // DR4 double-bit error, a partial store, then a load and an eviction
    line = random_line();
    arm_injection(2, 40, 41, 1'b1);
    axi_write(REG_INJECT, inject_value(5, 3, 9, 1'b0));
    axi_expect(REG_INJECT, inject_value(2, 40, 41, 1'b1), 32'h7FFFF);
    do_fill(100, 1, 8'h61, line);
    expect_injection_done("DR4");
    word = flip(line[64*2 +: 64], 40, 41);
    expect_load("DR4 before store", address_of(100, 2, 0, 8'h61), 2'd3, 1'b1, 1, word, 1'b1, 1'b1);
    data = rng.next();
    do_store(100, 2, 0, 2'd0, 1, data);
    word[7:0] = data[7:0];
    settle();
    expect_load("DR4 poison kept", address_of(100, 2, 0, 8'h61), 2'd3, 1'b1, 1, word, 1'b1, 1'b1);
    line[64*2 +: 64] = word;
    expect_eviction("DR4", 100, 1, line, 8'h04);
    settle();
    expect_error_counts("DR4", 0, 4);
    clear_errors();

    // A full doubleword store over a poisoned word clears the poison
    line = random_line();
    arm_injection(4, 3, 60, 1'b1);
    do_fill(101, 0, 8'h62, line);
    expect_injection_done("full store");
    data = rng.next();
    do_store(101, 4, 2, 2'd1, 0, data);
    settle();
    data = rng.next();
    do_store(101, 4, 0, 2'd3, 0, data);
    settle();
    line[64*4 +: 64] = data;
    expect_load("full store", address_of(101, 4, 0, 8'h62), 2'd3, 1'b1, 0, data, 1'b0, 1'b0);
    expect_eviction("full store", 101, 0, line, 8'h00);
    settle();
    expect_error_counts("full store", 0, 2);
    clear_errors();

    // DR5 correctable error, a pending store and a load of the word
    line = random_line();
    arm_injection(5, 50, 0, 1'b0);
    do_fill(102, 3, 8'h63, line);
    expect_injection_done("DR5");
    settle();
    data = rng.next();
    set_store(102, 5, 0, 2'd1, 3, data);
    step();
    if (!store_taken) fail("DR5 store not accepted");
    word = line[64*5 +: 64];
    word[15:0] = data[15:0];
    expect_load("DR5 pending", address_of(102, 5, 0, 8'h63), 2'd3, 1'b1, 3, flip(word, 50), 1'b1, 1'b0);
    settle();
    expect_load("DR5 after drain", address_of(102, 5, 0, 8'h63), 2'd3, 1'b1, 3, word, 1'b0, 1'b0);
    line[64*5 +: 64] = word;
    expect_eviction("DR5", 102, 3, line, 8'h00);
    settle();
    expect_error_counts("DR5", 2, 0);
    clear_errors();

    // A stuck cell, emulated by corrupting the scrub's own write, so the LSU evicts
    line = random_line();
    arm_injection(1, 12, 0, 1'b0);
    do_fill(103, 2, 8'h64, line);
    expect_injection_done("stuck cell fill");
    settle();
    arm_injection(1, 12, 0, 1'b0);
    expect_load("stuck cell first", address_of(103, 1, 0, 8'h64), 2'd3, 1'b1, 2, flip(line[64*1 +: 64], 12),
                1'b1, 1'b0);
    idle(30);
    expect_injection_done("stuck cell scrub");
    settle();
    expect_load("stuck cell replay", address_of(103, 1, 0, 8'h64), 2'd3, 1'b1, 2, flip(line[64*1 +: 64], 12),
                1'b1, 1'b0);
    idle(30);
    expect_eviction("stuck cell", 103, 2, line, 8'h00);
    settle();
    expect_error_counts("stuck cell", 4, 0);
    clear_errors();

    // Flags are suppressed when every loaded byte is forwarded
    line = random_line();
    arm_injection(0, 20, 22, 1'b1);
    do_fill(104, 0, 8'h65, line);
    expect_injection_done("forwarding");
    settle();
    data = rng.next();
    set_store(104, 0, 0, 2'd2, 0, data);
    step();
    set_load(0, address_of(104, 0, 0, 8'h65), 2'd2, 1'b0);
    set_load(1, address_of(104, 0, 4, 8'h65), 2'd2, 1'b0);
    step();
    idle(6);
    if (last_response[0].conflict || !last_response[0].hit || last_response[0].data != {32'd0, data[31:0]} ||
        last_response[0].error || last_response[0].fatal) begin
      fail($sformatf("forwarded load: hit %0b data %h error %0b fatal %0b", last_response[0].hit,
                     last_response[0].data, last_response[0].error, last_response[0].fatal));
    end
    if (!last_response[1].conflict) fail("load port 1 on the bank of port 0 did not conflict");
    settle();
    clear_errors();

    // DR6 uncorrectable loads on both clk phases, each counted once
    for (int i = 0; i < 4; i++) begin
      while (ports.axi_clk != (i % 2 == 0)) step();
      word = line[64*0 +: 64];
      word[31:0] = data[31:0];
      expect_load("DR6", address_of(104, 0, 0, 8'h65), 2'd3, 1'b1, 0, word, 1'b1, 1'b1);
      idle(16);
      axi_read(REG_ERR_COUNT, value);
      if (value != {16'(i + 1), 16'd0}) fail($sformatf("DR6: ERR_COUNT %h after %0d uncorrectable loads", value, i + 1));
      if (i == 0) check_error_log("DR6 single event");
    end
    check_error_log("DR6");
    clear_errors();

    // Loads that take some bytes from a pending store and the rest from an
    // uncorrectable word, at every store and load size and offset, in every
    // bank. One line takes the stores within bytes 0 to 3 and another those
    // within bytes 4 to 7, so no line has every byte stored before its full
    // store. A load on the bank in every cycle keeps each store pending.
    for (int bank = 0; bank < 8; bank++) begin
      for (int half = 0; half < 2; half++) begin
        int set;
        int first;
        bit [7:0] utag;
        set = 110 + bank;
        utag = 8'(8'h70 + 8 * half + bank);
        first = rng.below(72);
        arm_injection(bank, first, (first + 1 + rng.below(71)) % 72, 1'b1);
        do_fill(set, half, utag, random_line());
        expect_injection_done("partial forwarding");
        idle(4);
        for (int store_size = 0; store_size < 4; store_size++) begin
          for (int store_byte = 4 * half; store_byte < 4 * half + 4; store_byte += 1 << store_size) begin
            if (store_size == 3 && half == 0) continue;
            set_store(set, bank, store_size == 3 ? 0 : store_byte, 2'(store_size), half, rng.next());
            step();
            if (!store_taken) fail("partial forwarding: store not accepted");
            for (int load_size = 0; load_size < 4; load_size++) begin
              for (int load_byte = 0; load_byte < 8; load_byte += 1 << load_size) begin
                set_load(0, address_of(set, bank, load_byte, utag), 2'(load_size), rng.chance(30));
                step();
              end
            end
            idle(12);
          end
        end
      end
      settle();
      check_error_log($sformatf("partial forwarding bank %0d", bank));
      clear_errors();
    end

    // DR6 injection that corrupts exactly one write
    begin
      bit [511:0] second_line;
      line = random_line();
      second_line = random_line();
      arm_injection(7, 33, 0, 1'b0);
      do_fill(105, 0, 8'h66, line);
      do_fill(106, 0, 8'h67, second_line);
      expect_injection_done("DR6 injection");
      idle(8);
      expect_load("DR6 first write", address_of(105, 7, 0, 8'h66), 2'd3, 1'b1, 0, flip(line[64*7 +: 64], 33),
                  1'b1, 1'b0);
      expect_load("DR6 second write", address_of(106, 7, 0, 8'h67), 2'd3, 1'b1, 0, second_line[64*7 +: 64],
                  1'b0, 1'b0);
    end
    settle();
    expect_error_counts("DR6 injection", 2, 0);
    axi_write(REG_ERR_CLEAR, 32'd1);
    idle(10);
    model.clear_log();
    axi_expect(REG_ERR_COUNT, 32'd0);
    axi_expect(REG_ERR_INFO, 32'd0);
  endtask

  // MAIN
  task run();
    errors = 0;
    cycle = 0;
    cycle_limit = 30000;
    seed = 1;
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (test_name == "merge_buffer") cycle_limit = 90000;
    model = new();
    rng = new(seed);
    noise = new(seed + 1000);
    background = 1'b0;
    axi_state = 0;
    axi_next_tag = 0;
    axi_waited = 0;
    axi_held_data = 32'd0;
    last_fill_accepted = -10;
    loads_returned = 0;
    stores_accepted = 0;
    store_stalls = 0;
    loads_conflicted = 0;
    loads_hit = 0;
    evictions_returned = 0;
    clk_release = 0;
    axi_release = 0;
    rst_n_driven = 1'b0;
    rst_n_previous = 1'b0;
    axi_rst_n_driven = 1'b0;
    axi_rst_n_previous = 1'b0;
    for (int i = 0; i < 256; i++) begin
      history_store_ready[i] = 1'b0;
      history_fill_ready[i] = 1'b0;
      history_evict_ready[i] = 1'b0;
    end
    for (int port = 0; port < 2; port++) begin
      last_response[port].cycle = -100;
      last_response[port].flags_seen = 1'b0;
    end
    ready_lsu = 1'b0;
    ready_store = 1'b0;
    ready_fill = 1'b0;
    ready_evict = 1'b0;
    clear_slots();
    set_profile(70, 20, 40, 4, 3, 20);
    ports.rst_n = 1'b0;
    ports.axi_rst_n = 1'b0;
    ports.scan_en = 1'b0;
    ports.scan_in = '0;
    ports.cfg_awvalid = 1'b0;
    ports.cfg_wvalid = 1'b0;
    ports.cfg_arvalid = 1'b0;
    ports.cfg_bready = 1'b1;
    ports.cfg_rready = 1'b1;
    ports.cfg_awaddr = '0;
    ports.cfg_wdata = '0;
    ports.cfg_wstrb = '0;
    ports.cfg_araddr = '0;
    drive_requests();
    @(ports.sampled);
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "reset_clk": test_reset_clk();
      "reset_axi": test_reset_axi();
      "ecc": test_ecc();
      "way_disable": test_way_disable();
      "directed_order": test_directed_order();
      "directed_ecc": test_directed_ecc();
      "ecc_sweep": test_ecc_sweep();
      "merge_buffer": test_merge_buffer();
      "buffer_entries": test_buffer_entries();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  endtask

  function new(virtual careen_l1d_ports ports);
    this.ports = ports;
  endfunction

endclass

module careen_l1d_tb;

  careen_l1d_ports ports ();
  careen_l1d_bench bench;
  real period_ns;
  logic clk;
  logic axi_clk;

  assign ports.clk = clk;
  assign ports.axi_clk = axi_clk;

  // DUT INPUTS
  // Every input that the class drives reaches the DUT through a module variable, because the simulator
  // never re-evaluated netlist gates fed only by interface members that the class writes.
  logic           rst_n;
  logic           axi_rst_n;
  logic           lsu_ld0_valid;
  logic [21:0]    lsu_ld0_base;
  logic [21:0]    lsu_ld0_offset;
  logic [1:0]     lsu_ld0_size;
  logic           lsu_ld0_signed;
  logic           lsu_ld1_valid;
  logic [21:0]    lsu_ld1_base;
  logic [21:0]    lsu_ld1_offset;
  logic [1:0]     lsu_ld1_size;
  logic           lsu_ld1_signed;
  logic           lsu_st_valid;
  logic [13:0]    lsu_st_base;
  logic [13:0]    lsu_st_offset;
  logic [1:0]     lsu_st_size;
  logic [1:0]     lsu_st_way;
  logic [63:0]    lsu_st_data;
  logic           fill_valid;
  logic [7:0]     fill_set;
  logic [1:0]     fill_way;
  logic [7:0]     fill_utag;
  logic [511:0]   fill_data;
  logic           evict_valid;
  logic [7:0]     evict_set;
  logic [1:0]     evict_way;
  logic           cfg_awvalid;
  logic [11:0]    cfg_awaddr;
  logic           cfg_wvalid;
  logic [31:0]    cfg_wdata;
  logic [3:0]     cfg_wstrb;
  logic           cfg_bready;
  logic           cfg_arvalid;
  logic [11:0]    cfg_araddr;
  logic           cfg_rready;
  logic           scan_en;
  logic [9:0]     scan_in;

  always @(ports.rst_n) rst_n <= ports.rst_n;
  always @(ports.axi_rst_n) axi_rst_n <= ports.axi_rst_n;
  always @(ports.lsu_ld0_valid) lsu_ld0_valid <= ports.lsu_ld0_valid;
  always @(ports.lsu_ld0_base) lsu_ld0_base <= ports.lsu_ld0_base;
  always @(ports.lsu_ld0_offset) lsu_ld0_offset <= ports.lsu_ld0_offset;
  always @(ports.lsu_ld0_size) lsu_ld0_size <= ports.lsu_ld0_size;
  always @(ports.lsu_ld0_signed) lsu_ld0_signed <= ports.lsu_ld0_signed;
  always @(ports.lsu_ld1_valid) lsu_ld1_valid <= ports.lsu_ld1_valid;
  always @(ports.lsu_ld1_base) lsu_ld1_base <= ports.lsu_ld1_base;
  always @(ports.lsu_ld1_offset) lsu_ld1_offset <= ports.lsu_ld1_offset;
  always @(ports.lsu_ld1_size) lsu_ld1_size <= ports.lsu_ld1_size;
  always @(ports.lsu_ld1_signed) lsu_ld1_signed <= ports.lsu_ld1_signed;
  always @(ports.lsu_st_valid) lsu_st_valid <= ports.lsu_st_valid;
  always @(ports.lsu_st_base) lsu_st_base <= ports.lsu_st_base;
  always @(ports.lsu_st_offset) lsu_st_offset <= ports.lsu_st_offset;
  always @(ports.lsu_st_size) lsu_st_size <= ports.lsu_st_size;
  always @(ports.lsu_st_way) lsu_st_way <= ports.lsu_st_way;
  always @(ports.lsu_st_data) lsu_st_data <= ports.lsu_st_data;
  always @(ports.fill_valid) fill_valid <= ports.fill_valid;
  always @(ports.fill_set) fill_set <= ports.fill_set;
  always @(ports.fill_way) fill_way <= ports.fill_way;
  always @(ports.fill_utag) fill_utag <= ports.fill_utag;
  always @(ports.fill_data) fill_data <= ports.fill_data;
  always @(ports.evict_valid) evict_valid <= ports.evict_valid;
  always @(ports.evict_set) evict_set <= ports.evict_set;
  always @(ports.evict_way) evict_way <= ports.evict_way;
  always @(ports.cfg_awvalid) cfg_awvalid <= ports.cfg_awvalid;
  always @(ports.cfg_awaddr) cfg_awaddr <= ports.cfg_awaddr;
  always @(ports.cfg_wvalid) cfg_wvalid <= ports.cfg_wvalid;
  always @(ports.cfg_wdata) cfg_wdata <= ports.cfg_wdata;
  always @(ports.cfg_wstrb) cfg_wstrb <= ports.cfg_wstrb;
  always @(ports.cfg_bready) cfg_bready <= ports.cfg_bready;
  always @(ports.cfg_arvalid) cfg_arvalid <= ports.cfg_arvalid;
  always @(ports.cfg_araddr) cfg_araddr <= ports.cfg_araddr;
  always @(ports.cfg_rready) cfg_rready <= ports.cfg_rready;
  always @(ports.scan_en) scan_en <= ports.scan_en;
  always @(ports.scan_in) scan_in <= ports.scan_in;

  // DUT OUTPUTS
  logic           lsu_ready;
  logic           lsu_st_ready;
  logic           lsu_ld0_rvalid;
  logic [63:0]    lsu_ld0_data;
  logic [1:0]     lsu_ld0_way;
  logic           lsu_ld0_hit;
  logic           lsu_ld0_conflict;
  logic           lsu_ld0_ecc_error;
  logic           lsu_ld0_ecc_fatal;
  logic           lsu_ld1_rvalid;
  logic [63:0]    lsu_ld1_data;
  logic [1:0]     lsu_ld1_way;
  logic           lsu_ld1_hit;
  logic           lsu_ld1_conflict;
  logic           lsu_ld1_ecc_error;
  logic           lsu_ld1_ecc_fatal;
  logic [3:0]     lsu_way_disable;
  logic           fill_ready;
  logic           evict_ready;
  logic           evict_data_valid;
  logic [511:0]   evict_data;
  logic [7:0]     evict_error;
  logic           cfg_awready;
  logic           cfg_wready;
  logic           cfg_bvalid;
  logic [1:0]     cfg_bresp;
  logic           cfg_arready;
  logic           cfg_rvalid;
  logic [31:0]    cfg_rdata;
  logic [1:0]     cfg_rresp;
  logic [9:0]     scan_out;

  careen_l1d dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .lsu_ready        (lsu_ready),
    .lsu_ld0_valid    (lsu_ld0_valid),
    .lsu_ld0_base     (lsu_ld0_base),
    .lsu_ld0_offset   (lsu_ld0_offset),
    .lsu_ld0_size     (lsu_ld0_size),
    .lsu_ld0_signed   (lsu_ld0_signed),
    .lsu_ld1_valid    (lsu_ld1_valid),
    .lsu_ld1_base     (lsu_ld1_base),
    .lsu_ld1_offset   (lsu_ld1_offset),
    .lsu_ld1_size     (lsu_ld1_size),
    .lsu_ld1_signed   (lsu_ld1_signed),
    .lsu_st_ready     (lsu_st_ready),
    .lsu_st_valid     (lsu_st_valid),
    .lsu_st_base      (lsu_st_base),
    .lsu_st_offset    (lsu_st_offset),
    .lsu_st_size      (lsu_st_size),
    .lsu_st_way       (lsu_st_way),
    .lsu_st_data      (lsu_st_data),
    .lsu_ld0_rvalid   (lsu_ld0_rvalid),
    .lsu_ld0_data     (lsu_ld0_data),
    .lsu_ld0_way      (lsu_ld0_way),
    .lsu_ld0_hit      (lsu_ld0_hit),
    .lsu_ld0_conflict (lsu_ld0_conflict),
    .lsu_ld0_ecc_error(lsu_ld0_ecc_error),
    .lsu_ld0_ecc_fatal(lsu_ld0_ecc_fatal),
    .lsu_ld1_rvalid   (lsu_ld1_rvalid),
    .lsu_ld1_data     (lsu_ld1_data),
    .lsu_ld1_way      (lsu_ld1_way),
    .lsu_ld1_hit      (lsu_ld1_hit),
    .lsu_ld1_conflict (lsu_ld1_conflict),
    .lsu_ld1_ecc_error(lsu_ld1_ecc_error),
    .lsu_ld1_ecc_fatal(lsu_ld1_ecc_fatal),
    .lsu_way_disable  (lsu_way_disable),
    .fill_ready       (fill_ready),
    .fill_valid       (fill_valid),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_utag        (fill_utag),
    .fill_data        (fill_data),
    .evict_ready      (evict_ready),
    .evict_valid      (evict_valid),
    .evict_set        (evict_set),
    .evict_way        (evict_way),
    .evict_data_valid (evict_data_valid),
    .evict_data       (evict_data),
    .evict_error      (evict_error),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (cfg_araddr),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Both clocks change in one step of one process, so axi_clk rises exactly
  // with every second rising edge of clk.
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

  // Watchdog in simulated time, in case a run hangs outside the cycle loop
  initial begin
    #(100000.0 * 1.25);
    $display("MISMATCH watchdog expired in test %s", bench.test_name);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // Outputs reach the bench as one copy per cycle, taken mid-cycle
  always @(negedge clk) begin
    ports.lsu_ready = lsu_ready;
    ports.lsu_st_ready = lsu_st_ready;
    ports.lsu_ld0_rvalid = lsu_ld0_rvalid;
    ports.lsu_ld0_data = lsu_ld0_data;
    ports.lsu_ld0_way = lsu_ld0_way;
    ports.lsu_ld0_hit = lsu_ld0_hit;
    ports.lsu_ld0_conflict = lsu_ld0_conflict;
    ports.lsu_ld0_ecc_error = lsu_ld0_ecc_error;
    ports.lsu_ld0_ecc_fatal = lsu_ld0_ecc_fatal;
    ports.lsu_ld1_rvalid = lsu_ld1_rvalid;
    ports.lsu_ld1_data = lsu_ld1_data;
    ports.lsu_ld1_way = lsu_ld1_way;
    ports.lsu_ld1_hit = lsu_ld1_hit;
    ports.lsu_ld1_conflict = lsu_ld1_conflict;
    ports.lsu_ld1_ecc_error = lsu_ld1_ecc_error;
    ports.lsu_ld1_ecc_fatal = lsu_ld1_ecc_fatal;
    ports.lsu_way_disable = lsu_way_disable;
    ports.fill_ready = fill_ready;
    ports.evict_ready = evict_ready;
    ports.evict_data_valid = evict_data_valid;
    ports.evict_data = evict_data;
    ports.evict_error = evict_error;
    ports.cfg_awready = cfg_awready;
    ports.cfg_wready = cfg_wready;
    ports.cfg_bvalid = cfg_bvalid;
    ports.cfg_bresp = cfg_bresp;
    ports.cfg_arready = cfg_arready;
    ports.cfg_rvalid = cfg_rvalid;
    ports.cfg_rdata = cfg_rdata;
    ports.cfg_rresp = cfg_rresp;
    ports.scan_out = scan_out;
    -> ports.sampled;
  end

  initial begin
    bench = new(ports);
    bench.run();
  end

endmodule
