-- Match engine loop against a plain sequential matcher

const
  -- Planted faults, selected by make model. 0 is the design.
  VARIANT: 0;
  LATE_SEARCH_START: 1;
  POSTS_DURING_SEARCH: 2;
  LATER_POSTS_VISIBLE: 3;
  CANCEL_WAITS: 4;
  HITS_DURING_OVERFLOW_SEARCH: 5;
  FULL_CHECK_AT_SCAN_END: 6;
  SEARCH_WAITS_FOR_LOOP: 7;
  OVERFLOW_DURING_SEARCH: 8;
  HEADER_PASSES_RESUME: 9;
  LANDS_PAST_WAITING: 10;
  AGE_ROW_UNWRITTEN: 11;
  POST_BEHIND_MISS: 12;
  FULL_CHECK_FROM_PREVIOUS: 13;
  JOIN_DURING_PASS: 14;
  YOUNGEST_TAKES: 15;
  POST_PASSES_POST: 16;
  REJECT_WHILE_WAITING: 17;
  LATER_HEADER_KEEPS_PICK: 18;
  REFILL_PAST_WALKER: 19;
  POST_LANDS_PAST_WALKER: 20;
  TAKES_DEFERRED_POST: 21;
  NEAR_FULL_FROM_LIST: 22;
  BATCH_POSTS_PAST_RAM: 23;
  LANDS_PAST_SECOND_WALKER: 24;
  PASSES_TAKER: 25;
  PASSES_BEHIND_DEFERRAL: 26;
  LANDS_UNPASSED: 27;
  PASSES_CANCEL: 28;
  PASSES_IN_REJECT: 29;

  -- Slow path. 0 is the plan's stream pass over the RAM list, 1 the
  -- slow-path queue of the shifting-window engine, served one event at a
  -- time by its search unit.
  POLICY: 0;

  -- 1 lets a post take the handle of a cancel that is still on its way,
  -- once no receive holds it
  HANDLE_REUSE: 0;

  WINDOW: 3;
  CAPACITY: 3;
  UNEXPECTED: 2;
  FIFO_DEPTH: 3;
  BATCH: 3;
  BATCH_HEADERS: 3;
  BATCH_POSTS: 1;
  WAITING: 3;
  -- events in the input FIFO and the slow-path queue together
  IN_FLIGHT: 3;
  SOURCES: 2;
  TAGS: 1;
  HANDLES: 4;
  HEADERS: 4;

type
  source_t: scalarset(SOURCES);
  tag_t: scalarset(TAGS);
  handle_t: scalarset(HANDLES);
  header_t: scalarset(HEADERS);

  kind_t: enum { HEADER, POST, CANCEL, RESUME };
  result_t: enum { MATCH_ON_ARRIVAL, MATCH_ON_POST, CANCEL_DONE, CANCEL_MISS,
                   POST_REJECTED, HEADER_OVERFLOW, RESUME_DONE, STORED, POSTED };

  -- The expected result is filled in by the sequential matcher when the
  -- event enters the input FIFO, and travels with the event.
  event_t: record
    kind: kind_t;
    source: source_t;
    tag: tag_t;
    any_source: boolean;
    any_tag: boolean;
    handle: handle_t;
    header: header_t;
    expect: result_t;
    expect_handle: handle_t;
    expect_header: header_t;
  end;

  -- seen marks a window entry that the current iteration compared in C0
  receive_t: record
    used: boolean;
    seen: boolean;
    source: source_t;
    tag: tag_t;
    any_source: boolean;
    any_tag: boolean;
    handle: handle_t;
  end;

  message_t: record
    source: source_t;
    tag: tag_t;
    header: header_t;
  end;

  -- in_pass for a waiting miss or cancel, removed_later for a waiting post
  waiting_t: record
    event: event_t;
    in_pass: boolean;
    removed_later: 0..CAPACITY;
  end;

  slot_t: scalarset(WINDOW);
  slot_count_t: 0..WINDOW;
  slot_mask_t: array [slot_t] of boolean;
  list_index_t: 0..CAPACITY - 1;
  list_count_t: 0..CAPACITY;
  list_t: array [list_index_t] of receive_t;
  stored_index_t: 0..UNEXPECTED - 1;
  stored_count_t: 0..UNEXPECTED;
  stored_t: array [stored_index_t] of message_t;
  fifo_index_t: 0..FIFO_DEPTH - 1;
  fifo_count_t: 0..FIFO_DEPTH;
  waiting_index_t: 0..WAITING - 1;
  waiting_count_t: 0..WAITING;

var
  -- sequential matcher
  ref_posted: list_t;
  ref_posted_count: list_count_t;
  ref_stored: stored_t;
  ref_stored_count: stored_count_t;
  ref_overflow: boolean;
  ref_reject: boolean;

  -- engine
  fifo: array [fifo_index_t] of event_t;
  fifo_count: fifo_count_t;
  window: array [slot_t] of receive_t;
  -- age[i][j] is set while slot i holds the older entry
  age: array [slot_t] of array [slot_t] of boolean;
  ram: list_t;
  ram_count: list_count_t;
  stored: stored_t;
  stored_count: stored_count_t;
  overflow: boolean;
  reject: boolean;

  -- slow-path queue
  waiting: array [waiting_index_t] of waiting_t;
  waiting_count: waiting_count_t;

  -- stream pass over the RAM list, ending at the tail recorded at its start
  pass_running: boolean;
  pass_position: list_count_t;
  pass_end: list_count_t;

  -- Walk of the search unit over the RAM list for the header or cancel at
  -- the queue head. Entries ahead of walk_position were compared and passed.
  -- It is 0 outside a walk.
  walk_position: list_count_t;

  -- unexpected-list scan of the post at the queue head
  scanning: boolean;
  scan_position: stored_count_t;

  -- loop iteration between compare (C0) and commit
  iterating: boolean;
  sampled_batch: fifo_count_t;
  sampled_waiting: waiting_count_t;
  sampled_misses: waiting_count_t;
  sampled_blocks_post: boolean;
  sampled_takers: boolean;
  sampled_may_reject: boolean;
  sampled_overflow: boolean;
  sampled_reject: boolean;
  sampled_ram_empty: boolean;
  sampled_stored: stored_count_t;
  sampled_posted: 0..CAPACITY;
  sampled_filter: array [fifo_index_t] of boolean;
  sampled_near_full: boolean;
  sampled_refill_room: boolean;
  sampled_refill_free: boolean;
  sampled_clear: array [fifo_index_t] of boolean;


-- Keys

function receive_matches(r: receive_t; source: source_t; tag: tag_t): boolean;
begin
  if !r.any_source then
    if r.source != source then return false; end;
  end;
  if !r.any_tag then
    if r.tag != tag then return false; end;
  end;
  return true;
end;

function post_matches(post: event_t; source: source_t; tag: tag_t): boolean;
begin
  if !post.any_source then
    if post.source != source then return false; end;
  end;
  if !post.any_tag then
    if post.tag != tag then return false; end;
  end;
  return true;
end;

function receive_of(post: event_t): receive_t;
var r: receive_t;
begin
  undefine r;
  r.used := true;
  r.any_source := post.any_source;
  r.any_tag := post.any_tag;
  if !post.any_source then r.source := post.source; end;
  if !post.any_tag then r.tag := post.tag; end;
  r.handle := post.handle;
  return r;
end;

function message_of(h: event_t): message_t;
var m: message_t;
begin
  m.source := h.source;
  m.tag := h.tag;
  m.header := h.header;
  return m;
end;


-- Ordered lists

procedure remove_receive(var list: list_t; var count: list_count_t; index: list_index_t);
begin
  for i := 0 to CAPACITY - 2 do
    if i >= index & i + 1 < count then
      list[i] := list[i + 1];
    end;
  end;
  undefine list[count - 1];
  count := count - 1;
end;

procedure append_receive(var list: list_t; var count: list_count_t; r: receive_t);
begin
  list[count] := r;
  count := count + 1;
end;

procedure remove_message(var list: stored_t; var count: stored_count_t; index: stored_index_t);
begin
  for i := 0 to UNEXPECTED - 2 do
    if i >= index & i + 1 < count then
      list[i] := list[i + 1];
    end;
  end;
  undefine list[count - 1];
  count := count - 1;
