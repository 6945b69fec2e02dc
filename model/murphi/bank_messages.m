-- ============================================================================
-- bank_messages.m : lane bank ownership protocol as messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  BANKS      : 4;
  SPAN_MAX   : 3;
  ROWS_MIN   : 1;
  ROWS_MAX   : 2;
  B0_MAX     : 2;
  STEP_MAX   : 1;
  EXTRA_MAX  : 1;
  NMAX       : 5;
  ROW_LO     : -1;
  ROW_HI     : 1;
  STEPS      : STEP_MAX + 1;
  CAP        : 2;
  DEPTH_W    : 2;
  DEPTH_R    : 1;

  -- Each switch set to false brings back one fault that the check found.
  ROW_TAG_RELEASE : true;
  CLOSE_RELEASED  : true;
  FIRST_ROW_FIT   : true;
  WAIT_STRIP_FREE : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  bank_t   : 0..BANKS-1;
  tag_t    : 0..1;
  strip_t  : 0..3;
  row_t    : 0..NMAX-1;
  nrow_t   : 0..NMAX;
  slot_t   : 0..SPAN_MAX-1;
  span_t   : 0..SPAN_MAX;
  orow_t   : 0..ROWS_MAX-1;
  refs_t   : 0..2;
  fill_t   : 0..CAP;

  state_t  : enum { FREE, FILLING, FULL };

  entry_t  : record
    st  : state_t;
    tag : tag_t;
    row : row_t;
  end;

  -- what a bank holds, for the data check
  cell_t   : record
    strip : strip_t;
    row   : row_t;
  end;

  table_t  : array [slot_t] of bank_t;

  plan_t   : record
    rows : 1..ROWS_MAX;
    b    : array [orow_t] of nrow_t;
    src  : nrow_t;
    refs : refs_t;
  end;

  kind_t   : enum { ALLOC, GRANT, ROW_FULL, STRIP_START, STRIP_OK,
                    ROW_GO,
                    ROW_START, STRIP_DONE, STRIP_FREED };

  msg_t    : record
    kind  : kind_t;
    tag   : tag_t;
    bank  : bank_t;
    row   : row_t;
    n     : span_t;
    table : table_t;
    strip : strip_t;
    j     : orow_t;
    last  : boolean;
  end;

  chan_t   : record
    count : fill_t;
    m     : array [0..CAP-1] of msg_t;
  end;

  wstate_t : enum { W_STRIP, W_WAIT_OK, W_ROW, W_WAIT_GRANT, W_FILL };
  gstate_t : enum { G_NEXT, G_HAVE };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- bank map and line buffer
  map      : array [bank_t] of entry_t;
  closed   : array [tag_t] of boolean;
  data     : array [bank_t] of cell_t;

  -- strips as software and the renderer set them up
  plan     : array [strip_t] of plan_t;

  -- writer
  w_st     : wstate_t;
  w_tag    : tag_t;
  w_strip  : strip_t;
  w_row    : nrow_t;
  w_left   : nrow_t;
  w_bank   : bank_t;
  w_begun  : boolean;

  -- reader, go side
  g_st     : gstate_t;
  g_tag    : tag_t;
  g_strip  : strip_t;
  g_j      : orow_t;
  g_table  : table_t;
  g_frees  : 0..3;

  -- reader, run side
  r_busy   : boolean;
  r_row    : msg_t;
  r_seen   : boolean;
  r_strip  : strip_t;
  r_j      : orow_t;
  r_last   : boolean;

  -- channels, named sender then receiver
  wm       : chan_t;
  mw       : chan_t;
  mg       : chan_t;
  gr       : chan_t;
  rm       : chan_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

procedure Send(var c : chan_t; m : msg_t);
begin
  assert c.count < CAP "channel overflow";
  c.m[c.count] := m;
  c.count := c.count + 1;
end;

procedure Pop(var c : chan_t);
begin
  for i := 0 to CAP - 2 do
    c.m[i] := c.m[i + 1];
  endfor;
  undefine c.m[CAP - 1];
  c.count := c.count - 1;
end;

function Next(s : strip_t) : strip_t;
begin
  return (s + 1) % 4;
end;

function SetLo(p : plan_t; j : orow_t) : nrow_t;
begin
  if p.b[j] + ROW_LO < 0 then
    return 0;
  endif;
  return p.b[j] + ROW_LO;
end;

function SetRows(p : plan_t; j : orow_t) : span_t;
begin
  return p.b[j] + ROW_HI - SetLo(p, j) + 1;
end;

-- A free bank's contents are of no use, so they are dropped with it.
procedure Free(b : bank_t);
begin
  map[b].st := FREE;
  undefine map[b].tag;
  undefine map[b].row;
  undefine data[b];
end;

