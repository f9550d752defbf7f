-- Garmisch-WBM message model

const
  LINES      : 2;
  BANKS      : 1;
  WORDS      : 2;
  GROUPS     : 2;
  ENTRIES    : 2;
  SLOTS      : 2;
  QUEUE_SIZE : 2;
  RECENT     : 1;
  BYPASS     : 1;
  BANK_QUEUE : 2;
  EVICTIONS  : 3;
  RESETS     : 1;

  -- bug switch: 0 is the design as specified
  --   1 arbiter skips the second tracker check
  --   2 read request leaves its entry before the entry's write is accepted
  --   3 read responses are not checked against the epoch
  --   4 crossbar ignores age and takes either channel
  --   5 ingress ignores an older eviction to its line on the other channel
  --   6 plain write releases its tracker entry at the grant
  --   7 both 4 and 5
  --   8 merged write enables only the words that were read back
  --   9 ingress holds on any eviction to its line on the other channel, older or not
  --  10 read bypasses the queue without comparing the recent queue writes
  --  11 read bypasses the queue while more writes are pending than the recent ones
  BUG : 0;

type
  line_t    : 0..LINES-1;
  bank_t    : 0..BANKS-1;
  word_t    : 0..WORDS-1;
  group_t   : 0..GROUPS-1;
  channel_t : 0..1;
  entry_t   : 0..ENTRIES-1;
  slot_t    : 0..SLOTS-1;
  stamp_t   : 0..EVICTIONS;
  epoch_t   : 0..RESETS;
  code_t    : 1..7;

  -- stamp of the eviction that last wrote each byte group, 0 for the starting data
  mask_t : array [word_t] of array [group_t] of boolean;
  data_t : array [word_t] of array [group_t] of stamp_t;

  eviction_t : record
    valid : boolean;
    line  : line_t;
    mask  : mask_t;
    stamp : stamp_t;
  end;

  resident_t : record
    valid   : boolean;
    line    : line_t;
    mask    : mask_t;
    data    : data_t;
    version : stamp_t;
  end;

  operation_t : record
    valid   : boolean;
    line    : line_t;
    mask    : mask_t;
    data    : data_t;
    version : stamp_t;
  end;

  kind_t : enum { PLAIN, RMW };

  stage_t : record
    valid : boolean;
    kind  : kind_t;
    op    : operation_t;
    slot  : slot_t;
  end;

  tracker_entry_t : record
    valid : boolean;
    line  : line_t;
    kind  : kind_t;
    slot  : slot_t;
  end;

  slot_state_t : enum { FREE, WAITING, MERGED };

  rmw_slot_t : record
    state   : slot_state_t;
    line    : line_t;
    mask    : mask_t;
    data    : data_t;
    version : stamp_t;
    epoch   : epoch_t;
  end;

  write_t : record
    valid   : boolean;
    line    : line_t;
    mask    : mask_t;
    data    : data_t;
    version : stamp_t;
  end;

  read_t : record
    valid   : boolean;
    slot    : slot_t;
    line    : line_t;
    mask    : mask_t;
    epoch   : epoch_t;
    version : stamp_t;
  end;

  queue_entry_t : record
    write : write_t;
    read  : read_t;
  end;

  -- one read per slot and epoch can be outstanding, so the pair indexes the controller
  response_t : record
    valid : boolean;
    data  : data_t;
  end;

var
  ingress    : array [channel_t] of eviction_t;
  bank_queue : array [bank_t] of array [0..BANK_QUEUE-1] of eviction_t;
  resident   : array [bank_t] of resident_t;
  bank_op    : array [bank_t] of operation_t;
  stage      : stage_t;
  tracker    : array [entry_t] of tracker_entry_t;
  slots      : array [slot_t] of rmw_slot_t;
  queue      : array [0..QUEUE_SIZE-1] of queue_entry_t;
  read_reg   : read_t;
  bypass     : array [0..BYPASS-1] of read_t;
  recent     : array [0..RECENT-1] of line_t;
  recent_tail : 0..RECENT-1;
  pending_writes : 0..QUEUE_SIZE;
  controller : array [epoch_t] of array [slot_t] of response_t;
  memory     : array [line_t] of data_t;
  expected   : array [line_t] of data_t;
  epoch      : epoch_t;
  accepted   : stamp_t;
  resets     : 0..RESETS;
  stopped    : boolean;

