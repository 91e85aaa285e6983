`timescale 1ns/1ps

import l1d_model_pkg::*;

interface l1d_bank_evict_inputs;
  logic        clk;
  logic        rst_n;
  logic [1:0]  ld_sel;
  logic [1:0][7:0] ld_set;
  logic [1:0][7:0] ld_utag;
  logic [1:0][2:0] ld_byte;
  logic [1:0][1:0] ld_size;
  logic [1:0]  ld_signed;
  logic [1:0][3:0] ld_way_valid;
  logic        st_sel;
  logic [7:0]  st_set;
  logic [1:0]  st_way;
  logic [2:0]  st_byte;
  logic [1:0]  st_size;
  logic [63:0] st_data;
  logic [3:0]  way_disable;
  logic        inject_req;
  logic [6:0]  inject_bit_a;
  logic [6:0]  inject_bit_b;
  logic        inject_double;
  logic        scan_en;
  logic        scan_in;
  logic        fill_valid;
  logic [7:0]  fill_set;
  logic [1:0]  fill_way;
  logic [7:0]  fill_utag;
  logic [63:0] fill_data;
  logic        evict_req;
  logic [7:0]  evict_set;
  logic [1:0]  evict_way;
  logic        evict_go;
endinterface

// Outputs stand apart from the inputs, as in the top's gating bench, so that
// the simulator sees no loop through one interface.
interface l1d_bank_evict_outputs;
  logic        inject_ack;
  logic        rsp_conflict;
  logic        rsp_hit;
  logic [1:0]  rsp_way;
  logic [63:0] rsp_data;
  logic        rsp_ecc_error;
  logic        rsp_ecc_fatal;
  logic        mb_high;
  logic        err_valid;
  logic        err_fatal;
  logic [1:0]  err_source;
  logic [7:0]  err_set;
  logic [1:0]  err_way;
  logic        err_extra;
  logic        err_extra_fatal;
  logic        scan_out;
  logic        evict_clear;
  logic [63:0] evict_data;
  logic        evict_error;
endinterface

class l1d_bank_evict_bench;
  virtual l1d_bank_evict_inputs  ports;
  virtual l1d_bank_evict_outputs seen;
  real period_ns;

  // A store driven in cycle d sits in the request register in d+1. Its bytes
  // can merge into an entry whose drain has read already, which writes in
  // d+2 at the earliest, and the entry is valid to the end of that cycle.
  localparam int PENDING_MIN = 2;

  // A store's entry has surely been written this many cycles after it was
  // driven, with no fill in the meantime: an entry is due once 64 cycles old,
  // and every entry ahead of it takes at most two array cycles.
  localparam int PENDING_MAX = 150;

  localparam int CLEAR_WAIT_MAX = 200;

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
  // This bank's doubleword of each line, with every store driven so far, and
  // the codeword bits that an injection inverted
  bit        line_valid [256][4];
  bit [7:0]  line_utag [256][4];
  bit [63:0] word_data [256][4];
  bit [71:0] word_error [256][4];
  longint    last_store [256][4];
  bit [3:0]  mask;

  function bit [63:0] byte_bits(bit [7:0] byte_mask);
    bit [63:0] bits;
    for (int i = 0; i < 8; i++) bits[8*i +: 8] = {8{byte_mask[i]}};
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

  // REQUESTS OF THE CYCLE
  // Set by the test before each step, and cleared after it

  typedef struct {
    bit        valid;
    int        port;
    int        set;
    bit [7:0]  utag;
    int        byte_address;
    int        size;
    bit        sign;
  } load_request_t;

  typedef struct {
    bit        valid;
    int        set;
    int        way;
    int        byte_address;
    int        size;
    bit [63:0] data;
  } store_request_t;

  typedef struct {
    bit        valid;
    int        set;
    int        way;
    bit [7:0]  utag;
    bit [63:0] data;
  } fill_request_t;

  load_request_t  load_now;
  store_request_t store_now;
  fill_request_t  fill_now;
  bit             evict_req_now;
  bit             evict_go_now;
  int             evict_set_now;
  int             evict_way_now;
  bit             inject_now;
  int             inject_first;
  int             inject_second;
  bit             inject_double_now;

  // HISTORY
  // What was driven in each of the last cycles, by cycle modulo 16

  typedef struct {
    bit        load;
    int        load_port;
    int        load_set;
    bit        store;
    int        store_set;
    int        store_way;
    bit        fill;
    bit        evict_req;
    bit        evict_go;
    int        evict_set;
    int        evict_way;
    bit        clear_seen;
  } history_t;

  history_t history [16];

  function history_t past(int cycles_ago);
    return history[(cycle - cycles_ago) % 16];
  endfunction

  // EXPECTED RESPONSES

  typedef struct {
    longint    driven;
    bit        hit;
    bit [1:0]  way;
    bit [63:0] data;
    bit        error;
    bit        fatal;
    int        set;
  } load_expect_t;

  typedef struct {
    longint    go;
    int        set;
    int        way;
    bit [63:0] data;
    bit        error;
  } evict_expect_t;

  load_expect_t  loads[$];
  evict_expect_t evictions[$];
  bit            flags_due;
  bit            flags_error;
  bit            flags_fatal;

  // Counts for the idle checks
  int hits;
  int conflicts;
  int flagged;
  int events_load;
  int events_scrub;
  int events_other;
  int events_extra;
  int clear_checks;
  int clear_high_checks;
  int clear_low_checks;
  int clear_neighbour_checks;         // held high with a store of a neighbouring line at the inputs
  int evictions_done;
  longint last_fill;

  typedef struct {
    bit       fatal;
    int       source;
    int       set;
    int       way;
  } error_event_t;

  error_event_t events[$];

  // DRIVE

  function void drive();
    history_t now;
    for (int port = 0; port < 2; port++) begin
      bit mine;
      history_t previous;
      mine = load_now.valid && load_now.port == port;
      ports.ld_sel[port] = mine;
      ports.ld_set[port] = mine ? 8'(load_now.set) : 8'(noise.next());
      ports.ld_utag[port] = mine ? load_now.utag : 8'(noise.next());
      ports.ld_byte[port] = mine ? 3'(load_now.byte_address) : 3'(noise.next());
      ports.ld_size[port] = mine ? 2'(load_now.size) : 2'(noise.next());
      ports.ld_signed[port] = mine ? load_now.sign : noise.chance(50);

      // Valid bits of the load driven two cycles ago
      previous = past(2);
      if (previous.load && previous.load_port == port) begin
        for (int way = 0; way < 4; way++) ports.ld_way_valid[port][way] = line_valid[previous.load_set][way];
      end else begin
        ports.ld_way_valid[port] = 4'(noise.next());
      end
    end
    ports.st_sel = store_now.valid;
    ports.st_set = store_now.valid ? 8'(store_now.set) : 8'(noise.next());
    ports.st_way = store_now.valid ? 2'(store_now.way) : 2'(noise.next());
    ports.st_byte = store_now.valid ? 3'(store_now.byte_address) : 3'(noise.next());
    ports.st_size = store_now.valid ? 2'(store_now.size) : 2'(noise.next());
    ports.st_data = store_now.valid ? store_now.data : noise.next();
    ports.fill_valid = fill_now.valid;
    ports.fill_set = fill_now.valid ? 8'(fill_now.set) : 8'(noise.next());
    ports.fill_way = fill_now.valid ? 2'(fill_now.way) : 2'(noise.next());
    ports.fill_utag = fill_now.valid ? fill_now.utag : 8'(noise.next());
    ports.fill_data = fill_now.valid ? fill_now.data : noise.next();
    ports.evict_req = evict_req_now;
    ports.evict_go = evict_go_now;
    ports.evict_set = 8'(evict_set_now);
    ports.evict_way = 2'(evict_way_now);
    ports.inject_req = inject_now;
    ports.inject_bit_a = 7'(inject_first);
    ports.inject_bit_b = 7'(inject_second);
    ports.inject_double = inject_double_now;
    ports.way_disable = mask;

    now.load = load_now.valid;
    now.load_port = load_now.port;
    now.load_set = load_now.set;
    now.store = store_now.valid;
    now.store_set = store_now.set;
    now.store_way = store_now.way;
    now.fill = fill_now.valid;
    now.evict_req = evict_req_now;
    now.evict_go = evict_go_now;
    now.evict_set = evict_set_now;
    now.evict_way = evict_way_now;
    now.clear_seen = 1'b0;
    history[cycle % 16] = now;
  endfunction

  // A load sees every store driven in an earlier cycle, so its result is
  // taken before the store of its own cycle is applied
  function void apply_requests();
    if (load_now.valid) begin
      load_expect_t entry;
      int hit_way;
      hit_way = -1;
      for (int way = 0; way < 4; way++) begin
        if (line_valid[load_now.set][way] && line_utag[load_now.set][way] == load_now.utag && !mask[way]) hit_way = way;
      end
      entry.driven = cycle;
      entry.set = load_now.set;
      entry.hit = hit_way >= 0;
      entry.way = (hit_way >= 0) ? 2'(hit_way) : 2'd0;
      entry.data = 64'd0;
      entry.error = 1'b0;
      entry.fatal = 1'b0;
      if (hit_way >= 0) begin
        ecc_class_t kind;
        kind = code.classify(word_error[load_now.set][hit_way]);
        entry.data = extract(word_data[load_now.set][hit_way] ^ word_error[load_now.set][hit_way][63:0],
                             load_now.byte_address, load_now.size, load_now.sign);
        entry.error = kind != CLEAN;
        entry.fatal = kind == UNCORRECTABLE;
      end
      loads.push_back(entry);
    end
    if (store_now.valid) begin
      bit [63:0] bits;
      int aligned;
      if (word_error[store_now.set][store_now.way] != '0) begin
        fail($sformatf("bench: store to set %0h way %0d, which holds an error", store_now.set, store_now.way));
      end
      aligned = store_now.byte_address & ~((1 << store_now.size) - 1);
      bits = byte_bits(size_mask(store_now.byte_address, store_now.size));
      word_data[store_now.set][store_now.way] =
        (word_data[store_now.set][store_now.way] & ~bits) | ((store_now.data << (8 * aligned)) & bits);
      last_store[store_now.set][store_now.way] = cycle;
    end
    if (fill_now.valid) begin
      line_valid[fill_now.set][fill_now.way] = 1'b1;
      line_utag[fill_now.set][fill_now.way] = fill_now.utag;
      word_data[fill_now.set][fill_now.way] = fill_now.data;
      word_error[fill_now.set][fill_now.way] = '0;
      last_fill = cycle;
    end
    if (evict_go_now) begin
      evict_expect_t entry;
      ecc_class_t kind;
      kind = code.classify(word_error[evict_set_now][evict_way_now]);
      entry.go = cycle;
      entry.set = evict_set_now;
      entry.way = evict_way_now;
      entry.data = word_data[evict_set_now][evict_way_now];
      entry.error = kind == UNCORRECTABLE;
      if (kind == UNCORRECTABLE) entry.data ^= word_error[evict_set_now][evict_way_now][63:0];
      evictions.push_back(entry);
    end
  endfunction

  // CHECKS

  // rsp_* of the load driven three cycles ago, or all low; flags a cycle later
  function void check_response();
    load_expect_t entry;
    bit found;
    if (flags_due) begin
      if (seen.rsp_ecc_error != flags_error || seen.rsp_ecc_fatal != flags_fatal) begin
        fail($sformatf("rsp_ecc_error %0b rsp_ecc_fatal %0b, expected %0b %0b", seen.rsp_ecc_error,
                       seen.rsp_ecc_fatal, flags_error, flags_fatal));
      end
    end else if (seen.rsp_ecc_error || seen.rsp_ecc_fatal) begin
      fail($sformatf("rsp_ecc_error %0b rsp_ecc_fatal %0b with no hit in the cycle before", seen.rsp_ecc_error,
                     seen.rsp_ecc_fatal));
    end
    if (seen.rsp_ecc_error) flagged++;
    flags_due = 1'b0;

    while (loads.size() > 0 && loads[0].driven < cycle - 3) void'(loads.pop_front());
    found = loads.size() > 0 && loads[0].driven == cycle - 3;
    if (!found) begin
      if (seen.rsp_conflict || seen.rsp_hit || seen.rsp_way != 2'd0 || seen.rsp_data != 64'd0) begin
        fail($sformatf("no load three cycles ago: rsp_conflict %0b rsp_hit %0b rsp_way %0d rsp_data %h",
                       seen.rsp_conflict, seen.rsp_hit, seen.rsp_way, seen.rsp_data));
      end
      return;
    end
    entry = loads.pop_front();
    if (seen.rsp_conflict) begin
      conflicts++;
      if (seen.rsp_hit || seen.rsp_way != 2'd0 || seen.rsp_data != 64'd0) begin
        fail($sformatf("conflict with rsp_hit %0b rsp_way %0d rsp_data %h", seen.rsp_hit, seen.rsp_way,
                       seen.rsp_data));
      end
      return;
    end
    if (seen.rsp_hit != entry.hit || seen.rsp_way != entry.way || seen.rsp_data != entry.data) begin
      fail($sformatf("load driven in cycle %0d to set %0h: hit %0b way %0d data %h, expected hit %0b way %0d data %h",
                     entry.driven, entry.set, seen.rsp_hit, seen.rsp_way, seen.rsp_data, entry.hit, entry.way,
                     entry.data));
      return;
    end
    if (entry.hit) begin
      hits++;
      flags_due = 1'b1;
      flags_error = entry.error;
      flags_fatal = entry.fatal;
    end
  endfunction

  // From the second cycle of evict_req, evict_clear is the registered result
  // of the cycle before: no store of (evict_set, evict_way) at the inputs, in
  // the request register, in a valid entry or in a drain. In the first cycle
  // it was registered while evict_req was low, and may only be low or right.
  function void check_evict_clear();
    history_t previous;
    int set;
    int way;
    bit must_low;
    bit must_high;
    bit exact;
    bit exact_value;
    if (!ports.evict_req) return;
    previous = past(1);
    set = previous.evict_req ? previous.evict_set : int'(ports.evict_set);
    way = previous.evict_req ? previous.evict_way : int'(ports.evict_way);
    must_low = 1'b0;
    for (int ago = 1; ago <= PENDING_MIN + 1; ago++) begin
      history_t then;
      then = past(ago);
      if (then.store && then.store_set == set && then.store_way == way) must_low = 1'b1;
    end
    must_high = previous.evict_req && !must_low && last_store[set][way] < cycle - 1 - PENDING_MAX;

    // Once clear, it stays clear until a store of the line reaches the inputs
    exact = previous.evict_req && previous.clear_seen && past(2).evict_set == set && past(2).evict_way == way;
    exact_value = !(previous.store && previous.store_set == set && previous.store_way == way);

    clear_checks++;
    if (must_low || (exact && !exact_value)) begin
      clear_low_checks++;
      if (seen.evict_clear) begin
        fail($sformatf("evict_clear high for set %0h way %0d with a store of that line pending", set, way));
      end
    end
    if (must_high || (exact && exact_value)) begin
      clear_high_checks++;
      if (previous.store && (previous.store_set == set || previous.store_way == way)) clear_neighbour_checks++;
      if (!seen.evict_clear) begin
        fail($sformatf("evict_clear low for set %0h way %0d: %s", set, way,
                       exact ? "it was high a cycle before and no store of that line came since" :
                       last_store[set][way] < 0 ? "that line was never stored to" :
                       $sformatf("the last store of that line was driven %0d cycles ago", cycle - last_store[set][way])));
      end
    end
    history[cycle % 16].clear_seen = seen.evict_clear;
  endfunction

  // evict_data and evict_error in the fourth cycle after evict_go
  function void check_eviction();
    evict_expect_t entry;
    if (evictions.size() == 0 || evictions[0].go != cycle - 4) return;
    entry = evictions.pop_front();
    evictions_done++;
    if (seen.evict_data != entry.data || seen.evict_error != entry.error) begin
      fail($sformatf("eviction of set %0h way %0d: evict_data %h evict_error %0b, expected %h %0b", entry.set,
                     entry.way, seen.evict_data, seen.evict_error, entry.data, entry.error));
    end
  endfunction

  function void check_events();
    error_event_t entry;
    if (seen.err_extra) events_extra++;
    if (!seen.err_valid) return;
    entry.fatal = seen.err_fatal;
    entry.source = int'(seen.err_source);
    entry.set = int'(seen.err_set);
    entry.way = int'(seen.err_way);
    events.push_back(entry);
    if (entry.source == 0) events_load++;
    else if (entry.source == 1) events_scrub++;
    else events_other++;
  endfunction

  function void check_known();
    if ($isunknown({seen.inject_ack, seen.rsp_conflict, seen.rsp_hit, seen.rsp_way, seen.rsp_ecc_error,
                    seen.rsp_ecc_fatal, seen.mb_high, seen.err_valid, seen.err_extra})) begin
      fail("a control output is unknown after reset");
    end
  endfunction

  // CYCLE

  bit judging;

  task step();
    drive();
    apply_requests();
    #(period_ns / 4.0);
    if (judging && ports.rst_n) begin
      check_response();
      check_evict_clear();
      check_eviction();
      check_events();
      check_known();
    end else begin
      loads.delete();
      evictions.delete();
      flags_due = 1'b0;
    end
    load_now.valid = 1'b0;
    store_now.valid = 1'b0;
    fill_now.valid = 1'b0;
    evict_go_now = 1'b0;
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

  function void set_load(int port, int set, bit [7:0] utag, int byte_address, int size, bit sign);
    load_now.valid = 1'b1;
    load_now.port = port;
    load_now.set = set;
    load_now.utag = utag;
    load_now.byte_address = byte_address;
    load_now.size = size;
    load_now.sign = sign;
  endfunction

  function void set_store(int set, int way, int byte_address, int size, bit [63:0] data);
    store_now.valid = 1'b1;
    store_now.set = set;
    store_now.way = way;
    store_now.byte_address = byte_address;
    store_now.size = size;
    store_now.data = data;
  endfunction

  function void set_fill(int set, int way, bit [7:0] utag, bit [63:0] data);
    fill_now.valid = 1'b1;
    fill_now.set = set;
    fill_now.way = way;
    fill_now.utag = utag;
    fill_now.data = data;
  endfunction

  task reset(int cycles);
    ports.rst_n = 1'b0;
    idle(cycles);
    ports.rst_n = 1'b1;
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++) line_valid[set][way] = 1'b0;
    end
  endtask

  // Fills come at most every second cycle, as the top sends them
  task fill_line(int set, int way, bit [7:0] utag, bit [63:0] data);
    set_fill(set, way, utag, data);
    step();
    step();
  endtask

  // POOL
  // Sets that differ from the first in one index bit each
  int pool_sets[8] = '{8'h28, 8'h29, 8'h2A, 8'h2C, 8'h20, 8'h38, 8'h68, 8'hA8};

  function bit [7:0] pool_utag(int set, int way);
    return 8'(16 * way + set % 16 + 1);
  endfunction

  task fill_pool();
    foreach (pool_sets[i]) begin
      for (int way = 0; way < 4; way++) fill_line(pool_sets[i], way, pool_utag(pool_sets[i], way), rng.next());
    end
    idle(8);
  endtask

  function void random_load(int set);
    int way;
    bit [7:0] utag;
    way = rng.below(4);
    utag = rng.chance(85) ? line_utag[set][way] : 8'hFF;
    set_load(rng.below(2), set, utag, rng.below(8), rng.below(4), rng.chance(30));
  endfunction

  // EVICTION STATES
  // The bench sends evict_go as the top does: once evict_clear is high, with
  // no store of the line in the cycle of the decision or of evict_go.
  int     evict_state;          // 0 idle, 1 address driven, 2 evict_req, 3 evict_go sent
  int     evict_target_set;
  int     evict_target_way;
  longint evict_started;
  int     evict_min_cycles;
  bit     evict_go_allowed;

  function void start_eviction(int set, int way, bit address_first);
    evict_target_set = set;
    evict_target_way = way;
    evict_set_now = set;
    evict_way_now = way;
    evict_started = cycle;
    evict_min_cycles = 1 + rng.below(6);
    evict_go_allowed = 1'b1;
    evict_state = address_first ? 1 : 2;
    evict_req_now = !address_first;
  endfunction

  // Called before the requests of a cycle are chosen
  function void eviction_next();
    history_t previous;
    previous = past(1);
    case (evict_state)
      1: begin
        evict_req_now = 1'b1;
        evict_state = 2;
        evict_started = cycle;
      end
      2: begin
        if (evict_go_allowed && previous.clear_seen && cycle - evict_started > evict_min_cycles &&
            !(previous.store && previous.store_set == evict_target_set && previous.store_way == evict_target_way)) begin
          evict_req_now = 1'b0;
          evict_go_now = 1'b1;
          evict_state = 3;
        end else if (cycle - evict_started > CLEAR_WAIT_MAX) begin
          fail($sformatf("evict_clear never rose for set %0h way %0d", evict_target_set, evict_target_way));
          evict_req_now = 1'b0;
          evict_state = 0;
        end
      end
      3: begin
        evict_state = 0;
        evict_set_now = int'(noise.next() & 'hFF);
        evict_way_now = int'(noise.next() & 3);
      end
      default: ;
    endcase
  endfunction

  function bit store_blocked(int set, int way);
    return (evict_state == 3 || evict_go_now) && set == evict_target_set && way == evict_target_way;
  endfunction

  // DIRECTED EVICTIONS
  // While evict_req is high for a line with nothing pending, stores of every
  // other way of its set and of its way in every neighbouring set keep
  // evict_clear high. A store of the line itself then drops it.
  task directed_evictions();
    for (int way = 0; way < 4; way++) begin
      int set;
      set = pool_sets[way];
      idle(12);
      start_eviction(set, way, 1'b1);
      evict_go_allowed = 1'b0;
      step();
      eviction_next();
      step();
      for (int other = 1; other < 4; other++) begin
        eviction_next();
        set_store(set, way ^ other, rng.below(8), rng.below(4), rng.next());
        step();
      end
      foreach (pool_sets[i]) begin
        eviction_next();
        if (pool_sets[i] != set) set_store(pool_sets[i], way, rng.below(8), rng.below(4), rng.next());
        step();
      end
      eviction_next();
      set_store(set, way, rng.below(8), 3, rng.next());
      evict_go_allowed = 1'b1;
      step();
      for (int i = 0; i < CLEAR_WAIT_MAX && evict_state != 0; i++) begin
        eviction_next();
        if (evict_state != 0) step();
      end
      idle(6);
    end
  endtask

  // RANDOM TRAFFIC WITH EVICTIONS

  task random_evictions(int cycles);
    bit stores_paused;
    stores_paused = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      eviction_next();
      if (evict_state == 0 && rng.chance(20)) begin
        start_eviction(pool_sets[rng.below(3)], rng.below(4), rng.chance(50));
      end
      if (rng.chance(50)) random_load(pool_sets[rng.below(8)]);

      // Stop storing while mb_high is high, as lsu_st_ready does
      if (seen.mb_high) stores_paused = 1'b1;
      else if (rng.chance(30)) stores_paused = 1'b0;
      if (!stores_paused && rng.chance(60)) begin
        int set;
        int way;
        set = pool_sets[rng.below(8)];
        way = rng.below(4);
        if (evict_state == 2 && rng.chance(40)) set = evict_target_set;
        else if (evict_state == 2 && rng.chance(30)) way = evict_target_way;
        if (!store_blocked(set, way)) set_store(set, way, rng.below(8), rng.below(4), rng.next());
      end
      step();
    end
    for (int i = 0; i < CLEAR_WAIT_MAX && evict_state != 0; i++) begin
      eviction_next();
      step();
    end
  endtask

  task test_evict_clear();
    reset(4);
    judging = 1'b1;
    fill_pool();
    directed_evictions();
    random_evictions(1500);
    mask = 4'b0100;
    idle(4);
    random_evictions(500);
    idle(PENDING_MAX);

    // Every line of the pool, with nothing pending
    foreach (pool_sets[i]) begin
      for (int way = 0; way < 4; way++) begin
        start_eviction(pool_sets[i], way, 1'b1);
        for (int cycles = 0; cycles < 40 && evict_state != 0; cycles++) begin
          eviction_next();
          if (evict_state != 0) step();
        end
        idle(5);
      end
    end
    $display("evict_clear judged in %0d cycles: %0d high by rule, %0d of them beside a store of the same set or way, and %0d low by rule",
             clear_checks, clear_high_checks, clear_neighbour_checks, clear_low_checks);
    $display("%0d evictions, %0d hits, %0d conflicts", evictions_done, hits, conflicts);
    if (events.size() > 0) fail($sformatf("%0d error events with no error in the arrays", events.size()));
    if (clear_neighbour_checks < 40 || clear_low_checks < 100 || evictions_done < 60) begin
      fail("the run judged too few cycles of evict_req or too few evictions");
    end
  endtask

  // ERROR FOLLOWED BY IDLE CYCLES

  // One load, then idle cycles, in which nothing repeats
  task lone_load(string label, int set, int way, bit [7:0] utag, bit [63:0] data, bit error, bit fatal,
                 int load_events, int scrub_events);
    int hits_before;
    int flagged_before;
    int load_before;
    int scrub_before;
    int other_before;
    hits_before = hits;
    flagged_before = flagged;
    load_before = events_load;
    scrub_before = events_scrub;
    other_before = events_other;
    events.delete();
    set_load(rng.below(2), set, utag, 0, 3, 1'b0);
    step();
    idle(60);
    if (hits - hits_before != 1 || flagged - flagged_before != (error ? 1 : 0)) begin
      fail($sformatf("%s: %0d hits and %0d flagged cycles, expected 1 and %0d", label, hits - hits_before,
                     flagged - flagged_before, error ? 1 : 0));
    end
    if (events_load - load_before != load_events || events_scrub - scrub_before != scrub_events ||
        events_other != other_before || events_extra != 0) begin
      fail($sformatf("%s: %0d load and %0d scrub events, %0d others, %0d extra, expected %0d and %0d", label,
                     events_load - load_before, events_scrub - scrub_before, events_other - other_before,
                     events_extra, load_events, scrub_events));
    end
    foreach (events[i]) begin
      if (events[i].fatal != fatal || events[i].set != set || events[i].way != way) begin
        fail($sformatf("%s: event fatal %0b source %0d set %0h way %0d, expected fatal %0b set %0h way %0d", label,
                       events[i].fatal, events[i].source, events[i].set, events[i].way, fatal, set, way));
      end
    end
    if (data != (word_data[set][way] ^ word_error[set][way][63:0])) fail($sformatf("%s: bench expects the wrong word", label));
  endtask

  // The injection corrupts the next write of a way word, here a fill, and
  // inject_ack follows in the cycle after that write
  task injected_fill(int set, int way, bit [7:0] utag, bit [63:0] data, int first, int second, bit double_bit);
    longint driven;
    inject_now = 1'b1;
    inject_first = first;
    inject_second = second;
    inject_double_now = double_bit;
    idle(2);
    set_fill(set, way, utag, data);
    driven = cycle;
    for (int i = 0; i < 12 && !seen.inject_ack; i++) begin
      step();
      if (seen.inject_ack && cycle != driven + 6) begin
        fail($sformatf("inject_ack rose %0d cycles after the fill, expected 6", cycle - driven));
      end
    end
    if (!seen.inject_ack) fail("inject_ack never rose");
    word_error[set][way] = '0;
    word_error[set][way][first] = 1'b1;
    if (double_bit) word_error[set][way][second] = 1'b1;
    inject_now = 1'b0;
    idle(3);
    if (seen.inject_ack) fail("inject_ack held after inject_req fell");
  endtask

  task test_idle_error();
    bit [63:0] single_word;
    bit [63:0] double_word;
    bit [63:0] raw;
    reset(4);
    judging = 1'b1;
    idle(24);
    if (hits + conflicts + flagged + events.size() + events_extra != 0) fail("a response or event in the idle cycles after reset");
    single_word = rng.next();
    double_word = rng.next();
    injected_fill(8'h30, 1, 8'h51, single_word, 30, 0, 1'b0);
    injected_fill(8'h31, 2, 8'h62, double_word, 3, 60, 1'b1);
    idle(8);

    // Correctable: the load's event, then its scrub's
    raw = single_word;
    raw[30] = ~raw[30];
    lone_load("correctable error, then idle", 8'h30, 1, 8'h51, raw, 1'b1, 1'b0, 1, 1);
    word_error[8'h30][1] = '0;
    lone_load("scrubbed word", 8'h30, 1, 8'h51, single_word, 1'b0, 1'b0, 0, 0);

    // Uncorrectable: the load's event alone
    raw = double_word;
    raw[3] = ~raw[3];
    raw[60] = ~raw[60];
    lone_load("uncorrectable error, then idle", 8'h31, 2, 8'h62, raw, 1'b1, 1'b1, 1, 0);

    // rst_n alone just after a flagged response, then idle
    set_load(0, 8'h31, 8'h62, 0, 3, 1'b0);
    step();
    idle(4);
    events.delete();
    hits = 0;
    flagged = 0;
    reset(3);
    idle(40);
    if (hits + flagged + events.size() != 0) begin
      fail($sformatf("%0d hits, %0d flagged cycles and %0d events in the idle cycles after rst_n", hits, flagged,
                     events.size()));
    end
  endtask

  // MAIN

  function void finish();
    $display("FIGURE cycles %0d", cycle);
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
    test_name = "evict_clear";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    noise = new(seed + 1000);
    code = new();
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++) begin
        line_valid[set][way] = 1'b0;
        line_utag[set][way] = 8'h00;
        word_data[set][way] = '0;
        word_error[set][way] = '0;
        last_store[set][way] = -NEVER;
      end
    end
    for (int i = 0; i < 16; i++) history[i] = '{default: 0};
    mask = 4'h0;
    judging = 1'b0;
    load_now.valid = 1'b0;
    store_now.valid = 1'b0;
    fill_now.valid = 1'b0;
    evict_req_now = 1'b0;
    evict_go_now = 1'b0;
    evict_set_now = 0;
    evict_way_now = 0;
    evict_state = 0;
    inject_now = 1'b0;
    inject_first = 0;
    inject_second = 0;
    inject_double_now = 1'b0;
    hits = 0;
    conflicts = 0;
    flagged = 0;
    events_load = 0;
    events_scrub = 0;
    events_other = 0;
    events_extra = 0;
    clear_checks = 0;
    clear_high_checks = 0;
    clear_low_checks = 0;
    clear_neighbour_checks = 0;
    evictions_done = 0;
    last_fill = -NEVER;
    flags_due = 1'b0;
    ports.rst_n = 1'b0;
    ports.scan_en = 1'b0;
    ports.scan_in = 1'b0;
    @(negedge ports.clk);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "evict_clear": test_evict_clear();
      "idle_error": test_idle_error();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  endtask

  function new(virtual l1d_bank_evict_inputs ports, virtual l1d_bank_evict_outputs seen, real period_ns);
    this.ports = ports;
    this.seen = seen;
    this.period_ns = period_ns;
  endfunction

endclass

module l1d_bank_evict_tb;

  l1d_bank_evict_inputs  ports ();
  l1d_bank_evict_outputs seen ();
  l1d_bank_evict_bench   bench;
  real  period_ns;
  logic clk;

  assign ports.clk = clk;

  l1d_bank dut (
    .clk             (clk),
    .rst_n           (ports.rst_n),
    .ld0_sel         (ports.ld_sel[0]),
    .ld0_set         (ports.ld_set[0]),
    .ld0_utag        (ports.ld_utag[0]),
    .ld0_byte        (ports.ld_byte[0]),
    .ld0_size        (ports.ld_size[0]),
    .ld0_signed      (ports.ld_signed[0]),
    .ld1_sel         (ports.ld_sel[1]),
    .ld1_set         (ports.ld_set[1]),
    .ld1_utag        (ports.ld_utag[1]),
    .ld1_byte        (ports.ld_byte[1]),
    .ld1_size        (ports.ld_size[1]),
    .ld1_signed      (ports.ld_signed[1]),
    .ld0_way_valid   (ports.ld_way_valid[0]),
    .ld1_way_valid   (ports.ld_way_valid[1]),
    .st_sel          (ports.st_sel),
    .st_set          (ports.st_set),
    .st_way          (ports.st_way),
    .st_byte         (ports.st_byte),
    .st_size         (ports.st_size),
    .st_data         (ports.st_data),
    .way_disable     (ports.way_disable),
    .inject_req      (ports.inject_req),
    .inject_bit_a    (ports.inject_bit_a),
    .inject_bit_b    (ports.inject_bit_b),
    .inject_double   (ports.inject_double),
    .inject_ack      (seen.inject_ack),
    .rsp_conflict    (seen.rsp_conflict),
    .rsp_hit         (seen.rsp_hit),
    .rsp_way         (seen.rsp_way),
    .rsp_data        (seen.rsp_data),
    .rsp_ecc_error   (seen.rsp_ecc_error),
    .rsp_ecc_fatal   (seen.rsp_ecc_fatal),
    .mb_high         (seen.mb_high),
    .err_valid       (seen.err_valid),
    .err_fatal       (seen.err_fatal),
    .err_source      (seen.err_source),
    .err_set         (seen.err_set),
    .err_way         (seen.err_way),
    .err_extra       (seen.err_extra),
    .err_extra_fatal (seen.err_extra_fatal),
    .scan_en         (ports.scan_en),
    .scan_in         (ports.scan_in),
    .scan_out        (seen.scan_out),
    .fill_valid      (ports.fill_valid),
    .fill_set        (ports.fill_set),
    .fill_way        (ports.fill_way),
    .fill_utag       (ports.fill_utag),
    .fill_data       (ports.fill_data),
    .evict_req       (ports.evict_req),
    .evict_set       (ports.evict_set),
    .evict_way       (ports.evict_way),
    .evict_clear     (seen.evict_clear),
    .evict_go        (ports.evict_go),
    .evict_data      (seen.evict_data),
    .evict_error     (seen.evict_error)
  );

  initial begin
    clk = 1'b0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Watchdog in simulated time, should a run hang outside its cycle loop
  initial begin
    #(30000.0 * 1.25);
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
