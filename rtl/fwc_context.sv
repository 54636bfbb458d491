// Context registers and states of the two banks, and the hand-over of analysed shots in shot order.
module fwc_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ACCEPTANCE AND CAPTURE
  input  logic        accept,
  input  logic        accept_bank,
  input  logic [31:0] accept_number,
  input  logic        accept_drop_flag,
  input  logic [3:0]  accept_guard,
  input  logic [7:0]  accept_noise_k,
  input  logic [15:0] accept_sigma_init,
  input  logic [15:0] accept_sigma_min,
  input  logic [15:0] accept_sigma_max,
  input  logic [3:0]  accept_damping,
  input  logic        capture_done,
  input  logic        capture_bank,
  output logic [1:0]  bank_free,

  // NOISE
  input  logic        mean_write,
  input  logic        mean_bank,
  input  logic [15:0] mean_value,
  input  logic        noise_write,
  input  logic [15:0] noise_mad,
  input  logic [15:0] noise_threshold,

  // SEGMENTATION
  input  logic        window_write,
  input  logic [2:0]  window_slot,
  input  logic [10:0] window_start,
  input  logic [11:0] window_peak,
  input  logic [5:0]  window_peak_pos,
  input  logic        segment_done,
  input  logic [2:0]  segment_windows,
  input  logic        segment_overflow,

  // ANALYSIS
  output logic        analysis_start,
  output logic        analysis_bank,
  output logic [15:0] analysis_mean,
  output logic [15:0] analysis_threshold,
  output logic [7:0]  analysis_noise_k,
  output logic [3:0]  analysis_guard,

  // HEAD SHOT
  output logic        shot_ready,
  output logic        shot_bank,
  output logic [31:0] shot_number,
  output logic        shot_drop_flag,
  output logic        shot_overflow,
  output logic [2:0]  shot_windows,
  output logic [15:0] shot_mean,
  output logic [15:0] shot_mad,
  output logic [15:0] shot_threshold,
  output logic [15:0] shot_sigma_init,
  output logic [15:0] shot_sigma_min,
  output logic [15:0] shot_sigma_max,
  output logic [3:0]  shot_damping,
  output logic [15:0] shot_age,
  input  logic [2:0]  win_index,
  output logic [10:0] win_start,
  output logic [1:0]  win_label,
  output logic [11:0] win_peak,
  output logic [5:0]  win_peak_pos,
  input  logic        shot_release
);

  typedef enum logic [2:0] {
    FREE     = 3'd0,
    CAPTURE  = 3'd1,
    CAPTURED = 3'd2,
    ANALYSIS = 3'd3,
    READY    = 3'd4
  } bank_state_t;

  bank_state_t [1:0] state;

  logic [1:0][31:0]      number;
  logic [1:0]            drop_flag;
  logic [1:0][3:0]       guard;
  logic [1:0][7:0]       noise_k;
  logic [1:0][15:0]      sigma_init;
  logic [1:0][15:0]      sigma_min;
  logic [1:0][15:0]      sigma_max;
  logic [1:0][3:0]       damping;
  logic [1:0][15:0]      mean;
  logic [1:0][15:0]      mad;
  logic [1:0][15:0]      threshold;
  logic [1:0][2:0]       windows;
  logic [1:0]            overflow;
  logic [1:0][15:0]      age;
  logic [1:0][5:0][10:0] table_start;
  logic [1:0][5:0][11:0] table_peak;
  logic [1:0][5:0][5:0]  table_peak_pos;

  // SHOT ORDER
  // older points at the bank whose shot was accepted first while both are in use.
  logic       older;
  logic       head_ready;
  logic       release_head;
  logic       analysis_idle;
  logic       start_now;
  logic       start_bank;

  assign head_ready   = (state[older] == READY);
  assign release_head = shot_release & head_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= 1'b0;
    end else if (accept) begin
      if (state[~accept_bank] == FREE || (release_head && older != accept_bank)) begin
        older <= accept_bank;
      end
    end else if (release_head) begin
      older <= ~older;
    end
  end

  // ANALYSIS ORDER
  assign analysis_idle = (state[0] != ANALYSIS) && (state[1] != ANALYSIS);
  assign start_now     = analysis_idle && (state[older] == CAPTURED || state[~older] == CAPTURED);
  assign start_bank    = (state[older] == CAPTURED) ? older : ~older;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analysis_start <= 1'b0;
      analysis_bank  <= 1'b0;
    end else begin
      analysis_start <= start_now;
      if (start_now) begin
        analysis_bank <= start_bank;
      end
    end
  end

  assign analysis_mean      = mean[analysis_bank];
  assign analysis_threshold = threshold[analysis_bank];
  assign analysis_noise_k   = noise_k[analysis_bank];
  assign analysis_guard     = guard[analysis_bank];

  // BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic accept_here;
    logic noise_here;
    logic segment_here;
    logic age_count;
    logic accept_clk;
    logic mean_clk;
    logic noise_clk;
    logic segment_clk;
    logic age_clk;

    assign accept_here  = accept & (accept_bank == 1'(bank));
    assign noise_here   = noise_write & (analysis_bank == 1'(bank));
    assign segment_here = segment_done & (analysis_bank == 1'(bank));
    assign bank_free[bank] = (state[bank] == FREE);

    // State
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[bank] <= FREE;
      end else if (accept_here) begin
        state[bank] <= CAPTURE;
      end else if (capture_done && capture_bank == 1'(bank)) begin
        state[bank] <= CAPTURED;
      end else if (start_now && start_bank == 1'(bank)) begin
        state[bank] <= ANALYSIS;
      end else if (segment_here) begin
        state[bank] <= READY;
      end else if (release_head && older == 1'(bank)) begin
        state[bank] <= FREE;
      end
    end

    // Copy at acceptance
    fwc_clock_gate u_accept_gate (
      .clk       (clk),
      .enable    (accept_here),
      .scan_en   (scan_en),
      .gated_clk (accept_clk)
    );

    logic [31:0] number_copy;
    logic        drop_flag_copy;
    logic [3:0]  guard_copy;
    logic [7:0]  noise_k_copy;
    logic [15:0] sigma_init_copy;
    logic [15:0] sigma_min_copy;
    logic [15:0] sigma_max_copy;
    logic [3:0]  damping_copy;

    always_ff @(posedge accept_clk) begin
      number_copy     <= accept_number;
      drop_flag_copy  <= accept_drop_flag;
      guard_copy      <= accept_guard;
      noise_k_copy    <= accept_noise_k;
      sigma_init_copy <= accept_sigma_init;
      sigma_min_copy  <= accept_sigma_min;
      sigma_max_copy  <= accept_sigma_max;
      damping_copy    <= accept_damping;
    end

    assign number[bank]     = number_copy;
    assign drop_flag[bank]  = drop_flag_copy;
    assign guard[bank]      = guard_copy;
    assign noise_k[bank]    = noise_k_copy;
    assign sigma_init[bank] = sigma_init_copy;
    assign sigma_min[bank]  = sigma_min_copy;
    assign sigma_max[bank]  = sigma_max_copy;
    assign damping[bank]    = damping_copy;

    // Noise estimate
    fwc_clock_gate u_mean_gate (
      .clk       (clk),
      .enable    (mean_write & (mean_bank == 1'(bank))),
      .scan_en   (scan_en),
      .gated_clk (mean_clk)
    );

    logic [15:0] mean_copy;

    always_ff @(posedge mean_clk) begin
      mean_copy <= mean_value;
    end

    assign mean[bank] = mean_copy;

    fwc_clock_gate u_noise_gate (
      .clk       (clk),
      .enable    (noise_here),
      .scan_en   (scan_en),
      .gated_clk (noise_clk)
    );

    logic [15:0] mad_copy;
    logic [15:0] threshold_copy;

    always_ff @(posedge noise_clk) begin
      mad_copy       <= noise_mad;
      threshold_copy <= noise_threshold;
    end

    assign mad[bank]       = mad_copy;
    assign threshold[bank] = threshold_copy;

    // Window count
    fwc_clock_gate u_segment_gate (
      .clk       (clk),
      .enable    (segment_here),
      .scan_en   (scan_en),
      .gated_clk (segment_clk)
    );

    logic [2:0] windows_copy;
    logic       overflow_copy;

    always_ff @(posedge segment_clk) begin
      windows_copy  <= segment_windows;
      overflow_copy <= segment_overflow;
    end

    assign windows[bank]  = windows_copy;
    assign overflow[bank] = overflow_copy;

    // Window table
    for (genvar slot = 0; slot < 6; slot++) begin : g_slot
      logic entry_clk;

      fwc_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (window_write & (analysis_bank == 1'(bank)) & (window_slot == 3'(slot))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      logic [10:0] start_copy;
      logic [11:0] peak_copy;
      logic [5:0]  peak_pos_copy;

      always_ff @(posedge entry_clk) begin
        start_copy    <= window_start;
        peak_copy     <= window_peak;
        peak_pos_copy <= window_peak_pos;
      end

      assign table_start[bank][slot]    = start_copy;
      assign table_peak[bank][slot]     = peak_copy;
      assign table_peak_pos[bank][slot] = peak_pos_copy;
    end

    // Age
    // The shot was taken at the pins one edge before it is accepted here, and the
    // age seen in a cycle counts up to the edge that ends it, hence the start at 2.
    logic [15:0] age_count_value;

    assign age_count = (state[bank] != FREE) & (age_count_value != 16'hFFFF);

    fwc_clock_gate u_age_gate (
      .clk       (clk),
      .enable    (accept_here | age_count),
      .scan_en   (scan_en),
      .gated_clk (age_clk)
    );

    always_ff @(posedge age_clk) begin
      if (accept_here) begin
        age_count_value <= 16'd2;
      end else begin
        age_count_value <= age_count_value + 16'd1;
      end
    end

    assign age[bank] = age_count_value;
  end

  // HEAD SHOT
  logic [2:0] last_index;

  assign shot_ready      = head_ready;
  assign shot_bank       = older;
  assign shot_number     = number[older];
  assign shot_drop_flag  = drop_flag[older];
  assign shot_overflow   = overflow[older];
  assign shot_windows    = windows[older];
  assign shot_mean       = mean[older];
  assign shot_mad        = mad[older];
  assign shot_threshold  = threshold[older];
  assign shot_sigma_init = sigma_init[older];
  assign shot_sigma_min  = sigma_min[older];
  assign shot_sigma_max  = sigma_max[older];
  assign shot_damping    = damping[older];
  assign shot_age        = age[older];

  always_comb begin
    win_start    = 11'd0;
    win_peak     = 12'd0;
    win_peak_pos = 6'd0;
    for (int slot = 0; slot < 6; slot++) begin
      if (win_index == 3'(slot)) begin
        win_start    = table_start[older][slot];
        win_peak     = table_peak[older][slot];
        win_peak_pos = table_peak_pos[older][slot];
      end
    end
  end

  // Labels: surface first, bottom last, water column between
  assign last_index = windows[older] - 3'd1;

  always_comb begin
    if (win_index == 3'd0) begin
      win_label = 2'd0;
    end else if (win_index == last_index) begin
      win_label = 2'd2;
    end else begin
      win_label = 2'd1;
    end
  end

endmodule