end;

procedure append_message(var list: stored_t; var count: stored_count_t; m: message_t);
begin
  list[count] := m;
  count := count + 1;
end;


-- Sequential matcher

procedure reference(var e: event_t);
var
  found: boolean;
  index: list_count_t;
  message: stored_count_t;
begin
  if e.kind = HEADER then
    found := false;
    index := 0;
    for i := 0 to CAPACITY - 1 do
      if !found & i < ref_posted_count then
        if receive_matches(ref_posted[i], e.source, e.tag) then
          found := true;
          index := i;
        end;
      end;
    end;
    if ref_overflow then
      e.expect := HEADER_OVERFLOW;
    elsif found then
      e.expect := MATCH_ON_ARRIVAL;
      e.expect_handle := ref_posted[index].handle;
      remove_receive(ref_posted, ref_posted_count, index);
    elsif ref_stored_count < UNEXPECTED then
      e.expect := STORED;
      append_message(ref_stored, ref_stored_count, message_of(e));
    else
      e.expect := HEADER_OVERFLOW;
      ref_overflow := true;
    end;

  elsif e.kind = POST then
    found := false;
    message := 0;
    for i := 0 to UNEXPECTED - 1 do
      if !found & i < ref_stored_count then
        if post_matches(e, ref_stored[i].source, ref_stored[i].tag) then
          found := true;
          message := i;
        end;
      end;
    end;
    if ref_reject then
      e.expect := POST_REJECTED;
    elsif found then
      e.expect := MATCH_ON_POST;
      e.expect_header := ref_stored[message].header;
      remove_message(ref_stored, ref_stored_count, message);
    elsif ref_posted_count = CAPACITY then
      e.expect := POST_REJECTED;
      ref_reject := true;
    else
      e.expect := POSTED;
      append_receive(ref_posted, ref_posted_count, receive_of(e));
    end;

  elsif e.kind = CANCEL then
    found := false;
    index := 0;
    for i := 0 to CAPACITY - 1 do
      if !found & i < ref_posted_count then
        if ref_posted[i].handle = e.handle then
          found := true;
          index := i;
        end;
      end;
    end;
    if found then
      e.expect := CANCEL_DONE;
      remove_receive(ref_posted, ref_posted_count, index);
    else
      e.expect := CANCEL_MISS;
    end;

  else
    e.expect := RESUME_DONE;
    ref_overflow := false;
    ref_reject := false;
  end;
end;


-- Result checks

procedure finish(e: event_t; result: result_t);
begin
  if e.expect != result then
    error "engine result differs from the sequential matcher";
  end;
end;

procedure finish_receive(e: event_t; result: result_t; handle: handle_t);
begin
  finish(e, result);
  if e.expect_handle != handle then
    error "header took another receive than the sequential matcher";
  end;
end;

procedure finish_message(e: event_t; header: header_t);
begin
  finish(e, MATCH_ON_POST);
  if e.expect_header != header then
    error "post took another stored header than the sequential matcher";
  end;
end;

-- Type 5 and 6 completions must leave in event order among themselves, so
-- one may not leave while an earlier waiting event can still end in either.
procedure finish_rejected(e: event_t; result: result_t; before: waiting_count_t);
begin
  for k: waiting_index_t do
    if k < before then
      if waiting[k].event.expect = POST_REJECTED | waiting[k].event.expect = HEADER_OVERFLOW then
        error "type 5 or 6 completion ahead of an earlier one";
      end;
    end;
  end;
  finish(e, result);
end;


-- Window slots and age matrix

function older(i: slot_t; j: slot_t): boolean;
begin
  return age[i][j];
end;

-- The candidate with no older candidate. The hardware takes this as a
-- one-hot vector, so anything else is an error.
function first_of(candidate: slot_mask_t): slot_mask_t;
var
  pick: slot_mask_t;
  picks: 0..WINDOW;
begin
  picks := 0;
  for i: slot_t do
    pick[i] := false;
    if candidate[i] then
      if !exists j: slot_t do j != i & candidate[j] & older(j, i) end then
        pick[i] := true;
        picks := picks + 1;
      end;
    end;
  end;
  if picks != 1 & exists i: slot_t do candidate[i] end then
    error "first match is not one-hot";
  end;
  return pick;
end;

function none(mask: slot_mask_t): boolean;
begin
  return !exists i: slot_t do mask[i] end;
end;

function key_mask(source: source_t; tag: tag_t; seen: boolean): slot_mask_t;
var mask: slot_mask_t;
begin
  for i: slot_t do
    mask[i] := false;
    if window[i].used then
      if window[i].seen = seen then
        mask[i] := receive_matches(window[i], source, tag);
      end;
    end;
  end;
  return mask;
end;

function any_key_mask(source: source_t; tag: tag_t): slot_mask_t;
var mask: slot_mask_t;
begin
  for i: slot_t do
    mask[i] := false;
    if window[i].used then
      mask[i] := receive_matches(window[i], source, tag);
    end;
  end;
  return mask;
end;

function handle_mask(handle: handle_t): slot_mask_t;
var mask: slot_mask_t;
begin
  for i: slot_t do
    mask[i] := false;
    if window[i].used then
      mask[i] := window[i].handle = handle;
    end;
  end;
  return mask;
end;

function handle_of(pick: slot_mask_t): handle_t;
var handle: handle_t;
begin
  undefine handle;
  for i: slot_t do
    if pick[i] then handle := window[i].handle; end;
  end;
  return handle;
end;

function overlaps(a: slot_mask_t; b: slot_mask_t): boolean;
begin
  return exists i: slot_t do a[i] & b[i] end;
end;

function window_live(): slot_count_t;
var live: slot_count_t;
begin
  live := 0;
  for i: slot_t do
    if window[i].used then live := live + 1; end;
  end;
  return live;
end;

function window_full(): boolean;
begin
  return forall i: slot_t do window[i].used end;
end;

function posted_count(): 0..CAPACITY + WINDOW;
begin
  return window_live() + ram_count;
end;

-- A landing writes row and column of its slot, making every valid entry
-- older than the new one. The hardware leaves the bits of a free slot
-- stale, and the model undefines them.
procedure place(s: slot_t; r: receive_t; seen: boolean);
begin
  window[s] := r;
  window[s].used := true;
  window[s].seen := seen;
  for j: slot_t do
    if j != s then
      if window[j].used then
        age[j][s] := true;
        if VARIANT != AGE_ROW_UNWRITTEN then age[s][j] := false; end;
      elsif VARIANT != AGE_ROW_UNWRITTEN then
        undefine age[j][s];
        undefine age[s][j];
      end;
    end;
  end;
end;

-- A free slot for a post that lands straight from the batch. Free slots
-- hold nothing, so which one is taken does not matter.
function free_slot(): slot_mask_t;
var
  mask: slot_mask_t;
  found: boolean;
begin
  found := false;
  for i: slot_t do
    mask[i] := false;
    if !found & !window[i].used then
      mask[i] := true;
      found := true;
    end;
  end;
  return mask;
end;

-- A removal clears only the valid bit
procedure window_clear(s: slot_t);
begin
  undefine window[s];
  window[s].used := false;
  if VARIANT != AGE_ROW_UNWRITTEN then
    for j: slot_t do
      if j != s then
        undefine age[j][s];
        undefine age[s][j];
      end;
    end;
  end;
end;

-- Place of a valid slot in list order
function rank_of(i: slot_t): slot_count_t;
var count: slot_count_t;
begin
  count := 0;
  for j: slot_t do
    if j != i & window[j].used then
      if older(j, i) then count := count + 1; end;
    end;
  end;
  return count;
end;


-- Slow-path queue

function waiting_misses(): waiting_count_t;
var count: waiting_count_t;
begin
  count := 0;
  for k: waiting_index_t do
    if k < waiting_count then
      if waiting[k].event.kind = HEADER then count := count + 1; end;
    end;
  end;
  return count;
end;

function waiting_holds(kind: kind_t): boolean;
begin
  return exists k: waiting_index_t do k < waiting_count & waiting[k].event.kind = kind end;
end;

function taker_kind(k: waiting_index_t): boolean;
begin
  return waiting[k].event.kind = HEADER | waiting[k].event.kind = CANCEL;
