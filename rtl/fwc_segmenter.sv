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
    peak_t peak;
    logic  started;
  } scan_t;

  function automatic peak_t larger(peak_t earlier, peak_t later);
    larger = (later.value > earlier.value) ? later : earlier;
  endfunction

  function automatic scan_t merge(scan_t earlier, scan_t later);
    if (later.started) begin
      merge = later;
    end else begin
      merge.peak    = larger(earlier.peak, later.peak);
      merge.started = earlier.started;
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
  logic [7:1]  first_end;
  logic        last_start_found;
  logic [2:0]  last_start;
  logic        window_over;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      run[lane]           = region_before & (&(region | (8'hFF << (lane + 1))));
      region_starts[lane] = region[lane] & ~((lane == 0) ? region_before : region[(lane + 7) % 8]);
      boundaries[lane]    = run[lane] & (window_beats == 3'd6) & (window_first[2:0] == 3'(lane));
    end

    ends[0] = (region_before & ~region[0]) | boundaries[0];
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

  // SCAN WITHIN HALF BEATS
  // The A scan restarts at every window start. It runs over lanes 0 to 3 and
  // 4 to 7 here and joins the halves in the next stage. The B maximum covers
  // the run open since the previous beat and serves the window clamped to
  // start 2000. Only the lane bits that can vary are registered.
  typedef struct packed {
    logic [3:0][11:0] value;
    logic             peak_one;
    logic [1:0]       peak_two;
    logic [1:0]       peak_three;
  } half_t;

  scan_t [7:0] scan_input;
  scan_t [7:0] scan_half;
  half_t [1:0] half_now;
  peak_t [7:0] run_input;
  peak_t [3:0] run_pair;
  peak_t [1:0] run_half;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      scan_input[lane].peak.value = region_samples[12*lane +: 12];
      scan_input[lane].peak.lane  = 3'(lane);
      scan_input[lane].started    = window_starts[lane];
      run_input[lane].value       = run[lane] ? region_samples[12*lane +: 12] : 12'd0;
      run_input[lane].lane        = 3'(lane);
    end
    for (int half = 0; half < 2; half++) begin
      scan_half[4*half]     = scan_input[4*half];
      scan_half[4*half + 1] = merge(scan_input[4*half], scan_input[4*half + 1]);
      scan_half[4*half + 2] = merge(scan_half[4*half + 1], scan_input[4*half + 2]);
      scan_half[4*half + 3] = merge(scan_half[4*half + 1], merge(scan_input[4*half + 2], scan_input[4*half + 3]));
      for (int lane = 0; lane < 4; lane++) begin
        half_now[half].value[lane] = scan_half[4*half + lane].peak.value;
      end
      half_now[half].peak_one   = scan_half[4*half + 1].peak.lane[0];
      half_now[half].peak_two   = scan_half[4*half + 2].peak.lane[1:0];
      half_now[half].peak_three = scan_half[4*half + 3].peak.lane[1:0];
    end
    for (int pair = 0; pair < 4; pair++) begin
      run_pair[pair] = larger(run_input[2*pair], run_input[2*pair + 1]);
    end
    for (int half = 0; half < 2; half++) begin
      run_half[half] = larger(run_pair[2*half], run_pair[2*half + 1]);
    end
  end

  logic        scan_valid;
  logic [8:0]  scan_item;
  logic [7:0]  scan_ends;
  logic        scan_clk;
  logic [7:0]  scan_starts;
  logic [7:1]  scan_first_end;
  logic        scan_region_start;
  logic [10:0] scan_window_first;
  logic        scan_window_over;
  half_t [1:0] scan_halves;
  logic [1:0][11:0] scan_run_value;
  logic [1:0][1:0]  scan_run_lane;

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
    scan_starts       <= window_starts;
    scan_first_end    <= first_end;
    scan_region_start <= |region_starts;
    scan_window_first <= window_first;
    scan_window_over  <= window_over;
    scan_halves       <= half_now;
    for (int half = 0; half < 2; half++) begin
      scan_run_value[half] <= run_half[half].value;
      scan_run_lane[half]  <= run_half[half].lane[1:0];
    end
  end

  // SCAN JOIN AND CARRIES
  // The carries hold each maximum up to the end of the previous beat. Peak
  // positions are at most 47 from the window start, so sample indices are kept
  // modulo 64.
  typedef struct packed {
    logic [11:0] value;
    logic        from_carry;
    logic        from_run;
    logic        clamped;
  } entry_t;

  scan_t [7:0] scan_full;
  peak_t       run_full;
  logic [7:0]  started;
  logic [11:0] carry_value;
  logic [5:0]  carry_index;
  logic [11:0] run_carry_value;
  logic [5:0]  run_carry_index;
  logic        clamp_beat;
  logic        after_clamp_beat;
  logic        run_take_carry;
  logic [11:0] run_value;
  entry_t [6:0] entry;
  logic [6:0][2:0] entry_lane;
  logic [7:0]  take_carry;
  logic [11:0] next_carry_value;
  logic [5:0]  next_carry_index;
  logic [11:0] next_run_carry_value;
  logic [5:0]  next_run_carry_index;

  assign clamp_beat       = (scan_item[7:0] == CLAMP_BEAT);
  assign after_clamp_beat = (scan_item[7:0] > CLAMP_BEAT);

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      scan_full[4*half].peak.lane     = 3'(4*half);
      scan_full[4*half + 1].peak.lane = {1'(half), 1'b0, scan_halves[half].peak_one};
      scan_full[4*half + 2].peak.lane = {1'(half), scan_halves[half].peak_two};
      scan_full[4*half + 3].peak.lane = {1'(half), scan_halves[half].peak_three};
      for (int lane = 0; lane < 4; lane++) begin
        scan_full[4*half + lane].peak.value = scan_halves[half].value[lane];
        scan_full[4*half + lane].started    = |(scan_starts[4*half +: 4] & ~(4'hF << (lane + 1)));
      end
    end
    for (int lane = 4; lane < 8; lane++) begin
      scan_full[lane] = merge(scan_full[3], scan_full[lane]);
    end

    for (int lane = 0; lane < 8; lane++) begin
      started[lane]    = |(scan_starts & ~(8'hFF << (lane + 1)));
      take_carry[lane] = ~started[lane] & ~(scan_full[lane].peak.value > carry_value);
    end

    run_full.value = scan_run_value[0];
    run_full.lane  = {1'b0, scan_run_lane[0]};
    if (scan_run_value[1] > scan_run_value[0]) begin
      run_full.value = scan_run_value[1];
      run_full.lane  = {1'b1, scan_run_lane[1]};
    end

    // The run restarts at sample 2000, the first sample of beat 250.
    run_take_carry = ~clamp_beat & ~(run_full.value > run_carry_value);
    run_value      = run_take_carry ? run_carry_value : run_full.value;

    // Entry p is the window that ends at lane p of this beat.
    for (int lane = 0; lane < 7; lane++) begin
      if (started[lane]) begin
        entry[lane].clamped = after_clamp_beat | (clamp_beat & (|(scan_starts[7:1] & ~(7'h7F << lane))));
      end else begin
        entry[lane].clamped = scan_window_over;
      end
      if (entry[lane].clamped && scan_first_end[lane + 1]) begin
        entry[lane].value      = run_value;
        entry[lane].from_carry = run_take_carry;
        entry[lane].from_run   = 1'b1;
        entry_lane[lane]       = run_full.lane;
      end else begin
        entry[lane].value      = take_carry[lane] ? carry_value : scan_full[lane].peak.value;
        entry[lane].from_carry = take_carry[lane];
        entry[lane].from_run   = 1'b0;
        entry_lane[lane]       = scan_full[lane].peak.lane;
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
  // still has windows for slots 0 to 4, which adds at most four cycles to a
  // shot. Event bit 0 is the window that ended with the previous beat, bit
  // p + 1 the one that ends at lane p.
  logic         pick_valid;
  logic [8:0]   pick_item;
  logic [7:0]   pick_ends;
  logic [2:0]   pick_count;
  logic         pick_clk;
  logic [11:0]  pick_carried_value;
  logic         pick_carried_from_run;
  entry_t [6:0] pick_entry;
  logic         pick_lane_1;
  logic [1:0]   pick_lane_2;
  logic [1:0]   pick_lane_3;
  logic [2:0]   pick_lane_4;
  logic [2:0]   pick_lane_5;
  logic [2:0]   pick_lane_6;
  logic [6:0]   pick_starts;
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
  logic [6:0][2:0] pick_lane;
  logic [6:0]   chosen_range;
  logic [6:0]   range_starts;
  logic [2:0]   start_lane;
  entry_t       selected;
  logic [2:0]   selected_lane;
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

  assign chosen     = filling ? lowest : highest;
  assign remaining  = filling ? (pick_ends & ~lowest) : 8'd0;
  assign read_hold  = pick_valid & (remaining != 8'd0);
  assign count_sum  = {1'b0, pick_count} + (filling ? 4'(|pick_ends) : end_count);
  assign next_count = (count_sum > 4'd7) ? 3'd7 : count_sum[2:0];
  assign pick_done  = pick_valid & pick_item[8] & ~read_hold;

  assign pick_lane[0] = 3'd0;
  assign pick_lane[1] = {2'b00, pick_lane_1};
  assign pick_lane[2] = {1'b0, pick_lane_2};
  assign pick_lane[3] = {1'b0, pick_lane_3};
  assign pick_lane[4] = pick_lane_4;
  assign pick_lane[5] = pick_lane_5;
  assign pick_lane[6] = pick_lane_6;

  always_comb begin
    selected.value      = chosen[0] ? pick_carried_value : 12'd0;
    selected.from_carry = chosen[0];
    selected.from_run   = chosen[0] & pick_carried_from_run;
    selected.clamped    = chosen[0] & pick_carried_from_run;
    selected_lane       = 3'd0;
    for (int lane = 0; lane < 7; lane++) begin
      if (chosen[lane + 1]) begin
        selected      = selected | pick_entry[lane];
        selected_lane = selected_lane | pick_lane[lane];
      end
    end

    // Window starts at or below the chosen lane
    for (int lane = 0; lane < 7; lane++) begin
      chosen_range[lane] = |(chosen & (8'hFF << (lane + 1)));
    end
    range_starts = pick_starts & chosen_range;
    start_lane   = 3'd0;
    for (int lane = 0; lane < 7; lane++) begin
      if (range_starts[lane]) begin
        start_lane = 3'(lane);
      end
    end

    if (!selected.from_carry) begin
      selected_index = {pick_item[2:0], selected_lane};
    end else if (selected.from_run) begin
      selected_index = pick_run_carry_index;
    end else begin
      selected_index = pick_carry_index;
    end

    if (selected.clamped) begin
      selected_start = CLAMP_START;
    end else if (range_starts != 7'd0) begin
      selected_start = {pick_item[7:0], start_lane};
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
    pick_carried_value    <= scan_window_over ? run_carry_value : carry_value;
    pick_carried_from_run <= scan_window_over;
    pick_entry            <= entry;
    pick_lane_1           <= entry_lane[1][0];
    pick_lane_2           <= entry_lane[2][1:0];
    pick_lane_3           <= entry_lane[3][1:0];
    pick_lane_4           <= entry_lane[4];
    pick_lane_5           <= entry_lane[5];
    pick_lane_6           <= entry_lane[6];
    pick_starts           <= scan_starts[6:0];
    pick_window_first     <= scan_window_first;
    pick_carry_index      <= carry_index;
    pick_run_carry_index  <= run_carry_index;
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
