-- Messages between the PHY, the lanes of one channel and the top

-- Lane 0 carries writes, credits, tags, reads, the rate switch and its own
-- lane reset, and lane 1 carries tags and reads so that both banks meet in
-- the order queue. Each message moves by its own rule, and a message that
-- its receiver does not expect fails an assertion. Writes are numbered by
-- the top and reads by tag acceptance, and the numbers stand for the data.

const
  FIFO_DEPTH: 2;
  TAG_DEPTH: 2;
  RING_SLOTS: 2;
  ORDER_ENTRIES: 4;
  EVENT_ENTRIES: 5;
  SEQUENCES: 4;
  IDS: 2;
  FULL_LANE: 0;
  WRITES: 6;
  FULL_LANE_TAGS: 2;
  OTHER_LANE_TAGS: 1;
  MIXED_WRITES: 2;
  MIXED_TAGS: 1;

  -- read burst data: 2 * sequence + burst, then two special values
  POISON: 2 * SEQUENCES;
  CORRUPT: 2 * SEQUENCES + 1;

type
  lane_t: 0..1;
  rate_t: 0..1;
  seq_t: 0..SEQUENCES - 1;
  id_t: 0..IDS - 1;
  data_t: 0..2 * SEQUENCES + 1;
  burst_t: 0..1;
  fifo_index_t: 0..FIFO_DEPTH - 1;
  fifo_count_t: 0..FIFO_DEPTH;
  tag_index_t: 0..TAG_DEPTH - 1;
  tag_count_t: 0..TAG_DEPTH;
  slot_t: 0..RING_SLOTS - 1;
  order_index_t: 0..ORDER_ENTRIES - 1;
  order_count_t: 0..ORDER_ENTRIES;
  event_index_t: 0..EVENT_ENTRIES - 1;
  event_count_t: 0..EVENT_ENTRIES;

  event_t: enum { CREDIT, LINK_DOWN, LINK_UP };
  switch_t: enum { SWITCH_IDLE, SWITCH_DRAIN, SWITCH_REQUEST };
  slot_state_t: enum { FREE, ALLOCATED, HALF, COMPLETE };

  half_r: record
    seq: seq_t;
    burst: burst_t;
    half: 0..1;
  end;

  tag_r: record
    id: id_t;
    poison: boolean;
  end;

  slot_r: record
    state: slot_state_t;
    id: id_t;
    seq: seq_t;
    first: data_t;
    must_poison: boolean;
  end;

  -- top, per lane
  top_lane_r: record
    link: boolean;
    credits: fifo_count_t;
    write_valid: boolean;
    write_seq: seq_t;
    next_write: seq_t;
    tag_valid: boolean;
    tag_id: id_t;
    tags: tag_count_t;
    rate_switch: switch_t;
    target: rate_t;
    next_read: seq_t;
  end;

  -- lane core side
  core_r: record
    link: boolean;
    quiet: boolean;
    write_fifo: array [fifo_index_t] of seq_t;
    write_count: fifo_count_t;
    tags: array [tag_index_t] of tag_r;
    tag_count: tag_count_t;
    first_sent: boolean;
    read_fifo: array [fifo_index_t] of data_t;
    read_count: fifo_count_t;
    events: array [event_index_t] of event_t;
    event_count: event_count_t;
  end;

  -- lane side (lane_clk)
  side_r: record
    rate: rate_t;
    write_busy: boolean;
    write_seq: seq_t;
    write_half: 0..1;
    read_held: boolean;
    read_half: half_r;
  end;

  -- PHY slice
  phy_r: record
    rate: rate_t;
    write_open: boolean;
    write_expect: seq_t;
    reads: array [tag_index_t] of seq_t;
    read_count: tag_count_t;
    read_position: 0..3;
  end;

var
  top: array [lane_t] of top_lane_r;
  core: array [lane_t] of core_r;
  side: array [lane_t] of side_r;
  phy: array [lane_t] of phy_r;

  -- channel: banks and order queue
  slots: array [lane_t] of array [slot_t] of slot_r;
  alloc_pointer: array [lane_t] of slot_t;
  fill_pointer: array [lane_t] of slot_t;
  release_pointer: array [lane_t] of slot_t;
  order: array [order_index_t] of lane_t;
  order_count: order_count_t;

  -- reference: banks in acceptance order and next line per lane
  expect: array [order_index_t] of lane_t;
  expect_count: order_count_t;
  release_seq: array [lane_t] of seq_t;

  -- scenario budget
  writes_left: 0..WRITES;
  tags_left: array [lane_t] of 0..FULL_LANE_TAGS;
  core_resets_left: 0..1;
  lane_resets_left: 0..1;
  switches_left: 0..1;

