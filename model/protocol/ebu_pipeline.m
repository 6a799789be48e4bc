const
  RUN: 4;
  LOCK_COMMANDS: 1;
  FAULTS: 1;
  SLOT_CYCLES: 4;
  REPORT_AGE: 5;

type
  Id: scalarset(3);
  Way: scalarset(2);
  Entry: scalarset(3);
  Bag: scalarset(2);
  Index: 0..RUN-1;
  Age: 1..REPORT_AGE;

  TagWord: record
    valid: boolean;
    lock: boolean;
    tag: Id;
  end;

  LookupKind: enum { K_SAMPLE, K_LOCK, K_VICTIM };
  LookupRecord: record
    active: boolean;
    stage: 1..3;
    kind: LookupKind;
    sample: Index;
    entry: Entry;
    id: Id;
    cycles: 0..7;
    words: array[Way] of TagWord;
  end;

  SampleState: enum { S_NONE, S_PIPE, S_HIT, S_WAIT, S_REPLAY, S_DONE };
  SampleRecord: record
    state: SampleState;
    id: Id;
    bag: Bag;
    owner: Entry;
    failed: boolean;
    applied: boolean;
  end;

  BagState: enum { B_IDLE, B_OPEN, B_CLOSED };

  FillState: enum { F_NONE, F_NEED, F_OUT, F_WRITTEN };
  EntryState: enum { E_FREE, E_HOLD, E_MISS };
  EntryRecord: record
    state: EntryState;
    id: Id;
    way: Way;
    fill: FillState;
    installed: boolean;
    locks: array[Way] of boolean;
    list: array[Index] of Index;
    count: 0..RUN;
  end;

  CommandRecord: record
    valid: boolean;
    sample: Index;
    way: Way;
    fault: boolean;
  end;

  SliceRecord: record
    row: Id;
    bad: boolean;
  end;

  PendingWrite: enum { W_NONE, W_LOCK };

var
  tags: array[Way] of TagWord;
  owners: array[Way] of Entry;
  pinned: array[Way] of Id;
  slices: array[Way] of SliceRecord;
  look: LookupRecord;
  samples: array[Index] of SampleRecord;
  arrived: 0..RUN;
  bags: array[Bag] of BagState;
  entries: array[Entry] of EntryRecord;
  window: array[Age] of CommandRecord;
  since_command: 0..SLOT_CYCLES;
  lock_write: PendingWrite;
  lock_way: Way;
  lock_commands: 0..LOCK_COMMANDS;
  faults: 0..FAULTS;
  in_id: Id;
  in_bag: Bag;
  in_last: boolean;
  in_entry: Entry;
  in_prefer: Way;

-- common functions

function reserved(w: Way): boolean;
begin
  return !isundefined(owners[w]);
end;

function reported_on(w: Way): boolean;
begin
  return exists a: Age do window[a].valid & window[a].way = w end;
end;

function miss_entry_exists(x: Id): boolean;
begin
  return exists e: Entry do entries[e].state = E_MISS & entries[e].id = x end;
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

function free_entry_index(): Entry;
var
  found: Entry;
begin
  undefine found;
  for e: Entry do
    if isundefined(found) & entries[e].state = E_FREE then
      found := e;
    end;
  end;
  return found;
end;

function free_entries(): 0..3;
var
  count: 0..3;
begin
  count := 0;
  for e: Entry do
    if entries[e].state = E_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function replays_in_flight(e: Entry): boolean;
begin
  return exists i: Index do samples[i].state = S_REPLAY & samples[i].owner = e end;
end;

-- open bags once a sample of bag b has arrived
function open_bags(b: Bag; last: boolean): 0..2;
var
  count: 0..2;
begin
  count := 0;
  for other: Bag do
    if other = b then
      if !last then
        count := count + 1;
      end;
    elsif bags[other] = B_OPEN then
      count := count + 1;
    end;
  end;
  return count;
end;

-- a lookup enters only when no lock write waits for the port, so its read never overtakes one,
-- and only when its compare three cycles later falls in a free lane slot
function pipe_open(): boolean;
begin
  return !look.active & lock_write = W_NONE & since_command + 4 >= SLOT_CYCLES;
