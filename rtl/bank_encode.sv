// Merge bank check byte encoder

module bank_encode
  import wbm_pkg::*;
#(
  localparam int ROW_W = $clog2(WAYS) + SET_W
) (
  input  logic                        clk,
  input  logic                        reset_n,

  // Stage 9 registers
  input  logic                        encode_valid,
  input  logic [ROW_W-1:0]            encode_row,
  input  logic [LINE_WORDS-1:0]       encode_word_write,
  input  logic [LINE_WORDS-1:0][63:0] encode_data,
  input  logic [LINE_WORDS-1:0]       encode_poison,
  input  logic [LINE_BYTES-1:0]       encode_mask,
  input  logic [LINE_WORDS-1:0][7:0]  encode_check,

  // Stage 10 registers, straight to the line arrays
  output logic                        write_valid,
  output logic [ROW_W-1:0]            write_row,
  output logic [LINE_WORDS-1:0]       write_word,
  output logic [LINE_WORDS-1:0][63:0] write_data,
  output logic [LINE_WORDS-1:0][7:0]  write_check,
  output logic [LINE_BYTES-1:0]       write_mask
);

  logic [LINE_WORDS-1:0][7:0] check;

  // Encode written words and keep the stored check byte of the others
  for (genvar word = 0; word < LINE_WORDS; word++) begin : g_word
    assign check[word] = encode_word_write[word] ? ecc_write_check(encode_data[word], encode_poison[word]) : encode_check[word];
  end

  // Stage 10 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_word <= '0;
    end else begin
      write_valid <= encode_valid;
      write_word <= encode_word_write;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= encode_row;
    write_data <= encode_data;
    write_check <= check;
    write_mask <= encode_mask;
  end

endmodule
