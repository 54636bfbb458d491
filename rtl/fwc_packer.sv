// Packer: writes shot headers, hands windows to the fit lanes and assembles their records.
module fwc_packer #(
  parameter int FIT_LANES = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,            // synchronized, active low
  input  logic                       scan_en,
  input  logic                       clear_counters,

  // HEAD SHOT
  input  logic                       shot_ready,
  input  logic                       shot_bank,
  input  logic [31:0]                shot_number,
  input  logic                       shot_drop_flag,
  input  logic                       shot_overflow,
  input  logic [2:0]                 shot_windows,
  input  logic [15:0]                shot_mean,
  input  logic [15:0]                shot_mad,
  input  logic [15:0]                shot_threshold,
  input  logic [15:0]                shot_sigma_init,
  input  logic [15:0]                shot_sigma_min,
  input  logic [15:0]                shot_sigma_max,
  input  logic [3:0]                 shot_damping,
  input  logic [15:0]                shot_age,
  output logic [2:0]                 win_index,
  input  logic [10:0]                win_start,
  input  logic [1:0]                 win_label,
  input  logic [11:0]                win_peak,
  input  logic [5:0]                 win_peak_pos,
  output logic                       shot_release,

  // FIT LANES
  output logic [FIT_LANES-1:0]       job_valid,
  input  logic [FIT_LANES-1:0]       job_ready,
  output logic                       job_bank,
  output logic [10:0]                job_start,
  output logic [11:0]                job_peak,
  output logic [5:0]                 job_peak_pos,
  output logic [15:0]                job_mean,
  output logic [15:0]                job_sigma_init,
  output logic [15:0]                job_sigma_min,
  output logic [15:0]                job_sigma_max,
  output logic [3:0]                 job_damping,
  input  logic [FIT_LANES-1:0]       raw_valid,
  input  logic [FIT_LANES-1:0][5:0]  raw_index,
  input  logic [FIT_LANES-1:0][11:0] raw_sample,
  input  logic [FIT_LANES-1:0]       res_valid,
  input  logic [FIT_LANES-1:0][15:0] res_amplitude,
  input  logic [FIT_LANES-1:0][15:0] res_position,
  input  logic [FIT_LANES-1:0][15:0] res_width,
  input  logic [FIT_LANES-1:0][37:0] res_residual,
  input  logic [FIT_LANES-1:0][3:0]  res_skipped,
  input  logic [FIT_LANES-1:0][15:0] res_cycles,
  input  logic [FIT_LANES-1:0][7:0]  res_latency,

  // OUTPUT FIFO
  output logic                       reserve_valid,
  output logic [3:0]                 reserve_words,
  input  logic [8:0]                 reserve_address,
  input  logic                       header_room,
  input  logic                       record_room,
  output logic                       write_valid,
  output logic [8:0]                 write_address,
  output logic [63:0]                write_data,
  output logic                       commit_valid,
  output logic [3:0]                 commit_words,
  input  logic                       read_macro_next,
  input  logic                       read_short_next,

  // STATUS AND COUNTERS
  output logic                       lanes_busy,
  output logic                       saturation_seen,
  output logic [31:0]                windows_fitted,
  output logic [15:0]                last_shot_cycles,
  output logic [15:0]                last_fit_cycles,
  output logic [7:0]                 fit_latency,
  output logic [15:0]                max_fit_cycles,
  output logic [15:0]                max_shot_cycles
);

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    DISPATCH,
    DRAIN
  } state_t;

  state_t state;

  logic       shot_start;
  logic [7:0] header_base;
  logic       header_second;
  logic [2:0] dispatch_index;
  logic       dispatch_go;
  logic       dispatch_lane;
  logic       oldest_lane;
  logic       commit_record;

  logic [FIT_LANES-1:0]       lane_busy;
  logic [FIT_LANES-1:0]       record_done;
  logic [FIT_LANES-1:0][7:0]  job_base;
  logic [FIT_LANES-1:0][2:0]  job_window;
  logic [FIT_LANES-1:0][63:0] raw_word;
  logic [FIT_LANES-1:0][3:0]  raw_word_index;
  logic [FIT_LANES-1:0][7:0]  result_base;
  logic [FIT_LANES-1:0][2:0]  result_window;
  logic [FIT_LANES-1:0][15:0] result_amplitude;
  logic [FIT_LANES-1:0][15:0] result_position;
  logic [FIT_LANES-1:0][15:0] result_width;
  logic [FIT_LANES-1:0][37:0] result_residual;
  logic [FIT_LANES-1:0][3:0]  result_skipped;
  logic [FIT_LANES-1:0][15:0] result_cycles;

  // WRITE ARBITER
  // Raw words come first because their lane cannot wait, then result words,
  // then the header.
  logic [FIT_LANES-1:0] raw_pending;
  logic [FIT_LANES-1:0] want_raw;
  logic [FIT_LANES-1:0] want_result;
  logic                 want_header;
  logic                 want_any;
  logic [FIT_LANES-1:0] grant_raw;
  logic [FIT_LANES-1:0] grant_result;
  logic                 grant_header;
  logic                 grant_any;
  logic                 result_lane;
  logic [FIT_LANES-1:0][1:0] result_left;

  always_comb begin
    want_raw    = '0;
    want_result = '0;
    want_header = 1'b0;
    want_any    = 1'b0;
    result_lane = 1'b0;
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      if (!want_any && raw_pending[lane]) begin
        want_raw[lane] = 1'b1;
        want_any       = 1'b1;
      end
    end
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      if (!want_any && result_left[lane] != 2'd0) begin
        want_result[lane] = 1'b1;
        want_any          = 1'b1;
        result_lane       = lane[0];
      end
    end
    if (!want_any && state == HEADER) begin
      want_header = 1'b1;
      want_any    = 1'b1;
    end
  end

  // READ GUARD
  // With two lanes, writes can meet one macro in successive cycles and stop its reads
  // twice, which empties the prefetch buffer. A write that would stop the next read
  // with at most two words ahead waits a cycle. One lane never writes one macro twice
  // in a row and needs no guard.
  logic hold_write;

  if (FIT_LANES > 1) begin : gen_read_guard
    logic want_macro;

    always_comb begin
      want_macro = header_second;
      for (int lane = 0; lane < FIT_LANES; lane++) begin
        if (want_result[lane]) begin
          want_macro = result_left[lane] == 2'd2;
        end
      end
      for (int lane = 0; lane < FIT_LANES; lane++) begin
        if (want_raw[lane]) begin
          want_macro = ~raw_word_index[lane][0];
        end
      end
    end

    assign hold_write = want_any & read_short_next & (want_macro == read_macro_next);

    a_guard_macro : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(grant_any && want_macro != next_address[0]));
  end else begin : gen_no_guard
    assign hold_write = 1'b0;
  end

  assign grant_raw    = want_raw & ~{FIT_LANES{hold_write}};
  assign grant_result = want_result & ~{FIT_LANES{hold_write}};
  assign grant_header = want_header & ~hold_write;
  assign grant_any    = want_any & ~hold_write;

  // The shot's last word is its header's second word when it has no window,
  // else the last result word once every window is out and the other lane
  // has nothing left.
  logic grant_final;

  always_comb begin
    logic others_quiet;
    grant_final = grant_header & header_second & (shot_windows == 3'd0);
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      others_quiet = 1'b1;
      for (int other = 0; other < FIT_LANES; other++) begin
        if (other != lane && (lane_busy[other] || result_left[other] != 2'd0)) begin
          others_quiet = 1'b0;
        end
      end
      if (grant_result[lane] && result_left[lane] == 2'd1 && dispatch_index == shot_windows
          && others_quiet) begin
        grant_final = 1'b1;
      end
    end
  end

  // SHOT SEQUENCE
  // The release comes with the write of the shot's last word, so the bank is
  // free from the edge that writes it.
  logic final_write;

  assign shot_start   = (state == IDLE) & shot_ready & header_room;
  assign shot_release = write_valid & final_write;

  // The window table is shared with the result words, which take it first.
  assign dispatch_go = (state == DISPATCH) & (dispatch_index != shot_windows) & record_room
                     & job_ready[dispatch_lane] & ~lane_busy[dispatch_lane] & ~(|grant_result);
  assign commit_record = record_done[oldest_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      header_base    <= 8'd0;
      header_second  <= 1'b0;
      dispatch_index <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (shot_start) begin
            state          <= HEADER;
            header_base    <= reserve_address[8:1];
            header_second  <= 1'b0;
            dispatch_index <= 3'd0;
          end
        end
        HEADER: begin
          if (grant_header) begin
            header_second <= 1'b1;
            if (header_second) begin
              state <= DISPATCH;
            end
          end
        end
        DISPATCH: begin
          if (dispatch_index == shot_windows) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          // the release below ends the shot
        end
      endcase
      if (shot_release) begin
        state <= IDLE;
      end
      if (dispatch_go) begin
        dispatch_index <= dispatch_index + 3'd1;
      end
    end
  end

  // LANE ORDER
  // Windows alternate between the lanes across shots, and records are
  // committed in the same order.
  if (FIT_LANES > 1) begin : gen_alternate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dispatch_lane <= 1'b0;
        oldest_lane   <= 1'b0;
      end else begin
        if (dispatch_go) begin
          dispatch_lane <= ~dispatch_lane;
        end
        if (commit_record) begin
          oldest_lane <= ~oldest_lane;
        end
      end
    end
  end else begin : gen_single
    assign dispatch_lane = 1'b0;
    assign oldest_lane   = 1'b0;
  end

  assign reserve_valid = shot_start | dispatch_go;
  assign reserve_words = dispatch_go ? 4'd12 : 4'd2;

  // JOB
  // The window table answers for the record being written, when there is one.
  assign win_index      = (|grant_result) ? result_window[result_lane] : dispatch_index;
  assign job_bank       = shot_bank;
  assign job_start      = win_start;
  assign job_peak       = win_peak;
  assign job_peak_pos   = win_peak_pos;
  assign job_mean       = shot_mean;
  assign job_sigma_init = shot_sigma_init;
  assign job_sigma_min  = shot_sigma_min;
  assign job_sigma_max  = shot_sigma_max;
  assign job_damping    = shot_damping;

  always_comb begin
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      job_valid[lane] = dispatch_go & (dispatch_lane == lane[0]);
    end
  end

  // LANES
  for (genvar lane = 0; lane < FIT_LANES; lane++) begin : gen_lane
    logic            job_taken;
    logic [7:0]      nibble_position;
    logic [3:0]      first_nibble;
    logic            word_complete;
    logic [15:0][3:0] assembly;
    logic [15:0][3:0] assembly_next;
    logic [15:0][3:0] completed_word;
    logic [15:0][3:0] nibble_offset;
    logic [3:0][3:0] sample_nibbles;
    logic            assembly_clk;
    logic            raw_word_clk;
    logic            result_clk;
    logic [63:0]     word;
    logic [3:0]      word_index;
    logic [7:0]      base;
    logic [2:0]      window;
    logic [15:0]     amplitude;
    logic [15:0]     position;
    logic [15:0]     width;
    logic [37:0]     residual;
    logic [3:0]      skipped;
    logic [15:0]     cycles;

    assign job_taken = job_valid[lane] & job_ready[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_busy[lane]  <= 1'b0;
        job_base[lane]   <= 8'd0;
        job_window[lane] <= 3'd0;
      end else if (job_taken) begin
        lane_busy[lane]  <= 1'b1;
        job_base[lane]   <= reserve_address[8:1];
        job_window[lane] <= dispatch_index;
      end else if (res_valid[lane]) begin
        lane_busy[lane] <= 1'b0;
      end
    end

    // RAW SAMPLE PACKING
    // Sample j is nibbles 3j to 3j+2 of the record's raw string. Each nibble is
    // written in place, and the word that the sample completes is copied out
    // whole while its spill nibbles start the next word.
    assign nibble_position = {2'd0, raw_index[lane]} + {1'b0, raw_index[lane], 1'b0};
    assign first_nibble    = nibble_position[3:0];
    assign word_complete   = first_nibble >= 4'd13;

    assign sample_nibbles = {4'd0, raw_sample[lane]};

    always_comb begin
      for (int nibble = 0; nibble < 16; nibble++) begin
        nibble_offset[nibble]  = 4'(nibble) - first_nibble;
        assembly_next[nibble]  = assembly[nibble];
        completed_word[nibble] = assembly[nibble];
        if (nibble_offset[nibble] < 4'd3) begin
          assembly_next[nibble] = sample_nibbles[nibble_offset[nibble][1:0]];
        end
        if (4'(nibble) >= first_nibble) begin
          completed_word[nibble] = sample_nibbles[nibble_offset[nibble][1:0]];
        end
      end
    end

    fwc_clock_gate u_assembly_gate (
      .clk       (clk),
      .enable    (raw_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
      assembly <= assembly_next;
    end

    fwc_clock_gate u_raw_word_gate (
      .clk       (clk),
      .enable    (raw_valid[lane] & word_complete),
      .scan_en   (scan_en),
      .gated_clk (raw_word_clk)
    );

    always_ff @(posedge raw_word_clk) begin
      word       <= completed_word;
      word_index <= nibble_position[7:4];
    end

    assign raw_word[lane]       = word;
    assign raw_word_index[lane] = word_index;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        raw_pending[lane] <= 1'b0;
      end else if (raw_valid[lane] & word_complete) begin
        raw_pending[lane] <= 1'b1;
      end else if (grant_raw[lane]) begin
        raw_pending[lane] <= 1'b0;
      end
    end

    // RESULT CAPTURE
    // The lane may take its next job while these words are still being
    // written, so the record's base and window travel with the result.
    fwc_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (res_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      base      <= job_base[lane];
      window    <= job_window[lane];
      amplitude <= res_amplitude[lane];
      position  <= res_position[lane];
      width     <= res_width[lane];
      residual  <= res_residual[lane];
      skipped   <= res_skipped[lane];
      cycles    <= res_cycles[lane];
    end

    assign result_base[lane]      = base;
    assign result_window[lane]    = window;
    assign result_amplitude[lane] = amplitude;
    assign result_position[lane]  = position;
    assign result_width[lane]     = width;
    assign result_residual[lane]  = residual;
    assign result_skipped[lane]   = skipped;
    assign result_cycles[lane]    = cycles;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_left[lane] <= 2'd0;
        record_done[lane] <= 1'b0;
      end else begin
        if (res_valid[lane]) begin
          result_left[lane] <= 2'd3;
        end else if (grant_result[lane]) begin
          result_left[lane] <= result_left[lane] - 2'd1;
        end
        if (grant_result[lane] & (result_left[lane] == 2'd1)) begin
          record_done[lane] <= 1'b1;
        end else if (commit_record & (oldest_lane == lane[0])) begin
          record_done[lane] <= 1'b0;
        end
      end
    end
  end

  // WRITE WORDS
  // Result words 10, 11 and 0 go out in that order.
  logic [8:0]  next_address;
  logic [63:0] next_data;
  logic        window_saturated;   // peak at full scale
  logic        next_saturated;     // word 10 with SATURATED set

  assign window_saturated = (win_peak == 12'hFFF);

  always_comb begin
    next_address   = 9'd0;
    next_data      = 64'd0;
    next_saturated = 1'b0;
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      if (grant_raw[lane]) begin
        next_address = {job_base[lane], 1'b1} + {5'd0, raw_word_index[lane]};
        next_data    = raw_word[lane];
      end
    end
    if (|grant_result) begin
      case (result_left[result_lane])
        2'd3: begin
          next_address = {result_base[result_lane], 1'b0} + 9'd10;
          next_data    = {result_amplitude[result_lane], result_position[result_lane],
                          result_width[result_lane], win_peak_pos, window_saturated, 9'd0};
          next_saturated = window_saturated;
        end
        2'd2: begin
          next_address = {result_base[result_lane], 1'b1} + 9'd10;
          next_data    = {win_peak, 14'd0, result_residual[result_lane]};
        end
        default: begin
          next_address = {result_base[result_lane], 1'b0};
          next_data    = {4'h2, result_window[result_lane], win_label, result_skipped[result_lane],
                          4'd0, win_start, result_cycles[result_lane], shot_number[19:0]};
        end
      endcase
    end
    if (grant_header) begin
      next_saturated = 1'b0;
      next_address = {header_base, header_second};
      if (header_second) begin
        next_data = {shot_mean, shot_mad, shot_threshold, last_shot_cycles};
      end else begin
        next_data = {4'h1, 1'b0, shot_windows, shot_overflow, shot_drop_flag, 22'd0, shot_number};
      end
    end
  end

  logic write_clk;

  fwc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (grant_any),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= next_address;
    write_data    <= next_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      final_write  <= 1'b0;
      commit_valid <= 1'b0;
      commit_words <= 4'd0;
    end else begin
      write_valid  <= grant_any;
      final_write  <= grant_final;
      commit_valid <= commit_record | (grant_header & header_second);
      commit_words <= commit_record ? 4'd12 : 4'd2;
    end
  end

  // SATURATION SEEN
  // The flag follows the write register, so it is set at the edge at which the FIFO takes
  // word 10. Both registers run on the free clock with a hold mux, as spare flops do.
  logic saturated_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_write <= 1'b0;
    end else begin
      saturated_write <= next_saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation_seen <= 1'b0;
    end else if (clear_counters) begin
      saturation_seen <= 1'b0;
    end else if (saturated_write) begin
      saturation_seen <= 1'b1;
    end
  end

  // FIT TIMING
  logic [15:0] fit_clock;
  logic [15:0] shot_fit_cycles;
  logic [7:0]  lane_latency;
  logic        timing_clk;

  always_comb begin
    lane_latency = 8'd0;
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      if (res_valid[lane]) begin
        lane_latency = res_latency[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_clock <= 16'd0;
    end else if (dispatch_go & (dispatch_index == 3'd0)) begin
      fit_clock <= 16'd0;
    end else if (fit_clock != 16'hFFFF) begin
      fit_clock <= fit_clock + 16'd1;
    end
  end

  // The result edge itself is the last counted edge, so the figure is one
  // more than the count held in the result's cycle.
  logic [15:0] fit_count;

  assign fit_count = (fit_clock == 16'hFFFF) ? 16'hFFFF : fit_clock + 16'd1;

  fwc_clock_gate u_timing_gate (
    .clk       (clk),
    .enable    ((|res_valid) | shot_start),
    .scan_en   (scan_en),
    .gated_clk (timing_clk)
  );

  always_ff @(posedge timing_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_fit_cycles <= 16'd0;
      fit_latency     <= 8'd0;
    end else if (shot_start) begin
      shot_fit_cycles <= 16'd0;
    end else begin
      shot_fit_cycles <= fit_count;
      fit_latency     <= lane_latency;
    end
  end

  // SHOT FIGURES
  logic [15:0] shot_cycles;
  logic        last_clk;
  logic        max_clk;
  logic        count_clk;

  // shot_age counts up to the edge that ends the cycle, here the edge that
  // writes the shot's last word.
  assign shot_cycles = shot_age;

  fwc_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (shot_release),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_shot_cycles <= 16'd0;
      last_fit_cycles  <= 16'd0;
    end else begin
      last_shot_cycles <= shot_cycles;
      last_fit_cycles  <= shot_fit_cycles;
    end
  end

  fwc_clock_gate u_max_gate (
    .clk       (clk),
    .enable    (shot_release | clear_counters),
    .scan_en   (scan_en),
    .gated_clk (max_clk)
  );

  always_ff @(posedge max_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_shot_cycles <= 16'd0;
      max_fit_cycles  <= 16'd0;
    end else if (clear_counters) begin
      max_shot_cycles <= 16'd0;
      max_fit_cycles  <= 16'd0;
    end else begin
      if (shot_cycles > max_shot_cycles) begin
        max_shot_cycles <= shot_cycles;
      end
      if (shot_fit_cycles > max_fit_cycles) begin
        max_fit_cycles <= shot_fit_cycles;
      end
    end
  end

  fwc_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (commit_record | clear_counters),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_fitted <= 32'd0;
    end else if (clear_counters) begin
      windows_fitted <= 32'd0;
    end else begin
      windows_fitted <= windows_fitted + 32'd1;
    end
  end

  assign lanes_busy = |lane_busy;

  // CHECKS
  // The previous shot's records are committed before the next header is.
  a_commit_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(commit_record && grant_header && header_second));

  // One lane never writes one macro in successive cycles.
  if (FIT_LANES == 1) begin : gen_check_turns
    a_macro_turns : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(grant_any && write_valid && next_address[0] == write_address[0]));
  end

  for (genvar lane = 0; lane < FIT_LANES; lane++) begin : gen_check
    // A raw word is written before the lane completes the next one.
    a_raw_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(raw_pending[lane] && !grant_raw[lane] && raw_valid[lane] && gen_lane[lane].word_complete));

    // A result is written before the lane's next result.
    a_result_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(res_valid[lane] && result_left[lane] != 2'd0));
  end

endmodule
