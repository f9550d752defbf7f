// Merge bank request queue

module bank_request_queue
  import wbm_pkg::*;
#(
  localparam int INDEX_W = $clog2(REQ_QUEUE_DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,

  // Arriving evictions
  input  logic                   push,
  input  logic [LINE_ADDR_W-1:0] push_addr,
  input  logic [LINE_BYTES-1:0]  push_mask,
  input  logic [LINE_BITS-1:0]   push_data,

  // Oldest eviction not yet issued
  output logic                   head_valid,
  output logic [INDEX_W-1:0]     head_index,
  output logic [LINE_ADDR_W-1:0] head_addr,
  output logic [LINE_BYTES-1:0]  head_mask,
  input  logic                   pop,

  // Copy for the merge stage, which frees the entry
  input  logic                   copy,
  input  logic [INDEX_W-1:0]     copy_index,
  output logic [LINE_BYTES-1:0]  copy_mask,
  output logic [LINE_BITS-1:0]   copy_data,

  output logic                   credit,
  output logic                   empty
);

  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(REQ_QUEUE_DEPTH - 1);
  localparam logic [INDEX_W:0] DEPTH = (INDEX_W + 1)'(REQ_QUEUE_DEPTH);

  logic [LINE_ADDR_W-1:0] entry_addr [REQ_QUEUE_DEPTH];
  logic [LINE_BYTES-1:0]  entry_mask [REQ_QUEUE_DEPTH];
  logic [LINE_BITS-1:0]   entry_data [REQ_QUEUE_DEPTH];

  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] issue_index;
  logic [INDEX_W-1:0] free_index;
  logic [INDEX_W:0]   waiting;
  logic [INDEX_W:0]   used;

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    return (index == LAST_INDEX) ? '0 : index + 1'b1;
  endfunction

  // Select entries by compare, so the two unused index codes read 0 and not past the array
  logic [LINE_ADDR_W-1:0] issue_addr;
  logic [LINE_BYTES-1:0]  issue_mask;
  logic [LINE_BYTES-1:0]  free_mask;
  logic [LINE_BITS-1:0]   free_data;

  always_comb begin
    issue_addr = '0;
    issue_mask = '0;
    free_mask = '0;
    free_data = '0;
    for (int entry = 0; entry < REQ_QUEUE_DEPTH; entry++) begin
      if (issue_index == INDEX_W'(entry)) begin
        issue_addr = entry_addr[entry];
        issue_mask = entry_mask[entry];
      end
      if (copy_index == INDEX_W'(entry)) begin
        free_mask = entry_mask[entry];
        free_data = entry_data[entry];
      end
    end
  end

  // Store arriving evictions
  always_ff @(posedge clk) begin
    if (push) begin
      entry_addr[write_index] <= push_addr;
      entry_mask[write_index] <= push_mask;
      entry_data[write_index] <= push_data;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      issue_index <= '0;
      free_index <= '0;
      waiting <= '0;
      used <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        issue_index <= next_index(issue_index);
      end
      if (copy) begin
        free_index <= next_index(free_index);
      end
      waiting <= waiting + (INDEX_W + 1)'(push) - (INDEX_W + 1)'(pop);
      used <= used + (INDEX_W + 1)'(push) - (INDEX_W + 1)'(copy);
      credit <= copy;
    end
  end

  // Present the head, straight from the pin register when nothing waits. The arriving
  // eviction can then issue in the cycle that writes its entry, as the hit pipeline expects.
  assign head_valid = (waiting != '0) || push;
  assign head_index = issue_index;
  assign head_addr = (waiting == '0) ? push_addr : issue_addr;
  assign head_mask = (waiting == '0) ? push_mask : issue_mask;
  assign empty = (used == '0);

  // Copy the entry for the merge stage
  always_ff @(posedge clk) begin
    copy_mask <= free_mask;
    copy_data <= free_data;
  end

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

  // Check the credit and pointer discipline
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(push && used == DEPTH));
      assert (!(pop && waiting == '0 && !push));
      assert (!copy || copy_index == free_index);
    end
  end

endmodule
