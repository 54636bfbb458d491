// Fit lane: four damped Gauss-Newton iterations of one Gaussian per window job.
module fwc_fit_lane #(
  parameter int PARAM_COPIES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_bank,
  input  logic [10:0] job_start,
  input  logic [11:0] job_peak,
  input  logic [5:0]  job_peak_pos,
  input  logic [15:0] job_mean,
  input  logic [15:0] job_sigma_init,
  input  logic [15:0] job_sigma_min,
  input  logic [15:0] job_sigma_max,
  input  logic [3:0]  job_damping,
  output logic        rd_valid,
  output logic        rd_bank,
  output logic [8:0]  rd_word,
  input  logic        rd_slot,
  input  logic [47:0] rd_data,
  output logic        raw_valid,
  output logic [5:0]  raw_index,
  output logic [11:0] raw_sample,
  output logic        res_valid,
  output logic [15:0] res_amplitude,
  output logic [15:0] res_position,
  output logic [15:0] res_width,
  output logic [37:0] res_residual,
  output logic [3:0]  res_skipped,
  output logic [15:0] res_cycles,
  output logic [7:0]  res_latency
);

  localparam logic [15:0] RESULT_CYCLE = 16'd436;  // result registered here, res_valid one cycle later
  localparam logic [6:0]  INIT_LAST    = 7'd10;
  localparam logic [6:0]  PASS_LAST    = 7'd64;
  localparam logic [6:0]  SOLVE_LAST   = 7'd40;
  localparam logic [6:0]  SKIP_KNOWN   = 7'd20;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    ALIGN,
    PASS,
    SOLVE,
    FINISH
  } state_t;

  // JOB REGISTERS
  logic        bank_q;
  logic [8:0]  word_base_q;
  logic [1:0]  word_offset_q;
  logic [11:0] peak_q;
  logic [5:0]  peak_pos_q;
  logic [15:0] mean_q;
  logic [15:0] sigma_init_q;
  logic [15:0] sigma_min_q;
  logic [15:0] sigma_max_q;
  logic [3:0]  damping_q;

  logic accept;

  logic job_clk;

  assign accept = job_valid && job_ready;

  fwc_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    bank_q        <= job_bank;
    word_base_q   <= job_start[10:2];
    word_offset_q <= job_start[1:0];
    peak_q        <= job_peak;
    peak_pos_q    <= job_peak_pos;
    mean_q        <= job_mean;
    sigma_init_q  <= job_sigma_init;
    sigma_min_q   <= job_sigma_min;
    sigma_max_q   <= job_sigma_max;
    damping_q     <= job_damping;
  end

  // SEQUENCER
  state_t      state;
  logic [6:0]  phase;
  logic [1:0]  iteration;
  logic [15:0] job_cycle;
  logic        init_start;
  logic        solve_start;
  logic        copy_load;
  logic        launch;
  logic        last_iteration;
  logic        emit;
  logic [3:0]  skip_mask;

  logic solver_skip;
  logic slot_before;

  // A request is registered one cycle ahead. rd_slot is either always high or
  // high every other cycle, so the slot of the next cycle equals the slot of
  // the previous one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_before <= 1'b0;
    else
      slot_before <= rd_slot;
  end

  assign last_iteration = (iteration == 2'd3);
  assign launch = slot_before && ((state == INIT && phase == INIT_LAST)
                           || (state == SOLVE && phase == SOLVE_LAST && !last_iteration)
                           || state == ALIGN);
  assign emit = (job_cycle >= RESULT_CYCLE)
             && (state == FINISH || (state == SOLVE && phase == SOLVE_LAST && last_iteration));

  logic cycle_clk;

  fwc_clock_gate u_cycle_gate (
    .clk       (clk),
    .enable    (accept || state != IDLE),
    .scan_en   (scan_en),
    .gated_clk (cycle_clk)
  );

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n)
      job_cycle <= '0;
    else if (state == IDLE)
      job_cycle <= 16'd1;
    else
      job_cycle <= job_cycle + 16'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      phase       <= '0;
      iteration   <= '0;
      init_start  <= 1'b0;
      solve_start <= 1'b0;
      copy_load   <= 1'b0;
      skip_mask   <= '0;
      job_ready   <= 1'b1;
    end else begin
      init_start  <= accept;
      solve_start <= (state == PASS && phase == PASS_LAST);
      copy_load   <= launch;
      case (state)
        IDLE: begin
          if (accept) begin
            state     <= INIT;
            phase     <= '0;
            iteration <= '0;
            skip_mask <= '0;
            job_ready <= 1'b0;
          end
        end
        INIT: begin
          phase <= phase + 7'd1;
          if (phase == INIT_LAST) begin
            state <= launch ? PASS : ALIGN;
            phase <= '0;
          end
        end
        ALIGN: begin
          if (launch) begin
            state <= PASS;
            phase <= '0;
          end
        end
        PASS: begin
          phase <= phase + 7'd1;
          if (phase == PASS_LAST) begin
            state <= SOLVE;
            phase <= '0;
          end
        end
        SOLVE: begin
          phase <= phase + 7'd1;
          if (phase == SKIP_KNOWN)
            skip_mask[iteration] <= solver_skip;
          if (phase == SOLVE_LAST) begin
            phase <= '0;
            if (last_iteration) begin
              state <= FINISH;
            end else begin
              state     <= launch ? PASS : ALIGN;
              iteration <= iteration + 2'd1;
            end
          end
        end
        default: begin
        end
      endcase
      if (emit) begin
        state     <= IDLE;
        job_ready <= 1'b1;
      end
    end
  end

  // READ REQUESTS
  // Word 0 is requested at pass cycle 0 and word j at 4j - 2, so every
  // request keeps the parity of the first read slot.
  logic [6:0] next_phase;
  logic [4:0] next_word;
  logic [4:0] last_word;
  logic       request;
  logic       request_slot;
  logic       rd_valid_d1;
  logic       rd_slot_d1;
  logic       buf_load;
  logic       buf_slot;

  assign next_phase = phase + 7'd1;
  assign next_word  = 5'((next_phase + 7'd2) >> 2);
  assign last_word  = (word_offset_q == 2'd0) ? 5'd11 : 5'd12;
  assign request    = state == PASS && next_phase[1:0] == 2'd2 && next_word <= last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid    <= 1'b0;
      rd_valid_d1 <= 1'b0;
      buf_load    <= 1'b0;
    end else begin
      rd_valid    <= launch || request;
      rd_valid_d1 <= rd_valid;
      buf_load    <= rd_valid_d1;
    end
  end

  logic request_clk;

  fwc_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (launch || request),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (launch) begin
      rd_word      <= word_base_q;
      request_slot <= 1'b0;
    end else begin
      rd_word      <= word_base_q + 9'(next_word);
      request_slot <= next_word[0];
    end
  end

  always_ff @(posedge clk) begin
    rd_bank    <= bank_q;
    rd_slot_d1 <= request_slot;
    buf_slot   <= rd_slot_d1;
  end

  // SAMPLE SELECT
  logic       s02_valid;
  logic       s02_slot;
  logic [1:0] s02_lane;
  logic [5:0] s02_t;
  logic       s02_raw;
  logic [5:0] select_t;
  logic [6:0] select_position;

  assign select_t        = 6'(phase - 7'd2);
  assign select_position = 7'(select_t) + 7'(word_offset_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s02_valid <= 1'b0;
    else
      s02_valid <= state == PASS && phase >= 7'd2 && phase <= 7'd49;
  end

  always_ff @(posedge clk) begin
    s02_t    <= select_t;
    s02_slot <= select_position[2];
    s02_lane <= select_position[1:0];
    s02_raw  <= (iteration == 2'd0);
  end

  // PIPE AND SOLVER
  logic [15:0]        amplitude;
  logic [15:0]        position;
  logic [15:0]        width;
  logic [15:0]        inv_width;
  logic               acc_update;
  logic [37:0]        acc_aa;
  logic signed [37:0] acc_am;
  logic signed [37:0] acc_as;
  logic signed [37:0] acc_mm;
  logic signed [37:0] acc_ms;
  logic signed [37:0] acc_ss;
  logic signed [37:0] acc_ar;
  logic signed [37:0] acc_mr;
  logic signed [37:0] acc_sr;
  logic signed [37:0] acc_rr;

  fwc_fit_pipe #(
    .PARAM_COPIES (PARAM_COPIES)
  ) u_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .buf_load   (buf_load),
    .buf_slot   (buf_slot),
    .rd_data    (rd_data),
    .s02_valid  (s02_valid),
    .s02_slot   (s02_slot),
    .s02_lane   (s02_lane),
    .s02_t      (s02_t),
    .s02_raw    (s02_raw),
    .mean       (mean_q),
    .copy_load  (copy_load),
    .amplitude  (amplitude),
    .position   (position),
    .inv_width  (inv_width),
    .raw_valid  (raw_valid),
    .raw_index  (raw_index),
    .raw_sample (raw_sample),
    .acc_update (acc_update),
    .acc_aa     (acc_aa),
    .acc_am     (acc_am),
    .acc_as     (acc_as),
    .acc_mm     (acc_mm),
    .acc_ms     (acc_ms),
    .acc_ss     (acc_ss),
    .acc_ar     (acc_ar),
    .acc_mr     (acc_mr),
    .acc_sr     (acc_sr),
    .acc_rr     (acc_rr)
  );

  fwc_fit_solver u_solver (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .init_start  (init_start),
    .solve_start (solve_start),
    .peak        (peak_q),
    .peak_pos    (peak_pos_q),
    .mean        (mean_q),
    .sigma_init  (sigma_init_q),
    .sigma_min   (sigma_min_q),
    .sigma_max   (sigma_max_q),
    .damping     (damping_q),
    .acc_aa      (acc_aa),
    .acc_am      (acc_am),
    .acc_as      (acc_as),
    .acc_mm      (acc_mm),
    .acc_ms      (acc_ms),
    .acc_ss      (acc_ss),
    .acc_ar      (acc_ar),
    .acc_mr      (acc_mr),
    .acc_sr      (acc_sr),
    .acc_rr      (acc_rr),
    .amplitude   (amplitude),
    .position    (position),
    .width       (width),
    .inv_width   (inv_width),
    .skip        (solver_skip)
  );

  // LATENCY
  // Counts from the first read request of the job to the first accumulator update.
  logic [1:0] latency_state;
  logic [7:0] latency_count;
  logic [7:0] latency_q;

  logic latency_count_clk;
  logic latency_clk;

  fwc_clock_gate u_latency_count_gate (
    .clk       (clk),
    .enable    (accept || (latency_state == 2'd0 && rd_valid)
                || (latency_state == 2'd1 && !acc_update && latency_count != 8'hff)),
    .scan_en   (scan_en),
    .gated_clk (latency_count_clk)
  );

  fwc_clock_gate u_latency_gate (
    .clk       (clk),
    .enable    (!accept && latency_state == 2'd1 && acc_update),
    .scan_en   (scan_en),
    .gated_clk (latency_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_state <= '0;
    end else if (accept) begin
      latency_state <= 2'd0;
    end else begin
      case (latency_state)
        2'd0: begin
          if (rd_valid)
            latency_state <= 2'd1;
        end
        2'd1: begin
          if (acc_update)
            latency_state <= 2'd2;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge latency_count_clk or negedge rst_n) begin
    if (!rst_n)
      latency_count <= '0;
    else if (accept)
      latency_count <= '0;
    else if (latency_state == 2'd0)
      latency_count <= 8'd2;
    else
      latency_count <= latency_count + 8'd1;
  end

  always_ff @(posedge latency_clk or negedge rst_n) begin
    if (!rst_n)
      latency_q <= '0;
    else
      latency_q <= latency_count;
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= emit;
  end

  logic result_clk;

  fwc_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_amplitude <= amplitude;
    res_position  <= position;
    res_width     <= width;
    res_residual  <= acc_rr;
    res_skipped   <= skip_mask;
    res_cycles    <= job_cycle + 16'd1;
    res_latency   <= latency_q;
  end

endmodule
