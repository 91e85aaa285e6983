// Clk side of the way-disable copy and of the clear and injection commands.
module l1d_top_command (
  input  logic       clk,
  input  logic       rst_n,

  // FROM THE REGISTER FILE ON AXI_CLK
  input  logic [3:0] way_disable,
  input  logic       clear_req,
  input  logic       inject_req,
  input  logic [2:0] inject_bank,
  input  logic [6:0] inject_bit_a,
  input  logic [6:0] inject_bit_b,
  input  logic       inject_double,

  // CLK COPIES
  output logic [3:0] way_disable_clk,
  output logic       clear,             // one cycle
  output logic       clear_ack,
  output logic [7:0] bank_inject_req,
  output logic [6:0] bank_inject_bit_a,
  output logic [6:0] bank_inject_bit_b,
  output logic       bank_inject_double,
  input  logic [7:0] bank_inject_ack,
  output logic       inject_ack
);

  // WAY DISABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_disable_clk <= 4'b0;
    end else begin
      way_disable_clk <= way_disable;
    end
  end

  // ERROR CLEAR
  // The acknowledge follows the request a cycle late, and the log clears in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_req;
    end
  end

  assign clear = clear_req & ~clear_ack;

  // INJECTION
  // The clk side of the handshake is cleared by axi_rst_n alone, through the request, so that a command done before
  // rst_n stays done after it and a command not yet done is carried out after it.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_inject_req[bank] <= inject_req & (inject_bank == bank[2:0]);
    end
    inject_ack <= |bank_inject_ack;
  end

  always_ff @(posedge clk) begin
    bank_inject_bit_a <= inject_bit_a;
    bank_inject_bit_b <= inject_bit_b;
    bank_inject_double <= inject_double;
  end

endmodule
