// Full-waveform echo compressor: finds echo windows in lidar shots and fits a Gaussian to each.
module kampala_fwc #(
  parameter int FIT_LANES    = 1,
  parameter int PARAM_COPIES = 2
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  // ADC SAMPLES
  input  logic [95:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_shot_start,

  // THROUGH BUS
  input  logic [97:0] ir_in_data,
  output logic [97:0] ir_out_data,

  // OUTPUT STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // AXI4-LITE
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic clk_rst_n;
  logic cfg_rst_n_sync;

  fwc_reset_sync u_rst_sync_clk (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (clk_rst_n)
  );

  fwc_reset_sync u_rst_sync_cfg (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (cfg_rst_n_sync)
  );

  // THROUGH BUS
  fwc_through_bus u_through_bus (
    .clk         (clk),
    .ir_in_data  (ir_in_data),
    .ir_out_data (ir_out_data)
  );

  // CONFIGURATION
  logic        cfg_enable;
  logic [3:0]  cfg_guard;
  logic [7:0]  cfg_noise_k;
  logic [15:0] cfg_sigma_init;
  logic [15:0] cfg_sigma_min;
  logic [15:0] cfg_sigma_max;
  logic [3:0]  cfg_damping;
  logic        clear_level;
  logic        clear_counters;
  logic [5:0]  status;
  logic [31:0] count_shot_starts;
  logic [31:0] count_shots_dropped;
  logic [31:0] windows_fitted;
  logic [15:0] last_shot_cycles;
  logic [15:0] last_fit_cycles;
  logic [7:0]  fit_latency;
  logic [15:0] max_fit_cycles;
  logic [15:0] max_shot_cycles;
  logic [1:0]  bank_busy;
  logic        capture_busy;
  logic        lanes_busy;
  logic        saturation_seen;
  logic        fifo_holds_data;

  assign status = {saturation_seen, fifo_holds_data, lanes_busy, capture_busy, bank_busy};

  fwc_axil_regs u_axil_regs (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n_sync),
    .scan_en          (scan_en),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .cfg_enable       (cfg_enable),
    .cfg_guard        (cfg_guard),
    .cfg_noise_k      (cfg_noise_k),
    .cfg_sigma_init   (cfg_sigma_init),
    .cfg_sigma_min    (cfg_sigma_min),
    .cfg_sigma_max    (cfg_sigma_max),
    .cfg_damping      (cfg_damping),
    .clear_level      (clear_level),
    .status           (status),
    .shot_starts      (count_shot_starts),
    .shots_dropped    (count_shots_dropped),
    .windows_fitted   (windows_fitted),
    .last_shot_cycles (last_shot_cycles),
    .last_fit_cycles  (last_fit_cycles),
    .fit_latency      (fit_latency),
    .max_fit_cycles   (max_fit_cycles),
    .max_shot_cycles  (max_shot_cycles)
  );

  fwc_axil_clear u_axil_clear (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .clear_level (clear_level),
    .clear_pulse (clear_counters)
  );

  // FRONT END
  logic                       shot_ready;
  logic                       shot_bank;
  logic [31:0]                shot_number;
  logic                       shot_drop_flag;
  logic                       shot_overflow;
  logic [2:0]                 shot_windows;
  logic [15:0]                shot_mean;
  logic [15:0]                shot_mad;
  logic [15:0]                shot_threshold;
  logic [15:0]                shot_sigma_init;
  logic [15:0]                shot_sigma_min;
  logic [15:0]                shot_sigma_max;
  logic [3:0]                 shot_damping;
  logic [15:0]                shot_age;
  logic [2:0]                 win_index;
  logic [10:0]                win_start;
  logic [1:0]                 win_label;
  logic [11:0]                win_peak;
  logic [5:0]                 win_peak_pos;
  logic                       shot_release;
  logic [FIT_LANES-1:0]       fit_rd_valid;
  logic [FIT_LANES-1:0]       fit_rd_bank;
  logic [FIT_LANES-1:0][8:0]  fit_rd_word;
  logic [FIT_LANES-1:0]       fit_rd_slot;
  logic [47:0]                fit_rd_data;

  fwc_front #(
    .FIT_LANES (FIT_LANES)
  ) u_front (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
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

  // FIT LANES
  logic [FIT_LANES-1:0]       job_valid;
  logic [FIT_LANES-1:0]       job_ready;
  logic                       job_bank;
  logic [10:0]                job_start;
  logic [11:0]                job_peak;
  logic [5:0]                 job_peak_pos;
  logic [15:0]                job_mean;
  logic [15:0]                job_sigma_init;
  logic [15:0]                job_sigma_min;
  logic [15:0]                job_sigma_max;
  logic [3:0]                 job_damping;
  logic [FIT_LANES-1:0]       raw_valid;
  logic [FIT_LANES-1:0][5:0]  raw_index;
  logic [FIT_LANES-1:0][11:0] raw_sample;
  logic [FIT_LANES-1:0]       res_valid;
  logic [FIT_LANES-1:0][15:0] res_amplitude;
  logic [FIT_LANES-1:0][15:0] res_position;
  logic [FIT_LANES-1:0][15:0] res_width;
  logic [FIT_LANES-1:0][37:0] res_residual;
  logic [FIT_LANES-1:0][3:0]  res_skipped;
  logic [FIT_LANES-1:0][15:0] res_cycles;
  logic [FIT_LANES-1:0][7:0]  res_latency;

  for (genvar lane = 0; lane < FIT_LANES; lane++) begin : gen_lane
    fwc_fit_lane #(
      .PARAM_COPIES (PARAM_COPIES)
    ) u_fit_lane (
      .clk            (clk),
      .rst_n          (clk_rst_n),
      .scan_en        (scan_en),
      .job_valid      (job_valid[lane]),
      .job_ready      (job_ready[lane]),
      .job_bank       (job_bank),
      .job_start      (job_start),
      .job_peak       (job_peak),
      .job_peak_pos   (job_peak_pos),
      .job_mean       (job_mean),
      .job_sigma_init (job_sigma_init),
      .job_sigma_min  (job_sigma_min),
      .job_sigma_max  (job_sigma_max),
      .job_damping    (job_damping),
      .rd_valid       (fit_rd_valid[lane]),
      .rd_bank        (fit_rd_bank[lane]),
      .rd_word        (fit_rd_word[lane]),
      .rd_slot        (fit_rd_slot[lane]),
      .rd_data        (fit_rd_data),
      .raw_valid      (raw_valid[lane]),
      .raw_index      (raw_index[lane]),
      .raw_sample     (raw_sample[lane]),
      .res_valid      (res_valid[lane]),
      .res_amplitude  (res_amplitude[lane]),
      .res_position   (res_position[lane]),
      .res_width      (res_width[lane]),
      .res_residual   (res_residual[lane]),
      .res_skipped    (res_skipped[lane]),
      .res_cycles     (res_cycles[lane]),
      .res_latency    (res_latency[lane])
    );
  end

  // PACKER
  logic        reserve_valid;
  logic [3:0]  reserve_words;
  logic [8:0]  reserve_address;
  logic        header_room;
  logic        record_room;
  logic        write_valid;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        commit_valid;
  logic [3:0]  commit_words;
  logic        read_macro_next;
  logic        read_short_next;

  fwc_packer #(
    .FIT_LANES (FIT_LANES)
  ) u_packer (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .clear_counters   (clear_counters),
    .shot_ready       (shot_ready),
    .shot_bank        (shot_bank),
    .shot_number      (shot_number),
    .shot_drop_flag   (shot_drop_flag),
    .shot_overflow    (shot_overflow),
    .shot_windows     (shot_windows),
    .shot_mean        (shot_mean),
    .shot_mad         (shot_mad),
    .shot_threshold   (shot_threshold),
    .shot_sigma_init  (shot_sigma_init),
    .shot_sigma_min   (shot_sigma_min),
    .shot_sigma_max   (shot_sigma_max),
    .shot_damping     (shot_damping),
    .shot_age         (shot_age),
    .win_index        (win_index),
    .win_start        (win_start),
    .win_label        (win_label),
    .win_peak         (win_peak),
    .win_peak_pos     (win_peak_pos),
    .shot_release     (shot_release),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_bank         (job_bank),
    .job_start        (job_start),
    .job_peak         (job_peak),
    .job_peak_pos     (job_peak_pos),
    .job_mean         (job_mean),
    .job_sigma_init   (job_sigma_init),
    .job_sigma_min    (job_sigma_min),
    .job_sigma_max    (job_sigma_max),
    .job_damping      (job_damping),
    .raw_valid        (raw_valid),
    .raw_index        (raw_index),
    .raw_sample       (raw_sample),
    .res_valid        (res_valid),
    .res_amplitude    (res_amplitude),
    .res_position     (res_position),
    .res_width        (res_width),
    .res_residual     (res_residual),
    .res_skipped      (res_skipped),
    .res_cycles       (res_cycles),
    .res_latency      (res_latency),
    .reserve_valid    (reserve_valid),
    .reserve_words    (reserve_words),
    .reserve_address  (reserve_address),
    .header_room      (header_room),
    .record_room      (record_room),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .commit_valid     (commit_valid),
    .commit_words     (commit_words),
    .read_macro_next  (read_macro_next),
    .read_short_next  (read_short_next),
    .lanes_busy       (lanes_busy),
    .saturation_seen  (saturation_seen),
    .windows_fitted   (windows_fitted),
    .last_shot_cycles (last_shot_cycles),
    .last_fit_cycles  (last_fit_cycles),
    .fit_latency      (fit_latency),
    .max_fit_cycles   (max_fit_cycles),
    .max_shot_cycles  (max_shot_cycles)
  );

  // OUTPUT FIFO
  fwc_out_fifo u_out_fifo (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .reserve_valid   (reserve_valid),
    .reserve_words   (reserve_words),
    .reserve_address (reserve_address),
    .header_room     (header_room),
    .record_room     (record_room),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .commit_valid    (commit_valid),
    .commit_words    (commit_words),
    .holds_data      (fifo_holds_data),
    .read_macro_next (read_macro_next),
    .read_short_next (read_short_next),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready)
  );

  // TEST
  // The layout stitches the scan chains and drives these pins.
  assign scan_out = 8'd0;

endmodule
