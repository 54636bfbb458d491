// ECO 2 lockstep bench: the ECO's kampala_fwc against release 2.1's, port by port, with the ECO's differences checked by rule.
module eco2_lockstep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fwc_tb_pkg::*;

  localparam logic [31:0] RELEASE_ID = 32'h4657_4302;
  localparam logic [31:0] ECO_ID     = 32'h4657_4303;
  localparam logic [15:0] MAD_FLOOR  = 16'h0010;
  localparam int SET_SHOTS  = 64;   // largest vector set read
  localparam int MAX_PLAYS  = 64;
  localparam int HEAD_BEATS = 16;   // the 128 samples of the noise estimate
  localparam logic [3:0] HEADER_TYPE = 4'h1;
  localparam int SATURATED_BIT = 9;

  // SHARED INPUTS
  logic        clk;
  logic        cfg_clk;
  logic        rst_n;
  logic        cfg_rst_n;
  logic [95:0] adc_data;
  logic        adc_valid;
  logic        adc_shot_start;
  logic [97:0] ir_in_data;
  logic        m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_rready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;

  // OUTPUTS OF EACH TOP
  typedef struct packed {
    logic [97:0] ir_out_data;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        s_axil_awready;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic [7:0]  scan_out;
  } outputs_t;

  outputs_t eco;   // ECO 2
  outputs_t rel;   // release 2.1

  kampala_fwc u_eco (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .adc_shot_start (adc_shot_start),
    .ir_in_data     (ir_in_data),
    .ir_out_data    (eco.ir_out_data),
    .m_axis_tdata   (eco.m_axis_tdata),
    .m_axis_tvalid  (eco.m_axis_tvalid),
    .m_axis_tlast   (eco.m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (eco.s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (eco.s_axil_wready),
    .s_axil_bresp   (eco.s_axil_bresp),
    .s_axil_bvalid  (eco.s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (eco.s_axil_arready),
    .s_axil_rdata   (eco.s_axil_rdata),
    .s_axil_rresp   (eco.s_axil_rresp),
    .s_axil_rvalid  (eco.s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (eco.scan_out)
  );

  release21_kampala_fwc u_release21 (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .adc_shot_start (adc_shot_start),
    .ir_in_data     (ir_in_data),
    .ir_out_data    (rel.ir_out_data),
    .m_axis_tdata   (rel.m_axis_tdata),
    .m_axis_tvalid  (rel.m_axis_tvalid),
    .m_axis_tlast   (rel.m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (rel.s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (rel.s_axil_wready),
    .s_axil_bresp   (rel.s_axil_bresp),
    .s_axil_bvalid  (rel.s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (rel.s_axil_arready),
    .s_axil_rdata   (rel.s_axil_rdata),
    .s_axil_rresp   (rel.s_axil_rresp),
    .s_axil_rvalid  (rel.s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (rel.scan_out)
  );

  // RANDOM NUMBERS
  // A generator of the bench's own, so that a seed gives the same run in any simulator.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  function automatic longint round_half_even(longint numerator, longint denominator);
    longint quotient  = numerator / denominator;
    longint remainder = numerator % denominator;
    if (2 * remainder > denominator || (2 * remainder == denominator && quotient[0])) quotient++;
    return quotient;
  endfunction

  function automatic longint saturate16(longint value);
    return (value > 'hFFFF) ? 'hFFFF : value;
  endfunction

  // RUN STATE
  string  set_name  = "";
  longint cycle     = 0;     // clk rising edges so far
  longint cfg_cycle = 0;     // cfg_clk rising edges so far
  longint max_cycles = 200000;
  bit     run_done  = 0;
  int     compared  = 0;     // clk cycles compared
  int     near_floor = 0;    // +near_floor: rewrite the noise heads of some shots
  int     min_flat   = 0;    // +min_flat: shots below the floor the run must see

  // ACTIVITY
  int shots_sent      = 0;
  int partial_shots   = 0;
  int beats_out       = 0;
  int records_out     = 0;
  int stream_stalls   = 0;   // cycles with tvalid high and tready low
  int writes_okay     = 0;
  int writes_slverr   = 0;
  int reads_okay      = 0;
  int reads_slverr    = 0;
  int write_lost      = 0;   // writes cut off by a configuration reset
  int read_lost       = 0;
  int b_stalls        = 0;   // cycles with bvalid high and bready low
  int r_stalls        = 0;
  int resets_core     = 0;
  int resets_cfg      = 0;
  int resets_both     = 0;
  int cfg_resets      = 0;   // configuration-domain reset entries, for the AXI4-Lite master
  int clears          = 0;

  // NEAR-FLOOR SHOTS
  int flat_played     = 0;   // shots below the floor, predicted from their samples
  int flat_seen       = 0;   // and found in release 2.1's header
  int floor_played    = 0;   // shots with a MAD of exactly 0x0010
  int floor_seen      = 0;
  int floor_edges     = 0;   // of those, with a sample between the ECO's and a 0x0011 floor's threshold

  // ALLOWED DIFFERENCES
  int allowed_id          = 0;   // reads of ID
  int allowed_windows     = 0;   // reads of WINDOWS_FITTED
  int allowed_last        = 0;   // reads of LAST_SHOT_CYCLES, LAST_FIT_CYCLES, FIT_LATENCY
  int allowed_max         = 0;   // reads of MAX_SHOT_CYCLES, MAX_FIT_CYCLES
  int allowed_status      = 0;   // reads of STATUS with SATURATION_SEEN apart
  int allowed_readout     = 0;   // read-out of a shot's own cycle figures
  int allowed_flat_cycles = 0;   // clk cycles of a flat shot's output with m_axis apart
  int allowed_stale       = 0;   // clk cycles with tvalid low and a flat shot's last word held
  int allowed_header      = 0;   // next headers with the flat shot's processing cycles
  int unchecked_header    = 0;   // flat shots with no later header

  // CLOCKS
  // cfg_clk toggles on every clk rising edge, so its rising edges fall on every second one.
  real period_ns  = 7.143;
  real half_ns    = 3.5715;
  real eighth_ns  = 0.893;
  real quarter_ns = 1.786;

  initial begin
    clk     = 0;
    cfg_clk = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns    = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    eighth_ns  = period_ns / 8.0;
    forever begin
      #(half_ns);
      cycle++;
      if (!cfg_clk) cfg_cycle++;
      clk     = 1;
      cfg_clk = !cfg_clk;
      #(half_ns);
      clk = 0;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // FAILURE AND RESULT
  task automatic summary();
    $display("RESULT set=%s cycles=%0d cfg_cycles=%0d compared=%0d shots=%0d partial=%0d records=%0d beats=%0d stream_stalls=%0d",
             set_name, cycle, cfg_cycle, compared, shots_sent, partial_shots, records_out, beats_out, stream_stalls);
    $display("RESULT writes=%0d/%0d reads=%0d/%0d (okay/slverr) lost=%0d/%0d b_stalls=%0d r_stalls=%0d resets core=%0d cfg=%0d both=%0d clears=%0d",
             writes_okay, writes_slverr, reads_okay, reads_slverr, write_lost, read_lost, b_stalls, r_stalls,
             resets_core, resets_cfg, resets_both, clears);
    $display("RESULT flat_played=%0d flat_seen=%0d floor_played=%0d floor_seen=%0d floor_edges=%0d",
             flat_played, flat_seen, floor_played, floor_seen, floor_edges);
    $display("RESULT allowed id_reads=%0d windows_reads=%0d last_reads=%0d max_reads=%0d status_reads=%0d readout_reads=%0d flat_stream_cycles=%0d stale_word_cycles=%0d next_headers=%0d unchecked_headers=%0d",
             allowed_id, allowed_windows, allowed_last, allowed_max, allowed_status, allowed_readout,
             allowed_flat_cycles, allowed_stale, allowed_header, unchecked_header);
  endtask

  task automatic fail(string message);
    if (run_done) return;
    run_done = 1;
    $display("LOCKSTEP FAIL: %s", message);
    summary();
    $finish;
  endtask

  // Every comparison failure names itself a difference, so that a planted fault can be told
  // from a stuck bench.
  task automatic differ(string message);
    fail({"difference: ", message});
  endtask

  // VECTORS
  int          shot_total = 0;
  logic [95:0] beat_mem   [SET_SHOTS*BEATS_PER_SHOT];
  logic [31:0] config_mem [SET_SHOTS*CFG_PER_SHOT];
  logic [31:0] count_load [1];

  task automatic load_set();
    string base;
    base = {CASES_DIR, set_name};
    count_load[0] = 'x;
    $readmemh({base, ".count.hex"}, count_load);
    if ($isunknown(count_load[0]) || count_load[0] < 1 || count_load[0] > SET_SHOTS) begin
      fail($sformatf("%s.count.hex: no shot count between 1 and %0d", base, SET_SHOTS));
      return;
    end
    shot_total = int'(count_load[0]);

    // An unread line stays X, so a short or missing file shows in its last entry.
    foreach (beat_mem[i]) beat_mem[i] = 'x;
    foreach (config_mem[i]) config_mem[i] = 'x;
    $readmemh({base, ".shots.hex"}, beat_mem);
    $readmemh({base, ".config.hex"}, config_mem);
    if ($isunknown(beat_mem[shot_total*BEATS_PER_SHOT - 1])
        || (shot_total < SET_SHOTS && !$isunknown(beat_mem[shot_total*BEATS_PER_SHOT])))
      fail($sformatf("%s.shots.hex: not %0d beats", base, shot_total * BEATS_PER_SHOT));
    if ($isunknown(config_mem[shot_total*CFG_PER_SHOT - 1])
        || (shot_total < SET_SHOTS && !$isunknown(config_mem[shot_total*CFG_PER_SHOT])))
      fail($sformatf("%s.config.hex: not %0d lines", base, shot_total * CFG_PER_SHOT));
  endtask

  function automatic logic [31:0] shot_config(int idx, int reg_index);
    return config_mem[idx*CFG_PER_SHOT + reg_index] & CFG_MASK[reg_index];
  endfunction

  // PLAYED SHOTS
  // Each shot sent has its own copy of the beats, so that its noise head can be rewritten.
  logic [95:0] play_mem    [MAX_PLAYS*BEATS_PER_SHOT];
  int          play_shot   [MAX_PLAYS];
  logic [15:0] play_mean   [MAX_PLAYS];
  logic [15:0] play_mad    [MAX_PLAYS];
  logic [7:0]  play_k      [MAX_PLAYS];
  bit          play_flat   [MAX_PLAYS];
  bit          play_floor  [MAX_PLAYS];

  function automatic logic [11:0] sample(int play, int index);
    return play_mem[play*BEATS_PER_SHOT + index / 8][12 * (index % 8) +: 12];
  endfunction

  function automatic void set_sample(int play, int index, logic [11:0] value);
    play_mem[play*BEATS_PER_SHOT + index / 8][12 * (index % 8) +: 12] = value;
  endfunction

  // Mean and MAD in 12.4 as the specification's noise estimate forms them
  task automatic noise_of(int play, output logic [15:0] mean, output logic [15:0] mad);
    longint total = 0;
    longint deviation = 0;
    longint mean_value;
    for (int i = 0; i < 8 * HEAD_BEATS; i++) total += sample(play, i);
    mean_value = saturate16(round_half_even(total, 8));
    for (int i = 0; i < 8 * HEAD_BEATS; i++) begin
      longint step = 16 * longint'(sample(play, i)) - mean_value;
      deviation += (step < 0) ? -step : step;
    end
    mean = 16'(mean_value);
    mad  = 16'(saturate16(round_half_even(deviation, 128)));
  endtask

  // Rewrites the 128 head samples with values from base - 1 to base + 2 so that the mean is
  // 16 * base + frac and the MAD is exactly target. Returns 0 when no mix gives both.
  function automatic bit make_head(int play, int base, int frac, int target);
    int start = rand_range(0, 64);
    for (int step = 0; step <= 64; step++) begin
      int low = (start + step) % 65;
      for (int high2 = 0; high2 <= 64; high2++) begin
        int high1 = 8 * frac + low - 2 * high2;
        int level = 128 - low - high1 - high2;
        longint deviation;
        logic [11:0] values [128];
        int fill = 0;
        if (high1 < 0 || level < 0) continue;
        deviation = low * (16 + frac) + level * frac + high1 * (16 - frac) + high2 * (32 - frac);
        if (round_half_even(deviation, 128) != target) continue;

        repeat (low)   values[fill++] = 12'(base - 1);
        repeat (level) values[fill++] = 12'(base);
        repeat (high1) values[fill++] = 12'(base + 1);
        repeat (high2) values[fill++] = 12'(base + 2);
        for (int i = 127; i > 0; i--) begin
          int j = rand_range(0, i);
          logic [11:0] swap = values[i];
          values[i] = values[j];
          values[j] = swap;
        end
        for (int i = 0; i < 128; i++) set_sample(play, i, values[i]);
        return 1;
      end
    end
    return 0;
  endfunction

  // A head below the floor: a random MAD of 0 to 15 around the shot's own level
  task automatic flat_head(int play);
    logic [15:0] mean, mad;
    int base;
    noise_of(play, mean, mad);
    base = (mean >> 4) < 1 ? 1 : int'(mean >> 4);
    for (int attempt = 0; attempt < 16; attempt++)
      if (make_head(play, base, rand_range(0, 15), rand_range(0, 15))) return;
    void'(make_head(play, base, 0, 0));
  endtask

  // A head with a MAD of exactly 0x0010, whose mean leaves a sample level between the ECO's
  // threshold (mean + K) and the one that a floor of 0x0011 would give. One sample at that
  // level goes where nothing else near it is marked, so that a wrong floor adds or removes
  // a window.
  task automatic floor_head(int play);
    logic [15:0] mean, mad;
    int base, k, gap, frac, edge_value, start;
    noise_of(play, mean, mad);
    base = (mean >> 4) < 1 ? 1 : int'(mean >> 4);
    k    = play_k[play];
    gap  = int'(round_half_even(17 * k, 16)) - k;
    frac = (16 - (k + gap) % 16) % 16;
    if (!make_head(play, base, frac, 16)) return;
    if (gap < 1) return;
    edge_value = base + (k + gap + frac) / 16;
    if (edge_value > 4095) return;
    start = rand_range(200, 1800);
    for (int index = start; index < 2000; index++) begin
      bit quiet = 1;
      for (int near = index - 12; near <= index + 12; near++)
        if (16 * int'(sample(play, near)) > 16 * base + frac + k) quiet = 0;
      if (quiet) begin
        set_sample(play, index, 12'(edge_value));
        floor_edges++;
        return;
      end
    end
  endtask

  // Copies shot k of the set into play n and rewrites its head where the pattern asks:
  // every sixth shot from the third is taken below the floor (to the floor with
  // +near_floor=2), and every sixth from the fifth to the floor itself.
  task automatic prepare_play(int n, int k);
    play_shot[n] = k;
    play_k[n]    = 8'(shot_config(k, 1));
    for (int b = 0; b < BEATS_PER_SHOT; b++) play_mem[n*BEATS_PER_SHOT + b] = beat_mem[k*BEATS_PER_SHOT + b];
    if (near_floor == 1 && n % 6 == 2) flat_head(n);
    if (near_floor == 2 && n % 6 == 2) floor_head(n);
    if (near_floor != 0 && n % 6 == 4) floor_head(n);
    noise_of(n, play_mean[n], play_mad[n]);
    play_flat[n]  = play_mad[n] < MAD_FLOOR;
    play_floor[n] = play_mad[n] == MAD_FLOOR;
  endtask

  // STREAM OF EACH TOP
  typedef struct {
    int          index;        // words taken in the current shot
    logic [63:0] header0;
    logic [63:0] header1;
    int          records;
    bit          saturated;
    int          fit_max;      // largest window fit cycles
    int          shots_done;   // shots whose last word was taken
    logic [63:0] last_word;
    logic        last_tlast;
  } stream_t;

  typedef struct {
    logic [63:0] header0;
    logic [63:0] header1;
    int          records;
    bit          saturated;
    int          fit_max;
  } shot_out_t;

  stream_t   eco_stream;
  stream_t   rel_stream;
  shot_out_t eco_done;        // the last shot each top finished sending
  shot_out_t rel_done;

  task automatic stream_reset();
    eco_stream = '{default: 0};
    rel_stream = '{default: 0};
  endtask

  task automatic stream_take(ref stream_t stream, ref shot_out_t done, input logic [63:0] word, input logic last);
    if (stream.index == 0) begin
      stream.header0   = word;
      stream.records   = 0;
      stream.saturated = 0;
      stream.fit_max   = 0;
    end else if (stream.index == 1) begin
      stream.header1 = word;
    end else if ((stream.index - 2) % 12 == 0) begin
      stream.records++;
      if (int'(word[35:20]) > stream.fit_max) stream.fit_max = int'(word[35:20]);
    end else if ((stream.index - 2) % 12 == 10) begin
      stream.saturated |= word[SATURATED_BIT];
    end
    stream.index++;
    stream.last_word  = word;
    stream.last_tlast = last;
    if (last) begin
      done = '{header0: stream.header0, header1: stream.header1, records: stream.records,
               saturated: stream.saturated, fit_max: stream.fit_max};
      stream.index = 0;
      stream.shots_done++;
    end
  endtask

  // RULES OF THE ALLOWED DIFFERENCES
  // Facts about shots below the floor. Sums and maxima restart at COMMAND.CLEAR and rst_n,
  // the last shot's figures when a later shot has finished.
  logic [31:0] windows_delta   = 0;   // ECO's windows minus release 2.1's
  bit          flat_since      = 0;   // a shot below the floor finished since the clear
  logic [15:0] rel_shot_max, eco_shot_max, rel_fit_max, eco_fit_max;
  bit          rel_saturated   = 0;   // SATURATED in a flat shot's record since the clear
  bit          eco_saturated   = 0;
  bit          last_valid      = 0;   // LAST_SHOT_CYCLES and LAST_FIT_CYCLES hold a flat shot's
  logic [15:0] rel_last_shot, eco_last_shot, rel_last_fit, eco_last_fit;
  bit          latency_valid   = 0;   // FIT_LATENCY may still differ after a flat shot
  logic [7:0]  rel_latency, eco_latency;
  bit          header_pending  = 0;   // the next header carries a flat shot's cycles
  bit          flat_active     = 0;   // a flat shot is in flight
  bit          stale_flat      = 0;   // the stream pins hold a word allowed to differ

  task automatic clear_rules();
    windows_delta = 0;
    flat_since    = 0;
    rel_saturated = 0;
    eco_saturated = 0;
  endtask

  localparam int RULE_EQUAL   = 0;
  localparam int RULE_ID      = 1;
  localparam int RULE_WINDOWS = 2;
  localparam int RULE_LAST    = 3;
  localparam int RULE_MAX     = 4;
  localparam int RULE_STATUS  = 5;
  localparam int RULE_READOUT = 6;

  typedef struct {
    int          rule;
    logic [11:0] addr;
    longint      take_cycle;   // clk edge that takes the read
    logic [31:0] delta;
    logic [31:0] rel_value;    // the pair a difference must equal
    logic [31:0] eco_value;
    bit          pair_valid;
    bit          rel_flag;
    bit          eco_flag;
    bit          counted;
  } read_rule_t;

  // The read data register loads from address 0 while the configuration domain enters
  // reset, so it shows ID until the first read.
  read_rule_t rule_now  = '{rule: RULE_ID, default: 0};
  read_rule_t rule_next = '{rule: RULE_EQUAL, default: 0};
  bit         rule_next_valid = 0;
  bit         read_readout    = 0;   // the read on the bus is one of the read-out

  function automatic bit counter_address(logic [11:0] addr);
    logic [11:0] word = {addr[11:2], 2'b00};
    return word == ADDR_STATUS || (word >= ADDR_WINDOWS_FITTED && word <= ADDR_MAX_SHOT_CYCLES);
  endfunction

  // Snapshot of the rule for a read, taken when its address is accepted
  function automatic read_rule_t rule_for(logic [11:0] addr, bit readout);
    read_rule_t rule = '{rule: RULE_EQUAL, addr: addr, default: 0};
    logic [11:0] word = {addr[11:2], 2'b00};
    rule.take_cycle = cycle + 1;
    if (readout) begin
      rule.rule = RULE_READOUT;
      return rule;
    end
    case (word)
      ADDR_ID: rule.rule = RULE_ID;
      ADDR_WINDOWS_FITTED: begin
        rule.rule  = RULE_WINDOWS;
        rule.delta = windows_delta;
      end
      ADDR_LAST_SHOT_CYCLES, ADDR_LAST_FIT_CYCLES: begin
        rule.rule       = RULE_LAST;
        rule.pair_valid = last_valid;
        rule.rel_value  = (word == ADDR_LAST_SHOT_CYCLES) ? 32'(rel_last_shot) : 32'(rel_last_fit);
        rule.eco_value  = (word == ADDR_LAST_SHOT_CYCLES) ? 32'(eco_last_shot) : 32'(eco_last_fit);
      end
      ADDR_FIT_LATENCY: begin
        rule.rule       = RULE_LAST;
        rule.pair_valid = latency_valid;
        rule.rel_value  = 32'(rel_latency);
        rule.eco_value  = 32'(eco_latency);
      end
      ADDR_MAX_SHOT_CYCLES, ADDR_MAX_FIT_CYCLES: begin
        rule.rule       = RULE_MAX;
        rule.pair_valid = flat_since;
        rule.rel_value  = (word == ADDR_MAX_SHOT_CYCLES) ? 32'(rel_shot_max) : 32'(rel_fit_max);
        rule.eco_value  = (word == ADDR_MAX_SHOT_CYCLES) ? 32'(eco_shot_max) : 32'(eco_fit_max);
      end
      ADDR_STATUS: begin
        rule.rule     = RULE_STATUS;
        rule.rel_flag = rel_saturated;
        rule.eco_flag = eco_saturated;
      end
      default: ;
    endcase
    return rule;
  endfunction

  // Whether read data that differs is allowed by the rule of its read
  function automatic bit read_allowed(read_rule_t rule, logic [31:0] rel_value, logic [31:0] eco_value);
    if ($isunknown(rel_value) || $isunknown(eco_value)) return 0;
    case (rule.rule)
      RULE_ID:      return rel_value == RELEASE_ID && eco_value == ECO_ID;
      RULE_WINDOWS: return eco_value == rel_value + rule.delta;
      RULE_LAST:    return rule.pair_valid && rel_value == rule.rel_value && eco_value == rule.eco_value;
      RULE_STATUS:  return ((rel_value ^ eco_value) & ~SATURATION_SEEN) == 0
                        && rel_value[5] == rule.rel_flag && eco_value[5] == rule.eco_flag;
      RULE_READOUT: return 1;
      RULE_MAX: begin
        // Some maximum M of the other shots since the clear, the same in both, must give
        // release 2.1's value as max(M, its flat maximum) and the ECO's as max(M, its own).
        if (!rule.pair_valid) return 0;
        if (rel_value > rule.rel_value) return eco_value == ((rel_value > rule.eco_value) ? rel_value : rule.eco_value);
        if (rel_value < rule.rel_value) return 0;
        if (eco_value > rule.eco_value) return eco_value <= rel_value;
        return eco_value == rule.eco_value;
      end
      default: return 0;
    endcase
  endfunction

  task automatic count_read(ref read_rule_t rule);
    if (rule.counted) return;
    rule.counted = 1;
    case (rule.rule)
      RULE_ID:      allowed_id++;
      RULE_WINDOWS: allowed_windows++;
      RULE_LAST:    allowed_last++;
      RULE_MAX:     allowed_max++;
      RULE_STATUS:  allowed_status++;
      default:      allowed_readout++;
    endcase
  endtask

  // COMPARISON
  // Every input is driven within the first quarter period after the falling clk edge, and every
  // output comes from the rising edge, so one look per clk cycle sees the value that both
  // clocks' next edge takes. cfg_clk edges fall on every second clk edge.
  function automatic string hex_of(logic [127:0] value, int width);
    string text = $sformatf("%032h", value);
    int    digits = (width + 3) / 4;
    return {"0x", text.substr(32 - digits, 31)};
  endfunction

  function automatic string port_difference(string name, logic [127:0] eco_value, logic [127:0] rel_value, int width);
    return $sformatf("port %s differs at clk cycle %0d (cfg_clk cycle %0d, cfg_clk %s): ECO 2 %s, release 2.1 %s",
                     name, cycle, cfg_cycle, cfg_clk ? "high" : "low",
                     hex_of(eco_value, width), hex_of(rel_value, width));
  endfunction

  task automatic compare_port(string name, logic [127:0] eco_value, logic [127:0] rel_value, int width);
    if (eco_value !== rel_value) differ(port_difference(name, eco_value, rel_value, width));
  endtask

  task automatic compare_stream();
    bit same = eco.m_axis_tdata === rel.m_axis_tdata && eco.m_axis_tvalid === rel.m_axis_tvalid
            && eco.m_axis_tlast === rel.m_axis_tlast;
    if (same) return;

    // A flat shot's own output
    if (flat_active) begin
      allowed_flat_cycles++;
      return;
    end

    compare_port("m_axis_tvalid", 128'(eco.m_axis_tvalid), 128'(rel.m_axis_tvalid), 1);
    if (run_done) return;

    // The flat shot's last word, held on the pins until the next word
    if (eco.m_axis_tvalid === 1'b0) begin
      if (stale_flat && eco.m_axis_tdata === eco_stream.last_word && eco.m_axis_tlast === eco_stream.last_tlast
          && rel.m_axis_tdata === rel_stream.last_word && rel.m_axis_tlast === rel_stream.last_tlast) begin
        allowed_stale++;
        return;
      end
    end

    // Word 1 of the next header, whose cycle field is the flat shot's own
    else if (header_pending && eco_stream.index == 1 && rel_stream.index == 1
             && eco_stream.header0[63:60] == HEADER_TYPE && rel_stream.header0[63:60] == HEADER_TYPE
             && eco.m_axis_tlast === rel.m_axis_tlast && !$isunknown(eco.m_axis_tdata)
             && eco.m_axis_tdata[63:16] === rel.m_axis_tdata[63:16]
             && eco.m_axis_tdata[15:0] == eco_last_shot && rel.m_axis_tdata[15:0] == rel_last_shot) begin
      return;
    end

    compare_port("m_axis_tlast", 128'(eco.m_axis_tlast), 128'(rel.m_axis_tlast), 1);
    compare_port("m_axis_tdata", 128'(eco.m_axis_tdata), 128'(rel.m_axis_tdata), 64);
  endtask

  task automatic compare_all();
    if (rule_next_valid && cycle >= rule_next.take_cycle) begin
      rule_now = rule_next;
      rule_next_valid = 0;
    end

    compare_port("ir_out_data",    128'(eco.ir_out_data),    128'(rel.ir_out_data),    98);
    compare_stream();
    compare_port("s_axil_awready", 128'(eco.s_axil_awready), 128'(rel.s_axil_awready), 1);
    compare_port("s_axil_wready",  128'(eco.s_axil_wready),  128'(rel.s_axil_wready),  1);
    compare_port("s_axil_bresp",   128'(eco.s_axil_bresp),   128'(rel.s_axil_bresp),   2);
    compare_port("s_axil_bvalid",  128'(eco.s_axil_bvalid),  128'(rel.s_axil_bvalid),  1);
    compare_port("s_axil_arready", 128'(eco.s_axil_arready), 128'(rel.s_axil_arready), 1);
    if (eco.s_axil_rdata !== rel.s_axil_rdata) begin
      if (read_allowed(rule_now, rel.s_axil_rdata, eco.s_axil_rdata)) count_read(rule_now);
      else differ({port_difference("s_axil_rdata", 128'(eco.s_axil_rdata), 128'(rel.s_axil_rdata), 32),
                   $sformatf(", read of %03h", rule_now.addr)});
    end
    compare_port("s_axil_rresp",   128'(eco.s_axil_rresp),   128'(rel.s_axil_rresp),   2);
    compare_port("s_axil_rvalid",  128'(eco.s_axil_rvalid),  128'(rel.s_axil_rvalid),  1);
    compare_port("scan_out",       128'(eco.scan_out),       128'(rel.scan_out),       8);
  endtask

  // What each stream takes in this cycle, and the events that end an allowance
  task automatic follow_streams();
    bit eco_take = eco.m_axis_tvalid === 1'b1 && m_axis_tready;
    bit rel_take = rel.m_axis_tvalid === 1'b1 && m_axis_tready;

    if (rel_take && rel_stream.index == 1 && rel_stream.header0[63:60] == HEADER_TYPE) begin
      if (rel.m_axis_tdata[47:32] == MAD_FLOOR) floor_seen++;
      if (rel.m_axis_tdata[47:32] < MAD_FLOOR && !flat_active)
        differ($sformatf("release 2.1's header of shot %0d has a MAD of 0x%04h, below the floor, but no such shot was sent",
                         rel_stream.header0[31:0], rel.m_axis_tdata[47:32]));
    end

    // A word taken apart outside a flat shot passed the header rule above, and stays on the
    // pins until the next word.
    if (!flat_active && eco_take && rel_take) begin
      stale_flat = eco.m_axis_tdata !== rel.m_axis_tdata;
      if (eco_stream.index == 1 && header_pending) begin
        if (eco.m_axis_tdata !== rel.m_axis_tdata) allowed_header++;
        header_pending = 0;
      end
      if (eco_stream.index >= 2 && (eco_stream.index - 2) % 12 == 0) latency_valid = 0;
      if (eco.m_axis_tlast === 1'b1) last_valid = 0;
    end

    if (eco_take) stream_take(eco_stream, eco_done, eco.m_axis_tdata, eco.m_axis_tlast);
    if (rel_take) stream_take(rel_stream, rel_done, rel.m_axis_tdata, rel.m_axis_tlast);
  endtask

  initial begin
    forever begin
      @(negedge clk);
      #(quarter_ns);
      if (run_done) continue;
      compare_all();
      if (run_done) continue;
      follow_streams();

      // The rule of a read goes with the handshake on the pins, since a read that a
      // configuration reset cuts short in the bench may still be taken by both tops.
      if (!cfg_clk && s_axil_arvalid === 1'b1 && eco.s_axil_arready === 1'b1) begin
        rule_next = rule_for(s_axil_araddr, read_readout);
        rule_next_valid = 1;
      end
      compared++;
      if (eco.m_axis_tvalid === 1'b1 && m_axis_tready) begin
        beats_out++;
        if (eco.m_axis_tlast === 1'b1) records_out++;
      end
      if (eco.m_axis_tvalid === 1'b1 && !m_axis_tready) stream_stalls++;
      if (!cfg_clk) begin
        if (eco.s_axil_bvalid === 1'b1 && !s_axil_bready) b_stalls++;
        if (eco.s_axil_rvalid === 1'b1 && !s_axil_rready) r_stalls++;
      end
    end
  end

  // THROUGH BUS AND TEST INPUTS
  // scan_en and test_mode stay low, so both tops run in function mode.
  initial begin
    ir_in_data = '0;
    scan_in    = '0;
    scan_en    = 0;
    test_mode  = 0;
    forever begin
      @(negedge clk);
      ir_in_data = {rand32(), rand32(), rand32(), rand32()};
      scan_in    = 8'(rand32());
    end
  end

  // STREAM SINK
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;
  localparam int READY_GAPS   = 3;

  int tready_mode    = READY_ALWAYS;
  int tready_percent = 70;
  int tready_run     = 0;

  initial begin
    m_axis_tready = 0;
    forever begin
      @(negedge clk);
      case (tready_mode)
        READY_ALWAYS: m_axis_tready = 1;
        READY_RANDOM: m_axis_tready = chance(tready_percent);
        READY_GAPS:   m_axis_tready = !m_axis_tready || !chance(15);
        default: begin
          if (tready_run <= 0) begin
            m_axis_tready = !m_axis_tready;
            if (m_axis_tready) tready_run = rand_range(1, 40);
            else tready_run = chance(10) ? rand_range(150, 600) : rand_range(1, 30);
          end
          tready_run--;
        end
      endcase
    end
  end

  // ADC DRIVER
  // Driven an eighth of a period after the falling edge, as the top-level testbench does: beats
  // of a shot with random gaps, random start bits on beats that are not valid, and random valid
  // beats between shots.
  typedef struct {
    int play;
    int beats;
  } adc_request_t;

  adc_request_t adc_queue [$];
  bit adc_active       = 0;
  int adc_gap_percent  = 5;
  int adc_idle_percent = 30;

  initial begin
    adc_request_t request;
    int beat;
    bit partial_open;
    beat           = 0;
    partial_open   = 0;
    adc_valid      = 0;
    adc_shot_start = 0;
    adc_data       = '0;
    forever begin
      @(negedge clk);
      #(eighth_ns);
      if (!adc_active && adc_queue.size() > 0) begin
        request    = adc_queue.pop_front();
        adc_active = 1;
        beat       = 0;
      end
      if (adc_active && (beat == 0 || !chance(adc_gap_percent))) begin
        adc_valid      = 1;
        adc_shot_start = (beat == 0);
        adc_data       = play_mem[request.play*BEATS_PER_SHOT + beat];
        beat++;
        if (beat == request.beats) begin
          adc_active   = 0;
          partial_open = (request.beats < BEATS_PER_SHOT);
        end else begin
          partial_open = 0;
        end
      end else if (adc_active) begin
        adc_valid      = 0;
        adc_shot_start = 1'(rand32() % 2);
        adc_data       = {rand32(), rand32(), rand32()};
      end else begin
        // No valid beat may follow a partial shot, which would go on counting it.
        adc_valid      = !partial_open && chance(adc_idle_percent);
        adc_shot_start = adc_valid ? 1'b0 : 1'(rand32() % 2);
        adc_data       = {rand32(), rand32(), rand32()};
      end
    end
  end

  task automatic wait_adc_idle();
    while (adc_active || adc_queue.size() > 0) @(negedge clk);
  endtask

  // AXI4-LITE MASTER
  // Both channels are driven at the falling clk edge just after a cfg_clk edge and judged a
  // quarter period before the next one, from the ECO's top. Write and read run side by side.
  localparam int AXIL_TIMEOUT = 300;   // cfg_clk cycles
  localparam logic [11:0] UNMAPPED [8] = '{12'h01C, 12'h024, 12'h028, 12'h02C, 12'h054, 12'h100,
                                           12'h800, 12'hFFC};

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } write_t;

  typedef struct {
    logic [11:0] addr;
    bit          readout;
  } read_t;

  write_t      write_queue [$];
  bit          write_busy  = 0;
  bit          clear_busy  = 0;
  bit          read_busy   = 0;
  int          read_hold   = 0;   // no new read while a clear or a core reset is in progress
  bit          writes_held = 0;   // no random write: a near-floor shot's K must stay
  bit          traffic_on  = 0;
  int          bready_percent = 60;
  int          rready_percent = 60;
  logic [31:0] cfg_model [NUM_CFG];

  task automatic drive_point();
    do @(negedge clk); while (!cfg_clk);
  endtask

  task automatic sample_point();
    do @(negedge clk); while (cfg_clk);
    #(quarter_ns);
  endtask

  task automatic axil_write(write_t request, output bit ok, output logic [1:0] resp);
    int aw_delay = rand_range(0, 3);
    int w_delay  = rand_range(0, 3);
    int waited   = 0;
    bit aw_done  = 0;
    bit w_done   = 0;
    int entries  = cfg_resets;
    ok   = 0;
    resp = 2'bxx;

    while (!(aw_done && w_done)) begin
      drive_point();
      if (cfg_resets != entries) break;
      s_axil_awvalid = !aw_done && aw_delay == 0;
      s_axil_awaddr  = s_axil_awvalid ? request.addr : 12'(rand32());
      if (aw_delay > 0) aw_delay--;
      s_axil_wvalid  = !w_done && w_delay == 0;
      s_axil_wdata   = s_axil_wvalid ? request.data : rand32();
      s_axil_wstrb   = s_axil_wvalid ? request.strb : 4'(rand32());
      if (w_delay > 0) w_delay--;
      s_axil_bready  = chance(bready_percent);
      sample_point();
      if (cfg_resets != entries) break;
      if (s_axil_awvalid && eco.s_axil_awready === 1'b1) aw_done = 1;
      if (s_axil_wvalid && eco.s_axil_wready === 1'b1) w_done = 1;
      if (++waited > AXIL_TIMEOUT) fail($sformatf("write of %03h not taken within %0d cfg_clk cycles", request.addr, AXIL_TIMEOUT));
    end

    waited = 0;
    while (aw_done && w_done && cfg_resets == entries) begin
      drive_point();
      s_axil_awvalid = 0;
      s_axil_wvalid  = 0;
      s_axil_awaddr  = 12'(rand32());
      s_axil_wdata   = rand32();
      s_axil_bready  = chance(bready_percent);
      sample_point();
      if (cfg_resets != entries) break;
      if (eco.s_axil_bvalid === 1'b1 && s_axil_bready) begin
        resp = eco.s_axil_bresp;
        ok   = 1;
        break;
      end
      if (++waited > AXIL_TIMEOUT) fail($sformatf("no write response for %03h within %0d cfg_clk cycles", request.addr, AXIL_TIMEOUT));
    end

    drive_point();
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
  endtask

  task automatic axil_read(read_t request, output bit ok, output logic [1:0] resp,
                           output logic [31:0] rel_value, output logic [31:0] eco_value);
    int delay   = rand_range(0, 3);
    int waited  = 0;
    bit ar_done = 0;
    int entries = cfg_resets;
    ok   = 0;
    resp = 2'bxx;
    read_readout = request.readout;

    while (!ar_done) begin
      drive_point();
      if (cfg_resets != entries) break;
      s_axil_arvalid = (delay == 0);
      s_axil_araddr  = s_axil_arvalid ? request.addr : 12'(rand32());
      if (delay > 0) delay--;
      s_axil_rready  = chance(rready_percent);
      sample_point();
      if (cfg_resets != entries) break;
      if (s_axil_arvalid && eco.s_axil_arready === 1'b1) ar_done = 1;
      if (++waited > AXIL_TIMEOUT) fail($sformatf("read of %03h not taken within %0d cfg_clk cycles", request.addr, AXIL_TIMEOUT));
    end

    waited = 0;
    while (ar_done && cfg_resets == entries) begin
      drive_point();
      s_axil_arvalid = 0;
      s_axil_araddr  = 12'(rand32());
      s_axil_rready  = chance(rready_percent);
      sample_point();
      if (cfg_resets != entries) break;
      if (eco.s_axil_rvalid === 1'b1 && s_axil_rready) begin
        resp      = eco.s_axil_rresp;
        rel_value = rel.s_axil_rdata;
        eco_value = eco.s_axil_rdata;
        ok        = 1;
        break;
      end
      if (++waited > AXIL_TIMEOUT) fail($sformatf("no read response for %03h within %0d cfg_clk cycles", request.addr, AXIL_TIMEOUT));
    end

    drive_point();
    s_axil_arvalid = 0;
  endtask

  function automatic bit is_clear(write_t request);
    return {request.addr[11:2], 2'b00} == ADDR_COMMAND && request.strb[0] && request.data[0];
  endfunction

  // Write channel: queued writes, then idle cycles with random bready. A counter clear waits
  // until no read is in flight and holds new ones until its response, so that every read
  // falls clearly before or after it.
  initial begin
    write_t     request;
    bit         ok;
    logic [1:0] resp;
    forever begin
      drive_point();
      s_axil_bready = chance(bready_percent);
      if (write_queue.size() == 0 || !cfg_rst_n) continue;
      write_busy = 1;
      request = write_queue.pop_front();
      if (is_clear(request)) begin
        clear_busy = 1;
        read_hold++;
        while (read_busy) @(negedge clk);
      end
      axil_write(request, ok, resp);
      if (!ok) write_lost++;
      else if (resp === RESP_OKAY) writes_okay++;
      else writes_slverr++;
      if (ok && cfg_index(request.addr) >= 0 && request.addr[1:0] == 0) begin
        automatic int r = cfg_index(request.addr);
        automatic logic [31:0] mask = strobe_mask(request.strb) & CFG_MASK[r];
        cfg_model[r] = (cfg_model[r] & ~mask) | (request.data & mask);
      end
      if (is_clear(request)) begin
        if (ok && resp === RESP_OKAY) begin
          clear_rules();
          clears++;
        end else if (!run_done) begin
          fail($sformatf("counter clear at clk cycle %0d got no OKAY response", cycle));
        end
        read_hold--;
        clear_busy = 0;
      end
      write_busy = 0;
    end
  end

  // Read channel: the bench's own reads first, then random registers, mapped and unmapped,
  // while traffic is on. While a flat shot is in flight the counters and STATUS are not
  // read at random, since both tops are then at different points of the shot.
  read_t       read_queue [$];
  int          bench_reads_done = 0;
  logic [31:0] bench_rel_value;
  logic [31:0] bench_eco_value;
  bit          bench_ok;

  initial begin
    read_t       request;
    bit          ok;
    logic [1:0]  resp;
    logic [31:0] rel_value, eco_value;
    bit          from_bench;
    forever begin
      drive_point();
      s_axil_rready = chance(rready_percent);
      if (!cfg_rst_n || read_hold > 0) continue;
      from_bench = 0;
      if (read_queue.size() > 0) begin
        request = read_queue.pop_front();
        from_bench = 1;
      end else if (traffic_on && chance(8)) begin
        request.addr    = chance(20) ? UNMAPPED[rand_range(0, 7)] : 12'(4 * rand_range(0, 20));
        request.readout = 0;
        if (flat_active && counter_address(request.addr)) continue;
      end else begin
        continue;
      end
      read_busy = 1;
      axil_read(request, ok, resp, rel_value, eco_value);
      read_busy = 0;
      if (!ok) read_lost++;
      else if (resp === RESP_OKAY) reads_okay++;
      else reads_slverr++;
      if (from_bench) begin
        bench_ok        = ok;
        bench_rel_value = rel_value;
        bench_eco_value = eco_value;
        bench_reads_done++;
      end
    end
  end

  task automatic bench_read(logic [11:0] addr, bit readout, output logic [31:0] rel_value, output logic [31:0] eco_value);
    int done = bench_reads_done;
    read_queue.push_back('{addr: addr, readout: readout});
    while (bench_reads_done == done && !run_done) @(negedge clk);
    if (!bench_ok) fail($sformatf("read of %03h by the bench was lost", addr));
    rel_value = bench_rel_value;
    eco_value = bench_eco_value;
  endtask

  // Random writes beside the configuration: unmapped and read-only addresses, counter
  // clears, and configuration registers. ENABLE stays set, so that shots still come out.
  initial begin
    write_t request;
    forever begin
      cycles(rand_range(20, 300));
      if (!traffic_on || writes_held || write_queue.size() > 2) continue;
      request.strb = chance(70) ? 4'hF : 4'(rand32());
      request.data = rand32();
      case (rand_range(0, 3))
        0: request.addr = UNMAPPED[rand_range(0, 7)];
        1: request.addr = chance(50) ? ADDR_ID : ADDR_STATUS + 12'(4 * rand_range(0, 8));
        2: begin
          request.addr = ADDR_COMMAND;
          request.data = 32'h1;
        end
        default: begin
          automatic int r = rand_range(0, NUM_CFG - 1);
          request.addr = CFG_ADDR[r];
          if (r == 0 || chance(50)) request.data = cfg_model[r] | (r == 0 ? 32'h1 : 32'h0);
        end
      endcase
      write_queue.push_back(request);
    end
  end

  task automatic wait_writes();
    while (write_queue.size() > 0 || write_busy) @(negedge clk);
  endtask

  // Writes the registers of a shot's vector that differ from what is in force
  task automatic configure(int idx);
    write_t request;
    for (int r = 0; r < NUM_CFG; r++)
      if (cfg_model[r] != shot_config(idx, r)) begin
        request.addr = CFG_ADDR[r];
        request.data = shot_config(idx, r);
        request.strb = 4'hF;
        write_queue.push_back(request);
      end
    wait_writes();
  endtask

  // FLAT SHOTS
  // A shot whose MAD is below the floor starts only when both tops are idle, and nothing
  // else starts until both have sent its last word. Its output may then differ, but
  // nothing else may, and every figure it leaves in the counters is checked afterwards.
  int          flat_start_done;
  logic [31:0] rel_latency_before, eco_latency_before;

  task automatic wait_idle();
    logic [31:0] rel_value, eco_value;
    forever begin
      while ((eco.m_axis_tvalid !== 1'b0 || rel.m_axis_tvalid !== 1'b0) && !run_done) @(negedge clk);
      bench_read(ADDR_STATUS, 0, rel_value, eco_value);
      if (run_done || ((rel_value | eco_value) & 32'h1F) == 0) return;
      cycles(40);
    end
  endtask

  task automatic begin_flat();
    logic [31:0] rel_value, eco_value;
    writes_held = 1;
    wait_writes();
    wait_idle();
    bench_read(ADDR_FIT_LATENCY, 0, rel_latency_before, eco_latency_before);
    flat_start_done = eco_stream.shots_done;
    if (rel_stream.shots_done != flat_start_done)
      differ($sformatf("the streams sent %0d and %0d shots before a flat shot", eco_stream.shots_done, rel_stream.shots_done));
    flat_active = 1;
  endtask

  task automatic check_flat(int play);
    logic [15:0] mean = play_mean[play];
    logic [15:0] mad  = play_mad[play];
    logic [7:0]  k    = play_k[play];
    logic [15:0] rel_threshold = 16'(saturate16(mean + round_half_even(k * mad, 16)));
    logic [15:0] eco_threshold = 16'(saturate16(mean + round_half_even(k * MAD_FLOOR, 16)));
    string       shot = $sformatf("flat shot %0d (play %0d, shot %0d of the set)", rel_done.header0[31:0], play, play_shot[play]);

    if (rel_done.header0[63:60] != HEADER_TYPE || eco_done.header0[63:60] != HEADER_TYPE)
      differ({shot, ": output does not start with a header"});
    else if (rel_done.header0[54] != eco_done.header0[54] || rel_done.header0[31:0] != eco_done.header0[31:0])
      differ($sformatf("%s: header word 0 ECO 2 %016h, release 2.1 %016h", shot, eco_done.header0, rel_done.header0));
    else if (rel_done.header1[63:32] != {mean, mad} || eco_done.header1[63:32] != {mean, mad})
      differ($sformatf("%s: mean and MAD ECO 2 %08h, release 2.1 %08h, sent %04h%04h", shot,
                       eco_done.header1[63:32], rel_done.header1[63:32], mean, mad));
    else if (rel_done.header1[31:16] != rel_threshold || eco_done.header1[31:16] != eco_threshold)
      differ($sformatf("%s: threshold ECO 2 %04h, release 2.1 %04h, expected %04h and %04h with K %02h", shot,
                       eco_done.header1[31:16], rel_done.header1[31:16], eco_threshold, rel_threshold, k));
    else if (rel_done.records != int'(rel_done.header0[59:56]) || eco_done.records != int'(eco_done.header0[59:56]))
      differ($sformatf("%s: window count ECO 2 %0d for %0d records, release 2.1 %0d for %0d", shot,
                       eco_done.header0[59:56], eco_done.records, rel_done.header0[59:56], rel_done.records));
    else if (header_pending && (rel_done.header1[15:0] != rel_last_shot || eco_done.header1[15:0] != eco_last_shot))
      differ($sformatf("%s: previous shot cycles ECO 2 %0d, release 2.1 %0d, LAST_SHOT_CYCLES read %0d and %0d", shot,
                       eco_done.header1[15:0], rel_done.header1[15:0], eco_last_shot, rel_last_shot));
    else if (!header_pending && rel_done.header1[15:0] != eco_done.header1[15:0])
      differ($sformatf("%s: previous shot cycles ECO 2 %0d, release 2.1 %0d", shot,
                       eco_done.header1[15:0], rel_done.header1[15:0]));
    if (header_pending) allowed_header++;
    header_pending = 0;
  endtask

  task automatic end_flat(int play);
    logic [31:0] rel_value, eco_value;
    logic [31:0] rel_shot, eco_shot, rel_fit, eco_fit, rel_late, eco_late;
    while ((eco_stream.shots_done == flat_start_done || rel_stream.shots_done == flat_start_done) && !run_done)
      @(negedge clk);
    if (run_done) return;
    if (eco_stream.shots_done != flat_start_done + 1 || rel_stream.shots_done != flat_start_done + 1)
      differ("more than one shot out during a flat shot");
    flat_active = 0;
    stale_flat  = 1;
    flat_seen++;
    check_flat(play);

    // Read-out of each top's own figures for the shot
    bench_read(ADDR_LAST_SHOT_CYCLES, 1, rel_shot, eco_shot);
    bench_read(ADDR_LAST_FIT_CYCLES, 1, rel_fit, eco_fit);
    bench_read(ADDR_FIT_LATENCY, 1, rel_late, eco_late);
    if (run_done) return;
    if (rel_shot == 0 || eco_shot == 0 || rel_shot > 'hFFFF || eco_shot > 'hFFFF)
      differ($sformatf("flat shot: LAST_SHOT_CYCLES ECO 2 %0d, release 2.1 %0d", eco_shot, rel_shot));
    if ((rel_fit == 0) != (rel_done.records == 0) || (eco_fit == 0) != (eco_done.records == 0)
        || rel_fit < rel_done.fit_max || eco_fit < eco_done.fit_max || rel_fit > 'hFFFF || eco_fit > 'hFFFF)
      differ($sformatf("flat shot: LAST_FIT_CYCLES ECO 2 %0d for %0d windows (longest %0d), release 2.1 %0d for %0d (longest %0d)",
                       eco_fit, eco_done.records, eco_done.fit_max, rel_fit, rel_done.records, rel_done.fit_max));
    if ((rel_done.records == 0 && rel_late != rel_latency_before) || (eco_done.records == 0 && eco_late != eco_latency_before)
        || (rel_done.records > 0 && eco_done.records > 0 && rel_late != eco_late))
      differ($sformatf("flat shot: FIT_LATENCY ECO 2 %0d, release 2.1 %0d, before the shot %0d and %0d",
                       eco_late, rel_late, eco_latency_before, rel_latency_before));
    $display("FLAT play=%0d shot=%0d mad=0x%04h k=0x%02h windows=%0d/%0d shot_cycles=%0d/%0d fit_cycles=%0d/%0d (release 2.1/ECO 2)",
             play, rel_done.header0[31:0], play_mad[play], play_k[play], rel_done.records, eco_done.records,
             rel_shot, eco_shot, rel_fit, eco_fit);

    // Rules from here on
    windows_delta += 32'(eco_done.records) - 32'(rel_done.records);
    rel_saturated |= rel_done.saturated;
    eco_saturated |= eco_done.saturated;
    rel_shot_max = (flat_since && rel_shot_max > rel_shot[15:0]) ? rel_shot_max : rel_shot[15:0];
    eco_shot_max = (flat_since && eco_shot_max > eco_shot[15:0]) ? eco_shot_max : eco_shot[15:0];
    rel_fit_max  = (flat_since && rel_fit_max > rel_fit[15:0]) ? rel_fit_max : rel_fit[15:0];
    eco_fit_max  = (flat_since && eco_fit_max > eco_fit[15:0]) ? eco_fit_max : eco_fit[15:0];
    flat_since     = 1;
    rel_last_shot  = rel_shot[15:0];
    eco_last_shot  = eco_shot[15:0];
    rel_last_fit   = rel_fit[15:0];
    eco_last_fit   = eco_fit[15:0];
    last_valid     = 1;
    rel_latency    = rel_late[7:0];
    eco_latency    = eco_late[7:0];
    latency_valid  = 1;
    header_pending = 1;

    // and checked at once on the counters
    bench_read(ADDR_WINDOWS_FITTED, 0, rel_value, eco_value);
    bench_read(ADDR_MAX_SHOT_CYCLES, 0, rel_value, eco_value);
    bench_read(ADDR_MAX_FIT_CYCLES, 0, rel_value, eco_value);
    bench_read(ADDR_STATUS, 0, rel_value, eco_value);
    writes_held = 0;
  endtask

  // RESETS
  localparam int RESET_CORE = 0;
  localparam int RESET_CFG  = 1;
  localparam int RESET_BOTH = 2;

  // A core reset clears the counters two clk edges after rst_n falls, so no read may be in
  // flight around it. A clear in flight waits as well.
  task automatic pulse_reset(int kind);
    bit core = (kind != RESET_CFG);
    bit config_domain = (kind != RESET_CORE);
    int length = rand_range(2, 20);
    @(negedge clk);
    while (clear_busy) @(negedge clk);
    if (core) begin
      read_hold++;
      while (read_busy) @(negedge clk);
    end
    if (core) rst_n = 0;
    if (config_domain) begin
      cfg_rst_n = 0;
      cfg_resets++;
      for (int r = 0; r < NUM_CFG; r++) cfg_model[r] = CFG_RESET[r];
    end
    cycles(length);
    rst_n     = 1;
    cfg_rst_n = 1;
    // The bench's own record of both tops restarts only once the reset has reached the
    // pins, which hold a flat shot's last word until then.
    if (core) begin
      cycles(6);
      clear_rules();
      last_valid     = 0;
      latency_valid  = 0;
      header_pending = 0;
      stale_flat     = 0;
      stream_reset();
      read_hold--;
    end
    case (kind)
      RESET_CORE: resets_core++;
      RESET_CFG:  resets_cfg++;
      default:    resets_both++;
    endcase
  endtask

  task automatic power_up();
    rst_n          = 0;
    cfg_rst_n      = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
    s_axil_arvalid = 0;
    s_axil_awaddr  = 0;
    s_axil_wdata   = 0;
    s_axil_wstrb   = 0;
    s_axil_araddr  = 0;
    s_axil_bready  = 1;
    s_axil_rready  = 1;
    for (int r = 0; r < NUM_CFG; r++) cfg_model[r] = CFG_RESET[r];
    stream_reset();
    cycles(12);
    rst_n     = 1;
    cfg_rst_n = 1;
    cycles(6);
  endtask

  // SHOT SEQUENCE
  // As in the release 2.0 lockstep: each shot with its own configuration, a random sink and
  // random spacing, a set of fewer than MIN_SHOTS shots played again, and each reset once
  // after a shot of its own. Shots at or below the floor are sent whole, and so is the shot
  // before a flat one, because a cut shot stays in capture until the next start. Resets
  // never follow a shot at the floor, whose output must come out whole.
  localparam int MIN_SHOTS = 12;
  task automatic run_set();
    int reset_after [3];
    int quiet = 0;
    int play_total = (shot_total < MIN_SHOTS) ? MIN_SHOTS : shot_total;
    if (play_total > MAX_PLAYS) play_total = MAX_PLAYS;

    for (int n = 0; n < play_total; n++) prepare_play(n, n % shot_total);
    max_cycles = 80000 + play_total * 10000;
    for (int kind = 0; kind < 3; kind++)
      do reset_after[kind] = rand_range(1, play_total - 1);
      while (play_floor[reset_after[kind]]
             || (kind > 0 && reset_after[kind] == reset_after[0])
             || (kind > 1 && reset_after[kind] == reset_after[1]));

    power_up();
    traffic_on = 1;
    for (int n = 0; n < play_total; n++) begin
      int k = play_shot[n];
      bit whole = play_flat[n] || play_floor[n] || (n + 1 < play_total && play_flat[n + 1]);
      int beats = (!whole && chance(8)) ? rand_range(20, BEATS_PER_SHOT - 1) : BEATS_PER_SHOT;
      tready_mode     = rand_range(0, 3);
      tready_percent  = rand_range(30, 95);
      bready_percent  = rand_range(30, 100);
      rready_percent  = rand_range(30, 100);
      adc_gap_percent = rand_range(0, 10);
      if (play_flat[n]) begin
        flat_played++;
        begin_flat();
      end
      if (play_floor[n]) begin
        floor_played++;
        writes_held = 1;
      end
      configure(k);
      adc_queue.push_back('{play: n, beats: beats});
      shots_sent++;
      if (beats < BEATS_PER_SHOT) partial_shots++;
      wait_adc_idle();
      if (play_floor[n]) writes_held = 0;
      if (play_flat[n]) end_flat(n);
      if (run_done) return;
      for (int kind = 0; kind < 3; kind++)
        if (reset_after[kind] == n) begin
          cycles(rand_range(0, 1500));
          pulse_reset(kind);
        end
      cycles(chance(15) ? rand_range(0, 400) : rand_range(1500, 5000));
    end

    // Drain with a willing sink, then read every register once
    tready_mode    = READY_RANDOM;
    tready_percent = 70;
    while (quiet < 2000 && !run_done) begin
      @(negedge clk);
      quiet = (eco.m_axis_tvalid === 1'b0) ? quiet + 1 : 0;
    end
    traffic_on = 0;
    wait_writes();
    for (int a = 0; a <= 'h54; a += 4) read_queue.push_back('{addr: 12'(a), readout: 0});
    while (read_queue.size() > 0) @(negedge clk);
    cycles(40);
    if (header_pending) unchecked_header++;
  endtask

  // ACTIVITY FLOOR
  // A run passes only with traffic on every interface, so that a stuck bench can't pass, and
  // with every shot below the floor found as such in release 2.1's stream.
  task automatic check_activity();
    string missing [$];
    if (records_out < (shots_sent + 2) / 3) missing.push_back($sformatf("%0d records for %0d shots", records_out, shots_sent));
    if (stream_stalls < 10)                 missing.push_back("m_axis_tready stalls");
    if (reads_okay < 20)                    missing.push_back($sformatf("%0d register reads", reads_okay));
    if (reads_slverr < 1)                   missing.push_back("reads of unmapped addresses");
    if (writes_okay < 5)                    missing.push_back($sformatf("%0d register writes", writes_okay));
    if (writes_slverr < 1)                  missing.push_back("writes to unmapped addresses");
    if (b_stalls < 1 || r_stalls < 1)       missing.push_back("response back-pressure");
    if (resets_core != 1 || resets_cfg != 1 || resets_both != 1) missing.push_back("the three resets");
    if (flat_seen != flat_played)           missing.push_back($sformatf("%0d of %0d shots below the floor seen", flat_seen, flat_played));
    if (flat_seen < min_flat)               missing.push_back($sformatf("%0d shots below the floor for at least %0d", flat_seen, min_flat));
    if (near_floor && (floor_played < 1 || floor_seen < 1)) missing.push_back("shots at the floor");
    if (missing.size() > 0) begin
      string text = missing[0];
      for (int i = 1; i < missing.size(); i++) text = {text, ", ", missing[i]};
      fail({"too little activity: ", text});
    end
  endtask

  // MAIN
  initial begin
    longint seed;
    seed = 1;
    void'($value$plusargs("set=%s", set_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("near_floor=%d", near_floor));
    void'($value$plusargs("min_flat=%d", min_flat));
    rng_state = rng_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    load_set();
    if (!run_done) run_set();
    if (!run_done) check_activity();
    if (!run_done) begin
      run_done = 1;
      summary();
      $display("LOCKSTEP PASS set=%s seed=%0d", set_name, seed);
    end
    $finish;
  end

  initial begin
    cycles(1);
    while (cycle < max_cycles) @(negedge clk);
    fail($sformatf("watchdog: run not finished after %0d clk cycles", max_cycles));
  end

endmodule
