// Shift of a signed value by a prepared distance, rounded half to even and saturated.
module fwc_fit_round #(
  parameter int IN_WIDTH  = 50,
  parameter int OUT_WIDTH = 24,
  parameter int MAX_LEFT  = 23   // OUT_WIDTH - 1 or more where left shifts occur
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  input  logic        [7:0]           distance,      // right shift + MAX_LEFT, at most MAX_LEFT + IN_WIDTH
  input  logic                        too_far_left,  // left shift beyond MAX_LEFT
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam int WIDTH = IN_WIDTH + MAX_LEFT + 1;

  // The value is placed MAX_LEFT bits up with one guard bit below, then shifted
  // right by the distance.
  logic signed [WIDTH-1:0] placed;
  localparam int SPAN = 1 << $clog2(WIDTH + 1);

  logic        [SPAN-1:0]  below;
  logic signed [WIDTH-1:0] shifted;
  logic                    guard;
  logic                    sticky;
  logic signed [WIDTH-1:0] quotient;
  logic                    round_up;
  logic                    fits;
  logic        [OUT_WIDTH-1:0] low;

  assign placed = {value, {MAX_LEFT{1'b0}}, 1'b0};

  // STICKY BITS
  // The table runs to a power of two so that every distance reads a defined entry. A
  // distance past the placed value finds all of its bits below.
  assign below[0] = 1'b0;

  for (genvar index = 1; index < SPAN; index++) begin : g_below
    if (index <= WIDTH) begin : g_bit
      assign below[index] = below[index - 1] | placed[index - 1];
    end else begin : g_past
      assign below[index] = below[index - 1];
    end
  end

  assign shifted  = placed >>> distance;
  assign guard    = shifted[0];
  assign sticky   = (int'(distance) >= SPAN) ? below[SPAN-1] : below[distance[$clog2(SPAN)-1:0]];
  assign quotient = shifted >>> 1;
  assign round_up = guard && (sticky || quotient[0]);

  // SATURATION
  // Only the low bits are rounded. The quotient fits when its bits above them
  // all equal its sign, and the increment overflows only at the largest value.
  localparam logic [OUT_WIDTH-1:0] HIGHEST = {1'b0, {(OUT_WIDTH - 1){1'b1}}};
  localparam logic [OUT_WIDTH-1:0] LOWEST  = {1'b1, {(OUT_WIDTH - 1){1'b0}}};

  assign fits = (quotient[WIDTH-1:OUT_WIDTH-1] == '0) || (quotient[WIDTH-1:OUT_WIDTH-1] == '1);
  assign low  = quotient[OUT_WIDTH-1:0];

  always_comb begin
    if ((too_far_left && value != '0) || !fits)
      result = value[IN_WIDTH-1] ? LOWEST : HIGHEST;
    else if (round_up && low == HIGHEST)
      result = HIGHEST;
    else
      result = low + OUT_WIDTH'(round_up);
  end

endmodule
