// Matrix engine

module matrix_engine #(
  parameter int MATRICES = 4,
  parameter int LABELS = 6,
  parameter int WINDOW_ROWS = 3
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_end,
  input  logic [2:0]             in_chip,
  input  logic [6:0]             in_column,
  input  logic [5:0]             in_row,
  input  logic [7:0]             in_hitmap,

  output logic                   op_valid,
  input  logic                   op_ready,
  output logic [1:0]             op_kind,
  output logic [LABELS-1:0]      op_label,
  output logic [LABELS-1:0]      op_touched,
  output logic [2:0]             op_chip,
  output logic [3:0]             op_pixels,
  output logic [10:0]            op_sum_column,
  output logic [10:0]            op_sum_row,
  output logic                   op_edge,
  output logic                   op_evicted,

  output logic                   evict_pulse
);

  localparam int POSITIONS = 3 * WINDOW_ROWS;
  localparam int MATRIX_BITS = $clog2(MATRICES);
  localparam int ANCHOR_ROW = (WINDOW_ROWS - 1) / 2;
  localparam int ROW_KEYS = WINDOW_ROWS + 2;

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_EMIT = 2'd1;
  localparam logic [1:0] OP_END = 2'd2;

  typedef enum logic [1:0] {
    COMPUTE,
    DECIDE,
    EMIT
  } state_t;

  // windows
  // Each window keeps the column and row one before its origin, and the SP is
  // placed by its offset from them. The offsets wrap, so the column before
  // column 0 is 255 and the SP at column 0 is at offset 1.
  logic [MATRICES-1:0]    open;
  logic [7:0]             column_base [MATRICES];
  logic [6:0]             row_base [MATRICES];
  logic [MATRIX_BITS-1:0] head;
  logic [MATRIX_BITS:0]   filled;

  // labels
  logic [LABELS-1:0]      used;
  logic [LABELS-1:0]      edge_flag;
  logic [LABELS-1:0]      evicted_flag;
  logic [2:0]             chip;

  state_t                 state;
  logic                   evicting;
  logic [LABELS-1:0]      pending;
  logic                   flushing;

  // SP under decision
  logic [2:0]             sp_chip;
  logic [6:0]             sp_column;
  logic [5:0]             sp_row;
  logic [7:0]             sp_hitmap;
  logic [3:0]             sp_pixels, sp_right, sp_row_weight;

  // compute results held for the decision
  logic [LABELS-1:0]      part_touched [MATRICES];
  logic [MATRICES-1:0]    matrix_touched;
  logic [MATRICES-1:0]    matrix_fresh;
  logic [MATRICES-1:0]    matrix_contains;
  logic [POSITIONS-1:0]   same_position [MATRICES];
  logic [7:0]             new_column_base;
  logic [6:0]             new_row_base;
  logic [POSITIONS-1:0]   new_position;

  function automatic logic [LABELS-1:0] lowest(input logic [LABELS-1:0] bits);
    lowest = '0;
    for (int index = LABELS - 1; index >= 0; index--)
      if (bits[index]) lowest = LABELS'(1'b1) << index;
  endfunction

  function automatic logic [3:0] ones(input logic [3:0] bits);
    ones = 4'(bits[0]) + 4'(bits[1]) + 4'(bits[2]) + 4'(bits[3]);
  endfunction

  // Multiply an SP origin by its pixel count (1 to 8) and add a small offset,
  // with two adder levels and no MULT18X18D.
  function automatic logic [10:0] scale(input logic [3:0] count, input logic [7:0] origin,
                                        input logic [3:0] offset);
    logic [10:0] low, high;
    low = (count[0] ? 11'(origin) : 11'd0) + (count[1] ? 11'(origin) << 1 : 11'd0);
    high = (count[2] ? 11'(origin) << 2 : 11'd0) + 11'(offset);
    scale = count[3] ? (11'(origin) << 3) + 11'(offset) : low + high;
  endfunction

  // compare the next SP with every window a cycle ahead
  // A closed window holds the compare against the base of the SP under
  // decision, because its own base loads a cycle late. If the window opens at
  // this edge, the held result is then already right for its new base.
  logic [4:0]          column_at [MATRICES];
  logic [ROW_KEYS-1:0] row_at [MATRICES];
  logic                compare_valid;

  logic [4:0]          column_at_new;
  logic [ROW_KEYS-1:0] row_at_new;
  logic [4:0]          column_at_old [MATRICES];
  logic [ROW_KEYS-1:0] row_at_old [MATRICES];

  logic [7:0]          column_offset_new;
  logic [6:0]          row_offset_new;
  logic [7:0]          column_offset [MATRICES];
  logic [6:0]          row_offset [MATRICES];

  always_comb begin
    column_offset_new = {1'b0, in_column} - new_column_base;
    row_offset_new = {1'b0, in_row} - new_row_base;
    for (int e = 0; e < 5; e++) column_at_new[e] = column_offset_new == 8'(e);
    for (int e = 0; e < ROW_KEYS; e++) row_at_new[e] = row_offset_new == 7'(e);
    for (int m = 0; m < MATRICES; m++) begin
      column_offset[m] = {1'b0, in_column} - column_base[m];
      row_offset[m] = {1'b0, in_row} - row_base[m];
      for (int e = 0; e < 5; e++)
        column_at_old[m][e] = open[m] ? column_offset[m] == 8'(e) : column_at_new[e];
      for (int e = 0; e < ROW_KEYS; e++)
        row_at_old[m][e] = open[m] ? row_offset[m] == 7'(e) : row_at_new[e];
    end
  end

  always_ff @(posedge clk) begin
    column_at <= column_at_old;
    row_at <= row_at_old;
  end

  always_ff @(posedge clk) begin
    if (rst) compare_valid <= 1'b0;
    else compare_valid <= in_valid && !in_ready;
  end

  // find touched cells in every window
  logic [LABELS-1:0]    compute_part [MATRICES];
  logic [MATRICES-1:0]  compute_touched;
  logic [MATRICES-1:0]  compute_contains;
  logic [POSITIONS-1:0] compute_same [MATRICES];
  logic [LABELS-1:0]    held [MATRICES];

  always_comb begin
    for (int m = 0; m < MATRICES; m++) begin
      compute_contains[m] = open[m] && |column_at[m][3:1] && |row_at[m][WINDOW_ROWS:1];
      for (int p = 0; p < POSITIONS; p++)
        compute_same[m][p] = column_at[m][p % 3 + 1] && row_at[m][p / 3 + 1];
    end
  end

  // test the SP decided last against the next SP
  // The cells take an SP a cycle after its decision, so the compute step
  // that follows an insert finds that SP here instead of in its cell, and
  // counts it under the last root in the window that stores it.
  logic [7:0]          pending_hitmap;
  logic [MATRICES-1:0] pending_home;
  logic [2:0]          pending_column_near, pending_row_near;
  logic [3:0]          left_reach, right_reach, new_corner;
  logic [3:0]          in_left_reach, in_right_reach, in_corner;
  logic                pending_touched;
  logic [7:0]          pending_column_offset;
  logic [6:0]          pending_row_offset;

  always_comb begin
    pending_column_offset = {1'b0, sp_column} - {1'b0, in_column} + 8'd1;
    pending_row_offset = {1'b0, sp_row} - {1'b0, in_row} + 7'd1;
  end

  // spread the next SP's pixel columns by a row, once for every window
  assign in_left_reach = in_hitmap[3:0] | (in_hitmap[3:0] << 1) | (in_hitmap[3:0] >> 1);
  assign in_right_reach = in_hitmap[7:4] | (in_hitmap[7:4] << 1) | (in_hitmap[7:4] >> 1);
  assign in_corner = {in_hitmap[7], in_hitmap[4], in_hitmap[3], in_hitmap[0]};

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      pending_column_near[e] <= pending_column_offset == 8'(e);
      pending_row_near[e] <= pending_row_offset == 7'(e);
    end
    left_reach <= in_left_reach;
    right_reach <= in_right_reach;
    new_corner <= in_corner;
  end

  logic [3:0]          pending_left_mask, pending_right_mask;
  logic [2:0]          pending_middle_mask;

  sp_row_mask pending_masks (
    .row_near(pending_row_near),
    .new_corner(new_corner),
    .left_reach(left_reach),
    .right_reach(right_reach),
    .left_mask(pending_left_mask),
    .right_mask(pending_right_mask),
    .middle_mask(pending_middle_mask)
  );

  sp_adjacency pending_adjacency (
    .hitmap(pending_hitmap),
    .column_near(pending_column_near),
    .left_mask(pending_left_mask),
    .right_mask(pending_right_mask),
    .middle_mask(pending_middle_mask),
    .touched(pending_touched)
  );

  // anchor and clamp a new window
  // The clamps are tested against constants, so the base of the new window
  // and the SP's place in it take one subtraction and no compare chain.
  logic [7:0]             anchor_column_base;
  logic [6:0]             anchor_row_base;
  logic [2:0]             column_place;
  logic [WINDOW_ROWS-1:0] row_place;
  logic                   row_bottom, row_top;
  logic [POSITIONS-1:0]   anchor_position;

  always_comb begin
    column_place = {in_column == 7'd127, in_column != 7'd0 && in_column != 7'd127, in_column == 7'd0};
    row_bottom = 1'b0;
    for (int r = 0; r < ANCHOR_ROW; r++) row_bottom = row_bottom || in_row == 6'(r);
    row_top = 1'b0;
    for (int r = 65 - WINDOW_ROWS + ANCHOR_ROW; r < 64; r++) row_top = row_top || in_row == 6'(r);
    for (int j = 0; j < WINDOW_ROWS; j++) begin
      if (j < ANCHOR_ROW) row_place[j] = in_row == 6'(j);
      else if (j == ANCHOR_ROW) row_place[j] = !row_bottom && !row_top;
      else row_place[j] = in_row == 6'(64 - WINDOW_ROWS + j);
    end
    for (int j = 0; j < WINDOW_ROWS; j++)
      for (int i = 0; i < 3; i++)
        anchor_position[j * 3 + i] = column_place[i] && row_place[j];

    if (in_column == 7'd0) anchor_column_base = 8'd255;
    else if (in_column == 7'd127) anchor_column_base = 8'd124;
    else anchor_column_base = {1'b0, in_column} - 8'd2;
    if (row_bottom) anchor_row_base = 7'h7f;
    else if (row_top) anchor_row_base = 7'(63 - WINDOW_ROWS);
    else anchor_row_base = {1'b0, in_row} - 7'(ANCHOR_ROW + 1);
  end

  // decide between eviction and insertion
  // The touched labels are held for open windows only, and an eviction drops
  // those of the head, so the decision reads them without a mask.
  logic [LABELS-1:0]    touched_labels;
  logic                 full;
  logic                 evict;
  logic [LABELS-1:0]    root;
  logic [MATRICES-1:0]  home;
  logic                 new_window;
  logic                 window_edge;

  // The cells take their root label one cycle after the decision, so labels
  // read in that cycle are mapped through the last merge here.
  logic [LABELS-1:0] relabel_from;
  logic [LABELS-1:0] relabel_to;
  logic [LABELS-1:0] read_labels;

  always_comb begin
    read_labels = '0;
    for (int m = 0; m < MATRICES; m++) read_labels = read_labels | part_touched[m];
    touched_labels = (read_labels & ~relabel_from)
                   | ((read_labels & relabel_from) != '0 || matrix_fresh != '0 ? relabel_to : '0);
    full = filled == (MATRIX_BITS + 1)'(MATRICES);
    evict = (new_window && full) || ((matrix_touched & open) == '0 && used == '1);

    if (touched_labels != '0) root = lowest(touched_labels);
    else root = lowest(~used);

    window_edge = (matrix_touched & open & ~home) != '0;
  end

  // find the window that takes the SP
  // The oldest window that holds the SP takes it, else a new one at the tail.
  // An eviction leaves the tail in place and drops the head from the choice.
  logic [MATRIX_BITS:0]   tail_sum;
  logic [MATRICES-1:0]    tail;
  logic [MATRIX_BITS-1:0] next_head;
  logic [MATRICES-1:0]    head_window;
  logic [MATRICES-1:0]    home_next;
  logic [MATRICES-1:0]    evicted_home;

  function automatic logic [MATRICES-1:0] oldest(input logic [MATRICES-1:0] windows,
                                                 input logic [MATRIX_BITS-1:0] first,
                                                 input logic [MATRICES-1:0] otherwise);
    logic [MATRICES-1:0] later;
    for (int m = 0; m < MATRICES; m++) later[m] = windows[m] && m >= int'(first);
    if (later != '0) oldest = later & (~later + 1'b1);
    else if (windows != '0) oldest = windows & (~windows + 1'b1);
    else oldest = otherwise;
  endfunction

  always_comb begin
    tail_sum = (MATRIX_BITS + 1)'(head) + filled;
    if (tail_sum >= (MATRIX_BITS + 1)'(MATRICES)) tail_sum = tail_sum - (MATRIX_BITS + 1)'(MATRICES);
    tail = '0;
    tail[tail_sum[MATRIX_BITS-1:0]] = 1'b1;
    head_window = '0;
    head_window[head] = 1'b1;
    next_head = head == MATRIX_BITS'(MATRICES - 1) ? '0 : head + 1'b1;
    home_next = oldest(compute_contains, head, tail);
    evicted_home = oldest(matrix_contains & ~head_window, next_head, tail);
  end

  always_ff @(posedge clk) begin
    if (state == COMPUTE) begin
      home <= home_next;
      new_window <= compute_contains == '0;
    end else if (evicting) begin
      home <= evicted_home;
      new_window <= (matrix_contains & ~head_window) == '0;
    end
  end

  // labels held by each window
  logic [LABELS-1:0] head_labels;
  logic [LABELS-1:0] other_labels;
  logic [LABELS-1:0] orphans;

  always_comb begin
    other_labels = '0;
    head_labels = '0;
    for (int m = 0; m < MATRICES; m++) begin
      if (head_window[m]) head_labels = held[m];
      else if (open[m]) other_labels = other_labels | held[m];
    end
    orphans = head_labels & ~other_labels;
  end

  // control
  logic ready;
  logic flush;
  logic [LABELS-1:0] first_used;
  logic [LABELS-1:0] first_pending;
  logic insert;
  logic advance;

  assign advance = op_ready;
  assign ready = in_valid && compare_valid;
  assign flush = used != '0 && (in_end || in_chip != chip);
  assign first_used = lowest(used);
  assign first_pending = lowest(pending);
  assign insert = state == DECIDE && !evict && advance;

  // sum the pixels of the SP, counted a cycle earlier
  assign op_pixels = sp_pixels;
  assign op_sum_column = scale(sp_pixels, {sp_column, 1'b0}, sp_right);
  assign op_sum_row = scale(sp_pixels, {sp_row, 2'b00}, sp_row_weight);

  always_comb begin
    op_valid = 1'b0;
    op_kind = OP_INSERT;
    op_label = root;
    op_touched = touched_labels;
    op_chip = sp_chip;
    op_edge = 1'b0;
    op_evicted = 1'b0;
    in_ready = 1'b0;
    case (state)
      COMPUTE: begin
        if (ready && flush) begin
          op_valid = advance;
          op_kind = OP_EMIT;
          op_label = first_used;
          op_chip = chip;
          op_edge = |(edge_flag & first_used);
          op_evicted = |(evicted_flag & first_used);
        end else if (ready && in_end) begin
          op_valid = advance;
          op_kind = OP_END;
          in_ready = advance;
        end else begin
          in_ready = ready && advance;
        end
      end
      DECIDE: begin
        op_valid = insert;
      end
      default: begin
        op_valid = advance;
        op_kind = OP_EMIT;
        op_label = first_pending;
        op_chip = chip;
        op_edge = |(edge_flag & first_pending);
        op_evicted = |(evicted_flag & first_pending);
      end
    endcase
  end

  assign evicting = state == DECIDE && evict && advance;

  // Send the evict pulse from a register, because its counter may be placed
  // far from the engine.
  always_ff @(posedge clk) begin
    if (rst) evict_pulse <= 1'b0;
    else evict_pulse <= evicting;
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= COMPUTE;
      pending <= '0;
      flushing <= 1'b0;
    end else if (advance) begin
      case (state)
        COMPUTE: begin
          if (ready && flush) begin
            pending <= used & ~first_used;
            flushing <= 1'b1;
            if ((used & ~first_used) != '0) state <= EMIT;
          end else if (ready && !in_end) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (evict) begin
            pending <= orphans;
            flushing <= 1'b0;
            if (orphans != '0) state <= EMIT;
          end else begin
            state <= COMPUTE;
          end
        end
        default: begin
          pending <= pending & ~first_pending;
          if ((pending & ~first_pending) == '0) state <= flushing ? COMPUTE : DECIDE;
        end
      endcase
    end
  end

  // hold the compute results
  always_ff @(posedge clk) begin
    if (state == COMPUTE) begin
      sp_chip <= in_chip;
      sp_column <= in_column;
      sp_row <= in_row;
      sp_hitmap <= in_hitmap;
      sp_pixels <= ones(in_hitmap[3:0]) + ones(in_hitmap[7:4]);
      sp_right <= ones(in_hitmap[7:4]);
      sp_row_weight <= 4'(in_hitmap[1]) + 4'(in_hitmap[5]) + 4'({in_hitmap[2], 1'b0})
                     + 4'({in_hitmap[6], 1'b0}) + 4'({in_hitmap[3], 1'b0}) + 4'(in_hitmap[3])
                     + 4'({in_hitmap[7], 1'b0}) + 4'(in_hitmap[7]);
      same_position <= compute_same;
      new_column_base <= anchor_column_base;
      new_row_base <= anchor_row_base;
      new_position <= anchor_position;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPUTE) begin
      for (int m = 0; m < MATRICES; m++) part_touched[m] <= open[m] ? compute_part[m] : '0;
      matrix_touched <= (compute_touched | (pending_touched ? pending_home : '0)) & open;
      matrix_fresh <= pending_touched ? pending_home & open : '0;
      matrix_contains <= compute_contains;
    end else if (evicting) begin
      part_touched[head] <= '0;
      matrix_fresh <= matrix_fresh & ~head_window;
      matrix_contains <= matrix_contains & ~head_window;
    end
  end

  // clear the engine at the end of a chip
  logic clear;
  assign clear = advance && ((state == COMPUTE && ready && flush && (used & ~first_used) == '0)
                         || (state == EMIT && flushing && (pending & ~first_pending) == '0));

  // ring and label flags
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      open <= '0;
      head <= '0;
      filled <= '0;
      used <= '0;
      edge_flag <= '0;
      evicted_flag <= '0;
    end else if (evicting) begin
      open[head] <= 1'b0;
      head <= next_head;
      filled <= filled - 1'b1;
      used <= used & ~orphans;
      evicted_flag <= evicted_flag | head_labels;
    end else if (insert) begin
      if (new_window) begin
        open <= open | home;
        filled <= filled + 1'b1;
      end
      used <= (used & ~touched_labels) | root;
      edge_flag <= (edge_flag & ~touched_labels & ~root)
                 | (((edge_flag & touched_labels) != '0 || window_edge) ? root : '0);
      evicted_flag <= (evicted_flag & ~touched_labels & ~root)
                    | ((evicted_flag & touched_labels) != '0 ? root : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (insert) chip <= sp_chip;
  end

  // These need no clear at the end of a chip, because the windows are closed
  // then and mask every label read until the next insert.
  always_ff @(posedge clk) begin
    if (rst) begin
      relabel_from <= '0;
      relabel_to <= '0;
      pending_hitmap <= '0;
    end else begin
      pending_hitmap <= insert ? sp_hitmap : '0;
      if (insert) begin
        relabel_from <= touched_labels;
        relabel_to <= root;
        pending_home <= home;
      end
    end
  end

  // open a window
  // A closed window loads the base of the SP under decision every cycle, so
  // it is in place at the edge that opens the window and its enable stays off
  // the decision path.
  always_ff @(posedge clk) begin
    for (int m = 0; m < MATRICES; m++) begin
      if (!open[m]) begin
        column_base[m] <= new_column_base;
        row_base[m] <= new_row_base;
      end
    end
  end

  // store the SP and relabel merged cells
  // A window is emptied when it leaves the ring, so an empty cell has a zero
  // hitmap and no label, and a new window needs no clearing. The windows
  // act on every control a cycle late. No decision reads a closed window, so
  // it may be emptied late, and the SP it takes meanwhile is tested above.
  logic [LABELS-1:0] merged;

  assign merged = insert ? touched_labels : '0;

  for (genvar m = 0; m < MATRICES; m++) begin : window
    logic                 empty;
    logic [POSITIONS-1:0] store;

    assign empty = rst || clear || (evicting && m == int'(head));
    always_comb begin
      for (int p = 0; p < POSITIONS; p++)
        store[p] = insert && home[m] && (new_window ? new_position[p] : same_position[m][p]);
    end

    matrix_window #(.LABELS(LABELS), .WINDOW_ROWS(WINDOW_ROWS)) cells (
      .clk(clk),
      .column_at(column_at[m]),
      .row_at(row_at[m]),
      .in_left_reach(in_left_reach),
      .in_right_reach(in_right_reach),
      .in_corner(in_corner),
      .touched(compute_touched[m]),
      .touched_labels(compute_part[m]),
      .labels(held[m]),
      .empty(empty),
      .store(store),
      .store_hitmap(sp_hitmap),
      .merged(merged),
      .root(root)
    );
  end

endmodule
