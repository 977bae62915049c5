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

  WINDOW: 2;
  CAPACITY: 3;
  UNEXPECTED: 2;
  FIFO_DEPTH: 2;
  BATCH: 2;
  BATCH_HEADERS: 2;
  BATCH_POSTS: 2;
  HANDLES: 4;
  HEADERS: 4;

type
  source_t: scalarset(2);
  tag_t: scalarset(2);
  handle_t: scalarset(HANDLES);
  header_t: scalarset(HEADERS);

  kind_t: enum { HEADER, POST, CANCEL, RESUME };
  result_t: enum { MATCH_ON_ARRIVAL, MATCH_ON_POST, CANCEL_DONE, CANCEL_MISS,
                   POST_REJECTED, HEADER_OVERFLOW, RESUME_DONE, STORED, POSTED };
  search_t: enum { IDLE, DEEP_HEADER, DEEP_CANCEL, POST_SCAN };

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

  slot_t: 0..WINDOW - 1;
  slot_count_t: 0..WINDOW;
  window_t: array [slot_t] of receive_t;
  list_index_t: 0..CAPACITY - 1;
  list_count_t: 0..CAPACITY;
  list_t: array [list_index_t] of receive_t;
  stored_index_t: 0..UNEXPECTED - 1;
  stored_count_t: 0..UNEXPECTED;
  stored_t: array [stored_index_t] of message_t;
  fifo_index_t: 0..FIFO_DEPTH - 1;
  fifo_count_t: 0..FIFO_DEPTH;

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
  window: window_t;
  ram: list_t;
  ram_count: list_count_t;
  stored: stored_t;
  stored_count: stored_count_t;
  overflow: boolean;
  reject: boolean;

  -- search beside the loop
  search: search_t;
  search_event: event_t;
  search_position: list_count_t;
  search_full: boolean;

  -- loop iteration between compare (C0) and commit (C3)
  iterating: boolean;
  sampled_search: search_t;
  sampled_pending: boolean;
  sampled_overflow: boolean;
  sampled_reject: boolean;
  sampled_ram_empty: boolean;
  sampled_stored_full: boolean;
  sampled_collision: boolean;

  -- cancel held back in the CANCEL_WAITS fault
  parked: event_t;
  parked_used: boolean;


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

-- Type 5 and 6 completions must leave in event order among themselves, so
-- the loop may not return one while the pending search may still end in one.
procedure finish_rejected(e: event_t; result: result_t);
begin
  if search != IDLE then
    if search_event.expect = POST_REJECTED | search_event.expect = HEADER_OVERFLOW then
      error "type 5 or 6 completion ahead of an earlier one";
    end;
  end;
  finish(e, result);
end;

procedure finish_message(e: event_t; header: header_t);
begin
  finish(e, MATCH_ON_POST);
  if e.expect_header != header then
    error "post took another stored header than the sequential matcher";
  end;
end;


-- Window

function window_top(): slot_count_t;
var top: slot_count_t;
begin
  top := 0;
  for i: slot_t do
    if window[i].used then top := i + 1; end;
  end;
  return top;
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

function window_find(source: source_t; tag: tag_t): slot_count_t;
var slot: slot_count_t;
begin
  slot := WINDOW;
  for i: slot_t do
    if slot = WINDOW & window[i].used then
      if receive_matches(window[i], source, tag) then slot := i; end;
    end;
  end;
  return slot;
end;

function window_find_handle(handle: handle_t): slot_count_t;
var slot: slot_count_t;
begin
  slot := WINDOW;
  for i: slot_t do
    if slot = WINDOW & window[i].used then
      if window[i].handle = handle then slot := i; end;
    end;
  end;
  return slot;
end;

function seen_find(source: source_t; tag: tag_t): slot_count_t;
var slot: slot_count_t;
begin
  slot := WINDOW;
  for i: slot_t do
    if slot = WINDOW & window[i].used then
      if window[i].seen then
        if receive_matches(window[i], source, tag) then slot := i; end;
      end;
    end;
  end;
  return slot;
end;

function seen_find_handle(handle: handle_t): slot_count_t;
var slot: slot_count_t;
begin
  slot := WINDOW;
  for i: slot_t do
    if slot = WINDOW & window[i].used then
      if window[i].seen then
        if window[i].handle = handle then slot := i; end;
      end;
    end;
  end;
  return slot;
