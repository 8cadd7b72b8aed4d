-- ===========================================================================
-- issue_pipeline.m    Quote bank issue, forwarding and write-back
-- ===========================================================================

const
  BANKS       : 2;
  SERIES      : 3;
  TRACKED     : 0;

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

  -- WATCHED is one quote picked by the checker and followed through the
  -- bank, CORRUPT a record with a double error
  Value : enum { NO_QUOTE, QUOTE, WATCHED, CORRUPT };

  ItemKind : enum { ITEM_NONE, ITEM_DESCRIPTOR, ITEM_ENTRY };

  -- Q3 outcome for the tracked series: a delta entry, an opening entry on
  -- no quote, or a new quote that becomes the watched one
  Outcome : enum { OUT_DELTA, OUT_OPENING, OUT_WATCHED };

  Item : record
    kind   : ItemKind;
    series : Series;
  end;

  -- reads: kept up to the read
  -- source: issue cycles from the forwarding source to this entry, kept
  -- until the source has its result
  -- value: the base up to Q3 and the result after it, tracked series only
  Flight : record
    valid      : boolean;
    series     : Series;
    reads      : boolean;
    source     : Offset;
    sourceSlot : Slot;
    value      : Value;
  end;

-- Quote values are followed for the TRACKED series only. Issue and the
-- bank ports treat every series alike, so its checks stand for all.
var
  -- TRACKED's row in bank BankOf(TRACKED)
  stored    : Value;

  -- S2 holds up to two items in order, next[0] the older
  next      : array [Slot] of Item;

  -- pipe[a]: entries issued a cycles before the current one, which read
  -- their bank at the end of age 1, compute in Q3 at age 4 and write at
  -- the end of age 6
  pipe      : array [Age] of array [Slot] of Flight;

  -- model only: TRACKED's quote after every entry issued so far, and the
  -- cycles that slot 0 has waited
  reference : Value;
  waited    : 0..WINDOW;

-- ===========================================================================
-- Issue rules
-- ===========================================================================

function BankOf(series : Series) : Bank;
begin
  return series % BANKS;
end;

-- youngest entry of the series in the five previous cycles, 0 for none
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

-- rule 2: a slot that reads meets the writes of the entries issued five
-- cycles earlier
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

-- a watched quote and a lost quote are never followed at the same time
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

-- kind0, series0, kind1, series1: the word that reaches S2 in this cycle
-- outcome: for the tracked series' entry in Q3
procedure Cycle(kind0 : ItemKind; series0 : Series;
                kind1 : ItemKind; series1 : Series; outcome : Outcome);
var
  source  : array [Slot] of Offset;
  issue   : array [Slot] of boolean;
  issued  : array [Slot] of Flight;
  base    : Value;
  result  : Value;
  x       : Series;
  a       : Offset;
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

  -- Q3: base select, status and result, slot 0 first
  for s : Slot do
    if pipe[RESULT_AGE][s].valid then
      assert pipe[RESULT_AGE][s].source = 0 "base not known in Q3";
      x := pipe[RESULT_AGE][s].series;
      if x = TRACKED then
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

      -- younger entries that forward from this one
      for younger : 1..RESULT_AGE - 1 do
        for s2 : Slot do
          if pipe[younger][s2].valid
             & pipe[younger][s2].source = RESULT_AGE - younger then
            if pipe[younger][s2].sourceSlot = s then
              if x = TRACKED then
                pipe[younger][s2].value := result;
              end;
              pipe[younger][s2].source := 0;
              undefine pipe[younger][s2].sourceSlot;
            end;
          end;
        end;
      end;
    end;
  end;

  -- new entries; the base now if the source already has its result
  for s : Slot do
    undefine issued[s];
    issued[s].valid := false;
    if issue[s] & next[s].kind = ITEM_ENTRY then
      x := next[s].series;
      a := source[s];
      issued[s].valid := true;
      issued[s].series := x;
      issued[s].reads := a = 0;
      issued[s].source := 0;
      if a >= RESULT_AGE then
        cover "forward from five cycles earlier" a = WINDOW;
        if x = TRACKED then
          issued[s].value := pipe[a][SourceSlot(x, a)].value;
        end;
      elsif a != 0 then
        cover "forward from the previous cycle" a = 1;
        issued[s].source := a;
        issued[s].sourceSlot := SourceSlot(x, a);
      end;
    end;
  end;

  -- bank ports at the edge: one access per single-port bank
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

  -- nothing after issue stalls
  for age := WRITE_AGE to 2 by -1 do
    pipe[age] := pipe[age - 1];
  end;
  pipe[1] := issued;

  -- in-order issue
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
-- Rules: one clk_core cycle each, with the word that reaches S2
-- ===========================================================================

ruleset outcome : Outcome do
  rule "cycle without a word"
    Allowed(outcome)
  ==>
  begin
    Cycle(ITEM_NONE, 0, ITEM_NONE, 0, outcome);
  end;

  rule "cycle with a header"
    Free() >= 1 & Allowed(outcome)
  ==>
  begin
    Cycle(ITEM_DESCRIPTOR, 0, ITEM_NONE, 0, outcome);
  end;
end;

ruleset x : Series; outcome : Outcome do
  rule "cycle with a word of one entry"
    Free() >= 1 & Allowed(outcome)
  ==>
  begin
    Cycle(ITEM_ENTRY, x, ITEM_NONE, 0, outcome);
  end;
end;

ruleset x : Series; y : Series; outcome : Outcome do
  rule "cycle with a word of two entries"
    Free() = 2 & Allowed(outcome)
  ==>
  begin
    Cycle(ITEM_ENTRY, x, ITEM_ENTRY, y, outcome);
  end;
end;

-- a double error appears in the stored record of the tracked series
rule "double error in the stored record"
  !InFlight(1) & NoWatched() & NoQuoteLost()
==>
begin
  stored := CORRUPT;
end;

-- ===========================================================================
-- Start state: every series quoted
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

-- results computed but not yet written are in Q4 and Q5
invariant "bank holds the last result of the series"
  InFlight(RESULT_AGE + 1) | stored = reference | stored = CORRUPT;
