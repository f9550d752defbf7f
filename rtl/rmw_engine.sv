// ECC read-modify-write engine

module rmw_engine
  import wbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [EPOCH_W-1:0] epoch,

  // Slot load from dispatch
  input  logic load_valid,
  input  logic [SLOT_W-1:0] load_index,
  input  logic [LINE_ADDR_W-1:0] load_addr,
  input  logic [LINE_BYTES-1:0] load_mask,
  input  logic [LINE_BITS-1:0] load_data,
  input  logic [LINE_WORDS-1:0] load_poison,

  // Memory controller read response
  input  logic mcd_valid,
  output logic mcd_ready,
  input  logic [MC_TAG_W-1:0] mcd_tag,
  input  logic [LINE_BITS-1:0] mcd_data,
  input  logic [8*LINE_WORDS-1:0] mcd_ecc,

  // Merged write to the outbound queue
  output logic mw_valid,
  input  logic mw_ready,
  output logic [SLOT_W-1:0] mw_index,
  output logic [LINE_ADDR_W-1:0] mw_addr,
  output logic [LINE_WORDS-1:0] mw_wen,
  output logic [LINE_BITS-1:0] mw_data,
  output logic [8*LINE_WORDS-1:0] mw_ecc,
  input  logic mw_done_valid,
  input  logic [SLOT_W-1:0] mw_done_index,

  // Status and events
  output logic [SLOT_W:0] used,
  output logic [3:0] readback_corrected,
  output logic [3:0] readback_uncorrectable,
  output logic ev_stale
);

  localparam int STAGES = 3;

  // Slots
  logic [RMW_SLOTS-1:0] slot_busy;
  logic [RMW_SLOTS-1:0][LINE_ADDR_W-1:0] slot_addr;
  logic [RMW_SLOTS-1:0][LINE_BYTES-1:0] slot_mask;
  logic [RMW_SLOTS-1:0][LINE_BITS-1:0] slot_data;
  logic [RMW_SLOTS-1:0][LINE_WORDS-1:0] slot_poison;
  logic [RMW_SLOTS-1:0][LINE_WORDS-1:0] slot_partial;
  logic [RMW_SLOTS-1:0] load_onehot;
  logic [RMW_SLOTS-1:0] done_onehot;
  logic [LINE_WORDS-1:0] load_partial;

  // Pipeline: port, correct, merge
  logic s0_valid;
  logic [MC_TAG_W-1:0] s0_tag;
  logic [LINE_BITS-1:0] s0_data;
  logic [8*LINE_WORDS-1:0] s0_ecc;

  logic s1_valid;
  logic [SLOT_W-1:0] s1_index;
  logic [LINE_BITS-1:0] s1_data;
  logic [8*LINE_WORDS-1:0] s1_syndrome;
  logic [LINE_WORDS-1:0] s1_partial;

  logic s2_valid;
  logic [SLOT_W-1:0] s2_index;
  logic [LINE_ADDR_W-1:0] s2_addr;
  logic [LINE_WORDS-1:0] s2_wen;
  logic [LINE_BITS-1:0] s2_data;
  logic [LINE_WORDS-1:0] s2_poison;

  logic s0_free;
  logic s1_free;
  logic s2_free;
  logic accept;
  logic [SLOT_W-1:0] s0_slot;
  logic s0_live;
  logic s0_move;
  logic s1_move;
  logic s0_valid_next;
  logic s1_valid_next;
  logic s2_valid_next;
  logic [1:0] occupancy_held;
  logic ready_if_accepted;
  logic ready_if_not;

  logic [8*LINE_WORDS-1:0] syndrome;
  logic [LINE_BITS-1:0] corrected_data;
  logic [LINE_WORDS-1:0] corrected_word;
  logic [LINE_WORDS-1:0] uncorrectable_word;
  logic [LINE_BYTES-1:0] merge_mask;
  logic [LINE_BITS-1:0] merge_slot_data;
  logic [LINE_WORDS-1:0] merge_word_any;
  logic [LINE_BITS-1:0] merged_data;

  // Flip the data bit whose column equals the syndrome, as ecc_decode does
  function automatic logic [63:0] correct_data(input logic [63:0] data, input logic [7:0] syndrome_byte);
    logic [63:0] result;
    result = data;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (syndrome_byte == ECC_COLUMN[bit_index]) begin
        result[bit_index] = ~data[bit_index];
      end
    end
    return result;
  endfunction

  // Tell whether a syndrome names a single-bit error, in a data or a check bit
  function automatic logic correctable(input logic [7:0] syndrome_byte);
    logic data_error;
    logic check_error;
    data_error = 1'b0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (syndrome_byte == ECC_COLUMN[bit_index]) begin
        data_error = 1'b1;
      end
    end
    check_error = (syndrome_byte != 8'h00) && ((syndrome_byte & (syndrome_byte - 8'h01)) == 8'h00);
    return data_error | check_error;
  endfunction

  function automatic logic [3:0] count_words(input logic [LINE_WORDS-1:0] words);
    logic [3:0] count;
    count = '0;
    for (int word = 0; word < LINE_WORDS; word++) begin
      count = count + 4'(words[word]);
    end
    return count;
  endfunction

  // Decode load and release
  always_comb begin
    load_onehot = '0;
    done_onehot = '0;
    if (load_valid) begin
      load_onehot[load_index] = 1'b1;
    end
    if (mw_done_valid) begin
      done_onehot[mw_done_index] = 1'b1;
    end
  end

  // Mark busy slots.
  // A slot that is freed and loaded in the same cycle stays busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= (slot_busy & ~done_onehot) | load_onehot;
    end
  end

  // Find the partly covered words of the incoming line
  for (genvar word = 0; word < LINE_WORDS; word++) begin : g_load_word
    assign load_partial[word] = (|load_mask[8*word +: 8]) & ~(&load_mask[8*word +: 8]);
  end

  // Store the line.
  // Each slot has its own load enable, so the slots are built as flip-flops
  // with one select each and not as one wide write across all of them.
  for (genvar slot = 0; slot < RMW_SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (load_onehot[slot]) begin
        slot_addr[slot] <= load_addr;
        slot_mask[slot] <= load_mask;
        slot_data[slot] <= load_data;
        slot_poison[slot] <= load_poison;
        slot_partial[slot] <= load_partial;
      end
    end
  end

  always_comb begin
    used = '0;
    for (int slot = 0; slot < RMW_SLOTS; slot++) begin
      used = used + (SLOT_W + 1)'(slot_busy[slot]);
    end
  end

  // Advance the pipeline into every free stage
  assign s2_free = ~s2_valid | mw_ready;
  assign s1_free = ~s1_valid | s2_free;
  assign s0_free = ~s0_valid | s1_free;

  assign accept = mcd_valid & mcd_ready;
  assign s0_move = s0_valid & s1_free;
  assign s1_move = s1_valid & s2_free;

  // Drop a response whose slot is idle or whose epoch is old
  assign s0_slot = s0_tag[SLOT_W-1:0];
  assign s0_live = slot_busy[s0_slot] & (s0_tag[MC_TAG_W-1:SLOT_W] == epoch);

  assign s0_valid_next = accept | (s0_valid & ~s1_free);
  assign s1_valid_next = s1_free ? (s0_valid & s0_live) : s1_valid;
  assign s2_valid_next = s2_free ? s1_valid : s2_valid;

  // Keep room for a response taken in the cycle after ready is decided
  // Ready is found for both outcomes of this cycle's handshake, and the handshake selects one, so that
  // mcd_valid is one gate from the ready register.
  assign occupancy_held = 2'(s1_valid_next) + 2'(s2_valid_next);
  assign ready_if_accepted = occupancy_held + 2'd1 < 2'(STAGES);
  assign ready_if_not = occupancy_held + 2'(s0_valid & ~s1_free) < 2'(STAGES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      mcd_ready <= 1'b0;
      ev_stale <= 1'b0;
      readback_corrected <= '0;
      readback_uncorrectable <= '0;
    end else begin
      s0_valid <= s0_valid_next;
      s1_valid <= s1_valid_next;
      s2_valid <= s2_valid_next;
      mcd_ready <= accept ? ready_if_accepted : ready_if_not;
      ev_stale <= s0_move & ~s0_live;
      readback_corrected <= s1_move ? count_words(corrected_word & s1_partial) : '0;
      readback_uncorrectable <= s1_move ? count_words(uncorrectable_word & s1_partial) : '0;
    end
  end

  // Register the response at the port
  // The port register loads in every cycle with ready asserted, whether or not a response arrives, so
  // mcd_valid reaches only the valid bit and ready. Ready promises a free stage, so a held response has
  // always moved on by then.
  always_ff @(posedge clk) begin
    if (mcd_ready) begin
      s0_tag <= mcd_tag;
      s0_data <= mcd_data;
      s0_ecc <= mcd_ecc;
    end
  end

  // Correct the readback words.
  // The syndrome is kept with the corrected data, and the word flags are
  // decoded from it in the merge stage, which keeps their wide ORs out of the
  // correct stage.
  for (genvar word = 0; word < LINE_WORDS; word++) begin : g_correct
    assign syndrome[8*word +: 8] = ecc_encode(s0_data[64*word +: 64]) ^ s0_ecc[8*word +: 8];
    assign corrected_data[64*word +: 64] = correct_data(s0_data[64*word +: 64], syndrome[8*word +: 8]);
  end

  always_ff @(posedge clk) begin
    if (s1_free) begin
      s1_index <= s0_slot;
      s1_data <= corrected_data;
      s1_syndrome <= syndrome;
      s1_partial <= slot_partial[s0_slot];
    end
  end

  // Classify the readback words.
  // Only the partly covered words were read, so only their flags are used.
  for (genvar word = 0; word < LINE_WORDS; word++) begin : g_classify
    assign corrected_word[word] = correctable(s1_syndrome[8*word +: 8]);
    assign uncorrectable_word[word] = (s1_syndrome[8*word +: 8] != 8'h00) & ~corrected_word[word];
  end

  // Merge the slot's bytes over the corrected words
  assign merge_mask = slot_mask[s1_index];
  assign merge_slot_data = slot_data[s1_index];

  for (genvar byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin : g_merge
    assign merged_data[8*byte_index +: 8] = merge_mask[byte_index] ? merge_slot_data[8*byte_index +: 8] : s1_data[8*byte_index +: 8];
  end

  for (genvar word = 0; word < LINE_WORDS; word++) begin : g_word_any
    assign merge_word_any[word] = |merge_mask[8*word +: 8];
  end

  always_ff @(posedge clk) begin
    if (s2_free) begin
      s2_index <= s1_index;
      s2_addr <= slot_addr[s1_index];
      s2_wen <= merge_word_any;
      s2_data <= merged_data;
      s2_poison <= slot_poison[s1_index] | (uncorrectable_word & s1_partial);
    end
  end

  // Encode on the way out.
  // The outbound queue registers the merged write, so the encode stage ends
  // in its mcw_ output register.
  assign mw_valid = s2_valid;
  assign mw_index = s2_index;
  assign mw_addr = s2_addr;
  assign mw_wen = s2_wen;
  assign mw_data = s2_data;

  write_encoder u_encoder (
    .data(s2_data),
    .poison(s2_poison),
    .ecc(mw_ecc)
  );

  // Arm the checks once the reset has been held for eight cycles, and disarm them in test mode
  // Until then the state is unknown. A two-state simulation starts it at random values, which can also
  // give a short pulse of reset before the real one arrives. Shift and capture leave any state, which
  // only the next reset clears.
  bit [3:0] reset_cycles = '0;
  bit checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_n || test_mode) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (test_mode) begin
      checks_armed <= 1'b0;
    end else if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // Check slot use and the pipeline handshakes.
  // An unknown reset also disables them, for four-state runs that start
  // before the reset synchronizers have filled.
  a_load_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !load_valid || !slot_busy[load_index] || (mw_done_valid && mw_done_index == load_index));
  a_done_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !mw_done_valid || slot_busy[mw_done_index]);
  a_ready_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !mcd_ready || s0_free);
  a_merge_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !s1_valid || slot_busy[s1_index]);
  a_mw_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !$past(mw_valid && !mw_ready) || (mw_valid && {mw_index, mw_addr, mw_wen, mw_data, mw_ecc} == $past({mw_index, mw_addr, mw_wen, mw_data, mw_ecc})));

endmodule