end;

function participant(k: waiting_index_t): boolean;
begin
  if k < waiting_count then
    if taker_kind(k) then return waiting[k].in_pass; end;
  end;
  return false;
end;

function any_participant(): boolean;
begin
  return exists k: waiting_index_t do participant(k) end;
end;

function wants(k: waiting_index_t; r: receive_t): boolean;
begin
  if waiting[k].event.kind = HEADER then
    return receive_matches(r, waiting[k].event.source, waiting[k].event.tag);
  end;
  return r.handle = waiting[k].event.handle;
end;

-- The waiting miss or cancel that takes a streamed entry, oldest first. A
-- pass offers its entries to its participants only, and a landing offers
-- the entry to every waiting miss and cancel.
function taker(r: receive_t; participants_only: boolean): waiting_count_t;
var chosen: waiting_count_t;
begin
  chosen := WAITING;
  for k: waiting_index_t do
    if k < waiting_count then
      if taker_kind(k) & (participant(k) | !participants_only) then
        if wants(k, r) & (chosen = WAITING | VARIANT = YOUNGEST_TAKES) then
          chosen := k;
        end;
      end;
    end;
  end;
  return chosen;
end;

procedure waiting_push(e: event_t);
begin
  undefine waiting[waiting_count];
  waiting[waiting_count].event := e;
  if e.kind = POST then
    waiting[waiting_count].removed_later := 0;
  elsif e.kind = HEADER | e.kind = CANCEL then
    waiting[waiting_count].in_pass := VARIANT = JOIN_DURING_PASS & pass_running;
  end;
  waiting_count := waiting_count + 1;
end;

procedure waiting_remove(index: waiting_index_t);
begin
  for i := 0 to WAITING - 2 do
    if i >= index & i + 1 < waiting_count then
      waiting[i] := waiting[i + 1];
    end;
  end;
  undefine waiting[waiting_count - 1];
  waiting_count := waiting_count - 1;
end;

-- A waiting post decides on a full list from the count at its own place in
-- event order, so it counts the entries that later events remove.
procedure count_removal(before: waiting_count_t);
begin
  for k: waiting_index_t do
    if k < before then
      if waiting[k].event.kind = POST then
        waiting[k].removed_later := waiting[k].removed_later + 1;
      end;
    end;
  end;
end;

procedure ram_remove(index: list_index_t);
begin
  if pass_running then
    if index < pass_position then pass_position := pass_position - 1; end;
    if index < pass_end then pass_end := pass_end - 1; end;
  end;
  if index < walk_position then walk_position := walk_position - 1; end;
  remove_receive(ram, ram_count, index);
end;

procedure waiting_take(k: waiting_index_t; index: list_index_t);
var e: event_t;
begin
  e := waiting[k].event;
  if e.kind = HEADER then
    finish_receive(e, MATCH_ON_ARRIVAL, ram[index].handle);
  else
    finish(e, CANCEL_DONE);
  end;
  count_removal(k);
  waiting_remove(k);
  ram_remove(index);
end;

-- An entry landing straight from a post, taken before it enters the window
procedure waiting_take_entry(k: waiting_index_t; r: receive_t);
var e: event_t;
begin
  e := waiting[k].event;
  if e.kind = HEADER then
    finish_receive(e, MATCH_ON_ARRIVAL, r.handle);
  else
    finish(e, CANCEL_DONE);
  end;
  waiting_remove(k);
end;

function stored_match(post: event_t): boolean;
begin
  for i: stored_index_t do
    if i < stored_count then
      if post_matches(post, stored[i].source, stored[i].tag) then return true; end;
    end;
  end;
  return false;
end;

-- Filters count every stored header, and with the stream pass every
-- waiting miss as well. The slow-path queue compares a post that passes the
-- searching header with the search registers instead. A hash collision can
-- add to any count that is not zero.
function filter_reads(post: event_t; collision: boolean): boolean;
var counted: boolean;
begin
  if stored_match(post) then return true; end;
  counted := stored_count > 0;
  if POLICY = 0 & VARIANT != POSTS_DURING_SEARCH then
    for k: waiting_index_t do
      if k < waiting_count then
        if waiting[k].event.kind = HEADER then
          counted := true;
          if post_matches(post, waiting[k].event.source, waiting[k].event.tag) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return collision & counted;
end;

function header_waits_in_overflow(waiting_events: boolean; may_reject: boolean): boolean;
begin
  if VARIANT = OVERFLOW_DURING_SEARCH then return false; end;
  if VARIANT = HEADER_PASSES_RESUME then return may_reject; end;
  return waiting_events;
end;

function may_overflow(misses: 0..WAITING + BATCH; stored_headers: stored_count_t): boolean;
begin
  return misses > 0 & misses + stored_headers > UNEXPECTED;
end;

-- Walkers are waiting headers and cancels, from queue place first on
function walker_waiting(first: waiting_count_t): boolean;
begin
  return exists k: waiting_index_t do k >= first & k < waiting_count & taker_kind(k) end;
end;

-- The queue head is walked as soon as it gets there. A header in overflow
-- takes type 6 without a walk.
function walking(): boolean;
begin
  if POLICY = 0 | waiting_count = 0 then return false; end;
  if waiting[0].event.kind = CANCEL then return true; end;
  return waiting[0].event.kind = HEADER & !overflow;
end;

function lone_walk(): boolean;
begin
  return walking() & !walker_waiting(1);
end;

-- Refill lands while no walker waits, and entries that a lone walk has
-- passed land as well.
function refill_free(): boolean;
begin
  return !walker_waiting(0) | lone_walk();
end;

function passed_lands(): boolean;
begin
  if !walking() then return false; end;
  if walker_waiting(1) & VARIANT != LANDS_PAST_SECOND_WALKER then return false; end;
  return walk_position > 0 | VARIANT = LANDS_UNPASSED;
end;

-- Whether the searching header can take a post, compared with the post's
-- wildcards. The faulty compare reads a wildcard field as a plain value that
-- no header carries.
function search_takes(post: event_t): boolean;
var w: event_t;
begin
  w := waiting[0].event;
  if w.kind = CANCEL then return false; end;
  if VARIANT = PASSES_TAKER then
    return !post.any_source & !post.any_tag & post.source = w.source & post.tag = w.tag;
  end;
  return post_matches(post, w.source, w.tag);
end;

-- The only event in the slow path is a header under deep search, so a post
-- that it cannot take may pass it. Not in post reject, because the header
-- can still end in type 6, which must leave ahead of the post's type 5.
function passable(): boolean;
begin
  if POLICY = 0 | waiting_count != 1 | !walking() then return false; end;
  if reject & VARIANT != PASSES_IN_REJECT then return false; end;
  return waiting[0].event.kind = HEADER | VARIANT = PASSES_CANCEL;
end;

function waiting_posts(): waiting_count_t;
var count: waiting_count_t;
begin
  count := 0;
  for k: waiting_index_t do
    if k < waiting_count then
      if waiting[k].event.kind = POST then count := count + 1; end;
    end;
  end;
  return count;
end;

-- Near full leaves room for the posts of one batch. The posts waiting in
-- the queue count too, because each of them may still be appended ahead of
-- a hit that passes it.
function near_full(): boolean;
begin
  if VARIANT = NEAR_FULL_FROM_LIST then
    return posted_count() > CAPACITY - BATCH_POSTS;
  end;
  return posted_count() + waiting_posts() > CAPACITY - BATCH_POSTS;
end;


-- A handle or a header number is free again only after every event that
-- names it has completed in both matchers.

function handle_posted(h: handle_t): boolean;
begin
  for i: list_index_t do
    if i < ref_posted_count then
      if ref_posted[i].handle = h then return true; end;
    end;
    if i < ram_count then
      if ram[i].handle = h then return true; end;
    end;
  end;
  for i: slot_t do
    if window[i].used then
      if window[i].handle = h then return true; end;
    end;
  end;
  for i: fifo_index_t do
    if i < fifo_count then
      if fifo[i].kind = POST then
        if fifo[i].handle = h then return true; end;
      end;
    end;
  end;
  for k: waiting_index_t do
    if k < waiting_count then
      if waiting[k].event.kind = POST then
        if waiting[k].event.handle = h then return true; end;
      end;
    end;
  end;
  return false;
