// Merge bank issue and flush control

module bank_control
  import wbm_pkg::*;
#(
  localparam int INDEX_W = $clog2(REQ_QUEUE_DEPTH),
  localparam int WAY_W = $clog2(WAYS)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,

  // Request queue head
  input  logic                   head_valid,
  input  logic [INDEX_W-1:0]     head_index,
  input  logic [LINE_ADDR_W-1:0] head_addr,
  input  logic [LINE_BYTES-1:0]  head_mask,
  output logic                   pop,

  // Operation buffer
  input  logic                   op_ready,
  output logic                   reserve,
  input  logic                   flush_line_taken,
  input  logic                   flush_line_dropped,

  // Flush walk
  input  logic                   flush_request,
  output logic                   flush_busy,
  output logic [SET_W-1:0]       walk_set,
  input  logic [WAYS-1:0]        walk_valid,
  output logic                   walk_clear,
  output logic [WAY_W-1:0]       walk_way,

  // Ways that the lookup in stage 5 is losing
  input  logic [SET_W-1:0]       lookup_set,
  input  logic [WAYS-1:0]        lost_ways,

  // Tag read, stage 3
  output logic                   tag_read,
  output logic [SET_W-1:0]       tag_read_address,

  // Stage 4 registers
  output logic                   tag_read_valid,
  output logic                   tag_read_walk,
  output logic                   tag_read_dead,
  output logic [SET_W-1:0]       tag_read_set,
  output logic [LINE_ADDR_W-1:0] tag_read_addr,
  output logic [INDEX_W-1:0]     tag_read_index,
  output logic [WAY_W-1:0]       tag_read_way,
  output logic [LINE_WORDS-1:0]  tag_read_word_full,
  output logic [LINE_WORDS-1:0]  tag_read_word_any,

  output logic                   pipeline_empty,
  output logic                   flush_idle
);

  // Stages 4 to 10 hold an eviction or walk step after its tag read
  localparam int OCCUPIED_STAGES = 7;
  localparam logic [SET_W-1:0] LAST_SET = SET_W'(SETS - 1);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_WALK
  } flush_state_t;

  flush_state_t flush_state;
  flush_state_t flush_state_next;
  logic [SET_W-1:0] walk_set_next;
  logic [2:0] flush_lines;
  logic [2:0] flush_lines_next;

  logic slot_even;
  logic [SET_W-1:0] head_set;
  logic interlock;
  logic evict_issue;
  logic walk_issue;
  logic issue;

  logic [OCCUPIED_STAGES-1:0] occupied;
  logic [OCCUPIED_STAGES-1:0][SET_W-1:0] occupied_set;

  // Alternate read and write slots
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_even <= 1'b1;
    end else begin
      slot_even <= !slot_even;
    end
  end

  // Hold an eviction whose set is still in the pipeline
  assign head_set = set_of(head_addr);

  always_comb begin
    interlock = 1'b0;
    for (int stage = 0; stage < OCCUPIED_STAGES; stage++) begin
      if (occupied[stage] && occupied_set[stage] == head_set) begin
        interlock = 1'b1;
      end
    end
  end

  // Issue from the queue or from the walk
  assign evict_issue = slot_even && (flush_state == FLUSH_IDLE) && head_valid && !interlock && op_ready;
  assign walk_issue = slot_even && (flush_state == FLUSH_WALK) && (walk_valid != '0) && op_ready;
  assign issue = evict_issue || walk_issue;
  assign pop = evict_issue;
  assign reserve = issue;
  assign tag_read = issue;
  assign tag_read_address = (flush_state == FLUSH_WALK) ? walk_set : head_set;

  // Take the lowest valid way of the walk set
  always_comb begin
    walk_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (walk_valid[way]) begin
        walk_way = WAY_W'(way);
      end
    end
  end

  assign walk_clear = walk_issue;

  // Stage 4 registers
  // A walk step is dead when the lookup of the step before it loses the walked way in the same cycle. The
  // valid bits show that loss only from the next cycle, and keeping it off the issue path holds the walk's
  // timing. The lookup of a dead step checks nothing and writes nothing back.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_read_valid <= 1'b0;
      tag_read_walk <= 1'b0;
      tag_read_dead <= 1'b0;
    end else begin
      tag_read_valid <= issue;
      tag_read_walk <= walk_issue;
      tag_read_dead <= walk_issue && (lookup_set == walk_set) && lost_ways[walk_way];
    end
  end

  always_ff @(posedge clk) begin
    tag_read_set <= tag_read_address;
    tag_read_addr <= head_addr;
    tag_read_index <= head_index;
    tag_read_way <= walk_way;
    for (int word = 0; word < LINE_WORDS; word++) begin
      tag_read_word_full[word] <= &head_mask[8*word +: 8];
      tag_read_word_any[word] <= |head_mask[8*word +: 8];
    end
  end

  // Track the sets in stages 4 to 10
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= '0;
    end else begin
      occupied <= {occupied[OCCUPIED_STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    occupied_set <= {occupied_set[OCCUPIED_STAGES-2:0], tag_read_address};
  end

  assign pipeline_empty = (occupied == '0);

  // Flush sequence
  always_comb begin
    flush_state_next = flush_state;
    walk_set_next = walk_set;
    case (flush_state)
      FLUSH_IDLE: begin
        if (flush_request && !flush_busy) begin
          flush_state_next = FLUSH_DRAIN;
        end
      end
      FLUSH_DRAIN: begin
        if (pipeline_empty) begin
          flush_state_next = FLUSH_WALK;
          walk_set_next = '0;
        end
      end
      FLUSH_WALK: begin
        if (walk_valid == '0) begin
          walk_set_next = walk_set + 1'b1;
          if (walk_set == LAST_SET) begin
            flush_state_next = FLUSH_IDLE;
          end
        end
      end
      default: begin
        flush_state_next = FLUSH_IDLE;
      end
    endcase
  end

  // Count flushed lines until the top has taken them, or until a lost tag or a dead step has dropped them
  assign flush_lines_next = flush_lines + 3'(walk_issue) - 3'(flush_line_taken) - 3'(flush_line_dropped);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_state <= FLUSH_IDLE;
      walk_set <= '0;
      flush_lines <= '0;
      flush_busy <= 1'b0;
    end else begin
      flush_state <= flush_state_next;
      walk_set <= walk_set_next;
      flush_lines <= flush_lines_next;
      flush_busy <= (flush_state_next != FLUSH_IDLE) || (flush_lines_next != '0);
    end
  end

  assign flush_idle = (flush_state == FLUSH_IDLE);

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

  // Check the slot schedule and the flush count
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(issue && occupied[0]));
      assert (3'(flush_line_taken) + 3'(flush_line_dropped) <= flush_lines);
      assert (!(walk_issue && flush_lines == 3'd7));
    end
  end

endmodule
