// Scan port stage

module scan_ports
  import wbm_pkg::*;
(
  input  logic clk_top,
  input  logic [BANKS-1:0] clk_bank,
  input  logic scan_en,
  input  logic [8*(BANKS+1)-1:0] scan_in,
  output logic [8*(BANKS+1)-1:0] scan_out,
  output logic [BANKS-1:0][7:0] bank_scan_in,
  input  logic [BANKS-1:0][7:0] bank_scan_out
);

  // The top level's own chains are stitched by the layout flow, which also
  // drives these outputs through their scan_en gates.
  assign scan_out[7:0] = '0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar chain = 0; chain < 8; chain++) begin : g_chain
      logic in_q;
      logic out_latched;
      logic out_q;

      // Sample the chain input on the undelayed shift clock
      always_ff @(posedge clk_top) begin
        in_q <= scan_in[8*bank+8+chain];
      end

      // Hand it to the bank in the low phase of the bank's own clock.
      // The bank then captures the value that in_q took on the same shift
      // edge, whatever the stagger between the two clocks.
      lockup_latch u_in_lockup (
        .clk(clk_bank[bank]),
        .d(in_q),
        .q(bank_scan_in[bank][chain])
      );

      // Take the chain output back in the low phase of the top clock
      lockup_latch u_out_lockup (
        .clk(clk_top),
        .d(bank_scan_out[bank][chain]),
        .q(out_latched)
      );

      always_ff @(posedge clk_top) begin
        out_q <= out_latched;
      end

      assign scan_out[8*bank+8+chain] = out_q & scan_en;
    end
  end

endmodule