end;

function handle_cancelled(h: handle_t): boolean;
begin
  for i: fifo_index_t do
    if i < fifo_count then
      if fifo[i].kind = CANCEL then
        if fifo[i].handle = h then return true; end;
      end;
    end;
  end;
  for k: waiting_index_t do
    if k < waiting_count then
      if waiting[k].event.kind = CANCEL then
        if waiting[k].event.handle = h then return true; end;
      end;
    end;
  end;
  return false;
end;

function handle_free(h: handle_t): boolean;
begin
  return !handle_posted(h) & !handle_cancelled(h);
end;

function header_free(m: header_t): boolean;
begin
  for i: stored_index_t do
    if i < ref_stored_count then
      if ref_stored[i].header = m then return false; end;
    end;
    if i < stored_count then
      if stored[i].header = m then return false; end;
    end;
  end;
  for i: fifo_index_t do
    if i < fifo_count then
      if fifo[i].kind = HEADER then
        if fifo[i].header = m then return false; end;
      end;
    end;
  end;
  for k: waiting_index_t do
    if k < waiting_count then
      if waiting[k].event.kind = HEADER then
        if waiting[k].event.header = m then return false; end;
      end;
    end;
  end;
  return true;
end;

procedure arrive(e: event_t);
var copy: event_t;
begin
  copy := e;
  reference(copy);
  fifo[fifo_count] := copy;
  fifo_count := fifo_count + 1;
end;

procedure pop_events(count: fifo_count_t);
begin
  for n := 1 to FIFO_DEPTH do
    if n <= count then
      for i := 0 to FIFO_DEPTH - 2 do
        fifo[i] := fifo[i + 1];
      end;
      undefine fifo[FIFO_DEPTH - 1];
      fifo_count := fifo_count - 1;
    end;
  end;
end;


startstate
begin
  undefine ref_posted;
  ref_posted_count := 0;
  undefine ref_stored;
  ref_stored_count := 0;
  ref_overflow := false;
  ref_reject := false;

  undefine fifo;
  fifo_count := 0;
  for i: slot_t do
    undefine window[i];
    window[i].used := false;
  end;
  undefine age;
  if VARIANT = AGE_ROW_UNWRITTEN then
    for i: slot_t do
      for j: slot_t do
        if i != j then age[i][j] := false; end;
      end;
    end;
  end;
  undefine ram;
  ram_count := 0;
  undefine stored;
  stored_count := 0;
  overflow := false;
  reject := false;

  undefine waiting;
  waiting_count := 0;
  pass_running := false;
  pass_position := 0;
  pass_end := 0;
  walk_position := 0;
  scanning := false;
  scan_position := 0;

  iterating := false;
  undefine sampled_batch;
  undefine sampled_waiting;
  undefine sampled_misses;
  undefine sampled_blocks_post;
  undefine sampled_takers;
  undefine sampled_may_reject;
  undefine sampled_overflow;
  undefine sampled_reject;
  undefine sampled_ram_empty;
  undefine sampled_stored;
  undefine sampled_posted;
  undefine sampled_filter;
  undefine sampled_near_full;
  undefine sampled_refill_room;
  undefine sampled_refill_free;
  undefine sampled_clear;
end;


-- Events from the link

-- A new header or post takes the first free identity. Free identities are
-- interchangeable under the scalarset symmetry, so one choice covers all.

function free_handle(): handle_t;
var chosen: handle_t;
begin
  undefine chosen;
  for h: handle_t do
    if isundefined(chosen) then
      if handle_free(h) then chosen := h; end;
    end;
  end;
  return chosen;
end;

function free_header(): header_t;
var chosen: header_t;
begin
  undefine chosen;
  for m: header_t do
    if isundefined(chosen) then
      if header_free(m) then chosen := m; end;
    end;
  end;
  return chosen;
end;

function any_handle_free(): boolean;
begin
  return exists h: handle_t do handle_free(h) end;
end;

function any_header_free(): boolean;
begin
  return exists m: header_t do header_free(m) end;
end;

procedure post_arrives(any_source: boolean; any_tag: boolean; source: source_t; tag: tag_t; handle: handle_t);
var e: event_t;
begin
  undefine e;
  e.kind := POST;
  e.any_source := any_source;
  e.any_tag := any_tag;
  if !any_source then e.source := source; end;
  if !any_tag then e.tag := tag; end;
  e.handle := handle;
  arrive(e);
end;

ruleset source: source_t; tag: tag_t do
  rule "header"
    !iterating & fifo_count < FIFO_DEPTH & fifo_count + waiting_count < IN_FLIGHT & any_header_free()
  ==>
  var e: event_t;
  begin
    undefine e;
    e.kind := HEADER;
    e.source := source;
    e.tag := tag;
    e.header := free_header();
    arrive(e);
  end;

  rule "post"
    !iterating & fifo_count < FIFO_DEPTH & fifo_count + waiting_count < IN_FLIGHT & any_handle_free()
  ==>
  begin
    post_arrives(false, false, source, tag, free_handle());
  end;
end;

ruleset source: source_t do
  rule "post any tag"
    TAGS > 1 & !iterating & fifo_count < FIFO_DEPTH & fifo_count + waiting_count < IN_FLIGHT & any_handle_free()
  ==>
  var tag: tag_t;
  begin
    undefine tag;
    post_arrives(false, true, source, tag, free_handle());
  end;
end;

ruleset tag: tag_t do
  rule "post any source"
    !iterating & fifo_count < FIFO_DEPTH & fifo_count + waiting_count < IN_FLIGHT & any_handle_free()
  ==>
  var source: source_t;
  begin
    undefine source;
    post_arrives(true, false, source, tag, free_handle());
  end;
end;

rule "post any source and tag"
  TAGS > 1 & !iterating & fifo_count < FIFO_DEPTH & fifo_count + waiting_count < IN_FLIGHT & any_handle_free()
==>
var source: source_t; tag: tag_t;
begin
  undefine source;
  undefine tag;
  post_arrives(true, true, source, tag, free_handle());
end;

-- A handle named only by cancels on their way belongs to no receive, so a
-- new post may take it.
ruleset source: source_t; tag: tag_t; handle: handle_t do
  rule "post reusing a handle"
    HANDLE_REUSE = 1 & !iterating & fifo_count < FIFO_DEPTH & fifo_count + waiting_count < IN_FLIGHT
    & !handle_posted(handle) & handle_cancelled(handle)
  ==>
  begin
    post_arrives(false, false, source, tag, handle);
  end;
end;

-- A cancel names a live handle or, through the first free one, none.
ruleset handle: handle_t do
  rule "cancel"
    !iterating & fifo_count < FIFO_DEPTH & fifo_count + waiting_count < IN_FLIGHT
    & (!handle_free(handle) | handle = free_handle())
  ==>
  var e: event_t;
  begin
    undefine e;
    e.kind := CANCEL;
    e.handle := handle;
    arrive(e);
  end;
end;

rule "resume"
  !iterating & fifo_count < FIFO_DEPTH & fifo_count + waiting_count < IN_FLIGHT
==>
var e: event_t;
begin
  undefine e;
  e.kind := RESUME;
  arrive(e);
end;


-- Loop iteration. C0 reads the match rows of the batch and the registered
-- state of the previous iteration. Landings, passes and scans go on until
-- the commit, which takes the longest prefix that keeps its results.

procedure end_iteration();
begin
  for i: slot_t do
    if window[i].used then window[i].seen := false; end;
  end;
  iterating := false;
  undefine sampled_batch;
  undefine sampled_waiting;
  undefine sampled_misses;
  undefine sampled_blocks_post;
  undefine sampled_takers;
  undefine sampled_may_reject;
  undefine sampled_overflow;
  undefine sampled_reject;
  undefine sampled_ram_empty;
  undefine sampled_stored;
  undefine sampled_posted;
  undefine sampled_filter;
  undefine sampled_near_full;
  undefine sampled_refill_room;
  undefine sampled_refill_free;
  undefine sampled_clear;
end;

-- Position 0 rules of commit_slow on the present state
function head_moves_slow(collision: boolean): boolean;
var
  e: event_t;
  waits: boolean;
  room: boolean;
  refill_room: boolean;
  near: boolean;
