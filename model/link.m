-- Inbound link from the ASIC replay buffer to the dispatcher

const
  -- Planted faults, selected by make model. 0 is the design.
  VARIANT: 0;
  TAKES_LATER_FRAME: 1;
  NO_REPLAY_TIMER: 2;
  ONE_SIDED_FLUSH: 3;

  -- A frame outside the window around E never comes from the ASIC, so the
  -- model reports it. With 0 it is dropped as a loss, as the dispatcher does.
  OUT_OF_WINDOW_IS_ERROR: 1;

  -- A window of an eighth of the sequence space, as on the real link
  -- (512 of 4,096). The R1 runs widen the window.
  SEQUENCES: 16;
  WINDOW: 2;
  LINK_FRAMES: 2;
  CONTROL_FRAMES: 1;
  CROSSING: 2;

type
  -- Sequences are kept modulo twice the space, relative to the dispatcher's
  -- expected sequence E, and the link carries them modulo the space. The
  -- extra bit tells a frame from the one a whole space older, which the
  -- hardware cannot do, so it is used only by the checks. Every stored
  -- value moves down by one whenever E advances.
  id_t: 0..2 * SEQUENCES - 1;
  distance_t: 0..SEQUENCES - 1;
  frame_kind_t: enum { DATA, CORRUPT, TRAINING };

  frame_t: record
    kind: frame_kind_t;
    id: id_t;
  end;

  control_t: record
    acknowledge: id_t;
    request: boolean;
    expected: id_t;
    trained: boolean;
  end;

  pointer_t: 0..2 * CROSSING - 1;
  slot_t: 0..CROSSING - 1;

var
  -- ASIC transmitter. The acknowledge and the transmit pointer are kept as
  -- distances back from the next new frame, modulo the space as in hardware.
  next_id: id_t;
  unacknowledged: distance_t;
  replay: distance_t;
  asic_training: boolean;

  link: array [0..LINK_FRAMES - 1] of frame_t;
  link_count: 0..LINK_FRAMES;

  -- link receiver and crossing FIFO
  rx_trained: boolean;
  crossing: array [slot_t] of frame_t;
  write_pointer: pointer_t;
  read_pointer: pointer_t;
  flush: boolean;

  -- dispatcher, with E at zero and the buffered frames just before it
  buffered: 0..WINDOW;
  waiting: boolean;
  delivered: boolean;

  -- faults have stopped for good
  quiet: boolean;

  control: array [0..CONTROL_FRAMES - 1] of control_t;
  control_count: 0..CONTROL_FRAMES;


function sequence(id: id_t): distance_t;
begin
  return id % SEQUENCES;
end;

function modulo_space(value: -4 * SEQUENCES..4 * SEQUENCES): distance_t;
begin
  return (value + 4 * SEQUENCES) % SEQUENCES;
end;

function modulo_ids(value: -4 * SEQUENCES..4 * SEQUENCES): id_t;
begin
  return (value + 4 * SEQUENCES) % (2 * SEQUENCES);
end;

-- E advances, so every stored sequence moves down by one
procedure rebase();
begin
  next_id := modulo_ids(next_id - 1);
  for i := 0 to LINK_FRAMES - 1 do
    if i < link_count & link[i].kind = DATA then
      link[i].id := modulo_ids(link[i].id - 1);
    end;
  end;
  for i: slot_t do
    if !isundefined(crossing[i].kind) then
      if crossing[i].kind = DATA then
        crossing[i].id := modulo_ids(crossing[i].id - 1);
      end;
    end;
  end;
  for i := 0 to CONTROL_FRAMES - 1 do
    if i < control_count then
      control[i].acknowledge := modulo_ids(control[i].acknowledge - 1);
      control[i].expected := modulo_ids(control[i].expected - 1);
    end;
  end;
end;

procedure link_push(f: frame_t);
begin
  link[link_count] := f;
  link_count := link_count + 1;
end;

procedure link_pop();
begin
  for i := 0 to LINK_FRAMES - 1 do
    if i + 1 < LINK_FRAMES then link[i] := link[i + 1]; end;
  end;
  undefine link[LINK_FRAMES - 1];
  link_count := link_count - 1;
end;

procedure control_pop();
begin
  for i := 0 to CONTROL_FRAMES - 1 do
    if i + 1 < CONTROL_FRAMES then control[i] := control[i + 1]; end;
  end;
  undefine control[CONTROL_FRAMES - 1];
  control_count := control_count - 1;
end;

function crossing_count(): 0..2 * CROSSING - 1;
begin
  return (write_pointer - read_pointer + 2 * CROSSING) % (2 * CROSSING);
end;


startstate
begin
  next_id := 0;
  unacknowledged := 0;
  replay := 0;
  asic_training := false;
  undefine link;
  link_count := 0;
  rx_trained := true;
  undefine crossing;
  if VARIANT = ONE_SIDED_FLUSH then
    -- power-up contents of the FIFO memory, read only through a stale pointer
    for i: slot_t do
      undefine crossing[i].id;
      crossing[i].kind := CORRUPT;
    end;
  end;
  write_pointer := 0;
  read_pointer := 0;
  flush := false;
  buffered := 0;
  waiting := false;
  delivered := false;
  quiet := false;
  undefine control;
  control_count := 0;
end;


