// Ordering tracker

module order_tracker
  import wbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // Lookups: two ingress heads, with the candidates of each next head, and every bank's offer
  input  logic [LINE_ADDR_W-1:0] lookup0_addr,
  input  logic [LINE_ADDR_W-1:0] lookup0_skid_addr,
  input  logic [LINE_ADDR_W-1:0] lookup0_input_addr,
  input  logic lookup0_load_skid,
  input  logic lookup0_load_input,
  output logic lookup0_hit,
  input  logic [LINE_ADDR_W-1:0] lookup1_addr,
  input  logic [LINE_ADDR_W-1:0] lookup1_skid_addr,
  input  logic [LINE_ADDR_W-1:0] lookup1_input_addr,
  input  logic lookup1_load_skid,
  input  logic lookup1_load_input,
  output logic lookup1_hit,
  input  logic [BANKS-1:0][LINE_ADDR_W-1:0] offer_addr,
  output logic [BANKS-1:0] offer_hit,
  input  logic [BANKS-1:0] offer_pick,

  // Allocation
  input  logic alloc_valid,
  input  logic [LINE_ADDR_W-1:0] alloc_addr,
  output logic [SLOT_W-1:0] alloc_index,
  output logic [TRACKER_ENTRIES-1:0] alloc_slot,
  output logic full,

  // Releases, one bit per entry
  input  logic [TRACKER_ENTRIES-1:0] release_plain,
  input  logic [TRACKER_ENTRIES-1:0] release_rmw,

  // Status
  output logic [SLOT_W:0] used,
  output logic empty
);

  logic [TRACKER_ENTRIES-1:0] entry_valid;
  logic [LINE_ADDR_W-1:0] entry_addr [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] released;
  logic [TRACKER_ENTRIES-1:0] visible;
  logic written;
  logic [SLOT_W-1:0] written_index;
  logic [1:0][LINE_ADDR_W-1:0] head_addr;
  logic [1:0][LINE_ADDR_W-1:0] skid_addr;
  logic [1:0][LINE_ADDR_W-1:0] input_addr;
  logic [1:0] load_skid;
  logic [1:0] load_input;
  logic [1:0] hit;
  logic [1:0] direct_hit;

  // Take the releases from registered one-hot words
  // Each word is decoded a cycle ahead, so that the visible entries are one gate behind registers on their
  // way to every bank's offer compare.
  assign released = release_plain | release_rmw;

  // Hide entries released in this cycle from every lookup alike
  assign visible = entry_valid & ~released;

  // Keep the index written at this edge
  // The flag follows the write (!full) and not the allocation. It is exact for every entry, and it
  // settles from the valid bits while the allocation still waits for the arbiter's take.
  always_ff @(posedge clk) begin
    written <= !full;
    written_index <= alloc_index;
  end

  // Group the head lookups
  assign head_addr = {lookup1_addr, lookup0_addr};
  assign skid_addr = {lookup1_skid_addr, lookup0_skid_addr};
  assign input_addr = {lookup1_input_addr, lookup0_input_addr};
  assign load_skid = {lookup1_load_skid, lookup0_load_skid};
  assign load_input = {lookup1_load_input, lookup0_load_input};

  // Register the head lookups
  // Each hit comes from match flops, because the hold fans out through the crossbar to every head and
  // skid load and to the bank request pins. The match of the next head is selected late, as the
  // ingress loads its head. The entry written at the same edge takes the picked offer's address, so its
  // match is registered apart: every bank's offer is compared with the registered head and skid, and the
  // pick selects the result. The incoming address comes from the mesh pins no earlier than the picked
  // address reaches the tracker, so it is compared with that address alone, which keeps the pins' load low.
  for (genvar port = 0; port < 2; port++) begin : g_lookup
    logic [TRACKER_ENTRIES-1:0] match_head;
    logic [TRACKER_ENTRIES-1:0] match_skid;
    logic [TRACKER_ENTRIES-1:0] match_input;
    logic [TRACKER_ENTRIES-1:0] match_q;
    logic [TRACKER_ENTRIES-1:0] match;
    logic [BANKS-1:0] offer_head;
    logic [BANKS-1:0] offer_skid;
    logic written_match;

    // Compare the next head's candidates
    for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_entry
      assign match_head[entry] = entry_addr[entry] == head_addr[port];
      assign match_skid[entry] = entry_addr[entry] == skid_addr[port];
      assign match_input[entry] = entry_addr[entry] == input_addr[port];
    end

    // Compare every bank's offer with the registered candidates
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_offer_match
      assign offer_head[bank] = offer_addr[bank] == head_addr[port];
      assign offer_skid[bank] = offer_addr[bank] == skid_addr[port];
    end

    // Select the match of the next head
    always_ff @(posedge clk) begin
      if (load_skid[port]) begin
        match_q <= match_skid;
        written_match <= |(offer_pick & offer_skid);
      end else if (load_input[port]) begin
        match_q <= match_input;
        written_match <= alloc_addr == input_addr[port];
      end else begin
        match_q <= match_head;
        written_match <= |(offer_pick & offer_head);
      end
    end

    // Bypass the entry written at the last edge
    always_comb begin
      match = match_q;
      if (written) begin
        match[written_index] = written_match;
      end
    end

    assign hit[port] = |(visible & match);
    assign direct_hit[port] = |(visible & match_head);
  end

  assign lookup0_hit = hit[0];
  assign lookup1_hit = hit[1];

  // Compare each bank's offer with a copy of the entry addresses of its own
  // The offer returns to its bank as a grant in the same cycle, so the compare must not wait for the
  // offer to cross the die to the tracker and back. Each copy takes the same writes as entry_addr and
  // can stand beside its bank.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_offer
    logic [LINE_ADDR_W-1:0] copy_addr [TRACKER_ENTRIES];
    logic [TRACKER_ENTRIES-1:0] match;

    always_ff @(posedge clk) begin
      if (!full) begin
        copy_addr[alloc_index] <= alloc_addr;
      end
    end

    for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_entry
      assign match[entry] = copy_addr[entry] == offer_addr[bank];
    end
    assign offer_hit[bank] = |(visible & match);
  end

  // Pick the lowest free entry, as an index and as one bit
  always_comb begin
    alloc_index = '0;
    for (int entry = TRACKER_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        alloc_index = SLOT_W'(entry);
      end
    end
  end

  assign alloc_slot = ~entry_valid & (entry_valid + TRACKER_ENTRIES'(1));

  assign full = &entry_valid;

  // Update valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        if (alloc_valid && alloc_index == SLOT_W'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end else if (released[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // Write the address into the free entry ahead of the allocation.
  // This keeps the late allocation decision off the 40 address enables.
  always_ff @(posedge clk) begin
    if (!full) begin
      entry_addr[alloc_index] <= alloc_addr;
    end
  end

  // Count entries in use
  always_comb begin
    used = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      used = used + (SLOT_W + 1)'(entry_valid[entry]);
    end
  end

  assign empty = ~|entry_valid;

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

  // Check allocation and release
  a_alloc_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !alloc_valid || !full);
  a_release_plain_used: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $onehot0(release_plain) && (release_plain & ~entry_valid) == '0);
  a_release_rmw_used: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $onehot0(release_rmw) && (release_rmw & ~entry_valid) == '0);
  a_release_distinct: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) (release_plain & release_rmw) == '0);
  a_alloc_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) full || alloc_slot == TRACKER_ENTRIES'(1) << alloc_index);

  // Check the registered hits against a direct compare
  a_lookup0_registered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) lookup0_hit == direct_hit[0]);
  a_lookup1_registered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) lookup1_hit == direct_hit[1]);

  // Check each written match against the picked address it stands for
  for (genvar port = 0; port < 2; port++) begin : g_written_check
    a_written_match: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !$past(|offer_pick) || g_lookup[port].written_match == $past(alloc_addr == (load_skid[port] ? skid_addr[port] : (load_input[port] ? input_addr[port] : head_addr[port]))));
  end

  // Check each offer copy against the entries it stands for
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_copy_check
    for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_entry
      a_copy_same: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !entry_valid[entry] || g_offer[bank].copy_addr[entry] == entry_addr[entry]);
    end
  end

endmodule
