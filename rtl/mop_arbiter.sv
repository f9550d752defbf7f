// Memory-operation arbiter

module mop_arbiter
  import wbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // Bank operation pins
  input  logic [BANKS-1:0] mop_valid,
  output logic [BANKS-1:0] mop_grant,
  input  logic [BANKS-1:0][LINE_ADDR_W-1:0] mop_addr,
  input  logic [BANKS-1:0][LINE_BYTES-1:0] mop_mask,
  input  logic [BANKS-1:0][LINE_BITS-1:0] mop_data,
  input  logic [BANKS-1:0][LINE_WORDS-1:0] mop_poison,

  // Banks out of request credit
  input  logic [BANKS-1:0] credit_empty,

  // Ordering tracker, with a compare for each bank's offer
  input  logic [BANKS-1:0] offer_hit,
  output logic alloc_valid,
  output logic [LINE_ADDR_W-1:0] alloc_addr,
  input  logic [SLOT_W-1:0] alloc_index,
  input  logic full,
  input  logic release_any,

  // Outbound queue has room for this operation
  input  logic queue_space,

  // Operation register
  output logic op_valid,
  output logic op_rmw,
  output logic [SLOT_W-1:0] op_index,
  output logic [LINE_ADDR_W-1:0] op_addr,
  output logic [LINE_BYTES-1:0] op_mask,
  output logic [LINE_BITS-1:0] op_data,
  output logic [LINE_WORDS-1:0] op_poison,

  output logic idle
);

  logic [1:0] pointer;
  logic [BANKS-1:0] taken_d1;
  logic [BANKS-1:0] blocked;
  logic [BANKS-1:0] eligible;
  logic [1:0] candidate;
  logic candidate_valid;
  logic [LINE_BYTES-1:0] candidate_mask;
  logic [BANKS-1:0] offer_rmw;
  logic candidate_rmw;
  logic take;
  logic [BANKS-1:0] take_onehot;
  logic [BANKS-1:0] block_onehot;
  logic [1:0] pointer_next;

  // Skip banks granted in the last cycle and banks whose line is held
  assign eligible = mop_valid & ~taken_d1 & ~blocked;

  // Pick round robin from the pointer
  always_comb begin
    candidate = pointer;
    candidate_valid = 1'b0;
    for (int step = BANKS - 1; step >= 0; step--) begin
      if (eligible[2'(pointer + 2'(step))]) begin
        candidate = 2'(pointer + 2'(step));
        candidate_valid = 1'b1;
      end
    end
  end

  // Classify every offer by its mask, ahead of the choice
  always_comb begin
    offer_rmw = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < LINE_WORDS; word++) begin
        if (|mop_mask[bank][8*word +: 8] && !(&mop_mask[bank][8*word +: 8])) begin
          offer_rmw[bank] = 1'b1;
        end
      end
    end
  end

  assign candidate_mask = mop_mask[candidate];
  assign candidate_rmw = offer_rmw[candidate];

  // Take the candidate if its line is free and there is room
  // Each grant reads its own bank's compare, so that no compare waits for the choice.
  always_comb begin
    take_onehot = '0;
    block_onehot = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (candidate_valid && candidate == 2'(bank)) begin
        take_onehot[bank] = ~offer_hit[bank] & ~full & queue_space;
        block_onehot[bank] = offer_hit[bank];
      end
    end
  end

  assign take = |take_onehot;
  assign alloc_addr = mop_addr[candidate];
  assign alloc_valid = take;

  // Point next at a bank that is out of request credit, else rotate past
  // the candidate. The credits reach only the pointer register, so the take
  // path keeps its length.
  always_comb begin
    pointer_next = candidate + 2'd1;
    for (int step = BANKS - 1; step >= 1; step--) begin
      if (credit_empty[2'(candidate + 2'(step))]) begin
        pointer_next = 2'(candidate + 2'(step));
      end
    end
  end

  // Lock out and rotate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      taken_d1 <= '0;
      blocked <= '0;
      op_valid <= 1'b0;
    end else begin
      // Move on from every candidate, taken or not, to keep the tracker
      // compare off the pointer.
      if (candidate_valid) begin
        pointer <= pointer_next;
      end
      taken_d1 <= take_onehot;
      blocked <= (blocked & ~{BANKS{release_any}}) | block_onehot;
      op_valid <= take;
    end
  end

  // Grant in the cycle of the take. The bank registers the grant at its pin
  // and offers its next operation two cycles after the take, so only the
  // cycle after a grant is locked out.
  assign mop_grant = take_onehot;

  // Capture the candidate's payload every cycle; op_valid qualifies it.
  // This keeps the tracker decision off the payload enables.
  always_ff @(posedge clk) begin
    op_rmw <= candidate_rmw;
    op_index <= alloc_index;
    op_addr <= mop_addr[candidate];
    op_mask <= candidate_mask;
    op_data <= mop_data[candidate];
    op_poison <= mop_poison[candidate];
  end

  assign idle = ~op_valid;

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

  // Check grant spacing and offers
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    a_grant_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !mop_grant[bank] || !$past(mop_grant[bank]));
    a_grant_offered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !take_onehot[bank] || mop_valid[bank]);
  end

endmodule
