// Two-stage reset synchronizer that aligns both assertion and release to the clock.
module fwc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stages;

  // No asynchronous clear here: the reset must reach the domain only after a
  // clock edge, so outputs and crossings never change between edges.
  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_in_n};
  end

  // Scan controls the reset directly
  assign reset_out_n = test_mode ? reset_in_n : stages[1];

endmodule
