// Stagger delay cell model

`timescale 1ps / 1ps

module HB4xp67_ASAP7_75t_SL (
  input  A,
  output Y
);

  // Give each cell its slow-corner delay, so that the shift taps stand 2 ns apart.
  // The kit ships Verilog for its RVT cells only.
  assign #62 Y = A;

endmodule
