// Mesh channel ingress

module ingress
  import wbm_pkg::*;
#(
  parameter int CHANNEL = 0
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

  // Ordering tracker lookup, with the candidates of the next head
  output logic [LINE_ADDR_W-1:0] lookup_addr,
  output logic [LINE_ADDR_W-1:0] lookup_input_addr,
  output logic lookup_load_skid,
  output logic lookup_load_input,
  input  logic lookup_hit,

  // Own state, seen by the other channel
  output logic accept,
  output logic head_valid,
  output logic [LINE_ADDR_W-1:0] head_addr,
  output logic skid_valid,
  output logic [LINE_ADDR_W-1:0] skid_addr,

  // Other channel
  input  logic other_accept,
  input  logic other_grant,
  input  logic other_head_valid,
  input  logic [LINE_ADDR_W-1:0] other_head_addr,
  input  logic other_skid_valid,
  input  logic [LINE_ADDR_W-1:0] other_skid_addr,

  // Matches of own places (head, skid, input) with the other channel's, first index own
  input  logic [2:0][2:0] same_place,

  // Crossbar
  output logic head_request,
  output logic head_older,
  output logic [1:0] head_bank,
  output logic [LINE_BYTES-1:0] head_mask,
  output logic [LINE_BITS-1:0] head_data,
  input  logic head_grant
);

  typedef enum logic [1:0] {
    FROM_NONE,
    FROM_HEAD,
    FROM_SKID,
    FROM_INPUT
  } source_t;

  logic [LINE_ADDR_W-1:0] in_addr;
  logic [LINE_BYTES-1:0] skid_mask;
  logic [LINE_BITS-1:0] skid_data;
  logic ready_q;
  logic skid_next;
  logic head_takes_input;
  logic skid_takes_input;
  source_t head_source;
  source_t skid_source;
  source_t other_head_source;
  source_t other_skid_source;

  // Age of own entries against the other channel's: older_xy is 1 when own
  // entry x was accepted before the other channel's entry y.
  logic older_hh;
  logic older_hs;
  logic older_sh;
  logic older_ss;
  logic older_hh_next;
  logic older_hs_next;
  logic older_other;
  logic older_other_next;
  logic older_other_direct;
  logic other_head_takes_input;
  logic other_skid_takes_input;

  // Take the line address, and hash the head's line from its register
  // The hash waits for the head register, beside the tracker's hit, so the mesh pins need not reach it.
  assign in_addr = ev_addr[ADDR_W-1:ADDR_W-LINE_ADDR_W];
  assign head_bank = bank_of(head_addr);

  // Accept from the ready register
  assign ev_ready = ready_q;
  assign accept = ev_valid & ready_q;

  // Choose the sources of head and skid
  function automatic source_t next_head(input logic grant, input logic head, input logic skid, input logic incoming);
    if (grant) begin
      if (skid) begin
        return FROM_SKID;
      end
      return incoming ? FROM_INPUT : FROM_NONE;
    end
    if (head) begin
      return FROM_HEAD;
    end
    return incoming ? FROM_INPUT : FROM_NONE;
  endfunction

  function automatic source_t next_skid(input logic grant, input logic head, input logic skid, input logic incoming);
    if (grant || !head) begin
      return FROM_NONE;
    end
    if (skid) begin
      return FROM_SKID;
    end
    return incoming ? FROM_INPUT : FROM_NONE;
  endfunction

  assign head_source = next_head(head_grant, head_valid, skid_valid, accept);
  assign skid_source = next_skid(head_grant, head_valid, skid_valid, accept);
  assign other_head_source = next_head(other_grant, other_head_valid, other_skid_valid, other_accept);
  assign other_skid_source = next_skid(other_grant, other_head_valid, other_skid_valid, other_accept);
  assign skid_next = skid_source != FROM_NONE;

  // Find where an incoming eviction would go, without its valid
  // The payload registers load from the mesh pins whenever that place is free, and a register that
  // takes nothing stays invalid. The valid pin then reaches only the valid bits, ready and age.
  assign head_takes_input = head_grant ? ~skid_valid : ~head_valid;
  assign skid_takes_input = ~head_grant & head_valid & ~skid_valid;

  // Age of a pair of entries after this cycle
  function automatic logic older_after(input source_t own, input source_t other,
                                       input logic hh, input logic hs, input logic sh, input logic ss);
    if (own == FROM_INPUT && other == FROM_INPUT) begin
      return CHANNEL == 0;
    end
    if (own == FROM_INPUT) begin
      return 1'b0;
    end
    if (other == FROM_INPUT) begin
      return 1'b1;
    end
    case ({own, other})
      {FROM_HEAD, FROM_HEAD}: return hh;
      {FROM_HEAD, FROM_SKID}: return hs;
      {FROM_SKID, FROM_HEAD}: return sh;
      {FROM_SKID, FROM_SKID}: return ss;
      default: return 1'b0;
    endcase
  endfunction

  assign older_hh_next = older_after(head_source, other_head_source, older_hh, older_hs, older_sh, older_ss);
  assign older_hs_next = older_after(head_source, other_skid_source, older_hh, older_hs, older_sh, older_ss);

  // Update valid bits, ready and age
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      older_other <= 1'b0;
      older_hh <= 1'b0;
      older_hs <= 1'b0;
      older_sh <= 1'b0;
      older_ss <= 1'b0;
    end else begin
      head_valid <= head_source != FROM_NONE;
      skid_valid <= skid_next;
      ready_q <= ~skid_next;
      older_hh <= older_hh_next;
      older_hs <= older_hs_next;
      older_sh <= older_after(skid_source, other_head_source, older_hh, older_hs, older_sh, older_ss);
      older_ss <= older_after(skid_source, other_skid_source, older_hh, older_hs, older_sh, older_ss);
      older_other <= older_other_next;
    end
  end

  // Load head payload
  always_ff @(posedge clk) begin
    if (head_source == FROM_SKID) begin
      head_addr <= skid_addr;
      head_mask <= skid_mask;
      head_data <= skid_data;
    end else if (head_takes_input) begin
      head_addr <= in_addr;
      head_mask <= ev_mask;
      head_data <= ev_data;
    end
  end

  // Load skid payload
  always_ff @(posedge clk) begin
    if (skid_takes_input) begin
      skid_addr <= in_addr;
      skid_mask <= ev_mask;
      skid_data <= ev_data;
    end
  end

  // Hold the head behind an older eviction to its line on the other channel
  // The hold is registered like the tracker's lookups: the three places that the next head can come from
  // are compared a cycle ahead with the other channel's, and the pair that the loads select is kept. The
  // request then comes from registers alone.
  assign other_head_takes_input = other_grant ? ~other_skid_valid : ~other_head_valid;
  assign other_skid_takes_input = ~other_grant & other_head_valid & ~other_skid_valid;

  always_comb begin
    int own_next;
    int other_head_next;
    int other_skid_next;

    own_next = (head_source == FROM_SKID) ? 1 : (head_takes_input ? 2 : 0);
    other_head_next = (other_head_source == FROM_SKID) ? 1 : (other_head_takes_input ? 2 : 0);
    other_skid_next = other_skid_takes_input ? 2 : 1;
    older_other_next = ((other_head_source != FROM_NONE) & same_place[own_next][other_head_next] & ~older_hh_next)
                     | ((other_skid_source != FROM_NONE) & same_place[own_next][other_skid_next] & ~older_hs_next);
  end

  assign older_other_direct = (other_head_valid & (other_head_addr == head_addr) & ~older_hh)
                            | (other_skid_valid & (other_skid_addr == head_addr) & ~older_hs);

  assign lookup_addr = head_addr;
  assign lookup_input_addr = in_addr;
  assign lookup_load_skid = head_source == FROM_SKID;
  assign lookup_load_input = head_takes_input;
  assign head_request = head_valid & ~lookup_hit & ~older_other;
  assign head_older = older_hh;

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

  // Check handshake and skid use
  a_grant_requested: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !head_grant || head_request);
  a_skid_behind_head: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !skid_valid || head_valid);
  a_ready_skid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !ev_ready || !skid_valid);

  // Check the registered hold against a direct compare
  a_older_registered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) older_other == older_other_direct);

endmodule
