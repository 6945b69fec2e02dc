-- ============================================================================
-- bank_pipeline.m : lane bank map and reader, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes, timing and rule switches
-- ----------------------------------------------------------------------------

const
  BANKS      : 4;
  SPAN_MAX   : 3;
  ROWS_MIN   : 1;
  ROWS_MAX   : 3;
  B0_MAX     : 2;
  STEP_MAX   : 1;
  EXTRA_MAX  : 1;
  NMAX       : 5;
  ROW_LO     : -1;
  ROW_HI     : 1;
  STEPS      : STEP_MAX + 1;

  -- Timing scaled from 512 cycles per source row, R >= 16 cycles per output
  -- row, the first read slot at E + 20 and the strip gap of R + 32.
  WORDS      : 2;
  COLS       : 2;
  START      : 3;
  STRIP_GAP  : 4;
  INFLIGHT   : 3;
  SINCE_MAX  : COLS + STRIP_GAP;

  -- Each switch set to false brings back one fault that the check found.
  RELEASE_AT_SLOT : true;
  CLOSE_RELEASED  : true;
  CLOSE_SAME_EDGE : true;
  FIRST_ROW_FIT   : true;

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
  word_t   : 0..WORDS-1;
  age_t    : 0..START+COLS;
  fl_t     : 0..INFLIGHT-1;
  nfl_t    : 0..INFLIGHT;

  state_t  : enum { FREE, FILLING, FULL };

  entry_t  : record
    st  : state_t;
    tag : tag_t;
    row : row_t;
  end;

  cell_t   : record
    strip : strip_t;
    row   : row_t;
  end;

  table_t  : array [slot_t] of bank_t;

  plan_t   : record
    rows : 1..ROWS_MAX;
    b    : array [orow_t] of nrow_t;
    src  : nrow_t;
    refs : 0..2;
  end;

  -- a row between its row_go and the release after its last read slot
  issued_t : record
    age   : age_t;
    tag   : tag_t;
    lo    : row_t;
    n     : span_t;
    table : table_t;
    strip : strip_t;
    j     : orow_t;
    last  : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- bank map tables and line buffer
  map      : array [bank_t] of entry_t;
  closed   : array [tag_t] of boolean;
  data     : array [bank_t] of cell_t;

  plan     : array [strip_t] of plan_t;

  -- writer
  w_tag    : tag_t;
  w_strip  : strip_t;
  w_begun  : boolean;
  w_row    : nrow_t;
  w_left   : nrow_t;
  w_word   : word_t;
  w_bank   : bank_t;

  -- go side and scheduler
  g_tag    : tag_t;
  g_strip  : strip_t;
  g_j      : orow_t;
  g_ready  : boolean;
  since    : 0..SINCE_MAX;

  -- run side, oldest row first
  fl_count : nfl_t;
  fl       : array [fl_t] of issued_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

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

procedure Drop(s : strip_t);
begin
  if plan[s].refs = 1 then
    undefine plan[s];
  else
    plan[s].refs := plan[s].refs - 1;
  endif;
end;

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

function Complete(t : table_t; n : span_t) : boolean;
begin
  for k : slot_t do
    if k < n & isundefined(t[k]) then
      return false;
    endif;
  endfor;
  return true;
end;

function HeldOk(r : issued_t) : boolean;
begin
  for k : slot_t do
    if k < r.n then
      if map[r.table[k]].st != FULL then
        return false;
      endif;
      if map[r.table[k]].tag != r.tag | map[r.table[k]].row != r.lo + k then
        return false;
      endif;
      if isundefined(data[r.table[k]].strip) then
        return false;
      endif;
      if data[r.table[k]].strip != r.strip
         | data[r.table[k]].row != r.lo + k then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function Held(b : bank_t) : boolean;
begin
  for i : fl_t do
    if i < fl_count then
      for k : slot_t do
        if k < fl[i].n & fl[i].table[k] = b then
          return true;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