function next_seq(s: seq_t): seq_t;
begin
  if s = SEQUENCES - 1 then
    return 0;
  end;
  return s + 1;
end;

function used_slots(): order_count_t;
var
  count: order_count_t;
begin
  count := 0;
  for l: lane_t do
    for s: slot_t do
      if slots[l][s].state != FREE then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function next_slot(s: slot_t): slot_t;
begin
  if s = RING_SLOTS - 1 then
    return 0;
  end;
  return s + 1;
end;

function credit_events(l: lane_t): event_count_t;
var
  count: event_count_t;
begin
  count := 0;
  for i: event_index_t do
    if i < core[l].event_count then
      if core[l].events[i] = CREDIT then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function tag_open(l: lane_t): boolean;
begin
  return core[l].link & !core[l].quiet;
end;

-- lane-to-top events keep their order, as both are registered at the same boundary
procedure push_event(l: lane_t; e: event_t);
begin
  assert core[l].event_count < EVENT_ENTRIES "event queue overflow";
  core[l].events[core[l].event_count] := e;
  core[l].event_count := core[l].event_count + 1;
end;

procedure clear_core(l: lane_t);
begin
  core[l].link := false;
  core[l].quiet := true;
  undefine core[l].write_fifo;
  core[l].write_count := 0;
  undefine core[l].tags;
  core[l].tag_count := 0;
  core[l].first_sent := false;
  undefine core[l].read_fifo;
  core[l].read_count := 0;
  undefine core[l].events;
  core[l].event_count := 0;
end;

procedure clear_top(l: lane_t);
begin
  top[l].link := false;
  top[l].credits := 0;
  top[l].write_valid := false;
  undefine top[l].write_seq;
  top[l].tag_valid := false;
  undefine top[l].tag_id;
  top[l].tags := 0;
  top[l].rate_switch := SWITCH_IDLE;
  undefine top[l].target;
  for s: slot_t do
    slots[l][s].state := FREE;
    undefine slots[l][s].id;
    undefine slots[l][s].seq;
    undefine slots[l][s].first;
    undefine slots[l][s].must_poison;
  end;
  alloc_pointer[l] := 0;
  fill_pointer[l] := 0;
  release_pointer[l] := 0;
  release_seq[l] := top[l].next_read;
end;

-- tag acceptance: ring slot, order queue entry and the read sent to the DRAM
-- IDs alternate with the read sequence, so both values occur without
-- multiplying the states
procedure accept_tag(l: lane_t);
var
  slot: slot_t;
  id: id_t;
begin
  id := top[l].next_read % IDS;
  tags_left[l] := tags_left[l] - 1;
  slot := alloc_pointer[l];
  assert slots[l][slot].state = FREE "ring slot allocated twice";
  slots[l][slot].state := ALLOCATED;
  slots[l][slot].id := id;
  slots[l][slot].seq := top[l].next_read;
  slots[l][slot].must_poison := false;
  alloc_pointer[l] := next_slot(slot);

  assert order_count < ORDER_ENTRIES "order queue overflow";
  order[order_count] := l;
  order_count := order_count + 1;
  expect[expect_count] := l;
  expect_count := expect_count + 1;

  top[l].tags := top[l].tags + 1;
  top[l].tag_valid := true;
  top[l].tag_id := id;

  assert phy[l].read_count < TAG_DEPTH "PHY read queue overflow";
  phy[l].reads[phy[l].read_count] := top[l].next_read;
  phy[l].read_count := phy[l].read_count + 1;
  top[l].next_read := next_seq(top[l].next_read);
end;

function can_accept(l: lane_t): boolean;
begin
  return tags_left[l] > 0 & top[l].rate_switch = SWITCH_IDLE & tag_open(l) & top[l].tags < TAG_DEPTH
         & !top[l].tag_valid & slots[l][alloc_pointer[l]].state = FREE;
end;