begin
  e := fifo[0];
  waits := waiting_count > 0;
  room := waiting_count < WAITING;
  refill_room := !window_full() & ram_count > 0 & refill_free();
  near := near_full() & VARIANT != FULL_CHECK_AT_SCAN_END;
  if e.kind = RESUME then
    return !waits | room;

  elsif e.kind = CANCEL then
    if waits & near then return false; end;
    if !none(handle_mask(e.handle)) then
      return !(VARIANT = CANCEL_WAITS & waits) | room;
    end;
    if !waits & ram_count = 0 then return true; end;
    return !refill_room & room;

  elsif e.kind = HEADER then
    if waits & ((overflow & header_waits_in_overflow(true, waiting_holds(POST) | waiting_holds(HEADER)))
                | (may_overflow(waiting_misses(), stored_count) & VARIANT != HITS_DURING_OVERFLOW_SEARCH)
                | near) then
      return false;
    end;
    if overflow | !none(any_key_mask(e.source, e.tag)) then return true; end;
    if waits | ram_count > 0 then return !refill_room & room; end;
    return true;

  else
    if waits | filter_reads(e, collision) | posted_count() = CAPACITY then return room; end;
    return true;
  end;
end;

-- Whether the head event commits or joins the queue. An iteration is
-- started only then, because one that takes nothing would hide a deadlock.
-- These are the position 0 rules of commit_batch on the present state.
function head_moves(collision: boolean): boolean;
var
  e: event_t;
  room: boolean;
  misses: waiting_count_t;
begin
  if POLICY = 1 then return head_moves_slow(collision); end;
  e := fifo[0];
  room := waiting_count < WAITING;
  misses := waiting_misses();
  if e.kind = RESUME then
    return waiting_count = 0 | room;

  elsif e.kind = CANCEL then
    if !none(handle_mask(e.handle)) then
      return !(VARIANT = CANCEL_WAITS & waiting_count > 0) | room;
    end;
    return (waiting_count = 0 & ram_count = 0) | room;

  elsif e.kind = HEADER then
    if may_overflow(misses, stored_count) & VARIANT != HITS_DURING_OVERFLOW_SEARCH then
      return false;
    end;
    if overflow then
      return !header_waits_in_overflow(waiting_count > 0,
                                       waiting_holds(POST) | waiting_holds(HEADER));
    end;
    if !none(any_key_mask(e.source, e.tag)) then return true; end;
    if may_overflow(misses, stored_count) then return false; end;
    return (waiting_count = 0 & ram_count = 0) | room;

  else
    if (waiting_holds(POST) | waiting_holds(RESUME)) & VARIANT != POST_PASSES_POST then
      return room;
    end;
    if reject then
      return waiting_count = 0 | room;
    end;
    if filter_reads(e, collision) then return room; end;
    if posted_count() = CAPACITY
       & (waiting_holds(HEADER) | waiting_holds(CANCEL)) & VARIANT != REJECT_WHILE_WAITING then
      return room;
    end;
    return true;
  end;
end;

-- While the RAM list was empty in C0, the posts of this batch that went to
-- the RAM tail (at index first and behind) can be taken through their
-- columns.
function batch_find_ram(source: source_t; tag: tag_t; first: list_count_t;
                        exclude: list_count_t): list_count_t;
var index: list_count_t;
begin
  index := CAPACITY;
  if sampled_ram_empty | VARIANT = BATCH_POSTS_PAST_RAM then
    for i: list_index_t do
      if index = CAPACITY & i >= first & i < ram_count & i != exclude then
        if receive_matches(ram[i], source, tag) then index := i; end;
      end;
    end;
  end;
  return index;
end;

procedure commit_batch();
var
  e: event_t;
  taken: fifo_count_t;
  headers: 0..BATCH_HEADERS;
  posts: 0..BATCH_POSTS;
  misses: 0..WAITING + BATCH;
  joined: fifo_count_t;
  stop: boolean;
  moved: boolean;
  missed: boolean;
  scanned: boolean;
  post_waits: boolean;
  appended: boolean;
  to_queue: boolean;
  first_pick: slot_mask_t;
  pick: slot_mask_t;
  first_index: list_count_t;
  taken_slots: slot_mask_t;
  taken_ram: array [list_index_t] of boolean;
  mask: slot_mask_t;
  index: list_count_t;
  k: waiting_count_t;
  r: receive_t;
  ram_base: list_count_t;
begin
  ram_base := ram_count;
  moved := exists i: slot_t do window[i].used & !window[i].seen end;
  taken := 0;
  headers := 0;
  posts := 0;
  misses := sampled_misses;
  joined := 0;
  stop := false;
  missed := false;
  scanned := false;
  post_waits := false;
  appended := false;
  first_index := CAPACITY;
  for i: slot_t do
    taken_slots[i] := false;
    first_pick[i] := false;
  end;
  for i: list_index_t do taken_ram[i] := false; end;

  -- cancel and resume
  if fifo[0].kind = CANCEL then
    e := fifo[0];
    mask := handle_mask(e.handle);
    for i: slot_t do
      if mask[i] & !window[i].seen then mask[i] := false; end;
    end;
    if !none(mask) & !(VARIANT = CANCEL_WAITS & sampled_waiting > 0) then
      taken_slots := mask;
      count_removal(waiting_count);
      finish(e, CANCEL_DONE);
      taken := 1;
    elsif none(mask) & !none(handle_mask(e.handle)) & VARIANT != LATE_SEARCH_START then
      -- landed since C0, so the RAM head is not where a search would start
      taken := 0;
    elsif none(mask) & sampled_waiting = 0 & sampled_ram_empty then
      finish(e, CANCEL_MISS);
      taken := 1;
    elsif sampled_waiting + joined < WAITING then
      waiting_push(e);
      taken := 1;
    end;

  elsif fifo[0].kind = RESUME then
    if sampled_waiting = 0 then
      overflow := false;
      reject := false;
      finish(fifo[0], RESUME_DONE);
      taken := 1;
    elsif sampled_waiting + joined < WAITING then
      waiting_push(fifo[0]);
      taken := 1;
    end;

  -- headers and posts
  else
    while !stop & taken < sampled_batch do
      e := fifo[taken];
      to_queue := false;

      if e.kind = CANCEL | e.kind = RESUME then
        stop := true;

      elsif e.kind = HEADER then
        -- header 1 excludes the pick of header 0, later ones lose to any
        -- earlier pick
        mask := key_mask(e.source, e.tag, true);
        if headers = 1 then
          for i: slot_t do
            if first_pick[i] then mask[i] := false; end;
          end;
        end;
        pick := first_of(mask);
        if headers = 1 then
          index := batch_find_ram(e.source, e.tag, ram_base, first_index);
        else
          index := batch_find_ram(e.source, e.tag, ram_base, CAPACITY);
        end;

        if headers = BATCH_HEADERS then
          stop := true;
        elsif may_overflow(misses, sampled_stored)
              & (VARIANT != HITS_DURING_OVERFLOW_SEARCH | (none(pick) & index = CAPACITY)) then
          -- a waiting miss may still overflow, and every later header must
          -- then overflow too
          stop := true;
        elsif sampled_overflow then
          if header_waits_in_overflow(sampled_waiting > 0 | joined > 0, sampled_may_reject | joined > 0) then
            stop := true;
          else
            finish_rejected(e, HEADER_OVERFLOW, waiting_count);
            headers := headers + 1;
            taken := taken + 1;
          end;
        elsif !none(pick) then
          if overlaps(pick, taken_slots) & VARIANT != LATER_HEADER_KEEPS_PICK then
            stop := true;
          else
            finish_receive(e, MATCH_ON_ARRIVAL, handle_of(pick));
            for i: slot_t do
              if pick[i] then taken_slots[i] := true; end;
            end;
            count_removal(waiting_count);
            if headers = 0 then first_pick := pick; end;
            headers := headers + 1;
            taken := taken + 1;
          end;
        elsif index < CAPACITY then
          if taken_ram[index] & VARIANT != LATER_HEADER_KEEPS_PICK then
            stop := true;
          else
            finish_receive(e, MATCH_ON_ARRIVAL, ram[index].handle);
            taken_ram[index] := true;
            count_removal(waiting_count);
            if headers = 0 then first_index := index; end;
            headers := headers + 1;
            taken := taken + 1;
          end;
        elsif !none(key_mask(e.source, e.tag, false)) & VARIANT != LATE_SEARCH_START then
          -- landed since C0, taken again in the next iteration
          stop := true;
        elsif VARIANT = LATER_POSTS_VISIBLE & taken + 1 < sampled_batch
              & fifo[taken + 1].kind = POST & sampled_waiting = 0 & sampled_ram_empty
              & post_matches(fifo[taken + 1], e.source, e.tag) then
          finish_receive(e, MATCH_ON_ARRIVAL, fifo[taken + 1].handle);
          stop := true;
        elsif sampled_waiting > 0 | joined > 0 | !sampled_ram_empty then
          if sampled_waiting + joined < WAITING then
            waiting_push(e);
            misses := misses + 1;
            joined := joined + 1;
            missed := true;
            headers := headers + 1;
            taken := taken + 1;
          else
            stop := true;
          end;
        else
          if stored_count < UNEXPECTED then
            append_message(stored, stored_count, message_of(e));
            finish(e, STORED);
          else
            finish_rejected(e, HEADER_OVERFLOW, waiting_count);
            overflow := true;
          end;
          taken := taken + 1;
          stop := true;
        end;

      else
        if posts = BATCH_POSTS then
          stop := true;
        elsif (missed & VARIANT != POST_BEHIND_MISS) | scanned then
          to_queue := true;
        elsif (sampled_blocks_post | post_waits) & VARIANT != POST_PASSES_POST then
          to_queue := true;
        elsif sampled_reject then
          if sampled_waiting > 0 | joined > 0 then
            to_queue := true;
          else
            finish_rejected(e, POST_REJECTED, waiting_count);
            posts := posts + 1;
            taken := taken + 1;
          end;
        elsif sampled_filter[taken] then
          to_queue := true;
          scanned := true;
        elsif sampled_posted = CAPACITY then
          if (sampled_takers | missed) & VARIANT != REJECT_WHILE_WAITING then
            to_queue := true;
          else
            finish_rejected(e, POST_REJECTED, waiting_count);
            reject := true;
            taken := taken + 1;
            stop := true;
          end;
        else
          -- the first post of the batch lands at once while the RAM list is
          -- empty, a later one goes to the RAM tail
          finish(e, POSTED);
          r := receive_of(e);
          if sampled_ram_empty & ram_count = 0 & !appended & !window_full() then
            k := WAITING;
            if VARIANT != LANDS_PAST_WAITING then k := taker(r, false); end;
            if k < WAITING then
              waiting_take_entry(k, r);
            else
              mask := free_slot();
              for i: slot_t do
                if mask[i] then place(i, r, true); end;
              end;
            end;
          else
            append_receive(ram, ram_count, r);
          end;
          appended := true;
          posts := posts + 1;
          taken := taken + 1;
        end;

        if to_queue then
          if sampled_waiting + joined < WAITING then
            waiting_push(e);
            joined := joined + 1;
            post_waits := true;
            posts := posts + 1;
            taken := taken + 1;
          else
            stop := true;
          end;
        end;
      end;
    end;
  end;

  if taken = 0 & !moved then
    error "an iteration that could move took nothing";
  end;

  for i: slot_t do
    if taken_slots[i] then window_clear(i); end;
  end;
  for i := CAPACITY - 1 to 0 by -1 do
    if taken_ram[i] then ram_remove(i); end;
  end;
  pop_events(taken);
  end_iteration();
