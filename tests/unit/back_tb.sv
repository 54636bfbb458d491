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
    .status           (source[4:0]),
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

  function automatic logic [31:0] counter_value(input int word, input logic [31:0] value);
    case (word)
      0: return 32'h4657_4301;
      12: return {27'd0, value[4:0]};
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
      end else if (rdata !== read_value_due || rresp !== read_response_due) begin
        axil_errors++;
        $display("axil: read of %h gave %h resp %0d, expected %h resp %0d",
                 araddr, rdata, rresp, read_value_due, read_response_due);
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
  // SEQUENCE
  // ===========================================================================

  initial begin
    corrupt = $test$plusargs("corrupt");
    model_reset();
    fork
      run_fifo();
      run_axil();
    join
    finished = 1'b1;
    $display("back_tb: fifo %0d, axil %0d, clear %0d, reset %0d errors",
             fifo_errors, axil_errors, clear_errors, reset_errors);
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
    if (fifo_errors + axil_errors + clear_errors + reset_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
