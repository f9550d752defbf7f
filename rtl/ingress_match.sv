// Address matches between the two ingress units

module ingress_match
  import wbm_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic [SLOTS-1:0][LINE_ADDR_W-1:0] slot0_addr,
  input  logic [SLOTS-1:0][LINE_ADDR_W-1:0] slot1_addr,

  // Indexed by slot, own channel first
  output logic [SLOTS-1:0][SLOTS-1:0] same0,
  output logic [SLOTS-1:0][SLOTS-1:0] same1
);

  // Compare every slot of one channel with every slot of the other, once for both channels
  for (genvar own = 0; own < SLOTS; own++) begin : g_own
    for (genvar other = 0; other < SLOTS; other++) begin : g_other
      assign same0[own][other] = slot0_addr[own] == slot1_addr[other];
      assign same1[other][own] = same0[own][other];
    end
  end

endmodule
