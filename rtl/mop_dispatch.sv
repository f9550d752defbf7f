// Memory-operation dispatch

module mop_dispatch
  import wbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // Operation register
  input  logic op_valid,
  input  logic op_rmw,
  input  logic [SLOT_W-1:0] op_index,
  input  logic [TRACKER_ENTRIES-1:0] op_slot,
  input  logic [LINE_ADDR_W-1:0] op_addr,
  input  logic [LINE_BYTES-1:0] op_mask,
  input  logic [LINE_BITS-1:0] op_data,
  input  logic [LINE_WORDS-1:0] op_poison,

  input  logic [EPOCH_W-1:0] epoch,

  // Ordering tracker release of a queued plain write
  output logic release_valid,
  output logic [TRACKER_ENTRIES-1:0] release_slot,

  // RMW engine load
  output logic rmw_load_valid,
  output logic [SLOT_W-1:0] rmw_load_index,
  output logic [LINE_ADDR_W-1:0] rmw_load_addr,
  output logic [LINE_BYTES-1:0] rmw_load_mask,
  output logic [LINE_BITS-1:0] rmw_load_data,
  output logic [LINE_WORDS-1:0] rmw_load_poison,
  output logic ev_rmw,

  // Outbound queue entry
  output logic enq_write_valid,
  output logic [LINE_ADDR_W-1:0] enq_write_addr,
  output logic [LINE_WORDS-1:0] enq_write_wen,
  output logic [LINE_BITS-1:0] enq_write_data,
  output logic [8*LINE_WORDS-1:0] enq_write_ecc,
  output logic enq_read_valid,
  output logic [LINE_ADDR_W-1:0] enq_read_addr,
  output logic [LINE_WORDS-1:0] enq_read_wmask,
  output logic [MC_TAG_W-1:0] enq_read_tag,

  output logic idle
);

  logic plain;
  logic rmw;
  logic [LINE_WORDS-1:0] word_any;
  logic [LINE_WORDS-1:0] word_partial;
  logic [LINE_ADDR_W-1:0] read_addr;
  logic [LINE_WORDS-1:0] read_wmask;
  logic [MC_TAG_W-1:0] read_tag;
  logic oldest_valid;
  logic [LINE_ADDR_W-1:0] oldest_addr;
  logic [LINE_WORDS-1:0] oldest_wmask;
  logic [MC_TAG_W-1:0] oldest_tag;
  logic newest_valid;
  logic [LINE_ADDR_W-1:0] newest_addr;
  logic [LINE_WORDS-1:0] newest_wmask;
  logic [MC_TAG_W-1:0] newest_tag;
  logic oldest_leaves;

  assign plain = op_valid & ~op_rmw;
  assign rmw = op_valid & op_rmw;

  // Classify words
  for (genvar word = 0; word < LINE_WORDS; word++) begin : g_word
    assign word_any[word] = |op_mask[8*word +: 8];
    assign word_partial[word] = word_any[word] & ~(&op_mask[8*word +: 8]);
  end

  // Release a plain write as it enters the queue
  assign release_valid = plain;
  assign release_slot = op_slot & {TRACKER_ENTRIES{plain}};

  // Hand an RMW line to its slot
  assign rmw_load_valid = rmw;
  assign rmw_load_index = op_index;
  assign rmw_load_addr = op_addr;
  assign rmw_load_mask = op_mask;
  assign rmw_load_data = op_data;
  assign rmw_load_poison = op_poison;
  assign ev_rmw = rmw;

  // Encode the plain write
  assign enq_write_valid = plain;
  assign enq_write_addr = op_addr;
  assign enq_write_wen = word_any;
  assign enq_write_data = op_data;

  write_encoder u_encoder (
    .data(op_data),
    .poison(op_poison),
    .ecc(enq_write_ecc)
  );

  // Form the RMW read request
  assign read_addr = op_addr;
  assign read_wmask = word_partial;
  assign read_tag = {epoch, op_index};

  // Hold up to two reads for the next plain writes. A read-only entry takes
  // an output cycle without a write, which the full rate cannot spare, so
  // the oldest read goes alone only in a cycle with no operation or when a
  // third read arrives.
  assign oldest_leaves = oldest_valid & (plain | ~op_valid | (rmw & newest_valid));

  assign enq_read_valid = oldest_leaves;
  assign enq_read_addr = oldest_addr;
  assign enq_read_wmask = oldest_wmask;
  assign enq_read_tag = oldest_tag;

  // Shift the pending reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_valid <= 1'b0;
      newest_valid <= 1'b0;
    end else if (oldest_leaves) begin
      oldest_valid <= newest_valid | rmw;
      newest_valid <= newest_valid & rmw;
    end else if (rmw) begin
      oldest_valid <= 1'b1;
      newest_valid <= oldest_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (oldest_leaves) begin
      if (newest_valid) begin
        oldest_addr <= newest_addr;
        oldest_wmask <= newest_wmask;
        oldest_tag <= newest_tag;
      end else begin
        oldest_addr <= read_addr;
        oldest_wmask <= read_wmask;
        oldest_tag <= read_tag;
      end
    end else if (rmw && !oldest_valid) begin
      oldest_addr <= read_addr;
      oldest_wmask <= read_wmask;
      oldest_tag <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw) begin
      newest_addr <= read_addr;
      newest_wmask <= read_wmask;
      newest_tag <= read_tag;
    end
  end

  assign idle = ~oldest_valid;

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

  // Check pending order
  a_newest_behind_oldest: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !newest_valid || oldest_valid);

endmodule
