-- Bank pipeline of one channel, one core_clk cycle per step

-- Each step samples this cycle's inputs (a tag offered on each lane, a burst
-- arriving from each lane, lineC_ready), computes every decision from the
-- registered state, and then updates the registers as the clock edge does.
-- Both banks, their holding registers, rings, the order queue, the SRAM read
-- stage and the three-line output buffer are modelled. Data is the per-lane
-- sequence number of the line, carried by both bursts.

const
  RING_SLOTS: 2;
  BUFFER_LINES: 3;
  SEQUENCES: 8;
  ORDER_ENTRIES: 4;
  EXPECT_ENTRIES: 8;

type
  lane_t: 0..1;
  slot_t: 0..RING_SLOTS - 1;
  seq_t: 0..SEQUENCES - 1;
  order_index_t: 0..ORDER_ENTRIES - 1;
  order_count_t: 0..ORDER_ENTRIES;
  buffer_index_t: 0..BUFFER_LINES - 1;
  buffer_count_t: 0..BUFFER_LINES;
  expect_index_t: 0..EXPECT_ENTRIES - 1;
  expect_count_t: 0..EXPECT_ENTRIES;
  slot_state_t: enum { FREE, ALLOCATED, WRITTEN };

  slot_r: record
    state: slot_state_t;
    first: seq_t;
    second: seq_t;
  end;

  line_r: record
    bank: lane_t;
    first: seq_t;
    second: seq_t;
  end;

var
  -- banks
  slots: array [lane_t] of array [slot_t] of slot_r;
  alloc_pointer: array [lane_t] of slot_t;
  fill_pointer: array [lane_t] of slot_t;
  read_pointer: array [lane_t] of slot_t;
  holding_valid: array [lane_t] of boolean;
  holding_data: array [lane_t] of seq_t;

  -- order queue, head at index 0
  order: array [order_index_t] of lane_t;
  order_count: order_count_t;

  -- SRAM read stage and output buffer, buffer[0] drives the line port
  flight_valid: boolean;
  flight: line_r;
  buffer: array [buffer_index_t] of line_r;
  buffer_count: buffer_count_t;

  -- registered tag ready
  tag_ready: array [lane_t] of boolean;

  -- lanes: tags not yet fully returned, next line, first burst sent
  lane_tags: array [lane_t] of 0..RING_SLOTS;
  lane_seq: array [lane_t] of seq_t;
  lane_first_sent: array [lane_t] of boolean;

  -- reference: bank of every accepted line in acceptance order
  expect: array [expect_index_t] of lane_t;
  expect_count: expect_count_t;
  release_seq: array [lane_t] of seq_t;
  primed: boolean;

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

function next_seq(s: seq_t): seq_t;
begin
  if s = SEQUENCES - 1 then
    return 0;
  end;
  return s + 1;
end;

function line_waiting(): boolean;
begin
  if buffer_count > 0 | flight_valid then
    return true;
  end;
  if order_count > 0 then
    return slots[order[0]][read_pointer[order[0]]].state = WRITTEN;
  end;
  return false;
end;

startstate "reset"
  for l: lane_t do
    for s: slot_t do
      slots[l][s].state := FREE;
      undefine slots[l][s].first;
      undefine slots[l][s].second;
    end;
    alloc_pointer[l] := 0;
    fill_pointer[l] := 0;
    read_pointer[l] := 0;
    holding_valid[l] := false;
    undefine holding_data[l];
    tag_ready[l] := true;
    lane_tags[l] := 0;
    lane_seq[l] := 0;
    lane_first_sent[l] := false;
    release_seq[l] := 0;
  end;
  undefine order;
  order_count := 0;
  flight_valid := false;
  undefine flight;
  undefine buffer;
  buffer_count := 0;
  undefine expect;
  expect_count := 0;
  primed := false;
end;

