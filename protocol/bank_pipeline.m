-- Merge bank pipeline model

const
  WAYS       : 2;
  LINES      : 3;
  WORDS      : 2;
  GROUPS     : 2;
  REQ_DEPTH  : 2;
  OP_DEPTH   : 2;
  EVICTIONS  : 4;
  GRANT_GAP  : 3;

  -- design rules under test, all true for the design as it must be specified
  SET_INTERLOCK      : true;
  CREDIT_AT_MERGE    : true;
  OPERATION_STALL    : true;
  ALLOCATE_ALL_WORDS : true;

  -- bug switch: 0 is the design, 1 rewrites the check bytes of unread words from the datapath
  BUG : 0;

  FIRST : 3;
  LAST  : 10;

  GARBAGE   : EVICTIONS + 1;
  BAD_CHECK : EVICTIONS + 2;

type
  way_t    : 0..WAYS-1;
  line_t   : 0..LINES-1;
  word_t   : 0..WORDS-1;
  group_t  : 0..GROUPS-1;
  entry_t  : 0..REQ_DEPTH-1;
  stage_t  : FIRST..LAST;
  stamp_t  : 0..EVICTIONS;
  value_t  : 0..GARBAGE;
  check_t  : 0..BAD_CHECK;
  code_t   : 1..7;

  mask_t  : array [word_t] of array [group_t] of boolean;
  data_t  : array [word_t] of array [group_t] of value_t;
  checks_t : array [word_t] of array [group_t] of check_t;
  flags_t : array [word_t] of boolean;

  request_t : record
    line  : line_t;
    mask  : mask_t;
    stamp : stamp_t;
  end;

  kind_t : enum { HIT, ALLOCATE, FULL_WRITE };

  operation_t : record
    line   : line_t;
    mask   : mask_t;
    data   : data_t;
    poison : flags_t;
  end;

  -- one eviction in flight. Line and mask are read from the queue at issue, and the stamp
  -- is copied for the checks only: the merge stage reads the data from the queue entry.
  flight_t : record
    valid      : boolean;
    entry      : entry_t;
    request    : request_t;
    tags       : array [way_t] of line_t;
    kind       : kind_t;
    way        : way_t;
    has_victim : boolean;
    read_words : flags_t;
    read_data  : data_t;
    read_check : checks_t;
    read_mask  : mask_t;
    poison     : flags_t;
    line_data  : data_t;
    write_words : flags_t;
    new_check  : checks_t;
    new_mask   : mask_t;
    op         : operation_t;
    has_op     : boolean;
  end;

  arch_way_t : record
    valid : boolean;
    line  : line_t;
    mask  : mask_t;
    data  : data_t;
  end;

  arch_t : record
    ways    : array [way_t] of arch_way_t;
    pointer : way_t;
  end;

var
  -- request queue, a ring of entries
  requests  : array [entry_t] of request_t;
  oldest    : entry_t;
  allocated : 0..REQ_DEPTH;
  issued    : 0..REQ_DEPTH;

  -- tables of the single set
  tag_table     : array [way_t] of line_t;
  valid_table   : array [way_t] of boolean;
  pointer_table : way_t;
  line_table    : array [way_t] of data_t;
  check_table   : array [way_t] of checks_t;
  mask_table    : array [way_t] of mask_t;

  pipe : array [stage_t] of flight_t;

  op_buffer : array [0..OP_DEPTH-1] of operation_t;
  op_count  : 0..OP_DEPTH;
  grant_wait : 0..GRANT_GAP;

  arch     : arch_t;
  accepted : stamp_t;

  -- accesses in the current cycle: tag array, each data word, check and mask rows
  tag_port   : 0..2;
  word_port  : array [word_t] of 0..2;
  check_port : 0..2;

-- mask functions

function decode(code : code_t) : mask_t;
var m : mask_t;
begin
  m[0][0] := (code % 2) = 1;
  m[0][1] := ((code / 2) % 2) = 1;
  m[1][0] := code >= 4;
  m[1][1] := code >= 4;
  return m;
