// Store merge buffer of one bank, with forwarding lookup and drain selection.
module l1d_bank_merge_buffer #(
  parameter int ENTRIES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // STORE IN THE REQUEST REGISTER
  input  logic                store_valid,
  input  logic [7:0]          store_set,
  input  logic [1:0]          store_way,
  input  logic [63:0]         store_data,       // bytes already in their lanes
  input  logic [7:0]          store_mask,

  // STORE AT THE BANK INPUTS
  input  logic                next_store_valid,
  input  logic [7:0]          next_store_set,
  input  logic [1:0]          next_store_way,

  // SCRUB
  input  logic                scrub_valid,
  input  logic [7:0]          scrub_set,
  input  logic [1:0]          scrub_way,

  // FILL IN THE REQUEST REGISTER
  input  logic                fill_valid,
  input  logic [7:0]          fill_set,
  input  logic [1:0]          fill_way,

  // EVICTION
  input  logic                evict_req,        // as driven by the top
  input  logic [7:0]          evict_set,
  input  logic [1:0]          evict_way,
  input  logic                evict_wait,       // registered copy
  input  logic [7:0]          evict_wait_set,
  input  logic [1:0]          evict_wait_way,

  // DRAIN
  output logic                candidate_valid,
  output logic [ENTRIES-1:0]  candidate_entry,
  output logic [7:0]          candidate_set,
  output logic [1:0]          candidate_way,
  output logic                drain_due,
  input  logic                drain_read,
  input  logic                drain_write,
  input  logic [ENTRIES-1:0]  write_entry,
  output logic [63:0]         write_data,
  output logic [7:0]          write_mask,

  // FORWARDING
  input  logic [7:0]          lookup_set,
  output logic [3:0][63:0]    forward_data,
  output logic [3:0][7:0]     forward_mask,

  // STATUS
  output logic                mb_high,
  output logic                evict_clear
);

  localparam int HIGH_WATER = ENTRIES - 3;
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam int ORDER_BITS = ENTRIES * (ENTRIES - 1) / 2;

  // Bit of the pair (first, second), first < second, set when first is older
  function automatic int pair_index(input int first, input int second);
    return first * ENTRIES - (first * (first + 1)) / 2 + (second - first - 1);
  endfunction

  // ENTRY STATE
  logic [ENTRIES-1:0]    valid;
  logic [ENTRIES-1:0]    draining;      // read by a drain, not yet written
  logic [ENTRIES-1:0]    superseded;    // draining when a fill of its line came, written only
  logic [7:0]            entry_set  [ENTRIES];
  logic [1:0]            entry_way  [ENTRIES];
  logic [63:0]           entry_data [ENTRIES];
  logic [7:0]            entry_mask [ENTRIES];
  logic [6:0]            entry_age  [ENTRIES];
  logic [ORDER_BITS-1:0] order;

  // OLDER-THAN RELATION
  logic [ENTRIES-1:0] older [ENTRIES];  // older[a][b]: entry a is older than b

  always_comb begin
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = 0; b < ENTRIES; b++) begin
        if (a < b) begin
          older[a][b] = order[pair_index(a, b)];
        end else if (a > b) begin
          older[a][b] = ~order[pair_index(b, a)];
        end else begin
          older[a][b] = 1'b0;
        end
      end
    end
  end

  // ENTRY MATCHES
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] store_match;   // also an entry that a drain writes in this cycle
  logic [ENTRIES-1:0] store_hit;
  logic [ENTRIES-1:0] fill_discard;
  logic [ENTRIES-1:0] scrub_match;
  logic [ENTRIES-1:0] wait_match;
  logic [ENTRIES-1:0] evict_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      written[i] = drain_write & write_entry[i];
      store_match[i] = valid[i] & ~superseded[i] & (entry_set[i] == store_set) & (entry_way[i] == store_way);
      store_hit[i] = store_match[i] & ~written[i];
      fill_discard[i] = fill_valid & valid[i] & (entry_set[i] == fill_set) & (entry_way[i] == fill_way) & ~draining[i];
      scrub_match[i] = valid[i] & (entry_set[i] == scrub_set) & (entry_way[i] == scrub_way);
      wait_match[i] = evict_wait & valid[i] & (entry_set[i] == evict_wait_set) & (entry_way[i] == evict_wait_way);
      evict_match[i] = valid[i] & (entry_set[i] == evict_set) & (entry_way[i] == evict_way);
    end
  end

  // OCCUPANCY
  logic [COUNT_WIDTH-1:0] count;

  always_comb begin
    count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      count = count + COUNT_WIDTH'(valid[i]);
    end
  end

  // ALLOCATION
  logic               store_drop;
  logic               store_allocate;
  logic               scrub_blocked;
  logic               scrub_allocate;
  logic               allocate;
  logic               load_free;
  logic [ENTRIES-1:0] free_entry;

  // A store accepted with or before a fill of its line is discarded with the line
  assign store_drop = fill_valid & (fill_set == store_set) & (fill_way == store_way);
  assign store_allocate = store_valid & ~store_drop & ~(|store_hit);

  assign scrub_blocked = (|scrub_match) | (count >= COUNT_WIDTH'(HIGH_WATER)) | store_valid
                       | (evict_req & (evict_set == scrub_set) & (evict_way == scrub_way));
  assign scrub_allocate = scrub_valid & ~scrub_blocked;
  assign allocate = store_allocate | scrub_allocate;

  // The free entry is loaded for any store or scrub, because only its valid bit needs the late decision
  assign load_free = store_valid | scrub_valid;

  always_comb begin
    free_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_entry = '0;
        free_entry[i] = 1'b1;
      end
    end
  end

  // NEXT VALID AND DRAINING
  logic [ENTRIES-1:0]     kept;
  logic [ENTRIES-1:0]     valid_next;
  logic [ENTRIES-1:0]     draining_next;
  logic [ENTRIES-1:0]     superseded_next;
  logic [COUNT_WIDTH-1:0] count_kept;
  logic                   high_next;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      kept[i] = (valid[i] & ~written[i] & ~fill_discard[i]) | (store_allocate & free_entry[i]);
      valid_next[i] = kept[i] | (scrub_allocate & free_entry[i]);
      draining_next[i] = (draining[i] | (drain_read & candidate_entry[i])) & ~written[i];
      superseded_next[i] = (superseded[i] | (fill_valid & valid[i] & draining[i] & (entry_set[i] == fill_set) & (entry_way[i] == fill_way))) & ~written[i];
    end
  end

  always_comb begin
    count_kept = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      count_kept = count_kept + COUNT_WIDTH'(kept[i]);
    end
  end

  // A scrub is added last, because its eviction check comes from the bank inputs
  assign high_next = (count_kept >= COUNT_WIDTH'(HIGH_WATER))
                   | (scrub_allocate & (count_kept >= COUNT_WIDTH'(HIGH_WATER - 1)));

  // DRAIN CANDIDATE
  // The oldest idle entry is chosen a cycle ahead. An entry older than it can never become idle
  // again, so the choice stays right while the entry stays idle.
  logic [ENTRIES-1:0] idle;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] pool;
  logic [ENTRIES-1:0] oldest;
  logic [7:0]         oldest_set;
  logic [1:0]         oldest_way;

  assign idle = valid & ~draining;
  assign waiting = wait_match & ~draining;
  assign pool = (|waiting) ? waiting : idle;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = pool[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] & ~(pool[j] & older[j][i]);
        end
      end
    end
  end

  always_comb begin
    oldest_set = '0;
    oldest_way = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_set = oldest_set | (entry_set[i] & {8{oldest[i]}});
      oldest_way = oldest_way | (entry_way[i] & {2{oldest[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_entry <= '0;
    end else begin
      candidate_entry <= oldest;
    end
  end

  always_ff @(posedge clk) begin
    candidate_set <= oldest_set;
    candidate_way <= oldest_way;
  end

  assign candidate_valid = |(candidate_entry & idle);

  // DRAIN PRIORITY
  logic [ENTRIES-1:0] aged_next;
  logic               aged_any;
  logic               wait_any;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      aged_next[i] = valid[i] & ~written[i] & ~fill_discard[i] & (entry_age[i][6] | (entry_age[i][5:0] == 6'd63));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aged_any <= 1'b0;
      wait_any <= 1'b0;
    end else begin
      aged_any <= |aged_next;
      wait_any <= |wait_match;
    end
  end

  assign drain_due = mb_high | aged_any | wait_any;

  // DRAIN WRITE OPERAND
  always_comb begin
    write_data = '0;
    write_mask = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      write_data = write_data | (entry_data[i] & {64{write_entry[i]}});
      write_mask = write_mask | (entry_mask[i] & {8{write_entry[i]}});
    end
  end

  // FORWARDING LOOKUP
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] forward_hit [4];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_match[i] = valid[i] & ~superseded[i] & (entry_set[i] == lookup_set);
    end
    for (int w = 0; w < 4; w++) begin
      forward_data[w] = '0;
      forward_mask[w] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        forward_hit[w][i] = lookup_match[i] & (entry_way[i] == 2'(w));
        forward_data[w] = forward_data[w] | (entry_data[i] & {64{forward_hit[w][i]}});
        forward_mask[w] = forward_mask[w] | (entry_mask[i] & {8{forward_hit[w][i]}});
      end
    end
  end

  // EVICTION CLEAR
  logic evict_clear_next;

  assign evict_clear_next = evict_req
                          & ~(|evict_match)
                          & ~(store_valid & (store_set == evict_set) & (store_way == evict_way))
                          & ~(next_store_valid & (next_store_set == evict_set) & (next_store_way == evict_way));

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      draining <= '0;
      superseded <= '0;
      mb_high <= 1'b0;
      evict_clear <= 1'b0;
    end else begin
      valid <= valid_next;
      draining <= draining_next;
      superseded <= superseded_next;
      mb_high <= high_next;
      evict_clear <= evict_clear_next;
    end
  end

  // ENTRY CONTENTS
  // A store also merges into an entry that a drain writes in the same cycle, which the write frees.
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] age_load;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_load[i] = (load_free & free_entry[i]) | (store_valid & ~store_drop & store_match[i]);
      age_load[i] = (load_free & free_entry[i]) | (valid[i] & ~entry_age[i][6]);
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic        age_clk;
    logic [7:0]  set_q;
    logic [1:0]  way_q;
    logic [63:0] data_q;
    logic [7:0]  mask_q;
    logic [6:0]  age_q;

    l1d_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    l1d_clock_gate u_age_gate (
      .clk       (clk),
      .enable    (age_load[i]),
      .scan_en   (scan_en),
      .gated_clk (age_clk)
    );

    always_ff @(posedge entry_clk) begin
      set_q <= store_valid ? store_set : scrub_set;
      way_q <= store_valid ? store_way : scrub_way;
      for (int b = 0; b < 8; b++) begin
        data_q[8*b +: 8] <= (store_match[i] && !store_mask[b]) ? data_q[8*b +: 8] : store_data[8*b +: 8];
      end
      mask_q <= (store_valid ? store_mask : 8'h00) | (store_match[i] ? mask_q : 8'h00);
    end

    // The age stops at 64
    always_ff @(posedge age_clk) begin
      age_q <= valid[i] ? age_q + 7'd1 : '0;
    end

    assign entry_set[i] = set_q;
    assign entry_way[i] = way_q;
    assign entry_data[i] = data_q;
    assign entry_mask[i] = mask_q;
    assign entry_age[i] = age_q;
  end

  // AGE ORDER
  always_ff @(posedge clk) begin
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = a + 1; b < ENTRIES; b++) begin
        if (load_free && free_entry[b]) begin
          order[pair_index(a, b)] <= 1'b1;
        end else if (load_free && free_entry[a]) begin
          order[pair_index(a, b)] <= 1'b0;
        end
      end
    end
  end

  // INTERLOCK CHECKS
  no_store_into_full: assert property (@(posedge clk) disable iff (!rst_n)
    allocate |-> (|free_entry));

  one_store_target: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(store_hit));

  one_forward_entry_way0: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(forward_hit[0]));

  one_forward_entry_way1: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(forward_hit[1]));

  one_forward_entry_way2: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(forward_hit[2]));

  one_forward_entry_way3: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(forward_hit[3]));

  drain_takes_candidate: assert property (@(posedge clk) disable iff (!rst_n)
    drain_read |-> (candidate_valid && $onehot(candidate_entry)));

  write_of_draining_entry: assert property (@(posedge clk) disable iff (!rst_n)
    drain_write |-> ($onehot(write_entry) && (|(write_entry & valid & draining))));

endmodule
