// Input stage that takes ADC beats at the pins, accepts or drops shots and writes their beats into a bank.
module fwc_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ADC SAMPLES
  input  logic [95:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_shot_start,

  // CONFIGURATION
  input  logic        cfg_enable,
  input  logic [3:0]  cfg_guard,
  input  logic [7:0]  cfg_noise_k,
  input  logic [15:0] cfg_sigma_init,
  input  logic [15:0] cfg_sigma_min,
  input  logic [15:0] cfg_sigma_max,
  input  logic [3:0]  cfg_damping,

  // COUNTERS
  input  logic        clear_counters,
  output logic [31:0] count_shot_starts,
  output logic [31:0] count_shots_dropped,

  // BANKS
  input  logic [1:0]  bank_free,
  output logic        capture_busy,
  output logic        capture_bank,
  output logic        capture_done,

  // ACCEPTANCE
  output logic        accept,
  output logic        accept_bank,
  output logic [31:0] accept_number,
  output logic        accept_drop_flag,
  output logic [3:0]  accept_guard,
  output logic [7:0]  accept_noise_k,
  output logic [15:0] accept_sigma_init,
  output logic [15:0] accept_sigma_min,
  output logic [15:0] accept_sigma_max,
  output logic [3:0]  accept_damping,

  // BANK WRITES
  output logic [1:0]  write_bank,
  output logic [7:0]  write_address,
  output logic [95:0] write_data
);

  // PIN REGISTERS
  logic        data_clk;
  logic [95:0] beat_data;
  logic        beat_valid;
  logic        beat_start;

  fwc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (adc_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= adc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
    end else begin
      beat_valid <= adc_valid;
      beat_start <= adc_shot_start;
    end
  end

  // CONFIGURATION AT THE START BEAT
  // The configuration is sampled at the same edge as the start beat, so a write
  // taken at that edge is not yet seen by the shot.
  logic        config_clk;
  logic        start_enable;

  fwc_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (adc_shot_start),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    start_enable      <= cfg_enable;
    accept_guard      <= cfg_guard;
    accept_noise_k    <= cfg_noise_k;
    accept_sigma_init <= cfg_sigma_init;
    accept_sigma_min  <= cfg_sigma_min;
    accept_sigma_max  <= cfg_sigma_max;
    accept_damping    <= cfg_damping;
  end

  // ACCEPTANCE
  logic       shot_start;
  logic       cut_short;
  logic       drop_no_bank;
  logic       last_bank;
  logic       chosen_bank;
  logic       beat_write;
  logic [7:0] next_beat;
  logic       drop_pending;

  assign shot_start   = beat_valid & beat_start & start_enable;
  assign cut_short    = shot_start & capture_busy;
  assign drop_no_bank = shot_start & ~capture_busy & ~|bank_free;
  assign accept       = shot_start & (capture_busy | |bank_free);

  always_comb begin
    if (capture_busy) begin
      chosen_bank = capture_bank;
    end else if (&bank_free) begin
      chosen_bank = ~last_bank;
    end else begin
      chosen_bank = bank_free[1];
    end
  end

  assign accept_bank      = chosen_bank;
  assign accept_number    = count_shot_starts;
  assign accept_drop_flag = drop_pending | cut_short;

  // CAPTURE
  assign beat_write    = beat_valid & capture_busy & ~shot_start;
  assign capture_done  = beat_write & (next_beat == 8'd255);
  assign write_address = accept ? 8'd0 : next_beat;
  assign write_data    = beat_data;

  always_comb begin
    write_bank = 2'b00;
    if (accept) begin
      write_bank[chosen_bank] = 1'b1;
    end else if (beat_write) begin
      write_bank[capture_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      capture_bank <= 1'b0;
      last_bank    <= 1'b1;
      next_beat    <= 8'd0;
      drop_pending <= 1'b0;
    end else begin
      if (accept) begin
        capture_busy <= 1'b1;
        capture_bank <= chosen_bank;
        last_bank    <= chosen_bank;
        next_beat    <= 8'd1;
      end else if (beat_write) begin
        capture_busy <= ~capture_done;
        next_beat    <= next_beat + 8'd1;
      end
      if (accept) begin
        drop_pending <= 1'b0;
      end else if (drop_no_bank) begin
        drop_pending <= 1'b1;
      end
    end
  end

  // COUNTERS
  logic starts_clk;
  logic dropped_clk;

  fwc_clock_gate u_starts_gate (
    .clk       (clk),
    .enable    (shot_start | clear_counters),
    .scan_en   (scan_en),
    .gated_clk (starts_clk)
  );

  fwc_clock_gate u_dropped_gate (
    .clk       (clk),
    .enable    (cut_short | drop_no_bank | clear_counters),
    .scan_en   (scan_en),
    .gated_clk (dropped_clk)
  );

  // A clear in the same cycle as a count wins.
  always_ff @(posedge starts_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_shot_starts <= 32'd0;
    end else if (clear_counters) begin
      count_shot_starts <= 32'd0;
    end else begin
      count_shot_starts <= count_shot_starts + 32'd1;
    end
  end

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_shots_dropped <= 32'd0;
    end else if (clear_counters) begin
      count_shots_dropped <= 32'd0;
    end else begin
      count_shots_dropped <= count_shots_dropped + 32'd1;
    end
  end

endmodule
