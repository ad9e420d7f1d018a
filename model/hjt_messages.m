-- Ordering messages of the hash join slice

const
  NUM_BANKS: 2;
  BUCKETS: 2;
  SLOTS: 2;
  GLOBAL_BUCKETS: 4;
  MAX_DISTANCE: 3;
  NUM_BUILDS: 4;
  NUM_PROBES: 2;
  SKID_DEPTH: 2;
  HASH_DEPTH: 2;
  QUEUE_DEPTH: 2;
  CONT_DEPTH: 1;
  PROBE_CAP: 1;

  -- protection switches, true is the specified rule
  IN_ORDER_ARBITER: true;
  ISSUE_CAP: true;

  -- finding switch: counters must equal a sequential fill
  CHECK_SEQUENTIAL_COUNTERS: false;

type
  bank_t: 0..NUM_BANKS-1;
  global_t: 0..GLOBAL_BUCKETS-1;
  slot_t: 0..SLOTS-1;
  distance_t: 0..MAX_DISTANCE;
  key_t: 0..1;
  build_t: 1..NUM_BUILDS;
  probe_t: 1..NUM_PROBES;
  kind_t: enum { BUILD, PROBE };
  request_id_t: 1..NUM_BUILDS;

  entry_t: record
    valid: boolean;
    distance: distance_t;
    id: build_t;
  end;

  bucket_t: array [slot_t] of entry_t;
  table_t: array [global_t] of bucket_t;

  fill_t: record
    displacements: 0..15;
    drops: 0..NUM_BUILDS;
    dropped: array [build_t] of boolean;
  end;

  request_t: record
    kind: kind_t;
    id: request_id_t;
  end;

  carry_t: record
    valid: boolean;
    id: build_t;
    distance: distance_t;
    bucket: global_t;
  end;

  continuation_t: record
    valid: boolean;
    id: probe_t;
    distance: distance_t;
    bucket: global_t;
  end;

var
  -- keys and homes, fixed at the start
  build_key: array [build_t] of key_t;
  probe_key: array [probe_t] of key_t;
  home: array [key_t] of global_t;

  -- acceptance and arbiter
  builds_accepted: 0..NUM_BUILDS;
  probes_accepted: 0..NUM_PROBES;
  builds_passed: 0..NUM_BUILDS;
  probes_passed: 0..NUM_PROBES;
  order: array [0..3] of kind_t;
  order_count: 0..4;
  builds_before: array [probe_t] of 0..NUM_BUILDS;
  build_bar: boolean;

  -- hash stages
  hash: array [0..HASH_DEPTH-1] of request_t;
  hash_count: 0..HASH_DEPTH;

  -- banks
  queue: array [bank_t] of array [0..QUEUE_DEPTH-1] of request_t;
  queue_count: array [bank_t] of 0..QUEUE_DEPTH;
  carry: array [bank_t] of array [build_t] of carry_t;
  continuation: array [bank_t] of array [0..CONT_DEPTH-1] of continuation_t;
  credit: array [bank_t] of 0..CONT_DEPTH;

  -- ordering unit
  inserts_in_flight: 0..NUM_BUILDS;
  probes_in_flight: 0..NUM_PROBES;
  probes_issued: 0..NUM_PROBES;
  insert_done_messages: 0..NUM_BUILDS;
  probe_done_messages: 0..NUM_PROBES;

  -- table and ghost state
  table: table_t;
  build_dropped: array [build_t] of boolean;
  probe_finished: array [probe_t] of boolean;
  found: array [probe_t] of array [build_t] of boolean;
  displacements: 0..15;
  drops: 0..NUM_BUILDS;
  stores: 0..NUM_BUILDS;

-- Common functions

function bank_of(g: global_t): bank_t;
begin
  return g % NUM_BANKS;
end;

function next_bucket(g: global_t): global_t;
begin
  return (g + 1) % GLOBAL_BUCKETS;
end;

function bucket_has_empty(g: global_t): boolean;
begin
  return exists s: slot_t do !table[g][s].valid end;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.distance;
  undefine e.id;
end;

procedure clear_carry(var c: carry_t);
begin
  c.valid := false;
  undefine c.id;
  undefine c.distance;
  undefine c.bucket;
