-- Connection protocol model

const
  SEQUENCE_SIZE: 16;
  HALF_SEQUENCE: 8;
  WINDOW: 7;
  ORIGIN: 12;
  LENGTH_MAX: 3;
  RING_SLOTS: 3;
  BLOCKS: 2;
  PEER_RUNS: 3;
  BUFFERS: 4;
  RESEND_DEPTH: 1;
  COMPLETION_DEPTH: 4;

  -- Set these false to see the first plan's fence, appends that outlive a
  -- close, and a lost resend that no ACK repeats
  FENCE_ORDERED: true;
  STALE_MARKING: true;
  PROBE: true;

type
  sequence_t: 0..SEQUENCE_SIZE-1;
  offset_t: 0..HALF_SEQUENCE-1;
  length_t: 1..LENGTH_MAX;
  mask_t: 0..7;
  slot_t: 0..RING_SLOTS-1;
  block_index_t: 0..BLOCKS-1;
  run_t: 0..PEER_RUNS;

  -- The command ID is the start of the command's first PDU
  record_t: record
    start: sequence_t;
    length: length_t;
    last: boolean;
    command: sequence_t;
  end;

  block_t: record
    left: sequence_t;
    right: sequence_t;
  end;

  -- Time since the connection's last resend against HOLDOFF
  holdoff_t: enum { PASSED, RUNNING };

  hole_t: record
    present: boolean;
    start: sequence_t;
    finish: sequence_t;
  end;

  state_word_t: record
    open: boolean;
    cumulative_ack: sequence_t;
    block_count: 0..BLOCKS;
    block: array[block_index_t] of block_t;
    tail: slot_t;
    used: 0..RING_SLOTS;
    resent: array[slot_t] of boolean;
    holdoff: holdoff_t;
  end;

  search_hole_t: record
    hit: boolean;
    target: record_t;
  end;

  completion_kind_t: enum { COMPLETION, OPEN_RESPONSE, CLOSE_RESPONSE };

  -- Holes and resends still ahead of a completion stand for the fence counters
  completion_t: record
    kind: completion_kind_t;
    command: sequence_t;
    holes_ahead: 0..BLOCKS+RESEND_DEPTH;
    resends_ahead: 0..RESEND_DEPTH;
  end;

  buffer_t: record
    allocated: boolean;
    length: length_t;
    last: boolean;
    command: sequence_t;
  end;

  host_phase_t: enum { CLOSED, OPENING, OPEN, CLOSING };

  mark_t: array[offset_t] of boolean;

var
  -- engine
  state: state_word_t;
  ring: array[slot_t] of record_t;
  -- One append on its way to the slice, stale once a close or open has passed it
  append_path: record
    full: boolean;
    stale: boolean;
    entry: record_t;
  end;
  config_queue: record
    full: boolean;
    close: boolean;
    initial: sequence_t;
  end;
  search: record
    count: 0..BLOCKS;
    hole: array[block_index_t] of search_hole_t;
    previous_valid: boolean;
    previous: sequence_t;
  end;
  resend_queue: record
    count: 0..RESEND_DEPTH;
    entry: array[0..RESEND_DEPTH-1] of record_t;
  end;
  completion_queue: record
    count: 0..COMPLETION_DEPTH;
    entry: array[0..COMPLETION_DEPTH-1] of completion_t;
  end;

  -- framer, host buffers, peer and host
  framer: record
    next: sequence_t;
    command: sequence_t;
    partial: boolean;
  end;
  buffer: array[sequence_t] of buffer_t;
  buffer_count: 0..BUFFERS;
  peer: record
    cumulative_ack: sequence_t;
    received: array[sequence_t] of boolean;
    ack_due: boolean;
  end;
  host: record
    phase: host_phase_t;
    abort: boolean;
  end;

-- Sequence arithmetic
function distance(later_value: sequence_t; earlier_value: sequence_t): sequence_t;
begin
  return (later_value + SEQUENCE_SIZE - earlier_value) % SEQUENCE_SIZE;
end;