end;

function done(): boolean;
begin
  return arrived = RUN & !look.active
       & (forall b: Bag do bags[b] = B_IDLE end)
       & (forall i: Index do samples[i].state = S_DONE end)
       & (forall e: Entry do entries[e].state = E_FREE end)
       & (forall a: Age do !window[a].valid end);
end;

procedure append(e: Entry; i: Index);
begin
  assert entries[e].count < RUN "miss list overflow";
  entries[e].list[entries[e].count] := i;
  entries[e].count := entries[e].count + 1;
  samples[i].owner := e;
  samples[i].state := S_WAIT;
end;

procedure free_entry(e: Entry);
begin
  if entries[e].state = E_MISS then
    if !isundefined(owners[entries[e].way]) & owners[entries[e].way] = e then
      undefine owners[entries[e].way];
    end;
  end;
  undefine entries[e];
  entries[e].state := E_FREE;
end;

procedure free_if_done(e: Entry);
begin
  if entries[e].state = E_MISS & entries[e].count = 0 & entries[e].fill = F_NONE
     & entries[e].installed & !replays_in_flight(e) then
    free_entry(e);
  end;
end;

procedure dispatch(i: Index; w: Way);
begin
  assert since_command >= SLOT_CYCLES "row command inside the previous command's lane slot";
  assert !window[1].valid "two row commands in one cycle";
  window[1].valid := true;
  window[1].sample := i;
  window[1].way := w;
  window[1].fault := false;
  since_command := 0;
end;

-- a victim is never locked, retired or reserved, and never has a hit or replay awaiting its report
function eligible(w: Way; lock: boolean): boolean;
begin
  return !lock & !reserved(w) & !reported_on(w);
end;

function waiting_for_victim(e: Entry): boolean;
begin
  return entries[e].state = E_MISS & isundefined(entries[e].way)
       & exists w: Way do eligible(w, entries[e].locks[w]) end;
end;

-- a waiting miss reads its set again once a way that was not locked at its last read is free
function victim_wanted(): boolean;
begin
  return exists e: Entry do waiting_for_victim(e) end;
end;

function replay_ready(e: Entry): boolean;
begin
  return entries[e].state = E_MISS & entries[e].count > 0 & entries[e].installed & entries[e].fill = F_NONE;
end;

-- of the entries that wait for a victim, or of those ready to replay, the one whose first sample is oldest
function oldest(victim: boolean): Entry;
var
  found: Entry;
begin
  undefine found;
  for e: Entry do
    if (victim & waiting_for_victim(e)) | (!victim & replay_ready(e)) then
      if isundefined(found) then
        found := e;
      elsif entries[e].list[0] < entries[found].list[0] then
        found := e;
      end;
    end;
  end;
  return found;
end;

procedure take_victim(e: Entry; w: Way);
begin
  assert !tags[w].lock & !(lock_write = W_LOCK & lock_way = w) "victim is a locked row";
  owners[w] := e;
  entries[e].way := w;
  entries[e].fill := F_OUT;
  undefine entries[e].locks;
  slices[w].bad := false;
  undefine slices[w].row;
end;

procedure choose_victim(e: Entry; words: array[Way] of TagWord);
begin
  for w: Way do
    entries[e].locks[w] := words[w].lock;
  end;
  if eligible(in_prefer, words[in_prefer].lock) then
    take_victim(e, in_prefer);
  else
    for w: Way do
      if w != in_prefer & eligible(w, words[w].lock) then
        take_victim(e, w);
      end;
    end;
  end;
end;

-- reports, data reads and the command window

procedure report(command: CommandRecord);
var
  i: Index;
  e: Entry;
  target: Entry;
