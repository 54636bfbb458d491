// Shared 24x24 multiply-accumulate unit of the fit solver, two stages.
module fwc_fit_multiplier (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               issue,
  input  logic [1:0]         mode,        // 0 load, 1 add, 2 subtract, 3 load negated
  input  logic signed [23:0] operand_x,
  input  logic signed [23:0] operand_y,
  output logic signed [49:0] accumulator
);

  // STAGE 1: TWO HALF PRODUCTS
  logic signed [36:0] product_low;
  logic signed [35:0] product_high;
  logic [1:0]         mode_q;
  logic               issue_q;
  logic               product_clk;

  // Stage 2 reads these only with issue_q set, so they load only on an issue.
  fwc_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge clk) begin
    issue_q <= issue;
  end

  always_ff @(posedge product_clk) begin
    mode_q       <= mode;
    product_low  <= operand_x * $signed({1'b0, operand_y[11:0]});
    product_high <= operand_x * $signed(operand_y[23:12]);
  end

  // STAGE 2: SUM AND ACCUMULATE
  logic signed [49:0] product;

  assign product = 50'(product_low) + (50'(product_high) <<< 12);

  logic accumulate_clk;

  fwc_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (issue_q),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    case (mode_q)
      2'd1:    accumulator <= accumulator + product;
      2'd2:    accumulator <= accumulator - product;
      2'd3:    accumulator <= -product;
      default: accumulator <= product;
    endcase
  end

endmodule
