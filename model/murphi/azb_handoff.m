-- SIZES
const
  PAIRS: 2;             -- pairs per region (48 in the block)
  BEATS: 4;             -- blocks per region (96)
  LIST: 2;              -- issue list entries (256)
  REGIONS: 16;          -- region numbers wrap at 4 bits (8 bits in the block)
  WINDOW: 8;            -- REGIONS / 2
  QUEUE: 1;             -- answers between read and gm_ready
  FAULTS: 2;            -- protocol errors per run from generator or controller
  RESETS: 1;

type
  region_t: 0..REGIONS-1;
  half_t: 0..1;
  beat_t: 0..BEATS;
  pair_t: 0..PAIRS;     -- PAIRS stands for a pair that does not exist
  index_t: 0..LIST;     -- LIST is the surplus request after a forced close
  count_t: 0..LIST;
  slot_t: 0..QUEUE-1;
  fill_t: 0..QUEUE;
  lead_t: -4..8;

  half_state_t: enum { H_FREE, H_FILL, H_CLOSED };
  list_state_t: enum { L_FREE, L_RECV, L_CLOSED, L_DONE };
  verdict_t: enum { V_WAIT, V_READ, V_FORCED };

  -- order and index are what the controller meant, kept for the checks only
  request_t: record
    pair: pair_t;
    last: boolean;
    order: region_t;
    index: index_t;
  end;

  half_rec: record
    state: half_state_t;
    region: region_t;
    written: beat_t;    -- blocks at the write stage
  end;

  list_rec: record
    state: list_state_t;
    order: region_t;
    length: count_t;
    issued: count_t;
    entry: array [0..LIST-1] of request_t;
  end;

  -- records are modelled as the number of the region that wrote them
  answer_t: record
    order: region_t;
    index: index_t;
    last: boolean;
    forced: boolean;
    data: region_t;
  end;

var
  -- generator
  gen_in_region: boolean;
  gen_beat: beat_t;
  gen_seen: boolean;            -- res_credit in its previous cycle

  -- controller
  ctl_order: region_t;
  ctl_count: index_t;

  -- stream side of the block
  next_region: region_t;
  cur_open: boolean;
  cur_dropped: boolean;
  cur_beats: beat_t;
  half: array [half_t] of half_rec;

  -- link and scoreboard
  recv_order: region_t;
  surplus: boolean;
  list: array [half_t] of list_rec;
  serve_order: region_t;
  queue: array [slot_t] of answer_t;
  queue_fill: fill_t;

  -- consumer
  expect_order: region_t;
  expect_index: index_t;

  -- checks
  faults_left: 0..FAULTS;
  resets_left: 0..RESETS;
  error_seen: boolean;
  lead: lead_t;                 -- regions started minus orders answered, unwrapped

-- BLOCK STATE
function credit(): boolean;
begin
  return half[next_region % 2].state = H_FREE;
end;

function started(order: region_t): boolean;
var distance: 0..REGIONS-1;
begin
  distance := (next_region + REGIONS - order) % REGIONS;
  return distance >= 1 & distance < WINDOW;
end;

function holds(h: half_t; order: region_t): boolean;
begin
  return half[h].state != H_FREE & half[h].region = order;
end;

function rc_ready(): boolean;
var h: half_t;
begin
  if surplus then
    return serve_order = recv_order & queue_fill < QUEUE;
  end;
  h := recv_order % 2;
  return list[h].state = L_FREE | (list[h].state = L_RECV & list[h].order = recv_order);
end;

procedure push(request: request_t; forced: boolean; data: region_t);
begin
  assert queue_fill < QUEUE "answer pushed into a full queue";
  queue[queue_fill].order := request.order;
  queue[queue_fill].index := request.index;
  queue[queue_fill].last := request.last;
  queue[queue_fill].forced := forced;
  if forced then
    undefine queue[queue_fill].data;
  else
    queue[queue_fill].data := data;
  end;
  queue_fill := queue_fill + 1;
end;

procedure order_answered(h: half_t);
begin
  if list[h].state = L_CLOSED & list[h].issued = list[h].length then
    assert list[h].order = serve_order "answered order is not the one served";
    list[h].state := L_DONE;
    serve_order := (serve_order + 1) % REGIONS;
    lead := lead - 1;
  end;
end;