procedure Drop(s : strip_t);
begin
  if plan[s].refs = 1 then
    undefine plan[s];
  else
    plan[s].refs := plan[s].refs - 1;
  endif;
end;

-- a row that has been granted its banks and not yet finished
function HeldOk(tag : tag_t; lo : row_t; n : span_t; t : table_t;
                strip : strip_t) : boolean;
begin
  for k : slot_t do
    if k < n then
      if map[t[k]].st != FULL then
        return false;
      endif;
      if map[t[k]].tag != tag | map[t[k]].row != lo + k then
        return false;
      endif;
      if isundefined(data[t[k]].strip) then
        return false;
      endif;
      if data[t[k]].strip != strip | data[t[k]].row != lo + k then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function Held(b : bank_t) : boolean;
begin
  if g_st = G_HAVE then
    for k : slot_t do
      if k < SetRows(plan[g_strip], g_j) & g_table[k] = b then
        return true;
      endif;
    endfor;
  endif;
  for i := 0 to CAP - 1 do
    if i < gr.count then
      for k : slot_t do
        if k < gr.m[i].n & gr.m[i].table[k] = b then
          return true;
        endif;
      endfor;
    endif;
  endfor;
  if r_busy then
    for k : slot_t do
      if k < r_row.n & r_row.table[k] = b then
        return true;
      endif;
    endfor;
  endif;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for b : bank_t do
    Free(b);
  endfor;
  closed[0] := false;
  closed[1] := false;
  undefine data;
  undefine plan;

  w_st    := W_STRIP;
  w_tag   := 0;
  w_strip := 3;
  undefine w_row;
  undefine w_left;
  undefine w_bank;
  w_begun := false;

  g_st    := G_NEXT;
  g_tag   := 1;
  g_strip := 0;
  g_j     := 0;
  undefine g_table;
  g_frees := 0;

  r_busy  := false;
  undefine r_row;
  r_seen  := false;
  undefine r_strip;
  undefine r_j;
  undefine r_last;

  wm.count := 0;
  undefine wm.m;
  mw.count := 0;
  undefine mw.m;
  mg.count := 0;
  undefine mg.m;
  gr.count := 0;
  undefine gr.m;
  rm.count := 0;
  undefine rm.m;
end;

-- ----------------------------------------------------------------------------
-- Software and renderer
-- ----------------------------------------------------------------------------

-- Each strip gets its output rows, row positions and row span, and the
-- number of source rows that the renderer delivers for it, which covers
-- the last row set and may run past it. The strip is planned when the
-- first of the writer and the go side reaches it.
function Wanted() : 0..4;
begin
  if w_st = W_STRIP & isundefined(plan[Next(w_strip)].rows) then
    return Next(w_strip);
  endif;
  if isundefined(plan[g_strip].rows) then
    return g_strip;
  endif;
  return 4;
end;

ruleset rows : 1..ROWS_MAX; steps : 0..STEPS*STEPS-1; b0 : 0..B0_MAX;
        extra : 0..EXTRA_MAX do
  rule "strip planned"
    Wanted() != 4
    & rows >= ROWS_MIN
    & (rows >= 2 | steps = 0)
    & (rows >= 3 | steps < STEPS)
    & b0 + steps % STEPS + steps / STEPS + ROW_HI + 1 + extra <= NMAX
    & (!FIRST_ROW_FIT | b0 + ROW_HI <= BANKS - 1)
  ==>
  var s : strip_t;
  begin
    s := Wanted();
    plan[s].rows := rows;
    plan[s].b[0] := b0;
    if rows >= 2 then
      plan[s].b[1] := b0 + steps % STEPS;
    endif;
    if rows >= 3 then
      plan[s].b[2] := b0 + steps % STEPS + steps / STEPS;
    endif;
    plan[s].src  := b0 + steps % STEPS + steps / STEPS + ROW_HI + 1 + extra;
    plan[s].refs := 2;
  end;
end;

-- ----------------------------------------------------------------------------
-- Writer
-- ----------------------------------------------------------------------------

rule "writer starts a strip"
  w_st = W_STRIP & !isundefined(plan[Next(w_strip)].rows) & wm.count < DEPTH_W
==>
var m : msg_t;
begin
  if w_begun then
    Drop(w_strip);
  endif;
  w_begun := true;
  w_strip := Next(w_strip);
  w_tag   := 1 - w_tag;
  w_row   := 0;
  w_left  := plan[w_strip].src;
  undefine plan[w_strip].src;
  undefine m;
  m.kind := STRIP_START;
  m.tag  := w_tag;
  Send(wm, m);
  w_st := W_WAIT_OK;
end;

rule "writer starts a row"
  w_st = W_ROW & wm.count < DEPTH_W