end;

-- An entry that refill or a scan has put in the window since C0
function landed(): boolean;
begin
  return exists i: slot_t do window[i].used & !window[i].seen end;
end;

procedure window_remove(slot: slot_t);
begin
  undefine window[slot];
  window[slot].used := false;
end;

function posted_count(): 0..CAPACITY + WINDOW;
begin
  return window_live() + ram_count;
end;

-- A new receive goes to the window top while the RAM list is empty,
-- otherwise to the RAM tail.
procedure post_append(r: receive_t);
var top: slot_count_t;
begin
  top := window_top();
  if ram_count = 0 & top < WINDOW then
    window[top] := r;
    window[top].seen := false;
  else
    append_receive(ram, ram_count, r);
  end;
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

function deep_search_pending(): boolean;
begin
  return search = DEEP_HEADER | search = DEEP_CANCEL;
end;

procedure start_search(kind: search_t; e: event_t);
begin
  search := kind;
  search_event := e;
  search_position := 0;
  search_full := posted_count() = CAPACITY;
end;

procedure end_search();
begin
  search := IDLE;
  undefine search_event;
  search_position := 0;
  search_full := false;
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


-- A handle or a header number is free again only after every event that
-- names it has completed in both matchers.

function handle_free(h: handle_t): boolean;
begin
  for i: list_index_t do
    if i < ref_posted_count then
      if ref_posted[i].handle = h then return false; end;
    end;
    if i < ram_count then
      if ram[i].handle = h then return false; end;
    end;
  end;
  for i: slot_t do
    if window[i].used then
      if window[i].handle = h then return false; end;
    end;
  end;
  for i: fifo_index_t do
    if i < fifo_count then
      if fifo[i].kind = POST | fifo[i].kind = CANCEL then
        if fifo[i].handle = h then return false; end;
      end;
    end;
  end;
  if search = POST_SCAN | search = DEEP_CANCEL then
    if search_event.handle = h then return false; end;
  end;
  if parked_used then
    if parked.handle = h then return false; end;
  end;
  return true;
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
  if search = DEEP_HEADER then
    if search_event.header = m then return false; end;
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
  undefine ram;
  ram_count := 0;
  undefine stored;
  stored_count := 0;
  overflow := false;
  reject := false;

  undefine search_event;
  end_search();
  undefine parked;
  parked_used := false;
  iterating := false;
  undefine sampled_search;
  undefine sampled_pending;
  undefine sampled_overflow;
  undefine sampled_reject;
  undefine sampled_ram_empty;
  undefine sampled_stored_full;
  undefine sampled_collision;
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

procedure post_arrives(any_source: boolean; any_tag: boolean; source: source_t; tag: tag_t);
var e: event_t;
begin
  undefine e;
  e.kind := POST;
  e.any_source := any_source;
  e.any_tag := any_tag;
  if !any_source then e.source := source; end;
  if !any_tag then e.tag := tag; end;
  e.handle := free_handle();
  arrive(e);
end;

ruleset source: source_t; tag: tag_t do
  rule "header"
    !iterating & fifo_count < FIFO_DEPTH & any_header_free()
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
    !iterating & fifo_count < FIFO_DEPTH & any_handle_free()
  ==>
  begin
    post_arrives(false, false, source, tag);
  end;
end;

ruleset source: source_t do
  rule "post any tag"
    !iterating & fifo_count < FIFO_DEPTH & any_handle_free()
  ==>
  var tag: tag_t;
  begin
    undefine tag;
    post_arrives(false, true, source, tag);
  end;
end;

ruleset tag: tag_t do
  rule "post any source"
    !iterating & fifo_count < FIFO_DEPTH & any_handle_free()
  ==>
  var source: source_t;
  begin
    undefine source;
    post_arrives(true, false, source, tag);
  end;
end;

rule "post any source and tag"
  !iterating & fifo_count < FIFO_DEPTH & any_handle_free()
==>
var source: source_t; tag: tag_t;
begin
  undefine source;
  undefine tag;
  post_arrives(true, true, source, tag);
end;

-- A cancel names a live handle or, through the first free one, none.
ruleset handle: handle_t do
  rule "cancel"
    !iterating & fifo_count < FIFO_DEPTH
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
  !iterating & fifo_count < FIFO_DEPTH
==>
var e: event_t;
begin
  undefine e;
  e.kind := RESUME;
  arrive(e);