-- Half and list are freed as soon as the order is answered and the region is
-- closed. The hardware takes a cycle, which no other rule can observe.
procedure free_lists();
begin
  for h: half_t do
    if list[h].state = L_DONE
       & ((holds(h, list[h].order) & half[h].state = H_CLOSED)
          | (!holds(h, list[h].order) & started(list[h].order))) then
      if holds(h, list[h].order) then
        half[h].state := H_FREE;
        undefine half[h].region;
        undefine half[h].written;
      end;
      list[h].state := L_FREE;
      undefine list[h].order;
      undefine list[h].length;
      undefine list[h].issued;
      undefine list[h].entry;
    end;
  end;
end;

-- STREAM
procedure close_region();
var h: half_t;
begin
  h := (next_region + 1) % 2;
  if !cur_dropped then
    assert half[h].state = H_FILL "closing a half that is not filling";
    half[h].state := H_CLOSED;
  end;
  cur_open := false;
  undefine cur_dropped;
  undefine cur_beats;
end;

procedure take_beat(first: boolean);
var h: half_t;
begin
  if first then
    if cur_open then
      error_seen := true;       -- CUT
      close_region();
    end;

    h := next_region % 2;
    if half[h].state = H_FREE then
      half[h].state := H_FILL;
      half[h].region := next_region;
      half[h].written := 1;
      cur_dropped := false;
    else
      error_seen := true;       -- NOHALF
      cur_dropped := true;
    end;
    cur_open := true;
    cur_beats := 1;
    next_region := (next_region + 1) % REGIONS;
    lead := lead + 1;

  elsif !cur_open then
    error_seen := true;         -- STRAY, beat dropped

  else
    cur_beats := cur_beats + 1;
    if !cur_dropped then
      h := (next_region + 1) % 2;
      half[h].written := half[h].written + 1;
    end;
    if cur_beats = BEATS then
      close_region();
    end;
  end;
end;

procedure generator_cycle(valid: boolean; first: boolean);
var seen: boolean;
begin
  seen := credit();
  if valid then
    take_beat(first);
    free_lists();
  end;
  gen_seen := seen;
end;

-- LINK
procedure take_request(request: request_t);
var h: half_t;
begin
  if surplus then
    push(request, true, 0);
    if request.last then
      surplus := false;
    end;
    return;
  end;

  h := recv_order % 2;
  if list[h].state = L_FREE then
    list[h].state := L_RECV;
    list[h].order := recv_order;
    list[h].length := 0;
    list[h].issued := 0;
  end;
  list[h].entry[list[h].length] := request;
  list[h].length := list[h].length + 1;

  if request.last | list[h].length = LIST then
    if !request.last then
      error_seen := true;       -- LISTFULL
      surplus := true;
    end;
    list[h].state := L_CLOSED;
    recv_order := (recv_order + 1) % REGIONS;
    order_answered(h);
  end;
end;

-- SCOREBOARD
function verdict(): verdict_t;
var h: half_t; request: request_t;
begin
  h := serve_order % 2;
  request := list[h].entry[list[h].issued];
  if request.pair = PAIRS then
    return V_FORCED;            -- MISSING
  end;
  if holds(h, serve_order) then
    if half[h].written >= 2 * request.pair + 2 then
      return V_READ;
    end;
    if half[h].state = H_CLOSED then
      return V_FORCED;
    end;
    return V_WAIT;
  end;
  if started(serve_order) then
    return V_FORCED;
  end;
  return V_WAIT;
end;

function servable(): boolean;
var h: half_t;
begin
  h := serve_order % 2;
  return (list[h].state = L_RECV | list[h].state = L_CLOSED)
       & list[h].order = serve_order
       & list[h].issued < list[h].length
       & queue_fill < QUEUE;
end;

procedure reset_all();
begin
  gen_in_region := false;
  undefine gen_beat;
  gen_seen := false;
  ctl_order := 0;
  ctl_count := 0;
  next_region := 0;
  cur_open := false;
  undefine cur_dropped;
  undefine cur_beats;
  for h: half_t do
    half[h].state := H_FREE;
    undefine half[h].region;
    undefine half[h].written;
    list[h].state := L_FREE;
    undefine list[h].order;
    undefine list[h].length;
    undefine list[h].issued;
    undefine list[h].entry;
  end;
  recv_order := 0;
  surplus := false;
  serve_order := 0;
  undefine queue;
  queue_fill := 0;
  expect_order := 0;
  expect_index := 0;
  faults_left := FAULTS;
  error_seen := false;
  lead := 0;
end;

startstate "reset"
begin
  reset_all();
  resets_left := RESETS;
end;

-- GENERATOR
rule "generator: res_first"
  !gen_in_region & gen_seen