function quiescent(): boolean;
begin
  return
    forall l: lane_t do
      top[l].link & top[l].credits = FIFO_DEPTH & !top[l].write_valid & !top[l].tag_valid
      & top[l].tags = 0 & top[l].rate_switch = SWITCH_IDLE
      & core[l].link & !core[l].quiet & core[l].write_count = 0 & core[l].tag_count = 0
      & core[l].read_count = 0 & core[l].event_count = 0
      & !side[l].write_busy & !side[l].read_held
      & phy[l].read_count = 0 & phy[l].rate = side[l].rate
    end
    & order_count = 0;
end;

-- bank write: hold the first burst, complete the line on the second
procedure write_bank(l: lane_t; data: data_t; id: id_t; last: boolean);
var
  slot: slot_t;
  poisoned: boolean;
begin
  slot := fill_pointer[l];
  assert id = slots[l][slot].id "read burst under the wrong ID";

  if !last then
    assert slots[l][slot].state = ALLOCATED "first burst for a slot not waiting";
    slots[l][slot].state := HALF;
    slots[l][slot].first := data;
  else
    assert slots[l][slot].state = HALF "second burst for a slot not half full";
    poisoned := slots[l][slot].first = POISON | data = POISON;
    if slots[l][slot].must_poison then
      assert poisoned "line outstanding at a lane reset not poisoned";
    else
      assert !poisoned "line poisoned without a lane reset";
      assert slots[l][slot].first = 2 * slots[l][slot].seq
             & data = 2 * slots[l][slot].seq + 1 "read data lost, repeated or torn";
    end;
    slots[l][slot].state := COMPLETE;
    undefine slots[l][slot].first;
    fill_pointer[l] := next_slot(slot);
    assert top[l].tags > 0 "line completed with no tag outstanding";
    top[l].tags := top[l].tags - 1;
  end;
end;

-- the lane's read output register feeds the bank write, which always wins
procedure send_burst(l: lane_t; data: data_t);
var
  last: boolean;
begin
  last := core[l].first_sent;
  write_bank(l, data, core[l].tags[0].id, last);
  if last then
    core[l].first_sent := false;
    for i: tag_index_t do
      if i < core[l].tag_count - 1 then
        core[l].tags[i] := core[l].tags[i + 1];
      end;
    end;
    undefine core[l].tags[core[l].tag_count - 1];
    core[l].tag_count := core[l].tag_count - 1;
  else
    core[l].first_sent := true;
  end;
end;

procedure power_on(writes: 0..WRITES; tags0: 0..FULL_LANE_TAGS; tags1: 0..FULL_LANE_TAGS);
begin
  for l: lane_t do
    top[l].next_write := 0;
    top[l].next_read := 0;
    clear_top(l);
    clear_core(l);
    side[l].rate := 0;
    side[l].write_busy := false;
    undefine side[l].write_seq;
    undefine side[l].write_half;
    side[l].read_held := false;
    undefine side[l].read_half;
    phy[l].rate := 0;
    phy[l].write_open := false;
    phy[l].write_expect := 0;
    undefine phy[l].reads;
    phy[l].read_count := 0;
    phy[l].read_position := 0;
  end;
  undefine order;
  order_count := 0;
  undefine expect;
  expect_count := 0;
  writes_left := writes;
  tags_left[0] := tags0;
  tags_left[1] := tags1;
  core_resets_left := 1;
  lane_resets_left := 1;
  switches_left := 1;
end;

startstate "writes"
  power_on(WRITES, 0, 0);
end;

startstate "reads"
  power_on(0, FULL_LANE_TAGS, OTHER_LANE_TAGS);
end;

startstate "writes and reads"
  power_on(MIXED_WRITES, MIXED_TAGS, 0);
end;

