-- Bank pipeline of the hash join slice, cycle by cycle

const
  NUM_BANKS: 2;
  SLOTS: 2;
  GLOBAL_BUCKETS: 4;
  MAX_DISTANCE: 3;
  QUEUE_DEPTH: 1;
  CONT_DEPTH: 2;
  PROBE_CAP: 3;
  WB_DEPTH: 1;
  MATCH_DEPTH: 2;
  NUM_REQUESTS: 5;
  NUM_IDS: 12;

  -- protection switches, true is the specified rule
  PARITY_RULE: true;
  ISSUE_CAP: true;

  -- checks that a hazard run can turn off to reach a later symptom
  CHECK_OWNERSHIP: true;
  CHECK_READ_DATA: true;

type
  bank_t: 0..NUM_BANKS-1;
  global_t: 0..GLOBAL_BUCKETS-1;
  slot_t: 0..SLOTS-1;
  distance_t: 0..MAX_DISTANCE;
  id_t: 1..NUM_IDS;
  request_index_t: 0..NUM_REQUESTS-1;
  kind_t: enum { INSERT, PROBE };

  -- an entry's key is its home bucket, so equal homes are duplicate keys
  entry_t: record
    valid: boolean;
    distance: distance_t;
    id: id_t;
  end;

  bucket_t: array [slot_t] of entry_t;

  request_t: record
    kind: kind_t;
    home: global_t;
  end;

  -- a request inside the bank pipeline
  work_t: record
    valid: boolean;
    kind: kind_t;
    bucket: global_t;
    id: id_t;
    request: request_index_t;
    distance: distance_t;
    data: bucket_t;
  end;

  queue_entry_t: record
    request: request_index_t;
  end;

  continuation_t: record
    request: request_index_t;
    distance: distance_t;
    bucket: global_t;
  end;

  write_t: record
    bucket: global_t;
    data: bucket_t;
  end;

  reservation_t: record
    valid: boolean;
    bucket: global_t;
  end;

  bank_state_t: record
    queue: array [0..QUEUE_DEPTH-1] of queue_entry_t;
    queue_count: 0..QUEUE_DEPTH;
    continuation: array [0..CONT_DEPTH-1] of continuation_t;
    continuation_count: 0..CONT_DEPTH;
    credit: 0..CONT_DEPTH;
    reservation: reservation_t;
    read_stage: work_t;
    read_register: work_t;
    write_buffer: array [0..WB_DEPTH-1] of write_t;
    write_count: 0..WB_DEPTH;
    match_count: 0..MATCH_DEPTH;
  end;

  hash_stage_t: record
    valid: boolean;
    request: request_index_t;
  end;

var
  -- fixed at the start
  requests: array [request_index_t] of request_t;
  builds_before: array [request_index_t] of 0..NUM_REQUESTS;

  -- ordering unit and hash
  next_request: 0..NUM_REQUESTS;
  build_bar: boolean;
  inserts_in_flight: 0..NUM_REQUESTS;
  probes_in_flight: 0..NUM_REQUESTS;
  probes_issued: 0..NUM_REQUESTS;
  grant: array [bank_t] of boolean;
  grant_turn: bank_t;
  hash_product: hash_stage_t;
  hash_reduced: hash_stage_t;

  -- banks
  odd_cycle: boolean;
  bank: array [bank_t] of bank_state_t;
  macro: array [global_t] of bucket_t;

  -- ghost state
  latest: array [global_t] of bucket_t;
  finished: array [request_index_t] of boolean;
  dropped: array [id_t] of boolean;
  found: array [request_index_t] of array [id_t] of boolean;
  present: array [id_t] of boolean;
  match_turn: bank_t;

-- Common functions

function bank_of(g: global_t): bank_t;
begin
  return g % NUM_BANKS;
end;

function next_bucket(g: global_t): global_t;
begin
  return (g + 1) % GLOBAL_BUCKETS;
end;

function next_bank(b: bank_t): bank_t;
begin
  return (b + 1) % NUM_BANKS;
end;

function previous_bank(b: bank_t): bank_t;
begin
  return (b + NUM_BANKS - 1) % NUM_BANKS;
end;

function build_id(r: request_index_t): id_t;
begin
  return NUM_IDS - r;
end;

function home_of(id: id_t; g: global_t; distance: distance_t): global_t;
begin
  return (g + GLOBAL_BUCKETS - distance) % GLOBAL_BUCKETS;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.distance;
  undefine e.id;
end;