function later(b: sequence_t; a: sequence_t): boolean;
var d: sequence_t;
begin
  d := distance(b, a);
  return d >= 1 & d <= HALF_SEQUENCE - 1;
end;

function advance(a: sequence_t; n: 0..HALF_SEQUENCE): sequence_t;
begin
  return (a + n) % SEQUENCE_SIZE;
end;

function record_end(r: record_t): sequence_t;
begin
  return advance(r.start, r.length);
end;

function holds(r: record_t; s: sequence_t): boolean;
begin
  return distance(s, r.start) < r.length;
end;

function mask_fits(mask: mask_t; length: length_t): boolean;
begin
  if length = 1 then
    return mask < 2;
  elsif length = 2 then
    return mask < 4;
  else
    return true;
  endif;
end;

function full_mask(length: length_t): mask_t;
begin
  if length = 1 then
    return 1;
  elsif length = 2 then
    return 3;
  else
    return 7;
  endif;
end;

-- Fence
function fence_open(e: completion_t): boolean;
begin
  return e.holes_ahead = 0 & e.resends_ahead = 0;
end;

procedure search_hole(resend: boolean);
begin
  for i: 0..COMPLETION_DEPTH-1 do
    if i < completion_queue.count then
      if FENCE_ORDERED then
        if completion_queue.entry[i].holes_ahead > 0 then
          completion_queue.entry[i].holes_ahead := completion_queue.entry[i].holes_ahead - 1;
          if completion_queue.entry[i].holes_ahead = 0 then
            completion_queue.entry[i].resends_ahead := resend_queue.count;
          endif;
        endif;
      elsif !resend & completion_queue.entry[i].holes_ahead > 0 then
        completion_queue.entry[i].holes_ahead := completion_queue.entry[i].holes_ahead - 1;
      endif;
    endif;
  end;
end;

procedure finish_resend();
begin
  for i: 0..COMPLETION_DEPTH-1 do
    if i < completion_queue.count then
      if FENCE_ORDERED then
        if completion_queue.entry[i].holes_ahead = 0 & completion_queue.entry[i].resends_ahead > 0 then
          completion_queue.entry[i].resends_ahead := completion_queue.entry[i].resends_ahead - 1;
        endif;
      elsif completion_queue.entry[i].holes_ahead > 0 then
        completion_queue.entry[i].holes_ahead := completion_queue.entry[i].holes_ahead - 1;
      endif;
    endif;
  end;
end;

procedure push_completion(kind: completion_kind_t; command: sequence_t);
var e: completion_t;
begin
  assert completion_queue.count < COMPLETION_DEPTH "completion queue overflow";
  e.kind := kind;
  e.command := command;
  if FENCE_ORDERED then
    e.holes_ahead := search.count;
    if search.count = 0 then
      e.resends_ahead := resend_queue.count;
    else
      e.resends_ahead := 0;
    endif;
  else
    e.holes_ahead := search.count + resend_queue.count;
    e.resends_ahead := 0;
  endif;
  completion_queue.entry[completion_queue.count] := e;
  completion_queue.count := completion_queue.count + 1;
end;

-- Peer receive state
procedure peer_advance();
begin
  while peer.received[peer.cumulative_ack] do
    peer.received[peer.cumulative_ack] := false;
    peer.cumulative_ack := advance(peer.cumulative_ack, 1);
  end;
end;

function bit(mask: mask_t; i: 0..LENGTH_MAX-1): boolean;
begin
  if i = 0 then
    return mask % 2 = 1;
  elsif i = 1 then
    return (mask / 2) % 2 = 1;
  else
    return (mask / 4) % 2 = 1;
  endif;
end;

procedure deliver(start: sequence_t; length: length_t; mask: mask_t);
var s: sequence_t;
begin
  if mask != 0 then
    peer.ack_due := true;
  endif;
  for i: 0..LENGTH_MAX-1 do
    if i < length & bit(mask, i) then
      s := advance(start, i);
      if later(s, peer.cumulative_ack) | s = peer.cumulative_ack then
        peer.received[s] := true;
      endif;
    endif;
  end;
  peer_advance();
