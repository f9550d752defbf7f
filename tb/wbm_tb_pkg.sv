// Garmisch-WBM testbench stimulus

package wbm_tb_pkg;

  import wbm_ref_pkg::*;

  typedef struct {
    bit [45:0] addr;
    bit [63:0] mask;
    bit [511:0] data;
    int gap;
    int not_before;
  } eviction_t;

  // Random evictions; kept in a class so that no call site inlines the loops. Channel c takes sets
  // 16c to 16c+sets-1 of every bank, so that every set sees the order of one channel alone.
  class wbm_traffic;

    wbm_model model;
    bit used_line [line_addr_t];

    int rmw_pct = 33;
    int hit_pct = 0;
    int full_pct = 0;
    int zero_pct = 0;
    int sets = 16;
    int gap_pct = 0;
    int gap_max = 0;

    function new(wbm_model model);
      this.model = model;
    endfunction

    function bit [511:0] random_data();
      bit [511:0] data;
      for (int i = 0; i < 16; i++) data[32 * i +: 32] = $urandom();
      return data;
    endfunction

    function line_addr_t random_line();
      return {8'($urandom()), $urandom()};
    endfunction

    function bit percent(int pct);
      return $urandom_range(0, 99) < pct;
    endfunction

    function bit [7:0] partial_byte_mask();
      bit [7:0] value;
      do value = 8'($urandom()); while (value == 8'h00 || value == 8'hFF);
      return value;
    endfunction

    // Mask that needs an RMW when written back, or one of whole words only
    function bit [63:0] random_mask(bit rmw);
      bit [63:0] mask;
      if (rmw) begin
        int partial;
        partial = $urandom_range(0, 7);
        for (int w = 0; w < 8; w++) begin
          case ($urandom_range(0, 2))
            0: mask[8 * w +: 8] = 8'h00;
            1: mask[8 * w +: 8] = 8'hFF;
            default: mask[8 * w +: 8] = partial_byte_mask();
          endcase
        end
        mask[8 * partial +: 8] = partial_byte_mask();
      end else begin
        bit [7:0] words;
        do words = 8'($urandom()); while (words == 8'h00 || words == 8'hFF);
        for (int w = 0; w < 8; w++) mask[8 * w +: 8] = {8{words[w]}};
      end
      return mask;
    endfunction

    // Partly covered byte in every word
    function bit [63:0] every_word_partial();
      bit [63:0] mask;
      for (int w = 0; w < 8; w++) mask[8 * w +: 8] = partial_byte_mask();
      return mask;
    endfunction

    function line_addr_t fresh_line_in(int bank, int set);
      line_addr_t line;
      do line = line_in(random_line(), bank, set); while (used_line.exists(line));
      used_line[line] = 1'b1;
      return line;
    endfunction

    function line_addr_t fresh_line(int channel);
      return fresh_line_in($urandom_range(0, 3), 16 * channel + $urandom_range(0, sets - 1));
    endfunction

    function eviction_t make_eviction(line_addr_t line, bit [63:0] mask);
      eviction_t item;
      item.addr = {line, 6'($urandom())};
      item.mask = mask;
      item.data = random_data();
      item.gap = 0;
      item.not_before = 0;
      return item;
    endfunction

    // Resident line with no operation in flight, for hits
    function bit pick_resident(int channel, output line_addr_t line);
      for (int attempt = 0; attempt < 16; attempt++) begin
        int index;
        index = ($urandom_range(0, 3) * 32 + 16 * channel + $urandom_range(0, sets - 1)) * 4 + $urandom_range(0, 3);
        if (model.way_valid[index] && model.pending(model.way_line[index]) == 0) begin
          line = model.way_line[index];
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void resident_list(output line_addr_t lines [$]);
      lines.delete();
      foreach (model.way_valid[i]) begin
        if (model.way_valid[i] && model.pending(model.way_line[i]) == 0) lines.push_back(model.way_line[i]);
      end
    endfunction

    function eviction_t generated(int channel);
      eviction_t item;
      line_addr_t line;
      bit [63:0] mask;
      if (zero_pct > 0 && percent(zero_pct)) begin
        line = fresh_line(channel);
        mask = '0;
      end else if (full_pct > 0 && percent(full_pct)) begin
        if (!(hit_pct > 0 && percent(50) && pick_resident(channel, line))) line = fresh_line(channel);
        mask = '1;
      end else if (hit_pct > 0 && percent(hit_pct) && pick_resident(channel, line)) begin
        mask = random_mask(percent(rmw_pct));
      end else begin
        line = fresh_line(channel);
        mask = random_mask(percent(rmw_pct));
      end
      item = make_eviction(line, mask);
      if (gap_pct > 0 && percent(gap_pct)) item.gap = $urandom_range(1, gap_max);
      return item;
    endfunction

    // Error pattern for one word of a readback
    function void word_error(wbm_injection flip, int word, int kind);
      int first;
      int second;
      first = $urandom_range(0, 63);
      do second = $urandom_range(0, 63); while (second == first);
      case (kind)
        1: flip.flip_data[64 * word + first] = 1'b1;
        2: flip.flip_check[8 * word + first % 8] = 1'b1;
        3: begin
          flip.flip_data[64 * word + first] = 1'b1;
          flip.flip_data[64 * word + second] = 1'b1;
        end
        4: begin
          flip.flip_data[64 * word + first] = 1'b1;
          flip.flip_check[8 * word + second % 8] = 1'b1;
        end
        5: begin
          flip.flip_check[8 * word + first % 8] = 1'b1;
          flip.flip_check[8 * word + (first + 1 + second % 7) % 8] = 1'b1;
        end
        default: ;
      endcase
    endfunction

  endclass

endpackage
