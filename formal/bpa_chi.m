-- ----------------------------------------------------------------------
-- bpa_chi.m
-- Pool line coherence between slice, home and cores
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes and rules
-- ======================================================================

const
  LINES:   2;
  WORDS:   2;    -- handle words of a line (15 in the design)
  HANDLES: 3;
  AGENTS:  3;    -- request nodes: 0 is the slice, 1 and 2 are host cores

  -- Each rule below is the adopted one. Setting it false brings back the
  -- reading that gave the counterexample of the same name in the models
  -- document, and make model runs each such variant to see it fail.
  MASK_ABOVE_COUNT:  true;   -- snoop and writeback data zero words at and above count
  WB_SECOND_SNOOP_I: true;   -- a second snoop in WB is answered SnpResp I
  WB_COPYBACK_I:     true;   -- CopyBackWrData after a staged snoop carries Resp I
  DIRTY_FROM_STATE:  true;   -- snoop Resp I_PD follows header state UD, not a change flag
  FILL_REPACK_DIRTY: true;   -- a fill that moves a word enters UD

  -- The settling property is checked in a run with LINES = 1, because the
  -- checker proves it too slowly on two lines. Lines share no home entry
  -- and no channel slot, so a line cannot wait on the other.
  SETTLE_CHECK: false;

-- ======================================================================
-- Types
-- ======================================================================

type
  Line:   scalarset(LINES);
  Handle: scalarset(HANDLES);
  Agent:  0..AGENTS-1;
  Core:   1..AGENTS-1;
  Word:   0..WORDS-1;
  Count:  0..WORDS;

  Entry: record
    full:   boolean;
    handle: Handle;
  end;

  Data: array[Word] of Entry;

  Op: enum { None, ReadUnique, WriteBackFull, CompData, CompAck, CompDBIDResp,
             CopyBackWrData, SnpResp, SnpRespData };

  Resp: enum { RespI, RespUC, RespUD_PD, RespI_PD };

  Message: record
    op:   Op;
    resp: Resp;
    data: Data;
  end;

  -- One slot per line, request node and channel. The home runs one
  -- transaction per line and a node has one request per line, so a slot
  -- never needs a second entry, and slots are taken in any order.
  Channel: array[Line] of array[Agent] of Message;

  PoolState: enum { PoolI, PoolAcq, PoolUC, PoolUD, PoolWB };

  -- words holds the line SRAM, so words at and above count keep what a
  -- pop left behind
  Pool: record
    state:   PoolState;
    changed: boolean;
    count:   Count;
    words:   Data;
    stage:   Data;
    snooped: boolean;
  end;

  CoreState: enum { CoreI, CoreWait, CoreUC, CoreUD };

  CoreLine: record
    state: CoreState;
    data:  Data;
  end;

  HomePhase: enum { HomeIdle, HomeSnoop, HomeAck, HomeWbData };

  Home: record
    phase:     HomePhase;
    requester: Agent;
    waiting:   0..AGENTS-1;
    found:     boolean;
    dirty:     boolean;
    data:      Data;
    memory:    Data;
  end;

var
  request:  Channel;   -- REQ, node to home
  snoop:    array[Line] of array[Agent] of boolean;   -- SNP, home to node
  response: Channel;   -- RSP and DAT, home to node
  answer:   Channel;   -- RSP and DAT, node to home
  pool:     array[Line] of Pool;
  cache:    array[Core] of array[Line] of CoreLine;
  home:     array[Line] of Home;
  truth:    array[Line] of Data;
  out:      array[Handle] of boolean;

-- ======================================================================
-- Helpers
-- ======================================================================

function empty_data(): Data;
var d: Data;
begin
  for w: Word do
    undefine d[w];
    d[w].full := false;
  end;
  return d;
end;

function masked(d: Data; n: Count): Data;
var r: Data;
begin
  r := empty_data();
  for w: Word do
    if w < n then
      r[w] := d[w];
    end;
  end;
  return r;
end;

function packed(d: Data): Data;
var r: Data;
var n: Count;
begin
  r := empty_data();
  n := 0;
  for w: Word do
    if d[w].full then
      r[n] := d[w];
      n := n + 1;
    end;
  end;
  return r;
end;

function filled(d: Data): Count;
var n: Count;
begin
  n := 0;
  for w: Word do
    if d[w].full then
      n := n + 1;
    end;
  end;
  return n;
end;

function line_out(p: Pool): Data;
begin
  if MASK_ABOVE_COUNT then
    return masked(p.words, p.count);
  else
    return p.words;
  end;