procedure clear_work(var w: work_t);
begin
  w.valid := false;
  undefine w.kind;
  undefine w.bucket;
  undefine w.id;
  undefine w.request;
  undefine w.distance;
  undefine w.data;
end;

function empty_bucket(): bucket_t;
var
  result: bucket_t;
begin
  for s: slot_t do
    clear_entry(result[s]);
  end;
  return result;
end;

-- Sequential insert, used only to lay out the starting table
procedure fill(var t: array [global_t] of bucket_t; id: id_t; home: global_t);
var
  g: global_t;
  distance: distance_t;
  carried: id_t;
  placed: boolean;
  moving: boolean;
  victim: slot_t;
  found_victim: boolean;
  resident: entry_t;
begin
  g := home;
  distance := 0;
  carried := id;
  moving := true;
  while moving do
    placed := false;
    for s: slot_t do
      if !placed & !t[g][s].valid then
        t[g][s].valid := true;
        t[g][s].distance := distance;
        t[g][s].id := carried;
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
        t[g][victim].id := carried;
        carried := resident.id;
        distance := resident.distance;
      end;
      if distance = MAX_DISTANCE then
        error "starting table overflows";
      end;
      distance := distance + 1;
      g := next_bucket(g);
    end;
  end;
end;

procedure start_common();
begin
  next_request := 0;
  build_bar := false;
  inserts_in_flight := 0;
  probes_in_flight := 0;
  probes_issued := 0;
  for b: bank_t do
    grant[b] := false;
  end;
  grant_turn := 0;
  hash_product.valid := false;
  undefine hash_product.request;
  hash_reduced.valid := false;
  undefine hash_reduced.request;
  odd_cycle := false;
  match_turn := 0;
  for b: bank_t do
    undefine bank[b].queue;
    bank[b].queue_count := 0;
    undefine bank[b].continuation;
    bank[b].continuation_count := 0;
    bank[b].credit := CONT_DEPTH;
    bank[b].reservation.valid := false;
    undefine bank[b].reservation.bucket;
    clear_work(bank[b].read_stage);
    clear_work(bank[b].read_register);
    undefine bank[b].write_buffer;
    bank[b].write_count := 0;
    bank[b].match_count := 0;
  end;
  for r: request_index_t do
    finished[r] := false;
    for i: id_t do
      found[r][i] := false;
    end;
  end;
  for i: id_t do
    dropped[i] := false;
    present[i] := false;
  end;
  for g: global_t do
    macro[g] := empty_bucket();
  end;
end;

procedure set_builds_before();
var
  count: 0..NUM_REQUESTS;
begin
  count := 0;
  for r: request_index_t do
    if requests[r].kind = INSERT then
      count := count + 1;
      undefine builds_before[r];
    else
      builds_before[r] := count;
    end;
  end;
end;

-- Starting tables and request lists

-- Colliding inserts: three inserts and two probes into a partly filled table
ruleset h1: global_t; h2: global_t; h3: global_t; h4: global_t do
startstate "colliding inserts"
begin
  start_common();
  fill(macro, 1, 0);
  fill(macro, 2, 0);
  fill(macro, 3, 1);
  for i: 1..3 do
    present[i] := true;
  end;
  latest := macro;
  requests[0].kind := INSERT;
  requests[0].home := h1;
  requests[1].kind := INSERT;
  requests[1].home := h2;
  requests[2].kind := PROBE;
  requests[2].home := h1;
  requests[3].kind := INSERT;
  requests[3].home := h3;
  requests[4].kind := PROBE;
  requests[4].home := h4;
  set_builds_before();
end;
end;

-- Long chains: four inserts into a full table, where every step displaces.
-- The table is the same under rotation, so the first home is fixed at 0.
ruleset h2: global_t; h3: global_t; h4: global_t do
startstate "long chains"
begin
  start_common();
  for i: 1..8 do
    fill(macro, i, (i - 1) / 2);
    present[i] := true;
  end;
  latest := macro;
  requests[0].kind := INSERT;
  requests[0].home := 0;
  requests[1].kind := INSERT;
  requests[1].home := h2;
  requests[2].kind := INSERT;
  requests[2].home := h3;
  requests[3].kind := INSERT;
  requests[3].home := h4;
  requests[4].kind := PROBE;
  requests[4].home := 0;
  set_builds_before();
end;
end;