function Wanted() : 0..4;
begin
  if w_left = 0 & isundefined(plan[Next(w_strip)].rows) then
    return Next(w_strip);
  endif;
  if isundefined(plan[g_strip].rows) then
    return g_strip;
  endif;
  return 4;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for b : bank_t do
    map[b].st := FREE;
    undefine map[b].tag;
    undefine map[b].row;
  endfor;
  closed[0] := false;
  closed[1] := false;
  undefine data;
  undefine plan;

  w_tag   := 0;
  w_strip := 3;
  w_begun := false;
  undefine w_row;
  w_left  := 0;
  w_word  := 0;
  undefine w_bank;

  g_tag   := 1;
  g_strip := 0;
  g_j     := 0;
  g_ready := false;
  since   := SINCE_MAX;

  fl_count := 0;
  undefine fl;
end;

-- ----------------------------------------------------------------------------
-- Strip set-up
-- ----------------------------------------------------------------------------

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
-- One clock edge
-- ----------------------------------------------------------------------------

-- Every unit reads the registers as they stand before the edge, and the map
-- takes all its updates at the edge. The renderer offers a beat or not, and
-- the scheduler may hold a ready row (grid, enable, other lanes, commit).
ruleset beat : boolean; go : boolean do
  rule "clock edge"
    Wanted() = 4
  ==>
  var nmap    : array [bank_t] of entry_t;
  var nclosed : array [tag_t] of boolean;
  var closing : array [tag_t] of boolean;
  var pick    : bank_t;
  var take    : boolean;
  var t       : table_t;
  var p       : plan_t;
  var r       : issued_t;
  var keep    : nfl_t;
  begin
    nmap    := map;
    nclosed := closed;
    closing[0] := false;
    closing[1] := false;

    -- run side releases
    for i : fl_t do
      if i < fl_count then
        if (RELEASE_AT_SLOT & fl[i].age = START)
           | (!RELEASE_AT_SLOT & fl[i].age = 0) then
          for b : bank_t do
            if map[b].st = FULL & map[b].tag = fl[i].tag
               & map[b].row < fl[i].lo then
              nmap[b].st := FREE;
              undefine nmap[b].tag;
              undefine nmap[b].row;
            endif;
          endfor;
        endif;
        if fl[i].age = START + COLS - 1 & fl[i].last then
          for b : bank_t do
            if map[b].st = FULL & map[b].tag = fl[i].tag then
              nmap[b].st := FREE;
              undefine nmap[b].tag;
              undefine nmap[b].row;
            elsif !CLOSE_RELEASED & map[b].st = FILLING
                  & map[b].tag = fl[i].tag then
              nmap[b].st := FREE;
              undefine nmap[b].tag;
              undefine nmap[b].row;
            endif;
          endfor;
          if CLOSE_RELEASED then
            nclosed[fl[i].tag] := true;
            closing[fl[i].tag] := true;
          endif;
        endif;
      endif;
    endfor;

    -- writer
    undefine pick;
    for b : bank_t do
      if isundefined(pick) & map[b].st = FREE then
        pick := b;
      endif;
    endfor;
    take := false;
    if beat & w_left != 0 & w_word != 0 then
      take := true;
    elsif beat & w_left != 0 & !isundefined(pick) then
      take := true;
    elsif beat & w_left = 0 & !isundefined(pick)
          & !exists b : bank_t do
               map[b].st != FREE & map[b].tag = 1 - w_tag
             endexists then
      -- a strip start waits until its tag is clear
      if w_begun then
        Drop(w_strip);
      endif;
      w_begun := true;
      w_strip := Next(w_strip);
      w_tag   := 1 - w_tag;
      w_row   := 0;
      w_left  := plan[w_strip].src;
      undefine plan[w_strip].src;
      nclosed[w_tag] := false;
      take := true;
    endif;
    if take & w_word = 0 then
      assert !Held(pick) "free bank still held by an issued row";
      w_bank := pick;
      nmap[pick].st  := FILLING;
      nmap[pick].tag := w_tag;
      nmap[pick].row := w_row;
    endif;

    if take then
      assert !Held(w_bank) "writer writes a bank that an issued row reads";
      assert w_word = 0 | map[w_bank].st = FILLING
        "writer writes a bank that it does not own";
      data[w_bank].strip := w_strip;
      data[w_bank].row   := w_row;
      if w_word = WORDS - 1 then
        if nmap[w_bank].st != FILLING then
          error "row completes in a bank that is not filling";
        endif;
        if CLOSE_RELEASED
           & (closed[w_tag] | (CLOSE_SAME_EDGE & closing[w_tag])) then
          nmap[w_bank].st := FREE;
          undefine nmap[w_bank].tag;
          undefine nmap[w_bank].row;
        else
          nmap[w_bank].st := FULL;
        endif;
        undefine w_bank;
        w_word := 0;
        w_row  := w_row + 1;
        w_left := w_left - 1;
        if w_left = 0 then
          undefine w_row;
        endif;
      else
        w_word := w_word + 1;
      endif;
    endif;

    -- ages advance, and rows past their release leave
    keep := 0;
    for i : fl_t do
      if i < fl_count then
        if fl[i].age < START + COLS - 1 then
          r := fl[i];
          r.age := r.age + 1;
          fl[keep] := r;
          keep := keep + 1;
        endif;
      endif;
    endfor;
    for i : fl_t do
      if i >= keep then
        undefine fl[i];
      endif;
    endfor;
    fl_count := keep;

    -- go side, from the registered row_ready and the map before the edge
    p := plan[g_strip];
    if go & g_ready
       & ((g_j != 0 & since >= COLS) | since >= COLS + STRIP_GAP) then
      t := SlotTable(g_tag, SetLo(p, g_j), SetRows(p, g_j));
      assert Complete(t, SetRows(p, g_j)) "row_go for a row set not yet full";
      assert fl_count < INFLIGHT "too many rows in flight";
      r.age   := 0;
      r.tag   := g_tag;
      r.lo    := SetLo(p, g_j);
      r.n     := SetRows(p, g_j);
      r.table := t;
      r.strip := g_strip;
      r.j     := g_j;
      r.last  := g_j = p.rows - 1;
      fl[fl_count] := r;
      fl_count := fl_count + 1;
      since := 0;
      undefine plan[g_strip].b[g_j];
      if r.last then
        Drop(g_strip);
        g_strip := Next(g_strip);
        g_tag   := 1 - g_tag;
        g_j     := 0;
      else
        g_j := g_j + 1;
      endif;
      g_ready := false;
    else
      if since < SINCE_MAX then
        since := since + 1;
      endif;
      if !isundefined(p.rows) then
        g_ready := Complete(SlotTable(g_tag, SetLo(p, g_j), SetRows(p, g_j)),
                            SetRows(p, g_j));
      endif;
    endif;

    map    := nmap;
    closed := nclosed;
    for b : bank_t do
      if map[b].st = FREE then
        undefine data[b];
      endif;
    endfor;
  end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "issued rows hold only full banks of their rows"
  forall i : fl_t do
    i >= fl_count | HeldOk(fl[i])
  endforall;

invariant "rows issued in order"
  forall i : fl_t do
    i + 1 >= fl_count
    | (fl[i].last & fl[i+1].j = 0 & fl[i+1].strip = Next(fl[i].strip))
    | (!fl[i].last & fl[i+1].j = fl[i].j + 1 & fl[i+1].strip = fl[i].strip)
  endforall;

invariant "at most one bank filling"
  forall a : bank_t do forall b : bank_t do
    a = b | map[a].st != FILLING | map[b].st != FILLING
  endforall endforall;

invariant "no source row in two banks"
  forall a : bank_t do forall b : bank_t do
    a = b | map[a].st = FREE | map[b].st = FREE
    | map[a].tag != map[b].tag | map[a].row != map[b].row
  endforall endforall;

liveness "rows keep being issued"
  fl_count > 0 & fl[fl_count - 1].age = 0;

liveness "source rows keep being written"
  w_word = 1;