end;

function slice_line_latest(l: Line): boolean;
var d: Data;
begin
  d := masked(pool[l].words, pool[l].count);
  return d = truth[l];
end;

function places(h: Handle): 0..2*WORDS+1;
var n: 0..2*WORDS+1;
begin
  n := 0;
  if out[h] then
    n := n + 1;
  end;
  for l: Line do
    for w: Word do
      if truth[l][w].full & truth[l][w].handle = h then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure post(var slot: Message; op: Op; resp: Resp; d: Data);
begin
  assert slot.op = None "second message in one channel slot";
  undefine slot;
  slot.op := op;
  if op = CompData | op = SnpResp | op = SnpRespData | op = CopyBackWrData then
    slot.resp := resp;
  end;
  if op = CompData | op = SnpRespData | op = CopyBackWrData then
    slot.data := d;
  end;
end;

procedure take(var slot: Message);
begin
  undefine slot;
  slot.op := None;
end;

-- Memory is not read while a node holds the line dirty, because that node
-- returns the line before the home next grants it. The model forgets the
-- stale copy to save states, so a clean answer compared with it fails.
procedure forget_memory(l: Line);
begin
  undefine home[l].memory;
end;

function holds(c: Core; l: Line): boolean;
begin
  return cache[c][l].state = CoreUC | cache[c][l].state = CoreUD;
end;

function slice_holds(l: Line): boolean;
begin
  return pool[l].state = PoolUC | pool[l].state = PoolUD;
end;

-- ======================================================================
-- Start: lines empty in memory, every handle held by software
-- ======================================================================

startstate
begin
  for l: Line do
    for a: Agent do
      undefine request[l][a];
      request[l][a].op := None;
      undefine response[l][a];
      response[l][a].op := None;
      undefine answer[l][a];
      answer[l][a].op := None;
      snoop[l][a] := false;
    end;
    undefine pool[l];
    pool[l].state := PoolI;
    undefine home[l];
    home[l].phase := HomeIdle;
    home[l].memory := empty_data();
    truth[l] := empty_data();
    for c: Core do
      undefine cache[c][l];
      cache[c][l].state := CoreI;
    end;
  end;
  for h: Handle do
    out[h] := true;
  end;
end;

-- ======================================================================
-- Slice: acquire, pop, push, disable
-- ======================================================================

ruleset l: Line do

  rule "slice acquire"
    pool[l].state = PoolI
  ==>
  begin
    post(request[l][0], ReadUnique, RespI, empty_data());
    pool[l].state := PoolAcq;
  end;

  rule "slice pop"
    slice_holds(l) & pool[l].count > 0
  ==>
  var h: Handle;
  begin
    h := pool[l].words[pool[l].count - 1].handle;
    assert !out[h] "pop returns a handle already handed out";
    out[h] := true;
    pool[l].count := pool[l].count - 1;

    -- with masking a word above count is never seen again, so the model
    -- forgets it to save states
    if MASK_ABOVE_COUNT then
      undefine pool[l].words[pool[l].count];
      pool[l].words[pool[l].count].full := false;
    end;
    pool[l].state := PoolUD;
    if !DIRTY_FROM_STATE then
      pool[l].changed := true;
    end;
    truth[l] := masked(pool[l].words, pool[l].count);
    forget_memory(l);
  end;

  ruleset h: Handle do
    rule "slice push"
      slice_holds(l) & pool[l].count < WORDS & out[h]
    ==>
    begin
      pool[l].words[pool[l].count].full := true;
      pool[l].words[pool[l].count].handle := h;
      pool[l].count := pool[l].count + 1;
      pool[l].state := PoolUD;
      if !DIRTY_FROM_STATE then
        pool[l].changed := true;
      end;
      out[h] := false;
      truth[l] := masked(pool[l].words, pool[l].count);
      forget_memory(l);
    end;
  end;

  rule "slice disable"
    slice_holds(l)
  ==>
  begin
    pool[l].stage := line_out(pool[l]);
    pool[l].snooped := false;
    undefine pool[l].words;
    undefine pool[l].count;
    undefine pool[l].changed;
    pool[l].state := PoolWB;
    post(request[l][0], WriteBackFull, RespI, empty_data());
  end;

