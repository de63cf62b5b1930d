-- ----------------------------------------------------------------------
-- bpa_pipe.m
-- Slice pipeline, cycle by cycle, with all tables
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes and rules
-- ======================================================================

-- The line is scaled from 15 handles, rows of 8 and marks 3 and 13 to
-- 10, 4, 1 and 7. The scaled marks keep three words above the high mark,
-- keep the high mark at least the low mark plus a row plus two, so that a
-- pool that has just refilled or spilled never meets the opposite mark,
-- and keep three words spare after a refill joined with a push at the
-- highest count it can meet. A row stays longer than the three cycles
-- that one spill can hold the spill path, as in the design, so a push
-- stream can outrun the spills only through a fault. The low mark is what
-- the scaling gives up: at 1 rather than 3, a refill held back by another
-- pool's refill makes a pop wait, where the design has a handle to spare.
const
  POOLS:     2;
  CAPACITY:  10;
  ROW:       4;
  LOW:       1;
  HIGH:      7;
  ROWS:      2;    -- backing rows of the slice
  QUOTA:     2;    -- backing rows one pool may hold
  PARK:      2;    -- replay queue entries
  QUEUE:     2;    -- pop response queue entries, and credits
  WAIT_MAX:  3;    -- cycles a pop may wait for a refill
  STALL_MAX: 2;    -- cycles in a row a lane may lose its port
  SNOOP_MAX: 12;   -- cycles a snoop may stay pending

  -- Each rule below is the adopted one. Setting it false brings back the
  -- reading that gave the counterexample of the same name in the models
  -- document, and make model runs each such variant to see it fail.
  SNOOP_WAITS_FOR_FILL:  true;   -- a snoop of a pool whose fill is taken waits for its write
  FILL_SPILLS_HIGH_LINE: true;   -- a fill at or above the high mark spills its top row
  SPILL_RETRY:           true;   -- a line at the high mark spills in any later cycle

-- ======================================================================
-- Types
-- ======================================================================

type
  Pool:  scalarset(POOLS);
  Word:  0..CAPACITY-1;
  Count: 0..CAPACITY;
  Depth: 0..QUOTA;

  -- A stored handle is a defined word. The slice never looks at a
  -- handle's value, so handles are not named: every move reads a defined
  -- place, leaves it undefined and writes an undefined one, and the
  -- checker stops on any read of an undefined place.
  Handle: enum { Stored };

  Row: array[0..ROW-1] of Handle;

  PoolState: enum { PoolI, PoolAcq, PoolOwn, PoolSnp };

  -- Last change of a pool's count: a refill or spill, each with at most
  -- the operation joined with it, or any other operation
  Move: enum { Operated, Refilled, Spilled };

  Header: record
    state: PoolState;
    count: Count;
    depth: Depth;
  end;

  Lane: enum { PopLane, PushLane };

  Request: record
    valid: boolean;
    pool:  Pool;
  end;

  -- wait counts the cycles a pop has waited for a refill
  Parked: record
    valid: boolean;
    lane:  Lane;
    pool:  Pool;
    wait:  0..WAIT_MAX;
  end;

  PopRequest: record
    valid: boolean;
    pool:  Pool;
    wait:  0..WAIT_MAX;
  end;

  PopResult: record
    valid:  boolean;
    pool:   Pool;
    handle: Handle;      -- undefined for EMPTY
  end;

  -- quiet is false once an operation has changed the count after the decision
  Refill: record
    valid: boolean;
    pool:  Pool;
    age:   1..2;
    row:   Row;
    quiet: boolean;
  end;

  Snoop: record
    valid: boolean;
    pool:  Pool;
    wait:  0..SNOOP_MAX;
  end;

  Fill: record
    valid: boolean;
    pool:  Pool;
    count: Count;
  end;

var
  header:     array[Pool] of Header;
  line:       array[Pool] of array[Word] of Handle;
  chain:      array[Pool] of array[0..QUOTA-1] of Row;
  pop_in:     PopRequest;
  push_in:    Request;
  park:       array[0..PARK-1] of Parked;             -- oldest first
  pop_m:      PopResult;
  push_m:     boolean;
  refill:     Refill;      -- one refill in flight in the slice
  flight:     Request;     -- spilled row on its way to the backing port
  spill_reg:  Request;     -- spilled row waiting for the backing port
  pop_fill:   0..QUEUE;     -- pop response queue
  held:       0..QUEUE;    -- pop responses the top holds
  stall:      array[Lane] of 0..STALL_MAX;
  snoop:      Snoop;
  fill:       Fill;
  at_home:    array[Pool] of boolean;   -- the home holds the valid line
  last_move:  array[Pool] of Move;
  inside:     0..40;                    -- handles stored, by the lanes' accounts