ruleset tag0: boolean; tag1: boolean; burst0: boolean; burst1: boolean; ready: boolean do
  rule "core_clk cycle"
    (!burst0 | lane_tags[0] > 0) & (!burst1 | lane_tags[1] > 0)
  ==>
  var
    tag_valid: array [lane_t] of boolean;
    burst_valid: array [lane_t] of boolean;
    bank_write: array [lane_t] of boolean;
    issue: boolean;
    issue_bank: lane_t;
    pop: boolean;
    idle: boolean;
    line: line_r;
    slot: slot_t;
    data: seq_t;
  begin
    tag_valid[0] := tag0;
    tag_valid[1] := tag1;
    burst_valid[0] := burst0;
    burst_valid[1] := burst1;
    idle := !burst0 & !burst1;

    -- decisions from registered state
    for l: lane_t do
      bank_write[l] := burst_valid[l] & holding_valid[l];
    end;

    issue := false;
    undefine issue_bank;
    if BUFFER_LINES - buffer_count > (flight_valid ? 1 : 0) & order_count > 0 then
      issue_bank := order[0];
      if slots[issue_bank][read_pointer[issue_bank]].state = WRITTEN
         & !bank_write[issue_bank] then
        issue := true;
      end;
    end;

    pop := buffer_count > 0 & ready;

    -- line rate once primed
    if primed & ready & idle & line_waiting() then
      assert buffer_count > 0 "line output idle with a line waiting";
    end;
    primed := ready & idle & (primed | buffer_count + (flight_valid ? 1 : 0) >= 2);

    -- line port pop, checked against the reference
    if pop then
      line := buffer[0];
      assert expect_count > 0 "line released that was never requested";
      assert line.bank = expect[0] "line released out of request order";
      assert line.first = line.second "line released with bursts of two tags";
      assert line.first = release_seq[line.bank] "line lost or repeated";
      release_seq[line.bank] := next_seq(release_seq[line.bank]);
      for i: expect_index_t do
        if i < expect_count - 1 then
          expect[i] := expect[i + 1];
        end;
      end;
      undefine expect[expect_count - 1];
      expect_count := expect_count - 1;
      for i: buffer_index_t do
        if i < buffer_count - 1 then
          buffer[i] := buffer[i + 1];
        end;
      end;
      undefine buffer[buffer_count - 1];
      buffer_count := buffer_count - 1;
    end;

    -- SRAM read lands in the buffer
    if flight_valid then
      assert buffer_count < BUFFER_LINES "output buffer overflow";
      buffer[buffer_count] := flight;
      buffer_count := buffer_count + 1;
      flight_valid := false;
      undefine flight;
    end;

    -- SRAM read of the oldest line
    if issue then
      assert !bank_write[issue_bank] "bank read and write in one cycle";
      slot := read_pointer[issue_bank];
      flight.bank := issue_bank;
      flight.first := slots[issue_bank][slot].first;
      flight.second := slots[issue_bank][slot].second;
      flight_valid := true;
      slots[issue_bank][slot].state := FREE;
      undefine slots[issue_bank][slot].first;
      undefine slots[issue_bank][slot].second;
      read_pointer[issue_bank] := next_slot(slot);
      for i: order_index_t do
        if i < order_count - 1 then
          order[i] := order[i + 1];
        end;
      end;
      undefine order[order_count - 1];
      order_count := order_count - 1;
    end;

    -- bursts from the lanes: hold the first, write the line on the second
    for l: lane_t do
      if burst_valid[l] then
        data := lane_seq[l];
        if holding_valid[l] then
          slot := fill_pointer[l];
          assert slots[l][slot].state = ALLOCATED "bank write into a slot it does not own";
          slots[l][slot].state := WRITTEN;
          slots[l][slot].first := holding_data[l];
          slots[l][slot].second := data;
          fill_pointer[l] := next_slot(slot);
          holding_valid[l] := false;
          undefine holding_data[l];
        else
          holding_valid[l] := true;
          holding_data[l] := data;
        end;
        if lane_first_sent[l] then
          lane_first_sent[l] := false;
          lane_seq[l] := next_seq(lane_seq[l]);
          lane_tags[l] := lane_tags[l] - 1;
        else
          lane_first_sent[l] := true;
        end;
      end;
    end;

    -- tags, even lane first
    cover "same-cycle tags on both lanes" tag_valid[0] & tag_ready[0] & tag_valid[1] & tag_ready[1];
    for l: lane_t do
      if tag_valid[l] & tag_ready[l] then
        slot := alloc_pointer[l];
        assert slots[l][slot].state = FREE "slot allocated twice";
        slots[l][slot].state := ALLOCATED;
        alloc_pointer[l] := next_slot(slot);
        assert order_count < ORDER_ENTRIES "order queue overflow";
        order[order_count] := l;
        order_count := order_count + 1;
        assert expect_count < EXPECT_ENTRIES "reference queue overflow";
        expect[expect_count] := l;
        expect_count := expect_count + 1;
        lane_tags[l] := lane_tags[l] + 1;
      end;
    end;

    -- registered ready from the next state
    for l: lane_t do
      tag_ready[l] := slots[l][alloc_pointer[l]].state = FREE;
    end;
  end;
end;

-- ownership
invariant "holding register only while a slot waits"
  forall l: lane_t do
    holding_valid[l] -> slots[l][fill_pointer[l]].state = ALLOCATED
  end;

invariant "buffer and reads in flight fit the buffer"
  buffer_count + (flight_valid ? 1 : 0) <= BUFFER_LINES;

invariant "order queue matches the rings"
  order_count = used_slots();

-- deadlock
liveness "drained state reachable"
  order_count = 0 & buffer_count = 0 & !flight_valid & lane_tags[0] = 0 & lane_tags[1] = 0;

-- scenarios
cover "order queue full"
  order_count = ORDER_ENTRIES;

cover "one line a cycle with the buffer primed"
  primed & buffer_count > 0 & flight_valid;

cover "buffer full behind a low ready"
  buffer_count = BUFFER_LINES;
