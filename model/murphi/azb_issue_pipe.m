-- SIZES
const
  PAIRS: 2;             -- pairs per region (48 in the block)
  BLOCKS: 4;            -- blocks per region (96)
  LIST: 3;              -- issue list entries (256)
  REGIONS: 4;           -- region numbers wrap at 2 bits (8 bits in the block)
  DEPTH: 3;             -- output queue, gm_ register included

type
  region_t: 0..REGIONS-1;
  half_t: 0..1;
  pair_t: 0..PAIRS-1;
  block_t: 0..BLOCKS;
  index_t: 0..LIST-1;
  count_t: 0..LIST;
  slot_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;

  list_state_t: enum { L_FREE, L_RECV, L_CLOSED, L_DONE };
  pack_state_t: enum { P_EMPTY, P_EVEN, P_PAIR };
  stream_t: enum { S_IDLE, S_FIRST, S_BLOCK };

  -- order and index are what the controller meant, kept for the checks only
  request_t: record
    pair: pair_t;
    last: boolean;
    order: region_t;
    index: index_t;
  end;

  half_rec: record
    busy: boolean;
    region: region_t;
    written: block_t;   -- blocks at the write stage
  end;

  list_rec: record
    state: list_state_t;
    order: region_t;
    length: count_t;
    entry: array [index_t] of request_t;
  end;

  -- records are modelled as the number of the region that wrote them
  answer_t: record
    order: region_t;
    index: index_t;
    last: boolean;
    data: region_t;
  end;

var
  -- stream at the write stage
  gen_seen: boolean;            -- res_credit in the previous cycle
  next_region: region_t;
  cur_open: boolean;
  pack_state: pack_state_t;
  pack_half: half_t;
  pack_pair: pair_t;
  pack_data: region_t;

  -- half table and decision buffers
  half: array [half_t] of half_rec;
  memory: array [half_t] of array [pair_t] of region_t;

  -- controller and list table
  ctl_order: region_t;
  ctl_count: index_t;
  recv_order: region_t;
  list: array [half_t] of list_rec;

  -- issue pointer, head and read path
  serve_order: region_t;
  issue_pointer: count_t;
  head_valid: boolean;
  head: request_t;
  read_valid: boolean;
  read: answer_t;
  queue: array [slot_t] of answer_t;
  queue_fill: fill_t;

  -- consumer
  expect_order: region_t;
  expect_index: index_t;

  -- latency check
  ready_before: boolean;        -- gm_ready in the previous cycle
  watch: 0..2;
  watch_order: region_t;
  watch_index: index_t;

function credit(): boolean;
begin
  return !half[next_region % 2].busy;
end;

function holds(h: half_t; order: region_t): boolean;
begin
  return half[h].busy & half[h].region = order;
end;

function rc_ready(): boolean;
var h: half_t;
begin
  h := recv_order % 2;
  return list[h].state = L_FREE | (list[h].state = L_RECV & list[h].order = recv_order);
end;

function serving(): boolean;
var h: half_t;
begin
  h := serve_order % 2;
  return (list[h].state = L_RECV | list[h].state = L_CLOSED) & list[h].order = serve_order;
end;

startstate "reset"
begin
  gen_seen := false;
  next_region := 0;
  cur_open := false;
  pack_state := P_EMPTY;
  undefine pack_half;
  undefine pack_pair;
  undefine pack_data;
  for h: half_t do
    half[h].busy := false;
    undefine half[h].region;
    undefine half[h].written;
    list[h].state := L_FREE;
    undefine list[h].order;
    undefine list[h].length;
    undefine list[h].entry;
  end;
  undefine memory;
  ctl_order := 0;
  ctl_count := 0;
  recv_order := 0;
  serve_order := 0;
  issue_pointer := 0;
  head_valid := false;
  undefine head;
  read_valid := false;
  undefine read;
  undefine queue;
  queue_fill := 0;
  expect_order := 0;
  expect_index := 0;
  ready_before := false;
  watch := 0;
  undefine watch_order;
  undefine watch_index;