begin
  i := command.sample;
  e := samples[i].owner;
  if !command.fault then
    samples[i].state := S_DONE;
    undefine samples[i].owner;
    if entries[e].state = E_HOLD then
      free_entry(e);
    else
      free_if_done(e);
    end;
    return;
  end;

  samples[i].failed := true;
  if miss_entry_exists(samples[i].id) then
    target := miss_entry(samples[i].id);
    if entries[e].state = E_HOLD then
      free_entry(e);
    end;
  elsif entries[e].state = E_HOLD then
    target := e;
    entries[e].state := E_MISS;
    entries[e].id := samples[i].id;
    entries[e].way := command.way;
    entries[e].installed := true;
    entries[e].fill := F_NONE;
    entries[e].count := 0;
  else
    target := e;
  end;
  assert entries[target].way = command.way "refetch names another way";
  if isundefined(owners[command.way]) then
    owners[command.way] := target;
  end;
  assert owners[command.way] = target "refetched way reserved by another entry";
  if entries[target].fill = F_NONE then
    entries[target].fill := F_NEED;
  end;
  append(target, i);
end;

procedure read_data(var command: CommandRecord; fault: boolean);
var
  i: Index;
begin
  i := command.sample;
  if fault | slices[command.way].bad then
    command.fault := true;
    return;
  end;
  if isundefined(slices[command.way].row) then
    error "sample read a slice that was never filled";
  end;
  assert slices[command.way].row = samples[i].id "sample read another ID's row";
  assert !samples[i].applied "sample applied twice";
  samples[i].applied := true;
  for j: Index do
    if j < i & !isundefined(samples[j].id) & samples[j].id = samples[i].id
       & !samples[j].failed & !samples[i].failed then
      assert samples[j].state = S_DONE | (samples[j].state = S_HIT | samples[j].state = S_REPLAY)
        "samples of one ID applied out of order";
    end;
  end;
end;

-- a finished run starts again, so a state that can only stutter is a deadlock

procedure reset();
begin
  for w: Way do
    tags[w].valid := false;
    tags[w].lock := false;
    undefine tags[w].tag;
    undefine owners[w];
    undefine pinned[w];
    undefine slices[w].row;
    slices[w].bad := false;
  end;
  undefine look;
  look.active := false;
  for i: Index do
    undefine samples[i];
    samples[i].state := S_NONE;
  end;
  arrived := 0;
  for b: Bag do
    bags[b] := B_IDLE;
  end;
  for e: Entry do
    undefine entries[e];
    entries[e].state := E_FREE;
  end;
  for a: Age do
    undefine window[a];
    window[a].valid := false;
  end;
  since_command := SLOT_CYCLES;
  lock_write := W_NONE;
  undefine lock_way;
  lock_commands := LOCK_COMMANDS;
  faults := FAULTS;
end;

startstate "reset"
begin
  reset();
end;

-- one clk cycle, with its inputs set by the rules below

procedure cycle(arrival: 0..2; returning: 0..1; fault: boolean);
var
  command: CommandRecord;
  port_busy: boolean;
  hit: boolean;
  lock_refused: boolean;
  i: Index;
  head: Index;
  target: Entry;
  open: boolean;