end;


-- Loop iteration. C0 compares the batch with the window and samples the
-- search, the RAM list and the flags. Refill, compaction and the search go on
-- until C3, where the longest prefix commits.

procedure end_iteration();
begin
  for i: slot_t do
    if window[i].used then window[i].seen := false; end;
  end;
  iterating := false;
  undefine sampled_search;
  undefine sampled_pending;
  undefine sampled_overflow;
  undefine sampled_reject;
  undefine sampled_ram_empty;
  undefine sampled_stored_full;
  undefine sampled_collision;
end;

function scan_needed(e: event_t; collision: boolean; before: fifo_count_t): boolean;
begin
  -- A hash collision needs a stored header, so an empty list always reads zero.
  if (collision & stored_count > 0) | stored_match(e) then return true; end;
  for i: fifo_index_t do
    if i < before then
      if fifo[i].kind = HEADER then
        if post_matches(e, fifo[i].source, fifo[i].tag) then return true; end;
      end;
    end;
  end;
  return false;
end;

-- Whether the head event commits or launches. An iteration is started only
-- then, because one that takes nothing would hide a deadlock.
function head_moves(collision: boolean): boolean;
var e: event_t;
begin
  if search = IDLE & !parked_used then return true; end;
  e := fifo[0];
  if e.kind = RESUME then
    return false;
  elsif e.kind = CANCEL then
    return window_find_handle(e.handle) < WINDOW | (VARIANT = CANCEL_WAITS & !parked_used);
  elsif e.kind = POST then
    return VARIANT = POSTS_DURING_SEARCH & (reject | !scan_needed(e, collision, 0));
  elsif overflow then
    return VARIANT = OVERFLOW_DURING_SEARCH;
  elsif window_find(e.source, e.tag) < WINDOW then
    return !(search = DEEP_HEADER & stored_count = UNEXPECTED
             & VARIANT != HITS_DURING_OVERFLOW_SEARCH);
  else
    return false;
  end;
end;

-- While the RAM list was empty in C0, every RAM entry is a post of this batch
-- and can be taken through its column.
function batch_find_ram(source: source_t; tag: tag_t): list_count_t;
var index: list_count_t;
begin
  index := CAPACITY;
  if sampled_ram_empty then
    for i: list_index_t do
      if index = CAPACITY & i < ram_count then
        if receive_matches(ram[i], source, tag) then index := i; end;
      end;
    end;
  end;
  return index;
end;

procedure commit_batch();
var
  e: event_t;
  pending: boolean;
  moved: boolean;
  taken: fifo_count_t;
  headers: 0..BATCH_HEADERS;
  posts: 0..BATCH_POSTS;
  appended: boolean;
  stop: boolean;
  slot: slot_count_t;
  index: list_count_t;
