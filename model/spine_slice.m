const
  POINTS: 2;
  SKID: 2;
  MERGE: 2;

type
  point_t: 0..POINTS - 1;
  cursor_t: 0..POINTS;
  skid_t: 0..SKID - 1;
  skid_count_t: 0..SKID;
  merge_t: 0..MERGE - 1;
  merge_count_t: 0..MERGE;
  pin_t: 0..1;

  -- a host clear is its header alone, every other packet a header and one record
  window_t: enum { NoBeat, PairHeader, PointsHeader0, PointsHeader1, ClearHeader, UnknownHeader, RecordBeat };
  loader_t: enum { Between, InPair, InPoints, Dropping };
  load_t: enum { PointRecord, PairHalf, HostClear };
  slice_state_t: enum { SliceClearing, SliceIdle, Running, Draining };
  spine_state_t: enum { SpineClearing, SpineIdle, Launched, SpineBusy };
  command_t: enum { NoCommand, StartCommand, DrainCommand };
  access_t: enum { NoAccess, Requested, CarriedOut, Answered, Orphaned };

  down_t: record
    load: boolean;
    kind: load_t;
    index: point_t;
    start: boolean;
    drain: boolean;
    ready: boolean;
  end;

  beat_t: enum { DepthHeader, DrainHeader0, DrainHeader1, DataBeat };

  up_t: record
    busy: boolean;
    valid: boolean;
    beat: beat_t;
  end;

var
  -- resets happen in one copy of the state space only, since a reset always leads
  -- back to idle and would hide a stuck state from the liveness check
  resets: boolean;
  core_reset: boolean;

  -- window source
  window: window_t;
  source_open: boolean;

  -- spine
  loader: loader_t;
  loader_index: point_t;
  spine: spine_state_t;
  start_pending: boolean;
  ready_history: array [1..2] of boolean;
  merge: array [merge_t] of beat_t;
  merged: merge_count_t;

  -- pin registers, index 0 on the sending side
  down: array [pin_t] of down_t;
  up: array [pin_t] of up_t;

  -- slice
  slice: slice_state_t;
  point_valid: array [point_t] of boolean;
  cursor: cursor_t;
  data_owed: boolean;
  skid: array [skid_t] of beat_t;
  skidded: skid_count_t;

  -- solver
  expect_header: boolean;
  next_host: 0..1;

  -- APB slave, one CTRL write at a time
  presetn: boolean;
  access: access_t;
  command: command_t;
  strobe: command_t;

function WindowReady(): boolean;
begin
  return spine = SpineIdle & !(start_pending & loader = Between);
end;

-- the source holds a beat until it is taken
function SourceMay(choice: window_t): boolean;
begin
  if choice = NoBeat then return true; end;
  if window != NoBeat & !WindowReady() then return false; end;
  return (choice = RecordBeat) = source_open;
end;

function SliceDecides(): boolean;
begin
  if slice = SliceClearing then return true; end;
  if slice != Running | data_owed | cursor = POINTS then return false; end;
  return point_valid[cursor];
end;

function Quiet(): boolean;
begin
  return !core_reset & spine = SpineIdle & slice = SliceIdle & loader = Between
       & window = NoBeat & !start_pending & merged = 0 & !up[1].valid
       & presetn & access = NoAccess & strobe = NoCommand;
end;

procedure Flush(var pin: down_t);
begin
  undefine pin;
  pin.load := false;
  pin.start := false;
  pin.drain := false;
  pin.ready := false;
end;

procedure CoreReset();
begin
  window := NoBeat;
  source_open := false;

  loader := Between;
  undefine loader_index;
  spine := SpineClearing;
  start_pending := false;
  ready_history[1] := false;
  ready_history[2] := false;
  undefine merge;
  merged := 0;

  -- busy resets high on both sides, since the clear pass starts with the reset
  for p: pin_t do
    Flush(down[p]);
    undefine up[p];
    up[p].busy := true;
    up[p].valid := false;
  end;

  slice := SliceClearing;
  for i: point_t do point_valid[i] := false; end;
  undefine cursor;
  data_owed := false;
  undefine skid;
  skidded := 0;

  expect_header := true;
  next_host := 0;
  strobe := NoCommand;
