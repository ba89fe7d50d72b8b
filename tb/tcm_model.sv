// Transaction-level reference model of Copperhead-TCM. Bundles are applied in
// the order they are taken, so a load sees every earlier store and not its own
// bundle's store. Where the specification leaves an outcome open (a DMA word
// racing a slot access, a store caught by a core reset) a word keeps a small set
// of candidate values, and a later load must return one of them.
package tcm_model_pkg;

  localparam int MAX_CANDIDATES = 16;
  localparam int MAX_PENDING = 16;
  localparam int SCALAR_WORDS = 1024;
  localparam int LANES = 35;
  localparam int SCALAR_LANE = 34;

  // Stored word: [31:0] data, [32] low halfword parity bad, [33] high halfword
  // parity bad, [34] never written (data and parity undefined).
  localparam longint PARITY_BAD = 64'h3_0000_0000;
  localparam longint UNKNOWN = 64'h4_0000_0000;

  class tcm_access;
    bit valid;
    bit store;
    bit [1:0] mode;
    int unsigned addr;
    int unsigned stride;
    int unsigned offset [16];
    bit [511:0] wdata;
  endclass

  class tcm_bundle;
    tcm_access v0;
    tcm_access v1;
    bit sc_valid;
    bit sc_store;
    int unsigned sc_addr;
    bit [31:0] sc_wdata;
    bit may_replace;
    int tag;

    function new();
      v0 = new();
      v1 = new();
    endfunction
  endclass

  // One taken bundle until its results leave. Load lanes are numbered as the
  // error log searches them: slot 1 lanes 0 to 16, slot 0 lanes 17 to 33, then
  // the scalar word.
  class tcm_record;
    int id;
    int passes;
    bit load [3];
    bit contiguous [2];
    bit odd [2];
    bit lane_used [LANES];
    bit [1:0] lane_halves [LANES];
    int lane_index [LANES];
    int lane_version [LANES];
    longint lane_candidate [LANES][MAX_CANDIDATES];
    int lane_count [LANES];
    int store_index [$];
    longint store_value [$];
    longint store_previous [$];
    int store_previous_count [$];
  endclass

  class tcm_model;
    int banks_per_part;
    int banks;
    int words;
    int word_bits;
    int word_mask;
    int total;

    // registers
    bit skewed;
    bit [1:0] inject;
    int error_count;
    bit first_valid;
    bit first_known;
    bit [31:0] first_value;

    // memory, vector words by bank * 256 + row, scalar words after them
    longint candidate [];
    int count [];
    int version [];
    int pending_count [];
    longint pending_value [];
    bit stored_since_dma [];
    int pending_words [$];

    tcm_record inflight [$];
    int next_id;
    int overflows;
    int watch_index;

    function new(int banks_per_part_value);
      banks_per_part = banks_per_part_value;
      banks = 4 * banks_per_part;
      words = 256 * banks;
      word_bits = (banks_per_part > 8) ? 14 : 13;
      word_mask = (1 << word_bits) - 1;
      total = words + SCALAR_WORDS;
      candidate = new[total * MAX_CANDIDATES];
      count = new[total];
      version = new[total];
      pending_count = new[total];
      pending_value = new[total * MAX_PENDING];
      stored_since_dma = new[total];
      for (int i = 0; i < total; i++) begin
        count[i] = 1;
        candidate[i * MAX_CANDIDATES] = UNKNOWN;
        version[i] = 0;
        pending_count[i] = 0;
        stored_since_dma[i] = 0;
      end
      skewed = 0;
      inject = 0;
      error_count = 0;
      first_valid = 0;
      first_known = 0;
      first_value = 0;
      next_id = 0;
      overflows = 0;
      watch_index = -1;
    endfunction

    // Word mapping

    function int fold(int unsigned word);
      int w;
      w = int'(word) & word_mask;
      if (w >= words)
        w -= words;
      return w;
    endfunction

    function int vector_index(int unsigned word);
      int w;
      int row;
      int bank;
      w = fold(word);
      row = (w / banks) % 256;
      bank = w % banks;
      if (skewed)
        bank = (bank + row) % banks;
      return bank * 256 + row;
    endfunction

    function int scalar_index(int unsigned word);
      return words + int'(word & 1023);
    endfunction

    function int word_at(int bank, int row);
      if (skewed)
        return row * banks + (bank - row % banks + banks) % banks;
      return row * banks + bank;
    endfunction

    function bit is_scalar(int index);
      return index >= words;
    endfunction

    function int bank_of(int index);
      if (index >= words)
        return (index - words) % 4;
      return index / 256;
    endfunction

    function int row_of(int index);
      if (index >= words)
        return (index - words) / 4;
      return index % 256;
    endfunction

    function int signed_stride(int unsigned stride);
      int s;
      s = int'(stride) & word_mask;
      if ((s & (1 << (word_bits - 1))) != 0)
        s -= (1 << word_bits);
      return s;
    endfunction

    // Lane word addresses of one vector access, before folding
    function void lane_words(tcm_access a, bit store, output int unsigned lane_word [17], output int lanes);
      int unsigned base;
      int stride;
      for (int i = 0; i < 17; i++)
        lane_word[i] = 0;
      case (a.mode)
        2'd0: begin
          base = (a.addr >> 1) & word_mask;
          lanes = (a.addr[0] && !store) ? 17 : 16;
          for (int i = 0; i < lanes; i++)
            lane_word[i] = (base + i) & word_mask;
        end
        2'd1: begin
          base = a.addr & word_mask;
          stride = signed_stride(a.stride);
          lanes = 16;
          for (int i = 0; i < 16; i++)
            lane_word[i] = int'(base + i * stride) & word_mask;
        end
        default: begin
          base = a.addr & word_mask;
          lanes = 16;
          for (int i = 0; i < 16; i++)
            lane_word[i] = (base + (a.offset[i] & word_mask)) & word_mask;
        end
      endcase
    endfunction

    // Candidate sets

    function bit has_unknown(int index);
      for (int k = 0; k < count[index]; k++)
        if ((candidate[index * MAX_CANDIDATES + k] & UNKNOWN) != 0)
          return 1;
      return 0;
    endfunction

    function void watch(int index, string what);
      if (index == watch_index)
        $display("word %0d (bank %0d row %0d) %s: %s", index, bank_of(index), row_of(index), what,
                 candidate_text(index));
    endfunction

    function void set_single(int index, longint value);
      count[index] = 1;
      candidate[index * MAX_CANDIDATES] = value;
      version[index]++;
      watch(index, "set");
    endfunction

    function void add_candidate(int index, longint value);
      if ((value & UNKNOWN) != 0) begin
        set_single(index, UNKNOWN);
        return;
      end
      if (has_unknown(index))
        return;
      for (int k = 0; k < count[index]; k++)
        if (candidate[index * MAX_CANDIDATES + k] == value)
          return;
      if (count[index] == MAX_CANDIDATES) begin
        // Too many open outcomes to follow: the word stops being checked.
        overflows++;
        set_single(index, UNKNOWN);
        return;
      end
      candidate[index * MAX_CANDIDATES + count[index]] = value;
      count[index]++;
      version[index]++;
      watch(index, "added");
    endfunction

    function bit single_value(int index, output bit [31:0] data);
      data = candidate[index * MAX_CANDIDATES][31:0];
      return count[index] == 1 && (candidate[index * MAX_CANDIDATES] & UNKNOWN) == 0;
    endfunction

    function string candidate_text(int index);
      string text;
      text = "";
      for (int k = 0; k < count[index]; k++) begin
        longint c;
        c = candidate[index * MAX_CANDIDATES + k];
        if (k > 0)
          text = {text, "|"};
        if ((c & UNKNOWN) != 0)
          text = {text, "unknown"};
        else
          text = {text, $sformatf("%08h%s", c[31:0], ((c & PARITY_BAD) != 0) ? "p" : "")};
      end
      return text;
    endfunction

    // The conflict rule

    function int bundle_passes(tcm_bundle b);
      int key [$];
      int per_bank [];
      int unsigned lane_word [17];
      int lanes;
      int worst;
      per_bank = new[banks];
      if (b.v1.valid) begin
        lane_words(b.v1, 0, lane_word, lanes);
        for (int i = 0; i < lanes; i++)
          key.push_back(vector_index(lane_word[i]) * 2);
      end
      if (b.v0.valid) begin
        lane_words(b.v0, b.v0.store, lane_word, lanes);
        for (int i = 0; i < lanes; i++)
          key.push_back(vector_index(lane_word[i]) * 2 + (b.v0.store ? 1 : 0));
      end
      key.sort();
      for (int i = 0; i < key.size(); i++)
        if (i == 0 || key[i] != key[i - 1])
          per_bank[key[i] / 512]++;
      worst = 1;
      for (int i = 0; i < banks; i++)
        if (per_bank[i] > worst)
          worst = per_bank[i];
      return worst;
    endfunction

    // Taking a bundle

    function void record_lane(tcm_record r, int lane, int index, bit [1:0] halves);
      r.lane_used[lane] = 1;
      r.lane_halves[lane] = halves;
      r.lane_index[lane] = index;
      r.lane_version[lane] = version[index];
      r.lane_count[lane] = count[index];
      for (int k = 0; k < count[index]; k++)
        r.lane_candidate[lane][k] = candidate[index * MAX_CANDIDATES + k];
    endfunction

    function void record_vector_load(tcm_record r, int slot, tcm_access a);
      int unsigned lane_word [17];
      int lanes;
      int first;
      bit [1:0] halves;
      lane_words(a, 0, lane_word, lanes);
      first = (slot == 1) ? 0 : 17;
      r.load[slot] = 1;
      r.contiguous[slot] = (a.mode == 0);
      r.odd[slot] = (a.mode == 0) && a.addr[0];
      for (int i = 0; i < lanes; i++) begin
        halves = 2'b11;
        if (r.odd[slot] && i == 0)
          halves = 2'b10;
        if (r.odd[slot] && i == 16)
          halves = 2'b01;
        record_lane(r, first + i, vector_index(lane_word[i]), halves);
        watch(vector_index(lane_word[i]), $sformatf("read by bundle %0d", r.id));
      end
    endfunction

    function void apply_store(tcm_record r, int index, longint value);
      r.store_index.push_back(index);
      r.store_value.push_back(value);
      r.store_previous_count.push_back(count[index]);
      for (int k = 0; k < MAX_CANDIDATES; k++)
        r.store_previous.push_back((k < count[index]) ? candidate[index * MAX_CANDIDATES + k] : 0);
      set_single(index, value);
      if (pending_count[index] > 0) begin
        stored_since_dma[index] = 1;
        for (int p = 0; p < pending_count[index]; p++)
          add_candidate(index, pending_value[index * MAX_PENDING + p]);
      end
    endfunction

    function tcm_record take(tcm_bundle b);
      tcm_record r;
      int unsigned lane_word [17];
      int lanes;
      int index [16];
      longint value [16];
      int written;
      longint parity;
      r = new();
      r.id = next_id;
      next_id++;
      r.passes = bundle_passes(b);
      for (int i = 0; i < LANES; i++)
        r.lane_used[i] = 0;
      r.load[0] = 0;
      r.load[1] = 0;
      r.load[2] = 0;

      // loads see memory before this bundle's stores
      if (b.v1.valid)
        record_vector_load(r, 1, b.v1);
      if (b.v0.valid && !b.v0.store)
        record_vector_load(r, 0, b.v0);
      if (b.sc_valid && !b.sc_store) begin
        r.load[2] = 1;
        record_lane(r, SCALAR_LANE, scalar_index(b.sc_addr), 2'b11);
      end

      // vector store, the highest lane winning on a repeated word
      if (b.v0.valid && b.v0.store) begin
        parity = inject[0] ? PARITY_BAD : 0;
        inject[0] = 0;
        lane_words(b.v0, 1, lane_word, lanes);
        written = 0;
        for (int i = 0; i < 16; i++) begin
          int target;
          int slot;
          target = vector_index(lane_word[i]);
          slot = written;
          for (int j = 0; j < written; j++)
            if (index[j] == target)
              slot = j;
          index[slot] = target;
          value[slot] = longint'(b.v0.wdata[32 * i +: 32]) | parity;
          if (slot == written)
            written++;
        end
        for (int j = 0; j < written; j++)
          apply_store(r, index[j], value[j]);
      end

      // scalar store
      if (b.sc_valid && b.sc_store) begin
        parity = inject[1] ? PARITY_BAD : 0;
        inject[1] = 0;
        apply_store(r, scalar_index(b.sc_addr), longint'(b.sc_wdata) | parity);
      end

      inflight.push_back(r);
      return r;
    endfunction

    function tcm_record retire();
      return inflight.pop_front();
    endfunction

    // Checking the results of a bundle as they leave

    function bit [31:0] seen_lane(bit [511:0] data, bit contiguous, bit odd, int i);
      bit [31:0] seen;
      if (contiguous && odd) begin
        seen[15:0] = (i == 0) ? 16'h0 : data[16 * (2 * i - 1) +: 16];
        seen[31:16] = (i == 16) ? 16'h0 : data[16 * (2 * i) +: 16];
        return seen;
      end
      return data[32 * i +: 32];
    endfunction

    function bit [31:0] half_mask(bit [1:0] halves);
      return {{16{halves[1]}}, {16{halves[0]}}};
    endfunction

    function void log_error(bit [31:0] value, bit known);
      if (first_valid)
        return;
      first_valid = 1;
      first_known = known;
      first_value = value;
    endfunction

    // Returns an empty string when the results match, else the first mismatch.
    function string check(tcm_record r, bit [2:0] valid, bit [511:0] data0, bit [511:0] data1,
                          bit [31:0] scalar_data, bit [2:0] error);
      string message;
      bit [31:0] seen [LANES];
      bit [1:0] possible [LANES];
      bit [1:0] slot_possible;
      bit slot_forced;
      int slot_of_lane;
      int errors;
      bit found;
      bit doubt;
      int suspects [2];

      message = "";
      for (int s = 0; s < 3; s++)
        if (valid[s] != r.load[s])
          return $sformatf("bundle %0d: ld_%s_valid is %0d, expected %0d", r.id,
                           (s == 0) ? "v0" : (s == 1) ? "v1" : "sc", valid[s], r.load[s]);

      // each lane against its word's candidates
      for (int lane = 0; lane < LANES; lane++) begin
        int index;
        bit [31:0] mask;
        bit match;
        possible[lane] = 2'b00;
        if (!r.lane_used[lane])
          continue;
        index = r.lane_index[lane];
        mask = half_mask(r.lane_halves[lane]);
        if (lane == SCALAR_LANE)
          seen[lane] = scalar_data;
        else if (lane < 17)
          seen[lane] = seen_lane(data1, r.contiguous[1], r.odd[1], lane);
        else
          seen[lane] = seen_lane(data0, r.contiguous[0], r.odd[0], lane - 17);
        match = 0;
        for (int k = 0; k < r.lane_count[lane]; k++) begin
          longint c;
          c = r.lane_candidate[lane][k];
          if ((c & UNKNOWN) != 0) begin
            match = 1;
            possible[lane] = 2'b11;
          end else if (((c[31:0] ^ seen[lane]) & mask) == 0) begin
            match = 1;
            if ((c[33:32] & r.lane_halves[lane]) != 0)
              possible[lane][1] = 1;
            else
              possible[lane][0] = 1;
          end
        end
        if (!match && message == "") begin
          string expected;
          expected = "";
          for (int k = 0; k < r.lane_count[lane]; k++)
            expected = {expected, (k > 0) ? "|" : "", $sformatf("%08h", r.lane_candidate[lane][k][31:0] & mask)};
          message = $sformatf("bundle %0d: %s lane %0d (bank %0d row %0d) returned %08h, expected %s",
                              r.id, (lane == SCALAR_LANE) ? "scalar" : (lane < 17) ? "slot 1" : "slot 0",
                              (lane < 17) ? lane : (lane == SCALAR_LANE) ? 0 : lane - 17,
                              bank_of(index), row_of(index), seen[lane] & mask, expected);
        end
      end
      if (message != "")
        return message;

      // lanes that read one word return the same data
      for (int a = 0; a < SCALAR_LANE; a++)
        for (int b = a + 1; b < SCALAR_LANE; b++)
          if (r.lane_used[a] && r.lane_used[b] && r.lane_index[a] == r.lane_index[b]) begin
            bit [31:0] both;
            both = half_mask(r.lane_halves[a]) & half_mask(r.lane_halves[b]);
            if (((seen[a] ^ seen[b]) & both) != 0)
              return $sformatf("bundle %0d: lanes %0d and %0d read bank %0d row %0d but returned %08h and %08h",
                               r.id, a, b, bank_of(r.lane_index[a]), row_of(r.lane_index[a]), seen[a], seen[b]);
          end

      // error bit of each slot
      for (int s = 0; s < 3; s++) begin
        if (!r.load[s])
          continue;
        slot_possible = 2'b01;
        slot_forced = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          slot_of_lane = (lane == SCALAR_LANE) ? 2 : (lane < 17) ? 1 : 0;
          if (!r.lane_used[lane] || slot_of_lane != s)
            continue;
          if (possible[lane][1])
            slot_possible[1] = 1;
          if (possible[lane] == 2'b10)
            slot_forced = 1;
        end
        if (slot_forced)
          slot_possible = 2'b10;
        if (!slot_possible[error[s]])
          return $sformatf("bundle %0d: ld_%s_error is %0d, expected %0d", r.id,
                           (s == 0) ? "v0" : (s == 1) ? "v1" : "sc", error[s], !error[s]);
      end

      // error log
      errors = int'(error[0]) + int'(error[1]) + int'(error[2]);
      if (errors > 0) begin
        error_count += errors;
        if (error_count > 65535)
          error_count = 65535;
        // a slot with its error bit set and one suspect lane names that lane
        suspects[0] = 0;
        suspects[1] = 0;
        for (int lane = 0; lane < SCALAR_LANE; lane++)
          if (r.lane_used[lane] && possible[lane][1])
            suspects[(lane < 17) ? 1 : 0]++;
        found = 0;
        doubt = 0;
        for (int lane = 0; lane < SCALAR_LANE && !found; lane++) begin
          int s;
          s = (lane < 17) ? 1 : 0;
          if (!r.lane_used[lane] || !error[s] || !possible[lane][1])
            continue;
          if (possible[lane] == 2'b10 || suspects[s] == 1) begin
            log_error({1'b1, 1'b0, 16'h0, 6'(bank_of(r.lane_index[lane])), 8'(row_of(r.lane_index[lane]))}, !doubt);
            found = 1;
          end else begin
            doubt = 1;
          end
        end
        if (!found && error[2])
          log_error({1'b1, 1'b1, 16'h0, 6'(bank_of(r.lane_index[SCALAR_LANE])),
                     8'(row_of(r.lane_index[SCALAR_LANE]))}, !doubt);
        if (!found && !error[2])
          log_error(32'h8000_0000, 0);
      end

      // A load that returned a whole word settles a word with open outcomes.
      for (int lane = 0; lane < LANES; lane++) begin
        int index;
        longint kept [MAX_CANDIDATES];
        int kept_count;
        bit [31:0] mask;
        if (!r.lane_used[lane])
          continue;
        index = r.lane_index[lane];
        if (count[index] < 2 || version[index] != r.lane_version[lane] || pending_count[index] != 0)
          continue;
        if (has_unknown(index))
          continue;
        mask = half_mask(r.lane_halves[lane]);
        kept_count = 0;
        for (int k = 0; k < count[index]; k++) begin
          longint c;
          c = candidate[index * MAX_CANDIDATES + k];
          if (((c[31:0] ^ seen[lane]) & mask) == 0) begin
            kept[kept_count] = c;
            kept_count++;
          end
        end
        for (int k = 0; k < kept_count; k++)
          candidate[index * MAX_CANDIDATES + k] = kept[k];
        count[index] = kept_count;
        version[index]++;
        watch(index, "settled by a load");
        r.lane_version[lane] = version[index];
      end
      return "";
    endfunction

    // Resets

    // Every store still in flight may have written any part of its words.
    function void core_reset();
      foreach (inflight[n]) begin
        tcm_record r;
        r = inflight[n];
        for (int j = 0; j < r.store_index.size(); j++) begin
          int index;
          index = r.store_index[j];
          for (int k = 0; k < r.store_previous_count[j]; k++)
            add_candidate(index, r.store_previous[j * MAX_CANDIDATES + k]);
          add_candidate(index, r.store_value[j]);
        end
      end
      inflight.delete();
    endfunction

    // Queued beats may have been written in part before the queue is cleared.
    function void cold_reset();
      foreach (pending_words[n]) begin
        pending_count[pending_words[n]] = 0;
        stored_since_dma[pending_words[n]] = 0;
      end
      pending_words.delete();
      skewed = 0;
      inject = 0;
      clear_log();
    endfunction

    // DMA

    function bit in_flight_store(int index);
      foreach (inflight[n])
        foreach (inflight[n].store_index[j])
          if (inflight[n].store_index[j] == index)
            return 1;
      return 0;
    endfunction

    function int dma_index(int unsigned addr, int k);
      if (((addr >> (word_bits - 2)) & 1) != 0)
        return scalar_index(4 * (addr & 255) + k);
      return vector_index(4 * (addr & ((1 << (word_bits - 2)) - 1)) + k);
    endfunction

    function void dma_take(int unsigned addr, bit [127:0] data);
      for (int k = 0; k < 4; k++) begin
        int index;
        longint value;
        index = dma_index(addr, k);
        value = longint'(data[32 * k +: 32]);
        add_candidate(index, value);
        if (pending_count[index] == 0)
          pending_words.push_back(index);
        if (pending_count[index] == MAX_PENDING) begin
          overflows++;
          set_single(index, UNKNOWN);
          pending_count[index]--;
          for (int p = 0; p < pending_count[index]; p++)
            pending_value[index * MAX_PENDING + p] = pending_value[index * MAX_PENDING + p + 1];
        end
        pending_value[index * MAX_PENDING + pending_count[index]] = value;
        pending_count[index]++;
        stored_since_dma[index] = in_flight_store(index);
        // loads already taken may still see the beat
        foreach (inflight[n]) begin
          tcm_record r;
          r = inflight[n];
          for (int lane = 0; lane < LANES; lane++) begin
            bit present;
            if (!r.lane_used[lane] || r.lane_index[lane] != index)
              continue;
            present = 0;
            for (int c = 0; c < r.lane_count[lane]; c++)
              if (r.lane_candidate[lane][c] == value || (r.lane_candidate[lane][c] & UNKNOWN) != 0)
                present = 1;
            if (present)
              continue;
            if (r.lane_count[lane] == MAX_CANDIDATES) begin
              overflows++;
              r.lane_candidate[lane][0] = UNKNOWN;
              r.lane_count[lane] = 1;
            end else begin
              r.lane_candidate[lane][r.lane_count[lane]] = value;
              r.lane_count[lane]++;
            end
          end
        end
      end
    endfunction

    // dma_idle was seen high: every beat taken so far is in the banks and is
    // older than every bundle taken from now on.
    function void dma_settle();
      foreach (pending_words[n]) begin
        int index;
        longint last;
        index = pending_words[n];
        last = pending_value[index * MAX_PENDING + pending_count[index] - 1];
        // loads taken before now may have read the word before the beat
        if (stored_since_dma[index])
          add_candidate(index, last);
        else
          set_single(index, last);
        version[index]++;
        pending_count[index] = 0;
        stored_since_dma[index] = 0;
      end
      pending_words.delete();
    endfunction

    function bit dma_pending();
      return pending_words.size() != 0;
    endfunction

    // Registers

    function void clear_log();
      error_count = 0;
      first_valid = 0;
      first_known = 0;
      first_value = 0;
    endfunction

    function void register_write(int addr, bit [31:0] data);
      case (addr)
        0: skewed = data[0];
        1: inject = data[1:0];
        2: clear_log();
        default: ;
      endcase
    endfunction

    // care gives the bits that the model can predict
    function bit [31:0] register_read(int addr, output bit [31:0] care);
      care = 32'hffff_ffff;
      case (addr)
        0: return {31'h0, skewed};
        1: return {30'h0, inject};
        2: return error_count;
        3: begin
          if (first_valid && !first_known)
            care = 32'h8000_0000;
          return first_valid ? first_value : 32'h0;
        end
        4: return banks_per_part;
        default: return 32'h0;
      endcase
    endfunction

  endclass

endpackage
