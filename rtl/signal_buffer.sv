// Signal buffer
// A buffer cell of its own gives a branch of a wide net its own driver, so that the layout can keep that branch
// short where the rest of the net crosses the die.

module signal_buffer (
  input  logic a,
  output logic y
);

  BUFx4_ASAP7_75t_R u_cell (
    .A(a),
    .Y(y)
  );

endmodule
