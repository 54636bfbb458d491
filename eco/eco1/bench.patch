diff --git a/tb/fwc_tb_pkg.sv b/tb/fwc_tb_pkg.sv
index 5ed64cf..093e52a 100644
--- a/tb/fwc_tb_pkg.sv
+++ b/tb/fwc_tb_pkg.sv
@@ -23,7 +23,7 @@ package fwc_tb_pkg;
   localparam logic [11:0] ADDR_MAX_FIT_CYCLES   = 12'h04C;
   localparam logic [11:0] ADDR_MAX_SHOT_CYCLES  = 12'h050;
 
-  localparam logic [31:0] ID_VALUE = 32'h4657_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4657_4302;
   localparam logic [1:0]  RESP_OKAY   = 2'd0;
   localparam logic [1:0]  RESP_SLVERR = 2'd2;
 
@@ -40,18 +40,25 @@ package fwc_tb_pkg;
   localparam logic [31:0] CFG_MASK  [NUM_CFG] = '{32'h0000_0F01, 32'h0000_00FF, 32'h0000_FFFF,
                                                  32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_000F};
 
+  // STATUS FIELDS
+  localparam logic [31:0] STATUS_FIELDS     = 32'h0000_003F;
+  localparam logic [31:0] SATURATION_SEEN   = 32'h0000_0020;
+
   // VECTOR SETS
-  localparam int NUM_SETS       = 4;
+  localparam string CASES_DIR   = "build/eco1/src/tests/cases/";
+  localparam int NUM_SETS       = 5;
   localparam int SET_WORKLOAD   = 0;
   localparam int SET_DEGENERATE = 1;
   localparam int SET_SEGMENTS   = 2;
   localparam int SET_CONFIG     = 3;
-  localparam string SET_NAME [NUM_SETS] = '{"workload", "degenerate", "segments", "config"};
+  localparam int SET_CLIPPED    = 4;
+  localparam string SET_NAME [NUM_SETS] = '{"workload", "degenerate", "segments", "config", "clipped"};
 
   localparam int MAX_SHOTS      = 48;
   localparam int BEATS_PER_SHOT = 256;
   localparam int WORDS_PER_SHOT = 80;   // expect.hex lines per shot
   localparam int CFG_PER_SHOT   = 8;    // config.hex lines per shot
+  localparam logic [11:0] FULL_SCALE = 12'hFFF;
 
   // SHOT STATES IN THE SCOREBOARD
   localparam int ST_ACCEPTED = 0;   // accepted for certain
diff --git a/tb/kampala_fwc_tb.sv b/tb/kampala_fwc_tb.sv
index 11adfba..4619a69 100644
--- a/tb/kampala_fwc_tb.sv
+++ b/tb/kampala_fwc_tb.sv
@@ -205,7 +205,7 @@ module kampala_fwc_tb;
   endfunction
 
   task automatic load_set(int set);
-    string base = {"tests/cases/", SET_NAME[set]};
+    string base = {CASES_DIR, SET_NAME[set]};
     int    lines;
     int    count;
 
@@ -256,8 +256,11 @@ module kampala_fwc_tb;
         continue;
       end
       for (int w = 0; w < windows; w++) begin
