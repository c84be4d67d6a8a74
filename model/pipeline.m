-- Slice pipeline model

const
  RING_SLOTS: 2;
  PDUS: 3;
  ACK_DEPTH: 1;

  -- Without the interlock an operation reads a stale state word, without the
  -- retry on open or close a waiting append of a closed connection sticks, and
  -- without the check forwarding the next operation takes unchecked hold-off fields
  INTERLOCK: true;
  RETRY_ON_CONFIG: true;
  CHECK_FORWARDING: true;

type
  connection_t: scalarset(2);
  pdu_t: 0..PDUS-1;
  sequence_t: 0..PDUS;
  slot_t: 0..RING_SLOTS-1;
  mask_t: 0..7;
  kind_t: enum { ACK, APPEND, OPEN, CLOSE };
  host_phase_t: enum { IDLE, OPENING, ACTIVE, CLOSING, DONE };

  -- Time since the connection's last resend against HOLDOFF
  holdoff_t: enum { PASSED, RUNNING };

  holdoff_fields_t: record
    resent: array[slot_t] of boolean;
    holdoff: holdoff_t;
  end;

  -- One SACK block, a ring of two records and cumulative ACKs in PDUs
  state_word_t: record
    open: boolean;
    cumulative_ack: sequence_t;
    tail: slot_t;
    used: 0..RING_SLOTS;
    block_count: 0..1;
    fields: holdoff_fields_t;
  end;

  block_t: record
    left: sequence_t;
    right: sequence_t;
  end;

  ring_t: array[slot_t] of pdu_t;

  outputs_t: record
    release: mask_t;
    wait: boolean;
    respond: boolean;
  end;

  operation_t: record
    valid: boolean;
    kind: kind_t;
    connection: connection_t;
    cumulative_ack: sequence_t;
    block_valid: boolean;
    block: block_t;
    pdu: pdu_t;
    expected: outputs_t;
  end;

  result_t: record
    state: state_word_t;
    sack: block_t;
    ring: ring_t;
    write_sack: boolean;
    write_record: boolean;
    slot: slot_t;
    outputs: outputs_t;
  end;

  stage_t: record
    operation: operation_t;
    result: result_t;
    written: boolean;
  end;

  read_t: record
    operation: operation_t;
    state: state_word_t;
    sack: block_t;
    ring: ring_t;
  end;

var
  -- memories
  state_memory: array[connection_t] of state_word_t;
  sack_memory: array[connection_t] of block_t;
  record_memory: array[connection_t] of ring_t;

  -- pipeline
  odd_cycle: boolean;
  issue_register: operation_t;
  read_register: read_t;
  merge1_register: stage_t;
  merge2_register: stage_t;

  -- scheduler queues
  ack_queue: record
    count: 0..ACK_DEPTH;
    entry: array[0..ACK_DEPTH-1] of operation_t;
  end;
  append_queue: record
    full: boolean;
    entry: operation_t;
    in_flight: boolean;
    waiting: boolean;
    retry: boolean;
  end;
  config_queue: record
    full: boolean;
    entry: operation_t;
  end;

  -- reference state in issue order, framer, peer and host
  reference_state: array[connection_t] of state_word_t;
  reference_sack: array[connection_t] of block_t;
  reference_ring: array[connection_t] of ring_t;
  sent: array[connection_t] of sequence_t;
  released: array[connection_t] of sequence_t;
  peer: array[connection_t] of record
    cumulative_ack: sequence_t;
    block_valid: boolean;
    block: block_t;
  end;
  host: array[connection_t] of host_phase_t;

  -- PDUs that have been resent and not yet retired
  resent_pdus: array[connection_t] of mask_t;

-- Copy a ring, keeping dead slots undefined
procedure copy_ring(var target: ring_t; source: ring_t);
begin
  for k: slot_t do
    if isundefined(source[k]) then
      undefine target[k];
    else
      target[k] := source[k];
    endif;
  end;
end;

