-- Message model of mdp: the core against the load queue and the violation check

const
  LQ_DEPTH: 3;
  ADDRS: 2;

  -- program: 0 two regions of one load, 1 one region of LQ_DEPTH loads, 2 regions of LQ_DEPTH - 1 loads,
  -- 3 one region {S0, S1, L2, L3}
  PROGRAM: 0;

  -- rules under test, each true as specified
  COMMIT_AFTER_S7: true;
  FLUSH_SPARES_SAME_EDGE: true;
  MATCH_CLEAR_AT_FLUSH: true;
  SUPPRESS_BY_POSITION: true;
  SUPPRESS_UNTIL_Q_FLUSHED: true;
  SUPPRESS_SET_AT_V3: true;
  SELECT_OLDEST_BY_TAG: true;
  SPONTANEOUS_FLUSH: true;

  INSTRS: 4 + (PROGRAM = 2 ? 1 : 0);
  BUNDLES: (PROGRAM = 2 ? 31 : 15);
  REGIONS: (PROGRAM = 1 | PROGRAM = 3 ? 1 : 2);

type
  Tag: 0..INSTRS-1;
  Region: 0..REGIONS-1;
  Entry: 0..LQ_DEPTH-1;
  Port: 0..1;
  Addr: 0..ADDRS-1;
  Age: 0..7;
  LoadCount: 0..LQ_DEPTH+2;

  Instruction: record
    issued: boolean;
    age: Age;
    slot: Port;
    sent: boolean;
    addr: Addr;
    addr_age: Age;
    violated: boolean;
  end;

  QueueEntry: record
    valid: boolean;
    tag: Tag;
    addr_valid: boolean;
    addr: Addr;
  end;

  -- load, oldest and removal fields are checker state, not hardware
  Candidate: record
    valid: boolean;
    load: Tag;
    oldest: 0..INSTRS;
    entry: Entry;
    port: Port;
    age: Age;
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
    commit: boolean;
    commit_tag: Tag;
    flush: boolean;
    flush_tag: Tag;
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

  -- block
  queue: array [Entry] of QueueEntry;
  head: Entry;
  tail: Entry;
  queue_count: 0..LQ_DEPTH;
  pipe: array [Tag] of record valid: boolean; age: 0..1; slot: Port; end;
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
  if PROGRAM = 1 then return i != 3; endif;
  if PROGRAM = 3 then return i >= 2; endif;
  return i = 1 | i = 2 | i = 4;
end;

function RegionOf(i: Tag): Region;
begin
  if PROGRAM = 0 then return (i < 2 ? 0 : 1); endif;
  if PROGRAM = 1 | PROGRAM = 3 then return 0; endif;
  return (i < 3 ? 0 : 1);
end;

function FirstOf(r: Region): Tag;
begin
  for i: Tag do
    if RegionOf(i) = r then return i; endif;
  endfor;
  error "empty region";
end;

function LastOf(r: Region): Tag;
var last: Tag;
begin
  for i: Tag do
    if RegionOf(i) = r then last := i; endif;
  endfor;
  return last;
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

-- rollback sampled by the core
procedure TakeRollback();
begin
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
end;

startstate
begin
  for i: Tag do Retire(i); endfor;
  issue_region := 0;
  for i: Tag do taken[i] := false; endfor;
  next_commit := 0;
  undefine rollback_load;
  undefine rollback_entry;
  ClearStage();
  for e: Entry do FreeEntry(e); endfor;
  head := 0;
  tail := 0;
  queue_count := 0;
  for i: Tag do
    undefine pipe[i];
    pipe[i].valid := false;
    ClearCandidate(candidate[i]);
  endfor;
  loads_in := 0;
  removed_previous := 0;
  ld_ready := true;
  ClearCandidate(rbk);
  suppress_active := false;
  undefine suppress_q;
end;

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
    else
      if !isundefined(stage.sta[instr[i].slot]) then return; endif;
      stage.sta[instr[i].slot] := i;
      stage.sta_addr[instr[i].slot] := a;
    endif;
    instr[i].sent := true;
    if IsLoad(i) then instr[i].addr := a; endif;
    instr[i].addr_age := 0;
  end;