==>
var m : msg_t;
begin
  undefine m;
  m.kind := ALLOC;
  m.tag  := w_tag;
  m.row  := w_row;
  Send(wm, m);
  w_st := W_WAIT_GRANT;
end;

rule "writer fills its bank"
  w_st = W_FILL & wm.count < DEPTH_W
==>
var m : msg_t;
begin
  assert map[w_bank].st = FILLING "writer writes a bank that it does not own";
  assert !Held(w_bank) "writer writes a bank that a row is reading";
  data[w_bank].strip := w_strip;
  data[w_bank].row   := w_row;
  undefine m;
  m.kind := ROW_FULL;
  m.bank := w_bank;
  Send(wm, m);
  undefine w_bank;
  w_row  := w_row + 1;
  w_left := w_left - 1;
  if w_left = 0 then
    undefine w_row;
    undefine w_left;
    w_st := W_STRIP;
  else
    w_st := W_ROW;
  endif;
end;

rule "writer receives"
  mw.count > 0
==>
var m : msg_t;
begin
  m := mw.m[0];
  Pop(mw);
  switch m.kind
  case STRIP_OK:
    if w_st != W_WAIT_OK then
      error "writer: unexpected strip grant";
    endif;
    w_st := W_ROW;
  case GRANT:
    if w_st != W_WAIT_GRANT then
      error "writer: unexpected bank grant";
    endif;
    w_bank := m.bank;
    w_st   := W_FILL;
  else
    error "writer: unexpected message";
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Bank map
-- ----------------------------------------------------------------------------

-- The writer's requests wait at the head of their channel, which is the
-- stall on src_ready.
rule "map allocates the lowest free bank"
  wm.count > 0 & wm.m[0].kind = ALLOC & mw.count < CAP
  & exists b : bank_t do map[b].st = FREE endexists
==>
var m : msg_t;
var pick : bank_t;
begin
  m := wm.m[0];
  Pop(wm);
  undefine pick;
  for b : bank_t do
    if isundefined(pick) & map[b].st = FREE then
      pick := b;
    endif;
  endfor;
  assert !Held(pick) "free bank still held by a row";
  map[pick].st  := FILLING;
  map[pick].tag := m.tag;
  map[pick].row := m.row;
  undefine m;
  m.kind := GRANT;
  m.bank := pick;
  Send(mw, m);
end;

rule "map marks a row full"
  wm.count > 0 & wm.m[0].kind = ROW_FULL
==>
var m : msg_t;
begin
  m := wm.m[0];
  Pop(wm);
  if map[m.bank].st != FILLING then
    error "map: row full for a bank that is not filling";
  endif;
  if CLOSE_RELEASED & closed[map[m.bank].tag] then
    Free(m.bank);
  else
    map[m.bank].st := FULL;
  endif;
end;

rule "map accepts a strip start"
  wm.count > 0 & wm.m[0].kind = STRIP_START & mw.count < CAP
  & !exists b : bank_t do
       map[b].st != FREE & map[b].tag = wm.m[0].tag
     endexists
==>
var m : msg_t;
begin
  m := wm.m[0];
  Pop(wm);
  closed[m.tag] := false;
  undefine m;
  m.kind := STRIP_OK;
  Send(mw, m);
end;

rule "map takes a release"
  rm.count > 0 & (rm.m[0].kind != STRIP_DONE | mg.count < CAP)
==>
var m : msg_t;
begin
  m := rm.m[0];
  Pop(rm);
  switch m.kind
  case ROW_START:
    for b : bank_t do
      if map[b].st != FREE & map[b].tag = m.tag & map[b].row < m.row then
        Free(b);
      endif;
    endfor;
  case STRIP_DONE:
    for b : bank_t do
      if map[b].st != FREE & map[b].tag = m.tag
         & (!CLOSE_RELEASED | map[b].st = FULL) then
        Free(b);
      endif;
    endfor;
    if CLOSE_RELEASED then
      closed[m.tag] := true;
    endif;
    undefine m;
    m.kind := STRIP_FREED;
    Send(mg, m);
  else
    error "map: unexpected message from the run side";
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Reader, go side
-- ----------------------------------------------------------------------------

-- row_ready and the slot table are read from the map. The first row of a
-- strip waits until the previous strip's release has reached the map,
-- which the scheduler's R + 32 gap gives.
function SlotTable(tag : tag_t; lo : nrow_t; n : span_t) : table_t;
var t : table_t;
begin
  undefine t;
  for k : slot_t do
    if k < n then
      for b : bank_t do
        if isundefined(t[k]) & map[b].st = FULL & map[b].tag = tag
           & map[b].row = lo + k then
          t[k] := b;
        endif;
      endfor;
    endif;
  endfor;
  return t;
end;

