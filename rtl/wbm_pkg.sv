// Garmisch-WBM shared definitions

package wbm_pkg;

  // Merge width and line geometry
  localparam int MERGE_WORDS = 8;
  localparam int LINE_WORDS = 8;
  localparam int LINE_BYTES = 64;
  localparam int LINE_BITS = 512;
  localparam int ADDR_W = 46;
  localparam int LINE_ADDR_W = 40;

  // Merge bank sizing
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 32;
  localparam int SET_W = 5;
  localparam int TAG_W = 35;
  localparam int REQ_QUEUE_DEPTH = 6;

  // Top sizing
  localparam int TRACKER_ENTRIES = 16;
  localparam int RMW_SLOTS = 16;
  localparam int SLOT_W = 4;
  localparam int EPOCH_W = 8;
  localparam int MC_TAG_W = SLOT_W + EPOCH_W;
  localparam int QUEUE_ENTRIES = 128;

  // Identity register
  localparam logic [15:0] ID_CODE = 16'h4757;
  localparam logic [7:0] ID_VERSION = 8'h01;

  // SEC-DED (72,64) columns: the 56 weight-3 bytes in increasing order, then the first eight weight-5 bytes
  localparam logic [7:0] ECC_COLUMN [0:63] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0,
    8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57
  };

  // Poison syndrome of weight seven: no column matches it, with or without one more bit error
  localparam logic [7:0] ECC_POISON = 8'hFE;

  function automatic logic [7:0] ecc_encode(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      check = check ^ (ECC_COLUMN[i] & {8{data[i]}});
    end
    return check;
  endfunction

  function automatic logic [7:0] ecc_write_check(input logic [63:0] data, input logic poison);
    return ecc_encode(data) ^ (poison ? ECC_POISON : 8'h00);
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic corrected;
    logic uncorrectable;
  } ecc_result_t;

  function automatic ecc_result_t ecc_decode(input logic [63:0] data, input logic [7:0] check);
    ecc_result_t result;
    logic [7:0] syndrome;
    logic data_hit;
    logic check_hit;
    syndrome = ecc_encode(data) ^ check;
    result.data = data;
    data_hit = 1'b0;
    for (int i = 0; i < 64; i++) begin
      if (syndrome == ECC_COLUMN[i]) begin
        result.data[i] = ~data[i];
        data_hit = 1'b1;
      end
    end
    check_hit = (syndrome != 8'h00) && ((syndrome & (syndrome - 8'h01)) == 8'h00);
    result.corrected = data_hit | check_hit;
    result.uncorrectable = (syndrome != 8'h00) & ~data_hit & ~check_hit;
    return result;
  endfunction

  // SEC-DED (42,35) tag columns: all 35 weight-3 values of seven bits in increasing order
  localparam int TAG_CHECK_W = 7;
  localparam logic [TAG_CHECK_W-1:0] TAG_COLUMN [0:TAG_W-1] = '{
    7'h07, 7'h0B, 7'h0D, 7'h0E, 7'h13, 7'h15, 7'h16, 7'h19,
    7'h1A, 7'h1C, 7'h23, 7'h25, 7'h26, 7'h29, 7'h2A, 7'h2C,
    7'h31, 7'h32, 7'h34, 7'h38, 7'h43, 7'h45, 7'h46, 7'h49,
    7'h4A, 7'h4C, 7'h51, 7'h52, 7'h54, 7'h58, 7'h61, 7'h62,
    7'h64, 7'h68, 7'h70
  };

  function automatic logic [TAG_CHECK_W-1:0] tag_encode(input logic [TAG_W-1:0] tag);
    logic [TAG_CHECK_W-1:0] check;
    check = '0;
    for (int i = 0; i < TAG_W; i++) begin
      check = check ^ (TAG_COLUMN[i] & {TAG_CHECK_W{tag[i]}});
    end
    return check;
  endfunction

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic corrected;
    logic uncorrectable;
  } tag_result_t;

  function automatic tag_result_t tag_decode(input logic [TAG_W-1:0] tag, input logic [TAG_CHECK_W-1:0] check);
    tag_result_t result;
    logic [TAG_CHECK_W-1:0] syndrome;
    logic [TAG_W-1:0] flip;
    logic check_hit;
    syndrome = tag_encode(tag) ^ check;
    for (int i = 0; i < TAG_W; i++) begin
      flip[i] = (syndrome == TAG_COLUMN[i]);
    end
    check_hit = (syndrome != '0) && ((syndrome & (syndrome - 1'b1)) == '0);
    result.tag = tag ^ flip;
    result.corrected = (flip != '0) | check_hit;
    result.uncorrectable = (syndrome != '0) & (flip == '0) & ~check_hit;
    return result;
  endfunction

  // Bank select: XOR fold of the line address into two bits
  function automatic logic [1:0] bank_of(input logic [LINE_ADDR_W-1:0] line_addr);
    logic [1:0] bank;
    bank = '0;
    for (int i = 0; i < LINE_ADDR_W; i += 2) begin
      bank = bank ^ line_addr[i +: 2];
    end
    return bank;
  endfunction

  function automatic logic [SET_W-1:0] set_of(input logic [LINE_ADDR_W-1:0] line_addr);
    return line_addr[2 +: SET_W];
  endfunction

  function automatic logic [TAG_W-1:0] tag_of(input logic [LINE_ADDR_W-1:0] line_addr);
    return {line_addr[LINE_ADDR_W-1:2+SET_W], line_addr[1:0]};
  endfunction

  function automatic logic [LINE_ADDR_W-1:0] line_of(input logic [TAG_W-1:0] tag, input logic [SET_W-1:0] set);
    return {tag[TAG_W-1:2], set, tag[1:0]};
  endfunction

endpackage
