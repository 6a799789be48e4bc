const
  SAMPLES: 3;
  MAX_BAG: 2;
  BUS_DEPTH: 3;
  RUN: 4;
  LOCK_COMMANDS: 2;
  HASH_APPLIES: 1;
  RETRY_LIMIT: 1;
  FAULTS: 2;
  CREDITS: 1;
  VECTOR_BEATS: 2;

type
  Id: scalarset(3);
  Way: scalarset(2);
  Entry: scalarset(2);
  Bag: scalarset(2);
  Slot: scalarset(SAMPLES);
  Part: 0..1;
  Mask: array[Part] of boolean;

  SampleState: enum { S_FREE, S_HIT, S_WAIT, S_REPLAY };
  SampleRecord: record
    state: SampleState;
    id: Id;
    bag: Bag;
    owner: Entry;
    mask: Mask;
    applied: Mask;
    failures: 0..RETRY_LIMIT;
  end;

  TagRecord: record
    valid: boolean;
    lock: boolean;
    tag: Id;
    owner: Entry;
    pinned: Id;
  end;

  SliceRecord: record
    row: Id;
    bad: boolean;
  end;

  EntryState: enum { E_FREE, E_HOLD, E_MISS };
  EntryRecord: record
    state: EntryState;
    id: Id;
    way: Way;
    bypass: boolean;
    installed: boolean;
    stale: boolean;
    need: Mask;
    pending: Mask;
    have: Mask;
    list: array[0..SAMPLES-1] of Slot;
    count: 0..SAMPLES;
  end;

  CommandKind: enum { C_APPLY, C_BYPASS, C_FILL, C_DRAIN };
  CommandRecord: record
    kind: CommandKind;
    sample: Slot;
    way: Way;
    id: Id;
    mask: Mask;
    part: Part;
    bag: Bag;
    size: 0..MAX_BAG;
    done: boolean;
    fault: Mask;
  end;

  BagState: enum { B_IDLE, B_OPEN, B_CLOSED };
  BagRecord: record
    state: BagState;
    size: 0..MAX_BAG;
  end;

  SumRecord: record
    open: boolean;
    count: 0..MAX_BAG;
  end;

  LookupCase: enum { L_BLOCKED, L_HIT, L_MERGE, L_ALLOCATE };

var
  samples: array[Slot] of SampleRecord;
  ways: array[Way] of TagRecord;
  slices: array[Way] of array[Part] of SliceRecord;
  entries: array[Entry] of EntryRecord;
  bus: array[0..BUS_DEPTH-1] of CommandRecord;
  bus_count: 0..BUS_DEPTH;
  bags: array[Bag] of BagRecord;
  sums: array[Bag] of array[Part] of SumRecord;
  sent: array[Bag] of 0..MAX_BAG-1;
  faults: 0..FAULTS;
  budget: 0..RUN;
  lock_commands: 0..LOCK_COMMANDS;
  hash_applies: 0..HASH_APPLIES;
  credits: 0..CREDITS;
  out_beats: array[Part] of 0..CREDITS*VECTOR_BEATS;
  rehash: boolean;

-- common functions

function hit_way(x: Id; w: Way): boolean;
begin
  return ways[w].valid & ways[w].tag = x & isundefined(ways[w].owner);
end;

function reported_on(w: Way): boolean;
begin
  for i := 0 to BUS_DEPTH-1 do
    if i < bus_count then
      if bus[i].kind = C_APPLY then
        if bus[i].way = w then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function writing(e: Entry; p: Part): boolean;
begin
  if isundefined(entries[e].way) then
    return false;
  end;
  for i := 0 to BUS_DEPTH-1 do
    if i < bus_count then
      if bus[i].kind = C_FILL & !bus[i].done then
        if bus[i].way = entries[e].way & bus[i].part = p then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- a victim is never locked, retired or reserved, and never has a hit or replay awaiting its report
function eligible(w: Way): boolean;
begin
  return !ways[w].lock & isundefined(ways[w].owner) & !reported_on(w);