-- ASIC

rule "send"
  !asic_training & link_count < LINK_FRAMES & (replay > 0 | unacknowledged < WINDOW)
==>
var f: frame_t;
begin
  f.kind := DATA;
  if replay > 0 then
    f.id := modulo_ids(next_id - replay);
    replay := replay - 1;
  else
    f.id := next_id;
    next_id := modulo_ids(next_id + 1);
    unacknowledged := modulo_space(unacknowledged + 1);
  end;
  link_push(f);
end;

rule "send training"
  asic_training & link_count < LINK_FRAMES
==>
var f: frame_t;
begin
  undefine f;
  f.kind := TRAINING;
  link_push(f);
end;

rule "replay timer"
  VARIANT != NO_REPLAY_TIMER & !asic_training & unacknowledged > 0
==>
begin
  replay := unacknowledged;
end;

rule "control received"
  control_count > 0
==>
var
  c: control_t;
  back: distance_t;
begin
  c := control[0];
  control_pop();

  back := modulo_space(next_id - c.acknowledge);
  if back > unacknowledged then
    error "acknowledge outside the unacknowledged frames";
  end;
  unacknowledged := back;
  if replay > unacknowledged then replay := unacknowledged; end;

  if !c.trained then
    asic_training := true;
    replay := 0;
  elsif asic_training then
    asic_training := false;
    replay := unacknowledged;
  elsif c.request then
    back := modulo_space(next_id - c.expected);
    if back > unacknowledged then
      error "replay request outside the unacknowledged frames";
    end;
    replay := back;
  end;
end;


-- Link faults

rule "frame lost"
  !quiet & link_count > 0
==>
begin
  link_pop();
end;

rule "frame corrupted"
  !quiet & link_count > 0 & link[0].kind = DATA
==>
begin
  undefine link[0].id;
  link[0].kind := CORRUPT;
end;

rule "control frame lost"
  !quiet & control_count > 0
==>
begin
  control_pop();
end;


-- Link receiver

rule "receive frame"
  link_count > 0 & (!rx_trained | link[0].kind = TRAINING
                    | (!flush & crossing_count() < CROSSING))
==>
var f: frame_t;
begin
  f := link[0];
  link_pop();
  if !rx_trained then
    if f.kind = TRAINING then rx_trained := true; end;
  elsif f.kind != TRAINING then
    crossing[write_pointer % CROSSING] := f;
    write_pointer := (write_pointer + 1) % (2 * CROSSING);
  end;
end;

-- Four CRC errors within 1 us or a broken frame-lane pattern
rule "alignment lost"
  !quiet & rx_trained
==>
begin
  rx_trained := false;
end;

-- Also a loss of the forwarded clock
rule "rx reset"
  !quiet
==>
begin
  rx_trained := false;
  write_pointer := 0;
  if VARIANT != ONE_SIDED_FLUSH then
    flush := true;
  end;
end;


-- Dispatcher

rule "flush crossing"
  flush
==>
begin
  read_pointer := 0;
  undefine crossing;
  flush := false;
end;

rule "dispatch"
  !flush & crossing_count() > 0
==>
var
  f: frame_t;
  slot: slot_t;
  s: distance_t;
begin
  slot := read_pointer % CROSSING;
  f := crossing[slot];
  if VARIANT != ONE_SIDED_FLUSH then
    undefine crossing[slot];
  end;
  read_pointer := (read_pointer + 1) % (2 * CROSSING);

  if f.kind = CORRUPT then
    waiting := true;
  else
    s := sequence(f.id);
    if s = 0 | (VARIANT = TAKES_LATER_FRAME & !waiting & s < WINDOW) then
      if s != 0 then
        error "a record was skipped: a frame after E was taken";
      end;
      if f.id != 0 then
        error "a frame a whole sequence space old was taken as E";
      end;
      if buffered = WINDOW then
        error "input buffer overflow";
      end;
      buffered := buffered + 1;
      waiting := false;
      rebase();
    elsif s >= SEQUENCES - WINDOW then
      -- duplicate
    elsif s < WINDOW then
      waiting := true;
    elsif OUT_OF_WINDOW_IS_ERROR = 1 then
      error "frame sequence outside every window around E";
    else
      waiting := true;
    end;
  end;
end;

rule "deliver"
  buffered > 0
==>
begin
  buffered := buffered - 1;
  delivered := !delivered;
end;

-- Carries the acknowledge, the replay request while waiting for E, and the
-- training state. Sent at any time, so also at once after a loss.
rule "send control"
  control_count < CONTROL_FRAMES
==>
var c: control_t;
begin
  c.acknowledge := modulo_ids(0 - buffered);
  c.request := waiting;
  c.expected := 0;
  c.trained := rx_trained;
  control[control_count] := c;
  control_count := control_count + 1;
end;


-- Checks

invariant "ASIC window"
  unacknowledged <= WINDOW & replay <= unacknowledged;

-- Progress. Faults can stop in any state, and from then on the link must
-- keep delivering, so the toggle must be able to reach both values.

rule "faults stop"
  !quiet
==>
begin
  quiet := true;
end;

liveness "records keep reaching the engines once faults stop (even)"
  !quiet | !delivered;

liveness "records keep reaching the engines once faults stop (odd)"
  !quiet | delivered;