end;

-- Maximal received runs above the peer's cumulative ACK
function peer_run_count(): run_t;
var n: run_t;
    inside: boolean;
    s: sequence_t;
begin
  n := 0;
  inside := false;
  for o: offset_t do
    s := advance(peer.cumulative_ack, o);
    if peer.received[s] & !inside then
      n := n + 1;
      inside := true;
    elsif !peer.received[s] then
      inside := false;
    endif;
  end;
  return n;
end;

function peer_run(k: run_t): block_t;
var n: run_t;
    inside: boolean;
    s: sequence_t;
    b: block_t;
begin
  n := 0;
  inside := false;
  undefine b;
  for o: offset_t do
    s := advance(peer.cumulative_ack, o);
    if peer.received[s] & !inside then
      n := n + 1;
      inside := true;
      if n = k then
        b.left := s;
      endif;
    elsif !peer.received[s] & inside then
      inside := false;
      if n = k then
        b.right := s;
      endif;
    endif;
  end;
  assert !inside "peer window wider than half the sequence space";
  return b;
end;

-- Transmit side probes a connection with data outstanding, and the peer answers
function probe_allowed(): boolean;
begin
  return PROBE & (host.phase = OPEN | host.phase = CLOSING) & buffer_count > 0;
end;

-- Oldest byte that a host buffer still holds
function window_base(): sequence_t;
var base: sequence_t;
begin
  base := framer.next;
  for s: sequence_t do
    if buffer[s].allocated then
      if distance(framer.next, s) > distance(framer.next, base) then
        base := s;
      endif;
    endif;
  end;
  return base;
end;

-- Rotate every sequence number so that the window starts at ORIGIN
function rotate(a: sequence_t; d: sequence_t): sequence_t;
begin
  return (a + d) % SEQUENCE_SIZE;
end;

procedure rotate_record(var r: record_t; d: sequence_t);
begin
  r.start := rotate(r.start, d);
  r.command := rotate(r.command, d);
end;

procedure normalize();
var d: sequence_t;
    moved_buffer: array[sequence_t] of buffer_t;
    moved_received: array[sequence_t] of boolean;
begin
  -- Forget the ACK that a segment drew where a probe can draw one anyway, which
  -- removes states that differ only in it
  if probe_allowed() then
    peer.ack_due := false;
  endif;

  d := (ORIGIN + SEQUENCE_SIZE - window_base()) % SEQUENCE_SIZE;
  if d = 0 then
    return;
  endif;

  -- Rotate the engine
  if state.open then
    state.cumulative_ack := rotate(state.cumulative_ack, d);
    for j: block_index_t do
      if j < state.block_count then
        state.block[j].left := rotate(state.block[j].left, d);
        state.block[j].right := rotate(state.block[j].right, d);
      endif;
    end;
  endif;
  for k: slot_t do
    if !isundefined(ring[k].start) then
      rotate_record(ring[k], d);
    endif;
  end;
  if append_path.full then
    rotate_record(append_path.entry, d);
  endif;
  if config_queue.full then
    if !config_queue.close then
      config_queue.initial := rotate(config_queue.initial, d);
    endif;
  endif;
  for i: block_index_t do
    if i < search.count then
      if search.hole[i].hit then
        rotate_record(search.hole[i].target, d);
      endif;
    endif;
  end;
  if search.previous_valid then
    search.previous := rotate(search.previous, d);
  endif;
  for i: 0..RESEND_DEPTH-1 do
    if i < resend_queue.count then
      rotate_record(resend_queue.entry[i], d);
    endif;
  end;
  for i: 0..COMPLETION_DEPTH-1 do
    if i < completion_queue.count then
      if completion_queue.entry[i].kind = COMPLETION then
        completion_queue.entry[i].command := rotate(completion_queue.entry[i].command, d);
      endif;
    endif;
  end;

  -- Rotate the framer, the host buffers and the peer
  framer.next := rotate(framer.next, d);
  if framer.partial then
    framer.command := rotate(framer.command, d);
  endif;
  for s: sequence_t do
    moved_buffer[rotate(s, d)] := buffer[s];
    if buffer[s].allocated then
      moved_buffer[rotate(s, d)].command := rotate(buffer[s].command, d);
    endif;
    moved_received[rotate(s, d)] := peer.received[s];
  end;
  buffer := moved_buffer;
  peer.received := moved_received;
  peer.cumulative_ack := rotate(peer.cumulative_ack, d);
