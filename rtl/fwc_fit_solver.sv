// Sequential damped 3x3 solver and parameter registers of the fit lane.
module fwc_fit_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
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
  localparam int          SUM_WIDTH    = 39;
  localparam int          ACC_WIDTH    = 50;
  localparam int          MAX_LEFT     = 23;

  // HELPERS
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

  // Distance and left overflow of a rounding shift for fwc_fit_round.
  function automatic logic [8:0] round_distance(input int shift, input int in_width);
    int amount;
    amount = shift + MAX_LEFT;
    if (amount < 0)
      round_distance = {1'b1, 8'd0};
    else if (amount > MAX_LEFT + in_width)
      round_distance = {1'b0, 8'(MAX_LEFT + in_width)};
    else
      round_distance = {1'b0, 8'(amount)};
  endfunction

  function automatic logic signed [23:0] damp(input logic signed [23:0] value, input logic [3:0] k);
    logic signed [23:0] shifted;
    logic               guard;
    logic               sticky;
    logic signed [24:0] sum;
    shifted = value >>> k;
    guard   = (k != 4'd0) && value[k - 4'd1];
    sticky  = (k > 4'd1) && ((value & ((24'd1 << (k - 4'd1)) - 24'd1)) != 24'd0);
    sum     = 25'(value) + 25'(shifted) + 25'(guard && (sticky || shifted[0]));
    if (k == 4'd0)
      damp = value;
    else if (sum > 25'sd8388607)
      damp = 24'sh7fffff;
    else
      damp = sum[23:0];
  endfunction

  // SEQUENCE
  logic [40:1] phase;
  logic [40:0] at;
  logic        phase_clk;

  // A shift of zeros keeps zeros in bits 1 to 39, and bit 40 has no reader.
  fwc_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (solve_start || phase[39:1] != '0),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n)
      phase <= '0;
    else
      phase <= {phase[39:1], solve_start};
  end

  assign at = {phase, solve_start};

  // CYCLE CLOCKS
  // Registers loaded in exactly one solver cycle k run on cycle_clk[k].
  localparam logic [40:0] WRITEBACK_CYCLES = (41'd1 << 6) | (41'd1 << 8) | (41'd1 << 10) | (41'd1 << 15)
                                           | (41'd1 << 17) | (41'd1 << 20) | (41'd1 << 23) | (41'd1 << 25)
                                           | (41'd1 << 26) | (41'd1 << 27) | (41'd1 << 29) | (41'd1 << 32)
                                           | (41'd1 << 35) | (41'd1 << 38);
  localparam logic [40:0] LOAD_CYCLES = WRITEBACK_CYCLES | (41'd1 << 0) | (41'd1 << 2) | (41'd1 << 3)
                                      | (41'd1 << 4) | (41'd1 << 5) | (41'd1 << 13);

  logic [40:0] cycle_clk;

  for (genvar cycle = 0; cycle <= 40; cycle++) begin : g_cycle
    if (LOAD_CYCLES[cycle]) begin : g_gate
      fwc_clock_gate u_gate (
        .clk       (clk),
        .enable    (at[cycle]),
        .scan_en   (scan_en),
        .gated_clk (cycle_clk[cycle])
      );
    end else begin : g_unused
      assign cycle_clk[cycle] = 1'b0;
    end
  end

  // SCALE EXPONENTS (CYCLE 0)
  logic signed [5:0] next_c_a;
  logic signed [5:0] next_c_m;
  logic signed [5:0] next_c_s;
  logic signed [5:0] next_c_r;
  logic signed [5:0] c_a;
  logic signed [5:0] c_m;
  logic signed [5:0] c_s;
  logic signed [5:0] c_r;
  logic        [15:0] width_start;

  assign next_c_a = scale_exponent(acc_aa);
  assign next_c_m = scale_exponent(acc_mm);
  assign next_c_s = scale_exponent(acc_ss);
  assign next_c_r = scale_exponent(acc_rr);

  always_ff @(posedge cycle_clk[0]) begin
    c_a         <= next_c_a;
    c_m         <= next_c_m;
    c_s         <= next_c_s;
    c_r         <= next_c_r;
    width_start <= width;
  end

  // NORMALIZED SYSTEM (CYCLES 1-6)
  // Two units scale one sum each per cycle. Unit 0 takes the diagonal first
  // and damps it in the following cycle.
  logic signed [5:0]  source_c_a;
  logic signed [5:0]  source_c_m;
  logic signed [5:0]  source_c_s;
  logic signed [5:0]  source_c_r;
  int                 next_shift [2];
  logic [7:0]         normal_distance [2];
  logic               normal_far [2];
  logic signed [SUM_WIDTH-1:0] normal_sum [2];
  logic signed [23:0] normal_value [2];
  logic signed [23:0] normal_value_q [2];
  logic               normal_diagonal_q;

  assign source_c_a = at[0] ? next_c_a : c_a;
  assign source_c_m = at[0] ? next_c_m : c_m;
  assign source_c_s = at[0] ? next_c_s : c_s;
  assign source_c_r = at[0] ? next_c_r : c_r;

  always_comb begin
    next_shift[0] = 0;
    next_shift[1] = 0;
    if (at[0]) begin
      next_shift[0] = int'(source_c_m) + int'(source_c_m);
      next_shift[1] = int'(source_c_m) + int'(source_c_s);
    end else if (at[1]) begin
      next_shift[0] = int'(source_c_s) + int'(source_c_s);
      next_shift[1] = int'(source_c_a) + int'(source_c_s);
    end else if (at[2]) begin
      next_shift[0] = int'(source_c_a) + int'(source_c_a);
      next_shift[1] = int'(source_c_a) + int'(source_c_m);
    end else if (at[3]) begin
      next_shift[0] = int'(source_c_a) + int'(source_c_r);
      next_shift[1] = int'(source_c_m) + int'(source_c_r);
    end else if (at[4]) begin
      next_shift[0] = int'(source_c_s) + int'(source_c_r);
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 2; unit++)
      {normal_far[unit], normal_distance[unit]} <= round_distance(next_shift[unit], SUM_WIDTH);
  end

  always_comb begin
    normal_sum[0] = '0;
    normal_sum[1] = '0;
    case (1'b1)
      at[1]: begin
        normal_sum[0] = SUM_WIDTH'(acc_mm);
        normal_sum[1] = SUM_WIDTH'(acc_ms);
      end
      at[2]: begin
        normal_sum[0] = SUM_WIDTH'(acc_ss);
        normal_sum[1] = SUM_WIDTH'(acc_as);
      end
      at[3]: begin
        normal_sum[0] = $signed({1'b0, acc_aa});
        normal_sum[1] = SUM_WIDTH'(acc_am);
      end
      at[4]: begin
        normal_sum[0] = SUM_WIDTH'(acc_ar);
        normal_sum[1] = SUM_WIDTH'(acc_mr);
      end
      at[5]: begin
        normal_sum[0] = SUM_WIDTH'(acc_sr);
      end
      default: begin
      end
    endcase
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_normal
    fwc_fit_round #(
      .IN_WIDTH  (SUM_WIDTH),
      .OUT_WIDTH (24),
      .MAX_LEFT  (MAX_LEFT)
    ) u_scale (
      .value        (normal_sum[unit]),
      .distance     (normal_distance[unit]),
      .too_far_left (normal_far[unit]),
      .result       (normal_value[unit])
    );

    always_ff @(posedge clk) begin
      normal_value_q[unit] <= normal_value[unit];
    end
  end

  always_ff @(posedge clk) begin
    normal_diagonal_q <= at[1] || at[2] || at[3];
  end

  logic signed [23:0] damped;

  assign damped = normal_diagonal_q ? damp(normal_value_q[0], damping) : normal_value_q[0];

  logic signed [23:0] h_a;
  logic signed [23:0] h_b;
  logic signed [23:0] h_c;
  logic signed [23:0] h_d;
  logic signed [23:0] h_e;
  logic signed [23:0] h_f;
  logic signed [23:0] h_g1;
  logic signed [23:0] h_g2;
  logic signed [23:0] h_g3;

  always_ff @(posedge cycle_clk[2]) begin
    h_d <= damped;
    h_e <= normal_value_q[1];
  end

  always_ff @(posedge cycle_clk[3]) begin
    h_f <= damped;
    h_c <= normal_value_q[1];
  end

  always_ff @(posedge cycle_clk[4]) begin
    h_a <= damped;
    h_b <= normal_value_q[1];
  end

  always_ff @(posedge cycle_clk[5]) begin
    h_g1 <= damped;
    h_g2 <= normal_value_q[1];
  end

  always_ff @(posedge cycle_clk[6]) begin
    h_g3 <= damped;
  end

  // MULTIPLY-ACCUMULATE SCHEDULE
  // An entry listed at cycle k - 1 issues in cycle k, with its operands
  // picked one-hot at the end of cycle k - 1.
  localparam logic [1:0] LOAD     = 2'd0;
  localparam logic [1:0] ADD      = 2'd1;
  localparam logic [1:0] SUB      = 2'd2;
  localparam logic [1:0] LOAD_NEG = 2'd3;

  localparam int X_A = 0;
  localparam int X_B = 1;
  localparam int X_C = 2;
  localparam int X_D = 3;
  localparam int X_E = 4;
  localparam int X_C11 = 5;
  localparam int X_C12 = 6;
  localparam int X_C13 = 7;
  localparam int X_C22 = 8;
  localparam int X_C23 = 9;
  localparam int X_C33 = 10;
  localparam int X_N1 = 11;
  localparam int X_N2 = 12;
  localparam int X_N3 = 13;
  localparam int X_WIDTH = 14;
  localparam int X_COUNT = 15;

  localparam int Y_B = 0;
  localparam int Y_C = 1;
  localparam int Y_D = 2;
  localparam int Y_E = 3;
  localparam int Y_F = 4;
  localparam int Y_C11 = 5;
  localparam int Y_C12 = 6;
  localparam int Y_C13 = 7;
  localparam int Y_G1 = 8;
  localparam int Y_G2 = 9;
  localparam int Y_G3 = 10;
  localparam int Y_INV = 11;
  localparam int Y_Z2 = 12;
  localparam int Y_Z3 = 13;
  localparam int Y_COUNT = 14;

  // Picks the sources of one product: x index, y index and accumulate mode.
  function automatic logic [10:0] operation(input int x, input int y, input logic [1:0] mode);
    operation = {1'b1, 4'(x), 4'(y), mode};
  endfunction

  logic [10:0] next_op;  // issue, x, y, mode

  always_comb begin
    next_op = '0;
    case (1'b1)
      at[2]:  next_op = operation(X_E, Y_E, LOAD_NEG);
      at[3]:  next_op = operation(X_D, Y_F, ADD);
      at[4]:  next_op = operation(X_C, Y_E, LOAD);
      at[5]:  next_op = operation(X_B, Y_F, SUB);
      at[6]:  next_op = operation(X_B, Y_E, LOAD);
      at[7]:  next_op = operation(X_C, Y_D, SUB);
      at[8]:  next_op = operation(X_A, Y_C11, LOAD);
      at[9]:  next_op = operation(X_B, Y_C12, ADD);
      at[10]: next_op = operation(X_C, Y_C13, ADD);
      at[11]: next_op = operation(X_A, Y_D, LOAD);
      at[12]: next_op = operation(X_B, Y_B, SUB);
      at[13]: next_op = operation(X_B, Y_C, LOAD);
      at[14]: next_op = operation(X_A, Y_E, SUB);
      at[15]: next_op = operation(X_C11, Y_G1, LOAD);
      at[16]: next_op = operation(X_C12, Y_G2, ADD);
      at[17]: next_op = operation(X_C13, Y_G3, ADD);
      at[18]: next_op = operation(X_C13, Y_G1, LOAD);
      at[19]: next_op = operation(X_C23, Y_G2, ADD);
      at[20]: next_op = operation(X_C33, Y_G3, ADD);
      at[21]: next_op = operation(X_A, Y_F, LOAD);
      at[22]: next_op = operation(X_C, Y_C, SUB);
      at[23]: next_op = operation(X_N3, Y_INV, LOAD);
      at[24]: next_op = operation(X_N1, Y_INV, LOAD);
      at[26]: next_op = operation(X_WIDTH, Y_Z3, LOAD);
      at[27]: next_op = operation(X_C12, Y_G1, LOAD);
      at[28]: next_op = operation(X_C22, Y_G2, ADD);
      at[29]: next_op = operation(X_C23, Y_G3, ADD);
      at[32]: next_op = operation(X_N2, Y_INV, LOAD);
      at[35]: next_op = operation(X_WIDTH, Y_Z2, LOAD);
      default: next_op = '0;
    endcase
  end

  logic [X_COUNT-1:0] x_pick;
  logic [Y_COUNT-1:0] y_pick;
  logic [1:0]         mac_mode;
  logic               mac_issue;
  logic               pick_clk;

  // Without an issue now or before, every field loads zero over zero.
  fwc_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (next_op[10] || mac_issue),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_pick    <= '0;
      y_pick    <= '0;
      mac_mode  <= LOAD;
      mac_issue <= 1'b0;
    end else begin
      x_pick    <= X_COUNT'(next_op[10]) << next_op[9:6];
      y_pick    <= Y_COUNT'(next_op[10]) << next_op[5:2];
      mac_mode  <= next_op[1:0];
      mac_issue <= next_op[10];
    end
  end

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

  logic signed [23:0] x_source [X_COUNT];
  logic signed [23:0] y_source [Y_COUNT];
  logic signed [23:0] mac_x;
  logic signed [23:0] mac_y;
  logic signed [49:0] mac_accumulator;

  assign x_source[X_A]     = h_a;
  assign x_source[X_B]     = h_b;
  assign x_source[X_C]     = h_c;
  assign x_source[X_D]     = h_d;
  assign x_source[X_E]     = h_e;
  assign x_source[X_C11]   = cof_11;
  assign x_source[X_C12]   = cof_12;
  assign x_source[X_C13]   = cof_13;
  assign x_source[X_C22]   = cof_22;
  assign x_source[X_C23]   = cof_23;
  assign x_source[X_C33]   = cof_33;
  assign x_source[X_N1]    = num_1;
  assign x_source[X_N2]    = num_2;
  assign x_source[X_N3]    = num_3;
  assign x_source[X_WIDTH] = $signed({8'd0, width_start});

  assign y_source[Y_B]   = h_b;
  assign y_source[Y_C]   = h_c;
  assign y_source[Y_D]   = h_d;
  assign y_source[Y_E]   = h_e;
  assign y_source[Y_F]   = h_f;
  assign y_source[Y_C11] = cof_11;
  assign y_source[Y_C12] = cof_12;
  assign y_source[Y_C13] = cof_13;
  assign y_source[Y_G1]  = h_g1;
  assign y_source[Y_G2]  = h_g2;
  assign y_source[Y_G3]  = h_g3;
  assign y_source[Y_INV] = $signed({6'd0, inverse});
  assign y_source[Y_Z2]  = step_z2;
  assign y_source[Y_Z3]  = step_z3;

  always_comb begin
    mac_x = '0;
    mac_y = '0;
    for (int index = 0; index < X_COUNT; index++)
      mac_x = mac_x | (x_source[index] & {24{x_pick[index]}});
    for (int index = 0; index < Y_COUNT; index++)
      mac_y = mac_y | (y_source[index] & {24{y_pick[index]}});
  end

  fwc_fit_multiplier u_multiplier (
    .clk         (clk),
    .scan_en     (scan_en),
    .issue       (mac_issue),
    .mode        (mac_mode),
    .operand_x   (mac_x),
    .operand_y   (mac_y),
    .accumulator (mac_accumulator)
  );

  // WRITEBACK
  // Every result is narrowed two cycles after its last issue, with a shift
  // prepared one cycle before.
  int                 next_writeback_shift;
  logic [7:0]         writeback_distance;
  logic               writeback_far;
  logic signed [23:0] writeback_value;

  always_comb begin
    next_writeback_shift = 23;
    if (at[19] || at[22] || at[31])
      next_writeback_shift = 24;
    else if (at[25] || at[34])
      next_writeback_shift = int'(det_lead) - 23;
    else if (at[26])
      next_writeback_shift = int'(det_lead) - 23 - int'(c_r) + int'(c_a);
    else if (at[28])
      next_writeback_shift = 16 - int'(c_r) + int'(c_s);
    else if (at[37])
      next_writeback_shift = 18 - int'(c_r) + int'(c_m);
  end

  logic writeback_distance_clk;

  // Read only through writeback_value, by the writeback registers one cycle later.
  fwc_clock_gate u_writeback_distance_gate (
    .clk       (clk),
    .enable    ((at & (WRITEBACK_CYCLES >> 1)) != '0),
    .scan_en   (scan_en),
    .gated_clk (writeback_distance_clk)
  );

  always_ff @(posedge writeback_distance_clk) begin
    {writeback_far, writeback_distance} <= round_distance(next_writeback_shift, ACC_WIDTH);
  end

  fwc_fit_round #(
    .IN_WIDTH  (ACC_WIDTH),
    .OUT_WIDTH (24),
    .MAX_LEFT  (MAX_LEFT)
  ) u_writeback (
    .value        (mac_accumulator),
    .distance     (writeback_distance),
    .too_far_left (writeback_far),
    .result       (writeback_value)
  );

  always_ff @(posedge cycle_clk[6])  cof_11          <= writeback_value;
  always_ff @(posedge cycle_clk[8])  cof_12          <= writeback_value;
  always_ff @(posedge cycle_clk[10]) cof_13          <= writeback_value;
  always_ff @(posedge cycle_clk[15]) cof_33          <= writeback_value;
  always_ff @(posedge cycle_clk[17]) cof_23          <= writeback_value;
  always_ff @(posedge cycle_clk[20]) num_1           <= writeback_value;
  always_ff @(posedge cycle_clk[23]) num_3           <= writeback_value;
  always_ff @(posedge cycle_clk[25]) cof_22          <= writeback_value;
  always_ff @(posedge cycle_clk[26]) step_z3         <= writeback_value;
  always_ff @(posedge cycle_clk[27]) delta_amplitude <= writeback_value;
  always_ff @(posedge cycle_clk[29]) delta_width     <= writeback_value;
  always_ff @(posedge cycle_clk[32]) num_2           <= writeback_value;
  always_ff @(posedge cycle_clk[35]) step_z2         <= writeback_value;
  always_ff @(posedge cycle_clk[38]) delta_position  <= writeback_value;

  // DETERMINANT (CYCLE 13)
  // The leading one is shifted to bit 48 in six steps, which also count the
  // shift. The top 24 bits round to the mantissa (a carry out saturates). A
  // determinant that is not positive is skipped, and its mantissa is unused.
  logic [48:0] normal_stage [7];
  logic [5:0]  lead_shift;
  logic [24:0] mantissa_sum;
  logic [23:0] det_mantissa;
  logic signed [49:0] det_q;

  always_comb begin
    normal_stage[0] = mac_accumulator[48:0];
    lead_shift = '0;
    for (int level = 0; level < 6; level++) begin
      if ((normal_stage[level] >> (49 - (32 >> level))) == '0) begin
        normal_stage[level + 1] = normal_stage[level] << (32 >> level);
        lead_shift = lead_shift | 6'(32 >> level);
      end else begin
        normal_stage[level + 1] = normal_stage[level];
      end
    end
    mantissa_sum = {1'b0, normal_stage[6][48:25]}
                 + 25'(normal_stage[6][24] && (normal_stage[6][23:0] != '0 || normal_stage[6][25]));
    det_mantissa = mantissa_sum[24] ? 24'hffffff : mantissa_sum[23:0];
  end

  always_ff @(posedge cycle_clk[13]) begin
    det_q    <= mac_accumulator;
    det_lead <= 6'd48 - lead_shift;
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

  // INITIAL GUESS
  logic [15:0]        width_low;
  logic [15:0]        width_high;
  logic [15:0]        width_first;
  logic [15:0]        amplitude_first;
  logic signed [18:0] amplitude_guess;

  always_comb begin
    width_low   = (sigma_min > WIDTH_FLOOR) ? sigma_min : WIDTH_FLOOR;
    width_high  = (sigma_max > width_low) ? sigma_max : width_low;
    width_first = sigma_init;
    if (width_first < width_low)
      width_first = width_low;
    if (width_first > width_high)
      width_first = width_high;
    amplitude_guess = 19'(($signed({2'b00, peak, 4'b0000}) - $signed({2'b00, mean})) >>> 1);
    if (mean[0] && amplitude_guess[0])
      amplitude_guess = amplitude_guess + 19'sd1;
    if (amplitude_guess < 19'sd1)
      amplitude_first = 16'd1;
    else if (amplitude_guess > 19'sd65535)
      amplitude_first = 16'hffff;
    else
      amplitude_first = amplitude_guess[15:0];
  end

  // PARAMETER UPDATE
  // The deltas are cut to 18 bits first, which clamps to the same result as
  // the full sum because every parameter is 16 bits.
  function automatic logic signed [18:0] add_delta(input logic [15:0] value, input logic signed [23:0] delta);
    logic signed [17:0] cut;
    if (delta > 24'sd131071)
      cut = 18'sd131071;
    else if (delta < -24'sd131072)
      cut = -18'sd131072;
    else
      cut = delta[17:0];
    add_delta = 19'(cut) + $signed({3'b000, value});
  endfunction

  logic [15:0]        amplitude_q;
  logic [15:0]        position_q;
  logic [15:0]        width_q;
  logic [15:0]        inv_width_q;
  logic [15:0]        width_low_q;
  logic [15:0]        width_high_q;
  logic [15:0]        width_next;
  logic [15:0]        amplitude_next;
  logic [15:0]        position_next;
  logic signed [18:0] amplitude_sum;
  logic signed [18:0] position_sum;
  logic signed [18:0] width_sum;

  always_comb begin
    amplitude_sum = add_delta(amplitude_q, delta_amplitude);
    if (amplitude_sum < 19'sd1)
      amplitude_next = 16'd1;
    else if (amplitude_sum > 19'sd65535)
      amplitude_next = 16'hffff;
    else
      amplitude_next = amplitude_sum[15:0];

    position_sum = add_delta(position_q, delta_position);
    if (position_sum < 19'sd0)
      position_next = 16'd0;
    else if (position_sum > $signed({3'b000, POSITION_MAX}))
      position_next = POSITION_MAX;
    else
      position_next = position_sum[15:0];

    width_sum = add_delta(width_q, delta_width);
    if (skip_q)
      width_next = width_q;
    else if (width_sum < $signed({3'b000, width_low_q}))
      width_next = width_low_q;
    else if (width_sum > $signed({3'b000, width_high_q}))
      width_next = width_high_q;
    else
      width_next = width_sum[15:0];
  end

  logic init_clk;
  logic amplitude_clk;
  logic width_clk;
  logic position_clk;
  logic inv_width_clk;

  fwc_clock_gate u_init_gate (
    .clk       (clk),
    .enable    (init_start),
    .scan_en   (scan_en),
    .gated_clk (init_clk)
  );

  fwc_clock_gate u_amplitude_gate (
    .clk       (clk),
    .enable    (init_start || (at[28] && !skip_q)),
    .scan_en   (scan_en),
    .gated_clk (amplitude_clk)
  );

  fwc_clock_gate u_width_gate (
    .clk       (clk),
    .enable    (init_start || at[30]),
    .scan_en   (scan_en),
    .gated_clk (width_clk)
  );

  fwc_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (init_start || (at[39] && !skip_q)),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  fwc_clock_gate u_inv_width_gate (
    .clk       (clk),
    .enable    (divide_done && !at[23]),
    .scan_en   (scan_en),
    .gated_clk (inv_width_clk)
  );

  always_ff @(posedge init_clk) begin
    width_low_q  <= width_low;
    width_high_q <= width_high;
  end

  always_ff @(posedge amplitude_clk) begin
    if (init_start)
      amplitude_q <= amplitude_first;
    else
      amplitude_q <= amplitude_next;
  end

  always_ff @(posedge width_clk) begin
    if (init_start)
      width_q <= width_first;
    else
      width_q <= width_next;
  end

  always_ff @(posedge position_clk) begin
    if (init_start)
      position_q <= {peak_pos, 10'd0};
    else
      position_q <= position_next;
  end

  always_ff @(posedge cycle_clk[23]) begin
    inverse <= divide_quotient;
  end

  always_ff @(posedge inv_width_clk) begin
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
    .scan_en         (scan_en),
    .start           (divide_start),
    .start_remainder (divide_remainder),
    .divisor         (divide_divisor),
    .done            (divide_done),
    .quotient        (divide_quotient)
  );

endmodule