-- Probe ring: a full table, one insert that must drop, then four long probes
ruleset h1: global_t do
startstate "probe ring"
begin
  start_common();
  fill(macro, 1, 0);
  fill(macro, 2, 0);
  fill(macro, 3, 0);
  fill(macro, 4, 1);
  fill(macro, 5, 1);
  fill(macro, 6, 1);
  fill(macro, 7, 2);
  fill(macro, 8, 3);
  for i: 1..8 do
    present[i] := true;
  end;
  latest := macro;
  requests[0].kind := INSERT;
  requests[0].home := h1;
  requests[1].kind := PROBE;
  requests[1].home := 0;
  requests[2].kind := PROBE;
  requests[2].home := 1;
  requests[3].kind := PROBE;
  requests[3].home := 2;
  requests[4].kind := PROBE;
  requests[4].home := 3;
  set_builds_before();
end;
end;

-- Decide logic

-- Insert rules 1 to 4 on one bucket: updates data, and reports the outcome
procedure insert_decide(var data: bucket_t; var id: id_t; var distance: distance_t;
                        var changed: boolean; var carries: boolean; var drops: boolean);
var
  placed: boolean;
  victim: slot_t;
  found_victim: boolean;
  resident: entry_t;
begin
  changed := false;
  carries := false;
  drops := false;

  -- rule 1
  placed := false;
  for s: slot_t do
    if !placed & !data[s].valid then
      data[s].valid := true;
      data[s].distance := distance;
      data[s].id := id;
      placed := true;
    end;
  end;
  if placed then
    changed := true;
    return;
  end;

  -- rule 2
  found_victim := false;
  for s: slot_t do
    if data[s].distance < distance then
      if !found_victim then
        victim := s;
        found_victim := true;
      elsif data[s].distance < data[victim].distance then
        victim := s;
      end;
    end;
  end;
  if found_victim then
    resident := data[victim];
    data[victim].distance := distance;
    data[victim].id := id;
    id := resident.id;
    distance := resident.distance;
    changed := true;
  end;

  -- rules 3 and 4
  if distance = MAX_DISTANCE then
    drops := true;
  else
    carries := true;
    distance := distance + 1;
  end;
end;

function probe_stops(data: bucket_t; distance: distance_t): boolean;
begin
  return (exists s: slot_t do !data[s].valid end)
       | (forall s: slot_t do data[s].distance < distance end)
       | distance = MAX_DISTANCE;
end;

function probe_matches(data: bucket_t; home: global_t; g: global_t): boolean;
begin
  return exists s: slot_t do
    data[s].valid & home_of(data[s].id, g, data[s].distance) = home
  end;
end;

-- Port schedule

function probe_room(b: bank_t): boolean;
var
  in_flight: 0..2;
begin
  in_flight := 0;
  if bank[b].read_stage.valid & bank[b].read_stage.kind = PROBE then
    in_flight := in_flight + 1;
  end;
  if bank[b].read_register.valid & bank[b].read_register.kind = PROBE then
    in_flight := in_flight + 1;
  end;
  return bank[b].credit > 0 & bank[b].match_count + in_flight < MATCH_DEPTH;
end;

function cap_allows(b: bank_t): boolean;
begin
  return !ISSUE_CAP | grant[b];
end;

function probe_waiting(b: bank_t): boolean;
begin
  return bank[b].queue_count > 0 & bank[b].continuation_count = 0
       & requests[bank[b].queue[0].request].kind = PROBE;
end;

-- Ports that the schedule can pick
const
  PORT_IDLE: 0;
  PORT_RING: 1;
  PORT_WRITE: 2;
  PORT_CONTINUE: 3;
  PORT_QUEUE_INSERT: 4;
  PORT_QUEUE_PROBE: 5;

function port_choice(b: bank_t): 0..5;
var
  head: request_index_t;
begin
  if bank[b].reservation.valid & (!PARITY_RULE | !odd_cycle) then
    return PORT_RING;
  end;
  if bank[b].write_count > 0 & (!PARITY_RULE | odd_cycle) then
    return PORT_WRITE;
  end;
  if bank[b].continuation_count > 0 & probe_room(b) then
    return PORT_CONTINUE;
  end;
  if bank[b].queue_count > 0 then
    head := bank[b].queue[0].request;
    if requests[head].kind = INSERT & (!PARITY_RULE | !odd_cycle) then
      return PORT_QUEUE_INSERT;
    end;
    if requests[head].kind = PROBE & probe_room(b) & cap_allows(b) then
      return PORT_QUEUE_PROBE;
    end;
  end;
  return PORT_IDLE;
