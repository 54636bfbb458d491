`timescale 1ns/1ps

module front_tb;

  parameter int FIT_LANES = 1;

  localparam int SAMPLES        = 2048;
  localparam int BEATS          = 256;
  localparam int MAX_FILE_SHOTS = 64;
  localparam int EXPECT_WORDS   = 80;
  localparam int CONFIG_WORDS   = 8;
  localparam int WATCHDOG       = 2_000_000;
  localparam int MAD_FLOOR      = 'h0010;     // ECO 2: the threshold's MAD operand

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.5 clk = ~clk;

  // DUT
  logic [95:0]               adc_data = '0;
  logic                      adc_valid = 1'b0;
  logic                      adc_shot_start = 1'b0;
  logic                      cfg_enable = 1'b1;
  logic [3:0]                cfg_guard = 4'd4;
  logic [7:0]                cfg_noise_k = 8'h40;
  logic [15:0]               cfg_sigma_init = 16'h2000;
  logic [15:0]               cfg_sigma_min = 16'h0400;
  logic [15:0]               cfg_sigma_max = 16'hC000;
  logic [3:0]                cfg_damping = 4'd4;
  logic                      clear_counters = 1'b0;
  logic [31:0]               count_shot_starts;
  logic [31:0]               count_shots_dropped;
  logic [1:0]                bank_busy;
  logic                      capture_busy;
  logic                      shot_ready;
  logic                      shot_bank;
  logic [31:0]               shot_number;
  logic                      shot_drop_flag;
  logic                      shot_overflow;
  logic [2:0]                shot_windows;
  logic [15:0]               shot_mean;
  logic [15:0]               shot_mad;
  logic [15:0]               shot_threshold;
  logic [15:0]               shot_sigma_init;
  logic [15:0]               shot_sigma_min;
  logic [15:0]               shot_sigma_max;
  logic [3:0]                shot_damping;
  logic [15:0]               shot_age;
  logic [2:0]                win_index = '0;
  logic [10:0]               win_start;
  logic [1:0]                win_label;
  logic [11:0]               win_peak;
  logic [5:0]                win_peak_pos;
  logic                      shot_release = 1'b0;
  logic [FIT_LANES-1:0]      fit_rd_valid = '0;
  logic [FIT_LANES-1:0]      fit_rd_bank = '0;
  logic [FIT_LANES-1:0][8:0] fit_rd_word = '0;
  logic [FIT_LANES-1:0]      fit_rd_slot;
  logic [47:0]               fit_rd_data;

  fwc_front #(
    .FIT_LANES (FIT_LANES)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .adc_data            (adc_data),
    .adc_valid           (adc_valid),
    .adc_shot_start      (adc_shot_start),
    .cfg_enable          (cfg_enable),
    .cfg_guard           (cfg_guard),
    .cfg_noise_k         (cfg_noise_k),
    .cfg_sigma_init      (cfg_sigma_init),
    .cfg_sigma_min       (cfg_sigma_min),
    .cfg_sigma_max       (cfg_sigma_max),
    .cfg_damping         (cfg_damping),
    .clear_counters      (clear_counters),
    .count_shot_starts   (count_shot_starts),
    .count_shots_dropped (count_shots_dropped),
    .bank_busy           (bank_busy),
    .capture_busy        (capture_busy),
    .shot_ready          (shot_ready),
    .shot_bank           (shot_bank),
    .shot_number         (shot_number),
    .shot_drop_flag      (shot_drop_flag),
    .shot_overflow       (shot_overflow),
    .shot_windows        (shot_windows),
    .shot_mean           (shot_mean),
    .shot_mad            (shot_mad),
    .shot_threshold      (shot_threshold),
    .shot_sigma_init     (shot_sigma_init),
    .shot_sigma_min      (shot_sigma_min),
    .shot_sigma_max      (shot_sigma_max),
    .shot_damping        (shot_damping),
    .shot_age            (shot_age),
    .win_index           (win_index),
    .win_start           (win_start),
    .win_label           (win_label),
    .win_peak            (win_peak),
    .win_peak_pos        (win_peak_pos),
    .shot_release        (shot_release),
    .fit_rd_valid        (fit_rd_valid),
    .fit_rd_bank         (fit_rd_bank),
    .fit_rd_word         (fit_rd_word),
    .fit_rd_slot         (fit_rd_slot),
    .fit_rd_data         (fit_rd_data)
  );

  // RESULTS
  int checks = 0;
  int errors = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR %0t: %s", $time, what);
      end
    end
  endfunction

  // REFERENCE MODEL
  function automatic int round_half_even(longint numerator, longint denominator);
    longint quotient;
    longint remainder;
    quotient  = numerator / denominator;
    remainder = numerator % denominator;
    if (2 * remainder > denominator || (2 * remainder == denominator && quotient % 2 == 1)) begin
      quotient++;
    end
    return int'(quotient);
  endfunction

  class Shot;
    string name;
    int    samples[SAMPLES];
    int    guard;
    int    noise_k;
    int    sigma_init;
    int    sigma_min;
    int    sigma_max;
    int    damping;
    int    number;
    bit    drop_flag;
    int    mean;
    int    mad;
    int    threshold;
    int    windows;
    bit    overflow;
    int    start[6];
    int    label[6];
    int    peak[6];
    int    peak_pos[6];

    function void analyse();
      longint total;
      longint deviation;
      int     reach;
      bit     covered[SAMPLES];
      int     found_start[$];
      int     found_peak[$];
      int     found_position[$];
      int     first;
      int     last;
      int     count;

      total = 0;
      for (int index = 0; index < 128; index++) begin
        total += samples[index];
      end
      mean = round_half_even(total, 8);
      deviation = 0;
      for (int index = 0; index < 128; index++) begin
        deviation += (16 * samples[index] > mean) ? 16 * samples[index] - mean : mean - 16 * samples[index];
      end
      mad = round_half_even(deviation, 128);
      threshold = mean + round_half_even(longint'(noise_k) * ((mad < MAD_FLOOR) ? MAD_FLOOR : mad), 16);
      if (threshold > 65535) begin
        threshold = 65535;
      end

      reach = (guard > 8) ? 8 : guard;
      foreach (covered[index]) begin
        covered[index] = 1'b0;
      end
      for (int index = 0; index < SAMPLES; index++) begin
        if (16 * samples[index] > threshold) begin
          for (int other = index - reach; other <= index + reach; other++) begin
            if (other >= 0 && other < SAMPLES) begin
              covered[other] = 1'b1;
            end
          end
        end
      end

      first = -1;
      for (int index = 0; index <= SAMPLES; index++) begin
        if (index < SAMPLES && covered[index] && first < 0) begin
          first = index;
        end
        if ((index == SAMPLES || !covered[index]) && first >= 0) begin
          last  = index - 1;
          count = (last - first + 48) / 48;
          for (int part = 0; part < count; part++) begin
            int window_first;
            int low;
            int high;
            int best;
            int best_index;
            window_first = first + 48 * part;
            if (window_first > 2000) begin
              window_first = 2000;
            end
            low  = (window_first > first) ? window_first : first;
            high = (window_first + 47 < last) ? window_first + 47 : last;
            best = -1;
            best_index = low;
            for (int sample = low; sample <= high; sample++) begin
              if (samples[sample] > best) begin
                best = samples[sample];
                best_index = sample;
              end
            end
            found_start.push_back(window_first);
            found_peak.push_back(best);
            found_position.push_back(best_index - window_first);
          end
          first = -1;
        end
      end

      overflow = (found_start.size() > 6);
      if (overflow) begin
        while (found_start.size() > 6) begin
          found_start.delete(5);
          found_peak.delete(5);
          found_position.delete(5);
        end
      end
      windows = found_start.size();
      for (int index = 0; index < windows; index++) begin
        start[index]    = found_start[index];
        peak[index]     = found_peak[index];
        peak_pos[index] = found_position[index];
        label[index]    = (index == 0) ? 0 : (index == windows - 1) ? 2 : 1;
      end
    endfunction

    // Fills the expected results from one shot's words of a vector file.
    function void take_records(logic [63:0] words[], int base);
      logic [63:0] header;
      logic [63:0] noise;
      header    = words[base];
      noise     = words[base + 1];
      windows   = int'(header[59:56]);
      overflow  = header[55];
      mean      = int'(noise[63:48]);
      mad       = int'(noise[47:32]);
      threshold = int'(noise[31:16]);
      for (int index = 0; index < windows && index < 6; index++) begin
        logic [63:0] first_word;
        logic [63:0] fit_word;
        logic [63:0] peak_word;
        first_word      = words[base + 2 + 12 * index];
        fit_word        = words[base + 2 + 12 * index + 10];
        peak_word       = words[base + 2 + 12 * index + 11];
        start[index]    = int'(first_word[47:36]);
        label[index]    = int'(first_word[56:55]);
        peak_pos[index] = int'(fit_word[15:10]);
        peak[index]     = int'(peak_word[63:52]);
      end
    endfunction
  endclass

  // ACCEPTANCE MODEL
  // The driver decides each start beat's fate when it presents it. The counts
  // and shot numbers follow one edge later, as in the input stage.
  Shot expected[$];
  int  in_flight = 0;
  bit  drop_pending = 1'b0;
  bit  capturing = 1'b0;
  int  model_starts = 0;
  int  model_dropped = 0;
  bit  present_start = 1'b0;
  bit  present_drop = 1'b0;
  Shot present_shot = null;
  bit  stage_start = 1'b0;
  bit  stage_drop = 1'b0;
  Shot stage_shot = null;

  // A shot's number is the count before its own start, also when a clear wins.
  always @(posedge clk) begin
    if (rst_n) begin
      if (stage_shot != null) begin
        stage_shot.number = model_starts;
      end
      if (clear_counters) begin
        model_starts  = 0;
        model_dropped = 0;
      end else begin
        if (stage_start) begin
          model_starts++;
        end
        if (stage_drop) begin
          model_dropped++;
        end
      end
    end
    stage_start   = present_start;
    stage_drop    = present_drop;
    stage_shot    = present_shot;
    present_start = 1'b0;
    present_drop  = 1'b0;
    present_shot  = null;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      check(count_shot_starts === 32'(model_starts), $sformatf("SHOT_STARTS %0d, expected %0d", count_shot_starts, model_starts));
      check(count_shots_dropped === 32'(model_dropped), $sformatf("SHOTS_DROPPED %0d, expected %0d", count_shots_dropped, model_dropped));
    end
  end

  // DRIVER
  int gap_percent = 0;

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      adc_valid      = 1'b0;
      adc_shot_start = 1'b0;
    end
  endtask

  function automatic logic [95:0] beat_of(Shot shot, int beat);
    logic [95:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      value[12*lane +: 12] = 12'(shot.samples[8 * beat + lane]);
    end
    return value;
  endfunction

  // Presents one valid beat in the next cycle, after random gaps.
  task automatic present(logic [95:0] value, bit start);
    while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      @(negedge clk);
      adc_valid      = 1'b0;
      adc_shot_start = 1'($urandom_range(1));
      adc_data       = {$urandom, $urandom, $urandom};
    end
    @(negedge clk);
    #1;
    adc_valid      = 1'b1;
    adc_shot_start = start;
    adc_data       = value;
  endtask

  // Decides what the DUT must do with a start beat presented now.
  task automatic decide_start(Shot shot);
    if (!cfg_enable) begin
      return;
    end
    present_start = 1'b1;
    if (capturing) begin
      void'(expected.pop_back());
      present_drop   = 1'b1;
      shot.drop_flag = 1'b1;
      drop_pending   = 1'b0;
    end else if (in_flight < 2) begin
      in_flight++;
      shot.drop_flag = drop_pending;
      drop_pending   = 1'b0;
    end else begin
      present_drop = 1'b1;
      drop_pending = 1'b1;
      return;
    end
    shot.guard      = cfg_guard;
    shot.noise_k    = cfg_noise_k;
    shot.sigma_init = cfg_sigma_init;
    shot.sigma_min  = cfg_sigma_min;
    shot.sigma_max  = cfg_sigma_max;
    shot.damping    = cfg_damping;
    present_shot    = shot;
    expected.push_back(shot);
    capturing = 1'b1;
  endtask

  // Sends the first beats of a shot; a full shot is 256 beats.
  task automatic send_shot(Shot shot, int beats = BEATS);
    present(beat_of(shot, 0), 1'b1);
    decide_start(shot);
    for (int beat = 1; beat < beats; beat++) begin
      present(beat_of(shot, beat), 1'b0);
    end
    if (beats == BEATS) begin
      capturing = 1'b0;
    end
    @(negedge clk);
    adc_valid      = 1'b0;
    adc_shot_start = 1'b0;
  endtask

  // BACK END
  bit back_end_paused = 1'b0;
  int release_delay_max = 4;
  int shots_checked = 0;
  int fit_reads = 0;

  task automatic compare_head(Shot shot);
    string tag;
    tag = $sformatf("%s #%0d", shot.name, shot.number);
    check(shot_number === 32'(shot.number), $sformatf("%s: shot number %0d", tag, shot_number));
    check(shot_drop_flag === shot.drop_flag, $sformatf("%s: drop flag %0b", tag, shot_drop_flag));
    check(shot_mean === 16'(shot.mean), $sformatf("%s: mean %h, expected %h", tag, shot_mean, shot.mean));
    check(shot_mad === 16'(shot.mad), $sformatf("%s: MAD %h, expected %h", tag, shot_mad, shot.mad));
    check(shot_threshold === 16'(shot.threshold), $sformatf("%s: threshold %h, expected %h", tag, shot_threshold, shot.threshold));
    check(shot_windows === 3'(shot.windows), $sformatf("%s: %0d windows, expected %0d", tag, shot_windows, shot.windows));
    check(shot_overflow === shot.overflow, $sformatf("%s: overflow %0b", tag, shot_overflow));
    check(shot_sigma_init === 16'(shot.sigma_init) && shot_sigma_min === 16'(shot.sigma_min)
          && shot_sigma_max === 16'(shot.sigma_max) && shot_damping === 4'(shot.damping),
          $sformatf("%s: fit settings", tag));
    for (int index = 0; index < shot.windows && index < 6; index++) begin
      win_index = 3'(index);
      #0.1;
      check(win_start === 11'(shot.start[index]) && win_label === 2'(shot.label[index])
            && win_peak === 12'(shot.peak[index]) && win_peak_pos === 6'(shot.peak_pos[index]),
            $sformatf("%s: window %0d start %0d label %0d peak %0d at %0d, expected %0d %0d %0d %0d",
                      tag, index, win_start, win_label, win_peak, win_peak_pos,
                      shot.start[index], shot.label[index], shot.peak[index], shot.peak_pos[index]));
    end
  endtask

  // Reads words of the head shot's bank through the fit port, each lane in its slots.
  task automatic read_words(Shot shot, int count);
    int          pending_word[$];
    int          pending_age[$];
    int          issued;
    int          word;
    logic [47:0] wanted;
    issued = 0;
    while (issued < count || pending_word.size() > 0) begin
      @(negedge clk);
      fit_rd_valid = '0;
      foreach (pending_age[index]) begin
        pending_age[index]++;
      end
      if (pending_word.size() > 0 && pending_age[0] == 2) begin
        word = pending_word.pop_front();
        void'(pending_age.pop_front());
        for (int lane = 0; lane < 4; lane++) begin
          wanted[12*lane +: 12] = 12'(shot.samples[4 * word + lane]);
        end
        check(fit_rd_data === wanted, $sformatf("fit word %0d: %h, expected %h", word, fit_rd_data, wanted));
        fit_reads++;
      end
      if (issued < count) begin
        for (int lane = 0; lane < FIT_LANES; lane++) begin
          if (fit_rd_slot[lane] && fit_rd_valid == '0 && $urandom_range(3) != 0) begin
            word = $urandom_range(511);
            fit_rd_valid[lane] = 1'b1;
            fit_rd_bank[lane]  = shot_bank;
            fit_rd_word[lane]  = 9'(word);
            pending_word.push_back(word);
            pending_age.push_back(0);
            issued++;
          end
        end
      end
    end
    fit_rd_valid = '0;
  endtask

  initial begin : back_end
    Shot  shot;
    int   delay;
    logic [15:0] age_before;
    logic [31:0] number_seen;
    forever begin
      @(negedge clk);
      if (shot_ready && !back_end_paused) begin
        #1;
        if (expected.size() == 0) begin
          check(1'b0, "a shot is ready that was never accepted");
          shot = null;
        end else begin
          shot = expected.pop_front();
          compare_head(shot);
          if (shots_checked % 4 == 0) begin
            read_words(shot, 24);
          end
          shots_checked++;
        end
        // The release goes out right at a clock edge, ahead of the driver's
        // decisions in the same cycle.
        number_seen = shot_number;
        age_before  = shot_age;
        delay = $urandom_range(1, release_delay_max);
        repeat (delay) begin
          @(negedge clk);
          check(shot_ready === 1'b1 && shot_number === number_seen, "head shot changed before its release");
        end
        check(shot_age > age_before || age_before == 16'hFFFF, $sformatf("shot age %0d, %0d cycles earlier %0d", shot_age, delay, age_before));
        shot_release = 1'b1;
        in_flight--;
        @(negedge clk);
        shot_release = 1'b0;
      end
    end
  end

  // ANALYSIS TIME
  // From the analysis start to the segmenter's done.
  int analysis_cycles = 0;
  int analysis_worst = 0;
  bit analysis_running = 1'b0;

  always @(posedge clk) begin
    if (dut.u_context.analysis_start) begin
      analysis_running = 1'b1;
      analysis_cycles  = 0;
    end else if (analysis_running) begin
      analysis_cycles++;
    end
    if (dut.segment_done && analysis_running) begin
      analysis_running = 1'b0;
      if (analysis_cycles > analysis_worst) begin
        analysis_worst = analysis_cycles;
      end
    end
  end

  // SHOT GENERATORS
  function automatic Shot quiet_shot(string name, int level, int noise);
    Shot shot;
    shot = new();
    shot.name = name;
    foreach (shot.samples[index]) begin
      shot.samples[index] = level + $urandom_range(2 * noise) - noise;
    end
    return shot;
  endfunction

  function automatic void add_pulse(Shot shot, int first, int length, int height);
    for (int index = first; index < first + length && index < SAMPLES; index++) begin
      if (index >= 0) begin
        shot.samples[index] += height;
        if (shot.samples[index] > 4095) begin
          shot.samples[index] = 4095;
        end
      end
    end
  endfunction

  function automatic Shot random_shot(string name);
    Shot shot;
    int  pulses;
    shot = quiet_shot(name, $urandom_range(50, 600), $urandom_range(1, 6));
    pulses = $urandom_range(0, 12);
    for (int pulse = 0; pulse < pulses; pulse++) begin
      int kind;
      kind = $urandom_range(9);
      if (kind < 5) begin
        add_pulse(shot, $urandom_range(128, SAMPLES - 1), $urandom_range(1, 6), $urandom_range(20, 3000));
      end else if (kind < 8) begin
        add_pulse(shot, $urandom_range(128, SAMPLES - 1), $urandom_range(20, 160), $urandom_range(20, 3000));
      end else begin
        add_pulse(shot, $urandom_range(1900, SAMPLES - 1), $urandom_range(1, 150), $urandom_range(20, 3000));
      end
    end
    // Bursts of one-sample pulses give several windows in one beat
    if ($urandom_range(3) == 0) begin
      int first;
      int step;
      first = $urandom_range(128, SAMPLES - 40);
      step  = $urandom_range(2, 5);
      for (int index = first; index < first + 40; index += step) begin
        add_pulse(shot, index, 1, $urandom_range(100, 3000));
      end
    end
    // Ties for the peak position
    if ($urandom_range(3) == 0) begin
      int first;
      first = $urandom_range(200, 1900);
      for (int index = first; index < first + 30; index++) begin
        shot.samples[index] = 3000 + (index % 3 == 0 ? 7 : 0);
      end
    end
    return shot;
  endfunction

  // CONFIGURATION
  // Configuration registers change just after a clock edge, as flip-flops do.
  task automatic configure(int guard, int noise_k);
    @(posedge clk);
    #0.5;
    cfg_guard      = 4'(guard);
    cfg_noise_k    = 8'(noise_k);
    cfg_sigma_init = 16'($urandom);
    cfg_sigma_min  = 16'($urandom);
    cfg_sigma_max  = 16'($urandom);
    cfg_damping    = 4'($urandom);
    @(negedge clk);
  endtask

  task automatic wait_drained();
    int cycles;
    cycles = 0;
    while ((expected.size() != 0 || bank_busy != 2'b00) && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    check(expected.size() == 0 && bank_busy == 2'b00, "shots still pending after the drain");
  endtask

  // BUILT-IN TESTS
  task automatic random_shots(int count);
    Shot shot;
    for (int index = 0; index < count; index++) begin
      configure($urandom_range(15), $urandom_range(8, 255));
      shot = random_shot($sformatf("random %0d", index));
      shot.guard   = cfg_guard;
      shot.noise_k = cfg_noise_k;
      shot.analyse();
      gap_percent = ($urandom_range(3) == 0) ? $urandom_range(1, 30) : 0;
      send_shot(shot);
      gap_percent = 0;
      while (in_flight >= 2) begin
        @(negedge clk);
      end
      idle($urandom_range(0, 3) == 0 ? $urandom_range(0, 600) : $urandom_range(0, 3));
    end
    wait_drained();
  endtask

  task automatic send_checked(Shot shot);
    shot.guard   = cfg_guard;
    shot.noise_k = cfg_noise_k;
    shot.analyse();
    send_shot(shot);
    while (in_flight >= 2) begin
      @(negedge clk);
    end
  endtask

  task automatic segment_shots();
    Shot shot;

    // Regions at both ends of the shot
    configure(4, 8'h40);
    shot = quiet_shot("edges", 200, 2);
    add_pulse(shot, 0, 1, 1000);
    add_pulse(shot, 2047, 1, 1000);
    send_checked(shot);

    // A long region across sample 2000, and one that starts after it
    shot = quiet_shot("clamp across", 200, 2);
    add_pulse(shot, 1950, 98, 500);
    add_pulse(shot, 1990, 1, 900);
    add_pulse(shot, 2001, 1, 800);
    send_checked(shot);
    shot = quiet_shot("clamp after", 200, 2);
    add_pulse(shot, 1940, 4, 700);
    add_pulse(shot, 2010, 3, 600);
    add_pulse(shot, 2030, 2, 900);
    send_checked(shot);
    configure(0, 8'h40);
    shot = quiet_shot("clamp lanes", 200, 2);
    for (int index = 2001; index < SAMPLES; index += 2) begin
      add_pulse(shot, index, 1, 100 + index % 37);
    end
    send_checked(shot);

    // Regions exactly 48 and 96 samples long
    configure(0, 8'h40);
    shot = quiet_shot("whole windows", 200, 2);
    add_pulse(shot, 300, 48, 700);
    add_pulse(shot, 501, 96, 700);
    add_pulse(shot, 700, 97, 700);
    add_pulse(shot, 1000, 200, 700);
    add_pulse(shot, 1150, 1, 1200);
    send_checked(shot);

    // Many narrow regions: overflow and the most window events per beat
    configure(0, 8'h40);
    shot = quiet_shot("alternating", 200, 2);
    for (int index = 128; index < SAMPLES; index += 2) begin
      add_pulse(shot, index, 1, 300 + (index % 97));
    end
    send_checked(shot);
    shot = quiet_shot("alternating early", 200, 2);
    for (int index = 129; index < 176; index += 2) begin
      add_pulse(shot, index, 1, 300 + index);
    end
    send_checked(shot);

    // Guard above 8 acts as 8
    for (int guard = 7; guard <= 15; guard += 4) begin
      configure(guard, 8'h40);
      shot = quiet_shot($sformatf("guard %0d", guard), 200, 2);
      add_pulse(shot, 500, 1, 900);
      add_pulse(shot, 517, 1, 900);
      add_pulse(shot, 1000, 1, 900);
      add_pulse(shot, 1018, 1, 900);
      send_checked(shot);
    end

    // Saturated threshold and a quiet shot
    configure(4, 8'hFF);
    shot = quiet_shot("loud noise", 2000, 0);
    for (int index = 0; index < 128; index += 2) begin
      shot.samples[index] = 4095;
      shot.samples[index + 1] = 0;
    end
    add_pulse(shot, 900, 3, 4095);
    send_checked(shot);
    configure(4, 8'h40);
    send_checked(quiet_shot("quiet", 300, 3));
    wait_drained();
  endtask

  // Accept, drop and cut-short rules, counters and the configuration edge.
  task automatic rule_tests();
    Shot shot;

    configure(4, 8'h40);

    // Beats outside a shot are ignored
    for (int beat = 0; beat < 40; beat++) begin
      present({$urandom, $urandom, $urandom}, 1'b0);
    end
    idle(4);
    check(capture_busy === 1'b0 && bank_busy === 2'b00, "beats outside a shot started a capture");

    // No free bank: the third shot is dropped and flagged on the next one
    back_end_paused = 1'b1;
    for (int index = 0; index < 3; index++) begin
      shot = random_shot($sformatf("held %0d", index));
      send_checked_no_wait(shot);
      idle(2);
    end
    idle(700);
    check(bank_busy === 2'b11 && shot_ready === 1'b1, "both banks must be held");
    back_end_paused = 1'b0;
    wait_drained();
    shot = random_shot("after drop");
    send_checked(shot);
    wait_drained();

    // Cut short: the partial shot is dropped, the new one flagged
    shot = random_shot("cut");
    shot.analyse();
    send_shot(shot, 100);
    idle(3);
    shot = random_shot("cutting");
    send_checked(shot);
    wait_drained();

    // Cut short at the last beat
    shot = random_shot("cut late");
    shot.analyse();
    send_shot(shot, 255);
    shot = random_shot("cutting late");
    send_checked(shot);
    wait_drained();

    // Start beats with ENABLE low are ignored, also inside a shot
    cfg_enable = 1'b0;
    shot = random_shot("disabled");
    shot.analyse();
    send_shot(shot);
    cfg_enable = 1'b1;
    idle(10);
    check(bank_busy === 2'b00, "a shot was accepted with ENABLE low");
    shot = random_shot("start inside");
    shot.guard   = cfg_guard;
    shot.noise_k = cfg_noise_k;
    shot.analyse();
    present(beat_of(shot, 0), 1'b1);
    decide_start(shot);
    for (int beat = 1; beat < BEATS; beat++) begin
      if (beat == 77) begin
        cfg_enable = 1'b0;
      end
      present(beat_of(shot, beat), beat == 77);
      if (beat == 77) begin
        @(posedge clk);
        #0.5;
        cfg_enable = 1'b1;
      end
    end
    capturing = 1'b0;
    idle(1);
    wait_drained();

    // Counter clear, also in the cycle of a count
    @(negedge clk);
    clear_counters = 1'b1;
    @(negedge clk);
    clear_counters = 1'b0;
    shot = random_shot("clear with count");
    shot.guard   = cfg_guard;
    shot.noise_k = cfg_noise_k;
    shot.analyse();
    present(beat_of(shot, 0), 1'b1);
    decide_start(shot);
    @(negedge clk);
    clear_counters = 1'b1;
    adc_valid = 1'b0;
    @(negedge clk);
    clear_counters = 1'b0;
    for (int beat = 1; beat < BEATS; beat++) begin
      present(beat_of(shot, beat), 1'b0);
    end
    capturing = 1'b0;
    idle(1);
    wait_drained();

    // A configuration write at the edge that takes the start beat is not seen
    configure(2, 8'h30);
    shot = random_shot("config edge");
    shot.guard   = 2;
    shot.noise_k = 8'h30;
    shot.analyse();
    present(beat_of(shot, 0), 1'b1);
    decide_start(shot);
    @(posedge clk);
    #0.5;
    cfg_guard   = 4'd9;
    cfg_noise_k = 8'hF0;
    for (int beat = 1; beat < BEATS; beat++) begin
      present(beat_of(shot, beat), 1'b0);
    end
    capturing = 1'b0;
    idle(1);
    wait_drained();
  endtask

  task automatic send_checked_no_wait(Shot shot);
    shot.guard   = cfg_guard;
    shot.noise_k = cfg_noise_k;
    shot.analyse();
    send_shot(shot);
  endtask

  // VECTOR FILES
  logic [95:0] file_beats[MAX_FILE_SHOTS * BEATS];
  logic [31:0] file_config[MAX_FILE_SHOTS * CONFIG_WORDS];
  logic [63:0] file_words[MAX_FILE_SHOTS * EXPECT_WORDS];
  logic [31:0] file_count[1];

  // Values in a vector file, or -1 when it cannot be opened.
  function automatic int file_values(string path);
    int    handle;
    int    values;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    values = 0;
    while ($fgets(line, handle) > 0) begin
      for (int index = 0; index < line.len(); index++) begin
        if (line[index] == "/" ) begin
          break;
        end
        if (line[index] != " " && line[index] != "\n" && line[index] != "\t" && line[index] != "\r") begin
          values++;
          break;
        end
      end
    end
    $fclose(handle);
    return values;
  endfunction

  task automatic file_case(string case_path);
    Shot         shot;
    int          count;
    logic [63:0] words[];
    string       suffixes[4];
    int          lines_per_shot[4];
    suffixes       = '{".count.hex", ".shots.hex", ".config.hex", ".expect.hex"};
    lines_per_shot = '{0, BEATS, CONFIG_WORDS, EXPECT_WORDS};
    if (file_values({case_path, ".count.hex"}) != 1) begin
      check(1'b0, $sformatf("%s.count.hex missing or not one value", case_path));
      return;
    end
    $readmemh({case_path, ".count.hex"}, file_count);
    count = int'(file_count[0]);
    if (count < 1 || count > MAX_FILE_SHOTS) begin
      check(1'b0, $sformatf("%s: shot count %0d not usable", case_path, count));
      return;
    end
    for (int index = 1; index < 4; index++) begin
      int values;
      values = file_values({case_path, suffixes[index]});
      if (values != count * lines_per_shot[index]) begin
        check(1'b0, $sformatf("%s%s holds %0d values, expected %0d", case_path, suffixes[index],
                              values, count * lines_per_shot[index]));
        return;
      end
    end
    $readmemh({case_path, ".shots.hex"}, file_beats);
    $readmemh({case_path, ".config.hex"}, file_config);
    $readmemh({case_path, ".expect.hex"}, file_words);
    words = new[MAX_FILE_SHOTS * EXPECT_WORDS];
    foreach (words[index]) begin
      words[index] = file_words[index];
    end

    for (int index = 0; index < count; index++) begin
      logic [31:0] control;
      control = file_config[CONFIG_WORDS * index];
      @(posedge clk);
      #0.5;
      cfg_enable     = control[0];
      cfg_guard      = control[11:8];
      cfg_noise_k    = file_config[CONFIG_WORDS * index + 1][7:0];
      cfg_sigma_init = file_config[CONFIG_WORDS * index + 2][15:0];
      cfg_sigma_min  = file_config[CONFIG_WORDS * index + 3][15:0];
      cfg_sigma_max  = file_config[CONFIG_WORDS * index + 4][15:0];
      cfg_damping    = file_config[CONFIG_WORDS * index + 5][3:0];
      @(negedge clk);
      shot = new();
      shot.name = $sformatf("%s shot %0d", case_path, index);
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int lane = 0; lane < 8; lane++) begin
          shot.samples[8 * beat + lane] = int'(file_beats[BEATS * index + beat][12*lane +: 12]);
        end
      end
      shot.take_records(words, EXPECT_WORDS * index);
      send_shot(shot);
      while (in_flight >= 2) begin
        @(negedge clk);
      end
    end
    wait_drained();
    cfg_enable = 1'b1;
  endtask

  // SEQUENCE
  initial begin : sequence_main
    string case_path;
    int    seed;
    int    random_count;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    if ($value$plusargs("case=%s", case_path)) begin
      $display("front_tb: vector set %s", case_path);
      file_case(case_path);
    end else begin
      $display("front_tb: built-in shots, FIT_LANES = %0d, seed %0d", FIT_LANES, seed);
      segment_shots();
      rule_tests();
      if (!$value$plusargs("shots=%d", random_count)) begin
        random_count = 60;
      end
      random_shots(random_count);
    end

    idle(20);
    check(expected.size() == 0, $sformatf("%0d accepted shots never came out", expected.size()));
    $display("front_tb: %0d shots checked, %0d fit words read, worst analysis %0d cycles",
             shots_checked, fit_reads, analysis_worst);
    $display("front_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors == 0 && shots_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin : watchdog
    repeat (WATCHDOG) @(posedge clk);
    $display("front_tb: watchdog after %0d cycles", WATCHDOG);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// Two fit lanes without a parameter override on the command line
module front_tb_two_lanes;

  front_tb #(
    .FIT_LANES (2)
  ) bench ();

endmodule