end;

-- Commit with the slow-path queue. A deferred position goes to the queue
-- and does not cut the batch. Waiting means that the queue held an event
-- in C0 or that an earlier position was deferred.
procedure commit_slow();
var
  e: event_t;
  taken: fifo_count_t;
  headers: 0..BATCH_HEADERS;
  posts: 0..BATCH_POSTS;
  misses: 0..WAITING + BATCH;
  stop: boolean;
  moved: boolean;
  miss_stops: boolean;
  waits: boolean;
  deferred: boolean;
  deferred_header: boolean;
  deferred_post: fifo_count_t;
  hit_ahead: boolean;
  passes: boolean;
  appended: boolean;
  to_queue: boolean;
  first_pick: slot_mask_t;
  pick: slot_mask_t;
  first_index: list_count_t;
  taken_slots: slot_mask_t;
  taken_ram: array [list_index_t] of boolean;
  mask: slot_mask_t;
  index: list_count_t;
  r: receive_t;
  ram_base: list_count_t;
begin
  ram_base := ram_count;
  moved := exists i: slot_t do window[i].used & !window[i].seen end;
  miss_stops := (moved & VARIANT != LATE_SEARCH_START) | sampled_refill_room;
  taken := 0;
  headers := 0;
  posts := 0;
  misses := sampled_misses;
  stop := false;
  deferred := false;
  deferred_header := false;
  deferred_post := FIFO_DEPTH;
  hit_ahead := false;
  appended := false;
  first_index := CAPACITY;
  for i: slot_t do
    taken_slots[i] := false;
    first_pick[i] := false;
  end;
  for i: list_index_t do taken_ram[i] := false; end;

  -- cancel and resume
  if fifo[0].kind = CANCEL then
    e := fifo[0];
    mask := handle_mask(e.handle);
    for i: slot_t do
      if mask[i] & !window[i].seen then mask[i] := false; end;
    end;
    if sampled_waiting > 0 & sampled_near_full & VARIANT != FULL_CHECK_AT_SCAN_END then
      taken := 0;
    elsif !none(mask) & !(VARIANT = CANCEL_WAITS & sampled_waiting > 0) then
      taken_slots := mask;
      finish(e, CANCEL_DONE);
      taken := 1;
    elsif sampled_waiting = 0 & sampled_ram_empty then
      finish(e, CANCEL_MISS);
      taken := 1;
    elsif none(mask) & miss_stops then
      taken := 0;
    elsif sampled_waiting < WAITING then
      waiting_push(e);
      taken := 1;
    end;

  elsif fifo[0].kind = RESUME then
    if sampled_waiting = 0 then
      overflow := false;
      reject := false;
      finish(fifo[0], RESUME_DONE);
      taken := 1;
    elsif sampled_waiting < WAITING then
      waiting_push(fifo[0]);
      taken := 1;
    end;

  -- headers and posts
  else
    while !stop & taken < sampled_batch do
      e := fifo[taken];
      waits := sampled_waiting > 0 | deferred;
      to_queue := false;

      if e.kind = CANCEL | e.kind = RESUME then
        stop := true;

      elsif e.kind = HEADER then
        mask := key_mask(e.source, e.tag, true);
        if headers = 1 then
          for i: slot_t do
            if first_pick[i] then mask[i] := false; end;
          end;
        end;
        pick := first_of(mask);
        if headers = 1 then
          index := batch_find_ram(e.source, e.tag, ram_base, first_index);
        else
          index := batch_find_ram(e.source, e.tag, ram_base, CAPACITY);
        end;

        if headers = BATCH_HEADERS then
          stop := true;
        elsif waits & ((sampled_overflow & header_waits_in_overflow(true, sampled_may_reject | deferred))
                       | (may_overflow(misses, sampled_stored) & VARIANT != HITS_DURING_OVERFLOW_SEARCH)
                       | (sampled_near_full & VARIANT != FULL_CHECK_AT_SCAN_END)) then
          -- a waiting event may still end differently if this header passes it
          stop := true;
        elsif sampled_overflow then
          finish_rejected(e, HEADER_OVERFLOW, waiting_count);
          headers := headers + 1;
          taken := taken + 1;
        elsif !none(pick) then
          if overlaps(pick, taken_slots) & VARIANT != LATER_HEADER_KEEPS_PICK then
            stop := true;
          else
            finish_receive(e, MATCH_ON_ARRIVAL, handle_of(pick));
            for i: slot_t do
              if pick[i] then taken_slots[i] := true; end;
            end;
            if headers = 0 then first_pick := pick; end;
            hit_ahead := true;
            headers := headers + 1;
            taken := taken + 1;
          end;
        elsif index < CAPACITY then
          if taken_ram[index] & VARIANT != LATER_HEADER_KEEPS_PICK then
            stop := true;
          else
            finish_receive(e, MATCH_ON_ARRIVAL, ram[index].handle);
            taken_ram[index] := true;
            if headers = 0 then first_index := index; end;
            hit_ahead := true;
            headers := headers + 1;
            taken := taken + 1;
          end;
        elsif deferred_post < FIFO_DEPTH & post_matches(fifo[deferred_post], e.source, e.tag) then
          if VARIANT = TAKES_DEFERRED_POST then
            finish_receive(e, MATCH_ON_ARRIVAL, fifo[deferred_post].handle);
            headers := headers + 1;
            taken := taken + 1;
          else
            stop := true;
          end;
        elsif waits | !sampled_ram_empty then
          -- behind a hit of its batch a miss waits while refill is free,
          -- because the freed slot takes the RAM head next
          if miss_stops | deferred | sampled_waiting = WAITING
             | (waits & hit_ahead & sampled_refill_free & !sampled_ram_empty) then
            stop := true;
          else
            waiting_push(e);
            deferred := true;
            deferred_header := true;
            misses := misses + 1;
            headers := headers + 1;
            taken := taken + 1;
          end;
        else
          if stored_count < UNEXPECTED then
            append_message(stored, stored_count, message_of(e));
            finish(e, STORED);
          else
            finish_rejected(e, HEADER_OVERFLOW, waiting_count);
            overflow := true;
          end;
          taken := taken + 1;
          stop := true;
        end;

      else
        passes := sampled_clear[taken] & (!deferred | VARIANT = PASSES_BEHIND_DEFERRAL);
        if posts = BATCH_POSTS then
          stop := true;
        elsif (sampled_waiting > 0 | (deferred & !(VARIANT = POST_BEHIND_MISS & deferred_header))) & !passes then
          to_queue := true;
        elsif sampled_reject then
          finish_rejected(e, POST_REJECTED, waiting_count);
          posts := posts + 1;
          taken := taken + 1;
        elsif sampled_filter[taken] | sampled_posted = CAPACITY then
          to_queue := true;
        else
          finish(e, POSTED);
          r := receive_of(e);
          if sampled_ram_empty & ram_count = 0 & !appended & !window_full() then
            mask := free_slot();
            for i: slot_t do
              if mask[i] then place(i, r, true); end;
            end;
          else
            append_receive(ram, ram_count, r);
          end;
          appended := true;
          posts := posts + 1;
          taken := taken + 1;
        end;

        if to_queue then
          if deferred | sampled_waiting = WAITING then
            stop := true;
          else
            waiting_push(e);
            deferred := true;
            deferred_post := taken;
            posts := posts + 1;
            taken := taken + 1;
          end;
        end;
      end;
    end;
  end;

  if taken = 0 & !moved then
    error "an iteration that could move took nothing";
  end;

  for i: slot_t do
    if taken_slots[i] then window_clear(i); end;
  end;
  for i := CAPACITY - 1 to 0 by -1 do
    if taken_ram[i] then ram_remove(i); end;
  end;
  pop_events(taken);
  end_iteration();
