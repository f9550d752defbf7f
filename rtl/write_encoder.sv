// Write check-byte encoder

module write_encoder
  import wbm_pkg::*;
(
  input  logic [LINE_BITS-1:0] data,
  input  logic [LINE_WORDS-1:0] poison,
  output logic [8*LINE_WORDS-1:0] ecc
);

  for (genvar word = 0; word < LINE_WORDS; word++) begin : g_word
    assign ecc[8*word +: 8] = ecc_write_check(data[64*word +: 64], poison[word]);
  end

endmodule
