// Load response registers at the centre of the north strip.
module l1d_top_response (
  input  logic        clk,
  input  logic        rst_n,

  // LOAD STATE OF THE REQUEST STAGE
  input  logic        accepted,
  input  logic        lost,

  // BOTH HALVES OF THE RETURN CHAIN
  input  logic [67:0] west_response,
  input  logic [67:0] east_response,
  input  logic [1:0]  west_flags,
  input  logic [1:0]  east_flags,

  // LOAD RESPONSE
  output logic        rvalid,
  output logic [63:0] data,
  output logic [1:0]  way,
  output logic        hit,
  output logic        conflict,
  output logic        ecc_error,
  output logic        ecc_fatal
);

  // LOAD PIPELINE
  logic [2:0] accepted_stage;  // cycles t+2 to t+4
  logic [2:0] lost_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_stage <= 3'b0;
      lost_stage <= 3'b0;
    end else begin
      accepted_stage <= {accepted_stage[1:0], accepted};
      lost_stage <= {lost_stage[1:0], lost};
    end
  end

  // LOAD REGISTERS
  logic [67:0] response;
  logic [1:0]  flags;

  assign response = west_response | east_response;
  assign flags = west_flags | east_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
      conflict <= 1'b0;
      hit <= 1'b0;
      way <= 2'b0;
      ecc_error <= 1'b0;
      ecc_fatal <= 1'b0;
    end else begin
      rvalid <= accepted_stage[2];
      conflict <= response[67] | lost_stage[2];
      hit <= response[66];
      way <= response[65:64];
      ecc_error <= flags[0];
      ecc_fatal <= flags[1];
    end
  end

  // Cleared in reset with the valid, so that no data is shown without it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data <= 64'b0;
    end else begin
      data <= response[63:0];
    end
  end

endmodule