end;

function word_full(m : mask_t; w : word_t) : boolean;
begin
  return forall g : group_t do m[w][g] end;
end;

function word_any(m : mask_t; w : word_t) : boolean;
begin
  return exists g : group_t do m[w][g] end;
end;

function mask_full(m : mask_t) : boolean;
begin
  return forall w : word_t do word_full(m, w) end;
end;

function consistent(d : data_t; c : checks_t; w : word_t) : boolean;
begin
  return forall g : group_t do c[w][g] = d[w][g] end;
end;

procedure clear_flight(p : stage_t);
begin
  undefine pipe[p];
  pipe[p].valid := false;
end;

-- architectural model, applied in order when an eviction retires

procedure arch_apply(var a : arch_t; r : request_t; var kind : kind_t; var way : way_t;
                     var has_victim : boolean; var victim : arch_way_t);
var found : boolean;
begin
  has_victim := false;
  undefine victim;
  found := false;
  for x : way_t do
    if !found & a.ways[x].valid & a.ways[x].line = r.line then
      found := true;
      way := x;
    end;
  end;

  if found then
    kind := HIT;
    for w : word_t do
      for g : group_t do
        if r.mask[w][g] then
          a.ways[way].mask[w][g] := true;
          a.ways[way].data[w][g] := r.stamp;
        end;
      end;
    end;
    return;
  end;

  if mask_full(r.mask) then
    kind := FULL_WRITE;
    undefine way;
    return;
  end;

  kind := ALLOCATE;
  for x : way_t do
    if !found & !a.ways[x].valid then
      found := true;
      way := x;
    end;
  end;
  if !found then
    way := a.pointer;
    a.pointer := (a.pointer + 1) % WAYS;
    has_victim := true;
    victim := a.ways[way];
  end;
  undefine a.ways[way];
  a.ways[way].valid := true;
  a.ways[way].line := r.line;
  a.ways[way].mask := r.mask;
  for w : word_t do
    for g : group_t do
      if r.mask[w][g] then a.ways[way].data[w][g] := r.stamp; end;
    end;
  end;
end;

-- architectural state seen by the eviction at stage p, with every older eviction applied
function arch_before(p : stage_t) : arch_t;
var a : arch_t;
var kind : kind_t;
var way : way_t;
var has_victim : boolean;
var victim : arch_way_t;
begin
  a := arch;
  for q := LAST to FIRST by -1 do
    if q > p & pipe[q].valid then
      arch_apply(a, pipe[q].request, kind, way, has_victim, victim);
    end;
  end;
  return a;
end;

-- output checks

procedure check_op(o : operation_t; line : line_t; m : mask_t; d : data_t);
begin
  if o.line != line then error "operation carries the wrong line"; end;
  for w : word_t do
    if o.poison[w] then error "operation word poisoned without an error"; end;
    for g : group_t do
      if o.mask[w][g] != m[w][g] then error "operation carries the wrong mask"; end;
      if m[w][g] then
        if o.data[w][g] != d[w][g] then error "operation carries stale data"; end;
      end;
    end;
  end;
end;

procedure push_op(o : operation_t);
begin
  if op_count = OP_DEPTH then
    error "operation buffer overflow";
  end;
  op_buffer[op_count] := o;
  op_count := op_count + 1;
end;

-- stage actions