end;

-- ONE CLOCK CYCLE
-- send 0 is no request, send 1 + 2 * pair + last is a request taken on the link
ruleset stream: stream_t; send: 0..2*PAIRS; gm_ready: boolean do
rule "cycle"
  (stream != S_FIRST | (gen_seen & !cur_open))
  & (stream != S_BLOCK | cur_open)
  & (send = 0 | (rc_ready() & (ctl_count < LIST - 1 | (send - 1) % 2 = 1)))
==>
var
  serve_half: half_t;
  write_cycle: boolean;
  issue: boolean;
  bypass: boolean;
  data: region_t;
  list_read: boolean;
  link_write: boolean;
  request: request_t;
  pop: boolean;
  seen: boolean;
  h: half_t;
  new_head: request_t;
  free_half: boolean;
  free_index: half_t;
begin
  -- DECISIONS FROM THE REGISTERS
  serve_half := serve_order % 2;
  write_cycle := pack_state = P_PAIR;
  seen := credit();

  issue := false;
  bypass := false;
  if head_valid & holds(serve_half, serve_order)
     & half[serve_half].written >= 2 * head.pair + 2
     & queue_fill + (read_valid ? 1 : 0) < DEPTH then
    if !write_cycle then
      issue := true;
      assert !isundefined(memory[serve_half][head.pair]) "read of a pair never written";
      data := memory[serve_half][head.pair];
    elsif pack_half = serve_half & pack_pair = head.pair then
      issue := true;
      bypass := true;
      data := pack_data;
    end;
  end;

  link_write := send != 0;
  if link_write then
    request.pair := (send - 1) / 2;
    request.last := (send - 1) % 2 = 1;
    request.order := ctl_order;
    request.index := ctl_count;
  end;

  -- issue list port: the link write wins
  list_read := (!head_valid | issue) & serving()
             & issue_pointer < list[serve_half].length
             & !(link_write & recv_order % 2 = serve_half);

  assert !(issue & !bypass & write_cycle) "decision buffer read in a write cycle";
  assert !(issue & !bypass & write_cycle & pack_half = serve_half & pack_pair = head.pair)
    "decision buffer read meets the write of its address";
  assert !(list_read & link_write & recv_order % 2 = serve_half) "issue list read meets a link write";

  pop := gm_ready & queue_fill > 0;

  free_half := false;
  for i: half_t do
    if list[i].state = L_DONE & holds(i, list[i].order) & half[i].written = BLOCKS then
      free_half := true;
      free_index := i;
    end;
  end;

  -- LATENCY WATCH
  if watch = 2 then
    assert queue_fill > 0 & queue[0].order = watch_order & queue[0].index = watch_index
      "answer not on gm_ two cycles after its pair reached the write stage";
    watch := 0;
    undefine watch_order;
    undefine watch_index;
  elsif watch = 1 then
    if gm_ready then
      watch := 2;
    else
      watch := 0;
      undefine watch_order;
      undefine watch_index;
    end;
  end;
  if write_cycle & head_valid & holds(serve_half, serve_order)
     & pack_half = serve_half & pack_pair = head.pair & ready_before then
    assert issue "waiting head not issued in the write cycle of its pair";
    if gm_ready & watch = 0 then
      watch := 1;
      watch_order := head.order;
      watch_index := head.index;
    end;
  end;

  -- GATE-MASK OUTPUT
  if pop then
    assert queue[0].order = expect_order & queue[0].index = expect_index "answer out of request order";
    assert queue[0].data = queue[0].order "answer carries another region's record";
    if queue[0].last then
      expect_order := (expect_order + 1) % REGIONS;
      expect_index := 0;
    else
      expect_index := expect_index + 1;
    end;
    for i: slot_t do
      if i < DEPTH - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[DEPTH - 1];
    queue_fill := queue_fill - 1;
  end;

  if read_valid then
    assert queue_fill < DEPTH "answer lost at a full output queue";
    queue[queue_fill] := read;
    queue_fill := queue_fill + 1;
  end;

  -- READ STAGE
  if issue then
    read_valid := true;
    read.order := head.order;
    read.index := head.index;
    read.last := head.last;
    read.data := data;
    head_valid := false;
    undefine head;
    if read.last then
      list[serve_half].state := L_DONE;
      serve_order := (serve_order + 1) % REGIONS;
      issue_pointer := 0;
    end;
  else
    read_valid := false;
    undefine read;
  end;

  if list_read then
    head_valid := true;
    head := list[serve_half].entry[issue_pointer];
    issue_pointer := issue_pointer + 1;
  end;

  -- LINK WRITE
  if link_write then
    h := recv_order % 2;
    if list[h].state = L_FREE then
      list[h].state := L_RECV;
      list[h].order := recv_order;
      list[h].length := 0;
    end;
    list[h].entry[list[h].length] := request;
    list[h].length := list[h].length + 1;
    if request.last then
      list[h].state := L_CLOSED;
      recv_order := (recv_order + 1) % REGIONS;
      ctl_order := (ctl_order + 1) % REGIONS;
      ctl_count := 0;
    else
      ctl_count := ctl_count + 1;
    end;
  end;

  -- DECISION BUFFER WRITE AND WRITE STAGE
  if write_cycle then
    memory[pack_half][pack_pair] := pack_data;
    pack_state := P_EMPTY;
    undefine pack_half;
    undefine pack_pair;
    undefine pack_data;
  end;

  if stream = S_FIRST then
    h := next_region % 2;
    assert !half[h].busy "region starts on a busy half";
    half[h].busy := true;
    half[h].region := next_region;
    half[h].written := 1;
    pack_state := P_EVEN;
    pack_half := h;
    pack_pair := 0;
    pack_data := next_region;
    next_region := (next_region + 1) % REGIONS;
    cur_open := true;
  elsif stream = S_BLOCK then
    h := (next_region + 1) % 2;
    half[h].written := half[h].written + 1;
    if half[h].written % 2 = 0 then
      pack_state := P_PAIR;
    else
      pack_state := P_EVEN;
    end;
    pack_half := h;
    pack_pair := (half[h].written - 1) / 2;
    pack_data := half[h].region;
    if half[h].written = BLOCKS then
      cur_open := false;
    end;
  end;

  -- FREE HALF AND LIST
  if free_half then
    half[free_index].busy := false;
    undefine half[free_index].region;
    undefine half[free_index].written;
    undefine memory[free_index];
    list[free_index].state := L_FREE;
    undefine list[free_index].order;
    undefine list[free_index].length;
    undefine list[free_index].entry;
  end;

  gen_seen := seen;
  ready_before := gm_ready;
end;
end;

-- INVARIANTS
invariant "output queue and reads in flight within the depth"
  queue_fill + (read_valid ? 1 : 0) <= DEPTH;

invariant "head belongs to the order served"
  head_valid -> head.order = serve_order;

invariant "a half holds a region of its parity"
  forall h: half_t do
    half[h].busy -> half[h].region % 2 = h
  end;

liveness "every taken request is answered"
  queue_fill = 0 & !read_valid & !head_valid
  & forall h: half_t do
      list[h].state = L_FREE | list[h].state = L_DONE
      | (list[h].order = serve_order & issue_pointer = list[h].length)
    end;

liveness "credit returns"
  credit();

-- REACHED CASES
cover "answer served from the pack register"
  pack_state = P_PAIR & head_valid & holds(serve_order % 2, serve_order)
  & pack_half = serve_order % 2 & pack_pair = head.pair;

cover "link write holds off the head read"
  !head_valid & serving() & issue_pointer < list[serve_order % 2].length
  & rc_ready() & recv_order = serve_order;

cover "output queue full"
  queue_fill = DEPTH;

cover "latency watch reaches its check"
  watch = 2;
