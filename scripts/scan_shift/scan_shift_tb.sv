// Scan shift testbench

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int BANKS = 4;
  localparam int GROUPS = BANKS + 1;
  localparam time CLK_PERIOD = 909ps;
  localparam time SCAN_PERIOD = 10ns;
  localparam int REPORT_LIMIT = 20;
  localparam int FLUSH_CHECKS = 16;

  // Ports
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
  logic ev1_valid = 1'b0;
  logic [45:0] ev0_addr = '0;
  logic [45:0] ev1_addr = '0;
  logic [63:0] ev0_mask = '0;
  logic [63:0] ev1_mask = '0;
  logic [511:0] ev0_data = '0;
  logic [511:0] ev1_data = '0;
  wire ev0_ready;
  wire ev1_ready;
  logic mcw_ready = 1'b1;
  wire mcw_valid;
  wire [39:0] mcw_addr;
  wire [7:0] mcw_wen;
  wire [511:0] mcw_data;
  wire [63:0] mcw_ecc;
  logic mcr_ready = 1'b1;
  wire mcr_valid;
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

  // Chain tables and flop readout
  `include "chains.svh"

  logic [LONGEST:1] loaded [CHAINS];
  logic [LONGEST:1] captured [CHAINS];

  // Core clock, free-running in every mode
  always #(CLK_PERIOD / 2) clk = ~clk;

  // Count the rising edges at every group clock and at the AXI4-Lite clock
  wire [GROUPS-1:0] group_clock = {dut.u_bank3.clk, dut.u_bank2.clk, dut.u_bank1.clk, dut.u_bank0.clk,
                                   dut.\u_clock_reset_test.u_top_mux.u_cell .Y};
  int group_edges [GROUPS];
  int axi_edges;
  bit capturing;
  int enable_checks;
  int enable_faults;

  for (genvar group = 0; group < GROUPS; group++) begin : g_count
    always @(posedge group_clock[group]) begin
      group_edges[group]++;
      if (capturing) begin
        check_capture_enables(group);
      end
    end
  end

  always @(posedge axi_clk_out) begin
    axi_edges++;
  end

  // Shift state
  int edges;
  int valid_from;
  int capture_edge;
  int mismatches;
  int compared;
  int unknown_compared;
  real cell_delay_ps;

  // Return the bit that the tester drives on a port before a shift edge
  // Alternating bits first, then a walking one at a place of the port's own, then a hash of port and edge.
  function automatic logic pattern(int port, int index);
    int unsigned hash;
    if (index <= 32) begin
      return logic'((index + port) % 2);
    end
    if (index <= 32 + 4 * CHAINS) begin
      return logic'(index == 33 + 4 * port);
    end
    hash = index * 32'h9e3779b1 ^ (port + 1) * 32'h85ebca77;
    hash ^= hash >> 15;
    hash *= 32'h2c1b3c6d;
    hash ^= hash >> 12;
    return hash[9];
  endfunction

  // Return the number of edges from scan_in to scan_out, as the chain definitions give it
  function automatic int latency(int port);
    return LATENCY[port];
  endfunction

  function automatic logic inverting(int port);
    return logic'(CHAIN_INVERSION[port]);
  endfunction

  // Return the expected scan_out after the current edge, or z where no value is predicted
  function automatic logic expected_out(int port);
    int index;
    int position;
    index = edges - latency(port) + 1;
    if (index >= valid_from) begin
      return pattern(port, index) ^ inverting(port);
    end
    if (capture_edge < 0) begin
      return 1'bz;
    end

    // A captured bit reaches scan_out with the inversions between its flop's QN and the port
    position = latency(port) - LEAD[port] - (edges - capture_edge);
    if (position >= 1 && position <= FLOPS[port]) begin
      return captured[port][position] ^ inverting(port) ^ FLOP_INVERSION[port][position];
    end
    return 1'bz;
  endfunction

  // Compare every scan output with its expected value
  task automatic strobe();
    logic expected;
    for (int port = 0; port < CHAINS; port++) begin
      expected = expected_out(port);
      if (expected === 1'bz) begin
        continue;
      end
      compared++;
      if (expected === 1'bx) begin
        unknown_compared++;
      end
      if (scan_out[port] !== expected) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("[%0t] scan shift: MISMATCH scan_out[%0d] after edge %0d: %b, expected %b", $time, port, edges,
                   scan_out[port], expected);
        end
      end
    end
  endtask

  // Strobe, drive the next bit and give one shift pulse
  task automatic shift(int cycles);
    repeat (cycles) begin
      strobe();
      for (int port = 0; port < CHAINS; port++) begin
        scan_in[port] = pattern(port, edges + 1);
      end
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      edges++;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      if (edges % 1000 == 0) begin
        $display("[%0t] scan shift: %0d edges, %0d bits compared, %0d mismatches", $time, edges, compared, mismatches);
      end
    end
  endtask

  // Wait two shift periods with no edge, as the tester does around every change of test_mode or scan_en
  task automatic idle();
    #(2 * SCAN_PERIOD);
  endtask

  // Check every chain flop against the bits shifted in
  task automatic check_load(string label);
    int errors = 0;
    int checked = 0;
    int index;
    logic expected;
    read_flops();
    for (int port = 0; port < CHAINS; port++) begin
      for (int position = 1; position <= FLOPS[port]; position++) begin
        index = edges - position - LEAD[port] + 1;
        if (index < valid_from) begin
          continue;
        end
        expected = pattern(port, index) ^ FLOP_INVERSION[port][position];
        checked++;
        if (flop_state[port][position] !== expected) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("[%0t] scan shift: MISMATCH %s: scan_in[%0d] position %0d holds %b, expected %b", $time, label,
                     port, position, flop_state[port][position], expected);
          end
        end
        if (flop_enable[port][position] !== 1'b1) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("[%0t] scan shift: MISMATCH %s: scan_in[%0d] position %0d has SE %b in shift", $time, label,
                     port, position, flop_enable[port][position]);
          end
        end
      end
    end
    $display("[%0t] scan shift: %s: %0d flops checked against the shifted bits, %0d mismatches", $time, label,
             checked, errors);
    mismatches += errors;
  endtask

  // Check that every flop of a group selects its functional input at a capture edge
  task automatic check_capture_enables(int group);
    enable_checks++;
    read_flops();
    for (int port = 0; port < CHAINS; port++) begin
      if (GROUP[port] != group) begin
        continue;
      end
      for (int position = 1; position <= FLOPS[port]; position++) begin
        if (flop_enable[port][position] !== 1'b0) begin
          enable_faults++;
          if (enable_faults <= REPORT_LIMIT) begin
            $display("[%0t] scan shift: MISMATCH capture edge of group %0d: scan_in[%0d] position %0d has SE %b",
                     $time, group, port, position, flop_enable[port][position]);
          end
        end
      end
    end
  endtask

  // Check the edge counts of a phase
  task automatic check_edges(string label, int core, int axi);
    for (int group = 0; group < GROUPS; group++) begin
      if (group_edges[group] != core) begin
        mismatches++;
        $display("[%0t] scan shift: MISMATCH %s: group %0d clock gave %0d rising edges, expected %0d", $time, label,
                 group, group_edges[group], core);
      end
      group_edges[group] = 0;
    end
    if (axi_edges != axi) begin
      mismatches++;
      $display("[%0t] scan shift: MISMATCH %s: axi_clk gave %0d rising edges, expected %0d", $time, label, axi_edges,
               axi);
    end
    axi_edges = 0;
    $display("[%0t] scan shift: %s: group clock edge counts checked (%0d core, %0d AXI4-Lite expected)", $time, label,
             core, axi);
  endtask

  // Write the captured state for the comparison between corners
  task automatic write_capture(string path);
    int file;
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot write %s", path);
    end
    for (int port = 0; port < CHAINS; port++) begin
      $fwrite(file, "scan_in[%0d] ", port);
      for (int position = 1; position <= FLOPS[port]; position++) begin
        $fwrite(file, "%b", captured[port][position]);
      end
      $fwrite(file, "\n");
    end
    $fclose(file);
  endtask

  // Summarize what the capture changed in each group
  task automatic check_capture_effect();
    int changed [GROUPS];
    int unknown [GROUPS];
    int flops [GROUPS];
    for (int port = 0; port < CHAINS; port++) begin
      for (int position = 1; position <= FLOPS[port]; position++) begin
        flops[GROUP[port]]++;
        if (captured[port][position] !== loaded[port][position]) begin
          changed[GROUP[port]]++;
        end
        if (captured[port][position] !== 1'b0 && captured[port][position] !== 1'b1) begin
          unknown[GROUP[port]]++;
        end
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      $display("[%0t] scan shift: capture: group %0d: %0d of %0d flops changed, %0d unknown", $time, group,
               changed[group], flops[group], unknown[group]);
      if (changed[group] == 0) begin
        mismatches++;
        $display("[%0t] scan shift: MISMATCH capture: no flop of group %0d changed", $time, group);
      end
    end
  endtask

  initial begin
    string capture_path;
    int flush_edges;
    int start_edges;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("stagger_cell_ps=%f", cell_delay_ps)) begin
      $fatal(1, "scan shift: +stagger_cell_ps is not given");
    end
    if (!$value$plusargs("capture_file=%s", capture_path)) begin
      $fatal(1, "scan shift: +capture_file is not given");
    end
    $display("[%0t] scan shift: delay cell %.2f ps, taps %.3f ns apart", $time, cell_delay_ps, cell_delay_ps * 42 / 1000);
    for (int port = 0; port < CHAINS; port++) begin
      $display("[%0t] scan shift: scan_in[%0d] group %0d, %0d flops, %0d edges to scan_out, %s", $time, port,
               GROUP[port], FLOPS[port], latency(port), inverting(port) ? "inverting" : "not inverting");
    end
    valid_from = 1;
    capture_edge = -1;

    // Reset in functional mode
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (40) @(posedge clk);

    // Enter shift mode
    test_mode = 1'b1;
    idle();
    repeat (8) @(posedge clk);
    scan_en = 1'b1;
    idle();
    for (int group = 0; group < GROUPS; group++) begin
      group_edges[group] = 0;
    end
    axi_edges = 0;

    // Load every chain, then check each flop
    flush_edges = 0;
    for (int port = 0; port < CHAINS; port++) begin
      flush_edges = latency(port) > flush_edges ? latency(port) : flush_edges;
    end
    $display("[%0t] scan shift: load, %0d edges", $time, flush_edges);
    shift(flush_edges);
    idle();
    check_load("load");

    // Flush the loaded bits out while a second stretch of the pattern goes in
    // Stop for a flop check after every stretch. Two flops that the chain definitions give in the wrong order
    // are caught only where their bits differ, so each check halves the chance of missing them.
    $display("[%0t] scan shift: flush, %0d edges with %0d flop checks", $time, flush_edges, FLUSH_CHECKS);
    for (int stretch = 1; stretch <= FLUSH_CHECKS; stretch++) begin
      shift(stretch * flush_edges / FLUSH_CHECKS - (stretch - 1) * flush_edges / FLUSH_CHECKS);
      idle();
      check_load($sformatf("flush check %0d", stretch));
    end
    check_edges("shift", edges, edges);
    strobe();

    // Capture with the chains' contents known
    for (int port = 0; port < CHAINS; port++) begin
      loaded[port] = flop_state[port];
    end
    scan_en = 1'b0;
    capturing = 1'b1;
    repeat (24) @(posedge clk);
    capturing = 1'b0;
    read_flops();
    for (int port = 0; port < CHAINS; port++) begin
      captured[port] = flop_state[port];
    end
    scan_en = 1'b1;
    idle();
    check_edges("capture", 2, 1);
    $display("[%0t] scan shift: capture: SE of every flop read at %0d group clock edges, %0d not 0", $time,
             enable_checks, enable_faults);
    mismatches += enable_faults;
    check_capture_effect();
    write_capture(capture_path);

    // Unload the captured state, then check that the chains still shift the pattern
    capture_edge = edges;
    valid_from = edges + 1;
    start_edges = edges;
    $display("[%0t] scan shift: unload, %0d edges", $time, flush_edges + 8);
    shift(flush_edges + 8);
    idle();
    strobe();
    check_edges("unload", edges - start_edges, edges - start_edges);

    // Leave shift mode
    idle();
    scan_en = 1'b0;
    idle();
    test_mode = 1'b0;

    $display("[%0t] scan shift: %0d scan_out bits compared (%0d of them unknown in the captured state), %0d mismatches",
             $time, compared, unknown_compared, mismatches);
    if (mismatches != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "scan shift: %0d mismatches", mismatches);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
