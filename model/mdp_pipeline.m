-- Pipeline model of mdp: P0 to P4 and V0 to V4 edge by edge, with the store-set table, last-store table and load queue

const
  LQ_DEPTH: 4;
  SETS: 2;
  ADDRS: 2;

  -- program: 0 two regions with one load each, 1 the second region with two loads,
  -- 2 regions {S0, L1, L2} and {S3}
  PROGRAM: 0;

  -- rules under test, each true as specified
  COMMIT_AFTER_S7: true;
  WAIT_ON_TABLE: true;
  BYPASS_SAME_BUNDLE: true;
  COMPARE_SAME_EDGE_LOAD: true;
  INVALIDATE_BEFORE_UPDATE: true;
  FLUSH_KILLS_P_STAGES: true;
  MATCH_CLEAR_AT_FLUSH: true;
  SUPPRESS_SET_AT_V3: true;
  SELECT_OLDEST_BY_TAG: true;
  SPONTANEOUS_FLUSH: false;

  -- The required-wait check leaves out a store whose entry a younger store of its set has
  -- taken. With false, the check also asks for a wait on such a store.
  LOST_ENTRY_LIMIT: true;

  INSTRS: 4 + (PROGRAM = 1 ? 1 : 0);
  REGIONS: 2;
  BUNDLES: (PROGRAM = 1 ? 31 : 15);
  NO_SET: SETS;

type
  Tag: 0..INSTRS-1;
  Region: 0..REGIONS-1;
  Entry: 0..LQ_DEPTH-1;
  Port: 0..1;
  Addr: 0..ADDRS-1;
  Age: 0..7;
  Set: 0..SETS-1;
  SetId: 0..SETS;
  Generation: 0..3;
  LoadCount: 0..LQ_DEPTH+2;

  -- generation counts flushes of a tag so that a re-issued instruction can be told apart
  Instruction: record
    issued: boolean;
    age: Age;
    slot: Port;
    sent: boolean;
    addr: Addr;
    addr_age: Age;
    violated: boolean;
    ssid: SetId;
    displaced: boolean;
    generation: Generation;
  end;

  Slot: record
    stage: 0..3;
    port: Port;
    generation: Generation;
    ssid: SetId;
    wait: boolean;
    wait_tag: Tag;
    wait_generation: Generation;
  end;

  Prediction: record
    valid: boolean;
    generation: Generation;
    ssid: SetId;
    wait: boolean;
    wait_tag: Tag;
    wait_generation: Generation;
  end;

  QueueEntry: record
    valid: boolean;
    tag: Tag;
    addr_valid: boolean;
    addr: Addr;
    ssid: SetId;
  end;

  LastStore: record
    valid: boolean;
    tag: Tag;
    generation: Generation;
    removed: boolean;
  end;

  -- oldest, committed and removal fields are checker state, not hardware
  Candidate: record
    valid: boolean;
    load: Tag;
    oldest: 0..INSTRS;
    store: Tag;
    entry: Entry;
    port: Port;
    age: Age;
    store_ssid: SetId;
    load_ssid: SetId;
    committed: boolean;
    removed: boolean;
    removed_age: Age;
  end;

  Staged: record
    issue_valid: boolean;
    issue: array [Tag] of boolean;
    issue_slot: array [Tag] of Port;
    lda: array [Port] of Tag;
    lda_addr: array [Port] of Addr;
    sta: array [Port] of Tag;
    sta_addr: array [Port] of Addr;
    sta_ssid: array [Port] of SetId;
    commit: boolean;
    commit_tag: Tag;
    flush: boolean;
    flush_tag: Tag;
  end;

  Training: record
    valid: boolean;
    load: Tag;
    store: Tag;
    load_ssid: SetId;
    store_ssid: SetId;
  end;

