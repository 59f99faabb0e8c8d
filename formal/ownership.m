-- Ownership of segment halves, trace buffers, slots and register requests

const
  -- part 1: segments, slots and freeze with the port clocks running;
  -- part 2: register requests; part 3: segments and slots through clock loss;
  -- part 4: segments and slots under scrub
  PART: 1;
  -- 1 lets a lead come before the last one is confirmed, or never be
  -- confirmed, and a lead carry the last number again in a confirmed window;
  -- part 1 then leaves out the freeze
  PHANTOMS: 0;
  -- 0 stops the port clocks only while no lead waits for its number, 2 only
  -- while one waits, 1 at any step
  CUT_LEADS: 1;
  -- 1 stops the port clocks once a run, 0 without limit
  ONE_LOSS: 0;
  -- the trailing unit's halves repeat the leading unit's protocol, so they are left out
  HALF_UNITS: 1;
  PULSES: 4;
  SLOTS: 2;
  LIVE: 2;
  IDS: 4;
  RECORDS: 1;

type
  pulse_t: 0..PULSES-1;
  slot_t: 0..SLOTS-1;
  live_t: 0..LIVE-1;
  unit_t: 0..1;
  half_t: 0..1;
  depth_t: 0..2;
  fill_t: 0..3;
  id_t: 0..IDS-1;
  seq_t: 0..1;

  -- a slot tag keeps only the round of the ring, which with the slot names the pulse
  round_t: 0..PULSES/SLOTS-1;

  half_state_t: enum { FREE, WRITING, POST, SEALED, DRAINING };
  ring_state_t: enum { ARMED, STALLED };
  trace_state_t: enum { TRACE_FREE, TRACE_WRITING, TRACE_FITTING };
  mode_t: enum { RUN, LOSS, HOLD, RESTART };
  readout_state_t: enum { READOUT_IDLE, READOUT_BUSY };
  responder_state_t: enum { R_IDLE, R_CHECK, R_ISSUE, R_WAIT, R_REPLY };
  agent_state_t: enum { A_IDLE, A_BUSY, A_SEND };

  half_r: record
    state: half_state_t;
    pulse: pulse_t;
  end;

  descriptor_r: record
    pulse: pulse_t;
    lost: boolean;
    half: half_t;
  end;

  fit_r: record
    pulse: pulse_t;
    edge: unit_t;
  end;

  start_r: record
    pulse: pulse_t;
    frozen: boolean;
    no_trail: boolean;
  end;

  trace_r: record
    state: trace_state_t;
    pulse: pulse_t;
  end;

  entry_r: record
    live: boolean;
    index: 0..1;
  end;

  open_r: record
    valid: boolean;
    pulse: pulse_t;
    entry: entry_r;
    no_trail: boolean;
    got_desc: array[unit_t] of boolean;
    drained: array[unit_t] of boolean;
    got_fit: array[unit_t] of boolean;
    stored: array[unit_t] of boolean;
  end;

  drain_r: record
    busy: boolean;
    half: half_t;
    pulse: pulse_t;
    track: boolean;
    write: boolean;
    slot: slot_t;
  end;

  record_r: record
    entry: entry_r;
    pulse: pulse_t;
    stored: array[unit_t] of boolean;
  end;

  status_t: enum { DONE, REFUSED };

  request_r: record
    seq: seq_t;
    id: id_t;
  end;

var
  -- dp_clk side
  in_pulse: boolean;
  current: pulse_t;
  next_pulse: pulse_t;
  -- a lead that the window took waits for its confirmation
  pending: boolean;
  -- the last number's window is confirmed, so a lead can carry that number again
  held: boolean;
  -- the lead in progress has taken a number, followed in part 3 only
  numbered: boolean;
  half: array[unit_t] of array[half_t] of half_r;
  ring: array[unit_t] of ring_state_t;
  ring_half: array[unit_t] of half_t;
  desc_queue: array[unit_t] of array[depth_t] of descriptor_r;
  desc_count: array[unit_t] of fill_t;
  trace: array[unit_t] of trace_r;

  -- control copies
  mode: mode_t;
  present: boolean;
  clock_stopped: boolean;
  -- the port clocks have stopped in this run, followed with ONE_LOSS only
  lost_once: boolean;
  seal_request: boolean;
  seal_ack: boolean;
  frozen: boolean;
  started_frozen: array[pulse_t] of boolean;
  start_queue: array[depth_t] of start_r;
  start_count: depth_t;

  -- sram_clk side
  fit_queue: array[depth_t] of fit_r;
  fit_count: fill_t;
  open: array[slot_t] of open_r;
  drain: array[unit_t] of drain_r;
  scrub_busy: boolean;
  scrub_unit: unit_t;
  scrub_half: half_t;
  slot_tag: array[slot_t] of array[unit_t] of round_t;
  slot_header: array[slot_t] of round_t;
  live_header: array[live_t] of round_t;
  record_queue: array[depth_t] of record_r;
  record_count: depth_t;
  readout: readout_state_t;
  reading: record_r;
  next_record: pulse_t;
  in_flight: 0..2;

  -- register requests
  host_id: id_t;
  host_waiting: boolean;
  network: array[depth_t] of request_r;
  network_count: depth_t;
  reply_valid: boolean;
  reply: request_r;
  reply_status: status_t;
  stored_status: status_t;
  agent_status: status_t;
  responder: responder_state_t;
  responder_slot: request_r;
  stored_valid: boolean;
  stored_seq: seq_t;
  stored_id: id_t;
  agent: agent_state_t;
  agent_request: request_r;
  executed: array[id_t] of boolean;

  -- once quiet, no new pulse, clock stop, freeze, scrub or request starts
  quiet: boolean;