procedure clear_operation(var operation: operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

function bit(pdu: pdu_t): mask_t;
begin
  if pdu = 0 then
    return 1;
  elsif pdu = 1 then
    return 2;
  else
    return 4;
  endif;
end;

function has(mask: mask_t; pdu: pdu_t): boolean;
begin
  return (mask / bit(pdu)) % 2 = 1;
end;

function with(mask: mask_t; pdu: pdu_t): mask_t;
begin
  if has(mask, pdu) then
    return mask;
  endif;
  return mask + bit(pdu);
end;

function without(mask: mask_t; pdu: pdu_t): mask_t;
begin
  if has(mask, pdu) then
    return mask - bit(pdu);
  endif;
  return mask;
end;

-- Merge one operation into the state it selected
procedure merge(operation: operation_t; state: state_word_t; sack: block_t; ring: ring_t; var result: result_t);
var new_ack: sequence_t;
    low: sequence_t;
    high: sequence_t;
    present: boolean;
    covered: 0..RING_SLOTS;
    stop: boolean;
    slot: slot_t;
    received_low: sequence_t;
begin
  undefine result;
  result.state := state;
  if state.block_count = 1 then
    result.sack := sack;
  else
    undefine result.sack;
  endif;
  undefine result.ring;
  for i: slot_t do
    if i < state.used then
      slot := (state.tail + i) % RING_SLOTS;
      result.ring[slot] := ring[slot];
    endif;
  end;
  result.write_sack := false;
  result.write_record := false;
  result.outputs.release := 0;
  result.outputs.wait := false;
  result.outputs.respond := false;

  switch operation.kind
  case OPEN, CLOSE:
    clear result.state;
    result.state.open := operation.kind = OPEN;
    undefine result.sack;
    undefine result.ring;
    result.write_sack := true;
    result.outputs.respond := true;

  case APPEND:
    if !state.open then
      return;
    endif;
    if operation.pdu + 1 <= state.cumulative_ack then
      result.outputs.release := bit(operation.pdu);
    elsif state.used = RING_SLOTS then
      result.outputs.wait := true;
    else
      result.slot := (state.tail + state.used) % RING_SLOTS;
      result.ring[result.slot] := operation.pdu;
      result.state.used := state.used + 1;
      result.write_record := true;
    endif;

  case ACK:
    if !state.open then
      return;
    endif;
    result.write_sack := true;

    -- Take the later cumulative ACK
    if operation.cumulative_ack > state.cumulative_ack then
      new_ack := operation.cumulative_ack;
    else
      new_ack := state.cumulative_ack;
    endif;
    result.state.cumulative_ack := new_ack;

    -- Clip and join the stored and received blocks
    present := false;
    if state.block_count = 1 & sack.right > new_ack then
      present := true;
      low := sack.left;
      high := sack.right;
      if low < new_ack then
        low := new_ack;
      endif;
    endif;
    if operation.block_valid & operation.block.right > new_ack then
      received_low := operation.block.left;
      if received_low < new_ack then
        received_low := new_ack;
      endif;
      if !present then
        present := true;
        low := received_low;
        high := operation.block.right;
      elsif received_low <= high & operation.block.right >= low then
        if received_low < low then
          low := received_low;
        endif;
        if operation.block.right > high then
          high := operation.block.right;
        endif;
      elsif received_low < low then
        low := received_low;
        high := operation.block.right;
      endif;
    endif;
    if present then
      result.state.block_count := 1;
      result.sack.left := low;
      result.sack.right := high;
    else
      result.state.block_count := 0;
      undefine result.sack;
    endif;

    -- Retire covered records from the tail
    covered := 0;
    stop := false;
    for i: slot_t do
      if i < state.used then
        slot := (state.tail + i) % RING_SLOTS;
        if ring[slot] + 1 > state.cumulative_ack & ring[slot] + 1 <= new_ack then
          assert !stop "covered record behind a live record";
          covered := covered + 1;
          result.outputs.release := result.outputs.release + bit(ring[slot]);
          undefine result.ring[slot];
        else
          stop := true;
        endif;
      endif;
    end;
    result.state.tail := (state.tail + covered) % RING_SLOTS;
    result.state.used := state.used - covered;
  endswitch;
end;

-- Hold-off check, one cycle after merge 2
procedure check_holdoff(operation: operation_t; var state: state_word_t; sack: block_t;
                        ring: ring_t; var report: boolean; var target: pdu_t);
var slot: slot_t;
    target_slot: slot_t;
    hit: boolean;
    live: array[slot_t] of boolean;
begin
  report := false;
  undefine target;
  if operation.kind != ACK | !state.open then
    return;
  endif;

  -- Clear the flags of freed slots
  for k: slot_t do
    live[k] := false;
  end;
  for i: slot_t do
    if i < state.used then
      live[(state.tail + i) % RING_SLOTS] := true;
    endif;
  end;
  for k: slot_t do
    if !live[k] then
      state.fields.resent[k] := false;
    endif;
  end;

  -- Map the hole to the live record that holds its first byte
  hit := false;
  if state.block_count = 1 then
    if sack.left != state.cumulative_ack then
      for i: slot_t do
        if i < state.used then
          slot := (state.tail + i) % RING_SLOTS;
          if ring[slot] = state.cumulative_ack then
            hit := true;
            target := ring[slot];
            target_slot := slot;
          endif;
        endif;
      end;
    endif;
  endif;

  -- Report at once, or after the hold-off for a resent record
  if hit then
    report := !state.fields.resent[target_slot] | state.fields.holdoff = PASSED;
    if report then
      state.fields.resent[target_slot] := true;
      state.fields.holdoff := RUNNING;
    endif;
  endif;

  -- Keep the timer at passed while no flag is set, because it then decides nothing
  if !(exists k: slot_t do state.fields.resent[k] end) then
    state.fields.holdoff := PASSED;
  endif;
end;

-- Compare two state words field by field
function same_merge_fields(a: state_word_t; b: state_word_t): boolean;
begin
  return a.open = b.open & a.cumulative_ack = b.cumulative_ack & a.tail = b.tail
         & a.used = b.used & a.block_count = b.block_count;
end;

function same_fields(a: holdoff_fields_t; b: holdoff_fields_t): boolean;
begin
  return a.holdoff = b.holdoff & forall k: slot_t do a.resent[k] = b.resent[k] end;
end;

function same_state(a: state_word_t; b: state_word_t): boolean;
begin
  return same_merge_fields(a, b) & same_fields(a.fields, b.fields);
end;

function same_outputs(a: outputs_t; b: outputs_t): boolean;
begin
  return a.release = b.release & a.wait = b.wait & a.respond = b.respond;
end;

-- Check a merge result against the reference
procedure check_result(operation: operation_t; result: result_t);
var c: connection_t;
    slot: slot_t;
begin
  c := operation.connection;
  if !same_merge_fields(result.state, reference_state[c]) then
    error "operation saw a stale state word";
  endif;
  if operation.kind = ACK | operation.kind = APPEND then
    if !same_fields(result.state.fields, reference_state[c].fields) then
      error "operation took stale resent flags or stamp";
    endif;
  endif;
  if result.state.block_count = 1 then
    if result.sack.left != reference_sack[c].left | result.sack.right != reference_sack[c].right then
      error "operation saw stale SACK blocks";
    endif;
  endif;
  for i: slot_t do
    if i < result.state.used then
      slot := (result.state.tail + i) % RING_SLOTS;
      if result.ring[slot] != reference_ring[c][slot] then
        error "operation saw a stale record";
      endif;
    endif;
  end;
  if !same_outputs(result.outputs, operation.expected) then
    error "operation gave other outputs than in issue order";
  endif;
end;

-- Undefine record slots that the written state no longer holds
procedure drop_dead_records(c: connection_t);
var live: boolean;
begin
  for k: slot_t do
    live := false;
    for i: slot_t do
      if i < state_memory[c].used & (state_memory[c].tail + i) % RING_SLOTS = k then
        live := true;
      endif;
    end;
    if !live then
      undefine record_memory[c][k];
    endif;
  end;
end;

-- Issue one queued operation, applying it to the reference in issue order. The
-- reference keeps the hold-off fields of the last checked operation, because the
-- check runs at the time of the pipeline's check and not at issue.
procedure issue(operation: operation_t);
var c: connection_t;
    result: result_t;
    issued: operation_t;
    fields: holdoff_fields_t;
begin
  c := operation.connection;
  merge(operation, reference_state[c], reference_sack[c], reference_ring[c], result);
  issued := operation;
  issued.expected := result.outputs;
  issue_register := issued;
  fields := reference_state[c].fields;
  reference_state[c] := result.state;
  reference_state[c].fields := fields;
  reference_sack[c] := result.sack;
  copy_ring(reference_ring[c], result.ring);
end;

function interlocked(c: connection_t): boolean;
begin
  if !INTERLOCK | !read_register.operation.valid then
    return false;
  endif;
  return read_register.operation.connection = c & read_register.operation.kind != ACK;
end;

-- Operations that will retry a waiting append when they pass merge 2
function retries(operation: operation_t; c: connection_t): boolean;
begin
  if !operation.valid then
    return false;
  endif;
  return operation.connection = c & (operation.kind = ACK | (RETRY_ON_CONFIG & operation.kind != APPEND));
end;

function retry_in_pipeline(c: connection_t): boolean;
begin
  return retries(issue_register, c) | retries(read_register.operation, c)
         | retries(merge1_register.operation, c);
end;

-- Hold a report against the rule in PDUs
procedure check_report(c: connection_t; operation: operation_t; input: holdoff_t;
                       state: state_word_t; report: boolean; target: pdu_t);
begin
  if !state.open then
    resent_pdus[c] := 0;
    return;
  endif;
  if operation.kind != ACK then
    return;
  endif;

  if !isundefined(target) then
    if report then
      if has(resent_pdus[c], target) & input = RUNNING then
        error "PDU resent again within its hold-off";
      endif;
      cover "hole repeated after the hold-off" has(resent_pdus[c], target);
      resent_pdus[c] := with(resent_pdus[c], target);
    else
      cover "hole held off" true;
      if !has(resent_pdus[c], target) then
        error "hole held off in a PDU that was never resent";
      endif;
    endif;
  endif;

  -- Forget PDUs that have retired
  for p: pdu_t do
    if p < state.cumulative_ack then
      resent_pdus[c] := without(resent_pdus[c], p);
    endif;
  end;
end;

-- Start after the reset sweep, every connection closed
startstate "swept"
begin
  for c: connection_t do
    clear state_memory[c];
    undefine sack_memory[c];
    undefine record_memory[c];
    reference_state[c] := state_memory[c];
    undefine reference_sack[c];
    undefine reference_ring[c];
    sent[c] := 0;
    released[c] := 0;
    peer[c].cumulative_ack := 0;
    peer[c].block_valid := false;
    undefine peer[c].block;
    host[c] := IDLE;
    resent_pdus[c] := 0;
  end;
  odd_cycle := true;
  clear_operation(issue_register);
  undefine read_register;
  clear_operation(read_register.operation);
  undefine merge1_register;
  clear_operation(merge1_register.operation);
  undefine merge2_register;
  clear_operation(merge2_register.operation);
  ack_queue.count := 0;
  undefine ack_queue.entry;
  undefine append_queue;
  append_queue.full := false;
  undefine config_queue;
  config_queue.full := false;
end;

-- Odd cycle: hold-off check, write-back, merge 1 and issue
ruleset choice: 0..3 do
  rule "odd cycle"
    odd_cycle
    & (choice = 0
       | (choice = 1 & ack_queue.count > 0)
       | (choice = 2 & append_queue.full & !append_queue.in_flight
          & (!append_queue.waiting | append_queue.retry))
       | (choice = 3 & config_queue.full))
  ==>
  var c: connection_t;
      operation: operation_t;
      forward: boolean;
      result: result_t;
      checked: state_word_t;
      check_register: holdoff_fields_t;
      report: boolean;
      target: pdu_t;
      selected: state_word_t;
  begin
    -- The check register is loaded at the end of this cycle and read by the next
    -- operation's merge 2, which this step computes too
    undefine check_register;
    if merge2_register.operation.valid & !merge2_register.written then
      c := merge2_register.operation.connection;

      -- Check the hold-off of the operation in merge 2
      checked := merge2_register.result.state;
      check_holdoff(merge2_register.operation, checked, merge2_register.result.sack,
                    merge2_register.result.ring, report, target);
      check_report(c, merge2_register.operation, merge2_register.result.state.fields.holdoff,
                   checked, report, target);
      reference_state[c].fields := checked.fields;
      check_register := checked.fields;

      -- Write back the checked word
      state_memory[c] := checked;
      if merge2_register.result.write_sack then
        sack_memory[c] := merge2_register.result.sack;
      endif;
      if merge2_register.result.write_record then
        record_memory[c][merge2_register.result.slot] := merge2_register.result.ring[merge2_register.result.slot];
      endif;
      drop_dead_records(c);
      merge2_register.written := true;
    endif;

    -- Merge the operation that was read, forwarding from an ACK of its connection
    if read_register.operation.valid then
      operation := read_register.operation;
      forward := merge2_register.operation.valid
                 & merge2_register.operation.connection = operation.connection
                 & merge2_register.operation.kind = ACK;
      if forward then
        selected := merge2_register.result.state;
        if CHECK_FORWARDING then
          selected.fields := check_register;
        endif;
        cover "append forwarded from an ACK" operation.kind = APPEND;
        merge(operation, selected, merge2_register.result.sack, merge2_register.result.ring, result);
      else
        merge(operation, read_register.state, read_register.sack, read_register.ring, result);
      endif;
      check_result(operation, result);
      merge1_register.operation := operation;
      merge1_register.result := result;
      merge1_register.written := false;
    else
      undefine merge1_register;
      clear_operation(merge1_register.operation);
    endif;

    -- Issue the chosen queue head
    if choice = 1 then
      if interlocked(ack_queue.entry[0].connection) then
        clear_operation(issue_register);
      else
        issue(ack_queue.entry[0]);
        for i: 0..ACK_DEPTH-1 do
          if i + 1 < ack_queue.count then
            ack_queue.entry[i] := ack_queue.entry[i + 1];
          endif;
        end;
        undefine ack_queue.entry[ack_queue.count - 1];
        ack_queue.count := ack_queue.count - 1;
      endif;
    elsif choice = 2 then
      if interlocked(append_queue.entry.connection) then
        clear_operation(issue_register);
      else
        issue(append_queue.entry);
        append_queue.in_flight := true;
      endif;
    elsif choice = 3 then
      if interlocked(config_queue.entry.connection) then
        clear_operation(issue_register);
      else
        issue(config_queue.entry);
        config_queue.full := false;
        undefine config_queue.entry;
      endif;
    else
      clear_operation(issue_register);
    endif;

    undefine read_register;
    clear_operation(read_register.operation);
    odd_cycle := false;
  end;
end;

-- Even cycle: read and merge 2
rule "even cycle"
  !odd_cycle
==>
var c: connection_t;
    outputs: outputs_t;
begin
  -- Read the memories of the issued operation
  if issue_register.valid then
    c := issue_register.connection;
    read_register.operation := issue_register;
    read_register.state := state_memory[c];
    if isundefined(sack_memory[c].left) then
      undefine read_register.sack;
    else
      read_register.sack := sack_memory[c];
    endif;
    copy_ring(read_register.ring, record_memory[c]);
  else
    undefine read_register;
    clear_operation(read_register.operation);
  endif;
  clear_operation(issue_register);

  -- Pass merge 1 into the forwarding register and give the outputs
  if merge1_register.operation.valid then
    c := merge1_register.operation.connection;
    outputs := merge1_register.result.outputs;
    for p: pdu_t do
      if (outputs.release / bit(p)) % 2 = 1 then
        if p != released[c] then
          error "completion released out of order or twice";
        endif;
        if p + 1 > peer[c].cumulative_ack then
          error "completion before the peer has the data";
        endif;
        released[c] := released[c] + 1;
      endif;
    end;
    if outputs.respond then
      if host[c] = OPENING then
        host[c] := ACTIVE;
      elsif host[c] = CLOSING then
        host[c] := DONE;
      else
        error "response that the host did not ask for";
      endif;
    endif;

    -- Resolve the append at the head of its queue
    if merge1_register.operation.kind = APPEND then
      if outputs.wait then
        append_queue.in_flight := false;
        append_queue.waiting := true;
        append_queue.retry := false;
      else
        undefine append_queue;
        append_queue.full := false;
      endif;
    elsif append_queue.full & append_queue.waiting then
      if retries(merge1_register.operation, append_queue.entry.connection) then
        append_queue.retry := true;
      endif;
    endif;
  endif;
  merge2_register := merge1_register;
  undefine merge1_register;
  clear_operation(merge1_register.operation);
  odd_cycle := true;
end;

-- Inputs arrive before the odd cycle, which is the only one that takes them

-- Host opens and closes connections
ruleset c: connection_t do
  rule "host requests open"
    odd_cycle & host[c] = IDLE & !config_queue.full
  ==>
  begin
    config_queue.full := true;
    undefine config_queue.entry;
    config_queue.entry.valid := true;
    config_queue.entry.kind := OPEN;
    config_queue.entry.connection := c;
    host[c] := OPENING;
  end;

  rule "host requests close"
    odd_cycle & host[c] = ACTIVE & !config_queue.full
  ==>
  begin
    config_queue.full := true;
    undefine config_queue.entry;
    config_queue.entry.valid := true;
    config_queue.entry.kind := CLOSE;
    config_queue.entry.connection := c;
    host[c] := CLOSING;
  end;

  -- Framer sends and appends the next PDU
  rule "framer sends a PDU"
    odd_cycle & host[c] = ACTIVE & sent[c] < PDUS & !append_queue.full
  ==>
  begin
    undefine append_queue;
    append_queue.full := true;
    append_queue.in_flight := false;
    append_queue.waiting := false;
    append_queue.retry := false;
    append_queue.entry.valid := true;
    append_queue.entry.kind := APPEND;
    append_queue.entry.connection := c;
    append_queue.entry.pdu := sent[c];
    sent[c] := sent[c] + 1;
  end;

  -- Peer receives PDUs in order or past a gap
  rule "peer receives the next PDU"
    odd_cycle & peer[c].cumulative_ack < sent[c]
  ==>
  begin
    if peer[c].block_valid then
      peer[c].cumulative_ack := peer[c].block.right;
      peer[c].block_valid := false;
      undefine peer[c].block;
    else
      peer[c].cumulative_ack := peer[c].cumulative_ack + 1;
    endif;
  end;

  rule "peer receives past a gap"
    odd_cycle & !peer[c].block_valid & peer[c].cumulative_ack + 2 <= sent[c]
  ==>
  begin
    peer[c].block_valid := true;
    peer[c].block.left := peer[c].cumulative_ack + 1;
    peer[c].block.right := peer[c].cumulative_ack + 2;
  end;

  rule "peer sends an ACK"
    odd_cycle & host[c] = ACTIVE & ack_queue.count < ACK_DEPTH
  ==>
  var a: operation_t;
  begin
    undefine a;
    a.valid := true;
    a.kind := ACK;
    a.connection := c;
    a.cumulative_ack := peer[c].cumulative_ack;
    a.block_valid := peer[c].block_valid;
    if a.block_valid then
      a.block := peer[c].block;
    endif;
    ack_queue.entry[ack_queue.count] := a;
    ack_queue.count := ack_queue.count + 1;
  end;
end;

-- Hold-off ends after HOLDOFF ticks, for every copy of the connection's stamp
ruleset c: connection_t do
  rule "hold-off ends"
    odd_cycle & reference_state[c].fields.holdoff = RUNNING
  ==>
  begin
    reference_state[c].fields.holdoff := PASSED;
    state_memory[c].fields.holdoff := PASSED;
    if read_register.operation.valid then
      if read_register.operation.connection = c then
        read_register.state.fields.holdoff := PASSED;
      endif;
    endif;
    if merge1_register.operation.valid then
      if merge1_register.operation.connection = c then
        merge1_register.result.state.fields.holdoff := PASSED;
      endif;
    endif;
    if merge2_register.operation.valid then
      if merge2_register.operation.connection = c then
        merge2_register.result.state.fields.holdoff := PASSED;
      endif;
    endif;
  end;
end;

-- Memory matches the reference once written back
invariant "memory written back once the pipeline drains"
  forall c: connection_t do
    issue_register.valid | read_register.operation.valid | merge1_register.operation.valid
    | (merge2_register.operation.valid & !merge2_register.written)
    | same_state(state_memory[c], reference_state[c])
  end;

invariant "waiting append has a full ring or a retry coming"
  !(append_queue.full & append_queue.waiting & !append_queue.retry)
  | retry_in_pipeline(append_queue.entry.connection)
  | (reference_state[append_queue.entry.connection].open
     & reference_state[append_queue.entry.connection].used = RING_SLOTS);

invariant "resent flags only on live slots"
  forall c: connection_t do
    forall k: slot_t do
      state_memory[c].fields.resent[k]
      -> exists i: slot_t do i < state_memory[c].used & (state_memory[c].tail + i) % RING_SLOTS = k end
    end
  end;

cover "ACK forwarded from an ACK"
  read_register.operation.valid & read_register.operation.kind = ACK
  & merge2_register.operation.valid & merge2_register.operation.kind = ACK
  & merge2_register.operation.connection = read_register.operation.connection & odd_cycle;

cover "append waits"
  append_queue.full & append_queue.waiting;

-- No stuck operation
liveness "every queue drains"
  ack_queue.count = 0 & !append_queue.full & !config_queue.full
  & !issue_register.valid & !read_register.operation.valid & !merge1_register.operation.valid;