end;

-- Holes of a state word
function hole_of(w: state_word_t; j: block_index_t): hole_t;
var h: hole_t;
begin
  undefine h;
  h.present := false;
  if j < w.block_count then
    if j = 0 then
      h.start := w.cumulative_ack;
    else
      h.start := w.block[j - 1].right;
    endif;
    h.finish := w.block[j].left;
    h.present := h.start != h.finish;
  endif;
  if !h.present then
    undefine h.start;
    undefine h.finish;
  endif;
  return h;
end;

-- Ring slots between tail and tail plus used
function live_slot(w: state_word_t; k: slot_t): boolean;
begin
  for i: slot_t do
    if i < w.used & (w.tail + i) % RING_SLOTS = k then
      return true;
    endif;
  end;
  return false;
end;

function any_resent(w: state_word_t): boolean;
begin
  for k: slot_t do
    if w.resent[k] then
      return true;
    endif;
  end;
  return false;
end;

-- Mark a block clipped to the new cumulative ACK
procedure mark_block(var mark: mark_t; b: block_t; base: sequence_t);
var low: offset_t;
    high: sequence_t;
begin
  if later(b.right, base) then
    if later(b.left, base) then
      low := distance(b.left, base);
    else
      low := 0;
    endif;
    high := distance(b.right, base);
    assert high < HALF_SEQUENCE "block beyond the window";
    for o: offset_t do
      if o >= low & o < high then
        mark[o] := true;
      endif;
    end;
  endif;
end;

function search_holds(command: sequence_t): boolean;
begin
  for i: block_index_t do
    if i < search.count then
      if search.hole[i].hit then
        if search.hole[i].target.command = command then
          return true;
        endif;
      endif;
    endif;
  end;
  for i: 0..RESEND_DEPTH-1 do
    if i < resend_queue.count then
      if resend_queue.entry[i].command = command then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- Merge one ACK into the connection
procedure take_ack(cumulative_ack: sequence_t; count: 0..BLOCKS; first: block_t; second: block_t);
var old: state_word_t;
    new_ack: sequence_t;
    mark: mark_t;
    runs: 0..HALF_SEQUENCE;
    inside: boolean;
    covered: 0..RING_SLOTS;
    stop: boolean;
    slot: slot_t;
    finish: sequence_t;
    window: sequence_t;
    new_hole: hole_t;
    flags: array[slot_t] of boolean;
    report: boolean;
    reported: boolean;
    holes: 0..BLOCKS;
    hit: boolean;
    target: record_t;
    target_slot: slot_t;
