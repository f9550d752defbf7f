// Outbound queue to the memory controller

module outbound_queue
  import wbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // Entry from dispatch
  input  logic enq_write_valid,
  input  logic [LINE_ADDR_W-1:0] enq_write_addr,
  input  logic [LINE_WORDS-1:0] enq_write_wen,
  input  logic [LINE_BITS-1:0] enq_write_data,
  input  logic [8*LINE_WORDS-1:0] enq_write_ecc,
  input  logic enq_read_valid,
  input  logic [LINE_ADDR_W-1:0] enq_read_addr,
  input  logic [LINE_WORDS-1:0] enq_read_wmask,
  input  logic [MC_TAG_W-1:0] enq_read_tag,
  output logic space,

  // Merged write from the RMW engine
  input  logic mw_valid,
  output logic mw_ready,
  input  logic [SLOT_W-1:0] mw_index,
  input  logic [LINE_ADDR_W-1:0] mw_addr,
  input  logic [LINE_WORDS-1:0] mw_wen,
  input  logic [LINE_BITS-1:0] mw_data,
  input  logic [8*LINE_WORDS-1:0] mw_ecc,
  output logic mw_done_valid,
  output logic [SLOT_W-1:0] mw_done_index,

  // Memory controller write
  output logic mcw_valid,
  input  logic mcw_ready,
  output logic [LINE_ADDR_W-1:0] mcw_addr,
  output logic [LINE_WORDS-1:0] mcw_wen,
  output logic [LINE_BITS-1:0] mcw_data,
  output logic [8*LINE_WORDS-1:0] mcw_ecc,

  // Memory controller read
  output logic mcr_valid,
  input  logic mcr_ready,
  output logic [LINE_ADDR_W-1:0] mcr_addr,
  output logic [LINE_WORDS-1:0] mcr_wmask,
  output logic [MC_TAG_W-1:0] mcr_tag,

  output logic idle
);

  typedef struct packed {
    logic read_valid;
    logic [MC_TAG_W-1:0] read_tag;
    logic [LINE_WORDS-1:0] read_wmask;
    logic [LINE_ADDR_W-1:0] read_addr;
    logic write_valid;
    logic [8*LINE_WORDS-1:0] write_ecc;
    logic [LINE_BITS-1:0] write_data;
    logic [LINE_WORDS-1:0] write_wen;
    logic [LINE_ADDR_W-1:0] write_addr;
  } entry_t;

  typedef struct packed {
    logic armed;
    logic [MC_TAG_W-1:0] tag;
    logic [LINE_WORDS-1:0] wmask;
    logic [LINE_ADDR_W-1:0] addr;
  } read_t;

  typedef struct packed {
    logic mw_take;
    logic write_slot;
    logic write_held;
    logic write_accept;
    logic wait_go;
    logic direct_read;
    logic [1:0] pop_count;
    logic queue_load;
    logic [2:0] push;
  } decision_t;

  localparam int ENTRY_W = 2 + MC_TAG_W + 2 * LINE_WORDS + 2 * LINE_ADDR_W + 8 * LINE_WORDS + LINE_BITS;
  localparam int MACROS_PER_SET = 3;
  localparam int ROW_W = 256 * MACROS_PER_SET;
  localparam int PTR_W = 8;

  // Keep room for the operation register, two pending reads and the next take
  localparam int SPACE_MARGIN = 4;

  // Four head slots let the macros be read from registered state alone and
  // still refill two slots in the cycle after a double pop. Slot k holds
  // entries whose index ends in k, so it is always fed by set k[0].
  localparam int HEAD_SLOTS = 4;

  // The output looks three entries deep, so up to two read-only entries can
  // pass to the read side in the cycle that the next write is loaded.
  localparam int LOOK = 3;
  localparam int WAIT_SLOTS = 4;

  entry_t enq_entry;
  logic enq_valid;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] pop_ptr;
  logic [PTR_W-1:0] write_ptr_next;
  logic [PTR_W-1:0] read_ptr_next;
  logic [PTR_W-1:0] pop_ptr_next;
  logic [PTR_W-1:0] used_next;
  logic [PTR_W-1:0] unread;
  logic [2:0] head_used;
  logic write_set;
  logic [5:0] write_row;
  logic issue_first;
  logic issue_second;
  logic collision;

  logic stage_valid;
  logic stage_set;
  logic [5:0] stage_row;
  entry_t stage_entry;

  logic [1:0] sram_ce;
  logic [1:0] sram_we;
  logic [1:0][5:0] sram_addr;
  logic [1:0][ROW_W-1:0] sram_wdata;
  logic [1:0][ROW_W-1:0] sram_rdata;
  logic [1:0][PTR_W-1:0] read_index;
  logic [1:0] read_here;
  logic [1:0] stage_block;
  logic [1:0] direct_write;
  logic [1:0] stage_write;

  logic [HEAD_SLOTS-1:0] fresh;
  logic [HEAD_SLOTS-1:0] fresh_next;
  entry_t head_slot [HEAD_SLOTS];
  entry_t head_view [HEAD_SLOTS];
  logic [LOOK-1:0][1:0] look_slot;
  logic [LOOK-1:0] look_valid;
  logic [LOOK-1:0] look_read;
  logic [LOOK-1:0] look_write;
  logic [LOOK-1:0] look_read_only;
  read_t [LOOK-1:0] look_request;
  logic [LOOK-1:0] push;
  logic [1:0] pop_count;
  logic [1:0] write_pos;
  logic [1:0] write_slot_index;
  logic visible_write;
  entry_t write_view;
  logic queue_load;

  logic mcw_merge;
  logic [SLOT_W-1:0] mcw_index;
  logic mcw_free;
  logic mw_take;
  logic write_slot;
  logic queue_write_held;
  logic queue_write_accept;

  read_t wait_entry [WAIT_SLOTS];
  logic [1:0] wait_head;
  logic [1:0] wait_tail;
  logic [2:0] wait_count;
  logic [2:0] wait_count_next;
  logic [1:0] push_total;
  logic [7:0] push_padded;
  read_t [7:0] request_padded;
  logic wait_go;
  logic direct_read;
  decision_t decision [4];
  decision_t chosen;

  // Assemble the entry
  assign enq_valid = enq_write_valid | enq_read_valid;
  assign enq_entry.read_valid = enq_read_valid;
  assign enq_entry.read_tag = enq_read_tag;
  assign enq_entry.read_wmask = enq_read_wmask;
  assign enq_entry.read_addr = enq_read_addr;
  assign enq_entry.write_valid = enq_write_valid;
  assign enq_entry.write_ecc = enq_write_ecc;
  assign enq_entry.write_data = enq_write_data;
  assign enq_entry.write_wen = enq_write_wen;
  assign enq_entry.write_addr = enq_write_addr;

  // Even entries live in set 0, odd entries in set 1
  assign write_set = write_ptr[0];
  assign write_row = write_ptr[6:1];
  assign unread = write_ptr - read_ptr;
  assign head_used = 3'(read_ptr - pop_ptr);

  // Fetch up to two entries into free head slots, from registered state only
  assign stage_block[0] = stage_valid & ~stage_set;
  assign stage_block[1] = stage_valid & stage_set;
  assign issue_first = (unread != '0) & ~stage_block[read_ptr[0]] & (head_used < 3'(HEAD_SLOTS));
  assign issue_second = issue_first & (unread > PTR_W'(1)) & ~stage_block[~read_ptr[0]] & (head_used < 3'(HEAD_SLOTS - 1));

  // Stage an enqueue that meets a read of its set
  assign collision = enq_valid & read_here[write_set];

  // Arm the checks once the reset has been held for eight cycles, and disarm them in test mode
  // Until then the state is unknown. A two-state simulation starts it at random values, which can also
  // give a short pulse of reset before the real one arrives. Shift and capture leave any state, which
  // only the next reset clears.
  bit [3:0] reset_cycles = '0;
  bit checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_n || test_mode) begin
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

  for (genvar set = 0; set < 2; set++) begin : g_set
    assign read_index[set] = read_ptr + PTR_W'(read_ptr[0] != 1'(set));
    assign read_here[set] = (read_ptr[0] == 1'(set)) ? issue_first : issue_second;
    assign direct_write[set] = enq_valid & (write_set == 1'(set)) & ~collision;
    assign stage_write[set] = stage_valid & (stage_set == 1'(set));

    assign sram_ce[set] = read_here[set] | direct_write[set] | stage_write[set];
    assign sram_we[set] = direct_write[set] | stage_write[set];
    assign sram_addr[set] = read_here[set] ? read_index[set][6:1] : (stage_write[set] ? stage_row : write_row);
    assign sram_wdata[set] = ROW_W'(stage_write[set] ? stage_entry : enq_entry);

    for (genvar macro = 0; macro < MACROS_PER_SET; macro++) begin : g_macro
      sram_64x256 u_sram (
        .clk(clk),
        .ce(sram_ce[set]),
        .we(sram_we[set]),
        .addr(sram_addr[set]),
        .wdata(sram_wdata[set][256*macro +: 256]),
        .rdata(sram_rdata[set][256*macro +: 256])
      );
    end

    // Reads give way to the staged entry, and the next enqueue lies in the
    // other set, so the staged entry always drains in the next cycle.
    a_stage_drains: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !stage_write[set] || (!read_here[set] && !direct_write[set]));
  end

  // Mark the slots that the macros fill in the next cycle
  for (genvar slot = 0; slot < HEAD_SLOTS; slot++) begin : g_slot
    assign fresh_next[slot] = read_here[slot % 2] & (read_index[slot % 2][1] == 1'(slot / 2));
    assign head_view[slot] = fresh[slot] ? entry_t'(sram_rdata[slot % 2][ENTRY_W-1:0]) : head_slot[slot];

    always_ff @(posedge clk) begin
      if (fresh[slot]) begin
        head_slot[slot] <= entry_t'(sram_rdata[slot % 2][ENTRY_W-1:0]);
      end
    end
  end

  // Look at the three oldest entries
  for (genvar position = 0; position < LOOK; position++) begin : g_look
    assign look_slot[position] = pop_ptr[1:0] + 2'(position);
    assign look_valid[position] = head_used > 3'(position);
    assign look_read[position] = look_valid[position] & head_view[look_slot[position]].read_valid;
    assign look_write[position] = look_valid[position] & head_view[look_slot[position]].write_valid;
    assign look_read_only[position] = look_read[position] & ~look_write[position];

    // A read-only entry is armed unless a queue write is still held, and the
    // read of a pair always waits for its own write.
    assign look_request[position].armed = ~look_write[position] & ~queue_write_held;
    assign look_request[position].tag = head_view[look_slot[position]].read_tag;
    assign look_request[position].wmask = head_view[look_slot[position]].read_wmask;
    assign look_request[position].addr = head_view[look_slot[position]].read_addr;
  end

  // Pick the first write behind the read-only entries, from the types alone
  assign write_pos = look_write[0] ? 2'd0 : ((look_read_only[0] & look_write[1]) ? 2'd1 : 2'd2);
  assign write_slot_index = pop_ptr[1:0] + write_pos;
  assign write_view = head_view[write_slot_index];
  assign visible_write = look_valid[write_pos] & look_write[write_pos] & (write_pos != 2'd2 || look_read_only[1]);

  // Decide the pops and the output loads for one pair of ready values
  // Merged write first, then the queue's oldest write. A waiting read is released once every older queue
  // write is accepted, and a read-only head goes straight out when nothing older is pending. Read-only
  // entries pop with at most one write, which ends the pop.
  function automatic decision_t decide(input logic write_ready, input logic read_ready);
    logic write_free;
    logic read_free;
    logic [2:0] room;
    logic [LOOK-1:0][2:0] need;
    logic [LOOK-1:0] ok;
    decision_t result;

    write_free = ~mcw_valid | write_ready;
    result.mw_take = mw_valid & write_free;
    result.write_slot = write_free & ~mw_valid;
    result.write_held = mcw_valid & ~mcw_merge & ~write_ready;
    result.write_accept = mcw_valid & ~mcw_merge & write_ready;

    read_free = ~mcr_valid | read_ready;
    result.wait_go = (wait_count != 3'd0) & (wait_entry[wait_head].armed | result.write_accept) & read_free;
    room = 3'(WAIT_SLOTS) - wait_count + 3'(result.wait_go);
    result.direct_read = look_valid[0] & look_read_only[0] & (wait_count == 3'd0) & read_free & ~result.write_held;

    // Count the waiting slots that each pop depth needs
    need[0] = 3'(look_read[0]) - 3'(result.direct_read);
    need[1] = need[0] + 3'(look_read[1]);
    need[2] = need[1] + 3'(look_read[2]);

    ok[0] = look_valid[0] & (~look_write[0] | result.write_slot) & (need[0] <= room);
    for (int position = 1; position < LOOK; position++) begin
      ok[position] = ok[position - 1] & look_read_only[position - 1] & look_valid[position]
                   & (~look_write[position] | result.write_slot) & (need[position] <= room);
    end
    result.pop_count = ok[2] ? 2'd3 : (ok[1] ? 2'd2 : (ok[0] ? 2'd1 : 2'd0));
    result.queue_load = ok[write_pos] & look_write[write_pos];

    // Reads that wait for their queue writes
    for (int position = 0; position < LOOK; position++) begin
      result.push[position] = ok[position] & look_read[position] & ~(position == 0 && result.direct_read);
    end
    return result;
  endfunction

  // Decide for every pair of ready values, then pick by the ports
  // Both ready inputs come from the memory controller late in the cycle, so they only select among the four
  // decisions taken from registered state. The selected controls then fan out to the output registers.
  always_comb begin
    for (int ready = 0; ready < 4; ready++) begin
      decision[ready] = decide(ready[1], ready[0]);
    end
  end
  assign chosen = decision[{mcw_ready, mcr_ready}];

  assign mcw_free = ~mcw_valid | mcw_ready;
  assign mw_ready = mcw_free;
  assign mw_take = chosen.mw_take;
  assign write_slot = chosen.write_slot;
  assign queue_write_held = chosen.write_held;
  assign queue_write_accept = chosen.write_accept;
  assign wait_go = chosen.wait_go;
  assign direct_read = chosen.direct_read;
  assign pop_count = chosen.pop_count;
  assign queue_load = chosen.queue_load;
  assign push = chosen.push;

  // Move pointers
  assign write_ptr_next = write_ptr + PTR_W'(enq_valid);
  assign read_ptr_next = read_ptr + PTR_W'(issue_first) + PTR_W'(issue_second);
  assign pop_ptr_next = pop_ptr + PTR_W'(pop_count);

  // Count this cycle's fetches as still in the macros. This keeps the issue
  // logic off the space path and only lowers space up to two entries early.
  assign used_next = write_ptr_next - read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      pop_ptr <= '0;
      stage_valid <= 1'b0;
      fresh <= '0;
      space <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      read_ptr <= read_ptr_next;
      pop_ptr <= pop_ptr_next;
      stage_valid <= collision;
      fresh <= fresh_next;
      space <= used_next <= PTR_W'(QUEUE_ENTRIES - SPACE_MARGIN);
    end
  end

  // Track the staged entry
  always_ff @(posedge clk) begin
    stage_set <= write_set;
    stage_row <= write_row;
    stage_entry <= enq_entry;
  end

  // Write output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mcw_valid <= 1'b0;
    end else if (mw_take || queue_load) begin
      mcw_valid <= 1'b1;
    end else if (mcw_ready) begin
      mcw_valid <= 1'b0;
    end
  end

  // Select the source by the merged write's valid, which the load implies
  // A queue write loads only into a write slot, which a merged write takes first, so the late decision
  // only enables the register.
  always_ff @(posedge clk) begin
    if (mw_take || queue_load) begin
      if (mw_valid) begin
        mcw_merge <= 1'b1;
        mcw_index <= mw_index;
        mcw_addr <= mw_addr;
        mcw_wen <= mw_wen;
        mcw_data <= mw_data;
        mcw_ecc <= mw_ecc;
      end else begin
        mcw_merge <= 1'b0;
        mcw_index <= '0;
        mcw_addr <= write_view.write_addr;
        mcw_wen <= write_view.write_wen;
        mcw_data <= write_view.write_data;
        mcw_ecc <= write_view.write_ecc;
      end
    end
  end

  // Report the accepted merged write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mw_done_valid <= 1'b0;
    end else begin
      mw_done_valid <= mcw_valid & mcw_ready & mcw_merge;
    end
  end

  always_ff @(posedge clk) begin
    mw_done_index <= mcw_index;
  end

  // The pushed reads are contiguous from the first one that does not go
  // straight out, so each slot's source depends on direct_read alone.
  assign push_total = 2'(push[0]) + 2'(push[1]) + 2'(push[2]);
  assign push_padded = 8'(push);
  assign request_padded = {{5{read_t'('0)}}, look_request};
  assign wait_count_next = wait_count - 3'(wait_go) + 3'(push_total);

  for (genvar slot = 0; slot < WAIT_SLOTS; slot++) begin : g_wait
    logic [1:0] place;
    logic [2:0] source;
    logic load;

    assign place = 2'(slot) - wait_tail;
    assign source = 3'(place) + 3'(direct_read);
    assign load = push_padded[source];

    always_ff @(posedge clk) begin
      if (load) begin
        wait_entry[slot] <= request_padded[source];
      end else begin
        wait_entry[slot].armed <= wait_entry[slot].armed | queue_write_accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_head <= 2'd0;
      wait_tail <= 2'd0;
      wait_count <= 3'd0;
    end else begin
      wait_head <= wait_head + 2'(wait_go);
      wait_tail <= wait_tail + push_total;
      wait_count <= wait_count_next;
    end
  end

  // Read output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mcr_valid <= 1'b0;
    end else if (wait_go || direct_read) begin
      mcr_valid <= 1'b1;
    end else if (mcr_ready) begin
      mcr_valid <= 1'b0;
    end
  end

  // Select the source by the waiting count, since a waiting read goes out only while the count is not zero
  // and a direct read only while it is
  always_ff @(posedge clk) begin
    if (wait_go || direct_read) begin
      if (wait_count != 3'd0) begin
        mcr_addr <= wait_entry[wait_head].addr;
        mcr_wmask <= wait_entry[wait_head].wmask;
        mcr_tag <= wait_entry[wait_head].tag;
      end else begin
        mcr_addr <= look_request[0].addr;
        mcr_wmask <= look_request[0].wmask;
        mcr_tag <= look_request[0].tag;
      end
    end
  end

  assign idle = (write_ptr == pop_ptr) & ~mcw_valid & (wait_count == 3'd0) & ~mcr_valid;

  // Check capacity and output handshakes
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !enq_valid || (write_ptr - read_ptr) < PTR_W'(QUEUE_ENTRIES));
  a_mcw_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !$past(mcw_valid && !mcw_ready) || (mcw_valid && {mcw_addr, mcw_wen, mcw_data, mcw_ecc} == $past({mcw_addr, mcw_wen, mcw_data, mcw_ecc})));
  a_mcr_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !$past(mcr_valid && !mcr_ready) || (mcr_valid && {mcr_addr, mcr_wmask, mcr_tag} == $past({mcr_addr, mcr_wmask, mcr_tag})));

  // Check the head slots and the pointers behind them
  a_head_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) head_used <= 3'(HEAD_SLOTS) && (read_ptr - pop_ptr) <= PTR_W'(HEAD_SLOTS) && (write_ptr - read_ptr) <= PTR_W'(QUEUE_ENTRIES));
  a_fresh_in_use: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $countones(fresh) <= 2 && (fresh == '0 || head_used != 3'd0));

  // Check that a visible queue write is never passed over for a free slot
  a_write_offered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(write_slot && wait_count == 3'd0 && visible_write) || queue_load);
  a_write_last: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !queue_load || pop_count == write_pos + 2'd1);

  // Check the waiting reads
  logic [WAIT_SLOTS-1:0] wait_armed_bits;

  for (genvar slot = 0; slot < WAIT_SLOTS; slot++) begin : g_wait_armed
    assign wait_armed_bits[slot] = wait_entry[slot].armed;
  end

  a_wait_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) wait_count <= 3'(WAIT_SLOTS) && 4'(wait_count) - 4'(wait_go) + 4'(push_total) <= 4'(WAIT_SLOTS));
  a_unarmed_has_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(wait_count != 3'd0 && !wait_armed_bits[wait_head]) || (mcw_valid && !mcw_merge));
  for (genvar place = 1; place < WAIT_SLOTS; place++) begin : g_wait_order
    a_wait_armed_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(wait_count > 3'(place) && wait_armed_bits[wait_head + 2'(place)]) || wait_armed_bits[wait_head + 2'(place - 1)]);
  end

endmodule