end;

-- Read data with the write-buffer bypass, newest entry first
function bypassed(b: bank_t; w: work_t): bucket_t;
var
  result: bucket_t;
begin
  result := w.data;
  for i: 0..WB_DEPTH-1 do
    if i < bank[b].write_count then
      if bank[b].write_buffer[i].bucket = w.bucket then
        result := bank[b].write_buffer[i].data;
      end;
    end;
  end;
  return result;
end;

-- One clock edge

ruleset offer: boolean; take: boolean do
rule "clock edge"
  true
==>
var
  old: array [bank_t] of bank_state_t;
  port: array [bank_t] of 0..5;
  decided: array [bank_t] of work_t;
  changed: array [bank_t] of boolean;
  carries: array [bank_t] of boolean;
  continues: array [bank_t] of boolean;
  old_inserts_in_flight: 0..NUM_REQUESTS;
  old_probes_in_flight: 0..NUM_REQUESTS;
  drops: boolean;
  w: work_t;
  stall: boolean;
  pass: boolean;
  r: request_index_t;
  head: request_index_t;
  c: continuation_t;
  b: bank_t;
  taken: boolean;
  waiting: array [bank_t] of boolean;
  room: 0..PROBE_CAP;
  ahead: 0..NUM_BANKS;
begin
  -- port schedule and arbiter inputs from the state before the edge
  old := bank;
  for k: bank_t do
    waiting[k] := probe_waiting(k);
  end;
  old_inserts_in_flight := inserts_in_flight;
  old_probes_in_flight := probes_in_flight;
  for k: bank_t do
    port[k] := port_choice(k);
  end;

  -- decide of every read register
  for k: bank_t do
    changed[k] := false;
    carries[k] := false;
    continues[k] := false;
    w := old[k].read_register;
    if w.valid & w.kind = INSERT then
      insert_decide(w.data, w.id, w.distance, changed[k], carries[k], drops);
      cover "displacement" changed[k] & (carries[k] | drops);
      if drops then
        cover "entry dropped" true;
        dropped[w.id] := true;
      end;
      if changed[k] then
        latest[w.bucket] := w.data;
      end;
      if !carries[k] then
        finished[w.request] := true;
        inserts_in_flight := inserts_in_flight - 1;
      end;
    elsif w.valid & w.kind = PROBE then
      for s: slot_t do
        if w.data[s].valid then
          if home_of(w.data[s].id, w.bucket, w.data[s].distance) = requests[w.request].home then
            found[w.request][w.data[s].id] := true;
          end;
        end;
      end;
      if probe_matches(w.data, requests[w.request].home, w.bucket) then
        if old[k].match_count = MATCH_DEPTH then
          error "compare finds the match register full";
        end;
        bank[k].match_count := bank[k].match_count + 1;
      end;
      if probe_stops(w.data, w.distance) then
        finished[w.request] := true;
        probes_in_flight := probes_in_flight - 1;
        probes_issued := probes_issued - 1;
        bank[k].credit := bank[k].credit + 1;
        for i: id_t do
          if CHECK_READ_DATA & found[w.request][i] != exists g: global_t do exists s: slot_t do
               latest[g][s].valid & latest[g][s].id = i
               & home_of(i, g, latest[g][s].distance) = requests[w.request].home end end then
            error "probe result differs from the table";
          end;
        end;
      else
        continues[k] := true;
      end;
    end;
    decided[k] := w;
    clear_work(bank[k].read_register);
  end;

  -- compactor takes one match register head, round robin
  if take then
    taken := false;
    for i: bank_t do
      b := (match_turn + i) % NUM_BANKS;
      if !taken & old[b].match_count > 0 then
        bank[b].match_count := bank[b].match_count - 1;
        match_turn := next_bank(b);
        taken := true;
      end;
    end;
  end;

  -- read register load with the write-buffer bypass
  for k: bank_t do
    w := old[k].read_stage;
    if w.valid then
      cover "bypass replaces the macro data" bypassed(k, w) != w.data;
      w.data := bypassed(k, w);
      if CHECK_READ_DATA & w.data != latest[w.bucket] then
        error "read register misses the newest bucket";
      end;
      bank[k].read_register := w;
    end;
  end;

  -- ring reservation, registered one cycle after an insert read
  for k: bank_t do
    b := next_bank(k);
    if old[k].read_stage.valid & old[k].read_stage.kind = INSERT then
      bank[b].reservation.valid := true;
      bank[b].reservation.bucket := next_bucket(old[k].read_stage.bucket);
    elsif port[b] = PORT_RING then
      bank[b].reservation.valid := false;
      undefine bank[b].reservation.bucket;
    end;
  end;

  -- macro port
  for k: bank_t do
    if carries[previous_bank(k)] & port[k] != PORT_RING then
      error "carried entry without a reserved read";
    end;
    clear_work(bank[k].read_stage);
    switch port[k]
    case PORT_RING:
      cover "reserved read after the chain ended" !carries[previous_bank(k)];
      -- the reserved read is made even when the chain has ended
      w := decided[previous_bank(k)];
      if carries[previous_bank(k)] then
        w.bucket := old[k].reservation.bucket;
        w.data := macro[w.bucket];
        bank[k].read_stage := w;
      end;
    case PORT_WRITE:
      macro[old[k].write_buffer[0].bucket] := old[k].write_buffer[0].data;
      for i: 0..WB_DEPTH-1 do
        if i + 1 < old[k].write_count then
          bank[k].write_buffer[i] := old[k].write_buffer[i+1];
        else
          undefine bank[k].write_buffer[i];
        end;
      end;
      bank[k].write_count := old[k].write_count - 1;
    case PORT_CONTINUE:
      c := old[k].continuation[0];
      for i: 0..CONT_DEPTH-1 do
        if i + 1 < old[k].continuation_count then
          bank[k].continuation[i] := old[k].continuation[i+1];
        else
          undefine bank[k].continuation[i];
        end;
      end;
      bank[k].continuation_count := old[k].continuation_count - 1;
      bank[k].credit := bank[k].credit - 1;
      bank[previous_bank(k)].credit := bank[previous_bank(k)].credit + 1;
      w.valid := true;
      w.kind := PROBE;
      w.bucket := c.bucket;
      undefine w.id;
      w.request := c.request;
      w.distance := c.distance;
      w.data := macro[c.bucket];
      bank[k].read_stage := w;
    case PORT_QUEUE_INSERT, PORT_QUEUE_PROBE:
      head := old[k].queue[0].request;
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < old[k].queue_count then
          bank[k].queue[i] := old[k].queue[i+1];
        else
          undefine bank[k].queue[i];
        end;
      end;
      bank[k].queue_count := old[k].queue_count - 1;
      w.valid := true;
      w.kind := requests[head].kind;
      w.bucket := requests[head].home;
      w.request := head;
      w.distance := 0;
      w.data := macro[w.bucket];
      if w.kind = INSERT then
        w.id := build_id(head);
      else
        undefine w.id;
        bank[k].credit := bank[k].credit - 1;
        probes_issued := probes_issued + 1;
        for i: request_index_t do
          if i < head & requests[i].kind = INSERT & !finished[i] then
            error "probe issued before an earlier insert finished";
          end;
        end;
      end;
      bank[k].read_stage := w;
    else
    end;
  end;

  -- write buffer push, after this edge's drain
  for k: bank_t do
    if changed[k] then
      if bank[k].write_count = WB_DEPTH then
        error "write buffer overflows";
      end;
      bank[k].write_buffer[bank[k].write_count].bucket := decided[k].bucket;
      bank[k].write_buffer[bank[k].write_count].data := decided[k].data;
      bank[k].write_count := bank[k].write_count + 1;
    end;
  end;

  -- continuing probes into the next bank's entries
  for k: bank_t do
    if continues[k] then
      b := next_bank(k);
      if bank[b].continuation_count = CONT_DEPTH then
        error "continuing probe finds no free continuation entry";
      end;
      bank[b].continuation[bank[b].continuation_count].request := decided[k].request;
      bank[b].continuation[bank[b].continuation_count].distance := decided[k].distance + 1;
      bank[b].continuation[bank[b].continuation_count].bucket := next_bucket(decided[k].bucket);
      bank[b].continuation_count := bank[b].continuation_count + 1;
    end;
  end;

  -- hash stages into the bank queues, held while the target queue is full
  stall := false;
  if hash_reduced.valid then
    b := bank_of(requests[hash_reduced.request].home);
    stall := old[b].queue_count = QUEUE_DEPTH;
    cover "hash stalls on a full queue" stall;
    if !stall then
      bank[b].queue[bank[b].queue_count].request := hash_reduced.request;
      bank[b].queue_count := bank[b].queue_count + 1;
    end;
  end;
  if !stall then
    hash_reduced := hash_product;
    hash_product.valid := false;
    undefine hash_product.request;
  end;

  -- arbiter, in order, one build every second cycle
  pass := false;
  if offer & !stall & next_request < NUM_REQUESTS then
    r := next_request;
    if requests[r].kind = INSERT then
      pass := !build_bar & old_probes_in_flight = 0;
    else
      pass := old_inserts_in_flight = 0;
    end;
  end;
  build_bar := pass & requests[r].kind = INSERT;
  if pass then
    hash_product.valid := true;
    hash_product.request := r;
    next_request := next_request + 1;
    if requests[r].kind = INSERT then
      present[build_id(r)] := true;
      inserts_in_flight := inserts_in_flight + 1;
    else
      probes_in_flight := probes_in_flight + 1;
    end;
  end;

  -- cap grants for the next cycle, banks with a new probe waiting first
  room := 0;
  if probes_issued < PROBE_CAP then
    room := PROBE_CAP - probes_issued;
  end;
  ahead := 0;
  for i: bank_t do
    b := (grant_turn + i) % NUM_BANKS;
    if waiting[b] then
      grant[b] := ahead < room;
      ahead := ahead + 1;
    end;
  end;
  for i: bank_t do
    b := (grant_turn + i) % NUM_BANKS;
    if !waiting[b] then
      grant[b] := ahead < room;
      ahead := ahead + 1;
    end;
  end;
  grant_turn := next_bank(grant_turn);

  odd_cycle := !odd_cycle;
