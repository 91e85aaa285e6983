// One bank partition of the L1 data cache, holding one doubleword of every line.
module l1d_bank #(
  parameter int STORE_MERGE_ENTRIES = 22
) (
  input  logic        clk,
  input  logic        rst_n,

  // LOADS
  input  logic        ld0_sel,
  input  logic [7:0]  ld0_set,
  input  logic [7:0]  ld0_utag,
  input  logic [2:0]  ld0_byte,
  input  logic [1:0]  ld0_size,
  input  logic        ld0_signed,
  input  logic        ld1_sel,
  input  logic [7:0]  ld1_set,
  input  logic [7:0]  ld1_utag,
  input  logic [2:0]  ld1_byte,
  input  logic [1:0]  ld1_size,
  input  logic        ld1_signed,
  input  logic [3:0]  ld0_way_valid,
  input  logic [3:0]  ld1_way_valid,

  // STORE
  input  logic        st_sel,
  input  logic [7:0]  st_set,
  input  logic [1:0]  st_way,
  input  logic [2:0]  st_byte,
  input  logic [1:0]  st_size,
  input  logic [63:0] st_data,

  // CONFIGURATION AND INJECTION
  input  logic [3:0]  way_disable,
  input  logic        inject_req,
  input  logic [6:0]  inject_bit_a,
  input  logic [6:0]  inject_bit_b,
  input  logic        inject_double,
  output logic        inject_ack,

  // LOAD RESPONSE
  output logic        rsp_conflict,
  output logic        rsp_hit,
  output logic [1:0]  rsp_way,
  output logic [63:0] rsp_data,
  output logic        rsp_ecc_error,
  output logic        rsp_ecc_fatal,

  // STATUS AND ERROR EVENTS
  output logic        mb_high,
  output logic        err_valid,
  output logic        err_fatal,
  output logic [1:0]  err_source,
  output logic [7:0]  err_set,
  output logic [1:0]  err_way,
  output logic        err_extra,
  output logic        err_extra_fatal,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains are stitched after placement
  input  logic        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        scan_out,

  // FILL
  input  logic        fill_valid,
  input  logic [7:0]  fill_set,
  input  logic [1:0]  fill_way,
  input  logic [7:0]  fill_utag,
  input  logic [63:0] fill_data,

  // EVICTION
  input  logic        evict_req,
  input  logic [7:0]  evict_set,
  input  logic [1:0]  evict_way,
  output logic        evict_clear,
  input  logic        evict_go,
  output logic [63:0] evict_data,
  output logic        evict_error
);

  localparam int ENTRIES = STORE_MERGE_ENTRIES;

  // REQUEST REGISTER
  logic        ld0_sel_q;
  logic [7:0]  ld0_set_q;
  logic [7:0]  ld0_utag_q;
  logic [2:0]  ld0_byte_q;
  logic [1:0]  ld0_size_q;
  logic        ld0_signed_q;
  logic        ld1_sel_q;
  logic [7:0]  ld1_set_q;
  logic [7:0]  ld1_utag_q;
  logic [2:0]  ld1_byte_q;
  logic [1:0]  ld1_size_q;
  logic        ld1_signed_q;
  logic        st_sel_q;
  logic [7:0]  st_set_q;
  logic [1:0]  st_way_q;
  logic [2:0]  st_byte_q;
  logic [1:0]  st_size_q;
  logic [63:0] st_data_q;
  logic        fill_valid_q;
  logic [7:0]  fill_set_q;
  logic [1:0]  fill_way_q;
  logic [7:0]  fill_utag_q;
  logic [63:0] fill_data_q;
  logic        evict_go_q;
  logic        evict_req_q;
  logic [7:0]  evict_set_q;
  logic [1:0]  evict_way_q;
  logic [3:0]  way_disable_q;
  logic        inject_req_q;
  logic [6:0]  inject_bit_a_q;
  logic [6:0]  inject_bit_b_q;
  logic        inject_double_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld0_sel_q <= 1'b0;
      ld1_sel_q <= 1'b0;
      st_sel_q <= 1'b0;
      fill_valid_q <= 1'b0;
      evict_go_q <= 1'b0;
      evict_req_q <= 1'b0;
    end else begin
      ld0_sel_q <= ld0_sel;
      ld1_sel_q <= ld1_sel;
      st_sel_q <= st_sel;
      fill_valid_q <= fill_valid;
      evict_go_q <= evict_go;
      evict_req_q <= evict_req;
    end
  end

  always_ff @(posedge clk) begin
    ld0_set_q <= ld0_set;
    ld0_utag_q <= ld0_utag;
    ld0_byte_q <= ld0_byte;
    ld0_size_q <= ld0_size;
    ld0_signed_q <= ld0_signed;
    ld1_set_q <= ld1_set;
    ld1_utag_q <= ld1_utag;
    ld1_byte_q <= ld1_byte;
    ld1_size_q <= ld1_size;
    ld1_signed_q <= ld1_signed;
    st_set_q <= st_set;
    st_way_q <= st_way;
    st_byte_q <= st_byte;
    st_size_q <= st_size;
    st_data_q <= st_data;
    fill_set_q <= fill_set;
    fill_way_q <= fill_way;
    fill_utag_q <= fill_utag;
    fill_data_q <= fill_data;
    way_disable_q <= way_disable;
    inject_req_q <= inject_req;
    inject_bit_a_q <= inject_bit_a;
    inject_bit_b_q <= inject_bit_b;
    inject_double_q <= inject_double;
    if (evict_req) begin
      evict_set_q <= evict_set;
      evict_way_q <= evict_way;
    end
  end

  // LOAD IN CYCLE A
  logic       load_request;
  logic       load_grant;
  logic       load_port;
  logic [7:0] load_set;
  logic [7:0] load_utag;
  logic [2:0] load_byte;
  logic [1:0] load_size;
  logic       load_signed;

  assign load_request = ld0_sel_q | ld1_sel_q;
  assign load_port = ld1_sel_q;
  assign load_set = ld1_sel_q ? ld1_set_q : ld0_set_q;
  assign load_utag = ld1_sel_q ? ld1_utag_q : ld0_utag_q;
  assign load_byte = ld1_sel_q ? ld1_byte_q : ld0_byte_q;
  assign load_size = ld1_sel_q ? ld1_size_q : ld0_size_q;
  assign load_signed = ld1_sel_q ? ld1_signed_q : ld0_signed_q;

  // Alignment controls. A drain or eviction read gets the doubleword as it is.
  logic [1:0] align_size;
  logic [2:0] align_byte;
  logic       align_signed;
  logic [2:0] load_offset;
  logic [2:0] load_top_byte;
  logic [7:0] load_lanes;
  logic [7:0] load_lanes_placed;
  logic [7:0] load_lane0_select;
  logic [3:0] load_lane1_select;
  logic [1:0] load_lane23_select;
  logic       load_upper_keep;
  logic [7:0] load_sign_select;
  logic [7:1] load_extend;

  assign align_size = load_grant ? load_size : 2'd3;
  assign align_byte = load_grant ? load_byte : 3'd0;
  assign align_signed = load_grant & load_signed;

  always_comb begin
    load_offset = align_byte;
    load_top_byte = align_byte;
    load_lanes = 8'h01;
    load_extend = 7'h7f;
    case (align_size)
      2'd1: begin
        load_offset = {align_byte[2:1], 1'b0};
        load_top_byte = {align_byte[2:1], 1'b1};
        load_lanes = 8'h03;
        load_extend = 7'h7e;
      end
      2'd2: begin
        load_offset = {align_byte[2], 2'b00};
        load_top_byte = {align_byte[2], 2'b11};
        load_lanes = 8'h0f;
        load_extend = 7'h78;
      end
      2'd3: begin
        load_offset = 3'd0;
        load_top_byte = 3'd7;
        load_lanes = 8'hff;
        load_extend = 7'h00;
      end
      default: begin
      end
    endcase
  end

  assign load_lanes_placed = load_lanes << load_offset;
  assign load_lane0_select = 8'h01 << load_offset;
  assign load_lane1_select = (align_size != 2'd0) ? (4'h1 << load_offset[2:1]) : 4'h0;
  assign load_lane23_select = align_size[1] ? (load_offset[2] ? 2'b10 : 2'b01) : 2'b00;
  assign load_upper_keep = (align_size == 2'd3);
  assign load_sign_select = (align_signed && align_size != 2'd3) ? (8'h01 << load_top_byte) : 8'h00;

  // STORE LANES
  logic [2:0]  store_offset;
  logic [7:0]  store_lanes;
  logic [63:0] store_placed;
  logic [7:0]  store_mask;

  always_comb begin
    case (st_size_q)
      2'd1: begin
        store_offset = {st_byte_q[2:1], 1'b0};
        store_lanes = 8'h03;
      end
      2'd2: begin
        store_offset = {st_byte_q[2], 2'b00};
        store_lanes = 8'h0f;
      end
      2'd3: begin
        store_offset = 3'd0;
        store_lanes = 8'hff;
      end
      default: begin
        store_offset = st_byte_q;
        store_lanes = 8'h01;
      end
    endcase
  end

  assign store_mask = store_lanes << store_offset;
  assign store_placed = st_data_q << {store_offset, 3'b000};

  // FILL SEQUENCE
  // A fill sits in the request register in cycle A, then in one of two slots until its write in A+4
  logic [4:1]  fill_stage;
  logic [4:1]  fill_stage_slot;
  logic        fill_pointer;
  logic [7:0]  fill_slot_set  [2];
  logic [1:0]  fill_slot_way  [2];
  logic [7:0]  fill_slot_utag [2];
  logic [63:0] fill_slot_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_stage <= '0;
      fill_pointer <= 1'b0;
    end else begin
      fill_stage <= {fill_stage[3:1], fill_valid_q};
      if (fill_valid_q) begin
        fill_pointer <= ~fill_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_stage_slot <= {fill_stage_slot[3:1], fill_pointer};
    if (fill_valid_q) begin
      fill_slot_set[fill_pointer] <= fill_set_q;
      fill_slot_way[fill_pointer] <= fill_way_q;
      fill_slot_utag[fill_pointer] <= fill_utag_q;
      fill_slot_data[fill_pointer] <= fill_data_q;
    end
  end

  logic        fill_read_now;
  logic        fill_write_now;
  logic        fill_window;
  logic        fill_forces_write;
  logic [7:0]  fill_read_set;
  logic [7:0]  fill_write_set;
  logic [1:0]  fill_write_way;
  logic [7:0]  fill_write_utag;
  logic [63:0] fill_write_data;
  logic [7:0]  fill_write_check;

  assign fill_read_now = fill_stage[3];
  assign fill_write_now = fill_stage[4];
  assign fill_window = fill_valid_q | fill_stage[1] | fill_stage[2];
  assign fill_forces_write = fill_stage[1] | fill_stage[2];
  assign fill_read_set = fill_slot_set[fill_stage_slot[3]];
  assign fill_write_set = fill_slot_set[fill_stage_slot[4]];
  assign fill_write_way = fill_slot_way[fill_stage_slot[4]];
  assign fill_write_utag = fill_slot_utag[fill_stage_slot[4]];
  assign fill_write_data = fill_slot_data[fill_stage_slot[4]];

  l1d_ecc_encode u_fill_encode (
    .data  (fill_write_data),
    .check (fill_write_check)
  );

  // MERGE BUFFER AND DRAINS
  logic [71:0]        inject_mask;
  logic               candidate_valid;
  logic [ENTRIES-1:0] candidate_entry;
  logic [7:0]         candidate_set;
  logic [1:0]         candidate_way;
  logic               drain_due;
  logic               drain_read_ready;
  logic               drain_write_ready;
  logic               drain_busy;
  logic               drain_read_now;
  logic               drain_write_now;
  logic [ENTRIES-1:0] drain_write_entry;
  logic [7:0]         drain_write_set;
  logic [1:0]         drain_write_way;
  logic [63:0]        entry_write_data;
  logic [7:0]         entry_write_mask;
  logic [63:0]        drain_write_data;
  logic [7:0]         drain_write_check;
  logic [7:0]         drain_check_adjust;
  logic [31:0]        drain_check_word;
  logic [1:0]         drain_read_way;
  logic               drain_correct_valid;
  logic [7:0]         drain_correct_set;
  logic [1:0]         drain_correct_way;
  logic [3:0][63:0]   forward_data;
  logic [3:0][7:0]    forward_mask;
  logic               scrub_valid;
  logic [7:0]         scrub_set;
  logic [1:0]         scrub_way;
  logic [63:0]        corrected_data;
  logic               corrected_error;
  logic               corrected_fatal;
  logic [31:0]        check_q;

  l1d_bank_merge_buffer #(
    .ENTRIES (ENTRIES)
  ) u_merge_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .store_valid      (st_sel_q),
    .store_set        (st_set_q),
    .store_way        (st_way_q),
    .store_data       (store_placed),
    .store_mask       (store_mask),
    .next_store_valid (st_sel),
    .next_store_set   (st_set),
    .next_store_way   (st_way),
    .scrub_valid      (scrub_valid),
    .scrub_set        (scrub_set),
    .scrub_way        (scrub_way),
    .fill_valid       (fill_valid_q),
    .fill_set         (fill_set_q),
    .fill_way         (fill_way_q),
    .evict_req        (evict_req),
    .evict_set        (evict_set),
    .evict_way        (evict_way),
    .evict_wait       (evict_req_q),
    .evict_wait_set   (evict_set_q),
    .evict_wait_way   (evict_way_q),
    .candidate_valid  (candidate_valid),
    .candidate_entry  (candidate_entry),
    .candidate_set    (candidate_set),
    .candidate_way    (candidate_way),
    .drain_due        (drain_due),
    .drain_read       (drain_read_now),
    .drain_write      (drain_write_now),
    .write_entry      (drain_write_entry),
    .write_data       (entry_write_data),
    .write_mask       (entry_write_mask),
    .lookup_set       (load_set),
    .forward_data     (forward_data),
    .forward_mask     (forward_mask),
    .mb_high          (mb_high),
    .evict_clear      (evict_clear)
  );

  l1d_bank_drain #(
    .ENTRIES (ENTRIES)
  ) u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .candidate_valid  (candidate_valid),
    .candidate_entry  (candidate_entry),
    .candidate_set    (candidate_set),
    .candidate_way    (candidate_way),
    .read_ready       (drain_read_ready),
    .write_ready      (drain_write_ready),
    .busy             (drain_busy),
    .drain_read       (drain_read_now),
    .drain_write      (drain_write_now),
    .write_entry      (drain_write_entry),
    .write_set        (drain_write_set),
    .write_way        (drain_write_way),
    .read_way         (drain_read_way),
    .correct_valid    (drain_correct_valid),
    .correct_set      (drain_correct_set),
    .correct_way      (drain_correct_way),
    .corrected_data   (corrected_data),
    .corrected_fatal  (corrected_fatal),
    .read_check_word  (check_q),
    .entry_data       (entry_write_data),
    .entry_mask       (entry_write_mask),
    .inject_check     (inject_mask[71:64]),
    .write_data       (drain_write_data),
    .write_check      (drain_write_check),
    .check_adjust     (drain_check_adjust),
    .write_check_word (drain_check_word)
  );

  // ARRAY ARBITRATION
  logic evict_read_now;
  logic array_fixed;
  logic drain_read_allowed;
  logic drain_possible;
  logic drain_forced;
  logic drain_due_now;
  logic drain_idle_now;
  logic drain_now;

  assign evict_read_now = evict_go_q;
  assign array_fixed = fill_read_now | fill_write_now | evict_read_now;

  // No drain reads in cycles A to A+2 of a fill, so its read finds no drain in flight
  assign drain_read_allowed = drain_read_ready & ~fill_window;
  assign drain_possible = drain_write_ready | drain_read_allowed;
  assign drain_forced = ~array_fixed & fill_forces_write & drain_write_ready;
  assign drain_due_now = ~array_fixed & ~drain_forced & drain_due & drain_possible;
  assign load_grant = ~array_fixed & ~drain_forced & ~drain_due_now & load_request;
  assign drain_idle_now = ~array_fixed & ~drain_forced & ~drain_due_now & ~load_request & drain_possible;
  assign drain_now = drain_due_now | drain_idle_now;

  // A free slot reads first, so two drains overlap and a bank drains a store every two cycles
  assign drain_read_now = drain_now & drain_read_allowed;
  assign drain_write_now = drain_forced | (drain_now & ~drain_read_allowed);

  // MACRO CONTROLS
  logic        array_write;
  logic [7:0]  array_set;
  logic [1:0]  array_write_way;
  logic        single_read;
  logic [1:0]  single_read_way;
  logic [3:0]  way_read;
  logic [3:0]  way_ce;
  logic [3:0]  way_we;
  logic        check_ce;
  logic        utag_ce;
  logic [63:0] way_wd;
  logic [31:0] check_wd;
  logic [31:0] utag_wd;
  logic [63:0] way_rd [4];
  logic [31:0] check_rd;
  logic [31:0] utag_rd;

  assign array_write = fill_write_now | drain_write_now;
  assign array_write_way = fill_write_now ? fill_write_way : drain_write_way;

  always_comb begin
    if (fill_read_now) begin
      array_set = fill_read_set;
    end else if (fill_write_now) begin
      array_set = fill_write_set;
    end else if (evict_read_now) begin
      array_set = evict_set_q;
    end else if (drain_write_now) begin
      array_set = drain_write_set;
    end else if (drain_read_now) begin
      array_set = candidate_set;
    end else begin
      array_set = load_set;
    end
  end

  // A load reads all six macros, a drain or an eviction its own way and the check word,
  // and a fill the check and micro-tag words. A macro that is not enabled gets no clock edge.
  assign single_read = drain_read_now | evict_read_now;
  assign single_read_way = evict_read_now ? evict_way_q : candidate_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_read[w] = load_grant | (single_read & (single_read_way == 2'(w)));
      way_we[w] = array_write & (array_write_way == 2'(w));
      way_ce[w] = way_read[w] | way_we[w];
    end
  end

  assign check_ce = load_grant | single_read | fill_read_now | array_write;
  assign utag_ce = load_grant | fill_read_now | fill_write_now;

  // INJECTION
  logic        inject_armed;
  logic        inject_now;

  assign inject_armed = inject_req_q & ~inject_ack;
  assign inject_now = inject_armed & array_write;

  always_comb begin
    for (int k = 0; k < 72; k++) begin
      inject_mask[k] = inject_now & ((inject_bit_a_q == 7'(k)) | (inject_double_q & (inject_bit_b_q == 7'(k))));
    end
  end

  // The acknowledge keeps its state across rst_n, so that an injected write stays the only one. It falls with the request.
  always_ff @(posedge clk) begin
    inject_ack <= inject_req_q & (inject_ack | inject_now);
  end

  // WRITE DATA
  logic [31:0] check_base;
  logic [7:0]  fill_check_byte;
  logic [3:0]  drain_byte;
  logic [7:0]  check_term [4];

  assign way_wd = (fill_write_now ? fill_write_data : drain_write_data) ^ inject_mask[63:0];
  assign fill_check_byte = fill_write_check ^ inject_mask[71:64];

  // A fill merges its check and micro-tag bytes into the words its read left on the macro outputs
  assign check_base = fill_write_now ? check_rd : drain_check_word;

  // The drain's check byte arrives last, so every other term of the byte is formed beside it
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      drain_byte[w] = ~fill_write_now & (drain_write_way == 2'(w));
      if (array_write_way != 2'(w)) begin
        check_term[w] = check_base[8*w +: 8];
      end else if (fill_write_now) begin
        check_term[w] = fill_check_byte;
      end else begin
        check_term[w] = drain_check_adjust;
      end
      check_wd[8*w +: 8] = (drain_write_check & {8{drain_byte[w]}}) ^ check_term[w];
      utag_wd[8*w +: 8] = (fill_write_way == 2'(w)) ? fill_write_utag : utag_rd[8*w +: 8];
    end
  end

  // MACROS
  for (genvar w = 0; w < 4; w++) begin : g_way
    l1d_sram_256x64 u_way (
      .rd_out  (way_rd[w]),
      .addr_in (array_set),
      .we_in   (way_we[w]),
      .wd_in   (way_wd),
      .clk     (clk),
      .ce_in   (way_ce[w]),
      .scan_en (scan_en)
    );
  end

  l1d_sram_256x32 u_check (
    .rd_out  (check_rd),
    .addr_in (array_set),
    .we_in   (array_write),
    .wd_in   (check_wd),
    .clk     (clk),
    .ce_in   (check_ce),
    .scan_en (scan_en)
  );

  l1d_sram_256x32 u_utag (
    .rd_out  (utag_rd),
    .addr_in (array_set),
    .we_in   (fill_write_now),
    .wd_in   (utag_wd),
    .clk     (clk),
    .ce_in   (utag_ce),
    .scan_en (scan_en)
  );

  // PIPELINE, CYCLE A+1
  logic [3:0]       read_way_stage1;    // way macros read by a load, drain or eviction
  logic             read_check_stage1;  // check word read by a drain
  logic             read_stage1_evict;
  logic             pipe1_valid;
  logic             pipe1_conflict;
  logic             pipe1_port;
  logic [7:0]       pipe1_set;
  logic [7:0]       pipe1_utag;
  logic [7:0]       pipe1_lanes;
  logic [7:0]       pipe1_lane0_select;
  logic [3:0]       pipe1_lane1_select;
  logic [1:0]       pipe1_lane23_select;
  logic             pipe1_upper_keep;
  logic [7:0]       pipe1_sign_select;
  logic [7:1]       pipe1_extend;
  logic [63:0]      pipe1_forward_data [4];
  logic [3:0][7:0]  pipe1_forward_mask;
  logic [1:0]       evict_way_stage1;
  logic [7:0]       evict_set_stage1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_way_stage1 <= '0;
      read_check_stage1 <= 1'b0;
      read_stage1_evict <= 1'b0;
      pipe1_valid <= 1'b0;
    end else begin
      read_way_stage1 <= way_read;
      read_check_stage1 <= drain_read_now;
      read_stage1_evict <= evict_read_now;
      pipe1_valid <= load_request;
    end
  end

  always_ff @(posedge clk) begin
    pipe1_conflict <= ~load_grant;
    pipe1_port <= load_port;
    pipe1_set <= load_set;
    pipe1_utag <= load_utag;
    pipe1_lanes <= load_lanes_placed;
    pipe1_lane0_select <= load_lane0_select;
    pipe1_lane1_select <= load_lane1_select;
    pipe1_lane23_select <= load_lane23_select;
    pipe1_upper_keep <= load_upper_keep;
    pipe1_sign_select <= load_sign_select;
    pipe1_extend <= load_extend;
    pipe1_forward_mask <= load_grant ? forward_mask : '0;
    evict_way_stage1 <= evict_way_q;
    evict_set_stage1 <= evict_set_q;
  end

  // Forwarding data of each way, loaded only for a load that gets the array
  for (genvar w = 0; w < 4; w++) begin : g_forward
    logic        forward_clk;
    logic [63:0] data_q;

    l1d_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load_grant),
      .scan_en   (scan_en),
      .gated_clk (forward_clk)
    );

    always_ff @(posedge forward_clk) begin
      data_q <= forward_data[w];
    end

    assign pipe1_forward_data[w] = data_q;
  end

  // Forwarding merge, alignment and syndromes from the macro outputs
  logic [63:0] merged_word  [4];
  logic [63:0] aligned_word [4];
  logic [7:0]  read_check   [4];
  logic [7:0]  syndrome_d   [4];
  logic [3:0]  full_forward_d;
  logic [3:0]  sign_d;
  logic [7:1]  extension_d  [4];

  for (genvar w = 0; w < 4; w++) begin : g_read
    always_comb begin
      for (int b = 0; b < 8; b++) begin
        merged_word[w][8*b +: 8] = pipe1_forward_mask[w][b] ? pipe1_forward_data[w][8*b +: 8] : way_rd[w][8*b +: 8];
      end
    end

    always_comb begin
      sign_d[w] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        sign_d[w] = sign_d[w] | (merged_word[w][8*b + 7] & pipe1_sign_select[b]);
      end
    end

    assign extension_d[w] = pipe1_extend & {7{sign_d[w]}};

    l1d_bank_align u_align (
      .data          (merged_word[w]),
      .lane0_select  (pipe1_lane0_select),
      .lane1_select  (pipe1_lane1_select),
      .lane23_select (pipe1_lane23_select),
      .upper_keep    (pipe1_upper_keep),
      .extension     (extension_d[w]),
      .aligned       (aligned_word[w])
    );

    l1d_ecc_encode u_read_encode (
      .data  (way_rd[w]),
      .check (read_check[w])
    );

    assign syndrome_d[w] = check_rd[8*w +: 8] ^ read_check[w];
    assign full_forward_d[w] = ~(|(pipe1_lanes & ~pipe1_forward_mask[w]));
  end

  // Micro-tag compare
  logic [3:0] pipe1_way_valid;
  logic [3:0] hit_d;

  assign pipe1_way_valid = pipe1_port ? ld1_way_valid : ld0_way_valid;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_d[w] = pipe1_valid & ~pipe1_conflict & (utag_rd[8*w +: 8] == pipe1_utag) & pipe1_way_valid[w] & ~way_disable_q[w];
    end
  end

  // READ REGISTERS
  // Aligned data of each way for a load, the raw doubleword for a drain or an eviction.
  // A way's registers load only after its macro was read, so they never take a stale output.
  logic [63:0] read_data_q [4];
  logic [7:0]  syndrome_q  [4];

  for (genvar w = 0; w < 4; w++) begin : g_read_register
    logic        read_clk;
    logic [63:0] data_q;
    logic [7:0]  syndrome;

    l1d_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (read_way_stage1[w]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      data_q <= aligned_word[w];
      syndrome <= syndrome_d[w];
    end

    assign read_data_q[w] = data_q;
    assign syndrome_q[w] = syndrome;
  end

  // The check word as read goes only to a drain's hold register
  logic check_read_clk;

  l1d_clock_gate u_check_read_gate (
    .clk       (clk),
    .enable    (read_check_stage1),
    .scan_en   (scan_en),
    .gated_clk (check_read_clk)
  );

  always_ff @(posedge check_read_clk) begin
    check_q <= check_rd;
  end

  // PIPELINE, CYCLE A+2
  logic       read_stage2_evict;
  logic       pipe2_valid;
  logic       pipe2_conflict;
  logic [7:0] pipe2_set;
  logic [3:0] pipe2_full_forward;
  logic [3:0] hit_way;
  logic [1:0] evict_way_stage2;
  logic [7:0] evict_set_stage2;
  logic [3:0] correct_select;   // way of the drain or eviction word in the read registers

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage2_evict <= 1'b0;
      pipe2_valid <= 1'b0;
      hit_way <= '0;
    end else begin
      read_stage2_evict <= read_stage1_evict;
      pipe2_valid <= pipe1_valid;
      hit_way <= hit_d;
    end
  end

  always_ff @(posedge clk) begin
    pipe2_conflict <= pipe1_conflict;
    pipe2_set <= pipe1_set;
    pipe2_full_forward <= full_forward_d;
    evict_way_stage2 <= evict_way_stage1;
    evict_set_stage2 <= evict_set_stage1;
    correct_select <= 4'h1 << (read_stage1_evict ? evict_way_stage1 : drain_read_way);
  end

  // LOAD RESPONSE
  always_comb begin
    rsp_data = '0;
    for (int w = 0; w < 4; w++) begin
      rsp_data = rsp_data | (read_data_q[w] & {64{hit_way[w]}});
    end
  end

  assign rsp_conflict = pipe2_valid & pipe2_conflict;
  assign rsp_hit = |hit_way;
  assign rsp_way = {hit_way[3] | hit_way[2], hit_way[3] | hit_way[1]};

  // LOAD ECC FLAGS
  logic [7:0] hit_syndrome;
  logic       hit_full_forward;
  logic       hit_error;
  logic       hit_fatal;
  logic [7:0] pipe3_set;
  logic [1:0] pipe3_way;

  always_comb begin
    hit_syndrome = '0;
    for (int w = 0; w < 4; w++) begin
      hit_syndrome = hit_syndrome | (syndrome_q[w] & {8{hit_way[w]}});
    end
  end

  assign hit_full_forward = |(hit_way & pipe2_full_forward);

  l1d_ecc_status u_load_status (
    .syndrome (hit_syndrome),
    .error    (hit_error),
    .fatal    (hit_fatal)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ecc_error <= 1'b0;
      rsp_ecc_fatal <= 1'b0;
    end else begin
      rsp_ecc_error <= hit_error & ~hit_full_forward;
      rsp_ecc_fatal <= hit_fatal & ~hit_full_forward;
    end
  end

  always_ff @(posedge clk) begin
    pipe3_set <= pipe2_set;
    pipe3_way <= rsp_way;
  end

  // SCRUB
  assign scrub_valid = rsp_ecc_error & ~rsp_ecc_fatal;
  assign scrub_set = pipe3_set;
  assign scrub_way = pipe3_way;

  // CORRECTION FOR DRAINS AND EVICTIONS
  logic [63:0] correct_data;
  logic [7:0]  correct_syndrome;

  always_comb begin
    correct_data = '0;
    correct_syndrome = '0;
    for (int w = 0; w < 4; w++) begin
      correct_data = correct_data | (read_data_q[w] & {64{correct_select[w]}});
      correct_syndrome = correct_syndrome | (syndrome_q[w] & {8{correct_select[w]}});
    end
  end

  l1d_ecc_correct u_correct (
    .data      (correct_data),
    .syndrome  (correct_syndrome),
    .corrected (corrected_data),
    .error     (corrected_error),
    .fatal     (corrected_fatal)
  );

  // EVICTION DATA
  logic evict_data_clk;

  l1d_clock_gate u_evict_gate (
    .clk       (clk),
    .enable    (read_stage2_evict),
    .scan_en   (scan_en),
    .gated_clk (evict_data_clk)
  );

  always_ff @(posedge evict_data_clk) begin
    evict_data <= corrected_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_error <= 1'b0;
    end else begin
      evict_error <= read_stage2_evict & corrected_fatal;
    end
  end

  // ERROR EVENTS
  logic       array_event;
  logic [1:0] array_event_source;
  logic [7:0] array_event_set;
  logic [1:0] array_event_way;

  assign array_event = (read_stage2_evict | drain_correct_valid) & corrected_error;
  assign array_event_source = read_stage2_evict ? 2'd2 : 2'd1;
  assign array_event_set = read_stage2_evict ? evict_set_stage2 : drain_correct_set;
  assign array_event_way = read_stage2_evict ? evict_way_stage2 : drain_correct_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_fatal <= 1'b0;
      err_extra <= 1'b0;
      err_extra_fatal <= 1'b0;
    end else begin
      err_valid <= array_event | rsp_ecc_error;
      err_fatal <= array_event ? corrected_fatal : rsp_ecc_fatal;
      err_extra <= array_event & rsp_ecc_error;
      err_extra_fatal <= array_event & rsp_ecc_fatal;
    end
  end

  always_ff @(posedge clk) begin
    err_source <= array_event ? array_event_source : 2'd0;
    err_set <= array_event ? array_event_set : pipe3_set;
    err_way <= array_event ? array_event_way : pipe3_way;
  end

  assign scan_out = 1'b0;

  // SEQUENCING CHECKS
  one_load_port: assert property (@(posedge clk) disable iff (!rst_n)
    !(ld0_sel_q && ld1_sel_q));

  fills_two_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(fill_valid_q && fill_stage[1]));

  eviction_clear_of_fills: assert property (@(posedge clk) disable iff (!rst_n)
    evict_read_now |-> !(fill_valid_q || (|fill_stage)));

  fill_read_after_drains: assert property (@(posedge clk) disable iff (!rst_n)
    fill_read_now |-> !drain_busy);

  one_array_operation: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({fill_read_now, fill_write_now, evict_read_now, drain_read_now, drain_write_now, load_grant}));

endmodule