begin
  open := pipe_open();

  -- report, registered from sts_ the cycle after it arrives
  if window[REPORT_AGE].valid then
    command := window[REPORT_AGE];
    report(command);
  end;

  -- data read and parity, two cycles after dispatch
  if window[2].valid then
    if fault then
      faults := faults - 1;
    end;
    read_data(window[2], fault);
  end;

  -- window shift
  for a := REPORT_AGE to 2 by -1 do
    window[a] := window[a-1];
  end;
  undefine window[1];
  window[1].valid := false;
  if since_command < SLOT_CYCLES then
    since_command := since_command + 1;
  end;

  -- read return, row written in every partition
  if returning = 1 then
    slices[entries[in_entry].way].row := entries[in_entry].id;
    slices[entries[in_entry].way].bad := false;
    entries[in_entry].fill := F_WRITTEN;
  end;

  -- a tag read has the port, and an install or lock write waits for a cycle without one
  port_busy := look.active & look.stage = 2;
  for other: Entry do
    if !port_busy & entries[other].state = E_MISS & entries[other].fill = F_WRITTEN then
      if !entries[other].installed then
        port_busy := true;
        alias word: tags[entries[other].way] do
          assert !(exists w: Way do w != entries[other].way & tags[w].valid & !reserved(w) & tags[w].tag = entries[other].id end)
            "set holds a tag twice";
          word.valid := true;
          word.lock := false;
          word.tag := entries[other].id;
        end;
        entries[other].installed := true;
        entries[other].fill := F_NONE;
      end;
    end;
    if entries[other].state = E_MISS & entries[other].fill = F_WRITTEN & entries[other].installed then
      entries[other].fill := F_NONE;
    end;
  end;
  if !port_busy & lock_write = W_LOCK then
    port_busy := true;
    tags[lock_way].lock := true;
    pinned[lock_way] := tags[lock_way].tag;
    lock_write := W_NONE;
    undefine lock_way;
  end;

  -- compare stage
  if look.active then
    look.cycles := look.cycles + 1;
  end;
  if look.active & look.stage = 3 then
    hit := false;
    for w: Way do
      if look.words[w].valid & look.words[w].tag = look.id & !reserved(w) then
        hit := true;
        if look.kind = K_SAMPLE then
          assert look.cycles = 3 "hit stalled after entering the lookup pipeline";
          target := free_entry_index();
          assert !isundefined(target) "hit finds no miss-queue entry to hold";
          entries[target].state := E_HOLD;
          samples[look.sample].owner := target;
          samples[look.sample].state := S_HIT;
          dispatch(look.sample, w);
        else
          lock_refused := exists other: Way do other != w & look.words[other].lock end;
          if !lock_refused then
            lock_write := W_LOCK;
            lock_way := w;
          end;
        end;
      end;
    end;
    if !hit & look.kind = K_SAMPLE then
      if miss_entry_exists(look.id) then
        append(miss_entry(look.id), look.sample);
      else
        target := free_entry_index();
        assert !isundefined(target) "miss finds no free entry";
        entries[target].state := E_MISS;
        entries[target].id := look.id;
        entries[target].fill := F_NONE;
        entries[target].installed := false;
        entries[target].count := 0;
        append(target, look.sample);
        choose_victim(target, look.words);
      end;
    end;
    if look.kind = K_VICTIM then
      choose_victim(look.entry, look.words);
    end;
    undefine look;
    look.active := false;
  end;

  -- tag read stage
  if look.active & look.stage = 2 then
    look.words := tags;
    look.stage := 3;
  elsif look.active & look.stage = 1 then
    look.stage := 2;
  end;

  -- entry into the lookup pipeline
  if arrival = 1 then
    look.active := true;
    look.stage := 1;
    look.kind := K_SAMPLE;
    look.sample := arrived;
    look.id := in_id;
    look.cycles := 0;
    undefine look.words;
    samples[arrived].state := S_PIPE;
    samples[arrived].id := in_id;
    samples[arrived].bag := in_bag;
    samples[arrived].failed := false;
    samples[arrived].applied := false;
    if in_last then
      bags[in_bag] := B_CLOSED;
    else
      bags[in_bag] := B_OPEN;
    end;
    arrived := arrived + 1;
  elsif arrival = 2 then
    look.active := true;
    look.stage := 1;
    look.kind := K_LOCK;
    undefine look.sample;
    look.id := in_id;
    look.cycles := 0;
    undefine look.words;
    lock_commands := lock_commands - 1;
  elsif open & victim_wanted() then
    look.active := true;
    look.stage := 1;
    look.kind := K_VICTIM;
    undefine look.sample;
    look.entry := oldest(true);
    look.id := entries[look.entry].id;
    look.cycles := 0;
    undefine look.words;
  end;

  -- refetch after a parity error
  for f: Entry do
    if entries[f].state = E_MISS & entries[f].fill = F_NEED then
      entries[f].fill := F_OUT;
    end;
  end;

  -- drain of a closed bag whose samples have all reported
  for c: Bag do
    if bags[c] = B_CLOSED
       & forall j: Index do
           (j < arrived & !isundefined(samples[j].bag) & samples[j].bag = c) -> samples[j].state = S_DONE
         end then
      for j: Index do
        if j < arrived & !isundefined(samples[j].bag) & samples[j].bag = c then
          assert samples[j].applied "bag drained before every sample was applied";
          undefine samples[j];
          samples[j].state := S_DONE;
        end;
      end;
      bags[c] := B_IDLE;
    end;
  end;

  -- replay from the list head, in a lane slot that no lookup has claimed
  if !look.active & since_command >= SLOT_CYCLES & !window[1].valid then
    if exists f: Entry do replay_ready(f) end then
      target := oldest(false);
      head := entries[target].list[0];
      for k := 1 to RUN-1 do
        if k < entries[target].count then
          entries[target].list[k-1] := entries[target].list[k];
        end;
      end;
      undefine entries[target].list[entries[target].count-1];
      entries[target].count := entries[target].count - 1;
      samples[head].state := S_REPLAY;
      dispatch(head, entries[target].way);
      if entries[target].count = 0 then
        undefine owners[entries[target].way];
      end;
    end;
  end;