-- Each queue has its own push and pop, because Murphi has no generic types.

procedure push_desc(unit: unit_t; pulse: pulse_t; lost: boolean; h: half_t);
begin
  if desc_count[unit] = 3 then
    error "descriptor queue overflow";
  endif;
  desc_queue[unit][desc_count[unit]].pulse := pulse;
  desc_queue[unit][desc_count[unit]].lost := lost;
  if lost then
    undefine desc_queue[unit][desc_count[unit]].half;
  else
    desc_queue[unit][desc_count[unit]].half := h;
  endif;
  desc_count[unit] := desc_count[unit] + 1;
end;

procedure pop_desc(unit: unit_t);
begin
  desc_queue[unit][0] := desc_queue[unit][1];
  desc_queue[unit][1] := desc_queue[unit][2];
  undefine desc_queue[unit][2];
  desc_count[unit] := desc_count[unit] - 1;
end;

-- The record manager takes fit results in any order, so the queue is kept
-- sorted, which leaves one state for each set of waiting results.
function fit_key(item: fit_r): 0..2*PULSES-1;
begin
  return 2 * item.pulse + item.edge;
end;

procedure sort_fits();
var
  item: fit_r;
begin
  for pass := 1 to 2 do
    for position := 1 to 2 do
      if position < fit_count then
        if fit_key(fit_queue[position]) < fit_key(fit_queue[position - 1]) then
          item := fit_queue[position];
          fit_queue[position] := fit_queue[position - 1];
          fit_queue[position - 1] := item;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure push_fit(pulse: pulse_t; edge: unit_t);
begin
  if fit_count = 3 then
    error "fit queue overflow";
  endif;
  fit_queue[fit_count].pulse := pulse;
  fit_queue[fit_count].edge := edge;
  fit_count := fit_count + 1;
  sort_fits();
end;

procedure pop_fit(position: depth_t);
begin
  for index := 0 to 1 do
    if index >= position then
      fit_queue[index] := fit_queue[index + 1];
    endif;
  endfor;
  undefine fit_queue[2];
  fit_count := fit_count - 1;
end;

-- Queues take two items, and a third once quiet. Items that wait for a
-- number can hold two places until the next pulse is confirmed, which the
-- RTL's deeper queues allow.
function room(count: fill_t): boolean;
begin
  return count < 2 | (quiet & count < 3);
end;

procedure push_start(pulse: pulse_t; is_frozen: boolean; no_trail: boolean);
begin
  if start_count = 2 then
    error "pulse report overflow";
  endif;
  start_queue[start_count].pulse := pulse;
  start_queue[start_count].frozen := is_frozen;
  start_queue[start_count].no_trail := no_trail;
  start_count := start_count + 1;
end;

procedure pop_start();
begin
  start_queue[0] := start_queue[1];
  undefine start_queue[1];
  start_count := start_count - 1;
end;

procedure clear_half(unit: unit_t; h: half_t);
begin
  half[unit][h].state := FREE;
  undefine half[unit][h].pulse;
end;

procedure clear_open(index: slot_t);
begin
  open[index].valid := false;
  undefine open[index].pulse;
  undefine open[index].entry;
  undefine open[index].no_trail;
  undefine open[index].got_desc;
  undefine open[index].drained;
  undefine open[index].got_fit;
  undefine open[index].stored;
end;

procedure clear_drain(unit: unit_t);
begin
  drain[unit].busy := false;
  undefine drain[unit].half;
  undefine drain[unit].pulse;
  undefine drain[unit].track;
  undefine drain[unit].write;
  undefine drain[unit].slot;
end;

-- take a free half for the ring, or stall
procedure move_ring(unit: unit_t);
begin
  for h: half_t do
    if ring[unit] = STALLED & half[unit][h].state = FREE then
      half[unit][h].state := WRITING;
      ring[unit] := ARMED;
      ring_half[unit] := h;
    endif;
  endfor;
end;

function dp_running(): boolean;
begin
  return mode = RUN & present & !clock_stopped;
end;

function same_entry(a: entry_r; b: entry_r): boolean;
begin
  return a.live = b.live & a.index = b.index;
end;

-- The record manager holds an item whose pulse has not been reported yet.
-- The RTL compares the number with the newest report. The model asks
-- directly, which is exact while every item lies within two numbers of the
-- count (checked in check_item_range).
function awaits_report(pulse: pulse_t): boolean;
begin
  return pulse = next_pulse
    | exists position: depth_t do
        position < start_count & !start_queue[position].no_trail & start_queue[position].pulse = pulse
      endexists;
