-- ===========================================================================
-- issue_pipeline.m    Quote bank issue, forwarding and write-back
-- ===========================================================================

const
  BANKS       : 2;
  SERIES      : 3;
  TRACKED     : 0;

  -- cycles after issue
  READ_AGE    : 1;
  RESULT_AGE  : 4;
  WINDOW      : 5;
  WRITE_AGE   : 6;

type
  Series : 0..SERIES - 1;
  Bank   : 0..BANKS - 1;
  Slot   : 0..1;
  Age    : 1..WRITE_AGE;
  Offset : 0..WINDOW;

  -- WATCHED marks one new quote that is followed through the bank and the
  -- window. CORRUPT is a stored record with a double error.
  Value : enum { NO_QUOTE, QUOTE, WATCHED, CORRUPT };

  ItemKind : enum { ITEM_NONE, ITEM_DESCRIPTOR, ITEM_ENTRY };

  -- Q3 outcome of a tracked entry
  Outcome : enum { OUT_DELTA, OUT_OPENING, OUT_WATCHED };

  Item : record
    kind   : ItemKind;
    series : Series;
  end;

  Flight : record
    valid      : boolean;
    series     : Series;
    reads      : boolean;   -- until the read
    source     : Offset;    -- cycles back to the source, 0 once known
    sourceSlot : Slot;
    value      : Value;     -- base, then result, tracked series only
  end;

-- Quote values are followed for the tracked series only. Issue and the bank
-- ports treat every series alike, so its checks stand for all of them.
var
  -- stored record of the tracked series
  stored    : Value;

  -- S2, next[0] older
  next      : array [Slot] of Item;

  -- issued entries by age
  pipe      : array [Age] of array [Slot] of Flight;

  -- reference, model only
  reference : Value;
  waited    : 0..WINDOW;

-- ===========================================================================
-- Issue rules
-- ===========================================================================

function BankOf(series : Series) : Bank;
begin
  return series % BANKS;
end;

-- youngest entry of the series in the window, 0 for none
function SourceAge(series : Series) : Offset;
begin
  for a : 1..WINDOW do
    if (pipe[a][0].valid & pipe[a][0].series = series)
       | (pipe[a][1].valid & pipe[a][1].series = series) then
      return a;
    end;
  end;
  return 0;
end;

function SourceSlot(series : Series; a : Age) : Slot;
begin
  if pipe[a][0].valid & pipe[a][0].series = series then
    return 0;
  end;
  return 1;
end;

-- Rule 2. An entry that reads would meet, at the edge of its read, the
-- write of an entry issued five cycles earlier.
function WriteBlocks(series : Series; source : Offset) : boolean;
begin
  return source = 0
         & ((pipe[WINDOW][0].valid
             & BankOf(pipe[WINDOW][0].series) = BankOf(series))
            | (pipe[WINDOW][1].valid
               & BankOf(pipe[WINDOW][1].series) = BankOf(series)));
end;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function Holds(a : Age; s : Slot; v : Value) : boolean;
begin
  return pipe[a][s].valid & pipe[a][s].series = TRACKED
         & !isundefined(pipe[a][s].value) & pipe[a][s].value = v;
end;

function NoWatched() : boolean;
begin
  return stored != WATCHED & reference != WATCHED
       & forall a : Age do
           !Holds(a, 0, WATCHED) & !Holds(a, 1, WATCHED)
         endforall;
end;

function NoQuoteLost() : boolean;
begin
  return stored = QUOTE & reference = QUOTE
       & forall a : Age do
           !Holds(a, 0, NO_QUOTE) & !Holds(a, 1, NO_QUOTE)
           & !Holds(a, 0, CORRUPT) & !Holds(a, 1, CORRUPT)
         endforall;
end;

function InFlight(first : Age) : boolean;
begin
  return exists a : Age do
           a >= first
           & ((pipe[a][0].valid & pipe[a][0].series = TRACKED)
              | (pipe[a][1].valid & pipe[a][1].series = TRACKED))
         endexists;
end;

-- A watched quote and a lost quote are never followed at the same time.
function Allowed(outcome : Outcome) : boolean;
begin
  switch outcome
  case OUT_DELTA:
    return true;
  case OUT_OPENING:
    return Holds(RESULT_AGE, 0, NO_QUOTE) | Holds(RESULT_AGE, 1, NO_QUOTE);
  case OUT_WATCHED:
    return (Holds(RESULT_AGE, 0, QUOTE) | Holds(RESULT_AGE, 1, QUOTE))
           & NoWatched() & NoQuoteLost();
  else
    error "unknown outcome";
  endswitch;