begin
  pending := sampled_pending;
  moved := landed();
  taken := 0;
  headers := 0;
  posts := 0;
  appended := false;
  stop := false;

  if fifo[0].kind = RESUME then
    if !pending then
      overflow := false;
      reject := false;
      finish(fifo[0], RESUME_DONE);
      taken := 1;
    end;

  elsif fifo[0].kind = CANCEL then
    e := fifo[0];
    slot := seen_find_handle(e.handle);
    if slot < WINDOW then
      window_remove(slot);
      finish(e, CANCEL_DONE);
      taken := 1;
    elsif VARIANT = CANCEL_WAITS & pending then
      if !parked_used then
        parked := e;
        parked_used := true;
        taken := 1;
      end;
    elsif !pending then
      if sampled_ram_empty then
        finish(e, CANCEL_MISS);
        taken := 1;
      elsif !moved | VARIANT = LATE_SEARCH_START then
        start_search(DEEP_CANCEL, e);
        taken := 1;
      end;
    end;

  else
    while !stop & taken < fifo_count & taken < BATCH do
      e := fifo[taken];

      if e.kind = CANCEL | e.kind = RESUME then
        stop := true;

      elsif e.kind = HEADER then
        slot := seen_find(e.source, e.tag);
        index := batch_find_ram(e.source, e.tag);
        if headers = BATCH_HEADERS then
          stop := true;
        elsif sampled_overflow & pending & VARIANT != OVERFLOW_DURING_SEARCH then
          -- The search may still end in a type 5, which must leave first.
          stop := true;
        elsif sampled_overflow then
          finish_rejected(e, HEADER_OVERFLOW);
          headers := headers + 1;
          taken := taken + 1;
        elsif slot < WINDOW | index < CAPACITY then
          -- A searching header may still overflow the unexpected list, and
          -- every later header must then overflow too.
          if sampled_search = DEEP_HEADER & sampled_stored_full
             & VARIANT != HITS_DURING_OVERFLOW_SEARCH then
            stop := true;
          elsif slot < WINDOW then
            finish_receive(e, MATCH_ON_ARRIVAL, window[slot].handle);
            window_remove(slot);
            headers := headers + 1;
            taken := taken + 1;
          else
            finish_receive(e, MATCH_ON_ARRIVAL, ram[index].handle);
            remove_receive(ram, ram_count, index);
            headers := headers + 1;
            taken := taken + 1;
          end;
        elsif VARIANT = LATER_POSTS_VISIBLE & taken + 1 < fifo_count
              & taken + 1 < BATCH & fifo[taken + 1].kind = POST
              & !pending & sampled_ram_empty
              & post_matches(fifo[taken + 1], e.source, e.tag) then
          finish_receive(e, MATCH_ON_ARRIVAL, fifo[taken + 1].handle);
          stop := true;
        elsif pending then
          stop := true;
        elsif !sampled_ram_empty | ram_count > 0 then
          -- An entry that landed since C0 was the RAM head, which the search
          -- would skip, so the header is taken again instead.
          if !moved | VARIANT = LATE_SEARCH_START then
            start_search(DEEP_HEADER, e);
            taken := taken + 1;
          end;
          stop := true;
        elsif stored_count < UNEXPECTED then
          append_message(stored, stored_count, message_of(e));
          finish(e, STORED);
          taken := taken + 1;
          stop := true;
        else
          finish_rejected(e, HEADER_OVERFLOW);
          overflow := true;
          taken := taken + 1;
          stop := true;
        end;

      else
        if posts = BATCH_POSTS | (pending & VARIANT != POSTS_DURING_SEARCH) then
          stop := true;
        elsif sampled_reject then
          finish_rejected(e, POST_REJECTED);
          posts := posts + 1;
          taken := taken + 1;
        elsif scan_needed(e, sampled_collision, taken) then
          if !pending then
            start_search(POST_SCAN, e);
            taken := taken + 1;
          end;
          stop := true;
        elsif posted_count() = CAPACITY then
          finish_rejected(e, POST_REJECTED);
          reject := true;
          taken := taken + 1;
          stop := true;
        else
          -- The first post of the batch goes to the window top while the RAM
          -- list is empty, and every later one to the RAM append queue.
          slot := window_top();
          if sampled_ram_empty & ram_count = 0 & !appended & slot < WINDOW then
            window[slot] := receive_of(e);
            window[slot].seen := true;
          else
            append_receive(ram, ram_count, receive_of(e));
          end;
          appended := true;
          finish(e, POSTED);
          posts := posts + 1;
          taken := taken + 1;
        end;
      end;
    end;
  end;

  if taken = 0 & !moved then
    error "an iteration that could move took nothing";
  end;
  pop_events(taken);
  end_iteration();
end;

-- Only a refill landing between C0 and C3 changes what an iteration does, and
-- only when no search is pending. Other iterations are one step, because the
-- search and compaction commute with them.
ruleset collision: boolean do
  rule "compare"
    !iterating & fifo_count > 0 & head_moves(collision)
  ==>
  begin
    iterating := true;
    sampled_search := search;
    sampled_pending := search != IDLE | parked_used;
    sampled_overflow := overflow;
    sampled_reject := reject;
    sampled_ram_empty := ram_count = 0;
    sampled_stored_full := stored_count = UNEXPECTED;
    if stored_count > 0 then
      sampled_collision := collision;
    else
      sampled_collision := false;
    end;
    for i: slot_t do
      if window[i].used then window[i].seen := true; end;
    end;
    if sampled_pending | sampled_ram_empty then
      commit_batch();
    end;
  end;
end;

rule "commit"
  iterating
==>
begin
  commit_batch();
end;


-- Search beside the loop, one entry per cycle

rule "search step"
  search != IDLE
  & !(VARIANT = SEARCH_WAITS_FOR_LOOP & fifo_count > 0)
