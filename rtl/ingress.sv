// Mesh channel ingress

module ingress
  import wbm_pkg::*;
#(
  parameter int CHANNEL = 0,
  parameter int SLOTS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // Mesh channel
  input  logic ev_valid,
  output logic ev_ready,
  input  logic [ADDR_W-1:0] ev_addr,
  input  logic [LINE_BYTES-1:0] ev_mask,
  input  logic [LINE_BITS-1:0] ev_data,

  // Ordering tracker lookup, one hit for each slot
  output logic [SLOTS-1:0][LINE_ADDR_W-1:0] slot_addr,
  input  logic [SLOTS-1:0] slot_hit,

  // Own slots, seen by the other channel
  output logic [SLOTS-1:0] slot_valid,
  output logic [SLOTS-1:0] slot_settled,
  output logic [SLOTS-1:0] read_pointer,

  // Other channel's slots
  input  logic [SLOTS-1:0] other_valid,
  input  logic [SLOTS-1:0] other_settled,
  input  logic [SLOTS-1:0] other_read_pointer,
  input  logic [SLOTS-1:0][LINE_ADDR_W-1:0] other_addr,

  // Address matches of own slots with the other channel's, first index own
  input  logic [SLOTS-1:0][SLOTS-1:0] same_line,

  // Crossbar
  output logic head_request,
  output logic head_older,
  output logic [1:0] head_bank,
  output logic [LINE_ADDR_W-1:0] head_addr,
  output logic [LINE_BYTES-1:0] head_mask,
  output logic [LINE_BITS-1:0] head_data,
  input  logic head_grant,

  output logic empty
);

  logic [SLOTS-1:0][LINE_BYTES-1:0] slot_mask;
  logic [SLOTS-1:0][LINE_BITS-1:0] slot_data;
  logic [SLOTS-1:0][1:0] slot_bank;
  logic [SLOTS-1:0] write_pointer;
  logic [SLOTS-1:0] write_pointer_next;
  logic [SLOTS-1:0] read_pointer_next;
  logic [SLOTS-1:0] granted;
  logic [SLOTS-1:0] loaded;
  logic [SLOTS-1:0] valid_next;
  logic [SLOTS-1:0] slot_load;
  logic ready_q;
  logic accept;

  // Age of own slots against the other channel's: older[s][t] is 1 when the other
  // channel's slot t was accepted before own slot s.
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [SLOTS-1:0][SLOTS-1:0] older_next;
  logic [SLOTS-1:0][SLOTS-1:0] held_pair;
  logic [SLOTS-1:0] slot_held;
  logic [SLOTS-1:0] slot_eligible;
  logic head_held_direct;

  // Accept from the ready register
  assign ev_ready = ready_q;
  assign accept = ev_valid & ready_q;

  // Load a free slot at the write pointer from the pins
  // The enable holds registers alone, so an eviction that is not offered loads the free slot all the same,
  // and the slot stays invalid. The valid pin reaches only the valid bits, ready and the write pointer.
  assign slot_load = write_pointer & ~slot_valid;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (slot_load[slot]) begin
        slot_addr[slot] <= ev_addr[ADDR_W-1:ADDR_W-LINE_ADDR_W];
        slot_mask[slot] <= ev_mask;
        slot_data[slot] <= ev_data;
      end
    end

    // Hash the bank from the slot register
    always_ff @(posedge clk) begin
      slot_bank[slot] <= bank_of(slot_addr[slot]);
    end
  end

  // Move the pointers and the valid bits
  assign granted = read_pointer & {SLOTS{head_grant}};
  assign loaded = write_pointer & {SLOTS{accept}};
  assign valid_next = (slot_valid & ~granted) | loaded;
  assign write_pointer_next = accept ? {write_pointer[SLOTS-2:0], write_pointer[SLOTS-1]} : write_pointer;
  assign read_pointer_next = head_grant ? {read_pointer[SLOTS-2:0], read_pointer[SLOTS-1]} : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_settled <= '0;
      write_pointer <= SLOTS'(1);
      read_pointer <= SLOTS'(1);
      ready_q <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      slot_settled <= slot_valid & ~granted;
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      ready_q <= ~|(write_pointer_next & valid_next);
    end
  end

  // Age each pair of slots from registers
  // A slot is settled from the cycle after its load. In its first cycle, the other channel's settled
  // slots are older, and a slot that the other channel loaded at the same edge is older only for
  // channel 1. A slot that the other channel loads later is younger.
  always_comb begin
    for (int own = 0; own < SLOTS; own++) begin
      for (int other = 0; other < SLOTS; other++) begin
        if (slot_valid[own] && !slot_settled[own]) begin
          older_next[own][other] = other_valid[other] & (other_settled[other] | (CHANNEL == 1));
        end else if (other_valid[other] && !other_settled[other]) begin
          older_next[own][other] = 1'b0;
        end else begin
          older_next[own][other] = older[own][other];
        end
      end
    end
  end

  // Register the hold of each slot behind the other channel's older slots
  // Each pair is registered from the address match and the age, and is used only while the other
  // slot stays settled, so that the hold ends in the cycle after the older slot is granted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      older <= older_next;
    end
    held_pair <= same_line & older_next;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_hold
    assign slot_held[slot] = |(held_pair[slot] & other_valid & other_settled);
  end

  // Request the head once its slot holds it and its lookups are registered
  assign slot_eligible = slot_settled & ~slot_hit & ~slot_held;
  assign head_request = |(read_pointer & slot_eligible);

  // Select the head at the read pointer
  always_comb begin
    head_addr = '0;
    head_mask = '0;
    head_data = '0;
    head_bank = '0;
    head_older = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_addr |= slot_addr[slot] & {LINE_ADDR_W{read_pointer[slot]}};
      head_mask |= slot_mask[slot] & {LINE_BYTES{read_pointer[slot]}};
      head_data |= slot_data[slot] & {LINE_BITS{read_pointer[slot]}};
      head_bank |= slot_bank[slot] & {2{read_pointer[slot]}};
      head_older |= read_pointer[slot] & ~|(older[slot] & other_read_pointer);
    end
  end

  assign empty = ~|slot_valid;

  // Compare the head directly with the other channel's older slots
  always_comb begin
    head_held_direct = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < SLOTS; other++) begin
        head_held_direct |= read_pointer[slot] & other_valid[other] & other_settled[other] & older[slot][other]
                          & (other_addr[other] == slot_addr[slot]);
      end
    end
  end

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

  // Check handshake, pointers and ring order
  a_grant_requested: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !head_grant || head_request);
  a_ready_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !ev_ready || !(|(write_pointer & slot_valid)));
  a_pointers_onehot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $onehot(write_pointer) && $onehot(read_pointer));
  a_head_oldest: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) |slot_valid == |(read_pointer & slot_valid));
  a_settled_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) (slot_settled & ~slot_valid) == '0);

  // Check the registered hold against a direct compare
  a_held_registered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(|(read_pointer & slot_settled)) || |(read_pointer & slot_held) == head_held_direct);

  // Check each slot's bank against the hash of its address
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_bank_check
    a_bank_registered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !slot_settled[slot] || slot_bank[slot] == bank_of(slot_addr[slot]));
  end

endmodule