endruleset;

-- commit of the oldest region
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
      if IsLoad(i) then
        if instr[i].violated then error "a violating load commits without a rollback"; endif;
      endif;
      if COMMIT_AFTER_S7 & !IsLoad(i) & instr[i].addr_age < 7 then return; endif;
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
begin
  removed_now := 0;

  -- rollback out
  if rbk.valid then TakeRollback(); endif;
  ClearCandidate(rbk);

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
      if suppress_active & (!SUPPRESS_BY_POSITION | Distance(candidate[s].entry) >= Distance(suppress_q)) then
        ClearCandidate(candidate[s]);
      else
        if SUPPRESS_SET_AT_V3 then
          suppress_active := true;
          suppress_q := candidate[s].entry;
        endif;
      endif;
    endif;
  endfor;

  -- V3 to V4
  for s: Tag do
    if candidate[s].valid & candidate[s].age = 4 then
      rbk := candidate[s];
      if !SUPPRESS_SET_AT_V3 then
        suppress_active := true;
        suppress_q := candidate[s].entry;
      endif;
      ClearCandidate(candidate[s]);
    endif;
  endfor;

  -- allocation of the bundle accepted two edges ago
  for p: Port do
    for i: Tag do
      if pipe[i].valid then
        if pipe[i].age = 1 & pipe[i].slot = p then
          if queue[tail].valid then error "load queue overflow"; endif;
          queue[tail].valid := true;
          queue[tail].tag := i;
          queue[tail].addr_valid := false;
          tail := (tail + 1) % LQ_DEPTH;
          queue_count := queue_count + 1;
          undefine pipe[i];
          pipe[i].valid := false;
        endif;
      endif;
    endfor;
  endfor;
  for i: Tag do
    if pipe[i].valid then pipe[i].age := 1; endif;
  endfor;

  -- load addresses
  for p: Port do
    if !isundefined(stage.lda[p]) then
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

  -- V1 and V2: store addresses against every entry, one pick per port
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
        candidate[stage.sta[p]].entry := pick;
        candidate[stage.sta[p]].port := p;
        candidate[stage.sta[p]].age := 0;
        candidate[stage.sta[p]].committed := false;
        candidate[stage.sta[p]].removed := false;
      endif;
    endif;
  endfor;

  -- commit frees from the head
  if stage.commit then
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
  if stage.flush then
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
    for i: Tag do
      if pipe[i].valid & i >= stage.flush_tag then
        undefine pipe[i];
        pipe[i].valid := false;
        removed_now := removed_now + 1;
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
      if removed_entry[suppress_q] | !SUPPRESS_UNTIL_Q_FLUSHED then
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
        if IsLoad(i) then
          instr[i].violated := false;
          if loads_in = LQ_DEPTH + 2 then error "load count overflow"; endif;
          loads_in := loads_in + 1;
          if !FLUSH_SPARES_SAME_EDGE & stage.flush & i >= stage.flush_tag then
            removed_now := removed_now + 1;
          else
            pipe[i].valid := true;
            pipe[i].age := 0;
            pipe[i].slot := stage.issue_slot[i];
          endif;
        endif;
      endif;
    endfor;
  endif;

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

-- ownership of entries
invariant "entries are valid exactly from head to tail"
  forall x: Entry do queue[x].valid = (Distance(x) < queue_count) endforall
  & (head + queue_count) % LQ_DEPTH = tail;

invariant "one load per entry, regions in order from the head"
  forall x: Entry do forall y: Entry do
    (queue[x].valid & queue[y].valid & Distance(x) < Distance(y))
    -> (queue[x].tag != queue[y].tag & RegionOf(queue[x].tag) <= RegionOf(queue[y].tag))
  endforall endforall;

invariant "loads in flight fit the queue"
  loads_in <= LQ_DEPTH;

liveness "every region can commit"
  next_commit = REGIONS;