-- ======================================================================
-- Helpers
-- ======================================================================

function rows_in_use(): 0..POOLS*QUOTA;
var n: 0..POOLS*QUOTA;
begin
  n := 0;
  for p: Pool do
    n := n + header[p].depth;
  end;
  return n;
end;

function parked_in(lane: Lane): 0..PARK;
var n: 0..PARK;
begin
  n := 0;
  for i: 0..PARK-1 do
    if park[i].valid & park[i].lane = lane then
      n := n + 1;
    end;
  end;
  return n;
end;

function parked_for(p: Pool): boolean;
begin
  return exists i: 0..PARK-1 do park[i].valid & park[i].pool = p end;
end;

procedure park_op(lane: Lane; p: Pool);
var placed: boolean;
begin
  placed := false;
  for i: 0..PARK-1 do
    if !placed & !park[i].valid then
      park[i].valid := true;
      park[i].lane := lane;
      park[i].pool := p;
      if lane = PopLane then
        park[i].wait := 0;
      end;
      placed := true;
    end;
  end;
  assert placed "replay queue overflow";
end;

procedure unpark(k: 0..PARK-1);
begin
  for i: 0..PARK-1 do
    if i >= k & i + 1 < PARK then
      park[i] := park[i + 1];
    end;
  end;
  undefine park[PARK-1];
  park[PARK-1].valid := false;
end;

-- oldest parked operation of a lane whose line is owned, or PARK
function replay_index(lane: Lane): 0..PARK;
var k: 0..PARK;
begin
  k := PARK;
  for i: 0..PARK-1 do
    if k = PARK & park[i].valid & park[i].lane = lane then
      if header[park[i].pool].state = PoolOwn then
        k := i;
      end;
    end;
  end;
  return k;
end;

function refill_for(p: Pool): boolean;
begin
  return refill.valid & refill.pool = p;
end;

function wants_refill(p: Pool; due_here: boolean; spill_here: boolean): boolean;
begin
  return header[p].state = PoolOwn & header[p].count <= LOW &
         header[p].depth > 0 & !refill_for(p) & !due_here & !spill_here &
         !(flight.valid & flight.pool = p) &
         !refill.valid;
end;

-- a lane takes a request only if every operation past ingress has a
-- response slot
function pop_ready(): boolean;
var n: 0..QUEUE+PARK+1;
begin
  n := pop_fill + parked_in(PopLane);
  if pop_m.valid then
    n := n + 1;
  end;
  return !pop_in.valid & n < QUEUE;
end;

function push_ready(): boolean;
var n: 0..PARK+1;
begin
  n := parked_in(PushLane);
  if push_m then
    n := n + 1;
  end;
  return !push_in.valid & n < QUEUE;
end;

function stored(): 0..40;
var n: 0..40;
begin
  n := 0;
  for p: Pool do
    if header[p].state = PoolOwn | header[p].state = PoolSnp then
      n := n + header[p].count;
    end;
    n := n + header[p].depth * ROW;
  end;
  if refill.valid then
    n := n + ROW;
  end;
  if fill.valid then
    n := n + fill.count;
  end;
  return n;
end;

procedure write_word(p: Pool; w: Word);
begin
  assert isundefined(line[p][w]) "write over a stored handle";
  line[p][w] := Stored;
end;

-- a pop or push that changes the count and is joined with no move
procedure operated(p: Pool);
begin
  last_move[p] := Operated;
  if refill_for(p) then
    refill.quiet := false;
  end;
end;

-- ======================================================================
-- Start: every pool without its line, backing chains empty
-- ======================================================================

