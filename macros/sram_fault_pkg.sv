// SRAM fault injection

`ifndef SRAM_FAULT_PKG_SV
`define SRAM_FAULT_PKG_SV

package sram_fault_pkg;

  // Bits to invert in one row of the macro whose name holds the pieces of part, with * between them
  typedef struct {
    int id;
    string part;
    int row;
    bit [63:0] bits;
  } flip_request_t;

  // A flip as a macro applied it, with the row as it stood before
  typedef struct {
    int id;
    string macro;
    int row;
    bit [63:0] bits;
    logic [63:0] old_value;
    realtime at;
  } flip_record_t;

  flip_request_t requests [$];
  flip_record_t applied [$];
  int queued = 0;
  int next_id = 0;

  // Name a macro as RTL does, whatever escapes and separators a netlist writer added
  function automatic string plain_name(string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name.substr(i, i) == "\\" || name.substr(i, i) == " ") continue;
      result = {result, name.substr(i, i) == "/" ? "." : name.substr(i, i)};
    end
    return result;
  endfunction

  function automatic int find(string name, string piece, int from);
    for (int i = from; i + piece.len() <= name.len(); i++) begin
      if (name.substr(i, i + piece.len() - 1) == piece) return i;
    end
    return -1;
  endfunction

  // The pieces of part between its * marks, found in order
  function automatic bit name_matches(string name, string part);
    int from;
    int start;
    from = 0;
    start = 0;
    for (int i = 0; i <= part.len(); i++) begin
      if (i == part.len() || part.substr(i, i) == "*") begin
        if (i > start) begin
          from = find(name, part.substr(start, i - 1), from);
          if (from < 0) return 1'b0;
          from += i - start;
        end
        start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  // Queue a flip; the macro takes it at its next clock edge
  function automatic int flip(string part, int row, bit [63:0] bits);
    flip_request_t request;
    request.id = next_id;
    request.part = plain_name(part);
    request.row = row;
    request.bits = bits;
    next_id++;
    requests.push_back(request);
    queued = requests.size();
    return request.id;
  endfunction

  // Called by a macro: the first request that names it and fits its rows and width
  function automatic bit take(string macro, int rows, int width, output int row, output bit [63:0] bits,
                              output int id);
    foreach (requests[i]) begin
      if (requests[i].row >= 0 && requests[i].row < rows && (width >= 64 || (requests[i].bits >> width) == 0) &&
          name_matches(macro, requests[i].part)) begin
        row = requests[i].row;
        bits = requests[i].bits;
        id = requests[i].id;
        requests.delete(i);
        queued = requests.size();
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void record(int id, string macro, int row, bit [63:0] bits, logic [63:0] old_value);
    flip_record_t entry;
    entry.id = id;
    entry.macro = macro;
    entry.row = row;
    entry.bits = bits;
    entry.old_value = old_value;
    entry.at = $realtime;
    applied.push_back(entry);
  endfunction

  function automatic int find_applied(int id);
    foreach (applied[i]) if (applied[i].id == id) return i;
    return -1;
  endfunction

  function automatic void clear();
    requests.delete();
    applied.delete();
    queued = 0;
  endfunction

endpackage

`endif
