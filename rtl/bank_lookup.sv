// Merge bank tag compare and way selection

module bank_lookup
  import wbm_pkg::*;
#(
  localparam int INDEX_W = $clog2(REQ_QUEUE_DEPTH),
  localparam int WAY_W = $clog2(WAYS),
  localparam int ROW_W = WAY_W + SET_W
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       test_mode,

  // Stage 4 registers
  input  logic                       tag_read_valid,
  input  logic                       tag_read_walk,
  input  logic                       tag_read_dead,
  input  logic [SET_W-1:0]           tag_read_set,
  input  logic [LINE_ADDR_W-1:0]     tag_read_addr,
  input  logic [INDEX_W-1:0]         tag_read_index,
  input  logic [WAY_W-1:0]           tag_read_way,
  input  logic [LINE_WORDS-1:0]      tag_read_word_full,
  input  logic [LINE_WORDS-1:0]      tag_read_word_any,

  // Tags and state of the lookup set
  input  logic [WAYS-1:0][TAG_W-1:0] tag_value,
  input  logic [WAYS-1:0]            tag_corrected,
  input  logic [WAYS-1:0]            tag_uncorrectable,
  input  logic                       walk_kept,
  output logic [SET_W-1:0]           lookup_set,
  input  logic [WAYS-1:0]            way_valid,
  input  logic [WAY_W-1:0]           way_pointer,

  // Ways lost to an uncorrectable tag, cleared in stage 5
  output logic [WAYS-1:0]            lost_ways,

  // Line array read, stage 5
  output logic [LINE_WORDS-1:0]      read_word,
  output logic                       read_rows,
  output logic [ROW_W-1:0]           read_row,

  // Stage 6 registers
  output logic                       line_read_valid,
  output logic                       line_read_walk,
  output logic                       line_read_hit,
  output logic                       line_read_alloc,
  output logic                       line_read_victim,
  output logic                       line_read_full,
  output logic                       line_read_advance,
  output logic [WAY_W-1:0]           line_read_way,
  output logic [SET_W-1:0]           line_read_set,
  output logic [TAG_W-1:0]           line_read_tag,
  output logic [TAG_CHECK_W-1:0]     line_read_tag_check,
  output logic [LINE_ADDR_W-1:0]     line_read_op_addr,
  output logic [INDEX_W-1:0]         line_read_index,
  output logic [LINE_WORDS-1:0]      line_read_word_any,
  output logic [LINE_WORDS-1:0]      line_read_word_read,
  output logic [WAYS-1:0]            line_read_tag_corrected,
  output logic [WAYS-1:0]            line_read_tag_lost
);

  logic                   lookup_valid;
  logic                   lookup_walk;
  logic                   lookup_dead;
  logic [LINE_ADDR_W-1:0] lookup_addr;
  logic [INDEX_W-1:0]     lookup_index;
  logic [WAY_W-1:0]       lookup_way;
  logic [LINE_WORDS-1:0]  lookup_word_full;
  logic [LINE_WORDS-1:0]  lookup_word_any;

  logic [TAG_W-1:0] lookup_tag;
  logic             lookup_live;
  logic [WAYS-1:0]  checked_ways;
  logic [WAYS-1:0]  live_ways;
  logic [WAYS-1:0]  way_match;
  logic             any_match;
  logic [WAY_W-1:0] hit_way;
  logic [WAY_W-1:0] free_way;
  logic             all_valid;
  logic             eviction;
  logic             hit;
  logic             full;
  logic             alloc;
  logic             write_back;
  logic             victim;
  logic [WAY_W-1:0] victim_way;
  logic [WAY_W-1:0] way;
  logic [LINE_ADDR_W-1:0] op_addr;

  // Stage 5 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_walk <= 1'b0;
      lookup_dead <= 1'b0;
    end else begin
      lookup_valid <= tag_read_valid;
      lookup_walk <= tag_read_walk;
      lookup_dead <= tag_read_dead;
    end
  end

  always_ff @(posedge clk) begin
    lookup_set <= tag_read_set;
    lookup_addr <= tag_read_addr;
    lookup_index <= tag_read_index;
    lookup_way <= tag_read_way;
    lookup_word_full <= tag_read_word_full;
    lookup_word_any <= tag_read_word_any;
  end

  // Check the tags of the valid ways and of the walked way, whose valid bit the walk cleared at issue
  // A dead walk step chose a way that the step before it was losing, so it checks nothing.
  assign lookup_live = lookup_valid && !lookup_dead;

  always_comb begin
    checked_ways = way_valid;
    if (lookup_walk) begin
      checked_ways[lookup_way] = 1'b1;
    end
  end

  assign lost_ways = {WAYS{lookup_live}} & checked_ways & tag_uncorrectable;

  // Take a way whose tag is uncorrectable as invalid
  // This AND is the only gate that the tag check adds to the compare and the way choice.
  assign live_ways = way_valid & ~tag_uncorrectable;

  // Compare the tags of every way
  assign lookup_tag = tag_of(lookup_addr);

  for (genvar index = 0; index < WAYS; index++) begin : g_match
    assign way_match[index] = live_ways[index] && (tag_value[index] == lookup_tag);
  end

  assign any_match = (way_match != '0);

  always_comb begin
    hit_way = '0;
    for (int index = 0; index < WAYS; index++) begin
      if (way_match[index]) begin
        hit_way = WAY_W'(index);
      end
    end
  end

  // Choose the way to allocate
  assign all_valid = (live_ways == '1);

  always_comb begin
    free_way = '0;
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (!live_ways[index]) begin
        free_way = WAY_W'(index);
      end
    end
  end

  // Classify the eviction
  assign eviction = lookup_valid && !lookup_walk;
  assign hit = eviction && any_match;
  assign full = eviction && !any_match && (lookup_word_full == '1);
  assign alloc = eviction && !any_match && (lookup_word_full != '1);
  assign write_back = lookup_valid && walk_kept;
  assign victim = (alloc && all_valid) || write_back;

  // The victim way does not depend on the compare, which keeps the victim address off the compare path
  assign victim_way = lookup_walk ? lookup_way : way_pointer;

  always_comb begin
    if (lookup_walk) begin
      way = lookup_way;
    end else if (any_match) begin
      way = hit_way;
    end else if (all_valid) begin
      way = way_pointer;
    end else begin
      way = free_way;
    end
  end

  // Read the partly covered words, or the whole victim line
  for (genvar word = 0; word < LINE_WORDS; word++) begin : g_read
    assign read_word[word] = victim || (hit && lookup_word_any[word] && !lookup_word_full[word]);
  end

  assign read_rows = victim || hit;
  assign read_row = {way, lookup_set};

  assign op_addr = full ? lookup_addr : line_of(tag_value[victim_way], lookup_set);

  // Stage 6 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_read_valid <= 1'b0;
      line_read_walk <= 1'b0;
      line_read_hit <= 1'b0;
      line_read_alloc <= 1'b0;
      line_read_victim <= 1'b0;
      line_read_full <= 1'b0;
      line_read_advance <= 1'b0;
      line_read_word_read <= '0;
      line_read_tag_corrected <= '0;
      line_read_tag_lost <= '0;
    end else begin
      line_read_valid <= lookup_valid;
      line_read_walk <= lookup_valid && lookup_walk;
      line_read_hit <= hit;
      line_read_alloc <= alloc;
      line_read_victim <= victim;
      line_read_full <= full;
      line_read_advance <= alloc && all_valid;
      line_read_word_read <= read_word;
      line_read_tag_corrected <= {WAYS{lookup_live}} & checked_ways & tag_corrected;
      line_read_tag_lost <= lost_ways;
    end
  end

  always_ff @(posedge clk) begin
    line_read_way <= way;
    line_read_set <= lookup_set;
    line_read_tag <= lookup_tag;
    line_read_tag_check <= tag_encode(lookup_tag);
    line_read_op_addr <= op_addr;
    line_read_index <= lookup_index;
    line_read_word_any <= lookup_word_any;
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

  // A line is resident in at most one way of its set
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed && eviction) begin
      assert ((way_match & (way_match - 1'b1)) == '0);
    end
  end

  // Check that a lost way is never hit nor offered, and that only walk steps are dead
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed && lookup_valid) begin
      assert (!(hit && tag_uncorrectable[hit_way]));
      assert (!(victim && tag_uncorrectable[victim_way]));
      assert (!(lookup_dead && (!lookup_walk || victim)));
    end
  end

endmodule