procedure stage_tag_check(p : stage_t);
var a : arch_t;
var hit : boolean;
var any_free : boolean;
begin
  alias f : pipe[p] do
    hit := false;
    for x : way_t do
      if !hit & valid_table[x] & f.tags[x] = f.request.line then
        hit := true;
        f.way := x;
      end;
    end;

    f.has_victim := false;
    if hit then
      f.kind := HIT;
    elsif mask_full(f.request.mask) then
      f.kind := FULL_WRITE;
    else
      f.kind := ALLOCATE;
      any_free := false;
      for x : way_t do
        if !any_free & !valid_table[x] then
          any_free := true;
          f.way := x;
        end;
      end;
      if !any_free then
        f.way := pointer_table;
        f.has_victim := true;
      end;
    end;

    -- compare the decision with the architectural state
    a := arch_before(p);
    for x : way_t do
      if a.ways[x].valid then
        if !valid_table[x] | f.tags[x] != a.ways[x].line then
          error "stale tag or valid bit read";
        end;
      elsif valid_table[x] then
        error "stale valid bit read";
      end;
    end;
    if f.kind = ALLOCATE & f.has_victim & pointer_table != a.pointer then
      error "stale replacement pointer read";
    end;

    -- line read of the partly covered words, or of the whole victim
    for w : word_t do
      if f.kind = HIT then
        f.read_words[w] := word_any(f.request.mask, w) & !word_full(f.request.mask, w);
      elsif f.kind = ALLOCATE & f.has_victim then
        f.read_words[w] := true;
      else
        f.read_words[w] := false;
      end;
    end;
  end;
end;

procedure stage_array_read(p : stage_t);
var a : arch_t;
var x : way_t;
begin
  alias f : pipe[p] do
    if f.kind = FULL_WRITE then return; end;
    x := f.way;
    undefine f.read_data;
    for w : word_t do
      if f.read_words[w] then
        f.read_data[w] := line_table[x][w];
        word_port[w] := word_port[w] + 1;
      end;
    end;
    f.read_check := check_table[x];
    f.read_mask := mask_table[x];
    check_port := check_port + 1;

    a := arch_before(p);
    if a.ways[x].valid then
      for w : word_t do
        for g : group_t do
          if f.read_mask[w][g] != a.ways[x].mask[w][g] then
            error "stale mask row read";
          end;
          if f.read_words[w] & a.ways[x].mask[w][g] then
            if f.read_data[w][g] != a.ways[x].data[w][g] then
              error "stale line data read";
            end;
          end;
        end;
      end;
    end;
  end;
end;

procedure stage_correct(p : stage_t);
begin
  alias f : pipe[p] do
    if f.kind = FULL_WRITE then return; end;
    for w : word_t do
      f.poison[w] := false;
      if f.read_words[w] & !consistent(f.read_data, f.read_check, w) then
        f.poison[w] := true;
      end;
    end;
  end;
end;

procedure stage_merge(p : stage_t);
var r : request_t;
var x : way_t;
begin
  alias f : pipe[p] do
    -- the merge reads the eviction's bytes from its request queue entry
    r := requests[f.entry];

    if f.kind = FULL_WRITE then
      undefine f.op;
      f.op.line := f.request.line;
      f.op.mask := f.request.mask;
      for w : word_t do
        f.op.poison[w] := false;
        for g : group_t do f.op.data[w][g] := r.stamp; end;
      end;
      f.has_op := true;
      push_op(f.op);
    else
      x := f.way;
      if f.kind = ALLOCATE & f.has_victim then
        undefine f.op;
        f.op.line := f.tags[x];
        f.op.mask := f.read_mask;
        f.op.data := f.read_data;
        f.op.poison := f.poison;
        f.has_op := true;
        push_op(f.op);
      else
        f.has_op := false;
      end;

      undefine f.line_data;
      for w : word_t do
        if f.kind = HIT then
          f.write_words[w] := word_any(f.request.mask, w);
        else
          f.write_words[w] := ALLOCATE_ALL_WORDS | word_any(f.request.mask, w);
        end;
        if f.write_words[w] then
          for g : group_t do
            if f.request.mask[w][g] then
              f.line_data[w][g] := r.stamp;
            elsif f.kind = HIT & f.read_words[w] then
              f.line_data[w][g] := f.read_data[w][g];
            else
              f.line_data[w][g] := 0;
            end;
          end;
        end;
      end;

      for w : word_t do
        for g : group_t do
          if f.kind = HIT then
            f.new_mask[w][g] := f.read_mask[w][g] | f.request.mask[w][g];
          else
            f.new_mask[w][g] := f.request.mask[w][g];
          end;
        end;
      end;
    end;
  end;
