// Address matches between the two ingress units

module ingress_match
  import wbm_pkg::*;
(
  input  logic [LINE_ADDR_W-1:0] head0_addr,
  input  logic [LINE_ADDR_W-1:0] skid0_addr,
  input  logic [LINE_ADDR_W-1:0] input0_addr,
  input  logic [LINE_ADDR_W-1:0] head1_addr,
  input  logic [LINE_ADDR_W-1:0] skid1_addr,
  input  logic [LINE_ADDR_W-1:0] input1_addr,

  // Indexed by place (0 head, 1 skid, 2 input), channel 0 first
  output logic [2:0][2:0] same0,
  output logic [2:0][2:0] same1
);

  logic [2:0][LINE_ADDR_W-1:0] place0;
  logic [2:0][LINE_ADDR_W-1:0] place1;

  assign place0 = {input0_addr, skid0_addr, head0_addr};
  assign place1 = {input1_addr, skid1_addr, head1_addr};

  // Compare every place of one channel with every place of the other, once for both channels
  for (genvar own = 0; own < 3; own++) begin : g_own
    for (genvar other = 0; other < 3; other++) begin : g_other
      assign same0[own][other] = place0[own] == place1[other];
      assign same1[other][own] = same0[own][other];
    end
  end

endmodule