end;

-- Only an entry landing between C0 and the commit changes what the commit
-- does, so an iteration is one step while nothing can land. Passes, scans,
-- the queue head and the search unit commute with it, because the commit
-- reads the queue room and the flags as registered in C0 and a waiting post
-- counts later removals either way. Arrivals wait for the commit.
-- The design lets posts pass a searching header only while the RAM list
-- holds 16 entries or more, which the model leaves to the choice of long.
ruleset collision: boolean; long: boolean do
  rule "compare"
    !iterating & fifo_count > 0 & head_moves(collision) & (long | POLICY = 1)
  ==>
  begin
    iterating := true;
    sampled_waiting := waiting_count;
    sampled_misses := waiting_misses();
    if POLICY = 1 then
      sampled_near_full := near_full();
      sampled_refill_free := refill_free();
      sampled_refill_room := !window_full() & ram_count > 0 & sampled_refill_free;
    else
      sampled_blocks_post := waiting_holds(POST) | waiting_holds(RESUME);
      sampled_takers := waiting_holds(HEADER) | waiting_holds(CANCEL);
    end;
    sampled_may_reject := waiting_holds(POST) | waiting_holds(HEADER);
    sampled_overflow := overflow;
    sampled_reject := reject;
    sampled_ram_empty := ram_count = 0;
    sampled_stored := stored_count;
    sampled_posted := posted_count();

    -- one event per batch near a full list, so the full check is exact
    if fifo_count < BATCH then
      sampled_batch := fifo_count;
    else
      sampled_batch := BATCH;
    end;
    if sampled_posted > CAPACITY - BATCH_POSTS & VARIANT != FULL_CHECK_FROM_PREVIOUS then
      sampled_batch := 1;
    end;

    -- with the slow-path queue only a post that nothing waits for, or one
    -- that passes the searching header, reads its filter
    for p: fifo_index_t do
      if p < sampled_batch & fifo[p].kind = POST then
        if POLICY = 1 then
          sampled_clear[p] := long & passable();
          if sampled_clear[p] then sampled_clear[p] := !search_takes(fifo[p]); end;
          if waiting_count = 0 | sampled_clear[p] then
            sampled_filter[p] := filter_reads(fifo[p], collision);
          end;
        else
          sampled_filter[p] := filter_reads(fifo[p], collision);
        end;
      end;
    end;
    for i: slot_t do
      if window[i].used then window[i].seen := true; end;
    end;

    if window_full() | (ram_count = 0 & !waiting_holds(POST)) then
      if POLICY = 1 then commit_slow(); else commit_batch(); end;
    end;
  end;
end;

rule "commit"
  iterating
==>
begin
  if POLICY = 1 then commit_slow(); else commit_batch(); end;
end;


-- Refill. With the stream pass the RAM head is offered to every waiting
-- miss and cancel, oldest first, and lands only if none of them takes it.
-- With the slow-path queue refill is held while a walker waits, except for
-- the entries that a lone walk has passed.

ruleset s: slot_t do
  rule "land"
    ram_count > 0 & !window[s].used
    & (POLICY = 0 | !walker_waiting(0) | VARIANT = REFILL_PAST_WALKER | passed_lands())
  ==>
  var k: waiting_count_t;
  begin
    k := WAITING;
    if VARIANT != LANDS_PAST_WAITING & POLICY = 0 then k := taker(ram[0], false); end;
    if k < WAITING then
      waiting_take(k, 0);
    else
      place(s, ram[0], false);
      ram_remove(0);
    end;
  end;
end;


-- Stream pass over the RAM list for the waiting misses and cancels that
-- have no post or resume ahead of them

function startable(k: waiting_index_t): boolean;
begin
  if k < waiting_count then
    if taker_kind(k) then
      if !waiting[k].in_pass then
        return !exists i: waiting_index_t do
          i < k & (waiting[i].event.kind = POST | waiting[i].event.kind = RESUME)
        end;
      end;
    end;
  end;
  return false;
end;

rule "pass start"
  POLICY = 0 & !pass_running & exists k: waiting_index_t do startable(k) end
==>
begin
  for k: waiting_index_t do
    if startable(k) then waiting[k].in_pass := true; end;
  end;
  pass_running := true;
  pass_position := 0;
  pass_end := ram_count;
end;

rule "pass step"
  pass_running & pass_position < pass_end & any_participant()
  & !(VARIANT = SEARCH_WAITS_FOR_LOOP & fifo_count > 0)
==>
var k: waiting_count_t;
begin
  k := taker(ram[pass_position], true);
  if k < WAITING then
    waiting_take(k, pass_position);
  else
    pass_position := pass_position + 1;
  end;
end;

-- Participants that found nothing complete in event order
rule "pass end"
  pass_running & (pass_position >= pass_end | !any_participant())
==>
var
  k: waiting_count_t;
  e: event_t;
  mask: slot_mask_t;