end;

procedure stage_encode(p : stage_t);
begin
  alias f : pipe[p] do
    if f.kind = FULL_WRITE then return; end;
    for w : word_t do
      for g : group_t do
        if f.write_words[w] then
          if f.poison[w] & f.kind = HIT then
            f.new_check[w][g] := BAD_CHECK;
          else
            f.new_check[w][g] := f.line_data[w][g];
          end;
        elsif BUG = 1 then
          f.new_check[w][g] := 0;
        else
          f.new_check[w][g] := f.read_check[w][g];
        end;
      end;
    end;
  end;
end;

procedure stage_write(p : stage_t);
var kind : kind_t;
var way : way_t;
var has_victim : boolean;
var victim : arch_way_t;
var x : way_t;
begin
  alias f : pipe[p] do
    arch_apply(arch, f.request, kind, way, has_victim, victim);
    if kind != f.kind then error "hit or miss decided against the architectural state"; end;
    if kind = FULL_WRITE then
      if f.op.line != f.request.line then error "full-mask write carries the wrong line"; end;
      for w : word_t do
        if f.op.poison[w] then error "full-mask write poisoned"; end;
        for g : group_t do
          if f.op.data[w][g] != f.request.stamp then error "full-mask write carries another eviction's data"; end;
        end;
      end;
    else
      if way != f.way then error "way chosen against the architectural state"; end;
      if has_victim != f.has_victim then error "victim decided against the architectural state"; end;
      if has_victim then
        check_op(f.op, victim.line, victim.mask, victim.data);
      end;

      x := f.way;
      for w : word_t do
        if f.write_words[w] then
          line_table[x][w] := f.line_data[w];
          word_port[w] := word_port[w] + 1;
        end;
      end;
      check_table[x] := f.new_check;
      mask_table[x] := f.new_mask;
      check_port := check_port + 1;
      if f.kind = ALLOCATE then
        tag_table[x] := f.request.line;
        tag_port := tag_port + 1;
      end;
      valid_table[x] := true;
      if f.kind = ALLOCATE & f.has_victim then
        pointer_table := (pointer_table + 1) % WAYS;
      end;
    end;
  end;
end;

-- interlock and issue

function set_busy() : boolean;
begin
  return exists p : stage_t do pipe[p].valid end;
end;

-- evictions that can still put an operation into the buffer
function ops_in_flight() : 0..LAST;
var n : 0..LAST;
begin
  n := 0;
  for p : stage_t do
    if pipe[p].valid & p <= 8 then n := n + 1; end;
  end;
  return n;
end;

function can_issue() : boolean;
begin
  if issued = allocated then return false; end;
  -- one eviction every two cycles
  if pipe[FIRST + 1].valid then return false; end;
  if SET_INTERLOCK & set_busy() then return false; end;
  if OPERATION_STALL & op_count + ops_in_flight() >= OP_DEPTH then return false; end;
  return true;
end;

procedure free_oldest();
begin
  undefine requests[oldest];
  oldest := (oldest + 1) % REQ_DEPTH;
  allocated := allocated - 1;
  issued := issued - 1;
end;

procedure issue();
var e : entry_t;
begin
  e := (oldest + issued) % REQ_DEPTH;
  undefine pipe[FIRST];
  pipe[FIRST].valid := true;
  pipe[FIRST].entry := e;
  pipe[FIRST].request := requests[e];
  pipe[FIRST].tags := tag_table;
  tag_port := tag_port + 1;
  issued := issued + 1;
  if !CREDIT_AT_MERGE then
    -- as the partition interface states: the credit returns when the eviction leaves the queue
    allocated := allocated - 1;
    issued := issued - 1;
    oldest := (oldest + 1) % REQ_DEPTH;
  end;
