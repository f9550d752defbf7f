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
  output logic read_pass,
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
  output logic [RMW_SLOTS-1:0] mw_done_slot,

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
    logic [1:0] writes_ahead;
    logic [MC_TAG_W-1:0] tag;
    logic [LINE_WORDS-1:0] wmask;
    logic [LINE_ADDR_W-1:0] addr;
  } read_t;

  localparam int ENTRY_W = 2 + MC_TAG_W + 2 * LINE_WORDS + 2 * LINE_ADDR_W + 8 * LINE_WORDS + LINE_BITS;
  localparam int MACROS_PER_SET = 3;
  localparam int ROW_W = 256 * MACROS_PER_SET;
  localparam int PTR_W = 8;

  // Keep room for the operation register, the operation taken before it, two pending reads and the next take
  localparam int SPACE_MARGIN = 5;

  // Four head slots let the macros be read from registered state alone and
  // still refill two slots in the cycle after a double pop. Slot k holds
  // entries whose index ends in k, so it is always fed by set k[0].
  localparam int HEAD_SLOTS = 4;

  // The output looks three entries deep, so up to two read-only entries can
  // pass to the read side in the cycle that the next write is loaded.
  localparam int LOOK = 3;
  localparam int WAIT_SLOTS = 4;

  // A read may pass the queue while every open queue write is among the last RECENT
  localparam int RECENT = 16;
  localparam int RECENT_W = $clog2(RECENT);
  localparam int BYPASS_SLOTS = 4;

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
  logic mw_take;
  logic write_slot;
  logic write_send;
  logic write_free;
  logic write_out_free;
  logic skid_valid;
  logic skid_merge;
  logic [SLOT_W-1:0] skid_index;
  logic [LINE_ADDR_W-1:0] skid_addr;
  logic [LINE_WORDS-1:0] skid_wen;
  logic [LINE_BITS-1:0] skid_data;
  logic [8*LINE_WORDS-1:0] skid_ecc;
  logic [1:0] writes_pending;
  logic queue_write_accept;
  logic queue_write_accepted;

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
  logic read_send;
  logic read_free;
  read_t read_in;

  logic read_out_full;
  logic [1:0] read_out_ahead;
  logic read_out_free;
  logic read_skid_valid;
  read_t read_skid;
  logic read_out_full_next;
  logic [1:0] read_out_ahead_next;
  logic read_skid_valid_next;
  logic [1:0] read_skid_ahead_next;

  logic [LINE_ADDR_W-1:0] recent_addr [RECENT];
  logic [RECENT_W-1:0] recent_tail;
  logic [PTR_W-1:0] writes_open_late;
  logic [PTR_W-1:0] writes_open;
  logic [RECENT-1:0] recent_hit;
  logic [LINE_ADDR_W-1:0] bypass_addr [BYPASS_SLOTS];
  logic [LINE_WORDS-1:0] bypass_wmask [BYPASS_SLOTS];
  logic [MC_TAG_W-1:0] bypass_tag [BYPASS_SLOTS];
  logic [1:0] bypass_head;
  logic [1:0] bypass_tail;
  logic [2:0] bypass_count;
  logic read_bypass;
  logic bypass_go;

  // Assemble the entry
  assign enq_valid = enq_write_valid | (enq_read_valid & ~read_bypass);
  assign enq_entry.read_valid = enq_read_valid & ~read_bypass;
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

    // A read waits for the queue writes already at the port, and the read of a pair for its own write too
    assign look_request[position].writes_ahead = writes_pending + 2'(look_write[position]);
    assign look_request[position].tag = head_view[look_slot[position]].read_tag;
    assign look_request[position].wmask = head_view[look_slot[position]].read_wmask;
    assign look_request[position].addr = head_view[look_slot[position]].read_addr;
  end

  // Pick the first write behind the read-only entries, from the types alone
  assign write_pos = look_write[0] ? 2'd0 : ((look_read_only[0] & look_write[1]) ? 2'd1 : 2'd2);
  assign write_slot_index = pop_ptr[1:0] + write_pos;
  assign write_view = head_view[write_slot_index];
  assign visible_write = look_valid[write_pos] & look_write[write_pos] & (write_pos != 2'd2 || look_read_only[1]);

  // Decide the pops and the sends from registered state
  // The memory controller's ready inputs reach only the two port stages below. Each stage has a skid
  // register, so the queue sees a free stage from a flop and never decodes a ready in its own cycle.
  // Merged write first, then the queue's oldest write. Read-only entries pop with at most one write,
  // which ends the pop.
  assign write_free = ~skid_valid;
  assign read_free = ~read_skid_valid;
  assign mw_take = mw_valid & write_free;
  assign write_slot = write_free & ~mw_valid;
  assign wait_go = (wait_count != 3'd0) & read_free;
  assign direct_read = look_valid[0] & look_read_only[0] & (wait_count == 3'd0) & (bypass_count == 3'd0) & read_free;
  assign bypass_go = (bypass_count != 3'd0) & (wait_count == 3'd0) & read_free;

  always_comb begin
    logic [2:0] room;
    logic [LOOK-1:0][2:0] need;
    logic [LOOK-1:0] ok;

    room = 3'(WAIT_SLOTS) - wait_count + 3'(wait_go);

    // Count the waiting slots that each pop depth needs
    need[0] = 3'(look_read[0]) - 3'(direct_read);
    need[1] = need[0] + 3'(look_read[1]);
    need[2] = need[1] + 3'(look_read[2]);

    ok[0] = look_valid[0] & (~look_write[0] | write_slot) & (need[0] <= room);
    for (int position = 1; position < LOOK; position++) begin
      ok[position] = ok[position - 1] & look_read_only[position - 1] & look_valid[position]
                   & (~look_write[position] | write_slot) & (need[position] <= room);
    end
    pop_count = ok[2] ? 2'd3 : (ok[1] ? 2'd2 : (ok[0] ? 2'd1 : 2'd0));
    queue_load = ok[write_pos] & look_write[write_pos];

    // Reads that wait for their turn at the read port
    for (int position = 0; position < LOOK; position++) begin
      push[position] = ok[position] & look_read[position] & ~(position == 0 && direct_read);
    end
  end

  assign mw_ready = write_free;
  assign write_send = mw_take | queue_load;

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

  // Write port: output register and skid
  // A write sent while the output register is held waits in the skid, which then takes no further write.
  assign write_out_free = ~mcw_valid | mcw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mcw_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      mcw_valid <= ~write_out_free | skid_valid | write_send;
      skid_valid <= ~write_out_free & (skid_valid | write_send);
    end
  end

  always_ff @(posedge clk) begin
    if (write_send) begin
      if (mw_valid) begin
        skid_merge <= 1'b1;
        skid_index <= mw_index;
        skid_addr <= mw_addr;
        skid_wen <= mw_wen;
        skid_data <= mw_data;
        skid_ecc <= mw_ecc;
      end else begin
        skid_merge <= 1'b0;
        skid_index <= '0;
        skid_addr <= write_view.write_addr;
        skid_wen <= write_view.write_wen;
        skid_data <= write_view.write_data;
        skid_ecc <= write_view.write_ecc;
      end
    end
  end

  // Load the output register from the skid first, else from the write sent now
  // A queue write is sent only into a free slot, which a merged write takes first, so the merged write's
  // valid selects the source. The three sources are selected by AND and OR under registered selects,
  // which keeps the path from the queue macros to the port as deep as with one source less.
  always_ff @(posedge clk) begin
    logic from_skid;
    logic from_merge;
    logic from_queue;
    from_skid = skid_valid;
    from_merge = ~skid_valid & mw_valid;
    from_queue = ~skid_valid & ~mw_valid;
    if (write_out_free && (skid_valid || write_send)) begin
      mcw_merge <= from_skid ? skid_merge : mw_valid;
      mcw_index <= (skid_index & {SLOT_W{from_skid}}) | (mw_index & {SLOT_W{from_merge}});
      mcw_addr <= (skid_addr & {LINE_ADDR_W{from_skid}}) | (mw_addr & {LINE_ADDR_W{from_merge}})
                | (write_view.write_addr & {LINE_ADDR_W{from_queue}});
      mcw_wen <= (skid_wen & {LINE_WORDS{from_skid}}) | (mw_wen & {LINE_WORDS{from_merge}})
               | (write_view.write_wen & {LINE_WORDS{from_queue}});
      mcw_data <= (skid_data & {LINE_BITS{from_skid}}) | (mw_data & {LINE_BITS{from_merge}})
                | (write_view.write_data & {LINE_BITS{from_queue}});
      mcw_ecc <= (skid_ecc & {8*LINE_WORDS{from_skid}}) | (mw_ecc & {8*LINE_WORDS{from_merge}})
               | (write_view.write_ecc & {8*LINE_WORDS{from_queue}});
    end
  end

  // Count the queue writes at the port, and register their acceptance for the waiting reads
  assign writes_pending = 2'(mcw_valid & ~mcw_merge) + 2'(skid_valid & ~skid_merge);
  assign queue_write_accept = mcw_valid & ~mcw_merge & mcw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_accepted <= 1'b0;
    end else begin
      queue_write_accepted <= queue_write_accept;
    end
  end

  // Report the accepted merged write, also as one bit per slot for the tracker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mw_done_valid <= 1'b0;
      mw_done_slot <= '0;
    end else begin
      mw_done_valid <= mcw_valid & mcw_ready & mcw_merge;
      mw_done_slot <= (RMW_SLOTS'(1) << mcw_index) & {RMW_SLOTS{mcw_valid & mcw_ready & mcw_merge}};
    end
  end

  always_ff @(posedge clk) begin
    mw_done_index <= mcw_index;
  end

  // Queue the reads that wait for the read port
  // A waiting read's count of queue writes ahead drops one cycle after each acceptance, by the registered
  // acceptance, so that the ready inputs stay at the port. Wherever the count is read, the drop that is
  // still due is taken off first.
  function automatic logic [1:0] less_accepted(input logic [1:0] ahead, input logic accepted);
    return ahead - 2'(accepted && ahead != 2'd0);
  endfunction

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
        wait_entry[slot].writes_ahead <= less_accepted(wait_entry[slot].writes_ahead, queue_write_accepted);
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

  // Pass a read ahead of the queue
  // A read leaves at once, and takes no entry, when no open queue write is to its line. A write that it
  // rides with is for another line. Every older write to its line is already queued: the tracker releases
  // that write a cycle before it enters the queue, the RMW is taken from the same bank a cycle later at the
  // earliest, and its read comes a cycle after its take. A read that finds a match, a full bypass or more
  // open writes than the recent ones keeps the queue's order. Dispatch sees whether the offered read would
  // pass, so that such a read does not wait for a write to share.
  for (genvar slot = 0; slot < RECENT; slot++) begin : g_recent
    logic [RECENT_W-1:0] age;

    assign age = recent_tail - RECENT_W'(slot + 1);
    assign recent_hit[slot] = (PTR_W'(age) < writes_open) & (recent_addr[slot] == enq_read_addr);
  end

  assign read_pass = (writes_open <= PTR_W'(RECENT)) & ~|recent_hit & (bypass_count != 3'(BYPASS_SLOTS));
  assign read_bypass = enq_read_valid & read_pass;

  // Record the queue writes and count those not yet accepted
  // The count drops a cycle late, by the registered acceptance, so that mcw_ready stays at the port, and
  // the drop still due is taken off where it is read.
  always_ff @(posedge clk) begin
    if (enq_write_valid) begin
      recent_addr[recent_tail] <= enq_write_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_tail <= '0;
      writes_open_late <= '0;
    end else begin
      recent_tail <= recent_tail + RECENT_W'(enq_write_valid);
      writes_open_late <= writes_open_late + PTR_W'(enq_write_valid) - PTR_W'(queue_write_accepted);
    end
  end

  assign writes_open = writes_open_late - PTR_W'(queue_write_accepted);

  always_ff @(posedge clk) begin
    if (read_bypass) begin
      bypass_addr[bypass_tail] <= enq_read_addr;
      bypass_wmask[bypass_tail] <= enq_read_wmask;
      bypass_tag[bypass_tail] <= enq_read_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_head <= 2'd0;
      bypass_tail <= 2'd0;
      bypass_count <= 3'd0;
    end else begin
      bypass_head <= bypass_head + 2'(bypass_go);
      bypass_tail <= bypass_tail + 2'(read_bypass);
      bypass_count <= bypass_count + 3'(read_bypass) - 3'(bypass_go);
    end
  end

  // Send the oldest waiting read, else a passed read, else a read-only head, to the read port
  // A passed read waits for no write, but it takes the count of the read in the output register, so that
  // the counts still rise from the oldest read at the port.
  assign read_send = wait_go | direct_read | bypass_go;

  always_comb begin
    if (wait_count != 3'd0) begin
      read_in = wait_entry[wait_head];
      read_in.writes_ahead = less_accepted(wait_entry[wait_head].writes_ahead, queue_write_accepted);
    end else if (bypass_count != 3'd0) begin
      read_in.writes_ahead = read_out_full ? read_out_ahead : 2'd0;
      read_in.tag = bypass_tag[bypass_head];
      read_in.wmask = bypass_wmask[bypass_head];
      read_in.addr = bypass_addr[bypass_head];
    end else begin
      read_in = look_request[0];
    end
  end

  // Read port: output register and skid
  // A read is offered once no queue write ahead of it is left at the write port. Here the counts drop at
  // the acceptance itself, so the read follows the last of those writes by one cycle.
  assign read_out_free = ~read_out_full | (mcr_valid & mcr_ready);

  always_comb begin
    read_skid_valid_next = read_skid_valid;
    read_skid_ahead_next = less_accepted(read_skid.writes_ahead, queue_write_accept);
    read_out_full_next = read_out_full;
    read_out_ahead_next = less_accepted(read_out_ahead, queue_write_accept);
    if (read_out_free) begin
      read_skid_valid_next = 1'b0;
      read_out_full_next = read_skid_valid | read_send;
      read_out_ahead_next = less_accepted(read_skid_valid ? read_skid.writes_ahead : read_in.writes_ahead, queue_write_accept);
    end else if (read_send) begin
      read_skid_valid_next = 1'b1;
      read_skid_ahead_next = less_accepted(read_in.writes_ahead, queue_write_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_out_full <= 1'b0;
      read_skid_valid <= 1'b0;
      mcr_valid <= 1'b0;
    end else begin
      read_out_full <= read_out_full_next;
      read_skid_valid <= read_skid_valid_next;
      mcr_valid <= read_out_full_next & (read_out_ahead_next == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    read_out_ahead <= read_out_ahead_next;
    read_skid.writes_ahead <= read_skid_ahead_next;
  end

  always_ff @(posedge clk) begin
    if (read_send) begin
      read_skid.tag <= read_in.tag;
      read_skid.wmask <= read_in.wmask;
      read_skid.addr <= read_in.addr;
    end
  end

  always_ff @(posedge clk) begin
    if (read_out_free && (read_skid_valid || read_send)) begin
      if (read_skid_valid) begin
        mcr_addr <= read_skid.addr;
        mcr_wmask <= read_skid.wmask;
        mcr_tag <= read_skid.tag;
      end else begin
        mcr_addr <= read_in.addr;
        mcr_wmask <= read_in.wmask;
        mcr_tag <= read_in.tag;
      end
    end
  end

  assign idle = (write_ptr == pop_ptr) & ~mcw_valid & ~skid_valid & (wait_count == 3'd0) & (bypass_count == 3'd0)
              & ~read_out_full & ~read_skid_valid;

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
  // Every count names queue writes that are still at the write port, and the counts rise from the oldest read.
  logic [WAIT_SLOTS-1:0][1:0] wait_ahead;

  for (genvar slot = 0; slot < WAIT_SLOTS; slot++) begin : g_wait_ahead
    assign wait_ahead[slot] = less_accepted(wait_entry[slot].writes_ahead, queue_write_accepted);
  end

  a_wait_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) wait_count <= 3'(WAIT_SLOTS) && 4'(wait_count) - 4'(wait_go) + 4'(push_total) <= 4'(WAIT_SLOTS));
  a_wait_has_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) wait_count == 3'd0 || wait_ahead[wait_head] <= writes_pending);
  for (genvar place = 1; place < WAIT_SLOTS; place++) begin : g_wait_order
    a_wait_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) wait_count <= 3'(place) || wait_ahead[wait_head + 2'(place - 1)] <= wait_ahead[wait_head + 2'(place)]);
  end

  // Check the passed reads and the open count
  a_bypass_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) bypass_count <= 3'(BYPASS_SLOTS));
  // An open write is an entry in the macros or a head slot, or sits in the output register or the skid.
  a_open_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    writes_open <= PTR_W'(QUEUE_ENTRIES + HEAD_SLOTS + 2)
    && 9'(writes_open) <= 9'(unread) + 9'(head_used) + 9'(mcw_valid) + 9'(skid_valid)
    && !(queue_write_accept && writes_open == '0));

  // Check the port stages
  a_read_out_has_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !read_out_full || read_out_ahead <= writes_pending);
  a_read_skid_behind: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !read_skid_valid || (read_out_full && read_out_ahead <= read_skid.writes_ahead && read_skid.writes_ahead <= writes_pending));
  a_read_valid_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) mcr_valid == (read_out_full && read_out_ahead == 2'd0));
  a_write_skid_behind: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !skid_valid || mcw_valid);

endmodule
