// Merge bank tag arrays

module bank_tag_array
  import wbm_pkg::*;
#(
  localparam int WAY_W = $clog2(WAYS)
) (
  input  logic                       clk,

  // Read in stage 3, every way
  input  logic                       read,
  input  logic [SET_W-1:0]           read_set,

  // Write in stage 6, one way
  input  logic                       write,
  input  logic [WAY_W-1:0]           write_way,
  input  logic [SET_W-1:0]           write_set,
  input  logic [TAG_W-1:0]           write_tag,

  // Registered in stage 4, used in stage 5
  output logic [WAYS-1:0][TAG_W-1:0] tag_value
);

  localparam int MACRO_W = 46;

  logic [WAYS-1:0][MACRO_W-1:0] read_data;
  logic [WAYS-1:0] way_write;
  logic [SET_W-1:0] address;

  // Reads fall in even slots and writes in odd ones, so the write address wins only when it is used
  assign address = write ? write_set : read_set;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_write[way] = write && (write_way == WAY_W'(way));

    sram_32x46 u_tag (
      .clk       (clk),
      .enable    (read || way_write[way]),
      .write     (way_write[way]),
      .address   (address),
      .write_data({{(MACRO_W - TAG_W){1'b0}}, write_tag}),
      .read_data (read_data[way])
    );
  end

  // Capture the tags in the cycle after the read
  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      tag_value[way] <= read_data[way][TAG_W-1:0];
    end
  end

endmodule
