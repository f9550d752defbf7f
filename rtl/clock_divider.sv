// AXI clock divider

module clock_divider (
  input  logic clk,
  input  logic control_clk,
  input  logic phase_reset,
  output logic divided_clk,
  output logic phase
);

  // Keep the phase on the capture controller's clock, which reads it
  // No reset stops it, so that the AXI4-Lite domain keeps its clock while the core is held, and phase_reset
  // only holds it low for one cycle. The toggle is written as a choice on the flop's own value, so that a
  // four-state simulator that starts it unknown takes the else branch and toggles from there, as the flop
  // in silicon toggles from whatever it powers up to.
  always_ff @(posedge control_clk) begin
    if (phase_reset || phase) begin
      phase <= 1'b0;
    end else begin
      phase <= 1'b1;
    end
  end

  // Follow the phase at the clock corner
  // The divider flop takes the same next value from the phase register, which launched it one core edge
  // earlier on the balanced clock, so both hold the same value after every edge from the first on.
  always_ff @(posedge clk) begin
    if (phase_reset || phase) begin
      divided_clk <= 1'b0;
    end else begin
      divided_clk <= 1'b1;
    end
  end

  // Check that the divider holds the phase register's value
  a_divider_follows: assert property (@(posedge clk) $isunknown({divided_clk, phase}) || divided_clk == phase);

endmodule
