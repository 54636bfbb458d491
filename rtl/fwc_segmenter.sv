// Segmenter: rereads a shot beat by beat and builds its window table from the samples above the threshold.
module fwc_segmenter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONTROL
  input  logic        start,
  input  logic [15:0] threshold,
  input  logic [3:0]  guard,
  output logic        done,
  output logic [2:0]  windows,
  output logic        overflow,

  // BANK READS
  output logic        read,
  output logic [7:0]  read_address,
  output logic        read_hold,
  input  logic [95:0] read_data,

  // WINDOW TABLE
  output logic        window_write,
  output logic [2:0]  window_slot,
  output logic [10:0] window_start,
  output logic [11:0] window_peak,
  output logic [5:0]  window_peak_pos
);

  // Items 0 to 255 are the beats of the shot. Item 256 carries no samples and
  // closes a region that reaches the last sample. It also leaves the marks and
  // the open region at zero for the next shot.
  localparam logic [8:0]  LAST_ITEM   = 9'd256;
  localparam logic [7:0]  CLAMP_BEAT  = 8'd250;
  localparam logic [10:0] CLAMP_START = 11'd2000;

  typedef struct packed {
    logic [11:0] value;
    logic [2:0]  lane;
  } peak_t;

  // Segmented running maximum: a later element wins only when strictly larger,
  // and a segment start in the later element cuts off the earlier one.
  typedef struct packed {
    peak_t      peak;
    logic       started;
    logic [2:0] start_lane;
  } scan_t;

  function automatic peak_t larger(peak_t earlier, peak_t later);
    larger = (later.value > earlier.value) ? later : earlier;
  endfunction

  function automatic scan_t merge(scan_t earlier, scan_t later);
    if (later.started) begin
      merge = later;
    end else begin
      merge.peak       = larger(earlier.peak, later.peak);
      merge.started    = earlier.started;
      merge.start_lane = earlier.start_lane;
    end
  endfunction

  logic advance;

  assign advance = ~read_hold;

  // ISSUE
  logic       issuing;
  logic [8:0] issue_item;

  assign read         = issuing & advance & ~issue_item[8];
  assign read_address = issue_item[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      issue_item <= 9'd0;
    end else if (start) begin
      issuing    <= 1'b1;
      issue_item <= 9'd0;
    end else if (issuing && advance) begin
      issue_item <= issue_item + 9'd1;
      issuing    <= (issue_item != LAST_ITEM);
    end
  end

  // READ LATENCY
  logic       request_valid;
  logic [8:0] request_item;
  logic       data_valid;
  logic [8:0] data_item;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_item  <= 9'd0;
      data_valid    <= 1'b0;
      data_item     <= 9'd0;
    end else if (advance) begin
      request_valid <= issuing;
      request_item  <= issue_item;
      data_valid    <= request_valid;
      data_item     <= request_item;
    end
  end

  // MARKS
  // 16 * x > threshold is x > threshold / 16 for integer x.
  logic [7:0] data_marks;

  for (genvar lane = 0; lane < 8; lane++) begin : g_mark
    assign data_marks[lane] = ~data_item[8] & (read_data[12*lane +: 12] > threshold[15:4]);
  end

  logic        mark_valid;
  logic [8:0]  mark_item;
  logic [7:0]  mark_current;
  logic [7:0]  mark_previous;
  logic        mark_clk;
  logic [95:0] mark_samples;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid    <= 1'b0;
      mark_item     <= 9'd0;
      mark_current  <= 8'd0;
      mark_previous <= 8'd0;
    end else if (advance) begin
      mark_valid <= data_valid;
      if (data_valid) begin
        mark_item     <= data_item;
        mark_current  <= data_marks;
        mark_previous <= mark_current;
      end
    end
  end

  fwc_clock_gate u_mark_gate (
    .clk       (clk),
    .enable    (advance & data_valid),
    .scan_en   (scan_en),
    .gated_clk (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    mark_samples <= read_data;
  end

  // REGIONS
  // A sample is in a region when a mark lies within G samples of it. The next
  // beat's marks come straight from the read register, one item behind.
  logic [8:1]  guard_reach;
  logic [23:0] mark_line;
  logic [7:0]  region_now;

  for (genvar distance = 1; distance <= 8; distance++) begin : g_reach
    assign guard_reach[distance] = (guard >= 4'(distance));
  end

  assign mark_line = {data_marks, mark_current, mark_previous};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      region_now[lane] = mark_line[8 + lane];
      for (int distance = 1; distance <= 8; distance++) begin
        region_now[lane] = region_now[lane]
                         | (guard_reach[distance] & (mark_line[8 + lane - distance] | mark_line[8 + lane + distance]));
      end
    end
    if (mark_item[8]) begin
      region_now = 8'd0;
    end
  end

  logic        region_valid;
  logic [8:0]  region_item;
  logic [7:0]  region;
  logic        region_clk;
  logic [95:0] region_samples;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_valid <= 1'b0;
      region_item  <= 9'd0;
      region       <= 8'd0;
    end else if (advance) begin
      region_valid <= mark_valid;
      if (mark_valid) begin
        region_item <= mark_item;
        region      <= region_now;
      end
    end
  end

  fwc_clock_gate u_region_gate (
    .clk       (clk),
    .enable    (advance & mark_valid),
    .scan_en   (scan_en),
    .gated_clk (region_clk)
  );

  always_ff @(posedge region_clk) begin
    region_samples <= mark_samples;
  end

  // EVENTS
  // Windows of a region start every 48 samples, which is six beats at the lane
  // of the region start. A window ends at lane p; p = -1 is lane 7 of the
  // previous beat, so event bit j stands for p = j - 1.
  logic        region_before;
  logic [10:0] window_first;
  logic [2:0]  window_beats;
  logic [7:0]  run;
  logic [7:0]  region_starts;
  logic [7:0]  boundaries;
  logic [7:0]  window_starts;
  logic [7:0]  ends;
  logic [7:0]  first_end;
  logic        last_start_found;
  logic [2:0]  last_start;
  logic        window_over;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      run[lane]           = region_before & (&(region | (8'hFF << (lane + 1))));
      region_starts[lane] = region[lane] & ~((lane == 0) ? region_before : region[(lane + 7) % 8]);
      boundaries[lane]    = run[lane] & (window_beats == 3'd6) & (window_first[2:0] == 3'(lane));
    end

    ends[0]      = (region_before & ~region[0]) | boundaries[0];
    first_end[0] = region_before & ~region[0];
    for (int index = 1; index < 8; index++) begin
      ends[index]      = (region[index - 1] & ~region[index]) | boundaries[index];
      first_end[index] = run[index - 1] & ~region[index];
    end
  end

  assign window_starts = region_starts | boundaries;
  assign window_over   = (window_first > CLAMP_START);

  always_comb begin
    last_start_found = 1'b0;
    last_start       = 3'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (window_starts[lane]) begin
        last_start_found = 1'b1;
        last_start       = 3'(lane);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_before <= 1'b0;
      window_first  <= 11'd0;
      window_beats  <= 3'd0;
    end else if (advance && region_valid) begin
      region_before <= region[7];
      if (last_start_found) begin
        window_first <= {region_item[7:0], last_start};
        window_beats <= 3'd1;
      end else if (window_beats != 3'd6) begin
        window_beats <= window_beats + 3'd1;
      end
    end
  end

  // SCAN, FIRST TWO LEVELS
  // The A scan restarts at every window start. The B maximum covers the run
  // open since the previous beat and serves the window clamped to start 2000.
  scan_t [7:0] scan_input;
  scan_t [7:0] scan_one;
  scan_t [7:0] scan_two;
  peak_t [7:0] run_input;
  peak_t [3:0] run_one;
  peak_t [1:0] run_two;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      scan_input[lane].peak.value = region_samples[12*lane +: 12];
      scan_input[lane].peak.lane  = 3'(lane);
      scan_input[lane].started    = window_starts[lane];
      scan_input[lane].start_lane = 3'(lane);
      run_input[lane].value       = run[lane] ? region_samples[12*lane +: 12] : 12'd0;
      run_input[lane].lane        = 3'(lane);
    end
    for (int lane = 0; lane < 8; lane++) begin
      scan_one[lane] = (lane >= 1) ? merge(scan_input[lane - 1], scan_input[lane]) : scan_input[lane];
    end
    for (int lane = 0; lane < 8; lane++) begin
      scan_two[lane] = (lane >= 2) ? merge(scan_one[lane - 2], scan_one[lane]) : scan_one[lane];
    end
    for (int pair = 0; pair < 4; pair++) begin
      run_one[pair] = larger(run_input[2*pair], run_input[2*pair + 1]);
    end
    for (int pair = 0; pair < 2; pair++) begin
      run_two[pair] = larger(run_one[2*pair], run_one[2*pair + 1]);
    end
  end

  logic        scan_valid;
  logic [8:0]  scan_item;
  logic [7:0]  scan_ends;
  logic [7:0]  scan_first_end;
  logic        scan_region_start;
  logic [10:0] scan_window_first;
  logic        scan_window_over;
  logic        scan_clk;
  scan_t [7:0] scan_partial;
  peak_t [1:0] run_partial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      scan_item  <= 9'd0;
      scan_ends  <= 8'd0;
    end else if (advance) begin
      scan_valid <= region_valid;
      if (region_valid) begin
        scan_item <= region_item;
        scan_ends <= ends;
      end
    end
  end

  fwc_clock_gate u_scan_gate (
    .clk       (clk),
    .enable    (advance & region_valid),
    .scan_en   (scan_en),
    .gated_clk (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_first_end    <= first_end;
    scan_region_start <= |region_starts;
    scan_window_first <= window_first;
    scan_window_over  <= window_over;
    scan_partial      <= scan_two;
    run_partial       <= run_two;
  end

  // SCAN, LAST LEVEL AND CARRIES
  // The carries hold each maximum up to the end of the previous beat. Peak
  // positions are at most 47 from the window start, so sample indices are kept
  // modulo 64.
  typedef struct packed {
    logic [11:0] value;
    logic        from_carry;
    logic        from_run;
    logic [2:0]  peak_lane;
    logic        start_in_beat;
    logic [2:0]  start_lane;
    logic        clamped;
  } entry_t;

  scan_t [7:0] scan_full;
  peak_t       run_full;
  logic [11:0] carry_value;
  logic [5:0]  carry_index;
  logic [11:0] run_carry_value;
  logic [5:0]  run_carry_index;
  logic        clamp_beat;
  logic        after_clamp_beat;
  logic        run_take_carry;
  logic [11:0] run_value;
  entry_t [7:0] entry;
  logic [7:0]  take_carry;
  logic [11:0] next_carry_value;
  logic [5:0]  next_carry_index;
  logic [11:0] next_run_carry_value;
  logic [5:0]  next_run_carry_index;

  assign clamp_beat       = (scan_item[7:0] == CLAMP_BEAT);
  assign after_clamp_beat = (scan_item[7:0] > CLAMP_BEAT);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      scan_full[lane] = (lane >= 4) ? merge(scan_partial[lane - 4], scan_partial[lane]) : scan_partial[lane];
      take_carry[lane] = ~scan_full[lane].started & ~(scan_full[lane].peak.value > carry_value);
    end
    run_full = larger(run_partial[0], run_partial[1]);

    // The run restarts at sample 2000, the first sample of beat 250.
    run_take_carry = ~clamp_beat & ~(run_full.value > run_carry_value);
    run_value      = run_take_carry ? run_carry_value : run_full.value;

    entry[0].value         = scan_window_over ? run_carry_value : carry_value;
    entry[0].from_carry    = 1'b1;
    entry[0].from_run      = scan_window_over;
    entry[0].peak_lane     = 3'd0;
    entry[0].start_in_beat = 1'b0;
    entry[0].start_lane    = 3'd0;
    entry[0].clamped       = scan_window_over;

    for (int index = 1; index < 8; index++) begin
      entry[index].start_in_beat = scan_full[index - 1].started;
      entry[index].start_lane    = scan_full[index - 1].start_lane;
      if (scan_full[index - 1].started) begin
        entry[index].clamped = after_clamp_beat | (clamp_beat & (scan_full[index - 1].start_lane != 3'd0));
      end else begin
        entry[index].clamped = scan_window_over;
      end
      if (entry[index].clamped && scan_first_end[index]) begin
        entry[index].value      = run_value;
        entry[index].from_carry = run_take_carry;
        entry[index].from_run   = 1'b1;
        entry[index].peak_lane  = run_full.lane;
      end else begin
        entry[index].value      = take_carry[index - 1] ? carry_value : scan_full[index - 1].peak.value;
        entry[index].from_carry = take_carry[index - 1];
        entry[index].from_run   = 1'b0;
        entry[index].peak_lane  = scan_full[index - 1].peak.lane;
      end
    end

    next_carry_value = take_carry[7] ? carry_value : scan_full[7].peak.value;
    next_carry_index = take_carry[7] ? carry_index : {scan_item[2:0], scan_full[7].peak.lane};

    // A region that started in this beat and stays open has no boundary yet,
    // so its B maximum equals the A maximum at lane 7.
    if (scan_region_start) begin
      next_run_carry_value = scan_full[7].peak.value;
      next_run_carry_index = {scan_item[2:0], scan_full[7].peak.lane};
    end else begin
      next_run_carry_value = run_value;
      next_run_carry_index = run_take_carry ? run_carry_index : {scan_item[2:0], run_full.lane};
    end
  end

  logic carry_clk;

  fwc_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (advance & scan_valid),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_value     <= next_carry_value;
    carry_index     <= next_carry_index;
    run_carry_value <= next_run_carry_value;
    run_carry_index <= next_run_carry_index;
  end

  // WINDOW SELECTION
  // The first five windows are written one per cycle; after that only the
  // latest window of a beat is written, to slot 5. The reads hold while a beat
  // still has windows for slots 0 to 4.
  logic         pick_valid;
  logic [8:0]   pick_item;
  logic [7:0]   pick_ends;
  logic [2:0]   pick_count;
  logic         pick_clk;
  entry_t [7:0] pick_entry;
  logic [10:0]  pick_window_first;
  logic [5:0]   pick_carry_index;
  logic [5:0]   pick_run_carry_index;

  logic         filling;
  logic [7:0]   lowest;
  logic [7:0]   highest;
  logic [7:0]   chosen;
  logic [7:0]   remaining;
  logic [3:0]   end_count;
  logic [3:0]   count_sum;
  logic [2:0]   next_count;
  logic         pick_done;
  entry_t       selected;
  logic [5:0]   selected_index;
  logic [10:0]  selected_start;

  assign filling = (pick_count < 3'd5);
  assign lowest  = pick_ends & (~pick_ends + 8'd1);

  always_comb begin
    highest   = 8'd0;
    end_count = 4'd0;
    for (int index = 0; index < 8; index++) begin
      if (pick_ends[index]) begin
        highest = 8'd1 << index;
      end
      end_count = end_count + 4'(pick_ends[index]);
    end
  end

  assign chosen    = filling ? lowest : highest;
  assign remaining = filling ? (pick_ends & ~lowest) : 8'd0;
  assign read_hold = pick_valid & (remaining != 8'd0);
  assign count_sum = {1'b0, pick_count} + (filling ? 4'(|pick_ends) : end_count);
  assign next_count = (count_sum > 4'd7) ? 3'd7 : count_sum[2:0];
  assign pick_done  = pick_valid & pick_item[8] & ~read_hold;

  always_comb begin
    selected = '0;
    for (int index = 0; index < 8; index++) begin
      if (chosen[index]) begin
        selected = selected | pick_entry[index];
      end
    end
  end

  always_comb begin
    if (!selected.from_carry) begin
      selected_index = {pick_item[2:0], selected.peak_lane};
    end else if (selected.from_run) begin
      selected_index = pick_run_carry_index;
    end else begin
      selected_index = pick_carry_index;
    end

    if (selected.clamped) begin
      selected_start = CLAMP_START;
    end else if (selected.start_in_beat) begin
      selected_start = {pick_item[7:0], selected.start_lane};
    end else begin
      selected_start = pick_window_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_item  <= 9'd0;
      pick_ends  <= 8'd0;
      pick_count <= 3'd0;
    end else begin
      if (start) begin
        pick_count <= 3'd0;
      end else if (pick_valid) begin
        pick_count <= next_count;
      end
      if (advance) begin
        pick_valid <= scan_valid;
        if (scan_valid) begin
          pick_item <= scan_item;
          pick_ends <= scan_ends;
        end
      end else begin
        pick_ends <= remaining;
      end
    end
  end

  fwc_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (advance & scan_valid),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_entry           <= entry;
    pick_window_first    <= scan_window_first;
    pick_carry_index     <= carry_index;
    pick_run_carry_index <= run_carry_index;
  end

  // TABLE WRITE
  logic write_clk;

  fwc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (pick_valid & (|pick_ends)),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    window_slot     <= filling ? pick_count : 3'd5;
    window_start    <= selected_start;
    window_peak     <= selected.value;
    window_peak_pos <= selected_index - selected_start[5:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_write <= 1'b0;
      done         <= 1'b0;
    end else begin
      window_write <= pick_valid & (|pick_ends);
      done         <= pick_done;
    end
  end

  assign windows  = (pick_count > 3'd6) ? 3'd6 : pick_count;
  assign overflow = (pick_count == 3'd7);

endmodule
