// Waveform buffer of two banks, each of two 256x48 macros, with read data registered at the macros.
module fwc_wave_buffer #(
  parameter int FIT_LANES = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // CAPTURE
  input  logic [1:0]                capture_write,
  input  logic [7:0]                capture_address,
  input  logic [95:0]               capture_data,

  // ANALYSIS
  input  logic                      analysis_read,
  input  logic                      analysis_bank,
  input  logic [7:0]                analysis_address,
  input  logic                      analysis_hold,
  output logic [95:0]               analysis_data,

  // FIT
  input  logic [FIT_LANES-1:0]      fit_rd_valid,
  input  logic [FIT_LANES-1:0]      fit_rd_bank,
  input  logic [FIT_LANES-1:0][8:0] fit_rd_word,
  output logic [FIT_LANES-1:0]      fit_rd_slot,
  output logic [47:0]               fit_rd_data
);

  // FIT LANE SLOTS
  logic       fit_read;
  logic       fit_bank;
  logic [8:0] fit_word;

  if (FIT_LANES == 1) begin : g_one_lane
    assign fit_rd_slot = 1'b1;
    assign fit_read    = fit_rd_valid[0];
    assign fit_bank    = fit_rd_bank[0];
    assign fit_word    = fit_rd_word[0];
  end else begin : g_two_lanes
    logic slot_phase;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_phase <= 1'b0;
      end else begin
        slot_phase <= ~slot_phase;
      end
    end

    assign fit_rd_slot = {slot_phase, ~slot_phase};
    assign fit_read    = fit_rd_valid[slot_phase];
    assign fit_bank    = fit_rd_bank[slot_phase];
    assign fit_word    = fit_rd_word[slot_phase];
  end

  // MACROS
  logic [3:0][47:0] read_data;
  logic [3:0][47:0] read_register;
  logic [3:0]       fit_pending;
  logic [1:0]       analysis_pending;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    localparam int BANK = macro / 2;
    localparam int HALF = macro % 2;

    logic       analysis_access;
    logic       fit_access;
    logic       enable;
    logic [7:0] address;
    logic       load;
    logic       register_clk;

    assign analysis_access = analysis_read & (analysis_bank == 1'(BANK));
    assign fit_access      = fit_read & (fit_bank == 1'(BANK)) & (fit_word[0] == 1'(HALF));
    assign enable          = capture_write[BANK] | analysis_access | fit_access;

    always_comb begin
      if (capture_write[BANK]) begin
        address = capture_address;
      end else if (analysis_access) begin
        address = analysis_address;
      end else begin
        address = fit_word[8:1];
      end
    end

    fwc_sram_256x48 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (capture_write[BANK]),
      .address    (address),
      .write_data (capture_data[48*HALF +: 48]),
      .read_data  (read_data[macro])
    );

    // Read data register
    // An analysis read waits here while the analysis holds. The macro output
    // keeps the data meanwhile because nobody else reads that bank.
    assign load = fit_pending[macro] | (analysis_pending[BANK] & ~analysis_hold);

    fwc_clock_gate u_register_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (register_clk)
    );

    logic [47:0] read_copy;

    always_ff @(posedge register_clk) begin
      read_copy <= read_data[macro];
    end

    assign read_register[macro] = read_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fit_pending[macro] <= 1'b0;
      end else begin
        fit_pending[macro] <= fit_access;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        analysis_pending[bank] <= 1'b0;
      end else if (analysis_read & (analysis_bank == 1'(bank))) begin
        analysis_pending[bank] <= 1'b1;
      end else if (!analysis_hold) begin
        analysis_pending[bank] <= 1'b0;
      end
    end
  end

  // READ DATA
  logic [1:0] fit_select_request;
  logic [1:0] fit_select_data;

  always_ff @(posedge clk) begin
    fit_select_request <= {fit_bank, fit_word[0]};
    fit_select_data    <= fit_select_request;
  end

  assign analysis_data = analysis_bank ? {read_register[3], read_register[2]}
                                       : {read_register[1], read_register[0]};
  assign fit_rd_data   = read_register[fit_select_data];

  // BANK OWNERSHIP
  // Capture, analysis and the fit lanes never use one bank in the same cycle.
  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    logic [1:0] users;

    assign users = {1'b0, capture_write[bank]}
                 + {1'b0, analysis_read & (analysis_bank == 1'(bank))}
                 + {1'b0, fit_read & (fit_bank == 1'(bank))};

    a_one_user : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) users <= 2'd1);
  end

  // A fit lane requests only in its own slots.
  a_fit_slot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (fit_rd_valid & ~fit_rd_slot) == '0);

endmodule