startstate
begin
  for p: Pool do
    header[p].state := PoolI;
    undefine header[p].count;
    header[p].depth := 0;
    undefine line[p];
    undefine chain[p];
    at_home[p] := true;
    last_move[p] := Operated;
  end;
  undefine pop_in;
  pop_in.valid := false;
  undefine push_in;
  push_in.valid := false;
  for i: 0..PARK-1 do
    undefine park[i];
    park[i].valid := false;
  end;
  undefine pop_m;
  pop_m.valid := false;
  push_m := false;
  undefine refill;
  refill.valid := false;
  undefine flight;
  flight.valid := false;
  undefine spill_reg;
  spill_reg.valid := false;
  pop_fill := 0;
  held := 0;
  for l: Lane do
    stall[l] := 0;
  end;
  undefine snoop;
  snoop.valid := false;
  undefine fill;
  fill.valid := false;
  inside := 0;
end;

-- ======================================================================
-- Environment: requests, snoops, fills, credits
-- ======================================================================

ruleset p: Pool do

  rule "pop request"
    pop_ready()
  ==>
  begin
    pop_in.valid := true;
    pop_in.pool := p;
    pop_in.wait := 0;
  end;

  rule "push request"
    push_ready()
  ==>
  begin
    push_in.valid := true;
    push_in.pool := p;
  end;

  rule "snoop"
    !snoop.valid
  ==>
  begin
    snoop.valid := true;
    snoop.pool := p;
    snoop.wait := 0;
  end;

  -- Four fill beats, assembled before the line write. Host cores free
  -- handles into the line while it is away, so a fill brings any count.
  ruleset n: Count do
    rule "fill"
      header[p].state = PoolAcq & !fill.valid
    ==>
    begin
      fill.valid := true;
      fill.pool := p;
      fill.count := n;
      at_home[p] := false;
      inside := inside + n;
    end;
  end;

end;

rule "credit"
  held > 0
==>
begin
  held := held - 1;
end;

-- ======================================================================
-- One clock cycle of the slice
-- ======================================================================

rule "clock"
  true
==>
var
  reads:          array[Pool] of array[Word] of boolean;
  writes:         array[Pool] of array[Word] of boolean;
  read_busy:      boolean;
  read_pool:      Pool;
  write_busy:     boolean;
  port_busy:      boolean;      -- backing SRAM port at this edge

  due:            boolean;      -- refill row written this cycle
  due_pool:       Pool;
  due_row:        Row;
  due_quiet:      boolean;
  due_used:       boolean;      -- joined with a pop or push

  take_fill:      boolean;
  filled_pool:    Pool;
  fill_spill:     boolean;

  pop_go:         boolean;
  pop_pool:       Pool;
  pop_replay:     0..PARK;
  push_go:        boolean;
  push_pool:      Pool;
  push_replay:    0..PARK;

  pop_done:       boolean;      -- leaves its lane this cycle
  pop_displaced:  boolean;
  pop_waits:      boolean;
  push_done:      boolean;
  push_displaced: boolean;

  new_pop:        PopResult;
  new_push:       boolean;

  spill_now:      boolean;
  spill_pool:     Pool;
  refill_now:     boolean;
  refill_pool:    Pool;

  start_snoop:    boolean;
  touched:        array[Pool] of boolean;
  c:              Count;
  row:            Row;