var
  -- core
  instr: array [Tag] of Instruction;
  issue_region: 0..REGIONS;
  taken: array [Tag] of boolean;
  next_commit: 0..REGIONS;
  rollback_load: Tag;
  rollback_entry: Entry;
  stage: Staged;

  -- prediction side
  ssit: array [Tag] of SetId;
  training: Training;
  slot: array [Tag] of Slot;
  prediction: array [Tag] of Prediction;
  lfst: array [Set] of LastStore;
  last_sta: array [Port] of Tag;
  last_sta_ssid: array [Port] of SetId;
  last_commit: Tag;
  last_flush: Tag;

  -- load queue and violation side
  queue: array [Entry] of QueueEntry;
  head: Entry;
  tail: Entry;
  queue_count: 0..LQ_DEPTH;
  loads_in: LoadCount;
  removed_previous: LoadCount;
  ld_ready: boolean;
  candidate: array [Tag] of Candidate;
  rbk: Candidate;
  suppress_active: boolean;
  suppress_q: Entry;

-- program
function IsLoad(i: Tag): boolean;
begin
  if PROGRAM = 0 then return i = 1 | i = 3; endif;
  if PROGRAM = 2 then return i = 1 | i = 2; endif;
  return i = 1 | i = 3 | i = 4;
end;

function RegionOf(i: Tag): Region;
begin
  if PROGRAM = 2 then return (i < 3 ? 0 : 1); endif;
  return (i < 2 ? 0 : 1);
end;

function FirstOf(r: Region): Tag;
begin
  if PROGRAM = 2 & r = 1 then return 3; endif;
  return (r = 0 ? 0 : 2);
end;

function LastOf(r: Region): Tag;
begin
  if PROGRAM = 2 & r = 0 then return 2; endif;
  return (r = 0 ? 1 : INSTRS - 1);
end;

-- set of a store PC that had none
function NewSet(store: Tag): Set;
begin
  return (store / 2) % SETS;
end;

function InBundle(bundle: 1..BUNDLES; i: Tag): boolean;
var rest: 0..BUNDLES;
begin
  rest := bundle;
  for j: Tag do
    if j = i then return rest % 2 = 1; endif;
    rest := rest / 2;
  endfor;
  return false;
end;

function Distance(e: Entry): Entry;
begin
  return (e + LQ_DEPTH - head) % LQ_DEPTH;
end;

procedure Retire(i: Tag);
begin
  instr[i].issued := false;
  undefine instr[i].age;
  undefine instr[i].slot;
  undefine instr[i].sent;
  undefine instr[i].addr;
  undefine instr[i].addr_age;
  undefine instr[i].violated;
  undefine instr[i].ssid;
  undefine instr[i].displaced;
end;

procedure ClearSlot(i: Tag);
begin
  undefine slot[i];
end;

procedure ClearPrediction(i: Tag);
begin
  undefine prediction[i];
  prediction[i].valid := false;
end;

procedure ClearCandidate(var c: Candidate);
begin
  undefine c;
  c.valid := false;
end;

procedure ClearStage();
begin
  undefine stage;
  stage.issue_valid := false;
  stage.commit := false;
  stage.flush := false;
end;

procedure FreeEntry(e: Entry);
begin
  undefine queue[e];
  queue[e].valid := false;
end;

procedure ClearLastStore(s: Set);
begin
  undefine lfst[s];
  lfst[s].valid := false;
end;

-- rollback sampled by the core
procedure TakeRollback();
begin
  if rbk.age != 4 then
    error "rollback later than s + 5";
  endif;
  if rbk.committed then
    error "rollback names a committed load";
  endif;

  -- the flush at this edge already removes it
  if stage.flush then
    if rbk.load >= stage.flush_tag then return; endif;
  endif;

  if rbk.removed then
    if rbk.removed_age != 1 then
      error "rollback names a load removed by an earlier flush";
    endif;
    return;
  endif;
  -- oldest load hit by a store address of its edge
  if rbk.load != rbk.oldest then
    error "rollback skips an older overlapping load";
  endif;
  if !isundefined(rollback_load) then
    if Distance(rbk.entry) >= Distance(rollback_entry) then
      error "rollback at or behind an outstanding rollback";
    endif;
  endif;
  rollback_load := rbk.load;
  rollback_entry := rbk.entry;
  training.valid := true;
  training.load := rbk.load;
  training.store := rbk.store;
  training.load_ssid := rbk.load_ssid;
  training.store_ssid := rbk.store_ssid;
