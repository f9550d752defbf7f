// Garmisch-WBM top level

module garmisch_wbm
  import wbm_pkg::*;
(
  // Clocks, resets and test
  input  logic clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,
  output logic axi_clk_out,

  // Mesh channel 0
  input  logic ev0_valid,
  output logic ev0_ready,
  input  logic [ADDR_W-1:0] ev0_addr,
  input  logic [LINE_BYTES-1:0] ev0_mask,
  input  logic [LINE_BITS-1:0] ev0_data,

  // Mesh channel 1
  input  logic ev1_valid,
  output logic ev1_ready,
  input  logic [ADDR_W-1:0] ev1_addr,
  input  logic [LINE_BYTES-1:0] ev1_mask,
  input  logic [LINE_BITS-1:0] ev1_data,

  // Memory controller write
  output logic mcw_valid,
  input  logic mcw_ready,
  output logic [LINE_ADDR_W-1:0] mcw_addr,
  output logic [LINE_WORDS-1:0] mcw_wen,
  output logic [LINE_BITS-1:0] mcw_data,
  output logic [8*LINE_WORDS-1:0] mcw_ecc,

  // Memory controller read request
  output logic mcr_valid,
  input  logic mcr_ready,
  output logic [LINE_ADDR_W-1:0] mcr_addr,
  output logic [LINE_WORDS-1:0] mcr_wmask,
  output logic [MC_TAG_W-1:0] mcr_tag,

  // Memory controller read response
  input  logic mcd_valid,
  output logic mcd_ready,
  input  logic [MC_TAG_W-1:0] mcd_tag,
  input  logic [LINE_BITS-1:0] mcd_data,
  input  logic [8*LINE_WORDS-1:0] mcd_ecc,

  // AXI4-Lite
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [7:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [7:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp
);

  // Clocks and resets
  logic clk_top;
  logic [BANKS-1:0] clk_bank;
  logic axi_clk;
  logic bank_rst_n;
  logic core_rst_n;
  logic axi_rst_n;
  logic [EPOCH_W-1:0] epoch;
  logic core_in_reset;

  // Scan
  logic [BANKS-1:0][7:0] bank_scan_in;
  logic [BANKS-1:0][7:0] bank_scan_out;

  // Ingress
  localparam int INGRESS_SLOTS = 3;
  logic [INGRESS_SLOTS-1:0][LINE_ADDR_W-1:0] slot0_addr;
  logic [INGRESS_SLOTS-1:0][LINE_ADDR_W-1:0] slot1_addr;
  logic [INGRESS_SLOTS-1:0] slot0_hit;
  logic [INGRESS_SLOTS-1:0] slot1_hit;
  logic [INGRESS_SLOTS-1:0] slot0_valid;
  logic [INGRESS_SLOTS-1:0] slot1_valid;
  logic [INGRESS_SLOTS-1:0] slot0_settled;
  logic [INGRESS_SLOTS-1:0] slot1_settled;
  logic [INGRESS_SLOTS-1:0] read_pointer0;
  logic [INGRESS_SLOTS-1:0] read_pointer1;
  logic [INGRESS_SLOTS-1:0][INGRESS_SLOTS-1:0] same_line0;
  logic [INGRESS_SLOTS-1:0][INGRESS_SLOTS-1:0] same_line1;
  logic ingress0_empty;
  logic ingress1_empty;
  logic head0_request;
  logic head1_request;
  logic head0_older;
  logic head1_older;
  logic [1:0] head0_bank;
  logic [1:0] head1_bank;
  logic [LINE_ADDR_W-1:0] head0_addr;
  logic [LINE_ADDR_W-1:0] head1_addr;
  logic [LINE_BYTES-1:0] head0_mask;
  logic [LINE_BYTES-1:0] head1_mask;
  logic [LINE_BITS-1:0] head0_data;
  logic [LINE_BITS-1:0] head1_data;
  logic head0_grant;
  logic head1_grant;

  // Bank pins
  logic [BANKS-1:0] req_valid;
  logic [BANKS-1:0][LINE_ADDR_W-1:0] req_addr;
  logic [BANKS-1:0][LINE_BYTES-1:0] req_mask;
  logic [BANKS-1:0][LINE_BITS-1:0] req_data;
  logic [BANKS-1:0] req_credit;
  logic [BANKS-1:0] credit_empty;
  logic [BANKS-1:0] req_valid_q;
  logic [BANKS-1:0][LINE_ADDR_W-1:0] req_addr_q;
  logic [BANKS-1:0][LINE_BYTES-1:0] req_mask_q;
  logic [BANKS-1:0][LINE_BITS-1:0] req_data_q;
  logic [BANKS-1:0] mop_valid;
  logic [BANKS-1:0] mop_grant;
  logic [BANKS-1:0][LINE_ADDR_W-1:0] mop_addr;
  logic [BANKS-1:0][LINE_BYTES-1:0] mop_mask;
  logic [BANKS-1:0][LINE_BITS-1:0] mop_data;
  logic [BANKS-1:0][LINE_WORDS-1:0] mop_poison;
  logic ctl_flush;
  logic [BANKS-1:0] sts_flush_busy;
  logic [BANKS-1:0] sts_hit;
  logic [BANKS-1:0] sts_alloc;
  logic [BANKS-1:0] sts_full_write;
  logic [BANKS-1:0] sts_victim;
  logic [BANKS-1:0][3:0] sts_corrected;
  logic [BANKS-1:0][3:0] sts_uncorrectable;
  logic [BANKS-1:0][2:0] sts_tag_corrected;
  logic [BANKS-1:0][2:0] sts_tag_lost;

  // Ordering tracker
  logic [BANKS-1:0] offer_hit;
  logic [BANKS-1:0] offer_pick;
  logic alloc_valid;
  logic [LINE_ADDR_W-1:0] alloc_addr;
  logic [SLOT_W-1:0] alloc_index;
  logic [TRACKER_ENTRIES-1:0] alloc_slot;
  logic tracker_full;
  logic [SLOT_W:0] tracker_used;
  logic tracker_empty;
  logic release_plain_valid;
  logic [TRACKER_ENTRIES-1:0] release_plain_slot;

  // Operation register and dispatch
  logic taken_valid;
  logic taken_rmw;
  logic [SLOT_W-1:0] taken_index;
  logic [TRACKER_ENTRIES-1:0] taken_slot;
  logic [LINE_ADDR_W-1:0] taken_addr;
  logic [LINE_WORDS-1:0] taken_wmask;
  logic op_valid;
  logic op_rmw;
  logic [SLOT_W-1:0] op_index;
  logic [LINE_ADDR_W-1:0] op_addr;
  logic [LINE_BYTES-1:0] op_mask;
  logic [LINE_BITS-1:0] op_data;
  logic [LINE_WORDS-1:0] op_poison;
  logic arbiter_idle;
  logic dispatch_idle;
  logic queue_space;

  logic rmw_load_valid;
  logic [SLOT_W-1:0] rmw_load_index;
  logic [LINE_ADDR_W-1:0] rmw_load_addr;
  logic [LINE_BYTES-1:0] rmw_load_mask;
  logic [LINE_BITS-1:0] rmw_load_data;
  logic [LINE_WORDS-1:0] rmw_load_poison;
  logic ev_rmw;

  logic enq_write_valid;
  logic [LINE_ADDR_W-1:0] enq_write_addr;
  logic [LINE_WORDS-1:0] enq_write_wen;
  logic [LINE_BITS-1:0] enq_write_data;
  logic [8*LINE_WORDS-1:0] enq_write_ecc;
  logic enq_read_valid;
  logic read_pass;
  logic [LINE_ADDR_W-1:0] enq_read_addr;
  logic [LINE_WORDS-1:0] enq_read_wmask;
  logic [MC_TAG_W-1:0] enq_read_tag;

  // RMW engine and outbound queue
  logic mw_valid;
  logic mw_ready;
  logic [SLOT_W-1:0] mw_index;
  logic [LINE_ADDR_W-1:0] mw_addr;
  logic [LINE_WORDS-1:0] mw_wen;
  logic [LINE_BITS-1:0] mw_data;
  logic [8*LINE_WORDS-1:0] mw_ecc;
  logic mw_done_valid;
  logic [SLOT_W-1:0] mw_done_index;
  logic [RMW_SLOTS-1:0] mw_done_slot;
  logic queue_idle;
  logic [SLOT_W:0] rmw_used;
  logic [3:0] readback_corrected;
  logic [3:0] readback_uncorrectable;
  logic ev_stale;
  logic ingress_empty;
  logic path_empty;

  // Registers
  logic flush_request;
  logic clear_request;
  logic flush_busy;
  logic [SLOT_W:0] tracker_used_q;
  logic [SLOT_W:0] rmw_used_q;
  logic [31:0] hit_count;
  logic [31:0] alloc_count;
  logic [31:0] full_write_count;
  logic [31:0] victim_count;
  logic [31:0] rmw_count;
  logic [31:0] ecc_corrected_count;
  logic [31:0] ecc_uncorrectable_count;
  logic [31:0] stale_response_count;
  logic [31:0] tag_corrected_count;
  logic [31:0] tag_uncorrectable_count;
  logic line_lost;

  // Clock, reset and test
  clock_reset_test u_clock_reset_test (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_top(clk_top),
    .clk_bank(clk_bank),
    .axi_clk(axi_clk),
    .axi_clk_out(axi_clk_out),
    .bank_rst_n(bank_rst_n),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .epoch(epoch),
    .core_in_reset(core_in_reset)
  );

  scan_ports u_scan_ports (
    .clk_top(clk_top),
    .clk_bank(clk_bank),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bank_scan_in(bank_scan_in),
    .bank_scan_out(bank_scan_out)
  );

  // Mesh ingress
  ingress_match #(
    .SLOTS(INGRESS_SLOTS)
  ) u_ingress_match (
    .slot0_addr(slot0_addr),
    .slot1_addr(slot1_addr),
    .same0(same_line0),
    .same1(same_line1)
  );

  ingress #(
    .CHANNEL(0),
    .SLOTS(INGRESS_SLOTS)
  ) u_ingress0 (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .ev_valid(ev0_valid),
    .ev_ready(ev0_ready),
    .ev_addr(ev0_addr),
    .ev_mask(ev0_mask),
    .ev_data(ev0_data),
    .slot_addr(slot0_addr),
    .slot_hit(slot0_hit),
    .slot_valid(slot0_valid),
    .slot_settled(slot0_settled),
    .read_pointer(read_pointer0),
    .other_valid(slot1_valid),
    .other_settled(slot1_settled),
    .other_read_pointer(read_pointer1),
    .other_addr(slot1_addr),
    .same_line(same_line0),
    .head_request(head0_request),
    .head_older(head0_older),
    .head_bank(head0_bank),
    .head_addr(head0_addr),
    .head_mask(head0_mask),
    .head_data(head0_data),
    .head_grant(head0_grant),
    .empty(ingress0_empty)
  );

  ingress #(
    .CHANNEL(1),
    .SLOTS(INGRESS_SLOTS)
  ) u_ingress1 (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .ev_valid(ev1_valid),
    .ev_ready(ev1_ready),
    .ev_addr(ev1_addr),
    .ev_mask(ev1_mask),
    .ev_data(ev1_data),
    .slot_addr(slot1_addr),
    .slot_hit(slot1_hit),
    .slot_valid(slot1_valid),
    .slot_settled(slot1_settled),
    .read_pointer(read_pointer1),
    .other_valid(slot0_valid),
    .other_settled(slot0_settled),
    .other_read_pointer(read_pointer0),
    .other_addr(slot0_addr),
    .same_line(same_line1),
    .head_request(head1_request),
    .head_older(head1_older),
    .head_bank(head1_bank),
    .head_addr(head1_addr),
    .head_mask(head1_mask),
    .head_data(head1_data),
    .head_grant(head1_grant),
    .empty(ingress1_empty)
  );

  // Crossbar to the banks
  crossbar u_crossbar (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .head0_request(head0_request),
    .head0_older(head0_older),
    .head0_bank(head0_bank),
    .head0_addr(head0_addr),
    .head0_mask(head0_mask),
    .head0_data(head0_data),
    .head0_grant(head0_grant),
    .head1_request(head1_request),
    .head1_bank(head1_bank),
    .head1_addr(head1_addr),
    .head1_mask(head1_mask),
    .head1_data(head1_data),
    .head1_grant(head1_grant),
    .req_valid(req_valid),
    .req_addr(req_addr),
    .req_mask(req_mask),
    .req_data(req_data),
    .req_credit(req_credit),
    .credit_empty(credit_empty)
  );

  // Register the bank requests
  // The stage sits beside the crossbar, so the grant and select end here and the wire to each bank has a
  // whole cycle. The credit is still taken at the grant, and the stage holds a request that it has paid for.
  always_ff @(posedge clk_top) begin
    if (!core_rst_n) begin
      req_valid_q <= '0;
    end else begin
      req_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk_top) begin
    req_addr_q <= req_addr;
    req_mask_q <= req_mask;
    req_data_q <= req_data;
  end

  // Merge banks
  merge_bank u_bank0 (
    .clk(clk_bank[0]),
    .rst_n(bank_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[0]),
    .scan_out(bank_scan_out[0]),
    .req_valid(req_valid_q[0]),
    .req_addr(req_addr_q[0]),
    .req_mask(req_mask_q[0]),
    .req_data(req_data_q[0]),
    .req_credit(req_credit[0]),
    .mop_valid(mop_valid[0]),
    .mop_grant(mop_grant[0]),
    .mop_addr(mop_addr[0]),
    .mop_mask(mop_mask[0]),
    .mop_data(mop_data[0]),
    .mop_poison(mop_poison[0]),
    .ctl_flush(ctl_flush),
    .sts_flush_busy(sts_flush_busy[0]),
    .sts_hit(sts_hit[0]),
    .sts_alloc(sts_alloc[0]),
    .sts_full_write(sts_full_write[0]),
    .sts_victim(sts_victim[0]),
    .sts_corrected(sts_corrected[0]),
    .sts_uncorrectable(sts_uncorrectable[0]),
    .sts_tag_corrected(sts_tag_corrected[0]),
    .sts_tag_lost(sts_tag_lost[0])
  );

  merge_bank u_bank1 (
    .clk(clk_bank[1]),
    .rst_n(bank_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[1]),
    .scan_out(bank_scan_out[1]),
    .req_valid(req_valid_q[1]),
    .req_addr(req_addr_q[1]),
    .req_mask(req_mask_q[1]),
    .req_data(req_data_q[1]),
    .req_credit(req_credit[1]),
    .mop_valid(mop_valid[1]),
    .mop_grant(mop_grant[1]),
    .mop_addr(mop_addr[1]),
    .mop_mask(mop_mask[1]),
    .mop_data(mop_data[1]),
    .mop_poison(mop_poison[1]),
    .ctl_flush(ctl_flush),
    .sts_flush_busy(sts_flush_busy[1]),
    .sts_hit(sts_hit[1]),
    .sts_alloc(sts_alloc[1]),
    .sts_full_write(sts_full_write[1]),
    .sts_victim(sts_victim[1]),
    .sts_corrected(sts_corrected[1]),
    .sts_uncorrectable(sts_uncorrectable[1]),
    .sts_tag_corrected(sts_tag_corrected[1]),
    .sts_tag_lost(sts_tag_lost[1])
  );

  merge_bank u_bank2 (
    .clk(clk_bank[2]),
    .rst_n(bank_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[2]),
    .scan_out(bank_scan_out[2]),
    .req_valid(req_valid_q[2]),
    .req_addr(req_addr_q[2]),
    .req_mask(req_mask_q[2]),
    .req_data(req_data_q[2]),
    .req_credit(req_credit[2]),
    .mop_valid(mop_valid[2]),
    .mop_grant(mop_grant[2]),
    .mop_addr(mop_addr[2]),
    .mop_mask(mop_mask[2]),
    .mop_data(mop_data[2]),
    .mop_poison(mop_poison[2]),
    .ctl_flush(ctl_flush),
    .sts_flush_busy(sts_flush_busy[2]),
    .sts_hit(sts_hit[2]),
    .sts_alloc(sts_alloc[2]),
    .sts_full_write(sts_full_write[2]),
    .sts_victim(sts_victim[2]),
    .sts_corrected(sts_corrected[2]),
    .sts_uncorrectable(sts_uncorrectable[2]),
    .sts_tag_corrected(sts_tag_corrected[2]),
    .sts_tag_lost(sts_tag_lost[2])
  );

  merge_bank u_bank3 (
    .clk(clk_bank[3]),
    .rst_n(bank_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[3]),
    .scan_out(bank_scan_out[3]),
    .req_valid(req_valid_q[3]),
    .req_addr(req_addr_q[3]),
    .req_mask(req_mask_q[3]),
    .req_data(req_data_q[3]),
    .req_credit(req_credit[3]),
    .mop_valid(mop_valid[3]),
    .mop_grant(mop_grant[3]),
    .mop_addr(mop_addr[3]),
    .mop_mask(mop_mask[3]),
    .mop_data(mop_data[3]),
    .mop_poison(mop_poison[3]),
    .ctl_flush(ctl_flush),
    .sts_flush_busy(sts_flush_busy[3]),
    .sts_hit(sts_hit[3]),
    .sts_alloc(sts_alloc[3]),
    .sts_full_write(sts_full_write[3]),
    .sts_victim(sts_victim[3]),
    .sts_corrected(sts_corrected[3]),
    .sts_uncorrectable(sts_uncorrectable[3]),
    .sts_tag_corrected(sts_tag_corrected[3]),
    .sts_tag_lost(sts_tag_lost[3])
  );

  // Ordering tracker
  order_tracker #(
    .SLOTS(INGRESS_SLOTS)
  ) u_tracker (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lookup0_addr(slot0_addr),
    .lookup0_hit(slot0_hit),
    .lookup1_addr(slot1_addr),
    .lookup1_hit(slot1_hit),
    .offer_addr(mop_addr),
    .offer_hit(offer_hit),
    .offer_pick(offer_pick),
    .alloc_valid(alloc_valid),
    .alloc_addr(alloc_addr),
    .queue_space(queue_space),
    .alloc_index(alloc_index),
    .alloc_slot(alloc_slot),
    .full(tracker_full),
    .release_plain(release_plain_slot),
    .release_rmw(mw_done_slot),
    .used(tracker_used),
    .empty(tracker_empty)
  );

  // Memory operations from the banks
  mop_arbiter u_arbiter (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .mop_valid(mop_valid),
    .mop_grant(mop_grant),
    .mop_addr(mop_addr),
    .mop_mask(mop_mask),
    .mop_data(mop_data),
    .mop_poison(mop_poison),
    .credit_empty(credit_empty),
    .offer_hit(offer_hit),
    .offer_pick(offer_pick),
    .alloc_valid(alloc_valid),
    .alloc_addr(alloc_addr),
    .alloc_index(alloc_index),
    .alloc_slot(alloc_slot),
    .full(tracker_full),
    .release_any(release_plain_valid | mw_done_valid),
    .queue_space(queue_space),
    .taken_valid(taken_valid),
    .taken_rmw(taken_rmw),
    .taken_index(taken_index),
    .taken_slot(taken_slot),
    .taken_addr(taken_addr),
    .taken_wmask(taken_wmask),
    .op_valid(op_valid),
    .op_rmw(op_rmw),
    .op_index(op_index),
    .op_addr(op_addr),
    .op_mask(op_mask),
    .op_data(op_data),
    .op_poison(op_poison),
    .idle(arbiter_idle)
  );

  mop_dispatch u_dispatch (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .taken_valid(taken_valid),
    .taken_rmw(taken_rmw),
    .taken_index(taken_index),
    .taken_slot(taken_slot),
    .taken_addr(taken_addr),
    .taken_wmask(taken_wmask),
    .op_valid(op_valid),
    .op_rmw(op_rmw),
    .op_index(op_index),
    .op_addr(op_addr),
    .op_mask(op_mask),
    .op_data(op_data),
    .op_poison(op_poison),
    .epoch(epoch),
    .release_valid(release_plain_valid),
    .release_slot(release_plain_slot),
    .rmw_load_valid(rmw_load_valid),
    .rmw_load_index(rmw_load_index),
    .rmw_load_addr(rmw_load_addr),
    .rmw_load_mask(rmw_load_mask),
    .rmw_load_data(rmw_load_data),
    .rmw_load_poison(rmw_load_poison),
    .ev_rmw(ev_rmw),
    .enq_write_valid(enq_write_valid),
    .enq_write_addr(enq_write_addr),
    .enq_write_wen(enq_write_wen),
    .enq_write_data(enq_write_data),
    .enq_write_ecc(enq_write_ecc),
    .enq_read_valid(enq_read_valid),
    .enq_read_addr(enq_read_addr),
    .enq_read_wmask(enq_read_wmask),
    .enq_read_tag(enq_read_tag),
    .read_pass(read_pass),
    .idle(dispatch_idle)
  );

  // Read-modify-write engine
  rmw_engine u_rmw (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .epoch(epoch),
    .load_valid(rmw_load_valid),
    .load_index(rmw_load_index),
    .load_addr(rmw_load_addr),
    .load_mask(rmw_load_mask),
    .load_data(rmw_load_data),
    .load_poison(rmw_load_poison),
    .mcd_valid(mcd_valid),
    .mcd_ready(mcd_ready),
    .mcd_tag(mcd_tag),
    .mcd_data(mcd_data),
    .mcd_ecc(mcd_ecc),
    .mw_valid(mw_valid),
    .mw_ready(mw_ready),
    .mw_index(mw_index),
    .mw_addr(mw_addr),
    .mw_wen(mw_wen),
    .mw_data(mw_data),
    .mw_ecc(mw_ecc),
    .mw_done_valid(mw_done_valid),
    .mw_done_index(mw_done_index),
    .used(rmw_used),
    .readback_corrected(readback_corrected),
    .readback_uncorrectable(readback_uncorrectable),
    .ev_stale(ev_stale)
  );

  // Outbound queue to the memory controller
  outbound_queue u_queue (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .enq_write_valid(enq_write_valid),
    .enq_write_addr(enq_write_addr),
    .enq_write_wen(enq_write_wen),
    .enq_write_data(enq_write_data),
    .enq_write_ecc(enq_write_ecc),
    .enq_read_valid(enq_read_valid),
    .enq_read_addr(enq_read_addr),
    .enq_read_wmask(enq_read_wmask),
    .enq_read_tag(enq_read_tag),
    .read_pass(read_pass),
    .space(queue_space),
    .mw_valid(mw_valid),
    .mw_ready(mw_ready),
    .mw_index(mw_index),
    .mw_addr(mw_addr),
    .mw_wen(mw_wen),
    .mw_data(mw_data),
    .mw_ecc(mw_ecc),
    .mw_done_valid(mw_done_valid),
    .mw_done_index(mw_done_index),
    .mw_done_slot(mw_done_slot),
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
    .idle(queue_idle)
  );

  // Eviction and memory paths empty, for the start and the end of a flush
  assign ingress_empty = ingress0_empty & ingress1_empty;
  assign path_empty = arbiter_idle & dispatch_idle & queue_idle & tracker_empty;

  // Registers
  core_registers u_core_registers (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .flush_request(flush_request),
    .clear_request(clear_request),
    .sts_flush_busy(sts_flush_busy),
    .sts_hit(sts_hit),
    .sts_alloc(sts_alloc),
    .sts_full_write(sts_full_write),
    .sts_victim(sts_victim),
    .sts_corrected(sts_corrected),
    .sts_uncorrectable(sts_uncorrectable),
    .sts_tag_corrected(sts_tag_corrected),
    .sts_tag_lost(sts_tag_lost),
    .ctl_flush(ctl_flush),
    .ingress_empty(ingress_empty),
    .req_valid(req_valid),
    .req_credit(req_credit),
    .path_empty(path_empty),
    .tracker_used(tracker_used),
    .rmw_used(rmw_used),
    .ev_rmw(ev_rmw),
    .readback_corrected(readback_corrected),
    .readback_uncorrectable(readback_uncorrectable),
    .ev_stale(ev_stale),
    .flush_busy(flush_busy),
    .tracker_used_q(tracker_used_q),
    .rmw_used_q(rmw_used_q),
    .hit_count(hit_count),
    .alloc_count(alloc_count),
    .full_write_count(full_write_count),
    .victim_count(victim_count),
    .rmw_count(rmw_count),
    .ecc_corrected_count(ecc_corrected_count),
    .ecc_uncorrectable_count(ecc_uncorrectable_count),
    .stale_response_count(stale_response_count),
    .tag_corrected_count(tag_corrected_count),
    .tag_uncorrectable_count(tag_uncorrectable_count),
    .line_lost(line_lost)
  );

  register_block u_register_block (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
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
    .s_axi_rresp(s_axi_rresp),
    .core_in_reset(core_in_reset),
    .flush_busy(flush_busy),
    .tracker_used(tracker_used_q),
    .rmw_used(rmw_used_q),
    .epoch(epoch),
    .hit_count(hit_count),
    .alloc_count(alloc_count),
    .full_write_count(full_write_count),
    .victim_count(victim_count),
    .rmw_count(rmw_count),
    .ecc_corrected_count(ecc_corrected_count),
    .ecc_uncorrectable_count(ecc_uncorrectable_count),
    .stale_response_count(stale_response_count),
    .tag_corrected_count(tag_corrected_count),
    .tag_uncorrectable_count(tag_uncorrectable_count),
    .line_lost(line_lost),
    .flush_request(flush_request),
    .clear_request(clear_request)
  );

  // Arm the checks once the reset has been held for eight cycles, and disarm them in test mode
  bit [3:0] reset_cycles = '0;
  bit checks_armed = 1'b0;
  always_ff @(posedge clk_top) begin
    if (core_rst_n || test_mode) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (test_mode) begin
      checks_armed <= 1'b0;
    end else if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // Time a lone eviction from its acceptance at the mesh port to its bank's request pins
  // A measurement starts only on an eviction accepted alone into an empty block with no flush, after a
  // quiet spell longer than a bank takes to finish the eviction before, and it is dropped when anything
  // else is accepted or a flush starts. This is the top's share of the 14-cycle hit latency; the bank
  // bounds its own share from its pin register. The checks read the banks at their pins alone, since a
  // bank may stand as a netlist in the bench.
  localparam int REQUEST_LATENCY_LIMIT = 3;
  localparam int HIT_QUIET_CYCLES = 24;

  logic ev0_accept;
  logic ev1_accept;
  assign ev0_accept = ev0_valid & ev0_ready;
  assign ev1_accept = ev1_valid & ev1_ready;

  bit [5:0] quiet_cycles = '0;
  bit lone_run = 1'b0;
  bit lone_seen = 1'b0;
  bit [4:0] lone_cycles = '0;
  bit [1:0] lone_bank = '0;
  bit lone_due = 1'b0;
  bit lone_met = 1'b0;

  always_ff @(posedge clk_top) begin
    if (core_rst_n !== 1'b1 || !checks_armed) begin
      quiet_cycles <= '0;
      lone_run <= 1'b0;
      lone_due <= 1'b0;
    end else begin
      lone_due <= 1'b0;
      if (ev0_accept || ev1_accept || !ingress_empty || !path_empty || |mop_valid || flush_busy || ctl_flush) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != 6'(HIT_QUIET_CYCLES)) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end

      if (!lone_run) begin
        if ((ev0_accept ^ ev1_accept) && quiet_cycles == 6'(HIT_QUIET_CYCLES)) begin
          lone_run <= 1'b1;
          lone_seen <= 1'b0;
          lone_cycles <= 5'd1;
          lone_bank <= bank_of(ev0_accept ? ev0_addr[ADDR_W-1:ADDR_W-LINE_ADDR_W] : ev1_addr[ADDR_W-1:ADDR_W-LINE_ADDR_W]);
        end
      end else if (ev0_accept || ev1_accept || ctl_flush) begin
        lone_run <= 1'b0;
      end else begin
        lone_cycles <= lone_cycles + 1'b1;
        lone_seen <= lone_seen | req_valid_q[lone_bank];
        if (lone_cycles == 5'(REQUEST_LATENCY_LIMIT)) begin
          lone_run <= 1'b0;
          lone_due <= 1'b1;
          lone_met <= lone_seen | req_valid_q[lone_bank];
        end
      end
    end
  end

  // Check that the request reached its bank's pins within the top's share
  a_request_latency: assert property (@(posedge clk_top) disable iff (core_rst_n !== 1'b1 || !checks_armed) lone_due |-> lone_met);

  // Account for every request credit of each bank
  // A credit is held by the crossbar, by a request in the top's stage, or by the bank from the request at its
  // pins until it returns the credit, so the sum is always the queue depth and the top never sends a bank more
  // requests than its queue holds.
  bit [BANKS-1:0][3:0] bank_held = '0;

  always_ff @(posedge clk_top) begin
    if (core_rst_n !== 1'b1) begin
      bank_held <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_held[bank] <= bank_held[bank] + 4'(req_valid_q[bank]) - 4'(req_credit[bank]);
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit_check
    a_request_credits: assert property (@(posedge clk_top) disable iff (core_rst_n !== 1'b1 || !checks_armed)
        5'(u_crossbar.credit[bank]) + 5'(req_valid_q[bank]) + 5'(bank_held[bank]) == 5'(REQ_QUEUE_DEPTH));
  end

endmodule
