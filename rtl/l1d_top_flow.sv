// Port readies, fill and eviction sequencing, and valid-bit updates.
module l1d_top_flow (
  input  logic       clk,
  input  logic       rst_n,

  // FILL AND EVICTION REQUESTS
  input  logic       fill_valid,
  input  logic [7:0] fill_set,
  input  logic [1:0] fill_way,
  input  logic [7:0] fill_utag,
  input  logic       evict_valid,
  input  logic [7:0] evict_set,
  input  logic [1:0] evict_way,

  // READIES
  output logic       lsu_ready,
  output logic       lsu_st_ready,
  output logic       fill_ready,
  output logic       evict_ready,
  output logic       fill_capture,    // a fill is accepted this cycle

  // BANK STATUS
  input  logic [7:0] mb_high,
  input  logic [7:0] evict_clear,

  // TO THE BANKS
  output logic       bank_fill_valid,
  output logic [7:0] bank_fill_set,
  output logic [1:0] bank_fill_way,
  output logic [7:0] bank_fill_utag,
  output logic       bank_evict_req,
  output logic       bank_evict_go,
  output logic [7:0] bank_evict_set,
  output logic [1:0] bank_evict_way,

  // EVICTION RETURN
  output logic       evict_return,    // bank eviction data is valid this cycle
  output logic       evict_data_valid,

  // VALID-BIT UPDATES
  output logic       validate,
  output logic [7:0] validate_set,
  output logic [1:0] validate_way,
  output logic       invalidate,
  output logic [7:0] invalidate_set,
  output logic [1:0] invalidate_way
);

  // Bank eviction data is registered in the bank four cycles after evict_go.
  localparam int EVICT_RETURN = 4;

  // Valid bit of a fill is set in the cycle of its array write, five cycles after fill_valid.
  localparam int FILL_WRITE = 5;

  logic       lsu_ready_q;
  logic       lsu_st_ready_q;
  logic       fill_ready_q;
  logic       evict_ready_q;
  logic       fill_held_q;
  logic       fill_send_q;
  logic       evict_req_q;
  logic       evict_go_q;
  logic [1:0] evict_req_age;                // evict_req one and two cycles back
  logic [EVICT_RETURN:1] evict_stage;       // cycles after evict_go
  logic [FILL_WRITE:1] fill_stage;          // cycles after fill_valid
  logic [7:0] fill_stage_set [FILL_WRITE:1];
  logic [1:0] fill_stage_way [FILL_WRITE:1];

  // ACCEPTANCE
  logic fill_accept;
  logic evict_accept;

  assign lsu_ready = lsu_ready_q & rst_n;
  assign lsu_st_ready = lsu_st_ready_q & rst_n;
  assign fill_ready = fill_ready_q & rst_n;
  assign evict_ready = evict_ready_q & rst_n;

  assign fill_accept = fill_valid & fill_ready;
  assign evict_accept = evict_valid & evict_ready;
  assign fill_capture = fill_accept;

  // EVICTION GO
  // Take evict_clear from the third cycle of evict_req, when it also covers a store that reached the bank's request register with the eviction.
  logic clear_trusted;
  logic fill_near;
  logic go_next;
  logic evict_req_next;
  logic waiting_next;

  assign clear_trusted = evict_req_q & (&evict_req_age) & (&evict_clear);
  // An eviction read must not fall in the five bank cycles of a fill sent in the last four cycles.
  assign fill_near = fill_send_q | (|fill_stage[3:1]);
  assign go_next = clear_trusted & ~fill_near;
  assign evict_req_next = (evict_req_q & ~go_next) | evict_accept;
  assign waiting_next = evict_req_next | go_next;

  // FILL HOLD
  logic have_fill_next;
  logic fill_send_next;
  logic fill_held_next;

  assign have_fill_next = fill_accept | fill_held_q;
  assign fill_send_next = have_fill_next & ~waiting_next;
  assign fill_held_next = have_fill_next & waiting_next;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lsu_ready_q <= 1'b0;
      lsu_st_ready_q <= 1'b0;
      fill_ready_q <= 1'b0;
      evict_ready_q <= 1'b0;
      fill_held_q <= 1'b0;
      fill_send_q <= 1'b0;
      evict_req_q <= 1'b0;
      evict_go_q <= 1'b0;
      evict_req_age <= 2'b0;
      evict_stage <= '0;
      fill_stage <= '0;
      evict_data_valid <= 1'b0;
    end else begin
      lsu_ready_q <= 1'b1;
      lsu_st_ready_q <= ~(|mb_high) & ~waiting_next & ~fill_held_next;
      fill_ready_q <= ~have_fill_next & ~waiting_next;
      evict_ready_q <= ~waiting_next;
      fill_held_q <= fill_held_next;
      fill_send_q <= fill_send_next;
      evict_req_q <= evict_req_next;
      evict_go_q <= go_next;
      evict_req_age <= {evict_req_age[0], evict_req_q};
      evict_stage <= {evict_stage[EVICT_RETURN-1:1], evict_go_q};
      fill_stage <= {fill_stage[FILL_WRITE-1:1], fill_send_q};
      evict_data_valid <= evict_stage[EVICT_RETURN];
    end
  end

  // PORT REGISTERS
  logic [7:0] fill_set_q;
  logic [1:0] fill_way_q;
  logic [7:0] fill_utag_q;
  logic [7:0] evict_set_q;
  logic [1:0] evict_way_q;

  always_ff @(posedge clk) begin
    if (fill_capture) begin
      fill_set_q <= fill_set;
      fill_way_q <= fill_way;
      fill_utag_q <= fill_utag;
    end
    if (evict_ready_q) begin
      evict_set_q <= evict_set;
      evict_way_q <= evict_way;
    end
  end

  // FILL TRACKING FOR THE VALID BITS
  always_ff @(posedge clk) begin
    fill_stage_set[1] <= fill_set_q;
    fill_stage_way[1] <= fill_way_q;
    for (int stage = 2; stage <= FILL_WRITE; stage++) begin
      fill_stage_set[stage] <= fill_stage_set[stage-1];
      fill_stage_way[stage] <= fill_stage_way[stage-1];
    end
  end

  // OUTPUTS
  assign bank_fill_valid = fill_send_q;
  assign bank_fill_set = fill_set_q;
  assign bank_fill_way = fill_way_q;
  assign bank_fill_utag = fill_utag_q;
  assign bank_evict_req = evict_req_q;
  assign bank_evict_go = evict_go_q;
  assign bank_evict_set = evict_set_q;
  assign bank_evict_way = evict_way_q;

  assign evict_return = evict_stage[EVICT_RETURN];

  assign validate = fill_stage[FILL_WRITE];
  assign validate_set = fill_stage_set[FILL_WRITE];
  assign validate_way = fill_stage_way[FILL_WRITE];
  assign invalidate = evict_stage[1];
  assign invalidate_set = evict_set_q;
  assign invalidate_way = evict_way_q;

endmodule