end;

procedure clear_continuation(var c: continuation_t);
begin
  c.valid := false;
  undefine c.id;
  undefine c.distance;
  undefine c.bucket;
end;

-- Send a finished insert to the ordering unit
procedure finish_insert();
begin
  insert_done_messages := insert_done_messages + 1;
end;

-- Place a carried entry at the next free carry message
procedure send_carry(b: bank_t; id: build_t; distance: distance_t; g: global_t);
var
  placed: boolean;
begin
  placed := false;
  for i: build_t do
    if !placed & !carry[b][i].valid then
      carry[b][i].valid := true;
      carry[b][i].id := id;
      carry[b][i].distance := distance;
      carry[b][i].bucket := g;
      placed := true;
    end;
  end;
  if !placed then
    error "carry message with no room at the next bank";
  end;
end;

-- Apply insert rules 1 to 4 at one bucket, atomically
procedure insert_step(g: global_t; id: build_t; distance: distance_t);
var
  victim: slot_t;
  found_empty: boolean;
  found_victim: boolean;
  carried_id: build_t;
  carried_distance: distance_t;
  resident: entry_t;
begin
  if probes_in_flight > 0 then
    error "insert step while a probe is in flight";
  end;

  -- rule 1, lowest empty slot
  found_empty := false;
  for s: slot_t do
    if !found_empty & !table[g][s].valid then
      table[g][s].valid := true;
      table[g][s].distance := distance;
      table[g][s].id := id;
      found_empty := true;
    end;
  end;
  if found_empty then
    stores := stores + 1;
    finish_insert();
    return;
  end;

  -- rule 2, smallest resident distance, lowest slot on a tie
  found_victim := false;
  for s: slot_t do
    if table[g][s].distance < distance then
      if !found_victim then
        victim := s;
        found_victim := true;
      elsif table[g][s].distance < table[g][victim].distance then
        victim := s;
      end;
    end;
  end;
  carried_id := id;
  carried_distance := distance;
  if found_victim then
    resident := table[g][victim];
    table[g][victim].distance := distance;
    table[g][victim].id := id;
    carried_id := resident.id;
    carried_distance := resident.distance;
    if displacements < 15 then
      displacements := displacements + 1;
    end;
  end;

  -- rule 4, move on or drop at the distance limit
  if carried_distance = MAX_DISTANCE then
    build_dropped[carried_id] := true;
    drops := drops + 1;
    finish_insert();
  else
    send_carry(bank_of(next_bucket(g)), carried_id, carried_distance + 1, next_bucket(g));
  end;
end;

-- Compare one bucket for a probe and report whether it stops
function probe_stops(g: global_t; p: probe_t; distance: distance_t): boolean;
begin
  return bucket_has_empty(g)
       | (forall s: slot_t do table[g][s].distance < distance end)
       | distance = MAX_DISTANCE;
end;

procedure probe_step(b: bank_t; g: global_t; p: probe_t; distance: distance_t);
var
  placed: boolean;
  next: bank_t;
begin
  if inserts_in_flight > 0 then
    error "probe compare while an insert is in flight";
  end;
  for s: slot_t do
    if table[g][s].valid then
      if build_key[table[g][s].id] = probe_key[p] then
        found[p][table[g][s].id] := true;
      end;
    end;
  end;

  if probe_stops(g, p, distance) then
    credit[b] := credit[b] + 1;
    probe_finished[p] := true;
    probe_done_messages := probe_done_messages + 1;
  else
    next := bank_of(next_bucket(g));
    placed := false;
    for i: 0..CONT_DEPTH-1 do
      if !placed & !continuation[next][i].valid then
        continuation[next][i].valid := true;
        continuation[next][i].id := p;
        continuation[next][i].distance := distance + 1;
        continuation[next][i].bucket := next_bucket(g);
        placed := true;
      end;
    end;
    if !placed then
      error "continuing probe with no free continuation entry";
    end;
  end;
end;