end;

function behind_count(pulse: pulse_t): 0..PULSES-1;
begin
  return (next_pulse + PULSES - pulse) % PULSES;
end;

-- items carry the next number, which no report has opened yet
function owed(): boolean;
begin
  return (exists unit: unit_t do
            (exists position: depth_t do
               position < desc_count[unit] & desc_queue[unit][position].pulse = next_pulse
             endexists)
            | (trace[unit].state != TRACE_FREE & trace[unit].pulse = next_pulse)
          endexists)
    | (exists position: depth_t do
         position < fit_count & fit_queue[position].pulse = next_pulse
       endexists);
end;

-- an item two numbers behind the count is still waiting
function stale_items(): boolean;
begin
  return (exists unit: unit_t do
            (exists position: depth_t do
               position < desc_count[unit] & behind_count(desc_queue[unit][position].pulse) >= 2
             endexists)
            | (trace[unit].state != TRACE_FREE & behind_count(trace[unit].pulse) >= 2)
            | (drain[unit].busy & behind_count(drain[unit].pulse) >= 2)
          endexists)
    | (exists position: depth_t do
         position < fit_count & behind_count(fit_queue[position].pulse) >= 2
       endexists);
end;

------------------------------------------------------------------------------
-- dp_clk side: triggers, capture, trace write

-- A leading trigger carries the next number when the window takes it, and
-- the last confirmed number when a confirmed window still holds (before M
-- has been below mag_on for 64 clocks). A lead that is never confirmed (a
-- phantom) shares its number with the next confirmed pulse. With PHANTOMS at
-- 0, a lead is confirmed or cut by a clock loss before the next one. Once
-- quiet, only a pulse that ends such a wait still starts. An item two
-- numbers back is taken long before the next window, because pulses come
-- 20 ms apart.
ruleset window: boolean do
rule "lead trigger"
  PART != 2 & ((!quiet | (window & owed() & !pending)) & dp_running() & !in_pulse
    & (window -> ((PHANTOMS = 1 | !pending) & !stale_items())) & (!window -> held)
    & in_flight < 2 & room(desc_count[0]) & (room(fit_count) | (PART != 1 & trace[0].state = TRACE_FREE)))
==>
var
  p: pulse_t;
begin
  if window then
    p := next_pulse;
    pending := true;
    held := false;
  else
    p := (next_pulse + PULSES - 1) % PULSES;
  endif;
  current := p;
  in_pulse := true;
  numbered := false;

  -- segment: store or lose, descriptor queued in trigger order
  if ring[0] = ARMED & half[0][ring_half[0]].state = WRITING then
    half[0][ring_half[0]].state := POST;
    half[0][ring_half[0]].pulse := p;
    push_desc(0, p, false, ring_half[0]);
  else
    push_desc(0, p, true, 0);
  endif;

  -- leading fit window; part 1 leaves the trace buffers out and reports at once
  if PART != 1 & trace[0].state = TRACE_FREE then
    trace[0].state := TRACE_WRITING;
    trace[0].pulse := p;
  else
    push_fit(p, 0);
  endif;
end;
endruleset;

-- Pulse numbers are kept modulo PULSES, so an item further back than two
-- numbers would be mistaken for a newer pulse's. Only a confirmation moves
-- the count away from the items, so the range is checked there instead of
-- in every state.
procedure check_item_range();
begin
  for unit: unit_t do
    for position: depth_t do
      if position < desc_count[unit] then
        if behind_count(desc_queue[unit][position].pulse) > 2 then
          error "item more than two numbers behind the count";
        endif;
      endif;
    endfor;
    if trace[unit].state != TRACE_FREE then
      if behind_count(trace[unit].pulse) > 2 then
        error "item more than two numbers behind the count";
      endif;
    endif;
    if drain[unit].busy then
      if behind_count(drain[unit].pulse) > 2 then
        error "item more than two numbers behind the count";
      endif;
    endif;
    for h: half_t do
      if half[unit][h].state != FREE & half[unit][h].state != WRITING then
        if behind_count(half[unit][h].pulse) > 2 then
          error "item more than two numbers behind the count";
        endif;
      endif;
    endfor;
  endfor;
  for position: depth_t do
    if position < fit_count then
      if behind_count(fit_queue[position].pulse) > 2 then
        error "item more than two numbers behind the count";
      endif;
    endif;
  endfor;
end;

-- Pulse numbers n and n + 2 name the same slot and live entry in the other
-- round, and the protocol only adds to numbers and compares them. The model
-- therefore keeps next_pulse at 0 or 1 and takes 2 off every number when
-- the count reaches 2, so states that differ only in the round are one. A
-- trace then shows the numbers drop by 2 at that step.
procedure shift_number(var pulse: pulse_t);
begin
  if !isundefined(pulse) then
    pulse := (pulse + PULSES - 2) % PULSES;
  endif;
end;