end;

-- one clock cycle

procedure clock(arrive : boolean; line : line_t; code : code_t; take : boolean);
var tail : entry_t;
begin
  tag_port := 0;
  check_port := 0;
  for w : word_t do word_port[w] := 0; end;

  -- operation handshake: the top takes the offer of the cycle before
  if grant_wait > 0 then grant_wait := grant_wait - 1; end;
  if take then
    for i : 0..OP_DEPTH-2 do op_buffer[i] := op_buffer[i+1]; end;
    undefine op_buffer[OP_DEPTH-1];
    op_count := op_count - 1;
    grant_wait := GRANT_GAP - 1;
  end;

  -- advance every eviction by one stage
  for p := LAST to FIRST + 1 by -1 do
    pipe[p] := pipe[p-1];
  end;
  clear_flight(FIRST);
  if can_issue() then issue(); end;

  -- reads see the tables as written up to the cycle before
  if pipe[5].valid then
    stage_tag_check(5);
    stage_array_read(5);
  end;
  if pipe[7].valid then stage_correct(7); end;
  if pipe[8].valid then
    stage_merge(8);
    if CREDIT_AT_MERGE then free_oldest(); end;
  end;
  if pipe[9].valid then stage_encode(9); end;
  if pipe[10].valid then
    stage_write(10);
    clear_flight(10);
  end;

  if tag_port > 1 | check_port > 1 | (exists w : word_t do word_port[w] > 1 end) then
    error "two accesses to one single-ported array in a cycle";
  end;
  tag_port := 0;
  check_port := 0;
  for w : word_t do word_port[w] := 0; end;

  -- new request from the top, on a credit held at the start of the cycle
  if arrive then
    tail := (oldest + allocated) % REQ_DEPTH;
    accepted := accepted + 1;
    requests[tail].line := line;
    requests[tail].mask := decode(code);
    requests[tail].stamp := accepted;
    allocated := allocated + 1;
  end;
end;

function can_arrive() : boolean;
begin
  return allocated < REQ_DEPTH & accepted < EVICTIONS;
end;

function can_take() : boolean;
begin
  return op_count > 0 & grant_wait = 0;
end;

ruleset take : boolean do
  rule "cycle"
    (!take | can_take())
  ==>
  begin
    clock(false, 0, 1, take);
  end;

  ruleset line : line_t; code : code_t do
    rule "cycle with request"
      can_arrive() & (!take | can_take())
    ==>
    begin
      clock(true, line, code, take);
    end;
  end;
end;

startstate "power-up"
begin
  for e : entry_t do undefine requests[e]; end;
  oldest := 0;
  allocated := 0;
  issued := 0;

  -- arrays power up with unknown contents whose check bytes do not match
  for x : way_t do
    tag_table[x] := 0;
    valid_table[x] := false;
    for w : word_t do
      for g : group_t do
        line_table[x][w][g] := GARBAGE;
        check_table[x][w][g] := BAD_CHECK;
        mask_table[x][w][g] := false;
      end;
    end;
  end;
  pointer_table := 0;

  for p : stage_t do clear_flight(p); end;
  for i : 0..OP_DEPTH-1 do undefine op_buffer[i]; end;
  op_count := 0;
  grant_wait := 0;
  tag_port := 0;
  check_port := 0;
  for w : word_t do word_port[w] := 0; end;

  for x : way_t do
    undefine arch.ways[x];
    arch.ways[x].valid := false;
  end;
  arch.pointer := 0;
  accepted := 0;
end;

-- properties

invariant "check row matches data row for every word of a valid way"
  forall x : way_t do
    valid_table[x] ->
      forall w : word_t do
        forall g : group_t do check_table[x][w][g] = line_table[x][w][g] end
      end
  end;

liveness "no deadlock: every eviction retires and every operation leaves"
  allocated = 0 & op_count = 0 & !set_busy();