end;

function fill_busy(e: Entry; p: Part): boolean;
begin
  return entries[e].need[p] | entries[e].pending[p] | writing(e, p);
end;

function entry_busy(e: Entry): boolean;
begin
  return exists p: Part do fill_busy(e, p) end;
end;

function miss_entry(x: Id): Entry;
var
  found: Entry;
begin
  undefine found;
  for e: Entry do
    if entries[e].state = E_MISS then
      if entries[e].id = x then
        found := e;
      end;
    end;
  end;
  return found;
end;

function has_miss_entry(x: Id): boolean;
begin
  return exists e: Entry do entries[e].state = E_MISS & entries[e].id = x end;
end;

function entered(s: Slot): boolean;
begin
  return samples[s].state = S_HIT | samples[s].state = S_WAIT | samples[s].state = S_REPLAY;
end;

procedure push(command: CommandRecord);
begin
  assert bus_count < BUS_DEPTH "command bus overflow";
  bus[bus_count] := command;
  bus_count := bus_count + 1;
end;

procedure pop();
begin
  for i := 1 to BUS_DEPTH-1 do
    if i < bus_count then
      bus[i-1] := bus[i];
    end;
  end;
  undefine bus[bus_count-1];
  bus_count := bus_count - 1;
end;

procedure append(e: Entry; s: Slot);
begin
  assert entries[e].count < SAMPLES "miss list overflow";
  entries[e].list[entries[e].count] := s;
  entries[e].count := entries[e].count + 1;
  samples[s].owner := e;
  samples[s].state := S_WAIT;
end;

-- a bypass entry fetches whatever half its waiting samples need and the fill buffer lacks
procedure bypass_needs(e: Entry);
begin
  for i := 0 to SAMPLES-1 do
    if i < entries[e].count then
      for p: Part do
        if samples[entries[e].list[i]].mask[p] & !entries[e].have[p] & !entries[e].pending[p] then
          entries[e].need[p] := true;
        end;
      end;
    end;
  end;
end;

-- an entry keeps its key until the last report of its replays returns, and is freed in that cycle
function entry_done(e: Entry): boolean;
begin
  return entries[e].state = E_MISS & entries[e].count = 0 & !entry_busy(e)
       & forall s: Slot do !(samples[s].state = S_REPLAY & samples[s].owner = e) end;
end;

procedure free_entry(e: Entry);
begin
  undefine entries[e];
  entries[e].state := E_FREE;
end;

procedure free_if_done(e: Entry);
begin
  if entry_done(e) then
    if !entries[e].bypass then
      if !isundefined(ways[entries[e].way].owner) & ways[entries[e].way].owner = e then
        undefine ways[entries[e].way].owner;
      end;
    end;
    free_entry(e);
  end;
end;

procedure free_sample(s: Slot);
begin
  undefine samples[s];
  samples[s].state := S_FREE;
end;

procedure apply_slice(s: Slot; p: Part; row: Id);
begin
  if isundefined(row) then
    error "sample read a slice that was never filled";
  end;
  assert row = samples[s].id "sample read another ID's row";
  assert !samples[s].applied[p] "sample applied twice in one partition";
  samples[s].applied[p] := true;
  alias sum: sums[samples[s].bag][p] do
    if sum.open then
      assert sum.count < MAX_BAG "more applies than samples in the bag";
      sum.count := sum.count + 1;
    else
      sum.open := true;
      sum.count := 1;
    end;
  end;
end;

procedure retire(e: Entry; failed: Mask);
var
  w: Way;
begin
  w := entries[e].way;
  for p: Part do
    if failed[p] then
      assert entries[e].have[p] "retired sample has no fetched beats";
    end;
  end;
  ways[w].valid := false;
  ways[w].lock := true;
  undefine ways[w].tag;
  undefine ways[w].owner;
  undefine ways[w].pinned;
  entries[e].bypass := true;
  undefine entries[e].way;
  undefine entries[e].installed;
  bypass_needs(e);
end;