procedure pop_queue(b: bank_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count[b] then
      queue[b][i] := queue[b][i+1];
    else
      undefine queue[b][i];
    end;
  end;
  queue_count[b] := queue_count[b] - 1;
end;

procedure pop_continuation(b: bank_t);
begin
  for i: 0..CONT_DEPTH-1 do
    if i < CONT_DEPTH - 1 then
      if continuation[b][i+1].valid then
        continuation[b][i] := continuation[b][i+1];
      else
        clear_continuation(continuation[b][i]);
      end;
    else
      clear_continuation(continuation[b][i]);
    end;
  end;
end;

function bank_holds_inserts(b: bank_t): boolean;
begin
  return (exists i: build_t do carry[b][i].valid end)
       | (exists i: 0..QUEUE_DEPTH-1 do i < queue_count[b] & queue[b][i].kind = BUILD end);
end;

function bank_holds_probes(b: bank_t): boolean;
begin
  return continuation[b][0].valid
       | (exists i: 0..QUEUE_DEPTH-1 do i < queue_count[b] & queue[b][i].kind = PROBE end);
end;

function request_bucket(r: request_t): global_t;
begin
  if r.kind = BUILD then
    return home[build_key[r.id]];
  else
    return home[probe_key[r.id]];
  end;
end;

-- Sequential fill of the builds in acceptance order, for the counter check
function sequential_fill(): fill_t;
var
  result: fill_t;
  t: table_t;
  id: build_t;
  distance: distance_t;
  g: global_t;
  moving: boolean;
  placed: boolean;
  victim: slot_t;
  found_victim: boolean;
  resident: entry_t;
begin
  for x: global_t do
    for s: slot_t do
      clear_entry(t[x][s]);
    end;
  end;
  result.displacements := 0;
  result.drops := 0;
  for b: build_t do
    result.dropped[b] := false;
  end;
  for b: build_t do
    id := b;
    distance := 0;
    g := home[build_key[b]];
    moving := true;
    while moving do
      placed := false;
      for s: slot_t do
        if !placed & !t[g][s].valid then
          t[g][s].valid := true;
          t[g][s].distance := distance;
          t[g][s].id := id;
          placed := true;
        end;
      end;
      if placed then
        moving := false;
      else
        found_victim := false;
        for s: slot_t do
          if t[g][s].distance < distance then
            if !found_victim then
              victim := s;
              found_victim := true;
            elsif t[g][s].distance < t[g][victim].distance then
              victim := s;
            end;
          end;
        end;
        if found_victim then
          resident := t[g][victim];
          t[g][victim].distance := distance;
          t[g][victim].id := id;
          id := resident.id;
          distance := resident.distance;
          if result.displacements < 15 then
            result.displacements := result.displacements + 1;
          end;
        end;
        if distance = MAX_DISTANCE then
          result.dropped[id] := true;
          result.drops := result.drops + 1;
          moving := false;
        else
          distance := distance + 1;
          g := next_bucket(g);
        end;
      end;
    end;
  end;
  return result;
end;

function matches_sequential_fill(): boolean;
var
  fill: fill_t;
begin
  fill := sequential_fill();
  return displacements = fill.displacements
       & drops = fill.drops
       & forall b: build_t do build_dropped[b] = fill.dropped[b] end;
end;

-- Start: keys and homes

ruleset build_keys: 0..(1 << (NUM_BUILDS - 1)) - 1;
        probe_keys: 0..(1 << NUM_PROBES) - 1;
        second_home: global_t do
startstate "keys"
begin
  -- the first build takes key 0 at bucket 0, by symmetry of the ring
  build_key[1] := 0;
  for b: build_t do
    if b > 1 then
      build_key[b] := (build_keys >> (b - 2)) & 1;
    end;
  end;
  for p: probe_t do
    probe_key[p] := (probe_keys >> (p - 1)) & 1;
  end;
  home[0] := 0;
  home[1] := second_home;

  builds_accepted := 0;
  probes_accepted := 0;
  builds_passed := 0;
  probes_passed := 0;
  for i: 0..3 do
    undefine order[i];
  end;
  order_count := 0;
  for p: probe_t do
    undefine builds_before[p];
    probe_finished[p] := false;
    for b: build_t do
      found[p][b] := false;
    end;
  end;
  build_bar := false;
  for i: 0..HASH_DEPTH-1 do
    undefine hash[i];
  end;
  hash_count := 0;
  for b: bank_t do
    for i: 0..QUEUE_DEPTH-1 do
      undefine queue[b][i];
    end;
    queue_count[b] := 0;
    for i: build_t do
      clear_carry(carry[b][i]);
    end;
    for i: 0..CONT_DEPTH-1 do
      clear_continuation(continuation[b][i]);
    end;
    credit[b] := CONT_DEPTH;
  end;
  inserts_in_flight := 0;
  probes_in_flight := 0;
  probes_issued := 0;
  insert_done_messages := 0;
  probe_done_messages := 0;
  for g: global_t do
    for s: slot_t do
      clear_entry(table[g][s]);
    end;
  end;
  for b: build_t do
    build_dropped[b] := false;
  end;
  displacements := 0;
  drops := 0;
  stores := 0;
end;
end;

-- Clock edge of the front end: arbiter pass, then port acceptance

ruleset accept_build: boolean; accept_probe: boolean do
rule "front end edge"
  (!accept_build | builds_accepted < NUM_BUILDS) &
  (!accept_probe | probes_accepted < NUM_PROBES)
==>
var
  pass_kind: kind_t;
  passing: boolean;
  stall: boolean;
  head_is_build: boolean;
  build_blocked: boolean;
  removed: boolean;
begin
  -- arbiter, from the state before the edge
  passing := false;
  stall := hash_count = HASH_DEPTH;
  if order_count > 0 & !stall then
    head_is_build := order[0] = BUILD;
    build_blocked := build_bar | probes_in_flight > 0;
    if head_is_build & !build_blocked then
      passing := true;
      pass_kind := BUILD;
    elsif !head_is_build & inserts_in_flight = 0 then
      passing := true;
      pass_kind := PROBE;
    elsif !IN_ORDER_ARBITER & head_is_build & build_blocked
          & probes_accepted > probes_passed & inserts_in_flight = 0 then
      -- the rejected arbiter lets the probe head overtake a barred build
      passing := true;
      pass_kind := PROBE;
    end;
  end;

  build_bar := passing & pass_kind = BUILD;
  if passing then
    hash[hash_count].kind := pass_kind;
    if pass_kind = BUILD then
      builds_passed := builds_passed + 1;
      hash[hash_count].id := builds_passed;
      inserts_in_flight := inserts_in_flight + 1;
    else
      probes_passed := probes_passed + 1;
      hash[hash_count].id := probes_passed;
      probes_in_flight := probes_in_flight + 1;
    end;
    hash_count := hash_count + 1;

    -- remove the oldest key of the passed kind from the order record
    removed := false;
    for i: 0..3 do
      if i < order_count & !removed & order[i] = pass_kind then
        removed := true;
      end;
      if removed then
        if i + 1 < order_count then
          order[i] := order[i+1];
        else
          undefine order[i];
        end;
      end;
    end;
    order_count := order_count - 1;
  end;

  -- acceptance, build first on the same edge
  if accept_build & builds_accepted - builds_passed < SKID_DEPTH then
    builds_accepted := builds_accepted + 1;
    order[order_count] := BUILD;
    order_count := order_count + 1;
  end;
  if accept_probe & probes_accepted - probes_passed < SKID_DEPTH then
    probes_accepted := probes_accepted + 1;
    builds_before[probes_accepted] := builds_accepted;
    order[order_count] := PROBE;
    order_count := order_count + 1;
  end;
end;
end;

-- Hash output into a bank queue

rule "hash to bank queue"
  hash_count > 0
==>
var
  b: bank_t;
  r: request_t;
begin
  r := hash[0];
  b := bank_of(request_bucket(r));
  if queue_count[b] < QUEUE_DEPTH then
    if r.kind = PROBE & bank_holds_inserts(b) then
      error "probe arrives at a bank that holds inserts";
    end;
    if r.kind = BUILD & bank_holds_probes(b) then
      error "insert arrives at a bank that holds probes";
    end;
    queue[b][queue_count[b]] := r;
    queue_count[b] := queue_count[b] + 1;
    for i: 0..HASH_DEPTH-1 do
      if i + 1 < hash_count then
        hash[i] := hash[i+1];
      else
        undefine hash[i];
      end;
    end;
    hash_count := hash_count - 1;
  end;
end;

-- Bank steps

ruleset b: bank_t do

  ruleset i: build_t do
  rule "ring step of a carried entry"
    carry[b][i].valid
  ==>
  var
    c: carry_t;
  begin
    c := carry[b][i];
    clear_carry(carry[b][i]);
    insert_step(c.bucket, c.id, c.distance);
  end;
  end;

  rule "continuing probe step"
    continuation[b][0].valid & credit[b] > 0
  ==>
  var
    c: continuation_t;
  begin
    c := continuation[b][0];
    pop_continuation(b);
    credit[b] := credit[b] - 1;
    -- the entry just left returns its credit to the previous bank
    credit[(b + NUM_BANKS - 1) % NUM_BANKS] := credit[(b + NUM_BANKS - 1) % NUM_BANKS] + 1;
    probe_step(b, c.bucket, c.id, c.distance);
  end;

  rule "queue head insert"
    queue_count[b] > 0 & queue[b][0].kind = BUILD
  ==>
  var
    r: request_t;
  begin
    r := queue[b][0];
    pop_queue(b);
    insert_step(request_bucket(r), r.id, 0);
  end;

  rule "queue head probe"
    queue_count[b] > 0 & queue[b][0].kind = PROBE & credit[b] > 0
    & (!ISSUE_CAP | probes_issued < PROBE_CAP)
  ==>
  var
    r: request_t;
  begin
    r := queue[b][0];
    pop_queue(b);
    if builds_passed < builds_before[r.id] then
      error "probe issued ahead of a build ordered before it";
    end;
    credit[b] := credit[b] - 1;
    probes_issued := probes_issued + 1;
    probe_step(b, request_bucket(r), r.id, 0);
  end;

end;

-- Completion messages at the ordering unit

rule "insert finished"
  insert_done_messages > 0
==>
begin
  if inserts_in_flight = 0 then
    error "insert finished with no insert in flight";
  end;
  insert_done_messages := insert_done_messages - 1;
  inserts_in_flight := inserts_in_flight - 1;
end;

rule "probe finished"
  probe_done_messages > 0
==>
begin
  if probes_in_flight = 0 | probes_issued = 0 then
    error "probe finished with no probe in flight";
  end;
  probe_done_messages := probe_done_messages - 1;
  probes_in_flight := probes_in_flight - 1;
  probes_issued := probes_issued - 1;
end;

-- Properties

invariant "a finished probe saw exactly the builds ordered before it"
  forall p: probe_t do
    probe_finished[p] ->
      forall b: build_t do
        found[p][b] = (b <= builds_before[p] & build_key[b] = probe_key[p] & !build_dropped[b])
      end
  end;

invariant "no entry is held twice"
  forall g1: global_t do forall s1: slot_t do
    forall g2: global_t do forall s2: slot_t do
      (table[g1][s1].valid & table[g2][s2].valid & (g1 != g2 | s1 != s2))
        -> table[g1][s1].id != table[g2][s2].id
    end end
  end end;

invariant "issued probes stay within the cap"
  !ISSUE_CAP | probes_issued <= PROBE_CAP;

invariant "every finished build is stored or dropped"
  (builds_passed = NUM_BUILDS & inserts_in_flight = 0 & insert_done_messages = 0) ->
    forall b: build_t do
      build_dropped[b] | exists g: global_t do exists s: slot_t do
        table[g][s].valid & table[g][s].id = b end end
    end;

invariant "counters equal a sequential fill"
  (!CHECK_SEQUENTIAL_COUNTERS
   | !(builds_passed = NUM_BUILDS & inserts_in_flight = 0 & insert_done_messages = 0))
  | matches_sequential_fill();

liveness "every request finishes"
  builds_accepted = NUM_BUILDS & probes_accepted = NUM_PROBES
  & builds_passed = NUM_BUILDS & probes_passed = NUM_PROBES
  & inserts_in_flight = 0 & probes_in_flight = 0
  & insert_done_messages = 0 & probe_done_messages = 0;
