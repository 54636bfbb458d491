// Unit testbench of fwc_fit_lane against the model's vectors.
`timescale 1ns / 1ps

module fit_lane_tb;

  parameter int PARAM_COPIES = 2;

  localparam int FIELDS        = 9;
  localparam int WINDOW        = 48;
  localparam int JOB_WORDS     = FIELDS + WINDOW + 5;
  localparam int MAX_JOBS      = 256;
  localparam int LATENCY_LIMIT = 20;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.5 clk = ~clk;

  // DUT
  logic        job_valid;
  logic        job_ready;
  logic        job_bank;
  logic [10:0] job_start;
  logic [11:0] job_peak;
  logic [5:0]  job_peak_pos;
  logic [15:0] job_mean;
  logic [15:0] job_sigma_init;
  logic [15:0] job_sigma_min;
  logic [15:0] job_sigma_max;
  logic [3:0]  job_damping;
  logic        rd_valid;
  logic        rd_bank;
  logic [8:0]  rd_word;
  logic        rd_slot;
  logic [47:0] rd_data;
  logic        raw_valid;
  logic [5:0]  raw_index;
  logic [11:0] raw_sample;
  logic        res_valid;
  logic [15:0] res_amplitude;
  logic [15:0] res_position;
  logic [15:0] res_width;
  logic [37:0] res_residual;
  logic [3:0]  res_skipped;
  logic [15:0] res_cycles;
  logic [7:0]  res_latency;

  fwc_fit_lane #(
    .PARAM_COPIES (PARAM_COPIES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_bank       (job_bank),
    .job_start      (job_start),
    .job_peak       (job_peak),
    .job_peak_pos   (job_peak_pos),
    .job_mean       (job_mean),
    .job_sigma_init (job_sigma_init),
    .job_sigma_min  (job_sigma_min),
    .job_sigma_max  (job_sigma_max),
    .job_damping    (job_damping),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_word        (rd_word),
    .rd_slot        (rd_slot),
    .rd_data        (rd_data),
    .raw_valid      (raw_valid),
    .raw_index      (raw_index),
    .raw_sample     (raw_sample),
    .res_valid      (res_valid),
    .res_amplitude  (res_amplitude),
    .res_position   (res_position),
    .res_width      (res_width),
    .res_residual   (res_residual),
    .res_skipped    (res_skipped),
    .res_cycles     (res_cycles),
    .res_latency    (res_latency)
  );

  // VECTORS
  logic [63:0] vectors [3 + MAX_JOBS * JOB_WORDS];
  int          job_count;
  int          fit_cycles;
  int          fit_latency;
  string       vector_file;

  function automatic logic [63:0] word_of(input int job, input int index);
    word_of = vectors[3 + job * JOB_WORDS + index];
  endfunction

  // SHOT MEMORY AND READ PORT
  // Two banks of 2048 samples. A request registered in cycle n returns its
  // word in cycle n + 2; every other cycle carries a filler pattern.
  logic [11:0] shot [2][2048];
  logic        slot_alternate;
  logic        request_q;
  logic        bank_q;
  logic [8:0]  word_q;
  logic [47:0] filler;
  int          errors;

  always @(posedge clk) begin
    if (!rst_n)
      rd_slot <= 1'b1;
    else if (slot_alternate)
      rd_slot <= ~rd_slot;
    else
      rd_slot <= 1'b1;
    request_q <= rd_valid;
    bank_q    <= rd_bank;
    word_q    <= rd_word;
    filler    <= {filler[46:0], filler[47] ^ filler[42]};
    if (request_q)
      rd_data <= {shot[bank_q][4 * word_q + 3], shot[bank_q][4 * word_q + 2],
                  shot[bank_q][4 * word_q + 1], shot[bank_q][4 * word_q]};
    else
      rd_data <= filler;
  end

  // READ CHECKS
  int current_job;
  int cycle;
  int accept_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && rd_valid) begin
      if (!rd_slot) begin
        $display("ERROR job %0d: read request in cycle %0d outside a slot", current_job, cycle);
        errors <= errors + 1;
      end
      if (int'(rd_bank) != int'(word_of(current_job, 1))) begin
        $display("ERROR job %0d: read from bank %0d", current_job, rd_bank);
        errors <= errors + 1;
      end
      if (int'(rd_word) < int'(word_of(current_job, 0)) / 4
          || int'(rd_word) > (int'(word_of(current_job, 0)) + WINDOW - 1) / 4) begin
        $display("ERROR job %0d: read of word %0d outside the window", current_job, rd_word);
        errors <= errors + 1;
      end
    end
  end

  // RAW SAMPLES
  int raw_count;

  always @(posedge clk) begin
    if (rst_n && raw_valid) begin
      if (int'(raw_index) != raw_count % WINDOW
          || raw_sample != 12'(word_of(current_job, FIELDS + int'(raw_index)))) begin
        $display("ERROR job %0d: raw sample %0d is %0d at index %0d", current_job, raw_count,
                 raw_sample, raw_index);
        errors <= errors + 1;
      end
      raw_count <= raw_count + 1;
    end
  end

  // JOBS
  task automatic load_window(input int job);
    int bank;
    int start;
    bank  = int'(word_of(job, 1));
    start = int'(word_of(job, 0));
    for (int index = 0; index < 2048; index++)
      shot[bank][index] = 12'($urandom_range(0, 4095));
    for (int t = 0; t < WINDOW; t++)
      shot[bank][start + t] = 12'(word_of(job, FIELDS + t));
  endtask

  task automatic drive_job(input int job);
    job_start      = 11'(word_of(job, 0));
    job_bank       = word_of(job, 1) != 64'd0;
    job_peak       = 12'(word_of(job, 2));
    job_peak_pos   = 6'(word_of(job, 3));
    job_mean       = 16'(word_of(job, 4));
    job_sigma_init = 16'(word_of(job, 5));
    job_sigma_min  = 16'(word_of(job, 6));
    job_sigma_max  = 16'(word_of(job, 7));
    job_damping    = 4'(word_of(job, 8));
  endtask

  int passed;
  int failed;

  task automatic check_result(input int job, input int measured_cycles);
    logic [63:0] expected [5];
    logic [63:0] actual [5];
    string       names [5];
    bit          good;
    names = '{"amplitude", "position", "width", "residual", "skipped"};
    for (int index = 0; index < 5; index++)
      expected[index] = word_of(job, FIELDS + WINDOW + index);
    actual[0] = 64'(res_amplitude);
    actual[1] = 64'(res_position);
    actual[2] = 64'(res_width);
    actual[3] = 64'(res_residual);
    actual[4] = 64'(res_skipped);
    good = 1'b1;
    for (int index = 0; index < 5; index++) begin
      if (actual[index] != expected[index]) begin
        $display("ERROR job %0d: %s is %0h, expected %0h", job, names[index], actual[index],
                 expected[index]);
        good = 1'b0;
      end
    end
    if (int'(res_cycles) != fit_cycles || measured_cycles != fit_cycles) begin
      $display("ERROR job %0d: res_cycles %0d, measured %0d, expected %0d", job, res_cycles,
               measured_cycles, fit_cycles);
      good = 1'b0;
    end
    if (int'(res_latency) > LATENCY_LIMIT || int'(res_latency) != fit_latency) begin
      $display("ERROR job %0d: res_latency %0d, expected %0d (limit %0d)", job, res_latency,
               fit_latency, LATENCY_LIMIT);
      good = 1'b0;
    end
    if (!job_ready) begin
      $display("ERROR job %0d: job_ready low with res_valid", job);
      good = 1'b0;
    end
    if (good)
      passed++;
    else
      failed++;
  endtask

  // The bench samples and drives at the falling edge, where every value of
  // the cycle is settled.
  task automatic run_jobs(input bit alternate);
    int results;
    bit advance;
    slot_alternate = alternate;
    results = 0;
    advance = 1'b0;
    load_window(0);
    drive_job(0);
    current_job = 0;
    raw_count = 0;
    @(negedge clk);
    job_valid = 1'b1;
    while (results < job_count) begin
      if (res_valid) begin
        check_result(results, cycle - accept_cycle);
        if (raw_count != WINDOW) begin
          $display("ERROR job %0d: %0d raw samples", results, raw_count);
          failed++;
        end
        results++;
        current_job = results;
        raw_count = 0;
      end
      if (job_valid && job_ready) begin
        accept_cycle = cycle;
        advance = 1'b1;
      end
      @(negedge clk);
      if (advance) begin
        advance = 1'b0;
        if (current_job + 1 < job_count) begin
          // The next job waits, held, in the other bank.
          load_window(current_job + 1);
          drive_job(current_job + 1);
        end else begin
          job_valid = 1'b0;
        end
      end
    end
  endtask

  // WATCHDOG
  int watchdog_limit;

  initial begin
    wait (job_count > 0);
    watchdog_limit = 2 * job_count * (fit_cycles + 20) + 1000;
    while (cycle < watchdog_limit)
      @(posedge clk);
    $display("ERROR watchdog: no end after %0d cycles", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL");
    $finish(0);
  end

  // MAIN
  initial begin
    errors = 0;
    passed = 0;
    failed = 0;
    cycle = 0;
    job_count = 0;
    job_valid = 1'b0;
    slot_alternate = 1'b0;
    filler = 48'h5a5a_c3c3_0f0f;
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "tests/cases/fit_random.hex";
    $readmemh(vector_file, vectors);
    if ($isunknown(vectors[0]) || vectors[0] == 64'd0 || vectors[0] > 64'(MAX_JOBS)) begin
      $display("ERROR cannot read jobs from %s", vector_file);
      $display("BENCH FAIL");
    end else if ($isunknown(word_of(int'(vectors[0]) - 1, JOB_WORDS - 1))) begin
      $display("ERROR %s ends early", vector_file);
      $display("BENCH FAIL");
    end else begin
      fit_cycles  = int'(vectors[1]);
      fit_latency = int'(vectors[2]);
      $display("vectors %s: %0d jobs, %0d cycles, latency %0d, PARAM_COPIES %0d", vector_file,
               vectors[0], fit_cycles, fit_latency, PARAM_COPIES);
      repeat (4) @(posedge clk);
      rst_n = 1'b1;
      job_count = int'(vectors[0]);

      run_jobs(1'b0);
      $display("read slot always high: %0d passed, %0d failed", passed, failed);
      repeat (3) @(posedge clk);
      run_jobs(1'b1);
      $display("read slot every other cycle: done");

      failed += errors;
      $display("%0d passed, %0d failed", passed, failed);
      if (failed == 0 && passed == 2 * job_count)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
