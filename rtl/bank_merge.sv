// Merge bank byte merge stage

module bank_merge
  import wbm_pkg::*;
#(
  localparam int WAY_W = $clog2(WAYS),
  localparam int ROW_W = WAY_W + SET_W
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_mode,

  // Stage 8 registers
  input  logic                        merge_valid,
  input  logic                        merge_walk,
  input  logic                        merge_hit,
  input  logic                        merge_alloc,
  input  logic                        merge_victim,
  input  logic                        merge_full,
  input  logic [WAY_W-1:0]            merge_way,
  input  logic [SET_W-1:0]            merge_set,
  input  logic [LINE_ADDR_W-1:0]      merge_op_addr,
  input  logic [LINE_WORDS-1:0]       merge_word_any,
  input  logic [LINE_WORDS-1:0][63:0] merge_data,
  input  logic [LINE_WORDS-1:0]       merge_uncorrectable,
  input  logic [LINE_BYTES-1:0]       merge_resident_mask,
  input  logic [LINE_WORDS-1:0][7:0]  merge_check,

  // Eviction copied from the request queue
  input  logic [LINE_BYTES-1:0]       evict_mask,
  input  logic [LINE_WORDS-1:0][63:0] evict_data,

  // Operation for the top
  output logic                        op_push,
  output logic [LINE_ADDR_W-1:0]      op_addr,
  output logic [LINE_BYTES-1:0]       op_mask,
  output logic [LINE_WORDS-1:0][63:0] op_data,
  output logic [LINE_WORDS-1:0]       op_poison,
  output logic                        op_flush,

  // Stage 9 registers
  output logic                        encode_valid,
  output logic [ROW_W-1:0]            encode_row,
  output logic [LINE_WORDS-1:0]       encode_word_write,
  output logic [LINE_WORDS-1:0][63:0] encode_data,
  output logic [LINE_WORDS-1:0]       encode_poison,
  output logic [LINE_BYTES-1:0]       encode_mask,
  output logic [LINE_WORDS-1:0][7:0]  encode_check
);

  logic [LINE_WORDS-1:0][63:0] merged_data;
  logic [LINE_BYTES-1:0] merged_mask;
  logic [LINE_WORDS-1:0] word_write;
  logic [LINE_WORDS-1:0] poison;

  // Victims and walk steps leave with their resident mask, full writes with every byte
  assign op_push = merge_victim || merge_full;
  assign op_addr = merge_op_addr;
  assign op_mask = merge_full ? '1 : merge_resident_mask;
  assign op_data = merge_full ? evict_data : merge_data;
  assign op_poison = merge_full ? '0 : merge_uncorrectable;
  assign op_flush = merge_walk;

  // Take eviction bytes under its mask, resident bytes on a hit, zero for a new line
  for (genvar word = 0; word < LINE_WORDS; word++) begin : g_word
    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
      localparam int BYTE = 8 * word + byte_index;
      assign merged_data[word][8*byte_index +: 8] = evict_mask[BYTE] ? evict_data[word][8*byte_index +: 8] :
                                                   merge_hit ? merge_data[word][8*byte_index +: 8] : 8'h00;
    end

    // A partly covered word that failed correction keeps its flag
    assign poison[word] = merge_hit && merge_uncorrectable[word];
    assign word_write[word] = merge_alloc || (merge_hit && merge_word_any[word]);
  end

  assign merged_mask = merge_hit ? (evict_mask | merge_resident_mask) : evict_mask;

  // Stage 9 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      encode_valid <= 1'b0;
      encode_word_write <= '0;
    end else begin
      encode_valid <= merge_hit || merge_alloc;
      encode_word_write <= word_write;
    end
  end

  always_ff @(posedge clk) begin
    encode_row <= {merge_way, merge_set};
    encode_data <= merged_data;
    encode_poison <= poison;
    encode_mask <= merged_mask;
    encode_check <= merge_check;
  end

  // Arm the checks once the reset has been held for eight cycles, and disarm them in test mode
  // Until then the state is unknown. A two-state simulation starts it at random values, which can also
  // give a short pulse of reset before the real one arrives. Shift and capture leave any state, which
  // only the next reset clears.
  bit [3:0] reset_cycles = '0;
  bit checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (reset_n || test_mode) begin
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

  // Only evictions reach the line write
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed && merge_valid) begin
      assert (!(merge_walk && (merge_hit || merge_alloc || merge_full)));
    end
  end

endmodule