end;

procedure clear_inputs();
begin
  undefine in_id;
  undefine in_bag;
  undefine in_last;
  undefine in_entry;
  undefine in_prefer;
end;

-- a replay that is ready, or a miss that wants its set read again, goes ahead of new samples
function can_arrive(x: Id; b: Bag; last: boolean): boolean;
begin
  return pipe_open() & arrived < RUN & free_entries() > 0 & !victim_wanted()
       & !exists e: Entry do replay_ready(e) end
       & bags[b] != B_CLOSED & RUN - arrived > open_bags(b, last);
end;

function can_lock(): boolean;
begin
  return pipe_open() & lock_commands > 0 & !victim_wanted();
end;

function can_return(e: Entry): boolean;
begin
  return entries[e].state = E_MISS & entries[e].fill = F_OUT;
end;

function can_fail(fault: boolean): boolean;
begin
  return fault -> (faults > 0 & window[2].valid);
end;

-- prefer is the victim when both ways qualify
ruleset prefer: Way do
  ruleset fault: boolean do
    rule "cycle"
      can_fail(fault)
    ==>
    begin
      in_prefer := prefer;
      cycle(0, 0, fault);
      clear_inputs();
    end;

    ruleset e: Entry do
      rule "cycle with read return"
        can_fail(fault) & can_return(e)
      ==>
      begin
        in_entry := e;
        in_prefer := prefer;
        cycle(0, 1, fault);
        clear_inputs();
      end;
    end;

    ruleset x: Id do
      rule "cycle with lock command"
        can_fail(fault) & can_lock()
      ==>
      begin
        in_id := x;
        in_prefer := prefer;
        cycle(2, 0, fault);
        clear_inputs();
      end;

      ruleset e: Entry do
        rule "cycle with lock command and read return"
          can_fail(fault) & can_lock() & can_return(e)
        ==>
        begin
          in_id := x;
          in_entry := e;
          in_prefer := prefer;
          cycle(2, 1, fault);
          clear_inputs();
        end;
      end;

      ruleset b: Bag; last: boolean do
        rule "cycle with sample"
          can_fail(fault) & can_arrive(x, b, last)
        ==>
        begin
          in_id := x;
          in_bag := b;
          in_last := last;
          in_prefer := prefer;
          cycle(1, 0, fault);
          clear_inputs();
        end;

        ruleset e: Entry do
          rule "cycle with sample and read return"
            can_fail(fault) & can_arrive(x, b, last) & can_return(e)
          ==>
          begin
            in_id := x;
            in_bag := b;
            in_last := last;
            in_entry := e;
            in_prefer := prefer;
            cycle(1, 1, fault);
            clear_inputs();
          end;
        end;
      end;
    end;
  end;
end;

rule "run complete"
  done() & lock_write = W_NONE
==>
begin
  reset();
end;

-- properties

invariant "no set holds a tag twice"
  forall w: Way do forall other: Way do
    (w != other & tags[w].valid & tags[other].valid & !reserved(w) & !reserved(other))
      -> tags[w].tag != tags[other].tag
  end end;

invariant "a locked row is never evicted"
  forall w: Way do
    !isundefined(pinned[w])
      -> (tags[w].valid & tags[w].lock & tags[w].tag = pinned[w]
          & (reserved(w) -> entries[owners[w]].id = pinned[w]))
  end;