function RowReady(tag : tag_t; lo : nrow_t; n : span_t) : boolean;
var t : table_t;
begin
  t := SlotTable(tag, lo, n);
  for k : slot_t do
    if k < n & isundefined(t[k]) then
      return false;
    endif;
  endfor;
  return true;
end;

rule "go side sees row_ready"
  g_st = G_NEXT & !isundefined(plan[g_strip].rows)
  & (!WAIT_STRIP_FREE | g_j != 0 | g_frees = 0)
  & RowReady(g_tag, SetLo(plan[g_strip], g_j), SetRows(plan[g_strip], g_j))
==>
begin
  g_table := SlotTable(g_tag, SetLo(plan[g_strip], g_j),
                       SetRows(plan[g_strip], g_j));
  g_st    := G_HAVE;
end;

rule "go side receives"
  mg.count > 0
==>
var m : msg_t;
begin
  m := mg.m[0];
  Pop(mg);
  if m.kind != STRIP_FREED then
    error "go side: unexpected message";
  endif;
  if g_frees = 0 then
    error "go side: unexpected strip release";
  endif;
  g_frees := g_frees - 1;
end;

rule "go side issues row_go"
  g_st = G_HAVE & gr.count < DEPTH_R
==>
var m : msg_t;
var p : plan_t;
begin
  p := plan[g_strip];
  undefine m;
  m.kind  := ROW_GO;
  m.tag   := g_tag;
  m.row   := SetLo(p, g_j);
  m.n     := SetRows(p, g_j);
  m.table := g_table;
  m.strip := g_strip;
  m.j     := g_j;
  m.last  := g_j = p.rows - 1;
  Send(gr, m);
  undefine plan[g_strip].b[g_j];
  undefine g_table;
  g_st := G_NEXT;
  if m.last then
    Drop(g_strip);
    g_strip := Next(g_strip);
    g_tag   := 1 - g_tag;
    g_j     := 0;
    g_frees := g_frees + 1;
  else
    g_j := g_j + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Reader, run side
-- ----------------------------------------------------------------------------

rule "run side starts a row"
  !r_busy & gr.count > 0 & rm.count < DEPTH_R
==>
var m : msg_t;
var rel : msg_t;
begin
  m := gr.m[0];
  Pop(gr);
  if m.kind != ROW_GO then
    error "run side: unexpected message";
  endif;

  -- rows issued in order, strip by strip
  if !r_seen then
    assert m.strip = 0 & m.j = 0 "first row is not row 0 of strip 0";
  elsif r_last then
    assert m.strip = Next(r_strip) & m.j = 0 "strip does not start at row 0";
  else
    assert m.strip = r_strip & m.j = r_j + 1 "row issued out of order";
  endif;

  undefine rel;
  rel.kind := ROW_START;
  if ROW_TAG_RELEASE then
    rel.tag := m.tag;
  else
    rel.tag := g_tag;
  endif;
  rel.row := m.row;
  Send(rm, rel);
  r_row  := m;
  r_busy := true;
end;

rule "run side reads its row set and ends the row"
  r_busy & (!r_row.last | rm.count < DEPTH_R)
==>
var m : msg_t;
begin
  assert HeldOk(r_row.tag, r_row.row, r_row.n, r_row.table, r_row.strip)
    "row reads a bank that does not hold its source row";
  r_seen  := true;
  r_strip := r_row.strip;
  r_j     := r_row.j;
  r_last  := r_row.last;
  if r_row.last then
    undefine m;
    m.kind := STRIP_DONE;
    m.tag  := r_row.tag;
    Send(rm, m);
  endif;
  undefine r_row;
  r_busy := false;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "go side holds only full banks of its rows"
  g_st != G_HAVE
  | HeldOk(g_tag, SetLo(plan[g_strip], g_j), SetRows(plan[g_strip], g_j),
           g_table, g_strip);

invariant "issued rows hold only full banks of their rows"
  forall i : 0..CAP-1 do
    i >= gr.count
    | HeldOk(gr.m[i].tag, gr.m[i].row, gr.m[i].n, gr.m[i].table, gr.m[i].strip)
  endforall;

invariant "running row holds only full banks of its rows"
  !r_busy | HeldOk(r_row.tag, r_row.row, r_row.n, r_row.table, r_row.strip);

invariant "at most one bank filling"
  forall a : bank_t do forall b : bank_t do
    a = b | map[a].st != FILLING | map[b].st != FILLING
  endforall endforall;

invariant "no source row in two banks"
  forall a : bank_t do forall b : bank_t do
    a = b | map[a].st = FREE | map[b].st = FREE
    | map[a].tag != map[b].tag | map[a].row != map[b].row
  endforall endforall;

liveness "rows keep being issued" g_st = G_HAVE;
liveness "source rows keep being written" w_st = W_FILL;