begin
  -- Drop an ACK of a closed connection
  if !state.open then
    return;
  endif;

  old := state;

  -- Take the later cumulative ACK
  if later(cumulative_ack, old.cumulative_ack) then
    new_ack := cumulative_ack;
  else
    new_ack := old.cumulative_ack;
  endif;

  -- Clip and join stored and received blocks
  for o: offset_t do
    mark[o] := false;
  end;
  for j: block_index_t do
    if j < old.block_count then
      mark_block(mark, old.block[j], new_ack);
    endif;
  end;
  if count >= 1 then
    mark_block(mark, first, new_ack);
  endif;
  if count >= 2 then
    mark_block(mark, second, new_ack);
  endif;

  -- Keep the lowest blocks
  undefine state.block;
  runs := 0;
  inside := false;
  for o: offset_t do
    if mark[o] & !inside then
      if runs < BLOCKS then
        state.block[runs].left := advance(new_ack, o);
      endif;
      inside := true;
    elsif !mark[o] & inside then
      if runs < BLOCKS then
        state.block[runs].right := advance(new_ack, o);
      endif;
      runs := runs + 1;
      inside := false;
    endif;
  end;
  assert !inside "block reaches the end of the window";
  if runs > BLOCKS then
    state.block_count := BLOCKS;
  else
    state.block_count := runs;
  endif;
  state.cumulative_ack := new_ack;

  -- Retire covered records from the tail
  covered := 0;
  stop := false;
  window := distance(new_ack, old.cumulative_ack);
  for i: slot_t do
    if i < old.used then
      slot := (old.tail + i) % RING_SLOTS;
      finish := record_end(ring[slot]);
      if distance(finish, old.cumulative_ack) >= 1 & distance(finish, old.cumulative_ack) <= window then
        if stop then
          error "covered record behind a live record";
        endif;
        covered := covered + 1;
        if ring[slot].last then
          push_completion(COMPLETION, ring[slot].command);
        endif;
        undefine ring[slot];
      else
        stop := true;
        if !later(finish, new_ack) then
          error "record behind the cumulative ACK stays live";
        endif;
      endif;
    endif;
  end;
  state.tail := (old.tail + covered) % RING_SLOTS;
  state.used := old.used - covered;

  -- Clear the flags of freed slots
  for k: slot_t do
    if !live_slot(state, k) then
      state.resent[k] := false;
    endif;
  end;
  flags := state.resent;

  -- Map each hole to its live record in the ACK's copy
  undefine search.hole;
  holes := 0;
  reported := false;
  for j: block_index_t do
    new_hole := hole_of(state, j);
    if new_hole.present then
      hit := false;
      undefine target;
      undefine target_slot;
      for i: slot_t do
        if i < state.used then
          slot := (state.tail + i) % RING_SLOTS;
          if holds(ring[slot], new_hole.start) then
            hit := true;
            target := ring[slot];
            target_slot := slot;
          endif;
        endif;
      end;

      -- Report at once, or after the hold-off for a resent record
      report := hit;
      if hit then
        if flags[target_slot] then
          report := old.holdoff = PASSED;
          cover "hole held off" !report;
          cover "hole repeated after the hold-off" report;
        endif;
      endif;
      if report then
        state.resent[target_slot] := true;
        reported := true;
      endif;

      -- Leave a held-off hole out of the search
      if report | !hit then
        search.hole[holes].hit := report;
        if report then
          search.hole[holes].target := target;
        endif;
        holes := holes + 1;
      endif;
    endif;
  end;

  -- Restart the hold-off on a report
  if reported then
    state.holdoff := RUNNING;
  endif;

  -- Keep the timer at passed while no flag is set, because it then decides nothing
  if !any_resent(state) then
    state.holdoff := PASSED;
  endif;

  -- Count the holes that enter the search
  search.count := holes;
  search.previous_valid := false;
  undefine search.previous;
end;

-- Start state
ruleset abort: boolean do
  startstate "reset"
  begin
    clear state;
    undefine state.block;
    undefine ring;
    clear append_path;
    undefine append_path.entry;
    config_queue.full := false;
    undefine config_queue.close;
    undefine config_queue.initial;
    search.count := 0;
    undefine search.hole;
    search.previous_valid := false;
    undefine search.previous;
    resend_queue.count := 0;
    undefine resend_queue.entry;
    completion_queue.count := 0;
    undefine completion_queue.entry;
    framer.next := 0;
    undefine framer.command;
    framer.partial := false;
    for s: sequence_t do
      buffer[s].allocated := false;
      undefine buffer[s].length;
      undefine buffer[s].last;
      undefine buffer[s].command;
      peer.received[s] := false;
    end;
    buffer_count := 0;
    peer.cumulative_ack := 0;
    peer.ack_due := false;
    host.phase := CLOSED;
    host.abort := abort;
    normalize();
  end;
end;

-- Mark the append that a close or open passes
procedure mark_append();
begin
  if STALE_MARKING & append_path.full then
    append_path.stale := true;
  endif;
end;