end;

procedure Solver(beat: beat_t);
begin
  if beat = DataBeat then
    assert !expect_header "solver got a data beat between packets";
    expect_header := true;
  else
    assert expect_header "solver got a header inside a packet";
    expect_header := false;
    if beat != DepthHeader then
      assert (beat = DrainHeader0) = (next_host = 0) "drained hosts out of order";
      next_host := 1 - next_host;
    end;
  end;
end;

procedure Load(beat: window_t; var pin: down_t);
begin
  assert (beat = RecordBeat) = (loader != Between) "loader lost the window framing";
  switch beat
  case PairHeader:
    loader := InPair;
  case PointsHeader0, PointsHeader1:
    loader := InPoints;
    loader_index := (beat = PointsHeader0 ? 0 : 1);
  case ClearHeader:
    pin.load := true;
    pin.kind := HostClear;
  case UnknownHeader:
    loader := Dropping;
  case RecordBeat:
    if loader = InPair then
      pin.load := true;
      pin.kind := PairHalf;
    elsif loader = InPoints then
      pin.load := true;
      pin.kind := PointRecord;
      pin.index := loader_index;
    end;
    loader := Between;
    undefine loader_index;
  end;
end;

procedure Push(beat: beat_t);
begin
  skid[skidded] := beat;
  skidded := skidded + 1;
  data_owed := beat != DataBeat;
end;

-- one beat a cycle: a depth packet for a valid point with a used target, two drained hosts
procedure Produce(decide: boolean);
begin
  if data_owed then
    Push(DataBeat);
  elsif slice = Running & cursor < POINTS then
    if point_valid[cursor] & decide then
      Push(DepthHeader);
    end;
    cursor := cursor + 1;
  elsif slice = Draining & cursor < 2 then
    Push(cursor = 0 ? DrainHeader0 : DrainHeader1);
    cursor := cursor + 1;
  end;
end;

procedure ClockEdge(choice: window_t; sol_ready: boolean; decide: boolean);
var
  carried: command_t;
  sent: down_t;
  slice_side: up_t;
  accepted: boolean;
  before: slice_state_t;
  ready: boolean;
  taken: boolean;
  limit: 0..MERGE + 3;