begin
  k := 0;
  while k < waiting_count do
    if participant(k) then
      e := waiting[k].event;
      if e.kind = HEADER then
        if stored_count < UNEXPECTED then
          append_message(stored, stored_count, message_of(e));
          finish(e, STORED);
        else
          finish_rejected(e, HEADER_OVERFLOW, k);
          overflow := true;
        end;
      else
        mask := handle_mask(e.handle);
        if VARIANT = CANCEL_WAITS & !none(mask) then
          for i: slot_t do
            if mask[i] then window_clear(i); end;
          end;
          count_removal(k);
          finish(e, CANCEL_DONE);
        else
          finish(e, CANCEL_MISS);
        end;
      end;
      waiting_remove(k);
    else
      k := k + 1;
    end;
  end;
  pass_running := false;
  pass_position := 0;
  pass_end := 0;
end;


-- Queue head: resumes and posts leave only from there

rule "resume leaves the queue"
  POLICY = 0 & waiting_count > 0 & waiting[0].event.kind = RESUME
==>
begin
  overflow := false;
  reject := false;
  finish(waiting[0].event, RESUME_DONE);
  waiting_remove(0);
end;

procedure settle_post();
var
  e: event_t;
  count: 0..2 * CAPACITY + WINDOW;
begin
  e := waiting[0].event;
  count := posted_count();
  if VARIANT != FULL_CHECK_AT_SCAN_END then
    count := count + waiting[0].removed_later;
  end;
  if count >= CAPACITY then
    finish_rejected(e, POST_REJECTED, 0);
    reject := true;
  else
    append_receive(ram, ram_count, receive_of(e));
    finish(e, POSTED);
  end;
  waiting_remove(0);
end;

ruleset collision: boolean do
  rule "post leaves the queue"
    POLICY = 0 & waiting_count > 0 & waiting[0].event.kind = POST & !scanning
  ==>
  begin
    if reject then
      finish_rejected(waiting[0].event, POST_REJECTED, 0);
      waiting_remove(0);
    elsif stored_match(waiting[0].event) | (collision & stored_count > 0) then
      scanning := true;
      scan_position := 0;
    else
      settle_post();
    end;
  end;
end;

rule "scan step"
  scanning & !(VARIANT = SEARCH_WAITS_FOR_LOOP & fifo_count > 0)
==>
var e: event_t;
begin
  e := waiting[0].event;
  if scan_position < stored_count then
    if post_matches(e, stored[scan_position].source, stored[scan_position].tag) then
      finish_message(e, stored[scan_position].header);
      remove_message(stored, stored_count, scan_position);
      waiting_remove(0);
      scanning := false;
      scan_position := 0;
    else
      scan_position := scan_position + 1;
    end;
  else
    scanning := false;
    scan_position := 0;
    settle_post();
  end;
end;


-- Search unit of the slow-path queue. A header or cancel at the queue head
-- walks the RAM list one entry per step. Between steps only three things
-- change that list: passed entries land from its head during a lone walk,
-- posts that pass a searching header go to its tail, and a header of a batch
-- may take a post of the same batch while the list was empty in C0. The
-- walk reads the list as it stands, so it compares every entry that was
-- there at its start and not yet landed.

rule "walk"
  walking()
==>
var e: event_t;
begin
  e := waiting[0].event;
  if walk_position < ram_count then
    if wants(0, ram[walk_position]) then
      if e.kind = HEADER then
        finish_receive(e, MATCH_ON_ARRIVAL, ram[walk_position].handle);
      else
        finish(e, CANCEL_DONE);
      end;
      ram_remove(walk_position);
      walk_position := 0;
      waiting_remove(0);
    else
      walk_position := walk_position + 1;
    end;
  else
    if e.kind = CANCEL then
      finish(e, CANCEL_MISS);
    elsif stored_count < UNEXPECTED then
      append_message(stored, stored_count, message_of(e));
      finish(e, STORED);
    else
      finish_rejected(e, HEADER_OVERFLOW, 0);
      overflow := true;
    end;
    walk_position := 0;
    waiting_remove(0);
  end;
end;

-- Every other queue head takes one step. Nothing else changes the
-- unexpected list meanwhile, because the loop stores headers only while
-- nothing waits. A post that it appends may land in the window before C1
-- of a running iteration only, and late stands for the cycles from C1 to
-- the commit.

procedure serve(late: boolean);
var
  e: event_t;
  found: boolean;
  message: stored_count_t;
  r: receive_t;
  mask: slot_mask_t;
begin
  e := waiting[0].event;
  found := false;
  message := 0;

  if e.kind = HEADER then
    finish_rejected(e, HEADER_OVERFLOW, 0);

  elsif e.kind = RESUME then
    overflow := false;
    reject := false;
    finish(e, RESUME_DONE);

  else
    for i: stored_index_t do
      if !found & i < stored_count then
        if post_matches(e, stored[i].source, stored[i].tag) then
          found := true;
          message := i;
        end;
      end;
    end;
    if reject then
      finish_rejected(e, POST_REJECTED, 0);
    elsif found then
      finish_message(e, stored[message].header);
      remove_message(stored, stored_count, message);
    elsif posted_count() >= CAPACITY then
      -- the purge walk finds no lost entry, because the model has no ECC
      finish_rejected(e, POST_REJECTED, 0);
      reject := true;
    else
      finish(e, POSTED);
      r := receive_of(e);
      if ram_count = 0 & !window_full() & !late
         & (!walker_waiting(1) | VARIANT = POST_LANDS_PAST_WALKER) then
        mask := free_slot();
        for i: slot_t do
          if mask[i] then place(i, r, false); end;
        end;
      else
        append_receive(ram, ram_count, r);
      end;
    end;
  end;
  waiting_remove(0);
end;

ruleset late: boolean do
  rule "search unit"
    POLICY = 1 & waiting_count > 0 & !walking() & (!late | iterating)
  ==>
  begin
    serve(late);
  end;
end;


-- Checks

invariant "posted handles unique"
  forall i: slot_t do forall j: slot_t do
    (i != j & window[i].used & window[j].used) -> window[i].handle != window[j].handle
  end end
  & forall i: slot_t do forall j: list_index_t do
    (window[i].used & j < ram_count) -> window[i].handle != ram[j].handle
  end end
  & forall i: list_index_t do forall j: list_index_t do
    (i < j & j < ram_count) -> ram[i].handle != ram[j].handle
  end end;

invariant "stored headers unique"
  forall i: stored_index_t do forall j: stored_index_t do
    (i < j & j < stored_count) -> stored[i].header != stored[j].header
  end end;

function same_receive(a: receive_t; b: receive_t): boolean;
begin
  if a.handle != b.handle | a.any_source != b.any_source | a.any_tag != b.any_tag then
    return false;
  end;
  if !a.any_source then
    if a.source != b.source then return false; end;
  end;
  if !a.any_tag then
    if a.tag != b.tag then return false; end;
  end;
  return true;
end;

-- Window entries in age order, then the RAM list, against the posted list
-- of the sequential matcher
function lists_agree(): boolean;
var live: slot_count_t;
begin
  if posted_count() != ref_posted_count | stored_count != ref_stored_count
     | overflow != ref_overflow | reject != ref_reject then
    return false;
  end;
  live := window_live();
  for i: slot_t do
    if window[i].used then
      if rank_of(i) >= live then return false; end;
      if !same_receive(window[i], ref_posted[rank_of(i)]) then return false; end;
      for j: slot_t do
        if j != i & window[j].used then
          if rank_of(j) = rank_of(i) then return false; end;
        end;
      end;
    end;
  end;
  for i: list_index_t do
    if i < ram_count then
      if !same_receive(ram[i], ref_posted[live + i]) then return false; end;
    end;
  end;
  for i: stored_index_t do
    if i < stored_count then
      if stored[i].header != ref_stored[i].header then return false; end;
    end;
  end;
  return true;
end;

invariant "idle engine holds the sequential matcher's lists"
  (fifo_count = 0 & waiting_count = 0 & !pass_running & !scanning & !iterating) -> lists_agree();


-- Deadlock. The verifier reports a state in which every enabled rule leaves
-- the state unchanged. An iteration starts only when its head event moves,
-- and it then takes an event unless an entry has landed since C0. Every
-- other engine rule lowers a well-founded measure (waiting events, then
-- pass and scan progress, then RAM entries), and new events never unblock
-- the head of the input FIFO. An engine that could not drain would
-- therefore reach such a state once its FIFO is full, so this check covers
-- "every state can reach an idle engine".
