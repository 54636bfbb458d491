`timescale 1ns/1ps

module back_tb;

  // CLOCKS
  // cfg_clk rises with every second clk edge, in the same time step.
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  always #4 clk = ~clk;

  initial begin
    #4;
    forever begin
      cfg_clk = ~cfg_clk;
      #8;
    end
  end

  int fifo_errors   = 0;
  int axil_errors   = 0;
  int clear_errors  = 0;
  int reset_errors  = 0;
  int packer_errors = 0;
  int saturation_errors = 0;
  bit corrupt;
  bit finished      = 1'b0;

  // WATCHDOG
  initial begin
    #20ms;
    $display("back_tb: watchdog expired before the tests finished");
    $display("BENCH FAIL");
    $finish;
  end

  // ===========================================================================
  // OUTPUT FIFO AND SLICE
  // ===========================================================================

  logic        fifo_rst_n    = 1'b0;
  logic        reserve_valid = 1'b0;
  logic [3:0]  reserve_words = 4'd0;
  logic [8:0]  reserve_address;
  logic        header_room;
  logic        record_room;
  logic        write_valid   = 1'b0;
  logic [8:0]  write_address = 9'd0;
  logic [63:0] write_data    = 64'd0;
  logic        commit_valid  = 1'b0;
  logic [3:0]  commit_words  = 4'd0;
  logic        holds_data;
  logic [63:0] tdata;
  logic        tvalid;
  logic        tlast;
  logic        tready        = 1'b0;

  fwc_out_fifo u_fifo (
    .clk             (clk),
    .rst_n           (fifo_rst_n),
    .scan_en         (1'b0),
    .reserve_valid   (reserve_valid),
    .reserve_words   (reserve_words),
    .reserve_address (reserve_address),
    .header_room     (header_room),
    .record_room     (record_room),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .commit_valid    (commit_valid),
    .commit_words    (commit_words),
    .holds_data      (holds_data),
    .read_macro_next (),
    .read_short_next (),
    .m_axis_tdata    (tdata),
    .m_axis_tvalid   (tvalid),
    .m_axis_tlast    (tlast),
    .m_axis_tready   (tready)
  );

  // Expected stream, in reservation order
  localparam int STREAM_MAX = 65536;

  logic [63:0] expect_data [STREAM_MAX];
  bit          expect_last [STREAM_MAX];
  longint      commit_cycle [STREAM_MAX];
  int          expect_tail     = 0;   // words reserved
  int          committed_total = 0;   // words committed
  int          expect_head     = 0;   // words taken from the stream
  longint      cycle           = 0;
  longint      last_write_cycle = 0;

  // Open reservations, oldest first
  int          open_count = 0;
  int          open_first [2];
  int          open_size  [2];
  int          open_base  [2];
  bit [11:0]   open_written [2];

  // Shot being produced
  int          shot_windows  = 0;
  int          shot_reserved = -1;   // -1: header not yet reserved
  int          shots_allowed = 0;
  int          write_percent = 40;
  bit          spaced_writes = 1'b0;   // never two writes in a row
  int          reserve_percent = 60;
  int          blocked_cycles = 0;
  int          shots_made     = 0;

  task automatic open_reservation(input int words, input int windows);
    logic [63:0] word;
    open_first[open_count]   = expect_tail;
    open_size[open_count]    = words;
    open_base[open_count]    = reserve_address;
    open_written[open_count] = '0;
    open_count++;
    for (int index = 0; index < words; index++) begin
      word = {$urandom, $urandom};
      if (words == 2 && index == 0) begin
        word[63:56] = {4'h1, 1'b0, 3'(windows)};
      end
      expect_data[expect_tail] = word;
      expect_last[expect_tail] = 1'b0;
      expect_tail++;
    end
  endtask

  // Packer model: reserves, writes in random order and commits in order.
  always @(negedge clk) begin
    int pick;
    int index;
    int candidates;
    reserve_valid = 1'b0;
    write_valid   = 1'b0;
    commit_valid  = 1'b0;
    if (fifo_rst_n) begin
      // Write one word of a random open reservation
      candidates = 0;
      for (int slot = 0; slot < open_count; slot++) begin
        if (open_written[slot] != 12'((1 << open_size[slot]) - 1)) begin
          candidates++;
        end
      end
      if (candidates != 0 && ($urandom % 100) < write_percent &&
          !(spaced_writes && last_write_cycle + 1 >= cycle)) begin
        pick = $urandom % candidates;
        for (int slot = 0; slot < open_count; slot++) begin
          if (open_written[slot] != 12'((1 << open_size[slot]) - 1)) begin
            if (pick == 0) begin
              do begin
                index = $urandom % open_size[slot];
              end while (open_written[slot][index]);
              open_written[slot][index] = 1'b1;
              write_valid   = 1'b1;
              write_address = 9'(open_base[slot] + index);
              write_data    = expect_data[open_first[slot] + index];
              last_write_cycle = cycle;
            end
            pick--;
          end
        end
      end

      // Commit the oldest reservation once it is complete, possibly in the
      // same cycle as its last write
      if (open_count != 0 && open_written[0] == 12'((1 << open_size[0]) - 1)) begin
        commit_valid = 1'b1;
        commit_words = 4'(open_size[0]);
        for (int word = open_first[0]; word < open_first[0] + open_size[0]; word++) begin
          commit_cycle[word] = cycle;
        end
        committed_total += open_size[0];
        open_first[0]   = open_first[1];
        open_size[0]    = open_size[1];
        open_base[0]    = open_base[1];
        open_written[0] = open_written[1];
        open_count--;
      end

      // Reserve a header or a record
      if (($urandom % 100) < reserve_percent && expect_tail + 12 < STREAM_MAX) begin
        if (shot_reserved < 0) begin
          if (open_count == 0 && shots_made < shots_allowed) begin
            if (header_room) begin
              reserve_valid = 1'b1;
              reserve_words = 4'd2;
              shot_windows  = $urandom % 7;
              open_reservation(2, shot_windows);
              shot_reserved = 0;
              shots_made++;
              if (shot_windows == 0) begin
                expect_last[expect_tail - 1] = 1'b1;
                shot_reserved = -1;
              end
            end else begin
              blocked_cycles++;
            end
          end
        end else if (open_count < 2) begin
          if (record_room) begin
            reserve_valid = 1'b1;
            reserve_words = 4'd12;
            open_reservation(12, 0);
            shot_reserved++;
            if (shot_reserved == shot_windows) begin
              expect_last[expect_tail - 1] = 1'b1;
              shot_reserved = -1;
            end
          end else begin
            blocked_cycles++;
          end
        end
      end
    end
  end

  // Sink
  int  ready_mode = 0;   // 0 random, 1 high, 2 low, 3 alternate, 4 two on two off
  int  ready_percent = 70;

  always @(posedge clk) begin
    case (ready_mode)
      0: tready <= ($urandom % 100) < ready_percent;
      1: tready <= 1'b1;
      2: tready <= 1'b0;
      3: tready <= cycle[0];
      default: tready <= cycle[1];
    endcase
  end

  // Stream checks
  bit          held_valid  = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  int          words_checked = 0;
  int          gaps_seen     = 0;
  int          corrupt_word  = 37;

  always @(posedge clk) begin
    cycle++;
    if (fifo_rst_n) begin
      if (held_valid && !(tvalid && tdata === held_data && tlast === held_last)) begin
        fifo_errors++;
        $display("fifo: word %0d changed or dropped while stalled", expect_head);
      end
      if (tvalid && tready) begin
        logic [63:0] wanted;
        if (expect_head >= committed_total) begin
          fifo_errors++;
          $display("fifo: word %0d taken before it was committed", expect_head);
        end else begin
          wanted = expect_data[expect_head];
          if (corrupt && expect_head == corrupt_word) begin
            wanted[0] = ~wanted[0];
          end
          if (tdata !== wanted || tlast !== expect_last[expect_head]) begin
            fifo_errors++;
            $display("fifo: word %0d is %h last %b, expected %h last %b",
                     expect_head, tdata, tlast, wanted, expect_last[expect_head]);
          end
        end
        expect_head++;
        words_checked++;
      end
      // One word per cycle while words wait. A committed word reaches the pins
      // five edges after its commit, and a write can hold a read for a cycle.
      if (!tvalid && expect_head < committed_total && commit_cycle[expect_head] + 5 <= cycle) begin
        if (spaced_writes || cycle - last_write_cycle >= 5) begin
          fifo_errors++;
          $display("fifo: no word offered in cycle %0d while word %0d waits", cycle, expect_head);
        end else begin
          gaps_seen++;
        end
      end
      held_valid = tvalid && !tready;
      held_data  = tdata;
      held_last  = tlast;
    end else begin
      held_valid = 1'b0;
    end
  end

  // Reset: tvalid low from the first edge that sees the reset
  bit fifo_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (fifo_reset_seen && tvalid !== 1'b0) begin
      reset_errors++;
      $display("fifo: tvalid is %b while in reset", tvalid);
    end
    fifo_reset_seen = !fifo_rst_n;
  end

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((shots_made < shots_allowed || shot_reserved >= 0 || open_count != 0 ||
            expect_head < expect_tail) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expect_head != expect_tail || shots_made != shots_allowed) begin
      fifo_errors++;
      $display("fifo: %0d of %0d words and %0d of %0d shots came out", expect_head, expect_tail,
               shots_made, shots_allowed);
    end
  endtask

  task automatic wait_committed();
    while (shots_made < shots_allowed || shot_reserved >= 0 || open_count != 0) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);
  endtask

  task automatic run_fifo();
    // Random traffic with a random sink
    repeat (4) @(posedge clk);
    fifo_rst_n    = 1'b1;
    ready_mode    = 0;
    shots_allowed = 60;
    wait_drained(20000);
    $display("fifo: random traffic, %0d shots, %0d words, %0d gaps while writing",
             shots_made, words_checked, gaps_seen);

    // Fill against a stalled sink, then drain at full rate
    blocked_cycles = 0;
    ready_mode     = 2;
    shots_allowed  = shots_made + 1000;
    wait (blocked_cycles > 200);
    if (expect_tail - expect_head < 500) begin
      fifo_errors++;
      $display("fifo: reservations stopped at %0d words", expect_tail - expect_head);
    end
    // The prefetch buffer and the slice hold up to six words beyond the SRAMs
    if (expect_tail - expect_head > 518) begin
      fifo_errors++;
      $display("fifo: %0d words reserved, more than the FIFO holds", expect_tail - expect_head);
    end
    shots_allowed = shots_made;
    ready_mode    = 1;
    wait_drained(20000);
    $display("fifo: filled to the room limit (%0d refused reservations) and drained", blocked_cycles);

    // Sink patterns with nothing written while the stream drains
    for (int mode = 0; mode < 5; mode++) begin
      if (mode == 1 || mode == 2) begin
        continue;
      end
      ready_mode    = 2;
      shots_allowed = shots_made + 5;
      wait_committed();
      ready_mode = mode;
      wait_drained(20000);
    end
    $display("fifo: random, alternate and two-on-two-off sinks drained at one word per ready cycle");

    // Full rate while writes come every other cycle at most, as the packer's do
    ready_mode    = 2;
    shots_allowed = shots_made + 4;
    wait_committed();
    spaced_writes = 1'b1;
    write_percent = 100;
    ready_mode    = 1;
    shots_allowed = shots_made + 30;
    wait_drained(20000);
    spaced_writes = 1'b0;
    write_percent = 40;
    $display("fifo: full rate held with a write in every other cycle");

    // Reset in the middle of traffic
    ready_mode    = 0;
    shots_allowed = shots_made + 1000;
    repeat (3000) @(posedge clk);
    @(negedge clk);
    fifo_rst_n      = 1'b0;
    expect_tail     = 0;
    expect_head     = 0;
    committed_total = 0;
    open_count      = 0;
    shot_reserved   = -1;
    shots_allowed   = shots_made;
    repeat (6) @(posedge clk);
    @(negedge clk);
    fifo_rst_n = 1'b1;
    if (holds_data !== 1'b0) begin
      reset_errors++;
      $display("fifo: holds data after reset");
    end
    shots_allowed = shots_made + 10;
    wait_drained(20000);
    repeat (4) @(posedge clk);
    if (holds_data !== 1'b0) begin
      fifo_errors++;
      $display("fifo: still holds data when drained");
    end
    $display("fifo: %0d words checked in all", words_checked);
  endtask

  // ===========================================================================
  // AXI4-LITE REGISTERS AND THE CLEAR COMMAND
  // ===========================================================================

  logic        port_rst_n     = 1'b0;
  logic        port_cfg_rst_n = 1'b0;
  logic        clk_rst_n;
  logic        cfg_rst_n;

  fwc_reset_sync u_clk_sync (
    .clk         (clk),
    .reset_in_n  (port_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (clk_rst_n)
  );

  fwc_reset_sync u_cfg_sync (
    .clk         (cfg_clk),
    .reset_in_n  (port_cfg_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (cfg_rst_n)
  );

  logic [11:0] awaddr  = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        wvalid  = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready  = 1'b1;
  logic [11:0] araddr  = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready  = 1'b1;

  logic        cfg_enable;
  logic [3:0]  cfg_guard;
  logic [7:0]  cfg_noise_k;
  logic [15:0] cfg_sigma_init;
  logic [15:0] cfg_sigma_min;
  logic [15:0] cfg_sigma_max;
  logic [3:0]  cfg_damping;
  logic        clear_level;
  logic        clear_pulse;
  logic        saturation_seen;   // STATUS[5], from the packer below

  // Counters and status of the clk domain change at every clk edge
  logic [31:0] source = 32'h1234_5678;

  always @(posedge clk) begin
    source <= source * 32'd1103515245 + 32'd12345;
  end

  fwc_axil_regs u_regs (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (1'b0),
    .s_axil_awaddr    (awaddr),
    .s_axil_awvalid   (awvalid),
    .s_axil_awready   (awready),
    .s_axil_wdata     (wdata),
    .s_axil_wstrb     (wstrb),
    .s_axil_wvalid    (wvalid),
    .s_axil_wready    (wready),
    .s_axil_bresp     (bresp),
    .s_axil_bvalid    (bvalid),
    .s_axil_bready    (bready),
    .s_axil_araddr    (araddr),
    .s_axil_arvalid   (arvalid),
    .s_axil_arready   (arready),
    .s_axil_rdata     (rdata),
    .s_axil_rresp     (rresp),
    .s_axil_rvalid    (rvalid),
    .s_axil_rready    (rready),
    .cfg_enable       (cfg_enable),
    .cfg_guard        (cfg_guard),
    .cfg_noise_k      (cfg_noise_k),
    .cfg_sigma_init   (cfg_sigma_init),
    .cfg_sigma_min    (cfg_sigma_min),
    .cfg_sigma_max    (cfg_sigma_max),
    .cfg_damping      (cfg_damping),
    .clear_level      (clear_level),
    .status           ({saturation_seen, source[4:0]}),
    .shot_starts      (source),
    .shots_dropped    (~source),
    .windows_fitted   ({source[15:0], source[31:16]}),
    .last_shot_cycles (source[15:0]),
    .last_fit_cycles  (source[31:16]),
    .fit_latency      (source[23:16]),
    .max_fit_cycles   (source[27:12]),
    .max_shot_cycles  (source[19:4])
  );

  fwc_axil_clear u_clear (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .clear_level (clear_level),
    .clear_pulse (clear_pulse)
  );

  // Unmapped and read-only addresses
  logic [11:0] address_list [9] = '{12'h01C, 12'h024, 12'h028, 12'h02C, 12'h054, 12'hFFC,
                                     12'h000, 12'h030, 12'h040};

  // Register model
  logic [31:0] model [32];

  function automatic bit is_mapped(input logic [11:0] address);
    int word;
    word = address[11:2];
    return word <= 6 || word == 8 || (word >= 12 && word <= 20);
  endfunction

  function automatic logic [31:0] field_mask(input int word);
    case (word)
      1: return 32'h0000_0F01;
      2: return 32'h0000_00FF;
      3, 4, 5: return 32'h0000_FFFF;
      6: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  // SATURATION_SEEN as the model has it after the last clk edge: set by a saturated
  // word 10 written into the FIFO, cleared by COMMAND.CLEAR (which wins at its own
  // edge) and 0 while the clk domain is in reset. A read returns the value that the
  // flag holds going into the cfg_clk edge that takes the read.
  bit sat_model = 1'b0;

  function automatic bit sat_now();
    return (clk_rst_n === 1'b1) ? sat_model : 1'b0;
  endfunction

  function automatic logic [31:0] counter_value(input int word, input logic [31:0] value);
    case (word)
      0: return 32'h4657_4303;
      12: return {26'd0, sat_now(), value[4:0]};
      13: return value;
      14: return ~value;
      15: return {value[15:0], value[31:16]};
      16: return {16'd0, value[15:0]};
      17: return {16'd0, value[31:16]};
      18: return {24'd0, value[23:16]};
      19: return {16'd0, value[27:12]};
      20: return {16'd0, value[19:4]};
      default: return 32'd0;
    endcase
  endfunction

  task automatic model_reset();
    for (int word = 0; word < 32; word++) begin
      model[word] = 32'd0;
    end
    model[1] = 32'h0000_0400;
    model[2] = 32'h0000_0040;
    model[3] = 32'h0000_2000;
    model[4] = 32'h0000_0400;
    model[5] = 32'h0000_C000;
    model[6] = 32'h0000_0004;
  endtask

  // Channel monitor
  int          writes_taken   = 0;
  int          writes_answered = 0;
  int          reads_taken    = 0;
  int          reads_answered = 0;
  logic [1:0]  write_response_due;
  logic [31:0] read_value_due;
  logic [1:0]  read_response_due;
  longint      write_take_time = -1;
  longint      read_take_time  = -1;
  bit          b_held = 1'b0;
  bit          r_held = 1'b0;
  logic [1:0]  b_held_resp;
  logic [31:0] r_held_data;
  logic [1:0]  r_held_resp;
  bit          cfg_reset_seen = 1'b0;
  int          clears_due     = 0;
  longint      clear_due_time = -1;
  int          read_word_due;
  logic [31:0] last_rdata;
  int          status_reads [2] = '{0, 0};   // STATUS reads with bit 5 at 0 and at 1

  always @(posedge cfg_clk) begin
    bit aw_take;
    bit w_take;
    bit ar_take;
    int word;
    logic [31:0] mask;

    aw_take = awvalid && awready;
    w_take  = wvalid && wready;
    ar_take = arvalid && arready;

    // Handshake outputs are low from the edge after the reset is seen
    if (cfg_reset_seen && (awready || wready || arready || bvalid || rvalid)) begin
      reset_errors++;
      $display("axil: a handshake output is high while in reset at %0t", $time);
    end

    if (aw_take != w_take) begin
      axil_errors++;
      $display("axil: address and data of a write taken at different edges");
    end

    // Responses, and their stability while not taken
    if (b_held && !(bvalid && bresp === b_held_resp)) begin
      axil_errors++;
      $display("axil: B response changed before it was taken");
    end
    if (r_held && !(rvalid && rdata === r_held_data && rresp === r_held_resp)) begin
      axil_errors++;
      $display("axil: R response changed before it was taken");
    end
    if (bvalid && bready) begin
      writes_answered++;
      if (writes_answered > writes_taken) begin
        axil_errors++;
        $display("axil: B response without a write");
      end else if (bresp !== write_response_due) begin
        axil_errors++;
        $display("axil: bresp %0d, expected %0d", bresp, write_response_due);
      end
    end
    if (rvalid && rready) begin
      reads_answered++;
      if (reads_answered > reads_taken) begin
        axil_errors++;
        $display("axil: R response without a read");
      end else if (read_word_due == 12 && rresp === 2'd0 && rdata[5] !== read_value_due[5]) begin
        saturation_errors++;
        $display("status: STATUS read taken at %0t gave SATURATION_SEEN %b, expected %b",
                 read_take_time, rdata[5], read_value_due[5]);
        if ({rdata[31:6], rdata[4:0]} !== {read_value_due[31:6], read_value_due[4:0]}) begin
          axil_errors++;
          $display("axil: STATUS read gave %h, expected %h", rdata, read_value_due);
        end
      end else if (rdata !== read_value_due || rresp !== read_response_due) begin
        axil_errors++;
        $display("axil: read of %h gave %h resp %0d, expected %h resp %0d",
                 araddr, rdata, rresp, read_value_due, read_response_due);
      end
      last_rdata = rdata;
      if (read_word_due == 12 && rresp === 2'd0 && (rdata[5] === 1'b0 || rdata[5] === 1'b1)) begin
        status_reads[rdata[5]]++;
      end
    end
    b_held      = bvalid && !bready;
    b_held_resp = bresp;
    r_held      = rvalid && !rready;
    r_held_data = rdata;
    r_held_resp = rresp;

    // A read sees the registers as they were before this edge
    if (ar_take) begin
      reads_taken++;
      read_take_time = $time;
      word = araddr[11:2];
      read_word_due = word;
      read_response_due = is_mapped(araddr) ? 2'd0 : 2'd2;
      if (!is_mapped(araddr)) begin
        read_value_due = 32'd0;
      end else if (word >= 1 && word <= 6) begin
        read_value_due = model[word];
      end else begin
        read_value_due = counter_value(word, source);
      end
      if (corrupt && word == 0) begin
        read_value_due = ~read_value_due;
      end
    end

    if (aw_take && w_take) begin
      writes_taken++;
      write_take_time = $time;
      word = awaddr[11:2];
      write_response_due = is_mapped(awaddr) ? 2'd0 : 2'd2;
      mask = field_mask(word) & {{8{wstrb[3]}}, {8{wstrb[2]}}, {8{wstrb[1]}}, {8{wstrb[0]}}};
      if (is_mapped(awaddr)) begin
        model[word] = (model[word] & ~mask) | (wdata & mask);
      end
      // A command that reaches a clk domain in reset is not carried out
      if (word == 8 && wstrb[0] && wdata[0] && clk_rst_n) begin
        clears_due++;
        clear_due_time = $time + 8;
      end
    end

    if (!cfg_rst_n) begin
      model_reset();
      writes_answered = writes_taken;
      reads_answered  = reads_taken;
    end
    cfg_reset_seen = !cfg_rst_n;
  end

  // Configuration outputs follow the model between edges
  always @(negedge cfg_clk) begin
    if (cfg_rst_n && !cfg_reset_seen) begin
      if ({cfg_guard, 7'd0, cfg_enable} !== model[1][11:0] || cfg_noise_k !== model[2][7:0] ||
          cfg_sigma_init !== model[3][15:0] || cfg_sigma_min !== model[4][15:0] ||
          cfg_sigma_max !== model[5][15:0] || cfg_damping !== model[6][3:0]) begin
        axil_errors++;
        $display("axil: configuration outputs differ from the written values at %0t", $time);
      end
    end
  end

  longint clk_release_time = -1;

  always @(posedge clk_rst_n) begin
    clk_release_time = $time;
  end

  // Clear pulses: exactly one per command, at the first clk edge after the
  // cfg_clk edge that takes the write
  int clears_seen = 0;

  always @(posedge clk) begin
    if (clear_pulse === 1'b1) begin
      clears_seen++;
      if (clears_seen > clears_due) begin
        clear_errors++;
        $display("clear: pulse at %0t without a command", $time);
      end else if ($time != clear_due_time) begin
        clear_errors++;
        $display("clear: pulse at %0t, expected at %0t", $time, clear_due_time);
      end
    end else if (clear_pulse !== 1'b0 && clk_rst_n) begin
      clear_errors++;
      $display("clear: pulse is unknown at %0t", $time);
    end else if (clear_due_time == $time && clears_seen < clears_due) begin
      clear_errors++;
      $display("clear: no pulse at %0t", $time);
      clears_seen = clears_due;
    end
  end

  // Masters
  int ready_policy = 0;   // 0 held high, 1 random

  always @(posedge cfg_clk) begin
    if (ready_policy == 0) begin
      bready <= 1'b1;
      rready <= 1'b1;
    end else begin
      bready <= $urandom % 2;
      rready <= $urandom % 2;
    end
  end

  // Masters drive just after an edge, so that no process sees a change at the
  // edge that made it.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] value,
                            input logic [3:0] strobe, input int order, input int gap);
    fork
      begin
        if (order == 2) begin
          repeat (gap) @(posedge cfg_clk);
        end
        #1;
        awaddr  = address;
        awvalid = 1'b1;
        do @(posedge cfg_clk); while (!awready);
        #1;
        awvalid = 1'b0;
      end
      begin
        if (order == 1) begin
          repeat (gap) @(posedge cfg_clk);
        end
        #1;
        wdata  = value;
        wstrb  = strobe;
        wvalid = 1'b1;
        do @(posedge cfg_clk); while (!wready);
        #1;
        wvalid = 1'b0;
      end
    join
    do @(posedge cfg_clk); while (!(bvalid && bready));
  endtask

  task automatic axil_read(input logic [11:0] address);
    #1;
    araddr  = address;
    arvalid = 1'b1;
    do @(posedge cfg_clk); while (!arready);
    #1;
    arvalid = 1'b0;
    do @(posedge cfg_clk); while (!(rvalid && rready));
  endtask

  task automatic read_all();
    for (int word = 0; word < 24; word++) begin
      axil_read(12'(word * 4));
    end
  endtask

  task automatic pulse_reset(input bit cfg_domain, input int offset);
    // Assert and release between clk edges, offset clk cycles into a cfg_clk period
    @(posedge cfg_clk);
    repeat (offset) @(posedge clk);
    #1;
    if (cfg_domain) begin
      port_cfg_rst_n = 1'b0;
    end else begin
      port_rst_n = 1'b0;
    end
    repeat (8) @(posedge clk);
    #1;
    port_cfg_rst_n = 1'b1;
    port_rst_n     = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  task automatic run_axil();
    logic [11:0] address;
    int          word;

    repeat (8) @(posedge clk);
    #1;
    port_rst_n     = 1'b1;
    port_cfg_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    read_all();

    // Writes with each order of address and data, and all strobe patterns
    for (int order = 0; order < 3; order++) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        word = 1 + ($urandom % 6);
        axil_write(12'(word * 4), $urandom, 4'(strobe), order, $urandom % 4);
        axil_read(12'(word * 4));
      end
    end
    read_all();

    // Unmapped addresses and read-only registers
    foreach (address_list[index]) begin
      address = address_list[index];
      axil_write(address | 12'($urandom % 4), $urandom, 4'hF, 0, 0);
      axil_read(address | 12'($urandom % 4));
    end
    read_all();
    $display("axil: write orders, strobes, unmapped addresses and read-only registers done");

    // A write and a read of one register taken at the same edge
    for (int trial = 0; trial < 12; trial++) begin
      word = 1 + (trial % 6);
      @(posedge cfg_clk);
      fork
        axil_write(12'(word * 4), $urandom, 4'hF, 0, 0);
        axil_read(12'(word * 4));
      join
      if (write_take_time != read_take_time) begin
        axil_errors++;
        $display("axil: write and read were not taken at the same edge");
      end
      axil_read(12'(word * 4));
    end
    $display("axil: read-after-write at the same edge returned the old values");

    // Random response readiness
    ready_policy = 1;
    for (int trial = 0; trial < 60; trial++) begin
      word = $urandom % 24;
      if ($urandom % 2) begin
        axil_write(12'(word * 4), $urandom, 4'($urandom), $urandom % 3, $urandom % 3);
      end else begin
        axil_read(12'(word * 4));
      end
    end
    ready_policy = 0;
    $display("axil: random bready and rready done");

    // Clear commands, with and without strobe and bit
    for (int trial = 0; trial < 16; trial++) begin
      axil_write(12'h020, $urandom | 32'h1, 4'hF, trial % 3, trial % 2);
      repeat (trial % 3) @(posedge clk);
    end
    axil_write(12'h020, 32'h1, 4'hE, 0, 0);
    axil_write(12'h020, 32'h0, 4'hF, 0, 0);
    axil_read(12'h020);
    $display("axil: %0d clear commands gave %0d pulses", clears_due, clears_seen);

    // Each reset alone, asserted in each clk cycle of a cfg_clk period, while
    // the clear level is low and right after a command
    for (int offset = 0; offset < 2; offset++) begin
      pulse_reset(1'b0, offset);
      read_all();
      pulse_reset(1'b1, offset);
      read_all();
      fork
        axil_write(12'h020, 32'h1, 4'h1, 0, 0);
        begin
          wait (clear_level);
          if (offset == 0) begin
            port_cfg_rst_n = 1'b0;
          end else begin
            port_rst_n = 1'b0;
          end
        end
      join
      repeat (10) @(posedge clk);
      #1;
      port_cfg_rst_n = 1'b1;
      port_rst_n     = 1'b1;
      repeat (10) @(posedge cfg_clk);
      writes_answered = writes_taken;
      read_all();
    end
    // The clk domain leaves reset at the edge that takes a command, while the
    // command level is high
    @(posedge cfg_clk);
    #1;
    port_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    fork
      axil_write(12'h020, 32'h1, 4'h1, 0, 0);
      begin
        @(posedge cfg_clk);
        #1;
        port_rst_n = 1'b1;
      end
    join
    if (write_take_time != clk_release_time) begin
      clear_errors++;
      $display("clear: the command was taken at %0t, not at the reset release %0t",
               write_take_time, clk_release_time);
    end
    repeat (8) @(posedge cfg_clk);

    if (clears_seen != clears_due) begin
      clear_errors++;
      $display("clear: %0d pulses for %0d commands", clears_seen, clears_due);
    end
    $display("axil: resets of each domain alone made no clear (%0d pulses, %0d commands)",
             clears_seen, clears_due);
  endtask

  // ===========================================================================
  // PACKER: SATURATED (WORD 10 BIT 9) AND STATUS.SATURATION_SEEN
  // ===========================================================================
  // The packer with one fit lane, on the clk domain of the register file above
  // (clk_rst_n, clear_pulse), writes into its own output FIFO. The bench plays the
  // head-shot context (window table) and the fit lane, and checks:
  // - word 10 of every record at the FIFO write port and on the stream: bit 9 is 1
  //   exactly when the window table's peak is 4,095, bits 8:0 are 0, and the other
  //   fields are the lane's result and the table's peak position;
  // - every stream word of the packer's output against the record formats;
  // - SATURATION_SEEN after every clk edge against sat_model, and on every STATUS
  //   read through the AXI4-Lite monitor above.

  localparam int CLK_NS = 8;
  localparam int SHOTS  = 16;   // ring of shots handed to the packer

  logic        p_shot_ready;
  logic        p_shot_bank;
  logic [31:0] p_shot_number;
  logic        p_shot_drop_flag;
  logic        p_shot_overflow;
  logic [2:0]  p_shot_windows;
  logic [15:0] p_shot_mean;
  logic [15:0] p_shot_mad;
  logic [15:0] p_shot_threshold;
  logic [15:0] p_shot_sigma_init;
  logic [15:0] p_shot_sigma_min;
  logic [15:0] p_shot_sigma_max;
  logic [3:0]  p_shot_damping;
  logic [15:0] p_shot_age = 16'd0;
  logic [2:0]  p_win_index;
  logic [10:0] p_win_start;
  logic [1:0]  p_win_label;
  logic [11:0] p_win_peak;
  logic [5:0]  p_win_peak_pos;
  logic        p_shot_release;

  logic        p_job_valid;
  logic        p_job_ready = 1'b0;
  logic        p_job_bank;
  logic [10:0] p_job_start;
  logic [11:0] p_job_peak;
  logic [5:0]  p_job_peak_pos;
  logic [15:0] p_job_mean;
  logic [15:0] p_job_sigma_init;
  logic [15:0] p_job_sigma_min;
  logic [15:0] p_job_sigma_max;
  logic [3:0]  p_job_damping;
  logic        p_raw_valid  = 1'b0;
  logic [5:0]  p_raw_index  = 6'd0;
  logic [11:0] p_raw_sample = 12'd0;
  logic        p_res_valid  = 1'b0;
  logic [15:0] p_res_amplitude = 16'd0;
  logic [15:0] p_res_position  = 16'd0;
  logic [15:0] p_res_width     = 16'd0;
  logic [37:0] p_res_residual  = 38'd0;
  logic [3:0]  p_res_skipped   = 4'd0;
  logic [15:0] p_res_cycles    = 16'd0;
  logic [7:0]  p_res_latency   = 8'd0;

  logic        p_reserve_valid;
  logic [3:0]  p_reserve_words;
  logic [8:0]  p_reserve_address;
  logic        p_header_room;
  logic        p_record_room;
  logic        p_write_valid;
  logic [8:0]  p_write_address;
  logic [63:0] p_write_data;
  logic        p_commit_valid;
  logic [3:0]  p_commit_words;
  logic        p_holds_data;
  logic        p_read_macro_next;
  logic        p_read_short_next;
  logic [63:0] p_tdata;
  logic        p_tvalid;
  logic        p_tlast;
  logic        p_tready = 1'b0;

  logic        p_lanes_busy;
  logic [31:0] p_windows_fitted;
  logic [15:0] p_last_shot_cycles;
  logic [15:0] p_last_fit_cycles;
  logic [7:0]  p_fit_latency;
  logic [15:0] p_max_fit_cycles;
  logic [15:0] p_max_shot_cycles;

  fwc_packer #(
    .FIT_LANES (1)
  ) u_packer (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (1'b0),
    .clear_counters   (clear_pulse),
    .shot_ready       (p_shot_ready),
    .shot_bank        (p_shot_bank),
    .shot_number      (p_shot_number),
    .shot_drop_flag   (p_shot_drop_flag),
    .shot_overflow    (p_shot_overflow),
    .shot_windows     (p_shot_windows),
    .shot_mean        (p_shot_mean),
    .shot_mad         (p_shot_mad),
    .shot_threshold   (p_shot_threshold),
    .shot_sigma_init  (p_shot_sigma_init),
    .shot_sigma_min   (p_shot_sigma_min),
    .shot_sigma_max   (p_shot_sigma_max),
    .shot_damping     (p_shot_damping),
    .shot_age         (p_shot_age),
    .win_index        (p_win_index),
    .win_start        (p_win_start),
    .win_label        (p_win_label),
    .win_peak         (p_win_peak),
    .win_peak_pos     (p_win_peak_pos),
    .shot_release     (p_shot_release),
    .job_valid        (p_job_valid),
    .job_ready        (p_job_ready),
    .job_bank         (p_job_bank),
    .job_start        (p_job_start),
    .job_peak         (p_job_peak),
    .job_peak_pos     (p_job_peak_pos),
    .job_mean         (p_job_mean),
    .job_sigma_init   (p_job_sigma_init),
    .job_sigma_min    (p_job_sigma_min),
    .job_sigma_max    (p_job_sigma_max),
    .job_damping      (p_job_damping),
    .raw_valid        (p_raw_valid),
    .raw_index        (p_raw_index),
    .raw_sample       (p_raw_sample),
    .res_valid        (p_res_valid),
    .res_amplitude    (p_res_amplitude),
    .res_position     (p_res_position),
    .res_width        (p_res_width),
    .res_residual     (p_res_residual),
    .res_skipped      (p_res_skipped),
    .res_cycles       (p_res_cycles),
    .res_latency      (p_res_latency),
    .reserve_valid    (p_reserve_valid),
    .reserve_words    (p_reserve_words),
    .reserve_address  (p_reserve_address),
    .header_room      (p_header_room),
    .record_room      (p_record_room),
    .write_valid      (p_write_valid),
    .write_address    (p_write_address),
    .write_data       (p_write_data),
    .commit_valid     (p_commit_valid),
    .commit_words     (p_commit_words),
    .read_macro_next  (p_read_macro_next),
    .read_short_next  (p_read_short_next),
    .lanes_busy       (p_lanes_busy),
    .saturation_seen  (saturation_seen),
    .windows_fitted   (p_windows_fitted),
    .last_shot_cycles (p_last_shot_cycles),
    .last_fit_cycles  (p_last_fit_cycles),
    .fit_latency      (p_fit_latency),
    .max_fit_cycles   (p_max_fit_cycles),
    .max_shot_cycles  (p_max_shot_cycles)
  );

  fwc_out_fifo u_pack_fifo (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (1'b0),
    .reserve_valid   (p_reserve_valid),
    .reserve_words   (p_reserve_words),
    .reserve_address (p_reserve_address),
    .header_room     (p_header_room),
    .record_room     (p_record_room),
    .write_valid     (p_write_valid),
    .write_address   (p_write_address),
    .write_data      (p_write_data),
    .commit_valid    (p_commit_valid),
    .commit_words    (p_commit_words),
    .holds_data      (p_holds_data),
    .read_macro_next (p_read_macro_next),
    .read_short_next (p_read_short_next),
    .m_axis_tdata    (p_tdata),
    .m_axis_tvalid   (p_tvalid),
    .m_axis_tlast    (p_tlast),
    .m_axis_tready   (p_tready)
  );

  // SHOTS
  // Shots sh_head to sh_tail - 1 wait for the packer, the head one is offered.
  bit [31:0] sh_number     [SHOTS];
  bit        sh_bank       [SHOTS];
  bit        sh_drop       [SHOTS];
  bit        sh_overflow   [SHOTS];
  int        sh_windows    [SHOTS];
  bit [15:0] sh_mean       [SHOTS];
  bit [15:0] sh_mad        [SHOTS];
  bit [15:0] sh_threshold  [SHOTS];
  bit [15:0] sh_sigma_init [SHOTS];
  bit [15:0] sh_sigma_min  [SHOTS];
  bit [15:0] sh_sigma_max  [SHOTS];
  bit [3:0]  sh_damping    [SHOTS];
  bit        sh_hold       [SHOTS];   // results wait for fire_result
  bit [10:0] sh_start      [SHOTS][6];
  bit [11:0] sh_peak       [SHOTS][6];
  bit [5:0]  sh_peak_pos   [SHOTS][6];
  bit [11:0] sh_sample     [SHOTS][6][48];
  bit [15:0] sh_amplitude  [SHOTS][6];
  bit [15:0] sh_position   [SHOTS][6];
  bit [15:0] sh_width      [SHOTS][6];
  bit [37:0] sh_residual   [SHOTS][6];
  bit [3:0]  sh_skipped    [SHOTS][6];
  bit [15:0] sh_cycles     [SHOTS][6];
  bit [7:0]  sh_latency    [SHOTS][6];
  int        sh_head = 0;
  int        sh_tail = 0;
  bit [31:0] shot_count = 32'd0;

  function automatic bit [1:0] label_of(input int window, input int windows);
    if (window == 0) begin
      return 2'd0;
    end
    return (window == windows - 1) ? 2'd2 : 2'd1;
  endfunction

  always_comb begin
    int slot;
    slot = sh_head % SHOTS;
    p_shot_ready      = (sh_head != sh_tail);
    p_shot_bank       = sh_bank[slot];
    p_shot_number     = sh_number[slot];
    p_shot_drop_flag  = sh_drop[slot];
    p_shot_overflow   = sh_overflow[slot];
    p_shot_windows    = 3'(sh_windows[slot]);
    p_shot_mean       = sh_mean[slot];
    p_shot_mad        = sh_mad[slot];
    p_shot_threshold  = sh_threshold[slot];
    p_shot_sigma_init = sh_sigma_init[slot];
    p_shot_sigma_min  = sh_sigma_min[slot];
    p_shot_sigma_max  = sh_sigma_max[slot];
    p_shot_damping    = sh_damping[slot];
    p_win_start       = 11'd0;
    p_win_peak        = 12'd0;
    p_win_peak_pos    = 6'd0;
    p_win_label       = 2'd0;
    if (p_win_index < 3'd6) begin
      p_win_start    = sh_start[slot][p_win_index];
      p_win_peak     = sh_peak[slot][p_win_index];
      p_win_peak_pos = sh_peak_pos[slot][p_win_index];
      p_win_label    = label_of(int'(p_win_index), sh_windows[slot]);
    end
  end

  // Expected stream words, oldest first
  typedef struct packed {
    logic [63:0] data;
    logic [63:0] mask;
    logic        last;
    logic [3:0]  word;     // 0 to 11 in a record; 14, 15: header words 0, 1
    logic [2:0]  window;
    logic [31:0] shot;
  } p_word_t;

  p_word_t p_expect [$];

  function automatic logic [63:0] word10_of(input int slot, input int window);
    return {sh_amplitude[slot][window], sh_position[slot][window], sh_width[slot][window],
            sh_peak_pos[slot][window], sh_peak[slot][window] == 12'hFFF, 9'd0};
  endfunction

  task automatic push_word(input logic [63:0] data, input logic [63:0] mask, input logic last,
                           input int word, input int window, input logic [31:0] shot);
    p_word_t entry;
    entry.data   = data;
    entry.mask   = mask;
    entry.last   = last;
    entry.word   = 4'(word);
    entry.window = 3'(window);
    entry.shot   = shot;
    p_expect.push_back(entry);
  endtask

  // Peak classes of a window: 0 below full scale, 1 full scale (saturated), 2 one below
  // full scale, 3 below full scale with 4,095 among the raw samples but not at the peak,
  // as in a window clamped to start at 2,000 that holds the end of the region before it.
  // add_shot takes the class of every window, -1 for a random class and -2 for a random
  // class other than 1. Window saturated_window, if any, is of class 1.
  int class_count [4] = '{0, 0, 0, 0};

  task automatic add_shot(input int windows, input int peak_class, input bit hold,
                          input int saturated_window = -1);
    int          slot;
    int          kind;
    logic [575:0] raw;
    logic [63:0] data;
    slot = sh_tail % SHOTS;
    sh_number[slot]     = shot_count;
    sh_bank[slot]       = shot_count[0];
    sh_drop[slot]       = ($urandom % 4) == 0;
    sh_overflow[slot]   = (windows == 6) && ($urandom % 2);
    sh_windows[slot]    = windows;
    sh_mean[slot]       = 16'($urandom);
    sh_mad[slot]        = 16'($urandom);
    sh_threshold[slot]  = 16'($urandom);
    sh_sigma_init[slot] = 16'($urandom);
    sh_sigma_min[slot]  = 16'($urandom);
    sh_sigma_max[slot]  = 16'($urandom);
    sh_damping[slot]    = 4'($urandom);
    sh_hold[slot]       = hold;
    for (int window = 0; window < 6; window++) begin
      kind = peak_class;
      if (kind == -1) begin
        kind = $urandom % 4;
      end else if (kind == -2) begin
        kind = ($urandom % 3 == 0) ? 0 : 2 + ($urandom % 2);
      end
      if (window == saturated_window) begin
        kind = 1;
      end
      if (window < windows) begin
        class_count[kind]++;
      end
      sh_start[slot][window]    = 11'($urandom % 2001);
      sh_peak_pos[slot][window] = 6'($urandom % 48);
      case (kind)
        1: sh_peak[slot][window] = 12'hFFF;
        2: sh_peak[slot][window] = 12'hFFE;
        default: sh_peak[slot][window] = 12'(1 + ($urandom % 4094));
      endcase
      for (int sample = 0; sample < 48; sample++) begin
        sh_sample[slot][window][sample] = 12'($urandom % (int'(sh_peak[slot][window]) + 1));
      end
      sh_sample[slot][window][sh_peak_pos[slot][window]] = sh_peak[slot][window];
      if (kind == 3) begin
        sh_sample[slot][window][(sh_peak_pos[slot][window] + 1 + $urandom % 47) % 48] = 12'hFFF;
      end
      sh_amplitude[slot][window] = 16'($urandom);
      sh_position[slot][window]  = 16'($urandom);
      sh_width[slot][window]     = 16'($urandom);
      sh_residual[slot][window]  = {6'($urandom), 32'($urandom)};
      sh_skipped[slot][window]   = 4'($urandom);
      sh_cycles[slot][window]    = 16'($urandom);
      sh_latency[slot][window]   = 8'($urandom);
    end

    // Header, then one record per window, in the interface note's formats. Header
    // word 1 [15:0] (the previous shot's processing cycles) is not checked here.
    push_word({4'h1, 1'b0, 3'(windows), sh_overflow[slot], sh_drop[slot], 22'd0, sh_number[slot]},
              '1, 1'b0, 14, 0, sh_number[slot]);
    push_word({sh_mean[slot], sh_mad[slot], sh_threshold[slot], 16'd0}, {48'hFFFF_FFFF_FFFF, 16'h0},
              windows == 0, 15, 0, sh_number[slot]);
    for (int window = 0; window < windows; window++) begin
      push_word({4'h2, 3'(window), label_of(window, windows), sh_skipped[slot][window], 3'd0,
                 1'b0, sh_start[slot][window], sh_cycles[slot][window], sh_number[slot][19:0]},
                '1, 1'b0, 0, window, sh_number[slot]);
      for (int sample = 0; sample < 48; sample++) begin
        raw[12 * sample +: 12] = sh_sample[slot][window][sample];
      end
      for (int word = 1; word <= 9; word++) begin
        push_word(raw[64 * (word - 1) +: 64], '1, 1'b0, word, window, sh_number[slot]);
      end
      push_word(word10_of(slot, window), '1, 1'b0, 10, window, sh_number[slot]);
      push_word({sh_peak[slot][window], 14'd0, sh_residual[slot][window]}, '1,
                window == windows - 1, 11, window, sh_number[slot]);
    end
    shot_count++;
    sh_tail++;
  endtask

  // The head shot leaves at the edge that writes its last word (shot_release)
  always @(posedge clk) begin
    p_shot_age <= p_shot_age + 16'd1;
    if (clk_rst_n !== 1'b1) begin
      sh_head <= sh_tail;
    end else if (p_shot_release === 1'b1) begin
      if (sh_head == sh_tail) begin
        packer_errors++;
        $display("packer: shot release at %0t with no shot offered", $time);
      end else begin
        sh_head    <= sh_head + 1;
        p_shot_age <= 16'd0;
      end
    end
  end

  // FIT LANE
  // Takes a job, sends its 48 raw samples (with random gaps), then its result after a
  // random wait, or, for a held shot, at the first edge after fire_result is set.
  localparam int LANE_IDLE = 0;
  localparam int LANE_RAW  = 1;
  localparam int LANE_WAIT = 2;
  localparam int LANE_HOLD = 3;

  int lane_state  = LANE_IDLE;
  int lane_slot   = 0;
  int lane_window = 0;
  int lane_jobs   = 0;   // jobs taken from the head shot
  int lane_raw    = 0;
  int lane_wait   = 0;
  bit fire_result = 1'b0;

  typedef struct packed {
    logic [31:0] slot;
    logic [31:0] window;
  } p_job_t;

  p_job_t jobs_taken [$];

  always @(posedge clk) begin
    p_raw_valid <= 1'b0;
    p_res_valid <= 1'b0;
    if (clk_rst_n !== 1'b1) begin
      lane_state  = LANE_IDLE;
      lane_jobs   = 0;
      fire_result = 1'b0;
      p_job_ready <= 1'b1;
      jobs_taken.delete();
    end else begin
      if (p_shot_release === 1'b1) begin
        lane_jobs = 0;
      end
      case (lane_state)
        LANE_IDLE: begin
          if (p_job_valid === 1'b1 && p_job_ready === 1'b1) begin
            p_job_t job;
            lane_slot   = sh_head % SHOTS;
            lane_window = lane_jobs;
            lane_jobs++;
            if (lane_window >= sh_windows[lane_slot]) begin
              packer_errors++;
              $display("packer: job %0d of shot %0d, which has %0d windows", lane_window,
                       sh_number[lane_slot], sh_windows[lane_slot]);
              lane_window = 0;
            end
            if (p_job_peak !== sh_peak[lane_slot][lane_window] ||
                p_job_peak_pos !== sh_peak_pos[lane_slot][lane_window] ||
                p_job_start !== sh_start[lane_slot][lane_window] ||
                p_job_bank !== sh_bank[lane_slot] || p_job_mean !== sh_mean[lane_slot] ||
                p_job_sigma_init !== sh_sigma_init[lane_slot] ||
                p_job_sigma_min !== sh_sigma_min[lane_slot] ||
                p_job_sigma_max !== sh_sigma_max[lane_slot] ||
                p_job_damping !== sh_damping[lane_slot]) begin
              packer_errors++;
              $display("packer: job of shot %0d window %0d does not carry the window's table entry",
                       sh_number[lane_slot], lane_window);
            end
            job.slot   = lane_slot;
            job.window = lane_window;
            jobs_taken.push_back(job);
            p_job_ready <= 1'b0;
            lane_state = LANE_RAW;
            lane_raw   = 0;
          end
        end
        LANE_RAW: begin
          if (($urandom % 100) < 80) begin
            p_raw_valid  <= 1'b1;
            p_raw_index  <= 6'(lane_raw);
            p_raw_sample <= sh_sample[lane_slot][lane_window][lane_raw];
            lane_raw++;
            if (lane_raw == 48) begin
              lane_state = sh_hold[lane_slot] ? LANE_HOLD : LANE_WAIT;
              lane_wait  = 2 + $urandom % 20;
            end
          end
        end
        default: begin
          if ((lane_state == LANE_WAIT && lane_wait == 0) || (lane_state == LANE_HOLD && fire_result)) begin
            fire_result = 1'b0;
            p_res_valid     <= 1'b1;
            p_res_amplitude <= sh_amplitude[lane_slot][lane_window];
            p_res_position  <= sh_position[lane_slot][lane_window];
            p_res_width     <= sh_width[lane_slot][lane_window];
            p_res_residual  <= sh_residual[lane_slot][lane_window];
            p_res_skipped   <= sh_skipped[lane_slot][lane_window];
            p_res_cycles    <= sh_cycles[lane_slot][lane_window];
            p_res_latency   <= sh_latency[lane_slot][lane_window];
            p_job_ready     <= 1'b1;
            lane_state = LANE_IDLE;
          end else if (lane_state == LANE_WAIT) begin
            lane_wait--;
          end
        end
      endcase
    end
  end

  // WORD 10 AT THE FIFO WRITE PORT AND THE FLAG MODEL
  // The k-th 12-word reservation holds the record of the k-th job. The FIFO takes word
  // 10 at the edge where the packer's write register is valid with the record's base
  // plus 10, and that edge sets SATURATION_SEEN when the window's peak is 4,095.
  typedef struct packed {
    logic [8:0]  base;
    logic [31:0] slot;
    logic [31:0] window;
  } p_record_t;

  logic [8:0] record_bases [$];
  p_record_t  records      [$];

  longint w10_sat_time    = -1;   // edge of the last saturated word 10
  longint sat_clear_time  = -1;   // edge of the last clear pulse
  int     records_written = 0;
  int     saturated_written = 0;
  int     held_through    = 0;    // unsaturated words 10 written with the flag set
  int     sets_at_clear   = 0;    // saturated words 10 written at a clearing edge
  bit     clk_reset_seen  = 1'b0;
  int     flag_mismatches = 0;    // edges with the flag off the model; the first 20 are shown

  always @(posedge clk) begin
    bit set_now;
    set_now = 1'b0;
    if (clk_rst_n !== 1'b1) begin
      record_bases.delete();
      records.delete();
    end else begin
      if (p_reserve_valid === 1'b1 && p_reserve_words == 4'd12) begin
        record_bases.push_back(p_reserve_address);
      end
      while (record_bases.size() != 0 && jobs_taken.size() != 0) begin
        p_record_t record;
        p_job_t    job;
        job           = jobs_taken.pop_front();
        record.base   = record_bases.pop_front();
        record.slot   = job.slot;
        record.window = job.window;
        records.push_back(record);
      end
      if (p_write_valid === 1'b1) begin
        for (int index = 0; index < records.size(); index++) begin
          if (p_write_address == 9'(records[index].base + 9'd10)) begin
            logic [63:0] wanted;
            int          slot;
            int          window;
            slot   = records[index].slot;
            window = records[index].window;
            wanted = word10_of(slot, window);
            if (p_write_data[9] !== wanted[9]) begin
              packer_errors++;
              $display("packer: word 10 of shot %0d window %0d written with SATURATED %b, expected %b (peak %0d)",
                       sh_number[slot], window, p_write_data[9], wanted[9], sh_peak[slot][window]);
            end
            if ({p_write_data[63:10], p_write_data[8:0]} !== {wanted[63:10], wanted[8:0]}) begin
              packer_errors++;
              $display("packer: word 10 of shot %0d window %0d written as %h, expected %h",
                       sh_number[slot], window, p_write_data, wanted);
            end
            records_written++;
            if (wanted[9]) begin
              saturated_written++;
              set_now      = 1'b1;
              w10_sat_time = $time;
            end else if (sat_model) begin
              held_through++;
            end
            records.delete(index);
            break;
          end
        end
      end
    end

    if (clk_rst_n !== 1'b1) begin
      sat_model <= 1'b0;
    end else if (clear_pulse === 1'b1) begin
      sat_model <= 1'b0;
      sat_clear_time = $time;
      if (set_now) begin
        sets_at_clear++;
      end
    end else if (set_now) begin
      sat_model <= 1'b1;
    end
  end

  // The flag after every edge; 0 from the edge that puts the domain in reset
  always @(negedge clk) begin
    if (clk_rst_n === 1'b0) begin
      clk_reset_seen = 1'b1;
    end
    if (clk_reset_seen && saturation_seen !== sat_now()) begin
      saturation_errors++;
      flag_mismatches++;
    end
    if (clk_reset_seen && saturation_seen !== sat_now() && flag_mismatches <= 20) begin
      $display("status: SATURATION_SEEN is %b after the edge at %0t, expected %b (last saturated word 10 at %0t, last clear at %0t)",
               saturation_seen, $time - CLK_NS / 2, sat_now(), w10_sat_time, sat_clear_time);
    end
  end

  // STREAM
  int  p_ready_mode   = 1;   // 0 random, 1 high, 2 low
  int  stream_words   = 0;
  int  stream_records = 0;
  int  stream_saturated = 0;
  bit  p_held = 1'b0;
  logic [63:0] p_held_data;
  logic        p_held_last;

  always @(posedge clk) begin
    case (p_ready_mode)
      0: p_tready <= ($urandom % 100) < 70;
      1: p_tready <= 1'b1;
      default: p_tready <= 1'b0;
    endcase
  end

  always @(posedge clk) begin
    if (clk_rst_n !== 1'b1) begin
      p_expect.delete();
      p_held = 1'b0;
    end else begin
      if (p_held && !(p_tvalid === 1'b1 && p_tdata === p_held_data && p_tlast === p_held_last)) begin
        packer_errors++;
        $display("packer: stream word changed or dropped while stalled at %0t", $time);
      end
      if (p_tvalid === 1'b1 && p_tready === 1'b1) begin
        if (p_expect.size() == 0) begin
          packer_errors++;
          $display("packer: stream word %h at %0t with none expected", p_tdata, $time);
        end else begin
          p_word_t wanted;
          wanted = p_expect.pop_front();
          stream_words++;
          if (wanted.word == 4'd10) begin
            stream_records++;
            stream_saturated += wanted.data[9];
            if (p_tdata[9] !== wanted.data[9]) begin
              packer_errors++;
              $display("packer: stream word 10 of shot %0d window %0d has SATURATED %b, expected %b",
                       wanted.shot, wanted.window, p_tdata[9], wanted.data[9]);
            end
          end
          if (((p_tdata ^ wanted.data) & wanted.mask & ~(wanted.word == 4'd10 ? 64'h200 : 64'h0)) !== 64'd0 ||
              p_tlast !== wanted.last) begin
            packer_errors++;
            $display("packer: stream word %0d of shot %0d window %0d is %h last %b, expected %h last %b",
                     wanted.word, wanted.shot, wanted.window, p_tdata, p_tlast, wanted.data, wanted.last);
          end
        end
      end
      p_held      = p_tvalid === 1'b1 && p_tready !== 1'b1;
      p_held_data = p_tdata;
      p_held_last = p_tlast;
    end
  end

  // PROCEDURES
  task automatic wait_packer_done(input string what);
    int waited = 0;
    while ((sh_head != sh_tail || p_expect.size() != 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (sh_head != sh_tail || p_expect.size() != 0) begin
      packer_errors++;
      $display("packer: %s: %0d shots and %0d stream words still due", what, sh_tail - sh_head,
               p_expect.size());
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_lane_hold();
    int waited = 0;
    while (lane_state != LANE_HOLD && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (lane_state != LANE_HOLD) begin
      packer_errors++;
      $display("packer: the held shot's job never reached the lane");
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    axil_read(12'h030);
    #1;
    value = last_rdata;
  endtask

  task automatic expect_flag(input bit wanted, input string why);
    logic [31:0] value;
    read_status(value);
    if (value[5] !== wanted) begin
      saturation_errors++;
      $display("status: %s: STATUS[5] read %b, expected %b", why, value[5], wanted);
    end
  endtask

  task automatic write_clear();
    axil_write(12'h020, 32'h1, 4'h1, 0, 0);
    repeat (4) @(posedge clk);
  endtask

  // STATUS reads and clears at random times while random_access is set
  bit random_access      = 1'b0;
  bit random_access_busy = 1'b0;

  initial begin
    forever begin
      wait (random_access);
      random_access_busy = 1'b1;
      repeat ($urandom % 40) @(posedge cfg_clk);
      if ($urandom % 6 == 0) begin
        axil_write(12'h020, 32'h1, 4'h1, 0, 0);
      end else begin
        axil_read(12'h030);
      end
      random_access_busy = 1'b0;
    end
  end

  function automatic string signed_text(input int value);
    return (value > 0) ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  task automatic run_saturation();
    logic [31:0] value;
    int          offset;
    int          clear_kept [int];
    int          read_seen  [int];
    string       line;

    repeat (4) @(posedge cfg_clk);
    p_ready_mode = 1;

    // ID
    axil_read(12'h000);
    #1;
    if (last_rdata !== 32'h4657_4303) begin
      axil_errors++;
      $display("id: ID reads %h, expected 46574303", last_rdata);
    end

    // Records without a saturated window leave the flag at 0: peaks of 4,094, and
    // 4,095 among the raw samples with a lower peak
    write_clear();
    expect_flag(1'b0, "after a clear with no traffic");
    @(negedge clk);
    add_shot(3, 2, 1'b0);
    add_shot(4, 3, 1'b0);
    wait_packer_done("unsaturated shots");
    @(negedge clk);
    add_shot(6, -2, 1'b0);
    add_shot(0, -2, 1'b0);
    wait_packer_done("unsaturated shots");
    expect_flag(1'b0, "after records with peaks up to 4,094 only");

    // One saturated window among others sets the flag, and later records without one
    // leave it set
    @(negedge clk);
    add_shot(5, -2, 1'b0, 2);
    wait_packer_done("one saturated window");
    expect_flag(1'b1, "after a record with a peak of 4,095");
    @(negedge clk);
    add_shot(6, -2, 1'b0);
    wait_packer_done("unsaturated shots after the set");
    expect_flag(1'b1, "held through later records without a saturated window");
    write_clear();
    expect_flag(1'b0, "after COMMAND.CLEAR");
    $display("saturation: peaks of 4,094 and 4,095 outside the peak, then one peak of 4,095, later records and a clear done");

    // Random traffic with a random sink, STATUS reads and clears at random times. The
    // second half has no saturated window, so the flag also stays 0 after clears.
    p_ready_mode  = 0;
    random_access = 1'b1;
    for (int shot = 0; shot < 40; shot++) begin
      while (sh_tail - sh_head >= 2) begin
        @(posedge clk);
      end
      @(negedge clk);
      add_shot($urandom % 7, (shot < 20) ? -1 : -2, 1'b0);
    end
    wait_packer_done("random traffic");
    random_access = 1'b0;
    wait (!random_access_busy);
    p_ready_mode = 1;
    $display("saturation: random traffic with STATUS reads and clears done, %0d records written so far, %0d saturated",
             records_written, saturated_written);

    // COMMAND.CLEAR against the set: the result of a held saturated window is released
    // d cycles into a cfg_clk period while a clear is written at a fixed point. The
    // offset is the edge of word 10 less the clearing edge, in clk cycles.
    for (int delay = 0; delay < 16; delay++) begin
      write_clear();
      @(negedge clk);
      fire_result = 1'b0;
      add_shot(1, 1, 1'b1);
      wait_lane_hold();
      w10_sat_time   = -1;
      sat_clear_time = -1;
      @(posedge cfg_clk);
      fork
        begin
          repeat (delay) @(posedge clk);
          #1;
          fire_result = 1'b1;
        end
        begin
          repeat (4) @(posedge clk);
          axil_write(12'h020, 32'h1, 4'h1, 0, 0);
        end
      join
      wait_packer_done("clear sweep");
      if (w10_sat_time < 0 || sat_clear_time < 0) begin
        saturation_errors++;
        $display("status: clear sweep step %0d saw no saturated word 10 or no clear", delay);
        continue;
      end
      offset = int'((w10_sat_time - sat_clear_time) / CLK_NS);
      read_status(value);
      if (value[5] !== (offset > 0)) begin
        saturation_errors++;
        $display("status: saturated word 10 at %s edges from the clearing edge: STATUS[5] read %b, expected %b",
                 signed_text(offset), value[5], offset > 0);
      end
      clear_kept[offset] = value[5];
    end
    line = "";
    for (int wanted = -2; wanted <= 3; wanted++) begin
      if (!clear_kept.exists(wanted)) begin
        saturation_errors++;
        $display("status: the clear sweep never put word 10 at %s edges from the clearing edge",
                 signed_text(wanted));
      end
    end
    for (int key = -20; key <= 20; key++) begin
      if (clear_kept.exists(key)) begin
        line = {line, " ", signed_text(key), clear_kept[key] ? ":1" : ":0"};
      end
    end
    $display("saturation: STATUS[5] after a clear, by word 10 edge less clearing edge:%s", line);

    // A STATUS read taken around the set edge returns the flag as it was going into
    // the edge that takes the read
    for (int delay = 0; delay < 10; delay++) begin
      write_clear();
      @(negedge clk);
      fire_result = 1'b0;
      add_shot(1, 1, 1'b1);
      wait_lane_hold();
      w10_sat_time = -1;
      @(posedge cfg_clk);
      fork
        begin
          repeat (delay) @(posedge clk);
          #1;
          fire_result = 1'b1;
        end
        begin
          repeat (6) @(posedge clk);
          read_status(value);
        end
      join
      wait_packer_done("read sweep");
      if (w10_sat_time < 0) begin
        saturation_errors++;
        $display("status: read sweep step %0d saw no saturated word 10", delay);
        continue;
      end
      offset = int'((read_take_time - w10_sat_time) / CLK_NS);
      read_seen[offset] = value[5];
      if (value[5] !== (offset > 0)) begin
        saturation_errors++;
        $display("status: STATUS read %s edges from the set edge gave SATURATION_SEEN %b, expected %b",
                 signed_text(offset), value[5], offset > 0);
      end
    end
    line = "";
    for (int wanted = -2; wanted <= 2; wanted++) begin
      if (!read_seen.exists(wanted)) begin
        saturation_errors++;
        $display("status: the read sweep never took a read at %s edges from the set edge",
                 signed_text(wanted));
      end
    end
    for (int key = -20; key <= 20; key++) begin
      if (read_seen.exists(key)) begin
        line = {line, " ", signed_text(key), $sformatf(":%0d", read_seen[key])};
      end
    end
    $display("saturation: STATUS[5] read, by read edge less set edge:%s", line);

    // cfg_rst_n alone leaves the flag, in both cfg_clk phases
    @(negedge clk);
    add_shot(2, 1, 1'b0);
    wait_packer_done("saturated shot");
    for (int phase = 0; phase < 2; phase++) begin
      pulse_reset(1'b1, phase);
      expect_flag(1'b1, $sformatf("after cfg_rst_n alone in phase %0d", phase));
    end
    $display("saturation: cfg_rst_n alone with the flag set done, in both phases");

    // rst_n alone clears the flag and it reads 0 in the reset, with records waiting on
    // a stalled sink and a record in the lane; a saturated shot after the reset sets it
    for (int phase = 0; phase < 2; phase++) begin
      p_ready_mode = 2;
      @(negedge clk);
      add_shot(3, 1, 1'b0);
      add_shot(2, 1, 1'b1);
      wait (sat_model == 1'b1);
      wait_lane_hold();
      @(posedge cfg_clk);
      repeat (phase) @(posedge clk);
      #1;
      port_rst_n = 1'b0;
      repeat (3) @(posedge cfg_clk);
      read_status(value);
      if (clk_rst_n !== 1'b0 || value[5] !== 1'b0) begin
        saturation_errors++;
        $display("status: STATUS[5] read %b in a clk domain reset (domain reset %b), expected 0",
                 value[5], clk_rst_n);
      end
      repeat (2) @(posedge cfg_clk);
      #1;
      port_rst_n = 1'b1;
      repeat (4) @(posedge cfg_clk);
      expect_flag(1'b0, $sformatf("after rst_n alone in phase %0d", phase));
      p_ready_mode = 1;
      @(negedge clk);
      add_shot(1, 1, 1'b0);
      wait_packer_done("saturated shot after rst_n");
      expect_flag(1'b1, "set again after rst_n");
    end

    // rst_n asserted around the set edge: the flag is 0 after the reset whatever the order
    for (int delay = 0; delay < 8; delay++) begin
      @(negedge clk);
      fire_result = 1'b0;
      add_shot(1, 1, 1'b1);
      wait_lane_hold();
      @(posedge cfg_clk);
      fork
        begin
          repeat (delay) @(posedge clk);
          #1;
          fire_result = 1'b1;
        end
        begin
          repeat (3) @(posedge clk);
          #1;
          port_rst_n = 1'b0;
          repeat (8) @(posedge clk);
          #1;
          port_rst_n = 1'b1;
        end
      join
      repeat (6) @(posedge cfg_clk);
      expect_flag(1'b0, $sformatf("after rst_n asserted around a set, step %0d", delay));
      wait_packer_done("after rst_n");
    end
    $display("saturation: rst_n alone with the flag set, with a read in the reset and around a set, done");

    if (flag_mismatches > 20) begin
      $display("status: SATURATION_SEEN was off the model after %0d edges in all", flag_mismatches);
    end
    $display("saturation: %0d STATUS reads gave SATURATION_SEEN 1 and %0d gave 0, each checked against the model",
             status_reads[1], status_reads[0]);
    $display("saturation: %0d words 10 at the FIFO write port (%0d saturated), %0d on the stream (%0d saturated), %0d stream words",
             records_written, saturated_written, stream_records, stream_saturated, stream_words);
    $display("saturation: windows by peak class: %0d below full scale, %0d at 4,095, %0d at 4,094, %0d with 4,095 outside the peak; %0d unsaturated words 10 written with the flag set, %0d sets at a clearing edge",
             class_count[0], class_count[1], class_count[2], class_count[3], held_through, sets_at_clear);
  endtask

  // The packer's checks follow the register checks on the same clk domain
  task automatic run_registers();
    run_axil();
    run_saturation();
  endtask

  // The two threads run in initial blocks of their own, from the same edge
  bit started        = 1'b0;
  bit fifo_done      = 1'b0;
  bit registers_done = 1'b0;

  initial begin
    wait (started);
    run_fifo();
    fifo_done = 1'b1;
  end

  initial begin
    wait (started);
    run_registers();
    registers_done = 1'b1;
  end

  // ===========================================================================
  // SEQUENCE
  // ===========================================================================

  initial begin
    corrupt = $test$plusargs("corrupt");
    model_reset();
    started = 1'b1;
    wait (fifo_done && registers_done);
    finished = 1'b1;
    $display("back_tb: fifo %0d, axil %0d, clear %0d, reset %0d, packer %0d, saturation %0d errors",
             fifo_errors, axil_errors, clear_errors, reset_errors, packer_errors, saturation_errors);
    if (fifo_errors != 0) begin
      $display("back_tb: failed fifo");
    end
    if (axil_errors != 0) begin
      $display("back_tb: failed axil");
    end
    if (clear_errors != 0) begin
      $display("back_tb: failed clear");
    end
    if (reset_errors != 0) begin
      $display("back_tb: failed reset");
    end
    if (packer_errors != 0) begin
      $display("back_tb: failed packer");
    end
    if (saturation_errors != 0) begin
      $display("back_tb: failed saturation");
    end
    if (fifo_errors + axil_errors + clear_errors + reset_errors + packer_errors +
        saturation_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
