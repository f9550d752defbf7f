// Merge bank operation buffer and mop_ port

module bank_op_buffer
  import wbm_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_mode,

  // Entry reserved at issue, released in stage 6 when no operation follows
  input  logic                        reserve,
  input  logic                        release_entry,
  output logic                        ready,

  // Operation written in stage 8
  input  logic                        push,
  input  logic [LINE_ADDR_W-1:0]      push_addr,
  input  logic [LINE_BYTES-1:0]       push_mask,
  input  logic [LINE_WORDS-1:0][63:0] push_data,
  input  logic [LINE_WORDS-1:0]       push_poison,
  input  logic                        push_flush,

  // Offer to the top
  input  logic                        grant,
  output logic                        mop_valid,
  output logic [LINE_ADDR_W-1:0]      mop_addr,
  output logic [LINE_BYTES-1:0]       mop_mask,
  output logic [LINE_BITS-1:0]        mop_data,
  output logic [LINE_WORDS-1:0]       mop_poison,
  output logic                        flush_taken,
  output logic                        empty
);

  // Entry 0 drives the port, and the entries shift down on each grant
  localparam int DEPTH = 4;
  localparam int COUNT_W = 3;

  logic [LINE_ADDR_W-1:0] entry_addr [DEPTH];
  logic [LINE_BYTES-1:0]  entry_mask [DEPTH];
  logic [LINE_BITS-1:0]   entry_data [DEPTH];
  logic [LINE_WORDS-1:0]  entry_poison [DEPTH];
  logic [DEPTH-1:0]       entry_flush;
  logic [DEPTH-1:0]       entry_valid;

  logic [COUNT_W-1:0] committed;
  logic [DEPTH-1:0]   take_next;
  logic [DEPTH-1:0]   take_push;

  // Shift on a grant, and write the new operation behind the last valid entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                   next_valid;
    logic                   previous_valid;
    logic [LINE_ADDR_W-1:0] next_addr;
    logic [LINE_BYTES-1:0]  next_mask;
    logic [LINE_BITS-1:0]   next_data;
    logic [LINE_WORDS-1:0]  next_poison;
    logic                   next_flush;

    if (index < DEPTH - 1) begin : g_inner
      assign next_valid = entry_valid[index + 1];
      assign next_addr = entry_addr[index + 1];
      assign next_mask = entry_mask[index + 1];
      assign next_data = entry_data[index + 1];
      assign next_poison = entry_poison[index + 1];
      assign next_flush = entry_flush[index + 1];
    end else begin : g_last
      assign next_valid = 1'b0;
      assign next_addr = '0;
      assign next_mask = '0;
      assign next_data = '0;
      assign next_poison = '0;
      assign next_flush = 1'b0;
    end

    if (index > 0) begin : g_behind
      assign previous_valid = entry_valid[index - 1];
    end else begin : g_head
      assign previous_valid = 1'b1;
    end

    assign take_next[index] = grant && next_valid;
    assign take_push[index] = push && (grant ? entry_valid[index] && !next_valid : !entry_valid[index] && previous_valid);

    always_ff @(posedge clk) begin
      if (take_push[index]) begin
        entry_addr[index] <= push_addr;
        entry_mask[index] <= push_mask;
        entry_data[index] <= push_data;
        entry_poison[index] <= push_poison;
      end else if (take_next[index]) begin
        entry_addr[index] <= next_addr;
        entry_mask[index] <= next_mask;
        entry_data[index] <= next_data;
        entry_poison[index] <= next_poison;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[index] <= 1'b0;
        entry_flush[index] <= 1'b0;
      end else if (take_push[index]) begin
        entry_valid[index] <= 1'b1;
        entry_flush[index] <= push_flush;
      end else if (take_next[index]) begin
        entry_valid[index] <= 1'b1;
        entry_flush[index] <= next_flush;
      end else if (grant) begin
        entry_valid[index] <= 1'b0;
        entry_flush[index] <= 1'b0;
      end
    end
  end

  // Count reserved and stored operations
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      committed <= '0;
    end else begin
      committed <= committed + COUNT_W'(reserve) - COUNT_W'(release_entry) - COUNT_W'(grant);
    end
  end

  assign mop_valid = entry_valid[0];
  assign mop_addr = entry_addr[0];
  assign mop_mask = entry_mask[0];
  assign mop_data = entry_data[0];
  assign mop_poison = entry_poison[0];

  assign ready = (committed < COUNT_W'(DEPTH));
  assign flush_taken = grant && entry_flush[0];
  assign empty = (committed == '0);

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

  // Check the reservation count and the grant
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(reserve && !ready));
      assert (!(push && entry_valid[DEPTH-1] && !grant));
      assert (!(release_entry && committed == '0));
      assert (!(grant && !entry_valid[0]));
    end
  end

endmodule
