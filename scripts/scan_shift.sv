// Shifts a pattern through all eight scan chains of the final netlist and records scan_out.
`timescale 1ns/1ps
module scan_shift_tb;

  // PORTS
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic [95:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic        adc_shot_start = 1'b0;
  logic [97:0] ir_in_data = '0;
  wire  [97:0] ir_out_data;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  kampala_fwc dut (.*);

  // SHIFT
  // Both clocks rise together at 20 ns into every 40 ns cycle. scan_in changes at the start
  // of a cycle and scan_out is sampled 5 ns before the edge, so the word sampled in cycle k
  // is the one shifted in at cycle k - length.
  localparam int MAX_CYCLES = 8192;
  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file, record_file;
  int         cycles, record;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("record=%s", record_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $error("scan shift: +pattern, +record and +cycles are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $error("scan shift: +cycles=%0d is out of range", cycles);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    record = $fopen(record_file, "w");
    if (record == 0) begin
      $error("scan shift: can't write %s", record_file);
      $finish;
    end

    for (int k = 0; k < cycles; k++) begin
      scan_in = pattern[k];
      #15 $fdisplay(record, "%b", scan_out);
      #5 {clk, cfg_clk} = 2'b11;
      #20 {clk, cfg_clk} = 2'b00;
    end
    $fclose(record);
    $display("scan shift: %0d cycles recorded", cycles);
    $finish;
  end

endmodule