end;

function Free() : 0..2;
begin
  if next[0].kind = ITEM_NONE then
    return 2;
  elsif next[1].kind = ITEM_NONE then
    return 1;
  end;
  return 0;
end;

-- ===========================================================================
-- One clk_core cycle
-- ===========================================================================

procedure Cycle(kind0 : ItemKind; series0 : Series;
                kind1 : ItemKind; series1 : Series; outcome : Outcome);
var
  source  : array [Slot] of Offset;
  issue   : array [Slot] of boolean;
  issued  : array [Slot] of Flight;
  base    : Value;
  result  : Value;
  series  : Series;
  offset  : Offset;
  reads   : 0..2;
  writes  : 0..2;
begin
  -- word into S2
  if next[0].kind = ITEM_NONE then
    next[0].kind := kind0;
    next[1].kind := kind1;
    if kind0 = ITEM_ENTRY then
      next[0].series := series0;
    end;
    if kind1 = ITEM_ENTRY then
      next[1].series := series1;
    end;
  else
    assert kind1 = ITEM_NONE "word does not fit in S2";
    next[1].kind := kind0;
    if kind0 = ITEM_ENTRY then
      next[1].series := series0;
    end;
  end;

  -- issue rules 1 to 4
  for s : Slot do
    source[s] := 0;
    if next[s].kind = ITEM_ENTRY then
      source[s] := SourceAge(next[s].series);
    end;
  end;

  switch next[0].kind
  case ITEM_NONE:
    issue[0] := false;
  case ITEM_DESCRIPTOR:
    issue[0] := true;
  case ITEM_ENTRY:
    issue[0] := !WriteBlocks(next[0].series, source[0]);
  else
    error "unknown item in slot 0";
  endswitch;
  issue[1] := issue[0] & next[0].kind = ITEM_ENTRY
              & next[1].kind = ITEM_ENTRY
              & BankOf(next[1].series) != BankOf(next[0].series)
              & !WriteBlocks(next[1].series, source[1]);

  -- slot 0 wait
  if next[0].kind != ITEM_NONE & !issue[0] then
    assert waited < WINDOW "slot 0 waits more than five cycles";
    waited := waited + 1;
  else
    waited := 0;
  end;

  cover "slot 0 waits five cycles" waited = WINDOW;
  cover "two entries issue together" issue[1];
  cover "slot 1 waits for its bank"
    issue[0] & next[1].kind = ITEM_ENTRY & next[0].kind = ITEM_ENTRY
    & BankOf(next[1].series) = BankOf(next[0].series);
  cover "slot 1 waits on a write five cycles earlier"
    issue[0] & next[1].kind = ITEM_ENTRY & next[0].kind = ITEM_ENTRY
    & BankOf(next[1].series) != BankOf(next[0].series) & !issue[1];

  -- Q3 result, slot 0 first
  for s : Slot do
    if pipe[RESULT_AGE][s].valid then
      assert pipe[RESULT_AGE][s].source = 0 "base not known in Q3";
      series := pipe[RESULT_AGE][s].series;
      if series = TRACKED then
        base := pipe[RESULT_AGE][s].value;
        if base = CORRUPT then
          -- status 7
          cover "uncorrectable base writes no quote" true;
          result := NO_QUOTE;
        else
          assert base = reference
            "base is not the result of the series' previous entry";
          if outcome = OUT_DELTA & base = NO_QUOTE then
            -- status 6
            cover "delta entry rejected on no quote" true;
            result := NO_QUOTE;
          elsif outcome = OUT_WATCHED then
            result := WATCHED;
          else
            cover "opening entry sets a quote" base = NO_QUOTE;
            result := QUOTE;
          end;
        end;
        pipe[RESULT_AGE][s].value := result;
        reference := result;
      end;

      -- forward to younger entries
      for younger : 1..RESULT_AGE - 1 do
        for t : Slot do
          if pipe[younger][t].valid
             & pipe[younger][t].source = RESULT_AGE - younger then
            if pipe[younger][t].sourceSlot = s then
              if series = TRACKED then
                pipe[younger][t].value := result;
              end;
              pipe[younger][t].source := 0;
              undefine pipe[younger][t].sourceSlot;
            end;
          end;
        end;
      end;
    end;
  end;

  -- New entries. A source that already has its result gives the base now.
  for s : Slot do
    undefine issued[s];
    issued[s].valid := false;
    if issue[s] & next[s].kind = ITEM_ENTRY then
      series := next[s].series;
      offset := source[s];
      issued[s].valid := true;
      issued[s].series := series;
      issued[s].reads := offset = 0;
      issued[s].source := 0;
      if offset >= RESULT_AGE then
        cover "forward from five cycles earlier" offset = WINDOW;
        if series = TRACKED then
          issued[s].value := pipe[offset][SourceSlot(series, offset)].value;
        end;
      elsif offset != 0 then
        cover "forward from the previous cycle" offset = 1;
        issued[s].source := offset;
        issued[s].sourceSlot := SourceSlot(series, offset);
      end;
    end;
  end;

  -- bank port check
  for bank : Bank do
    reads := 0;
    writes := 0;
    for s : Slot do
      if pipe[READ_AGE][s].valid then
        if pipe[READ_AGE][s].reads
           & BankOf(pipe[READ_AGE][s].series) = bank then
          reads := reads + 1;
        end;
      end;
      if pipe[WRITE_AGE][s].valid then
        if BankOf(pipe[WRITE_AGE][s].series) = bank then
          writes := writes + 1;
        end;
      end;
    end;
    assert writes <= 1 "two writes to one bank at one edge";
    assert reads + writes <= 1
      "two accesses to one single-port bank at one edge";
  end;

  -- bank read and write
  for s : Slot do
    if pipe[READ_AGE][s].valid then
      if pipe[READ_AGE][s].reads & pipe[READ_AGE][s].series = TRACKED then
        pipe[READ_AGE][s].value := stored;
      end;
      undefine pipe[READ_AGE][s].reads;
    end;
    if pipe[WRITE_AGE][s].valid then
      if pipe[WRITE_AGE][s].series = TRACKED then
        stored := pipe[WRITE_AGE][s].value;
      end;
    end;
  end;

  -- advance, no stall after issue
  for age := WRITE_AGE to 2 by -1 do
    pipe[age] := pipe[age - 1];
  end;
  pipe[1] := issued;

  -- issued items leave S2
  if issue[1] then
    undefine next;
    next[0].kind := ITEM_NONE;
    next[1].kind := ITEM_NONE;
  elsif issue[0] then
    next[0] := next[1];
    undefine next[1];
    next[1].kind := ITEM_NONE;
  end;
