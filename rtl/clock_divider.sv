// AXI clock divider

module clock_divider (
  input  logic clk,
  input  logic phase_reset,
  output logic divided_clk
);

  // Toggle on every core clock edge.
  // No reset stops it, so that the AXI4-Lite domain keeps its clock while the
  // core is held. phase_reset only holds it low for one cycle.
  always_ff @(posedge clk) begin
    if (phase_reset) begin
      divided_clk <= 1'b0;
    end else begin
      divided_clk <= ~divided_clk;
    end
  end

endmodule
