// Frame packer and lane striping for one output link

module framer
  import readout_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            word_valid,
  output logic            word_ready,
  input  logic [31:0]     word_data,
  input  logic            word_header,
  output logic            word_sent,
  output logic            event_pulse,
  output logic            frame_pulse,

  input  logic            col_request,
  output logic [6:0][8:0] column,
  output logic            underflow_pulse
);

  localparam int WORD_DEPTH_LOG2 = 5;
  localparam int ROWS = 8;
  localparam int IDLE_LOW = 21;
  localparam logic [3:0] NO_HEADER = 4'd8;
  // 16 ticks of 25 ns at 150 MHz
  localparam int FILL_WAIT = 60;
  localparam logic [31:0] FILL_WORD = {12'd0, 10'd0, 2'd2, 8'd0};

  // Frame start K-code from the first header position
  function automatic logic [8:0] frame_start(input logic [3:0] position);
    case (position)
      4'd0: return K28_0;
      4'd1: return K28_2;
      4'd2: return K28_3;
      4'd3: return K28_4;
      4'd4: return K28_6;
      4'd5: return K23_7;
      4'd6: return K27_7;
      4'd7: return K29_7;
      default: return K30_7;
    endcase
  endfunction

  // Input register, filled while the FIFO has room. A fill word takes a
  // cycle in which the framer offers no room for a word.
  logic                     word_push;
  logic                     fill_push;
  logic                     held_valid;
  logic [31:0]              held_data;
  logic                     held_header;
  logic                     held_fill;

  assign word_push = word_valid && word_ready;

  always_ff @(posedge clk) begin
    held_data <= fill_push ? FILL_WORD : word_data;
    held_header <= word_header || fill_push;
    held_fill <= fill_push;
    if (rst) held_valid <= 1'b0;
    else held_valid <= word_push || fill_push;
  end

  // Count the event headers taken
  always_ff @(posedge clk) event_pulse <= !rst && held_valid && held_header && !held_fill;

  // Word FIFO, each word with its fill flag
  logic [32:0]              words [1 << WORD_DEPTH_LOG2];
  logic [WORD_DEPTH_LOG2:0] word_write;
  logic [WORD_DEPTH_LOG2:0] word_read;
  logic                     word_pop;
  logic [32:0]              word_head;
  logic                     word_left;

  // Registered ready keeps three spare slots for the words pushed while it
  // is stale and the word in the input register. The count drops a cycle
  // after a word leaves, which only makes it larger.
  logic [WORD_DEPTH_LOG2:0] word_count;
  logic                     room;
  logic                     fill_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
      room <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      word_count <= word_count + {{WORD_DEPTH_LOG2{1'b0}}, held_valid} - {{WORD_DEPTH_LOG2{1'b0}}, word_left};
      room <= word_count < (WORD_DEPTH_LOG2 + 1)'((1 << WORD_DEPTH_LOG2) - 3);
      word_ready <= word_count < (WORD_DEPTH_LOG2 + 1)'((1 << WORD_DEPTH_LOG2) - 3) && !fill_hold;
    end
  end

  assign word_head = words[word_read[WORD_DEPTH_LOG2-1:0]];

  always_ff @(posedge clk) begin
    if (held_valid) words[word_write[WORD_DEPTH_LOG2-1:0]] <= {held_fill, held_data};
  end

  // Note where the first header of every eight words falls
  logic [2:0] frame_fill;
  logic [3:0] first_header;
  logic [3:0] starts [4];
  logic [2:0] start_write;
  logic [2:0] start_read;
  logic       start_ready;
  logic       start_pop;

  // A complete frame shows a cycle late, and after a pop the writer stays in
  // the frame for eight cycles, so the late flag never starts a frame twice
  always_ff @(posedge clk) start_ready <= !rst && start_write != start_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_write <= '0;
      frame_fill <= '0;
      first_header <= NO_HEADER;
      start_write <= '0;
    end else if (held_valid) begin
      word_write <= word_write + 1'b1;
      frame_fill <= frame_fill + 3'd1;
      if (frame_fill == 3'd7) begin
        starts[start_write[1:0]] <= held_header && first_header == NO_HEADER ? 4'd7 : first_header;
        start_write <= start_write + 3'd1;
        first_header <= NO_HEADER;
      end else if (held_header && first_header == NO_HEADER) begin
        first_header <= {1'b0, frame_fill};
      end
    end
  end

  // Fill words. Track the event boundaries of the words taken, and once a
  // frame has waited 16 ticks with no word at the end of an event, complete
  // it with fill words. The framer offers no room from the cycle before the
  // fill starts until it ends, so no word of an event falls between them and
  // the fill does not wait on the word handshake.
  logic [9:0] event_left;
  logic       event_done;
  logic [$clog2(FILL_WAIT)-1:0] quiet;
  logic       quiet_reset;
  logic       quiet_high;
  logic       quiet_full;
  logic [3:0] fill_left;
  logic       fill_start;

  // The count is read only after a header has loaded it, so only the done
  // flag is reset
  always_ff @(posedge clk) begin
    if (held_valid && !held_fill) begin
      if (held_header) event_left <= held_data[19:10];
      else event_left <= event_left - 10'd1;
    end

    if (rst) event_done <= 1'b1;
    else if (held_valid && !held_fill) event_done <= held_header ? held_data[19:10] == 0 : event_left == 10'd1;
  end

  assign fill_push = fill_left != 0 && room;
  assign fill_start = quiet_full && event_done && fill_left == 0 && !held_valid;

  // Register the wait flags, so the room offered depends on flags alone. The
  // room is taken away a cycle early, and a cycle after a fill, which costs
  // nothing while the link waits.
  assign quiet_reset = held_valid || frame_fill == 0 || fill_left != 0 || fill_start;

  assign fill_hold = fill_left != 0 || (quiet_high && event_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= '0;
      quiet_high <= 1'b0;
      quiet_full <= 1'b0;
      fill_left <= '0;
    end else begin
      if (quiet_reset) quiet <= '0;
      else if (!quiet_full) quiet <= quiet + 1'b1;
      quiet_high <= !quiet_reset && quiet >= ($bits(quiet))'(FILL_WAIT - 3);
      quiet_full <= !quiet_reset && quiet >= ($bits(quiet))'(FILL_WAIT - 2);
      if (fill_start) fill_left <= 4'd8 - {1'b0, frame_fill};
      else if (fill_push) fill_left <= fill_left - 4'd1;
    end
  end

  // Symbol writer, up to four stream symbols a cycle. A group is chosen
  // against the symbols claimed so far and written into the lanes a cycle
  // later, and only written symbols count for the column reader.
  logic [3:0]       frame_position;
  logic             in_frame;
  logic [5:0]       claimed;
  logic [5:0]       stored;
  logic [8:0]       group [4];
  logic [2:0]       group_size;
  logic [8:0]       staged [4];
  logic [2:0]       staged_size;
  logic             column_pop;

  // The space flags are a cycle late. At most four symbols are claimed in
  // that cycle, so the space test keeps four more in hand, and a late low
  // flag only adds a few idles.
  logic space;
  logic low;

  always_ff @(posedge clk) begin
    space <= !rst && claimed <= 6'(ROWS * 7 - 8);
    low <= claimed < 6'(IDLE_LOW);
  end

  // The reset is left out of the claim, because every register that a claim
  // changes is cleared in the same cycle, and the space flag is low from the
  // next one
  always_comb begin
    group = '{SYM_IDLE, SYM_IDLE, SYM_IDLE, SYM_IDLE};
    group_size = '0;
    word_pop = 1'b0;
    start_pop = 1'b0;
    if (space) begin
      if (in_frame) begin
        group = '{{1'b0, word_head[31:24]}, {1'b0, word_head[23:16]},
                  {1'b0, word_head[15:8]}, {1'b0, word_head[7:0]}};
        group_size = 3'd4;
        word_pop = 1'b1;
      end else if (start_ready) begin
        group[0] = frame_start(starts[start_read[1:0]]);
        group_size = 3'd1;
        start_pop = 1'b1;
      end else if (low) begin
        group_size = 3'd4;
      end
    end
  end

  // Only event words count as sent for the backlog
  always_ff @(posedge clk) begin
    word_sent <= 1'b0;
    word_left <= 1'b0;
    frame_pulse <= 1'b0;
    staged <= group;
    if (rst) begin
      word_read <= '0;
      start_read <= '0;
      frame_position <= '0;
      in_frame <= 1'b0;
      claimed <= '0;
      stored <= '0;
      staged_size <= '0;
    end else begin
      if (word_pop) begin
        word_read <= word_read + 1'b1;
        word_sent <= !word_head[32];
        word_left <= 1'b1;
        frame_position <= frame_position + 4'd1;
        if (frame_position == 4'd8) in_frame <= 1'b0;
      end
      if (start_pop) begin
        frame_pulse <= 1'b1;
        start_read <= start_read + 3'd1;
        frame_position <= 4'd1;
        in_frame <= 1'b1;
      end
      staged_size <= group_size;
      claimed <= claimed + (column_pop ? 6'(group_size) - 6'd7 : 6'(group_size));
      stored <= stored + (column_pop ? 6'(staged_size) - 6'd7 : 6'(staged_size));
    end
  end

  // Lane buffers, stream symbol k to lane k mod 7
  logic [2:0] read_row;
  logic [8:0] row [7];

  for (genvar lane = 0; lane < 7; lane++) begin : g_lane
    logic [8:0] buffer [ROWS];
    logic [2:0] write_row;
    logic [2:0] offset;

    // Hold this lane's place in the next group
    always_ff @(posedge clk) begin
      if (rst) begin
        offset <= 3'(lane);
      end else begin
        case (staged_size)
          3'd1: offset <= offset == 3'd0 ? 3'd6 : offset - 3'd1;
          3'd4: offset <= offset >= 3'd4 ? offset - 3'd4 : offset + 3'd3;
          default: ;
        endcase
      end
    end

    assign row[lane] = buffer[read_row];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_row <= '0;
      end else if ({1'b0, offset} < {1'b0, staged_size}) begin
        buffer[write_row] <= staged[offset[1:0]];
        write_row <= write_row + 3'd1;
      end
    end
  end

  // Column reader with a sync column every 512 columns
  logic [8:0] column_count;
  logic       sync_due;
  logic       primed;

  // Requests are at least two cycles apart, so a full row seen in the cycle
  // before a request is still there when it comes
  logic row_ready;

  always_ff @(posedge clk) row_ready <= stored >= 6'd7;

  assign column_pop = primed && col_request && !sync_due && row_ready;

  // Send idle columns until the lanes first hold two columns after reset

  always_ff @(posedge clk) begin
    underflow_pulse <= 1'b0;
    if (rst) begin
      read_row <= '0;
      column_count <= '0;
      sync_due <= 1'b1;
      column <= {7{SYM_IDLE}};
      primed <= 1'b0;
    end else if (!primed) begin
      primed <= stored >= 6'd14;
      if (col_request) begin
        column_count <= column_count + 9'd1;
        sync_due <= column_count == 9'd511;
        column <= sync_due ? {7{SYM_SYNC}} : {7{SYM_IDLE}};
      end
    end else if (col_request) begin
      column_count <= column_count + 9'd1;
      sync_due <= column_count == 9'd511;
      if (sync_due) begin
        column <= {7{SYM_SYNC}};
      end else if (column_pop) begin
        for (int lane = 0; lane < 7; lane++) column[lane] <= row[lane];
        read_row <= read_row + 3'd1;
      end else begin
        column <= {7{SYM_IDLE}};
        underflow_pulse <= 1'b1;
      end
    end
  end

endmodule