procedure parity_error(s: Slot; w: Way; failed: Mask);
var
  e: Entry;
  target: Entry;
begin
  e := samples[s].owner;
  assert !isundefined(e) "parity error finds no miss-queue entry";
  if has_miss_entry(samples[s].id) then
    target := miss_entry(samples[s].id);
    if entries[e].state = E_HOLD then
      free_entry(e);
    end;
  elsif entries[e].state = E_HOLD then
    target := e;
    entries[e].state := E_MISS;
    entries[e].id := samples[s].id;
    entries[e].way := w;
    entries[e].bypass := false;
    entries[e].installed := true;
    entries[e].stale := false;
    clear entries[e].need;
    clear entries[e].pending;
    clear entries[e].have;
    entries[e].count := 0;
  else
    target := e;
  end;
  append(target, s);

  if entries[target].bypass then
    bypass_needs(target);
  elsif samples[s].failures = RETRY_LIMIT then
    retire(target, failed);
  else
    samples[s].failures := samples[s].failures + 1;
    assert entries[target].way = w "refetch names another way";
    if isundefined(ways[w].owner) then
      ways[w].owner := target;
    end;
    assert ways[w].owner = target "refetched way reserved by another entry";
    for p: Part do
      if failed[p] & !entries[target].pending[p] & !writing(target, p) then
        entries[target].need[p] := true;
      end;
    end;
  end;
end;

function lookup_case(x: Id; b: Bag): LookupCase;
begin
  if bags[b].state = B_CLOSED then
    return L_BLOCKED;
  end;
  if exists w: Way do hit_way(x, w) end then
    if bus_count = BUS_DEPTH then
      return L_BLOCKED;
    end;
    return L_HIT;
  end;
  if has_miss_entry(x) then
    return L_MERGE;
  end;
  return L_ALLOCATE;
end;

-- bags left without their last sample after accepting one of bag b
function unfinished_bags(b: Bag; last: boolean): 0..2;
var
  count: 0..2;
begin
  count := 0;
  for other: Bag do
    if other = b then
      if !last then
        count := count + 1;
      end;
    elsif sent[other] > 0 then
      count := count + 1;
    end;
  end;
  return count;
end;

function quiescent(): boolean;
begin
  return bus_count = 0
       & (forall s: Slot do samples[s].state = S_FREE end)
       & (forall e: Entry do entries[e].state = E_FREE end)
       & (forall b: Bag do bags[b].state = B_IDLE end)
       & (forall p: Part do out_beats[p] = 0 end);
end;

-- a finished run starts again, so a state that can only stutter is a deadlock

procedure reset();
begin
  for s: Slot do
    free_sample(s);
  end;
  for w: Way do
    ways[w].valid := false;
    ways[w].lock := false;
    undefine ways[w].tag;
    undefine ways[w].owner;
    undefine ways[w].pinned;
    for p: Part do
      undefine slices[w][p].row;
      slices[w][p].bad := false;
    end;
  end;
  for e: Entry do
    free_entry(e);
  end;
  undefine bus;
  bus_count := 0;
  for b: Bag do
    bags[b].state := B_IDLE;
    bags[b].size := 0;
    sent[b] := 0;
    for p: Part do
      sums[b][p].open := false;
      undefine sums[b][p].count;
    end;
  end;
  faults := FAULTS;
  budget := RUN;
  lock_commands := LOCK_COMMANDS;
  hash_applies := HASH_APPLIES;
  credits := CREDITS;
  for p: Part do
    out_beats[p] := 0;
  end;
  rehash := false;
end;

startstate "reset"
begin
  reset();
end;

-- index stream and lookup
-- the ingress queue is left out, and a sample is presented when it can enter

