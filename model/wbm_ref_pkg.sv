// Garmisch-WBM reference model

package wbm_ref_pkg;

  typedef bit [39:0] line_addr_t;
  typedef bit [511:0] line_data_t;
  typedef bit [63:0] line_mask_t;
  typedef bit [63:0] line_check_t;

  localparam int BANKS = 4;
  localparam int SETS = 32;
  localparam int WAYS = 4;
  localparam int WORDS = 8;
  localparam int SLOTS = 16;
  localparam bit [7:0] POISON = 8'hFE;

  typedef enum int {CLEAN, CORRECTED, UNCORRECTABLE} ecc_status_e;

  // Check columns and lookup tables
  bit [7:0] ecc_columns [64];
  bit [7:0] ecc_table [8][256];
  int syndrome_bit [256];
  bit ecc_ready;

  function automatic void ecc_build();
    int count;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 3) begin
        ecc_columns[count] = 8'(value);
        count++;
      end
    end
    for (int value = 0; value < 256 && count < 64; value++) begin
      if ($countones(8'(value)) == 5) begin
        ecc_columns[count] = 8'(value);
        count++;
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      for (int value = 0; value < 256; value++) begin
        bit [7:0] check;
        check = 8'h00;
        for (int i = 0; i < 8; i++) begin
          if (value[i]) check = check ^ ecc_columns[8 * lane + i];
        end
        ecc_table[lane][value] = check;
      end
    end
    for (int value = 0; value < 256; value++) syndrome_bit[value] = -1;
    for (int i = 0; i < 64; i++) syndrome_bit[ecc_columns[i]] = i;
    ecc_ready = 1'b1;
  endfunction

  function automatic bit [7:0] ecc_encode(bit [63:0] data);
    bit [7:0] check;
    if (!ecc_ready) ecc_build();
    check = 8'h00;
    for (int lane = 0; lane < 8; lane++) check = check ^ ecc_table[lane][data[8 * lane +: 8]];
    return check;
  endfunction

  function automatic ecc_status_e ecc_decode(bit [63:0] data, bit [7:0] check, output bit [63:0] corrected);
    bit [7:0] syndrome;
    syndrome = ecc_encode(data) ^ check;
    corrected = data;
    if (syndrome == 8'h00) return CLEAN;
    if (syndrome_bit[syndrome] >= 0) begin
      corrected[syndrome_bit[syndrome]] = ~data[syndrome_bit[syndrome]];
      return CORRECTED;
    end
    if ($onehot(syndrome)) return CORRECTED;
    return UNCORRECTABLE;
  endfunction

  function automatic line_check_t line_encode(line_data_t data, bit [7:0] poison);
    line_check_t check;
    for (int w = 0; w < WORDS; w++) begin
      check[8 * w +: 8] = ecc_encode(data[64 * w +: 64]) ^ (poison[w] ? POISON : 8'h00);
    end
    return check;
  endfunction

  // Tag check columns: the seven-bit bytes of weight three in increasing order
  localparam int TAG_BITS = 35;
  bit [6:0] tag_columns [TAG_BITS];
  int tag_syndrome_bit [128];
  bit tag_ready;

  function automatic void tag_build();
    int count;
    count = 0;
    for (int value = 0; value < 128; value++) begin
      tag_syndrome_bit[value] = -1;
      if ($countones(7'(value)) == 3) begin
        tag_columns[count] = 7'(value);
        count++;
      end
    end
    for (int i = 0; i < TAG_BITS; i++) tag_syndrome_bit[tag_columns[i]] = i;
    tag_ready = 1'b1;
  endfunction

  function automatic bit [6:0] tag_encode(bit [34:0] tag);
    bit [6:0] check;
    if (!tag_ready) tag_build();
    check = 7'h00;
    for (int i = 0; i < TAG_BITS; i++) if (tag[i]) check = check ^ tag_columns[i];
    return check;
  endfunction

  function automatic ecc_status_e tag_decode(bit [34:0] tag, bit [6:0] check, output bit [34:0] corrected);
    bit [6:0] syndrome;
    syndrome = tag_encode(tag) ^ check;
    corrected = tag;
    if (syndrome == 7'h00) return CLEAN;
    if (tag_syndrome_bit[syndrome] >= 0) begin
      corrected[tag_syndrome_bit[syndrome]] = ~tag[tag_syndrome_bit[syndrome]];
      return CORRECTED;
    end
    if ($onehot(syndrome)) return CORRECTED;
    return UNCORRECTABLE;
  endfunction

  // Tag row as the bank writes it: the line address without its set, its check bits, four zeros
  function automatic bit [45:0] tag_row(line_addr_t line);
    bit [34:0] tag;
    tag = {line[39:7], line[1:0]};
    return {4'h0, tag_encode(tag), tag};
  endfunction

  // Outcome of a flip pattern on a clean codeword, by linearity of both codes: the status, and the error
  // left in the data once the decoder has acted
  function automatic ecc_status_e word_flip_status(bit [63:0] data_flip, bit [7:0] check_flip, output bit [63:0] left);
    ecc_status_e status;
    bit [63:0] corrected;
    status = ecc_decode(data_flip, check_flip, corrected);
    left = status == UNCORRECTABLE ? data_flip : corrected;
    return status;
  endfunction

  function automatic ecc_status_e tag_flip_status(bit [45:0] flip, output bit [34:0] left);
    ecc_status_e status;
    bit [34:0] corrected;
    status = tag_decode(flip[34:0], flip[41:35], corrected);
    left = status == UNCORRECTABLE ? flip[34:0] : corrected;
    return status;
  endfunction

  // Address mapping
  function automatic int bank_of(line_addr_t line);
    bit [1:0] bank;
    bank = 2'b00;
    for (int i = 0; i < 40; i += 2) bank = bank ^ line[i +: 2];
    return int'(bank);
  endfunction

  function automatic int set_of(line_addr_t line);
    return int'(line[6:2]);
  endfunction

  // Make a line address in a chosen bank and set from a random seed value
  function automatic line_addr_t line_in(line_addr_t seed, int bank, int set);
    line_addr_t line;
    line = seed;
    line[6:2] = 5'(set);
    line[1:0] = 2'b00;
    line[1:0] = 2'(bank_of(line) ^ bank);
    return line;
  endfunction

  // Mask helpers
  function automatic bit [7:0] full_words(line_mask_t mask);
    bit [7:0] words;
    for (int w = 0; w < WORDS; w++) words[w] = (mask[8 * w +: 8] == 8'hFF);
    return words;
  endfunction

  function automatic bit [7:0] any_words(line_mask_t mask);
    bit [7:0] words;
    for (int w = 0; w < WORDS; w++) words[w] = (mask[8 * w +: 8] != 8'h00);
    return words;
  endfunction

  function automatic bit [7:0] partial_words(line_mask_t mask);
    return any_words(mask) & ~full_words(mask);
  endfunction

  function automatic line_data_t merge_bytes(line_data_t old_data, line_data_t new_data, line_mask_t mask);
    line_data_t result;
    for (int b = 0; b < 64; b++) result[8 * b +: 8] = mask[b] ? new_data[8 * b +: 8] : old_data[8 * b +: 8];
    return result;
  endfunction

  // Starting memory contents, a fixed function of the line address
  function automatic line_data_t initial_data(line_addr_t line);
    line_data_t data;
    bit [63:0] z;
    for (int w = 0; w < WORDS; w++) begin
      z = {24'h0, line} * 64'h9E3779B97F4A7C15 + 64'(w + 1) * 64'hBF58476D1CE4E5B9;
      z = z ^ (z >> 31);
      z = z * 64'h94D049BB133111EB;
      z = z ^ (z >> 29);
      data[64 * w +: 64] = z;
    end
    return data;
  endfunction

  // Memory operation expected from a bank
  class wbm_op;
    line_addr_t line;
    line_mask_t mask;
    line_data_t data;
    bit [7:0] read_words;
    bit [7:0] write_words;
    string origin;
    int order;
    bit read_seen;
    int cause_channel;
    int cause_set;
    int cause_index;
    int born_cycle;
    bit [7:0] poison;
  endclass

  // Read accepted by the memory controller
  class wbm_read;
    line_addr_t line;
    bit [7:0] words;
    bit [11:0] tag;
    int accept_cycle;
    int answer_cycle;
    int due_cycle;
    bit stale;
    bit answered;
    line_data_t data;
    line_check_t check;
    line_data_t corrected;
    ecc_status_e status [8];
  endclass

  // Error injection for the next read of one line
  class wbm_injection;
    line_data_t flip_data;
    line_check_t flip_check;
  endclass

  class wbm_model;

    int cycle;
    int errors;
    int epoch;
    int max_messages = 30;
    bit verbose;

    // Memory as stored by the controller
    line_data_t memory_data [line_addr_t];
    line_check_t memory_check [line_addr_t];
    int last_write_cycle [line_addr_t];
    int last_read_cycle [line_addr_t];

    // Acceptance-order image of every touched line
    line_data_t golden_data [line_addr_t];
    bit [7:0] golden_poison [line_addr_t];
    int line_sequence [line_addr_t];
    bit live [line_addr_t];

    // Banks
    bit way_valid [BANKS * SETS * WAYS];
    line_addr_t way_line [BANKS * SETS * WAYS];
    line_data_t way_data [BANKS * SETS * WAYS];
    line_mask_t way_mask [BANKS * SETS * WAYS];
    int pointer [BANKS * SETS];
    bit set_unsynced [BANKS * SETS];

    // Flips in each way's rows against what the bank last wrote there, and the words of freed rows that
    // kept flips, since an allocation is not stated to rewrite the words that its mask leaves out
    bit [45:0] tag_flip [BANKS * SETS * WAYS];
    line_data_t data_flip [BANKS * SETS * WAYS];
    line_check_t check_flip [BANKS * SETS * WAYS];
    bit way_faulted [BANKS * SETS * WAYS];
    bit [7:0] row_residue [BANKS * SETS * WAYS];
    bit all_unsynced;
    int unsynced_sets;

    // Expected operations per line, and reads in flight
    wbm_op expected [line_addr_t][$];
    wbm_read line_read [line_addr_t];
    wbm_read slot_read [SLOTS];
    wbm_injection injection [line_addr_t];

    // Lines per set and channel since the block was last quiet. An eviction is ordered after the other
    // channel's evictions up to its last one to the same line; any later one to another line in the set
    // may reach the bank before or after it, so the set's victims can no longer be predicted.
    line_addr_t channel_lines [2][BANKS * SETS][$];
    int ordered_upto [2][BANKS * SETS];
    int landed [2][BANKS * SETS];
    int cause_channel;
    int cause_set;
    int cause_index;
    int pending_total;

    // Event counts since the last reset or CTRL.CLEAR
    int unsigned hit_count;
    int unsigned alloc_count;
    int unsigned full_write_count;
    int unsigned victim_count;
    int unsigned rmw_count;
    int unsigned corrected_count;
    int unsigned uncorrectable_count;
    int unsigned stale_count;
    int unsigned tag_corrected_count;
    int unsigned tag_uncorrectable_count;
    bit line_lost;
    int unsigned evictions_since_clear;
    int unsigned writes_since_clear;
    int unsigned reads_since_clear;

    // Cycles of the operations completed while timing is on, from the acceptance that made each one
    bit timing;
    int timed_rmw;
    longint rmw_to_read;
    longint read_to_answer;
    longint answer_to_write;
    int timed_plain;
    longint plain_to_write;

    // Run totals
    int evictions;
    int writes;
    int reads;
    int responses;
    int sequence_count;

    function new();
      void'(ecc_encode(64'h0));
      power_on();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= max_messages) $display("BENCH ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void note(string message);
      $display("[%0d] model: %s", cycle, message);
    endfunction

    // Memory image access
    function line_data_t memory_line(line_addr_t line);
      if (memory_data.exists(line)) return memory_data[line];
      return initial_data(line);
    endfunction

    function line_check_t memory_line_check(line_addr_t line);
      if (memory_check.exists(line)) return memory_check[line];
      return line_encode(initial_data(line), 8'h00);
    endfunction

    function bit [7:0] memory_poison(line_addr_t line);
      line_data_t data;
      line_check_t check;
      bit [7:0] poison;
      data = memory_line(line);
      check = memory_line_check(line);
      for (int w = 0; w < WORDS; w++) begin
        poison[w] = (check[8 * w +: 8] == (ecc_encode(data[64 * w +: 64]) ^ POISON));
      end
      return poison;
    endfunction

    function bit synced(line_addr_t line);
      return !all_unsynced && !set_unsynced[bank_of(line) * SETS + set_of(line)];
    endfunction

    function bit exact();
      return !all_unsynced && unsynced_sets == 0;
    endfunction

    // Drop predictions for lines whose set is no longer predicted
    function void drop_expected();
      line_addr_t lines [$];
      foreach (expected[line]) if (!synced(line)) lines.push_back(line);
      foreach (lines[i]) begin
        pending_total -= expected[lines[i]].size();
        expected.delete(lines[i]);
      end
    endfunction

    function void unsync_set(int bank_set, string reason);
      if (!set_unsynced[bank_set]) begin
        set_unsynced[bank_set] = 1'b1;
        unsynced_sets++;
        note($sformatf("bank %0d set %0d no longer predicted exactly (%s)", bank_set / SETS, bank_set % SETS, reason));
        drop_expected();
      end
    endfunction

    function void unsync_all(string reason);
      if (!all_unsynced) note($sformatf("banks no longer predicted exactly (%s)", reason));
      all_unsynced = 1'b1;
      drop_expected();
    endfunction

    function int pending(line_addr_t line);
      if (!expected.exists(line)) return 0;
      return expected[line].size();
    endfunction

    function int resident_lines();
      int count;
      count = 0;
      foreach (way_valid[i]) if (way_valid[i]) count++;
      return count;
    endfunction

    function void clear_counters();
      hit_count = 0;
      alloc_count = 0;
      full_write_count = 0;
      victim_count = 0;
      rmw_count = 0;
      corrected_count = 0;
      uncorrectable_count = 0;
      stale_count = 0;
      tag_corrected_count = 0;
      tag_uncorrectable_count = 0;
      line_lost = 1'b0;
      evictions_since_clear = 0;
      writes_since_clear = 0;
      reads_since_clear = 0;
    endfunction

    // Operation leaving a bank
    function void push_op(line_addr_t line, line_mask_t mask, line_data_t data, string origin, bit [7:0] poison = 8'h00);
      wbm_op op;
      op = new();
      op.line = line;
      op.mask = mask;
      op.data = data;
      op.poison = poison;
      op.read_words = partial_words(mask);
      op.write_words = any_words(mask);
      op.origin = origin;
      op.order = line_sequence.exists(line) ? line_sequence[line] : 0;
      op.cause_channel = origin == "flush" ? -1 : cause_channel;
      op.cause_set = cause_set;
      op.cause_index = cause_index;
      op.born_cycle = cycle;
      expected[line].push_back(op);
      pending_total++;
      if (origin != "full write") begin
        victim_count++;
        if (op.read_words != 8'h00) rmw_count++;
      end
    endfunction

    // Line array and tag faults

    function int way_of(line_addr_t line);
      int base;
      base = (bank_of(line) * SETS + set_of(line)) * WAYS;
      for (int w = 0; w < WAYS; w++) if (way_valid[base + w] && way_line[base + w] == line) return base + w;
      return -1;
    endfunction

    // Data and poison flags that the bank offers for a way, counting every word that it reads
    function void read_way(int index, output line_data_t data, output bit [7:0] poison);
      data = way_data[index];
      poison = 8'h00;
      for (int w = 0; w < WORDS; w++) begin
        bit [63:0] left;
        case (word_flip_status(data_flip[index][64 * w +: 64], check_flip[index][8 * w +: 8], left))
          CORRECTED: corrected_count++;
          UNCORRECTABLE: begin
            uncorrectable_count++;
            poison[w] = 1'b1;
          end
          default: ;
        endcase
        data[64 * w +: 64] = data[64 * w +: 64] ^ left;
      end
    endfunction

    // A way leaves the bank's use: its rows keep their flips
    function void free_rows(int index);
      for (int w = 0; w < WORDS; w++) begin
        if (data_flip[index][64 * w +: 64] != 0 || check_flip[index][8 * w +: 8] != 0) row_residue[index][w] = 1'b1;
      end
      data_flip[index] = '0;
      check_flip[index] = '0;
      tag_flip[index] = '0;
      way_faulted[index] = 1'b0;
    endfunction

    // An allocation writes the tag and mask rows whole, and at least every word that its mask covers
    function void allocate_rows(int index, line_mask_t mask);
      if ((row_residue[index] & ~any_words(mask)) != 8'h00) begin
        error($sformatf("allocation into bank %0d set %0d way %0d leaves out words %b that kept flips; not modelled",
                        index / (SETS * WAYS), (index / WAYS) % SETS, index % WAYS, row_residue[index] & ~any_words(mask)));
      end
      row_residue[index] = 8'h00;
      data_flip[index] = '0;
      check_flip[index] = '0;
      tag_flip[index] = '0;
      way_faulted[index] = 1'b0;
    endfunction

    // A hit reads the words that it covers in part, and rewrites every word that it covers
    function void hit_rows(int index, line_mask_t mask);
      bit [7:0] full;
      bit [7:0] partial;
      full = full_words(mask);
      partial = partial_words(mask);
      for (int w = 0; w < WORDS; w++) begin
        bit [63:0] left;
        ecc_status_e status;
        if (!full[w] && !partial[w]) continue;
        if (partial[w]) begin
          status = word_flip_status(data_flip[index][64 * w +: 64], check_flip[index][8 * w +: 8], left);
          if (status == CORRECTED) corrected_count++;
          if (status == UNCORRECTABLE) uncorrectable_count++;
          way_data[index][64 * w +: 64] = way_data[index][64 * w +: 64] ^ left;
          check_flip[index][8 * w +: 8] = status == UNCORRECTABLE ? POISON : 8'h00;
        end else begin
          check_flip[index][8 * w +: 8] = 8'h00;
        end
        data_flip[index][64 * w +: 64] = '0;
      end
    endfunction

    // Memory image of a faulted way's line once it is written back as it stands
    function void predict_line(int index);
      line_addr_t line;
      line_data_t image;
      line_check_t image_check;
      line_data_t offered;
      bit [7:0] image_poison;
      bit [7:0] flagged;
      bit [7:0] any;
      bit [7:0] full;
      int unsigned corrected;
      int unsigned uncorrectable;
      line = way_line[index];
      image = memory_line(line);
      image_check = memory_line_check(line);
      image_poison = memory_poison(line);

      // Read the way without counting, since nothing reads it yet
      corrected = corrected_count;
      uncorrectable = uncorrectable_count;
      read_way(index, offered, flagged);
      corrected_count = corrected;
      uncorrectable_count = uncorrectable;

      any = any_words(way_mask[index]);
      full = full_words(way_mask[index]);
      for (int w = 0; w < WORDS; w++) begin
        bit [63:0] readback;
        if (!any[w]) continue;
        if (!full[w]) begin
          if (ecc_decode(image[64 * w +: 64], image_check[8 * w +: 8], readback) == UNCORRECTABLE) flagged[w] = 1'b1;
          image[64 * w +: 64] = readback;
        end
        for (int b = 0; b < 8; b++) begin
          if (way_mask[index][8 * w + b]) image[64 * w + 8 * b +: 8] = offered[64 * w + 8 * b +: 8];
        end
        image_poison[w] = flagged[w];
      end
      golden_data[line] = image;
      golden_poison[line] = image_poison;
    endfunction

    function bit fault_allowed(int index, string what);
      int bank_set;
      bank_set = index / WAYS;
      if (all_unsynced || set_unsynced[bank_set]) begin
        error($sformatf("%s in bank %0d set %0d, which is not predicted exactly", what, bank_set / SETS, bank_set % SETS));
        return 1'b0;
      end
      if (way_valid[index] && (pending(way_line[index]) != 0 || injection.exists(way_line[index]))) begin
        error($sformatf("%s in line %h with an operation or a readback error pending", what, way_line[index]));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Flips in a way's tag row; an invalid way's tag is never checked
    function void inject_tag(int index, bit [45:0] bits);
      bit [34:0] left;
      if (!fault_allowed(index, "tag flip") || !way_valid[index]) return;
      tag_flip[index] = tag_flip[index] ^ bits;
      way_faulted[index] = 1'b1;
      case (tag_flip_status(tag_flip[index], left))
        UNCORRECTABLE: begin
          golden_data[way_line[index]] = memory_line(way_line[index]);
          golden_poison[way_line[index]] = memory_poison(way_line[index]);
        end
        default: if (left != 0) error($sformatf("tag flips %h of line %h read as another tag; not modelled", tag_flip[index], way_line[index]));
      endcase
    endfunction

    // Flips in a data word or the check row; those in a free way stay in its rows
    function void inject_data(int index, int word, bit [63:0] bits);
      if (!fault_allowed(index, "data flip")) return;
      if (!way_valid[index]) begin
        row_residue[index][word] = 1'b1;
        return;
      end
      data_flip[index][64 * word +: 64] = data_flip[index][64 * word +: 64] ^ bits;
      way_faulted[index] = 1'b1;
      predict_line(index);
    endfunction

    function void inject_check(int index, bit [63:0] bits);
      if (!fault_allowed(index, "check flip")) return;
      if (!way_valid[index]) begin
        row_residue[index] = row_residue[index] | any_words(bits);
        return;
      end
      check_flip[index] = check_flip[index] ^ bits;
      way_faulted[index] = 1'b1;
      predict_line(index);
    endfunction

    // A mask bit that rises would write back a byte whose row data the model does not hold
    function void inject_mask(int index, bit [63:0] bits);
      if (!fault_allowed(index, "mask flip") || !way_valid[index]) return;
      if ((bits & ~way_mask[index]) != 0) error($sformatf("mask flips %h raise bits of line %h; not modelled", bits, way_line[index]));
      way_mask[index] = way_mask[index] ^ bits;
      way_faulted[index] = 1'b1;
      predict_line(index);
    endfunction

    // A lookup checks the tag of every valid way of its set
    function void lookup_tags(int bank_set);
      for (int w = 0; w < WAYS; w++) begin
        int index;
        bit [34:0] left;
        index = bank_set * WAYS + w;
        if (!way_valid[index] || tag_flip[index] == 0) continue;
        case (tag_flip_status(tag_flip[index], left))
          CORRECTED: tag_corrected_count++;
          UNCORRECTABLE: begin
            if (verbose) note($sformatf("  way %0d line %h lost to its tag", w, way_line[index]));
            tag_uncorrectable_count++;
            line_lost = 1'b1;
            way_valid[index] = 1'b0;
            free_rows(index);
          end
          default: ;
        endcase
      end
    endfunction

    // Every accepted eviction has reached its bank
    function void quiet_point();
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < BANKS * SETS; i++) begin
          channel_lines[c][i].delete();
          ordered_upto[c][i] = 0;
          landed[c][i] = 0;
        end
      end
    endfunction

    function void order_check(int channel, line_addr_t line, int bank_set);
      int other;
      int last;
      other = 1 - channel;
      last = -1;
      for (int i = 0; i < channel_lines[other][bank_set].size(); i++) begin
        if (channel_lines[other][bank_set][i] == line) last = i;
      end
      if (last + 1 > ordered_upto[channel][bank_set]) ordered_upto[channel][bank_set] = last + 1;
      if (landed[other][bank_set] > ordered_upto[channel][bank_set]) ordered_upto[channel][bank_set] = landed[other][bank_set];
      if (ordered_upto[channel][bank_set] < channel_lines[other][bank_set].size()) begin
        unsync_set(bank_set, $sformatf("line %h on channel %0d unordered against channel %0d", line, channel, other));
      end
      channel_lines[channel][bank_set].push_back(line);
    endfunction

    // An operation seen at the memory ports shows that its eviction, and every older one on that
    // channel to the set, has reached the bank
    function void mark_landed(wbm_op op);
      if (op.cause_channel < 0) return;
      if (op.cause_index + 1 > landed[op.cause_channel][op.cause_set]) landed[op.cause_channel][op.cause_set] = op.cause_index + 1;
    endfunction

    // Eviction accepted on a mesh channel
    function void accept_eviction(int channel, line_addr_t line, line_mask_t mask, line_data_t data);
      int bank_set;
      int base;
      int hit_way;
      int way;

      evictions++;
      evictions_since_clear++;
      sequence_count++;
      line_sequence[line] = sequence_count;
      bank_set = bank_of(line) * SETS + set_of(line);

      // Apply to the acceptance-order image
      if (!golden_data.exists(line)) begin
        golden_data[line] = memory_line(line);
        golden_poison[line] = memory_poison(line);
      end
      golden_data[line] = merge_bytes(golden_data[line], data, mask);
      golden_poison[line] = golden_poison[line] & ~full_words(mask);
      live[line] = 1'b1;

      order_check(channel, line, bank_set);
      cause_channel = channel;
      cause_set = bank_set;
      cause_index = channel_lines[channel][bank_set].size() - 1;
      if (!synced(line)) return;

      // Look up the set
      base = bank_set * WAYS;
      lookup_tags(bank_set);
      hit_way = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (way_valid[base + w] && way_line[base + w] == line) hit_way = w;
      end

      if (verbose) begin
        note($sformatf("ch%0d line %h bank %0d set %0d mask %h data %h: %s", channel, line, bank_set / SETS, bank_set % SETS, mask, data,
                       hit_way >= 0 ? $sformatf("hit way %0d", hit_way) : mask == '1 ? "full write" : "allocate"));
      end
      if (hit_way >= 0) begin
        hit_count++;
        hit_rows(base + hit_way, mask);
        way_data[base + hit_way] = merge_bytes(way_data[base + hit_way], data, mask);
        way_mask[base + hit_way] = way_mask[base + hit_way] | mask;
        if (way_faulted[base + hit_way]) predict_line(base + hit_way);
      end else if (mask == '1) begin
        full_write_count++;
        push_op(line, mask, data, "full write");
      end else begin
        alloc_count++;
        way = -1;
        for (int w = WAYS - 1; w >= 0; w--) if (!way_valid[base + w]) way = w;
        if (way < 0) begin
          line_data_t offered;
          bit [7:0] poison;
          way = pointer[bank_set];
          pointer[bank_set] = (pointer[bank_set] + 1) % WAYS;
          if (verbose) note($sformatf("  way %0d victim %h", way, way_line[base + way]));
          read_way(base + way, offered, poison);
          push_op(way_line[base + way], way_mask[base + way], offered, "victim", poison);
          free_rows(base + way);
        end
        allocate_rows(base + way, mask);
        way_valid[base + way] = 1'b1;
        way_line[base + way] = line;
        way_data[base + way] = data;
        way_mask[base + way] = mask;
      end
    endfunction

    // FLUSH with traffic stopped
    function void flush();
      if (all_unsynced) return;
      for (int bank_set = 0; bank_set < BANKS * SETS; bank_set++) begin
        if (set_unsynced[bank_set]) continue;

        // One lookup for each valid way in increasing order; one that loses its own way writes nothing
        for (int w = 0; w < WAYS; w++) begin
          int index;
          line_data_t offered;
          bit [7:0] poison;
          index = bank_set * WAYS + w;
          if (!way_valid[index]) continue;
          lookup_tags(bank_set);
          if (way_valid[index]) begin
            read_way(index, offered, poison);
            push_op(way_line[index], way_mask[index], offered, "flush", poison);
            free_rows(index);
            way_valid[index] = 1'b0;
          end
        end
      end
    endfunction

    // Write accepted on mcw_
    function void memory_write(line_addr_t line, bit [7:0] enables, line_data_t data, line_check_t check);
      wbm_read read;
      wbm_op op;
      line_data_t stored;
      line_check_t stored_check;

      writes++;
      writes_since_clear++;
      if (verbose) note($sformatf("mcw_ line %h enables %b data %h", line, enables, data));
      if (!live.exists(line)) error($sformatf("write to line %h that has had no eviction since reset", line));
      if (last_read_cycle.exists(line) && last_read_cycle[line] == cycle) begin
        error($sformatf("write and read to line %h accepted in one cycle", line));
      end
      last_write_cycle[line] = cycle;

      // A handle's test for null and the reads of its members stand in separate conditions here and below,
      // since the simulator can evaluate both operands of && (scripts/check_null_guards.py)
      read = null;
      if (line_read.exists(line)) read = line_read[line];
      if (read != null) begin
        if (!read.answered) error($sformatf("write to line %h while its RMW read is unanswered", line));
      end

      // Check byte of every written word
      op = (synced(line) && pending(line) != 0) ? expected[line][0] : null;
      for (int w = 0; w < WORDS; w++) begin
        bit [7:0] good;
        bit poison_due;
        if (!enables[w]) continue;
        good = ecc_encode(data[64 * w +: 64]);
        poison_due = 1'b0;
        if (read != null) begin
          if (read.words[w] && read.status[w] == UNCORRECTABLE) poison_due = 1'b1;
        end
        if (op != null) begin
          if (op.poison[w]) poison_due = 1'b1;
        end
        if (check[8 * w +: 8] == good) begin
          if (poison_due) error($sformatf("line %h word %0d flagged uncorrectable, or merged from such a readback, but not poisoned", line, w));
        end else if (check[8 * w +: 8] == (good ^ POISON)) begin
          if (!poison_due) error($sformatf("line %h word %0d written with the poison pattern", line, w));
        end else begin
          error($sformatf("line %h word %0d check byte %h, computed %h", line, w, check[8 * w +: 8], good));
        end
      end

      // Close the line's RMW
      if (read != null) begin
        if ((enables & read.words) != read.words) begin
          error($sformatf("merged write to line %h enables %b, read words %b", line, enables, read.words));
        end
        slot_read[read.tag[3:0]] = null;
        line_read.delete(line);
      end

      // Match the operation expected from the bank
      if (synced(line)) begin
        if (pending(line) == 0) begin
          error($sformatf("unexpected write to line %h (enables %b)", line, enables));
        end else begin
          op = expected[line].pop_front();
          pending_total--;
          mark_landed(op);
          if (timing && read != null) begin
            timed_rmw++;
            rmw_to_read += read.accept_cycle - op.born_cycle;
            read_to_answer += read.answer_cycle - read.accept_cycle;
            answer_to_write += cycle - read.answer_cycle;
          end else if (timing) begin
            timed_plain++;
            plain_to_write += cycle - op.born_cycle;
          end
          if (op.read_words != 8'h00 && read == null) begin
            error($sformatf("%s of line %h written without its RMW read", op.origin, line));
          end
          if (op.read_words == 8'h00 && read != null) begin
            error($sformatf("%s of line %h needs no read but one was issued", op.origin, line));
          end
          if (enables != op.write_words) begin
            error($sformatf("%s of line %h: enables %b, expected %b", op.origin, line, enables, op.write_words));
          end
          for (int w = 0; w < WORDS; w++) begin
            bit [63:0] want;
            bit uncorrectable;
            if (!op.write_words[w] || !enables[w]) continue;
            want = op.data[64 * w +: 64];
            uncorrectable = 1'b0;
            if (op.read_words[w] && read != null) begin
              for (int b = 0; b < 8; b++) begin
                if (!op.mask[8 * w + b]) want[8 * b +: 8] = read.corrected[64 * w + 8 * b +: 8];
              end
              uncorrectable = read.status[w] == UNCORRECTABLE;
            end
            if (data[64 * w +: 64] != want) begin
              error($sformatf("%s of line %h word %0d: data %h, expected %h", op.origin, line, w, data[64 * w +: 64], want));
            end
            if (op.poison[w]) golden_poison[line][w] = 1'b1;
            if (uncorrectable) begin
              if (line_sequence[line] != op.order) begin
                error($sformatf("line %h: uncorrectable readback with younger evictions in flight is not modelled", line));
              end
              for (int b = 0; b < 8; b++) begin
                if (!op.mask[8 * w + b]) golden_data[line][64 * w + 8 * b +: 8] = read.data[64 * w + 8 * b +: 8];
              end
              golden_poison[line][w] = 1'b1;
            end
          end
        end
      end

      // Store
      stored = memory_line(line);
      stored_check = memory_line_check(line);
      for (int w = 0; w < WORDS; w++) begin
        if (enables[w]) begin
          stored[64 * w +: 64] = data[64 * w +: 64];
          stored_check[8 * w +: 8] = check[8 * w +: 8];
        end
      end
      memory_data[line] = stored;
      memory_check[line] = stored_check;
    endfunction

    // Read accepted on mcr_; returns the response to send
    function wbm_read memory_read(line_addr_t line, bit [7:0] words, bit [11:0] tag);
      wbm_read read;
      line_data_t stored;
      line_check_t stored_check;
      wbm_injection flip;

      reads++;
      reads_since_clear++;
      if (verbose) note($sformatf("mcr_ line %h words %b tag %h", line, words, tag));
      if (!live.exists(line)) error($sformatf("read of line %h that has had no eviction since reset", line));
      if (last_write_cycle.exists(line) && last_write_cycle[line] == cycle) begin
        error($sformatf("write and read to line %h accepted in one cycle", line));
      end
      last_read_cycle[line] = cycle;
      if (line_read.exists(line)) error($sformatf("second read of line %h while its RMW is open", line));
      if (words == 8'h00) error($sformatf("read of line %h with an empty word mask", line));
      if (int'(tag[11:4]) != epoch) error($sformatf("read of line %h with epoch %0d, current %0d", line, tag[11:4], epoch));
      if (slot_read[tag[3:0]] != null) error($sformatf("read of line %h uses slot %0d, still open", line, tag[3:0]));

      // Build the response from memory, with garbage outside the mask
      read = new();
      read.line = line;
      read.words = words;
      read.tag = tag;
      read.accept_cycle = cycle;
      stored = memory_line(line);
      stored_check = memory_line_check(line);
      flip = null;
      if (injection.exists(line)) begin
        flip = injection[line];
        injection.delete(line);
      end
      for (int w = 0; w < WORDS; w++) begin
        if (words[w]) begin
          read.data[64 * w +: 64] = stored[64 * w +: 64];
          read.check[8 * w +: 8] = stored_check[8 * w +: 8];
          if (flip != null) begin
            read.data[64 * w +: 64] = read.data[64 * w +: 64] ^ flip.flip_data[64 * w +: 64];
            read.check[8 * w +: 8] = read.check[8 * w +: 8] ^ flip.flip_check[8 * w +: 8];
          end
        end else begin
          read.data[64 * w +: 64] = {$urandom(), $urandom()};
          read.check[8 * w +: 8] = 8'($urandom());
        end
        begin
          bit [63:0] fixed;
          read.status[w] = ecc_decode(read.data[64 * w +: 64], read.check[8 * w +: 8], fixed);
          read.corrected[64 * w +: 64] = fixed;
        end
      end

      // Match the operation expected from the bank
      if (synced(line)) begin
        if (pending(line) == 0) begin
          error($sformatf("unexpected read of line %h (words %b)", line, words));
        end else begin
          wbm_op op;
          op = expected[line][0];
          mark_landed(op);
          if (op.read_words == 8'h00) begin
            error($sformatf("read of line %h issued before the older %s to it was written", line, op.origin));
          end else if (op.read_seen) begin
            error($sformatf("second read for one %s of line %h", op.origin, line));
          end else if (words != op.read_words) begin
            error($sformatf("read of line %h: words %b, expected %b", line, words, op.read_words));
          end
          op.read_seen = 1'b1;
        end
      end

      line_read[line] = read;
      slot_read[tag[3:0]] = read;
      return read;
    endfunction

    // Response accepted on mcd_
    function void memory_response(wbm_read read);
      responses++;
      if (read.stale) begin
        stale_count++;
        return;
      end
      read.answered = 1'b1;
      read.answer_cycle = cycle;
      for (int w = 0; w < WORDS; w++) begin
        if (!read.words[w]) continue;
        if (read.status[w] == CORRECTED) corrected_count++;
        if (read.status[w] == UNCORRECTABLE) uncorrectable_count++;
      end
    endfunction

    // Core reset, alone or with the AXI4-Lite reset
    function void core_reset(bit power_on_reset);
      foreach (slot_read[i]) begin
        if (slot_read[i] != null) slot_read[i].stale = 1'b1;
        slot_read[i] = null;
      end
      line_read.delete();
      expected.delete();
      pending_total = 0;
      injection.delete();
      quiet_point();
      foreach (way_valid[i]) begin
        free_rows(i);
        way_valid[i] = 1'b0;
      end
      foreach (pointer[i]) pointer[i] = 0;
      foreach (set_unsynced[i]) set_unsynced[i] = 1'b0;
      unsynced_sets = 0;
      all_unsynced = 1'b0;
      clear_counters();
      epoch = power_on_reset ? 0 : (epoch + 1) % 256;
      foreach (golden_data[line]) begin
        golden_data[line] = memory_line(line);
        golden_poison[line] = memory_poison(line);
      end
      live.delete();
    endfunction

    function void power_on();
      core_reset(1'b1);
    endfunction

    // Checks once the block has written back every line
    function int final_check();
      int lines;
      int bad;
      lines = 0;
      bad = 0;
      foreach (expected[line]) begin
        for (int i = 0; i < expected[line].size(); i++) begin
          error($sformatf("%s of line %h never written (enables %b)", expected[line][i].origin, line, expected[line][i].write_words));
        end
      end
      foreach (line_read[line]) error($sformatf("RMW of line %h never completed", line));
      foreach (golden_data[line]) begin
        line_data_t data;
        line_check_t check;
        line_check_t want_check;
        lines++;
        data = memory_line(line);
        check = memory_line_check(line);
        want_check = line_encode(golden_data[line], golden_poison[line]);
        if (data != golden_data[line]) begin
          bad++;
          for (int w = 0; w < WORDS; w++) begin
            if (data[64 * w +: 64] != golden_data[line][64 * w +: 64]) begin
              error($sformatf("memory line %h word %0d: %h, acceptance order gives %h", line, w, data[64 * w +: 64], golden_data[line][64 * w +: 64]));
            end
          end
        end else if (check != want_check) begin
          bad++;
          error($sformatf("memory line %h check bytes %h, expected %h", line, check, want_check));
        end
      end
      return lines;
    endfunction

  endclass

endpackage
