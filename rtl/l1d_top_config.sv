// AXI4-Lite register file on axi_clk.
module l1d_top_config (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        scan_en,

  // AXI4-LITE
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] cfg_awaddr,   // byte lanes unused
  // verilator lint_on UNUSEDSIGNAL
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,    // no field above bit 18
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] cfg_araddr,   // byte lanes unused
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  // REGISTERS
  output logic [3:0]  way_disable,
  output logic        clear_req,
  input  logic        clear_ack,        // clk
  output logic        inject_req,
  output logic [2:0]  inject_bank,
  output logic [6:0]  inject_bit_a,
  output logic [6:0]  inject_bit_b,
  output logic        inject_double,
  input  logic        inject_ack,       // clk

  // STATUS FROM CLK
  input  logic [31:0] err_info,
  input  logic [31:0] err_count,
  input  logic [3:0]  way_disable_clk,
  input  logic [3:0]  way_occupied
);

  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_WAY_DISABLE = 10'h001;
  localparam logic [9:0] ADDRESS_ERR_INFO    = 10'h002;
  localparam logic [9:0] ADDRESS_ERR_COUNT   = 10'h003;
  localparam logic [9:0] ADDRESS_ERR_CLEAR   = 10'h004;
  localparam logic [9:0] ADDRESS_INJECT      = 10'h005;
  localparam logic [9:0] ADDRESS_WAY_STATUS  = 10'h006;
  localparam logic [31:0] IDENTITY = 32'h4C31_4431;

  logic bvalid_q;
  logic rvalid_q;

  // WRITE CHANNEL
  logic write;

  assign cfg_awready = axi_rst_n & cfg_awvalid & cfg_wvalid & ~bvalid_q;
  assign cfg_wready = cfg_awready;
  assign write = cfg_awready;
  assign cfg_bvalid = bvalid_q & axi_rst_n;
  assign cfg_bresp = 2'b00;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bvalid_q <= 1'b0;
    end else if (write) begin
      bvalid_q <= 1'b1;
    end else if (cfg_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // WAY DISABLE
  // Each gate of the register file also opens while axi_rst_n is low, so that a reset of this domain alone clears its registers.
  logic way_disable_write;
  logic way_disable_gated_clk;

  assign way_disable_write = write & (cfg_awaddr[11:2] == ADDRESS_WAY_DISABLE);

  l1d_clock_gate u_way_disable_gate (
    .clk       (axi_clk),
    .enable    (way_disable_write | ~axi_rst_n),
    .scan_en   (scan_en),
    .gated_clk (way_disable_gated_clk)
  );

  always_ff @(posedge way_disable_gated_clk) begin
    if (!axi_rst_n) begin
      way_disable <= 4'b0;
    end else begin
      way_disable <= cfg_wdata[3:0];
    end
  end

  // ERROR CLEAR COMMAND
  // A clear written while the last handshake closes waits for it. Merged into that one, it would keep the errors logged in between.
  logic clear_write;
  logic clear_pending;
  logic clear_start;

  assign clear_write = write & (cfg_awaddr[11:2] == ADDRESS_ERR_CLEAR) & cfg_wdata[0];
  assign clear_start = (clear_write | clear_pending) & ~clear_req & ~clear_ack;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      clear_pending <= 1'b0;
      clear_req <= 1'b0;
    end else begin
      clear_pending <= (clear_write | clear_pending) & ~clear_start;
      clear_req <= clear_start | (clear_req & ~clear_ack);
    end
  end

  // INJECTION COMMAND
  // Arm reads as set until the clk side has dropped its acknowledge. A new command could otherwise meet the old acknowledge and be lost.
  // After axi_rst_n a dropped request can still raise that acknowledge for four clk cycles. It is not read as arm then, and a command written meanwhile waits as pending.
  logic       inject_armed;
  logic       inject_write;
  logic       inject_pending;
  logic       inject_start;
  logic [1:0] inject_settle;    // axi_clk cycles since axi_rst_n, counted down

  assign inject_armed = inject_req | inject_pending | (inject_ack & ~inject_settle[1]);
  assign inject_write = write & (cfg_awaddr[11:2] == ADDRESS_INJECT) & ~inject_armed;
  assign inject_start = ((inject_write & cfg_wdata[0]) | inject_pending) & ~inject_ack & ~inject_settle[1];

  // The request level also falls on the acknowledge, and stays on the ungated clock.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      inject_settle <= 2'b11;
      inject_pending <= 1'b0;
      inject_req <= 1'b0;
    end else begin
      inject_settle <= {inject_settle[0], 1'b0};
      inject_pending <= ((inject_write & cfg_wdata[0]) | inject_pending) & ~inject_start;
      inject_req <= inject_start | (inject_req & ~inject_ack);
    end
  end

  logic inject_gated_clk;

  l1d_clock_gate u_inject_gate (
    .clk       (axi_clk),
    .enable    (inject_write | ~axi_rst_n),
    .scan_en   (scan_en),
    .gated_clk (inject_gated_clk)
  );

  always_ff @(posedge inject_gated_clk) begin
    if (!axi_rst_n) begin
      inject_bank <= 3'b0;
      inject_bit_a <= 7'b0;
      inject_bit_b <= 7'b0;
      inject_double <= 1'b0;
    end else begin
      inject_bank <= cfg_wdata[3:1];
      inject_bit_a <= cfg_wdata[10:4];
      inject_bit_b <= cfg_wdata[17:11];
      inject_double <= cfg_wdata[18];
    end
  end

  // READ CHANNEL
  logic        read;
  logic [31:0] read_data;

  assign cfg_arready = axi_rst_n & ~rvalid_q;
  assign read = cfg_arvalid & cfg_arready;
  assign cfg_rvalid = rvalid_q & axi_rst_n;
  assign cfg_rresp = 2'b00;

  always_comb begin
    case (cfg_araddr[11:2])
      ADDRESS_ID:          read_data = IDENTITY;
      ADDRESS_WAY_DISABLE: read_data = {28'b0, way_disable};
      ADDRESS_ERR_INFO:    read_data = err_info;
      ADDRESS_ERR_COUNT:   read_data = err_count;
      ADDRESS_INJECT:      read_data = {13'b0, inject_double, inject_bit_b, inject_bit_a, inject_bank, inject_armed};
      ADDRESS_WAY_STATUS:  read_data = {24'b0, way_occupied, way_disable_clk};
      default:             read_data = 32'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid_q <= 1'b0;
    end else if (read) begin
      rvalid_q <= 1'b1;
    end else if (cfg_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  logic read_gated_clk;

  l1d_clock_gate u_read_gate (
    .clk       (axi_clk),
    .enable    (read | ~axi_rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    if (!axi_rst_n) begin
      cfg_rdata <= 32'b0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

endmodule