-        logic [63:0] first = expect_mem[set][s*WORDS_PER_SHOT + 2 + 12*w];
-        if (first[63:60] != 4'h2 || first[19:0] != 0) begin
+        logic [63:0] first  = expect_mem[set][s*WORDS_PER_SHOT + 2 + 12*w];
+        logic [63:0] result = expect_mem[set][s*WORDS_PER_SHOT + 2 + 12*w + 10];
+        logic [63:0] peak   = expect_mem[set][s*WORDS_PER_SHOT + 2 + 12*w + 11];
+        if (first[63:60] != 4'h2 || first[19:0] != 0 || result[8:0] != 0
+            || result[9] != (peak[63:52] == FULL_SCALE)) begin
           fail($sformatf("%s shot %0d window %0d: malformed record in expect.hex", base, s, w));
           continue;
         end
@@ -273,6 +276,14 @@ module kampala_fwc_tb;
     return int'(expect_mem[set][idx*WORDS_PER_SHOT][59:56]);
   endfunction
 
+  // Windows of a shot whose peak sample is at full scale
+  function automatic logic [5:0] saturated_windows(int set, int idx);
+    logic [5:0] mask = '0;
+    for (int w = 0; w < shot_windows(set, idx); w++)
+      mask[w] = expect_mem[set][idx*WORDS_PER_SHOT + 2 + 12*w + 11][63:52] == FULL_SCALE;
+    return mask;
+  endfunction
+
   function automatic logic [31:0] shot_config(int set, int idx, int reg_index);
     return config_mem[set][idx*CFG_PER_SHOT + reg_index] & CFG_MASK[reg_index];
   endfunction
@@ -295,6 +306,8 @@ module kampala_fwc_tb;
     int          fit;           // fit cycles, -1 while unknown
     int          records_done;
     bit          mismatch;
+    logic [5:0]  saturated;
+    longint      word10_edge [6];   // stream edge of each record's word 10, 0 until sent
   } shot_t;
 
   shot_t       shots [$];
@@ -308,6 +321,7 @@ module kampala_fwc_tb;
   longint      count_epoch    = 0;    // counters count events at later edges
   longint      prev_epoch     = 0;    // epoch before the last clear
   longint      clear_edge     = -100;
+  longint      saturation_epoch = 0;   // a SATURATION_SEEN set at this edge or earlier is gone
   int          count_delay    = -1;   // clk edges from a start beat to its count, -1 until measured
   bit          direct_reset   = 0;    // test_mode bypasses the reset synchronizers
   logic [31:0] cfg_model [NUM_CFG];
@@ -332,6 +346,10 @@ module kampala_fwc_tb;
   longint      last_write_edge  = -100;
   longint      last_read_edge   = -100;
   longint      last_start_edge  = -100;
+  longint      last_status_edge = -100;   // edge of the last STATUS read answered, and its value
+  logic [31:0] last_status_data = 0;
+  int          saturation_set_reads   = 0;   // STATUS reads in which bit 5 had to be 1
+  int          saturation_clear_reads = 0;   // and in which it had to be 0
 
   // Reset history, indexed by edge modulo 8; 0 means the port was low at that edge
   bit          rst_ring     [8];
@@ -543,6 +561,7 @@ module kampala_fwc_tb;
     end
     if (last !== (cur_word == total - 1))
       fail($sformatf("shot %0d word %0d of %0d: tlast is %b", shots[cur_shot].number, cur_word, total, last));
+    if (cur_word >= 2 && (cur_word - 2) % 12 == 10) shots[cur_shot].word10_edge[(cur_word - 2) / 12] = edge_no;
     if (cur_word >= 2 && (cur_word - 2) % 12 == 11) shots[cur_shot].records_done++;
 
     cur_word++;
@@ -597,6 +616,8 @@ module kampala_fwc_tb;
     shot.fit          = -1;
     shot.records_done = 0;
     shot.mismatch     = 0;
+    shot.saturated    = (adc_tag_set >= 0) ? saturated_windows(adc_tag_set, adc_tag_idx) : '0;
+    foreach (shot.word10_edge[w]) shot.word10_edge[w] = 0;
     last_start_edge   = edge_no;
 
     if (capture_shot >= 0) begin
@@ -697,6 +718,38 @@ module kampala_fwc_tb;
     return latest;
   endfunction
 
