// Output FIFO of 512 words in two SRAMs, with reservation, prefetch buffer and output slice.
module fwc_out_fifo (
  input  logic        clk,
  input  logic        rst_n,            // synchronized, active low
  input  logic        scan_en,

  // RESERVATION
  input  logic        reserve_valid,
  input  logic [3:0]  reserve_words,    // 2 for a header, 12 for a record
  output logic [8:0]  reserve_address,  // first word of the next reservation
  output logic        header_room,      // at least 2 words free
  output logic        record_room,      // at least 12 words free

  // WRITE AND COMMIT
  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        commit_valid,
  input  logic [3:0]  commit_words,
  output logic        holds_data,

  // READ OUTLOOK
  output logic        read_macro_next,  // macro under the read pointer in the next cycle
  output logic        read_short_next,  // next cycle reads with at most two words ahead

  // OUTPUT STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  // POINTERS
  // One bit above the address tells a full FIFO from an empty one.
  logic [9:0] reserve_pointer;
  logic [9:0] commit_pointer;
  logic [9:0] read_pointer;
  logic [9:0] words_used;

  assign words_used      = reserve_pointer - read_pointer;
  assign reserve_address = reserve_pointer[8:0];
  assign header_room     = words_used <= 10'd510;
  assign record_room     = words_used <= 10'd500;

  // READ REQUESTS
  // Up to two words are read per cycle, one from each macro, so the buffer can
  // run ahead of the stream. A write owns its macro for the cycle, and a read
  // of that macro waits.
  logic [9:0] next_pointer;
  logic [9:0] read_pointer_next;
  logic       first_read;
  logic       second_read;
  logic       first_in_flight;
  logic       second_in_flight;
  logic [1:0] flight_slot;
  logic [2:0] buffer_count;
  logic [2:0] buffer_load;

  assign next_pointer = read_pointer + 10'd1;
  assign buffer_load  = buffer_count + {2'd0, first_in_flight} + {2'd0, second_in_flight};
  assign first_read   = (read_pointer != commit_pointer) & (buffer_load <= 3'd3)
                      & ~(write_valid & (write_address[0] == read_pointer[0]));
  assign second_read  = first_read & (next_pointer != commit_pointer) & (buffer_load <= 3'd2)
                      & ~(write_valid & (write_address[0] == next_pointer[0]));
  assign read_pointer_next = read_pointer + {9'd0, first_read} + {9'd0, second_read};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_pointer  <= 10'd0;
      commit_pointer   <= 10'd0;
      read_pointer     <= 10'd0;
      first_in_flight  <= 1'b0;
      second_in_flight <= 1'b0;
      flight_slot      <= 2'd0;
    end else begin
      if (reserve_valid) begin
        reserve_pointer <= reserve_pointer + {6'd0, reserve_words};
      end
      if (commit_valid) begin
        commit_pointer <= commit_pointer + {6'd0, commit_words};
      end
      read_pointer     <= read_pointer_next;
      first_in_flight  <= first_read;
      second_in_flight <= second_read;
      flight_slot      <= read_pointer[1:0];
    end
  end

  // MACROS
  // Even words in macro 0, odd words in macro 1.
  logic [1:0][63:0] read_data;

  for (genvar macro = 0; macro < 2; macro++) begin : gen_macro
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = write_valid & (write_address[0] == macro[0]);

    always_comb begin
      if (write_here) begin
        address   = write_address[8:1];
        read_here = 1'b0;
      end else if (read_pointer[0] == macro[0]) begin
        address   = read_pointer[8:1];
        read_here = first_read;
      end else begin
        address   = next_pointer[8:1];
        read_here = second_read;
      end
    end

    fwc_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (write_here | read_here),
      .write      (write_here),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[macro])
    );
  end

  // PREFETCH BUFFER
  // Word w always lands in entry w mod 4, so each entry loads from one macro
  // only. Read data arrives late in the cycle, and nothing else is on that path.
  logic [3:0][63:0] entry_data;
  logic [1:0]       head_slot;
  logic             buffer_pop;
  logic             slice_ready;
  logic             head_valid;
  logic [63:0]      head_data;
  logic             head_last;

  assign head_valid = buffer_count != 3'd0;
  assign head_data  = entry_data[head_slot];
  assign buffer_pop = head_valid & slice_ready;

  for (genvar slot = 0; slot < 4; slot++) begin : gen_entry
    logic        entry_load;
    logic        entry_clk;
    logic [63:0] data;

    assign entry_load = (first_in_flight & (flight_slot == slot[1:0]))
                      | (second_in_flight & (flight_slot + 2'd1 == slot[1:0]));

    fwc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= read_data[slot % 2];
    end

    assign entry_data[slot] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot    <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_pop) begin
        head_slot <= head_slot + 2'd1;
      end
      buffer_count <= buffer_load - {2'd0, buffer_pop};
    end
  end

  // SHOT BOUNDARIES
  // A shot is 2 + 12 x count words, with the count in its header word 0.
  logic [6:0] words_left;
  logic [2:0] header_windows;
  logic [6:0] shot_words;

  assign header_windows = head_data[58:56];
  assign shot_words     = {header_windows, 3'd0} + {1'b0, header_windows, 2'd0} + 7'd1;
  assign head_last      = words_left == 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 7'd0;
    end else if (buffer_pop) begin
      if (words_left == 7'd0) begin
        words_left <= shot_words;
      end else begin
        words_left <= words_left - 7'd1;
      end
    end
  end

  // OUTPUT SLICE
  fwc_out_slice u_slice (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (head_valid),
    .in_ready      (slice_ready),
    .in_data       (head_data),
    .in_last       (head_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // READ OUTLOOK
  // With three words ahead the buffer can spare a read that a write stops, and a cycle
  // without a write wins the word back. The packer holds back a write that would stop
  // a read with fewer words ahead.
  logic [9:0] commit_pointer_next;
  logic [2:0] buffer_load_next;

  assign commit_pointer_next = commit_pointer + {6'd0, commit_words & {4{commit_valid}}};
  assign buffer_load_next    = buffer_load - {2'd0, buffer_pop} + {2'd0, first_read} + {2'd0, second_read};
  assign read_macro_next     = read_pointer_next[0];
  assign read_short_next     = (read_pointer_next != commit_pointer_next) & (buffer_load_next <= 3'd2);

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holds_data <= 1'b0;
    end else begin
      holds_data <= (reserve_pointer != read_pointer) | (buffer_load != 3'd0) | m_axis_tvalid;
    end
  end

endmodule
