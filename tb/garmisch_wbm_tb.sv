// Garmisch-WBM top-level testbench

`timescale 1ns / 1ps

module garmisch_wbm_tb;

  import wbm_ref_pkg::*;
  import wbm_tb_pkg::*;

  // Register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h04;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_HIT = 8'h10;
  localparam bit [7:0] REG_ALLOC = 8'h14;
  localparam bit [7:0] REG_FULL_WRITE = 8'h18;
  localparam bit [7:0] REG_VICTIM = 8'h1C;
  localparam bit [7:0] REG_RMW = 8'h20;
  localparam bit [7:0] REG_CORRECTED = 8'h24;
  localparam bit [7:0] REG_UNCORRECTABLE = 8'h28;
  localparam bit [7:0] REG_STALE = 8'h2C;
  localparam bit [7:0] REG_TAG_CORRECTED = 8'h30;
  localparam bit [7:0] REG_TAG_UNCORRECTABLE = 8'h34;

  // Sampling offsets inside a cycle
  localparam realtime SETTLE = 0.020;
  localparam realtime AXI_DRIVE = 0.250;
  localparam realtime AXI_MONITOR = 0.300;

  localparam int WAIT_LIMIT = 20000;
  localparam int STALL_LIMIT = 4000;
  localparam int QUIET_GAP = 200;

  // Evictions that one ingress holds behind a held head, the head included
  localparam int INGRESS_DEPTH = 3;


  // Clocks, resets and test inputs
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;
  wire axi_clk_out;

  // Mesh channels
  logic ev_valid [2];
  wire ev_ready [2];
  logic [45:0] ev_addr [2];
  logic [63:0] ev_mask [2];
  logic [511:0] ev_data [2];

  // Memory controller
  wire mcw_valid;
  logic mcw_ready = 1'b0;
  wire [39:0] mcw_addr;
  wire [7:0] mcw_wen;
  wire [511:0] mcw_data;
  wire [63:0] mcw_ecc;
  wire mcr_valid;
  logic mcr_ready = 1'b0;
  wire [39:0] mcr_addr;
  wire [7:0] mcr_wmask;
  wire [11:0] mcr_tag;
  logic mcd_valid = 1'b0;
  wire mcd_ready;
  logic [11:0] mcd_tag = '0;
  logic [511:0] mcd_data = '0;
  logic [63:0] mcd_ecc = '0;

  // AXI4-Lite
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  garmisch_wbm dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_clk_out(axi_clk_out),
    .ev0_valid(ev_valid[0]),
    .ev0_ready(ev_ready[0]),
    .ev0_addr(ev_addr[0]),
    .ev0_mask(ev_mask[0]),
    .ev0_data(ev_data[0]),
    .ev1_valid(ev_valid[1]),
    .ev1_ready(ev_ready[1]),
    .ev1_addr(ev_addr[1]),
    .ev1_mask(ev_mask[1]),
    .ev1_data(ev_data[1]),
    .mcw_valid(mcw_valid),
    .mcw_ready(mcw_ready),
    .mcw_addr(mcw_addr),
    .mcw_wen(mcw_wen),
    .mcw_data(mcw_data),
    .mcw_ecc(mcw_ecc),
    .mcr_valid(mcr_valid),
    .mcr_ready(mcr_ready),
    .mcr_addr(mcr_addr),
    .mcr_wmask(mcr_wmask),
    .mcr_tag(mcr_tag),
    .mcd_valid(mcd_valid),
    .mcd_ready(mcd_ready),
    .mcd_tag(mcd_tag),
    .mcd_data(mcd_data),
    .mcd_ecc(mcd_ecc),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // Bench state
  wbm_model model;
  wbm_traffic traffic;
  string test_name;
  int seed;
  real period_ns;
  int cycle;
  int errors;
  event cycle_done;

  bit core_armed;
  bit axi_armed;
  bit garbage_phase;
  int core_fall_cycle = -1000;
  int core_rise_cycle = -1000;
  int axi_fall_cycle = -1000;
  int axi_rise_cycle = -1000;
  int axi_cycle;
  bit core_held;
  bit axi_held;
  bit ready_seen [2];
  bit mcd_ready_seen;

  // Traffic
  eviction_t ev_queue [2][$];
  eviction_t ev_current [2];
  bit ev_offering [2];
  bit ev_accept [2];
  int ev_gap_left [2];
  int ev_accepted [2];
  int ev_accept_cycle [2];
  int accepted_total;
  int last_progress;
  int set_accept_cycle [BANKS * SETS];
  int flips_applied = 0;

  int generate_mode [2];

  // Memory controller model
  int latency_min = 20;
  int latency_max = 20;
  int mcw_ready_pct = 100;
  int mcw_ready_every = 0;
  int mcr_ready_pct = 100;
  int mcd_gap_pct = 0;
  bit out_of_order;
  bit hold_line [line_addr_t];
  bit read_seen_line [line_addr_t];
  wbm_read read_queue [$];
  wbm_read response;
  bit mcw_accept;
  bit mcr_accept;
  bit mcd_accept;
  bit prev_mcw_valid;
  bit prev_mcr_valid;
  bit [39:0] prev_mcw_addr;
  bit [7:0] prev_mcw_wen;
  bit [511:0] prev_mcw_data;
  bit [63:0] prev_mcw_ecc;
  bit [39:0] prev_mcr_addr;
  bit [7:0] prev_mcr_wmask;
  bit [11:0] prev_mcr_tag;

  // AXI4-Lite master and monitor
  bit axi_abort;
  int axi_bready_pct = 100;
  int axi_rready_pct = 100;
  int axi_writes_open;
  int axi_reads_open;
  bit prev_bvalid;
  bit prev_b_accept;
  bit [1:0] prev_bresp;
  bit prev_rvalid;
  bit prev_r_accept;
  bit [31:0] prev_rdata;
  bit [1:0] prev_rresp;
  int merge_words;

  // Rising edges of clk, numbered by the cycle whose sample comes before them: the last
  // edge at which s_axi_bvalid rose, and the last edge that accepted a write on mcw_
  int bvalid_rise_edge;
  int mcw_accept_edge;

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void progress(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic int total_errors();
    return errors + model.errors;
  endfunction

  // Clocks
  initial begin
    int total_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    total_ps = int'(period_ns * 1000.0);
    low_ps = total_ps / 2;
    forever begin
      #(real'(low_ps) / 1000.0) clk = 1'b1;
      #(real'(total_ps - low_ps) / 1000.0) clk = 1'b0;
    end
  end

  // The test-mode case stops scan_clk low between shift bursts
  bit scan_clk_run = 1'b1;

  initial begin
    forever begin
      #5.0;
      if (scan_clk_run || scan_clk) scan_clk = ~scan_clk;
    end
  end

  task automatic send(int channel, line_addr_t line, bit [63:0] mask, int not_before = 0);
    eviction_t item;
    item = traffic.make_eviction(line, mask);
    item.not_before = not_before;
    ev_queue[channel].push_back(item);
  endtask

  // Channel driver
  task automatic drive_channel(int channel);
    if (ev_offering[channel] && ev_accept[channel]) ev_offering[channel] = 1'b0;
    if (!ev_offering[channel]) begin
      if (ev_gap_left[channel] > 0) begin
        ev_gap_left[channel]--;
      end else if (ev_queue[channel].size() > 0) begin
        if (ev_queue[channel][0].not_before <= cycle) begin
          if (ev_queue[channel][0].gap > 0) begin
            ev_gap_left[channel] = ev_queue[channel][0].gap - 1;
            ev_queue[channel][0].gap = 0;
          end else begin
            ev_current[channel] = ev_queue[channel].pop_front();
            ev_offering[channel] = 1'b1;
          end
        end
      end else if (generate_mode[channel] != 0) begin
        ev_current[channel] = traffic.generated(channel);
        if (ev_current[channel].gap > 0) begin
          ev_gap_left[channel] = ev_current[channel].gap - 1;
          ev_current[channel].gap = 0;
          ev_queue[channel].push_front(ev_current[channel]);
        end else begin
          ev_offering[channel] = 1'b1;
        end
      end
    end
    ev_valid[channel] = ev_offering[channel];
    if (ev_offering[channel]) begin
      ev_addr[channel] = ev_current[channel].addr;
      ev_mask[channel] = ev_current[channel].mask;
      ev_data[channel] = ev_current[channel].data;
    end else begin
      ev_addr[channel] = {$urandom(), 14'($urandom())};
      ev_mask[channel] = {$urandom(), $urandom()};
      ev_data[channel] = traffic.random_data();
    end
  endtask

  function automatic bit channels_idle();
    for (int c = 0; c < 2; c++) begin
      if (ev_offering[c] || ev_queue[c].size() > 0 || ev_gap_left[c] > 0 || generate_mode[c] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Memory controller driver
  task automatic drive_memory();
    mcw_ready = mcw_ready_every > 0 ? cycle % mcw_ready_every == 0 : traffic.percent(mcw_ready_pct);
    mcr_ready = traffic.percent(mcr_ready_pct);
    if (response != null && mcd_accept) response = null;
    if (response == null && !traffic.percent(mcd_gap_pct)) begin
      int chosen;
      int eligible;
      chosen = -1;
      eligible = 0;
      foreach (read_queue[i]) begin
        if (read_queue[i].due_cycle <= cycle && !hold_line.exists(read_queue[i].line)) begin
          eligible++;
          if (chosen < 0 || (out_of_order && $urandom_range(1, eligible) == 1)) chosen = i;
        end
      end
      if (chosen >= 0) begin
        response = read_queue[chosen];
        read_queue.delete(chosen);
      end
    end
    mcd_valid = response != null;
    if (response != null) begin
      mcd_tag = response.tag;
      mcd_data = response.data;
      mcd_ecc = response.check;
    end else begin
      mcd_tag = 12'($urandom());
      mcd_data = traffic.random_data();
      mcd_ecc = {$urandom(), $urandom()};
    end
  endtask

  // Functional inputs idle while a test mode runs
  bit test_active;

  task automatic drive_test_idle();
    for (int c = 0; c < 2; c++) begin
      ev_valid[c] = 1'b0;
      ev_accept[c] = 1'b0;
    end
    mcw_ready = 1'b0;
    mcr_ready = 1'b0;
    mcd_valid = 1'b0;
    mcw_accept = 1'b0;
    mcr_accept = 1'b0;
    mcd_accept = 1'b0;
  endtask

  // Garbage on every input before the first reset
  task automatic drive_garbage();
    for (int c = 0; c < 2; c++) begin
      ev_valid[c] = 1'($urandom());
      ev_addr[c] = {$urandom(), 14'($urandom())};
      ev_mask[c] = {$urandom(), $urandom()};
      ev_data[c] = traffic.random_data();
    end
    mcw_ready = 1'($urandom());
    mcr_ready = 1'($urandom());
    mcd_valid = 1'($urandom());
    mcd_tag = 12'($urandom());
    mcd_data = traffic.random_data();
    mcd_ecc = {$urandom(), $urandom()};
    s_axi_awvalid = 1'($urandom());
    s_axi_awaddr = 8'($urandom());
    s_axi_wvalid = 1'($urandom());
    s_axi_wdata = $urandom();
    s_axi_wstrb = 4'($urandom());
    s_axi_bready = 1'($urandom());
    s_axi_arvalid = 1'($urandom());
    s_axi_araddr = 8'($urandom());
    s_axi_rready = 1'($urandom());
  endtask

  // Core-domain reset windows, counted in samples
  function automatic bit core_zero_window();
    return core_held ? (cycle >= core_fall_cycle + 4) : (cycle <= core_rise_cycle + 1);
  endfunction

  function automatic bit core_relaxed();
    return core_held || cycle <= core_rise_cycle + 1;
  endfunction

  // Sample outputs; every handshake found here happens at the next rising edge
  task automatic sample_core();
    bit relaxed;
    relaxed = core_relaxed();

    if (core_armed && !garbage_phase) begin

      if (model.verbose && core_held && cycle <= core_fall_cycle + 6) begin
        progress($sformatf("%0d samples after rst_n fell: ev_ready %b%b mcw_valid %b mcr_valid %b mcd_ready %b",
                           cycle - core_fall_cycle, ev_ready[1], ev_ready[0], mcw_valid, mcr_valid, mcd_ready));
      end

      // Check outputs that a reset must hold at 0
      if (core_zero_window()) begin
        for (int c = 0; c < 2; c++) if (ev_ready[c] !== 1'b0) fail($sformatf("ev%0d_ready is %b during core reset", c, ev_ready[c]));
        if (mcw_valid !== 1'b0) fail("mcw_valid is not 0 during core reset");
        if (mcr_valid !== 1'b0) fail("mcr_valid is not 0 during core reset");
        if (mcd_ready !== 1'b0) fail("mcd_ready is not 0 during core reset");
      end

      // Check that ready rises after release
      if (!core_held && cycle > core_rise_cycle + 1 && cycle <= core_rise_cycle + 9) begin
        for (int c = 0; c < 2; c++) if (ev_ready[c] === 1'b1) ready_seen[c] = 1'b1;
        if (mcd_ready === 1'b1) mcd_ready_seen = 1'b1;
        if (cycle == core_rise_cycle + 9) begin
          for (int c = 0; c < 2; c++) if (!ready_seen[c]) fail($sformatf("ev%0d_ready did not rise within 8 cycles of release", c));
          if (!mcd_ready_seen) fail("mcd_ready did not rise within 8 cycles of release");
        end
      end

      // Check valid and payload held until accepted
      if (!relaxed) begin
        if (prev_mcw_valid && !mcw_accept) begin
          if (mcw_valid !== 1'b1) fail("mcw_valid dropped before it was accepted");
          else if (mcw_addr !== prev_mcw_addr || mcw_wen !== prev_mcw_wen || mcw_data !== prev_mcw_data || mcw_ecc !== prev_mcw_ecc) begin
            fail("mcw_ payload changed before it was accepted");
          end
        end
        if (prev_mcr_valid && !mcr_accept) begin
          if (mcr_valid !== 1'b1) fail("mcr_valid dropped before it was accepted");
          else if (mcr_addr !== prev_mcr_addr || mcr_wmask !== prev_mcr_wmask || mcr_tag !== prev_mcr_tag) begin
            fail("mcr_ payload changed before it was accepted");
          end
        end
        if (mcw_valid !== 1'b0 && mcw_valid !== 1'b1) fail("mcw_valid is unknown");
        if (mcr_valid !== 1'b0 && mcr_valid !== 1'b1) fail("mcr_valid is unknown");
        if (scan_en === 1'b0 && scan_out !== '0) fail($sformatf("scan_out %h while scan_en is 0", scan_out));
      end
    end

    // Handshakes at the coming edge
    for (int c = 0; c < 2; c++) ev_accept[c] = ev_valid[c] && ev_ready[c] === 1'b1;
    mcw_accept = mcw_valid === 1'b1 && mcw_ready;
    mcr_accept = mcr_valid === 1'b1 && mcr_ready;
    mcd_accept = mcd_valid && mcd_ready === 1'b1;

    if (core_armed && !garbage_phase) begin
      for (int c = 0; c < 2; c++) begin
        if (ev_accept[c]) begin
          set_accept_cycle[bank_of(ev_addr[c][45:6]) * SETS + set_of(ev_addr[c][45:6])] = cycle;
          model.accept_eviction(c, ev_addr[c][45:6], ev_mask[c], ev_data[c]);
          ev_accepted[c]++;
          ev_accept_cycle[c] = cycle;
          accepted_total++;
          last_progress = cycle;
        end
      end
      if (mcw_accept) begin
        model.memory_write(mcw_addr, mcw_wen, mcw_data, mcw_ecc);
        mcw_accept_edge = cycle;
        last_progress = cycle;
      end
      if (mcr_accept) begin
        wbm_read read;
        read = model.memory_read(mcr_addr, mcr_wmask, mcr_tag);
        read.due_cycle = cycle + $urandom_range(latency_min, latency_max);
        read_queue.push_back(read);
        read_seen_line[mcr_addr] = 1'b1;
        last_progress = cycle;
      end
      if (mcd_accept) begin
        model.memory_response(response);
        last_progress = cycle;
      end
    end

    prev_mcw_valid = mcw_valid === 1'b1;
    prev_mcw_addr = mcw_addr;
    prev_mcw_wen = mcw_wen;
    prev_mcw_data = mcw_data;
    prev_mcw_ecc = mcw_ecc;
    prev_mcr_valid = mcr_valid === 1'b1;
    prev_mcr_addr = mcr_addr;
    prev_mcr_wmask = mcr_wmask;
    prev_mcr_tag = mcr_tag;
  endtask

  // Core cycle: drive after the falling edge, then sample
  initial begin
    for (int c = 0; c < 2; c++) begin
      ev_valid[c] = 1'b0;
      ev_addr[c] = '0;
      ev_mask[c] = '0;
      ev_data[c] = '0;
    end
    forever begin
      @(negedge clk);
      cycle++;
      if (model != null) model.cycle = cycle;
      if (garbage_phase) begin
        drive_garbage();
      end else if (test_active) begin
        drive_test_idle();
      end else begin
        drive_channel(0);
        drive_channel(1);
        drive_memory();
      end
      #(SETTLE);
      if (model != null && !test_active) sample_core();
      -> cycle_done;
    end
  end

  // Quiet points and watchdog
  int cycle_limit = 60000;
  int error_limit = 30;
  int last_accept = 0;
  bit quiet;
  initial begin
    forever begin
      @(cycle_done);
      if (ev_accept[0] || ev_accept[1]) last_accept = cycle;
      if (channels_idle() && hold_line.size() == 0 && cycle - last_accept >= 40 && model.pending_total == 0 && model.line_read.size() == 0) begin
        if (!quiet) model.quiet_point();
        quiet = 1'b1;
      end else begin
        quiet = 1'b0;
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
        finish_run();
      end
      if (core_armed && !core_held && cycle - last_progress > STALL_LIMIT && (!channels_idle() || read_queue.size() > 0 || response != null)) begin
        fail($sformatf("watchdog: no progress for %0d cycles with work pending", STALL_LIMIT));
        finish_run();
      end
      if (total_errors() >= error_limit) begin
        $display("BENCH: stopping after %0d errors", total_errors());
        finish_run();
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // AXI4-Lite domain
  task automatic axi_step();
    @(posedge axi_clk_out);
    #(AXI_DRIVE);
  endtask

  function automatic bit axi_zero_window();
    return axi_held ? (axi_cycle >= axi_fall_cycle + 5) : (axi_cycle <= axi_rise_cycle + 1);
  endfunction

  initial begin
    forever begin
      @(posedge axi_clk_out);
      #(AXI_MONITOR);
      axi_cycle++;
      if (axi_armed && !garbage_phase && !test_active) begin
        bit relaxed;
        bit aw_accept;
        bit w_accept;
        bit b_accept;
        bit ar_accept;
        bit r_accept;
        relaxed = axi_held || axi_cycle <= axi_rise_cycle + 1;
        if (axi_zero_window()) begin
          if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0) begin
            fail($sformatf("AXI4-Lite ready/valid outputs not 0 during axi reset (aw %b w %b b %b ar %b r %b)",
                           s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
          end
        end
        aw_accept = s_axi_awvalid && s_axi_awready === 1'b1;
        w_accept = s_axi_wvalid && s_axi_wready === 1'b1;
        b_accept = s_axi_bvalid === 1'b1 && s_axi_bready;
        ar_accept = s_axi_arvalid && s_axi_arready === 1'b1;
        r_accept = s_axi_rvalid === 1'b1 && s_axi_rready;
        if (!relaxed) begin
          if (s_axi_awready !== s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
          if (aw_accept != w_accept) fail("AXI write address and data accepted in different cycles");
          if (prev_bvalid && !prev_b_accept && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prev_bresp)) fail("AXI B response dropped or changed before accepted");
          if (prev_rvalid && !prev_r_accept && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== prev_rdata || s_axi_rresp !== prev_rresp)) fail("AXI R response dropped or changed before accepted");
          if (s_axi_bvalid === 1'b1 && axi_writes_open == 0) fail("AXI B response without a write");
          if (s_axi_rvalid === 1'b1 && axi_reads_open == 0) fail("AXI R response without a read");
          if (aw_accept && axi_writes_open > 0) fail("AXI write accepted while the previous one is unanswered");
          if (ar_accept && axi_reads_open > 0) fail("AXI read accepted while the previous one is unanswered");
        end
        if (aw_accept) axi_writes_open++;
        if (ar_accept) axi_reads_open++;
        if (b_accept && axi_writes_open > 0) axi_writes_open--;
        if (r_accept && axi_reads_open > 0) axi_reads_open--;
        if (s_axi_bvalid === 1'b1 && !prev_bvalid) bvalid_rise_edge = cycle;
        prev_bvalid = s_axi_bvalid === 1'b1;
        prev_b_accept = b_accept;
        prev_bresp = s_axi_bresp;
        prev_rvalid = s_axi_rvalid === 1'b1;
        prev_r_accept = r_accept;
        prev_rdata = s_axi_rdata;
        prev_rresp = s_axi_rresp;
      end
    end
  end

  // Edges of the forwarded AXI4-Lite clock and of the shift clock
  int axi_rises;
  int axi_falls;
  int scan_rises;

  // Phase of the forwarded clock after each power-on reset
  // The end of a power-on reset sets the divider's phase, so axi_clk_out rises an even or an odd count of clk
  // cycles after every such release alike. The count is taken eight cycles on, once the phase is set.
  int phase_watch_cycle = -1;
  int phase_parities [$];

  function automatic void note_power_on_end();
    if (core_held && axi_held && phase_watch_cycle < 0) phase_watch_cycle = cycle;
  endfunction

  initial begin
    forever begin
      @(posedge axi_clk_out);
      axi_rises++;
      if (phase_watch_cycle >= 0 && cycle >= phase_watch_cycle + 8) begin
        phase_parities.push_back((cycle - phase_watch_cycle) % 2);
        phase_watch_cycle = -1;
      end
    end
  end

  initial begin
    forever begin
      @(negedge axi_clk_out);
      axi_falls++;
    end
  end

  initial begin
    forever begin
      @(posedge scan_clk);
      scan_rises++;
    end
  end

  task automatic axi_write_transfer(input bit [7:0] addr, input bit [31:0] data, input bit [3:0] strb,
                                    output bit [1:0] resp, output bit done,
                                    input int aw_delay, input int w_delay);
    bit aw_done;
    bit w_done;
    int count;
    aw_done = 1'b0;
    w_done = 1'b0;
    done = 1'b0;
    resp = 2'b11;
    count = 0;
    while (!(aw_done && w_done)) begin
      axi_step();
      if (axi_abort) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      s_axi_awvalid = !aw_done && count >= aw_delay;
      s_axi_awaddr = addr;
      s_axi_wvalid = !w_done && count >= w_delay;
      s_axi_wdata = data;
      s_axi_wstrb = strb;
      #(SETTLE);
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
      count++;
      if (count > 500) begin
        fail($sformatf("AXI write to %h not accepted", addr));
        return;
      end
    end
    count = 0;
    forever begin
      axi_step();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      if (axi_abort) return;
      s_axi_bready = traffic.percent(axi_bready_pct);
      #(SETTLE);
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        resp = s_axi_bresp;
        done = 1'b1;
        return;
      end
      count++;
      if (count > 500) begin
        fail($sformatf("AXI write to %h got no response", addr));
        return;
      end
    end
  endtask

  task automatic axi_read_transfer(input bit [7:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit done);
    int count;
    done = 1'b0;
    resp = 2'b11;
    data = '0;
    count = 0;
    forever begin
      axi_step();
      if (axi_abort) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      s_axi_arvalid = 1'b1;
      s_axi_araddr = addr;
      #(SETTLE);
      if (s_axi_arready === 1'b1) break;
      count++;
      if (count > 500) begin
        fail($sformatf("AXI read of %h not accepted", addr));
        return;
      end
    end
    count = 0;
    forever begin
      axi_step();
      s_axi_arvalid = 1'b0;
      if (axi_abort) return;
      s_axi_rready = traffic.percent(axi_rready_pct);
      #(SETTLE);
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        done = 1'b1;
        return;
      end
      count++;
      if (count > 500) begin
        fail($sformatf("AXI read of %h got no response", addr));
        return;
      end
    end
  endtask

  // One process runs every write and one every read, so that each transfer task exists once in the
  // compiled bench; inlining it at every call site made the C++ take minutes to compile.
  bit [7:0] write_addr;
  bit [31:0] write_data;
  bit [3:0] write_strb;
  int write_aw_delay;
  int write_w_delay;
  bit [1:0] write_resp;
  bit write_done;
  bit write_busy;
  bit [7:0] read_addr;
  bit [31:0] read_data;
  bit [1:0] read_resp;
  bit read_done;
  bit read_busy;

  initial begin
    forever begin
      wait (write_busy);
      axi_write_transfer(write_addr, write_data, write_strb, write_resp, write_done, write_aw_delay, write_w_delay);
      if (model.verbose) progress($sformatf("AXI write %h data %h strobe %b: done %b response %b", write_addr, write_data, write_strb, write_done, write_resp));
      write_busy = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (read_busy);
      axi_read_transfer(read_addr, read_data, read_resp, read_done);
      if (model.verbose) progress($sformatf("AXI read %h: data %h done %b response %b", read_addr, read_data, read_done, read_resp));
      read_busy = 1'b0;
    end
  end

  task automatic axi_write(input bit [7:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           output bit [1:0] resp, output bit done,
                           input int aw_delay = 0, input int w_delay = 0);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_busy = 1'b1;
    wait (!write_busy);
    resp = write_resp;
    done = write_done;
  endtask

  task automatic axi_read(input bit [7:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit done);
    read_addr = addr;
    read_busy = 1'b1;
    wait (!read_busy);
    data = read_data;
    resp = read_resp;
    done = read_done;
  endtask

  // Register access that must complete with OKAY
  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    if (!done) fail($sformatf("register read of %h did not complete", addr));
    else if (resp != 2'b00) fail($sformatf("register read of %h: response %b", addr, resp));
  endtask

  task automatic reg_write(input bit [7:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF);
    bit [1:0] resp;
    bit done;
    axi_write(addr, data, strb, resp, done);
    if (!done) fail($sformatf("register write of %h did not complete", addr));
    else if (resp != 2'b00) fail($sformatf("register write of %h: response %b", addr, resp));
  endtask

  task automatic read_status(output bit [31:0] status);
    reg_read(REG_STATUS, status);
    if (status[2] && !model.line_lost) fail("STATUS.LINE_LOST set, but no line has been lost to its tag");
    if (status[7:3] != 0 || status[15:13] != 0 || status[23:21] != 0) fail($sformatf("STATUS reserved bits set: %h", status));
    if (status[12:8] > 16) fail($sformatf("STATUS tracker entries %0d", status[12:8]));
    if (status[20:16] > 16) fail($sformatf("STATUS RMW slots %0d", status[20:16]));
  endtask

  // Resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_held = 1'b1;
    core_fall_cycle = cycle;
  endtask

  task automatic core_reset_release(bit power_on_reset);
    note_power_on_end();
    rst_n = 1'b1;
    core_held = 1'b0;
    core_rise_cycle = cycle;
    ready_seen[0] = 1'b0;
    ready_seen[1] = 1'b0;
    mcd_ready_seen = 1'b0;
    prev_mcw_valid = 1'b0;
    prev_mcr_valid = 1'b0;
    model.core_reset(power_on_reset);
    core_armed = 1'b1;
  endtask

  task automatic axi_reset_assert();
    if (model.verbose) progress("axi_aresetn asserted");
    axi_aresetn = 1'b0;
    axi_held = 1'b1;
    axi_abort = 1'b1;
    axi_fall_cycle = axi_cycle;
  endtask

  task automatic axi_reset_release();
    note_power_on_end();
    axi_aresetn = 1'b1;
    axi_held = 1'b0;
    axi_rise_cycle = axi_cycle;
    axi_writes_open = 0;
    axi_reads_open = 0;
    prev_bvalid = 1'b0;
    prev_rvalid = 1'b0;
    axi_abort = 1'b0;
    axi_armed = 1'b1;
  endtask

  // Both resets at the minimum length; the controller is reset with the block
  task automatic power_on_reset(int length = 16);
    core_reset_assert();
    axi_reset_assert();
    drop_reads();
    wait_cycles(length);
    core_reset_release(1'b1);
    axi_reset_release();
    wait_cycles(10);
  endtask

  task automatic drop_reads();
    read_queue.delete();
    response = null;
  endtask

  // Wait helpers
  task automatic wait_channels_idle();
    int start;
    start = cycle;
    while (!channels_idle()) begin
      wait_cycles(1);
      if (cycle - start > WAIT_LIMIT) begin
        fail("channels never drained");
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(int channel, int count);
    int start;
    start = cycle;
    while (ev_accepted[channel] < count) begin
      wait_cycles(1);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("channel %0d never accepted eviction %0d", channel, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_read_of(line_addr_t line);
    int start;
    start = cycle;
    while (!read_seen_line.exists(line)) begin
      wait_cycles(1);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("no read of line %h", line));
        finish_run();
      end
    end
  endtask

  task automatic wait_reads_done();
    int start;
    start = cycle;
    while (read_queue.size() > 0 || response != null) begin
      wait_cycles(1);
      if (cycle - start > WAIT_LIMIT) begin
        fail("read responses never all accepted");
        finish_run();
      end
    end
  endtask

  task automatic wait_flush_idle();
    bit [31:0] status;
    int start;
    start = cycle;
    forever begin
      read_status(status);
      if (!status[0]) break;
      if (cycle - start > WAIT_LIMIT) begin
        fail("FLUSH_BUSY never cleared");
        finish_run();
      end
      wait_cycles(8);
    end
  endtask

  // FLUSH with traffic stopped
  bit settle_before_flush;

  task automatic quiet_flush(bit expect_busy = 1'b0);
    bit [31:0] status;
    wait_channels_idle();
    if (settle_before_flush) wait_cycles(200);
    wait_flush_idle();
    reg_write(REG_CTRL, 32'h1);
    model.flush();
    if (expect_busy) begin
      read_status(status);
      if (!status[0]) fail("FLUSH_BUSY not set after FLUSH");
    end
    wait_flush_idle();
    wait_reads_done();
    wait_cycles(4);

    // Compare memory with the acceptance order once FLUSH_BUSY is clear
    void'(model.final_check());
  endtask

  task automatic clear_counters();
    reg_write(REG_CTRL, 32'h2);
    model.clear_counters();
  endtask

  // Counters against the model
  // One process compares every set of counters, so that its register reads exist once in the compiled bench
  string counters_where;
  bit counters_busy = 1'b0;

  initial begin
    forever begin
      wait (counters_busy);
      compare_counters(counters_where);
      counters_busy = 1'b0;
    end
  end

  task automatic check_counters(string where);
    counters_where = where;
    counters_busy = 1'b1;
    wait (!counters_busy);
  endtask

  task automatic compare_counters(string where);
    bit [31:0] tag_corrected;
    bit [31:0] tag_uncorrectable;
    bit [31:0] status;
    bit [31:0] hit;
    bit [31:0] alloc;
    bit [31:0] full;
    bit [31:0] victim;
    bit [31:0] rmw;
    bit [31:0] corrected;
    bit [31:0] uncorrectable;
    bit [31:0] stale;
    reg_read(REG_HIT, hit);
    reg_read(REG_ALLOC, alloc);
    reg_read(REG_FULL_WRITE, full);
    reg_read(REG_VICTIM, victim);
    reg_read(REG_RMW, rmw);
    reg_read(REG_CORRECTED, corrected);
    reg_read(REG_UNCORRECTABLE, uncorrectable);
    reg_read(REG_STALE, stale);
    progress($sformatf("%s counters: hit %0d alloc %0d full %0d victim %0d rmw %0d corrected %0d uncorrectable %0d stale %0d",
                       where, hit, alloc, full, victim, rmw, corrected, uncorrectable, stale));
    if (model.exact()) begin
      if (hit != model.hit_count) fail($sformatf("%s: HIT_COUNT %0d, model %0d", where, hit, model.hit_count));
      if (alloc != model.alloc_count) fail($sformatf("%s: ALLOC_COUNT %0d, model %0d", where, alloc, model.alloc_count));
      if (full != model.full_write_count) fail($sformatf("%s: FULL_WRITE_COUNT %0d, model %0d", where, full, model.full_write_count));
      if (victim != model.victim_count) fail($sformatf("%s: VICTIM_COUNT %0d, model %0d", where, victim, model.victim_count));
      if (rmw != model.rmw_count) fail($sformatf("%s: RMW_COUNT %0d, model %0d", where, rmw, model.rmw_count));
    end else begin
      progress("banks not predicted exactly; checking counter sums only");
    end
    if (hit + alloc + full != model.evictions_since_clear) begin
      fail($sformatf("%s: HIT+ALLOC+FULL_WRITE = %0d, evictions accepted %0d", where, hit + alloc + full, model.evictions_since_clear));
    end
    if (full + victim != model.writes_since_clear) begin
      fail($sformatf("%s: FULL_WRITE+VICTIM = %0d, writes on mcw_ %0d", where, full + victim, model.writes_since_clear));
    end
    if (rmw != model.reads_since_clear) fail($sformatf("%s: RMW_COUNT %0d, reads on mcr_ %0d", where, rmw, model.reads_since_clear));
    if (corrected != model.corrected_count) fail($sformatf("%s: ECC_CORRECTED %0d, model %0d", where, corrected, model.corrected_count));
    if (uncorrectable != model.uncorrectable_count) fail($sformatf("%s: ECC_UNCORRECTABLE %0d, model %0d", where, uncorrectable, model.uncorrectable_count));
    if (stale != model.stale_count) fail($sformatf("%s: STALE_RESPONSES %0d, model %0d", where, stale, model.stale_count));

    // Tag check counters and the lost-line flag
    reg_read(REG_TAG_CORRECTED, tag_corrected);
    reg_read(REG_TAG_UNCORRECTABLE, tag_uncorrectable);
    read_status(status);
    if (tag_corrected != 0 || tag_uncorrectable != 0 || status[2] || model.tag_corrected_count != 0 || model.line_lost) begin
      progress($sformatf("%s tag counters: corrected %0d uncorrectable %0d, LINE_LOST %b", where, tag_corrected, tag_uncorrectable, status[2]));
    end
    if (tag_corrected != model.tag_corrected_count) fail($sformatf("%s: TAG_CORRECTED %0d, model %0d", where, tag_corrected, model.tag_corrected_count));
    if (tag_uncorrectable != model.tag_uncorrectable_count) fail($sformatf("%s: TAG_UNCORRECTABLE %0d, model %0d", where, tag_uncorrectable, model.tag_uncorrectable_count));
    if (status[2] != model.line_lost) fail($sformatf("%s: STATUS.LINE_LOST %b, model %b", where, status[2], model.line_lost));
  endtask

  // Final flush, memory compare and idle checks
  task automatic final_checks(bit counters = 1'b1);
    bit [31:0] status;
    int lines;
    int writes;
    for (int c = 0; c < 2; c++) generate_mode[c] = 0;
    quiet_flush();
    read_status(status);
    if (status[12:8] != 0 || status[20:16] != 0) fail($sformatf("block not idle after flush: STATUS %h", status));
    if (status[31:24] != model.epoch) fail($sformatf("STATUS epoch %0d, expected %0d", status[31:24], model.epoch));
    if (status[1]) fail("STATUS.CORE_RESET set after the flush");
    lines = model.golden_data.size();
    progress($sformatf("memory compared: %0d lines, %0d evictions, %0d writes, %0d reads", lines, model.evictions, model.writes, model.reads));
    if (counters) check_counters("final");
    writes = model.writes;
    wait_cycles(40);
    if (model.writes != writes) fail("writes on mcw_ after the final flush completed");
  endtask

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // Read ID and record MERGE_WORDS
  task automatic check_id();
    bit [31:0] id;
    reg_read(REG_ID, id);
    merge_words = id[7:0];
    if (id[31:16] != 16'h4757) fail($sformatf("ID code %h", id[31:16]));
    if (id[15:8] != 8'h01) fail($sformatf("ID version %h", id[15:8]));
    if (merge_words < 4 || merge_words > 8) fail($sformatf("MERGE_WORDS %0d outside 4 to 8", merge_words));
  endtask

  // Runs

  // Fill every way of every set, then measure the sustained rate
  task automatic measure_workload(int latency, int window, output real rate, input bit figures = 1'b1);
    eviction_t items [$];
    int start_count;
    int start_cycle;
    latency_min = latency;
    latency_max = latency;
    traffic.rmw_pct = 33;
    traffic.sets = 16;

    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < 32; set++) begin
        for (int way = 0; way < 4; way++) items.push_back(traffic.make_eviction(traffic.fresh_line_in(bank, set), traffic.random_mask(traffic.percent(33))));
      end
    end
    items.shuffle();
    foreach (items[i]) ev_queue[set_of(items[i].addr[45:6]) / 16].push_back(items[i]);
    progress($sformatf("warm-up: %0d allocations", items.size()));
    wait_channels_idle();
    wait_cycles(30);
    if (model.resident_lines() != 512) fail($sformatf("model holds %0d lines after warm-up", model.resident_lines()));

    progress("both channels saturated with fresh partial lines");
    generate_mode[0] = 1;
    generate_mode[1] = 1;
    wait_cycles(300);
    start_count = accepted_total;
    start_cycle = cycle;
    if (figures) $display("FIGURE window_start_ns %0d", int'($realtime));
    model.timed_rmw = 0;
    model.rmw_to_read = 0;
    model.read_to_answer = 0;
    model.answer_to_write = 0;
    model.timed_plain = 0;
    model.plain_to_write = 0;
    model.timing = 1'b1;
    wait_cycles(window);
    model.timing = 1'b0;
    rate = real'(accepted_total - start_count) * 1000.0 / real'(cycle - start_cycle);
    if (figures) $display("FIGURE window_end_ns %0d", int'($realtime));
    generate_mode[0] = 0;
    generate_mode[1] = 0;
    progress($sformatf("window of %0d cycles: %0d evictions accepted, %0d victims", cycle - start_cycle,
                       accepted_total - start_count, model.victim_count));

    // Report where the written lines spent their cycles, from the acceptance that evicted each one
    if (model.timed_rmw == 0 || model.timed_plain == 0) begin
      fail($sformatf("window completed %0d RMWs and %0d plain writes", model.timed_rmw, model.timed_plain));
    end else begin
      progress($sformatf("RMW, mean cycles over %0d: %0.1f to read accepted, %0.1f to response, %0.1f to merged write accepted",
                         model.timed_rmw, real'(model.rmw_to_read) / model.timed_rmw,
                         real'(model.read_to_answer) / model.timed_rmw, real'(model.answer_to_write) / model.timed_rmw));
      progress($sformatf("plain write, mean cycles over %0d: %0.1f to write accepted", model.timed_plain,
                         real'(model.plain_to_write) / model.timed_plain));
    end
  endtask

  task automatic run_workload();
    real rate;
    check_id();
    measure_workload(20, 3000, rate);
    $display("FIGURE evictions_per_kcycle %0.1f", rate);
    $display("FIGURE merge_words %0d", merge_words);
    if (rate < 1000.0) progress($sformatf("rate %0.1f per 1000 cycles is below one per cycle", rate));
    final_checks();
  endtask

  task automatic run_latency();
    real rate;
    real stated;
    check_id();
    measure_workload(60, 3000, rate);
    stated = 48.0 / (60.0 + 14.0) * 1000.0;
    $display("FIGURE evictions_per_kcycle_latency_60 %0.1f", rate);
    progress($sformatf("stated rate at latency 60: %0.1f per 1000 cycles", stated));
    if (rate < stated * 0.9 || rate > stated * 1.1) fail($sformatf("rate %0.1f outside 10%% of the stated %0.1f", rate, stated));

    // Check the bound for latencies 0 to 8 at one of them. The block gives 988 to 1000 over seeds
    // and latencies there.
    progress("short read latency, where at least 980 evictions per 1000 cycles are stated");
    measure_workload(4, 2000, rate, 1'b0);
    if (rate < 980.0) fail($sformatf("rate %0.1f at latency 4 is below the stated 980", rate));
    else progress($sformatf("rate %0.1f at latency 4 meets the stated 980", rate));
    final_checks();
  endtask

  // Two evictions to one line with overlapping bytes
  task automatic same_line_pair(line_addr_t line, int order, int start);
    bit [63:0] first;
    bit [63:0] second;
    first = traffic.random_mask(1'b1) | 64'h0000_0000_00FF_FF0F;
    second = traffic.random_mask(1'b1) | 64'h0000_0000_00F0_FFFF;
    case (order)
      0: begin send(0, line, first, start); send(1, line, second, start); end
      1: begin send(1, line, first, start); send(0, line, second, start); end
      2: begin send(0, line, first, start); send(1, line, second, start + 1); end
      default: begin send(1, line, first, start); send(0, line, second, start + 1); end
    endcase
  endtask

  // Allocate a line and three more in its set, then push it out with its read held
  task automatic hold_rmw_of(line_addr_t line);
    int bank;
    int set;
    bank = bank_of(line);
    set = set_of(line);
    traffic.used_line[line] = 1'b1;
    send(0, line, traffic.random_mask(1'b1));
    for (int i = 0; i < 3; i++) send(0, traffic.fresh_line_in(bank, set), traffic.random_mask(traffic.percent(50)));
    wait_channels_idle();
    wait_cycles(20);
    hold_line[line] = 1'b1;
    send(0, traffic.fresh_line_in(bank, set), traffic.random_mask(1'b0));
    wait_read_of(line);
  endtask

  // Allocate a line and three more in a fresh set, then push it out with its read held
  task automatic line_with_rmw_held(int bank, int set, output line_addr_t line);
    line = traffic.fresh_line_in(bank, set);
    hold_rmw_of(line);
  endtask

  // Make a line whose address bits are all one value apart from its set, and which lies in the bank that this gives
  function automatic line_addr_t patterned_line(bit ones, int set);
    line_addr_t line;
    line = ones ? '1 : '0;
    line[6:2] = 5'(set);
    return line;
  endfunction

  // Held heads on every tracker entry

  function automatic int held_slot(line_addr_t line);
    foreach (read_queue[i]) if (read_queue[i].line == line) return int'(read_queue[i].tag[3:0]);
    return -1;
  endfunction

  task automatic wait_held_read(line_addr_t line, output int slot);
    int start;
    start = cycle;
    slot = held_slot(line);
    while (slot < 0) begin
      wait_cycles(1);
      slot = held_slot(line);
      if (cycle - start > 2000) begin
        fail($sformatf("no read of line %h while its response is held", line));
        finish_run();
      end
    end
  endtask

  task automatic wait_quiet();
    int start;
    start = cycle;
    while (!quiet) begin
      wait_cycles(1);
      if (cycle - start > WAIT_LIMIT) begin
        fail("block never went quiet");
        finish_run();
      end
    end
  endtask

  function automatic bit set_fresh(int bank_set);
    for (int w = 0; w < WAYS; w++) if (model.way_valid[bank_set * WAYS + w]) return 1'b0;
    return model.pointer[bank_set] == 0;
  endfunction

  // A set takes the allocate-and-push pattern when it is empty from reset or full
  function automatic bit set_ready(int bank_set);
    int valid;
    valid = 0;
    for (int w = 0; w < WAYS; w++) valid += model.way_valid[bank_set * WAYS + w];
    return set_fresh(bank_set) || valid == WAYS;
  endfunction

  function automatic bit next_victim(line_addr_t line);
    int bank_set;
    bank_set = bank_of(line) * SETS + set_of(line);
    for (int w = 0; w < WAYS; w++) if (!model.way_valid[bank_set * WAYS + w]) return 1'b0;
    return model.way_line[bank_set * WAYS + model.pointer[bank_set]] == line;
  endfunction

  // Make the all-ones target of a set, in its own bank where possible
  // Its all-zeros twin is its complement, which lies in the same bank at set 31 - set. Where the pair would
  // land in a kept set, address bits 39:38 move both into the next bank that keeps them out.
  function automatic bit place_target(int set, ref bit kept [int], output line_addr_t line);
    int own;
    int bank;
    line = patterned_line(1'b1, set);
    own = bank_of(line);
    for (int i = 0; i < BANKS; i++) begin
      bank = (own + i) % BANKS;
      if (!kept.exists(bank * SETS + set) && !kept.exists(bank * SETS + 31 - set)) begin
        line[39:38] = line[39:38] ^ 2'(own ^ bank);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Allocate a line and three more in its set, so that the next allocation there pushes it out
  task automatic warm_set(int channel, line_addr_t line);
    send(channel, line, traffic.random_mask(1'b1));
    for (int i = 0; i < 3; i++) send(channel, traffic.fresh_line_in(bank_of(line), set_of(line)), traffic.random_mask(traffic.percent(50)));
  endtask

  // Wait until only the held reads are left in the block
  task automatic wait_drained(int held);
    int start;
    start = cycle;
    while (!channels_idle() || model.pending_total != held || read_queue.size() != held || response != null) begin
      wait_cycles(1);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("block never drained down to %0d held reads", held));
        finish_run();
      end
    end
    wait_cycles(8);
  endtask

  task automatic accepted_within(int channel, int total, int limit, string where);
    int start;
    start = cycle;
    while (ev_accepted[channel] < total) begin
      wait_cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("%s: channel %0d accepted %0d of %0d evictions within %0d cycles", where, channel, ev_accepted[channel], total, limit));
        finish_run();
      end
    end
  endtask

  // Check that the accepted count stays put while a head is held
  task automatic check_held(int channel, int total, string where);
    wait_cycles(60);
    if (ev_accepted[channel] != total) begin
      fail($sformatf("%s: channel %0d accepted %0d evictions while its head was held, expected %0d", where, channel, ev_accepted[channel], total));
    end
  endtask

  // Send full-mask writes to two other banks. A full-mask miss allocates nothing, so no set changes.
  task automatic send_trailers(int channel, int bank, ref bit used_set [int]);
    int bank_set;
    for (int i = 1; i <= INGRESS_DEPTH; i++) begin
      bank_set = ((bank + i) % BANKS) * SETS;
      while (used_set.exists(bank_set)) bank_set++;
      used_set[bank_set] = 1'b1;
      send(channel, traffic.fresh_line_in(bank_set / SETS, bank_set % SETS), '1);
    end
  endtask

  // Hold a head to a line in every tracker entry, from the input and from the skid, on both channels.
  // No filler, target or trailer of the sweep goes to a kept set.
  task automatic held_entries_sweep(ref bit kept [int]);
    line_addr_t targets [32];
    line_addr_t target;
    line_addr_t blocker;
    line_addr_t fillers [$];
    int filler_channel [$];
    bit used_set [int];
    bit filler_slots [int];
    string where;
    int run_latency_min;
    int run_latency_max;
    int cursor;
    int tries;
    int channel;
    int bank;
    int bank_set;
    int slot;
    int count;
    bit [31:0] status;
    bit ones;

    run_latency_min = latency_min;
    run_latency_max = latency_max;
    latency_min = 4;
    latency_max = 4;
    progress("held heads on every tracker entry, read latency 4");

    // Place the targets and keep them out of the random lines
    for (int s = 0; s < 32; s++) begin
      if (!place_target(s, kept, targets[s])) begin
        fail($sformatf("no bank keeps the targets of sets %0d and %0d out of the kept sets", s, 31 - s));
        finish_run();
      end
      traffic.used_line[targets[s]] = 1'b1;
      traffic.used_line[~targets[s]] = 1'b1;
    end

    // Each entry meets an all-ones and an all-zeros target on each channel over the four sweeps.
    // Target 2k+c is all ones apart from a[6:2] = 2k+c and the bank bits, and its all-zeros twin is its
    // complement, so every address bit is 1 in one of the two and 0 in the other.
    cursor = 0;
    for (int sweep = 0; sweep < 4; sweep++) begin
      progress($sformatf("sweep %0d of 4", sweep + 1));
      for (int k = 0; k < 16; k++) begin
        channel = (k + sweep) % 2;
        ones = (k + sweep / 2) % 2 == 0;
        target = ones ? targets[2 * k + channel] : ~targets[2 * k + channel];
        bank = bank_of(target);
        where = $sformatf("entry %0d channel %0d line %h", k, channel, target);
        used_set = kept;
        used_set[bank * SETS + set_of(target)] = 1'b1;
        if (!set_ready(bank * SETS + set_of(target))) fail($sformatf("%s: the target's set is partly filled", where));

        // Pick k filler sets, or one set for the blocker when k is 0
        fillers.delete();
        filler_channel.delete();
        tries = 0;
        while (fillers.size() < (k == 0 ? 1 : k)) begin
          bank_set = cursor;
          cursor = (cursor + 37) % (BANKS * SETS);
          if (++tries > BANKS * SETS) begin
            fail($sformatf("%s: only %0d sets free for fillers", where, fillers.size()));
            finish_run();
          end
          if (used_set.exists(bank_set) || !set_ready(bank_set)) continue;
          used_set[bank_set] = 1'b1;
          fillers.push_back(traffic.fresh_line_in(bank_set / SETS, bank_set % SETS));
          filler_channel.push_back(fillers.size() % 2);
        end

        // Fill the sets, and let the victims of reused sets drain
        warm_set(channel, target);
        foreach (fillers[i]) warm_set(filler_channel[i], fillers[i]);
        wait_channels_idle();
        wait_quiet();
        if (!next_victim(target)) fail($sformatf("%s: the target is not the next victim of its set", where));
        foreach (fillers[i]) if (!next_victim(fillers[i])) fail($sformatf("%s: filler %h is not the next victim of its set", where, fillers[i]));

        // Push out the fillers with their reads held
        // The tracker takes the lowest free entry and an RMW's slot is its entry, so the fillers' tags must
        // carry slots 0 to k-1.
        filler_slots.delete();
        for (int i = 0; i < k; i++) begin
          hold_line[fillers[i]] = 1'b1;
          send(filler_channel[i], traffic.fresh_line_in(bank_of(fillers[i]), set_of(fillers[i])), traffic.random_mask(1'b0));
        end
        for (int i = 0; i < k; i++) begin
          wait_held_read(fillers[i], slot);
          filler_slots[slot] = 1'b1;
        end
        for (int e = 0; e < k; e++) if (!filler_slots.exists(e)) fail($sformatf("%s: no filler read carries slot %0d", where, e));

        // Push out the target, whose read must carry slot k
        hold_line[target] = 1'b1;
        send(channel, traffic.fresh_line_in(bank, set_of(target)), traffic.random_mask(1'b0));
        wait_held_read(target, slot);
        if (slot != k) fail($sformatf("%s: the target's read carries slot %0d", where, slot));
        read_status(status);
        if (status[12:8] != k + 1 || status[20:16] != k + 1) begin
          fail($sformatf("%s: STATUS shows %0d entries and %0d slots in use, expected %0d", where, status[12:8], status[20:16], k + 1));
        end

        // Hold a head that enters an empty ingress, with one write more behind it than the ingress holds
        count = ev_accepted[channel];
        send(channel, target, traffic.random_mask(1'b1));
        send_trailers(channel, bank, used_set);
        wait_accepted(channel, count + INGRESS_DEPTH);
        check_held(channel, count + INGRESS_DEPTH, $sformatf("%s, head from the input", where));

        // Release the target alone. The fillers hold other lines and must not stop the head.
        hold_line.delete(target);
        accepted_within(channel, count + INGRESS_DEPTH + 1, 200, $sformatf("%s, release of the head from the input", where));
        progress($sformatf("%s: head from the input held above %0d fillers until the release", where, k));

        // Push the target out again, now that its head has put it back in its set
        wait_drained(k);
        for (int i = 0; i < 3; i++) send(channel, traffic.fresh_line_in(bank, set_of(target)), traffic.random_mask(traffic.percent(50)));
        wait_drained(k);
        if (!next_victim(target)) fail($sformatf("%s: the target is not the next victim of its set again", where));
        hold_line[target] = 1'b1;
        send(channel, traffic.fresh_line_in(bank, set_of(target)), traffic.random_mask(1'b0));
        wait_held_read(target, slot);
        if (slot != k) fail($sformatf("%s: the target's second read carries slot %0d", where, slot));

        // Hold a blocker head on another entry, so that the target waits behind it
        // When k is 0 the blocker takes entry 1, pushed out after the target, since no filler lies below.
        blocker = fillers[0];
        if (k == 0) begin
          hold_line[blocker] = 1'b1;
          send(filler_channel[0], traffic.fresh_line_in(bank_of(blocker), set_of(blocker)), traffic.random_mask(1'b0));
          wait_held_read(blocker, slot);
          if (slot != 1) fail($sformatf("%s: the blocker's read carries slot %0d", where, slot));
        end
        count = ev_accepted[channel];
        send(channel, blocker, traffic.random_mask(1'b1));
        send(channel, target, traffic.random_mask(1'b1));
        send_trailers(channel, bank, used_set);
        wait_accepted(channel, count + INGRESS_DEPTH);
        check_held(channel, count + INGRESS_DEPTH, $sformatf("%s, blocker head", where));

        // Release the blocker, so that the target moves up to the head, where it must stay held
        hold_line.delete(blocker);
        accepted_within(channel, count + INGRESS_DEPTH + 1, 200, $sformatf("%s, release of the blocker", where));
        check_held(channel, count + INGRESS_DEPTH + 1, $sformatf("%s, head from the skid", where));
        hold_line.delete(target);
        accepted_within(channel, count + INGRESS_DEPTH + 2, 200, $sformatf("%s, release of the head from the skid", where));
        progress($sformatf("%s: head from the skid held until the release", where));

        // Release the fillers and wait for the block to go quiet
        foreach (fillers[i]) hold_line.delete(fillers[i]);
        wait_quiet();
        if (!model.exact()) fail($sformatf("%s: banks no longer predicted exactly", where));
      end
    end

    // Restore the run's read latency
    latency_min = run_latency_min;
    latency_max = run_latency_max;

    // Check the counters while the banks are still predicted exactly
    check_counters("sweep");
  endtask

  // Accept one line on both channels in one cycle, channel 0's into its skid behind a held head
  // Channel 0's eviction is the older one, so channel 1's, which goes straight into its head, must wait
  // until channel 0's has left. The hold is registered a cycle ahead from the place that each next head
  // comes from, here channel 0's skid taking its input.
  task automatic tie_into_skid(line_addr_t blocker, line_addr_t line, int bank, ref bit used_set [int]);
    int count0;
    int count1;
    int start;
    int taken1;
    count0 = ev_accepted[0];
    count1 = ev_accepted[1];
    send(0, blocker, traffic.random_mask(1'b1));
    wait_accepted(0, count0 + 1);
    wait_cycles(4);
    start = cycle + 3;
    send(0, line, traffic.random_mask(1'b1) | 64'h0000_0000_00FF_FF0F, start);
    send(1, line, traffic.random_mask(1'b1) | 64'h0000_0000_00F0_FFFF, start);
    send_trailers(1, bank, used_set);
    wait_accepted(1, count1 + 1);
    taken1 = ev_accept_cycle[1];
    wait_accepted(0, count0 + 2);
    if (ev_accept_cycle[0] != taken1) begin
      fail($sformatf("tie into the skid: line %h taken at cycle %0d on channel 0 and %0d on channel 1", line, ev_accept_cycle[0], taken1));
    end

    // Channel 1 fills its ingress with trailers and then takes none while its head waits
    wait_accepted(1, count1 + INGRESS_DEPTH);
    check_held(1, count1 + INGRESS_DEPTH, $sformatf("tie into the skid, line %h on channel 1", line));
    hold_line.delete(blocker);
    wait_channels_idle();
    progress($sformatf("tie into the skid: line %h taken by both channels at cycle %0d, channel 1 held behind channel 0", line, taken1));
  endtask

  // Move a head up from the skid as an operation on its line is taken, at a range of offsets
  // A full-mask eviction on channel 1 makes the operation, and the younger eviction to its line waits on
  // channel 0 behind a head whose line's read is held. The head leaves a fixed time after its read is let
  // go, and the offset moves the operation's take across that edge, so that the entry written at one edge
  // meets the head from the skid, the head kept and the head from the input.
  task automatic skid_meets_take(int blocker_bank, int blocker_set, int line_bank, int first_set, int offsets);
    line_addr_t blocker;
    line_addr_t line;
    int count0;
    int count1;
    int release_cycle;
    int slot;
    for (int offset = 0; offset < offsets; offset++) begin
      blocker = traffic.fresh_line_in(blocker_bank, blocker_set);
      warm_set(0, blocker);
      wait_channels_idle();
      wait_quiet();
      if (!next_victim(blocker)) fail($sformatf("skid meets take: blocker %h is not the next victim of its set", blocker));
      hold_line[blocker] = 1'b1;
      send(0, traffic.fresh_line_in(blocker_bank, blocker_set), traffic.random_mask(1'b0));
      wait_held_read(blocker, slot);

      line = traffic.fresh_line_in(line_bank, first_set + offset);
      count0 = ev_accepted[0];
      count1 = ev_accepted[1];
      send(0, blocker, '1);
      wait_accepted(0, count0 + 1);
      wait_cycles(4);
      release_cycle = cycle + 4;
      send(1, line, '1, release_cycle + offset);
      send(0, line, traffic.random_mask(1'b1), release_cycle + offset + 1);
      wait_cycles(release_cycle - cycle);
      hold_line.delete(blocker);
      wait_channels_idle();
      wait_quiet();
    end
    progress($sformatf("skid meets take: %0d offsets of a full-mask operation against a head moving up from the skid", offsets));
  endtask

  // Hold a younger eviction behind an older one to its line on the other channel, in every pair of slots
  // The older one waits behind a held head, and the younger one is accepted on the other channel two cycles
  // later. Pads move both rings on between the cases, so that channel 0's slot takes pair % 3 and channel
  // 1's slot pair / 3, with the older one on each channel in turn.
  task automatic slot_pairs();
    line_addr_t blocker;
    line_addr_t line;
    int slot [2];
    int older;
    int younger;
    int count;
    for (int pair = 0; pair < INGRESS_DEPTH * INGRESS_DEPTH; pair++) begin
      older = pair % 2;
      younger = 1 - older;
      slot[0] = pair % INGRESS_DEPTH;
      slot[1] = pair / INGRESS_DEPTH;
      line_with_rmw_held(3, 18, blocker);
      line = traffic.fresh_line_in(1, 18 + pair % 4);

      // Pad both rings, the older channel's so that its blocker lands in the slot ahead of the line
      while ((ev_accepted[older] + 1) % INGRESS_DEPTH != slot[older]) begin
        count = ev_accepted[older];
        send(older, traffic.fresh_line_in(2, 20), '1);
        wait_accepted(older, count + 1);
      end
      while (ev_accepted[younger] % INGRESS_DEPTH != slot[younger]) begin
        count = ev_accepted[younger];
        send(younger, traffic.fresh_line_in(2, 20), '1);
        wait_accepted(younger, count + 1);
      end
      wait_channels_idle();
      wait_cycles(10);

      // Send the blocker and the line, then the younger eviction to the line
      count = ev_accepted[older];
      send(older, blocker, traffic.random_mask(1'b1));
      send(older, line, traffic.random_mask(1'b1) | 64'h0000_0000_00FF_FF0F);
      wait_accepted(older, count + 2);
      wait_cycles(2);
      send(younger, line, traffic.random_mask(1'b1) | 64'h0000_0000_00F0_FFFF);
      wait_cycles(40);
      hold_line.delete(blocker);
      wait_channels_idle();
      wait_quiet();
    end
    progress($sformatf("slot pairs: %0d pairs of slots, each line held behind the other channel's older eviction", INGRESS_DEPTH * INGRESS_DEPTH));
  endtask

  // Take an eviction from the mesh into an empty head as an operation on its line is taken, at a range of offsets
  task automatic input_meets_take(int line_bank, int first_set, int offsets);
    line_addr_t line;
    int start;
    for (int offset = 0; offset < offsets; offset++) begin
      line = traffic.fresh_line_in(line_bank, first_set + offset % 4);
      start = cycle + 4;
      send(1, line, '1, start);
      send(0, line, traffic.random_mask(1'b1), start + 1 + offset);
      wait_channels_idle();
      wait_quiet();
    end
    progress($sformatf("input meets take: %0d offsets of a full-mask operation against a head taken from the mesh", offsets));
  endtask

  task automatic run_same_line();
    line_addr_t line;
    line_addr_t other;
    line_addr_t held [3];
    bit kept [int];
    int bank;
    int count;

    check_id();

    // Keep the sets of the sections below out of the sweep
    // These sections need their sets as reset leaves them, empty with the victim pointer on way 0, so that
    // a line and three more make that line the next victim and no other victim goes out meanwhile. The
    // full-queue section and the trailers only need their writes to allocate, so they can share sets that
    // the sweep has filled.
    for (int order = 0; order < 4; order++) begin
      kept[order * SETS + 1 + order] = 1'b1;
      kept[order * SETS + 24 + order] = 1'b1;
    end
    for (int k = 0; k < 3; k++) begin
      kept[k * SETS + 22] = 1'b1;
      kept[k * SETS + 23] = 1'b1;
    end
    for (int ones = 1; ones >= 0; ones--) begin
      for (int channel = 0; channel < 2; channel++) begin
        line = patterned_line(1'(ones), ones ? 31 - channel : channel);
        kept[bank_of(line) * SETS + set_of(line)] = 1'b1;
      end
    end
    for (int variant = 0; variant < 2; variant++) begin
      kept[variant * SETS + 28 + variant] = 1'b1;
      kept[(variant + 2) * SETS + 30 + variant] = 1'b1;
    end
    kept[1 * SETS + 3] = 1'b1;
    kept[2 * SETS + 5] = 1'b1;
    kept[3 * SETS + 10] = 1'b1;
    kept[3 * SETS + 11] = 1'b1;
    kept[1 * SETS + 14] = 1'b1;
    for (int set = 6; set < 20; set++) kept[2 * SETS + set] = 1'b1;
    for (int set = 25; set < 28; set++) kept[set] = 1'b1;

    // Sweep first, while the banks are predicted exactly
    held_entries_sweep(kept);

    // Check that the kept sets are still as reset left them
    foreach (kept[bank_set]) begin
      if (!set_fresh(bank_set)) fail($sformatf("bank %0d set %0d is no longer as reset left it after the sweep", bank_set / SETS, bank_set % SETS));
    end

    progress("one line on both channels in one cycle, channel 0's into its skid");
    line_with_rmw_held(3, 10, other);
    line = traffic.fresh_line_in(3, 11);
    tie_into_skid(other, line, 3, kept);
    wait_cycles(30);

    skid_meets_take(1, 14, 2, 6, 14);
    wait_cycles(30);
    input_meets_take(2, 6, 12);
    wait_cycles(30);

    progress("pairs on an idle block");
    for (int order = 0; order < 4; order++) begin
      line = traffic.fresh_line_in(order, 1 + order);
      same_line_pair(line, order, cycle + 3);
      wait_channels_idle();
      progress($sformatf("order %0d accepted at cycles %0d and %0d", order, ev_accept_cycle[0], ev_accept_cycle[1]));
      send(order % 2, line, traffic.random_mask(1'b1));
      wait_channels_idle();
    end

    progress("pairs against a full bank queue");
    for (int order = 0; order < 4; order++) begin
      bank = order;
      line = traffic.fresh_line_in(bank, 6);
      for (int i = 0; i < 14; i++) send(i % 2, traffic.fresh_line_in(bank, 8 + i), traffic.random_mask(traffic.percent(33)));
      same_line_pair(line, order, 0);
      send(order % 2, line, traffic.random_mask(1'b1));
      wait_channels_idle();
      progress($sformatf("order %0d accepted at cycles %0d and %0d", order, ev_accept_cycle[0], ev_accept_cycle[1]));
    end
    wait_cycles(50);

    progress("pairs against a line with its RMW outstanding");
    for (int order = 0; order < 4; order++) begin
      line_with_rmw_held(order, 24 + order, line);
      same_line_pair(line, order, cycle + 2);
      wait_cycles(60);
      hold_line.delete(line);
      wait_channels_idle();
      progress($sformatf("order %0d accepted at cycles %0d and %0d", order, ev_accept_cycle[0], ev_accept_cycle[1]));
      wait_cycles(30);
    end

    // Hold a head on the third entry while the two below it are released and then written ahead
    progress("a held head while older entries are released");
    for (int channel = 0; channel < 2; channel++) begin
      for (int k = 0; k < 3; k++) line_with_rmw_held(k, 22 + channel, held[k]);
      count = ev_accepted[channel];
      send(channel, held[2], traffic.random_mask(1'b1));
      for (int i = 0; i < INGRESS_DEPTH; i++) send(channel, traffic.fresh_line_in(3, 22 + channel), traffic.random_mask(1'b1));
      wait_accepted(channel, count + INGRESS_DEPTH);
      hold_line.delete(held[0]);
      hold_line.delete(held[1]);
      wait_cycles(60);
      if (ev_accepted[channel] != count + INGRESS_DEPTH) begin
        fail($sformatf("channel %0d: head to line %h left its ingress while the line's RMW was outstanding", channel, held[2]));
      end
      hold_line.delete(held[2]);
      wait_channels_idle();
      progress($sformatf("channel %0d: held head accepted behind its release, last eviction at cycle %0d", channel, ev_accept_cycle[channel]));
      wait_cycles(30);
    end

    // Hold a head on lines whose address bits are all ones, then all zeros
    // A compare that loses one address bit of an entry lets such a head go while its line is still held.
    progress("held heads on lines of all ones and all zeros");
    for (int ones = 1; ones >= 0; ones--) begin
      for (int channel = 0; channel < 2; channel++) begin
        line = patterned_line(1'(ones), ones ? 31 - channel : channel);
        bank = bank_of(line);
        hold_rmw_of(line);
        count = ev_accepted[channel];
        send(channel, line, traffic.random_mask(1'b1));
        for (int i = 1; i <= INGRESS_DEPTH; i++) send(channel, traffic.fresh_line_in((bank + i) % 4, 5), traffic.random_mask(1'b1));
        wait_accepted(channel, count + INGRESS_DEPTH);
        wait_cycles(60);
        if (ev_accepted[channel] != count + INGRESS_DEPTH) begin
          fail($sformatf("channel %0d: head to line %h left its ingress while the line's RMW was outstanding", channel, line));
        end
        hold_line.delete(line);
        wait_channels_idle();
        progress($sformatf("channel %0d: head to line %h held until its release, last eviction at cycle %0d", channel, line, ev_accept_cycle[channel]));
        wait_cycles(30);
      end
    end

    progress("F held on channel 0, then E0 to L on channel 0, then E1 to L on channel 1");
    for (int variant = 0; variant < 2; variant++) begin
      line_with_rmw_held(variant, 28 + variant, other);
      line = traffic.fresh_line_in(variant + 2, 30 + variant);
      if (variant == 0) begin
        send(0, line, traffic.random_mask(1'b1));
        wait_channels_idle();
        wait_cycles(20);
      end
      count = ev_accepted[0];
      send(0, other, traffic.random_mask(1'b1));
      send(0, line, traffic.random_mask(1'b1) | 64'hFFFF);
      fork
        begin
          wait_cycles(80);
          hold_line.delete(other);
        end
        begin
          wait_accepted(0, count + 2);
          send(1, line, traffic.random_mask(1'b1) | 64'hFFFF);
          wait_channels_idle();
          progress($sformatf("variant %0d: E0 accepted at cycle %0d, E1 at cycle %0d", variant, ev_accept_cycle[0], ev_accept_cycle[1]));
        end
      join
      wait_cycles(40);
    end

    progress("same line on both channels in a burst");
    line = traffic.fresh_line_in(1, 3);
    for (int i = 0; i < 8; i++) send(i % 2, line, traffic.random_mask(1'b1), cycle + 2 + i / 2);
    wait_channels_idle();

    progress("evictions with an all-zero mask");
    send(0, traffic.fresh_line_in(2, 5), '0);
    send(1, line, '0);
    wait_channels_idle();

    progress("same line on both channels in every pair of slots");
    slot_pairs();
    wait_cycles(30);

    // The RMW's read meets its line's write still queued: alone, as the oldest of 16 queued writes, and
    // as the oldest of 17
    read_behind_open_write(0, 25);
    read_behind_open_write(15, 26);
    read_behind_open_write(16, 27);
    final_checks();
  endtask

  // Queue a plain write to a line and more plain writes behind it with mcw_ready low, then push the line
  // out of bank 0 as an RMW. The reference model fails a read of the line accepted before that write.
  task automatic read_behind_open_write(int between, int set);
    line_addr_t line;
    int reads;
    wait_quiet();
    if (!set_fresh(set)) fail($sformatf("bank 0 set %0d is no longer as reset left it", set));
    line = traffic.fresh_line_in(0, set);
    progress($sformatf("RMW of line %h behind its own queued write and %0d more, mcw_ready low", line, between));
    mcw_ready_pct = 0;
    send(0, line, '1);
    wait_channels_idle();
    wait_cycles(20);
    for (int i = 0; i < between; i++) send(i % 2, traffic.fresh_line_in(1 + i % 3, 20 + i % 4), '1);
    wait_channels_idle();
    wait_cycles(20);
    reads = model.reads;
    send(0, line, traffic.every_word_partial());
    for (int i = 0; i < 4; i++) send(0, traffic.fresh_line_in(0, set), traffic.random_mask(1'b0));
    wait_channels_idle();
    wait_cycles(60);
    if (model.reads != reads) fail($sformatf("line %h: read accepted while its own write was still queued", line));
    mcw_ready_pct = 100;
    wait_quiet();
    if (model.reads != reads + 1) fail($sformatf("line %h: %0d reads after its write left, expected one", line, model.reads - reads));
  endtask

  task automatic run_whole_words();
    line_addr_t lines [$];
    bit [31:0] value;

    progress("allocate lines, then hit them with whole words only");
    for (int i = 0; i < 24; i++) begin
      lines.push_back(traffic.fresh_line_in(i % 4, i));
      send(i % 2, lines[i], (i % 3 == 0) ? traffic.random_mask(1'b0) : traffic.random_mask(1'b1));
    end
    wait_channels_idle();
    wait_cycles(20);
    foreach (lines[i]) begin
      bit [63:0] mask;
      int word;
      word = $urandom_range(0, 7);
      mask = '0;
      mask[8 * word +: 8] = 8'hFF;
      if (i % 4 == 3) mask[8 * ((word + 3) % 8) +: 8] = 8'hFF;
      send((i + 1) % 2, lines[i], mask);
    end
    wait_channels_idle();

    progress("write them back as victims and by a flush");
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) send((i + 1) % 2, traffic.fresh_line_in(i % 4, i), traffic.random_mask(1'b0));
    end
    quiet_flush();

    progress("read the written words back through RMWs");
    foreach (lines[i]) begin
      send(i % 2, lines[i], traffic.every_word_partial());
    end
    quiet_flush();
    reg_read(REG_CORRECTED, value);
    if (value != 0) fail($sformatf("ECC_CORRECTED %0d after reading back whole-word lines", value));
    reg_read(REG_UNCORRECTABLE, value);
    if (value != 0) fail($sformatf("ECC_UNCORRECTABLE %0d after reading back whole-word lines", value));
    final_checks();
  endtask

  // Faults in the bank macros, applied through the SRAM models

  function automatic int bank_set_of(line_addr_t line);
    return bank_of(line) * SETS + set_of(line);
  endfunction

  // A set whose evictions have all left the bank's pipeline: none offered or queued, none accepted lately
  function automatic bit set_quiet(int bank_set);
    if (cycle - set_accept_cycle[bank_set] < QUIET_GAP) return 1'b0;
    for (int c = 0; c < 2; c++) begin
      if (ev_offering[c] && bank_set_of(ev_current[c].addr[45:6]) == bank_set) return 1'b0;
      for (int i = 0; i < ev_queue[c].size(); i++) if (bank_set_of(ev_queue[c][i].addr[45:6]) == bank_set) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_sets_quiet(int bank_sets [$]);
    int start;
    start = cycle;
    foreach (bank_sets[i]) begin
      while (!set_quiet(bank_sets[i])) begin
        wait_cycles(1);
        if (cycle - start > WAIT_LIMIT) begin
          fail($sformatf("bank %0d set %0d never went quiet", bank_sets[i] / SETS, bank_sets[i] % SETS));
          finish_run();
        end
      end
    end
  endtask

  function automatic int set_channel(int bank_set);
    return (bank_set % SETS) / 16;
  endfunction

  // Macro of a way's row, by its bank and the end of its instance path
  // The names between them differ in a netlist: its flattened instance names can carry a prefix.
  function automatic string macro_of(int index, string kind, int word = 0);
    int bank;
    bank = index / (SETS * WAYS);
    case (kind)
      "tag": return $sformatf("u_bank%0d.*g_way[%0d].u_tag.u_macro", bank, index % WAYS);
      "data": return $sformatf("u_bank%0d.*g_word[%0d].u_data.u_macro", bank, word);
      "check": return $sformatf("u_bank%0d.*u_check.u_macro", bank);
      default: return $sformatf("u_bank%0d.*u_mask.u_macro", bank);
    endcase
  endfunction

  function automatic int line_row(int index);
    return (index % WAYS) * SETS + (index / WAYS) % SETS;
  endfunction

  function automatic string way_name(int index);
    return $sformatf("bank %0d set %0d way %0d", index / (SETS * WAYS), (index / WAYS) % SETS, index % WAYS);
  endfunction

  // One process applies every flip, as with the counters
  string flip_part;
  int flip_row_number;
  bit [63:0] flip_bits;
  logic [63:0] flip_old_value;
  bit flip_busy = 1'b0;

  initial begin
    forever begin
      wait (flip_busy);
      apply_flip(flip_part, flip_row_number, flip_bits, flip_old_value);
      flip_busy = 1'b0;
    end
  end

  task automatic flip_row(string part, int row, bit [63:0] bits, output logic [63:0] old_value);
    flip_part = part;
    flip_row_number = row;
    flip_bits = bits;
    flip_busy = 1'b1;
    wait (!flip_busy);
    old_value = flip_old_value;
  endtask

  // Queue a flip and wait until the macro's model has taken it
  task automatic apply_flip(string part, int row, bit [63:0] bits, output logic [63:0] old_value);
    int id;
    int found;
    int start;
    id = sram_fault_pkg::flip(part, row, bits);
    start = cycle;
    do begin
      wait_cycles(1);
      found = sram_fault_pkg::find_applied(id);
      if (found < 0 && cycle - start >= 4) begin
        fail($sformatf("no macro named like %s took the flip of row %0d", part, row));
        finish_run();
      end
    end while (found < 0);
    old_value = sram_fault_pkg::applied[found].old_value;
    flips_applied++;
    if (flips_applied == 1 || model.verbose) begin
      progress($sformatf("flip %h in row %0d taken by %s", bits, row, sram_fault_pkg::applied[found].macro));
    end
  endtask

  // Flip a way's rows; each row must first hold what the bank wrote there
  task automatic flip_tag(int index, bit [45:0] bits);
    logic [63:0] old_value;
    logic [45:0] row;
    flip_row(macro_of(index, "tag"), (index / WAYS) % SETS, 64'(bits), old_value);
    if (model.way_valid[index]) begin
      row = old_value[45:0] ^ model.tag_flip[index];
      if (row !== tag_row(model.way_line[index])) begin
        fail($sformatf("%s: tag row %h, %h for line %h", way_name(index), row, tag_row(model.way_line[index]), model.way_line[index]));
      end
    end
    model.inject_tag(index, bits);
  endtask

  task automatic flip_data(int index, int word, bit [63:0] bits);
    logic [63:0] old_value;
    logic [63:0] stored;
    flip_row(macro_of(index, "data", word), line_row(index), bits, old_value);
    if (model.way_valid[index]) begin
      stored = old_value ^ model.data_flip[index][64 * word +: 64];
      for (int b = 0; b < 8; b++) begin
        if (model.way_mask[index][8 * word + b] && stored[8 * b +: 8] !== model.way_data[index][64 * word + 8 * b +: 8]) begin
          fail($sformatf("%s word %0d: data row %h, the line's byte %0d is %h", way_name(index), word, stored, b,
                         model.way_data[index][64 * word + 8 * b +: 8]));
        end
      end
    end
    model.inject_data(index, word, bits);
  endtask

  task automatic flip_check(int index, bit [63:0] bits);
    logic [63:0] old_value;
    bit [7:0] full;
    flip_row(macro_of(index, "check"), line_row(index), bits, old_value);
    if (model.way_valid[index]) begin
      full = full_words(model.way_mask[index]);
      for (int w = 0; w < WORDS; w++) begin
        if (full[w] && (old_value[8 * w +: 8] ^ model.check_flip[index][8 * w +: 8]) !== ecc_encode(model.way_data[index][64 * w +: 64])) begin
          fail($sformatf("%s word %0d: check byte %h as written, computed %h", way_name(index), w,
                         old_value[8 * w +: 8] ^ model.check_flip[index][8 * w +: 8], ecc_encode(model.way_data[index][64 * w +: 64])));
        end
      end
    end
    model.inject_check(index, bits);
  endtask

  task automatic flip_mask(int index, bit [63:0] bits);
    logic [63:0] old_value;
    flip_row(macro_of(index, "mask"), line_row(index), bits, old_value);
    if (model.way_valid[index] && old_value !== model.way_mask[index]) begin
      fail($sformatf("%s: mask row %h, the line's mask %h", way_name(index), old_value, model.way_mask[index]));
    end
    model.inject_mask(index, bits);
  endtask

  // A flush only reads its lines, so every row of a flushed way still holds its line's words and mask
  // A flip of no bits reads the row back through the model.
  task automatic check_flushed_rows(int bank_sets [$]);
    logic [63:0] old_value;
    int rows;
    rows = 0;
    foreach (bank_sets[i]) begin
      for (int way = 0; way < WAYS; way++) begin
        int index;
        index = bank_sets[i] * WAYS + way;
        if (model.way_valid[index] || model.row_residue[index] != 0 || model.way_mask[index] == 0) continue;
        for (int w = 0; w < WORDS; w++) begin
          flip_row(macro_of(index, "data", w), line_row(index), 64'h0, old_value);
          for (int b = 0; b < 8; b++) begin
            if (model.way_mask[index][8 * w + b] && old_value[8 * b +: 8] !== model.way_data[index][64 * w + 8 * b +: 8]) begin
              fail($sformatf("%s word %0d: data row %h after the flush, the line's byte %0d was %h", way_name(index), w, old_value, b,
                             model.way_data[index][64 * w + 8 * b +: 8]));
            end
          end
        end
        flip_row(macro_of(index, "mask"), line_row(index), 64'h0, old_value);
        if (old_value !== model.way_mask[index]) begin
          fail($sformatf("%s: mask row %h after the flush, the line's mask was %h", way_name(index), old_value, model.way_mask[index]));
        end
        rows++;
      end
    end
    progress($sformatf("rows of %0d flushed ways read back as their lines left them", rows));
  endtask

  // Two distinct bits
  function automatic bit [63:0] two_bits(int width);
    int first;
    int second;
    first = $urandom_range(0, width - 1);
    do second = $urandom_range(0, width - 1); while (second == first);
    return (64'h1 << first) | (64'h1 << second);
  endfunction

  // Make every word in words uncorrectable with two flipped bits
  task automatic poison_words(int index, bit [7:0] words);
    for (int w = 0; w < WORDS; w++) if (words[w]) flip_data(index, w, two_bits(64));
  endtask

  // Tag flips by kind: one tag bit, one check bit, two unused bits, then three double errors
  function automatic bit [45:0] tag_flips(int kind);
    bit [45:0] bits;
    bits = '0;
    case (kind)
      0: bits[$urandom_range(0, 34)] = 1'b1;
      1: bits[35 + $urandom_range(0, 6)] = 1'b1;
      2: bits[45:42] = 4'(two_bits(4));
      3: bits[34:0] = 35'(two_bits(35));
      4: begin
        bits[$urandom_range(0, 34)] = 1'b1;
        bits[35 + $urandom_range(0, 6)] = 1'b1;
      end
      default: bits[41:35] = 7'(two_bits(7));
    endcase
    return bits;
  endfunction

  // Fill a set from the channel that serves it, and add it to the phase's sets
  task automatic fill_set(int bank, int set, int lines, int mask_kind [WAYS], ref int bank_sets [$]);
    bit [63:0] mask;
    bank_sets.push_back(bank * SETS + set);
    for (int way = 0; way < lines; way++) begin
      case (mask_kind[way])
        0: mask = traffic.every_word_partial();
        1: mask = traffic.random_mask(1'b1);
        default: mask = traffic.random_mask(1'b0);
      endcase
      send(set / 16, traffic.fresh_line_in(bank, set), mask);
    end
  endtask

  // Push every way of each set out with lines that cover every word
  task automatic replace_sets(int bank_sets [$], int count = WAYS);
    foreach (bank_sets[i]) begin
      for (int n = 0; n < count; n++) begin
        send(set_channel(bank_sets[i]), traffic.fresh_line_in(bank_sets[i] / SETS, bank_sets[i] % SETS), traffic.every_word_partial());
      end
    end
  endtask

  // Single and double flips in the data and check rows of resident lines, with traffic in other sets
  task automatic fault_words();
    int bank_sets [$];
    int kinds [WAYS] = '{0, 1, 2, 0};
    progress("flips in the data and check rows of resident lines, with traffic in sets 0, 1, 16 and 17");
    start_background_traffic(2, 60);
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_set(bank, 3, WAYS, kinds, bank_sets);
      fill_set(bank, 19, WAYS, kinds, bank_sets);
    end
    wait_sets_quiet(bank_sets);

    // One of five error kinds, or none, in each word of every line
    foreach (bank_sets[i]) begin
      for (int way = 0; way < WAYS; way++) begin
        int index;
        wbm_injection pattern;
        index = bank_sets[i] * WAYS + way;
        pattern = new();
        for (int word = 0; word < WORDS; word++) traffic.word_error(pattern, word, (way + word + i) % 6);
        for (int word = 0; word < WORDS; word++) begin
          if (pattern.flip_data[64 * word +: 64] != 0) flip_data(index, word, pattern.flip_data[64 * word +: 64]);
        end
        if (pattern.flip_check != 0) flip_check(index, pattern.flip_check);
      end
    end
    progress($sformatf("%0d flips in %0d lines", flips_applied, bank_sets.size() * WAYS));

    // Read every word of way 0's line, and rewrite whole words of way 1's
    progress("hits that read the faulted words, and hits that overwrite them");
    foreach (bank_sets[i]) begin
      send(set_channel(bank_sets[i]), model.way_line[bank_sets[i] * WAYS], traffic.every_word_partial());
      send(set_channel(bank_sets[i]), model.way_line[bank_sets[i] * WAYS + 1], traffic.random_mask(1'b0));
    end
    wait_sets_quiet(bank_sets);

    progress("hits that read the words left poisoned in the line array");
    foreach (bank_sets[i]) send(set_channel(bank_sets[i]), model.way_line[bank_sets[i] * WAYS], traffic.every_word_partial());
    wait_sets_quiet(bank_sets);

    progress("victims of every faulted line");
    replace_sets(bank_sets);
    stop_background_traffic();
    quiet_flush();
    check_counters("after data and check row faults");
    check_flushed_rows(bank_sets);
  endtask

  // A victim with its own poisoned words in every RMW slot, loaded while the other slots hold theirs
  task automatic fault_poison_slots();
    int bank_sets [$];
    int kinds [WAYS] = '{0, 0, 0, 0};
    line_addr_t victims [$];
    line_addr_t last;
    bit slot_seen [int];
    bit [31:0] status;
    int index;
    int slot;
    progress("a poisoned victim in every RMW slot, no two with the same poisoned words");
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_set(bank, 5, WAYS, kinds, bank_sets);
      fill_set(bank, 6, WAYS, kinds, bank_sets);
      fill_set(bank, 21, WAYS, kinds, bank_sets);
      fill_set(bank, 22, WAYS, kinds, bank_sets);
    end
    wait_sets_quiet(bank_sets);

    // Victim i has the words of i + 1 poisoned, and the next victim of the first set those of 17
    foreach (bank_sets[i]) begin
      index = bank_sets[i] * WAYS + model.pointer[bank_sets[i]];
      victims.push_back(model.way_line[index]);
      poison_words(index, 8'(i + 1));
    end
    index = bank_sets[0] * WAYS + (model.pointer[bank_sets[0]] + 1) % WAYS;
    last = model.way_line[index];
    poison_words(index, 8'(bank_sets.size() + 1));

    // Push the sixteen out with their reads held
    foreach (victims[i]) hold_line[victims[i]] = 1'b1;
    replace_sets(bank_sets, 1);
    foreach (victims[i]) begin
      wait_held_read(victims[i], slot);
      slot_seen[slot] = 1'b1;
    end
    read_status(status);
    progress($sformatf("%0d victims hold %0d slots, STATUS shows %0d", victims.size(), slot_seen.size(), status[20:16]));
    if (slot_seen.size() != SLOTS || status[20:16] != SLOTS) fail($sformatf("poisoned victims hold %0d slots, STATUS %0d", slot_seen.size(), status[20:16]));

    // Load one more into the first slot to come free while fifteen wait
    send(set_channel(bank_sets[0]), traffic.fresh_line_in(bank_sets[0] / SETS, bank_sets[0] % SETS), traffic.every_word_partial());
    wait_cycles(40);
    hold_line.delete(victims[0]);
    wait_read_of(last);
    wait_cycles(40);
    foreach (victims[i]) hold_line.delete(victims[i]);
    quiet_flush();
    check_counters("after poisoned victims in every slot");
  endtask

  // Mask row flips that drop resident bytes
  // A rising mask bit is left out: it writes back a byte whose row data no eviction has defined.
  task automatic fault_masks();
    int bank_sets [$];
    int kinds [WAYS] = '{2, 2, 0, 1};
    progress("flips in the mask rows of resident lines, with traffic in sets 0, 1, 16 and 17");
    start_background_traffic(2, 60);
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_set(bank, 7, WAYS, kinds, bank_sets);
      fill_set(bank, 23, WAYS, kinds, bank_sets);
    end
    wait_sets_quiet(bank_sets);

    foreach (bank_sets[i]) begin
      for (int way = 0; way < WAYS; way++) begin
        int index;
        bit [63:0] mask;
        bit [63:0] bits;
        int taken;
        index = bank_sets[i] * WAYS + way;
        mask = model.way_mask[index];
        bits = '0;
        taken = 0;
        for (int w = 0; w < WORDS && taken < 2; w++) begin
          bit [7:0] bytes;
          bytes = mask[8 * w +: 8];
          if (bytes == 8'h00) continue;
          case (way)
            // One byte of a whole word, then every byte of the next covered word
            0: bits[8 * w +: 8] = taken == 0 ? 8'h01 << $urandom_range(0, 7) : bytes;
            // The lowest byte of two covered words
            1, 2: bits[8 * w +: 8] = bytes & -bytes;
            // Every byte of one word
            default: bits[8 * w +: 8] = bytes;
          endcase
          taken += way == 3 ? 2 : 1;
        end
        flip_mask(index, bits);
      end
    end

    // A hit puts back some of the dropped bytes of way 2's line
    progress("hits that cover dropped bytes again");
    foreach (bank_sets[i]) begin
      int index;
      index = bank_sets[i] * WAYS + 2;
      send(set_channel(bank_sets[i]), model.way_line[index], traffic.random_mask(1'b1) | (traffic.every_word_partial() & ~model.way_mask[index]));
    end
    wait_sets_quiet(bank_sets);

    progress("victims and a flush write the lines back by their masks as they stand");
    replace_sets(bank_sets, 2);
    stop_background_traffic();
    quiet_flush();
    check_counters("after mask row faults");
  endtask

  // Tag flips: corrected in every lookup, lost on a double error, ignored in unused bits and invalid ways
  task automatic fault_tags();
    int full_sets [$];
    int single_sets [$];
    int spare_sets [$];
    int all_sets [$];
    int kinds [WAYS] = '{1, 2, 1, 0};
    line_addr_t lost [$];
    progress("flips in the tag rows, with traffic in sets 0, 1, 16 and 17");
    start_background_traffic(2, 60);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int channel = 0; channel < 2; channel++) begin
        fill_set(bank, 9 + 16 * channel, WAYS, kinds, full_sets);
        fill_set(bank, 10 + 16 * channel, 1, kinds, single_sets);
        fill_set(bank, 11 + 16 * channel, 2, kinds, spare_sets);
      end
    end
    all_sets = {full_sets, single_sets, spare_sets};
    wait_sets_quiet(all_sets);

    // Full sets: ways 0 and 1 corrected, way 2 in its unused bits, way 3 lost
    foreach (full_sets[i]) begin
      int base;
      base = full_sets[i] * WAYS;
      for (int way = 0; way < 3; way++) flip_tag(base + way, tag_flips(way));
      lost.push_back(model.way_line[base + 3]);
      flip_tag(base + 3, tag_flips(3 + i % 3));
    end

    // One valid way, corrected or lost, which the flush meets
    foreach (single_sets[i]) flip_tag(single_sets[i] * WAYS, tag_flips(i % 2 == 0 ? 0 : 3 + i % 3));

    // Two valid ways, one corrected, and flips in the tags of the two invalid ways
    foreach (spare_sets[i]) begin
      flip_tag(spare_sets[i] * WAYS, tag_flips(1));
      flip_tag(spare_sets[i] * WAYS + 2, tag_flips(3 + i % 3));
      flip_tag(spare_sets[i] * WAYS + 3, tag_flips(0));
    end

    progress("hits on corrected tags, evictions to the lost lines, allocations over flipped invalid ways");
    foreach (full_sets[i]) begin
      int base;
      base = full_sets[i] * WAYS;
      send(set_channel(full_sets[i]), model.way_line[base], traffic.random_mask(1'b1));
      send(set_channel(full_sets[i]), model.way_line[base + 1], '1);
      send(set_channel(full_sets[i]), lost[i], traffic.random_mask(1'b1));
    end
    replace_sets(spare_sets, 2);
    wait_sets_quiet(all_sets);
    stop_background_traffic();
    wait_quiet();
    check_counters("after tag faults");

    // The tag counters are read-only
    reg_write(REG_TAG_CORRECTED, 32'h0);
    reg_write(REG_TAG_UNCORRECTABLE, 32'hFFFF_FFFF);
    check_counters("after writes to the tag counters");

    progress("victims of corrected tags");
    start_background_traffic(2, 60);
    replace_sets(full_sets, 1);
    replace_sets(spare_sets, 1);
    wait_sets_quiet(all_sets);
    stop_background_traffic();

    // Lose way 2 of every other full set, so that the flush's first lookup there finds it
    progress("a flush that looks up each valid way in turn, with lines lost in the middle of their sets");
    for (int i = 0; i < full_sets.size(); i += 2) flip_tag(full_sets[i] * WAYS + 2, tag_flips(3 + i % 3));
    quiet_flush();
    check_counters("after the tag faults were written back");

    progress("CLEAR resets the tag counters and STATUS.LINE_LOST");
    clear_counters();
    check_counters("after CLEAR");
  endtask

  // Each fault phase runs in a process of its own, which keeps it out of the main process. The compiled
  // bench makes one function of each process, and its compile time grows faster than the function.
  int fault_phase = 0;

  initial begin
    forever begin
      wait (fault_phase == 1);
      fault_words();
      fault_phase = 0;
    end
  end

  initial begin
    forever begin
      wait (fault_phase == 2);
      fault_poison_slots();
      fault_phase = 0;
    end
  end

  initial begin
    forever begin
      wait (fault_phase == 3);
      fault_masks();
      fault_phase = 0;
    end
  end

  initial begin
    forever begin
      wait (fault_phase == 4);
      fault_tags();
      fault_phase = 0;
    end
  end

  task automatic run_ecc();
    line_addr_t lines [$];
    bit [63:0] masks [$];

    progress("allocate lines with a partly covered byte in every word");
    for (int i = 0; i < 24; i++) begin
      bit [63:0] mask;
      mask = traffic.every_word_partial();
      lines.push_back(traffic.fresh_line_in(i % 4, i));
      masks.push_back(mask);
      send(i % 2, lines[i], mask);
    end
    wait_channels_idle();
    wait_cycles(20);

    progress("inject single and double errors into the readback");
    foreach (lines[i]) begin
      wbm_injection flip;
      flip = new();
      for (int w = 0; w < 8; w++) traffic.word_error(flip, w, (i + w) % 6);
      model.injection[lines[i]] = flip;
    end
    quiet_flush();
    check_counters("after first readback");

    progress("read the poisoned words back, and overwrite some of them");
    foreach (lines[i]) begin
      bit [63:0] mask;
      for (int w = 0; w < 8; w++) mask[8 * w +: 8] = (w == i % 8) ? 8'hFF : traffic.partial_byte_mask();
      send(i % 2, lines[i], mask);
    end
    quiet_flush();
    check_counters("after second readback");

    progress("single errors on victims");
    for (int i = 0; i < 4; i++) begin
      line_addr_t victim;
      wbm_injection flip;
      victim = traffic.fresh_line_in(i, 28);
      send(0, victim, masks[i]);
      for (int j = 0; j < 3; j++) send(0, traffic.fresh_line_in(i, 28), traffic.random_mask(1'b0));
      wait_channels_idle();
      wait_cycles(10);
      flip = new();
      for (int w = 0; w < 8; w++) traffic.word_error(flip, w, 1 + w % 2);
      model.injection[victim] = flip;
      send(0, traffic.fresh_line_in(i, 28), traffic.random_mask(1'b0));
      wait_channels_idle();
    end
    quiet_flush();
    check_counters("after the readback errors");

    // Faults in the bank's own rows, the tag faults last
    for (int phase = 1; phase <= 4; phase++) begin
      fault_phase = phase;
      wait (fault_phase == 0);
    end
    final_checks();
  endtask

  task automatic start_background_traffic(int sets, int gap_pct);
    traffic.sets = sets;
    traffic.rmw_pct = 33;
    traffic.gap_pct = gap_pct;
    traffic.gap_max = 4;
    generate_mode[0] = 1;
    generate_mode[1] = 1;
  endtask

  task automatic stop_background_traffic();
    generate_mode[0] = 0;
    generate_mode[1] = 0;
    traffic.gap_pct = 0;
  endtask

  function automatic int open_reads();
    int count;
    count = 0;
    foreach (model.slot_read[i]) if (model.slot_read[i] != null) count++;
    return count;
  endfunction

  task automatic run_core_reset();
    bit [31:0] status;
    bit [31:0] value;
    bit [1:0] resp;
    bit done;
    int start;
    int stale_expected;
    int release_cycle;

    latency_min = 40;
    latency_max = 60;
    out_of_order = 1'b1;
    check_id();
    read_status(status);
    if (status[31:24] != 0) fail($sformatf("epoch %0d after power-on reset", status[31:24]));

    progress("traffic with reads outstanding");
    start_background_traffic(6, 0);
    wait_cycles(400);
    start = cycle;
    while (open_reads() < 3 && cycle - start < 2000) wait_cycles(1);
    if (open_reads() < 3) fail("fewer than three reads outstanding before the core reset");
    stale_expected = 0;
    foreach (read_queue[i]) stale_expected++;
    if (response != null) stale_expected++;
    progress($sformatf("core reset with %0d reads unanswered", stale_expected));

    // Stop new offers; an offer in progress is held across the reset
    stop_background_traffic();
    core_reset_assert();
    for (int c = 0; c < 2; c++) ev_queue[c].delete();
    wait_cycles(16);
    core_reset_release(1'b0);
    release_cycle = cycle;
    send(1, traffic.fresh_line_in(0, 20), traffic.random_mask(1'b1), cycle + 1);
    send(0, traffic.fresh_line_in(1, 20), traffic.random_mask(1'b0), cycle + 1);
    wait_channels_idle();
    progress($sformatf("evictions offered after release accepted %0d and %0d cycles after it", ev_accept_cycle[0] - release_cycle, ev_accept_cycle[1] - release_cycle));
    if (ev_accept_cycle[1] - release_cycle > 10) fail("eviction offered in the first cycle after release not accepted within 10 cycles");
    read_status(status);
    if (status[31:24] != 1) fail($sformatf("epoch %0d after one core reset, expected 1", status[31:24]));
    wait_reads_done();
    wait_cycles(20);
    reg_read(REG_STALE, value);
    progress($sformatf("STALE_RESPONSES %0d, model %0d", value, model.stale_count));
    if (value != model.stale_count) fail($sformatf("STALE_RESPONSES %0d, expected %0d", value, model.stale_count));
    if (model.stale_count == 0) fail("no response arrived after the core reset");

    progress("traffic after the reset");
    start_background_traffic(6, 20);
    wait_cycles(300);
    stop_background_traffic();
    wait_channels_idle();

    progress("long core reset with AXI4-Lite accesses inside it");
    core_reset_assert();
    wait_cycles(12);
    read_status(status);
    if (!status[1]) fail("STATUS.CORE_RESET not set during core reset");
    reg_read(REG_VICTIM, value);
    if (value != 0) fail($sformatf("VICTIM_COUNT reads %0d during core reset", value));
    reg_read(REG_ALLOC, value);
    if (value != 0) fail($sformatf("ALLOC_COUNT reads %0d during core reset", value));
    axi_write(REG_CTRL, 32'h1, 4'hF, resp, done);
    if (!done || resp != 2'b00) fail($sformatf("CTRL write during core reset: done %b response %b", done, resp));
    wait_cycles(8);
    core_reset_release(1'b0);
    wait_cycles(10);

    progress("the FLUSH written during the reset must have no effect");
    for (int i = 0; i < 8; i++) send(i % 2, traffic.fresh_line_in(i % 4, 12 + i), traffic.random_mask(1'b1));
    wait_channels_idle();
    wait_cycles(200);
    if (model.writes_since_clear != 0) fail("writes on mcw_ after a FLUSH written during core reset");
    read_status(status);
    if (status[0]) fail("FLUSH_BUSY set after a FLUSH written during core reset");
    if (status[31:24] != 2) fail($sformatf("epoch %0d after two core resets, expected 2", status[31:24]));
    final_checks();
  endtask

  task automatic run_axi_reset();
    bit [31:0] value;
    bit [1:0] resp;
    bit done;
    check_id();
    start_background_traffic(8, 30);
    wait_cycles(200);

    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        axi_bready_pct = 50;
        axi_rready_pct = 50;
        if (kind == 0) begin
          fork
            axi_write(REG_CTRL, 32'h0, 4'hF, resp, done);
            begin
              wait_cycles(offset);
              axi_reset_assert();
            end
          join
        end else begin
          fork
            axi_read(REG_ID, value, resp, done);
            begin
              wait_cycles(offset);
              axi_reset_assert();
            end
          join
        end
        axi_bready_pct = 100;
        axi_rready_pct = 100;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        wait_cycles(16);
        axi_reset_release();

        // Access in the first cycle after release
        axi_read(REG_ID, value, resp, done);
        if (!done || resp != 2'b00 || value[31:16] != 16'h4757) begin
          fail($sformatf("%s offset %0d: read after axi reset: done %b response %b data %h",
                         kind == 0 ? "write" : "read", offset, done, resp, value));
        end
        wait_cycles(4);
      end
      progress($sformatf("axi reset at every cycle of an AXI %s done", kind == 0 ? "write" : "read"));
    end

    progress("write in the first cycle after release");
    axi_reset_assert();
    wait_cycles(16);
    axi_reset_release();
    reg_write(REG_CTRL, 32'h0);
    reg_read(REG_ID, value);
    if (value[31:16] != 16'h4757) fail($sformatf("ID reads %h after axi reset", value));
    stop_background_traffic();
    final_checks();
  endtask

  task automatic run_both_resets();
    bit [31:0] status;
    int overlaps [4][4] = '{'{0, 0, 16, 16}, '{0, 6, 22, 24}, '{5, 0, 21, 23}, '{0, 3, 30, 19}};

    progress("garbage on every input before any reset");
    garbage_phase = 1'b1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_cycles(120);
    garbage_phase = 1'b0;
    for (int c = 0; c < 2; c++) begin
      ev_offering[c] = 1'b0;
      ev_valid[c] = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    power_on_reset(16);
    check_id();
    read_status(status);
    if (status[31:24] != 0) fail($sformatf("epoch %0d after power-on reset", status[31:24]));
    check_counters("after power-on reset");

    for (int round = 0; round < 4; round++) begin
      progress($sformatf("round %0d: traffic, core reset alone, traffic, both resets", round));
      start_background_traffic(4, 20);
      wait_cycles(150);
      stop_background_traffic();
      core_reset_assert();
      for (int c = 0; c < 2; c++) ev_queue[c].delete();
      wait_cycles(16);
      core_reset_release(1'b0);
      wait_cycles(10);
      read_status(status);
      if (status[31:24] != 1) fail($sformatf("epoch %0d after a core reset alone, expected 1", status[31:24]));
      start_background_traffic(4, 20);
      wait_cycles(150);
      stop_background_traffic();

      // Both resets low together for 16 cycles, edges staggered
      for (int step = 0; step <= 32; step++) begin
        if (step == overlaps[round][0]) begin
          core_reset_assert();
          for (int c = 0; c < 2; c++) ev_queue[c].delete();
        end
        if (step == overlaps[round][1]) begin
          axi_reset_assert();
          drop_reads();
        end
        if (step == overlaps[round][2]) core_reset_release(1'b1);
        if (step == overlaps[round][3]) axi_reset_release();
        wait_cycles(1);
      end
      wait_cycles(10);
      read_status(status);
      if (status[31:24] != 0) fail($sformatf("round %0d: epoch %0d after both resets", round, status[31:24]));
      check_counters("after both resets");
    end

    quiet_flush();
    test_mode_clocks();
    read_status(status);
    if (status[31:24] != 0) fail($sformatf("epoch %0d after the power-on reset that ends test mode", status[31:24]));
    check_counters("after test mode");

    // Check that every power-on reset left the forwarded clock in one phase
    wait_cycles(10);
    progress($sformatf("axi_clk_out rises %0p clk cycles after each power-on release, counted modulo 2", phase_parities));
    if (phase_parities.size() < 6) fail($sformatf("only %0d power-on releases timed against axi_clk_out", phase_parities.size()));
    foreach (phase_parities[i]) begin
      if (phase_parities[i] != phase_parities[0]) fail($sformatf("axi_clk_out phase after power-on release %0d differs from the first", i));
    end

    start_background_traffic(4, 20);
    wait_cycles(200);
    stop_background_traffic();
    final_checks();
  endtask

  // Overlapping core and AXI4-Lite resets

  function automatic int held_tag(line_addr_t line);
    foreach (read_queue[i]) if (read_queue[i].line == line) return int'(read_queue[i].tag);
    return -1;
  endfunction

  function automatic int reads_left(line_addr_t lines [4]);
    int count;
    count = 0;
    foreach (lines[i]) begin
      foreach (read_queue[j]) if (read_queue[j].line == lines[i]) count++;
      // The test for null stands apart from the member read, which the simulator can evaluate anyway
      if (response != null) begin
        if (response.line == lines[i]) count++;
      end
    end
    return count;
  endfunction

  // Drive both reset pins by the cycle, counted from the first step
  task automatic overlap_resets(int core_fall, int axi_fall, int core_rise, int axi_rise, bit power_on);
    for (int step = 0; step <= core_rise || step <= axi_rise; step++) begin
      if (step == core_fall) begin
        core_reset_assert();
        for (int c = 0; c < 2; c++) ev_queue[c].delete();
      end
      if (step == axi_fall) axi_reset_assert();
      if (step == core_rise) core_reset_release(power_on);
      if (step == axi_rise) axi_reset_release();
      wait_cycles(1);
    end
  endtask

  // An overlap of 13 cycles or less must act as the two resets alone, and one of 16 or more as a power-on reset.
  // Between those the block may take either, so no case lands there.
  task automatic run_reset_overlap();
    line_addr_t old_lines [4];
    line_addr_t new_lines [4];
    int old_tags [4];
    int new_tag;
    int slot;
    int epoch;
    bit [31:0] status;
    bit [31:0] value;
    // Cycles of the rst_n fall, axi_aresetn fall, rst_n rise and axi_aresetn rise, and whether that is a power-on reset
    int cases [5][5] = '{'{0, 10, 23, 30, 0}, '{4, 0, 24, 17, 0}, '{0, 6, 22, 30, 1}, '{3, 0, 25, 19, 1}, '{0, 2, 50, 42, 1}};

    progress("reset overlap: power-on reset, then four RMW reads held at the controller");
    power_on_reset();
    latency_min = 20;
    latency_max = 20;
    out_of_order = 1'b0;
    check_id();
    read_status(status);
    if (status[31:24] != 0) fail($sformatf("epoch %0d after power-on reset", status[31:24]));
    for (int i = 0; i < 4; i++) begin
      line_with_rmw_held(i, 4 + i, old_lines[i]);
      wait_held_read(old_lines[i], slot);
      old_tags[i] = held_tag(old_lines[i]);
      if (old_tags[i] >> 4 != 0) fail($sformatf("read of line %h carries tag %h before any core reset", old_lines[i], old_tags[i]));
    end

    // Overlap the pins for 10 cycles
    progress("rst_n low from cycle 0 to 24, axi_aresetn from 14 to 30, low together for 10 cycles");
    overlap_resets(0, 14, 24, 30, 1'b0);
    wait_cycles(16);
    read_status(status);
    progress($sformatf("STATUS %h after the overlap", status));
    if (status[31:24] != 1) fail($sformatf("epoch %0d after resets that overlapped for 10 cycles, expected 1", status[31:24]));

    // Make four new RMW victims in the same sets, their reads held too
    progress("four new RMW reads while the old responses are held");
    for (int i = 0; i < 4; i++) begin
      line_with_rmw_held(i, 4 + i, new_lines[i]);
      wait_held_read(new_lines[i], slot);
      new_tag = held_tag(new_lines[i]);
      progress($sformatf("line %h read with tag %h, the held read of line %h with tag %h", new_lines[i], new_tag, old_lines[i], old_tags[i]));
      foreach (old_tags[j]) if (new_tag == old_tags[j]) fail($sformatf("read of line %h reuses tag %h of a read held across the reset", new_lines[i], new_tag));
    end

    // Answer the old reads first, then the new ones
    progress("the controller answers the four old reads, then the four new ones");
    foreach (old_lines[i]) hold_line.delete(old_lines[i]);
    wait_cycles(1);
    while (reads_left(old_lines) > 0) wait_cycles(1);
    wait_cycles(20);
    foreach (new_lines[i]) hold_line.delete(new_lines[i]);
    wait_reads_done();
    wait_quiet();
    reg_read(REG_STALE, value);
    progress($sformatf("STALE_RESPONSES %0d, model %0d", value, model.stale_count));
    if (value != 4 || model.stale_count != 4) fail($sformatf("STALE_RESPONSES %0d and the model %0d after four old responses, expected 4", value, model.stale_count));
    check_counters("after the old and new responses");

    // Try overlaps at both ends of the band, with nothing outstanding
    foreach (cases[i]) begin
      start_background_traffic(4, 20);
      wait_cycles(150);
      stop_background_traffic();
      wait_quiet();
      epoch = cases[i][4] ? 0 : (model.epoch + 1) % 256;
      progress($sformatf("rst_n low from cycle %0d to %0d, axi_aresetn from %0d to %0d, low together for %0d cycles",
                         cases[i][0], cases[i][2], cases[i][1], cases[i][3],
                         (cases[i][2] < cases[i][3] ? cases[i][2] : cases[i][3]) - (cases[i][0] > cases[i][1] ? cases[i][0] : cases[i][1])));
      if (cases[i][4]) drop_reads();
      overlap_resets(cases[i][0], cases[i][1], cases[i][2], cases[i][3], 1'(cases[i][4]));
      wait_cycles(16);
      read_status(status);
      if (status[31:24] != epoch) begin
        fail($sformatf("epoch %0d after the overlap, expected %0d (%s)", status[31:24], epoch, cases[i][4] ? "a power-on reset" : "the two resets alone"));
      end
      check_counters("after the overlap");
    end

    start_background_traffic(4, 20);
    wait_cycles(200);
    stop_background_traffic();
    final_checks();
  endtask

  // Stop scan_clk low and let the last pulse leave the delay line
  task automatic scan_clock_quiet();
    scan_clk_run = 1'b0;
    wait_cycles(40);
  endtask

  task automatic shift_burst(int pulses, string where);
    int axi_start;
    int scan_start;
    axi_start = axi_rises;
    scan_start = scan_rises;
    scan_clk_run = 1'b1;
    repeat (pulses) @(posedge scan_clk);
    scan_clock_quiet();
    progress($sformatf("%s: %0d scan_clk pulses, %0d axi_clk_out pulses", where, scan_rises - scan_start, axi_rises - axi_start));
    if (axi_rises - axi_start != scan_rises - scan_start) begin
      fail($sformatf("%s: axi_clk_out rose %0d times for %0d scan_clk pulses in shift mode", where, axi_rises - axi_start, scan_rises - scan_start));
    end
  endtask

  // Lower scan_en and count the single AXI pulse of the capture
  task automatic capture_window(string where);
    int rise_start;
    int fall_start;
    scan_en = 1'b0;
    rise_start = axi_rises;
    fall_start = axi_falls;
    wait_cycles(40);
    progress($sformatf("%s: %0d rising and %0d falling edges of axi_clk_out", where, axi_rises - rise_start, axi_falls - fall_start));
    if (axi_rises - rise_start != 1 || axi_falls - fall_start != 1) begin
      fail($sformatf("%s: axi_clk_out gave %0d rising and %0d falling edges, expected one whole pulse", where, axi_rises - rise_start, axi_falls - fall_start));
    end
    if (axi_clk_out !== 1'b0) fail($sformatf("%s: axi_clk_out is %b after the capture", where, axi_clk_out));
  endtask

  task automatic hold_shift(string where);
    int rise_start;
    rise_start = axi_rises;
    scan_en = 1'b1;
    wait_cycles(40);
    if (axi_rises != rise_start) fail($sformatf("%s: axi_clk_out rose %0d times while scan_en was 1 with scan_clk stopped", where, axi_rises - rise_start));
  endtask

  // Shift peak for power, outside the twelve bench runs
  // The longest chain is a top chain of 3,607 cells, which a few port registers lengthen, so 3,700 pulses fill
  // every chain with about 90 to spare before the window opens.
  localparam int SHIFT_FILL = 3700;
  localparam int SHIFT_WINDOW = 200;

  // Scan outputs seen at each pulse: whether each ever left 0, its last missed toggle in the fill, and its
  // missed toggles in the window
  bit [39:0] shift_carries;
  int shift_settled [40];
  int shift_misses [40];

  // Judge each shift group on its own
  // The top's power run has the top's chains with the banks as RTL, and the bank's run has the banks' chains
  // inside the top's RTL. An output that held 0 throughout carries no chain.
  task automatic shift_toggle_check();
    int groups;
    groups = 0;
    for (int group = 0; group < 5; group++) begin
      string name;
      int carrying;
      int settled;
      int misses;
      int worst;
      name = group == 0 ? "top" : $sformatf("bank %0d", group - 1);
      carrying = 0;
      settled = 0;
      misses = 0;
      worst = -1;
      for (int k = 8 * group; k < 8 * group + 8; k++) begin
        if (!shift_carries[k]) continue;
        carrying++;
        if (shift_settled[k] > settled) settled = shift_settled[k];
        misses += shift_misses[k];
        if (shift_misses[k] > 0 && worst < 0) worst = k;
      end
      if (carrying == 0) begin
        progress($sformatf("no %s chains, scan_out[%0d:%0d] held 0", name, 8 * group + 7, 8 * group));
        continue;
      end
      groups++;
      progress($sformatf("%s chains on %0d outputs, last toggle missed at pulse %0d of the fill, %0d missed in the window",
                         name, carrying, settled, misses));
      if (carrying != 8) fail($sformatf("shift power: only %0d of the %s group's eight scan outputs carry a chain", carrying, name));
      if (misses > 0) begin
        fail($sformatf("shift power: scan_out[%0d] missed %0d of %0d toggles in the window, so its chain was not full after %0d pulses",
                       worst, shift_misses[worst], SHIFT_WINDOW, SHIFT_FILL));
      end
    end
    if (groups == 0) begin
      fail("shift power: no scan output carries a chain. The layout stitches the chains, so this workload needs a netlist with them.");
    end
  endtask

  // Alternating bits on every scan input make every flop toggle at each shift edge once the chains are full
  task automatic run_shift_power();
    logic [39:0] previous;
    int scan_start;
    int axi_start;
    progress($sformatf("alternating bits on every scan input, %0d pulses to fill the chains", SHIFT_FILL));
    test_active = 1'b1;
    scan_in = '0;
    scan_clock_quiet();
    test_mode = 1'b1;
    wait_cycles(40);
    hold_shift("shift entry");
    scan_start = scan_rises;
    axi_start = axi_rises;
    scan_clk_run = 1'b1;

    // Sample every scan output after each pulse, then change the inputs
    previous = scan_out;
    for (int pulse = 1; pulse <= SHIFT_FILL + SHIFT_WINDOW; pulse++) begin
      @(negedge scan_clk);
      for (int k = 0; k < 40; k++) begin
        if (scan_out[k] !== 1'b0) shift_carries[k] = 1'b1;
        if ((scan_out[k] ^ previous[k]) !== 1'b1) begin
          if (pulse > SHIFT_FILL) shift_misses[k]++;
          else shift_settled[k] = pulse;
        end
      end
      previous = scan_out;
      scan_in = ~scan_in;
      if (pulse == SHIFT_FILL) $display("FIGURE shift_start_ns %0d", int'($realtime));
    end
    $display("FIGURE shift_end_ns %0d", int'($realtime));
    scan_clock_quiet();
    progress($sformatf("%0d scan_clk pulses, %0d axi_clk_out pulses", scan_rises - scan_start, axi_rises - axi_start));
    if (axi_rises - axi_start != scan_rises - scan_start) begin
      fail($sformatf("shift power: axi_clk_out rose %0d times for %0d scan_clk pulses", axi_rises - axi_start, scan_rises - scan_start));
    end
    shift_toggle_check();
  endtask

  // Shift and capture clocks as seen at axi_clk_out, then a power-on reset
  task automatic test_mode_clocks();
    progress("test modes: shift and capture clocks at axi_clk_out");
    wait_channels_idle();
    wait_reads_done();
    test_active = 1'b1;
    scan_in = '0;
    scan_clock_quiet();
    test_mode = 1'b1;
    wait_cycles(40);

    hold_shift("first shift entry");
    shift_burst(12, "shift burst");
    capture_window("capture after a shift burst");

    hold_shift("second shift entry");
    capture_window("capture with no shift pulse");

    hold_shift("third shift entry");
    shift_burst(5, "short shift burst");
    capture_window("capture after a short burst");

    // Back to functional mode through a power-on reset
    test_mode = 1'b0;
    wait_cycles(20);
    scan_clk_run = 1'b1;
    core_reset_assert();
    axi_reset_assert();
    drop_reads();
    wait_cycles(8);
    test_active = 1'b0;
    wait_cycles(8);
    core_reset_release(1'b1);
    axi_reset_release();
    wait_cycles(10);
    check_id();
  endtask

  task automatic run_hit_latency();
    line_addr_t line;
    bit [63:0] mask;
    int writes;
    progress("the 14-cycle bound on a hit's array write is checked by an assertion in the RTL, not here");
    for (int offset = 0; offset < 12; offset++) begin
      line = traffic.fresh_line_in(offset % 4, offset);
      send(offset % 2, line, traffic.random_mask(offset % 2 == 1));
      wait_channels_idle();
      wait_cycles(40);

      // Hit, then FLUSH a few cycles after its acceptance
      mask = traffic.random_mask(offset % 3 == 0) | 64'h00FF_0000_0000_00F0;
      send((offset + 1) % 2, line, mask);
      wait_channels_idle();
      wait_cycles(offset);
      writes = model.writes;
      reg_write(REG_CTRL, 32'h1);
      model.flush();
      wait_flush_idle();
      wait_reads_done();
      if (model.writes != writes + 1) fail($sformatf("offset %0d: %0d writes for one resident line", offset, model.writes - writes));
      void'(model.final_check());
    end
    progress("every flush wrote the line with the hit merged");
    final_checks();
  endtask

  task automatic run_backpressure();
    bit [31:0] status;
    latency_min = 2;
    latency_max = 90;
    out_of_order = 1'b1;
    mcw_ready_pct = 60;
    mcr_ready_pct = 50;
    mcd_gap_pct = 30;
    axi_bready_pct = 40;
    axi_rready_pct = 40;
    check_id();
    traffic.sets = 6;
    traffic.rmw_pct = 40;
    traffic.hit_pct = 30;
    traffic.full_pct = 10;
    traffic.gap_pct = 40;
    traffic.gap_max = 6;
    generate_mode[0] = 1;
    generate_mode[1] = 1;
    for (int i = 0; i < 12; i++) begin
      wait_cycles(250);
      read_status(status);
      if (i % 4 == 0) progress($sformatf("STATUS %h, %0d evictions, %0d writes", status, model.evictions, model.writes));
      if (i == 6) begin
        progress("stall mcw_ready for 200 cycles");
        mcw_ready_pct = 0;
        wait_cycles(200);
        mcw_ready_pct = 60;
      end
      if (i == 9) begin
        progress("stall mcr_ready for 200 cycles, so that RMW reads pile up in front of the read port");
        mcr_ready_pct = 0;
        wait_cycles(200);
        mcr_ready_pct = 50;
      end
    end
    generate_mode[0] = 0;
    generate_mode[1] = 0;
    final_checks();
  endtask

  // Outbound queue under a held mcw_ready
  // No limit is stated on how long the controller may hold mcw_ready low, so the queue fills and must then hold
  // back the mesh. Every eviction is a full-mask miss to a line of its own, one plain write each.
  task automatic run_queue_full();
    int accepted;
    int writes;
    int start;

    progress("queue full: power-on reset, mcw_ready 0 in every cycle, both channels offering in every cycle");
    power_on_reset();
    latency_min = 20;
    latency_max = 20;
    out_of_order = 1'b0;
    mcw_ready_every = 0;
    mcw_ready_pct = 0;
    mcr_ready_pct = 100;
    mcd_gap_pct = 0;
    axi_bready_pct = 100;
    axi_rready_pct = 100;
    traffic.sets = 16;
    traffic.full_pct = 100;
    traffic.hit_pct = 0;
    traffic.gap_pct = 0;
    accepted = accepted_total;
    writes = model.writes;
    generate_mode[0] = 1;
    generate_mode[1] = 1;
    wait_cycles(500);

    // Check that the mesh is held back
    progress($sformatf("%0d evictions accepted with mcw_ready low, the last at cycle %0d; ev_ready %b%b",
                       accepted_total - accepted, last_accept, ev_ready[1], ev_ready[0]));
    if (cycle - last_accept < 200) fail($sformatf("an eviction was accepted %0d cycles before the end of a 500-cycle mcw_ready stall", cycle - last_accept));
    if (ev_ready[0] !== 1'b0 || ev_ready[1] !== 1'b0) fail($sformatf("ev_ready %b%b with the outbound queue full", ev_ready[1], ev_ready[0]));
    if (model.writes != writes) fail($sformatf("%0d writes accepted with mcw_ready low", model.writes - writes));

    progress("mcw_ready 1 in every cycle");
    accepted = accepted_total;
    writes = model.writes;
    start = cycle;
    mcw_ready_pct = 100;
    wait_cycles(300);
    progress($sformatf("%0d cycles: %0d evictions accepted, %0d writes", cycle - start, accepted_total - accepted, model.writes - writes));
    if (model.writes - writes < 250) fail($sformatf("only %0d writes in %0d cycles with mcw_ready at 1", model.writes - writes, cycle - start));

    progress("mcw_ready 1 in one cycle of four");
    accepted = accepted_total;
    writes = model.writes;
    start = cycle;
    mcw_ready_every = 4;
    wait_cycles(800);
    progress($sformatf("%0d cycles: %0d evictions accepted, %0d writes", cycle - start, accepted_total - accepted, model.writes - writes));
    if (model.writes - writes == 0 || accepted_total == accepted) fail("no progress with mcw_ready at 1 in one cycle of four");

    generate_mode[0] = 0;
    generate_mode[1] = 0;
    mcw_ready_every = 0;
    mcw_ready_pct = 100;
    traffic.full_pct = 0;
    final_checks();
  endtask

  task automatic run_flush();
    bit [31:0] status;
    bit [31:0] victims_before;
    bit [31:0] victims_after;
    int resident;
    int writes;

    check_id();
    flush_at_busy_edge();
    progress("FLUSH right after a burst into one bank");
    for (int i = 0; i < 12; i++) send(i % 2, traffic.fresh_line_in(0, 16 * (i % 2) + i / 2), traffic.random_mask(traffic.percent(33)));
    for (int i = 0; i < 4; i++) send(0, traffic.fresh_line_in(0, 8), traffic.random_mask(1'b1));
    send(0, traffic.fresh_line_in(0, 8), traffic.random_mask(1'b1));
    quiet_flush();
    wait_cycles(50);

    progress("fill the banks, then flush with traffic stopped");
    for (int i = 0; i < 320; i++) send(i % 2, traffic.fresh_line(i % 2), traffic.random_mask(traffic.percent(33)));
    wait_channels_idle();
    wait_cycles(30);
    reg_read(REG_VICTIM, victims_before);
    resident = model.resident_lines();
    reg_write(REG_CTRL, 32'h1);
    model.flush();
    read_status(status);
    if (!status[0]) fail("FLUSH_BUSY not set after FLUSH");
    progress("FLUSH again while FLUSH_BUSY is set");
    reg_write(REG_CTRL, 32'h1);
    wait_flush_idle();
    wait_reads_done();
    reg_read(REG_VICTIM, victims_after);
    progress($sformatf("%0d resident lines, VICTIM_COUNT %0d to %0d", resident, victims_before, victims_after));
    if (victims_after - victims_before != resident) fail($sformatf("flush wrote back %0d lines, %0d were resident", victims_after - victims_before, resident));
    void'(model.final_check());

    progress("allocate after the flush; nothing may be written back");
    writes = model.writes;
    for (int i = 0; i < 16; i++) send(i % 2, traffic.fresh_line_in(i % 4, i), traffic.random_mask(traffic.percent(50)));
    wait_channels_idle();
    wait_cycles(300);
    if (model.writes != writes) fail("lines written back after the flush completed");
    read_status(status);
    if (status[0]) fail("FLUSH_BUSY set again after a FLUSH written while busy");

    progress("FLUSH with mcw_ready held low, plain writes in every bank");
    for (int i = 0; i < 64; i++) send(i % 2, traffic.fresh_line_in(i % 4, 16 * (i % 2) + i / 8), traffic.random_mask(1'b0));
    stalled_flush("plain lines", 400);

    progress("FLUSH with mcw_ready held low, only the last set of one bank full");
    for (int bank = 0; bank < 4; bank++) begin
      for (int variant = 0; variant < 2; variant++) begin
        for (int way = 0; way < 4; way++) send(1, traffic.fresh_line_in(bank, 31), traffic.random_mask(variant == 1 && way % 2 == 0));
        if (variant == 1) send(1, traffic.fresh_line_in(bank, 30), traffic.random_mask(1'b0));
        stalled_flush($sformatf("bank %0d last set, variant %0d", bank, variant), 200);
      end
    end

    progress("FLUSH with mcw_ready held low behind a full bank 3");
    for (int i = 0; i < 96; i++) send((i % 32) / 16, traffic.fresh_line_in(3, i % 32), traffic.random_mask(traffic.percent(33)));
    for (int i = 0; i < 24; i++) send(i / 16, traffic.fresh_line_in(i % 3, i), traffic.random_mask(traffic.percent(33)));
    stalled_flush("full bank 3", 600);

    progress("flush while traffic runs");
    start_background_traffic(8, 10);
    wait_cycles(400);
    reg_write(REG_CTRL, 32'h1);
    model.unsync_all("flush during traffic");
    wait_cycles(600);
    stop_background_traffic();
    final_checks();
  endtask

  // FLUSH_BUSY may read 0 only once every written-back line has been accepted on mcw_
  task automatic stalled_flush(string where, int stall);
    bit [31:0] status;
    int resident;
    int writes;
    int start;
    wait_channels_idle();
    wait_cycles(30);
    if (!model.exact()) fail($sformatf("%s: banks not predicted exactly before the flush", where));
    resident = model.resident_lines();
    writes = model.writes;
    mcw_ready_pct = 0;
    reg_write(REG_CTRL, 32'h1);
    model.flush();
    start = cycle;
    while (cycle - start < stall) begin
      read_status(status);
      if (!status[0] && model.pending_total != 0) begin
        fail($sformatf("%s: FLUSH_BUSY reads 0 with mcw_ready low and %0d of %0d written-back lines not accepted", where, model.pending_total, resident));
        break;
      end
      wait_cycles(3);
    end
    mcw_ready_pct = 100;
    start = cycle;
    forever begin
      read_status(status);
      if (!status[0]) break;
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%s: FLUSH_BUSY never cleared", where));
        finish_run();
      end
    end
    progress($sformatf("%s: %0d resident lines, %0d writes when FLUSH_BUSY first read 0", where, resident, model.writes - writes));
    if (model.pending_total != 0 || model.writes - writes != resident) begin
      fail($sformatf("%s: FLUSH_BUSY read 0 after %0d writes of %0d resident lines", where, model.writes - writes, resident));
    end
    wait_reads_done();
    void'(model.final_check());
  endtask

  // A FLUSH written as a flush ends. The flush's one written-back line, a plain write, waits
  // at mcw_ with mcw_ready low; mcw_ready rises at a chosen cycle around a second FLUSH write.
  // That FLUSH is ignored when its s_axi_bvalid rises at or before the edge that accepts the
  // line, and starts a new flush when it rises at a later edge. A new flush walks 32 sets in
  // every bank, so a STATUS read from two cycles after that edge on still shows it.
  task automatic flush_edge_trial(int step, output int offset, output bit taken);
    line_addr_t line;
    bit [31:0] status;
    int writes;
    int start;
    line = traffic.fresh_line_in(step % 4, 12 + step % 8);
    send(step % 2, line, traffic.random_mask(1'b0));
    wait_channels_idle();
    wait_cycles(20);
    writes = model.writes;
    mcw_ready_pct = 0;
    reg_write(REG_CTRL, 32'h1);
    model.flush();
    wait_cycles(100);
    if (mcw_valid !== 1'b1 || model.writes != writes) fail($sformatf("FLUSH as a flush ends, step %0d: the line is not held at mcw_", step));
    fork
      begin
        repeat (8) @(posedge axi_clk_out);
        reg_write(REG_CTRL, 32'h1);
      end
      begin
        @(posedge axi_clk_out);
        start = cycle;
        while (cycle < start + step) @(cycle_done);
        mcw_ready_pct = 100;
      end
    join
    // The monitor records the edge of s_axi_bvalid just after the transfer task returns
    wait_cycles(2);
    start = cycle;
    while (model.writes == writes) begin
      wait_cycles(1);
      if (cycle - start > 200) begin
        fail("FLUSH as a flush ends: the written-back line was never accepted");
        finish_run();
      end
    end
    offset = bvalid_rise_edge - mcw_accept_edge;
    while (cycle < mcw_accept_edge + 4 || cycle < bvalid_rise_edge + 4) wait_cycles(1);
    read_status(status);
    taken = status[0];
    progress($sformatf("FLUSH with s_axi_bvalid rising %0d cycles after the line's acceptance: %s", offset, taken ? "a new flush" : "ignored"));
    if (taken != (offset >= 1)) begin
      fail($sformatf("FLUSH with s_axi_bvalid rising %0d cycles after the last write of a flush was %s", offset, taken ? "performed" : "ignored"));
    end
    wait_flush_idle();
    wait_reads_done();
    void'(model.final_check());
  endtask

  task automatic flush_at_busy_edge();
    int offset;
    int step;
    int base;
    bit taken;
    bit tried [int];
    progress("FLUSH written as a flush ends");
    // The first trial finds the offset of a step; the next ones place each offset from -1 to 2
    step = 16;
    for (int trial = 0; trial < 10 && step >= 0; trial++) begin
      flush_edge_trial(step, offset, taken);
      tried[offset] = 1'b1;
      base = offset + step;
      step = -1;
      for (int target = 2; target >= -1; target--) begin
        if (!tried.exists(target) && base - target >= 0) step = base - target;
      end
    end
    for (int target = -1; target <= 2; target++) begin
      if (!tried.exists(target)) fail($sformatf("FLUSH as a flush ends: no trial with s_axi_bvalid %0d cycles after the last write", target));
    end
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] hit;
    bit [1:0] resp;
    bit [1:0] write_resp;
    bit done;
    bit write_done;
    line_addr_t resident [$];
    bit seen_slots;
    bit seen_entries;
    bit [7:0] unmapped [6] = '{8'h0C, 8'h38, 8'h3C, 8'h40, 8'h80, 8'hFC};
    bit [7:0] mapped [13] = '{REG_ID, REG_CTRL, REG_STATUS, REG_HIT, REG_ALLOC, REG_FULL_WRITE, REG_VICTIM, REG_RMW,
                              REG_CORRECTED, REG_UNCORRECTABLE, REG_STALE, REG_TAG_CORRECTED, REG_TAG_UNCORRECTABLE};

    progress("identity, control and status at rest");
    check_id();
    $display("FIGURE merge_words %0d", merge_words);
    reg_read(REG_CTRL, value);
    if (value != 0) fail($sformatf("CTRL reads %h", value));
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_read(REG_CTRL, value);
    if (value != 0) fail($sformatf("CTRL reads %h after a write of reserved bits", value));
    read_status(status);
    if (status != 32'h0) fail($sformatf("STATUS %h at rest after power-on", status));
    foreach (mapped[i]) begin
      reg_read(mapped[i], value);
      if (mapped[i] >= REG_HIT && value != 0) fail($sformatf("counter %h reads %0d after power-on", mapped[i], value));
    end

    progress("known traffic mix");
    for (int set = 0; set < 3; set++) begin
      for (int i = 0; i < 7; i++) send(set % 2, traffic.fresh_line_in(set, set), traffic.random_mask(i % 3 == 0));
    end
    wait_channels_idle();
    for (int i = 0; i < 6; i++) send(i % 2, traffic.fresh_line_in(3, 10 + i), '1);
    traffic.resident_list(resident);
    if (resident.size() < 8) fail($sformatf("only %0d resident lines for hits", resident.size()));
    resident.shuffle();
    for (int i = 0; i < 8 && i < resident.size(); i++) send(set_of(resident[i]) % 2, resident[i], (i % 4 == 0) ? '1 : traffic.random_mask(i % 2 == 1));
    wait_channels_idle();
    wait_cycles(100);
    check_counters("after traffic");

    progress("writes to read-only registers");
    reg_read(REG_HIT, hit);
    reg_write(REG_HIT, 32'h1234_5678);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_read(REG_HIT, value);
    if (value != hit) fail($sformatf("HIT_COUNT changed by a write: %0d to %0d", hit, value));
    check_id();

    progress("CLEAR with its byte strobe off, then on");
    reg_write(REG_CTRL, 32'h2, 4'b1110);
    reg_read(REG_HIT, value);
    if (value != hit) fail("CLEAR took effect with wstrb[0] off");
    clear_counters();
    check_counters("after CLEAR");

    progress("FLUSH with its byte strobe off");
    reg_write(REG_CTRL, 32'h1, 4'b0000);
    wait_cycles(100);
    read_status(status);
    if (status[0] || model.writes_since_clear != 0) fail("FLUSH took effect with wstrb[0] off");

    progress("more traffic, counted from zero");
    for (int i = 0; i < 10; i++) send(0, traffic.fresh_line_in(0, 0), traffic.random_mask(i % 2 == 1));
    wait_channels_idle();
    wait_cycles(100);
    check_counters("after more traffic");

    progress("write and read pending in the same cycle");
    fork
      axi_write(REG_CTRL, 32'h2, 4'hF, write_resp, write_done);
      axi_read(REG_HIT, value, resp, done);
    join
    if (!write_done || write_resp != 2'b00 || !done || resp != 2'b00) fail("CLEAR and HIT_COUNT read in one cycle did not both complete with OKAY");
    if (value != 0) fail($sformatf("HIT_COUNT read with a CLEAR in the same cycle returned %0d, expected 0", value));
    model.clear_counters();
    fork
      axi_write(REG_CTRL, 32'h0, 4'hF, write_resp, write_done);
      axi_read(REG_CTRL, value, resp, done);
    join
    if (!write_done || write_resp != 2'b00 || !done || resp != 2'b00 || value != 0) fail("CTRL write and read in one cycle");
    fork
      axi_write(8'h38, 32'h5, 4'hF, write_resp, write_done);
      axi_read(8'h38, value, resp, done);
    join
    if (!write_done || write_resp != 2'b10 || !done || resp != 2'b10 || value != 0) fail("unmapped write and read in one cycle");

    progress("address and data offered in different cycles");
    axi_write(REG_CTRL, 32'h0, 4'hF, write_resp, write_done, 0, 3);
    if (!write_done || write_resp != 2'b00) fail("write with data three cycles after address");
    axi_write(REG_CTRL, 32'h0, 4'hF, write_resp, write_done, 2, 0);
    if (!write_done || write_resp != 2'b00) fail("write with address two cycles after data");

    progress("unmapped addresses");
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], value, resp, done);
      if (!done || resp != 2'b10 || value != 0) fail($sformatf("read of unmapped %h: done %b response %b data %h", unmapped[i], done, resp, value));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp, done);
      if (!done || resp != 2'b10) fail($sformatf("write of unmapped %h: done %b response %b", unmapped[i], done, resp));
    end
    check_counters("after unmapped writes");

    progress("STATUS during traffic");
    latency_min = 50;
    latency_max = 60;
    start_background_traffic(4, 0);
    wait_cycles(300);
    seen_slots = 1'b0;
    seen_entries = 1'b0;
    for (int i = 0; i < 6; i++) begin
      read_status(status);
      progress($sformatf("STATUS %h", status));
      if (status[20:16] != 0) seen_slots = 1'b1;
      if (status[12:8] != 0) seen_entries = 1'b1;
      if (status[0] || status[1]) fail($sformatf("STATUS %h during plain traffic", status));
      wait_cycles(23);
    end
    if (!seen_slots) fail("STATUS never showed an RMW slot in use during traffic with slow reads");
    if (!seen_entries) fail("STATUS never showed a tracker entry in use during traffic with slow reads");
    stop_background_traffic();
    final_checks();
  endtask

  // Main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new();
    traffic = new(model);
    foreach (set_accept_cycle[i]) set_accept_cycle[i] = -QUIET_GAP;
    model.verbose = $test$plusargs("trace");
    settle_before_flush = $test$plusargs("settle_before_flush");
    if ($value$plusargs("error_limit=%d", error_limit)) model.max_messages = error_limit;
    $display("[0] %s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    if (test_name != "both_resets") begin
      rst_n = 1'b0;
      axi_aresetn = 1'b0;
      core_held = 1'b1;
      axi_held = 1'b1;
      axi_abort = 1'b1;
      wait_cycles(20);
      core_reset_release(1'b1);
      axi_reset_release();
      wait_cycles(10);
    end

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "same_line": run_same_line();
      "whole_words": run_whole_words();
      "ecc": run_ecc();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "both_resets": run_both_resets();
      "reset_overlap": ;
      "hit_latency": run_hit_latency();
      "backpressure": run_backpressure();
      "queue_full": ;
      "flush": run_flush();
      "registers": run_registers();
      "shift_power": run_shift_power();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // The bench has twelve runs at most, so two runs carry a later test each
    if (test_name == "both_resets" || test_name == "reset_overlap") run_reset_overlap();
    if (test_name == "backpressure" || test_name == "queue_full") run_queue_full();
    progress($sformatf("done at %0d cycles, %0d evictions, %0d writes, %0d reads", cycle, model.evictions, model.writes, model.reads));
    finish_run();
  end

endmodule