begin
  for p: Pool do
    for w: Word do
      reads[p][w] := false;
      writes[p][w] := false;
    end;
    touched[p] := false;
  end;
  read_busy := false;
  write_busy := false;
  port_busy := false;
  spill_now := false;
  refill_now := false;
  due := false;
  due_used := false;
  take_fill := false;
  fill_spill := false;
  start_snoop := false;
  undefine new_pop;
  new_pop.valid := false;
  new_push := false;
  pop_done := false;
  pop_displaced := false;
  pop_waits := false;
  push_done := false;
  push_displaced := false;

  assert !(flight.valid & spill_reg.valid) "two spilled rows waiting";

  -- ---------------------------------------------------------------
  -- Refill row due: takes the write port first
  -- ---------------------------------------------------------------

  if refill.valid & refill.age = 2 then
    due := true;
    due_pool := refill.pool;
    due_row := refill.row;
    due_quiet := refill.quiet;
  end;
  if due then
    write_busy := true;
    assert header[due_pool].state = PoolOwn | header[due_pool].state = PoolSnp
      "refill row for a line not held";
  end;

  -- ---------------------------------------------------------------
  -- Lane selection: replays first, then the ingress registers
  -- ---------------------------------------------------------------

  pop_go := false;
  pop_replay := replay_index(PopLane);
  if pop_replay < PARK then
    pop_go := true;
    pop_pool := park[pop_replay].pool;
  elsif pop_in.valid then
    if header[pop_in.pool].state = PoolOwn then
      pop_go := true;
      pop_pool := pop_in.pool;
    elsif !park[PARK-1].valid then
      cover "pop parked" true;
      park_op(PopLane, pop_in.pool);
      if header[pop_in.pool].state = PoolI then
        header[pop_in.pool].state := PoolAcq;
      end;
      pop_done := true;
    end;
  end;

  push_go := false;
  push_replay := replay_index(PushLane);
  if push_replay < PARK then
    push_go := true;
    push_pool := park[push_replay].pool;
  elsif push_in.valid then
    if header[push_in.pool].state = PoolOwn then
      push_go := true;
      push_pool := push_in.pool;
    elsif !park[PARK-1].valid then
      cover "push parked" true;
      park_op(PushLane, push_in.pool);
      if header[push_in.pool].state = PoolI then
        header[push_in.pool].state := PoolAcq;
      end;
      push_done := true;
    end;
  end;

  -- ---------------------------------------------------------------
  -- Joined pop and push on one pool: no SRAM access
  -- ---------------------------------------------------------------

  if pop_go & push_go & pop_pool = push_pool then
    cover "pop and push joined" true;
    new_pop.valid := true;
    new_pop.pool := pop_pool;
    new_pop.handle := Stored;
    new_push := true;
    pop_done := true;
    push_done := true;
    touched[pop_pool] := true;
  end;

  -- ---------------------------------------------------------------
  -- Push lane, spill and refill cases
  -- ---------------------------------------------------------------

  if push_go & !push_done then
    c := header[push_pool].count;
    touched[push_pool] := true;

    if due & due_pool = push_pool then
      -- merged into the refill's masked write
      cover "push merged into a refill row" true;
      assert c + ROW + 1 <= CAPACITY "refill joined with a push overflows the line";
      for r: 0..ROW-1 do
        write_word(push_pool, c + r);
        writes[push_pool][c + r] := true;
      end;
      write_word(push_pool, c + ROW);
      writes[push_pool][c + ROW] := true;
      header[push_pool].count := c + ROW + 1;
      inside := inside + 1;
      due_used := true;
      new_push := true;
      push_done := true;

    elsif c + 1 >= HIGH & !flight.valid & !spill_reg.valid &
          !refill_for(push_pool) &
          header[push_pool].depth < QUOTA & rows_in_use() < ROWS then
      -- spill joined with the push: the top stored words and the pushed handle
      cover "spill joined with a push" true;
      for r: 0..ROW-2 do
        row[r] := line[push_pool][c - ROW + 1 + r];
        reads[push_pool][c - ROW + 1 + r] := true;
        undefine line[push_pool][c - ROW + 1 + r];
      end;
      row[ROW-1] := Stored;
      read_busy := true;
      read_pool := push_pool;
      chain[push_pool][header[push_pool].depth] := row;
      header[push_pool].depth := header[push_pool].depth + 1;
      header[push_pool].count := c + 1 - ROW;
      last_move[push_pool] := Spilled;
      inside := inside + 1;
      spill_now := true;
      spill_pool := push_pool;
      new_push := true;
      push_done := true;
    end;
  end;

  -- ---------------------------------------------------------------
  -- Fill: write port ahead of a push, spill path after a push spill
  -- ---------------------------------------------------------------

  -- A fill at or above the high mark waits for the spill path and spills
  -- its top row straight from the fill buffer. Its pushes could not
  -- spill while the path is busy and would find the line full.
  if fill.valid & !due then
    take_fill := true;
    if FILL_SPILLS_HIGH_LINE & fill.count >= HIGH &
       header[fill.pool].depth < QUOTA & rows_in_use() < ROWS then
      if spill_now | flight.valid | spill_reg.valid then
        cover "fill waits for the spill path" true;
        take_fill := false;
      else
        cover "fill spills its top row" true;
        fill_spill := true;
        spill_now := true;
        spill_pool := fill.pool;
      end;
    end;
  end;

  if take_fill then
    write_busy := true;
    filled_pool := fill.pool;
    c := fill.count;
    if fill_spill then
      for r: 0..ROW-1 do
        row[r] := Stored;
      end;
      chain[fill.pool][header[fill.pool].depth] := row;
      header[fill.pool].depth := header[fill.pool].depth + 1;
      c := c - ROW;
    end;
    for w: Word do
      if w < c then
        write_word(fill.pool, w);
        writes[fill.pool][w] := true;
      end;
    end;
    header[fill.pool].count := c;
    header[fill.pool].state := PoolOwn;
    if fill_spill then
      last_move[fill.pool] := Spilled;
    else
      last_move[fill.pool] := Operated;
    end;
    undefine fill;
    fill.valid := false;
  end;

  -- ---------------------------------------------------------------
  -- Push lane, plain write or full line
  -- ---------------------------------------------------------------

  if push_go & !push_done then
    c := header[push_pool].count;
    if c < CAPACITY then
      if write_busy then
        cover "push lane displaced" true;
        push_displaced := true;
      else
        write_word(push_pool, c);
        writes[push_pool][c] := true;
        write_busy := true;
        header[push_pool].count := c + 1;
        operated(push_pool);
        inside := inside + 1;
        new_push := true;
        push_done := true;
      end;
    else
      -- FULL is allowed only when the chain can take no row
      assert header[push_pool].depth = QUOTA | rows_in_use() = ROWS
        "push finds the line full while the backing chain could take a row";
      cover "push answered FULL" true;
      new_push := true;
      push_done := true;
    end;
  end;

  -- ---------------------------------------------------------------
  -- Snoop: blocks its pool, drains it, then reads the line
  -- ---------------------------------------------------------------

  if snoop.valid then
    switch header[snoop.pool].state
    case PoolI, PoolAcq:
      -- a fill already taken counts as held, so the snoop waits for its write
      if !(SNOOP_WAITS_FOR_FILL & fill.valid & fill.pool = snoop.pool) then
        cover "snoop of a line not held" true;
        at_home[snoop.pool] := true;
        undefine snoop;
        snoop.valid := false;
      end;
    case PoolOwn:
      -- parked operations replay before the snoop is answered
      if !parked_for(snoop.pool) then
        start_snoop := true;
      else
        cover "snoop waits for parked operations" true;
      end;
    case PoolSnp:
      if !(pop_m.valid & pop_m.pool = snoop.pool) &
         !refill_for(snoop.pool) &
         !(flight.valid & flight.pool = snoop.pool) &
         !(spill_now & spill_pool = snoop.pool) &
         !read_busy then
        cover "snoop reads the line" true;
        read_busy := true;
        read_pool := snoop.pool;
        c := header[snoop.pool].count;
        for w: Word do
          reads[snoop.pool][w] := true;
          if w < c then
            assert !isundefined(line[snoop.pool][w]) "snoop reads a word without a handle";
          end;
        end;
        inside := inside - c;
        at_home[snoop.pool] := true;
        undefine line[snoop.pool];
        undefine header[snoop.pool].count;
        last_move[snoop.pool] := Operated;
        if parked_for(snoop.pool) then
          header[snoop.pool].state := PoolAcq;
        else
          header[snoop.pool].state := PoolI;
        end;
        undefine snoop;
        snoop.valid := false;
      elsif refill_for(snoop.pool) | (flight.valid & flight.pool = snoop.pool) then
        cover "snoop waits for a refill or spill" true;
      end;
    end;
  end;

  -- ---------------------------------------------------------------
  -- Pop lane
  -- ---------------------------------------------------------------

  if pop_go & !pop_done then
    c := header[pop_pool].count;

    if due & due_pool = pop_pool then
      -- joined with the refill: the pop takes the row's top handle
      cover "pop joined with a refill row" true;
      new_pop.valid := true;
      new_pop.pool := pop_pool;
      new_pop.handle := due_row[ROW-1];
      for r: 0..ROW-2 do
        write_word(pop_pool, c + r);
        writes[pop_pool][c + r] := true;
      end;
      header[pop_pool].count := c + ROW - 1;
      due_used := true;
      pop_done := true;
      touched[pop_pool] := true;

    elsif c > 0 then
      if read_busy & read_pool != pop_pool then
        cover "pop lane displaced" true;
        pop_displaced := true;
      else
        read_busy := true;
        read_pool := pop_pool;
        reads[pop_pool][c - 1] := true;
        new_pop.valid := true;
        new_pop.pool := pop_pool;
        new_pop.handle := line[pop_pool][c - 1];
        undefine line[pop_pool][c - 1];
        header[pop_pool].count := c - 1;
        operated(pop_pool);
        pop_done := true;
        touched[pop_pool] := true;
      end;

    elsif refill_for(pop_pool) then
      cover "pop waits for a refill in flight" true;
      pop_waits := true;

    elsif header[pop_pool].depth > 0 then
      -- the empty line decides the refill in this header cycle and waits
      pop_waits := true;
      touched[pop_pool] := true;

    else
      -- EMPTY: line, chain and refill path hold nothing for the pool
      cover "pop answered EMPTY" true;
      new_pop.valid := true;
      new_pop.pool := pop_pool;
      pop_done := true;
    end;

    if new_pop.valid & !isundefined(new_pop.handle) then
      inside := inside - 1;
    end;
  end;

  -- ---------------------------------------------------------------
  -- Refill row written without a pop or push of its pool
  -- ---------------------------------------------------------------

  if due & !due_used then
    cover "refill row written alone" true;
    c := header[due_pool].count;
    assert c + ROW <= CAPACITY "refill overflows the line";
    for r: 0..ROW-1 do
      write_word(due_pool, c + r);
      writes[due_pool][c + r] := true;
    end;
    header[due_pool].count := c + ROW;
  end;
  if due then
    if due_quiet then
      last_move[due_pool] := Refilled;
    else
      last_move[due_pool] := Operated;
    end;
    undefine refill;
    refill.valid := false;
  end;

  -- ---------------------------------------------------------------
  -- Marks: spill at the high mark, refill at the low mark
  -- ---------------------------------------------------------------

  -- A pool left at or above the high mark while the spill path was busy
  -- spills in the first cycle the path is free, with or without an
  -- operation of its own, because its next push could find the line full.
  for p: Pool do
    if (touched[p] | SPILL_RETRY) & header[p].state = PoolOwn & !spill_now then
      c := header[p].count;
      if c >= HIGH & !flight.valid & !spill_reg.valid &
         !refill_for(p) & !(due & due_pool = p) & !(take_fill & filled_pool = p) &
         header[p].depth < QUOTA & rows_in_use() < ROWS &
         (!read_busy | read_pool = p) then
        if !touched[p] then
          cover "spill decided without an operation" true;
        end;
        for r: 0..ROW-1 do
          row[r] := line[p][c - ROW + r];
          reads[p][c - ROW + r] := true;
          undefine line[p][c - ROW + r];
        end;
        read_busy := true;
        read_pool := p;
        chain[p][header[p].depth] := row;
        header[p].depth := header[p].depth + 1;
        header[p].count := c - ROW;
        last_move[p] := Spilled;
        spill_now := true;
        spill_pool := p;
      end;
    end;
  end;

  -- the pop lane's pool is looked at first
  if pop_go & touched[pop_pool] then
    if wants_refill(pop_pool, due & due_pool = pop_pool,
                    spill_now & spill_pool = pop_pool) then
      refill_now := true;
      refill_pool := pop_pool;
    end;
  end;
  for p: Pool do
    if touched[p] & !refill_now then
      if wants_refill(p, due & due_pool = p, spill_now & spill_pool = p) then
        refill_now := true;
        refill_pool := p;
      end;
    end;
  end;

  if refill.valid then
    refill.age := 2;
  end;

  if refill_now then
    header[refill_pool].depth := header[refill_pool].depth - 1;
    refill.valid := true;
    refill.pool := refill_pool;
    refill.age := 1;
    refill.quiet := true;
    refill.row := chain[refill_pool][header[refill_pool].depth];
    undefine chain[refill_pool][header[refill_pool].depth];
    -- A spilled row waits in the register for one cycle at most, because
    -- the refill read that held the port keeps the next refill back for
    -- that cycle. So no refill finds its row there.
    assert !(spill_reg.valid & spill_reg.pool = refill_pool)
      "refill wants the row held in the spill register";
    port_busy := true;
  end;

  -- ---------------------------------------------------------------
  -- Backing port: refill read first, then the spilled row
  -- ---------------------------------------------------------------

  if flight.valid then
    if port_busy then
      cover "spilled row waits in the spill register" true;
      spill_reg := flight;
    end;
    undefine flight;
    flight.valid := false;
  elsif spill_reg.valid & !port_busy then
    undefine spill_reg;
    spill_reg.valid := false;
  end;
  if spill_now then
    flight.valid := true;
    flight.pool := spill_pool;
  end;

  if start_snoop then
    header[snoop.pool].state := PoolSnp;
  end;

  -- ---------------------------------------------------------------
  -- Edge checks
  -- ---------------------------------------------------------------

  for p: Pool do
    for w: Word do
      assert !(reads[p][w] & writes[p][w]) "line word read and written at one edge";
    end;
  end;

  if pop_waits then
    if pop_replay < PARK then
      assert park[pop_replay].wait < WAIT_MAX "pop waits more than three cycles for a refill";
      park[pop_replay].wait := park[pop_replay].wait + 1;
    else
      assert pop_in.wait < WAIT_MAX "pop waits more than three cycles for a refill";
      pop_in.wait := pop_in.wait + 1;
    end;
  end;

  if pop_displaced then
    assert stall[PopLane] < STALL_MAX "pop lane loses the read port too long";
    stall[PopLane] := stall[PopLane] + 1;
  else
    stall[PopLane] := 0;
  end;
  if push_displaced then
    assert stall[PushLane] < STALL_MAX "push lane loses the write port too long";
    stall[PushLane] := stall[PushLane] + 1;
  else
    stall[PushLane] := 0;
  end;

  if snoop.valid then
    assert snoop.wait < SNOOP_MAX "snoop waits too long for its pool to drain";
    snoop.wait := snoop.wait + 1;
  end;

  -- ---------------------------------------------------------------
  -- Lanes advance
  -- ---------------------------------------------------------------

  if pop_done then
    if pop_replay < PARK then
      cover "parked pop replays" true;
      unpark(pop_replay);
      if push_replay < PARK & push_replay > pop_replay then
        push_replay := push_replay - 1;
      end;
    else
      undefine pop_in;
      pop_in.valid := false;
    end;
  end;
  if push_done then
    if push_replay < PARK then
      cover "parked push replays" true;
      unpark(push_replay);
    else
      undefine push_in;
      push_in.valid := false;
    end;
  end;

  -- ---------------------------------------------------------------
  -- Egress: M to the response queue, queue to the top on a credit
  -- ---------------------------------------------------------------

  if pop_m.valid then
    assert pop_fill < QUEUE "pop response queue overflow";
    pop_fill := pop_fill + 1;
  end;
  pop_m := new_pop;
  push_m := new_push;

  if pop_fill > 0 & held < QUEUE then
    pop_fill := pop_fill - 1;
    held := held + 1;
  end;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "handles stored match the lanes' accounts"
  stored() = inside;

