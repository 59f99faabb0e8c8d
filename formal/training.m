-- Training request handshake and trigger part restart

const
  -- 0 lets the two clocks interleave freely. 1 keeps the ratio of an 80 MHz
  -- dp_clk to a 50 MHz ctrl_clk, one or two dp_clk edges between two ctrl_clk
  -- edges, in any phase.
  CLOCK_RATIO: 1;

  -- 1 adds dp_clk resets that the copies did not order
  UNORDERED_RESETS: 0;

  -- dp_reset_sync releases on the third edge after its input falls
  RESET_STAGES: 3;

  -- the shortest training, a failed writer check in capture_train
  TRAIN_CLOCKS: 32;

type
  mode_t: enum { HOLD, RESTART, SETTLE, TRAIN, CHECK, FAILED, RUN, LOSS };
  engine_t: enum { ENGINE_IDLE, ENGINE_BUSY, ENGINE_DONE };
  outcome_t: enum { KEEP_GOING, PASS, FAIL };
  pulse_t: enum { NO_PULSE, OPEN, CUT };
  count_t: 0..1;

var
  -- copies in ctrl_clk, voted
  mode: mode_t;                    -- ctrl_q.mode
  train_request: boolean;          -- ctrl_q.train_request
  ctrl_reset: boolean;             -- ctrl_rst

  -- ctrl_input_sync, first flop and output
  ack_stage: boolean;
  train_ack_seen: boolean;
  restarted_stage: boolean;
  restarted_seen: boolean;
  done_stage: boolean;
  train_done_seen: boolean;
  trained_stage: boolean;
  trained_seen: boolean;
  lead_stage: count_t;
  lead_seen: count_t;
  trail_stage: count_t;
  trail_seen: count_t;

  -- edge detection flops
  train_done_last: boolean;
  lead_last: count_t;
  trail_last: count_t;

  -- trigger part in dp_clk, voted
  dp_reset: 0..RESET_STAGES;       -- dp_reset_sync stages still set, 0 with dp_rst low
  dp_forced: boolean;              -- dp_reset_sync set without the ADC hold
  train_ack: boolean;              -- trig_q.train_ack
  restarted: boolean;              -- trig_q.restarted
  train_start: boolean;            -- trig_q.train_start
  trained: boolean;                -- trig_q.align.trained
  result_done: boolean;            -- trig_q.result_done
  train_done: boolean;             -- trig_q.train_done
  in_pulse: boolean;               -- trig_q.in_pulse
  waiting: boolean;                -- trig_q.window_active & !trig_q.confirmed
  numbered: boolean;               -- trig_q.numbered
  number_step: boolean;            -- trig_q.number_step
  number_ended: boolean;           -- trig_q.number_ended
  lead_gray: count_t;              -- trig_q.lead_gray, modulo 2
  trail_gray: count_t;             -- trig_q.trail_gray, modulo 2
  triggers_on: boolean;            -- trig_q.settings.enable & trig_q.loaded

  -- dp_input_sync, first flop and output
  request_stage: boolean;
  train_request_seen: boolean;

  -- training engine of the capture, reset by the core's dp_rst
  engine: engine_t;                -- capture_train state, done in ENGINE_DONE
  engine_count: 0..TRAIN_CLOCKS;   -- capture_train count
  engine_ok: boolean;              -- train_result.ok
  engine_reset: boolean;           -- dp_rst of algedi_core
  core_forced: boolean;            -- that reset set without the ADC hold

  -- dp_clk edges since the last ctrl_clk edge
  dp_edges: 0..2;

  -- checker state
  quiet: boolean;
  request_taken: boolean;
  pulse: pulse_t;
  pulse_flagged: boolean;

------------------------------------------------------------------------------

function adc_hold(m: mode_t): boolean;
begin
  return m = HOLD | m = RESTART;
end;

-- ECLKSYNCB stops dp_clk in clock loss. The hold and the restart keep the
-- trigger part in reset, so its clock does not matter there.
function dp_running(): boolean;
begin
  return mode != LOSS;
end;

function dp_reset_input(): boolean;
begin
  return ctrl_reset | adc_hold(mode) | dp_forced;
end;

function engine_reset_input(): boolean;
begin
  return ctrl_reset | adc_hold(mode) | core_forced;
end;

procedure reset_trigger_part();
begin
  dp_reset := RESET_STAGES;
  train_ack := false;
  restarted := true;
  train_start := false;
  waiting := false;
  numbered := false;
  number_step := false;
  number_ended := false;
  trained := false;
  result_done := true;             -- a held result is not new after a reset
  train_done := false;
  in_pulse := false;
  lead_gray := 0;
  trail_gray := 0;
  triggers_on := false;
  request_stage := false;
  train_request_seen := false;
end;