-- A close or open finds the append held in the West registers (west) or in the
-- slice's queue. The West registers are marked at once and the queue when the
-- word issues, so the choice stands for a stall of any length.
ruleset west: boolean do

  -- Host opens the connection
  rule "host requests open"
    host.phase = CLOSED & !config_queue.full & (west -> append_path.full)
  ==>
  begin
    framer.partial := false;
    undefine framer.command;
    peer.cumulative_ack := framer.next;
    for s: sequence_t do
      peer.received[s] := false;
    end;
    peer.ack_due := false;
    config_queue.full := true;
    config_queue.close := false;
    config_queue.initial := framer.next;
    if west then
      mark_append();
    endif;
    host.phase := OPENING;
    normalize();
  end;

  -- Host closes the connection
  rule "host requests close"
    host.phase = OPEN & !config_queue.full & (host.abort | buffer_count = 0)
    & (west -> append_path.full)
  ==>
  begin
    cover "close accepted with an append in the West registers" west;
    config_queue.full := true;
    config_queue.close := true;
    undefine config_queue.initial;
    if west then
      mark_append();
    endif;
    host.phase := CLOSING;
    normalize();
  end;
end;

-- Engine takes an open or close
rule "engine takes a configuration word"
  config_queue.full & completion_queue.count < COMPLETION_DEPTH
==>
var waiting: boolean;
begin
  waiting := append_path.full & state.open & state.used = RING_SLOTS;
  if waiting then
    waiting := later(record_end(append_path.entry), state.cumulative_ack);
  endif;
  clear state;
  undefine state.block;
  undefine ring;

  -- Mark the append in the slice's queue
  mark_append();
  cover "close or open passes a waiting append"
    append_path.full & append_path.stale & waiting;
  if config_queue.close then
    push_completion(CLOSE_RESPONSE, 0);
  else
    state.open := true;
    state.cumulative_ack := config_queue.initial;
    push_completion(OPEN_RESPONSE, 0);
  endif;
  config_queue.full := false;
  undefine config_queue.close;
  undefine config_queue.initial;
  normalize();
end;

-- Framer sends a PDU and appends its record
ruleset length: length_t; last: boolean; mask: mask_t do
  rule "framer sends a PDU"
    host.phase = OPEN & !append_path.full & buffer_count < BUFFERS
    & (length = 1 | length = LENGTH_MAX) & mask_fits(mask, length)
    & distance(advance(framer.next, length), window_base()) <= WINDOW
    & ((buffer_count = BUFFERS - 1
        | distance(advance(framer.next, length), window_base()) = WINDOW) -> last)
  ==>
  var r: record_t;
  begin
    assert !buffer[framer.next].allocated "buffer reused while allocated";
    if !framer.partial then
      framer.command := framer.next;
    endif;
    r.start := framer.next;
    r.length := length;
    r.last := last;
    r.command := framer.command;
    buffer[r.start].allocated := true;
    buffer[r.start].length := length;
    buffer[r.start].last := last;
    buffer[r.start].command := framer.command;
    buffer_count := buffer_count + 1;
    framer.next := advance(framer.next, length);
    if last then
      undefine framer.command;
      framer.partial := false;
    else
      framer.partial := true;
    endif;
    deliver(r.start, length, mask);
    append_path.full := true;
    append_path.stale := false;
    append_path.entry := r;
    normalize();
  end;
end;

-- Framer probes the tail, so that a loss with nothing after it gets SACKed
rule "framer resends its last byte"
  (host.phase = OPEN | host.phase = CLOSING) & buffer_count > 0
  & later(framer.next, peer.cumulative_ack)
  & !peer.received[(framer.next + SEQUENCE_SIZE - 1) % SEQUENCE_SIZE]
==>
begin
  deliver((framer.next + SEQUENCE_SIZE - 1) % SEQUENCE_SIZE, 1, 1);
  normalize();
end;

