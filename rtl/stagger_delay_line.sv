// Shift clock stagger delay line

module stagger_delay_line #(
  parameter int TAPS = 5,
  parameter int CELLS_PER_TAP = 42
) (
  input  logic scan_clk,
  output logic [TAPS-1:0] tap
);

  localparam int CELLS = (TAPS - 1) * CELLS_PER_TAP;

  logic [CELLS:0] chain;

  assign chain[0] = scan_clk;

  // Chain the delay cells.
  // An SLVT HB4xp67 driving its twin takes about 51 ps at SS and 30 ps at FF
  // with its wire, so 42 cells make a tap of about 2.15 ns at SS and 1.3 ns at
  // FF. The 0.15 ns over 2 ns covers the groups' own trees. The SLVT cell is
  // used because its delay varies least between corners.
  for (genvar stage = 0; stage < CELLS; stage++) begin : g_cell
    delay_cell u_delay (
      .a(chain[stage]),
      .y(chain[stage+1])
    );
  end

  // Pick the taps
  for (genvar index = 0; index < TAPS; index++) begin : g_tap
    assign tap[index] = chain[index*CELLS_PER_TAP];
  end

endmodule
