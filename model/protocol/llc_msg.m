-- ============================================================================
-- llc_msg.m : message-level model of the slice protocol
-- ============================================================================
--
-- Size: one bank, one set, two ways, lines X and Y and the window line W (its
-- way field names way 0), LB_ENTRIES 1, one requester with two ids, a snoop
-- source for X with a two-entry snoop queue, data as a counter modulo VALUES, at
-- most one core reset and one CAR enable and teardown. A bank lookup is atomic
-- here. The configurations of model.mk turn snoops, CAR and the reset on in
-- turn. Without CAR, way 0 holds W locked from the tag sweep on.
--
-- Left out: cycle timing (see llc_pipe.m), fill errors, ECC and parity, the
-- PLRU order (any eligible victim may be chosen, which covers every PLRU
-- state), return-slot arbitration, the register port, windows of more than one
-- way, snoops of Y, LB_ENTRIES 2 and a second reset. Snoops of Y and
-- LB_ENTRIES 2 ran past five minutes.
--
-- Environment rules that the slice relies on:
--   the snoop source never snoops a line while a core write to it is
--   outstanding, nor a window line while CAR is active;
--   no core write is made to a line from the issue of an invalidating snoop
--   until the snoop source has released it (reads may be made);
--   the snoop source writes memory only after the invalidating snoop has
--   been answered;
--   memory serves a read issued after that answer only once the snoop
--   source has written or released the line;
--   firmware starts CAR enable with no window request outstanding and makes
--   no window request until the window is open;
--   a core reset also resets the snoop source (its snoops are dropped).

-- ----------------------------------------------------------------------------
-- Sizes and design choices
-- ----------------------------------------------------------------------------

-- model.mk replaces these values per run.
const
  -- size and run options
  LB          : 1;
  MAX_RESETS  : 1;
  SNOOPS_ON   : true;
  CAR_ON      : false;
  CAR_CYCLES  : 1;
  LIVENESS_ON : true;
  VALUES      : 2;

  -- design rules
  SNOOP_NO_INSTALL   : true;   -- SNP_INV on a read-miss fill: ABSENT, no-install
  SNOOP_RETRY_WFILL  : true;   -- snoop on a write-miss fill: RETRY
  SNOOP_SERIAL       : true;   -- a second snoop of a line waits for the first
  MEM_RD_HOLD        : true;   -- no memory read of a line with a snoop pending
  FABRIC_ORDER       : true;   -- memory orders a read after answered snoops
  ENABLE_DRAIN       : true;   -- enable waits for reservations and window misses
  FLUSH_WINDOW_TAGS  : true;   -- CAR_FLUSH takes window tags in every way
  MEM_SYNC           : true;   -- memory reset handshake
  INIT_SWEEP         : true;   -- tag sweep after reset
  CAR_INIT_DIRTY     : true;   -- CAR_INIT writes window lines dirty
  SNOOP_DURING_WRITE : false;  -- environment may snoop a line with a write outstanding

type
  line_t : 0..2;
  way_t  : 0..1;
  ent_t  : 0..LB-1;
  id_t   : 0..1;
  val_t  : 0..VALUES-1;
  pos_t  : 0..1;
  mrd_t  : 0..LB*(MAX_RESETS+1)-1;

  op_t     : enum { RD, WR };
  snp_op_t : enum { SNP_CLEAN, SNP_INV };
  snp_st_t : enum { S_LOOKUP, S_WAIT_WB, S_DONE };
  status_t : enum { ST_ABSENT, ST_PRESENT, ST_DIRTY };
  car_t    : enum { C_IDLE, C_DRAIN, C_FLUSH, C_INIT, C_OPEN, C_TFLUSH, C_TDRAIN };

  way_r : record
    valid : boolean;
    dirty : boolean;
    tag   : line_t;
    data  : val_t;
  end;

  fill_r : record
    busy      : boolean;
    line      : line_t;
    way       : way_t;
    id        : id_t;
    op        : op_t;
    rd_sent   : boolean;
    have      : boolean;
    data      : val_t;
    no_inst   : boolean;
    installed : boolean;
    forwarded : boolean;
  end;

  wb_r : record
    busy  : boolean;
    line  : line_t;
    data  : val_t;
    beats : 0..1;
  end;

  req_r : record
    busy   : boolean;
    op     : op_t;
    line   : line_t;
    wdata  : val_t;
    expect : val_t;
    seen   : array[val_t] of boolean;
  end;

  mrd_r : record
    busy   : boolean;
    ent    : ent_t;
    line   : line_t;
    served : boolean;
    behind : boolean;
    data   : val_t;
  end;

  snp_r : record
    op     : snp_op_t;
    line   : line_t;
    st     : snp_st_t;
    ent    : ent_t;
    status : status_t;
  end;

  asm_r : record
    busy : boolean;
    line : line_t;
    data : val_t;
  end;

var
  -- bank
  ways      : array[way_t] of way_r;
  fill      : array[ent_t] of fill_r;
  wb        : array[ent_t] of wb_r;
  wb_order  : array[ent_t] of ent_t;
  wb_count  : 0..LB;
  init_done : boolean;

  -- top
  req       : array[id_t] of req_r;
  queue     : array[pos_t] of id_t;
  q_count   : 0..2;
  snoops    : array[pos_t] of snp_r;
  s_count   : 0..2;
  car       : car_t;
  locked    : boolean;
  pending   : boolean;
  sync      : boolean;

  -- memory side
  mem       : array[line_t] of val_t;
  mrd       : array[mrd_t] of mrd_r;
  wb_asm    : asm_r;

  -- environment and ghosts
  latest    : array[line_t] of val_t;
  owned     : array[line_t] of boolean;
  resets    : 0..MAX_RESETS;
  car_count : 0..CAR_CYCLES;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

const
  X : 0;
  Y : 1;
  W : 2;

function next_val(v: val_t): val_t;
begin
  return (v + 1) % VALUES;
end;

function way_locked(w: way_t): boolean;
begin
  return w = 0 & locked;
end;

function way_pending(w: way_t): boolean;
begin
  return w = 0 & pending;
end;

function way_reserved(w: way_t): boolean;
begin
  return exists e: ent_t do
    fill[e].busy & fill[e].way = w & !fill[e].installed & !fill[e].no_inst
  end;
end;

function fill_match(l: line_t): boolean;
begin
  return exists e: ent_t do fill[e].busy & fill[e].line = l & !fill[e].installed end;
end;

function wb_match(l: line_t): boolean;
begin
  return exists e: ent_t do wb[e].busy & wb[e].line = l end;
end;

function hit_way(l: line_t; w: way_t): boolean;
begin
  return ways[w].valid & ways[w].tag = l & !way_locked(w);
end;

function any_hit(l: line_t): boolean;
begin
  return exists w: way_t do hit_way(l, w) end;
end;

function free_fill(): boolean;
begin
  return exists e: ent_t do !fill[e].busy end;
end;

function free_wb(): boolean;
begin
  return wb_count < LB;
end;

function write_pending(l: line_t): boolean;
begin
  return exists i: id_t do req[i].busy & req[i].op = WR & req[i].line = l end;
end;

function request_pending(l: line_t): boolean;
begin
  return exists i: id_t do req[i].busy & req[i].line = l end;
end;

function snoop_queued(l: line_t): boolean;
begin
  return exists p: pos_t do p < s_count & snoops[p].line = l end;
end;

-- A read-miss entry holds a copy once memory has served its read.
function fill_copy(e: ent_t; l: line_t): boolean;
begin
  return fill[e].busy & fill[e].line = l & !fill[e].installed & !fill[e].no_inst
       & (fill[e].have
          | exists m: mrd_t do mrd[m].busy & mrd[m].served & mrd[m].ent = e
                               & mrd[m].line = l end);
end;

function llc_copy(l: line_t): boolean;
begin
  return (exists w: way_t do ways[w].valid & ways[w].tag = l end)
       | (exists e: ent_t do fill_copy(e, l) end);
end;

function dirty_copy(l: line_t): boolean;
begin
  return (exists w: way_t do ways[w].valid & ways[w].tag = l & ways[w].dirty end)
       | (exists e: ent_t do wb[e].busy & wb[e].line = l end)
       | (exists e: ent_t do fill[e].busy & fill[e].line = l & fill[e].op = WR
                              & !fill[e].installed end)
       | (wb_asm.busy & wb_asm.line = l);
end;

-- A window request is served from the locked way while the window is open
-- and held while CAR is moving.
function window_held(l: line_t): boolean;
begin
  return l = W & car != C_IDLE & car != C_OPEN;
end;

-- ----------------------------------------------------------------------------
-- Entry bookkeeping
-- ----------------------------------------------------------------------------

procedure clear_fill(e: ent_t);
begin
  undefine fill[e];
  fill[e].busy := false;
end;

procedure invalidate_way(w: way_t);
begin
  undefine ways[w];
  ways[w].valid := false;
end;

procedure push_wb(l: line_t; v: val_t);
var e: ent_t;
begin
  for f: ent_t do
    if !wb[f].busy then e := f; end;
  end;
  wb[e].busy := true;
  wb[e].line := l;
  wb[e].data := v;
  wb[e].beats := 0;
  wb_order[wb_count] := e;
  wb_count := wb_count + 1;
end;

function wb_entry_of(l: line_t): ent_t;
var r: ent_t;
begin
  for e: ent_t do
    if wb[e].busy & wb[e].line = l then r := e; end;
  end;
  return r;
end;

-- A read may also return a value that the snoop source wrote while the
-- read was outstanding.
procedure respond(i: id_t; v: val_t);
begin
  if req[i].op = RD & v != req[i].expect & !req[i].seen[v] then
    error "read returned data other than the latest earlier write";
  end;
  undefine req[i];
  req[i].busy := false;
end;

procedure unqueue(p: pos_t);
begin
  if p = 0 & q_count = 2 then
    queue[0] := queue[1];
  end;
  undefine queue[q_count - 1];
  q_count := q_count - 1;
end;

procedure pop_snoop();
begin
  if s_count = 2 then
    snoops[0] := snoops[1];
  end;
  undefine snoops[s_count - 1];
  s_count := s_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Start: tag rows hold arbitrary bits until the sweep
-- ----------------------------------------------------------------------------

ruleset t0: line_t; t1: line_t; v0: boolean; v1: boolean; d0: boolean; d1: boolean do
startstate "power-up"
  for w: way_t do
    ways[w].data := 0;
  end;
  ways[0].valid := v0; ways[0].dirty := d0; ways[0].tag := t0;
  ways[1].valid := v1; ways[1].dirty := d1; ways[1].tag := t1;

  for e: ent_t do
    clear_fill(e);
    undefine wb[e];
    wb[e].busy := false;
  end;
  undefine wb_order;
  wb_count := 0;
  init_done := !INIT_SWEEP;

  for i: id_t do
    undefine req[i];
    req[i].busy := false;
  end;
  undefine queue;
  q_count := 0;
  undefine snoops;
  s_count := 0;
  car := C_IDLE;
  locked := false;
  pending := false;
  sync := false;

  for l: line_t do
    mem[l] := 0;
    latest[l] := 0;
    owned[l] := false;
  end;
  for m: mrd_t do
    undefine mrd[m];
    mrd[m].busy := false;
  end;
  undefine wb_asm;
  wb_asm.busy := false;
  resets := 0;
  car_count := 0;
end;
end;

-- ----------------------------------------------------------------------------
-- Tag sweep
-- ----------------------------------------------------------------------------

rule "tag sweep"
  !init_done
==>
begin
  for w: way_t do
    invalidate_way(w);
  end;
  init_done := true;

  -- Without the CAR sequence, way 0 is taken as locked for the window from
  -- the start, which leaves one way for X and Y and forces evictions.
  if !CAR_ON then
    ways[0].valid := true;
    ways[0].dirty := false;
    ways[0].tag := W;
    ways[0].data := 0;
    latest[W] := 0;
    locked := true;
    car := C_OPEN;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core requests
-- ----------------------------------------------------------------------------

ruleset i: id_t; l: line_t; o: op_t do
rule "core request"
  init_done & !req[i].busy & !(owned[l] & o = WR) & (CAR_ON | l != W)
  & !(l = W & (car = C_DRAIN | car = C_FLUSH | car = C_INIT))
==>
begin
  req[i].busy := true;
  req[i].op := o;
  req[i].line := l;
  for v: val_t do
    req[i].seen[v] := false;
  end;
  if o = WR then
    req[i].wdata := next_val(latest[l]);
    latest[l] := req[i].wdata;
  else
    req[i].expect := latest[l];
  end;
  queue[q_count] := i;
  q_count := q_count + 1;
end;
end;

-- Same-line requests queue behind the oldest, so only the oldest request of
-- a line may look up.
function may_lookup(p: pos_t): boolean;
var l: line_t;
begin
  if p >= q_count then return false; end;
  l := req[queue[p]].line;
  if p = 1 & req[queue[0]].line = l then return false; end;
  return init_done & !window_held(l);
end;

ruleset p: pos_t do
rule "lookup hit"
  may_lookup(p) & !(req[queue[p]].line = W & car = C_OPEN)
  & !fill_match(req[queue[p]].line) & !wb_match(req[queue[p]].line)
  & any_hit(req[queue[p]].line)
==>
var i: id_t; l: line_t;
begin
  i := queue[p];
  l := req[i].line;
  for w: way_t do
    if hit_way(l, w) then
      if req[i].op = WR then
        ways[w].data := req[i].wdata;
        ways[w].dirty := true;
        respond(i, 0);
      else
        respond(i, ways[w].data);
      end;
    end;
  end;
  unqueue(p);
end;
end;

function eligible(w: way_t): boolean;
begin
  return !way_locked(w) & !way_pending(w) & !way_reserved(w);
end;

function victim_ok(v: way_t): boolean;
begin
  if !eligible(v) then return false; end;
  if ways[v].valid & (exists w: way_t do eligible(w) & !ways[w].valid end) then
    return false;
  end;
  return !(ways[v].valid & ways[v].dirty & !free_wb());
end;

ruleset p: pos_t; v: way_t do
rule "lookup miss"
  may_lookup(p) & !(req[queue[p]].line = W & car = C_OPEN)
  & !fill_match(req[queue[p]].line) & !wb_match(req[queue[p]].line)
  & !any_hit(req[queue[p]].line)
  & free_fill() & victim_ok(v)
==>
var i: id_t; l: line_t; e: ent_t;
begin
  i := queue[p];
  l := req[i].line;
  for f: ent_t do
    if !fill[f].busy then e := f; end;
  end;

  if ways[v].valid & ways[v].dirty then
    push_wb(ways[v].tag, ways[v].data);
  end;
  invalidate_way(v);

  fill[e].busy := true;
  fill[e].line := l;
  fill[e].way := v;
  fill[e].id := i;
  fill[e].op := req[i].op;
  fill[e].no_inst := false;
  fill[e].installed := false;
  fill[e].forwarded := false;
  if req[i].op = WR then
    fill[e].have := true;
    fill[e].data := req[i].wdata;
  else
    fill[e].have := false;
    fill[e].rd_sent := false;
  end;
  unqueue(p);
end;
end;

-- CAR accesses go to the window way with no tag compare.
ruleset p: pos_t do
rule "CAR access"
  may_lookup(p) & req[queue[p]].line = W & car = C_OPEN
==>
var i: id_t;
begin
  i := queue[p];
  assert ways[0].valid & ways[0].tag = W "window way lost its line";
  if req[i].op = WR then
    ways[0].data := req[i].wdata;
    ways[0].dirty := true;
    respond(i, 0);
  else
    respond(i, ways[0].data);
  end;
  unqueue(p);
end;
end;

-- ----------------------------------------------------------------------------
-- Fills, installs and forwards
-- ----------------------------------------------------------------------------

ruleset e: ent_t; m: mrd_t do
rule "memory read issue"
  fill[e].busy & fill[e].op = RD & !fill[e].rd_sent & !sync & !mrd[m].busy
  & !(MEM_RD_HOLD & snoop_queued(fill[e].line))
==>
begin
  mrd[m].busy := true;
  mrd[m].ent := e;
  mrd[m].line := fill[e].line;
  mrd[m].served := false;
  mrd[m].behind := owned[fill[e].line] & !snoop_queued(fill[e].line);
  fill[e].rd_sent := true;
end;
end;

-- A read issued after an invalidating snoop was answered waits in the
-- fabric until the snoop source has written or released the line.
ruleset m: mrd_t do
rule "memory serves read"
  mrd[m].busy & !mrd[m].served & !(FABRIC_ORDER & mrd[m].behind)
==>
begin
  mrd[m].served := true;
  mrd[m].data := mem[mrd[m].line];
end;
end;

-- The fabric may deliver a fill at any time after it is served, also after
-- later snoop responses.
ruleset m: mrd_t do
rule "fill arrives"
  mrd[m].busy & mrd[m].served & !sync
==>
var e: ent_t;
begin
  e := mrd[m].ent;
  if !fill[e].busy then
    error "fill for a free entry";
  end;
  if fill[e].op != RD | fill[e].have | !fill[e].rd_sent then
    error "fill that the entry does not expect";
  end;
  if fill[e].line != mrd[m].line then
    error "fill of another line taken by a reused entry";
  end;
  fill[e].have := true;
  fill[e].data := mrd[m].data;
  undefine mrd[m];
  mrd[m].busy := false;
end;
end;

ruleset e: ent_t do
rule "install"
  fill[e].busy & fill[e].have & !fill[e].installed & !fill[e].no_inst
==>
var w: way_t;
begin
  w := fill[e].way;
  if way_locked(w) then
    error "ordinary line installed in a locked way";
  end;
  if ways[w].valid then
    error "install overwrote a valid line";
  end;
  ways[w].valid := true;
  ways[w].dirty := fill[e].op = WR;
  ways[w].tag := fill[e].line;
  ways[w].data := fill[e].data;
  fill[e].installed := true;
  if fill[e].forwarded then
    clear_fill(e);
  end;
end;
end;

ruleset e: ent_t do
rule "forward"
  fill[e].busy & fill[e].have & !fill[e].forwarded
==>
begin
  if fill[e].op = RD then
    respond(fill[e].id, fill[e].data);
  else
    respond(fill[e].id, 0);
  end;
  fill[e].forwarded := true;
  if fill[e].installed | fill[e].no_inst then
    clear_fill(e);
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Writebacks
-- ----------------------------------------------------------------------------

-- The memory side takes two beats per line and joins them, so a beat left
-- over from before a reset would be joined to another line.
rule "writeback beat"
  wb_count > 0 & !sync
==>
var e: ent_t;
begin
  e := wb_order[0];
  if wb[e].beats = 0 then
    if wb_asm.busy then
      if wb_asm.line != wb[e].line then
        error "memory joined writeback beats of two lines";
      end;
      mem[wb[e].line] := wb[e].data;
      undefine wb_asm;
      wb_asm.busy := false;
    else
      wb_asm.busy := true;
      wb_asm.line := wb[e].line;
      wb_asm.data := wb[e].data;
      wb[e].beats := 1;
    end;
  else
    mem[wb_asm.line] := wb_asm.data;
    undefine wb_asm;
    wb_asm.busy := false;

    -- wb_done
    for p: pos_t do
      if p < s_count & snoops[p].st = S_WAIT_WB & snoops[p].ent = e then
        snoops[p].st := S_DONE;
        snoops[p].status := ST_DIRTY;
        undefine snoops[p].ent;
      end;
    end;
    undefine wb[e];
    wb[e].busy := false;
    if wb_count = 2 then
      wb_order[0] := wb_order[1];
    end;
    undefine wb_order[wb_count - 1];
    wb_count := wb_count - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Snoops
-- ----------------------------------------------------------------------------

ruleset l: X..X; o: snp_op_t do
rule "snoop issue"
  SNOOPS_ON & init_done & s_count < 2 & !owned[l]
  & (SNOOP_DURING_WRITE | !write_pending(l))
  & !(l = W & car != C_IDLE)
==>
begin
  snoops[s_count].op := o;
  snoops[s_count].line := l;
  snoops[s_count].st := S_LOOKUP;
  s_count := s_count + 1;
  if o = SNP_INV then
    owned[l] := true;
  end;
end;
end;

-- The top lets a younger snoop of a line look up once the older one's
-- outcome is final (S_DONE), which admits every order that waiting for its
-- response would.
function snoop_next(p: pos_t): boolean;
begin
  if p >= s_count then return false; end;
  if snoops[p].st != S_LOOKUP then return false; end;
  if p = 0 then return true; end;
  if snoops[0].st = S_LOOKUP then return false; end;
  return !SNOOP_SERIAL | snoops[0].line != snoops[p].line | snoops[0].st = S_DONE;
end;

function snoop_retry(l: line_t): boolean;
var r: boolean;
begin
  r := false;
  if wb_match(l) then return false; end;
  for e: ent_t do
    if fill[e].busy & fill[e].line = l & !fill[e].installed then
      if fill[e].op = WR & SNOOP_RETRY_WFILL then r := true; end;
      return r;
    end;
  end;
  for w: way_t do
    if hit_way(l, w) & ways[w].dirty & !free_wb() then r := true; end;
  end;
  return r;
end;

ruleset p: pos_t do
rule "snoop lookup"
  init_done & snoop_next(p) & !snoop_retry(snoops[p].line)
==>
var l: line_t; inv: boolean; done: boolean;
begin
  l := snoops[p].line;
  inv := snoops[p].op = SNP_INV;
  done := false;

  -- writeback entry
  if wb_match(l) then
    snoops[p].st := S_WAIT_WB;
    snoops[p].ent := wb_entry_of(l);
    done := true;
  end;

  -- fill entry
  if !done then
    for e: ent_t do
      if fill[e].busy & fill[e].line = l & !fill[e].installed then
        snoops[p].st := S_DONE;
        snoops[p].status := ST_ABSENT;
        if inv & fill[e].op = RD & SNOOP_NO_INSTALL then
          fill[e].no_inst := true;
          -- the forward may already have left, and then nothing else frees it
          if fill[e].forwarded then clear_fill(e); end;
        end;
        done := true;
      end;
    end;
  end;

  -- tag
  if !done then
    snoops[p].st := S_DONE;
    snoops[p].status := ST_ABSENT;
    for w: way_t do
      if hit_way(l, w) then
        if ways[w].dirty then
          push_wb(l, ways[w].data);
          snoops[p].st := S_WAIT_WB;
          snoops[p].ent := wb_entry_of(l);
          undefine snoops[p].status;
          ways[w].dirty := false;
        else
          snoops[p].status := ST_PRESENT;
        end;
        if inv then invalidate_way(w); end;
      end;
    end;
  end;
end;
end;

rule "snoop response"
  s_count > 0 & snoops[0].st = S_DONE
==>
var l: line_t;
begin
  l := snoops[0].line;
  if snoops[0].op = SNP_INV & llc_copy(l) then
    error "a copy survived an invalidating snoop";
  end;
  pop_snoop();
end;

procedure release_line(l: line_t);
begin
  owned[l] := false;
  for m: mrd_t do
    if mrd[m].busy & mrd[m].line = l then mrd[m].behind := false; end;
  end;
end;

ruleset l: line_t do
rule "snoop source writes memory"
  owned[l] & !snoop_queued(l) & !write_pending(l) & !(l = W & car != C_IDLE)
==>
begin
  if init_done & (llc_copy(l) | wb_match(l)) then
    error "memory written by another agent while the slice holds the line";
  end;
  mem[l] := next_val(latest[l]);
  latest[l] := mem[l];
  for i: id_t do
    if req[i].busy & req[i].line = l & req[i].op = RD & req[i].expect != mem[l] then
      req[i].seen[mem[l]] := true;
    end;
  end;
  release_line(l);
end;

rule "snoop source releases line"
  owned[l] & !snoop_queued(l)
==>
begin
  release_line(l);
end;
end;

-- ----------------------------------------------------------------------------
-- CAR enable and teardown (window way 0, window line W)
-- ----------------------------------------------------------------------------

rule "CAR enable"
  CAR_ON & init_done & car = C_IDLE & !request_pending(W) & !snoop_queued(W) & !owned[W]
  & car_count < CAR_CYCLES
==>
begin
  car_count := car_count + 1;
  pending := true;
  car := C_DRAIN;
end;

rule "CAR enable drained"
  car = C_DRAIN
  & (!ENABLE_DRAIN | (!way_reserved(0) & !fill_match(W)))
==>
begin
  car := C_FLUSH;
end;

-- Memory contents once the writebacks in flight have landed
function memory_view(l: line_t): val_t;
var v: val_t;
begin
  v := mem[l];
  if wb_asm.busy & wb_asm.line = l & !sync then v := wb_asm.data; end;
  for k: ent_t do
    if k < wb_count then
      if wb[wb_order[k]].line = l then v := wb[wb_order[k]].data; end;
    end;
  end;
  return v;
end;

function flush_target(w: way_t): boolean;
begin
  return ways[w].valid & ((w = 0 & (car = C_FLUSH | car = C_TFLUSH))
                          | (FLUSH_WINDOW_TAGS & ways[w].tag = W));
end;

-- One slot of CAR_FLUSH: clean targets are dropped, at most one dirty one
-- goes to a writeback entry. AGAIN repeats the slot.
rule "CAR flush slot"
  car = C_FLUSH | car = C_TFLUSH
==>
var taken: boolean;
begin
  taken := false;
  for w: way_t do
    if flush_target(w) then
      if !ways[w].dirty then
        if !CAR_INIT_DIRTY & ways[w].tag = W & car = C_TFLUSH & !write_pending(W) then
          -- an unwritten window line reverts to the memory contents
          latest[W] := memory_view(W);
          for i: id_t do
            if req[i].busy & req[i].line = W & req[i].op = RD then
              req[i].expect := latest[W];
            end;
          end;
        end;
        invalidate_way(w);
      elsif !taken & free_wb() then
        push_wb(ways[w].tag, ways[w].data);
        invalidate_way(w);
        taken := true;
      end;
    end;
  end;

  if !(exists w: way_t do flush_target(w) end) then
    if car = C_FLUSH then
      car := C_INIT;
    else
      car := C_TDRAIN;
    end;
  end;
end;

rule "CAR init"
  car = C_INIT
==>
begin
  if ways[0].valid then
    error "CAR_INIT overwrote a valid line";
  end;
  ways[0].valid := true;
  ways[0].dirty := CAR_INIT_DIRTY;
  ways[0].tag := W;
  ways[0].data := 0;
  latest[W] := 0;
  locked := true;
  pending := false;
  car := C_OPEN;
end;

rule "CAR teardown"
  CAR_ON & car = C_OPEN
==>
begin
  car := C_TFLUSH;
end;

rule "CAR teardown drained"
  car = C_TDRAIN & !way_reserved(0)
==>
begin
  locked := false;
  car := C_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- Rows keep whatever they held, which stands for random contents until the
-- sweep. Requests, snoops and line buffers are dropped without response.
rule "core reset"
  resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  init_done := !INIT_SWEEP;
  for e: ent_t do
    clear_fill(e);
    undefine wb[e];
    wb[e].busy := false;
  end;
  undefine wb_order;
  wb_count := 0;
  for i: id_t do
    undefine req[i];
    req[i].busy := false;
  end;
  undefine queue;
  q_count := 0;
  undefine snoops;
  s_count := 0;
  car := C_IDLE;
  locked := false;
  pending := false;
  sync := MEM_SYNC;
  for l: line_t do
    latest[l] := mem[l];
  end;
end;

-- The memory side drops reads in flight and a half-taken writeback.
rule "memory sync"
  sync
==>
begin
  for m: mrd_t do
    undefine mrd[m];
    mrd[m].busy := false;
  end;
  undefine wb_asm;
  wb_asm.busy := false;
  sync := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function copies(l: line_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for w: way_t do
    if ways[w].valid & ways[w].tag = l then n := n + 1; end;
  end;
  for e: ent_t do
    if fill[e].busy & fill[e].line = l & !fill[e].installed & !fill[e].no_inst then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "one copy of a line"
  !init_done | forall l: line_t do copies(l) <= 1 end;

invariant "locked way holds only its window line"
  !locked | (ways[0].valid & ways[0].tag = W) | car = C_TFLUSH | car = C_TDRAIN;

invariant "cached data is the latest"
  !init_done
  | forall w: way_t do
      !ways[w].valid | write_pending(ways[w].tag) | ways[w].data = latest[ways[w].tag]
    end;

invariant "fill data is the latest"
  forall e: ent_t do
    !fill[e].busy | !fill[e].have | fill[e].no_inst | fill[e].installed
    | write_pending(fill[e].line) | fill[e].data = latest[fill[e].line]
  end;

invariant "memory holds the latest data when no dirty copy exists"
  forall l: line_t do
    write_pending(l) | dirty_copy(l) | (l = W & car != C_IDLE) | mem[l] = latest[l]
  end;

liveness "every request and snoop is answered"
  !LIVENESS_ON
  | ((forall i: id_t do !req[i].busy end) & s_count = 0 & (car = C_IDLE | car = C_OPEN));
