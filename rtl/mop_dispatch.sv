// Memory-operation dispatch

module mop_dispatch
  import wbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // Take register, a cycle ahead of the operation register
  input  logic taken_valid,
  input  logic taken_rmw,
  input  logic [SLOT_W-1:0] taken_index,
  input  logic [TRACKER_ENTRIES-1:0] taken_slot,
  input  logic [LINE_ADDR_W-1:0] taken_addr,
  input  logic [LINE_WORDS-1:0] taken_wmask,

  // Operation register
  input  logic op_valid,
  input  logic op_rmw,
  input  logic [SLOT_W-1:0] op_index,
  input  logic [LINE_ADDR_W-1:0] op_addr,
  input  logic [LINE_BYTES-1:0] op_mask,
  input  logic [LINE_BITS-1:0] op_data,
  input  logic [LINE_WORDS-1:0] op_poison,

  input  logic [EPOCH_W-1:0] epoch,

  // Ordering tracker release of a plain write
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
  input  logic read_pass,

  output logic idle
);

  logic plain;
  logic rmw;
  logic [LINE_WORDS-1:0] word_any;
  logic read_valid;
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
  logic read_leaves;
  logic oldest_leaves;

  assign plain = op_valid & ~op_rmw;
  assign rmw = op_valid & op_rmw;

  // Find the written words
  for (genvar word = 0; word < LINE_WORDS; word++) begin : g_word
    assign word_any[word] = |op_mask[8*word +: 8];
  end

  // Release a plain write in the cycle before it enters the queue
  // The next operation to its line comes from the same bank, which is never taken in two cycles in a row,
  // so that operation reaches dispatch after the write has been queued.
  assign release_valid = taken_valid & ~taken_rmw;
  assign release_slot = taken_slot & {TRACKER_ENTRIES{release_valid}};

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
  assign read_valid = taken_valid & taken_rmw;
  assign read_addr = taken_addr;
  assign read_wmask = taken_wmask;
  assign read_tag = {epoch, taken_index};

  // Hold up to two reads for the next plain writes
  // A read that passes the queue takes no entry and leaves at once. Any other read waits to share the
  // entry of a plain write, since a read-only entry takes an output cycle without a write, which the full
  // rate cannot spare. It goes alone only in a cycle with no operation or when a third read arrives. A read
  // comes a cycle ahead of its operation, so it can share the entry of the plain write taken just before
  // it, which is for another line, because one bank is never taken in two cycles in a row.
  assign read_leaves = (oldest_valid | read_valid) & (read_pass | plain | ~op_valid | (read_valid & newest_valid));
  assign oldest_leaves = read_leaves & oldest_valid;

  assign enq_read_valid = read_leaves;
  assign enq_read_addr = oldest_valid ? oldest_addr : read_addr;
  assign enq_read_wmask = oldest_valid ? oldest_wmask : read_wmask;
  assign enq_read_tag = oldest_valid ? oldest_tag : read_tag;

  // Shift the pending reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_valid <= 1'b0;
      newest_valid <= 1'b0;
    end else if (oldest_leaves) begin
      oldest_valid <= newest_valid | read_valid;
      newest_valid <= newest_valid & read_valid;
    end else if (read_valid && !read_leaves) begin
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
    end else if (read_valid && !oldest_valid) begin
      oldest_addr <= read_addr;
      oldest_wmask <= read_wmask;
      oldest_tag <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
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

  // Check pending order, and that every read comes a cycle ahead of its operation
  a_newest_behind_oldest: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !newest_valid || oldest_valid);
  a_read_ahead: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $past(read_valid) == rmw && (!rmw || op_index == $past(taken_index)));

endmodule
