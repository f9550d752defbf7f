// Stagger delay cell

`timescale 1ps / 10fs

module HB4xp67_ASAP7_75t_SL (
  input  A,
  output Y
);

  real delay_ps;
  reg  out;

  // Read the corner's cell delay at start-up, so that one build serves every corner
  // Pass the input's first value along as well, because a scan clock held low from time 0 makes no event.
  initial begin
    if (!$value$plusargs("stagger_cell_ps=%f", delay_ps)) begin
      $fatal(1, "HB4xp67_ASAP7_75t_SL: +stagger_cell_ps is not given");
    end
    #0 out <= #(delay_ps) A;
  end

  always @(A) begin
    out <= #(delay_ps) A;
  end

  assign Y = out;

endmodule
