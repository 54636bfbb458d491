// Sample pipe of the fit lane: model, Jacobian, products and the ten accumulators.
module fwc_fit_pipe #(
  parameter int PARAM_COPIES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // READ BUFFER
  input  logic               buf_load,    // rd_data carries a word of this lane
  input  logic               buf_slot,    // buffer half of that word
  input  logic [47:0]        rd_data,

  // SAMPLE SELECT
  input  logic               s02_valid,
  input  logic               s02_slot,
  input  logic [1:0]         s02_lane,
  input  logic [5:0]         s02_t,
  input  logic               s02_raw,
  input  logic [15:0]        mean,

  // PARAMETERS
  input  logic               copy_load,
  input  logic [15:0]        amplitude,
  input  logic [15:0]        position,
  input  logic [15:0]        inv_width,

  output logic               raw_valid,
  output logic [5:0]         raw_index,
  output logic [11:0]        raw_sample,
  output logic               acc_update,

  output logic [37:0]        acc_aa,
  output logic signed [37:0] acc_am,
  output logic signed [37:0] acc_as,
  output logic signed [37:0] acc_mm,
  output logic signed [37:0] acc_ms,
  output logic signed [37:0] acc_ss,
  output logic signed [37:0] acc_ar,
  output logic signed [37:0] acc_mr,
  output logic signed [37:0] acc_sr,
  output logic signed [37:0] acc_rr
);

  localparam int HIGH_COPY = (PARAM_COPIES > 1) ? 1 : 0;
  localparam int COPIES = (PARAM_COPIES > 1) ? 2 : 1;

  // NARROWING
  function automatic logic signed [15:0] narrow_signed(input logic signed [39:0] value, input int shift);
    logic signed [39:0] quotient;
    logic        [39:0] remainder;
    logic        [39:0] half;
    logic signed [40:0] rounded;
    quotient  = value >>> shift;
    remainder = value & ((40'd1 << shift) - 40'd1);
    half      = 40'd1 << (shift - 1);
    rounded   = 41'(quotient);
    if (remainder > half || (remainder == half && quotient[0]))
      rounded = quotient + 41'sd1;
    if (rounded > 41'sd32767)
      narrow_signed = 16'sh7fff;
    else if (rounded < -41'sd32768)
      narrow_signed = 16'sh8000;
    else
      narrow_signed = rounded[15:0];
  endfunction

  function automatic logic [15:0] narrow_unsigned(input logic signed [39:0] value, input int shift);
    logic signed [39:0] quotient;
    logic        [39:0] remainder;
    logic        [39:0] half;
    logic signed [40:0] rounded;
    quotient  = value >>> shift;
    remainder = value & ((40'd1 << shift) - 40'd1);
    half      = 40'd1 << (shift - 1);
    rounded   = 41'(quotient);
    if (remainder > half || (remainder == half && quotient[0]))
      rounded = quotient + 41'sd1;
    if (rounded > 41'sd65535)
      narrow_unsigned = 16'hffff;
    else if (rounded < 41'sd0)
      narrow_unsigned = 16'h0000;
    else
      narrow_unsigned = rounded[15:0];
  endfunction

  // VALID CHAIN
  logic s03_valid;
  logic s04_valid;
  logic s05_valid;
  logic s06_valid;
  logic s07_valid;
  logic s08_valid;
  logic s09_valid;
  logic s10_valid;
  logic s11_valid;
  logic s12_valid;
  logic s13_valid;
  logic s14_valid;
  logic s15_valid;
  logic s16_valid;
  logic s03_raw_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s03_valid     <= 1'b0;
      s04_valid     <= 1'b0;
      s05_valid     <= 1'b0;
      s06_valid     <= 1'b0;
      s07_valid     <= 1'b0;
      s08_valid     <= 1'b0;
      s09_valid     <= 1'b0;
      s10_valid     <= 1'b0;
      s11_valid     <= 1'b0;
      s12_valid     <= 1'b0;
      s13_valid     <= 1'b0;
      s14_valid     <= 1'b0;
      s15_valid     <= 1'b0;
      s16_valid     <= 1'b0;
      s03_raw_valid <= 1'b0;
    end else begin
      s03_valid     <= s02_valid;
      s04_valid     <= s03_valid;
      s05_valid     <= s04_valid;
      s06_valid     <= s05_valid;
      s07_valid     <= s06_valid;
      s08_valid     <= s07_valid;
      s09_valid     <= s08_valid;
      s10_valid     <= s09_valid;
      s11_valid     <= s10_valid;
      s12_valid     <= s11_valid;
      s13_valid     <= s12_valid;
      s14_valid     <= s13_valid;
      s15_valid     <= s14_valid;
      s16_valid     <= s15_valid;
      s03_raw_valid <= s02_valid && s02_raw;
    end
  end

  assign raw_valid  = s03_raw_valid;
  assign acc_update = s16_valid;

  // CLOCK GATES
  logic [17:3] stage_enable;
  logic [17:3] stage_clk;
  logic [1:0]  buffer_clk;
  logic        copy_clk;

  assign stage_enable = {s16_valid, s15_valid, s14_valid, s13_valid, s12_valid, s11_valid, s10_valid,
                         s09_valid, s08_valid, s07_valid, s06_valid, s05_valid, s04_valid, s03_valid,
                         s02_valid};

  for (genvar stage = 3; stage <= 17; stage++) begin : g_stage_gate
    fwc_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  for (genvar half_index = 0; half_index < 2; half_index++) begin : g_buffer_gate
    fwc_clock_gate u_gate (
      .clk       (clk),
      .enable    (buf_load && (buf_slot == half_index[0])),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[half_index])
    );
  end

  fwc_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_load),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  // READ BUFFER
  logic [47:0] s02_word_even;
  logic [47:0] s02_word_odd;

  always_ff @(posedge buffer_clk[0]) begin
    s02_word_even <= rd_data;
  end

  always_ff @(posedge buffer_clk[1]) begin
    s02_word_odd <= rd_data;
  end

  // PARAMETER COPIES
  logic [15:0] s03_mu_copy  [COPIES];
  logic [15:0] s04_w_copy   [COPIES];
  logic [15:0] s09_amp_copy [COPIES];

  always_ff @(posedge copy_clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      s03_mu_copy[copy]  <= position;
      s04_w_copy[copy]   <= inv_width;
      s09_amp_copy[copy] <= amplitude;
    end
  end

  // Each copy of w and A drives one of the two half products of its stage.
  // mu feeds one subtractor bit per bit, so its copies take one byte each.
  logic [15:0] mu_split;

  assign mu_split = {s03_mu_copy[HIGH_COPY][15:8], s03_mu_copy[0][7:0]};

  // STAGE 3: SAMPLE SELECT, Y, T - MU
  logic [47:0] select_word;
  logic [11:0] select_sample;

  logic        [11:0] s03_sample;
  logic        [5:0]  s03_index;
  logic               s03_first;
  logic signed [17:0] s03_y;
  logic signed [16:0] s03_t_mu;

  assign select_word   = (buf_load && buf_slot == s02_slot) ? rd_data : (s02_slot ? s02_word_odd : s02_word_even);
  assign select_sample = select_word[12 * s02_lane +: 12];

  always_ff @(posedge stage_clk[3]) begin
    s03_sample <= select_sample;
    s03_index  <= s02_t;
    s03_first  <= (s02_t == 6'd0);
    s03_y      <= $signed({2'b00, select_sample, 4'b0000}) - $signed({2'b00, mean});
    s03_t_mu   <= $signed({1'b0, s02_t, 10'b0}) - $signed({1'b0, mu_split});
  end

  assign raw_index  = s03_index;
  assign raw_sample = s03_sample;

  // STAGES 4-5: U = (T - MU) W
  logic signed [25:0] s04_u_low;
  logic signed [25:0] s04_u_high;
  logic signed [17:0] s04_y;
  logic               s04_first;

  always_ff @(posedge stage_clk[4]) begin
    s04_u_low  <= $signed({1'b0, s03_t_mu[7:0]}) * $signed({1'b0, s04_w_copy[0]});
    s04_u_high <= $signed(s03_t_mu[16:8]) * $signed({1'b0, s04_w_copy[HIGH_COPY]});
    s04_y      <= s03_y;
    s04_first  <= s03_first;
  end

  logic signed [34:0] u_full;
  logic signed [15:0] s05_u;
  logic signed [17:0] s05_y;
  logic               s05_first;

  assign u_full = 35'(s04_u_low) + (35'(s04_u_high) <<< 8);

  always_ff @(posedge stage_clk[5]) begin
    s05_u     <= narrow_signed(40'(u_full), 11);
    s05_y     <= s04_y;
    s05_first <= s04_first;
  end

  // STAGES 6-7: U^2 AND TABLE INDEX
  // A square has half the partial products of a 16x16 multiply, so it is built
  // whole in one stage.
  logic        [31:0] s06_usq;
  logic signed [15:0] s06_u;
  logic signed [17:0] s06_y;
  logic               s06_first;

  always_ff @(posedge stage_clk[6]) begin
    s06_usq      <= s05_u * s05_u;
    s06_u        <= s05_u;
    s06_y        <= s05_y;
    s06_first    <= s05_first;
  end

  logic        [15:0] usq;
  logic        [8:0]  s07_index;
  logic               s07_beyond;
  logic signed [15:0] s07_u;
  logic signed [17:0] s07_y;
  logic               s07_first;

  assign usq = narrow_unsigned(40'(s06_usq), 14);

  always_ff @(posedge stage_clk[7]) begin
    s07_index  <= usq[14:6];
    s07_beyond <= usq[15];
    s07_u      <= s06_u;
    s07_y      <= s06_y;
    s07_first  <= s06_first;
  end

  // STAGE 8: TABLE READ
  logic        [15:0] table_value;
  logic        [15:0] s08_g;
  logic signed [15:0] s08_u;
  logic signed [17:0] s08_y;
  logic               s08_first;

  fwc_fit_table u_table (
    .index (s07_index),
    .value (table_value)
  );

  always_ff @(posedge stage_clk[8]) begin
    s08_g     <= s07_beyond ? 16'd0 : table_value;
    s08_u     <= s07_u;
    s08_y     <= s07_y;
    s08_first <= s07_first;
  end

  // STAGES 9-10: M = A G
  logic        [23:0] s09_m_low;
  logic        [23:0] s09_m_high;
  logic        [15:0] s09_g;
  logic signed [15:0] s09_u;
  logic signed [17:0] s09_y;
  logic               s09_first;

  always_ff @(posedge stage_clk[9]) begin
    s09_m_low  <= s08_g[7:0] * s09_amp_copy[0];
    s09_m_high <= s08_g[15:8] * s09_amp_copy[HIGH_COPY];
    s09_g      <= s08_g;
    s09_u      <= s08_u;
    s09_y      <= s08_y;
    s09_first  <= s08_first;
  end

  logic        [32:0] m_full;
  logic        [15:0] s10_m;
  logic        [15:0] s10_g;
  logic signed [15:0] s10_u;
  logic signed [17:0] s10_y;
  logic               s10_first;

  assign m_full = 33'(s09_m_low) + (33'(s09_m_high) << 8);

  always_ff @(posedge stage_clk[10]) begin
    s10_m     <= narrow_unsigned(40'(m_full), 16);
    s10_g     <= s09_g;
    s10_u     <= s09_u;
    s10_y     <= s09_y;
    s10_first <= s09_first;
  end

  // STAGES 11-12: J_MU' = M U AND R = Y - M
  logic signed [18:0] residual_full;
  logic signed [25:0] s11_jm_low;
  logic signed [25:0] s11_jm_high;
  logic signed [15:0] s11_r;
  logic        [15:0] s11_g;
  logic signed [15:0] s11_u;
  logic               s11_first;

  assign residual_full = 19'(s10_y) - $signed({2'b00, s10_m, 1'b0});

  always_ff @(posedge stage_clk[11]) begin
    s11_jm_low  <= $signed({1'b0, s10_m}) * $signed({1'b0, s10_u[7:0]});
    s11_jm_high <= $signed({1'b0, s10_m}) * $signed(s10_u[15:8]);
    s11_r       <= narrow_signed(40'(residual_full), 1);
    s11_g       <= s10_g;
    s11_u       <= s10_u;
    s11_first   <= s10_first;
  end

  logic signed [34:0] jm_full;
  logic signed [15:0] s12_jm;
  logic signed [15:0] s12_r;
  logic        [15:0] s12_g;
  logic signed [15:0] s12_u;
  logic               s12_first;

  assign jm_full = 35'(s11_jm_low) + (35'(s11_jm_high) <<< 8);

  always_ff @(posedge stage_clk[12]) begin
    s12_jm    <= narrow_signed(40'(jm_full), 12);
    s12_r     <= s11_r;
    s12_g     <= s11_g;
    s12_u     <= s11_u;
    s12_first <= s11_first;
  end

  // STAGES 13-14: J_SIGMA' = J_MU' U
  logic signed [24:0] s13_js_low;
  logic signed [24:0] s13_js_high;
  logic signed [15:0] s13_jm;
  logic signed [15:0] s13_r;
  logic        [15:0] s13_g;
  logic               s13_first;

  always_ff @(posedge stage_clk[13]) begin
    s13_js_low  <= s12_jm * $signed({1'b0, s12_u[7:0]});
    s13_js_high <= s12_jm * $signed(s12_u[15:8]);
    s13_jm      <= s12_jm;
    s13_r       <= s12_r;
    s13_g       <= s12_g;
    s13_first   <= s12_first;
  end

  logic signed [33:0] js_full;
  logic signed [15:0] s14_js;
  logic signed [15:0] s14_jm;
  logic signed [15:0] s14_r;
  logic        [15:0] s14_g;
  logic               s14_first;

  assign js_full = 34'(s13_js_low) + (34'(s13_js_high) <<< 8);

  always_ff @(posedge stage_clk[14]) begin
    s14_js    <= narrow_signed(40'(js_full), 12);
    s14_jm    <= s13_jm;
    s14_r     <= s13_r;
    s14_g     <= s13_g;
    s14_first <= s13_first;
  end

  // STAGES 15-16: TEN PRODUCTS
  // The four squares are built whole in stage 15 and only registered again in
  // stage 16. The second operand of every other product is split into a low
  // byte (unsigned) and a high byte (signed unless it is g).
  logic signed [8:0]  g_low;
  logic signed [8:0]  g_high;
  logic signed [8:0]  js_low;
  logic signed [7:0]  js_high;
  logic signed [8:0]  r_low;
  logic signed [7:0]  r_high;

  assign g_low     = $signed({1'b0, s14_g[7:0]});
  assign g_high    = $signed({1'b0, s14_g[15:8]});
  assign js_low    = $signed({1'b0, s14_js[7:0]});
  assign js_high   = s14_js[15:8];
  assign r_low     = $signed({1'b0, s14_r[7:0]});
  assign r_high    = s14_r[15:8];

  logic        [31:0] s15_p_aa;
  logic signed [25:0] s15_p_am_low;
  logic signed [25:0] s15_p_am_high;
  logic signed [25:0] s15_p_as_low;
  logic signed [25:0] s15_p_as_high;
  logic        [31:0] s15_p_mm;
  logic signed [25:0] s15_p_ms_low;
  logic signed [25:0] s15_p_ms_high;
  logic        [31:0] s15_p_ss;
  logic signed [25:0] s15_p_ar_low;
  logic signed [25:0] s15_p_ar_high;
  logic signed [25:0] s15_p_mr_low;
  logic signed [25:0] s15_p_mr_high;
  logic signed [25:0] s15_p_sr_low;
  logic signed [25:0] s15_p_sr_high;
  logic        [31:0] s15_p_rr;
  logic               s15_first;

  always_ff @(posedge stage_clk[15]) begin
    s15_p_aa      <= s14_g * s14_g;
    s15_p_am_low  <= s14_jm * g_low;
    s15_p_am_high <= s14_jm * g_high;
    s15_p_as_low  <= s14_js * g_low;
    s15_p_as_high <= s14_js * g_high;
    s15_p_mm      <= s14_jm * s14_jm;
    s15_p_ms_low  <= s14_jm * js_low;
    s15_p_ms_high <= s14_jm * js_high;
    s15_p_ss      <= s14_js * s14_js;
    s15_p_ar_low  <= s14_r * g_low;
    s15_p_ar_high <= s14_r * g_high;
    s15_p_mr_low  <= s14_jm * r_low;
    s15_p_mr_high <= s14_jm * r_high;
    s15_p_sr_low  <= s14_js * r_low;
    s15_p_sr_high <= s14_js * r_high;
    s15_p_rr      <= s14_r * s14_r;
    s15_first     <= s14_first;
  end

  function automatic logic signed [33:0] join_halves(input logic signed [25:0] low, input logic signed [25:0] high);
    join_halves = 34'(low) + (34'(high) <<< 8);
  endfunction

  logic        [31:0] s16_p_aa;
  logic signed [31:0] s16_p_am;
  logic signed [31:0] s16_p_as;
  logic signed [31:0] s16_p_mm;
  logic signed [31:0] s16_p_ms;
  logic signed [31:0] s16_p_ss;
  logic signed [31:0] s16_p_ar;
  logic signed [31:0] s16_p_mr;
  logic signed [31:0] s16_p_sr;
  logic signed [31:0] s16_p_rr;
  logic               s16_first;

  always_ff @(posedge stage_clk[16]) begin
    s16_p_aa  <= s15_p_aa;
    s16_p_am  <= 32'(join_halves(s15_p_am_low, s15_p_am_high));
    s16_p_as  <= 32'(join_halves(s15_p_as_low, s15_p_as_high));
    s16_p_mm  <= $signed(s15_p_mm);
    s16_p_ms  <= 32'(join_halves(s15_p_ms_low, s15_p_ms_high));
    s16_p_ss  <= $signed(s15_p_ss);
    s16_p_ar  <= 32'(join_halves(s15_p_ar_low, s15_p_ar_high));
    s16_p_mr  <= 32'(join_halves(s15_p_mr_low, s15_p_mr_high));
    s16_p_sr  <= 32'(join_halves(s15_p_sr_low, s15_p_sr_high));
    s16_p_rr  <= $signed(s15_p_rr);
    s16_first <= s15_first;
  end

  // STAGE 17: ACCUMULATE
  // The first sample of a pass loads its product, so no clear cycle is needed.
  logic        [37:0] s17_acc_aa;
  logic signed [37:0] s17_acc_am;
  logic signed [37:0] s17_acc_as;
  logic signed [37:0] s17_acc_mm;
  logic signed [37:0] s17_acc_ms;
  logic signed [37:0] s17_acc_ss;
  logic signed [37:0] s17_acc_ar;
  logic signed [37:0] s17_acc_mr;
  logic signed [37:0] s17_acc_sr;
  logic signed [37:0] s17_acc_rr;

  always_ff @(posedge stage_clk[17]) begin
    s17_acc_aa <= (s16_first ? 38'd0 : s17_acc_aa) + 38'(s16_p_aa);
    s17_acc_am <= (s16_first ? 38'sd0 : s17_acc_am) + 38'(s16_p_am);
    s17_acc_as <= (s16_first ? 38'sd0 : s17_acc_as) + 38'(s16_p_as);
    s17_acc_mm <= (s16_first ? 38'sd0 : s17_acc_mm) + 38'(s16_p_mm);
    s17_acc_ms <= (s16_first ? 38'sd0 : s17_acc_ms) + 38'(s16_p_ms);
    s17_acc_ss <= (s16_first ? 38'sd0 : s17_acc_ss) + 38'(s16_p_ss);
    s17_acc_ar <= (s16_first ? 38'sd0 : s17_acc_ar) + 38'(s16_p_ar);
    s17_acc_mr <= (s16_first ? 38'sd0 : s17_acc_mr) + 38'(s16_p_mr);
    s17_acc_sr <= (s16_first ? 38'sd0 : s17_acc_sr) + 38'(s16_p_sr);
    s17_acc_rr <= (s16_first ? 38'sd0 : s17_acc_rr) + 38'(s16_p_rr);
  end

  assign acc_aa = s17_acc_aa;
  assign acc_am = s17_acc_am;
  assign acc_as = s17_acc_as;
  assign acc_mm = s17_acc_mm;
  assign acc_ms = s17_acc_ms;
  assign acc_ss = s17_acc_ss;
  assign acc_ar = s17_acc_ar;
  assign acc_mr = s17_acc_mr;
  assign acc_sr = s17_acc_sr;
  assign acc_rr = s17_acc_rr;

endmodule