end;
end;

-- Properties

invariant "one owner of each bucket"
  !CHECK_OWNERSHIP | forall g: global_t do
    forall k1: bank_t do forall k2: bank_t do
      !(bank[k1].read_stage.valid & bank[k1].read_stage.kind = INSERT & bank[k1].read_stage.bucket = g
        & bank[k2].read_register.valid & bank[k2].read_register.kind = INSERT
        & bank[k2].read_register.bucket = g)
    end end
  end;

invariant "no insert and probe in one bank"
  forall k: bank_t do
    !((bank[k].read_stage.valid & bank[k].read_stage.kind = PROBE
       | bank[k].read_register.valid & bank[k].read_register.kind = PROBE
       | bank[k].continuation_count > 0)
      & (bank[k].read_stage.valid & bank[k].read_stage.kind = INSERT
         | bank[k].read_register.valid & bank[k].read_register.kind = INSERT
         | bank[k].reservation.valid))
  end;

invariant "credits cover the continuation entries"
  forall k: bank_t do
    bank[k].credit <= CONT_DEPTH
  end;

invariant "issued probes stay within the cap"
  !ISSUE_CAP | probes_issued <= PROBE_CAP;

invariant "no entry is held twice"
  !CHECK_READ_DATA | forall g1: global_t do forall s1: slot_t do
    forall g2: global_t do forall s2: slot_t do
      (latest[g1][s1].valid & latest[g2][s2].valid & (g1 != g2 | s1 != s2))
        -> latest[g1][s1].id != latest[g2][s2].id
    end end
  end end;