ruleset l: lane_t do

  -- link up and credits

  -- The link must stay down until the top has seen it fall and its last
  -- write under old credits has arrived, so that write is discarded rather
  -- than landing in an entry granted afresh. It also waits for the PHY to
  -- acknowledge the lane's rate, which a core reset inside a switch leaves
  -- pending.
  rule "lane raises link"
    !core[l].link & !top[l].link & !top[l].write_valid & !side[l].write_busy
    & core[l].event_count = 0 & phy[l].rate = side[l].rate
  ==>
  begin
    core[l].link := true;
    push_event(l, LINK_UP);
    for i: fifo_index_t do
      push_event(l, CREDIT);
    end;
  end;

  rule "top takes lane event"
    core[l].event_count > 0
  ==>
  var
    event: event_t;
  begin
    event := core[l].events[0];
    for i: event_index_t do
      if i < core[l].event_count - 1 then
        core[l].events[i] := core[l].events[i + 1];
      end;
    end;
    undefine core[l].events[core[l].event_count - 1];
    core[l].event_count := core[l].event_count - 1;

    switch event
    case CREDIT:
      assert top[l].link "credit while the top sees the link down";
      assert top[l].credits < FIFO_DEPTH "credit beyond the FIFO depth";
      top[l].credits := top[l].credits + 1;
    case LINK_DOWN:
      top[l].link := false;
      top[l].credits := 0;
    case LINK_UP:
      assert !top[l].link "link up while up";
      top[l].link := true;
      phy[l].write_expect := top[l].next_write;
    end;
  end;

  -- writes

  rule "top sends write"
    l = FULL_LANE & writes_left > 0 & top[l].rate_switch = SWITCH_IDLE & top[l].link
    & top[l].credits > 0 & !top[l].write_valid
  ==>
  begin
    writes_left := writes_left - 1;
    top[l].credits := top[l].credits - 1;
    top[l].write_valid := true;
    top[l].write_seq := top[l].next_write;
    top[l].next_write := next_seq(top[l].next_write);
  end;

  rule "lane core side takes write"
    top[l].write_valid
  ==>
  begin
    if core[l].link then
      assert core[l].write_count < FIFO_DEPTH "write FIFO entry owned twice";
      core[l].write_fifo[core[l].write_count] := top[l].write_seq;
      core[l].write_count := core[l].write_count + 1;
    end;
    top[l].write_valid := false;
    undefine top[l].write_seq;
  end;

  rule "lane side reads write FIFO"
    core[l].write_count > 0 & !side[l].write_busy
  ==>
  begin
    side[l].write_busy := true;
    side[l].write_seq := core[l].write_fifo[0];
    side[l].write_half := 0;
    for i: fifo_index_t do
      if i < core[l].write_count - 1 then
        core[l].write_fifo[i] := core[l].write_fifo[i + 1];
      end;
    end;
    undefine core[l].write_fifo[core[l].write_count - 1];
    core[l].write_count := core[l].write_count - 1;
    push_event(l, CREDIT);
  end;

  rule "lane side drives write half-burst"
    side[l].write_busy
  ==>
  begin
    assert phy[l].rate = side[l].rate "write data on DFI during a rate switch";
    if side[l].write_half = 0 then
      assert !phy[l].write_open "write burst cut on DFI";
      assert side[l].write_seq = phy[l].write_expect "write lost or repeated";
      phy[l].write_open := true;
      phy[l].write_expect := next_seq(phy[l].write_expect);
      side[l].write_half := 1;
    else
      assert phy[l].write_open "second write half without a first";
      phy[l].write_open := false;
      side[l].write_busy := false;
      undefine side[l].write_seq;
      undefine side[l].write_half;
    end;
  end;

  -- tags

  rule "top accepts tag"
    can_accept(l)
  ==>
  begin
    accept_tag(l);
  end;

  rule "lane core side takes tag"
    top[l].tag_valid
  ==>
  begin
    assert core[l].tag_count < TAG_DEPTH "tag queue overflow";
    core[l].tags[core[l].tag_count].id := top[l].tag_id;
    core[l].tags[core[l].tag_count].poison := !tag_open(l);
    core[l].tag_count := core[l].tag_count + 1;
    top[l].tag_valid := false;
    undefine top[l].tag_id;
  end;

  -- reads

  -- The DRAM's read latency is longer than the tag's path into the lane,
  -- and the lane's core side drains its read FIFO faster than the lane
  -- side fills it, so the PHY waits on both here.
  rule "PHY drives read half-burst"
    phy[l].read_count > 0 & core[l].read_count < FIFO_DEPTH
    & !(top[l].tag_valid & phy[l].read_count = 1)
  ==>
  var
    half: half_r;
    data: data_t;
  begin
    assert phy[l].rate = side[l].rate "read data on DFI during a rate switch";
    half.seq := phy[l].reads[0];
    half.burst := phy[l].read_position / 2;
    half.half := phy[l].read_position % 2;

    if phy[l].read_position = 3 then
      phy[l].read_position := 0;
      for i: tag_index_t do
        if i < phy[l].read_count - 1 then
          phy[l].reads[i] := phy[l].reads[i + 1];
        end;
      end;
      undefine phy[l].reads[phy[l].read_count - 1];
      phy[l].read_count := phy[l].read_count - 1;
    else
      phy[l].read_position := phy[l].read_position + 1;
    end;

    -- halves are paired by the lane side, not by the PHY
    if !side[l].read_held then
      side[l].read_held := true;
      side[l].read_half := half;
    else
      if side[l].read_half.half = 0 & half.half = 1 & side[l].read_half.seq = half.seq
         & side[l].read_half.burst = half.burst then
        data := 2 * half.seq + half.burst;
      else
        data := CORRUPT;
      end;
      side[l].read_held := false;
      undefine side[l].read_half;
      core[l].read_fifo[core[l].read_count] := data;
      core[l].read_count := core[l].read_count + 1;
    end;
  end;

  -- The quiet window outlasts every read issued before a reset, the read
  -- pipeline and the read FIFO, and the half-burst pairing restarts on a
  -- lane cycle without read valid.
  rule "quiet window passes"
    core[l].quiet & phy[l].read_count = 0 & core[l].read_count = 0
  ==>
  begin
    core[l].quiet := false;
    side[l].read_held := false;
    undefine side[l].read_half;
  end;

  rule "lane core side pops read burst"
    core[l].read_count > 0
    & (core[l].quiet | core[l].tag_count = 0 | !core[l].tags[0].poison)
  ==>
  var
    data: data_t;
  begin
    data := core[l].read_fifo[0];
    for i: fifo_index_t do
      if i < core[l].read_count - 1 then
        core[l].read_fifo[i] := core[l].read_fifo[i + 1];
      end;
    end;
    undefine core[l].read_fifo[core[l].read_count - 1];
    core[l].read_count := core[l].read_count - 1;

    if core[l].quiet | core[l].tag_count = 0 then
      cover "read burst dropped and counted" true;
    else
      send_burst(l, data);
    end;
  end;

  rule "lane core side returns poisoned burst"
    core[l].tag_count > 0 & core[l].tags[0].poison
  ==>
  begin
    send_burst(l, POISON);
  end;

  -- rate switch

  ruleset target: rate_t do
    rule "register requests rate switch"
      l = FULL_LANE & top[l].rate_switch = SWITCH_IDLE & switches_left > 0
    ==>
    begin
      cover "switch requested with writes in flight" top[l].credits < FIFO_DEPTH & top[l].link;
      cover "switch requested with unspent credits" top[l].credits > 0;
      switches_left := switches_left - 1;
      top[l].rate_switch := SWITCH_DRAIN;
      top[l].target := target;
    end;
  end;

  rule "top has drained, raises rate request"
    top[l].rate_switch = SWITCH_DRAIN & !top[l].write_valid & !top[l].tag_valid
    & top[l].credits = FIFO_DEPTH & top[l].tags = 0
  ==>
  begin
    top[l].rate_switch := SWITCH_REQUEST;
  end;

  -- The lane also waits for its quiet window, because reads issued before a
  -- reset may still arrive while the top already sees nothing outstanding.
  rule "lane flips rate select"
    top[l].rate_switch = SWITCH_REQUEST & side[l].rate != top[l].target
    & core[l].link & !core[l].quiet
    & core[l].write_count = 0 & !side[l].write_busy
    & core[l].read_count = 0 & !side[l].read_held
    & core[l].tag_count = 0
  ==>
  begin
    side[l].rate := top[l].target;
  end;

  rule "PHY follows lane rate"
    phy[l].rate != side[l].rate
  ==>
  begin
    assert !phy[l].write_open & phy[l].read_position = 0 "PHY switched inside a burst";
    phy[l].rate := side[l].rate;
  end;

  rule "top sees new rate, reopens ports"
    top[l].rate_switch = SWITCH_REQUEST & side[l].rate = top[l].target
    & phy[l].rate = top[l].target
  ==>
  begin
    top[l].rate_switch := SWITCH_IDLE;
    undefine top[l].target;
  end;

  -- lane reset alone: lane side and PHY slice

  rule "lane reset"
    l = FULL_LANE & lane_resets_left > 0
  ==>
  var
    outstanding: 0..TAG_DEPTH + 1;
    slot: slot_t;
  begin
    cover "lane reset with credits outstanding" top[l].credits < FIFO_DEPTH & top[l].link;
    cover "lane reset between the bursts of a line" core[l].first_sent;
    cover "lane reset inside a read burst" phy[l].read_position % 2 = 1;
    cover "lane reset during a rate switch" top[l].rate_switch != SWITCH_IDLE;
    lane_resets_left := lane_resets_left - 1;

    side[l].rate := 0;
    side[l].write_busy := false;
    undefine side[l].write_seq;
    undefine side[l].write_half;
    side[l].read_held := false;
    undefine side[l].read_half;
    phy[l].rate := 0;
    phy[l].write_open := false;

    -- both FIFOs flushed
    undefine core[l].write_fifo;
    core[l].write_count := 0;
    undefine core[l].read_fifo;
    core[l].read_count := 0;

    if core[l].link then
      core[l].link := false;
      push_event(l, LINK_DOWN);
    end;
      core[l].quiet := true;

    -- every tag the lane holds or is about to receive comes back poisoned
    for i: tag_index_t do
      if i < core[l].tag_count then
        core[l].tags[i].poison := true;
      end;
    end;
    outstanding := core[l].tag_count + (top[l].tag_valid ? 1 : 0);
    slot := alloc_pointer[l];
    for i: 0..TAG_DEPTH do
      if i < outstanding then
        if slot = 0 then
          slot := RING_SLOTS - 1;
        else
          slot := slot - 1;
        end;
        slots[l][slot].must_poison := true;
      end;
    end;
  end;

  -- release in request order

  rule "top releases line"
    order_count > 0 & order[0] = l & slots[l][release_pointer[l]].state = COMPLETE
  ==>
  var
    slot: slot_t;
  begin
    slot := release_pointer[l];
    assert expect[0] = l "line released out of request order";
    assert slots[l][slot].seq = release_seq[l] "line released twice or skipped";
    cover "poisoned line released" slots[l][slot].must_poison;
    release_seq[l] := next_seq(release_seq[l]);
    slots[l][slot].state := FREE;
    undefine slots[l][slot].id;
    undefine slots[l][slot].seq;
    undefine slots[l][slot].must_poison;
    release_pointer[l] := next_slot(slot);
    for i: order_index_t do
      if i < order_count - 1 then
        order[i] := order[i + 1];
        expect[i] := expect[i + 1];
      end;
    end;
    undefine order[order_count - 1];
    undefine expect[order_count - 1];
    order_count := order_count - 1;
    expect_count := expect_count - 1;
  end;