begin
  carried := strobe;
  strobe := NoCommand;

  -- solver port
  if sol_ready & merged > 0 then
    Solver(merge[0]);
    for e := 1 to MERGE - 1 do
      if e < merged then merge[e - 1] := merge[e]; end;
    end;
    undefine merge[merged - 1];
    merged := merged - 1;
  end;

  -- the spine counts a beat by its own out_ready of two cycles back, and raises
  -- out_ready only with room for every beat that the readies already sent may bring
  if up[1].valid & ready_history[2] then
    assert merged < MERGE "spine output buffer overflow";
    merge[merged] := up[1].beat;
    merged := merged + 1;
  end;
  limit := merged + 1;
  if ready_history[1] then limit := limit + 1; end;
  if down[0].ready then limit := limit + 1; end;
  ready := limit <= MERGE;
  ready_history[2] := ready_history[1];
  ready_history[1] := down[0].ready;

  -- window loader
  Flush(sent);
  sent.ready := ready;
  accepted := window != NoBeat & WindowReady();
  if accepted then
    Load(window, sent);
    window := NoBeat;
  end;
  if choice != NoBeat then
    window := choice;
    source_open := choice != RecordBeat & choice != ClearHeader;
  end;

  -- spine control
  switch spine
  case SpineClearing:
    if !up[1].busy then spine := SpineIdle; end;
  case Launched:
    if up[1].busy then spine := SpineBusy; end;
  case SpineBusy:
    if !up[1].busy then spine := SpineIdle; end;
  case SpineIdle:
    assert !up[1].busy "busy from a slice the spine holds idle";
    if start_pending & loader = Between & !accepted then
      sent.start := true;
      start_pending := false;
      spine := Launched;
    elsif !start_pending & carried = StartCommand then
      start_pending := true;
    elsif !start_pending & carried = DrainCommand then
      sent.drain := true;
      spine := Launched;
    end;
  end;

  -- a beat leaves the slice when out_valid and the slice copy of out_ready are high
  before := slice;
  taken := up[0].valid & down[1].ready;
  undefine slice_side;
  slice_side.valid := false;
  if up[0].valid & !taken then
    slice_side.valid := true;
    slice_side.beat := up[0].beat;
  elsif skidded > 0 then
    slice_side.valid := true;
    slice_side.beat := skid[0];
    for e := 1 to SKID - 1 do
      if e < skidded then skid[e - 1] := skid[e]; end;
    end;
    undefine skid[skidded - 1];
    skidded := skidded - 1;
  end;

  if slice = SliceClearing then
    if decide then slice := SliceIdle; end;
  elsif slice = Running | slice = Draining then
    if skidded < SKID then
      Produce(decide);
    end;
    if cursor = (slice = Running ? POINTS : 2) & !data_owed & skidded = 0 & !slice_side.valid then
      slice := SliceIdle;
      undefine cursor;
    end;
  end;

  -- slice side of the input pins
  if down[1].load then
    assert before = SliceIdle "load reached a busy slice";
    if down[1].kind = PointRecord then
      point_valid[down[1].index] := true;
    elsif down[1].kind = HostClear then
      for i: point_t do point_valid[i] := false; end;
    end;
  end;
  assert !(down[1].start & down[1].drain) "start and drain together";
  if down[1].start then
    assert before = SliceIdle "start reached a busy slice";
    assert loader = Between "run started inside a window packet";
    slice := Running;
    cursor := 0;
  end;
  if down[1].drain then
    assert before = SliceIdle "drain reached a busy slice";
    slice := Draining;
    cursor := 0;
  end;
  slice_side.busy := slice != SliceIdle;

  if !slice_side.valid then undefine slice_side.beat; end;
  up[1] := up[0];
  up[0] := slice_side;
  down[1] := down[0];
  down[0] := sent;
end;

ruleset resettable: boolean do
  startstate "core and APB reset"
  begin
    resets := resettable;
    CoreReset();
    core_reset := false;

    presetn := true;
    access := NoAccess;
    undefine command;
  end;
end;

ruleset choice: window_t; sol_ready: boolean; decide: boolean do
  rule "clk edge"
    !core_reset & SourceMay(choice) & (sol_ready -> merged > 0) & (decide -> SliceDecides())
  ==>
  begin
    ClockEdge(choice, sol_ready, decide);
  end;
end;

rule "core reset asserted"
  resets & !core_reset
==>
begin
  CoreReset();
  core_reset := true;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

ruleset issued: command_t do
  rule "APB write of CTRL"
    presetn & access = NoAccess & issued != NoCommand
  ==>
  begin
    access := Requested;
    command := issued;
  end;
end;

-- the clk half answers with an error and no effect while the core is in reset
rule "clk half carries out the write"
  (access = Requested | access = Orphaned) & strobe = NoCommand
==>
begin
  if !core_reset then
    strobe := command;
  end;
  if access = Requested then
    access := CarriedOut;
  else
    access := NoAccess;
  end;
end;

rule "APB access completes"
  presetn & access = CarriedOut
==>
begin
  access := Answered;
end;

rule "clk half lowers its acknowledge"
  access = Answered
==>
begin
  access := NoAccess;
end;

-- a request already seen by the clk half is carried out but never answered
ruleset seen: boolean do
  rule "APB reset asserted"
    resets & presetn & (seen -> access = Requested)
  ==>
  begin
    presetn := false;
    if seen then
      access := Orphaned;
    elsif access != Orphaned then
      access := NoAccess;
    end;
  end;
end;

rule "APB reset released"
  !presetn
==>
begin
  presetn := true;
end;

liveness "returns to idle"
  resets | Quiet();