end;

-- The load must wait for the youngest store of its set that is older than it, in flight and
-- issued with it or before it. No wait is asked for once that store's address has been sampled,
-- because the wait would be void, nor while a younger store of the set issued before the load
-- holds the entry, nor for a store that a younger one has displaced from the entry.
procedure CheckRequiredWait(i: Tag);
var w: 0..INSTRS;
begin
  if prediction[i].ssid = NO_SET then return; endif;
  w := INSTRS;
  for j: Tag do
    if !IsLoad(j) & instr[j].issued then
      if instr[j].age >= instr[i].age then
        if j < i & instr[j].ssid = prediction[i].ssid then w := j; endif;
        if j > i & instr[j].age > instr[i].age & instr[j].ssid = prediction[i].ssid then return; endif;
      endif;
    endif;
  endfor;
  if w = INSTRS then return; endif;
  if instr[w].sent then return; endif;
  if LOST_ENTRY_LIMIT & instr[w].displaced then return; endif;
  if prediction[i].wait then
    if prediction[i].wait_tag = w & prediction[i].wait_generation = instr[w].generation then return; endif;
  endif;
  error "a required wait is missing";
end;

-- prediction sampled by the core at t + 5
procedure TakePrediction(i: Tag);
var w: Tag;
begin
  -- the core drops a prediction for a load that it has flushed
  if !instr[i].issued | instr[i].generation != prediction[i].generation then return; endif;
  CheckRequiredWait(i);
  if !prediction[i].wait then return; endif;
  w := prediction[i].wait_tag;
  if w >= i then
    error "wait names a store that is not older than the load";
  endif;
  if !instr[w].issued | instr[w].generation != prediction[i].wait_generation then
    error "wait names a store that is no longer in flight";
  endif;
  if instr[w].sent then
    if instr[w].addr_age >= 4 then
      error "wait names a store whose address was sampled before t + 2";
    endif;
  endif;
end;

-- P3 update: the store takes its set's entry unless the entry names the same or a younger store.
-- A store that loses the entry, or never gets it, is marked displaced.
procedure UpdateLastStore(i: Tag);
var s: Set;
begin
  s := slot[i].ssid;
  if lfst[s].valid then
    if lfst[s].tag >= i then
      instr[i].displaced := true;
      return;
    endif;
    if instr[lfst[s].tag].issued then
      if instr[lfst[s].tag].generation = lfst[s].generation then instr[lfst[s].tag].displaced := true; endif;
    endif;
  endif;
  lfst[s].valid := true;
  lfst[s].tag := i;
  lfst[s].generation := slot[i].generation;
  lfst[s].removed := false;
end;

procedure WriteSsit(i: Tag; s: SetId);
begin
  ssit[i] := s;
end;

-- every PC starts with no set or set 0, and training brings in set 1
ruleset s0: 0..1; s1: 0..1; s2: 0..1; s3: 0..1 do
startstate
begin
  for i: Tag do
    Retire(i);
    instr[i].generation := 0;
    ClearSlot(i);
    ClearPrediction(i);
    ssit[i] := NO_SET;
  endfor;
  ssit[0] := (s0 = 0 ? NO_SET : 0);
  ssit[1] := (s1 = 0 ? NO_SET : 0);
  ssit[2] := (s2 = 0 ? NO_SET : 0);
  ssit[3] := (s3 = 0 ? NO_SET : 0);
  issue_region := 0;
  for i: Tag do taken[i] := false; endfor;
  next_commit := 0;
  undefine rollback_load;
  undefine rollback_entry;
  ClearStage();
  undefine training;
  training.valid := false;
  for s: Set do ClearLastStore(s); endfor;
  undefine last_sta;
  undefine last_sta_ssid;
  undefine last_commit;
  undefine last_flush;
  for e: Entry do FreeEntry(e); endfor;
  head := 0;
  tail := 0;
  queue_count := 0;
  for i: Tag do ClearCandidate(candidate[i]); endfor;
  loads_in := 0;
  removed_previous := 0;
  ld_ready := true;
  ClearCandidate(rbk);
  suppress_active := false;
  undefine suppress_q;
