// Top level of the Careen-L1D sum-addressed data cache.
module careen_l1d (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // LOAD-STORE UNIT
  output logic         lsu_ready,
  input  logic         lsu_ld0_valid,
  input  logic [21:0]  lsu_ld0_base,
  input  logic [21:0]  lsu_ld0_offset,
  input  logic [1:0]   lsu_ld0_size,
  input  logic         lsu_ld0_signed,
  input  logic         lsu_ld1_valid,
  input  logic [21:0]  lsu_ld1_base,
  input  logic [21:0]  lsu_ld1_offset,
  input  logic [1:0]   lsu_ld1_size,
  input  logic         lsu_ld1_signed,
  output logic         lsu_st_ready,
  input  logic         lsu_st_valid,
  input  logic [13:0]  lsu_st_base,
  input  logic [13:0]  lsu_st_offset,
  input  logic [1:0]   lsu_st_size,
  input  logic [1:0]   lsu_st_way,
  input  logic [63:0]  lsu_st_data,
  output logic         lsu_ld0_rvalid,
  output logic [63:0]  lsu_ld0_data,
  output logic [1:0]   lsu_ld0_way,
  output logic         lsu_ld0_hit,
  output logic         lsu_ld0_conflict,
  output logic         lsu_ld0_ecc_error,
  output logic         lsu_ld0_ecc_fatal,
  output logic         lsu_ld1_rvalid,
  output logic [63:0]  lsu_ld1_data,
  output logic [1:0]   lsu_ld1_way,
  output logic         lsu_ld1_hit,
  output logic         lsu_ld1_conflict,
  output logic         lsu_ld1_ecc_error,
  output logic         lsu_ld1_ecc_fatal,
  output logic [3:0]   lsu_way_disable,

  // FILL AND EVICTION
  output logic         fill_ready,
  input  logic         fill_valid,
  input  logic [7:0]   fill_set,
  input  logic [1:0]   fill_way,
  input  logic [7:0]   fill_utag,
  input  logic [511:0] fill_data,
  output logic         evict_ready,
  input  logic         evict_valid,
  input  logic [7:0]   evict_set,
  input  logic [1:0]   evict_way,
  output logic         evict_data_valid,
  output logic [511:0] evict_data,
  output logic [7:0]   evict_error,

  // AXI4-LITE
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   cfg_wstrb,   // ignored by the register file
  // verilator lint_on UNUSEDSIGNAL
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,

  // SCAN
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]   scan_in,     // 9 and 8 are stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]   scan_out
);

  // BANK REQUESTS
  logic [7:0]  bank_ld0_sel;
  logic [7:0]  bank_ld0_set;
  logic [7:0]  bank_ld0_utag;
  logic [2:0]  bank_ld0_byte;
  logic [1:0]  bank_ld0_size;
  logic        bank_ld0_signed;
  logic [7:0]  bank_ld1_sel;
  logic [7:0]  bank_ld1_set;
  logic [7:0]  bank_ld1_utag;
  logic [2:0]  bank_ld1_byte;
  logic [1:0]  bank_ld1_size;
  logic        bank_ld1_signed;
  logic [3:0]  bank_ld0_way_valid;
  logic [3:0]  bank_ld1_way_valid;
  logic [7:0]  bank_st_sel;
  logic [7:0]  bank_st_set;
  logic [1:0]  bank_st_way;
  logic [2:0]  bank_st_byte;
  logic [1:0]  bank_st_size;
  logic [63:0] bank_st_data;

  // BANK RESPONSES
  logic        rsp_conflict [8];
  logic        rsp_hit [8];
  logic [1:0]  rsp_way [8];
  logic [63:0] rsp_data [8];
  logic        rsp_ecc_error [8];
  logic        rsp_ecc_fatal [8];
  logic [7:0]  mb_high;

  // BANK ERROR EVENTS
  logic        err_valid [8];
  logic        err_fatal [8];
  logic [1:0]  err_source [8];
  logic [7:0]  err_set [8];
  logic [1:0]  err_way [8];
  logic        err_extra [8];
  logic        err_extra_fatal [8];

  // BANK FILL AND EVICTION
  logic        bank_fill_valid;
  logic [7:0]  bank_fill_set;
  logic [1:0]  bank_fill_way;
  logic [7:0]  bank_fill_utag;
  logic [63:0] bank_fill_data [8];
  logic        bank_evict_req;
  logic        bank_evict_go;
  logic [7:0]  bank_evict_set;
  logic [1:0]  bank_evict_way;
  logic [7:0]  bank_evict_clear;
  logic [63:0] bank_evict_data [8];
  logic        bank_evict_error [8];

  // BANK CONFIGURATION
  logic [3:0]  way_disable_clk;
  logic [7:0]  bank_inject_req;
  logic [6:0]  bank_inject_bit_a;
  logic [6:0]  bank_inject_bit_b;
  logic        bank_inject_double;
  logic [7:0]  bank_inject_ack;

  // REQUEST STAGE
  logic       load_ready;
  logic       ld0_accepted;
  logic       ld1_accepted;
  logic       ld1_lost;
  logic [7:0] ld0_set_next;
  logic [7:0] ld1_set_next;

  assign lsu_ready = load_ready;

  l1d_top_request u_request (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_ready      (load_ready),
    .store_ready     (lsu_st_ready),
    .ld0_valid       (lsu_ld0_valid),
    .ld0_base        (lsu_ld0_base),
    .ld0_offset      (lsu_ld0_offset),
    .ld0_size        (lsu_ld0_size),
    .ld0_signed      (lsu_ld0_signed),
    .ld1_valid       (lsu_ld1_valid),
    .ld1_base        (lsu_ld1_base),
    .ld1_offset      (lsu_ld1_offset),
    .ld1_size        (lsu_ld1_size),
    .ld1_signed      (lsu_ld1_signed),
    .st_valid        (lsu_st_valid),
    .st_base         (lsu_st_base),
    .st_offset       (lsu_st_offset),
    .st_size         (lsu_st_size),
    .st_way          (lsu_st_way),
    .st_data         (lsu_st_data),
    .bank_ld0_sel    (bank_ld0_sel),
    .bank_ld0_set    (bank_ld0_set),
    .bank_ld0_utag   (bank_ld0_utag),
    .bank_ld0_byte   (bank_ld0_byte),
    .bank_ld0_size   (bank_ld0_size),
    .bank_ld0_signed (bank_ld0_signed),
    .bank_ld1_sel    (bank_ld1_sel),
    .bank_ld1_set    (bank_ld1_set),
    .bank_ld1_utag   (bank_ld1_utag),
    .bank_ld1_byte   (bank_ld1_byte),
    .bank_ld1_size   (bank_ld1_size),
    .bank_ld1_signed (bank_ld1_signed),
    .bank_st_sel     (bank_st_sel),
    .bank_st_set     (bank_st_set),
    .bank_st_way     (bank_st_way),
    .bank_st_byte    (bank_st_byte),
    .bank_st_size    (bank_st_size),
    .bank_st_data    (bank_st_data),
    .ld0_accepted    (ld0_accepted),
    .ld1_accepted    (ld1_accepted),
    .ld1_lost        (ld1_lost),
    .ld0_set_next    (ld0_set_next),
    .ld1_set_next    (ld1_set_next)
  );

  // FLOW CONTROL AND LINE SEQUENCING
  logic       fill_capture;
  logic       evict_return;
  logic       validate;
  logic [7:0] validate_set;
  logic [1:0] validate_way;
  logic       invalidate;
  logic [7:0] invalidate_set;
  logic [1:0] invalidate_way;

  l1d_top_flow u_flow (
    .clk              (clk),
    .rst_n            (rst_n),
    .fill_valid       (fill_valid),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_utag        (fill_utag),
    .evict_valid      (evict_valid),
    .evict_set        (evict_set),
    .evict_way        (evict_way),
    .lsu_ready        (load_ready),
    .lsu_st_ready     (lsu_st_ready),
    .fill_ready       (fill_ready),
    .evict_ready      (evict_ready),
    .fill_capture     (fill_capture),
    .mb_high          (mb_high),
    .evict_clear      (bank_evict_clear),
    .bank_fill_valid  (bank_fill_valid),
    .bank_fill_set    (bank_fill_set),
    .bank_fill_way    (bank_fill_way),
    .bank_fill_utag   (bank_fill_utag),
    .bank_evict_req   (bank_evict_req),
    .bank_evict_go    (bank_evict_go),
    .bank_evict_set   (bank_evict_set),
    .bank_evict_way   (bank_evict_way),
    .evict_return     (evict_return),
    .evict_data_valid (evict_data_valid),
    .validate         (validate),
    .validate_set     (validate_set),
    .validate_way     (validate_way),
    .invalidate       (invalidate),
    .invalidate_set   (invalidate_set),
    .invalidate_way   (invalidate_way)
  );

  // VALID BITS
  logic [3:0] way_occupied;

  l1d_top_valid u_valid (
    .clk            (clk),
    .rst_n          (rst_n),
    .ld0_set        (ld0_set_next),
    .ld1_set        (ld1_set_next),
    .ld0_way_valid  (bank_ld0_way_valid),
    .ld1_way_valid  (bank_ld1_way_valid),
    .validate       (validate),
    .validate_set   (validate_set),
    .validate_way   (validate_way),
    .invalidate     (invalidate),
    .invalidate_set (invalidate_set),
    .invalidate_way (invalidate_way),
    .way_occupied   (way_occupied)
  );

  // PER-BANK STRIPS
  // Return chains run from both ends towards the centre, and the error chain runs west.
  logic [67:0] ld0_chain [8];
  logic [67:0] ld1_chain [8];
  logic [1:0]  ld0_flag_chain [8];
  logic [1:0]  ld1_flag_chain [8];
  logic        error_valid_chain [9];
  logic [15:0] error_event_chain [9];
  logic        error_extra_chain [9];
  logic [4:0]  error_corrected_chain [9];
  logic [4:0]  error_uncorrectable_chain [9];

  assign error_valid_chain[8] = 1'b0;
  assign error_event_chain[8] = 16'b0;
  assign error_extra_chain[8] = 1'b0;
  assign error_corrected_chain[8] = 5'b0;
  assign error_uncorrectable_chain[8] = 5'b0;

  for (genvar b = 0; b < 8; b++) begin : g_strip
    logic [67:0] ld0_upstream;
    logic [67:0] ld1_upstream;
    logic [1:0]  ld0_flag_upstream;
    logic [1:0]  ld1_flag_upstream;

    if (b == 0 || b == 7) begin : g_chain_end
      assign ld0_upstream = 68'b0;
      assign ld1_upstream = 68'b0;
      assign ld0_flag_upstream = 2'b0;
      assign ld1_flag_upstream = 2'b0;
    end else if (b < 4) begin : g_chain_west
      assign ld0_upstream = ld0_chain[b-1];
      assign ld1_upstream = ld1_chain[b-1];
      assign ld0_flag_upstream = ld0_flag_chain[b-1];
      assign ld1_flag_upstream = ld1_flag_chain[b-1];
    end else begin : g_chain_east
      assign ld0_upstream = ld0_chain[b+1];
      assign ld1_upstream = ld1_chain[b+1];
      assign ld0_flag_upstream = ld0_flag_chain[b+1];
      assign ld1_flag_upstream = ld1_flag_chain[b+1];
    end

    l1d_top_return u_return (
      .clk              (clk),
      .rst_n            (rst_n),
      .ld0_sel          (bank_ld0_sel[b]),
      .ld1_sel          (bank_ld1_sel[b]),
      .rsp_conflict     (rsp_conflict[b]),
      .rsp_hit          (rsp_hit[b]),
      .rsp_way          (rsp_way[b]),
      .rsp_data         (rsp_data[b]),
      .rsp_ecc_error    (rsp_ecc_error[b]),
      .rsp_ecc_fatal    (rsp_ecc_fatal[b]),
      .ld0_response_in  (ld0_upstream),
      .ld1_response_in  (ld1_upstream),
      .ld0_flags_in     (ld0_flag_upstream),
      .ld1_flags_in     (ld1_flag_upstream),
      .ld0_response_out (ld0_chain[b]),
      .ld1_response_out (ld1_chain[b]),
      .ld0_flags_out    (ld0_flag_chain[b]),
      .ld1_flags_out    (ld1_flag_chain[b])
    );

    l1d_top_error_stage #(.BANK(b[2:0])) u_error (
      .clk               (clk),
      .rst_n             (rst_n),
      .err_valid         (err_valid[b]),
      .err_fatal         (err_fatal[b]),
      .err_source        (err_source[b]),
      .err_set           (err_set[b]),
      .err_way           (err_way[b]),
      .err_extra         (err_extra[b]),
      .err_extra_fatal   (err_extra_fatal[b]),
      .event_valid_in    (error_valid_chain[b+1]),
      .event_in          (error_event_chain[b+1]),
      .event_extra_in    (error_extra_chain[b+1]),
      .corrected_in      (error_corrected_chain[b+1]),
      .uncorrectable_in  (error_uncorrectable_chain[b+1]),
      .event_valid_out   (error_valid_chain[b]),
      .event_out         (error_event_chain[b]),
      .event_extra_out   (error_extra_chain[b]),
      .corrected_out     (error_corrected_chain[b]),
      .uncorrectable_out (error_uncorrectable_chain[b])
    );

    l1d_top_line u_line (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .fill_capture     (fill_capture),
      .fill_data        (fill_data[64*b +: 64]),
      .bank_fill_data   (bank_fill_data[b]),
      .evict_return     (evict_return),
      .bank_evict_data  (bank_evict_data[b]),
      .bank_evict_error (bank_evict_error[b]),
      .evict_data       (evict_data[64*b +: 64]),
      .evict_error      (evict_error[b])
    );
  end

  // LOAD RESPONSES
  l1d_top_response u_response_ld0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .accepted      (ld0_accepted),
    .lost          (1'b0),
    .west_response (ld0_chain[3]),
    .east_response (ld0_chain[4]),
    .west_flags    (ld0_flag_chain[3]),
    .east_flags    (ld0_flag_chain[4]),
    .rvalid        (lsu_ld0_rvalid),
    .data          (lsu_ld0_data),
    .way           (lsu_ld0_way),
    .hit           (lsu_ld0_hit),
    .conflict      (lsu_ld0_conflict),
    .ecc_error     (lsu_ld0_ecc_error),
    .ecc_fatal     (lsu_ld0_ecc_fatal)
  );

  l1d_top_response u_response_ld1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .accepted      (ld1_accepted),
    .lost          (ld1_lost),
    .west_response (ld1_chain[3]),
    .east_response (ld1_chain[4]),
    .west_flags    (ld1_flag_chain[3]),
    .east_flags    (ld1_flag_chain[4]),
    .rvalid        (lsu_ld1_rvalid),
    .data          (lsu_ld1_data),
    .way           (lsu_ld1_way),
    .hit           (lsu_ld1_hit),
    .conflict      (lsu_ld1_conflict),
    .ecc_error     (lsu_ld1_ecc_error),
    .ecc_fatal     (lsu_ld1_ecc_fatal)
  );

  // ERROR LOG
  logic        log_clear;
  logic [31:0] err_info;
  logic [31:0] err_count;

  l1d_top_error_log u_error_log (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (log_clear),
    .event_valid   (error_valid_chain[0]),
    .event_fields  (error_event_chain[0]),
    .event_extra   (error_extra_chain[0]),
    .corrected     (error_corrected_chain[0]),
    .uncorrectable (error_uncorrectable_chain[0]),
    .err_info      (err_info),
    .err_count     (err_count)
  );

  // REGISTER FILE
  logic [3:0] way_disable;
  logic       clear_req;
  logic       clear_ack;
  logic       inject_req;
  logic [2:0] inject_bank;
  logic [6:0] inject_bit_a;
  logic [6:0] inject_bit_b;
  logic       inject_double;
  logic       inject_ack;

  l1d_top_config u_config (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (scan_en),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_wdata       (cfg_wdata),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_bresp       (cfg_bresp),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_araddr      (cfg_araddr),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .way_disable     (way_disable),
    .clear_req       (clear_req),
    .clear_ack       (clear_ack),
    .inject_req      (inject_req),
    .inject_bank     (inject_bank),
    .inject_bit_a    (inject_bit_a),
    .inject_bit_b    (inject_bit_b),
    .inject_double   (inject_double),
    .inject_ack      (inject_ack),
    .err_info        (err_info),
    .err_count       (err_count),
    .way_disable_clk (way_disable_clk),
    .way_occupied    (way_occupied)
  );

  l1d_top_command u_command (
    .clk                (clk),
    .rst_n              (rst_n),
    .way_disable        (way_disable),
    .clear_req          (clear_req),
    .inject_req         (inject_req),
    .inject_bank        (inject_bank),
    .inject_bit_a       (inject_bit_a),
    .inject_bit_b       (inject_bit_b),
    .inject_double      (inject_double),
    .way_disable_clk    (way_disable_clk),
    .clear              (log_clear),
    .clear_ack          (clear_ack),
    .bank_inject_req    (bank_inject_req),
    .bank_inject_bit_a  (bank_inject_bit_a),
    .bank_inject_bit_b  (bank_inject_bit_b),
    .bank_inject_double (bank_inject_double),
    .bank_inject_ack    (bank_inject_ack),
    .inject_ack         (inject_ack)
  );

  assign lsu_way_disable = way_disable_clk;

  // SCAN
  // The top's own chains on bits 9 and 8 are stitched in the layout.
  assign scan_out[9:8] = 2'b0;

  // BANKS
  l1d_bank u_bank0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ld0_sel         (bank_ld0_sel[0]),
    .ld0_set         (bank_ld0_set),
    .ld0_utag        (bank_ld0_utag),
    .ld0_byte        (bank_ld0_byte),
    .ld0_size        (bank_ld0_size),
    .ld0_signed      (bank_ld0_signed),
    .ld1_sel         (bank_ld1_sel[0]),
    .ld1_set         (bank_ld1_set),
    .ld1_utag        (bank_ld1_utag),
    .ld1_byte        (bank_ld1_byte),
    .ld1_size        (bank_ld1_size),
    .ld1_signed      (bank_ld1_signed),
    .ld0_way_valid   (bank_ld0_way_valid),
    .ld1_way_valid   (bank_ld1_way_valid),
    .st_sel          (bank_st_sel[0]),
    .st_set          (bank_st_set),
    .st_way          (bank_st_way),
    .st_byte         (bank_st_byte),
    .st_size         (bank_st_size),
    .st_data         (bank_st_data),
    .way_disable     (way_disable_clk),
    .inject_req      (bank_inject_req[0]),
    .inject_bit_a    (bank_inject_bit_a),
    .inject_bit_b    (bank_inject_bit_b),
    .inject_double   (bank_inject_double),
    .inject_ack      (bank_inject_ack[0]),
    .rsp_conflict    (rsp_conflict[0]),
    .rsp_hit         (rsp_hit[0]),
    .rsp_way         (rsp_way[0]),
    .rsp_data        (rsp_data[0]),
    .rsp_ecc_error   (rsp_ecc_error[0]),
    .rsp_ecc_fatal   (rsp_ecc_fatal[0]),
    .mb_high         (mb_high[0]),
    .err_valid       (err_valid[0]),
    .err_fatal       (err_fatal[0]),
    .err_source      (err_source[0]),
    .err_set         (err_set[0]),
    .err_way         (err_way[0]),
    .err_extra       (err_extra[0]),
    .err_extra_fatal (err_extra_fatal[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0]),
    .scan_out        (scan_out[0]),
    .fill_valid      (bank_fill_valid),
    .fill_set        (bank_fill_set),
    .fill_way        (bank_fill_way),
    .fill_utag       (bank_fill_utag),
    .fill_data       (bank_fill_data[0]),
    .evict_req       (bank_evict_req),
    .evict_set       (bank_evict_set),
    .evict_way       (bank_evict_way),
    .evict_clear     (bank_evict_clear[0]),
    .evict_go        (bank_evict_go),
    .evict_data      (bank_evict_data[0]),
    .evict_error     (bank_evict_error[0])
  );

  l1d_bank u_bank1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ld0_sel         (bank_ld0_sel[1]),
    .ld0_set         (bank_ld0_set),
    .ld0_utag        (bank_ld0_utag),
    .ld0_byte        (bank_ld0_byte),
    .ld0_size        (bank_ld0_size),
    .ld0_signed      (bank_ld0_signed),
    .ld1_sel         (bank_ld1_sel[1]),
    .ld1_set         (bank_ld1_set),
    .ld1_utag        (bank_ld1_utag),
    .ld1_byte        (bank_ld1_byte),
    .ld1_size        (bank_ld1_size),
    .ld1_signed      (bank_ld1_signed),
    .ld0_way_valid   (bank_ld0_way_valid),
    .ld1_way_valid   (bank_ld1_way_valid),
    .st_sel          (bank_st_sel[1]),
    .st_set          (bank_st_set),
    .st_way          (bank_st_way),
    .st_byte         (bank_st_byte),
    .st_size         (bank_st_size),
    .st_data         (bank_st_data),
    .way_disable     (way_disable_clk),
    .inject_req      (bank_inject_req[1]),
    .inject_bit_a    (bank_inject_bit_a),
    .inject_bit_b    (bank_inject_bit_b),
    .inject_double   (bank_inject_double),
    .inject_ack      (bank_inject_ack[1]),
    .rsp_conflict    (rsp_conflict[1]),
    .rsp_hit         (rsp_hit[1]),
    .rsp_way         (rsp_way[1]),
    .rsp_data        (rsp_data[1]),
    .rsp_ecc_error   (rsp_ecc_error[1]),
    .rsp_ecc_fatal   (rsp_ecc_fatal[1]),
    .mb_high         (mb_high[1]),
    .err_valid       (err_valid[1]),
    .err_fatal       (err_fatal[1]),
    .err_source      (err_source[1]),
    .err_set         (err_set[1]),
    .err_way         (err_way[1]),
    .err_extra       (err_extra[1]),
    .err_extra_fatal (err_extra_fatal[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1]),
    .scan_out        (scan_out[1]),
    .fill_valid      (bank_fill_valid),
    .fill_set        (bank_fill_set),
    .fill_way        (bank_fill_way),
    .fill_utag       (bank_fill_utag),
    .fill_data       (bank_fill_data[1]),
    .evict_req       (bank_evict_req),
    .evict_set       (bank_evict_set),
    .evict_way       (bank_evict_way),
    .evict_clear     (bank_evict_clear[1]),
    .evict_go        (bank_evict_go),
    .evict_data      (bank_evict_data[1]),
    .evict_error     (bank_evict_error[1])
  );

  l1d_bank u_bank2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ld0_sel         (bank_ld0_sel[2]),
    .ld0_set         (bank_ld0_set),
    .ld0_utag        (bank_ld0_utag),
    .ld0_byte        (bank_ld0_byte),
    .ld0_size        (bank_ld0_size),
    .ld0_signed      (bank_ld0_signed),
    .ld1_sel         (bank_ld1_sel[2]),
    .ld1_set         (bank_ld1_set),
    .ld1_utag        (bank_ld1_utag),
    .ld1_byte        (bank_ld1_byte),
    .ld1_size        (bank_ld1_size),
    .ld1_signed      (bank_ld1_signed),
    .ld0_way_valid   (bank_ld0_way_valid),
    .ld1_way_valid   (bank_ld1_way_valid),
    .st_sel          (bank_st_sel[2]),
    .st_set          (bank_st_set),
    .st_way          (bank_st_way),
    .st_byte         (bank_st_byte),
    .st_size         (bank_st_size),
    .st_data         (bank_st_data),
    .way_disable     (way_disable_clk),
    .inject_req      (bank_inject_req[2]),
    .inject_bit_a    (bank_inject_bit_a),
    .inject_bit_b    (bank_inject_bit_b),
    .inject_double   (bank_inject_double),
    .inject_ack      (bank_inject_ack[2]),
    .rsp_conflict    (rsp_conflict[2]),
    .rsp_hit         (rsp_hit[2]),
    .rsp_way         (rsp_way[2]),
    .rsp_data        (rsp_data[2]),
    .rsp_ecc_error   (rsp_ecc_error[2]),
    .rsp_ecc_fatal   (rsp_ecc_fatal[2]),
    .mb_high         (mb_high[2]),
    .err_valid       (err_valid[2]),
    .err_fatal       (err_fatal[2]),
    .err_source      (err_source[2]),
    .err_set         (err_set[2]),
    .err_way         (err_way[2]),
    .err_extra       (err_extra[2]),
    .err_extra_fatal (err_extra_fatal[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2]),
    .scan_out        (scan_out[2]),
    .fill_valid      (bank_fill_valid),
    .fill_set        (bank_fill_set),
    .fill_way        (bank_fill_way),
    .fill_utag       (bank_fill_utag),
    .fill_data       (bank_fill_data[2]),
    .evict_req       (bank_evict_req),
    .evict_set       (bank_evict_set),
    .evict_way       (bank_evict_way),
    .evict_clear     (bank_evict_clear[2]),
    .evict_go        (bank_evict_go),
    .evict_data      (bank_evict_data[2]),
    .evict_error     (bank_evict_error[2])
  );

  l1d_bank u_bank3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ld0_sel         (bank_ld0_sel[3]),
    .ld0_set         (bank_ld0_set),
    .ld0_utag        (bank_ld0_utag),
    .ld0_byte        (bank_ld0_byte),
    .ld0_size        (bank_ld0_size),
    .ld0_signed      (bank_ld0_signed),
    .ld1_sel         (bank_ld1_sel[3]),
    .ld1_set         (bank_ld1_set),
    .ld1_utag        (bank_ld1_utag),
    .ld1_byte        (bank_ld1_byte),
    .ld1_size        (bank_ld1_size),
    .ld1_signed      (bank_ld1_signed),
    .ld0_way_valid   (bank_ld0_way_valid),
    .ld1_way_valid   (bank_ld1_way_valid),
    .st_sel          (bank_st_sel[3]),
    .st_set          (bank_st_set),
    .st_way          (bank_st_way),
    .st_byte         (bank_st_byte),
    .st_size         (bank_st_size),
    .st_data         (bank_st_data),
    .way_disable     (way_disable_clk),
    .inject_req      (bank_inject_req[3]),
    .inject_bit_a    (bank_inject_bit_a),
    .inject_bit_b    (bank_inject_bit_b),
    .inject_double   (bank_inject_double),
    .inject_ack      (bank_inject_ack[3]),
    .rsp_conflict    (rsp_conflict[3]),
    .rsp_hit         (rsp_hit[3]),
    .rsp_way         (rsp_way[3]),
    .rsp_data        (rsp_data[3]),
    .rsp_ecc_error   (rsp_ecc_error[3]),
    .rsp_ecc_fatal   (rsp_ecc_fatal[3]),
    .mb_high         (mb_high[3]),
    .err_valid       (err_valid[3]),
    .err_fatal       (err_fatal[3]),
    .err_source      (err_source[3]),
    .err_set         (err_set[3]),
    .err_way         (err_way[3]),
    .err_extra       (err_extra[3]),
    .err_extra_fatal (err_extra_fatal[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3]),
    .scan_out        (scan_out[3]),
    .fill_valid      (bank_fill_valid),
    .fill_set        (bank_fill_set),
    .fill_way        (bank_fill_way),
    .fill_utag       (bank_fill_utag),
    .fill_data       (bank_fill_data[3]),
    .evict_req       (bank_evict_req),
    .evict_set       (bank_evict_set),
    .evict_way       (bank_evict_way),
    .evict_clear     (bank_evict_clear[3]),
    .evict_go        (bank_evict_go),
    .evict_data      (bank_evict_data[3]),
    .evict_error     (bank_evict_error[3])
  );

  l1d_bank u_bank4 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ld0_sel         (bank_ld0_sel[4]),
    .ld0_set         (bank_ld0_set),
    .ld0_utag        (bank_ld0_utag),
    .ld0_byte        (bank_ld0_byte),
    .ld0_size        (bank_ld0_size),
    .ld0_signed      (bank_ld0_signed),
    .ld1_sel         (bank_ld1_sel[4]),
    .ld1_set         (bank_ld1_set),
    .ld1_utag        (bank_ld1_utag),
    .ld1_byte        (bank_ld1_byte),
    .ld1_size        (bank_ld1_size),
    .ld1_signed      (bank_ld1_signed),
    .ld0_way_valid   (bank_ld0_way_valid),
    .ld1_way_valid   (bank_ld1_way_valid),
    .st_sel          (bank_st_sel[4]),
    .st_set          (bank_st_set),
    .st_way          (bank_st_way),
    .st_byte         (bank_st_byte),
    .st_size         (bank_st_size),
    .st_data         (bank_st_data),
    .way_disable     (way_disable_clk),
    .inject_req      (bank_inject_req[4]),
    .inject_bit_a    (bank_inject_bit_a),
    .inject_bit_b    (bank_inject_bit_b),
    .inject_double   (bank_inject_double),
    .inject_ack      (bank_inject_ack[4]),
    .rsp_conflict    (rsp_conflict[4]),
    .rsp_hit         (rsp_hit[4]),
    .rsp_way         (rsp_way[4]),
    .rsp_data        (rsp_data[4]),
    .rsp_ecc_error   (rsp_ecc_error[4]),
    .rsp_ecc_fatal   (rsp_ecc_fatal[4]),
    .mb_high         (mb_high[4]),
    .err_valid       (err_valid[4]),
    .err_fatal       (err_fatal[4]),
    .err_source      (err_source[4]),
    .err_set         (err_set[4]),
    .err_way         (err_way[4]),
    .err_extra       (err_extra[4]),
    .err_extra_fatal (err_extra_fatal[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4]),
    .scan_out        (scan_out[4]),
    .fill_valid      (bank_fill_valid),
    .fill_set        (bank_fill_set),
    .fill_way        (bank_fill_way),
    .fill_utag       (bank_fill_utag),
    .fill_data       (bank_fill_data[4]),
    .evict_req       (bank_evict_req),
    .evict_set       (bank_evict_set),
    .evict_way       (bank_evict_way),
    .evict_clear     (bank_evict_clear[4]),
    .evict_go        (bank_evict_go),
    .evict_data      (bank_evict_data[4]),
    .evict_error     (bank_evict_error[4])
  );

  l1d_bank u_bank5 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ld0_sel         (bank_ld0_sel[5]),
    .ld0_set         (bank_ld0_set),
    .ld0_utag        (bank_ld0_utag),
    .ld0_byte        (bank_ld0_byte),
    .ld0_size        (bank_ld0_size),
    .ld0_signed      (bank_ld0_signed),
    .ld1_sel         (bank_ld1_sel[5]),
    .ld1_set         (bank_ld1_set),
    .ld1_utag        (bank_ld1_utag),
    .ld1_byte        (bank_ld1_byte),
    .ld1_size        (bank_ld1_size),
    .ld1_signed      (bank_ld1_signed),
    .ld0_way_valid   (bank_ld0_way_valid),
    .ld1_way_valid   (bank_ld1_way_valid),
    .st_sel          (bank_st_sel[5]),
    .st_set          (bank_st_set),
    .st_way          (bank_st_way),
    .st_byte         (bank_st_byte),
    .st_size         (bank_st_size),
    .st_data         (bank_st_data),
    .way_disable     (way_disable_clk),
    .inject_req      (bank_inject_req[5]),
    .inject_bit_a    (bank_inject_bit_a),
    .inject_bit_b    (bank_inject_bit_b),
    .inject_double   (bank_inject_double),
    .inject_ack      (bank_inject_ack[5]),
    .rsp_conflict    (rsp_conflict[5]),
    .rsp_hit         (rsp_hit[5]),
    .rsp_way         (rsp_way[5]),
    .rsp_data        (rsp_data[5]),
    .rsp_ecc_error   (rsp_ecc_error[5]),
    .rsp_ecc_fatal   (rsp_ecc_fatal[5]),
    .mb_high         (mb_high[5]),
    .err_valid       (err_valid[5]),
    .err_fatal       (err_fatal[5]),
    .err_source      (err_source[5]),
    .err_set         (err_set[5]),
    .err_way         (err_way[5]),
    .err_extra       (err_extra[5]),
    .err_extra_fatal (err_extra_fatal[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5]),
    .scan_out        (scan_out[5]),
    .fill_valid      (bank_fill_valid),
    .fill_set        (bank_fill_set),
    .fill_way        (bank_fill_way),
    .fill_utag       (bank_fill_utag),
    .fill_data       (bank_fill_data[5]),
    .evict_req       (bank_evict_req),
    .evict_set       (bank_evict_set),
    .evict_way       (bank_evict_way),
    .evict_clear     (bank_evict_clear[5]),
    .evict_go        (bank_evict_go),
    .evict_data      (bank_evict_data[5]),
    .evict_error     (bank_evict_error[5])
  );

  l1d_bank u_bank6 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ld0_sel         (bank_ld0_sel[6]),
    .ld0_set         (bank_ld0_set),
    .ld0_utag        (bank_ld0_utag),
    .ld0_byte        (bank_ld0_byte),
    .ld0_size        (bank_ld0_size),
    .ld0_signed      (bank_ld0_signed),
    .ld1_sel         (bank_ld1_sel[6]),
    .ld1_set         (bank_ld1_set),
    .ld1_utag        (bank_ld1_utag),
    .ld1_byte        (bank_ld1_byte),
    .ld1_size        (bank_ld1_size),
    .ld1_signed      (bank_ld1_signed),
    .ld0_way_valid   (bank_ld0_way_valid),
    .ld1_way_valid   (bank_ld1_way_valid),
    .st_sel          (bank_st_sel[6]),
    .st_set          (bank_st_set),
    .st_way          (bank_st_way),
    .st_byte         (bank_st_byte),
    .st_size         (bank_st_size),
    .st_data         (bank_st_data),
    .way_disable     (way_disable_clk),
    .inject_req      (bank_inject_req[6]),
    .inject_bit_a    (bank_inject_bit_a),
    .inject_bit_b    (bank_inject_bit_b),
    .inject_double   (bank_inject_double),
    .inject_ack      (bank_inject_ack[6]),
    .rsp_conflict    (rsp_conflict[6]),
    .rsp_hit         (rsp_hit[6]),
    .rsp_way         (rsp_way[6]),
    .rsp_data        (rsp_data[6]),
    .rsp_ecc_error   (rsp_ecc_error[6]),
    .rsp_ecc_fatal   (rsp_ecc_fatal[6]),
    .mb_high         (mb_high[6]),
    .err_valid       (err_valid[6]),
    .err_fatal       (err_fatal[6]),
    .err_source      (err_source[6]),
    .err_set         (err_set[6]),
    .err_way         (err_way[6]),
    .err_extra       (err_extra[6]),
    .err_extra_fatal (err_extra_fatal[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6]),
    .scan_out        (scan_out[6]),
    .fill_valid      (bank_fill_valid),
    .fill_set        (bank_fill_set),
    .fill_way        (bank_fill_way),
    .fill_utag       (bank_fill_utag),
    .fill_data       (bank_fill_data[6]),
    .evict_req       (bank_evict_req),
    .evict_set       (bank_evict_set),
    .evict_way       (bank_evict_way),
    .evict_clear     (bank_evict_clear[6]),
    .evict_go        (bank_evict_go),
    .evict_data      (bank_evict_data[6]),
    .evict_error     (bank_evict_error[6])
  );

  l1d_bank u_bank7 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ld0_sel         (bank_ld0_sel[7]),
    .ld0_set         (bank_ld0_set),
    .ld0_utag        (bank_ld0_utag),
    .ld0_byte        (bank_ld0_byte),
    .ld0_size        (bank_ld0_size),
    .ld0_signed      (bank_ld0_signed),
    .ld1_sel         (bank_ld1_sel[7]),
    .ld1_set         (bank_ld1_set),
    .ld1_utag        (bank_ld1_utag),
    .ld1_byte        (bank_ld1_byte),
    .ld1_size        (bank_ld1_size),
    .ld1_signed      (bank_ld1_signed),
    .ld0_way_valid   (bank_ld0_way_valid),
    .ld1_way_valid   (bank_ld1_way_valid),
    .st_sel          (bank_st_sel[7]),
    .st_set          (bank_st_set),
    .st_way          (bank_st_way),
    .st_byte         (bank_st_byte),
    .st_size         (bank_st_size),
    .st_data         (bank_st_data),
    .way_disable     (way_disable_clk),
    .inject_req      (bank_inject_req[7]),
    .inject_bit_a    (bank_inject_bit_a),
    .inject_bit_b    (bank_inject_bit_b),
    .inject_double   (bank_inject_double),
    .inject_ack      (bank_inject_ack[7]),
    .rsp_conflict    (rsp_conflict[7]),
    .rsp_hit         (rsp_hit[7]),
    .rsp_way         (rsp_way[7]),
    .rsp_data        (rsp_data[7]),
    .rsp_ecc_error   (rsp_ecc_error[7]),
    .rsp_ecc_fatal   (rsp_ecc_fatal[7]),
    .mb_high         (mb_high[7]),
    .err_valid       (err_valid[7]),
    .err_fatal       (err_fatal[7]),
    .err_source      (err_source[7]),
    .err_set         (err_set[7]),
    .err_way         (err_way[7]),
    .err_extra       (err_extra[7]),
    .err_extra_fatal (err_extra_fatal[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7]),
    .scan_out        (scan_out[7]),
    .fill_valid      (bank_fill_valid),
    .fill_set        (bank_fill_set),
    .fill_way        (bank_fill_way),
    .fill_utag       (bank_fill_utag),
    .fill_data       (bank_fill_data[7]),
    .evict_req       (bank_evict_req),
    .evict_set       (bank_evict_set),
    .evict_way       (bank_evict_way),
    .evict_clear     (bank_evict_clear[7]),
    .evict_go        (bank_evict_go),
    .evict_data      (bank_evict_data[7]),
    .evict_error     (bank_evict_error[7])
  );

endmodule
