const
  BANKS: 2;
  ROWS: 2;
  WORDS: BANKS * ROWS;
  MODULUS: 2;
  ENTRIES: 2;
  IDLE: 4 * WORDS;
  FORWARD: 4;

type
  bank_t: 0..BANKS - 1;
  row_t: 0..ROWS - 1;
  word_t: 0..WORDS - 1;
  lane_t: 0..1;
  stage_t: 0..4;
  distance_t: 1..4;
  half_t: 0..MODULUS - 1;
  entry_t: 0..ENTRIES - 1;
  count_t: 0..ENTRIES;
  progress_t: 0..WORDS;
  uses_t: 0..4;

  -- below WORDS an unmarked update of that word, then the marked update as
  -- WORDS + word * 3 + halves (0 both, 1 low only, 2 high only), IDLE for no issue
  choice_t: 0..IDLE;

  mode_t: enum { Clearing, Idle, Running, Draining };

  value_t: record
    low: half_t;
    high: half_t;
  end;

  op_t: record
    valid: boolean;
    drain: boolean;
    word: word_t;
    addend: value_t;
    sum: value_t;
  end;

  issue_t: array [lane_t] of op_t;
  pipe_t: array [lane_t] of array [stage_t] of op_t;

var
  mode: mode_t;
  clear_row: row_t;
  bank: array [word_t] of value_t;
  read_data: array [bank_t] of value_t;
  pipe: pipe_t;
  expected: array [word_t] of value_t;

  -- only one update of a trace adds to a sum, which is enough to show any lost
  -- update because no control decision depends on the data
  marked: boolean;

  issuable: array [word_t] of boolean;
  next_drain: progress_t;
  next_sent: progress_t;
  buffer: array [entry_t] of word_t;
  buffered: count_t;

function BankOf(word: word_t): bank_t;
begin
  return word % BANKS;
end;

function Plus(a: value_t; b: value_t): value_t;
var sum: value_t;
begin
  sum.low := (a.low + b.low) % MODULUS;
  sum.high := (a.high + b.high) % MODULUS;
  return sum;
end;

function PipeEmpty(): boolean;
begin
  return forall l: lane_t do forall s: stage_t do !pipe[l][s].valid end end;
end;

-- an update of the word issued this many cycles before the one now chosen
function Older(word: word_t; distance: distance_t): boolean;
begin
  return exists l: lane_t do
    pipe[l][distance - 1].valid & pipe[l][distance - 1].word = word
  end;
end;

-- the op now in A3 writes in the cycle that a new op spends in A0
function WriteReserved(b: bank_t): boolean;
begin
  return exists l: lane_t do
    pipe[l][3].valid & BankOf(pipe[l][3].word) = b
  end;
end;

function Spaced(word: word_t): boolean;
begin
  return !Older(word, 1) & !Older(word, 2) & !Older(word, 4);
end;

function MayRead(word: word_t): boolean;
begin
  return !WriteReserved(BankOf(word)) & Spaced(word);
end;

function WordOf(choice: choice_t): word_t;
begin
  if choice < WORDS then
    return choice;
  end;
  return (choice - WORDS) / 3;
end;

function Marks(choice: choice_t): boolean;
begin
  return choice != IDLE & choice >= WORDS;
end;

function Update(choice: choice_t): op_t;
var op: op_t;
begin
  undefine op;
  op.valid := false;
  if choice != IDLE then
    op.valid := true;
    op.drain := false;
    op.word := WordOf(choice);
    op.addend.low := 0;
    op.addend.high := 0;
    if Marks(choice) then
      if (choice - WORDS) % 3 != 2 then op.addend.low := 1; end;
      if (choice - WORDS) % 3 != 1 then op.addend.high := 1; end;
    end;
  end;
  return op;
end;

-- issue rule for one cycle of two lane pairs
function Legal(first: choice_t; second: choice_t): boolean;
begin
  if first != IDLE then
    if !issuable[WordOf(first)] then return false; end;
  end;
  if second != IDLE then
    if !issuable[WordOf(second)] then return false; end;
  end;
  if first != IDLE & second != IDLE then
    if BankOf(WordOf(first)) = BankOf(WordOf(second)) then return false; end;
  end;
  if Marks(first) | Marks(second) then
    if marked | (Marks(first) & Marks(second)) then return false; end;
  end;
  return true;
end;

-- drained words still to reach the buffer, counted before pops
function DrainsInFlight(): uses_t;
var count: uses_t;
begin
  count := 0;
  for l: lane_t do
    for s := 0 to 1 do
      if pipe[l][s].valid then
        if pipe[l][s].drain then count := count + 1; end;
      end;
    end;
  end;
  return count;
end;

function MayDrain(): boolean;
begin
  if next_drain = WORDS then return false; end;
  if buffered + DrainsInFlight() >= ENTRIES then return false; end;
  return issuable[next_drain];
end;

procedure Flush();
begin
  undefine pipe;
  for l: lane_t do
    for s: stage_t do
      pipe[l][s].valid := false;
    end;
  end;
end;

-- issue table for the next cycle, kept once a cycle rather than in every guard
procedure Tabulate();
begin
  for w: word_t do
    issuable[w] := MayRead(w);
  end;
end;

