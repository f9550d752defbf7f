// Merge bank partition

module merge_bank
  import wbm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,

  input  logic                   req_valid,
  input  logic [LINE_ADDR_W-1:0] req_addr,
  input  logic [LINE_BYTES-1:0]  req_mask,
  input  logic [LINE_BITS-1:0]   req_data,
  output logic                   req_credit,

  output logic                   mop_valid,
  input  logic                   mop_grant,
  output logic [LINE_ADDR_W-1:0] mop_addr,
  output logic [LINE_BYTES-1:0]  mop_mask,
  output logic [LINE_BITS-1:0]   mop_data,
  output logic [LINE_WORDS-1:0]  mop_poison,

  input  logic                   ctl_flush,
  output logic                   sts_flush_busy,
  output logic                   sts_hit,
  output logic                   sts_alloc,
  output logic                   sts_full_write,
  output logic                   sts_victim,
  output logic [3:0]             sts_corrected,
  output logic [3:0]             sts_uncorrectable,
  output logic [2:0]             sts_tag_corrected,
  output logic [2:0]             sts_tag_lost
);

  localparam int INDEX_W = $clog2(REQ_QUEUE_DEPTH);
  localparam int WAY_W = $clog2(WAYS);
  localparam int ROW_W = WAY_W + SET_W;

  // Cycles from the pin register to the line write of an uncontended hit. The pin register
  // is loaded in cycle 2 after acceptance, so the bound keeps the write within cycle 14.
  localparam int HIT_WRITE_BOUND = 12;

  // Reset pin register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input pin registers
  logic                   req_valid_q;
  logic [LINE_ADDR_W-1:0] req_addr_q;
  logic [LINE_BYTES-1:0]  req_mask_q;
  logic [LINE_BITS-1:0]   req_data_q;
  logic                   mop_grant_q;
  logic                   ctl_flush_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid_q <= 1'b0;
      mop_grant_q <= 1'b0;
      ctl_flush_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      mop_grant_q <= mop_grant;
      ctl_flush_q <= ctl_flush;
    end
  end

  always_ff @(posedge clk) begin
    req_addr_q <= req_addr;
    req_mask_q <= req_mask;
    req_data_q <= req_data;
  end

  // Scan flops are inserted and stitched by the layout flow
  assign scan_out = '0;

  // Request queue
  logic                   head_valid;
  logic [INDEX_W-1:0]     head_index;
  logic [LINE_ADDR_W-1:0] head_addr;
  logic [LINE_BYTES-1:0]  head_mask;
  logic                   pop;
  logic                   copy;
  logic [INDEX_W-1:0]     copy_index;
  logic [LINE_BYTES-1:0]  evict_mask;
  logic [LINE_BITS-1:0]   evict_data;
  logic                   queue_empty;

  bank_request_queue u_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .push      (req_valid_q),
    .push_addr (req_addr_q),
    .push_mask (req_mask_q),
    .push_data (req_data_q),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_addr (head_addr),
    .head_mask (head_mask),
    .pop       (pop),
    .copy      (copy),
    .copy_index(copy_index),
    .copy_mask (evict_mask),
    .copy_data (evict_data),
    .credit    (req_credit),
    .empty     (queue_empty)
  );

  // Issue and flush control
  logic                   op_ready;
  logic                   reserve;
  logic                   flush_line_taken;
  logic                   flush_line_dropped;
  logic                   flush_busy;
  logic [SET_W-1:0]       walk_set;
  logic [WAYS-1:0]        walk_valid;
  logic                   walk_clear;
  logic [WAY_W-1:0]       walk_way;
  logic                   tag_read;
  logic [SET_W-1:0]       tag_read_address;
  logic                   tag_read_valid;
  logic                   tag_read_walk;
  logic                   tag_read_dead;
  logic [SET_W-1:0]       tag_read_set;
  logic [LINE_ADDR_W-1:0] tag_read_addr;
  logic [INDEX_W-1:0]     tag_read_index;
  logic [WAY_W-1:0]       tag_read_way;
  logic [LINE_WORDS-1:0]  tag_read_word_full;
  logic [LINE_WORDS-1:0]  tag_read_word_any;
  logic                   pipeline_empty;
  logic                   flush_idle;
  logic [SET_W-1:0]       lookup_set;
  logic [WAYS-1:0]        lost_ways;

  bank_control u_control (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .head_valid        (head_valid),
    .head_index        (head_index),
    .head_addr         (head_addr),
    .head_mask         (head_mask),
    .pop               (pop),
    .op_ready          (op_ready),
    .reserve           (reserve),
    .flush_line_taken  (flush_line_taken),
    .flush_line_dropped(flush_line_dropped),
    .flush_request     (ctl_flush_q),
    .flush_busy        (flush_busy),
    .walk_set          (walk_set),
    .walk_valid        (walk_valid),
    .walk_clear        (walk_clear),
    .walk_way          (walk_way),
    .lookup_set        (lookup_set),
    .lost_ways         (lost_ways),
    .tag_read          (tag_read),
    .tag_read_address  (tag_read_address),
    .tag_read_valid    (tag_read_valid),
    .tag_read_walk     (tag_read_walk),
    .tag_read_dead     (tag_read_dead),
    .tag_read_set      (tag_read_set),
    .tag_read_addr     (tag_read_addr),
    .tag_read_index    (tag_read_index),
    .tag_read_way      (tag_read_way),
    .tag_read_word_full(tag_read_word_full),
    .tag_read_word_any (tag_read_word_any),
    .pipeline_empty    (pipeline_empty),
    .flush_idle        (flush_idle)
  );

  assign sts_flush_busy = flush_busy;

  // Tag arrays
  logic [WAYS-1:0][TAG_W-1:0] tag_value;
  logic [WAYS-1:0]            tag_corrected;
  logic [WAYS-1:0]            tag_uncorrectable;
  logic                       walk_kept;
  logic                       line_read_valid;
  logic                       line_read_walk;
  logic                       line_read_hit;
  logic                       line_read_alloc;
  logic                       line_read_victim;
  logic                       line_read_full;
  logic                       line_read_advance;
  logic [WAY_W-1:0]           line_read_way;
  logic [SET_W-1:0]           line_read_set;
  logic [TAG_W-1:0]           line_read_tag;
  logic [TAG_CHECK_W-1:0]     line_read_tag_check;
  logic [LINE_ADDR_W-1:0]     line_read_op_addr;
  logic [INDEX_W-1:0]         line_read_index;
  logic [LINE_WORDS-1:0]      line_read_word_any;
  logic [LINE_WORDS-1:0]      line_read_word_read;
  logic [WAYS-1:0]            line_read_tag_corrected;
  logic [WAYS-1:0]            line_read_tag_lost;

  bank_tag_array u_tags (
    .clk              (clk),
    .read             (tag_read),
    .read_set         (tag_read_address),
    .write            (line_read_alloc),
    .write_way        (line_read_way),
    .write_set        (line_read_set),
    .write_tag        (line_read_tag),
    .write_check      (line_read_tag_check),
    .walk             (tag_read_walk && !tag_read_dead),
    .walk_way         (tag_read_way),
    .tag_value        (tag_value),
    .tag_corrected    (tag_corrected),
    .tag_uncorrectable(tag_uncorrectable),
    .walk_kept        (walk_kept)
  );

  // Valid bits and replacement pointers
  logic [WAYS-1:0]  way_valid;
  logic [WAY_W-1:0] way_pointer;

  bank_valid_state u_state (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .lookup_set      (lookup_set),
    .lookup_valid    (way_valid),
    .lookup_pointer  (way_pointer),
    .lost_ways       (lost_ways),
    .walk_set        (walk_set),
    .walk_valid      (walk_valid),
    .clear           (walk_clear),
    .clear_way       (walk_way),
    .allocate        (line_read_alloc),
    .allocate_set    (line_read_set),
    .allocate_way    (line_read_way),
    .allocate_advance(line_read_advance)
  );

  // Tag compare
  logic [LINE_WORDS-1:0] read_word;
  logic                  read_rows;
  logic [ROW_W-1:0]      read_row;

  bank_lookup u_lookup (
    .clk                    (clk),
    .reset_n                (reset_n),
    .test_mode              (test_mode),
    .tag_read_valid         (tag_read_valid),
    .tag_read_walk          (tag_read_walk),
    .tag_read_dead          (tag_read_dead),
    .tag_read_set           (tag_read_set),
    .tag_read_addr          (tag_read_addr),
    .tag_read_index         (tag_read_index),
    .tag_read_way           (tag_read_way),
    .tag_read_word_full     (tag_read_word_full),
    .tag_read_word_any      (tag_read_word_any),
    .tag_value              (tag_value),
    .tag_corrected          (tag_corrected),
    .tag_uncorrectable      (tag_uncorrectable),
    .walk_kept              (walk_kept),
    .lookup_set             (lookup_set),
    .way_valid              (way_valid),
    .way_pointer            (way_pointer),
    .lost_ways              (lost_ways),
    .read_word              (read_word),
    .read_rows              (read_rows),
    .read_row               (read_row),
    .line_read_valid        (line_read_valid),
    .line_read_walk         (line_read_walk),
    .line_read_hit          (line_read_hit),
    .line_read_alloc        (line_read_alloc),
    .line_read_victim       (line_read_victim),
    .line_read_full         (line_read_full),
    .line_read_advance      (line_read_advance),
    .line_read_way          (line_read_way),
    .line_read_set          (line_read_set),
    .line_read_tag          (line_read_tag),
    .line_read_tag_check    (line_read_tag_check),
    .line_read_op_addr      (line_read_op_addr),
    .line_read_index        (line_read_index),
    .line_read_word_any     (line_read_word_any),
    .line_read_word_read    (line_read_word_read),
    .line_read_tag_corrected(line_read_tag_corrected),
    .line_read_tag_lost     (line_read_tag_lost)
  );

  // End a walk step that offers no line: its tag was lost, or it was dead
  assign flush_line_dropped = line_read_walk && !line_read_victim;

  // Line, check and mask arrays
  logic                        write_valid;
  logic [ROW_W-1:0]            write_row;
  logic [LINE_WORDS-1:0]       write_word;
  logic [LINE_WORDS-1:0][63:0] write_data;
  logic [LINE_WORDS-1:0][7:0]  write_check;
  logic [LINE_BYTES-1:0]       write_mask;
  logic [LINE_WORDS-1:0][63:0] line_data;
  logic [LINE_WORDS-1:0][7:0]  line_check;
  logic [LINE_BYTES-1:0]       line_mask;

  bank_line_array u_lines (
    .clk        (clk),
    .read_word  (read_word),
    .read_rows  (read_rows),
    .read_row   (read_row),
    .write      (write_valid),
    .write_word (write_word),
    .write_row  (write_row),
    .write_data (write_data),
    .write_check(write_check),
    .write_mask (write_mask),
    .line_data  (line_data),
    .line_check (line_check),
    .line_mask  (line_mask)
  );

  // Correction
  logic                        merge_valid;
  logic                        merge_walk;
  logic                        merge_hit;
  logic                        merge_alloc;
  logic                        merge_victim;
  logic                        merge_full;
  logic [WAY_W-1:0]            merge_way;
  logic [SET_W-1:0]            merge_set;
  logic [LINE_ADDR_W-1:0]      merge_op_addr;
  logic [LINE_WORDS-1:0]       merge_word_any;
  logic [LINE_WORDS-1:0][63:0] merge_data;
  logic [LINE_WORDS-1:0]       merge_corrected;
  logic [LINE_WORDS-1:0]       merge_uncorrectable;
  logic [LINE_BYTES-1:0]       merge_resident_mask;
  logic [LINE_WORDS-1:0][7:0]  merge_check;

  bank_correct u_correct (
    .clk                (clk),
    .reset_n            (reset_n),
    .line_read_valid    (line_read_valid),
    .line_read_walk     (line_read_walk),
    .line_read_hit      (line_read_hit),
    .line_read_alloc    (line_read_alloc),
    .line_read_victim   (line_read_victim),
    .line_read_full     (line_read_full),
    .line_read_way      (line_read_way),
    .line_read_set      (line_read_set),
    .line_read_op_addr  (line_read_op_addr),
    .line_read_index    (line_read_index),
    .line_read_word_any (line_read_word_any),
    .line_read_word_read(line_read_word_read),
    .line_data          (line_data),
    .line_check         (line_check),
    .line_mask          (line_mask),
    .copy               (copy),
    .copy_index         (copy_index),
    .merge_valid        (merge_valid),
    .merge_walk         (merge_walk),
    .merge_hit          (merge_hit),
    .merge_alloc        (merge_alloc),
    .merge_victim       (merge_victim),
    .merge_full         (merge_full),
    .merge_way          (merge_way),
    .merge_set          (merge_set),
    .merge_op_addr      (merge_op_addr),
    .merge_word_any     (merge_word_any),
    .merge_data         (merge_data),
    .merge_corrected    (merge_corrected),
    .merge_uncorrectable(merge_uncorrectable),
    .merge_resident_mask(merge_resident_mask),
    .merge_check        (merge_check)
  );

  // Merge
  logic                        op_push;
  logic [LINE_ADDR_W-1:0]      op_addr;
  logic [LINE_BYTES-1:0]       op_mask;
  logic [LINE_WORDS-1:0][63:0] op_data;
  logic [LINE_WORDS-1:0]       op_poison;
  logic                        op_flush;
  logic                        encode_valid;
  logic [ROW_W-1:0]            encode_row;
  logic [LINE_WORDS-1:0]       encode_word_write;
  logic [LINE_WORDS-1:0][63:0] encode_data;
  logic [LINE_WORDS-1:0]       encode_poison;
  logic [LINE_BYTES-1:0]       encode_mask;
  logic [LINE_WORDS-1:0][7:0]  encode_check;

  bank_merge u_merge (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_mode          (test_mode),
    .merge_valid        (merge_valid),
    .merge_walk         (merge_walk),
    .merge_hit          (merge_hit),
    .merge_alloc        (merge_alloc),
    .merge_victim       (merge_victim),
    .merge_full         (merge_full),
    .merge_way          (merge_way),
    .merge_set          (merge_set),
    .merge_op_addr      (merge_op_addr),
    .merge_word_any     (merge_word_any),
    .merge_data         (merge_data),
    .merge_uncorrectable(merge_uncorrectable),
    .merge_resident_mask(merge_resident_mask),
    .merge_check        (merge_check),
    .evict_mask         (evict_mask),
    .evict_data         (evict_data),
    .op_push            (op_push),
    .op_addr            (op_addr),
    .op_mask            (op_mask),
    .op_data            (op_data),
    .op_poison          (op_poison),
    .op_flush           (op_flush),
    .encode_valid       (encode_valid),
    .encode_row         (encode_row),
    .encode_word_write  (encode_word_write),
    .encode_data        (encode_data),
    .encode_poison      (encode_poison),
    .encode_mask        (encode_mask),
    .encode_check       (encode_check)
  );

  // Encode
  bank_encode u_encode (
    .clk              (clk),
    .reset_n          (reset_n),
    .encode_valid     (encode_valid),
    .encode_row       (encode_row),
    .encode_word_write(encode_word_write),
    .encode_data      (encode_data),
    .encode_poison    (encode_poison),
    .encode_mask      (encode_mask),
    .encode_check     (encode_check),
    .write_valid      (write_valid),
    .write_row        (write_row),
    .write_word       (write_word),
    .write_data       (write_data),
    .write_check      (write_check),
    .write_mask       (write_mask)
  );

  // Operation buffer
  logic op_empty;

  bank_op_buffer u_ops (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .reserve      (reserve),
    .release_entry(line_read_valid && !line_read_victim && !line_read_full),
    .ready        (op_ready),
    .push         (op_push),
    .push_addr    (op_addr),
    .push_mask    (op_mask),
    .push_data    (op_data),
    .push_poison  (op_poison),
    .push_flush   (op_flush),
    .grant        (mop_grant_q),
    .mop_valid    (mop_valid),
    .mop_addr     (mop_addr),
    .mop_mask     (mop_mask),
    .mop_data     (mop_data),
    .mop_poison   (mop_poison),
    .flush_taken  (flush_line_taken),
    .empty        (op_empty)
  );

  // Event outputs
  logic [3:0] corrected_count;
  logic [3:0] uncorrectable_count;
  logic [2:0] tag_corrected_count;
  logic [2:0] tag_lost_count;

  always_comb begin
    corrected_count = '0;
    uncorrectable_count = '0;
    for (int word = 0; word < LINE_WORDS; word++) begin
      corrected_count = corrected_count + 4'(merge_corrected[word]);
      uncorrectable_count = uncorrectable_count + 4'(merge_uncorrectable[word]);
    end
    tag_corrected_count = '0;
    tag_lost_count = '0;
    for (int way = 0; way < WAYS; way++) begin
      tag_corrected_count = tag_corrected_count + 3'(line_read_tag_corrected[way]);
      tag_lost_count = tag_lost_count + 3'(line_read_tag_lost[way]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_hit <= 1'b0;
      sts_alloc <= 1'b0;
      sts_full_write <= 1'b0;
      sts_victim <= 1'b0;
      sts_corrected <= '0;
      sts_uncorrectable <= '0;
      sts_tag_corrected <= '0;
      sts_tag_lost <= '0;
    end else begin
      sts_hit <= line_read_hit;
      sts_alloc <= line_read_alloc;
      sts_full_write <= line_read_full;
      sts_victim <= op_push && !merge_full;
      sts_corrected <= corrected_count;
      sts_uncorrectable <= uncorrectable_count;
      sts_tag_corrected <= tag_corrected_count;
      sts_tag_lost <= tag_lost_count;
    end
  end

  // Track the first eviction that reaches an idle bank, for the hit latency check
  // A flush that starts meanwhile may hold the eviction behind its walk, so the measurement is dropped.
  logic       latency_run;
  logic       latency_hit;
  logic [4:0] latency_cycles;
  logic       bank_idle;

  assign bank_idle = queue_empty && pipeline_empty && op_empty && flush_idle && !latency_run;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      latency_run <= 1'b0;
      latency_hit <= 1'b0;
      latency_cycles <= '0;
    end else if (!latency_run) begin
      if (req_valid_q && bank_idle && !ctl_flush_q) begin
        latency_run <= 1'b1;
        latency_hit <= 1'b0;
        latency_cycles <= 5'd2;
      end
    end else if (ctl_flush_q || !flush_idle) begin
      latency_run <= 1'b0;
    end else begin
      latency_cycles <= latency_cycles + 1'b1;
      if (!latency_hit && line_read_valid) begin
        latency_hit <= line_read_hit;
        latency_run <= line_read_hit;
      end
      if (latency_hit && write_valid) begin
        latency_run <= 1'b0;
      end
    end
  end

  // Arm the checks once the reset has been held for eight cycles, and disarm them in test mode
  // Until then the state is unknown. A two-state simulation starts it at random values, which can also
  // give a short pulse of reset before the real one arrives. Shift and capture leave any state, which
  // only the next reset clears.
  bit [3:0] reset_cycles = '0;
  bit checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (reset_n || test_mode) begin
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

  // Check the merge width, the hit latency and the slot schedule. The lanes correct, merge and
  // encode a whole line in one beat, so a MERGE_WORDS other than LINE_WORDS is refused here.
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (MERGE_WORDS == LINE_WORDS);
      assert (!(latency_run && latency_cycles > 5'(HIT_WRITE_BOUND)));
      assert (!(tag_read && line_read_alloc));
      assert (!(write_valid && (read_rows || read_word != '0)));
    end
  end

endmodule
