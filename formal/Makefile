# Protocol models

BUILD ?= ../build/formal
LIMIT ?= 300
CHECK = BUILD=$(BUILD) LIMIT=$(LIMIT) sh check.sh

.PHONY: all ci ownership phantoms clock-loss clock-loss-cut-lead scrub registers pipeline training training-restart training-free-clocks readout-request planted clean

all: ownership phantoms clock-loss clock-loss-cut-lead scrub registers pipeline training training-restart training-free-clocks readout-request

# the quicker targets and the planted bugs, about six minutes with two verifier threads
ci: scrub registers pipeline training readout-request planted

# segments, slots and freeze
ownership:
	@$(CHECK) ownership.m ownership

# leads that are never confirmed or carry the last number again, without the freeze
phantoms:
	@$(CHECK) ownership.m phantoms "" 's/^  PHANTOMS: 0;/  PHANTOMS: 1;/'

scrub:
	@$(CHECK) ownership.m scrub "" 's/^  PART: 1;/  PART: 4;/'

# Clock loss is checked in two parts, because together they ran past the
# limit. The first stops the port clocks at any step while no lead waits for
# its number, the second once a run while a lead waits, so a run in which a
# lead is cut and the clocks stop again is left out.
clock-loss:
	@$(CHECK) ownership.m clock_loss "" 's/^  PART: 1;/  PART: 3;/; s/^  CUT_LEADS: 1;/  CUT_LEADS: 0;/'

clock-loss-cut-lead:
	@$(CHECK) ownership.m clock_loss_cut_lead "" 's/^  PART: 1;/  PART: 3;/; s/^  CUT_LEADS: 1;/  CUT_LEADS: 2;/; s/^  ONE_LOSS: 0;/  ONE_LOSS: 1;/'

# register requests with retries and replay
registers:
	@$(CHECK) ownership.m registers "" 's/^  PART: 1;/  PART: 2;/'

pipeline:
	@$(CHECK) sram_pipeline.m sram_pipeline

# training request handshake, ctrl_clk resets and the ADC hold
training:
	@$(CHECK) training.m training

# with dp_clk resets that the copies did not order
training-restart:
	@$(CHECK) training.m training_restart "" 's/^  UNORDERED_RESETS: 0;/  UNORDERED_RESETS: 1;/'

# with the two clocks at any ratio
training-free-clocks:
	@$(CHECK) training.m training_free_clocks "" 's/^  CLOCK_RATIO: 1;/  CLOCK_RATIO: 0;/'

# registered SRAM read request of the readout, by k-induction
readout-request:
	@mkdir -p $(BUILD)
	sby -f -d $(BUILD)/readout_request readout_request.sby

# Each planted bug is made in a scratch copy in the build folder, and the
# check must fail with the expected message.
planted:
	@$(CHECK) ownership.m planted_descriptor_early "descriptor before its pulse is open" \
	  '/^    & !awaits_report(desc_queue\[unit\]\[0\].pulse)$$/d'
	@$(CHECK) ownership.m planted_clock_runs_in_loss "capture writes only its own half" \
	  's/^  return mode = RUN & present & !clock_stopped;/  return (mode = RUN | mode = LOSS) \& present;/; s/^  PART: 1;/  PART: 3;/'
	@$(CHECK) ownership.m planted_freeze_overwrite "drain writes a slot while frozen" \
	  's/^        drain\[unit\].write := !open\[index\].entry.live;/        drain[unit].write := true;/'
	@$(CHECK) ownership.m planted_release_under_scrub "scrub writes a half that capture owns" \
	  's/^    & !(scrub_busy & scrub_unit = unit & scrub_half = drain\[unit\].half))/    )/; s/^  PART: 1;/  PART: 4;/'
	@$(CHECK) ownership.m planted_records_any_order "records out of pulse order" \
	  's/^    & !(open\[1 - index\].valid & open\[1 - index\].pulse = (open\[index\].pulse + PULSES - 1) % PULSES))/    )/'
	@$(CHECK) ownership.m planted_no_claim_cut "slot header holds another pulse" \
	  's/^      if same_entry(reading.entry, entry) then/      if false then/; s/^  PART: 1;/  PART: 4;/'
	@$(CHECK) ownership.m planted_stale_items "item more than two numbers behind the count" \
	  's/ \& !stale_items()))/))/; s/^  PHANTOMS: 0;/  PHANTOMS: 1;/'
	@$(CHECK) ownership.m planted_responder_abandons "request executed twice" \
	  's/^  PART = 2 & ((responder = R_ISSUE | responder = R_WAIT) & agent = A_IDLE)/  PART = 2 \& (responder = R_ISSUE | responder = R_WAIT)/; s/^  PART: 1;/  PART: 2;/'
	@$(CHECK) sram_pipeline.m planted_no_cancel "scrub writes back an older value" \
	  's/^    if drain.address = scrub_address then/    if false then/'
	@$(CHECK) sram_pipeline.m planted_no_read_stall "readout returns a stale value" \
	  's/^      if address = pipe\[age\].address then/      if false then/'
	@$(CHECK) sram_pipeline.m planted_no_scrub_stall "scrub writes back an older value" \
	  's/^  elsif scrub_state = SCRUB_IDLE & scrub_owed & !hazard(scrub_address) then/  elsif scrub_state = SCRUB_IDLE \& scrub_owed then/'
	@$(CHECK) sram_pipeline.m planted_read_latency "bus conflict" \
	  's/^  READ_LATENCY: 2;/  READ_LATENCY: 1;/'
	@$(CHECK) training.m planted_ack_before_request_falls "second training start for one request" \
	  's/^    elsif !train_request_seen then/    else/'
	@$(CHECK) training.m planted_request_without_ack "training request withdrawn without a start" \
	  's/^  if train_request & train_ack_seen then/  if train_request then/'
	@$(CHECK) training.m planted_restart_with_request "permit returns" \
	  's/^  dp_restart := restarted_seen & !train_request & !train_ack_seen/  dp_restart := restarted_seen \& !train_ack_seen/'
	@$(CHECK) training.m planted_ctrl_reset_alone "training started without a request" \
	  '/^rule "ctrl_clk reset"$$/,/^end;/{/^  reset_trigger_part();/d}'

clean:
	rm -rf $(BUILD)