procedure Reset();
begin
  mode := Clearing;
  clear_row := 0;
  undefine bank;
  undefine read_data;
  undefine expected;
  marked := false;
  undefine next_drain;
  undefine next_sent;
  undefine buffer;
  buffered := 0;
  Flush();
  Tabulate();
end;

procedure Clock(fresh: issue_t; ready: boolean);
var
  next: pipe_t;
  loaded: array [bank_t] of value_t;
  selected: value_t;
  word: word_t;
  hits: 0..2;
  uses: uses_t;
begin
  -- bank port ownership
  for b: bank_t do
    uses := 0;
    for l: lane_t do
      if pipe[l][0].valid then
        if BankOf(pipe[l][0].word) = b then uses := uses + 1; end;
      end;
      if pipe[l][4].valid then
        if BankOf(pipe[l][4].word) = b then uses := uses + 1; end;
      end;
    end;
    assert uses <= 1 "bank port used twice in one cycle";
  end;

  undefine next;
  for l: lane_t do
    for s: stage_t do
      next[l][s].valid := false;
    end;
  end;

  -- A1 select into the adder input register
  for l: lane_t do
    if pipe[l][1].valid then
      word := pipe[l][1].word;
      hits := 0;
      for m: lane_t do
        if pipe[m][FORWARD].valid then
          if pipe[m][FORWARD].word = word then
            hits := hits + 1;
            selected := pipe[m][FORWARD].sum;
          end;
        end;
      end;
      assert hits <= 1 "two forwarding sources for one word";
      if hits = 0 then
        selected := read_data[BankOf(word)];
      end;
      assert selected.low = expected[word].low & selected.high = expected[word].high "stale read";

      next[l][2].valid := true;
      next[l][2].drain := pipe[l][1].drain;
      next[l][2].word := word;
      if pipe[l][1].drain then
        assert buffered < ENTRIES "drain buffer overflow";
        buffer[buffered] := word;
        buffered := buffered + 1;
        next[l][2].sum.low := 0;
        next[l][2].sum.high := 0;
      else
        next[l][2].sum := Plus(selected, pipe[l][1].addend);
      end;
      expected[word] := next[l][2].sum;
    end;
  end;

  -- A0 reads, data seen in A1
  undefine loaded;
  for l: lane_t do
    if pipe[l][0].valid then
      loaded[BankOf(pipe[l][0].word)] := bank[pipe[l][0].word];
    end;
  end;
  read_data := loaded;

  -- A4 writes
  for l: lane_t do
    if pipe[l][4].valid then
      bank[pipe[l][4].word] := pipe[l][4].sum;
    end;
  end;

  -- output beat taken
  if ready & buffered > 0 then
    assert buffer[0] = next_sent "drained words out of order";
    next_sent := next_sent + 1;
    for e := 1 to ENTRIES - 1 do
      if e < buffered then
        buffer[e - 1] := buffer[e];
      end;
    end;
    undefine buffer[buffered - 1];
    buffered := buffered - 1;
  end;

  for l: lane_t do
    next[l][0] := fresh[l];
    next[l][1] := pipe[l][0];
    next[l][3] := pipe[l][2];
    next[l][4] := pipe[l][3];
  end;
  pipe := next;
  Tabulate();
end;

startstate "core reset"
begin
  Reset();
end;

rule "clear cycle"
  mode = Clearing
==>
begin
  for b: bank_t do
    bank[clear_row * BANKS + b].low := 0;
    bank[clear_row * BANKS + b].high := 0;
    expected[clear_row * BANKS + b] := bank[clear_row * BANKS + b];
  end;
  if clear_row = ROWS - 1 then
    mode := Idle;
    undefine clear_row;
  else
    clear_row := clear_row + 1;
  end;
end;

rule "start"
  mode = Idle
==>
begin
  mode := Running;
end;

ruleset first: choice_t; second: choice_t do
  rule "run cycle"
    mode = Running & Legal(first, second)
  ==>
  var fresh: issue_t;
  begin
    fresh[0] := Update(first);
    fresh[1] := Update(second);
    marked := marked | Marks(first) | Marks(second);
    Clock(fresh, false);
  end;
end;

rule "run ends"
  mode = Running & PipeEmpty()
==>
begin
  mode := Idle;
end;

rule "drain"
  mode = Idle
==>
begin
  mode := Draining;
  next_drain := 0;
  next_sent := 0;
end;

ruleset issue: boolean; ready: boolean do
  rule "drain cycle"
    mode = Draining & (issue -> MayDrain())
  ==>
  var fresh: issue_t;
  begin
    fresh[0] := Update(IDLE);
    fresh[1] := Update(IDLE);
    if issue then
      fresh[0].valid := true;
      fresh[0].drain := true;
      fresh[0].word := next_drain;
      next_drain := next_drain + 1;
    end;
    Clock(fresh, ready);
    if next_sent = WORDS & PipeEmpty() then
      mode := Idle;
      undefine next_drain;
      undefine next_sent;
    end;
  end;
end;

invariant "every word holds the sum of its updates"
  (mode != Clearing & PipeEmpty()) ->
    forall w: word_t do
      bank[w].low = expected[w].low & bank[w].high = expected[w].high
    end;

invariant "updates only while running, drains only while draining"
  forall l: lane_t do forall s: stage_t do
    pipe[l][s].valid -> (pipe[l][s].drain ? mode = Draining : mode = Running)
  end end;

liveness "returns to idle"
  mode = Idle;