==>
begin
  assert half[next_region % 2].state = H_FREE "res_first on credit finds no free half";
  generator_cycle(true, true);
  gen_in_region := true;
  gen_beat := 1;
end;

rule "generator: beat"
  gen_in_region
==>
begin
  generator_cycle(true, false);
  gen_beat := gen_beat + 1;
  if gen_beat = BEATS then
    gen_in_region := false;
    undefine gen_beat;
  end;
end;

rule "generator: gap"
  true
==>
begin
  generator_cycle(false, false);
end;

rule "generator fault: early res_first"
  gen_in_region & gen_seen & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  generator_cycle(true, true);
  gen_beat := 1;
end;

rule "generator fault: res_first without credit"
  !gen_seen & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  generator_cycle(true, true);
  gen_in_region := true;
  gen_beat := 1;
end;

rule "generator fault: stray beat"
  !gen_in_region & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  generator_cycle(true, false);
end;

-- CONTROLLER
ruleset pair: pair_t; last: boolean do
  rule "controller: request"
    rc_ready()
    & (pair < PAIRS | faults_left > 0)
    & (ctl_count < LIST - 1 | last | (ctl_count = LIST - 1 & faults_left > 0))
    & !(pair = PAIRS & ctl_count = LIST - 1 & !last & faults_left < 2)
  ==>
  var request: request_t;
  begin
    if pair = PAIRS then
      faults_left := faults_left - 1;
    end;
    if ctl_count = LIST - 1 & !last then
      faults_left := faults_left - 1;
    end;
    request.pair := pair;
    request.last := last;
    request.order := ctl_order;
    request.index := ctl_count;
    take_request(request);
    free_lists();
    if last then
      ctl_order := (ctl_order + 1) % REGIONS;
      ctl_count := 0;
    else
      ctl_count := ctl_count + 1;
    end;
  end;
end;

-- SCOREBOARD
rule "scoreboard: answer"
  servable() & verdict() != V_WAIT
==>
var h: half_t; request: request_t;
begin
  h := serve_order % 2;
  request := list[h].entry[list[h].issued];
  if verdict() = V_READ then
    assert holds(h, serve_order) "read from a half that does not hold the region";
    push(request, false, half[h].region);
  else
    if request.pair = PAIRS then
      error_seen := true;
    end;
    if !holds(h, serve_order) & request.pair != PAIRS then
      assert lead >= 1 "region taken as dropped before it started";
    end;
    push(request, true, 0);
  end;
  list[h].issued := list[h].issued + 1;
  order_answered(h);
  free_lists();
end;

-- CONSUMER
rule "consumer: take answer"
  queue_fill > 0
==>
var answer: answer_t;
begin
  answer := queue[0];
  for i: slot_t do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queue_fill := queue_fill - 1;

  assert answer.order = expect_order & answer.index = expect_index "answer out of request order";
  if answer.forced then
    assert error_seen "answer forced to zero without an error";
  else
    assert answer.data = answer.order "answer carries another region's record";
  end;

  if answer.last then
    expect_order := (expect_order + 1) % REGIONS;
    expect_index := 0;
  else
    expect_index := expect_index + 1;
  end;
end;

-- CORE RESET
rule "core reset"
  resets_left > 0
==>
begin
  reset_all();
  resets_left := resets_left - 1;
end;

-- INVARIANTS
invariant "a region is held by one half only"
  !(half[0].state != H_FREE & half[1].state != H_FREE & half[0].region = half[1].region);

invariant "a half holds a region of its parity"
  forall h: half_t do
    half[h].state != H_FREE -> half[h].region % 2 = h
  end;

invariant "dropped regions are told apart"
  lead >= -2 & lead < WINDOW;

invariant "no orders beyond the two lists"
  forall h: half_t do
    list[h].state != L_FREE -> list[h].order % 2 = h
  end;

liveness "every taken request is answered"
  queue_fill = 0
  & forall h: half_t do
      list[h].state = L_FREE | list[h].issued = list[h].length
    end;

liveness "credit returns"
  credit();

-- REACHED CASES
cover "region cut short with a pair open"
  exists h: half_t do half[h].state = H_CLOSED & half[h].written % 2 = 1 end;

cover "order of a dropped region being answered"
  servable() & !holds(serve_order % 2, serve_order) & started(serve_order);

cover "surplus requests taken after a forced close"
  surplus & serve_order = recv_order & ctl_count = LIST;

cover "both halves closed and waiting for their orders"
  half[0].state = H_CLOSED & half[1].state = H_CLOSED;
