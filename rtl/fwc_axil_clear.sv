// Turns the rising edge of the counter clear level from cfg_clk into one clk pulse.
module fwc_axil_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_level,
  output logic clear_pulse
);

  logic level_seen;

  // Reset to 1, so that a reset of either domain alone can only hide an edge,
  // never make one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_seen <= 1'b1;
    end else begin
      level_seen <= clear_level;
    end
  end

  assign clear_pulse = clear_level & ~level_seen;

endmodule
