`timescale 1ns/1ps

import l1d_model_pkg::*;

interface careen_l1d_reset_ports;
  event drive;                         // falling clk edge, inputs are written
  event sampled;                       // end of the cycle, outputs are copied

  // CLOCKS AND RESETS
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // LOAD-STORE PORTS
  logic             lsu_ready;
  logic [1:0]       ld_valid;          // one bit or field for each load port
  logic [1:0][21:0] ld_base;
  logic [1:0][21:0] ld_offset;
  logic [1:0][1:0]  ld_size;
  logic [1:0]       ld_signed;
  logic             lsu_st_ready;
  logic             st_valid;
  logic [13:0]      st_base;
  logic [13:0]      st_offset;
  logic [1:0]       st_size;
  logic [1:0]       st_way;
  logic [63:0]      st_data;
  logic [1:0]       rvalid;
  logic [1:0][63:0] rdata;
  logic [1:0][1:0]  rway;
  logic [1:0]       rhit;
  logic [1:0]       rconflict;
  logic [1:0]       ecc_error;
  logic [1:0]       ecc_fatal;
  logic [3:0]       lsu_way_disable;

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

class careen_l1d_reset_bench;
  virtual careen_l1d_reset_ports ports;

  localparam bit [11:0] REG_ERR_INFO = 12'h008;
  localparam bit [11:0] REG_ERR_COUNT = 12'h00C;
  localparam bit [11:0] REG_ERR_CLEAR = 12'h010;
  localparam bit [11:0] REG_INJECT = 12'h014;

  localparam int LOAD_LATENCY = 5;
  localparam int EVICT_LATENCY = 9;    // accepted with no store pending and no fill in progress
  localparam int WAIT_LIMIT = 100;

  // BENCH STATE
  string     test_name;
  longint    seed;
  longint    cycle;
  longint    cycle_limit;
  int        errors;
  bit        judging;
  l1d_random rng;

  function void fail(string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $error("%s: too many mismatches", test_name);
      $finish;
    end
  endfunction

  // EXPECTED RESPONSES

  typedef struct {
    int        port;
    longint    due;
    bit        reset_first;            // due in the first cycle of a reset
    bit        hit;
    bit        conflict;
    bit [1:0]  way;
    bit [63:0] data;
    bit        flags_known;
    bit        error;
    bit        fatal;
  } load_due_t;

  // An eviction may return either of two lines
  typedef struct {
    longint     due;
    bit         reset_first;
    bit [511:0] data;
    bit [7:0]   error;
    bit [511:0] other_data;
    bit [7:0]   other_error;
  } line_due_t;

  load_due_t  loads[$];
  load_due_t  offered[2];              // the load on each port's inputs
  bit [1:0]   loads_taken;             // ports whose load was accepted in the last cycle
  bit         loads_held;              // loads may wait for lsu_ready
  line_due_t  returns[$];
  string      return_labels[$];
  bit         returned_any;
  bit [511:0] returned_data;           // the line that evict_data holds

  // RESET STATE
  bit       rst_n_before;              // rst_n as driven in the previous cycle
  longint   clk_release;               // first cycle with rst_n high after a reset
  bit [3:0] ready_seen;

  // MONITOR

  function void check_load_port(int port);
    int index;
    load_due_t want;
    index = -1;
    foreach (loads[i]) if (loads[i].port == port && loads[i].due == cycle) index = i;
    if (index >= 0) want = loads[index];

    if (ports.rvalid[port] !== 1'b1) begin
      if (ports.rvalid[port] !== 1'b0) fail($sformatf("lsu_ld%0d_rvalid is %b", port, ports.rvalid[port]));
      if ({ports.rdata[port], ports.rway[port], ports.rhit[port], ports.rconflict[port]} !== '0) begin
        fail($sformatf("lsu_ld%0d_rvalid low with data %h way %0d hit %b conflict %b", port, ports.rdata[port],
                       ports.rway[port], ports.rhit[port], ports.rconflict[port]));
      end
      if (index >= 0) fail($sformatf("no response on port %0d to the load of cycle %0d", port, cycle - LOAD_LATENCY));
    end else if (index < 0) begin
      fail($sformatf("response on port %0d with no load due (hit %b conflict %b way %0d data %h)", port,
                     ports.rhit[port], ports.rconflict[port], ports.rway[port], ports.rdata[port]));
    end else begin
      if (want.reset_first) $display("cycle %0d: port %0d responds in the first cycle of rst_n", cycle, port);
      if (ports.rhit[port] !== want.hit || ports.rconflict[port] !== want.conflict ||
          ports.rway[port] !== want.way || ports.rdata[port] !== want.data) begin
        fail($sformatf("port %0d, load of cycle %0d: hit %b conflict %b way %0d data %h, expected %b %b %0d %h", port,
                       cycle - LOAD_LATENCY, ports.rhit[port], ports.rconflict[port], ports.rway[port],
                       ports.rdata[port], want.hit, want.conflict, want.way, want.data));
      end
    end

    foreach (loads[i]) begin
      if (loads[i].port != port || loads[i].due + 1 != cycle || !loads[i].flags_known) continue;
      if (ports.ecc_error[port] !== loads[i].error || ports.ecc_fatal[port] !== loads[i].fatal) begin
        fail($sformatf("port %0d, load of cycle %0d: ecc_error %b ecc_fatal %b, expected %b %b", port,
                       loads[i].due - LOAD_LATENCY, ports.ecc_error[port], ports.ecc_fatal[port], loads[i].error,
                       loads[i].fatal));
      end
    end
  endfunction

  function string line_difference(bit [511:0] data, bit [7:0] error, bit [511:0] want, bit [7:0] want_error);
    string text;
    text = "";
    for (int bank = 0; bank < 8; bank++) begin
      if (data[64*bank +: 64] === want[64*bank +: 64] && error[bank] === want_error[bank]) continue;
      text = {text, $sformatf(" bank %0d %h error %b, expected %h error %b;", bank, data[64*bank +: 64],
                              error[bank], want[64*bank +: 64], want_error[bank])};
    end
    return text;
  endfunction

  function void check_evictions();
    line_due_t want;
    string label;
    if (ports.evict_data_valid !== 1'b1) begin
      if (ports.evict_data_valid !== 1'b0) fail($sformatf("evict_data_valid is %b", ports.evict_data_valid));
      if (ports.evict_error !== 8'h00) fail($sformatf("evict_error %b while evict_data_valid is low", ports.evict_error));
      if (returned_any && ports.evict_data !== returned_data) begin
        fail($sformatf("evict_data changed while evict_data_valid is low:%s",
                       line_difference(ports.evict_data, 8'h00, returned_data, 8'h00)));
        returned_data = ports.evict_data;
      end
      while (returns.size() > 0 && returns[0].due <= cycle) begin
        fail($sformatf("%s: no eviction data in cycle %0d", return_labels[0], returns[0].due));
        void'(returns.pop_front());
        void'(return_labels.pop_front());
      end
      return;
    end

    returned_any = 1'b1;
    returned_data = ports.evict_data;
    if (returns.size() == 0) begin
      fail("eviction data with no eviction due");
      return;
    end
    want = returns.pop_front();
    label = return_labels.pop_front();
    if (want.reset_first) $display("cycle %0d: %s returns in the first cycle of rst_n", cycle, label);
    if (want.due != cycle) fail($sformatf("%s: eviction data in cycle %0d, expected in %0d", label, cycle, want.due));
    if ((ports.evict_data !== want.data || ports.evict_error !== want.error) &&
        (ports.evict_data !== want.other_data || ports.evict_error !== want.other_error)) begin
      fail($sformatf("%s: evicted line differs:%s", label,
                     line_difference(ports.evict_data, ports.evict_error, want.data, want.error)));
    end
  endfunction

  // AXI4-Lite outputs are judged at the end of the second clk cycle of each
  // axi_clk cycle, where axi_clk registers them
  function void check_axi_reset();
    if (ports.axi_clk || ports.axi_rst_n) return;
    if ({ports.cfg_awready, ports.cfg_wready, ports.cfg_arready, ports.cfg_bvalid, ports.cfg_rvalid} !== '0) begin
      fail($sformatf("axi_rst_n low: cfg_awready %b cfg_wready %b cfg_arready %b cfg_bvalid %b cfg_rvalid %b",
                     ports.cfg_awready, ports.cfg_wready, ports.cfg_arready, ports.cfg_bvalid, ports.cfg_rvalid));
    end
  endfunction

  function void check_readies();
    bit [3:0] readies;
    readies = {ports.lsu_ready, ports.lsu_st_ready, ports.fill_ready, ports.evict_ready};
    if (!ports.rst_n && readies !== 4'h0) fail($sformatf("lsu, store, fill and evict readies %b during rst_n", readies));
    if (cycle == clk_release || cycle == clk_release + 1) ready_seen |= readies;
    if (cycle == clk_release + 1 && ready_seen != 4'hF) begin
      fail($sformatf("lsu, store, fill and evict readies %b two cycles after rst_n", ready_seen));
    end
  endfunction

  function void monitor();
    load_due_t kept[$];
    for (int port = 0; port < 2; port++) check_load_port(port);
    foreach (loads[i]) if (loads[i].due + 1 > cycle) kept.push_back(loads[i]);
    loads = kept;
    check_evictions();
    check_axi_reset();
    check_readies();
  endfunction

  // Loads on the inputs at the end of a cycle with lsu_ready high are taken.
  // Unless loads_held is set, lsu_ready must be high for them, because it
  // falls for rst_n alone.
  function void take_loads();
    loads_taken = 2'b00;
    for (int port = 0; port < 2; port++) begin
      if (ports.ld_valid[port] !== 1'b1) continue;
      if (ports.lsu_ready === 1'b1) begin
        loads_taken[port] = 1'b1;
        offered[port].due = cycle + LOAD_LATENCY;
        loads.push_back(offered[port]);
      end else if (!loads_held) begin
        fail($sformatf("lsu_ready %b for the load on port %0d", ports.lsu_ready, port));
      end
    end
  endfunction

  // CYCLE

  // A cycle is judged at its end, after its inputs, as the LSU and L2 sides
  // register the outputs. The next cycle's inputs are then written after the
  // falling clk edge, so between steps the outputs seen are those at the end
  // of the cycle before this one.
  task step();
    @(ports.sampled);
    take_loads();
    if (ports.rst_n && !rst_n_before) begin
      clk_release = cycle;
      ready_seen = 4'h0;
    end
    if (judging) monitor();
    rst_n_before = ports.rst_n;
    if (cycle >= cycle_limit) begin
      fail($sformatf("test %s ran past %0d cycles", test_name, cycle_limit));
      finish();
    end
    @(ports.drive);
    cycle++;
  endtask

  task idle(int cycles);
    repeat (cycles) step();
  endtask

  function bit ready(string name);
    case (name)
      "load": return ports.lsu_ready === 1'b1;
      "store": return ports.lsu_st_ready === 1'b1;
      "fill": return ports.fill_ready === 1'b1;
      "evict": return ports.evict_ready === 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // The caller sets the request's valid, which is held until a cycle that
  // ends with its ready high
  task wait_accepted(string name, output longint accepted);
    for (int waited = 0; ; waited++) begin
      if (waited == WAIT_LIMIT) begin
        fail($sformatf("%s ready low for %0d cycles", name, WAIT_LIMIT));
        finish();
      end
      step();
      if (ready(name)) break;
    end
    accepted = cycle - 1;
  endtask

  // RESETS

  // rst_n low for a number of cycles from the next one, with no request
  // offered. Responses due from the second reset cycle on are lost. One due
  // in the first still appears, but the load's ECC flags are cleared.
  task clk_reset(int cycles);
    longint first;
    load_due_t kept_loads[$];
    line_due_t kept_returns[$];
    string kept_labels[$];
    step();
    first = cycle;
    foreach (loads[i]) begin
      if (loads[i].due > first) continue;
      if (loads[i].due == first) begin
        loads[i].reset_first = 1'b1;
        loads[i].flags_known = 1'b0;
      end
      kept_loads.push_back(loads[i]);
    end
    loads = kept_loads;
    foreach (returns[i]) begin
      if (returns[i].due > first) continue;
      if (returns[i].due == first) returns[i].reset_first = 1'b1;
      kept_returns.push_back(returns[i]);
      kept_labels.push_back(return_labels[i]);
    end
    returns = kept_returns;
    return_labels = kept_labels;
    ports.rst_n = 1'b0;
    ports.ld_valid = 2'b00;
    ports.st_valid = 1'b0;
    ports.fill_valid = 1'b0;
    ports.evict_valid = 1'b0;
    idle(cycles);
    ports.rst_n = 1'b1;
  endtask

  // axi_rst_n low for one axi_clk cycle, from this clk cycle
  task axi_reset();
    if (!ports.axi_clk) fail("axi_rst_n planned in the second clk cycle of an axi_clk cycle");
    ports.axi_rst_n = 1'b0;
    idle(2);
    ports.axi_rst_n = 1'b1;
  endtask

  // AXI TRANSFERS
  // Inputs change in the first clk cycle of an axi_clk cycle alone. Each
  // transfer returns in the first clk cycle after its response.

  task axi_align();
    while (!ports.axi_clk) step();
  endtask

  task axi_write(bit [11:0] address, bit [31:0] data);
    axi_align();
    ports.cfg_awvalid = 1'b1;
    ports.cfg_awaddr = address;
    ports.cfg_wvalid = 1'b1;
    ports.cfg_wdata = data;
    idle(2);
    for (int waited = 0; !(ports.cfg_awready && ports.cfg_wready); waited++) begin
      if (waited == 16) begin
        fail($sformatf("write of %h not accepted in 16 axi_clk cycles", address));
        finish();
      end
      idle(2);
    end
    ports.cfg_awvalid = 1'b0;
    ports.cfg_wvalid = 1'b0;
    idle(2);
    if (ports.cfg_bvalid !== 1'b1) fail($sformatf("no cfg_bvalid in the axi_clk cycle after the write of %h", address));
    else if (ports.cfg_bresp !== 2'b00) fail($sformatf("write of %h: cfg_bresp %b", address, ports.cfg_bresp));
  endtask

  // waited counts the axi_clk cycles in which the read was offered and not accepted
  task axi_read(bit [11:0] address, output bit [31:0] data, output int waited);
    axi_align();
    ports.cfg_arvalid = 1'b1;
    ports.cfg_araddr = address;
    idle(2);
    for (waited = 0; !ports.cfg_arready; waited++) begin
      if (waited == 16) begin
        fail($sformatf("read of %h not accepted in 16 axi_clk cycles", address));
        finish();
      end
      idle(2);
    end
    ports.cfg_arvalid = 1'b0;
    idle(2);
    data = ports.cfg_rdata;
    if (ports.cfg_rvalid !== 1'b1) fail($sformatf("no cfg_rvalid in the axi_clk cycle after the read of %h", address));
    else if (ports.cfg_rresp !== 2'b00) fail($sformatf("read of %h: cfg_rresp %b", address, ports.cfg_rresp));
  endtask

  task axi_expect(string label, bit [11:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] value;
    int waited;
    axi_read(address, value, waited);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", label, address, value, expected, mask));
    end
  endtask

  function bit [31:0] inject_value(int bank, int first, int second, bit double_bit);
    return {13'd0, double_bit, 7'(second), 7'(first), 3'(bank), 1'b1};
  endfunction

  function bit [31:0] info_value(bit fatal, int source, int bank, int set, int way);
    return {14'd0, 2'(way), 8'(set), 1'b0, 3'(bank), 2'(source), fatal, 1'b1};
  endfunction

  task arm_injection(string label, int bank, int first, int second);
    axi_write(REG_INJECT, inject_value(bank, first, second, 1'b1));
    idle(12);
    axi_expect(label, REG_INJECT, inject_value(bank, first, second, 1'b1), 32'h7FFFF);
  endtask

  task expect_injection_done(string label);
    bit [31:0] value;
    int waited;
    for (int i = 0; i < 4; i++) begin
      axi_read(REG_INJECT, value, waited);
      if (!value[0]) return;
    end
    fail($sformatf("%s: INJECT arm still 1 after the corrupted write", label));
  endtask

  // REQUESTS

  function bit [511:0] random_line();
    bit [511:0] line;
    for (int bank = 0; bank < 8; bank++) line[64*bank +: 64] = rng.next();
    return line;
  endfunction

  // The line as an uncorrectable word in bank reads back, raw
  function bit [511:0] corrupted(bit [511:0] line, int bank, int first);
    line[64*bank + first] = ~line[64*bank + first];
    return line;
  endfunction

  // phase 1 or 0 asks for acceptance in the first or second clk cycle of an axi_clk cycle
  task fill(int set, int way, bit [7:0] utag, bit [511:0] data, output longint accepted, input int phase = -1);
    ports.fill_set = 8'(set);
    ports.fill_way = 2'(way);
    ports.fill_utag = utag;
    ports.fill_data = data;
    for (int waited = 0; ; waited++) begin
      if (waited == WAIT_LIMIT) begin
        fail($sformatf("fill of set %0d way %0d not accepted in %0d cycles", set, way, WAIT_LIMIT));
        finish();
      end
      ports.fill_valid = phase < 0 || ports.axi_clk === phase[0];
      step();
      if (ports.fill_valid && ready("fill")) break;
    end
    accepted = cycle - 1;
    ports.fill_valid = 1'b0;
  endtask

  task store(int set, int bank, int way, bit [63:0] data);
    bit [13:0] sum;
    longint accepted;
    sum = {8'(set), 3'(bank), 3'd0};
    ports.st_valid = 1'b1;
    ports.st_base = 14'(rng.next());
    ports.st_offset = sum - ports.st_base;
    ports.st_size = 2'd3;
    ports.st_way = 2'(way);
    ports.st_data = data;
    wait_accepted("store", accepted);
    ports.st_valid = 1'b0;
  endtask

  // A doubleword load on the port's inputs from this cycle, due when taken
  function void offer_load(int port, int set, int bank, bit [7:0] utag, bit hit, bit conflict, int way,
                           bit [63:0] data, bit error = 1'b0, bit fatal = 1'b0);
    load_due_t entry;
    bit [21:0] sum;
    sum = {utag, 8'(set), 3'(bank), 3'd0};
    ports.ld_valid[port] = 1'b1;
    ports.ld_base[port] = 22'(rng.next());
    ports.ld_offset[port] = sum - ports.ld_base[port];
    ports.ld_size[port] = 2'd3;
    ports.ld_signed[port] = 1'(rng.next());
    entry.port = port;
    entry.due = 0;
    entry.reset_first = 1'b0;
    entry.hit = hit;
    entry.conflict = conflict;
    entry.way = hit ? 2'(way) : 2'd0;
    entry.data = hit ? data : 64'd0;
    entry.flags_known = 1'b1;
    entry.error = error;
    entry.fatal = fatal;
    offered[port] = entry;
  endfunction

  task evict(string label, int set, int way, bit [511:0] data, bit [7:0] error, output longint accepted);
    line_due_t entry;
    ports.evict_valid = 1'b1;
    ports.evict_set = 8'(set);
    ports.evict_way = 2'(way);
    wait_accepted("evict", accepted);
    ports.evict_valid = 1'b0;
    entry.due = accepted + EVICT_LATENCY;
    entry.reset_first = 1'b0;
    entry.data = data;
    entry.error = error;
    entry.other_data = data;
    entry.other_error = error;
    returns.push_back(entry);
    return_labels.push_back(label);
  endtask

  task wait_returns();
    for (int waited = 0; returns.size() > 0 && waited < 2 * WAIT_LIMIT; waited++) step();
  endtask

  task evict_line(string label, int set, int way, bit [511:0] data, bit [7:0] error = 8'h00);
    longint accepted;
    evict(label, set, way, data, error, accepted);
    wait_returns();
  endtask

  task start_up();
    ports.rst_n = 1'b0;
    ports.axi_rst_n = 1'b0;
    idle(2);
    judging = 1'b1;
    idle(4);
    axi_align();
    ports.rst_n = 1'b1;
    ports.axi_rst_n = 1'b1;
    idle(8);
  endtask

  // INJECTION ACROSS RST_N
  // delay is the cycle of the rst_n pulse after the fill that takes the
  // injection, or after the INJECT write when negative (no fill).

  task inject_rst_case(int delay);
    string label;
    int bank;
    int way;
    int first_set;
    bit [511:0] lines[4];
    bit [63:0] stored[4];
    bit [7:0] errors_expected[4];
    longint accepted;
    label = delay >= 0 ? $sformatf("inject_rst f+%0d", delay) : $sformatf("inject_rst %0d cycles after INJECT", -delay);
    bank = rng.below(8);
    way = rng.below(4);
    first_set = 32 + 8 * rng.below(24);
    $display("%s: bank %0d way %0d sets %0d to %0d", label, bank, way, first_set, first_set + 3);

    for (int i = 0; i < 4; i++) begin
      lines[i] = random_line();
      fill(first_set + i, way, 8'(i + 1), lines[i], accepted);
    end
    idle(12);

    if (delay >= 0) begin
      arm_injection(label, bank, 2, 65);
      fill(first_set, way, 8'd1, lines[0], accepted);
      while (cycle < accepted + delay - 1) step();
      clk_reset(1);
    end else begin
      axi_write(REG_INJECT, inject_value(bank, 2, 65, 1'b1));
      idle(-delay - 2);
      clk_reset(1);
      idle(4);
      axi_expect({label, ", after rst_n"}, REG_INJECT, inject_value(bank, 2, 65, 1'b1), 32'h7FFFF);
    end

    // Full stores, each drained before the next
    for (int i = 1; i < 4; i++) begin
      stored[i] = rng.next();
      store(first_set + i, bank, way, stored[i]);
      idle(DRAIN_LIMIT);
    end
    expect_injection_done(label);

    for (int i = 0; i < 4; i++) errors_expected[i] = 8'h00;
    for (int i = 1; i < 4; i++) lines[i][64*bank +: 64] = stored[i];
    if (delay >= 0) begin
      lines[0] = corrupted(lines[0], bank, 2);
      errors_expected[0][bank] = 1'b1;
    end else begin
      lines[1] = corrupted(lines[1], bank, 2);
      errors_expected[1][bank] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      evict_line($sformatf("%s, set %0d", label, first_set + i), first_set + i, way, lines[i], errors_expected[i]);
    end
  endtask

  task test_inject_rst();
    start_up();
    inject_rst_case(6);
    inject_rst_case(7);
    inject_rst_case(8);
    inject_rst_case(-3);
    inject_rst_case(-12);
  endtask

  // INJECTION ACROSS AXI_RST_N

  task inject_axi_rst_case(int delay);
    string label;
    int bank;
    int next_bank;
    int way;
    int first_set;
    int first;
    int second;
    int waited;
    bit [31:0] value;
    bit [511:0] lines[3];
    longint accepted;
    label = $sformatf("inject_axi_rst f+%0d", delay);
    bank = rng.below(8);
    next_bank = (bank + 1) % 8;
    way = rng.below(4);
    first_set = 32 + 4 * rng.below(48);
    first = rng.below(64);
    second = 64 + rng.below(8);
    $display("%s: banks %0d and %0d way %0d sets %0d to %0d", label, bank, next_bank, way, first_set, first_set + 2);
    for (int i = 0; i < 3; i++) lines[i] = random_line();

    arm_injection(label, bank, 2, 65);
    fill(first_set, way, 8'd1, lines[0], accepted, (delay + 1) % 2);
    while (cycle < accepted + delay) step();
    axi_reset();

    // Readies rise within four clk cycles of the reset's end
    axi_read(REG_INJECT, value, waited);
    if (waited > 1) fail($sformatf("%s: cfg_arready high only %0d axi_clk cycles after axi_rst_n", label, waited + 1));
    if (value !== 32'd0) fail($sformatf("%s: INJECT reads %h after axi_rst_n, expected 0", label, value));
    axi_write(REG_INJECT, inject_value(next_bank, first, second, 1'b1));
    axi_expect({label, ", new command"}, REG_INJECT, inject_value(next_bank, first, second, 1'b1), 32'h7FFFF);

    idle(12);
    fill(first_set + 1, way, 8'd2, lines[1], accepted);
    fill(first_set + 2, way, 8'd3, lines[2], accepted);
    idle(12);
    expect_injection_done({label, ", new command"});

    // The dropped command may or may not have corrupted the fill at f+6,
    // unless that write came before the reset.
    evict({label, ", fill at f"}, first_set, way, lines[0], 8'h00, accepted);
    if (delay > 6) begin
      returns[$].data = corrupted(lines[0], bank, 2);
      returns[$].error = 8'(1 << bank);
    end
    returns[$].other_data = corrupted(lines[0], bank, 2);
    returns[$].other_error = 8'(1 << bank);
    wait_returns();
    evict_line({label, ", first fill after"}, first_set + 1, way, corrupted(lines[1], next_bank, first),
               8'(1 << next_bank));
    evict_line({label, ", second fill after"}, first_set + 2, way, lines[2]);
  endtask

  task test_inject_axi_rst();
    start_up();
    inject_axi_rst_case(3);
    inject_axi_rst_case(4);
    inject_axi_rst_case(6);
    inject_axi_rst_case(8);
  endtask

  // EVICTION DATA ACROSS RST_N

  task evict_rst_case(int delay);
    string label;
    int bank;
    int way;
    int first_set;
    bit [511:0] lines[3];
    longint accepted;
    label = $sformatf("evict_rst e+%0d", delay);
    bank = rng.below(8);
    way = rng.below(4);
    first_set = 32 + 4 * rng.below(48);
    $display("%s: bank %0d way %0d sets %0d to %0d", label, bank, way, first_set, first_set + 2);
    for (int i = 0; i < 3; i++) lines[i] = random_line();

    fill(first_set, way, 8'd1, lines[0], accepted);
    fill(first_set + 2, way, 8'd3, lines[2], accepted);
    idle(12);
    arm_injection(label, bank, 2, 65);
    fill(first_set + 1, way, 8'd2, lines[1], accepted);
    idle(12);
    expect_injection_done(label);

    evict_line({label, ", first line"}, first_set, way, lines[0]);
    idle(4);
    evict({label, ", second line"}, first_set + 1, way, corrupted(lines[1], bank, 2), 8'(1 << bank), accepted);
    while (cycle < accepted + delay - 1) step();
    clk_reset(12);
    evict_line({label, ", third line"}, first_set + 2, way, lines[2]);
  endtask

  task test_evict_rst();
    start_up();
    evict_rst_case(8);
    evict_rst_case(9);
  endtask

  // LOAD RESPONSES ACROSS RST_N
  // Loads on both ports in the seven cycles before rst_n falls, so the third
  // is due in the first reset cycle and the fourth in the second. With
  // same_bank, port 1 takes port 0's bank for those two and returns conflict.

  task load_rst_case(int set, int reset_cycles, bit same_bank);
    string label;
    int way;
    int banks[2];
    bit [511:0] line;
    bit [7:0] utag;
    longint accepted;
    label = $sformatf("load_rst set %0d", set);
    way = rng.below(4);
    utag = 8'(rng.next());
    line = random_line();
    $display("%s: way %0d, rst_n low for %0d cycles", label, way, reset_cycles);
    fill(set, way, utag, line, accepted);
    idle(12);

    for (int k = 0; k < 7; k++) begin
      banks[0] = rng.below(8);
      banks[1] = (same_bank && (k == 2 || k == 3)) ? banks[0] : (banks[0] + 1 + rng.below(7)) % 8;
      offer_load(0, set, banks[0], utag, 1'b1, 1'b0, way, line[64*banks[0] +: 64]);
      if (banks[1] == banks[0]) offer_load(1, set, banks[1], utag, 1'b0, 1'b1, way, 64'd0);
      else offer_load(1, set, banks[1], utag, 1'b1, 1'b0, way, line[64*banks[1] +: 64]);
      if (k < 6) step();
    end
    clk_reset(reset_cycles);

    // Both loads wait from the first cycle after the reset, and miss
    banks[0] = rng.below(8);
    banks[1] = (banks[0] + 1 + rng.below(7)) % 8;
    offer_load(0, set, banks[0], utag, 1'b0, 1'b0, way, 64'd0);
    offer_load(1, set, banks[1], utag, 1'b0, 1'b0, way, 64'd0);
    loads_held = 1'b1;
    for (int waited = 0; waited < WAIT_LIMIT; waited++) begin
      step();
      if (loads_taken != 2'b00) break;
    end
    loads_held = 1'b0;
    if (loads_taken != 2'b11) fail($sformatf("%s: loads after rst_n taken on ports %b", label, loads_taken));
    ports.ld_valid = 2'b00;
    idle(8);
  endtask

  task test_load_rst();
    start_up();
    load_rst_case(40, 3, 1'b0);
    load_rst_case(41, 1, 1'b1);
    load_rst_case(42, 12, 1'b0);
  endtask

  // ERR_CLEAR ACROSS EACH RESET

  // One uncorrectable word, found by one load, is one event of source 0
  task log_error(string label, int set, output bit [31:0] info);
    int bank;
    int way;
    int first;
    bit [511:0] line;
    bit [7:0] utag;
    longint accepted;
    bank = rng.below(8);
    way = rng.below(4);
    first = rng.below(64);
    utag = 8'(rng.next());
    line = random_line();
    arm_injection(label, bank, first, 64 + rng.below(8));
    fill(set, way, utag, line, accepted);
    idle(12);
    expect_injection_done(label);
    line = corrupted(line, bank, first);
    offer_load(0, set, bank, utag, 1'b1, 1'b0, way, line[64*bank +: 64], 1'b1, 1'b1);
    step();
    ports.ld_valid = 2'b00;
    idle(LOAD_LATENCY + 16);
    info = info_value(1'b1, 0, bank, set, way);
  endtask

  task expect_log(string label, bit [31:0] info, int fatal);
    axi_expect(label, REG_ERR_INFO, info);
    axi_expect(label, REG_ERR_COUNT, {16'(fatal), 16'd0});
  endtask

  task test_clear_rst();
    bit [31:0] info;
    start_up();

    log_error("clear_rst", 50, info);
    expect_log("clear_rst, first error", info, 1);
    axi_write(REG_ERR_CLEAR, 32'd1);
    idle(1);
    clk_reset(1);
    idle(12);
    expect_log("clear_rst, ERR_CLEAR then rst_n", 32'd0, 0);
    log_error("clear_rst", 51, info);
    expect_log("clear_rst, error after rst_n", info, 1);
    idle(40);
    expect_log("clear_rst, error after rst_n, later", info, 1);

    // A clear takes effect within 8 clk cycles, so axi_rst_n comes after it
    axi_write(REG_ERR_CLEAR, 32'd1);
    idle(8);
    axi_align();
    axi_reset();
    expect_log("clear_rst, ERR_CLEAR then axi_rst_n", 32'd0, 0);
    log_error("clear_rst", 52, info);
    expect_log("clear_rst, error after axi_rst_n", info, 1);
    idle(40);
    expect_log("clear_rst, error after axi_rst_n, later", info, 1);

    axi_align();
    axi_reset();
    axi_write(REG_ERR_CLEAR, 32'd1);
    idle(8);
    expect_log("clear_rst, ERR_CLEAR right after axi_rst_n", 32'd0, 0);
    log_error("clear_rst", 53, info);
    expect_log("clear_rst, error after the last clear", info, 1);
  endtask

  // MAIN

  function void finish();
    $display("FIGURE cycles %0d", cycle);
    if (returns.size() > 0) fail($sformatf("%0d evictions never returned", returns.size()));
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
    test_name = "inject_rst";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    judging = 1'b0;
    returned_any = 1'b0;
    loads_taken = 2'b00;
    loads_held = 1'b0;
    rst_n_before = 1'b0;
    clk_release = -10;
    ready_seen = 4'h0;
    ports.rst_n = 1'b0;
    ports.axi_rst_n = 1'b0;
    ports.ld_valid = 2'b00;
    ports.ld_base = '0;
    ports.ld_offset = '0;
    ports.ld_size = '0;
    ports.ld_signed = '0;
    ports.st_valid = 1'b0;
    ports.st_base = '0;
    ports.st_offset = '0;
    ports.st_size = '0;
    ports.st_way = '0;
    ports.st_data = '0;
    ports.fill_valid = 1'b0;
    ports.fill_set = '0;
    ports.fill_way = '0;
    ports.fill_utag = '0;
    ports.fill_data = '0;
    ports.evict_valid = 1'b0;
    ports.evict_set = '0;
    ports.evict_way = '0;
    ports.cfg_awvalid = 1'b0;
    ports.cfg_awaddr = '0;
    ports.cfg_wvalid = 1'b0;
    ports.cfg_wdata = '0;
    ports.cfg_wstrb = 4'hF;
    ports.cfg_bready = 1'b1;
    ports.cfg_arvalid = 1'b0;
    ports.cfg_araddr = '0;
    ports.cfg_rready = 1'b1;
    ports.scan_en = 1'b0;
    ports.scan_in = '0;
    @(ports.drive);
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "inject_rst": test_inject_rst();
      "inject_axi_rst": test_inject_axi_rst();
      "evict_rst": test_evict_rst();
      "load_rst": test_load_rst();
      "clear_rst": test_clear_rst();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  endtask

  function new(virtual careen_l1d_reset_ports ports);
    this.ports = ports;
  endfunction

endclass

module careen_l1d_reset_tb;

  careen_l1d_reset_ports ports ();
  careen_l1d_reset_bench bench;
  real  period_ns;
  logic clk;
  logic axi_clk;

  assign ports.clk = clk;
  assign ports.axi_clk = axi_clk;

  // DUT INPUTS
  // Every input that the class drives reaches the DUT through a module
  // variable, so that netlist gates fed by inputs alone are evaluated again.
  logic             rst_n;
  logic             axi_rst_n;
  logic [1:0]       ld_valid;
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

  always @(ports.rst_n) rst_n <= ports.rst_n;
  always @(ports.axi_rst_n) axi_rst_n <= ports.axi_rst_n;
  always @(ports.ld_valid) ld_valid <= ports.ld_valid;
  always @(ports.ld_base) ld_base <= ports.ld_base;
  always @(ports.ld_offset) ld_offset <= ports.ld_offset;
  always @(ports.ld_size) ld_size <= ports.ld_size;
  always @(ports.ld_signed) ld_signed <= ports.ld_signed;
  always @(ports.st_valid) st_valid <= ports.st_valid;
  always @(ports.st_base) st_base <= ports.st_base;
  always @(ports.st_offset) st_offset <= ports.st_offset;
  always @(ports.st_size) st_size <= ports.st_size;
  always @(ports.st_way) st_way <= ports.st_way;
  always @(ports.st_data) st_data <= ports.st_data;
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
  logic             lsu_ready;
  logic             lsu_st_ready;
  logic [1:0]       rvalid;
  logic [1:0][63:0] rdata;
  logic [1:0][1:0]  rway;
  logic [1:0]       rhit;
  logic [1:0]       rconflict;
  logic [1:0]       ecc_error;
  logic [1:0]       ecc_fatal;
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

  careen_l1d dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .lsu_ready        (lsu_ready),
    .lsu_ld0_valid    (ld_valid[0]),
    .lsu_ld0_base     (ld_base[0]),
    .lsu_ld0_offset   (ld_offset[0]),
    .lsu_ld0_size     (ld_size[0]),
    .lsu_ld0_signed   (ld_signed[0]),
    .lsu_ld1_valid    (ld_valid[1]),
    .lsu_ld1_base     (ld_base[1]),
    .lsu_ld1_offset   (ld_offset[1]),
    .lsu_ld1_size     (ld_size[1]),
    .lsu_ld1_signed   (ld_signed[1]),
    .lsu_st_ready     (lsu_st_ready),
    .lsu_st_valid     (st_valid),
    .lsu_st_base      (st_base),
    .lsu_st_offset    (st_offset),
    .lsu_st_size      (st_size),
    .lsu_st_way       (st_way),
    .lsu_st_data      (st_data),
    .lsu_ld0_rvalid   (rvalid[0]),
    .lsu_ld0_data     (rdata[0]),
    .lsu_ld0_way      (rway[0]),
    .lsu_ld0_hit      (rhit[0]),
    .lsu_ld0_conflict (rconflict[0]),
    .lsu_ld0_ecc_error(ecc_error[0]),
    .lsu_ld0_ecc_fatal(ecc_fatal[0]),
    .lsu_ld1_rvalid   (rvalid[1]),
    .lsu_ld1_data     (rdata[1]),
    .lsu_ld1_way      (rway[1]),
    .lsu_ld1_hit      (rhit[1]),
    .lsu_ld1_conflict (rconflict[1]),
    .lsu_ld1_ecc_error(ecc_error[1]),
    .lsu_ld1_ecc_fatal(ecc_fatal[1]),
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
    #(40000.0 * 1.25);
    $display("MISMATCH watchdog expired in test %s", bench.test_name);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // Outputs reach the bench as one copy per cycle, taken 10 ps before the
  // rising clk edge so that they follow the inputs written after the falling
  // edge, as the receiving registers see them
  always @(negedge clk) begin
    -> ports.drive;
    #(period_ns / 2.0 - 0.010);
    ports.lsu_ready = lsu_ready;
    ports.lsu_st_ready = lsu_st_ready;
    ports.rvalid = rvalid;
    ports.rdata = rdata;
    ports.rway = rway;
    ports.rhit = rhit;
    ports.rconflict = rconflict;
    ports.ecc_error = ecc_error;
    ports.ecc_fatal = ecc_fatal;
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