invariant "no entry is lost"
  CHECK_READ_DATA & inserts_in_flight = 0 ->
    forall i: id_t do
      present[i] -> (dropped[i] | exists g: global_t do exists s: slot_t do
                      latest[g][s].valid & latest[g][s].id = i end end)
    end;

invariant "drained write buffers leave the macro current"
  CHECK_READ_DATA & (forall k: bank_t do bank[k].write_count = 0 & !bank[k].read_register.valid end)
  -> forall g: global_t do macro[g] = latest[g] end;

cover "write buffer in use" exists k: bank_t do bank[k].write_count = WB_DEPTH end;
cover "probe cap reached" probes_issued = PROBE_CAP;
cover "a waiting probe has no cap grant" exists k: bank_t do probe_waiting(k) & !grant[k] end;
cover "continuation entries full" exists k: bank_t do bank[k].continuation_count = CONT_DEPTH end;
cover "match register full" exists k: bank_t do bank[k].match_count = MATCH_DEPTH end;
cover "probe waits for a credit"
  exists k: bank_t do bank[k].continuation_count > 0 & bank[k].credit = 0 end;

liveness "every request finishes"
  next_request = NUM_REQUESTS & inserts_in_flight = 0 & probes_in_flight = 0
  & !hash_product.valid & !hash_reduced.valid
  & forall k: bank_t do
      bank[k].queue_count = 0 & bank[k].write_count = 0 & bank[k].match_count = 0
    end;
