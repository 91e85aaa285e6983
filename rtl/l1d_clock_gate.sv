// Clock gate of a register group or a macro, modelled as the library's integrated clock gate.
module l1d_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // ENABLE LATCH
  // Open while the clock is low, so the enable of the cycle passes the next rising edge alone.
  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched <= enable | scan_en;
    end
  end

  // GATE
  assign gated_clk = clk & enable_latched;

endmodule