ruleset s: Slot; x: Id; b: Bag; last: boolean; e: Entry do
  rule "sample enters lookup"
    samples[s].state = S_FREE & budget > 0 & !rehash
    & (sent[b] = MAX_BAG-1 -> last) & budget > unfinished_bags(b, last)
    & lookup_case(x, b) != L_BLOCKED
    & (lookup_case(x, b) = L_MERGE | entries[e].state = E_FREE)
  ==>
  var
    kind: LookupCase;
    command: CommandRecord;
  begin
    kind := lookup_case(x, b);
    budget := budget - 1;
    samples[s].id := x;
    samples[s].bag := b;
    for p: Part do
      samples[s].mask[p] := true;
      samples[s].applied[p] := false;
    end;
    samples[s].failures := 0;
    if last then
      sent[b] := 0;
    else
      sent[b] := sent[b] + 1;
    end;

    alias bag: bags[b] do
      assert bag.size < MAX_BAG "bag longer than the model allows";
      bag.size := bag.size + 1;
      if last then
        bag.state := B_CLOSED;
      else
        bag.state := B_OPEN;
      end;
    end;

    switch kind
    case L_HIT:
      entries[e].state := E_HOLD;
      samples[s].owner := e;
      samples[s].state := S_HIT;
      undefine command;
      command.kind := C_APPLY;
      command.sample := s;
      for w: Way do
        if hit_way(samples[s].id, w) then
          command.way := w;
        end;
      end;
      command.mask := samples[s].mask;
      command.done := false;
      clear command.fault;
      push(command);
    case L_MERGE:
      append(miss_entry(samples[s].id), s);
      if entries[samples[s].owner].bypass then
        bypass_needs(samples[s].owner);
      end;
    case L_ALLOCATE:
      entries[e].state := E_MISS;
      entries[e].id := samples[s].id;
      undefine entries[e].way;
      entries[e].bypass := false;
      entries[e].installed := false;
      entries[e].stale := false;
      for p: Part do
        entries[e].need[p] := true;
        entries[e].pending[p] := false;
        entries[e].have[p] := false;
      end;
      entries[e].count := 0;
      append(e, s);
    end;
  end;
end;

-- victim choice and read issue

ruleset e: Entry; w: Way do
  rule "choose victim"
    entries[e].state = E_MISS & isundefined(entries[e].way) & !entries[e].bypass
    & eligible(w)
  ==>
  begin
    ways[w].owner := e;
    ways[w].valid := false;
    undefine ways[w].tag;
    undefine ways[w].pinned;
    for p: Part do
      undefine slices[w][p].row;
      slices[w][p].bad := false;
    end;
    entries[e].way := w;
    entries[e].pending := entries[e].need;
    clear entries[e].need;
  end;
end;

ruleset e: Entry do
  rule "serve in bypass"
    entries[e].state = E_MISS & isundefined(entries[e].way) & !entries[e].bypass
    & forall w: Way do ways[w].lock end
  ==>
  begin
    entries[e].bypass := true;
    undefine entries[e].installed;
  end;

  rule "issue refetch"
    entries[e].state = E_MISS
    & (!isundefined(entries[e].way) | entries[e].bypass)
    & (exists p: Part do entries[e].need[p] end)
    & (forall p: Part do !entries[e].pending[p] end)
  ==>
  begin
    entries[e].pending := entries[e].need;
    clear entries[e].need;
  end;
end;

-- read data return, any order between reads, address order within one

ruleset e: Entry; p: Part do
  rule "return half row"
    entries[e].state = E_MISS & entries[e].pending[p]
    & (p = 0 | !entries[e].pending[0])
    & (entries[e].bypass | bus_count < BUS_DEPTH)
  ==>
  var
    command: CommandRecord;
  begin
    entries[e].pending[p] := false;
    entries[e].have[p] := true;
    if !entries[e].bypass then
      undefine command;
      command.kind := C_FILL;
      command.way := entries[e].way;
      command.id := entries[e].id;
      command.part := p;
      command.done := false;
      clear command.fault;
      push(command);
    end;
    free_if_done(e);
  end;
end;

-- install and replay