-- ======================================================================
-- Slice: snoops and responses from the home
-- ======================================================================

  rule "slice snoop"
    snoop[l][0]
  ==>
  var resp: Resp;
  begin
    snoop[l][0] := false;
    switch pool[l].state

    case PoolI, PoolAcq:
      if pool[l].state = PoolAcq then
        cover "snoop meets an outstanding ReadUnique" true;
      end;
      post(answer[l][0], SnpResp, RespI, empty_data());

    case PoolUC, PoolUD:
      if pool[l].state = PoolUD & (DIRTY_FROM_STATE | pool[l].changed) then
        resp := RespI_PD;
      else
        resp := RespI;
      end;
      post(answer[l][0], SnpRespData, resp, line_out(pool[l]));
      undefine pool[l];
      pool[l].state := PoolI;

    -- the top answers from the staging copy
    case PoolWB:
      if pool[l].snooped & WB_SECOND_SNOOP_I then
        cover "second snoop meets a pending writeback" true;
        post(answer[l][0], SnpResp, RespI, empty_data());
      else
        cover "snoop meets a pending writeback" true;
        post(answer[l][0], SnpRespData, RespI_PD, pool[l].stage);
        pool[l].snooped := true;
      end;
    end;
  end;

  rule "slice response"
    response[l][0].op != None
  ==>
  var m: Message;
  var resp: Resp;
  var moved: boolean;
  begin
    m := response[l][0];
    take(response[l][0]);

    switch m.op

    case CompData:
      if pool[l].state != PoolAcq then
        error "CompData for a line not being acquired";
      end;
      assert m.data = truth[l] "fill data is not the latest line";
      pool[l].words := packed(m.data);
      pool[l].count := filled(m.data);
      moved := FILL_REPACK_DIRTY & pool[l].words != m.data;
      if !DIRTY_FROM_STATE then
        pool[l].changed := moved;
      end;
      truth[l] := pool[l].words;
      if moved then
        cover "fill packs a line freed into by a core" true;
        forget_memory(l);
      end;
      if m.resp = RespUD_PD | moved then
        if m.resp = RespUD_PD then
          cover "slice filled with UD_PD" true;
        end;
        pool[l].state := PoolUD;
      else
        pool[l].state := PoolUC;
      end;
      post(answer[l][0], CompAck, RespI, empty_data());

    case CompDBIDResp:
      if pool[l].state != PoolWB then
        error "CompDBIDResp without a writeback";
      end;
      if pool[l].snooped & WB_COPYBACK_I then
        cover "CopyBackWrData with Resp I" true;
        resp := RespI;
      else
        resp := RespUD_PD;
      end;
      post(answer[l][0], CopyBackWrData, resp, pool[l].stage);
      undefine pool[l];
      pool[l].state := PoolI;

    else
      error "unexpected response at the slice";
    end;
  end;

end;

-- ======================================================================
-- Cores: gain the line, free a handle by compare-and-swap
-- ======================================================================

ruleset c: Core; l: Line do

  rule "core request"
    cache[c][l].state = CoreI
  ==>
  begin
    post(request[l][c], ReadUnique, RespI, empty_data());
    cache[c][l].state := CoreWait;
  end;

  -- the swap compares one empty word with 0 and writes the handle
  ruleset w: Word; h: Handle do
    rule "core free"
      holds(c, l) & !cache[c][l].data[w].full & out[h]
    ==>
    begin
      cache[c][l].data[w].full := true;
      cache[c][l].data[w].handle := h;
      cache[c][l].state := CoreUD;
      out[h] := false;
      truth[l] := cache[c][l].data;
      forget_memory(l);
    end;
  end;

  rule "core snoop"
    snoop[l][c]
  ==>
  begin
    snoop[l][c] := false;
    switch cache[c][l].state
    case CoreI, CoreWait:
      post(answer[l][c], SnpResp, RespI, empty_data());
    case CoreUC:
      post(answer[l][c], SnpRespData, RespI, cache[c][l].data);
      undefine cache[c][l];
      cache[c][l].state := CoreI;
    case CoreUD:
      post(answer[l][c], SnpRespData, RespI_PD, cache[c][l].data);
      undefine cache[c][l];
      cache[c][l].state := CoreI;
    end;
  end;

  rule "core response"
    response[l][c].op != None
  ==>
  var m: Message;
  begin
    m := response[l][c];
    take(response[l][c]);

    if m.op != CompData | cache[c][l].state != CoreWait then
      error "unexpected response at a core";
    end;
    assert m.data = truth[l] "fill data is not the latest line";
    cache[c][l].data := m.data;
    if m.resp = RespUD_PD then
      cache[c][l].state := CoreUD;
    else
      cache[c][l].state := CoreUC;
    end;
    post(answer[l][c], CompAck, RespI, empty_data());
  end;