procedure reset_engine();
begin
  engine_reset := true;
  engine := ENGINE_IDLE;
  engine_count := 0;
  engine_ok := false;
end;

procedure reset_copies();
begin
  mode := HOLD;
  train_request := false;
  ack_stage := false;
  train_ack_seen := false;
  restarted_stage := false;
  restarted_seen := false;
  done_stage := false;
  train_done_seen := false;
  trained_stage := false;
  trained_seen := false;
  lead_stage := 0;
  lead_seen := 0;
  trail_stage := 0;
  trail_seen := 0;
  train_done_last := false;
  lead_last := 0;
  trail_last := 0;
end;

------------------------------------------------------------------------------
-- ctrl_clk

-- go ends the wait of the mode, a count, the seal or a train command
ruleset go: boolean do
rule "ctrl_clk edge"
  !ctrl_reset & (CLOCK_RATIO = 0 | !dp_running() | dp_edges >= 1)
==>
var
  hold: boolean;
  lead_event: boolean;
  pulse_open: boolean;
  dp_restart: boolean;
  done_event: boolean;
  loss_entry: boolean;
  train_entry: boolean;
  next: mode_t;
  request: boolean;
begin
  hold := adc_hold(mode);

  -- pulse counts and the restart flag
  lead_event := !hold & !restarted_seen & lead_seen != lead_last;
  if restarted_seen then
    pulse_open := lead_last != trail_last;
  else
    pulse_open := lead_seen != trail_seen;
  endif;
  dp_restart := restarted_seen & !train_request & !train_ack_seen
                & (mode = TRAIN | mode = CHECK | mode = FAILED | mode = RUN);
  done_event := train_done_seen != train_done_last & !hold & !restarted_seen;

  -- sequencer
  next := mode;
  loss_entry := false;
  train_entry := false;
  switch mode
  case HOLD:
    if go then
      next := RESTART;
    endif;
  case RESTART:
    if go then
      next := SETTLE;
    endif;
  case SETTLE:
    if go then
      train_entry := true;
    endif;
  case TRAIN:
    if dp_restart then
      loss_entry := true;
    elsif done_event then
      next := CHECK;
    endif;
  case CHECK:
    if dp_restart then
      loss_entry := true;
    elsif go then
      if trained_seen then
        next := RUN;
      else
        next := FAILED;
      endif;
    endif;
  case FAILED, RUN:
    if dp_restart then
      loss_entry := true;
    elsif go then
      train_entry := true;
    endif;
  case LOSS:
    if go then
      next := HOLD;
    endif;
  endswitch;
  if loss_entry then
    next := LOSS;
  endif;

  -- four-phase request
  request := train_request;
  if train_request & train_ack_seen then
    assert request_taken "training request withdrawn without a start";
    request := false;
  endif;
  if train_entry then
    next := TRAIN;
    request := true;
    request_taken := false;
  endif;
  if adc_hold(next) then
    request := false;
  endif;

  -- pulse report flags
  if lead_event then
    pulse_flagged := false;
  elsif loss_entry & pulse_open then
    pulse_flagged := true;
  endif;

  -- check the cut pulse as the hold begins
  if mode = LOSS & next = HOLD then
    assert !(pulse = CUT & !pulse_flagged) "pulse cut by a dp_clk reset not reported as a clock loss";
    pulse := NO_PULSE;
  endif;

  -- shift the synchronizers
  train_done_last := train_done_seen;
  lead_last := lead_seen;
  trail_last := trail_seen;
  train_ack_seen := ack_stage;
  ack_stage := train_ack;
  restarted_seen := restarted_stage;
  restarted_stage := restarted;
  train_done_seen := done_stage;
  done_stage := train_done;
  trained_seen := trained_stage;
  trained_stage := trained;
  lead_seen := lead_stage;
  lead_stage := lead_gray;
  trail_seen := trail_stage;
  trail_stage := trail_gray;

  mode := next;
  train_request := request;

  -- raise the ADC domain resets with the hold
  if !hold & adc_hold(next) then
    reset_trigger_part();
    reset_engine();
  endif;

  dp_edges := 0;
end;
endruleset;

rule "ctrl_clk edge in reset"
  ctrl_reset & (CLOCK_RATIO = 0 | !dp_running() | dp_edges >= 1)
==>
begin
  dp_edges := 0;
end;

------------------------------------------------------------------------------
-- dp_clk

-- edge is a detector edge, load a settings transfer, outcome the training's,
-- confirm the window's confirmation
ruleset edge: boolean; load: boolean; outcome: outcome_t; confirm: boolean do
rule "dp_clk edge"
  dp_running() & (CLOCK_RATIO = 0 | dp_edges < 2)
==>
var
  engine_done: boolean;
  started: boolean;
  result_new: boolean;
  enable: boolean;
  settled: boolean;
  number_now: boolean;
