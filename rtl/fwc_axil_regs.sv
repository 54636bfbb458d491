// AXI4-Lite slave with the configuration registers and the register map.
module fwc_axil_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,          // synchronized, active low
  input  logic        scan_en,

  // AXI4-LITE
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // CONFIGURATION
  output logic        cfg_enable,
  output logic [3:0]  cfg_guard,
  output logic [7:0]  cfg_noise_k,
  output logic [15:0] cfg_sigma_init,
  output logic [15:0] cfg_sigma_min,
  output logic [15:0] cfg_sigma_max,
  output logic [3:0]  cfg_damping,
  output logic        clear_level,        // high for one cfg_clk cycle per COMMAND.CLEAR

  // STATUS AND COUNTERS
  input  logic [5:0]  status,
  input  logic [31:0] shot_starts,
  input  logic [31:0] shots_dropped,
  input  logic [31:0] windows_fitted,
  input  logic [15:0] last_shot_cycles,
  input  logic [15:0] last_fit_cycles,
  input  logic [7:0]  fit_latency,
  input  logic [15:0] max_fit_cycles,
  input  logic [15:0] max_shot_cycles
);

  // REGISTER MAP
  localparam logic [9:0] ADDR_ID               = 10'h000;
  localparam logic [9:0] ADDR_CTRL             = 10'h001;
  localparam logic [9:0] ADDR_NOISE_K          = 10'h002;
  localparam logic [9:0] ADDR_SIGMA_INIT       = 10'h003;
  localparam logic [9:0] ADDR_SIGMA_MIN        = 10'h004;
  localparam logic [9:0] ADDR_SIGMA_MAX        = 10'h005;
  localparam logic [9:0] ADDR_DAMPING          = 10'h006;
  localparam logic [9:0] ADDR_COMMAND          = 10'h008;
  localparam logic [9:0] ADDR_STATUS           = 10'h00C;
  localparam logic [9:0] ADDR_SHOT_STARTS      = 10'h00D;
  localparam logic [9:0] ADDR_SHOTS_DROPPED    = 10'h00E;
  localparam logic [9:0] ADDR_WINDOWS_FITTED   = 10'h00F;
  localparam logic [9:0] ADDR_LAST_SHOT_CYCLES = 10'h010;
  localparam logic [9:0] ADDR_LAST_FIT_CYCLES  = 10'h011;
  localparam logic [9:0] ADDR_FIT_LATENCY      = 10'h012;
  localparam logic [9:0] ADDR_MAX_FIT_CYCLES   = 10'h013;
  localparam logic [9:0] ADDR_MAX_SHOT_CYCLES  = 10'h014;

  localparam logic [31:0] BLOCK_ID = 32'h4657_4303;
  localparam logic [1:0]  OKAY     = 2'd0;
  localparam logic [1:0]  SLVERR   = 2'd2;

  logic [9:0] write_word;
  logic [9:0] read_word;
  logic       write_mapped;
  logic       read_mapped;

  assign write_word = s_axil_awaddr[11:2];
  assign read_word  = s_axil_araddr[11:2];

  always_comb begin
    case (write_word)
      ADDR_ID, ADDR_CTRL, ADDR_NOISE_K, ADDR_SIGMA_INIT, ADDR_SIGMA_MIN, ADDR_SIGMA_MAX,
      ADDR_DAMPING, ADDR_COMMAND, ADDR_STATUS, ADDR_SHOT_STARTS, ADDR_SHOTS_DROPPED,
      ADDR_WINDOWS_FITTED, ADDR_LAST_SHOT_CYCLES, ADDR_LAST_FIT_CYCLES, ADDR_FIT_LATENCY,
      ADDR_MAX_FIT_CYCLES, ADDR_MAX_SHOT_CYCLES: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  // WRITE CHANNEL
  // Both readies rise only after both valids were seen, so address and data
  // are always taken at the same edge.
  logic write_ready;
  logic write_take;

  assign write_take     = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= OKAY;
    end else begin
      write_ready   <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~s_axil_bvalid;
      s_axil_bvalid <= write_take | (s_axil_bvalid & ~s_axil_bready);
      if (write_take) begin
        s_axil_bresp <= write_mapped ? OKAY : SLVERR;
      end
    end
  end

  // CONFIGURATION REGISTERS
  logic write_ctrl;
  logic write_noise_k;
  logic write_sigma_init;
  logic write_sigma_min;
  logic write_sigma_max;
  logic write_damping;

  assign write_ctrl       = write_take & (write_word == ADDR_CTRL);
  assign write_noise_k    = write_take & (write_word == ADDR_NOISE_K);
  assign write_sigma_init = write_take & (write_word == ADDR_SIGMA_INIT);
  assign write_sigma_min  = write_take & (write_word == ADDR_SIGMA_MIN);
  assign write_sigma_max  = write_take & (write_word == ADDR_SIGMA_MAX);
  assign write_damping    = write_take & (write_word == ADDR_DAMPING);

  // Reset values are loaded synchronously, so each gate also opens in reset.
  logic ctrl_clk;
  logic noise_k_clk;
  logic sigma_init_clk;
  logic sigma_min_clk;
  logic sigma_max_clk;
  logic damping_clk;

  fwc_clock_gate u_ctrl_gate (
    .clk       (cfg_clk),
    .enable    (write_ctrl | ~cfg_rst_n),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  fwc_clock_gate u_noise_k_gate (
    .clk       (cfg_clk),
    .enable    (write_noise_k | ~cfg_rst_n),
    .scan_en   (scan_en),
    .gated_clk (noise_k_clk)
  );

  fwc_clock_gate u_sigma_init_gate (
    .clk       (cfg_clk),
    .enable    (write_sigma_init | ~cfg_rst_n),
    .scan_en   (scan_en),
    .gated_clk (sigma_init_clk)
  );

  fwc_clock_gate u_sigma_min_gate (
    .clk       (cfg_clk),
    .enable    (write_sigma_min | ~cfg_rst_n),
    .scan_en   (scan_en),
    .gated_clk (sigma_min_clk)
  );

  fwc_clock_gate u_sigma_max_gate (
    .clk       (cfg_clk),
    .enable    (write_sigma_max | ~cfg_rst_n),
    .scan_en   (scan_en),
    .gated_clk (sigma_max_clk)
  );

  fwc_clock_gate u_damping_gate (
    .clk       (cfg_clk),
    .enable    (write_damping | ~cfg_rst_n),
    .scan_en   (scan_en),
    .gated_clk (damping_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!cfg_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_guard  <= 4'd4;
    end else begin
      if (s_axil_wstrb[0]) begin
        cfg_enable <= s_axil_wdata[0];
      end
      if (s_axil_wstrb[1]) begin
        cfg_guard <= s_axil_wdata[11:8];
      end
    end
  end

  always_ff @(posedge noise_k_clk) begin
    if (!cfg_rst_n) begin
      cfg_noise_k <= 8'h40;
    end else if (s_axil_wstrb[0]) begin
      cfg_noise_k <= s_axil_wdata[7:0];
    end
  end

  always_ff @(posedge sigma_init_clk) begin
    if (!cfg_rst_n) begin
      cfg_sigma_init <= 16'h2000;
    end else begin
      if (s_axil_wstrb[0]) begin
        cfg_sigma_init[7:0] <= s_axil_wdata[7:0];
      end
      if (s_axil_wstrb[1]) begin
        cfg_sigma_init[15:8] <= s_axil_wdata[15:8];
      end
    end
  end

  always_ff @(posedge sigma_min_clk) begin
    if (!cfg_rst_n) begin
      cfg_sigma_min <= 16'h0400;
    end else begin
      if (s_axil_wstrb[0]) begin
        cfg_sigma_min[7:0] <= s_axil_wdata[7:0];
      end
      if (s_axil_wstrb[1]) begin
        cfg_sigma_min[15:8] <= s_axil_wdata[15:8];
      end
    end
  end

  always_ff @(posedge sigma_max_clk) begin
    if (!cfg_rst_n) begin
      cfg_sigma_max <= 16'hC000;
    end else begin
      if (s_axil_wstrb[0]) begin
        cfg_sigma_max[7:0] <= s_axil_wdata[7:0];
      end
      if (s_axil_wstrb[1]) begin
        cfg_sigma_max[15:8] <= s_axil_wdata[15:8];
      end
    end
  end

  always_ff @(posedge damping_clk) begin
    if (!cfg_rst_n) begin
      cfg_damping <= 4'd4;
    end else if (s_axil_wstrb[0]) begin
      cfg_damping <= s_axil_wdata[3:0];
    end
  end

  // COUNTER CLEAR
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      clear_level <= 1'b0;
    end else begin
      clear_level <= write_take & (write_word == ADDR_COMMAND) & s_axil_wstrb[0] & s_axil_wdata[0];
    end
  end

  // READ CHANNEL
  logic        read_ready;
  logic        read_take;
  logic [31:0] read_value;
  logic        read_clk;

  assign read_take      = read_ready & s_axil_arvalid;
  assign s_axil_arready = read_ready;

  always_comb begin
    read_value  = 32'd0;
    read_mapped = 1'b1;
    case (read_word)
      ADDR_ID:               read_value = BLOCK_ID;
      ADDR_CTRL:             read_value = {20'd0, cfg_guard, 7'd0, cfg_enable};
      ADDR_NOISE_K:          read_value = {24'd0, cfg_noise_k};
      ADDR_SIGMA_INIT:       read_value = {16'd0, cfg_sigma_init};
      ADDR_SIGMA_MIN:        read_value = {16'd0, cfg_sigma_min};
      ADDR_SIGMA_MAX:        read_value = {16'd0, cfg_sigma_max};
      ADDR_DAMPING:          read_value = {28'd0, cfg_damping};
      ADDR_COMMAND:          read_value = 32'd0;
      ADDR_STATUS:           read_value = {26'd0, status};
      ADDR_SHOT_STARTS:      read_value = shot_starts;
      ADDR_SHOTS_DROPPED:    read_value = shots_dropped;
      ADDR_WINDOWS_FITTED:   read_value = windows_fitted;
      ADDR_LAST_SHOT_CYCLES: read_value = {16'd0, last_shot_cycles};
      ADDR_LAST_FIT_CYCLES:  read_value = {16'd0, last_fit_cycles};
      ADDR_FIT_LATENCY:      read_value = {24'd0, fit_latency};
      ADDR_MAX_FIT_CYCLES:   read_value = {16'd0, max_fit_cycles};
      ADDR_MAX_SHOT_CYCLES:  read_value = {16'd0, max_shot_cycles};
      default:               read_mapped = 1'b0;
    endcase
  end

  fwc_clock_gate u_read_gate (
    .clk       (cfg_clk),
    .enable    (read_take | ~cfg_rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!cfg_rst_n) begin
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= OKAY;
    end else begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_ready    <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_ready    <= s_axil_arvalid & ~read_ready & ~s_axil_rvalid;
      s_axil_rvalid <= read_take | (s_axil_rvalid & ~s_axil_rready);
    end
  end

endmodule
