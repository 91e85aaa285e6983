package l1d_model_pkg;

  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int BANKS = 8;

  // A store or scrub accepted this many cycles ago has been written to the
  // arrays. The oldest entry is due at age 64 and every bank holds at most 24
  // entries of four array cycles each, so 200 leaves margin.
  localparam int DRAIN_LIMIT = 200;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Flag options of a load, one bit each
  localparam bit [2:0] FLAGS_NONE = 3'b001;
  localparam bit [2:0] FLAGS_ERROR = 3'b010;
  localparam bit [2:0] FLAGS_FATAL = 3'b100;

  typedef enum int {
    CLEAN,
    SINGLE,
    UNCORRECTABLE,
    UNKNOWN
  } ecc_class_t;

  // STORED STATE

  // A doubleword in the arrays, kept as the data written, the bits inverted
  // against that data's clean codeword, and the bytes that the model knows
  typedef struct {
    bit [63:0] data;
    bit [71:0] error;
    bit [7:0]  known;
    bit        class_unknown;   // power-up contents or an uncertain history
  } cell_t;

  typedef struct {
    cell_t     now;             // every accepted store and scrub written
    cell_t     prior;           // before the oldest write that may still be pending
    bit        pending;
    bit        scrub_open;      // a scrub that the bank may have dropped
    bit [63:0] forward_data;    // bytes of pending stores as the merge buffer holds them
    bit [7:0]  forward_mask;
    longint    drained_from;    // first load cycle that can read a drained word
    longint    last_write;      // acceptance of the last pending store or scrub
  } word_t;

  typedef struct {
    bit       valid;
    bit [7:0] utag;
    bit       utag_known;
    word_t    words[BANKS];
  } line_t;

  // Old contents of a line that loads can still see after a fill or eviction
  typedef struct {
    bit     is_fill;
    bit     held;               // fill behind an eviction that had not read yet
    int     set;
    int     way;
    longint accepted;
    longint last_load;          // last load cycle that may see the old line
    int     eviction_id;        // eviction that ends the window, or -1
    line_t  old;
  } transition_t;

  // REQUEST RESULTS

  typedef struct {
    bit        hit;
    bit [1:0]  way;
    bit [63:0] data;
    bit [2:0]  flags;           // allowed flag options of a hit
    bit        suppressed_error; // an error may be found but not flagged
  } load_result_t;

  typedef struct {
    longint       accepted;
    int           port;
    int           set;
    int           bank;
    bit [7:0]     utag;
    bit [7:0]     loaded;       // bytes of the doubleword that the load returns
    bit           must_conflict;
    int           count;
    load_result_t results[16];
  } load_expect_t;

  typedef struct {
    int         id;
    int         set;
    int         way;
    longint     accepted;
    bit         quiet;          // no pending store of the line and no fill in progress
    bit [511:0] data;
    bit [63:0]  known;          // known bytes of data
    bit [7:0]   error;
    bit [7:0]   error_known;
  } eviction_t;

  typedef struct {
    bit fatal;
    int source;                 // 0 load, 1 drain or scrub, 2 eviction
    int bank;
    int set;
    int way;
  } error_event_t;

  // HSIAO CODE

  function automatic bit [7:0] column(int index);
    int count;
    if (index >= 64) return 8'(1 << (index - 64));
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        if (count == index) return 8'(value);
        count++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 5) begin
        if (count == index) return 8'(value);
        count++;
      end
    end
    return 8'h00;
  endfunction

  class l1d_code;
    bit [7:0] columns[72];

    function new();
      for (int i = 0; i < 72; i++) columns[i] = column(i);
    endfunction

    function bit [7:0] encode(bit [63:0] data);
      bit [7:0] check;
      check = 8'h00;
      for (int i = 0; i < 64; i++) if (data[i]) check ^= columns[i];
      return check;
    endfunction

    function bit [7:0] syndrome(bit [71:0] error);
      return error[71:64] ^ encode(error[63:0]);
    endfunction

    // Bit that correction inverts, or -1
    function int error_bit(bit [7:0] syndrome_value);
      for (int i = 0; i < 72; i++) if (columns[i] == syndrome_value) return i;
      return -1;
    endfunction

    function ecc_class_t classify(bit [71:0] error);
      bit [7:0] value;
      value = syndrome(error);
      if (value == 8'h00) return CLEAN;
      if (error_bit(value) >= 0) return SINGLE;
      return UNCORRECTABLE;
    endfunction
  endclass

  // RANDOM NUMBERS

  class l1d_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h5DEE_CE66_D1CE_4E5B;
    endfunction

    function bit [63:0] next();
      bit [63:0] value;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      value = state;
      value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 31);
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // MODEL

  class l1d_model;
    l1d_code code;
    line_t   lines[SETS][WAYS];
    transition_t transitions[$];
    eviction_t evictions[$];    // accepted and not yet returned, oldest first
    int      next_eviction_id;
    int      pending_words[$];  // indices of words with pending writes
    int      forwarded_hits;    // hits that needed merge-buffer bytes

    // Fills, eviction reads and array writes that may take a bank from a load
    longint  fill_accepted[$];
    longint  fill_last_conflict[$];
    longint  eviction_reads[$];
    longint  bank_last_write[BANKS];
    longint  bank_stores[BANKS][$];
    longint  bank_scrubs[BANKS][$];

    // Way disable
    bit [3:0] mask_register;    // AXI register
    bit [3:0] mask_old;
    bit [3:0] mask_new;
    longint   mask_from;        // loads from here may see mask_new
    longint   mask_until;       // loads up to here may see mask_old

    // Error injection, applied to the next array write of the bank
    bit        inject_armed[BANKS];
    bit [71:0] inject_pattern[BANKS];
    bit [31:0] inject_register;

    // Error log
    int  corrected_min;
    int  corrected_max;
    int  fatal_min;
    int  fatal_max;
    bit  info_any;              // an event of unknown kind may have been logged
    error_event_t events[$];    // events that may have been logged since the clear

    function new();
      code = new();
      next_eviction_id = 0;
      forwarded_hits = 0;
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          lines[set][way].valid = 1'b0;
          lines[set][way].utag = 8'h00;
          lines[set][way].utag_known = 1'b0;
          for (int bank = 0; bank < BANKS; bank++) begin
            lines[set][way].words[bank] = unknown_word();
          end
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_last_write[bank] = -NEVER;
        inject_armed[bank] = 1'b0;
        inject_pattern[bank] = '0;
      end
      mask_register = 4'h0;
      mask_old = 4'h0;
      mask_new = 4'h0;
      mask_from = -NEVER;
      mask_until = -NEVER;
      inject_register = 32'h0;
      clear_log();
    endfunction

    // CELL OPERATIONS

    function cell_t unknown_cell();
      cell_t stored;
      stored.data = '0;
      stored.error = '0;
      stored.known = 8'h00;
      stored.class_unknown = 1'b1;
      return stored;
    endfunction

    function word_t unknown_word();
      word_t word;
      word.now = unknown_cell();
      word.prior = word.now;
      word.pending = 1'b0;
      word.scrub_open = 1'b0;
      word.forward_data = '0;
      word.forward_mask = 8'h00;
      word.drained_from = NEVER;
      word.last_write = -NEVER;
      return word;
    endfunction

    function ecc_class_t cell_class(cell_t stored);
      if (stored.class_unknown) return UNKNOWN;
      return code.classify(stored.error);
    endfunction

    function bit [63:0] raw_data(cell_t stored);
      return stored.data ^ stored.error[63:0];
    endfunction

    function bit [63:0] byte_bits(bit [7:0] mask);
      bit [63:0] bits;
      for (int i = 0; i < 8; i++) bits[8*i +: 8] = {8{mask[i]}};
      return bits;
    endfunction

    // Data as a drain, scrub or eviction corrects it
    function cell_t corrected(cell_t stored);
      cell_t result;
      int bit_index;
      result = stored;
      if (stored.class_unknown) begin
        result.known = 8'h00;
        return result;
      end
      if (code.classify(stored.error) == SINGLE) begin
        bit_index = code.error_bit(code.syndrome(stored.error));
        result.error[bit_index] = ~result.error[bit_index];
      end
      return result;
    endfunction

    // Read, correct, merge and rewrite of a drain or scrub
    function cell_t drain(cell_t stored, bit [63:0] data, bit [7:0] mask, bit [71:0] inject);
      cell_t result;
      ecc_class_t kind;
      bit [63:0] merged;
      bit [63:0] bits;
      kind = cell_class(stored);
      bits = byte_bits(mask);
      merged = (raw_data(corrected(stored)) & ~bits) | (data & bits);
      result.data = merged;
      result.error = '0;
      result.known = (kind == UNKNOWN) ? mask : (stored.known | mask);
      result.class_unknown = (kind == UNKNOWN) && (mask != 8'hFF);
      if (kind == UNCORRECTABLE && mask != 8'hFF) result.error[71:64] = 8'h03;
      result.error ^= inject;
      return result;
    endfunction

    // One of two histories, as far as both agree
    function cell_t either_cell(cell_t first, cell_t second);
      cell_t result;
      result = first;
      for (int i = 0; i < 8; i++) begin
        if (raw_data(first)[8*i +: 8] != raw_data(second)[8*i +: 8]) result.known[i] = 1'b0;
      end
      result.known &= second.known;
      if (first.class_unknown || second.class_unknown ||
          code.syndrome(first.error) != code.syndrome(second.error)) begin
        result.class_unknown = 1'b1;
      end
      return result;
    endfunction

    function int word_index(int set, int way, int bank);
      return (set * WAYS + way) * BANKS + bank;
    endfunction

    // ERROR LOG

    function void clear_log();
      corrected_min = 0;
      corrected_max = 0;
      fatal_min = 0;
      fatal_max = 0;
      info_any = 1'b0;
      events.delete();
    endfunction

    function void log_event(ecc_class_t kind, int source, int bank, int set, int way, bit certain);
      error_event_t event_entry;
      if (kind == CLEAN) return;
      if (kind == UNKNOWN) begin
        corrected_max++;
        fatal_max++;
        info_any = 1'b1;
        return;
      end
      event_entry.fatal = (kind == UNCORRECTABLE);
      event_entry.source = source;
      event_entry.bank = bank;
      event_entry.set = set;
      event_entry.way = way;
      events.push_back(event_entry);
      if (event_entry.fatal) begin
        fatal_max++;
        if (certain) fatal_min++;
      end else begin
        corrected_max++;
        if (certain) corrected_min++;
      end
    endfunction

    // PENDING WRITES

    function void track_pending(int set, int way, int bank);
      int index;
      index = word_index(set, way, bank);
      foreach (pending_words[i]) if (pending_words[i] == index) return;
      pending_words.push_back(index);
    endfunction

    function void settle(inout word_t word);
      word.prior = word.now;
      word.pending = 1'b0;
      word.scrub_open = 1'b0;
      word.forward_mask = 8'h00;
      word.drained_from = NEVER;
    endfunction

    // Writes that have surely reached the arrays
    function void tick(longint cycle);
      int kept[$];
      int set;
      int way;
      int bank;
      foreach (pending_words[i]) begin
        bank = pending_words[i] % BANKS;
        way = (pending_words[i] / BANKS) % WAYS;
        set = pending_words[i] / (BANKS * WAYS);
        if (!lines[set][way].words[bank].pending) continue;
        if (!lines[set][way].words[bank].scrub_open &&
            cycle > lines[set][way].words[bank].last_write + DRAIN_LIMIT) begin
          settle(lines[set][way].words[bank]);
        end else begin
          kept.push_back(pending_words[i]);
        end
      end
      pending_words = kept;
      for (int b = 0; b < BANKS; b++) begin
        while (bank_stores[b].size() > 0 && bank_stores[b][0] + DRAIN_LIMIT < cycle) begin
          void'(bank_stores[b].pop_front());
        end
        while (bank_scrubs[b].size() > 0 && bank_scrubs[b][0] + DRAIN_LIMIT < cycle) begin
          void'(bank_scrubs[b].pop_front());
        end
      end
      while (fill_accepted.size() > 0 && fill_last_conflict[0] + 64 < cycle) begin
        void'(fill_accepted.pop_front());
        void'(fill_last_conflict.pop_front());
      end
      while (eviction_reads.size() > 0 && eviction_reads[0] + 64 < cycle) begin
        void'(eviction_reads.pop_front());
      end
      begin
        transition_t kept_transitions[$];
        foreach (transitions[i]) begin
          if (transitions[i].last_load + 16 >= cycle) kept_transitions.push_back(transitions[i]);
        end
        transitions = kept_transitions;
      end
    endfunction

    function bit line_pending(int set, int way);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (lines[set][way].words[bank].pending) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit eviction_waiting(int set, int way);
      foreach (evictions[i]) begin
        if (evictions[i].set == set && evictions[i].way == way) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit in_transition(int set, int way);
      foreach (transitions[i]) begin
        if (transitions[i].set == set && transitions[i].way == way) return 1'b1;
      end
      return 1'b0;
    endfunction

    // ADDRESSES

    function bit [21:0] load_sum(bit [21:0] base, bit [21:0] offset);
      return base + offset;
    endfunction

    function bit [7:0] size_mask(int byte_address, int size);
      int aligned;
      aligned = byte_address & ~((1 << size) - 1);
      return 8'(((1 << (1 << size)) - 1) << aligned);
    endfunction

    function bit [63:0] extract(bit [63:0] word, int byte_address, int size, bit sign_extend);
      int aligned;
      int width;
      bit [63:0] value;
      aligned = byte_address & ~((1 << size) - 1);
      width = 8 << size;
      value = word >> (8 * aligned);
      if (width < 64) begin
        if (sign_extend && value[width-1]) value |= ~((64'd1 << width) - 1);
        else value &= (64'd1 << width) - 1;
      end
      return value;
    endfunction

    // WAY DISABLE

    // A write seen by the register in cycle start, answered with bvalid later
    function void way_disable_write(bit [3:0] mask, longint start);
      mask_old = mask_new;
      mask_new = mask;
      mask_register = mask;
      mask_from = start;
      mask_until = NEVER;
    endfunction

    function void way_disable_answered(longint bvalid_cycle);
      mask_until = bvalid_cycle + 7;
    endfunction

    // AXI reset: the clk copy follows zero within four cycles
    function void way_disable_reset(longint start, longint last);
      mask_old = mask_new;
      mask_new = 4'h0;
      mask_register = 4'h0;
      mask_from = start;
      mask_until = last;
    endfunction

    // rst_n: the clk copy restarts from zero and reloads from the register
    function void way_disable_clk_reset(longint start, longint last);
      mask_old = 4'h0;
      mask_new = mask_register;
      mask_from = start;
      mask_until = last;
    endfunction

    // Loads from the write until 8 cycles after its bvalid may see either
    // mask, because the order there is free
    function int mask_options(longint cycle, output bit [3:0] masks[2]);
      if (cycle < mask_from) begin
        masks[0] = mask_old;
        return 1;
      end
      if (cycle <= mask_until && mask_old != mask_new) begin
        masks[0] = mask_old;
        masks[1] = mask_new;
        return 2;
      end
      masks[0] = mask_new;
      return 1;
    endfunction

    // LOADS

    // Views of one way that a load accepted in cycle may see. In the four
    // cycles after a fill a load sees the old line or conflicts, and between
    // an eviction and its evict_data_valid it may still hit, since the order
    // there is free.
    function int way_views(int set, int way, longint cycle, output line_t views[4]);
      int count;
      bit fill_window;
      count = 0;
      fill_window = 1'b0;
      foreach (transitions[i]) begin
        if (transitions[i].set != set || transitions[i].way != way) continue;
        if (cycle <= transitions[i].accepted || cycle > transitions[i].last_load) continue;
        if (count < 3) begin
          views[count] = transitions[i].old;
          count++;
        end
        if (transitions[i].is_fill) begin
          fill_window = 1'b1;
          // A held fill has no stated window, so the new line is allowed too
          if (transitions[i].held && count < 4) begin
            views[count] = lines[set][way];
            count++;
          end
        end
      end
      if (!fill_window && count < 4) begin
        views[count] = lines[set][way];
        count++;
      end
      return count;
    endfunction

    function void add_result(inout load_expect_t expect_entry, input load_result_t result);
      for (int i = 0; i < expect_entry.count; i++) begin
        if (expect_entry.results[i].hit == result.hit &&
            expect_entry.results[i].way == result.way &&
            expect_entry.results[i].data == result.data) begin
          expect_entry.results[i].flags |= result.flags;
          expect_entry.results[i].suppressed_error |= result.suppressed_error;
          return;
        end
      end
      if (expect_entry.count < 16) begin
        expect_entry.results[expect_entry.count] = result;
        expect_entry.count++;
      end
    endfunction

    function bit [2:0] class_flags(ecc_class_t kind);
      case (kind)
        CLEAN: return FLAGS_NONE;
        SINGLE: return FLAGS_ERROR;
        UNCORRECTABLE: return FLAGS_FATAL;
        default: return FLAGS_NONE | FLAGS_ERROR | FLAGS_FATAL;
      endcase
    endfunction

    // Hit results of one way's word, before and after pending drains
    function void word_results(inout load_expect_t expect_entry, input word_t word, int way,
                               int byte_address, int size, bit sign_extend, longint cycle);
      load_result_t result;
      bit [63:0] forward_bits;
      bit covered;
      forward_bits = byte_bits(word.forward_mask);
      covered = word.pending && ((expect_entry.loaded & ~word.forward_mask) == 8'h00);
      result.hit = 1'b1;
      result.way = 2'(way);
      result.suppressed_error = 1'b0;
      if (word.pending && (expect_entry.loaded & word.forward_mask) != 8'h00 && cycle < word.drained_from) begin
        forwarded_hits++;
      end
      if (word.pending) begin
        result.data = extract((raw_data(word.prior) & ~forward_bits) | (word.forward_data & forward_bits),
                              byte_address, size, sign_extend);
        result.flags = covered ? FLAGS_NONE : class_flags(cell_class(word.prior));
        result.suppressed_error = covered && cell_class(word.prior) != CLEAN;
        if (!covered && ((expect_entry.loaded & ~word.prior.known) != 8'h00)) result.flags = 3'b111;
        add_result(expect_entry, result);
      end
      if (!word.pending || cycle >= word.drained_from) begin
        result.data = extract(raw_data(word.now), byte_address, size, sign_extend);
        result.flags = class_flags(cell_class(word.now));
        result.suppressed_error = 1'b0;
        if (covered) begin
          // Some entries drained and the rest still forwarded
          result.flags |= FLAGS_NONE;
          if (cell_class(word.prior) != CLEAN) result.suppressed_error = 1'b1;
        end
        add_result(expect_entry, result);
      end
    endfunction

    function load_expect_t load(longint cycle, int port, bit [21:0] base, bit [21:0] offset,
                                bit [1:0] size, bit sign_extend);
      load_expect_t expect_entry;
      bit [21:0] sum;
      line_t views[WAYS][4];
      int view_count[WAYS];
      bit [3:0] masks[2];
      int mask_count;
      int byte_address;
      load_result_t miss;
      sum = load_sum(base, offset);
      byte_address = int'(sum[2:0]);
      expect_entry.accepted = cycle;
      expect_entry.port = port;
      expect_entry.bank = int'(sum[5:3]);
      expect_entry.set = int'(sum[13:6]);
      expect_entry.utag = sum[21:14];
      expect_entry.loaded = size_mask(byte_address, int'(size));
      expect_entry.must_conflict = 1'b0;
      expect_entry.count = 0;
      for (int way = 0; way < WAYS; way++) begin
        view_count[way] = way_views(expect_entry.set, way, cycle, views[way]);
      end
      mask_count = mask_options(cycle, masks);
      miss.hit = 1'b0;
      miss.way = 2'd0;
      miss.data = 64'd0;
      miss.flags = FLAGS_NONE;
      miss.suppressed_error = 1'b0;

      // Every way's hit alone, and a miss when no way can be forced to hit
      for (int m = 0; m < mask_count; m++) begin
        bit forced;
        forced = 1'b0;
        for (int way = 0; way < WAYS; way++) begin
          bit all_hit;
          all_hit = 1'b1;
          for (int v = 0; v < view_count[way]; v++) begin
            line_t view;
            view = views[way][v];
            if (view.valid && view.utag_known && view.utag == expect_entry.utag && !masks[m][way]) begin
              word_results(expect_entry, view.words[expect_entry.bank], way, byte_address,
                           int'(size), sign_extend, cycle);
            end else begin
              all_hit = 1'b0;
            end
          end
          if (all_hit) forced = 1'b1;
        end
        if (!forced) add_result(expect_entry, miss);
      end
      return expect_entry;
    endfunction

    // Error log effects of a load's observed flags
    function void load_flags(load_expect_t expect_entry, int result_index, bit error, bit fatal,
                             longint cycle);
      int set;
      int way;
      int bank;
      load_result_t result;
      result = expect_entry.results[result_index];
      set = expect_entry.set;
      way = int'(result.way);
      bank = expect_entry.bank;
      if (!error) begin
        // Whether an error behind forwarded bytes is logged is not stated
        if (result.suppressed_error) log_event(UNKNOWN, 0, bank, set, way, 1'b0);

        // A clean read shows that an open scrub was written
        if (lines[set][way].words[bank].scrub_open) settle(lines[set][way].words[bank]);
        return;
      end
      log_event(fatal ? UNCORRECTABLE : SINGLE, 0, bank, set, way, 1'b1);
      if (!fatal) scrub(set, way, bank, expect_entry.accepted, cycle);
    endfunction

    // A correctable load error adds a scrub entry in t+5
    function void scrub(int set, int way, int bank, longint accepted, longint cycle);
      bit certain;
      bit [71:0] inject;
      word_t word;
      word = lines[set][way].words[bank];
      if (cell_class(word.now) != SINGLE) return;

      // A pending entry that has surely not drained corrects the word itself
      if (word.pending && !word.scrub_open && accepted < word.drained_from) return;

      // The scrub is dropped only when an entry exists, the buffer is at its
      // high-water mark (five entries at least), a store takes the buffer's
      // write port in t+5, or an eviction of the line waits.
      certain = !eviction_waiting(set, way) && bank_stores[bank].size() + bank_scrubs[bank].size() <= 4 &&
                (!word.pending || (!word.scrub_open && cell_class(word.prior) == CLEAN));
      foreach (bank_stores[bank][i]) begin
        if (bank_stores[bank][i] >= accepted - 1 && bank_stores[bank][i] <= accepted + 5) certain = 1'b0;
      end
      inject = '0;
      if (certain && inject_armed[bank]) begin
        inject = inject_pattern[bank];
        inject_armed[bank] = 1'b0;
        inject_register[0] = 1'b0;
      end
      log_event(SINGLE, 1, bank, set, way, certain);
      word.prior = word.now;
      word.forward_mask = 8'h00;
      word.drained_from = accepted + 7;
      word.now = drain(word.now, 64'd0, 8'h00, inject);
      word.pending = 1'b1;
      word.scrub_open = !certain;
      word.last_write = cycle;
      lines[set][way].words[bank] = word;
      bank_last_write[bank] = cycle;
      bank_scrubs[bank].push_back(accepted + 5);
      track_pending(set, way, bank);
    endfunction

    // STORES

    function void store(longint cycle, bit [13:0] base, bit [13:0] offset, bit [1:0] size,
                        bit [1:0] way_in, bit [63:0] data);
      bit [13:0] sum;
      int set;
      int way;
      int bank;
      int byte_address;
      int aligned;
      bit [7:0] mask;
      bit [63:0] placed;
      bit [71:0] inject;
      ecc_class_t kind;
      sum = base + offset;
      set = int'(sum[13:6]);
      bank = int'(sum[5:3]);
      way = int'(way_in);
      byte_address = int'(sum[2:0]);
      aligned = byte_address & ~((1 << size) - 1);
      mask = size_mask(byte_address, int'(size));
      placed = data << (8 * aligned);
      bank_last_write[bank] = cycle;
      bank_stores[bank].push_back(cycle);

      // The store's drain, or one merged with it, reads the word
      kind = cell_class(lines[set][way].words[bank].now);
      if (lines[set][way].words[bank].scrub_open) begin
        log_event(cell_class(lines[set][way].words[bank].prior), 1, bank, set, way, 1'b0);
      end else if (!lines[set][way].words[bank].pending) begin
        log_event(kind, 1, bank, set, way, 1'b1);
      end else begin
        // Either merged into the pending entry or drained after it
        log_event(kind, 1, bank, set, way, 1'b0);
      end

      inject = '0;
      if (inject_armed[bank]) begin
        inject = inject_pattern[bank];
        inject_armed[bank] = 1'b0;
        inject_register[0] = 1'b0;
      end
      if (!lines[set][way].words[bank].pending) begin
        lines[set][way].words[bank].prior = lines[set][way].words[bank].now;
        lines[set][way].words[bank].forward_mask = 8'h00;
        lines[set][way].words[bank].drained_from = cycle + 5;
      end
      lines[set][way].words[bank].now = drain(lines[set][way].words[bank].now, placed, mask, inject);
      lines[set][way].words[bank].forward_data =
        (lines[set][way].words[bank].forward_data & ~byte_bits(mask)) | (placed & byte_bits(mask));
      lines[set][way].words[bank].forward_mask |= mask;
      lines[set][way].words[bank].pending = 1'b1;
      lines[set][way].words[bank].scrub_open = 1'b0;
      lines[set][way].words[bank].last_write = cycle;
      track_pending(set, way, bank);
    endfunction

    // FILLS

    function void fill(longint cycle, int set, int way, bit [7:0] utag, bit [511:0] data);
      transition_t window;
      bit held;
      held = evictions.size() > 0;
      window.is_fill = 1'b1;
      window.held = held;
      window.set = set;
      window.way = way;
      window.accepted = cycle;
      window.last_load = held ? NEVER : cycle + 4;
      window.eviction_id = held ? evictions[$].id : -1;
      window.old = lines[set][way];
      transitions.push_back(window);
      fill_accepted.push_back(cycle);
      fill_last_conflict.push_back(held ? NEVER : cycle + 4);

      lines[set][way].valid = 1'b1;
      lines[set][way].utag = utag;
      lines[set][way].utag_known = 1'b1;
      for (int bank = 0; bank < BANKS; bank++) begin
        lines[set][way].words[bank] = unknown_word();
        lines[set][way].words[bank].now.data = data[64*bank +: 64];
        lines[set][way].words[bank].now.known = 8'hFF;
        lines[set][way].words[bank].now.class_unknown = 1'b0;
        if (inject_armed[bank]) begin
          lines[set][way].words[bank].now.error = inject_pattern[bank];
          inject_armed[bank] = 1'b0;
          inject_register[0] = 1'b0;
        end
        lines[set][way].words[bank].prior = lines[set][way].words[bank].now;
      end
    endfunction

    // EVICTIONS

    function eviction_t evict(longint cycle, int set, int way);
      eviction_t entry;
      transition_t window;
      entry.id = next_eviction_id;
      next_eviction_id++;
      entry.set = set;
      entry.way = way;
      entry.accepted = cycle;
      entry.quiet = !line_pending(set, way);
      foreach (fill_accepted[i]) begin
        if (fill_last_conflict[i] + 2 >= cycle) entry.quiet = 1'b0;
      end
      entry.data = '0;
      entry.known = '0;
      entry.error = '0;
      entry.error_known = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        cell_t stored;
        ecc_class_t kind;
        stored = lines[set][way].words[bank].now;
        kind = cell_class(stored);
        if (lines[set][way].words[bank].scrub_open) begin
          log_event(cell_class(lines[set][way].words[bank].prior), 2, bank, set, way, 1'b0);
        end else begin
          log_event(kind, 2, bank, set, way, 1'b1);
        end
        if (kind != UNKNOWN) begin
          entry.error_known[bank] = 1'b1;
          entry.error[bank] = (kind == UNCORRECTABLE);
          entry.data[64*bank +: 64] = raw_data(corrected(stored));
          entry.known[8*bank +: 8] = (kind == UNCORRECTABLE) ? stored.known : corrected(stored).known;
        end
      end
      evictions.push_back(entry);

      window.is_fill = 1'b0;
      window.held = 1'b0;
      window.set = set;
      window.way = way;
      window.accepted = cycle;
      window.last_load = NEVER;
      window.eviction_id = entry.id;
      window.old = lines[set][way];
      transitions.push_back(window);
      lines[set][way].valid = 1'b0;
      return entry;
    endfunction

    // evict_data_valid seen in cycle
    function void eviction_returned(int id, longint cycle);
      eviction_t kept[$];
      foreach (evictions[i]) if (evictions[i].id != id) kept.push_back(evictions[i]);
      foreach (evictions[i]) begin
        if (evictions[i].id == id) settle_line(evictions[i].set, evictions[i].way, evictions[i].accepted);
      end
      evictions = kept;
      eviction_reads.push_back(cycle - 4);
      foreach (transitions[i]) begin
        if (transitions[i].eviction_id != id) continue;
        if (transitions[i].is_fill) begin
          transitions[i].last_load = cycle + 5;
          foreach (fill_accepted[j]) begin
            if (fill_accepted[j] == transitions[i].accepted) fill_last_conflict[j] = cycle + 5;
          end
        end else begin
          transitions[i].last_load = cycle;
        end
      end
    endfunction

    // The eviction drained every store of its line accepted up to its own cycle
    function void settle_line(int set, int way, longint accepted);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (lines[set][way].words[bank].pending && !lines[set][way].words[bank].scrub_open &&
            lines[set][way].words[bank].last_write <= accepted) begin
          settle(lines[set][way].words[bank]);
        end
      end
    endfunction

    // CONFLICTS

    // A load accepted in cycle on bank may have lost its array read
    function bit conflict_allowed(longint cycle, int bank);
      longint read;
      read = cycle + 2;
      foreach (fill_accepted[i]) begin
        if (cycle > fill_accepted[i] && cycle <= fill_last_conflict[i]) return 1'b1;
      end
      foreach (eviction_reads[i]) if (eviction_reads[i] == read) return 1'b1;
      foreach (bank_stores[bank][i]) begin
        if (bank_stores[bank][i] <= read && bank_stores[bank][i] + DRAIN_LIMIT >= read) return 1'b1;
      end
      foreach (bank_scrubs[bank][i]) begin
        if (bank_scrubs[bank][i] <= read && bank_scrubs[bank][i] + DRAIN_LIMIT >= read) return 1'b1;
      end
      return 1'b0;
    endfunction

    // RESETS

    // rst_n: valid bits, merge buffers, requests in flight and the log
    function void clk_reset(longint cycle);
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          lines[set][way].valid = 1'b0;
          for (int bank = 0; bank < BANKS; bank++) begin
            if (lines[set][way].words[bank].pending) begin
              lines[set][way].words[bank].now = either_cell(lines[set][way].words[bank].prior,
                                                           lines[set][way].words[bank].now);
              settle(lines[set][way].words[bank]);
            end
          end
        end
      end
      // A fill cut short may have written some banks
      foreach (transitions[i]) begin
        if (!transitions[i].is_fill || transitions[i].last_load + 8 < cycle) continue;
        for (int bank = 0; bank < BANKS; bank++) begin
          lines[transitions[i].set][transitions[i].way].words[bank].now =
            either_cell(transitions[i].old.words[bank].now,
                        lines[transitions[i].set][transitions[i].way].words[bank].now);
          lines[transitions[i].set][transitions[i].way].words[bank].prior =
            lines[transitions[i].set][transitions[i].way].words[bank].now;
        end
        lines[transitions[i].set][transitions[i].way].utag_known &= transitions[i].old.utag_known &&
          transitions[i].old.utag == lines[transitions[i].set][transitions[i].way].utag;
      end
      pending_words.delete();
      transitions.delete();
      evictions.delete();
      fill_accepted.delete();
      fill_last_conflict.delete();
      eviction_reads.delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_stores[bank].delete();
        bank_scrubs[bank].delete();
        bank_last_write[bank] = -NEVER;
        inject_armed[bank] = 1'b0;
      end
      clear_log();
    endfunction

    // VALID WAYS

    function bit [3:0] ways_in_use();
      bit [3:0] ways;
      ways = 4'h0;
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) if (lines[set][way].valid) ways[way] = 1'b1;
      end
      return ways;
    endfunction

  endclass

endpackage