end;
endruleset;

-- issue of a bundle of the current region, in any tag order and slot order
ruleset bundle: 1..BUNDLES; swap: 0..1 do
  rule "issue"
    !stage.issue_valid & issue_region < REGIONS
  ==>
  var loads, stores: 0..4;
  begin
    loads := 0;
    stores := 0;
    for i: Tag do
      if InBundle(bundle, i) then
        if RegionOf(i) != issue_region | taken[i] then return; endif;
        if IsLoad(i) then loads := loads + 1; else stores := stores + 1; endif;
      endif;
    endfor;
    if loads > 2 | stores > 2 then return; endif;
    if swap = 1 & loads < 2 & stores < 2 then return; endif;
    if loads > 0 & !ld_ready then return; endif;
    stage.issue_valid := true;
    for i: Tag do
      stage.issue[i] := InBundle(bundle, i);
      if InBundle(bundle, i) then
        taken[i] := true;
        stage.issue_slot[i] := swap;
        for j: Tag do
          if InBundle(bundle, j) & j < i & IsLoad(j) = IsLoad(i) then stage.issue_slot[i] := 1 - swap; endif;
        endfor;
      endif;
    endfor;
    if forall i: Tag do RegionOf(i) != issue_region | taken[i] endforall then
      issue_region := issue_region + 1;
    endif;
  end;
endruleset;

-- load and store addresses
ruleset i: Tag; a: Addr do
  rule "address"
    instr[i].issued & !instr[i].sent
    & instr[i].age >= (IsLoad(i) ? 2 : 5)
  ==>
  begin
    if IsLoad(i) then
      if !isundefined(stage.lda[instr[i].slot]) then return; endif;
      stage.lda[instr[i].slot] := i;
      stage.lda_addr[instr[i].slot] := a;
      instr[i].addr := a;
    else
      if !isundefined(stage.sta[instr[i].slot]) then return; endif;
      stage.sta[instr[i].slot] := i;
      stage.sta_addr[instr[i].slot] := a;
      stage.sta_ssid[instr[i].slot] := instr[i].ssid;
    endif;
    instr[i].sent := true;
    instr[i].addr_age := 0;
  end;
endruleset;

-- commit of the oldest region, at s + 7 or later
rule "commit"
  !stage.commit & next_commit < issue_region
==>
var r: Region;
begin
  r := next_commit;
  if !isundefined(rollback_load) then
    if RegionOf(rollback_load) <= r then return; endif;
  endif;
  for i: Tag do
    if RegionOf(i) = r then
      if !instr[i].issued | !instr[i].sent | instr[i].age < 4 | instr[i].addr_age < 1 then return; endif;
      if COMMIT_AFTER_S7 & !IsLoad(i) & instr[i].addr_age < 7 then return; endif;
      if IsLoad(i) then
        if instr[i].violated then error "a violating load commits without a rollback"; endif;
      endif;
    endif;
  endfor;
  stage.commit := true;
  stage.commit_tag := LastOf(r);
  for i: Tag do
    if RegionOf(i) = r then Retire(i); endif;
  endfor;
  next_commit := next_commit + 1;
end;

