// Lockstep bench: today's kampala_fwc against release 2.2's, port by port on shared inputs.
module lockstep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fwc_tb_pkg::*;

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

  outputs_t now;   // today's RTL
  outputs_t rel;   // release 2.2

  kampala_fwc u_current (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .adc_shot_start (adc_shot_start),
    .ir_in_data     (ir_in_data),
    .ir_out_data    (now.ir_out_data),
    .m_axis_tdata   (now.m_axis_tdata),
    .m_axis_tvalid  (now.m_axis_tvalid),
    .m_axis_tlast   (now.m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (now.s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (now.s_axil_wready),
    .s_axil_bresp   (now.s_axil_bresp),
    .s_axil_bvalid  (now.s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (now.s_axil_arready),
    .s_axil_rdata   (now.s_axil_rdata),
    .s_axil_rresp   (now.s_axil_rresp),
    .s_axil_rvalid  (now.s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (now.scan_out)
  );

  release22_kampala_fwc u_release22 (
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

  // RUN STATE
  string  set_name  = "";
  int     set_index = -1;
  longint cycle     = 0;     // clk rising edges so far
  longint cfg_cycle = 0;     // cfg_clk rising edges so far
  longint max_cycles = 200000;
  bit     run_done  = 0;
  int     compared  = 0;     // clk cycles compared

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
    $display("RESULT writes=%0d/%0d reads=%0d/%0d (okay/slverr) lost=%0d/%0d b_stalls=%0d r_stalls=%0d resets core=%0d cfg=%0d both=%0d",
             writes_okay, writes_slverr, reads_okay, reads_slverr, write_lost, read_lost, b_stalls, r_stalls,
             resets_core, resets_cfg, resets_both);
  endtask

  task automatic fail(string message);
    if (run_done) return;
    run_done = 1;
    $display("LOCKSTEP FAIL: %s", message);
    summary();
    $finish;
  endtask

  // VECTORS
  int          shot_total = 0;
  logic [95:0] beat_mem   [MAX_SHOTS*BEATS_PER_SHOT];
  logic [31:0] config_mem [MAX_SHOTS*CFG_PER_SHOT];
  logic [31:0] count_load [1];

  task automatic load_set();
    string base;
    for (int s = 0; s < NUM_SETS; s++) if (SET_NAME[s] == set_name) set_index = s;
    if (set_index < 0) begin
      fail($sformatf("unknown vector set '%s'", set_name));
      return;
    end
    base = {CASES_DIR, set_name};
    count_load[0] = 'x;
    $readmemh({base, ".count.hex"}, count_load);
    if ($isunknown(count_load[0]) || count_load[0] < 1 || count_load[0] > MAX_SHOTS) begin
      fail($sformatf("%s.count.hex: no shot count between 1 and %0d", base, MAX_SHOTS));
      return;
    end
    shot_total = int'(count_load[0]);

    // An unread line stays X, so a short or missing file shows in its last entry.
    foreach (beat_mem[i]) beat_mem[i] = 'x;
    foreach (config_mem[i]) config_mem[i] = 'x;
    $readmemh({base, ".shots.hex"}, beat_mem);
    $readmemh({base, ".config.hex"}, config_mem);
    if ($isunknown(beat_mem[shot_total*BEATS_PER_SHOT - 1]) || !$isunknown(beat_mem[shot_total*BEATS_PER_SHOT]))
      fail($sformatf("%s.shots.hex: not %0d beats", base, shot_total * BEATS_PER_SHOT));
    if ($isunknown(config_mem[shot_total*CFG_PER_SHOT - 1]) || !$isunknown(config_mem[shot_total*CFG_PER_SHOT]))
      fail($sformatf("%s.config.hex: not %0d lines", base, shot_total * CFG_PER_SHOT));
  endtask

  function automatic logic [31:0] shot_config(int idx, int reg_index);
    return config_mem[idx*CFG_PER_SHOT + reg_index] & CFG_MASK[reg_index];
  endfunction

  // COMPARISON
  // Every input is driven within the first quarter period after the falling clk edge, and every
  // output comes from the rising edge, so one look per clk cycle sees the value that both
  // clocks' next edge takes. cfg_clk edges fall on every second clk edge.
  function automatic string hex_of(logic [127:0] value, int width);
    string text = $sformatf("%032h", value);
    int    digits = (width + 3) / 4;
    return {"0x", text.substr(32 - digits, 31)};
  endfunction

  task automatic compare_port(string name, logic [127:0] current, logic [127:0] release22, int width);
    if (current !== release22)
      fail($sformatf("port %s differs at clk cycle %0d (cfg_clk cycle %0d, cfg_clk %s): current %s, release 2.2 %s",
                     name, cycle, cfg_cycle, cfg_clk ? "high" : "low",
                     hex_of(current, width), hex_of(release22, width)));
  endtask

  task automatic compare_all();
    compare_port("ir_out_data",    128'(now.ir_out_data),    128'(rel.ir_out_data),    98);
    compare_port("m_axis_tdata",   128'(now.m_axis_tdata),   128'(rel.m_axis_tdata),   64);
    compare_port("m_axis_tvalid",  128'(now.m_axis_tvalid),  128'(rel.m_axis_tvalid),  1);
    compare_port("m_axis_tlast",   128'(now.m_axis_tlast),   128'(rel.m_axis_tlast),   1);
    compare_port("s_axil_awready", 128'(now.s_axil_awready), 128'(rel.s_axil_awready), 1);
    compare_port("s_axil_wready",  128'(now.s_axil_wready),  128'(rel.s_axil_wready),  1);
    compare_port("s_axil_bresp",   128'(now.s_axil_bresp),   128'(rel.s_axil_bresp),   2);
    compare_port("s_axil_bvalid",  128'(now.s_axil_bvalid),  128'(rel.s_axil_bvalid),  1);
    compare_port("s_axil_arready", 128'(now.s_axil_arready), 128'(rel.s_axil_arready), 1);
    compare_port("s_axil_rdata",   128'(now.s_axil_rdata),   128'(rel.s_axil_rdata),   32);
    compare_port("s_axil_rresp",   128'(now.s_axil_rresp),   128'(rel.s_axil_rresp),   2);
    compare_port("s_axil_rvalid",  128'(now.s_axil_rvalid),  128'(rel.s_axil_rvalid),  1);
    compare_port("scan_out",       128'(now.scan_out),       128'(rel.scan_out),       8);
  endtask

  initial begin
    forever begin
      @(negedge clk);
      #(quarter_ns);
      if (run_done) continue;
      compare_all();
      compared++;
      if (now.m_axis_tvalid === 1'b1 && m_axis_tready) begin
        beats_out++;
        if (now.m_axis_tlast === 1'b1) records_out++;
      end
      if (now.m_axis_tvalid === 1'b1 && !m_axis_tready) stream_stalls++;
      if (!cfg_clk) begin
        if (now.s_axil_bvalid === 1'b1 && !s_axil_bready) b_stalls++;
        if (now.s_axil_rvalid === 1'b1 && !s_axil_rready) r_stalls++;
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
    int idx;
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
        adc_data       = beat_mem[request.idx*BEATS_PER_SHOT + beat];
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
  // quarter period before the next one, from today's top. Write and read run side by side.
  localparam int AXIL_TIMEOUT = 300;   // cfg_clk cycles
  localparam logic [11:0] UNMAPPED [8] = '{12'h01C, 12'h024, 12'h028, 12'h02C, 12'h054, 12'h100,
                                           12'h800, 12'hFFC};

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } write_t;

  write_t      write_queue [$];
  bit          write_busy = 0;
  bit          traffic_on = 0;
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
      if (s_axil_awvalid && now.s_axil_awready === 1'b1) aw_done = 1;
      if (s_axil_wvalid && now.s_axil_wready === 1'b1) w_done = 1;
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
      if (now.s_axil_bvalid === 1'b1 && s_axil_bready) begin
        resp = now.s_axil_bresp;
        ok   = 1;
        break;
      end
      if (++waited > AXIL_TIMEOUT) fail($sformatf("no write response for %03h within %0d cfg_clk cycles", request.addr, AXIL_TIMEOUT));
    end

    drive_point();
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
  endtask

  task automatic axil_read(logic [11:0] addr, output bit ok, output logic [1:0] resp);
    int delay   = rand_range(0, 3);
    int waited  = 0;
    bit ar_done = 0;
    int entries = cfg_resets;
    ok   = 0;
    resp = 2'bxx;

    while (!ar_done) begin
      drive_point();
      if (cfg_resets != entries) break;
      s_axil_arvalid = (delay == 0);
      s_axil_araddr  = s_axil_arvalid ? addr : 12'(rand32());
      if (delay > 0) delay--;
      s_axil_rready  = chance(rready_percent);
      sample_point();
      if (cfg_resets != entries) break;
      if (s_axil_arvalid && now.s_axil_arready === 1'b1) ar_done = 1;
      if (++waited > AXIL_TIMEOUT) fail($sformatf("read of %03h not taken within %0d cfg_clk cycles", addr, AXIL_TIMEOUT));
    end

    waited = 0;
    while (ar_done && cfg_resets == entries) begin
      drive_point();
      s_axil_arvalid = 0;
      s_axil_araddr  = 12'(rand32());
      s_axil_rready  = chance(rready_percent);
      sample_point();
      if (cfg_resets != entries) break;
      if (now.s_axil_rvalid === 1'b1 && s_axil_rready) begin
        resp = now.s_axil_rresp;
        ok   = 1;
        break;
      end
      if (++waited > AXIL_TIMEOUT) fail($sformatf("no read response for %03h within %0d cfg_clk cycles", addr, AXIL_TIMEOUT));
    end

    drive_point();
    s_axil_arvalid = 0;
  endtask

  // Write channel: queued writes, then idle cycles with random bready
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
      axil_write(request, ok, resp);
      if (!ok) write_lost++;
      else if (resp === RESP_OKAY) writes_okay++;
      else writes_slverr++;
      if (ok && cfg_index(request.addr) >= 0 && request.addr[1:0] == 0) begin
        automatic int r = cfg_index(request.addr);
        automatic logic [31:0] mask = strobe_mask(request.strb) & CFG_MASK[r];
        cfg_model[r] = (cfg_model[r] & ~mask) | (request.data & mask);
      end
      write_busy = 0;
    end
  end

  // Read channel: random registers, mapped and unmapped, while traffic is on
  logic [11:0] read_queue [$];

  initial begin
    logic [11:0] addr;
    bit          ok;
    logic [1:0]  resp;
    forever begin
      drive_point();
      s_axil_rready = chance(rready_percent);
      if (!cfg_rst_n) continue;
      if (read_queue.size() > 0) addr = read_queue.pop_front();
      else if (traffic_on && chance(8)) addr = chance(20) ? UNMAPPED[rand_range(0, 7)] : 12'(4 * rand_range(0, 20));
      else continue;
      axil_read(addr, ok, resp);
      if (!ok) read_lost++;
      else if (resp === RESP_OKAY) reads_okay++;
      else reads_slverr++;
    end
  end

  // Random writes beside the configuration: unmapped and read-only addresses, counter
  // clears, and configuration registers. ENABLE stays set, so that shots still come out.
  initial begin
    write_t request;
    forever begin
      cycles(rand_range(20, 300));
      if (!traffic_on || write_queue.size() > 2) continue;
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

  // RESETS
  localparam int RESET_CORE = 0;
  localparam int RESET_CFG  = 1;
  localparam int RESET_BOTH = 2;

  task automatic pulse_reset(int kind);
    bit core = (kind != RESET_CFG);
    bit config_domain = (kind != RESET_CORE);
    int length = rand_range(2, 20);
    @(negedge clk);
    if (core) rst_n = 0;
    if (config_domain) begin
      cfg_rst_n = 0;
      cfg_resets++;
      for (int r = 0; r < NUM_CFG; r++) cfg_model[r] = CFG_RESET[r];
    end
    cycles(length);
    rst_n     = 1;
    cfg_rst_n = 1;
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
    cycles(12);
    rst_n     = 1;
    cfg_rst_n = 1;
    cycles(6);
  endtask

  // SHOT SEQUENCE
  // Each shot of the set with its own configuration, a random sink and random spacing (close
  // enough at times that a start finds both banks owned). A set of fewer than MIN_SHOTS shots
  // is played again from its first shot until MIN_SHOTS were sent, since a five-shot set with
  // three resets and cut shots left too few records for the activity floor. The three resets
  // each come once, after a shot of their own, somewhere in its capture, fit or output.
  localparam int MIN_SHOTS = 12;
  task automatic run_set();
    int reset_after [3];
    int quiet = 0;
    int play_total = (shot_total < MIN_SHOTS) ? MIN_SHOTS : shot_total;

    max_cycles = 60000 + play_total * 8000;
    for (int kind = 0; kind < 3; kind++)
      do reset_after[kind] = rand_range(1, play_total - 1);
      while ((kind > 0 && reset_after[kind] == reset_after[0]) || (kind > 1 && reset_after[kind] == reset_after[1]));

    power_up();
    traffic_on = 1;
    for (int n = 0; n < play_total; n++) begin
      int k = n % shot_total;
      int beats = chance(8) ? rand_range(20, BEATS_PER_SHOT - 1) : BEATS_PER_SHOT;
      tready_mode     = rand_range(0, 3);
      tready_percent  = rand_range(30, 95);
      bready_percent  = rand_range(30, 100);
      rready_percent  = rand_range(30, 100);
      adc_gap_percent = rand_range(0, 10);
      configure(k);
      adc_queue.push_back('{idx: k, beats: beats});
      shots_sent++;
      if (beats < BEATS_PER_SHOT) partial_shots++;
      wait_adc_idle();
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
      quiet = (now.m_axis_tvalid === 1'b0) ? quiet + 1 : 0;
    end
    traffic_on = 0;
    wait_writes();
    for (int a = 0; a <= 'h54; a += 4) read_queue.push_back(12'(a));
    while (read_queue.size() > 0) @(negedge clk);
    cycles(40);
  endtask

  // ACTIVITY FLOOR
  // A run passes only with traffic on every interface, so that a stuck bench can't pass.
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
