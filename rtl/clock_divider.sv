// AXI clock divider

module clock_divider (
  input  logic clk,
  input  logic control_clk,
  input  logic phase_reset,
  output logic divided_clk,
  output logic phase
);

  // Keep the phase on the capture controller's clock, which reads it
  // No reset stops it, so that the AXI4-Lite domain keeps its clock while the
  // core is held. phase_reset only holds it low for one cycle.
  always_ff @(posedge control_clk) begin
    if (phase_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Follow the phase at the clock corner
  // The divider flop takes the same next value from the phase register, which launched it one core edge
  // earlier on the balanced clock, so both hold the same value after every edge from the first on.
  always_ff @(posedge clk) begin
    if (phase_reset) begin
      divided_clk <= 1'b0;
    end else begin
      divided_clk <= ~phase;
    end
  end

endmodule