-- line and mask functions

function bank_of(l : line_t) : bank_t;
begin
  return l % BANKS;
end;

-- word 0 takes any of its four group patterns and word 1 is empty or full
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

function word_partial(m : mask_t; w : word_t) : boolean;
begin
  return word_any(m, w) & !word_full(m, w);
end;

function mask_full(m : mask_t) : boolean;
begin
  return forall w : word_t do word_full(m, w) end;
end;

function needs_rmw(m : mask_t) : boolean;
begin
  return exists w : word_t do word_partial(m, w) end;
end;

-- clear procedures

procedure clear_eviction(var e : eviction_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_operation(var o : operation_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_resident(var r : resident_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_stage();
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_entry(e : entry_t);
begin
  undefine tracker[e];
  tracker[e].valid := false;
end;

procedure clear_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].state := FREE;
end;

procedure clear_queue_entry(i : 0..QUEUE_SIZE-1);
begin
  undefine queue[i];
  queue[i].write.valid := false;
  queue[i].read.valid := false;
end;

procedure clear_read_reg();
begin
  undefine read_reg;
  read_reg.valid := false;
end;

procedure clear_bypass();
begin
  for i : 0..BYPASS-1 do
    undefine bypass[i];
    bypass[i].valid := false;
  end;
  for i : 0..RECENT-1 do recent[i] := 0; end;
  recent_tail := 0;
  pending_writes := 0;
end;

-- queue procedures

function queue_used(i : 0..QUEUE_SIZE-1) : boolean;
begin
  return queue[i].write.valid | queue[i].read.valid;
end;

function queue_count() : 0..QUEUE_SIZE;
var n : 0..QUEUE_SIZE;
begin
  n := 0;
  for i : 0..QUEUE_SIZE-1 do
    if queue_used(i) then n := n + 1; end;
  end;
  return n;
end;

procedure pop_queue();
begin
  for i : 0..QUEUE_SIZE-2 do
    queue[i] := queue[i+1];
  end;
  clear_queue_entry(QUEUE_SIZE-1);
end;

function queue_writes() : 0..QUEUE_SIZE;
var n : 0..QUEUE_SIZE;
begin
  n := 0;
  for i : 0..QUEUE_SIZE-1 do
    if queue[i].write.valid then n := n + 1; end;
  end;
  return n;
end;

function bank_count(b : bank_t) : 0..BANK_QUEUE;
var n : 0..BANK_QUEUE;
begin
  n := 0;
  for i : 0..BANK_QUEUE-1 do
    if bank_queue[b][i].valid then n := n + 1; end;
  end;
  return n;
end;

-- read bypass

-- a read may leave ahead of the queue once every pending queue write is among the recent ones and none is to its line
function read_may_bypass(l : line_t) : boolean;
begin
  if bypass[BYPASS-1].valid then return false; end;
  if BUG != 11 & pending_writes > RECENT then return false; end;
  if BUG = 10 then return true; end;
  for i : 0..RECENT-1 do
    if (recent_tail + RECENT - 1 - i) % RECENT < pending_writes & recent[i] = l then
      return false;
    end;
  end;
  return true;
end;

-- tracker procedures

function tracked(l : line_t) : boolean;
begin
  return exists e : entry_t do tracker[e].valid & tracker[e].line = l end;
end;

function free_entry() : boolean;
begin
  return exists e : entry_t do !tracker[e].valid end;
end;

procedure release(l : line_t; k : kind_t);
var found : boolean;
begin
  found := false;
  for e : entry_t do
    if !found & tracker[e].valid & tracker[e].line = l & tracker[e].kind = k then
      clear_entry(e);
      found := true;
    end;
  end;
  if !found then
    error "tracker release for a line with no entry";
  end;
end;

-- older write checks for one line

function older_write_inside(l : line_t; v : stamp_t; self_slot : slot_t; self_is_slot : boolean) : boolean;
var found : boolean;
begin
  found := false;
  for b : bank_t do
    if bank_op[b].valid & bank_op[b].line = l & bank_op[b].version < v then found := true; end;
  end;
  if stage.valid & stage.op.line = l & stage.op.version < v then found := true; end;
  for i : 0..QUEUE_SIZE-1 do
    if queue[i].write.valid & queue[i].write.line = l & queue[i].write.version < v then found := true; end;
  end;
  for s : slot_t do
    if slots[s].state != FREE & !(self_is_slot & s = self_slot) then
      if slots[s].line = l & slots[s].version < v then found := true; end;
    end;
  end;
  return found;
end;

procedure write_memory(l : line_t; m : mask_t; d : data_t);
begin
  for w : word_t do
    if word_any(m, w) then
      for g : group_t do
        if d[w][g] < memory[l][w][g] then
          error "memory byte group overwritten by older data";
        end;
        memory[l][w][g] := d[w][g];
      end;
    end;
  end;
end;

-- quiescence

function quiescent() : boolean;
begin
  return (forall c : channel_t do !ingress[c].valid end)
       & (forall b : bank_t do bank_count(b) = 0 & !bank_op[b].valid end)
       & !stage.valid
       & (forall e : entry_t do !tracker[e].valid end)
       & (forall s : slot_t do slots[s].state = FREE end)
       & queue_count() = 0
       & !read_reg.valid
       & !bypass[0].valid;
end;

function merged_view(l : line_t; w : word_t; g : group_t) : stamp_t;
var r : resident_t;
begin
  r := resident[bank_of(l)];
  if r.valid then
    if r.line = l & r.mask[w][g] then
      return r.data[w][g];
    end;
  end;
  return memory[l][w][g];
end;

startstate "reset"
begin
  for c : channel_t do clear_eviction(ingress[c]); end;
  for b : bank_t do
    for i : 0..BANK_QUEUE-1 do clear_eviction(bank_queue[b][i]); end;
    clear_resident(resident[b]);
    clear_operation(bank_op[b]);
  end;
  clear_stage();
  for e : entry_t do clear_entry(e); end;
  for s : slot_t do clear_slot(s); end;
  for i : 0..QUEUE_SIZE-1 do clear_queue_entry(i); end;
  clear_read_reg();
  clear_bypass();
  for t : epoch_t do
    for s : slot_t do
      undefine controller[t][s];
      controller[t][s].valid := false;
    end;
  end;
  for l : line_t do
    for w : word_t do
      for g : group_t do
        memory[l][w][g] := 0;
        expected[l][w][g] := 0;
      end;
    end;
  end;
  epoch := 0;
  accepted := 0;
  resets := 0;
  stopped := false;
end;

-- mesh channels

ruleset c : channel_t; l : line_t; code : code_t do
  rule "accept eviction"
    !stopped & !ingress[c].valid & accepted < EVICTIONS
  ==>
  var m : mask_t;
  begin
    m := decode(code);
    accepted := accepted + 1;
    ingress[c].valid := true;
    ingress[c].line := l;
    ingress[c].mask := m;
    ingress[c].stamp := accepted;
    for w : word_t do
      for g : group_t do
        if m[w][g] then expected[l][w][g] := accepted; end;
      end;
    end;
  end;
end;

-- ingress holds and crossbar

function held(c : channel_t) : boolean;
var other : channel_t;
begin
  other := 1 - c;
  if tracked(ingress[c].line) then return true; end;
  if BUG != 5 & BUG != 7 & ingress[other].valid then
    if ingress[other].line = ingress[c].line & (BUG = 9 | ingress[other].stamp < ingress[c].stamp) then
      return true;
    end;
  end;
  return false;
end;

ruleset c : channel_t do
  rule "crossbar to bank"
    ingress[c].valid
  ==>
  var b : bank_t;
  var other : channel_t;
  var n : 0..BANK_QUEUE;
  begin
    b := bank_of(ingress[c].line);
    other := 1 - c;
    n := bank_count(b);
    if !held(c) & n < BANK_QUEUE then
      -- the older request for the bank goes first unless the older one is held
      if BUG != 4 & BUG != 7 & ingress[other].valid then
        if bank_of(ingress[other].line) = b & ingress[other].stamp < ingress[c].stamp & !held(other) then
          return;
        end;
      end;
      bank_queue[b][n] := ingress[c];
      clear_eviction(ingress[c]);
    end;
  end;
end;

-- merge banks

ruleset b : bank_t do
  rule "bank takes request"
    bank_queue[b][0].valid
  ==>
  var e : eviction_t;
  var hit : boolean;
  begin
    e := bank_queue[b][0];
    hit := false;
    if resident[b].valid then
      hit := resident[b].line = e.line;
    end;

    if !hit & bank_op[b].valid then
      if mask_full(e.mask) | resident[b].valid then
        return;
      end;
    end;

    if hit then
      for w : word_t do
        for g : group_t do
          if e.mask[w][g] then
            resident[b].mask[w][g] := true;
            resident[b].data[w][g] := e.stamp;
          end;
        end;
      end;
      resident[b].version := e.stamp;
    elsif mask_full(e.mask) then
      bank_op[b].valid := true;
      bank_op[b].line := e.line;
      bank_op[b].mask := e.mask;
      bank_op[b].version := e.stamp;
      for w : word_t do
        for g : group_t do bank_op[b].data[w][g] := e.stamp; end;
      end;
    else
      if resident[b].valid then
        bank_op[b].valid := true;
        bank_op[b].line := resident[b].line;
        bank_op[b].mask := resident[b].mask;
        bank_op[b].data := resident[b].data;
        bank_op[b].version := resident[b].version;
      end;
      clear_resident(resident[b]);
      resident[b].valid := true;
      resident[b].line := e.line;
      resident[b].mask := e.mask;
      resident[b].version := e.stamp;
      for w : word_t do
        for g : group_t do
          if e.mask[w][g] then resident[b].data[w][g] := e.stamp; end;
        end;
      end;
    end;

    for i : 0..BANK_QUEUE-2 do
      bank_queue[b][i] := bank_queue[b][i+1];
    end;
    clear_eviction(bank_queue[b][BANK_QUEUE-1]);
  end;

  rule "bank flushes its line"
    resident[b].valid & !bank_op[b].valid
  ==>
  begin
    bank_op[b].valid := true;
    bank_op[b].line := resident[b].line;
    bank_op[b].mask := resident[b].mask;
    bank_op[b].data := resident[b].data;
    bank_op[b].version := resident[b].version;
    clear_resident(resident[b]);
  end;
end;

-- memory-op arbiter

ruleset b : bank_t do
  rule "arbiter grants operation"
    bank_op[b].valid & !stage.valid & free_entry()
    & (BUG = 1 | !tracked(bank_op[b].line))
  ==>
  var kind : kind_t;
  var slot : slot_t;
  var have_slot : boolean;
  var placed : boolean;
  begin
    if needs_rmw(bank_op[b].mask) then kind := RMW; else kind := PLAIN; end;

    have_slot := false;
    if kind = RMW then
      for s : slot_t do
        if !have_slot & slots[s].state = FREE then
          slot := s;
          have_slot := true;
        end;
      end;
      if !have_slot then return; end;
      slots[slot].state := WAITING;
      slots[slot].line := bank_op[b].line;
      slots[slot].mask := bank_op[b].mask;
      slots[slot].data := bank_op[b].data;
      slots[slot].version := bank_op[b].version;
      slots[slot].epoch := epoch;
    end;

    placed := false;
    for e : entry_t do
      if !placed & !tracker[e].valid then
        tracker[e].valid := true;
        tracker[e].line := bank_op[b].line;
        tracker[e].kind := kind;
        if kind = RMW then tracker[e].slot := slot; end;
        placed := true;
      end;
    end;

    stage.valid := true;
    stage.kind := kind;
    stage.op := bank_op[b];
    if kind = RMW then stage.slot := slot; end;
    clear_operation(bank_op[b]);

    if BUG = 6 & kind = PLAIN then
      release(stage.op.line, PLAIN);
    end;
  end;
end;

-- outbound queue

rule "write encoder fills queue"
  stage.valid
==>
var n : 0..QUEUE_SIZE;
var packed : boolean;
var placed : boolean;
begin
  n := queue_count();

  if stage.kind = PLAIN then
    if n = QUEUE_SIZE then return; end;
    queue[n].write.valid := true;
    queue[n].write.line := stage.op.line;
    queue[n].write.mask := stage.op.mask;
    queue[n].write.data := stage.op.data;
    queue[n].write.version := stage.op.version;
    recent[recent_tail] := stage.op.line;
    recent_tail := (recent_tail + 1) % RECENT;
    pending_writes := pending_writes + 1;
    if BUG != 6 then
      release(stage.op.line, PLAIN);
    end;
  else
    if slots[stage.slot].state != WAITING then
      error "read request for a slot that is not waiting";
    end;
    if read_may_bypass(stage.op.line) then
      placed := false;
      for i : 0..BYPASS-1 do
        if !placed & !bypass[i].valid then
          bypass[i].valid := true;
          bypass[i].slot := stage.slot;
          bypass[i].line := stage.op.line;
          bypass[i].epoch := epoch;
          bypass[i].version := stage.op.version;
          for w : word_t do
            for g : group_t do
              bypass[i].mask[w][g] := word_partial(stage.op.mask, w);
            end;
          end;
          placed := true;
        end;
      end;
      clear_stage();
      return;
    end;
    packed := false;
    if n > 0 then
      if queue[n-1].write.valid & !queue[n-1].read.valid then
        packed := true;
        n := n - 1;
      end;
    end;
    if !packed & n = QUEUE_SIZE then return; end;
    queue[n].read.valid := true;
    queue[n].read.slot := stage.slot;
    queue[n].read.line := stage.op.line;
    queue[n].read.epoch := epoch;
    queue[n].read.version := stage.op.version;
    for w : word_t do
      for g : group_t do
        queue[n].read.mask[w][g] := word_partial(stage.op.mask, w);
      end;
    end;
  end;
  clear_stage();
end;

rule "read request moves to read register"
  queue[0].read.valid & !read_reg.valid & (BUG = 2 | !queue[0].write.valid)
==>
begin
  read_reg := queue[0].read;
  undefine queue[0].read;
  queue[0].read.valid := false;
  if !queue[0].write.valid then
    pop_queue();
  end;
end;

rule "bypassed read moves to read register"
  bypass[0].valid & !read_reg.valid
==>
begin
  read_reg := bypass[0];
  for i : 0..BYPASS-1 do
    if i < BYPASS-1 then bypass[i] := bypass[i+1]; end;
  end;
  undefine bypass[BYPASS-1];
  bypass[BYPASS-1].valid := false;
end;

-- memory controller

function merged_pending() : boolean;
begin
  return exists s : slot_t do slots[s].state = MERGED end;
end;

rule "controller accepts queued write"
  queue[0].write.valid & !merged_pending()
==>
var wr : write_t;
begin
  wr := queue[0].write;
  if older_write_inside(wr.line, wr.version, 0, false) then
    error "younger write to a line accepted ahead of an older one";
  end;
  undefine queue[0].write;
  queue[0].write.valid := false;
  pending_writes := pending_writes - 1;
  write_memory(wr.line, wr.mask, wr.data);
  if !queue[0].read.valid then
    pop_queue();
  end;
end;

ruleset s : slot_t do
  rule "controller accepts merged write"
    slots[s].state = MERGED
  ==>
  var l : line_t;
  begin
    l := slots[s].line;
    if older_write_inside(l, slots[s].version, s, true) then
      error "merged write accepted ahead of an older write to its line";
    end;
    if BUG = 8 then
      for w : word_t do
        if !word_partial(slots[s].mask, w) then
          for g : group_t do slots[s].mask[w][g] := false; end;
        end;
      end;
    end;
    write_memory(l, slots[s].mask, slots[s].data);
    release(l, RMW);
    clear_slot(s);
  end;
end;

rule "controller accepts read request"
  read_reg.valid
==>
var r : response_t;
begin
  if older_write_inside(read_reg.line, read_reg.version, read_reg.slot, true) then
    error "read request reached the controller ahead of an older write to its line";
  end;
  if controller[read_reg.epoch][read_reg.slot].valid then
    error "second read outstanding for one slot and epoch";
  end;
  undefine r;
  r.valid := true;
  for w : word_t do
    if read_reg.mask[w][0] then
      r.data[w] := memory[read_reg.line][w];
    end;
  end;
  controller[read_reg.epoch][read_reg.slot] := r;
  clear_read_reg();
end;

-- read responses

ruleset tag_epoch : epoch_t; s : slot_t do
  rule "read response"
    controller[tag_epoch][s].valid
  ==>
  var r : response_t;
  begin
    r := controller[tag_epoch][s];
    undefine controller[tag_epoch][s];
    controller[tag_epoch][s].valid := false;

    if BUG != 3 & tag_epoch != epoch then
      return;
    end;
    if slots[s].state = FREE then
      if tag_epoch = epoch then
        error "read response in the current epoch for an idle slot";
      end;
      return;
    end;
    if slots[s].state != WAITING then
      error "second read response for a slot";
    end;

    for w : word_t do
      if word_partial(slots[s].mask, w) then
        for g : group_t do
          if !slots[s].mask[w][g] then
            slots[s].data[w][g] := r.data[w][g];
          end;
        end;
      end;
    end;
    slots[s].state := MERGED;
  end;
end;

-- core reset and end of traffic

rule "core reset"
  !stopped & resets < RESETS
==>
begin
  for c : channel_t do clear_eviction(ingress[c]); end;
  for b : bank_t do
    for i : 0..BANK_QUEUE-1 do clear_eviction(bank_queue[b][i]); end;
    clear_resident(resident[b]);
    clear_operation(bank_op[b]);
  end;
  clear_stage();
  for e : entry_t do clear_entry(e); end;
  for s : slot_t do clear_slot(s); end;
  for i : 0..QUEUE_SIZE-1 do clear_queue_entry(i); end;
  clear_read_reg();
  clear_bypass();
  expected := memory;
  epoch := epoch + 1;
  resets := resets + 1;
end;

rule "traffic stops"
  !stopped
==>
begin
  stopped := true;
end;

rule "idle"
  stopped & quiescent()
==>
begin
end;

-- properties

invariant "data: memory with resident lines equals the in-order merge"
  quiescent() ->
    forall l : line_t do
      forall w : word_t do
        forall g : group_t do
          merged_view(l, w, g) = expected[l][w][g]
        end
      end
    end;

invariant "bypass: the pending count is the number of queued writes"
  pending_writes = queue_writes();

invariant "ownership: one tracker entry per line"
  forall e : entry_t do
    forall f : entry_t do
      (e < f & tracker[e].valid & tracker[f].valid) -> tracker[e].line != tracker[f].line
    end
  end;

invariant "ownership: every busy slot has its own RMW entry"
  forall s : slot_t do
    slots[s].state != FREE ->
      exists e : entry_t do
        tracker[e].valid & tracker[e].kind = RMW & tracker[e].slot = s & tracker[e].line = slots[s].line
      end
  end;

invariant "ownership: every RMW entry holds a busy slot"
  forall e : entry_t do
    (tracker[e].valid & tracker[e].kind = RMW) -> slots[tracker[e].slot].state != FREE
  end;

liveness "no deadlock: traffic drains once it stops"
  stopped & quiescent();
