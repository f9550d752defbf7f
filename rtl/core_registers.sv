// Core-domain counters, flush and status

module core_registers
  import wbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Requests from the AXI4-Lite domain, one AXI cycle each
  input  logic flush_request,
  input  logic clear_request,

  // Bank status pins
  input  logic [BANKS-1:0] sts_flush_busy,
  input  logic [BANKS-1:0] sts_hit,
  input  logic [BANKS-1:0] sts_alloc,
  input  logic [BANKS-1:0] sts_full_write,
  input  logic [BANKS-1:0] sts_victim,
  input  logic [BANKS-1:0][3:0] sts_corrected,
  input  logic [BANKS-1:0][3:0] sts_uncorrectable,
  input  logic [BANKS-1:0][2:0] sts_tag_corrected,
  input  logic [BANKS-1:0][2:0] sts_tag_lost,
  output logic ctl_flush,

  // Eviction and memory paths
  input  logic ingress_empty,
  input  logic [BANKS-1:0] req_valid,
  input  logic [BANKS-1:0] req_credit,
  input  logic path_empty,
  input  logic [SLOT_W:0] tracker_used,
  input  logic [SLOT_W:0] rmw_used,
  input  logic ev_rmw,
  input  logic [3:0] readback_corrected,
  input  logic [3:0] readback_uncorrectable,
  input  logic ev_stale,

  // Register values
  output logic flush_busy,
  output logic [SLOT_W:0] tracker_used_q,
  output logic [SLOT_W:0] rmw_used_q,
  output logic [31:0] hit_count,
  output logic [31:0] alloc_count,
  output logic [31:0] full_write_count,
  output logic [31:0] victim_count,
  output logic [31:0] rmw_count,
  output logic [31:0] ecc_corrected_count,
  output logic [31:0] ecc_uncorrectable_count,
  output logic [31:0] stale_response_count,
  output logic [31:0] tag_corrected_count,
  output logic [31:0] tag_uncorrectable_count,
  output logic line_lost
);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DELIVER,
    FLUSH_WALK,
    FLUSH_DRAIN
  } flush_state_t;

  localparam int QUEUE_COUNT_W = $clog2(REQ_QUEUE_DEPTH + 1);

  logic flush_request_d;
  logic clear_request_d;
  logic flush_pulse;
  logic clear_pulse;
  flush_state_t flush_state;
  logic [BANKS-1:0] bank_seen_busy;
  logic [BANKS-1:0] bank_done;
  logic path_empty_q;
  logic [QUEUE_COUNT_W-1:0] bank_queued [BANKS];
  logic [BANKS-1:0] bank_queue_empty;

  logic [BANKS-1:0] flush_busy_q;
  logic [BANKS-1:0] hit_q;
  logic [BANKS-1:0] alloc_q;
  logic [BANKS-1:0] full_write_q;
  logic [BANKS-1:0] victim_q;
  logic [BANKS-1:0][3:0] corrected_q;
  logic [BANKS-1:0][3:0] uncorrectable_q;
  logic [BANKS-1:0][2:0] tag_corrected_q;
  logic [BANKS-1:0][2:0] tag_lost_q;
  logic ev_rmw_q;
  logic [3:0] readback_corrected_q;
  logic [3:0] readback_uncorrectable_q;
  logic ev_stale_q;

  logic [2:0] hit_step;
  logic [2:0] alloc_step;
  logic [2:0] full_write_step;
  logic [2:0] victim_step;
  logic [6:0] corrected_step;
  logic [6:0] uncorrectable_step;
  logic [4:0] tag_corrected_step;
  logic [4:0] tag_lost_step;

  function automatic logic [2:0] count_banks(input logic [BANKS-1:0] events);
    logic [2:0] count;
    count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      count = count + 3'(events[bank]);
    end
    return count;
  endfunction

  function automatic logic [6:0] sum_words(input logic [BANKS-1:0][3:0] banks, input logic [3:0] readback);
    logic [6:0] sum;
    sum = 7'(readback);
    for (int bank = 0; bank < BANKS; bank++) begin
      sum = sum + 7'(banks[bank]);
    end
    return sum;
  endfunction

  function automatic logic [4:0] sum_ways(input logic [BANKS-1:0][2:0] banks);
    logic [4:0] sum;
    sum = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      sum = sum + 5'(banks[bank]);
    end
    return sum;
  endfunction

  // Turn each AXI request into a single core-cycle pulse.
  // The AXI clock is the core clock divided by two with a fixed phase, so
  // the request is read here directly and lasts exactly two core cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request_d <= 1'b0;
      clear_request_d <= 1'b0;
      flush_pulse <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      flush_request_d <= flush_request;
      clear_request_d <= clear_request;
      flush_pulse <= flush_request & ~flush_request_d;
      clear_pulse <= clear_request & ~clear_request_d;
    end
  end

  // Register the status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy_q <= '0;
      hit_q <= '0;
      alloc_q <= '0;
      full_write_q <= '0;
      victim_q <= '0;
      corrected_q <= '0;
      uncorrectable_q <= '0;
      tag_corrected_q <= '0;
      tag_lost_q <= '0;
      ev_rmw_q <= 1'b0;
      readback_corrected_q <= '0;
      readback_uncorrectable_q <= '0;
      ev_stale_q <= 1'b0;
      path_empty_q <= 1'b0;
      tracker_used_q <= '0;
      rmw_used_q <= '0;
    end else begin
      flush_busy_q <= sts_flush_busy;
      hit_q <= sts_hit;
      alloc_q <= sts_alloc;
      full_write_q <= sts_full_write;
      victim_q <= sts_victim;
      corrected_q <= sts_corrected;
      uncorrectable_q <= sts_uncorrectable;
      tag_corrected_q <= sts_tag_corrected;
      tag_lost_q <= sts_tag_lost;
      ev_rmw_q <= ev_rmw;
      readback_corrected_q <= readback_corrected;
      readback_uncorrectable_q <= readback_uncorrectable;
      ev_stale_q <= ev_stale;
      path_empty_q <= path_empty;
      tracker_used_q <= tracker_used;
      rmw_used_q <= rmw_used;
    end
  end

  // Count the evictions in each bank's request queue
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_queued[bank] <= '0;
      end else if (req_valid[bank] && !req_credit[bank]) begin
        bank_queued[bank] <= bank_queued[bank] + 1'b1;
      end else if (!req_valid[bank] && req_credit[bank]) begin
        bank_queued[bank] <= bank_queued[bank] - 1'b1;
      end
    end

    assign bank_queue_empty[bank] = bank_queued[bank] == '0;
  end

  // Start the banks' flush, wait until each has finished, then wait for an empty path.
  // The banks are started only once every eviction accepted before the request
  // has left the ingress and the banks' request queues, since a bank's walk
  // covers only the lines that are resident or in its pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      ctl_flush <= 1'b0;
      bank_seen_busy <= '0;
      bank_done <= '0;
    end else begin
      ctl_flush <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_pulse) begin
            flush_state <= FLUSH_DELIVER;
          end
        end
        FLUSH_DELIVER: begin
          if (ingress_empty && (&bank_queue_empty)) begin
            flush_state <= FLUSH_WALK;
            ctl_flush <= 1'b1;
            bank_seen_busy <= '0;
            bank_done <= '0;
          end
        end
        FLUSH_WALK: begin
          bank_seen_busy <= bank_seen_busy | flush_busy_q;
          bank_done <= bank_done | (bank_seen_busy & ~flush_busy_q);
          if (&bank_done) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        default: begin
          if (path_empty_q && rmw_used_q == '0) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_busy = flush_state != FLUSH_IDLE;

  // Sum this cycle's events
  assign hit_step = count_banks(hit_q);
  assign alloc_step = count_banks(alloc_q);
  assign full_write_step = count_banks(full_write_q);
  assign victim_step = count_banks(victim_q);
  assign corrected_step = sum_words(corrected_q, readback_corrected_q);
  assign uncorrectable_step = sum_words(uncorrectable_q, readback_uncorrectable_q);
  assign tag_corrected_step = sum_ways(tag_corrected_q);
  assign tag_lost_step = sum_ways(tag_lost_q);

  // Count, wrapping at 32 bits, and hold LINE_LOST until a clear
  always_ff @(posedge clk) begin
    if (!rst_n || clear_pulse) begin
      hit_count <= '0;
      alloc_count <= '0;
      full_write_count <= '0;
      victim_count <= '0;
      rmw_count <= '0;
      ecc_corrected_count <= '0;
      ecc_uncorrectable_count <= '0;
      stale_response_count <= '0;
      tag_corrected_count <= '0;
      tag_uncorrectable_count <= '0;
      line_lost <= 1'b0;
    end else begin
      hit_count <= hit_count + 32'(hit_step);
      alloc_count <= alloc_count + 32'(alloc_step);
      full_write_count <= full_write_count + 32'(full_write_step);
      victim_count <= victim_count + 32'(victim_step);
      rmw_count <= rmw_count + 32'(ev_rmw_q);
      ecc_corrected_count <= ecc_corrected_count + 32'(corrected_step);
      ecc_uncorrectable_count <= ecc_uncorrectable_count + 32'(uncorrectable_step);
      stale_response_count <= stale_response_count + 32'(ev_stale_q);
      tag_corrected_count <= tag_corrected_count + 32'(tag_corrected_step);
      tag_uncorrectable_count <= tag_uncorrectable_count + 32'(tag_lost_step);
      line_lost <= line_lost || (tag_lost_step != '0);
    end
  end

endmodule
