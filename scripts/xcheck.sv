// Holds both resets from an unknown start and records the control outputs after release.
`timescale 1ns/1ps
module xcheck_tb;

  // PORTS
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [95:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic        adc_shot_start = 1'b0;
  logic [97:0] ir_in_data = '0;
  wire  [97:0] ir_out_data;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  kampala_fwc dut (.*);

  // CLOCKS AND RESET
  // cfg_clk rises with every second rising edge of clk, in the same statement, so both
  // domains sample before either updates. The resets rise between edges after 8 clk cycles,
  // and each record line is sampled just before a clk edge.
  localparam int RESET_CYCLES = 8;
  string record_file;
  int    cycles, record;

  initial begin
    if (!$value$plusargs("record=%s", record_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $error("xcheck: +record and +cycles are needed");
      $finish;
    end
    record = $fopen(record_file, "w");
    if (record == 0) begin
      $error("xcheck: can't write %s", record_file);
      $finish;
    end

    for (int k = 0; k < RESET_CYCLES + cycles; k++) begin
      #2 if (k == RESET_CYCLES) {rst_n, cfg_rst_n} = 2'b11;
      if (k >= RESET_CYCLES)
        $fdisplay(record, "%0d %b %b %b %b %b %b %b %b %b", k - RESET_CYCLES, m_axis_tvalid,
                  m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                  s_axil_arready, s_axil_rvalid, s_axil_rresp);
      #2 {clk, cfg_clk} = {1'b1, k % 2 == 0};
      #4 clk = 1'b0;
    end
    $fclose(record);
    $display("xcheck: %0d cycles recorded after reset release", cycles);
    $finish;
  end

endmodule
