// Reset synchronizers and epoch

module reset_control
  import wbm_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic test_mode_sync,

  output logic bank_rst_n,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic divider_phase_reset,
  output logic [EPOCH_W-1:0] epoch,
  output logic core_in_reset
);

  localparam int HOLD_W = 3;
  localparam int OVERLAP_CYCLES = 15;

  logic core_pipe_n;
  logic core_release_n;
  logic axi_seen_n;
  logic both_low;
  logic [OVERLAP_CYCLES-2:0] overlap;
  logic power_on;
  logic power_on_d;
  logic [HOLD_W-1:0] hold_count;
  logic power_on_hold;
  logic axi_sync_n;

  // Synchronize both reset inputs into the core domain
  sync_cell #(.STAGES(2)) u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(bank_rst_n)
  );

  sync_cell #(.STAGES(2)) u_axi_core_sync (
    .clk(clk),
    .d(axi_aresetn),
    .q(axi_seen_n)
  );

  // Enter reset with the banks, leave it two cycles after them. The top's ports then
  // fall on the edge after the synchronizer does, and no request or grant reaches a
  // bank that is still in reset.
  always_ff @(posedge clk) begin
    core_pipe_n <= bank_rst_n;
    core_release_n <= core_pipe_n;
  end

  assign core_rst_n = bank_rst_n & core_release_n;

  assign core_in_reset = ~core_rst_n;

  // Detect a power-on reset
  // Both synchronized resets must have been low together for 15 cycles, so that every overlap of 16 cycles at the
  // pins is taken, whatever the two synchronizers add or take away at its ends. A shorter overlap acts as the two
  // resets alone. A shift register, not a counter, so that a four-state simulation that starts in reset fills it.
  assign both_low = ~bank_rst_n & ~axi_seen_n;

  always_ff @(posedge clk) begin
    overlap <= {overlap[OVERLAP_CYCLES-3:0], both_low};
  end

  assign power_on = both_low & (&overlap);

  always_ff @(posedge clk) begin
    power_on_d <= power_on;
  end

  // Set the divider phase at the start and at the end of a power-on reset, so
  // that the divider keeps running through it and the AXI4-Lite domain is
  // reset too. The end matters in a four-state simulation that starts in
  // reset, where no earlier cycle is known. Test mode never moves the phase,
  // since the capture controller counts on it.
  assign divider_phase_reset = (power_on ^ power_on_d) & ~test_mode_sync;

  // Clear the epoch at power-on and advance it as the core enters reset
  always_ff @(posedge clk) begin
    if (power_on) begin
      epoch <= '0;
    end else if (!core_pipe_n && core_release_n) begin
      epoch <= epoch + 1'b1;
    end
  end

  // Hold the AXI domain in reset for eight core cycles after a power-on reset.
  // This resets it whichever input is released first, also in a four-state
  // simulation, where its clock is known only from the end of the power-on
  // reset and its synchronizer must fill first.
  always_ff @(posedge clk) begin
    if (power_on) begin
      hold_count <= '0;
    end else if (hold_count != '1) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    power_on_hold <= power_on | (hold_count != '1);
  end

  // Synchronize the AXI reset in its own domain
  sync_cell #(.STAGES(2)) u_axi_sync (
    .clk(axi_clk),
    .d(axi_aresetn),
    .q(axi_sync_n)
  );

  always_ff @(posedge axi_clk) begin
    axi_rst_n <= axi_sync_n & ~power_on_hold;
  end

endmodule