procedure flip_round(var round: round_t);
begin
  if !isundefined(round) then
    round := 1 - round;
  endif;
end;

procedure shift_pulses();
var
  frozen_by_pulse: array[pulse_t] of boolean;
begin
  if PULSES != 4 | SLOTS != 2 | LIVE != 2 then
    error "the number shift needs four numbers, two slots and two live entries";
  endif;

  shift_number(current);
  shift_number(next_pulse);
  shift_number(next_record);
  shift_number(reading.pulse);
  for unit: unit_t do
    for h: half_t do
      shift_number(half[unit][h].pulse);
    endfor;
    for position: depth_t do
      shift_number(desc_queue[unit][position].pulse);
    endfor;
    shift_number(trace[unit].pulse);
    shift_number(drain[unit].pulse);
  endfor;
  for position: depth_t do
    shift_number(start_queue[position].pulse);
    shift_number(fit_queue[position].pulse);
    shift_number(record_queue[position].pulse);
  endfor;
  for index: slot_t do
    shift_number(open[index].pulse);
    flip_round(slot_header[index]);
    for unit: unit_t do
      flip_round(slot_tag[index][unit]);
    endfor;
  endfor;
  for index: live_t do
    flip_round(live_header[index]);
  endfor;
  sort_fits();

  -- rotate the freeze flags with their numbers
  frozen_by_pulse := started_frozen;
  for pulse: pulse_t do
    if isundefined(frozen_by_pulse[(pulse + 2) % PULSES]) then
      undefine started_frozen[pulse];
    else
      started_frozen[pulse] := frozen_by_pulse[(pulse + 2) % PULSES];
    endif;
  endfor;
end;

-- The confirmed window numbers the pulse of the last lead, also after its
-- trailing trigger, and the copies report it.
rule "pulse confirmed"
  PART != 2 & (pending & dp_running() & in_flight < 2 & start_count < 2)
==>
var
  p: pulse_t;
begin
  p := next_pulse;
  next_pulse := (next_pulse + 1) % PULSES;
  pending := false;
  held := PHANTOMS = 1;
  numbered := PART = 3 & in_pulse;
  in_flight := in_flight + 1;
  started_frozen[p] := frozen;
  push_start(p, frozen, false);
  check_item_range();
  if next_pulse = 2 then
    shift_pulses();
  endif;
end;

rule "trail trigger"
  PART != 2 & (dp_running() & in_pulse & room(desc_count[1]) & room(fit_count))
==>
var
  p: pulse_t;
begin
  p := current;
  in_pulse := false;
  numbered := false;
  undefine current;

  if HALF_UNITS = 2 & ring[1] = ARMED & half[1][ring_half[1]].state = WRITING then
    half[1][ring_half[1]].state := POST;
    half[1][ring_half[1]].pulse := p;
    push_desc(1, p, false, ring_half[1]);
  else
    push_desc(1, p, true, 0);
  endif;

  -- the trailing trigger ends the leading window
  if trace[0].state = TRACE_WRITING & trace[0].pulse = p then
    trace[0].state := TRACE_FITTING;
  endif;

  if PART != 1 & trace[1].state = TRACE_FREE then
    trace[1].state := TRACE_WRITING;
    trace[1].pulse := p;
  else
    push_fit(p, 1);
  endif;
end;

-- post-trigger capture reaches the end of the segment
ruleset unit: unit_t do
  rule "post-trigger capture done"
  PART != 2 & (dp_running() & ring[unit] = ARMED & half[unit][ring_half[unit]].state = POST)
  ==>
  begin
    half[unit][ring_half[unit]].state := SEALED;
    ring[unit] := STALLED;
    move_ring(unit);
  end;

  rule "ring takes a released half"
    PART != 2 & (unit < HALF_UNITS & dp_running() & ring[unit] = STALLED
      & exists h: half_t do half[unit][h].state = FREE endexists)
  ==>
  begin
    move_ring(unit);
  end;
endruleset;

-- the trailing window ends when the gate closes
rule "trail gate closes"
  PART != 2 & (dp_running() & trace[1].state = TRACE_WRITING)
==>
begin
  trace[1].state := TRACE_FITTING;
end;

------------------------------------------------------------------------------
-- clock loss and recovery

-- A lead cut off by a clock loss before its number leaves its items to the
-- next confirmed pulse. The clock stops again only once they have gone,
-- because their places in the two-deep queues cannot be given back earlier.
function cut_lead_waits(): boolean;
var
  leads: 0..3;
begin
  leads := 0;
  for position: depth_t do
    if position < desc_count[0] then
      if desc_queue[0][position].pulse = next_pulse then
        leads := leads + 1;
      endif;
    endif;
  endfor;
  return pending & leads > 1 | !pending & leads > 0;
end;

-- Stop ECLKSYNCB and request the seal. The copies notice a stop in RUN at
-- once in the model. Until they do, dp_clk stands and only the sram_clk side
-- moves, which the interleaving already gives, and a stop that ends unseen
-- is the same as a pause of dp_clk.
procedure enter_clock_loss();
begin
  mode := LOSS;
  clock_stopped := true;
  seal_request := true;
  if in_pulse & numbered then
    push_start(current, !isundefined(started_frozen[current]) & started_frozen[current], true);
  endif;
