// ADC model with LVDS lanes and SPI
`timescale 1ps/1ps

module tb_adc (
  output logic [11:0] a_data_p,
  output logic        a_dco_p,
  output logic [11:0] b_data_p,
  output logic        b_dco_p,
  input  logic        spi_sclk,
  input  logic        spi_csn,
  inout  wire         spi_sdio,
  input  logic        reset_n,
  input  logic        probe_clock,
  input  logic        probe_valid,
  input  logic [95:0] probe_word
);

  localparam int MAX_SAMPLES = 1 << 23;
  localparam int RING = 16;
  localparam logic [7:0] MODE_NORMAL = 8'h00;
  localparam logic [7:0] MODE_RAMP = 8'h01;
  localparam logic [7:0] MODE_PRBS = 8'h02;

  // samples of the scenario
  logic [11:0] samples [MAX_SAMPLES];
  longint      sample_count = 0;

  // stimulus settings
  int     skew_ps [24];
  int     phase_ps = 0;
  int     b_word_phase = 0;
  real    ppm = 0.0;
  real    bit_ps = 3125.0;
  int     forced_residue = -1;
  longint guard_ps = 2_000_000;

  // slot timing, one slot per DCO edge
  longint epoch_slot = 0;
  real    epoch_ps = 100_000.0;
  longint stop_slot = 64'h7FFF_FFFF_FFFF_FFFF;
  longint b_stop_slot = 64'h7FFF_FFFF_FFFF_FFFF;
  int     restarts = 0;

  // short stop of one port's DCO, slots first to end - 1, and the edges each port has missed
  longint gap_first [2] = '{-1, -1};
  longint gap_end [2] = '{-1, -1};
  longint gap_missed [2] = '{0, 0};

  // pattern ring, pair p holds samples 2p (port A) and 2p + 1 (port B)
  logic [11:0] even_ring [RING];
  logic [11:0] odd_ring [RING];

  // register file and pattern state
  logic [7:0] registers [256];
  logic [7:0] mode = MODE_NORMAL;
  logic [7:0] pattern_mode = MODE_NORMAL;
  logic [6:0] prbs = '1;
  bit         trained = 1'b0;
  bit         ever_tested = 1'b0;
  bit         aligned = 1'b0;
  int         residue = 0;
  int         marker_good = 0;
  longint     ready_since = -1;

  // file position, file index f = n - play_offset
  bit     playing = 1'b0;
  longint play_offset = 0;
  longint marks [$];

  initial begin
    string text;
    int values [$];
    int count;
    string file;

    foreach (skew_ps[lane]) skew_ps[lane] = 0;
    if ($value$plusargs("skew_ps=%s", text)) begin
      tb_pkg::parse_list(text, values);
      if (values.size() != 24) tb_pkg::error($sformatf("skew_ps needs 24 values, got %0d", values.size()));
      foreach (values[lane]) if (lane < 24) skew_ps[lane] = values[lane];
    end
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("b_word_phase=%d", b_word_phase));
    void'($value$plusargs("ppm=%f", ppm));
    void'($value$plusargs("lane0_residue=%d", forced_residue));
    if ($value$plusargs("play_guard_ns=%d", count)) guard_ps = longint'(count) * 1000;
    bit_ps = 3125.0 / (1.0 + ppm * 1.0e-6);
    foreach (skew_ps[lane])
      if (skew_ps[lane] <= -1400 || skew_ps[lane] >= 1400) tb_pkg::error($sformatf("lane skew %0d ps is beyond the model's range", skew_ps[lane]));
    if (phase_ps < 0 || phase_ps >= 6250) tb_pkg::error("phase_ps must lie in 0 to 6249");

    // samples, one 12-bit word per line
    if ($value$plusargs("samples=%s", file)) begin
      if (!$value$plusargs("samples_count=%d", count)) tb_pkg::error("samples_count missing");
      if (count > MAX_SAMPLES) tb_pkg::error("too many samples");
      sample_count = count;
      if (count > 0) $readmemh(file, samples, 0, count - 1);
    end
    tb_pkg::note($sformatf("ADC: %0d samples, B phase %0d ps, B word phase %0d, %0.2f ppm, bit %0.4f ps",
                           sample_count, phase_ps, b_word_phase, ppm, bit_ps));

    if ($value$plusargs("marks=%s", text)) begin
      tb_pkg::parse_list(text, values);
      foreach (values[index]) marks.push_back(values[index]);
      marks.sort();
    end
    foreach (registers[index]) registers[index] = '0;
    foreach (even_ring[index]) begin
      even_ring[index] = '0;
      odd_ring[index] = '0;
    end
  end

  function automatic real slot_ps(longint slot);
    return epoch_ps + real'(slot - epoch_slot) * bit_ps;
  endfunction

  function automatic longint file_index(longint n);
    return n - play_offset;
  endfunction

  // one 12-bit sample of the current pattern
  function automatic logic [11:0] pattern_sample(longint n);
    logic [11:0] value = '0;
    if (pattern_mode != mode) begin
      pattern_mode = mode;
      prbs = '1;
    end
    case (mode)
      MODE_RAMP: value = 12'(n);
      MODE_PRBS: begin
        for (int bit_index = 11; bit_index >= 0; bit_index--) begin
          logic next_bit;
          next_bit = prbs[5] ^ prbs[6];
          prbs = {prbs[5:0], next_bit};
          value[bit_index] = next_bit;
        end
      end
      default: begin
        if (marker_active()) value = 12'(n % 8 + 1);
        else if (playing && file_index(n) >= 0 && file_index(n) < sample_count) value = samples[file_index(n)];
      end
    endcase
    return value;
  endfunction

  // compute pair p, two slots ahead of the pins
  task automatic prepare_pair(longint pair);
    longint f;

    // scheduled clock stops
    f = file_index(2 * pair);
    if (playing && tb_pkg::event_at.size() > 0) begin
      for (int index = 0; index < tb_pkg::event_at.size(); index++) begin
        if (tb_pkg::event_kind[index] == "stop" && tb_pkg::event_at[index] <= f && tb_pkg::event_at[index] >= 0) begin
          tb_pkg::event_at[index] = -1;
          schedule_stop(pair + (pair % 2), tb_pkg::event_arg0[index], int'(tb_pkg::event_arg1[index]), int'(tb_pkg::event_arg2[index]));
          break;
        end
        if (tb_pkg::event_kind[index] == "stop_b" && tb_pkg::event_at[index] <= f && tb_pkg::event_at[index] >= 0) begin
          tb_pkg::event_at[index] = -1;
          schedule_b_stop(pair + (pair % 2));
          break;
        end
        if (tb_pkg::event_kind[index] == "short_stop" && tb_pkg::event_at[index] <= f && tb_pkg::event_at[index] >= 0) begin
          tb_pkg::event_at[index] = -1;
          schedule_short_stop(pair, int'(tb_pkg::event_arg0[index]), tb_pkg::event_arg1[index], tb_pkg::event_arg2[index] != 0);
          break;
        end
        if (tb_pkg::event_kind[index] == "b_phase" && tb_pkg::event_at[index] <= f && tb_pkg::event_at[index] >= 0) begin
          tb_pkg::event_at[index] = -1;
          move_b_phase(int'(tb_pkg::event_arg0[index]));
          break;
        end
      end
    end

    even_ring[pair % RING] = pattern_sample(2 * pair);
    odd_ring[pair % RING] = pattern_sample(2 * pair + 1);

    // log the pin time of marked samples
    while (playing && marks.size() > 0 && marks[0] <= f + 1) begin
      tb_pkg::note($sformatf("mark %0d at %0d ps", marks[0], longint'(slot_ps(pair))));
      void'(marks.pop_front());
    end
    if (playing && !tb_pkg::play_done && f >= sample_count) begin
      tb_pkg::play_done = 1'b1;
      tb_pkg::note("ADC: last sample of the scenario played");
    end
  endtask

  task automatic schedule_stop(longint slot, longint duration_ns, int new_phase, int new_word_phase);
    stop_slot = slot;
    fork
      begin
        longint skipped;
        #(longint'(slot_ps(slot)) - $time);
        tb_pkg::note($sformatf("ADC: both DCOs stop for %0d ns", duration_ns));
        trained = 1'b0;
        aligned = 1'b0;
        marker_good = 0;
        #(duration_ns * 1000);

        // the signal goes on while the clock is away
        skipped = longint'(real'(duration_ns) * 1000.0 / (bit_ps / 2.0));
        play_offset = play_offset - skipped;
        epoch_slot = slot;
        epoch_ps = real'($time) + 4000.0;
        phase_ps = new_phase;
        b_word_phase = new_word_phase;
        stop_slot = 64'h7FFF_FFFF_FFFF_FFFF;
        restarts++;
        tb_pkg::note($sformatf("ADC: DCOs restart, B phase %0d ps, B word phase %0d, %0d samples skipped",
                               phase_ps, b_word_phase, skipped));
      end
    join_none
  endtask

  // Stop port B's DCO and lanes for the rest of the run, while port A and
  // the pattern go on, as a failing clock buffer of one port would.
  task automatic schedule_b_stop(longint slot);
    b_stop_slot = slot;
    fork
      begin
        #(longint'(slot_ps(slot)) - $time);
        tb_pkg::note("ADC: port B DCO stops, port A runs on");
      end
    join_none
  endtask

  // Hold one port's DCO and lanes for a number of slots while the other port
  // and the pattern go on. The port then sends the ADC's current samples, so
  // the samples of the held slots never arrive. The analyzer must handle this
  // as a clock loss, so the lanes count as untrained from the stop on.
  task automatic schedule_short_stop(longint pair, int port, longint slots, bit level);
    longint first = pair;
    string name = port == 0 ? "A" : "B";
    string other = port == 0 ? "B" : "A";
    string held = "low";
    if (level) held = "high";
    if (port < 0 || port > 1 || slots < 1) begin
      tb_pkg::error($sformatf("ADC: short stop of port %0d for %0d slots is not modelled", port, slots));
      return;
    end

    // start where the DCO holds the requested level
    if (((first - gap_missed[port]) % 2 == 1) != level) first++;
    gap_first[port] = first;
    gap_end[port] = first + slots;
    gap_missed[port] += slots;
    fork
      begin
        #(longint'(slot_ps(first) + (port == 1 ? phase_ps : 0)) - $time);
        tb_pkg::note($sformatf("ADC: port %s DCO held %s for %0d half periods, port %s runs on", name, held, slots, other));
        trained = 1'b0;
        aligned = 1'b0;
        marker_good = 0;
        stop_watch();
        #(longint'(slot_ps(first + slots) - slot_ps(first)));
        restarts++;
        tb_pkg::note($sformatf("ADC: port %s DCO runs again, %0d port %s samples never sent", name, slots, name));
      end
    join_none
  endtask

  // Hold one port from its first slot at least delay_ps from now, at the
  // level its DCO then holds. The testbench uses this to place a stop
  // between two edges of the port's divided clock.
  task automatic short_stop_after(int port, longint slots, longint delay_ps);
    real    offset = port == 1 ? real'(phase_ps) : 0.0;
    longint first = epoch_slot + longint'($ceil((real'($time + delay_ps) - epoch_ps - offset) / bit_ps));
    if (port < 0 || port > 1) begin
      tb_pkg::error($sformatf("ADC: short stop of port %0d is not modelled", port));
      return;
    end
    schedule_short_stop(first, port, slots, (first - gap_missed[port]) % 2 == 1);
  endtask

  // Move port B's DCO and its lanes together, as a drift of the port's clock
  // path would. Each lane keeps its sample on the same DCO edge, and the edge
  // being waited for keeps its old time, so no slot is lost or sent twice.
  task automatic move_b_phase(int step_ps);
    if (step_ps <= -1000 || step_ps >= 1000) begin
      tb_pkg::error($sformatf("ADC: port B phase step of %0d ps is beyond the model's range", step_ps));
      return;
    end
    phase_ps += step_ps;
    tb_pkg::note($sformatf("ADC: port B DCO and lanes move by %0d ps, B phase now %0d ps", step_ps, phase_ps));
  endtask

  function automatic bit in_gap(bit port, longint slot);
    return slot >= gap_first[port] && slot < gap_end[port];
  endfunction

  // wait for the pin time of one slot, or for the restart
  task automatic wait_slot(longint slot, real offset);
    longint target;
    while (slot >= stop_slot) wait (slot < stop_slot);
    target = longint'(slot_ps(slot) + offset);
    if (target < $time) tb_pkg::error($sformatf("ADC: slot %0d event %0d ps late", slot, $time - target));
    else #(target - $time);
  endtask

  // port A clock, also the pattern generator and play control
  initial begin
    a_dco_p = 1'b0;
    for (longint slot = 0; slot < 2; slot++) prepare_pair(slot);
    for (longint slot = 0; ; slot++) begin
      wait_slot(slot, 0.0);
      if (!in_gap(0, slot)) a_dco_p = !a_dco_p;
      if (playing) tb_pkg::play_index = file_index(2 * slot);
      play_control(slot);
      prepare_pair(slot + 2);
    end
  end

  initial begin
    b_dco_p = 1'b0;
    for (longint slot = 0; ; slot++) begin
      while (slot >= b_stop_slot) wait (slot < b_stop_slot);
      wait_slot(slot, real'(phase_ps));
      if (!in_gap(1, slot)) b_dco_p = !b_dco_p;
    end
  end

  // data lanes change half a bit before their DCO edge
  for (genvar lane = 0; lane < 12; lane++) begin : g_lane
    initial begin
      a_data_p[lane] = 1'b0;
      for (longint slot = 0; ; slot++) begin
        wait_slot(slot, -bit_ps / 2.0 + skew_ps[lane]);
        if (!in_gap(0, slot)) a_data_p[lane] = even_ring[slot % RING][lane];
      end
    end

    initial begin
      b_data_p[lane] = 1'b0;
      for (longint slot = 0; ; slot++) begin
        while (slot >= b_stop_slot) wait (slot < b_stop_slot);
        wait_slot(slot, -bit_ps / 2.0 + phase_ps + skew_ps[12 + lane]);
        if (!in_gap(1, slot)) b_data_p[lane] = slot >= b_word_phase ? odd_ring[(slot - b_word_phase) % RING][lane] : 1'b0;
      end
    end
  end

  // start the scenario once the analyzer is configured and trained
  task automatic play_control(longint slot);
    bit ready;
    if (restarts > tb_pkg::retrains && trained && aligned && mode == MODE_NORMAL) begin
      tb_pkg::retrains = restarts;
      tb_pkg::note("ADC: analyzer trained again after the clock returned");
    end
    ready = tb_pkg::requests_done && trained && mode == MODE_NORMAL && (aligned || forced_residue >= 0);
    if (!ready) begin
      ready_since = -1;
      return;
    end
    if (ready_since < 0) ready_since = $time;
    if (!playing && $time - ready_since >= guard_ps) begin
      longint first_n;
      int lane0;
      lane0 = forced_residue >= 0 ? forced_residue : residue;
      first_n = 2 * (slot + 3);
      play_offset = first_n + ((lane0 - first_n) % 8 + 8) % 8;
      playing = 1'b1;
      tb_pkg::play_start_ps = longint'(slot_ps(play_offset / 2));
      tb_pkg::note($sformatf("ADC: scenario starts, sample 0 is ADC sample %0d in lane 0 at %0d ps", play_offset, tb_pkg::play_start_ps));
    end
  endtask

  // Word alignment of the analyzer. In normal mode, until the alignment is
  // known, the ADC sends the marker (n mod 8) + 1 instead of the scenario, so
  // lane 0 of the analyzer's sample word tells which samples it holds.
  function automatic bit marker_active();
    return trained && mode == MODE_NORMAL && !aligned && forced_residue < 0;
  endfunction

  always @(posedge probe_clock) begin
    if (probe_valid && marker_active()) begin
      automatic bit marked = probe_word[11:0] >= 1 && probe_word[11:0] <= 8;
      for (int lane = 1; lane < 8; lane++)
        if (probe_word[12 * lane +: 12] != 12'((probe_word[11:0] - 1 + lane) % 8 + 1)) marked = 1'b0;
      marker_good = marked ? marker_good + 1 : 0;
      if (marker_good == 16) begin
        automatic int new_residue = int'(probe_word[11:0]) - 1;
        aligned = 1'b1;
        if (playing) begin
          automatic longint shift = ((new_residue - play_offset) % 8 + 8) % 8;
          if (shift > 4) shift -= 8;
          play_offset += shift;
          tb_pkg::note($sformatf("ADC: lane 0 holds samples %0d mod 8, scenario moved by %0d samples", new_residue, shift));
        end else begin
          tb_pkg::note($sformatf("ADC: analyzer words aligned, lane 0 holds samples %0d mod 8", new_residue));
        end
        residue = new_residue;
      end
    end
  end

  // Check the analyzer's sample words against the scenario while it plays.
  // The first nonzero word found near the expected position locks the check.
  longint monitor_word = -1;
  int     monitor_errors = 0;
  longint monitor_checked = 0;

  function automatic bit word_matches(longint word, logic [95:0] value);
    for (int lane = 0; lane < 8; lane++) begin
      automatic longint index = 8 * word + lane;
      automatic logic [11:0] expected = index >= 0 && index < sample_count ? samples[index] : 12'h000;
      if (value[12 * lane +: 12] != expected) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string word_text(longint word, logic [95:0] value);
    string text = "";
    for (int lane = 0; lane < 8; lane++) begin
      automatic longint index = 8 * word + lane;
      text = {text, $sformatf(" %03x/%03x", index >= 0 && index < sample_count ? samples[index] : 12'h000, value[12 * lane +: 12])};
    end
    return text;
  endfunction

  // tell a skip of the stream from a word that pairs samples wrongly
  function automatic string nearest_word(longint word, logic [95:0] value);
    if (value == '0) return "";
    for (longint other = word - 64; other <= word + 512; other++)
      if (other >= 0 && word_matches(other, value)) return $sformatf(", scenario word %0d", other);
    return ", no scenario word nearby";
  endfunction

  // One word leaves the capture every dp_clk, so a clock without valid is a
  // lost word.
  int gap_words = 0;
  int reload_gaps = 0;
  int reload_gap_max = 700;

  initial void'($value$plusargs("reload_gap_max=%d", reload_gap_max));

  // After a short port stop the check goes on with the words that still
  // carry the valid flag, until the training starts again. Only the few
  // words between the stop and its detection may differ.
  bit     watching = 1'b0;
  int     stop_count = 0;
  int     stop_clocks = -1;
  int     stop_words = 0;
  int     stop_word_max = 8;
  int     stop_word_worst = 0;

  initial void'($value$plusargs("stop_word_max=%d", stop_word_max));

  function automatic void stop_watch();
    stop_count++;
    if (monitor_word < 0) begin
      tb_pkg::error("ADC: capture check not locked when the port stopped, so the words after the stop go unchecked");
      return;
    end
    watching = 1'b1;
    stop_clocks = 0;
    stop_words = 0;
  endfunction

  function automatic void stop_watch_end(string reason);
    watching = 1'b0;
    if (stop_words > stop_word_worst) stop_word_worst = stop_words;
    tb_pkg::note($sformatf("ADC: %0d capture words with the valid flag differ from the scenario between the port stop and %s (at most %0d allowed)",
                           stop_words, reason, stop_word_max));
  endfunction

  always @(posedge probe_clock) begin
    if (watching && (mode != MODE_NORMAL || marker_active())) stop_watch_end("the training");
    if (!playing || (!aligned && !watching) || marker_active()) begin
      monitor_word = -1;
      gap_words = 0;
    end else if (watching) begin
      monitor_word++;
      if (!probe_valid && stop_clocks >= 0) begin
        tb_pkg::note($sformatf("ADC: capture valid flag low %0d clocks after the port stop", stop_clocks));
        stop_clocks = -1;
      end else if (stop_clocks >= 0) begin
        stop_clocks++;
      end
      if (probe_valid && !word_matches(monitor_word, probe_word)) begin
        stop_words++;
        if (stop_words <= 4) tb_pkg::note($sformatf("ADC: word %0d after the port stop differs from the scenario (expected/got):%s%s",
                                                    monitor_word, word_text(monitor_word, probe_word), nearest_word(monitor_word, probe_word)));
        if (stop_words == stop_word_max + 1)
          tb_pkg::error($sformatf("ADC: more than %0d capture words with the valid flag differ from the scenario after the port stop",
                                  stop_word_max));
      end
    end else if (monitor_word < 0) begin
      if (probe_valid && probe_word != '0) begin
        automatic longint guess = tb_pkg::play_index / 8;
        for (longint word = guess - 64; word <= guess + 8; word++) begin
          if (word >= 0 && word_matches(word, probe_word)) begin
            monitor_word = word;
            tb_pkg::note($sformatf("ADC: capture check locked at word %0d, %0d words behind the pins", word, guess - word));
            break;
          end
        end
      end
    end else begin
      monitor_word++;
      if (!probe_valid) begin
        gap_words++;
      end else begin
        // a DELAYF tap reload between pulses blanks up to reload_gap_max
        // clocks by design; any longer gap is a lost stretch of samples
        if (gap_words > reload_gap_max) begin
          tb_pkg::error($sformatf("ADC: analyzer sample stream not valid for %0d clocks before word %0d", gap_words, monitor_word));
        end else if (gap_words > 0) begin
          reload_gaps++;
          tb_pkg::note($sformatf("ADC: tap reload, sample stream not valid for %0d clocks before word %0d", gap_words, monitor_word));
        end
        gap_words = 0;
        monitor_checked++;
        if (!word_matches(monitor_word, probe_word)) begin
          monitor_errors++;
          if (monitor_errors <= 10) begin
            automatic string text = "";
            for (int lane = 0; lane < 8; lane++) begin
              automatic longint index = 8 * monitor_word + lane;
              text = {text, $sformatf(" %03x/%03x", index < sample_count ? samples[index] : 12'h000, probe_word[12 * lane +: 12])};
            end
            tb_pkg::error($sformatf("ADC: analyzer sample word %0d differs from the scenario (expected/got, lane 0 first):%s", monitor_word, text));
          end
        end
      end
    end
  end

  final begin
    tb_pkg::note($sformatf("ADC: %0d analyzer sample words checked, %0d differ, %0d tap reload gaps", monitor_checked, monitor_errors, reload_gaps));
    if (watching) stop_watch_end("the end of the run");
    if (stop_count > 0)
      tb_pkg::note($sformatf("ADC: %0d short port stops, at most %0d differing words after one", stop_count, stop_word_worst));
  end

  // SPI slave, 24-bit frames, SDIO sampled on SCLK rising
  logic [23:0] spi_shift = '0;
  int          spi_bits = 0;
  logic        sdio_drive = 1'b0;
  logic        sdio_value = 1'b0;

  assign spi_sdio = sdio_drive ? sdio_value : 1'bz;

  always @(negedge spi_csn) begin
    spi_bits = 0;
    spi_shift = '0;
  end

  always @(posedge spi_sclk) begin
    if (!spi_csn && reset_n) begin
      spi_shift = {spi_shift[22:0], spi_sdio};
      spi_bits++;
    end
  end

  always @(negedge spi_sclk) begin
    if (!spi_csn && spi_bits >= 16 && spi_bits < 24 && spi_shift[15]) begin
      sdio_drive = 1'b1;
      sdio_value = registers[spi_shift[7:0]][23 - spi_bits];
    end
  end

  always @(posedge spi_csn) begin
    sdio_drive = 1'b0;
    if (spi_bits == 24 && !spi_shift[23]) write_register(spi_shift[22:8], spi_shift[7:0]);
    else if (spi_bits == 24) tb_pkg::note($sformatf("ADC SPI: read 0x%03x", spi_shift[22:8]));
    else if (spi_bits != 0) tb_pkg::error($sformatf("ADC SPI: frame of %0d bits", spi_bits));
  end

  task automatic write_register(logic [14:0] address, logic [7:0] value);
    tb_pkg::note($sformatf("ADC SPI: write 0x%03x = 0x%02x", address, value));
    if (address > 255) return;
    registers[address[7:0]] = value;
    if (address == 15'h0D) begin
      if (value > MODE_PRBS) tb_pkg::error($sformatf("ADC SPI: test mode 0x%02x is not modelled", value));
      if (value != MODE_NORMAL) begin
        ever_tested = 1'b1;
        trained = 1'b0;
        aligned = 1'b0;
        marker_good = 0;
      end else if (ever_tested) begin
        trained = 1'b1;
      end
      mode = value;
    end
  endtask

  always @(negedge reset_n) begin
    foreach (registers[index]) registers[index] = '0;
    mode = MODE_NORMAL;
  end

endmodule