end;

-- same-cycle tags on one channel: the even lane's is the earlier one
rule "top accepts tags of both lanes in one cycle"
  can_accept(0) & can_accept(1) & order_count + 2 <= ORDER_ENTRIES
==>
begin
  accept_tag(0);
  accept_tag(1);
end;

-- core reset alone: top and both lane core sides, not the lane side or the PHY
rule "core reset"
  core_resets_left > 0
==>
begin
  cover "core reset with reads still due from the PHY" phy[0].read_count > 0 | phy[1].read_count > 0;
  cover "core reset during a rate switch" top[FULL_LANE].rate_switch != SWITCH_IDLE;
  core_resets_left := core_resets_left - 1;
  for l: lane_t do
    clear_top(l);
    clear_core(l);
  end;
  undefine order;
  order_count := 0;
  undefine expect;
  expect_count := 0;
end;

-- ownership
invariant "tags at the lane within the top's count"
  forall l: lane_t do
    core[l].tag_count + (top[l].tag_valid ? 1 : 0) <= top[l].tags
  end;

invariant "write entries and credits add up to the FIFO depth"
  forall l: lane_t do
    top[l].link & core[l].link
    -> top[l].credits + (top[l].write_valid ? 1 : 0) + core[l].write_count
       + credit_events(l) = FIFO_DEPTH
  end;

invariant "order queue matches the rings"
  order_count = used_slots();

-- deadlock: the traffic is finite, so a state without a rule to fire is
-- an error unless it is quiescent
rule "quiescent"
  quiescent()
==>
begin
end;
