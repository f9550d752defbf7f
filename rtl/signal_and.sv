// Two-input AND cell
// An AND cell of its own keeps the last gate of a decision that crosses the die apart from the logic ahead of
// it, so that the late input passes one gate beside its destination.

module signal_and (
  input  logic a,
  input  logic b,
  output logic y
);

  AND2x2_ASAP7_75t_R u_cell (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule
