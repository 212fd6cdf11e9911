-- ============================================================================
-- llc_pipe.m : edge-level model of one bank's tag pipeline
-- ============================================================================
--
-- Size: one bank, one set, two ways, lines X and Y and the window tag W,
-- LB_ENTRIES 2, one requester with two ids, one snoop of X at a time, one CAR
-- cycle on way 0 (lock-pending, flush, init, lock, teardown flush, release),
-- data as a counter modulo 2. Each firing of a clock rule is one clk edge.
-- Odd edges sample the tag row. Even edges load the compare register from the
-- lookup sampled before, land the previous compare's row write, and load the
-- bank input register. The top's retry queue acts on an outcome TOP_DELAY
-- slots after its compare. Without CAR, way 0 holds W locked from the sweep on.
--
-- The memory side holds a read issued after an invalidating snoop was
-- answered until the snoop source has written or released the line.
--
-- Left out: core reset and the memory handshake, CAR_READ and CAR_WRITE,
-- fill errors, ECC and parity, PLRU order (any eligible victim), return-slot
-- and response-queue timing (a response is taken at compare), other banks (an
-- empty slot stands for their traffic), snoops of Y, a two-entry snoop queue,
-- and a second CAR cycle. Liveness is proved in runs with one data value,
-- because with two values the proof runs past five minutes.

-- ----------------------------------------------------------------------------
-- Sizes and design choices
-- ----------------------------------------------------------------------------

-- model.mk replaces these values per run.
const
  -- size and run options
  LB                : 2;
  SNOOPS_ON         : true;
  CAR_ON            : false;
  CAR_CYCLES        : 1;
  LIVENESS_ON       : true;
  VALUES            : 2;
  TOP_DELAY         : 2;      -- slots until the top acts on an outcome

  -- design rules
  ROW_FORWARD       : true;   -- pending row write forwarded to the next lookup
  RETRY_HISTORY     : 2;      -- slots of retried lines the bank remembers
  VICTIM_AT_MISS    : true;   -- victim invalidated in the miss slot
  LOCK_PEND_MASK    : true;   -- lock-pending ways leave victim choice
  ENABLE_DRAIN      : true;   -- enable waits for reservations of its ways
  INIT_SWEEP        : true;   -- tag sweep before the first lookup
  MEM_RD_HOLD       : true;   -- no memory read of a line with a snoop pending
  FABRIC_ORDER      : true;   -- memory orders a read after answered snoops
  FILL_STOPS_AT_CMP : true;   -- fill entry stops matching at its install compare
  RETRY_IN_PLACE    : true;   -- retry-queue head keeps its place while re-issued
  CAR_INIT_DIRTY    : true;   -- CAR_INIT writes window lines dirty

type
  line_t : 0..2;
  way_t  : 0..1;
  ent_t  : 0..LB-1;
  id_t   : 0..1;
  val_t  : 0..VALUES-1;
  age_t  : 0..TOP_DELAY-1;
  hist_t : 0..1;

  kind_t : enum { K_READ, K_WRITE, K_SNP_CLEAN, K_SNP_INV, K_INSTALL, K_FLUSH, K_INIT };
  code_t : enum { HIT, MISS, RETRY, ABSENT, WB, AGAIN };
  rst_t  : enum { R_WAIT, R_FLIGHT, R_RETRY, R_FILL };
  sst_t  : enum { S_WAIT, S_FLIGHT, S_RETRY, S_WB, S_DONE };
  car_t  : enum { C_IDLE, C_DRAIN, C_FLUSH, C_INIT, C_OPEN, C_TFLUSH, C_TDRAIN };

  tag_r : record
    valid : boolean;
    dirty : boolean;
    tag   : line_t;
  end;
  row_t : array[way_t] of tag_r;

  look_r : record
    valid   : boolean;
    kind    : kind_t;
    line    : line_t;
    id      : id_t;
    ent     : ent_t;
    grant   : boolean;
  end;

  fill_r : record
    busy      : boolean;
    line      : line_t;
    way       : way_t;
    id        : id_t;
    write     : boolean;
    rd_issued : boolean;
    behind    : boolean;
    served    : boolean;
    beats     : 0..2;
    data      : val_t;
    no_inst   : boolean;
    installed : boolean;
    landing   : boolean;
    forwarded : boolean;
  end;

  wb_r : record
    busy : boolean;
    line : line_t;
    data : val_t;
  end;

  req_r : record
    busy   : boolean;
    write  : boolean;
    line   : line_t;
    wdata  : val_t;
    expect : val_t;
    st     : rst_t;
    seen   : array[val_t] of boolean;
  end;

  res_r : record
    valid : boolean;
    kind  : kind_t;
    id    : id_t;
    code  : code_t;
  end;

var
  -- bank
  phase     : 0..1;
  row       : row_t;
  data      : array[way_t] of val_t;
  inreg     : look_r;
  latch     : row_t;
  pend_row  : row_t;
  pend_ok   : boolean;
  fill      : array[ent_t] of fill_r;
  wb        : array[ent_t] of wb_r;
  wb_order  : array[ent_t] of ent_t;
  wb_count  : 0..LB;
  hist      : array[hist_t] of line_t;
  hist_ok   : array[hist_t] of boolean;
  init_done : boolean;
  locked    : boolean;
  pending   : boolean;

  -- top
  req       : array[id_t] of req_r;
  arrival   : array[id_t] of id_t;
  a_count   : 0..2;
  retry_q   : array[id_t] of id_t;
  rq_count  : 0..2;
  rq_flight : boolean;
  outcome   : array[age_t] of res_r;
  s_busy    : boolean;
  s_inv     : boolean;
  s_line    : line_t;
  s_st      : sst_t;
  car       : car_t;
  car_sent  : boolean;
  car_count : 0..CAR_CYCLES;

  -- memory and ghosts
  mem       : array[line_t] of val_t;
  latest    : array[line_t] of val_t;
  owned     : array[line_t] of boolean;

const
  X : 0;
  Y : 1;
  W : 2;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_val(v: val_t): val_t;
begin
  return (v + 1) % VALUES;
end;

function way_locked(w: way_t): boolean;
begin
  return w = 0 & locked;
end;

function reserved(w: way_t): boolean;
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

function retried_recently(l: line_t): boolean;
begin
  return exists h: hist_t do h < RETRY_HISTORY & hist_ok[h] & hist[h] = l end;
end;

function hit_in(r: row_t; l: line_t; w: way_t): boolean;
begin
  return r[w].valid & r[w].tag = l & !way_locked(w);
end;

function write_pending(l: line_t): boolean;
begin
  return exists i: id_t do req[i].busy & req[i].write & req[i].line = l end;
end;

function free_fill(): boolean;
begin
  return exists e: ent_t do !fill[e].busy end;
end;

function install_ready(e: ent_t): boolean;
begin
  return fill[e].busy & fill[e].beats = 2 & !fill[e].installed & !fill[e].landing
       & !fill[e].no_inst;
end;

function hold(): boolean;
begin
  return exists e: ent_t do install_ready(e) end;
end;

-- The top grants a forward only after its scoreboard has the miss.
function forward_ready(e: ent_t): boolean;
begin
  return fill[e].busy & fill[e].beats = 2 & !fill[e].forwarded
       & req[fill[e].id].st = R_FILL;
end;

function forward_waiting(): boolean;
begin
  return exists e: ent_t do forward_ready(e) end;
end;

function llc_copy(l: line_t): boolean;
begin
  return (exists w: way_t do row[w].valid & row[w].tag = l end)
       | (pend_ok & exists w: way_t do pend_row[w].valid & pend_row[w].tag = l end)
       | (exists e: ent_t do fill[e].busy & fill[e].line = l & !fill[e].installed
                              & !fill[e].no_inst & (fill[e].write | fill[e].served) end);
end;

function dirty_copy(l: line_t): boolean;
begin
  return (exists w: way_t do row[w].valid & row[w].tag = l & row[w].dirty end)
       | (pend_ok & exists w: way_t do pend_row[w].valid & pend_row[w].tag = l
                                        & pend_row[w].dirty end)
       | wb_match(l)
       | (exists e: ent_t do fill[e].busy & fill[e].line = l & fill[e].write
                              & !fill[e].installed end);
end;

procedure clear_fill(e: ent_t);
begin
  undefine fill[e];
  fill[e].busy := false;
end;

-- A read may also return a value that the snoop source wrote while the
-- read was outstanding.
procedure respond(i: id_t; v: val_t);
begin
  if !req[i].write & v != req[i].expect & !req[i].seen[v] then
    error "read returned data other than the latest earlier write";
  end;
  undefine req[i];
  req[i].busy := false;
  if rq_flight & retry_q[0] = i then
    if rq_count = 2 then retry_q[0] := retry_q[1]; end;
    undefine retry_q[rq_count - 1];
    rq_count := rq_count - 1;
    rq_flight := false;
  end;
  if arrival[0] = i & a_count = 2 then arrival[0] := arrival[1]; end;
  undefine arrival[a_count - 1];
  a_count := a_count - 1;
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
  wb_order[wb_count] := e;
  wb_count := wb_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Power-up: arbitrary row bits
-- ----------------------------------------------------------------------------

ruleset t0: line_t; t1: line_t; v0: boolean; v1: boolean; d0: boolean; d1: boolean do
startstate "power-up"
  phase := 0;
  row[0].valid := v0; row[0].dirty := d0; row[0].tag := t0;
  row[1].valid := v1; row[1].dirty := d1; row[1].tag := t1;
  for w: way_t do data[w] := 0; end;
  undefine inreg;
  inreg.valid := false;
  inreg.grant := false;
  undefine latch;
  undefine pend_row;
  pend_ok := false;
  for e: ent_t do
    clear_fill(e);
    undefine wb[e];
    wb[e].busy := false;
  end;
  undefine wb_order;
  wb_count := 0;
  undefine hist;
  for h: hist_t do hist_ok[h] := false; end;
  init_done := !INIT_SWEEP;
  locked := false;
  pending := false;

  for i: id_t do
    undefine req[i];
    req[i].busy := false;
  end;
  undefine arrival;
  a_count := 0;
  undefine retry_q;
  rq_count := 0;
  rq_flight := false;
  for a: age_t do
    undefine outcome[a];
    outcome[a].valid := false;
  end;
  s_busy := false;
  undefine s_inv;
  undefine s_line;
  undefine s_st;
  car := C_IDLE;
  car_sent := false;
  car_count := 0;

  for l: line_t do
    mem[l] := 0;
    latest[l] := 0;
    owned[l] := false;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Bank compare (edge B+2)
-- ----------------------------------------------------------------------------

function eligible(r: row_t; w: way_t): boolean;
begin
  return !way_locked(w) & !(LOCK_PEND_MASK & w = 0 & pending) & !reserved(w);
end;

-- Returns the way or 2 when no victim is eligible.
function victim(r: row_t): 0..2;
var v: 0..2;
begin
  v := 2;
  for w: way_t do
    if v = 2 & eligible(r, w) & !r[w].valid then v := w; end;
  end;
  for w: way_t do
    if v = 2 & eligible(r, w) then v := w; end;
  end;
  return v;
end;

procedure shift_history(retried: boolean; l: line_t);
begin
  undefine hist[1];
  hist_ok[1] := false;
  if RETRY_HISTORY > 1 & hist_ok[0] then
    hist[1] := hist[0];
    hist_ok[1] := true;
  end;
  undefine hist[0];
  hist_ok[0] := retried;
  if retried then hist[0] := l; end;
end;

-- The compare updates the tables and returns the outcome and the new row,
-- which lands two edges later.
procedure compare(var code: code_t; var new_row: row_t);
var r: row_t; l: line_t; v: 0..2; e: ent_t; hitw: 0..2; free_e: 0..2;
begin
  r := latch;
  if ROW_FORWARD & pend_ok then
    r := pend_row;
  end;
  code := HIT;
  l := 0;
  hitw := 2;
  if inreg.valid then
    l := inreg.line;
    for w: way_t do
      if hit_in(r, l, w) then hitw := w; end;
    end;
  end;

  if inreg.valid then
  switch inreg.kind
  case K_READ, K_WRITE:
    if fill_match(l) | wb_match(l) | retried_recently(l) then
      code := RETRY;
    elsif hitw != 2 then
      if inreg.kind = K_WRITE then
        data[hitw] := req[inreg.id].wdata;
        r[hitw].dirty := true;
        respond(inreg.id, 0);
      else
        respond(inreg.id, data[hitw]);
      end;
    else
      v := victim(r);
      free_e := 2;
      for f: ent_t do
        if !fill[f].busy then free_e := f; end;
      end;
      if v = 2 | free_e = 2 then
        code := RETRY;
      elsif r[v].valid & r[v].dirty & wb_count = LB then
        code := RETRY;
      else
        if way_locked(v) then error "locked way chosen as victim"; end;
        code := MISS;
        e := free_e;
        if r[v].valid & r[v].dirty then
          push_wb(r[v].tag, data[v]);
        end;
        if VICTIM_AT_MISS then
          undefine r[v];
          r[v].valid := false;
        end;
        fill[e].busy := true;
        fill[e].line := l;
        fill[e].way := v;
        fill[e].id := inreg.id;
        fill[e].write := inreg.kind = K_WRITE;
        fill[e].no_inst := false;
        fill[e].installed := false;
        fill[e].landing := false;
        fill[e].forwarded := false;
        if inreg.kind = K_WRITE then
          fill[e].beats := 2;
          fill[e].data := req[inreg.id].wdata;
        else
          fill[e].beats := 0;
          fill[e].rd_issued := false;
          fill[e].served := false;
        end;
      end;
    end;

  case K_SNP_CLEAN, K_SNP_INV:
    if wb_match(l) then
      code := WB;
    elsif fill_match(l) then
      for f: ent_t do
        if fill[f].busy & fill[f].line = l & !fill[f].installed then
          if fill[f].write then
            code := RETRY;
          else
            code := ABSENT;
            if inreg.kind = K_SNP_INV then
              fill[f].no_inst := true;
              if fill[f].forwarded then clear_fill(f); end;
            end;
          end;
        end;
      end;
    elsif hitw = 2 then
      code := ABSENT;
    elsif r[hitw].dirty & wb_count = LB then
      code := RETRY;
    else
      if r[hitw].dirty then
        push_wb(l, data[hitw]);
        code := WB;
      end;
      r[hitw].dirty := false;
      if inreg.kind = K_SNP_INV then
        undefine r[hitw];
        r[hitw].valid := false;
      end;
    end;

  case K_INSTALL:
    e := inreg.ent;
    v := fill[e].way;
    if way_locked(v) then error "ordinary line installed in a locked way"; end;
    if r[v].valid then error "install overwrote a valid line"; end;
    r[v].valid := true;
    r[v].dirty := fill[e].write;
    r[v].tag := fill[e].line;
    data[v] := fill[e].data;
    if FILL_STOPS_AT_CMP then
      fill[e].installed := true;
      if fill[e].forwarded then clear_fill(e); end;
    else
      fill[e].landing := true;
    end;

  case K_FLUSH:
    -- one dirty way per slot, clean ones dropped
    e := 0;
    for w: way_t do
      if r[w].valid & ((w = 0 & (car = C_FLUSH | car = C_TFLUSH)) | r[w].tag = W) then
        if !r[w].dirty then
          undefine r[w];
          r[w].valid := false;
        elsif e = 0 & wb_count < LB then
          push_wb(r[w].tag, data[w]);
          undefine r[w];
          r[w].valid := false;
          e := 1;
        else
          code := AGAIN;
        end;
      end;
    end;

  case K_INIT:
    if r[0].valid then error "CAR_INIT overwrote a valid line"; end;
    r[0].valid := true;
    r[0].dirty := CAR_INIT_DIRTY;
    r[0].tag := W;
    data[0] := 0;
  end;
  end;

  -- forward in a granted slot
  if inreg.grant then
    e := 0;
    for f: ent_t do
      if e = 0 & forward_ready(f) then
        if fill[f].write then
          respond(fill[f].id, 0);
        else
          respond(fill[f].id, fill[f].data);
        end;
        fill[f].forwarded := true;
        if fill[f].installed | fill[f].no_inst then clear_fill(f); end;
        e := 1;
      end;
    end;
  end;

  -- retry history
  shift_history(code = RETRY, l);

  new_row := r;
end;

-- ----------------------------------------------------------------------------
-- Top: outcomes reach the issue logic TOP_DELAY slots after compare
-- ----------------------------------------------------------------------------

procedure top_outcome(o: res_r);
var i: id_t;
begin
  if !o.valid then return; end;
  switch o.kind
  case K_READ, K_WRITE:
    i := o.id;
    if RETRY_IN_PLACE & rq_flight & retry_q[0] = i then
      -- the head keeps its place until it stops retrying
      rq_flight := false;
      if o.code != RETRY then
        if rq_count = 2 then retry_q[0] := retry_q[1]; end;
        undefine retry_q[rq_count - 1];
        rq_count := rq_count - 1;
      end;
      if o.code = RETRY then
        req[i].st := R_RETRY;
      elsif o.code = MISS then
        req[i].st := R_FILL;
      end;
      return;
    end;
    if !req[i].busy then return; end;
    if o.code = RETRY then
      req[i].st := R_RETRY;
      retry_q[rq_count] := i;
      rq_count := rq_count + 1;
    elsif o.code = MISS then
      req[i].st := R_FILL;
    end;
  case K_SNP_CLEAN, K_SNP_INV:
    if o.code = RETRY then
      s_st := S_RETRY;
    elsif o.code = WB & wb_match(s_line) then
      s_st := S_WB;
    else
      s_st := S_DONE;
    end;
  case K_FLUSH:
    if o.code = HIT then
      if car = C_FLUSH then car := C_INIT; else car := C_TDRAIN; end;
    end;
    car_sent := false;
  case K_INIT:
    locked := true;
    pending := false;
    car := C_OPEN;
    car_sent := false;
  end;
end;

function join_retry(i: id_t): boolean;
begin
  return exists k: id_t do k < rq_count & req[retry_q[k]].line = req[i].line end;
end;

-- oldest request not yet issued
function new_request(): 0..2;
var r: 0..2;
begin
  r := 2;
  for k: id_t do
    if r = 2 & k < a_count then
      if req[arrival[k]].st = R_WAIT then r := arrival[k]; end;
    end;
  end;
  return r;
end;

-- The top's choice for the next slot: 0 empty, 1 port lookup (snoop, retry,
-- CAR or new request by priority), 2 forward grant in an empty slot.
procedure load_slot(choice: 0..2);
var i: 0..2;
begin
  undefine inreg;
  inreg.valid := false;
  inreg.grant := false;

  if hold() then
    for e: ent_t do
      if !inreg.valid & install_ready(e) then
        inreg.valid := true;
        inreg.kind := K_INSTALL;
        inreg.ent := e;
        inreg.line := fill[e].line;
      end;
    end;
    inreg.grant := choice = 2 & forward_waiting();
    return;
  end;

  if choice = 2 then
    inreg.grant := forward_waiting();
    return;
  end;
  if choice = 0 | !init_done then return; end;

  if s_busy & (s_st = S_WAIT | s_st = S_RETRY) then
    inreg.valid := true;
    if s_inv then inreg.kind := K_SNP_INV; else inreg.kind := K_SNP_CLEAN; end;
    inreg.line := s_line;
    s_st := S_FLIGHT;
    return;
  end;

  if rq_count > 0 & RETRY_IN_PLACE & !rq_flight then
    i := retry_q[0];
    rq_flight := true;
  elsif rq_count > 0 & !RETRY_IN_PLACE then
    i := retry_q[0];
    if rq_count = 2 then retry_q[0] := retry_q[1]; end;
    undefine retry_q[rq_count - 1];
    rq_count := rq_count - 1;
  elsif (car = C_FLUSH | car = C_INIT | car = C_TFLUSH) & !car_sent then
    inreg.valid := true;
    if car = C_INIT then inreg.kind := K_INIT; else inreg.kind := K_FLUSH; end;
    inreg.line := W;
    car_sent := true;
    return;
  else
    i := new_request();
    while i != 2 & join_retry(i) do
      req[i].st := R_RETRY;
      retry_q[rq_count] := i;
      rq_count := rq_count + 1;
      i := new_request();
    end;
  end;

  if i != 2 then
    inreg.valid := true;
    if req[i].write then inreg.kind := K_WRITE; else inreg.kind := K_READ; end;
    inreg.line := req[i].line;
    inreg.id := i;
    req[i].st := R_FLIGHT;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

rule "clock, odd edge: tag read"
  phase = 1
==>
begin
  if inreg.valid then
    latch := row;
  end;
  phase := 0;
end;

ruleset choice: 0..2 do
rule "clock, even edge"
  phase = 0
==>
var code: code_t; o: res_r; new_row: row_t;
begin
  -- sweep write
  if !init_done then
    for w: way_t do
      undefine row[w];
      row[w].valid := false;
    end;
    init_done := true;

    -- Without the CAR sequence, way 0 is taken as locked for the window from
    -- the start, which leaves one way for ordinary lines and forces evictions.
    if !CAR_ON then
      row[0].valid := true;
      row[0].dirty := false;
      row[0].tag := W;
      data[0] := 0;
      locked := true;
      car := C_OPEN;
    end;
  end;

  -- compare of the lookup sampled at the odd edge
  undefine o;
  o.valid := false;
  undefine new_row;
  if inreg.valid | inreg.grant then
    compare(code, new_row);
  end;
  if inreg.valid then
    o.valid := true;
    o.kind := inreg.kind;
    o.code := code;
    if inreg.kind = K_READ | inreg.kind = K_WRITE then o.id := inreg.id; end;
  end;

  -- row write of the previous compare lands
  if pend_ok then
    row := pend_row;
    for e: ent_t do
      if fill[e].busy & fill[e].landing & !fill[e].installed then
        fill[e].installed := true;
        if fill[e].forwarded then clear_fill(e); end;
      end;
    end;
  end;
  pend_ok := inreg.valid;
  if pend_ok then
    pend_row := new_row;
  else
    undefine pend_row;
  end;
  if !inreg.valid & !inreg.grant then
    shift_history(false, 0);
  end;
  undefine latch;

  -- outcomes travel to the top
  top_outcome(outcome[TOP_DELAY - 1]);
  for a: age_t do
    if TOP_DELAY - 1 - a > 0 then
      outcome[TOP_DELAY - 1 - a] := outcome[TOP_DELAY - 2 - a];
    end;
  end;
  outcome[0] := o;

  -- memory reads for misses the scoreboard has, held while a snoop of the
  -- line is not yet answered
  for e: ent_t do
    if fill[e].busy & !fill[e].write & !fill[e].rd_issued & req[fill[e].id].st = R_FILL
       & !(MEM_RD_HOLD & s_busy & s_line = fill[e].line) then
      fill[e].rd_issued := true;
      fill[e].behind := owned[fill[e].line] & !(s_busy & s_line = fill[e].line);
    end;
  end;

  -- next slot
  load_slot(choice);
  phase := 1;
end;
end;

-- ----------------------------------------------------------------------------
-- Requester, memory and snoop source
-- ----------------------------------------------------------------------------

ruleset i: id_t; l: 0..1; wr: boolean do
rule "core request"
  init_done & !req[i].busy & !(owned[l] & wr)
==>
begin
  req[i].busy := true;
  req[i].write := wr;
  req[i].line := l;
  req[i].st := R_WAIT;
  for v: val_t do
    req[i].seen[v] := false;
  end;
  arrival[a_count] := i;
  a_count := a_count + 1;
  if wr then
    req[i].wdata := next_val(latest[l]);
    latest[l] := req[i].wdata;
  else
    req[i].expect := latest[l];
  end;
end;
end;

-- A read issued after an invalidating snoop was answered waits in the
-- fabric until the snoop source has written or released the line.
ruleset e: ent_t do
rule "memory serves read"
  fill[e].busy & !fill[e].write & fill[e].rd_issued & !fill[e].served
  & !(FABRIC_ORDER & fill[e].behind)
==>
begin
  fill[e].served := true;
  fill[e].data := mem[fill[e].line];
end;

-- both beats in one step, since only the second one matters to the bank
rule "fill"
  fill[e].busy & !fill[e].write & fill[e].served & fill[e].beats < 2
==>
begin
  fill[e].beats := 2;
end;
end;

-- both beats and wb_done in one step
rule "writeback"
  wb_count > 0
==>
var e: ent_t;
begin
  e := wb_order[0];
  mem[wb[e].line] := wb[e].data;
  if s_busy & s_st = S_WB & s_line = wb[e].line then
    s_st := S_DONE;
  end;
  undefine wb[e];
  wb[e].busy := false;
  if wb_count = 2 then wb_order[0] := wb_order[1]; end;
  undefine wb_order[wb_count - 1];
  wb_count := wb_count - 1;
end;

ruleset l: X..X; inv: boolean do
rule "snoop issue"
  SNOOPS_ON & init_done & !s_busy & !owned[l] & !write_pending(l)
==>
begin
  s_busy := true;
  s_inv := inv;
  s_line := l;
  s_st := S_WAIT;
  if inv then
    owned[l] := true;
  end;
end;
end;

rule "snoop response"
  s_busy & s_st = S_DONE
==>
begin
  if s_inv & llc_copy(s_line) then
    error "a copy survived an invalidating snoop";
  end;
  s_busy := false;
  undefine s_inv;
  undefine s_line;
  undefine s_st;
end;

procedure release_line(l: line_t);
begin
  owned[l] := false;
  for e: ent_t do
    if fill[e].busy & !fill[e].write & fill[e].rd_issued & fill[e].line = l then
      fill[e].behind := false;
    end;
  end;
end;

ruleset l: 0..1 do
rule "snoop source writes memory"
  owned[l] & !(s_busy & s_line = l) & !write_pending(l)
==>
begin
  if llc_copy(l) | wb_match(l) then
    error "memory written by another agent while the bank holds the line";
  end;
  mem[l] := next_val(latest[l]);
  latest[l] := mem[l];
  for i: id_t do
    if req[i].busy & req[i].line = l & !req[i].write & req[i].expect != mem[l] then
      req[i].seen[mem[l]] := true;
    end;
  end;
  release_line(l);
end;

rule "snoop source releases line"
  owned[l] & !(s_busy & s_line = l)
==>
begin
  release_line(l);
end;
end;

-- ----------------------------------------------------------------------------
-- CAR controller (window way 0)
-- ----------------------------------------------------------------------------

rule "CAR enable"
  CAR_ON & init_done & car = C_IDLE & car_count < CAR_CYCLES
==>
begin
  car_count := car_count + 1;
  pending := true;
  car := C_DRAIN;
end;

rule "CAR enable drained"
  car = C_DRAIN & (!ENABLE_DRAIN | !reserved(0))
==>
begin
  car := C_FLUSH;
end;

rule "CAR teardown"
  CAR_ON & car = C_OPEN
==>
begin
  car := C_TFLUSH;
end;

rule "CAR released"
  car = C_TDRAIN & !reserved(0)
==>
begin
  locked := false;
  car := C_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function copies(l: line_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for w: way_t do
    if row[w].valid & row[w].tag = l then n := n + 1; end;
  end;
  for e: ent_t do
    if fill[e].busy & fill[e].line = l & !fill[e].installed & !fill[e].landing
       & !fill[e].no_inst then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "one copy of a line"
  !init_done | pend_ok | forall l: line_t do copies(l) <= 1 end;

invariant "locked way holds only its window line"
  !locked | (row[0].valid & row[0].tag = W) | pend_ok | car = C_TDRAIN | car = C_TFLUSH;

invariant "cached data is the latest"
  !init_done
  | forall w: way_t do
      !row[w].valid | row[w].tag = W | write_pending(row[w].tag)
      | data[w] = latest[row[w].tag]
    end;

invariant "memory holds the latest data when no dirty copy exists"
  forall l: 0..1 do
    write_pending(l) | dirty_copy(l) | mem[l] = latest[l]
  end;

liveness "every request and snoop is answered"
  !LIVENESS_ON
  | ((forall i: id_t do !req[i].busy end) & !s_busy & (car = C_IDLE | car = C_OPEN));
