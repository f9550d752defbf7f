// Merge bank line, check and mask arrays

module bank_line_array
  import wbm_pkg::*;
#(
  localparam int ROW_W = $clog2(WAYS) + SET_W
) (
  input  logic                             clk,

  // Read in stage 5
  input  logic [LINE_WORDS-1:0]            read_word,
  input  logic                             read_rows,
  input  logic [ROW_W-1:0]                 read_row,

  // Write in stage 10
  input  logic                             write,
  input  logic [LINE_WORDS-1:0]            write_word,
  input  logic [ROW_W-1:0]                 write_row,
  input  logic [LINE_WORDS-1:0][63:0]      write_data,
  input  logic [LINE_WORDS-1:0][7:0]       write_check,
  input  logic [LINE_BYTES-1:0]            write_mask,

  // Registered in stage 6, used in stage 7
  output logic [LINE_WORDS-1:0][63:0]      line_data,
  output logic [LINE_WORDS-1:0][7:0]       line_check,
  output logic [LINE_BYTES-1:0]            line_mask
);

  logic [ROW_W-1:0] row;
  logic [LINE_WORDS-1:0][63:0] word_read_data;
  logic [63:0] check_read_data;
  logic [63:0] mask_read_data;

  // Reads fall in even slots and writes in odd ones
  assign row = write ? write_row : read_row;

  // One macro for each data word
  for (genvar word = 0; word < LINE_WORDS; word++) begin : g_word
    sram_128x64 u_data (
      .clk       (clk),
      .enable    (read_word[word] || write_word[word]),
      .write     (write_word[word]),
      .address   (row),
      .write_data(write_data[word]),
      .read_data (word_read_data[word])
    );
  end

  // Check bytes and byte mask, read and rewritten on every access since the macros have no write mask
  sram_128x64 u_check (
    .clk       (clk),
    .enable    (read_rows || write),
    .write     (write),
    .address   (row),
    .write_data(write_check),
    .read_data (check_read_data)
  );

  sram_128x64 u_mask (
    .clk       (clk),
    .enable    (read_rows || write),
    .write     (write),
    .address   (row),
    .write_data(write_mask),
    .read_data (mask_read_data)
  );

  // Capture the line in the cycle after the read
  always_ff @(posedge clk) begin
    line_data <= word_read_data;
    line_check <= check_read_data;
    line_mask <= mask_read_data;
  end

endmodule