-- flush of a region, for a rollback or spontaneously
ruleset r: Region do
  rule "flush"
    !stage.flush & !stage.issue_valid & r >= next_commit
    & exists i: Tag do RegionOf(i) = r & taken[i] endexists
  ==>
  begin
    if !SPONTANEOUS_FLUSH then
      if isundefined(rollback_load) then return; endif;
      if RegionOf(rollback_load) != r then return; endif;
    endif;
    stage.flush := true;
    stage.flush_tag := FirstOf(r);
    for i: Tag do
      if i >= FirstOf(r) then
        Retire(i);
        taken[i] := false;
        instr[i].generation := (instr[i].generation + 1) % 4;
      endif;
    endfor;
    issue_region := r;
    if !isundefined(rollback_load) then
      if rollback_load >= FirstOf(r) then
        undefine rollback_load;
        undefine rollback_entry;
      endif;
    endif;
  end;
endruleset;

-- one clock edge
rule "edge"
  true
==>
var
  removed_now: LoadCount;
  keep: array [Port] of Tag;
  second_wins: boolean;
  oldest: 0..INSTRS;
  pick: Entry;
  e: Entry;
  removed_entry: array [Entry] of boolean;
  cut: 0..LQ_DEPTH;
  set: SetId;
begin
  removed_now := 0;

  -- P1 reads the store-set table before this edge's training write
  for i: Tag do
    if !isundefined(slot[i].stage) then
      if slot[i].stage = 0 then slot[i].ssid := ssit[i]; endif;
    endif;
  endfor;

  -- training write of the rollback sampled at the previous edge
  if training.valid then
    if training.load_ssid = NO_SET & training.store_ssid = NO_SET then
      WriteSsit(training.load, NewSet(training.store));
      WriteSsit(training.store, NewSet(training.store));
    elsif training.store_ssid = NO_SET then
      WriteSsit(training.store, training.load_ssid);
    elsif training.load_ssid = NO_SET then
      WriteSsit(training.load, training.store_ssid);
    elsif training.load_ssid < training.store_ssid then
      WriteSsit(training.store, training.load_ssid);
    elsif training.store_ssid < training.load_ssid then
      WriteSsit(training.load, training.store_ssid);
    endif;
    undefine training;
    training.valid := false;
  endif;

  -- outputs sampled by the core
  if rbk.valid then TakeRollback(); endif;
  ClearCandidate(rbk);
  for i: Tag do
    if prediction[i].valid then
      if IsLoad(i) then TakePrediction(i); endif;
      ClearPrediction(i);
    endif;
  endfor;

  -- P3 read and wait decision on the table after the previous edge
  for i: Tag do
    if !isundefined(slot[i].stage) then
      if slot[i].stage = 2 & IsLoad(i) then
        slot[i].wait := false;
        set := slot[i].ssid;
        if set != NO_SET then
          if lfst[set].valid & WAIT_ON_TABLE then
            if lfst[set].tag < i then
              slot[i].wait := true;
              slot[i].wait_tag := lfst[set].tag;
              slot[i].wait_generation := lfst[set].generation;
            endif;
          endif;
          if BYPASS_SAME_BUNDLE then
            for j: Tag do
              if !isundefined(slot[j].stage) then
                if slot[j].stage = 2 & !IsLoad(j) & j < i & slot[j].ssid = set then
                  if !slot[i].wait | slot[i].wait_tag < j then
                    slot[i].wait := true;
                    slot[i].wait_tag := j;
                    slot[i].wait_generation := slot[j].generation;
                  endif;
                endif;
              endif;
            endfor;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- invalidations sampled at the previous edge, then the P3 update
  if !INVALIDATE_BEFORE_UPDATE then
    for i: Tag do
      if !isundefined(slot[i].stage) then
        if slot[i].stage = 2 & !IsLoad(i) & slot[i].ssid != NO_SET then
          UpdateLastStore(i);
        endif;
      endif;
    endfor;
  endif;
  for s: Set do
    for p: Port do
      if lfst[s].valid & !isundefined(last_sta[p]) then
        if last_sta_ssid[p] = s & last_sta[p] = lfst[s].tag then ClearLastStore(s); endif;
      endif;
    endfor;
    if lfst[s].valid & !isundefined(last_commit) then
      if lfst[s].tag <= last_commit then ClearLastStore(s); endif;
    endif;
    if lfst[s].valid & !isundefined(last_flush) then
      if lfst[s].tag >= last_flush then ClearLastStore(s); endif;
    endif;
    if lfst[s].valid then
      if lfst[s].removed then error "last-store entry names a removed store"; endif;
    endif;
  endfor;
  if INVALIDATE_BEFORE_UPDATE then
    for i: Tag do
      if !isundefined(slot[i].stage) then
        if slot[i].stage = 2 & !IsLoad(i) & slot[i].ssid != NO_SET then
          UpdateLastStore(i);
        endif;
      endif;
    endfor;
  endif;

  -- SSID of each load into its entry at t + 3
  for i: Tag do
    if !isundefined(slot[i].stage) then
      if slot[i].stage = 2 & IsLoad(i) then
        for x: Entry do
          if queue[x].valid then
            if queue[x].tag = i then queue[x].ssid := slot[i].ssid; endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  -- allocation at t + 2, load slot 0 first
  for p: Port do
    for i: Tag do
      if !isundefined(slot[i].stage) then
        if slot[i].stage = 1 & IsLoad(i) & slot[i].port = p then
          if queue[tail].valid then error "load queue overflow"; endif;
          queue[tail].valid := true;
          queue[tail].tag := i;
          queue[tail].addr_valid := false;
          queue[tail].ssid := NO_SET;
          tail := (tail + 1) % LQ_DEPTH;
          queue_count := queue_count + 1;
        endif;
      endif;
    endfor;
  endfor;

  -- stage advance
  for i: Tag do
    if !isundefined(slot[i].stage) then
      if slot[i].stage = 2 & !IsLoad(i) then
        instr[i].ssid := slot[i].ssid;
      endif;
      if slot[i].stage = 3 then
        prediction[i].valid := true;
        prediction[i].generation := slot[i].generation;
        if IsLoad(i) then
          prediction[i].ssid := slot[i].ssid;
          prediction[i].wait := slot[i].wait;
          if slot[i].wait then
            prediction[i].wait_tag := slot[i].wait_tag;
            prediction[i].wait_generation := slot[i].wait_generation;
          endif;
        endif;
        ClearSlot(i);
      else
        slot[i].stage := slot[i].stage + 1;
      endif;
    endif;
  endfor;

  -- V2 to V3: merge, then suppression by position
  undefine keep;
  for s: Tag do
    if candidate[s].valid & candidate[s].age = 3 then
      keep[candidate[s].port] := s;
    endif;
  endfor;
  if !isundefined(keep[0]) & !isundefined(keep[1]) then
    if SELECT_OLDEST_BY_TAG then
      second_wins := candidate[keep[1]].load < candidate[keep[0]].load;
    else
      second_wins := Distance(candidate[keep[1]].entry) < Distance(candidate[keep[0]].entry);
    endif;
    if second_wins then
      ClearCandidate(candidate[keep[0]]);
    else
      ClearCandidate(candidate[keep[1]]);
    endif;
  endif;
  for s: Tag do
    if candidate[s].valid & candidate[s].age = 3 then
      if suppress_active & Distance(candidate[s].entry) >= Distance(suppress_q) then
        ClearCandidate(candidate[s]);
      elsif SUPPRESS_SET_AT_V3 then
        suppress_active := true;
        suppress_q := candidate[s].entry;
      endif;
    endif;
  endfor;

  -- V3 to V4
  for s: Tag do
    if candidate[s].valid & candidate[s].age = 4 then
      rbk := candidate[s];
      if queue[rbk.entry].valid then rbk.load_ssid := queue[rbk.entry].ssid; endif;
      if !SUPPRESS_SET_AT_V3 then
        suppress_active := true;
        suppress_q := candidate[s].entry;
      endif;
      ClearCandidate(candidate[s]);
    endif;
  endfor;

  -- load addresses; same-edge ones are compared from the address flops
  for p: Port do
    if !isundefined(stage.lda[p]) & COMPARE_SAME_EDGE_LOAD then
      for x: Entry do
        if queue[x].valid then
          if queue[x].tag = stage.lda[p] then
            queue[x].addr_valid := true;
            queue[x].addr := stage.lda_addr[p];
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- violations as the core sees them, and the oldest load hit at this edge
  oldest := INSTRS;
  for p: Port do
    if !isundefined(stage.sta[p]) then
      for i: Tag do
        if IsLoad(i) & i > stage.sta[p] then
          if instr[i].issued then
            if instr[i].sent then
              if instr[i].addr = stage.sta_addr[p] then
                instr[i].violated := true;
                if i < oldest then oldest := i; endif;
              endif;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- V1 compare of each store address with every entry, V2 pick per port
  for p: Port do
    if !isundefined(stage.sta[p]) then
      undefine pick;
      for d: Entry do
        e := (head + d) % LQ_DEPTH;
        if queue[e].valid then
          if queue[e].addr_valid & queue[e].tag > stage.sta[p] & queue[e].addr = stage.sta_addr[p] then
            if isundefined(pick) then
              pick := e;
            elsif SELECT_OLDEST_BY_TAG & queue[e].tag < queue[pick].tag then
              pick := e;
            endif;
          endif;
        endif;
      endfor;
      if !isundefined(pick) then
        ClearCandidate(candidate[stage.sta[p]]);
        candidate[stage.sta[p]].valid := true;
        candidate[stage.sta[p]].load := queue[pick].tag;
        candidate[stage.sta[p]].oldest := oldest;
        candidate[stage.sta[p]].store := stage.sta[p];
        candidate[stage.sta[p]].entry := pick;
        candidate[stage.sta[p]].port := p;
        candidate[stage.sta[p]].age := 0;
        candidate[stage.sta[p]].store_ssid := stage.sta_ssid[p];
        candidate[stage.sta[p]].load_ssid := NO_SET;
        candidate[stage.sta[p]].committed := false;
        candidate[stage.sta[p]].removed := false;
      endif;
    endif;
  endfor;

  -- late write of same-edge load addresses when the direct compare is left out
  for p: Port do
    if !isundefined(stage.lda[p]) & !COMPARE_SAME_EDGE_LOAD then
      for x: Entry do
        if queue[x].valid then
          if queue[x].tag = stage.lda[p] then
            queue[x].addr_valid := true;
            queue[x].addr := stage.lda_addr[p];
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- commit frees from the head at the next edge
  undefine last_commit;
  if stage.commit then
    last_commit := stage.commit_tag;
    for s: Set do
      if lfst[s].valid then
        if lfst[s].tag <= stage.commit_tag then lfst[s].removed := true; endif;
      endif;
    endfor;
    while queue[head].valid & queue[head].tag <= stage.commit_tag do
      for s: Tag do
        if candidate[s].valid then
          if candidate[s].entry = head & candidate[s].load = queue[head].tag then
            candidate[s].committed := true;
          endif;
        endif;
      endfor;
      if rbk.valid then
        if rbk.entry = head & rbk.load = queue[head].tag then rbk.committed := true; endif;
      endif;
      FreeEntry(head);
      head := (head + 1) % LQ_DEPTH;
      queue_count := queue_count - 1;
      removed_now := removed_now + 1;
    endwhile;
  endif;

  -- flush of work received before this edge
  undefine last_flush;
  if stage.flush then
    last_flush := stage.flush_tag;
    for s: Set do
      if lfst[s].valid then
        if lfst[s].tag >= stage.flush_tag then lfst[s].removed := true; endif;
      endif;
    endfor;
    for x: Entry do removed_entry[x] := false; endfor;
    cut := queue_count;
    for d: Entry do
      if d < queue_count & cut = queue_count then
        if queue[(head + d) % LQ_DEPTH].tag >= stage.flush_tag then cut := d; endif;
      endif;
    endfor;
    for d: Entry do
      if d >= cut & d < queue_count then
        removed_entry[(head + d) % LQ_DEPTH] := true;
        FreeEntry((head + d) % LQ_DEPTH);
        removed_now := removed_now + 1;
      endif;
    endfor;
    tail := (head + cut) % LQ_DEPTH;
    queue_count := cut;

    -- P1 to P3 slots; the prediction registered at this edge stays
    for i: Tag do
      if !isundefined(slot[i].stage) & i >= stage.flush_tag then
        if FLUSH_KILLS_P_STAGES then
          if IsLoad(i) & slot[i].stage = 1 then removed_now := removed_now + 1; endif;
          ClearSlot(i);
        endif;
      endif;
    endfor;

    for s: Tag do
      if candidate[s].valid then
        if s >= stage.flush_tag then
          ClearCandidate(candidate[s]);
        elsif removed_entry[candidate[s].entry] then
          if MATCH_CLEAR_AT_FLUSH then
            ClearCandidate(candidate[s]);
          else
            candidate[s].removed := true;
            candidate[s].removed_age := 0;
          endif;
        endif;
      endif;
    endfor;
    if rbk.valid then
      if removed_entry[rbk.entry] then
        rbk.removed := true;
        rbk.removed_age := 0;
      endif;
    endif;
    if suppress_active then
      if removed_entry[suppress_q] then
        suppress_active := false;
        undefine suppress_q;
      endif;
    endif;
  endif;

  -- bundle accepted at this edge
  if stage.issue_valid then
    for i: Tag do
      if stage.issue[i] then
        instr[i].issued := true;
        instr[i].age := 0;
        instr[i].sent := false;
        instr[i].slot := stage.issue_slot[i];
        instr[i].displaced := false;
        if IsLoad(i) then
          instr[i].violated := false;
          if loads_in = LQ_DEPTH + 2 then error "load count overflow"; endif;
          loads_in := loads_in + 1;
        endif;
        if !isundefined(slot[i].stage) then
          error "a removed instruction still holds its pipeline slot";
        endif;
        slot[i].stage := 0;
        slot[i].port := stage.issue_slot[i];
        slot[i].generation := instr[i].generation;
      endif;
    endfor;
  endif;

  -- store addresses invalidate at the next edge
  last_sta := stage.sta;
  last_sta_ssid := stage.sta_ssid;
  for p: Port do
    if isundefined(last_sta[p]) then undefine last_sta_ssid[p]; endif;
  endfor;

  -- iss_ld_ready from O(e)
  loads_in := loads_in - removed_now;
  ld_ready := LQ_DEPTH - (loads_in + removed_now + removed_previous) >= 2;
  removed_previous := removed_now;

  -- ages
  for i: Tag do
    if instr[i].issued then
      if instr[i].age < 7 then instr[i].age := instr[i].age + 1; endif;
      if instr[i].sent then
        if instr[i].addr_age < (IsLoad(i) ? 1 : 7) then instr[i].addr_age := instr[i].addr_age + 1; endif;
      endif;
    endif;
  endfor;
  for s: Tag do
    if candidate[s].valid then
      candidate[s].age := candidate[s].age + 1;
      if candidate[s].removed & candidate[s].removed_age < 2 then
        candidate[s].removed_age := candidate[s].removed_age + 1;
      endif;
    endif;
  endfor;
  if rbk.valid then
    if rbk.removed & rbk.removed_age < 2 then rbk.removed_age := rbk.removed_age + 1; endif;
  endif;

  ClearStage();
end;

invariant "entries are valid exactly from head to tail"
  forall x: Entry do queue[x].valid = (Distance(x) < queue_count) endforall
  & (head + queue_count) % LQ_DEPTH = tail;

invariant "one load per entry, regions in order from the head"
  forall x: Entry do forall y: Entry do
    (queue[x].valid & queue[y].valid & Distance(x) < Distance(y))
    -> (queue[x].tag != queue[y].tag & RegionOf(queue[x].tag) <= RegionOf(queue[y].tag))
  endforall endforall;