end;

-- ===========================================================================
-- Input rules
-- ===========================================================================

ruleset outcome : Outcome do
  rule "cycle without a word"
    Allowed(outcome)
  ==>
  begin
    Cycle(ITEM_NONE, 0, ITEM_NONE, 0, outcome);
  end;

  rule "cycle with a descriptor"
    Free() >= 1 & Allowed(outcome)
  ==>
  begin
    Cycle(ITEM_DESCRIPTOR, 0, ITEM_NONE, 0, outcome);
  end;
end;

ruleset first : Series; outcome : Outcome do
  rule "cycle with a word of one entry"
    Free() >= 1 & Allowed(outcome)
  ==>
  begin
    Cycle(ITEM_ENTRY, first, ITEM_NONE, 0, outcome);
  end;
end;

ruleset first : Series; second : Series; outcome : Outcome do
  rule "cycle with a word of two entries"
    Free() = 2 & Allowed(outcome)
  ==>
  begin
    Cycle(ITEM_ENTRY, first, ITEM_ENTRY, second, outcome);
  end;
end;

rule "double error in the stored record"
  !InFlight(1) & NoWatched() & NoQuoteLost()
==>
begin
  stored := CORRUPT;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate "every series quoted"
begin
  stored := QUOTE;
  reference := QUOTE;
  waited := 0;
  undefine next;
  undefine pipe;
  for s : Slot do
    next[s].kind := ITEM_NONE;
    for a : Age do
      pipe[a][s].valid := false;
    end;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

-- A result computed in Q3 reaches the bank only at the end of Q5, so the
-- bank may lag while the series has an entry in Q4 or Q5.
invariant "bank holds the last result of the series"
  InFlight(RESULT_AGE + 1) | stored = reference | stored = CORRUPT;
