// Merge bank error correction stage

module bank_correct
  import wbm_pkg::*;
#(
  localparam int INDEX_W = $clog2(REQ_QUEUE_DEPTH),
  localparam int WAY_W = $clog2(WAYS)
) (
  input  logic                        clk,
  input  logic                        reset_n,

  // Stage 6 registers
  input  logic                        line_read_valid,
  input  logic                        line_read_walk,
  input  logic                        line_read_hit,
  input  logic                        line_read_alloc,
  input  logic                        line_read_victim,
  input  logic                        line_read_full,
  input  logic [WAY_W-1:0]            line_read_way,
  input  logic [SET_W-1:0]            line_read_set,
  input  logic [LINE_ADDR_W-1:0]      line_read_op_addr,
  input  logic [INDEX_W-1:0]          line_read_index,
  input  logic [LINE_WORDS-1:0]       line_read_word_any,
  input  logic [LINE_WORDS-1:0]       line_read_word_read,

  // Line as read, registered in stage 6
  input  logic [LINE_WORDS-1:0][63:0] line_data,
  input  logic [LINE_WORDS-1:0][7:0]  line_check,
  input  logic [LINE_BYTES-1:0]       line_mask,

  // Request queue copy
  output logic                        copy,
  output logic [INDEX_W-1:0]          copy_index,

  // Stage 8 registers
  output logic                        merge_valid,
  output logic                        merge_walk,
  output logic                        merge_hit,
  output logic                        merge_alloc,
  output logic                        merge_victim,
  output logic                        merge_full,
  output logic [WAY_W-1:0]            merge_way,
  output logic [SET_W-1:0]            merge_set,
  output logic [LINE_ADDR_W-1:0]      merge_op_addr,
  output logic [LINE_WORDS-1:0]       merge_word_any,
  output logic [LINE_WORDS-1:0][63:0] merge_data,
  output logic [LINE_WORDS-1:0]       merge_corrected,
  output logic [LINE_WORDS-1:0]       merge_uncorrectable,
  output logic [LINE_BYTES-1:0]       merge_resident_mask,
  output logic [LINE_WORDS-1:0][7:0]  merge_check
);

  logic                   correct_valid;
  logic                   correct_walk;
  logic                   correct_hit;
  logic                   correct_alloc;
  logic                   correct_victim;
  logic                   correct_full;
  logic [WAY_W-1:0]       correct_way;
  logic [SET_W-1:0]       correct_set;
  logic [LINE_ADDR_W-1:0] correct_op_addr;
  logic [INDEX_W-1:0]     correct_index;
  logic [LINE_WORDS-1:0]  correct_word_any;
  logic [LINE_WORDS-1:0]  correct_word_read;

  ecc_result_t [LINE_WORDS-1:0] decoded;

  // Stage 7 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      correct_valid <= 1'b0;
      correct_walk <= 1'b0;
      correct_hit <= 1'b0;
      correct_alloc <= 1'b0;
      correct_victim <= 1'b0;
      correct_full <= 1'b0;
      correct_word_read <= '0;
    end else begin
      correct_valid <= line_read_valid;
      correct_walk <= line_read_walk;
      correct_hit <= line_read_hit;
      correct_alloc <= line_read_alloc;
      correct_victim <= line_read_victim;
      correct_full <= line_read_full;
      correct_word_read <= line_read_word_read;
    end
  end

  always_ff @(posedge clk) begin
    correct_way <= line_read_way;
    correct_set <= line_read_set;
    correct_op_addr <= line_read_op_addr;
    correct_index <= line_read_index;
    correct_word_any <= line_read_word_any;
  end

  // Every eviction copies its queue entry here, a walk step has none
  assign copy = correct_valid && !correct_walk;
  assign copy_index = correct_index;

  // Correct each word against its check byte
  for (genvar word = 0; word < LINE_WORDS; word++) begin : g_word
    assign decoded[word] = ecc_decode(line_data[word], line_check[word]);
  end

  // Stage 8 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
      merge_walk <= 1'b0;
      merge_hit <= 1'b0;
      merge_alloc <= 1'b0;
      merge_victim <= 1'b0;
      merge_full <= 1'b0;
      merge_corrected <= '0;
      merge_uncorrectable <= '0;
    end else begin
      merge_valid <= correct_valid;
      merge_walk <= correct_walk;
      merge_hit <= correct_hit;
      merge_alloc <= correct_alloc;
      merge_victim <= correct_victim;
      merge_full <= correct_full;
      for (int word = 0; word < LINE_WORDS; word++) begin
        merge_corrected[word] <= correct_word_read[word] && decoded[word].corrected;
        merge_uncorrectable[word] <= correct_word_read[word] && decoded[word].uncorrectable;
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_way <= correct_way;
    merge_set <= correct_set;
    merge_op_addr <= correct_op_addr;
    merge_word_any <= correct_word_any;
    merge_resident_mask <= line_mask;
    merge_check <= line_check;
    for (int word = 0; word < LINE_WORDS; word++) begin
      merge_data[word] <= decoded[word].data;
    end
  end

endmodule
