// Clock mux

module clock_mux (
  input  logic clk_func,
  input  logic clk_shift,
  input  logic select_shift,
  output logic clk_out
);

  logic select_func;

  // Build the mux from an AND-OR cell and an inverter, since the library has no mux cell
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select_shift),
    .Y(select_func)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk_func),
    .A2(select_func),
    .B1(clk_shift),
    .B2(select_shift),
    .Y(clk_out)
  );

endmodule
