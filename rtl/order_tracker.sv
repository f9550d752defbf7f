// Ordering tracker

module order_tracker
  import wbm_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // Lookups: every ingress slot, and every bank's offer
  input  logic [SLOTS-1:0][LINE_ADDR_W-1:0] lookup0_addr,
  output logic [SLOTS-1:0] lookup0_hit,
  input  logic [SLOTS-1:0][LINE_ADDR_W-1:0] lookup1_addr,
  output logic [SLOTS-1:0] lookup1_hit,
  input  logic [BANKS-1:0][LINE_ADDR_W-1:0] offer_addr,
  output logic [BANKS-1:0] offer_hit,
  input  logic [BANKS-1:0] offer_pick,

  // Allocation
  input  logic alloc_valid,
  input  logic [LINE_ADDR_W-1:0] alloc_addr,
  input  logic queue_space,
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
  logic [1:0][SLOTS-1:0][LINE_ADDR_W-1:0] slot_addr;
  logic [1:0][SLOTS-1:0] hit;
  logic [1:0][SLOTS-1:0] direct_hit;
  logic take;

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

  assign slot_addr = {lookup1_addr, lookup0_addr};

  // Register the lookup of every ingress slot
  // Each slot's match with all 16 entries is registered in every cycle from the slot register, and a
  // slot requests only from the cycle after its load, so no compare waits for the mesh pins or the
  // grant. The entry written at the same edge takes the picked offer's address, so its match is
  // registered apart: every bank's offer is compared with each slot, and the pick selects the result.
  for (genvar port = 0; port < 2; port++) begin : g_lookup
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic [TRACKER_ENTRIES-1:0] match_now;
      logic [TRACKER_ENTRIES-1:0] match_q;
      logic [TRACKER_ENTRIES-1:0] match;
      logic [BANKS-1:0] offer_match;
      logic written_match;

      // Compare the slot with the entries and the offers
      for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_entry
        assign match_now[entry] = entry_addr[entry] == slot_addr[port][slot];
      end
      for (genvar bank = 0; bank < BANKS; bank++) begin : g_offer_match
        assign offer_match[bank] = offer_addr[bank] == slot_addr[port][slot];
      end

      always_ff @(posedge clk) begin
        match_q <= match_now;
        written_match <= |(offer_pick & offer_match);
      end

      // Bypass the entry written at the last edge
      always_comb begin
        match = match_q;
        if (written) begin
          match[written_index] = written_match;
        end
      end

      assign hit[port][slot] = |(visible & match);
      assign direct_hit[port][slot] = |(visible & match_now);
    end
  end

  assign lookup0_hit = hit[0];
  assign lookup1_hit = hit[1];

  // Compare each bank's offer with a copy of the entry addresses of its own
  // The offer returns to its bank as a grant in the same cycle, so the compare must not wait for the
  // offer to cross the die to the tracker and back. Each copy takes the same writes as entry_addr and
  // can stand beside its bank. Each offer address bit reaches the copy's compare through a buffer cell of
  // its own, which stands with the copy: sharing the offer's wire, and an inverter of it, with the compares
  // at the tracker, the compare beside bank 0 took its address from the far end of a buffer chain that ran
  // to the tracker and back (about 300 ps at SS in garmisch_wbm-timing-15).
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_offer
    logic [LINE_ADDR_W-1:0] copy_addr [TRACKER_ENTRIES];
    logic [LINE_ADDR_W-1:0] near_addr;
    logic [TRACKER_ENTRIES-1:0] match;

    for (genvar bit_index = 0; bit_index < LINE_ADDR_W; bit_index++) begin : g_near
      signal_buffer u_buffer (
        .a(offer_addr[bank][bit_index]),
        .y(near_addr[bit_index])
      );
    end

    always_ff @(posedge clk) begin
      if (!full) begin
        copy_addr[alloc_index] <= alloc_addr;
      end
    end

    for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_entry
      assign match[entry] = copy_addr[entry] == near_addr;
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

  // Allocate from each bank's own compare
  // The take is formed again here from every bank's hit and the pick, as the arbiter forms it, so that an
  // offer's hit reaches the valid bits without the trip through the arbiter.
  assign take = |(offer_pick & ~offer_hit) & ~full & queue_space;

  // Update valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        if (take && alloc_slot[entry]) begin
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

  a_take_same: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) take == alloc_valid);

  // Check every registered hit against a direct compare while its slot holds its address
  // A slot that has never been loaded holds an unknown address in a four-state simulation, and is skipped.
  for (genvar port = 0; port < 2; port++) begin : g_lookup_check
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      a_lookup_registered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !$stable(slot_addr[port][slot]) || $isunknown(slot_addr[port][slot]) || hit[port][slot] == direct_hit[port][slot]);
      a_written_match: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !$past(|offer_pick) || $isunknown($past(slot_addr[port][slot])) || g_lookup[port].g_slot[slot].written_match == $past(alloc_addr == slot_addr[port][slot]));
    end
  end

  // Check each offer copy against the entries it stands for, and each bank's hit against a direct compare of
  // its offer pins with the entries
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_copy_check
    logic [TRACKER_ENTRIES-1:0] direct_match;
    for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_direct
      assign direct_match[entry] = entry_addr[entry] == offer_addr[bank];
    end
    a_offer_hit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $isunknown(offer_addr[bank]) || offer_hit[bank] == |(visible & direct_match));
    for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_entry
      a_copy_same: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !entry_valid[entry] || g_offer[bank].copy_addr[entry] == entry_addr[entry]);
    end
  end

endmodule