ruleset e: Entry do
  rule "install"
    entries[e].state = E_MISS & !entries[e].bypass & !isundefined(entries[e].way)
    & !entries[e].installed & !entry_busy(e)
  ==>
  begin
    assert !entries[e].stale "install of a row looked up under the old hash matrix";
    for w: Way do
      if w != entries[e].way then
        assert !(ways[w].valid & ways[w].tag = entries[e].id) "set holds a tag twice";
      end;
    end;
    alias way: ways[entries[e].way] do
      way.valid := true;
      way.tag := entries[e].id;
    end;
    entries[e].installed := true;
  end;

  rule "replay"
    entries[e].state = E_MISS & entries[e].count > 0 & bus_count < BUS_DEPTH
    & (entries[e].bypass
       | (!isundefined(entries[e].way) & entries[e].installed))
    & forall p: Part do
        samples[entries[e].list[0]].mask[p] ->
          (entries[e].bypass & entries[e].have[p])
          | (!entries[e].bypass & !fill_busy(e, p))
      end
  ==>
  var
    s: Slot;
    command: CommandRecord;
  begin
    s := entries[e].list[0];
    for i := 1 to SAMPLES-1 do
      if i < entries[e].count then
        entries[e].list[i-1] := entries[e].list[i];
      end;
    end;
    undefine entries[e].list[entries[e].count-1];
    entries[e].count := entries[e].count - 1;
    samples[s].state := S_REPLAY;

    undefine command;
    command.sample := s;
    command.mask := samples[s].mask;
    command.done := false;
    clear command.fault;
    if entries[e].bypass then
      command.kind := C_BYPASS;
      command.id := entries[e].id;
    else
      command.kind := C_APPLY;
      command.way := entries[e].way;
    end;
    push(command);

    if !entries[e].bypass & entries[e].count = 0 & !entry_busy(e) then
      undefine ways[entries[e].way].owner;
    end;
  end;

end;

-- partitions, all in step on the command bus

rule "partitions take command"
  exists i: 0..BUS_DEPTH-1 do i < bus_count & !bus[i].done end
==>
var
  i: 0..BUS_DEPTH;
  remove: boolean;
begin
  remove := false;
  i := 0;
  while bus[i].done do
    i := i + 1;
  end;
  alias command: bus[i] do
    switch command.kind
    case C_APPLY:
      for p: Part do
        if command.mask[p] then
          if slices[command.way][p].bad then
            command.fault[p] := true;
          else
            apply_slice(command.sample, p, slices[command.way][p].row);
          end;
        end;
      end;
    case C_BYPASS:
      for p: Part do
        if command.mask[p] then
          apply_slice(command.sample, p, command.id);
        end;
      end;
    case C_FILL:
      slices[command.way][command.part].row := command.id;
      slices[command.way][command.part].bad := false;
      remove := true;
    case C_DRAIN:
      for p: Part do
        assert sums[command.bag][p].open & sums[command.bag][p].count = command.size
          "bag drained before every sample was applied";
        assert out_beats[p] + VECTOR_BEATS <= CREDITS*VECTOR_BEATS "drain buffer overflow";
        out_beats[p] := out_beats[p] + VECTOR_BEATS;
        sums[command.bag][p].open := false;
        undefine sums[command.bag][p].count;
      end;
      remove := true;
    end;
    command.done := true;
  end;

  -- fills and drains have no report, so they leave the bus at once
  if remove then
    for j := 1 to BUS_DEPTH-1 do
      if j > i & j < bus_count then
        bus[j-1] := bus[j];
      end;
    end;
    undefine bus[bus_count-1];
    bus_count := bus_count - 1;
  end;
end;

-- parity reports, in command order

rule "report"
  bus_count > 0 & bus[0].done
==>
var
  command: CommandRecord;
  s: Slot;
  e: Entry;
  failed: boolean;
begin
  command := bus[0];
  pop();
  if command.kind = C_APPLY | command.kind = C_BYPASS then
    s := command.sample;
    failed := false;
    for p: Part do
      if command.mask[p] then
        if command.fault[p] then
          failed := true;
        else
          samples[s].mask[p] := false;
        end;
      end;
    end;
    if failed then
      parity_error(s, command.way, command.fault);
    else
      assert forall p: Part do !samples[s].mask[p] end "sample still owed after a clean report";
      e := samples[s].owner;
      free_sample(s);
      if entries[e].state = E_HOLD then
        free_entry(e);
      else
        free_if_done(e);
      end;
    end;
  end;