invariant "words below count hold handles, words above are free"
  forall p: Pool do
    (header[p].state = PoolOwn | header[p].state = PoolSnp) ->
      forall w: Word do
        (w < header[p].count) = !isundefined(line[p][w])
      end
  end;

invariant "chain rows below depth hold handles"
  forall p: Pool do
    forall d: 0..QUOTA-1 do
      (d < header[p].depth) = !isundefined(chain[p][d][0])
    end
  end;

invariant "a line is held in one place"
  forall p: Pool do
    at_home[p] =
      !(header[p].state = PoolOwn | header[p].state = PoolSnp |
        (fill.valid & fill.pool = p))
  end;

-- A pool that has just refilled or spilled, with no operation since other
-- than the one joined with the move, meets neither mark of the opposite move
invariant "no opposite move after a move"
  forall p: Pool do
    header[p].state = PoolOwn ->
      (last_move[p] = Refilled -> header[p].count < HIGH) &
      (last_move[p] = Spilled -> header[p].count > LOW)
  end;

invariant "spilled rows belong to their pool's chain"
  (flight.valid -> header[flight.pool].depth > 0) &
  (spill_reg.valid -> header[spill_reg.pool].depth > 0);

cover "pop lane held back by its response queue"
  !pop_in.valid & !pop_ready();

cover "lane held by a full replay queue"
  push_in.valid & header[push_in.pool].state != PoolOwn & park[PARK-1].valid;
