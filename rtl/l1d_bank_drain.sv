// Drains in flight between their array read and their write, with the hold registers.
module l1d_bank_drain #(
  parameter int ENTRIES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // CANDIDATE FROM THE MERGE BUFFER
  input  logic                candidate_valid,
  input  logic [ENTRIES-1:0]  candidate_entry,
  input  logic [7:0]          candidate_set,
  input  logic [1:0]          candidate_way,

  // ARBITER
  output logic                read_ready,
  output logic                write_ready,
  output logic                busy,
  input  logic                drain_read,
  input  logic                drain_write,

  // WRITE ADDRESS
  output logic [ENTRIES-1:0]  write_entry,
  output logic [7:0]          write_set,
  output logic [1:0]          write_way,

  // CORRECTION OF THE WORD READ
  output logic [1:0]          read_way,          // way of the drain read in the previous cycle
  output logic                correct_valid,
  output logic [7:0]          correct_set,
  output logic [1:0]          correct_way,
  input  logic [63:0]         corrected_data,
  input  logic                corrected_fatal,
  input  logic [31:0]         read_check_word,

  // WRITE DATA
  input  logic [63:0]         entry_data,
  input  logic [7:0]          entry_mask,
  input  logic [7:0]          inject_check,      // check-byte bits to invert
  output logic [63:0]         write_data,
  output logic [7:0]          write_check,       // check byte of the merged word
  output logic [7:0]          check_adjust,      // bits to invert in it
  output logic [31:0]         write_check_word   // as read, before the new byte goes in
);

  import l1d_ecc_pkg::POISON;

  // SLOTS
  // Slot 0 is the oldest drain and writes first, and slot 1 moves down when it does
  logic [1:0]         slot_busy;
  logic [1:0]         slot_held;               // corrected word is in the hold register
  logic [ENTRIES-1:0] slot_entry [2];
  logic [7:0]         slot_set   [2];
  logic [1:0]         slot_way   [2];
  logic [63:0]        hold_data  [2];
  logic [31:0]        hold_check [2];
  logic               hold_fatal [2];

  logic new_slot;
  logic set_in_flight;

  assign new_slot = slot_busy[0];
  assign set_in_flight = (slot_busy[0] & (slot_set[0] == candidate_set))
                       | (slot_busy[1] & (slot_set[1] == candidate_set));

  // A second drain may read only in another set, because the check word is shared by the ways
  assign read_ready = candidate_valid & ~slot_busy[1] & ~set_in_flight;
  assign write_ready = slot_busy[0] & slot_held[0];
  assign busy = slot_busy[0];

  assign write_entry = slot_entry[0];
  assign write_set = slot_set[0];
  assign write_way = slot_way[0];

  // READ PIPELINE
  logic read_stage1;
  logic read_stage2;
  logic slot_stage1;
  logic slot_stage2;
  logic slot_stage1_next;
  logic slot_stage2_next;

  // A drain on its way to the hold register moves down with its slot
  assign slot_stage1_next = drain_read ? new_slot : (slot_stage1 & ~drain_write);
  assign slot_stage2_next = slot_stage1 & ~drain_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      slot_stage1 <= 1'b0;
      slot_stage2 <= 1'b0;
    end else begin
      read_stage1 <= drain_read;
      read_stage2 <= read_stage1;
      slot_stage1 <= slot_stage1_next;
      slot_stage2 <= slot_stage2_next;
    end
  end

  logic [7:0] set_stage1;
  logic [1:0] way_stage1;

  always_ff @(posedge clk) begin
    if (drain_read) begin
      set_stage1 <= candidate_set;
      way_stage1 <= candidate_way;
    end
    correct_set <= set_stage1;
    correct_way <= way_stage1;
  end

  assign read_way = way_stage1;
  assign correct_valid = read_stage2;

  // SLOT STATE
  logic [1:0] capture;

  assign capture[0] = read_stage2 & ~slot_stage2;
  assign capture[1] = read_stage2 & slot_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_held <= '0;
    end else if (drain_write) begin
      slot_busy <= {1'b0, slot_busy[1]};
      slot_held <= {1'b0, slot_held[1] | capture[1]};
    end else begin
      slot_busy <= slot_busy | ({1'b0, drain_read & ~new_slot} | {drain_read & new_slot, 1'b0});
      slot_held <= slot_held | capture;
    end
  end

  // SLOT REGISTERS
  // Slot 0 loads on a read into it or from slot 1 on a write, and slot 1 only on a read into it.
  // The hold registers load the same way, on a capture in place of the read.
  logic [1:0] address_load;
  logic [1:0] hold_load;
  logic       hold_shift;

  assign address_load[0] = drain_write | (drain_read & ~new_slot);
  assign address_load[1] = drain_read & new_slot;
  assign hold_load[0] = drain_write | capture[0];
  assign hold_load[1] = capture[1] & ~drain_write;
  assign hold_shift = drain_write & ~capture[1];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic               address_clk;
    logic               hold_clk;
    logic [ENTRIES-1:0] entry_q;
    logic [7:0]         set_q;
    logic [1:0]         way_q;
    logic [63:0]        data_q;
    logic [31:0]        check_q;
    logic               fatal_q;

    l1d_clock_gate u_address_gate (
      .clk       (clk),
      .enable    (address_load[s]),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    l1d_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (hold_load[s]),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    if (s == 0) begin : g_oldest
      always_ff @(posedge address_clk) begin
        entry_q <= drain_write ? slot_entry[1] : candidate_entry;
        set_q <= drain_write ? slot_set[1] : candidate_set;
        way_q <= drain_write ? slot_way[1] : candidate_way;
      end

      always_ff @(posedge hold_clk) begin
        data_q <= hold_shift ? hold_data[1] : corrected_data;
        check_q <= hold_shift ? hold_check[1] : read_check_word;
        fatal_q <= hold_shift ? hold_fatal[1] : corrected_fatal;
      end
    end else begin : g_newest
      always_ff @(posedge address_clk) begin
        entry_q <= candidate_entry;
        set_q <= candidate_set;
        way_q <= candidate_way;
      end

      always_ff @(posedge hold_clk) begin
        data_q <= corrected_data;
        check_q <= read_check_word;
        fatal_q <= corrected_fatal;
      end
    end

    assign slot_entry[s] = entry_q;
    assign slot_set[s] = set_q;
    assign slot_way[s] = way_q;
    assign hold_data[s] = data_q;
    assign hold_check[s] = check_q;
    assign hold_fatal[s] = fatal_q;
  end

  // MERGE AND ENCODE
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_data[8*b +: 8] = entry_mask[b] ? entry_data[8*b +: 8] : hold_data[0][8*b +: 8];
    end
  end

  l1d_ecc_encode u_encode (
    .data  (write_data),
    .check (write_check)
  );

  // An uncorrectable word stays poisoned unless the entry replaces all of it
  assign check_adjust = inject_check ^ ((hold_fatal[0] && !(&entry_mask)) ? POISON : 8'h00);
  assign write_check_word = hold_check[0];

  // INTERLOCK CHECKS
  read_only_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
    drain_read |-> read_ready);

  write_only_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
    drain_write |-> write_ready);

  one_array_operation: assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_read && drain_write));

  one_drain_per_set: assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_busy[0] && slot_busy[1] && (slot_set[0] == slot_set[1])));

  hold_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    read_stage2 |-> (slot_busy[slot_stage2] && !slot_held[slot_stage2]));

  slots_fill_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_busy[1] && !slot_busy[0]));

endmodule