end;

-- faults strike resident slices only, because a fault written with a fill acts like one just after install

ruleset w: Way do
  rule "parity fault"
    faults > 0 & ways[w].valid & !slices[w][0].bad
  ==>
  begin
    slices[w][0].bad := true;
    faults := faults - 1;
  end;
end;

-- bag drain and pooled stream

ruleset b: Bag do
  rule "drain"
    bags[b].state = B_CLOSED & credits > 0 & bus_count < BUS_DEPTH
    & forall s: Slot do !(entered(s) & samples[s].bag = b) end
  ==>
  var
    command: CommandRecord;
  begin
    undefine command;
    command.kind := C_DRAIN;
    command.bag := b;
    command.size := bags[b].size;
    command.done := false;
    clear command.fault;
    push(command);
    bags[b].state := B_IDLE;
    bags[b].size := 0;
    credits := credits - 1;
  end;
end;

rule "pooled beats of partition 0"
  out_beats[0] > 0
==>
begin
  out_beats[0] := out_beats[0] - VECTOR_BEATS;
end;

rule "pooled beats of partition 1"
  out_beats[0] = 0 & out_beats[1] > 0
==>
begin
  out_beats[1] := out_beats[1] - VECTOR_BEATS;
  credits := credits + 1;
end;

-- lock and unlock

ruleset x: Id do
  rule "lock"
    !rehash & lock_commands > 0 & exists w: Way do hit_way(x, w) & !ways[w].lock end
  ==>
  begin
    lock_commands := lock_commands - 1;
    for w: Way do
      if hit_way(x, w) then
        if !exists other: Way do other != w & ways[other].lock end then
          ways[w].lock := true;
          ways[w].pinned := x;
        end;
      end;
    end;
  end;

  rule "unlock"
    !rehash & lock_commands > 0 & exists w: Way do hit_way(x, w) & ways[w].lock end
  ==>
  begin
    lock_commands := lock_commands - 1;
    for w: Way do
      if hit_way(x, w) then
        ways[w].lock := false;
        undefine ways[w].pinned;
      end;
    end;
  end;
end;

-- hash apply

rule "hash apply"
  !rehash & hash_applies > 0
==>
begin
  hash_applies := hash_applies - 1;
  rehash := true;
end;

rule "sweep"
  rehash
  & (forall s: Slot do !entered(s) end)
  & (forall e: Entry do entries[e].state = E_FREE end)
  & (forall i: 0..BUS_DEPTH-1 do i < bus_count -> bus[i].kind = C_DRAIN end)
==>
begin
  for w: Way do
    assert isundefined(ways[w].owner) "sweep of a reserved way";
    ways[w].valid := false;
    ways[w].lock := false;
    undefine ways[w].tag;
    undefine ways[w].pinned;
    for p: Part do
      undefine slices[w][p].row;
      slices[w][p].bad := false;
    end;
  end;
  for e: Entry do
    if entries[e].state != E_FREE then
      entries[e].stale := true;
    end;
  end;
  rehash := false;
end;

rule "run complete"
  budget = 0 & quiescent()
==>
begin
  reset();
end;

-- properties

invariant "no set holds a tag twice"
  forall w: Way do forall other: Way do
    (w != other & ways[w].valid & ways[other].valid) -> ways[w].tag != ways[other].tag
  end end;

invariant "a locked row is never evicted"
  forall w: Way do
    !isundefined(ways[w].pinned) -> (ways[w].valid & ways[w].lock & ways[w].tag = ways[w].pinned)
  end;

invariant "a valid way holds its own row"
  forall w: Way do forall p: Part do
    ways[w].valid -> (!isundefined(slices[w][p].row) & slices[w][p].row = ways[w].tag)
  end end;