-- Engine takes an append
rule "engine takes an append"
  append_path.full
  & (append_path.stale | !state.open
     | (!later(record_end(append_path.entry), state.cumulative_ack) & completion_queue.count < COMPLETION_DEPTH)
     | (later(record_end(append_path.entry), state.cumulative_ack) & state.used < RING_SLOTS))
==>
var r: record_t;
begin
  r := append_path.entry;
  if append_path.stale then
    cover "stale append dropped while open" state.open;
  elsif !state.open then
    -- dropped as an append of a closed connection
  elsif !later(record_end(r), state.cumulative_ack) then
    cover "append covered on arrival" r.last;
    if r.last then
      push_completion(COMPLETION, r.command);
    endif;
  else
    ring[(state.tail + state.used) % RING_SLOTS] := r;
    state.used := state.used + 1;
  endif;
  clear append_path;
  undefine append_path.entry;
  normalize();
end;

-- Peer sends an ACK with none, one or two of its lowest received runs
ruleset first: run_t; second: run_t do
  rule "peer sends an ACK"
    host.phase != CLOSED & (peer.ack_due | probe_allowed()) & search.count = 0
    & completion_queue.count + RING_SLOTS <= COMPLETION_DEPTH
    & (first = 0 | first = 1) & (second = 0 | second = 2) & (first = 0 -> second = 0)
    & first <= peer_run_count() & second <= peer_run_count()
  ==>
  var count: 0..BLOCKS;
      a: block_t;
      b: block_t;
  begin
    count := 0;
    undefine a;
    undefine b;
    if first != 0 then
      a := peer_run(first);
      count := 1;
    endif;
    if second != 0 then
      b := peer_run(second);
      count := 2;
    endif;
    peer.ack_due := false;
    take_ack(peer.cumulative_ack, count, a, b);
    normalize();
  end;
end;

-- Hold-off ends after HOLDOFF ticks, which may be any time
rule "hold-off ends"
  state.open & state.holdoff = RUNNING
==>
begin
  state.holdoff := PASSED;
end;

-- Search maps the next hole
rule "search maps a hole"
  search.count > 0
  & (!search.hole[0].hit
     | (search.previous_valid & search.previous = search.hole[0].target.start)
     | resend_queue.count < RESEND_DEPTH)
==>
var h: search_hole_t;
begin
  h := search.hole[0];
  if !h.hit then
    search_hole(false);
  elsif search.previous_valid & search.previous = h.target.start then
    cover "two holes of one ACK in one PDU" true;
    search_hole(false);
  else
    resend_queue.entry[resend_queue.count] := h.target;
    resend_queue.count := resend_queue.count + 1;
    search.previous_valid := true;
    search.previous := h.target.start;
    search_hole(true);
  endif;
  for i: block_index_t do
    if i + 1 < search.count then
      search.hole[i] := search.hole[i + 1];
    endif;
  end;
  undefine search.hole[search.count - 1];
  search.count := search.count - 1;
  if search.count = 0 then
    search.previous_valid := false;
    undefine search.previous;
  endif;
  normalize();
end;

-- East port sends the oldest resend, which the network may lose
ruleset mask: mask_t do
  rule "East port sends a resend"
    resend_queue.count > 0 & mask_fits(mask, resend_queue.entry[0].length)
    & (mask = 0 | mask = full_mask(resend_queue.entry[0].length))
  ==>
  var r: record_t;
  begin
    r := resend_queue.entry[0];
    if !buffer[r.start].allocated then
      error "resend fetches a buffer that the host has freed";
    endif;
    if buffer[r.start].length != r.length | buffer[r.start].command != r.command then
      error "resend fetches another PDU's buffer";
    endif;
    cover "resend lost" mask = 0;
    deliver(r.start, r.length, mask);
    for i: 0..RESEND_DEPTH-1 do
      if i + 1 < resend_queue.count then
        resend_queue.entry[i] := resend_queue.entry[i + 1];
      endif;
    end;
    undefine resend_queue.entry[resend_queue.count - 1];
    resend_queue.count := resend_queue.count - 1;
    finish_resend();
    normalize();
  end;
end;

