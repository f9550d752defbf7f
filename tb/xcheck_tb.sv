// Garmisch-WBM four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  // Judge the outputs from eight cycles after release, within which the ready
  // outputs rise.
  localparam int CHECK_FROM = RESET_CYCLES + 8;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;
  wire axi_clk_out;

  logic ev0_valid = 1'b0;
  wire ev0_ready;
  logic [45:0] ev0_addr = '0;
  logic [63:0] ev0_mask = '0;
  logic [511:0] ev0_data = '0;
  logic ev1_valid = 1'b0;
  wire ev1_ready;
  logic [45:0] ev1_addr = '0;
  logic [63:0] ev1_mask = '0;
  logic [511:0] ev1_data = '0;

  wire mcw_valid;
  logic mcw_ready = 1'b1;
  wire [39:0] mcw_addr;
  wire [7:0] mcw_wen;
  wire [511:0] mcw_data;
  wire [63:0] mcw_ecc;
  wire mcr_valid;
  logic mcr_ready = 1'b1;
  wire [39:0] mcr_addr;
  wire [7:0] mcr_wmask;
  wire [11:0] mcr_tag;
  logic mcd_valid = 1'b0;
  wire mcd_ready;
  logic [11:0] mcd_tag = '0;
  logic [511:0] mcd_data = '0;
  logic [63:0] mcd_ecc = '0;

  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  garmisch_wbm dut (.*);

  int cycle;
  int errors;
  int unknown_core;
  int unknown_axi;
  int unknown_clock;
  int unknown_scan;
  int accepted;
  int writes;
  int reads;
  int responses;
  bit skip_core;
  bit skip_axi;
  bit ev0_accept;
  bit ev1_accept;
  bit mcd_accept;
  logic [11:0] pending_tags [$];
  int pending_due [$];

  // Core clock at the sign-off period, shift clock at 10 ns
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial forever #5.0 scan_clk = ~scan_clk;

  // Check every control output once the resets have acted
  task automatic check_known();
    if ($isunknown({ev0_ready, ev1_ready, mcw_valid, mcr_valid, mcd_ready})) begin
      errors++;
      unknown_core++;
      if (errors <= 20) $error("cycle %0d: unknown core handshake output: ev0_ready %b ev1_ready %b mcw_valid %b mcr_valid %b mcd_ready %b",
                               cycle, ev0_ready, ev1_ready, mcw_valid, mcr_valid, mcd_ready);
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      errors++;
      unknown_axi++;
      if (errors <= 20) $error("cycle %0d: unknown AXI4-Lite output: awready %b wready %b bvalid %b arready %b rvalid %b",
                               cycle, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
    end
    if ($isunknown(axi_clk_out)) begin
      errors++;
      unknown_clock++;
      if (errors <= 20) $error("cycle %0d: axi_clk_out is %b", cycle, axi_clk_out);
    end
    if ($isunknown(scan_out)) begin
      errors++;
      unknown_scan++;
      if (errors <= 20) $error("cycle %0d: scan_out is %h", cycle, scan_out);
    end
  endtask

  // Drive after the falling edge, sample just after
  initial begin
    skip_core = $test$plusargs("skip_core_reset");
    skip_axi = $test$plusargs("skip_axi_reset");
    if (skip_core) rst_n = 1'b1;
    if (skip_axi) axi_aresetn = 1'b1;
    forever begin
      @(negedge clk);
      cycle++;
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
        $display("[%0d] xcheck: resets released", cycle);
      end

      // Answer each read ten cycles after it was accepted
      if (mcd_accept) mcd_valid = 1'b0;
      if (!mcd_valid && pending_tags.size() > 0 && pending_due[0] <= cycle) begin
        mcd_tag = pending_tags.pop_front();
        void'(pending_due.pop_front());
        mcd_valid = 1'b1;
      end
      if (ev0_accept) ev0_valid = 1'b0;
      if (ev1_accept) ev1_valid = 1'b0;

      // Offer a few evictions, one at a time on each channel
      if (cycle > RESET_CYCLES + 10 && cycle < RESET_CYCLES + 200 && cycle % 16 == 0) begin
        if (!ev0_valid) begin
          ev0_valid = 1'b1;
          ev0_addr = {6'(cycle), 34'(cycle * 977), 6'h00};
          ev0_mask = (cycle % 32 == 0) ? 64'h0000_0000_0000_FF0F : 64'hFF00_FF00_00FF_00FF;
          ev0_data = {16{32'(cycle * 40503)}};
        end
        if (!ev1_valid) begin
          ev1_valid = 1'b1;
          ev1_addr = {6'(cycle + 1), 34'(cycle * 613), 6'h00};
          ev1_mask = 64'hFFFF_FFFF_FFFF_FFFF;
          ev1_data = {16{32'(cycle * 69069)}};
        end
      end

      // Sample the handshakes of the coming edge
      #0.02;
      if (cycle >= CHECK_FROM) check_known();
      ev0_accept = ev0_valid && ev0_ready === 1'b1;
      ev1_accept = ev1_valid && ev1_ready === 1'b1;
      mcd_accept = mcd_valid && mcd_ready === 1'b1;
      if (ev0_accept) accepted++;
      if (ev1_accept) accepted++;
      if (mcw_valid === 1'b1) writes++;
      if (mcr_valid === 1'b1) begin
        reads++;
        pending_tags.push_back(mcr_tag);
        pending_due.push_back(cycle + 10);
      end
      if (cycle == RUN_CYCLES) begin
        $display("[%0d] xcheck: %0d evictions accepted, %0d write cycles, %0d reads", cycle, accepted, writes, reads);
        $display("[%0d] xcheck: cycles with unknown outputs: core handshakes %0d, AXI4-Lite %0d, axi_clk_out %0d, scan_out %0d",
                 cycle, unknown_core, unknown_axi, unknown_clock, unknown_scan);
        if (errors == 0 && accepted > 0) begin
          $display("BENCH PASS");
          $finish;
        end
        if (accepted == 0) $error("no eviction was accepted");
        $display("BENCH FAIL: %0d unknown outputs", errors);
        $fatal(1, "BENCH FAIL");
      end
    end
  end

  // A register read and a CTRL write on the forwarded clock
  initial begin
    bit accept;
    wait (cycle == RESET_CYCLES + 20);
    @(posedge axi_clk_out);
    #0.25;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 8'h08;
    do begin
      #0.02;
      accept = s_axi_arready === 1'b1;
      @(posedge axi_clk_out);
      #0.25;
    end while (!accept && cycle < RUN_CYCLES);
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = 8'h04;
    s_axi_wdata = 32'h2;
    s_axi_wstrb = 4'hF;
    do begin
      #0.02;
      accept = s_axi_awready === 1'b1;
      @(posedge axi_clk_out);
      #0.25;
    end while (!accept && cycle < RUN_CYCLES);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  end

endmodule
