// Sequential damped 3x3 solver and parameter registers of the fit lane.
module fwc_fit_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               init_start,   // first cycle of the initial guess
  input  logic               solve_start,  // solver cycle 0

  // JOB
  input  logic [11:0]        peak,
  input  logic [5:0]         peak_pos,
  input  logic [15:0]        mean,
  input  logic [15:0]        sigma_init,
  input  logic [15:0]        sigma_min,
  input  logic [15:0]        sigma_max,
  input  logic [3:0]         damping,

  // SUMS
  input  logic [37:0]        acc_aa,
  input  logic signed [37:0] acc_am,
  input  logic signed [37:0] acc_as,
  input  logic signed [37:0] acc_mm,
  input  logic signed [37:0] acc_ms,
  input  logic signed [37:0] acc_ss,
  input  logic signed [37:0] acc_ar,
  input  logic signed [37:0] acc_mr,
  input  logic signed [37:0] acc_sr,
  input  logic signed [37:0] acc_rr,

  // PARAMETERS
  output logic [15:0]        amplitude,
  output logic [15:0]        position,
  output logic [15:0]        width,
  output logic [15:0]        inv_width,
  output logic               skip
);

  localparam logic [15:0] WIDTH_FLOOR  = 16'd1024;
  localparam logic [15:0] POSITION_MAX = 16'd48128;
  localparam int          FLOOR_SHIFT  = 10;

  // NARROWING
  function automatic logic signed [23:0] round_saturate(input logic signed [95:0] value, input int shift);
    logic signed [95:0] quotient;
    logic        [95:0] remainder;
    logic        [95:0] half;
    logic signed [96:0] rounded;
    if (shift <= 0) begin
      rounded = 97'(value) <<< (-shift);
    end else begin
      quotient  = value >>> shift;
      remainder = value & ((96'd1 << shift) - 96'd1);
      half      = 96'd1 << (shift - 1);
      rounded   = 97'(quotient);
      if (remainder > half || (remainder == half && quotient[0]))
        rounded = 97'(quotient) + 97'sd1;
    end
    if (rounded > 97'sd8388607)
      round_saturate = 24'sh7fffff;
    else if (rounded < -97'sd8388608)
      round_saturate = 24'sh800000;
    else
      round_saturate = rounded[23:0];
  endfunction

  function automatic logic [5:0] bit_length(input logic [37:0] value);
    bit_length = 6'd0;
    for (int index = 0; index < 38; index++)
      if (value[index])
        bit_length = 6'(index + 1);
  endfunction

  function automatic logic signed [5:0] scale_exponent(input logic [37:0] diagonal);
    logic signed [6:0] offset;
    offset = $signed({1'b0, bit_length(diagonal)}) - 7'sd21;
    scale_exponent = 6'(offset >>> 1);
  endfunction

  // SEQUENCE
  logic       active;
  logic [5:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step   <= '0;
    end else if (solve_start) begin
      active <= 1'b1;
      step   <= 6'd1;
    end else if (active) begin
      active <= (step != 6'd40);
      step   <= step + 6'd1;
    end
  end

  logic [40:0] at;

  always_comb begin
    at = '0;
    at[0] = solve_start;
    for (int index = 1; index <= 40; index++)
      at[index] = active && (step == 6'(index));
  end

  // SCALE EXPONENTS (CYCLE 0)
  logic signed [5:0] c_a;
  logic signed [5:0] c_m;
  logic signed [5:0] c_s;
  logic signed [5:0] c_r;
  logic        [15:0] width_start;

  always_ff @(posedge clk) begin
    if (at[0]) begin
      c_a         <= scale_exponent(acc_aa);
      c_m         <= scale_exponent(acc_mm);
      c_s         <= scale_exponent(acc_ss);
      c_r         <= scale_exponent(acc_rr);
      width_start <= width;
    end
  end

  // NORMALIZED SYSTEM (CYCLES 1-5)
  // Two units shift one sum each per cycle, then damp it in the next cycle
  // when it is a diagonal entry.
  logic signed [38:0] normal_sum   [2];
  logic signed [6:0]  normal_shift [2];
  logic               normal_diagonal [2];
  logic signed [23:0] normal_value_q  [2];
  logic               normal_diagonal_q [2];
  logic signed [23:0] damped [2];

  always_comb begin
    normal_sum[0]      = '0;
    normal_shift[0]    = '0;
    normal_diagonal[0] = 1'b0;
    normal_sum[1]      = '0;
    normal_shift[1]    = '0;
    normal_diagonal[1] = 1'b0;
    if (at[1]) begin
      normal_sum[0]      = 39'(acc_mm);
      normal_shift[0]    = 7'(c_m) + 7'(c_m);
      normal_diagonal[0] = 1'b1;
      normal_sum[1]      = 39'(acc_ss);
      normal_shift[1]    = 7'(c_s) + 7'(c_s);
      normal_diagonal[1] = 1'b1;
    end else if (at[2]) begin
      normal_sum[0]      = 39'(acc_ms);
      normal_shift[0]    = 7'(c_m) + 7'(c_s);
      normal_sum[1]      = 39'(acc_as);
      normal_shift[1]    = 7'(c_a) + 7'(c_s);
    end else if (at[3]) begin
      normal_sum[0]      = 39'(acc_am);
      normal_shift[0]    = 7'(c_a) + 7'(c_m);
      normal_sum[1]      = $signed({1'b0, acc_aa});
      normal_shift[1]    = 7'(c_a) + 7'(c_a);
      normal_diagonal[1] = 1'b1;
    end else if (at[4]) begin
      normal_sum[0]      = 39'(acc_ar);
      normal_shift[0]    = 7'(c_a) + 7'(c_r);
      normal_sum[1]      = 39'(acc_mr);
      normal_shift[1]    = 7'(c_m) + 7'(c_r);
    end else if (at[5]) begin
      normal_sum[0]      = 39'(acc_sr);
      normal_shift[0]    = 7'(c_s) + 7'(c_r);
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      normal_value_q[unit]    <= round_saturate(96'(normal_sum[unit]), int'(normal_shift[unit]));
      normal_diagonal_q[unit] <= normal_diagonal[unit];
    end
  end

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      damped[unit] = normal_value_q[unit];
      if (normal_diagonal_q[unit] && damping != 4'd0)
        damped[unit] = round_saturate(96'(normal_value_q[unit]) + 96'(round_saturate(96'(normal_value_q[unit]), int'(damping))), 0);
    end
  end

  logic signed [23:0] h_a;
  logic signed [23:0] h_b;
  logic signed [23:0] h_c;
  logic signed [23:0] h_d;
  logic signed [23:0] h_e;
  logic signed [23:0] h_f;
  logic signed [23:0] h_g1;
  logic signed [23:0] h_g2;
  logic signed [23:0] h_g3;

  always_ff @(posedge clk) begin
    if (at[2]) begin
      h_d <= damped[0];
      h_f <= damped[1];
    end
    if (at[3]) begin
      h_e <= damped[0];
      h_c <= damped[1];
    end
    if (at[4]) begin
      h_b <= damped[0];
      h_a <= damped[1];
    end
    if (at[5]) begin
      h_g1 <= damped[0];
      h_g2 <= damped[1];
    end
    if (at[6])
      h_g3 <= damped[0];
  end

  // MULTIPLY-ACCUMULATE SCHEDULE
  localparam logic [1:0] LOAD = 2'd0;
  localparam logic [1:0] ADD  = 2'd1;
  localparam logic [1:0] SUB  = 2'd2;

  logic signed [23:0] cof_11;
  logic signed [23:0] cof_12;
  logic signed [23:0] cof_13;
  logic signed [23:0] cof_22;
  logic signed [23:0] cof_23;
  logic signed [23:0] cof_33;
  logic signed [23:0] num_1;
  logic signed [23:0] num_2;
  logic signed [23:0] num_3;
  logic signed [23:0] step_z2;
  logic signed [23:0] step_z3;
  logic signed [23:0] delta_amplitude;
  logic signed [23:0] delta_position;
  logic signed [23:0] delta_width;
  logic        [17:0] inverse;
  logic        [5:0]  det_lead;

  logic signed [23:0] inverse_operand;
  logic signed [23:0] width_operand;

  assign inverse_operand = $signed({6'd0, inverse});
  assign width_operand   = $signed({8'd0, width_start});

  logic               mac_issue;
  logic [1:0]         mac_mode;
  logic signed [23:0] mac_x;
  logic signed [23:0] mac_y;
  logic signed [49:0] mac_accumulator;

  always_comb begin
    mac_issue = 1'b1;
    mac_mode  = LOAD;
    mac_x     = '0;
    mac_y     = '0;
    unique case (1'b1)
      at[3]:  begin mac_x = h_d;     mac_y = h_f;             end
      at[4]:  begin mac_x = h_e;     mac_y = h_e;             mac_mode = SUB; end
      at[5]:  begin mac_x = h_c;     mac_y = h_e;             end
      at[6]:  begin mac_x = h_b;     mac_y = h_f;             mac_mode = SUB; end
      at[7]:  begin mac_x = h_b;     mac_y = h_e;             end
      at[8]:  begin mac_x = h_c;     mac_y = h_d;             mac_mode = SUB; end
      at[9]:  begin mac_x = h_a;     mac_y = cof_11;          end
      at[10]: begin mac_x = h_b;     mac_y = cof_12;          mac_mode = ADD; end
      at[11]: begin mac_x = h_c;     mac_y = cof_13;          mac_mode = ADD; end
      at[12]: begin mac_x = h_a;     mac_y = h_d;             end
      at[13]: begin mac_x = h_b;     mac_y = h_b;             mac_mode = SUB; end
      at[14]: begin mac_x = h_b;     mac_y = h_c;             end
      at[15]: begin mac_x = h_a;     mac_y = h_e;             mac_mode = SUB; end
      at[16]: begin mac_x = cof_11;  mac_y = h_g1;            end
      at[17]: begin mac_x = cof_12;  mac_y = h_g2;            mac_mode = ADD; end
      at[18]: begin mac_x = cof_13;  mac_y = h_g3;            mac_mode = ADD; end
      at[19]: begin mac_x = cof_13;  mac_y = h_g1;            end
      at[20]: begin mac_x = cof_23;  mac_y = h_g2;            mac_mode = ADD; end
      at[21]: begin mac_x = cof_33;  mac_y = h_g3;            mac_mode = ADD; end
      at[22]: begin mac_x = h_a;     mac_y = h_f;             end
      at[23]: begin mac_x = h_c;     mac_y = h_c;             mac_mode = SUB; end
      at[24]: begin mac_x = num_3;   mac_y = inverse_operand; end
      at[25]: begin mac_x = num_1;   mac_y = inverse_operand; end
      at[27]: begin mac_x = width_operand; mac_y = step_z3;   end
      at[28]: begin mac_x = cof_12;  mac_y = h_g1;            end
      at[29]: begin mac_x = cof_22;  mac_y = h_g2;            mac_mode = ADD; end
      at[30]: begin mac_x = cof_23;  mac_y = h_g3;            mac_mode = ADD; end
      at[33]: begin mac_x = num_2;   mac_y = inverse_operand; end
      at[36]: begin mac_x = width_operand; mac_y = step_z2;   end
      default: mac_issue = 1'b0;
    endcase
  end

  fwc_fit_multiplier u_multiplier (
    .clk         (clk),
    .issue       (mac_issue),
    .mode        (mac_mode),
    .operand_x   (mac_x),
    .operand_y   (mac_y),
    .accumulator (mac_accumulator)
  );

  // WRITEBACK
  // Every result is narrowed two cycles after its last issue.
  int                 writeback_shift;
  logic signed [23:0] writeback_value;

  always_comb begin
    writeback_shift = 23;
    if (at[20] || at[23] || at[32])
      writeback_shift = 24;
    else if (at[26] || at[35])
      writeback_shift = int'(det_lead) - 23;
    else if (at[27])
      writeback_shift = int'(det_lead) - 23 - int'(c_r) + int'(c_a);
    else if (at[29])
      writeback_shift = 16 - int'(c_r) + int'(c_s);
    else if (at[38])
      writeback_shift = 18 - int'(c_r) + int'(c_m);
  end

  assign writeback_value = round_saturate(96'(mac_accumulator), writeback_shift);

  always_ff @(posedge clk) begin
    if (at[6])
      cof_11 <= writeback_value;
    if (at[8])
      cof_12 <= writeback_value;
    if (at[10])
      cof_13 <= writeback_value;
    if (at[15])
      cof_33 <= writeback_value;
    if (at[17])
      cof_23 <= writeback_value;
    if (at[20])
      num_1 <= writeback_value;
    if (at[23])
      num_3 <= writeback_value;
    if (at[25])
      cof_22 <= writeback_value;
    if (at[26])
      step_z3 <= writeback_value;
    if (at[27])
      delta_amplitude <= writeback_value;
    if (at[29])
      delta_width <= writeback_value;
    if (at[32])
      num_2 <= writeback_value;
    if (at[35])
      step_z2 <= writeback_value;
    if (at[38])
      delta_position <= writeback_value;
  end

  // DETERMINANT (CYCLE 13)
  function automatic logic [23:0] mantissa_round(input logic signed [49:0] value, input int shift);
    logic [49:0] quotient;
    logic [49:0] remainder;
    logic [49:0] half;
    logic [50:0] rounded;
    quotient  = value >> shift;
    remainder = value & ((50'd1 << shift) - 50'd1);
    half      = 50'd1 << (shift - 1);
    rounded   = 51'(quotient);
    if (remainder > half || (remainder == half && quotient[0]))
      rounded = 51'(quotient) + 51'd1;
    if (rounded > 51'd16777215)
      mantissa_round = 24'hffffff;
    else
      mantissa_round = rounded[23:0];
  endfunction

  logic [5:0]         lead;
  logic [23:0]        det_mantissa;
  logic signed [49:0] det_q;

  always_comb begin
    lead = 6'd0;
    for (int index = 0; index < 49; index++)
      if (mac_accumulator[index])
        lead = 6'(index);
  end

  always_comb begin
    if (lead <= 6'd23)
      det_mantissa = 24'(mac_accumulator <<< (6'd23 - lead));
    else
      det_mantissa = mantissa_round(mac_accumulator, int'(lead) - 23);
  end

  always_ff @(posedge clk) begin
    if (at[13]) begin
      det_q    <= mac_accumulator;
      det_lead <= lead;
    end
  end

  // PIVOT FLOOR
  logic               skip_q;
  logic signed [49:0] cof_33_floor;

  assign cof_33_floor = 50'(cof_33) <<< (22 - FLOOR_SHIFT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      skip_q <= 1'b0;
    else if (at[5])
      skip_q <= (h_a <= 24'sd4096);
    else if (at[16])
      skip_q <= skip_q || ((50'(cof_33) <<< (FLOOR_SHIFT + 1)) <= 50'(h_a)) || (det_q <= cof_33_floor);
  end

  assign skip = skip_q;

  // DIVIDER
  logic        divide_start;
  logic [23:0] divide_remainder;
  logic [23:0] divide_divisor;
  logic        divide_done;
  logic [17:0] divide_quotient;

  // PARAMETER UPDATE
  logic [15:0] width_low;
  logic [15:0] width_high;
  logic [15:0] width_first;
  logic [15:0] amplitude_first;
  logic [15:0] width_next;
  logic [15:0] amplitude_next;
  logic [15:0] position_next;
  logic signed [18:0] amplitude_sum;
  logic signed [18:0] position_sum;
  logic signed [18:0] width_sum;
  logic signed [18:0] amplitude_guess;

  logic [15:0] amplitude_q;
  logic [15:0] position_q;
  logic [15:0] width_q;
  logic [15:0] inv_width_q;
  logic [15:0] width_low_q;
  logic [15:0] width_high_q;

  always_comb begin
    width_low   = (sigma_min > WIDTH_FLOOR) ? sigma_min : WIDTH_FLOOR;
    width_high  = (sigma_max > width_low) ? sigma_max : width_low;
    width_first = sigma_init;
    if (width_first < width_low)
      width_first = width_low;
    if (width_first > width_high)
      width_first = width_high;
    amplitude_guess = 19'(round_saturate(96'($signed({1'b0, peak, 4'b0000}) - $signed({1'b0, mean})), 1));
    if (amplitude_guess < 19'sd1)
      amplitude_first = 16'd1;
    else if (amplitude_guess > 19'sd65535)
      amplitude_first = 16'hffff;
    else
      amplitude_first = amplitude_guess[15:0];
  end

  // The deltas saturate at 24 bits, which clamps to the same result as an
  // unbounded sum because every parameter is far narrower.
  always_comb begin
    amplitude_sum = 19'(delta_amplitude > 24'sd131071 ? 24'sd131071 : (delta_amplitude < -24'sd131072 ? -24'sd131072 : delta_amplitude));
    amplitude_sum = amplitude_sum + $signed({3'b000, amplitude_q});
    if (amplitude_sum < 19'sd1)
      amplitude_next = 16'd1;
    else if (amplitude_sum > 19'sd65535)
      amplitude_next = 16'hffff;
    else
      amplitude_next = amplitude_sum[15:0];

    position_sum = 19'(delta_position > 24'sd131071 ? 24'sd131071 : (delta_position < -24'sd131072 ? -24'sd131072 : delta_position));
    position_sum = position_sum + $signed({3'b000, position_q});
    if (position_sum < 19'sd0)
      position_next = 16'd0;
    else if (position_sum > $signed({3'b000, POSITION_MAX}))
      position_next = POSITION_MAX;
    else
      position_next = position_sum[15:0];

    width_sum = 19'(delta_width > 24'sd131071 ? 24'sd131071 : (delta_width < -24'sd131072 ? -24'sd131072 : delta_width));
    width_sum = width_sum + $signed({3'b000, width_q});
    if (skip_q)
      width_next = width_q;
    else if (width_sum < $signed({3'b000, width_low_q}))
      width_next = width_low_q;
    else if (width_sum > $signed({3'b000, width_high_q}))
      width_next = width_high_q;
    else
      width_next = width_sum[15:0];
  end

  always_ff @(posedge clk) begin
    if (init_start) begin
      amplitude_q  <= amplitude_first;
      position_q   <= {peak_pos, 10'd0};
      width_q      <= width_first;
      width_low_q  <= width_low;
      width_high_q <= width_high;
    end else begin
      if (at[28] && !skip_q)
        amplitude_q <= amplitude_next;
      if (at[30])
        width_q <= width_next;
      if (at[39] && !skip_q)
        position_q <= position_next;
    end
    if (at[23])
      inverse <= divide_quotient;
    else if (divide_done)
      inv_width_q <= divide_quotient[15:0];
  end

  assign amplitude = amplitude_q;
  assign position  = position_q;
  assign width     = width_q;
  assign inv_width = inv_width_q;

  // DIVISIONS: W0, 1/DET (CYCLE 13), W (CYCLE 30)
  always_comb begin
    divide_start     = init_start || at[13] || at[30];
    divide_remainder = 24'd128;
    divide_divisor   = {8'd0, width_first};
    if (at[13]) begin
      divide_remainder = 24'd4194304;
      divide_divisor   = det_mantissa;
    end else if (at[30]) begin
      divide_divisor = {8'd0, width_next};
    end
  end

  fwc_fit_divider u_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (divide_start),
    .start_remainder (divide_remainder),
    .divisor         (divide_divisor),
    .done            (divide_done),
    .quotient        (divide_quotient)
  );

endmodule
