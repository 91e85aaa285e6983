// Fill and eviction data registers in the south strip under one bank.
module l1d_top_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FILL
  input  logic        fill_capture,     // a fill is accepted this cycle
  input  logic [63:0] fill_data,
  output logic [63:0] bank_fill_data,

  // EVICTION
  input  logic        evict_return,
  input  logic [63:0] bank_evict_data,
  input  logic        bank_evict_error,
  output logic [63:0] evict_data,
  output logic        evict_error
);

  // FILL DATA
  logic fill_gated_clk;

  l1d_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_capture),
    .scan_en   (scan_en),
    .gated_clk (fill_gated_clk)
  );

  always_ff @(posedge fill_gated_clk) begin
    bank_fill_data <= fill_data;
  end

  // EVICTION DATA
  logic evict_gated_clk;

  // A line due in the first reset cycle is not loaded, since its valid is cleared.
  l1d_clock_gate u_evict_gate (
    .clk       (clk),
    .enable    (evict_return & rst_n),
    .scan_en   (scan_en),
    .gated_clk (evict_gated_clk)
  );

  always_ff @(posedge evict_gated_clk) begin
    evict_data <= bank_evict_data;
  end

  // EVICTION ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_error <= 1'b0;
    end else begin
      evict_error <= bank_evict_error & evict_return;
    end
  end

endmodule