end;

rule "port clock stops"
  PART = 3 & (!quiet & present & (CUT_LEADS = 1 | (CUT_LEADS = 0 & !pending) | (CUT_LEADS = 2 & pending)) & !cut_lead_waits()
    & (mode != RUN | (!seal_ack & start_count < 2)) & !lost_once)
==>
begin
  present := false;
  lost_once := ONE_LOSS = 1;
  if mode = RUN then
    enter_clock_loss();
  endif;
end;

rule "port clock returns"
  PART != 2 & (!present)
==>
begin
  present := true;
end;

-- ADC domain reset: the dp_clk side clears, halves in post-trigger capture wait for the seal
procedure hold_adc_domains();
begin
  in_pulse := false;
  undefine current;
  pending := false;
  held := false;
  numbered := false;
  for unit: unit_t do
    for h: half_t do
      if half[unit][h].state = WRITING then
        clear_half(unit, h);
      endif;
    endfor;
    ring[unit] := STALLED;
    undefine ring_half[unit];
  endfor;
  mode := HOLD;
end;

rule "seal acknowledged"
  PART != 2 & (mode = LOSS & seal_ack)
==>
begin
  hold_adc_domains();
end;

-- the request stays raised after a timeout until it is acknowledged
rule "seal timeout"
  PART != 2 & (mode = LOSS & !seal_ack)
==>
begin
  hold_adc_domains();
end;

rule "restart clocks"
  PART != 2 & (mode = HOLD & present & seal_ack)
==>
begin
  seal_request := false;
  mode := RESTART;
end;

rule "restart capture"
  PART != 2 & (mode = RESTART & present & !seal_ack)
==>
begin
  clock_stopped := false;
  mode := RUN;
  for unit: unit_t do
    if unit < HALF_UNITS then
      move_ring(unit);
    endif;
  endfor;
end;

-- sram_clk side seals at the last word written
rule "seal on clock loss"
  PART != 2 & (seal_request & !seal_ack)
==>
begin
  for unit: unit_t do
    for h: half_t do
      if half[unit][h].state = POST then
        half[unit][h].state := SEALED;
      endif;
    endfor;
  endfor;
  for unit: unit_t do
    if trace[unit].state = TRACE_WRITING then
      trace[unit].state := TRACE_FITTING;
    endif;
  endfor;
  seal_ack := true;
end;

rule "seal acknowledge returns to zero"
  PART != 2 & (!seal_request & seal_ack)
==>
begin
  seal_ack := false;
end;

------------------------------------------------------------------------------
-- post-mortem freeze

rule "post-mortem input"
  PART = 1 & PHANTOMS = 0 & (!quiet & !frozen)
==>
begin
  frozen := true;
end;

rule "release freeze"
  PART = 1 & PHANTOMS = 0 & (!quiet & frozen)
==>
begin
  frozen := false;
end;

------------------------------------------------------------------------------
-- sram_clk side: fit engine, record manager, drain, scrub

ruleset unit: unit_t do
  rule "fit done"
  PART != 2 & (trace[unit].state = TRACE_FITTING & room(fit_count))
  ==>
  begin
    push_fit(trace[unit].pulse, unit);
    trace[unit].state := TRACE_FREE;
    undefine trace[unit].pulse;
  end;
endruleset;

-- a pulse report opens a pulse and claims its header entry
rule "pulse report"
  PART != 2 & (start_count > 0)
==>
var
  report: start_r;
  index: slot_t;
  entry: entry_r;
begin
  report := start_queue[0];
  pop_start();
  index := report.pulse % SLOTS;
  if open[index].valid & open[index].pulse = report.pulse then
    if !report.no_trail then
      error "second report without a late flag";
    endif;
    open[index].no_trail := true;
  elsif open[index].valid then
    error "pulse report while the pulse two back is open";
  elsif report.no_trail then
    -- An earlier lead's items can complete a pulse before it ends. The RTL
    -- then adds the flag to the header and sends the record again, which
    -- the model leaves out.
    if report.pulse = next_record then
      error "late flag for a pulse that is not open";
    endif;
  else
    if report.frozen then
      -- the live entry follows the pulse number, so a release cannot reuse an open entry
      entry.live := true;
      entry.index := report.pulse % LIVE;
      live_header[entry.index] := report.pulse / LIVE;
    else
      entry.live := false;
      entry.index := index;
      slot_header[index] := report.pulse / SLOTS;
    endif;
    if open[1 - index].valid then
      if same_entry(open[1 - index].entry, entry) then
        error "header entry claimed by two open pulses";
      endif;
    endif;
    open[index].valid := true;
    open[index].pulse := report.pulse;
    open[index].entry := entry;
    open[index].no_trail := false;
    for unit: unit_t do
      open[index].got_desc[unit] := false;
      open[index].drained[unit] := false;
      open[index].got_fit[unit] := false;
      open[index].stored[unit] := false;
    endfor;

    -- a claim cuts the readout of the same entry and drops its queued record
    if readout = READOUT_BUSY then
      if same_entry(reading.entry, entry) then
        readout := READOUT_IDLE;
        undefine reading;
      endif;
    endif;
    for position := 1 to 0 by -1 do
      if position < record_count then
        if same_entry(record_queue[position].entry, entry) then
          if position = 0 then
            record_queue[0] := record_queue[1];
          endif;
          undefine record_queue[1];
          record_count := record_count - 1;
        endif;
      endif;
    endfor;
  endif;
end;

-- A descriptor is taken once its pulse has been reported and its half is
-- sealed. The first one of an edge fills the open pulse. A repeat, or one
-- for a closed pulse, is dropped and its half is read out and released.
ruleset unit: unit_t do
  rule "take descriptor"
  PART != 2 & (desc_count[unit] > 0 & !drain[unit].busy
    & !awaits_report(desc_queue[unit][0].pulse)
    & (desc_queue[unit][0].lost | half[unit][desc_queue[unit][0].half].state = SEALED))
  ==>
  var
    item: descriptor_r;
    index: slot_t;
    older: pulse_t;
    fills: boolean;
  begin
    item := desc_queue[unit][0];
    pop_desc(unit);
    index := item.pulse % SLOTS;
    if awaits_report(item.pulse) then
      error "descriptor before its pulse is open";
    endif;
    fills := open[index].valid & open[index].pulse = item.pulse;
    if fills then
      fills := !open[index].got_desc[unit];
    endif;
    if fills then
      -- the older open pulse must have its descriptor, unless clock loss cut its trailing edge
      older := (item.pulse + PULSES - 1) % PULSES;
      if open[older % SLOTS].valid & open[older % SLOTS].pulse = older then
        if !open[older % SLOTS].got_desc[unit] & !(unit = 1 & open[older % SLOTS].no_trail) then
          error "descriptor out of trigger order";
        endif;
      endif;
      open[index].got_desc[unit] := true;
      if item.lost then
        open[index].drained[unit] := true;
      endif;
    endif;
    if !item.lost then
      if half[unit][item.half].state != SEALED then
        error "descriptor for a half that is not sealed";
      endif;
      if half[unit][item.half].pulse != item.pulse then
        error "descriptor names another pulse's half";
      endif;
      half[unit][item.half].state := DRAINING;
      drain[unit].busy := true;
      drain[unit].half := item.half;
      drain[unit].pulse := item.pulse;
      drain[unit].track := fills;
      if fills then
        open[index].stored[unit] := true;
        drain[unit].write := !open[index].entry.live;
        drain[unit].slot := index;
      else
        drain[unit].write := false;
      endif;
    endif;
  end;

  -- drain the half into its slot in one step
  rule "drain writes slot"
    PART != 2 & (drain[unit].busy & drain[unit].write)
  ==>
  begin
    if started_frozen[drain[unit].pulse] then
      error "drain writes a slot while frozen";
    endif;
    if readout = READOUT_BUSY then
      if !reading.entry.live & reading.entry.index = drain[unit].slot then
        error "drain overwrites a slot being read out";
      endif;
    endif;
    slot_tag[drain[unit].slot][unit] := drain[unit].pulse / SLOTS;
    drain[unit].write := false;
  end;

  -- release the half once drained and not under scrub
  rule "drain done"
    PART != 2 & (drain[unit].busy & !drain[unit].write
    & !(scrub_busy & scrub_unit = unit & scrub_half = drain[unit].half))
  ==>
  var
    index: slot_t;
  begin
    index := drain[unit].pulse % SLOTS;
    if half[unit][drain[unit].half].state != DRAINING then
      error "drain releases a half it does not own";
    endif;
    clear_half(unit, drain[unit].half);
    if drain[unit].track then
      if open[index].valid & open[index].pulse = drain[unit].pulse then
        open[index].drained[unit] := true;
      else
        error "drain ends for a pulse that is not open";
      endif;
    endif;
    clear_drain(unit);
  end;
endruleset;

-- the first fit result of an edge fills the open pulse, and any other is dropped
ruleset position: depth_t do
  rule "take fit result"
    PART != 2 & (position < fit_count & !awaits_report(fit_queue[position].pulse))
  ==>
  var
    item: fit_r;
    index: slot_t;
  begin
    item := fit_queue[position];
    pop_fit(position);
    index := item.pulse % SLOTS;
    if open[index].valid & open[index].pulse = item.pulse then
      open[index].got_fit[item.edge] := true;
    endif;
  end;
endruleset;

-- a complete pulse becomes a record
ruleset index: slot_t do
  rule "record complete"
    PART != 2 & (open[index].valid & open[index].got_desc[0] & open[index].drained[0] & open[index].got_fit[0]
    & (open[index].no_trail
       | (open[index].got_desc[1] & open[index].drained[1] & open[index].got_fit[1]))
    & record_count < RECORDS
    & !(open[1 - index].valid & open[1 - index].pulse = (open[index].pulse + PULSES - 1) % PULSES))
  ==>
  begin
    if open[index].pulse != next_record then
      error "records out of pulse order";
    endif;
    next_record := (next_record + 1) % PULSES;
    record_queue[record_count].entry := open[index].entry;
    record_queue[record_count].pulse := open[index].pulse;
    record_queue[record_count].stored := open[index].stored;
    record_count := record_count + 1;
    undefine started_frozen[open[index].pulse];
    in_flight := in_flight - 1;
    clear_open(index);
  end;
endruleset;

-- scrub a sealed or draining half, one read-modify-write at a time
ruleset unit: unit_t; h: half_t do
  rule "scrub reads half"
    PART = 4 & (!quiet & !scrub_busy & (half[unit][h].state = SEALED | half[unit][h].state = DRAINING))
  ==>
  begin
    scrub_busy := true;
    scrub_unit := unit;
    scrub_half := h;
  end;
endruleset;

rule "scrub writes back"
  PART != 2 & (scrub_busy)
==>
begin
  if half[scrub_unit][scrub_half].state = WRITING | half[scrub_unit][scrub_half].state = POST then
    error "scrub writes a half that capture owns";
  endif;
  scrub_busy := false;
  undefine scrub_unit;
  undefine scrub_half;
end;

------------------------------------------------------------------------------
-- readout

procedure end_record();
begin
  if reading.entry.live then
    if live_header[reading.entry.index] != reading.pulse / LIVE then
      error "live header holds another pulse";
    endif;

    -- forget a live header once sent, so sent ones do not multiply the states
    undefine live_header[reading.entry.index];
  else
    if slot_header[reading.entry.index] != reading.pulse / SLOTS then
      error "slot header holds another pulse";
    endif;
    for unit: unit_t do
      if reading.stored[unit] then
        if slot_tag[reading.entry.index][unit] != reading.pulse / SLOTS then
          error "slot holds another pulse's samples";
        endif;
      endif;
    endfor;

    -- Forget the slot's header and tags once sent as well. The next claim of
    -- the slot cuts or drops any record of it, so none reads them again, and
    -- a read of a forgotten value is an error.
    undefine slot_header[reading.entry.index];
    undefine slot_tag[reading.entry.index];
  endif;
  readout := READOUT_IDLE;
  undefine reading;
end;

rule "readout starts record"
  PART != 2 & (readout = READOUT_IDLE & record_count > 0)
==>
begin
  reading := record_queue[0];
  record_queue[0] := record_queue[1];
  undefine record_queue[1];
  record_count := record_count - 1;
  readout := READOUT_BUSY;

  -- Parts 1 and 3 send a record in one step. Part 4 keeps the readout in
  -- progress that a claim cuts.
  if PART != 4 then
    end_record();
  endif;
end;

rule "readout ends record"
  PART = 4 & (readout = READOUT_BUSY)
==>
begin
  end_record();
end;

------------------------------------------------------------------------------
-- register requests over UDP

rule "host sends request"
  PART = 2 & (!quiet & !host_waiting & network_count < 2)
==>
begin
  host_id := (host_id + 1) % IDS;
  executed[(host_id + 2) % IDS] := false;
  host_waiting := true;
  network[network_count].id := host_id;
  network[network_count].seq := host_id % 2;
  network_count := network_count + 1;
end;

rule "host retries"
  PART = 2 & (host_waiting & network_count < 2)
==>
begin
  network[network_count].id := host_id;
  network[network_count].seq := host_id % 2;
  network_count := network_count + 1;
end;

rule "network drops request"
  PART = 2 & (!quiet & network_count > 0)
==>
begin
  network[0] := network[1];
  undefine network[1];
  network_count := network_count - 1;
end;

rule "network drops reply"
  PART = 2 & (!quiet & reply_valid)
==>
begin
  reply_valid := false;
  undefine reply;
  undefine reply_status;
end;

rule "host takes reply"
  PART = 2 & (reply_valid)
==>
begin
  if reply.seq = host_id % 2 & host_waiting then
    if reply.id != host_id then
      error "reply of an older request with the same sequence number";
    endif;
    if (reply_status = DONE) != executed[host_id] then
      error "reply status differs from what was executed";
    endif;
    host_waiting := false;
  endif;
  reply_valid := false;
  undefine reply;
  undefine reply_status;
end;

-- one answer at a time; frames that arrive meanwhile are dropped
rule "responder takes request"
  PART = 2 & (network_count > 0)
==>
begin
  if responder = R_IDLE then
    responder_slot := network[0];
    responder := R_CHECK;
  endif;
  network[0] := network[1];
  undefine network[1];
  network_count := network_count - 1;
end;

rule "responder checks stored sequence"
  PART = 2 & (responder = R_CHECK)
==>
begin
  if stored_valid & stored_seq = responder_slot.seq then
    responder_slot.id := stored_id;
    responder := R_REPLY;
  else
    responder := R_ISSUE;
  endif;
end;

rule "responder issues"
  PART = 2 & (responder = R_ISSUE & agent = A_IDLE)