begin
  engine_done := engine = ENGINE_DONE;

  -- training engine
  if engine_reset then
    if !engine_reset_input() then
      engine_reset := false;
    endif;
  elsif train_start then
    engine := ENGINE_BUSY;
    engine_count := 0;
  elsif engine = ENGINE_BUSY then
    if engine_count < TRAIN_CLOCKS then
      engine_count := engine_count + 1;
    elsif outcome != KEEP_GOING then
      engine := ENGINE_DONE;
      engine_ok := outcome = PASS;
      engine_count := 0;
    endif;
  endif;

  if dp_reset > 0 then
    -- release the trigger part on the last stage
    if dp_reset_input() then
      dp_reset := RESET_STAGES;
    else
      dp_reset := dp_reset - 1;
    endif;
  else
    enable := triggers_on & trained;

    -- take the request and acknowledge it until the request falls
    started := train_request_seen & !train_ack;
    train_start := started;
    if started then
      assert train_request "training started without a request";
      assert !request_taken "second training start for one request";
      request_taken := true;
      trained := false;
      train_ack := true;
      restarted := false;
    elsif !train_request_seen then
      train_ack := false;
    endif;

    -- take the result as done rises
    result_new := engine_done & !result_done;
    result_done := engine_done;
    if result_new then
      trained := engine_ok;
      train_done := !train_done;
    endif;

    -- The window numbers the pulse of the last lead when it is confirmed,
    -- also after its trail, and the counts step a clock later. The copies
    -- report a pulse that has its number, so only such a pulse is open.
    number_now := confirm & waiting & enable & !numbered & !(edge & !in_pulse);
    if number_step then
      lead_gray := 1 - lead_gray;
      if number_ended then
        trail_gray := 1 - trail_gray;
      else
        pulse := OPEN;
      endif;
    endif;

    -- Open and close pulses only once the copies have counted the last
    -- edge, because pulses and gaps last microseconds.
    settled := lead_gray = lead_last & trail_gray = trail_last & !number_step;
    if edge & enable & !in_pulse & settled then
      assert !(pulse = CUT & !pulse_flagged) "pulse cut by a dp_clk reset not reported as a clock loss";
      in_pulse := true;
      waiting := true;
      numbered := false;
      pulse := NO_PULSE;
      pulse_flagged := false;
    elsif edge & enable & in_pulse & settled then
      in_pulse := false;
      if numbered then
        trail_gray := 1 - trail_gray;
      endif;
      pulse := NO_PULSE;
    elsif in_pulse & !enable then
      in_pulse := false;
      if numbered then
        trail_gray := 1 - trail_gray;
      endif;
      pulse := NO_PULSE;
    endif;
    if !enable then
      waiting := false;
    endif;

    number_step := number_now;
    number_ended := number_now & !in_pulse;
    if number_now then
      numbered := true;
      waiting := false;
    endif;

    -- settings transfer with the enable that the copies send
    if load then
      triggers_on := mode = RUN;
    endif;

    train_request_seen := request_stage;
    request_stage := train_request;
  endif;

  if dp_edges < 2 then
    dp_edges := dp_edges + 1;
  endif;
end;
endruleset;

------------------------------------------------------------------------------
-- resets

-- core also forces the reset of the capture and the datapath
ruleset core: boolean do
rule "unordered dp_clk reset"
  UNORDERED_RESETS = 1 & !quiet & !dp_forced
==>
begin
  if in_pulse & pulse = OPEN then
    pulse := CUT;
  endif;
  dp_forced := true;
  reset_trigger_part();
  if core then
    core_forced := true;
    reset_engine();
  endif;
end;
endruleset;

rule "unordered dp_clk reset ends"
  dp_forced
==>
begin
  dp_forced := false;
  core_forced := false;
end;

rule "ctrl_clk reset"
  !quiet & !ctrl_reset
==>
begin
  ctrl_reset := true;
  reset_copies();
  reset_trigger_part();
  reset_engine();
  pulse := NO_PULSE;
  pulse_flagged := false;
end;

rule "ctrl_clk reset ends"
  ctrl_reset
==>
begin
  ctrl_reset := false;
end;

rule "go quiet"
  !quiet
==>
begin
  quiet := true;
end;

------------------------------------------------------------------------------

startstate "configuration"
begin
  ctrl_reset := true;
  reset_copies();
  reset_trigger_part();
  reset_engine();
  dp_forced := false;
  core_forced := false;
  dp_edges := 0;
  quiet := false;
  request_taken := false;
  pulse := NO_PULSE;
  pulse_flagged := false;
end;

------------------------------------------------------------------------------
-- properties

-- Once no reset comes any more, the request can still be taken and the
-- permit can return.
liveness "training request taken"
  !(train_request & !request_taken);

liveness "permit returns"
  mode = RUN & trained_seen;
