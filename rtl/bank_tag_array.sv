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
  input  logic [TAG_CHECK_W-1:0]     write_check,

  // Way of a walk step, stage 4
  input  logic                       walk,
  input  logic [WAY_W-1:0]           walk_way,

  // Checked, corrected and registered in stage 4, used in stage 5
  output logic [WAYS-1:0][TAG_W-1:0] tag_value,
  output logic [WAYS-1:0]            tag_corrected,
  output logic [WAYS-1:0]            tag_uncorrectable,
  output logic                       walk_kept
);

  localparam int MACRO_W = 46;
  localparam int SPARE_W = MACRO_W - TAG_W - TAG_CHECK_W;

  logic [WAYS-1:0][MACRO_W-1:0] read_data;
  tag_result_t [WAYS-1:0] decoded;
  logic [WAYS-1:0] way_write;
  logic [SET_W-1:0] address;
  logic [MACRO_W-1:0] write_data;

  // Reads fall in even slots and writes in odd ones, so the write address wins only when it is used
  assign address = write ? write_set : read_set;

  // Write the tag with its check bits, which the lookup encodes a cycle ahead so that the write data
  // comes from registers
  assign write_data = {{SPARE_W{1'b0}}, write_check, write_tag};

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_write[way] = write && (write_way == WAY_W'(way));

    sram_32x46 u_tag (
      .clk       (clk),
      .enable    (read || way_write[way]),
      .write     (way_write[way]),
      .address   (address),
      .write_data(write_data),
      .read_data (read_data[way])
    );

    // Check and correct each way as it is read
    assign decoded[way] = tag_decode(read_data[way][TAG_W-1:0], read_data[way][TAG_W +: TAG_CHECK_W]);
  end

  // Capture the tags and their flags in the cycle after the read
  // The walk's decision to write back is registered here as well, so that stage 5 reads it from a flop.
  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      tag_value[way] <= decoded[way].tag;
      tag_corrected[way] <= decoded[way].corrected;
      tag_uncorrectable[way] <= decoded[way].uncorrectable;
    end
    walk_kept <= walk && !decoded[walk_way].uncorrectable;
  end

endmodule