==>
begin
  agent_request := responder_slot;
  agent := A_BUSY;
  responder := R_WAIT;
end;

-- the agent's timeout is far shorter than the responder's, so the
-- responder gives up only while the agent holds nothing
rule "responder times out"
  PART = 2 & ((responder = R_ISSUE | responder = R_WAIT) & agent = A_IDLE)
==>
begin
  responder := R_IDLE;
  undefine responder_slot;
end;

rule "control copies execute"
  PART = 2 & (agent = A_BUSY)
==>
begin
  if executed[agent_request.id] then
    error "request executed twice";
  endif;
  executed[agent_request.id] := true;
  frozen := false;
  agent_status := DONE;
  agent := A_SEND;
end;

rule "agent times out"
  PART = 2 & (agent = A_BUSY)
==>
begin
  agent_status := REFUSED;
  agent := A_SEND;
end;

rule "responder takes response"
  PART = 2 & (agent = A_SEND)
==>
begin
  if responder = R_WAIT then
    if agent_request.id != responder_slot.id then
      error "response for another request";
    endif;
    stored_valid := true;
    stored_seq := responder_slot.seq;
    stored_id := responder_slot.id;
    stored_status := agent_status;
    responder := R_REPLY;
  endif;
  agent := A_IDLE;
  undefine agent_request;
  undefine agent_status;
end;

rule "responder replies"
  PART = 2 & (responder = R_REPLY & !reply_valid)
==>
begin
  reply_valid := true;
  reply := responder_slot;
  reply_status := stored_status;
  responder := R_IDLE;
  undefine responder_slot;
end;

------------------------------------------------------------------------------

startstate "reset"
begin
  in_pulse := false;
  undefine current;
  next_pulse := 0;
  pending := false;
  held := false;
  numbered := false;
  for unit: unit_t do
    for h: half_t do
      clear_half(unit, h);
    endfor;
    if unit < HALF_UNITS then
      half[unit][0].state := WRITING;
      ring[unit] := ARMED;
      ring_half[unit] := 0;
    else
      ring[unit] := STALLED;
      undefine ring_half[unit];
    endif;
    undefine desc_queue[unit];
    desc_count[unit] := 0;
    trace[unit].state := TRACE_FREE;
    undefine trace[unit].pulse;
    clear_drain(unit);
  endfor;

  mode := RUN;
  present := true;
  clock_stopped := false;
  lost_once := false;
  seal_request := false;
  seal_ack := false;
  frozen := false;
  undefine started_frozen;
  undefine start_queue;
  start_count := 0;

  undefine fit_queue;
  fit_count := 0;
  for index: slot_t do
    clear_open(index);
  endfor;
  scrub_busy := false;
  undefine scrub_unit;
  undefine scrub_half;
  undefine slot_tag;
  undefine slot_header;
  undefine live_header;
  undefine record_queue;
  record_count := 0;
  readout := READOUT_IDLE;
  undefine reading;
  next_record := 0;
  in_flight := 0;

  host_id := IDS - 1;
  host_waiting := false;
  undefine network;
  network_count := 0;
  reply_valid := false;
  undefine reply;
  responder := R_IDLE;
  undefine responder_slot;
  stored_valid := false;
  undefine stored_seq;
  undefine stored_id;
  undefine stored_status;
  undefine reply_status;
  undefine agent_status;
  agent := A_IDLE;
  undefine agent_request;
  for id: id_t do
    executed[id] := false;
  endfor;
  quiet := false;
end;

------------------------------------------------------------------------------
-- properties

invariant "capture owns at most the ring half"
  forall unit: unit_t do
    forall h: half_t do
      (half[unit][h].state = WRITING -> (ring[unit] = ARMED & ring_half[unit] = h))
      & (half[unit][h].state = POST -> ((ring[unit] = ARMED & ring_half[unit] = h) | seal_request))
    end
  end;

invariant "drain owns its half"
  forall unit: unit_t do
    drain[unit].busy -> half[unit][drain[unit].half].state = DRAINING
  end;

invariant "capture writes only its own half"
  forall unit: unit_t do
    (dp_running() & ring[unit] = ARMED)
    -> (half[unit][ring_half[unit]].state = WRITING | half[unit][ring_half[unit]].state = POST)
  end;

function idle(): boolean;
begin
  return !in_pulse & mode = RUN & present & !seal_ack & readout = READOUT_IDLE
    & record_count = 0 & start_count = 0 & fit_count = 0 & !scrub_busy
    & (forall index: slot_t do !open[index].valid end)
    & (forall unit: unit_t do
         desc_count[unit] = 0 & !drain[unit].busy & trace[unit].state = TRACE_FREE
         & forall h: half_t do half[unit][h].state = FREE | half[unit][h].state = WRITING end
       end)
    & !host_waiting & network_count = 0 & !reply_valid & responder = R_IDLE & agent = A_IDLE;
end;

-- The verifier stops with a deadlock at any state without a next state. Quiet
-- states that are idle rest here, so a quiet state that cannot move is not idle.
rule "go quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "rest"
  quiet & idle()
==>
begin
end;
