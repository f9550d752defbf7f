// Clock, reset and test unit

module clock_reset_test
  import wbm_pkg::*;
(
  input  logic clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic test_mode,
  input  logic scan_en,

  output logic clk_top,
  output logic [BANKS-1:0] clk_bank,
  output logic axi_clk,
  output logic axi_clk_out,

  output logic bank_rst_n,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic [EPOCH_W-1:0] epoch,
  output logic core_in_reset
);

  logic control_clk;
  logic divided_clk;
  logic divider_phase;
  logic divider_phase_reset;
  logic test_mode_sync;
  logic core_clock_enable;
  logic axi_clock_enable;
  logic core_gated_clk;
  logic axi_gated_clk;
  logic [BANKS:0] shift_tap;
  logic shift_select;

  // Give the capture controller a clock root of its own
  // The root takes the free core clock, never gated or muxed, and the tree stage balances its registers
  // with the rest of the core clock's.
  clock_buffer u_control_root (
    .clk(clk),
    .clk_out(control_clk)
  );

  // Divide the core clock for the AXI4-Lite domain
  clock_divider u_divider (
    .clk(clk),
    .control_clk(control_clk),
    .phase_reset(divider_phase_reset),
    .divided_clk(divided_clk),
    .phase(divider_phase)
  );

  // Gate the functional clocks in test mode
  capture_clock_control u_capture (
    .clk(control_clk),
    .divider_phase(divider_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_mode_sync(test_mode_sync),
    .core_clock_enable(core_clock_enable),
    .axi_clock_enable(axi_clock_enable)
  );

  clock_gate u_core_gate (
    .clk(clk),
    .enable(core_clock_enable),
    .test_enable(1'b0),
    .gated_clk(core_gated_clk)
  );

  clock_gate u_axi_gate (
    .clk(divided_clk),
    .enable(axi_clock_enable),
    .test_enable(1'b0),
    .gated_clk(axi_gated_clk)
  );

  // Stagger the shift clock
  stagger_delay_line #(
    .TAPS(BANKS + 1)
  ) u_stagger (
    .scan_clk(scan_clk),
    .tap(shift_tap)
  );

  // Select each group clock at the corner
  assign shift_select = test_mode & scan_en;

  clock_mux u_top_mux (
    .clk_func(core_gated_clk),
    .clk_shift(shift_tap[0]),
    .select_shift(shift_select),
    .clk_out(clk_top)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_mux
    clock_mux u_bank_mux (
      .clk_func(core_gated_clk),
      .clk_shift(shift_tap[bank+1]),
      .select_shift(shift_select),
      .clk_out(clk_bank[bank])
    );
  end

  clock_mux u_axi_mux (
    .clk_func(axi_gated_clk),
    .clk_shift(shift_tap[0]),
    .select_shift(shift_select),
    .clk_out(axi_clk)
  );

  // Forward the AXI4-Lite clock from the root of its tree
  assign axi_clk_out = axi_clk;

  // Synchronize resets and keep the epoch
  reset_control u_reset (
    .clk(clk_top),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .test_mode_sync(test_mode_sync),
    .bank_rst_n(bank_rst_n),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .divider_phase_reset(divider_phase_reset),
    .epoch(epoch),
    .core_in_reset(core_in_reset)
  );

endmodule
