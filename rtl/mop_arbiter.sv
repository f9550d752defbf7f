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
  output logic [BANKS-1:0] offer_pick,
  output logic alloc_valid,
  output logic [LINE_ADDR_W-1:0] alloc_addr,
  input  logic [SLOT_W-1:0] alloc_index,
  input  logic [TRACKER_ENTRIES-1:0] alloc_slot,
  input  logic full,
  input  logic release_any,

  // Outbound queue has room for this operation
  input  logic queue_space,

  // Take register: the tracker entry and read request of the take
  output logic taken_valid,
  output logic taken_rmw,
  output logic [SLOT_W-1:0] taken_index,
  output logic [TRACKER_ENTRIES-1:0] taken_slot,
  output logic [LINE_ADDR_W-1:0] taken_addr,
  output logic [LINE_WORDS-1:0] taken_wmask,

  // Operation register, loaded in the cycle after the take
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
  logic [BANKS-1:0][BANKS-1:0] ahead;
  logic [BANKS-1:0] pick;
  logic candidate_valid;
  logic [BANKS-1:0][LINE_WORDS-1:0] offer_partial;
  logic [LINE_WORDS-1:0] pick_partial;
  logic take;
  logic [BANKS-1:0] take_onehot;
  logic [BANKS-1:0] block_onehot;
  logic [BANKS-1:0] grant_ok;
  logic [BANKS-1:0][1:0] pointer_after;
  logic [1:0] pointer_next;

  // Skip banks granted in the last cycle and banks whose line is held
  assign eligible = mop_valid & ~taken_d1 & ~blocked;

  // Pick round robin from the pointer, as one-hot
  // The banks ahead of each one come from the pointer register alone, so the pick is two gates behind the
  // offers' valid pins, and every select below takes it as it is.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int other = 0; other < BANKS; other++) begin
        ahead[bank][other] = 2'(other - pointer) < 2'(bank - pointer);
      end
      pick[bank] = eligible[bank] & ~|(eligible & ahead[bank]);
    end
  end

  assign candidate_valid = |eligible;

  // Classify every offer by its mask, ahead of the choice
  always_comb begin
    pick_partial = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < LINE_WORDS; word++) begin
        offer_partial[bank][word] = |mop_mask[bank][8*word +: 8] && !(&mop_mask[bank][8*word +: 8]);
      end
      pick_partial |= offer_partial[bank] & {LINE_WORDS{pick[bank]}};
    end
  end

  // Take the picked offer if its line is free and there is room
  // Each grant reads its own bank's compare, so that no compare waits for the choice.
  assign take_onehot = pick & ~offer_hit & {BANKS{~full & queue_space}};
  assign block_onehot = pick & offer_hit;
  assign take = |take_onehot;
  assign alloc_valid = take;
  assign offer_pick = pick;

  // Select the picked offer's address by AND and OR
  always_comb begin
    alloc_addr = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      alloc_addr |= mop_addr[bank] & {LINE_ADDR_W{pick[bank]}};
    end
  end

  // Point next at a bank that is out of request credit, else rotate past
  // the candidate. The next pointer after each bank comes from the credits
  // alone, and the pick selects one of them by AND and OR.
  function automatic logic [1:0] next_after(input logic [1:0] bank, input logic [BANKS-1:0] empty);
    logic [1:0] next;
    next = bank + 2'd1;
    for (int step = BANKS - 1; step >= 1; step--) begin
      if (empty[2'(bank + 2'(step))]) begin
        next = 2'(bank + 2'(step));
      end
    end
    return next;
  endfunction

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_pointer
    assign pointer_after[bank] = next_after(2'(bank), credit_empty);
  end

  always_comb begin
    pointer_next = pointer & {2{~candidate_valid}};
    for (int bank = 0; bank < BANKS; bank++) begin
      pointer_next |= pointer_after[bank] & {2{pick[bank]}};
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
      pointer <= pointer_next;
      taken_d1 <= take_onehot;
      blocked <= (blocked & ~{BANKS{release_any}}) | block_onehot;
      op_valid <= taken_valid;
    end
  end

  // Grant in the cycle of the take. The bank registers the grant at its pin
  // and offers its next operation two cycles after the take, so only the
  // cycle after a grant is locked out.
  // Each grant's last gate is an AND cell of its own, which stands beside its bank: the pick crosses the
  // die to it once and passes one gate, while the bank's own hit joins it there. With the grant formed in
  // one cone, the pick passed seven gates after crossing the die, and bank 0's grant missed setup by
  // 8.2 ps at SS (garmisch_wbm-timing-15).
  assign grant_ok = ~offer_hit & {BANKS{~full & queue_space}};
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_grant
    signal_and u_and (
      .a(pick[bank]),
      .b(grant_ok[bank]),
      .y(mop_grant[bank])
    );
  end

  // Keep the tracker entry and the read request of the take
  // These are narrow, so they are selected by the pick and leave a cycle ahead of the payload.
  always_ff @(posedge clk) begin
    taken_rmw <= |pick_partial;
    taken_index <= alloc_index;
    taken_slot <= alloc_slot;
    taken_addr <= alloc_addr;
    taken_wmask <= pick_partial;
  end

  assign taken_valid = |taken_d1;

  // Load the operation register in the cycle after the take
  // The bank holds its offer through the cycle after its grant, so the payload is selected there by the
  // registered take. The offers' valid pins then reach the take, the grant and the pointer, and no payload
  // register.
  always_ff @(posedge clk) begin
    logic [LINE_ADDR_W-1:0] addr;
    logic [LINE_BYTES-1:0] mask;
    logic [LINE_BITS-1:0] data;
    logic [LINE_WORDS-1:0] poison;
    addr = '0;
    mask = '0;
    data = '0;
    poison = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      addr |= mop_addr[bank] & {LINE_ADDR_W{taken_d1[bank]}};
      mask |= mop_mask[bank] & {LINE_BYTES{taken_d1[bank]}};
      data |= mop_data[bank] & {LINE_BITS{taken_d1[bank]}};
      poison |= mop_poison[bank] & {LINE_WORDS{taken_d1[bank]}};
    end
    op_rmw <= taken_rmw;
    op_index <= taken_index;
    op_addr <= addr;
    op_mask <= mask;
    op_data <= data;
    op_poison <= poison;
  end

  assign idle = ~op_valid & ~taken_valid;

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

  // Check the pick against a plain round robin from the pointer
  function automatic logic [1:0] first_eligible(input logic [BANKS-1:0] offers, input logic [1:0] start);
    logic [1:0] first;
    first = start;
    for (int step = BANKS - 1; step >= 0; step--) begin
      if (offers[2'(start + 2'(step))]) begin
        first = 2'(start + 2'(step));
      end
    end
    return first;
  endfunction

  a_grant_take: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) mop_grant == take_onehot);
  a_pick_onehot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $onehot0(pick) && (|pick == candidate_valid));
  // Check that two takes in a row are for different lines, which the early release of a plain write needs
  a_takes_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(take && taken_valid && alloc_addr == taken_addr));
  a_pick_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !candidate_valid || pick[first_eligible(eligible, pointer)]);

  // Check grant spacing and offers
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    a_grant_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !mop_grant[bank] || !$past(mop_grant[bank]));
    a_grant_offered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !take_onehot[bank] || mop_valid[bank]);
    a_offer_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !taken_d1[bank] || (mop_valid[bank] && {mop_addr[bank], mop_mask[bank], mop_data[bank], mop_poison[bank]} == $past({mop_addr[bank], mop_mask[bank], mop_data[bank], mop_poison[bank]})));
  end

endmodule