end;

-- ======================================================================
-- Home: one transaction per line, snoops every other request node
-- ======================================================================

ruleset l: Line; a: Agent do

  rule "home request"
    home[l].phase = HomeIdle & request[l][a].op != None
  ==>
  var op: Op;
  begin
    op := request[l][a].op;
    take(request[l][a]);
    home[l].requester := a;

    if op = ReadUnique then
      for k: Agent do
        if k != a then
          assert !snoop[l][k] "second snoop in one channel slot";
          snoop[l][k] := true;
        end;
      end;
      home[l].phase := HomeSnoop;
      home[l].waiting := AGENTS - 1;
      home[l].found := false;
      home[l].dirty := false;
    else
      post(response[l][a], CompDBIDResp, RespI, empty_data());
      home[l].phase := HomeWbData;
    end;
  end;

  rule "home answer"
    answer[l][a].op != None
  ==>
  var m: Message;
  begin
    m := answer[l][a];
    take(answer[l][a]);

    switch m.op

    case SnpResp, SnpRespData:
      if home[l].phase != HomeSnoop then
        error "snoop answer outside a snoop";
      end;
      if home[l].requester = a then
        error "snoop answer from the requester";
      end;
      if m.op = SnpRespData then
        assert !home[l].found "two request nodes returned the line";
        home[l].found := true;
        home[l].data := m.data;
        if m.resp = RespI_PD then
          home[l].dirty := true;
        else
          assert m.data = home[l].memory "clean snoop data differs from memory";
        end;
      end;
      home[l].waiting := home[l].waiting - 1;

    case CompAck:
      if home[l].phase != HomeAck then
        error "CompAck not expected";
      end;
      if home[l].requester != a then
        error "CompAck from another node";
      end;
      undefine home[l].requester;
      home[l].phase := HomeIdle;

    case CopyBackWrData:
      if home[l].phase != HomeWbData then
        error "CopyBackWrData not expected";
      end;
      if home[l].requester != a then
        error "CopyBackWrData from another node";
      end;
      if m.resp = RespUD_PD then
        home[l].memory := m.data;
      end;
      undefine home[l].requester;
      home[l].phase := HomeIdle;

    else
      error "unexpected message at the home";
    end;
  end;

end;

-- the home either writes dirty snoop data to memory and grants UC, or
-- passes it on as UD_PD and leaves memory stale
ruleset l: Line; write_memory: boolean do
  rule "home grant"
    home[l].phase = HomeSnoop & home[l].waiting = 0 &
    (write_memory | home[l].dirty)
  ==>
  var d: Data;
  var resp: Resp;
  begin
    if home[l].found then
      d := home[l].data;
    else
      d := home[l].memory;
    end;
    if home[l].dirty & !write_memory then
      resp := RespUD_PD;
      forget_memory(l);
    else
      resp := RespUC;
      home[l].memory := d;
    end;
    post(response[l][home[l].requester], CompData, resp, d);
    undefine home[l].waiting;
    undefine home[l].found;
    undefine home[l].dirty;
    undefine home[l].data;
    home[l].phase := HomeAck;
  end;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "one writer per line"
  forall l: Line do
    (slice_holds(l) -> forall c: Core do !holds(c, l) end) &
    forall c: Core do
      forall k: Core do
        (c != k & holds(c, l)) -> !holds(k, l)
      end
    end
  end;

invariant "owner holds the latest line"
  forall l: Line do
    (slice_holds(l) -> slice_line_latest(l)) &
    ((pool[l].state = PoolWB & !pool[l].snooped) -> pool[l].stage = truth[l]) &
    forall c: Core do
      holds(c, l) -> cache[c][l].data = truth[l]
    end
  end;

invariant "every handle in exactly one place"
  forall h: Handle do
    places(h) = 1
  end;

-- From every state the line traffic can settle with the slice owning
-- every line, so no transaction waits forever.
liveness "slice regains every line and traffic settles"
  !SETTLE_CHECK |
  forall l: Line do
    slice_holds(l) & home[l].phase = HomeIdle &
    forall a: Agent do
      request[l][a].op = None & response[l][a].op = None &
      answer[l][a].op = None & !snoop[l][a]
    end
  end;

cover "core holds a full line while a handle waits to be freed"
  exists c: Core do
    exists l: Line do
      holds(c, l) & forall w: Word do cache[c][l].data[w].full end
    end
  end &
  exists h: Handle do out[h] end;

cover "slice owns both lines"
  forall l: Line do slice_holds(l) end;