+  // Edges between which word 10 of record w of shot i goes into the FIFO. The record can't be
+  // written before its fit, and it is in the FIFO an edge before it leaves on the stream and by
+  // the edge that ends the shot's processing cycles. The latest edge is -1 while unknown.
+  function automatic longint word10_earliest(int i, int w);
+    return shots[i].acc_edge + 255 + least_fit(w + 1) - 8;
+  endfunction
+
+  function automatic longint word10_latest(int i, int w);
+    if (shots[i].word10_edge[w] > 0) return shots[i].word10_edge[w] - 1;
+    if (shots[i].proc >= 0) return shots[i].acc_edge + shots[i].proc;
+    return -1;
+  endfunction
+
+  function automatic read_expect_t expect_saturation(longint t, read_expect_t result);
+    bit certain = 0;
+    bit possible = 0;
+    foreach (shots[i]) begin
+      if (!is_live(i)) continue;
+      for (int w = 0; w < shots[i].windows; w++) begin
+        longint earliest = word10_earliest(i, w);
+        longint latest   = word10_latest(i, w);
+        if (!shots[i].saturated[w] || earliest > t || (latest >= 0 && latest <= saturation_epoch)) continue;
+        possible = 1;
+        if (shots[i].status == ST_ACCEPTED && earliest > saturation_epoch && latest >= 0 && latest <= t)
+          certain = 1;
+      end
+    end
+    if (certain) result.must_one |= SATURATION_SEEN;
+    if (!possible) result.must_zero |= SATURATION_SEEN;
+    return result;
+  endfunction
+
   function automatic read_expect_t expect_status(longint t, read_expect_t result);
     int  certain_busy = 0;
     int  possible_busy = 0;
@@ -704,8 +757,8 @@ module kampala_fwc_tb;
     bit  maybe_capturing = 0;
     bit  active = 0;
     result.kind      = 4;
-    result.high      = 32'h1F;
-    result.must_zero = 32'hFFFF_FFE0;
+    result.high      = STATUS_FIELDS;
+    result.must_zero = ~STATUS_FIELDS;
     foreach (shots[i]) begin
       if (!is_live(i) && !(shots[i].status == ST_CUT && shots[i].cut_edge > t - 8)) continue;
       if (shots[i].acc_edge > t) continue;
@@ -728,7 +781,7 @@ module kampala_fwc_tb;
     if (capturing) result.must_one = 32'h4;
     if (!maybe_capturing) result.must_zero |= 32'h4;
     if (!active && words_pending() == 0 && !m_axis_tvalid) result.must_zero |= 32'h1F;
-    return result;
+    return expect_saturation(t, result);
   endfunction
 
   function automatic read_expect_t expect_read(logic [11:0] addr, longint edge_no);
@@ -808,6 +861,10 @@ module kampala_fwc_tb;
 
   task automatic check_read(read_expect_t expected, logic [31:0] data, logic [1:0] resp);
     string where = $sformatf("read of %03h taken at edge %0d", expected.addr, expected.edge_no);
