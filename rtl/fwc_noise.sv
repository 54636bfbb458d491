// Noise estimator: mean of the first 128 samples during capture, then deviation and threshold from a reread.
module fwc_noise (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CAPTURE
  input  logic [1:0]  capture_write,
  input  logic [7:0]  capture_address,
  input  logic [95:0] capture_data,
  output logic        mean_write,
  output logic        mean_bank,
  output logic [15:0] mean_value,

  // ANALYSIS
  input  logic        start,
  input  logic [15:0] mean,
  input  logic [7:0]  noise_k,
  output logic        read,
  output logic [7:0]  read_address,
  input  logic [95:0] read_data,
  output logic        noise_write,
  output logic [15:0] noise_mad,
  output logic [15:0] noise_threshold
);

  // SUM OF THE FIRST 16 BEATS
  logic        capture_beat;
  logic        quarter_clk;
  logic [13:0] lower_sum;
  logic [13:0] upper_sum;
  logic        quarter_valid;
  logic        quarter_first;
  logic        quarter_last;
  logic        quarter_bank;
  logic        total_clk;
  logic [18:0] total;
  logic        total_valid;
  logic        total_last;
  logic        total_bank;

  assign capture_beat = (|capture_write) & (capture_address[7:4] == 4'd0);

  fwc_clock_gate u_quarter_gate (
    .clk       (clk),
    .enable    (capture_beat),
    .scan_en   (scan_en),
    .gated_clk (quarter_clk)
  );

  always_ff @(posedge quarter_clk) begin
    lower_sum     <= 14'(capture_data[11:0]) + 14'(capture_data[23:12])
                   + 14'(capture_data[35:24]) + 14'(capture_data[47:36]);
    upper_sum     <= 14'(capture_data[59:48]) + 14'(capture_data[71:60])
                   + 14'(capture_data[83:72]) + 14'(capture_data[95:84]);
    quarter_first <= (capture_address[3:0] == 4'd0);
    quarter_last  <= (capture_address[3:0] == 4'd15);
    quarter_bank  <= capture_write[1];
  end

  fwc_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (quarter_valid),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  // Beat 0 restarts the sum, also when a cut-short shot left a partial one.
  always_ff @(posedge total_clk) begin
    total      <= (quarter_first ? 19'd0 : total) + 19'(lower_sum) + 19'(upper_sum);
    total_last <= quarter_last;
    total_bank <= quarter_bank;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
      total_valid   <= 1'b0;
    end else begin
      quarter_valid <= capture_beat;
      total_valid   <= quarter_valid;
    end
  end

  // Mean in 12.4 is S / 8, rounded half to even
  logic mean_round;

  assign mean_round = total[2] & (total[1] | total[0] | total[3]);
  assign mean_value = total[18:3] + 16'(mean_round);
  assign mean_write = total_valid & total_last;
  assign mean_bank  = total_bank;

  // DEVIATION SEQUENCE
  // One sample per cycle: beat b is read every eighth cycle and its samples are
  // taken from the read register one by one while it holds them.
  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    DEVIATION = 3'd1,
    ROUND     = 3'd2,
    MULTIPLY  = 3'd3,
    THRESHOLD = 3'd4
  } phase_t;

  phase_t     phase;
  logic [6:0] issue_count;
  logic       issuing;
  logic [1:0] lane_valid;
  logic [1:0] lane_last;
  logic [2:0] lane_request;
  logic [2:0] lane_data;
  logic       sample_valid;
  logic       sample_last;
  logic       deviation_valid;
  logic       deviation_last;
  logic [2:0] step;

  assign read         = issuing & (issue_count[2:0] == 3'd0);
  assign read_address = {4'd0, issue_count[6:3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= IDLE;
      issuing         <= 1'b0;
      issue_count     <= 7'd0;
      lane_valid      <= 2'b00;
      lane_last       <= 2'b00;
      lane_request    <= 3'd0;
      lane_data       <= 3'd0;
      sample_valid    <= 1'b0;
      sample_last     <= 1'b0;
      deviation_valid <= 1'b0;
      deviation_last  <= 1'b0;
      step            <= 3'd0;
      noise_write     <= 1'b0;
    end else begin
      noise_write <= 1'b0;

      if (start) begin
        issuing     <= 1'b1;
        issue_count <= 7'd0;
      end else if (issuing) begin
        issue_count <= issue_count + 7'd1;
        issuing     <= (issue_count != 7'd127);
      end

      // Read latency of two cycles
      lane_valid      <= {lane_valid[0], issuing};
      lane_last       <= {lane_last[0], issuing & (issue_count == 7'd127)};
      lane_request    <= issue_count[2:0];
      lane_data       <= lane_request;
      sample_valid    <= lane_valid[1];
      sample_last     <= lane_last[1];
      deviation_valid <= sample_valid;
      deviation_last  <= sample_last;

      case (phase)
        IDLE: begin
          if (start) begin
            phase <= DEVIATION;
          end
        end
        DEVIATION: begin
          if (deviation_valid && deviation_last) begin
            phase <= ROUND;
          end
        end
        ROUND: begin
          phase <= MULTIPLY;
          step  <= 3'd0;
        end
        MULTIPLY: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            phase <= THRESHOLD;
          end
        end
        THRESHOLD: begin
          phase       <= IDLE;
          noise_write <= 1'b1;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // SAMPLE AND DEVIATION
  logic        sample_clk;
  logic [11:0] sample;
  logic        deviation_clk;
  logic [16:0] difference;
  logic [15:0] deviation;
  logic        sum_clk;
  logic [22:0] deviation_sum;

  fwc_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (lane_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= read_data[12*lane_data +: 12];
  end

  assign difference = {1'b0, sample, 4'd0} - {1'b0, mean};

  fwc_clock_gate u_deviation_gate (
    .clk       (clk),
    .enable    (sample_valid),
    .scan_en   (scan_en),
    .gated_clk (deviation_clk)
  );

  always_ff @(posedge deviation_clk) begin
    deviation <= difference[16] ? 16'(-difference) : difference[15:0];
  end

  fwc_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (start | deviation_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (start) begin
      deviation_sum <= 23'd0;
    end else begin
      deviation_sum <= deviation_sum + 23'(deviation);
    end
  end

  // MAD, PRODUCT AND THRESHOLD
  // MAD = D / 128 and the threshold = mean + K * max(MAD, 0x0010) / 16, both rounded half to even.
  logic        mad_round;
  logic        mad_clk;
  logic        product_clk;
  logic [23:0] product;
  logic [7:0]  multiplier;
  logic [16:0] partial;
  logic        threshold_round;
  logic [20:0] threshold_sum;
  logic [15:0] mad_floored;

  assign mad_round = deviation_sum[6] & ((|deviation_sum[5:0]) | deviation_sum[7]);

  fwc_clock_gate u_mad_gate (
    .clk       (clk),
    .enable    (phase == ROUND || phase == THRESHOLD),
    .scan_en   (scan_en),
    .gated_clk (mad_clk)
  );

  always_ff @(posedge mad_clk) begin
    if (phase == ROUND) begin
      noise_mad <= deviation_sum[22:7] + 16'(mad_round);
    end else begin
      noise_threshold <= (threshold_sum[20:16] != 5'd0) ? 16'hFFFF : threshold_sum[15:0];
    end
  end

  // The floor acts on the multiplier's operand only, because the header carries the
  // measured MAD.
  assign mad_floored = (noise_mad[15:4] == 12'd0) ? 16'h0010 : noise_mad;

  // Shift-and-add, least significant bit of K first
  assign partial = {1'b0, product[23:8]} + (multiplier[0] ? {1'b0, mad_floored} : 17'd0);

  fwc_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (phase == ROUND || phase == MULTIPLY),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (phase == ROUND) begin
      product    <= 24'd0;
      multiplier <= noise_k;
    end else begin
      product    <= {partial, product[7:1]};
      multiplier <= multiplier >> 1;
    end
  end

  assign threshold_round = product[3] & ((|product[2:0]) | product[4]);
  assign threshold_sum   = 21'(product[23:4]) + 21'(mean) + 21'(threshold_round);

endmodule
