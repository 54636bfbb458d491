// Radix-4 restoring divider of the fit solver, rounded half to even.
module fwc_fit_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [23:0] start_remainder,  // below divisor and below divisor * 3 / 4
  input  logic [23:0] divisor,
  output logic        done,             // quotient valid in this cycle
  output logic [17:0] quotient
);

  localparam int STEPS = 9;

  logic [25:0] remainder;
  logic [17:0] partial;
  logic [23:0] divisor_q;
  logic [25:0] divisor_3;
  logic [3:0]  count;
  logic        first;
  logic        rounding;

  // ONE STEP
  // Three times the divisor is registered during the first step, which can
  // never take digit 3 because the start remainder is below 3/4 of the divisor.
  logic [25:0] shifted;
  logic [25:0] divisor_1;
  logic [25:0] divisor_2;
  logic        take_3;
  logic        take_2;
  logic        take_1;
  logic [1:0]  digit;
  logic [25:0] next_remainder;

  assign shifted   = {remainder[23:0], 2'b00};
  assign divisor_1 = {2'b00, divisor_q};
  assign divisor_2 = {1'b0, divisor_q, 1'b0};
  assign take_3    = !first && shifted >= divisor_3;
  assign take_2    = shifted >= divisor_2;
  assign take_1    = shifted >= divisor_1;

  always_comb begin
    if (take_3) begin
      digit          = 2'd3;
      next_remainder = shifted - divisor_3;
    end else if (take_2) begin
      digit          = 2'd2;
      next_remainder = shifted - divisor_2;
    end else if (take_1) begin
      digit          = 2'd1;
      next_remainder = shifted - divisor_1;
    end else begin
      digit          = 2'd0;
      next_remainder = shifted;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      first    <= 1'b0;
      rounding <= 1'b0;
    end else if (start) begin
      count    <= 4'(STEPS);
      first    <= 1'b1;
      rounding <= 1'b0;
    end else begin
      if (count != 4'd0)
        count <= count - 4'd1;
      first    <= 1'b0;
      rounding <= (count == 4'd1);
    end
  end

  logic divisor_clk;
  logic step_clk;
  logic triple_clk;

  fwc_clock_gate u_divisor_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (divisor_clk)
  );

  fwc_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (start || count != 4'd0),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  fwc_clock_gate u_triple_gate (
    .clk       (clk),
    .enable    (first),
    .scan_en   (scan_en),
    .gated_clk (triple_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor_q <= divisor;
  end

  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= {2'b00, start_remainder};
      partial   <= '0;
    end else begin
      remainder <= next_remainder;
      partial   <= {partial[15:0], digit};
    end
  end

  always_ff @(posedge triple_clk) begin
    divisor_3 <= divisor_1 + divisor_2;
  end

  // ROUNDING
  logic [25:0] twice_remainder;
  logic        round_up;

  assign twice_remainder = {remainder[24:0], 1'b0};
  assign round_up        = (twice_remainder > divisor_1) || (twice_remainder == divisor_1 && partial[0]);
  assign done            = rounding;
  assign quotient        = partial + {17'd0, round_up};

endmodule
