// Capture clock controller

module capture_clock_control (
  input  logic clk,
  input  logic divider_phase,
  input  logic test_mode,
  input  logic scan_en,
  output logic test_mode_sync,
  output logic core_clock_enable,
  output logic axi_clock_enable
);

  typedef enum logic [2:0] {
    WAIT_SHIFT,
    WAIT_CAPTURE,
    DELAY,
    PULSE_CORE,
    PULSE_BOTH,
    PULSE_AXI
  } state_t;

  localparam logic [1:0] DELAY_LAST = 2'd1;

  logic scan_en_sync;
  state_t state;
  logic [1:0] delay_count;
  logic core_pulse;
  logic axi_pulse;

  // Synchronize the test controls on the free-running clock
  sync_cell #(.STAGES(2)) u_test_mode_sync (
    .clk(clk),
    .d(test_mode),
    .q(test_mode_sync)
  );

  sync_cell #(.STAGES(2)) u_scan_en_sync (
    .clk(clk),
    .d(scan_en),
    .q(scan_en_sync)
  );

  // Sequence one capture per low phase of scan_en.
  // The window starts while the divider's phase is low, so that the single AXI edge falls on the second of
  // the two core edges. The enables change a tree delay after a core edge, while the gates' latches are
  // open and their clocks low, never where a latch closes.
  always_ff @(posedge clk) begin
    if (!test_mode_sync) begin
      state <= WAIT_SHIFT;
      delay_count <= '0;
      core_pulse <= 1'b0;
      axi_pulse <= 1'b0;
    end else begin
      case (state)
        WAIT_SHIFT: begin
          if (scan_en_sync) begin
            state <= WAIT_CAPTURE;
          end
        end
        WAIT_CAPTURE: begin
          if (!scan_en_sync) begin
            state <= DELAY;
            delay_count <= '0;
          end
        end
        DELAY: begin
          if (scan_en_sync) begin
            state <= WAIT_CAPTURE;
          end else if (delay_count != DELAY_LAST) begin
            delay_count <= delay_count + 2'd1;
          end else if (!divider_phase) begin
            state <= PULSE_CORE;
            core_pulse <= 1'b1;
          end
        end
        PULSE_CORE: begin
          state <= PULSE_BOTH;
          axi_pulse <= 1'b1;
        end
        PULSE_BOTH: begin
          state <= PULSE_AXI;
          core_pulse <= 1'b0;
        end
        default: begin
          state <= WAIT_SHIFT;
          axi_pulse <= 1'b0;
        end
      endcase
    end
  end

  // Open the gates for every pulse in functional mode
  assign core_clock_enable = ~test_mode_sync | core_pulse;
  assign axi_clock_enable = ~test_mode_sync | axi_pulse;

  // Check that the synchronized test mode follows a steady test mode pin
  a_test_mode_held: assert property (@(posedge clk) test_mode && $past(test_mode, 1) && $past(test_mode, 2) |-> test_mode_sync);

  // Check that both pulses stay low while the chains shift
  // Once the synchronized scan enable has been high for four cycles, no state can raise a pulse. The shift mode's
  // constraints drop the setup checks from these registers to the clock gates' enables on this ground.
  a_quiet_in_shift: assert property (@(posedge clk)
    test_mode_sync && scan_en_sync && $past(scan_en_sync, 1) && $past(scan_en_sync, 2) && $past(scan_en_sync, 3)
    |-> !core_pulse && !axi_pulse);

endmodule
