// Wrapper of one 256x64 way macro and its clock gate.
module l1d_sram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in,
  input  logic        scan_en
);

  // The macro's clock pin draws power on every edge, so it is clocked only when enabled
  logic macro_clk;

  l1d_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce_in),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (macro_clk),
    .ce_in   (ce_in)
  );

endmodule
