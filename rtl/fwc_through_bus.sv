// IR channel pass-through: three register stages from the west pins to the east pins.
module fwc_through_bus (
  input  logic        clk,
  input  logic [97:0] ir_in_data,
  output logic [97:0] ir_out_data
);

  logic [97:0] stage1;  // at the west pins
  logic [97:0] stage2;  // at mid-width
  logic [97:0] stage3;  // at the east pins

  // No reset, because the IR channel keeps running while this block is reset.
  always_ff @(posedge clk) begin
    stage1 <= ir_in_data;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign ir_out_data = stage3;

endmodule