-- Host takes the oldest completion word once its fence has passed
rule "host takes a completion word"
  completion_queue.count > 0 & fence_open(completion_queue.entry[0])
==>
var e: completion_t;
    found: boolean;
begin
  e := completion_queue.entry[0];
  for i: 0..COMPLETION_DEPTH-1 do
    if i + 1 < completion_queue.count then
      completion_queue.entry[i] := completion_queue.entry[i + 1];
    endif;
  end;
  undefine completion_queue.entry[completion_queue.count - 1];
  completion_queue.count := completion_queue.count - 1;

  switch e.kind
  case OPEN_RESPONSE:
    if host.phase != OPENING then
      error "open response that the host did not ask for";
    endif;
    host.phase := OPEN;

  case CLOSE_RESPONSE:
    if host.phase != CLOSING then
      error "close response that the host did not ask for";
    endif;
    for s: sequence_t do
      buffer[s].allocated := false;
      undefine buffer[s].length;
      undefine buffer[s].last;
      undefine buffer[s].command;
    end;
    buffer_count := 0;
    host.phase := CLOSED;

  case COMPLETION:
    if host.phase != OPEN & host.phase != CLOSING then
      error "completion while the connection is closed";
    endif;
    if buffer_count = 0 then
      error "completion of a command that is not outstanding";
    endif;
    if e.command != buffer[window_base()].command then
      error "completion out of command order";
    endif;
    if search_holds(e.command) then
      error "completion while a resend of its PDU is still queued";
    endif;

    -- Free the command's buffers
    found := false;
    for s: sequence_t do
      if buffer[s].allocated then
        if buffer[s].command = e.command then
          if later(advance(s, buffer[s].length), peer.cumulative_ack) then
            error "completion before the peer has the data";
          endif;
          if buffer[s].last then
            found := true;
          endif;
          buffer[s].allocated := false;
          undefine buffer[s].length;
          undefine buffer[s].last;
          undefine buffer[s].command;
          buffer_count := buffer_count - 1;
        endif;
      endif;
    end;
    if !found then
      error "completion of a command whose last PDU is still outstanding";
    endif;
  endswitch;
  normalize();
end;

-- Stored state
invariant "blocks sorted, disjoint and not touching"
  state.block_count < 2
  | (later(state.block[0].right, state.block[0].left)
     & later(state.block[1].left, state.block[0].right)
     & later(state.block[1].right, state.block[1].left));

invariant "blocks at or after the cumulative ACK"
  state.block_count = 0
  | state.block[0].left = state.cumulative_ack
  | later(state.block[0].left, state.cumulative_ack);

invariant "resent flags only on live slots"
  forall k: slot_t do
    state.resent[k] -> live_slot(state, k)
  end;

invariant "hold-off running only with a resent record"
  state.holdoff = RUNNING -> any_resent(state);

invariant "engine never ahead of the peer"
  !state.open | host.phase = CLOSED
  | state.cumulative_ack = peer.cumulative_ack
  | later(peer.cumulative_ack, state.cumulative_ack);

-- Scenarios that must be reached
cover "ninth append waits"
  append_path.full & state.open & state.used = RING_SLOTS
  & later(record_end(append_path.entry), state.cumulative_ack);

cover "completion held by the fence"
  completion_queue.count > 0 & completion_queue.entry[0].kind = COMPLETION
  & !fence_open(completion_queue.entry[0]);

cover "close response held by the fence"
  completion_queue.count > 0 & completion_queue.entry[0].kind = CLOSE_RESPONSE
  & !fence_open(completion_queue.entry[0]);

cover "sequence wraps with records live"
  state.used >= 2 & later(record_end(ring[(state.tail + 1) % RING_SLOTS]), 0)
  & later(0, ring[state.tail].start);

-- No stuck connection, checked with a host that closes only an idle connection
liveness "every command completes and every close is answered"
  host.abort
  | (!append_path.full & !config_queue.full & search.count = 0
     & resend_queue.count = 0 & completion_queue.count = 0 & buffer_count = 0
     & (host.phase = OPEN | host.phase = CLOSED));