==>
var e: event_t;
begin
  e := search_event;

  if search = DEEP_HEADER then
    if search_position < ram_count then
      if receive_matches(ram[search_position], e.source, e.tag) then
        finish_receive(e, MATCH_ON_ARRIVAL, ram[search_position].handle);
        remove_receive(ram, ram_count, search_position);
        end_search();
      else
        search_position := search_position + 1;
      end;
    else
      if stored_count < UNEXPECTED then
        append_message(stored, stored_count, message_of(e));
        finish(e, STORED);
      else
        finish(e, HEADER_OVERFLOW);
        overflow := true;
      end;
      end_search();
    end;

  elsif search = DEEP_CANCEL then
    if search_position < ram_count then
      if ram[search_position].handle = e.handle then
        remove_receive(ram, ram_count, search_position);
        finish(e, CANCEL_DONE);
        end_search();
      else
        search_position := search_position + 1;
      end;
    else
      finish(e, CANCEL_MISS);
      end_search();
    end;

  else
    if search_position < stored_count then
      if post_matches(e, stored[search_position].source, stored[search_position].tag) then
        finish_message(e, stored[search_position].header);
        remove_message(stored, stored_count, search_position);
        end_search();
      else
        search_position := search_position + 1;
      end;
    else
      -- The list may have shrunk behind the scan through later window hits,
      -- so the room seen when the scan started decides.
      if (VARIANT = FULL_CHECK_AT_SCAN_END & posted_count() = CAPACITY)
         | (VARIANT != FULL_CHECK_AT_SCAN_END & search_full) then
        finish(e, POST_REJECTED);
        reject := true;
      else
        post_append(receive_of(e));
        finish(e, POSTED);
      end;
      end_search();
    end;
  end;
end;

rule "parked cancel"
  parked_used & search = IDLE & !iterating
==>
var slot: slot_count_t;
begin
  slot := window_find_handle(parked.handle);
  if slot < WINDOW then
    window_remove(slot);
    finish(parked, CANCEL_DONE);
  elsif ram_count = 0 then
    finish(parked, CANCEL_MISS);
  else
    start_search(DEEP_CANCEL, parked);
  end;
  undefine parked;
  parked_used := false;
end;


-- Window upkeep

rule "shift"
  exists i: slot_t do
    i < WINDOW - 1 & !window[i].used & window_top() > i + 1
  end
==>
var hole: slot_count_t;
begin
  hole := WINDOW;
  for i: slot_t do
    if hole = WINDOW & !window[i].used then hole := i; end;
  end;
  for i: slot_t do
    if i >= hole & i < WINDOW - 1 then
      window[i] := window[i + 1];
    end;
  end;
  undefine window[WINDOW - 1];
  window[WINDOW - 1].used := false;
end;

rule "refill"
  ram_count > 0 & window_top() < WINDOW
  & !deep_search_pending()
==>
var top: slot_count_t;
begin
  top := window_top();
  window[top] := ram[0];
  window[top].seen := false;
  remove_receive(ram, ram_count, 0);
end;


-- Checks

invariant "posted handles unique"
  forall i: slot_t do forall j: slot_t do
    (i < j & window[i].used & window[j].used) -> window[i].handle != window[j].handle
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

function lists_agree(): boolean;
var
  position: 0..CAPACITY + WINDOW;
begin
  if posted_count() != ref_posted_count | stored_count != ref_stored_count
     | overflow != ref_overflow | reject != ref_reject then
    return false;
  end;
  position := 0;
  for i: slot_t do
    if window[i].used then
      if !same_receive(window[i], ref_posted[position]) then return false; end;
      position := position + 1;
    end;
  end;
  for i: list_index_t do
    if i < ram_count then
      if !same_receive(ram[i], ref_posted[position]) then return false; end;
      position := position + 1;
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
  (fifo_count = 0 & search = IDLE & !parked_used & !iterating) -> lists_agree();


-- Deadlock. The verifier reports a state in which every enabled rule leaves
-- the state unchanged. An iteration starts only when its head event moves,
-- and it then takes an event unless a refill has landed. Every other rule
-- that changes the state lowers a well-founded measure (events waiting, then
-- search progress, then RAM entries, then window holes), and new events never
-- unblock the head of the input FIFO. An engine that could not drain would
-- therefore reach such a state once its FIFO is full, so this check covers
-- "every state can reach an idle engine".
