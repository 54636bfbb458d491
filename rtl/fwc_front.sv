// Front end: input stage, waveform buffer, noise estimator, segmenter and bank contexts.
module fwc_front #(
  parameter int FIT_LANES = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [95:0]               adc_data,
  input  logic                      adc_valid,
  input  logic                      adc_shot_start,
  input  logic                      cfg_enable,
  input  logic [3:0]                cfg_guard,
  input  logic [7:0]                cfg_noise_k,
  input  logic [15:0]               cfg_sigma_init,
  input  logic [15:0]               cfg_sigma_min,
  input  logic [15:0]               cfg_sigma_max,
  input  logic [3:0]                cfg_damping,
  input  logic                      clear_counters,
  output logic [31:0]               count_shot_starts,
  output logic [31:0]               count_shots_dropped,
  output logic [1:0]                bank_busy,
  output logic                      capture_busy,
  output logic                      shot_ready,
  output logic                      shot_bank,
  output logic [31:0]               shot_number,
  output logic                      shot_drop_flag,
  output logic                      shot_overflow,
  output logic [2:0]                shot_windows,
  output logic [15:0]               shot_mean,
  output logic [15:0]               shot_mad,
  output logic [15:0]               shot_threshold,
  output logic [15:0]               shot_sigma_init,
  output logic [15:0]               shot_sigma_min,
  output logic [15:0]               shot_sigma_max,
  output logic [3:0]                shot_damping,
  output logic [15:0]               shot_age,
  input  logic [2:0]                win_index,
  output logic [10:0]               win_start,
  output logic [1:0]                win_label,
  output logic [11:0]               win_peak,
  output logic [5:0]                win_peak_pos,
  input  logic                      shot_release,
  input  logic [FIT_LANES-1:0]      fit_rd_valid,
  input  logic [FIT_LANES-1:0]      fit_rd_bank,
  input  logic [FIT_LANES-1:0][8:0] fit_rd_word,
  output logic [FIT_LANES-1:0]      fit_rd_slot,
  output logic [47:0]               fit_rd_data
);

  // INPUT STAGE
  logic [1:0]  bank_free;
  logic        capture_bank;
  logic        capture_done;
  logic        accept;
  logic        accept_bank;
  logic [31:0] accept_number;
  logic        accept_drop_flag;
  logic [3:0]  accept_guard;
  logic [7:0]  accept_noise_k;
  logic [15:0] accept_sigma_init;
  logic [15:0] accept_sigma_min;
  logic [15:0] accept_sigma_max;
  logic [3:0]  accept_damping;
  logic [1:0]  write_bank;
  logic [7:0]  write_address;
  logic [95:0] write_data;

  fwc_input u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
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
    .bank_free           (bank_free),
    .capture_busy        (capture_busy),
    .capture_bank        (capture_bank),
    .capture_done        (capture_done),
    .accept              (accept),
    .accept_bank         (accept_bank),
    .accept_number       (accept_number),
    .accept_drop_flag    (accept_drop_flag),
    .accept_guard        (accept_guard),
    .accept_noise_k      (accept_noise_k),
    .accept_sigma_init   (accept_sigma_init),
    .accept_sigma_min    (accept_sigma_min),
    .accept_sigma_max    (accept_sigma_max),
    .accept_damping      (accept_damping),
    .write_bank          (write_bank),
    .write_address       (write_address),
    .write_data          (write_data)
  );

  // WAVEFORM BUFFER
  logic        noise_read;
  logic [7:0]  noise_read_address;
  logic        segment_read;
  logic [7:0]  segment_read_address;
  logic        read_hold;
  logic        analysis_bank;
  logic [95:0] analysis_data;

  fwc_wave_buffer #(
    .FIT_LANES (FIT_LANES)
  ) u_wave_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .capture_write    (write_bank),
    .capture_address  (write_address),
    .capture_data     (write_data),
    .analysis_read    (noise_read | segment_read),
    .analysis_bank    (analysis_bank),
    .analysis_address (noise_read ? noise_read_address : segment_read_address),
    .analysis_hold    (read_hold),
    .analysis_data    (analysis_data),
    .fit_rd_valid     (fit_rd_valid),
    .fit_rd_bank      (fit_rd_bank),
    .fit_rd_word      (fit_rd_word),
    .fit_rd_slot      (fit_rd_slot),
    .fit_rd_data      (fit_rd_data)
  );

  // NOISE ESTIMATE
  logic        mean_write;
  logic        mean_bank;
  logic [15:0] mean_value;
  logic        analysis_start;
  logic [15:0] analysis_mean;
  logic [15:0] analysis_threshold;
  logic [7:0]  analysis_noise_k;
  logic [3:0]  analysis_guard;
  logic        noise_write;
  logic [15:0] noise_mad;
  logic [15:0] noise_threshold;

  fwc_noise u_noise (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .capture_write   (write_bank),
    .capture_address (write_address),
    .capture_data    (write_data),
    .mean_write      (mean_write),
    .mean_bank       (mean_bank),
    .mean_value      (mean_value),
    .start           (analysis_start),
    .mean            (analysis_mean),
    .noise_k         (analysis_noise_k),
    .read            (noise_read),
    .read_address    (noise_read_address),
    .read_data       (analysis_data),
    .noise_write     (noise_write),
    .noise_mad       (noise_mad),
    .noise_threshold (noise_threshold)
  );

  // SEGMENTATION
  // The threshold reaches the context at the edge that starts the segmenter.
  logic        segment_done;
  logic [2:0]  segment_windows;
  logic        segment_overflow;
  logic        window_write;
  logic [2:0]  window_slot;
  logic [10:0] window_start;
  logic [11:0] window_peak;
  logic [5:0]  window_peak_pos;

  fwc_segmenter u_segmenter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (noise_write),
    .threshold       (analysis_threshold),
    .guard           (analysis_guard),
    .done            (segment_done),
    .windows         (segment_windows),
    .overflow        (segment_overflow),
    .read            (segment_read),
    .read_address    (segment_read_address),
    .read_hold       (read_hold),
    .read_data       (analysis_data),
    .window_write    (window_write),
    .window_slot     (window_slot),
    .window_start    (window_start),
    .window_peak     (window_peak),
    .window_peak_pos (window_peak_pos)
  );

  // CONTEXTS
  fwc_context u_context (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .accept             (accept),
    .accept_bank        (accept_bank),
    .accept_number      (accept_number),
    .accept_drop_flag   (accept_drop_flag),
    .accept_guard       (accept_guard),
    .accept_noise_k     (accept_noise_k),
    .accept_sigma_init  (accept_sigma_init),
    .accept_sigma_min   (accept_sigma_min),
    .accept_sigma_max   (accept_sigma_max),
    .accept_damping     (accept_damping),
    .capture_done       (capture_done),
    .capture_bank       (capture_bank),
    .bank_free          (bank_free),
    .mean_write         (mean_write),
    .mean_bank          (mean_bank),
    .mean_value         (mean_value),
    .noise_write        (noise_write),
    .noise_mad          (noise_mad),
    .noise_threshold    (noise_threshold),
    .window_write       (window_write),
    .window_slot        (window_slot),
    .window_start       (window_start),
    .window_peak        (window_peak),
    .window_peak_pos    (window_peak_pos),
    .segment_done       (segment_done),
    .segment_windows    (segment_windows),
    .segment_overflow   (segment_overflow),
    .analysis_start     (analysis_start),
    .analysis_bank      (analysis_bank),
    .analysis_mean      (analysis_mean),
    .analysis_threshold (analysis_threshold),
    .analysis_noise_k   (analysis_noise_k),
    .analysis_guard     (analysis_guard),
    .shot_ready         (shot_ready),
    .shot_bank          (shot_bank),
    .shot_number        (shot_number),
    .shot_drop_flag     (shot_drop_flag),
    .shot_overflow      (shot_overflow),
    .shot_windows       (shot_windows),
    .shot_mean          (shot_mean),
    .shot_mad           (shot_mad),
    .shot_threshold     (shot_threshold),
    .shot_sigma_init    (shot_sigma_init),
    .shot_sigma_min     (shot_sigma_min),
    .shot_sigma_max     (shot_sigma_max),
    .shot_damping       (shot_damping),
    .shot_age           (shot_age),
    .win_index          (win_index),
    .win_start          (win_start),
    .win_label          (win_label),
    .win_peak           (win_peak),
    .win_peak_pos       (win_peak_pos),
    .shot_release       (shot_release)
  );

  assign bank_busy = ~bank_free;

endmodule
