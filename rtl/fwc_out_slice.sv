// Two-entry output register slice that drives the AXI4-Stream pins.
module fwc_out_slice (
  input  logic        clk,
  input  logic        rst_n,          // synchronized, active low
  input  logic        scan_en,

  // FROM THE PREFETCH BUFFER
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,

  // OUTPUT STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        in_take;
  logic        out_load;
  logic        out_fill;
  logic        out_clk;
  logic        skid_clk;

  // m_axis_tready feeds nothing but these load enables.
  assign out_load = ~m_axis_tvalid | m_axis_tready;
  assign in_take  = in_valid & in_ready;
  assign out_fill = out_load & (skid_valid | in_take);

  // OUTPUT REGISTERS
  // Data only loads with a real word, so the pins never carry an unknown value.
  fwc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_fill | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      m_axis_tdata <= 64'd0;
      m_axis_tlast <= 1'b0;
    end else if (skid_valid) begin
      m_axis_tdata <= skid_data;
      m_axis_tlast <= skid_last;
    end else begin
      m_axis_tdata <= in_data;
      m_axis_tlast <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_load) begin
      m_axis_tvalid <= skid_valid | in_take;
    end
  end

  // SKID REGISTER
  // Loads every word taken from the buffer; it only counts when the output
  // register was stalled in that cycle.
  fwc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (in_take),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_last <= in_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
      in_ready   <= 1'b1;
    end else if (in_take) begin
      skid_valid <= 1'b1;
      in_ready   <= 1'b0;
    end
  end

endmodule