+    if ({expected.addr[11:2], 2'b00} == ADDR_STATUS) begin
+      last_status_edge = expected.edge_no;
+      last_status_data = data;
+    end
     if (resp !== expected.resp)
       fail($sformatf("%s: response %0d, expected %0d", where, resp, expected.resp));
     if ($isunknown(data)) begin
@@ -817,6 +874,8 @@ module kampala_fwc_tb;
     if (expected.kind == 4) begin
       int banks = int'(data[0]) + int'(data[1]);
       bit open_fate = 0;
+      if (expected.must_one & SATURATION_SEEN) saturation_set_reads++;
+      if (expected.must_zero & SATURATION_SEEN) saturation_clear_reads++;
       if ((data & expected.must_zero) != 0 || (data & expected.must_one) != expected.must_one
           || banks < expected.bank_min || banks > expected.bank_max)
         fail($sformatf("%s: STATUS %08h, must have %08h set, %08h clear and %0d..%0d banks", where, data,
@@ -949,7 +1008,10 @@ module kampala_fwc_tb;
       drain_from_edge = 0;
       drain_last_shot = -1;
     end
-    if (in_reset) count_epoch = edge_no;
+    if (in_reset) begin
+      count_epoch      = edge_no;
+      saturation_epoch = edge_no;
+    end
   endtask
 
   task automatic observe_axil(longint edge_no);
@@ -1029,6 +1091,7 @@ module kampala_fwc_tb;
           clear_edge  = edge_no;
           prev_epoch  = count_epoch;
           count_epoch = (count_delay < 0) ? edge_no : edge_no + 1 - count_delay;
+          saturation_epoch = edge_no + 1;
         end
       end
     end
@@ -1569,6 +1632,188 @@ module kampala_fwc_tb;
         end
   endtask
 
+  // SATURATION_SEEN
+  // Shot whose only saturated window is its last, with the fewest windows
+  task automatic saturated_shot(output int set, output int idx);
+    int best = 99;
+    set = -1;
+    idx = -1;
+    for (int s = 0; s < NUM_SETS; s++)
+      for (int i = 0; i < shot_count[s]; i++) begin
+        int windows = shot_windows(s, i);
+        if (windows >= 1 && saturated_windows(s, i) == 6'(1 << (windows - 1)) && windows < best) begin
+          best = windows;
+          set  = s;
+          idx  = i;
+        end
+      end
+    if (set < 0) fail("bench: no case shot has one saturated window, its last");
+  endtask
+
+  task automatic check_saturation(bit value, string when);
+    logic [31:0] status;
+    read_reg(ADDR_STATUS, status);
+    if (status[5] !== value)
+      fail($sformatf("STATUS %08h %s, SATURATION_SEEN %0d expected", status, when, value));
+  endtask
+
+  task automatic clear_counters();
+    write_reg(ADDR_COMMAND, 32'h1);
+    cycles(10);
+  endtask
+
+  function automatic bit is_cfg_edge(longint edge_no);
+    return edge_no % 2 == 1;
+  endfunction
+
+  // Earliest start edge from 30 cycles on that puts an edge at the given offset on cfg_clk
+  function automatic longint start_for_offset(longint offset);
+    longint start_edge = cycle + 30;
+    return is_cfg_edge(start_edge + offset) ? start_edge : start_edge + 1;
+  endfunction
+
+  // Requests taken at a given cfg_clk edge on an idle channel; each gives the edge that took it.
+  // The slave may hold its ready low for a while after the valid, so the first request of each
+  // kind learns how many clk edges lie between the two, and later ones are offered that much
+  // earlier.
+  int read_lead  = -1;
+  int write_lead = -1;
+
+  task automatic read_at_edge(logic [11:0] addr, longint edge_no, output logic [31:0] data,
+                              output longint taken);
+    longint offer = edge_no - ((read_lead < 0) ? 0 : read_lead);
+    if (!is_cfg_edge(edge_no) || cycle + 2 > offer)
+      fail($sformatf("bench: a read can't be taken at edge %0d", edge_no));
+    while (cycle + 2 < offer) @(negedge clk);
+    axil_phase = 0;
+    read_reg(addr, data);
+    axil_phase = -1;
+    taken = last_read_edge;
+    if (read_lead < 0) read_lead = int'(taken - offer);
+    else if (taken != edge_no)
+      fail($sformatf("bench: read of %03h taken at edge %0d, not %0d", addr, taken, edge_no));
+  endtask
+
+  task automatic write_at_edge(logic [11:0] addr, logic [31:0] data, longint edge_no, output longint taken);
+    longint offer = edge_no - ((write_lead < 0) ? 0 : write_lead);
+    if (!is_cfg_edge(edge_no) || cycle + 2 > offer)
+      fail($sformatf("bench: a write can't be taken at edge %0d", edge_no));
+    while (cycle + 2 < offer) @(negedge clk);
+    axil_phase = 0;
+    write_reg(addr, data, ORDER_TOGETHER);
+    axil_phase = -1;
+    taken = last_write_edge;
+    if (write_lead < 0) write_lead = int'(taken - offer);
+    else if (taken != edge_no)
+      fail($sformatf("bench: write of %03h taken at edge %0d, not %0d", addr, taken, edge_no));
+  endtask
+
+  // Learns both leads with requests that change nothing
+  task automatic learn_axil_leads();
+    logic [31:0] data;
+    longint      taken;
+    read_at_edge(ADDR_ID, start_for_offset(0), data, taken);
+    write_at_edge(ADDR_COMMAND, 32'h0, start_for_offset(0), taken);
+  endtask
+
+  // A shot from an idle block repeats its timing exactly, which the edge checks rely on
+  task automatic finish_timed_shot(int proc);
+    logic [31:0] shot_cycles;
+    wait_quiet();
+    read_reg(ADDR_LAST_SHOT_CYCLES, shot_cycles);
+    if (shot_cycles != proc)
+      fail($sformatf("bench: LAST_SHOT_CYCLES %0d, %0d in the first timed shot", shot_cycles, proc));
+  endtask
+
+  // Pins the set edge of SATURATION_SEEN from STATUS reads taken just before and after it, then
+  // lets COMMAND.CLEAR act from two edges before the set edge to three after it, each time in
+  // the same shot from an idle block. The saturated record is the shot's last, so with one fit
+  // lane its word 10 goes into the FIFO two edges before the edge that ends LAST_SHOT_CYCLES.
+  // The notes give no such order for two lanes, where the set edge is only reported.
+  task automatic check_saturation_edges();
+    int          set;
+    int          idx;
+    int          proc;
+    int          set_delay;
+    int          unseen_most = -1;
+    int          seen_least  = 32'h7FFF_FFFF;
+    int          sink_mode = tready_mode;
+    longint      start_edge;
+    logic [31:0] data;
+    string       outcomes = "";
+    bit          pattern_ok = 1;
+
+    saturated_shot(set, idx);
+    if (set < 0) return;
+    poll_on         = 0;
+    tready_mode     = READY_ALWAYS;
+    adc_gap_percent = 0;
+    wait (!rd_busy);
+    configure(set, idx);
+
+    // Set and cleared
+    learn_axil_leads();
+    clear_counters();
+    check_saturation(0, "after COMMAND.CLEAR");
+    send_shot(set, idx, BEATS_PER_SHOT, SYNC_EDGE, cycle + 30);
+    wait_quiet();
+    read_reg(ADDR_LAST_SHOT_CYCLES, data);
+    proc = int'(data);
+    check_saturation(1, $sformatf("after %s shot %0d", SET_NAME[set], idx));
+
+    // Set edge
+    for (int offset = -4; offset <= 2; offset++) begin
+      longint read_edge;
+      int     shown;   // last edge that the read shows, from the start edge
+      clear_counters();
+      start_edge = start_for_offset(proc - 1 + offset);
+      send_shot(set, idx, BEATS_PER_SHOT, SYNC_EDGE, start_edge);
+      read_at_edge(ADDR_STATUS, start_edge + proc - 1 + offset, data, read_edge);
+      shown = int'(read_edge - 1 - start_edge);
+      if (data[5]) seen_least = (shown < seen_least) ? shown : seen_least;
+      else unseen_most = (shown > unseen_most) ? shown : unseen_most;
+      finish_timed_shot(proc);
+    end
+    if (seen_least != unseen_most + 1) begin
+      fail($sformatf("SATURATION_SEEN set edge not pinned: clear in reads up to %0d and set from %0d edges after the start",
+                     unseen_most, seen_least));
+      set_delay = proc - 2;
+    end else begin
+      set_delay = seen_least;
+      $display("NOTE SATURATION_SEEN is set %0d clk edges after the start edge, %0d before the shot's last FIFO write",
+               set_delay, proc - set_delay);
+      if (fit_lanes == 1 && set_delay != proc - 2)
+        fail($sformatf("SATURATION_SEEN set %0d edges before the shot's last FIFO write, at word 10 it is 2",
+                       proc - set_delay));
+    end
+
+    // Clear edge against the set edge: lost up to a clear at the set edge, kept from one before
+    for (int lead = -2; lead <= 3; lead++) begin
+      longint write_edge;
+      int     actual;
+      bit     kept;
+      clear_counters();
+      start_edge = start_for_offset(set_delay - lead - 1);
+      send_shot(set, idx, BEATS_PER_SHOT, SYNC_EDGE, start_edge);
+      write_at_edge(ADDR_COMMAND, 32'h1, start_edge + set_delay - lead - 1, write_edge);
+      actual = int'(start_edge + set_delay - write_edge - 1);
+      finish_timed_shot(proc);
+      read_reg(ADDR_STATUS, data);
+      kept = data[5];
+      outcomes = {outcomes, $sformatf(" %0d:%s", actual, kept ? "kept" : "lost")};
+      if (actual != lead || kept != (lead >= 1)) pattern_ok = 0;
+    end
+    if (!pattern_ok)
+      fail($sformatf("SATURATION_SEEN against COMMAND.CLEAR acting N edges before the set edge:%s; lost up to 0 expected",
+                     outcomes));
+    else
+      $display("NOTE SATURATION_SEEN against COMMAND.CLEAR acting N edges before the set edge:%s", outcomes);
+
+    // Counters again exact for the checks that follow
+    clear_counters();
+    tready_mode = sink_mode;
+  endtask
+
   task automatic test_workload();
     logic [31:0] fit_latency;
     logic [31:0] fit_cycles;
@@ -1722,6 +1967,32 @@ module kampala_fwc_tb;
       fail($sformatf("%0d of %0d %s shots arrived", shots_delivered, shot_count[set], SET_NAME[set]));
   endtask
 
+  // The degenerate set, then the clipped set shot by shot, each after a counter clear, so that
+  // SATURATION_SEEN shows whether that shot has a window at full scale
+  task automatic test_degenerate();
+    int count = shot_count[SET_CLIPPED];
+    int saturated = 0;
+    int delivered;
+
+    run_set(SET_DEGENERATE);
+    delivered  = shots_delivered;
+    max_cycles = cycle + 20000 + count * 4500;
+    for (int k = 0; k < count; k++) begin
+      bit expected = saturated_windows(SET_CLIPPED, k) != 0;
+      clear_counters();
+      configure(SET_CLIPPED, k);
+      send_shot(SET_CLIPPED, k);
+      wait_quiet();
+      check_saturation(expected, $sformatf("after clipped shot %0d", k));
+      saturated += expected;
+    end
+    read_all_status();
+    if (shots_delivered - delivered != count)
+      fail($sformatf("%0d of %0d clipped shots arrived", shots_delivered - delivered, count));
+    if (saturated == 0) fail("bench: no clipped shot has a window at full scale");
+    $display("NOTE %0d of %0d clipped shots have a window at full scale", saturated, count);
+  endtask
+
   task automatic test_config();
     int count = shot_count[SET_CONFIG];
     int overlapped = 0;
@@ -1869,12 +2140,14 @@ module kampala_fwc_tb;
     axil_write(ADDR_COMMAND, 32'hFFFF_FFFE, 4'hF, ORDER_RANDOM, resp, ok);
     expect_reg(ADDR_SHOT_STARTS, starts);
     expect_reg(ADDR_SHOTS_DROPPED, dropped);
+    check_saturation(1, "after writes that must not clear");
 
     // Count edge of a start, then a clear against starts at exact edges
     measure_count_delay();
     if (count_delay >= 0) check_clear_edge();
     send_shot(SET_WORKLOAD, 9);
     wait_quiet();
+    check_saturation_edges();
     poll_on = 1;
 
     // COMMAND.CLEAR driven in either clk cycle of a cfg_clk period, also after a core reset
@@ -2039,6 +2312,70 @@ module kampala_fwc_tb;
     wait_quiet();
     read_all_registers();
     if (clk_reset_entries != 3) fail($sformatf("bench: %0d core resets seen, 3 expected", clk_reset_entries));
+    reset_core_saturated();
+  endtask
+
+  // rst_n alone with SATURATION_SEEN set, during a capture and during a fit, released in either
+  // cfg_clk phase. STATUS is read in the reset and at the first cfg_clk edge out of it, and a
+  // saturated shot starts at the first clk edge out of it.
+  task automatic reset_core_saturated();
+    int          set;
+    int          idx;
+    int          entries = clk_reset_entries;
+    longint      reset_edge;
+    longint      exit_edge;
+    longint      read_edge;
+    longint      release_cycle;
+    logic [31:0] data;
+
+    saturated_shot(set, idx);
+    if (set < 0) return;
+    max_cycles = cycle + 20000;
+    poll_on    = 0;
+    wait (!rd_busy);
+    learn_axil_leads();
+    configure(set, idx);
+    for (int phase = 0; phase < 2; phase++) begin
+      send_shot(set, idx);
+      wait_quiet();
+      check_saturation(1, "before the core reset");
+
+      send_shot(set, idx);
+      if (phase == 0) begin
+        while (capture_shot < 0 || capture_beats < 100) @(negedge clk);
+      end else begin
+        wait_capture_done();
+        cycles(rand_range(50, 300));
+      end
+      rst_n      = 0;
+      reset_edge = cycle;
+      cycles(4);
+      read_reg(ADDR_STATUS, data);
+      if (!clk_in_reset(last_read_edge - 1)) fail("bench: STATUS read not taken in the core reset");
+      else if (data !== 0) fail($sformatf("STATUS %08h read in a core reset", data));
+      wait_adc_idle();
+      while (cycle < reset_edge + 8) @(negedge clk);
+
+      // The read is offered before the release, so that it can be taken at the first edge after
+      release_cycle = cycle + 4 + ((cycle + 4) % 2 != phase);
+      exit_edge     = release_cycle + 3;
+      send_shot(set, idx, BEATS_PER_SHOT, SYNC_EDGE, exit_edge);
+      fork
+        begin
+          while (cycle < release_cycle) @(negedge clk);
+          rst_n = 1;
+        end
+        read_at_edge(ADDR_STATUS, is_cfg_edge(exit_edge) ? exit_edge : exit_edge + 1, data, read_edge);
+      join
+      if (data[5] !== 1'b0) fail($sformatf("STATUS %08h at the first cfg_clk edge out of a core reset", data));
+      wait_quiet();
+      if (shots.size() != 1 || shots[0].acc_edge != exit_edge || !shots[0].delivered)
+        fail("the saturated shot started as the core reset ended was not sent");
+      check_saturation(1, "after the saturated shot started as the core reset ended");
+    end
+    if (clk_reset_entries != entries + 2)
+      fail($sformatf("bench: %0d core resets seen, 2 expected", clk_reset_entries - entries));
+    read_all_status();
   endtask
 
   task automatic test_reset_cfg();
@@ -2055,6 +2392,7 @@ module kampala_fwc_tb;
       int base = 3 * variant;
       int entries = cfg_reset_entries;
       int starts_before;
+      if (variant > 0) check_saturation(1, "before the cfg_clk reset");
       configure(SET_WORKLOAD, base);
       send_shot(SET_WORKLOAD, base);
       wait_capture_done();
@@ -2102,9 +2440,10 @@ module kampala_fwc_tb;
       endcase
       do @(negedge clk); while (cfg_clk != variant[0]);
       cfg_rst_n = 0;
-      // Requests held through the reset must not be taken before it ends
+      // Requests held through the reset must not be taken before it ends. The second variant
+      // reads STATUS, whose SATURATION_SEEN the cfg_clk reset must leave set.
       s_axil_arvalid = 1;
-      s_axil_araddr  = ADDR_CTRL;
+      s_axil_araddr  = (variant == 1) ? ADDR_STATUS : ADDR_CTRL;
       cycles(8 + variant);
       cfg_rst_n = 1;
       s_axil_rready = 1;
@@ -2141,6 +2480,9 @@ module kampala_fwc_tb;
       end
       wr_busy = 0;
       rd_busy = 0;
+      if (variant == 1 && (last_status_edge != last_read_edge || last_status_data[5] !== 1'b1))
+        fail($sformatf("STATUS %08h read at edge %0d after the cfg_clk reset, SATURATION_SEEN 1 expected",
+                       last_status_data, last_status_edge));
 
       // Configuration back at reset values, ENABLE at 0, counters kept
       read_all_registers();
@@ -2430,7 +2772,7 @@ module kampala_fwc_tb;
       "workload":   test_workload();
       "stream":     test_stream();
       "axil":       test_axil();
-      "degenerate": run_set(SET_DEGENERATE);
+      "degenerate": test_degenerate();
       "segments":   run_set(SET_SEGMENTS);
       "config":     test_config();
       "counters":   test_counters();
@@ -2471,8 +2813,9 @@ module kampala_fwc_tb;
   task automatic finish_run();
     if (run_done) return;
     run_done = 1;
-    $display("RESULT test=%s cycles=%0d shots=%0d words=%0d drain_cycles=%0d errors=%0d", test_name, cycle,
-             shots_delivered, words_received, drain_ready_cycles, errors);
+    $display("RESULT test=%s cycles=%0d shots=%0d words=%0d drain_cycles=%0d saturation_reads=%0d/%0d errors=%0d",
+             test_name, cycle, shots_delivered, words_received, drain_ready_cycles, saturation_set_reads,
+             saturation_clear_reads, errors);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
