// Matrix cell and window

// Keep every cell a separate block, because flattening lets the mapper copy
// the adjacency logic into each of the label trees that read it.
(* keep_hierarchy *)
module matrix_cell #(
  parameter int LABELS = 6
) (
  input  logic                  clk,
  input  logic                  clear,

  input  logic [2:0]            column_near,
  input  logic [3:0]            left_mask,
  input  logic [3:0]            right_mask,
  input  logic [2:0]            middle_mask,
  output logic                  touched,

  input  logic                  store,
  input  logic [7:0]            store_hitmap,
  input  logic [LABELS-1:0]     merged,
  input  logic [LABELS-1:0]     root,
  output logic [LABELS-1:0]     label
);

  logic [7:0] hitmap;

  sp_adjacency adjacency (
    .hitmap(hitmap),
    .column_near(column_near),
    .left_mask(left_mask),
    .right_mask(right_mask),
    .middle_mask(middle_mask),
    .touched(touched)
  );

  // store the SP with its root label, and relabel merged labels
  always_ff @(posedge clk) begin
    if (clear) begin
      hitmap <= '0;
      label <= '0;
    end else begin
      if (store) hitmap <= hitmap | store_hitmap;
      if (store || (label & merged) != '0) label <= root;
    end
  end

endmodule

// Pixel masks of a row of stored SPs
// A stored SP touches the new SP when one of its pixels is set under the
// mask of its column offset. The masks depend on the row offset only, so
// each row of a window forms them once for its three cells. The corners of
// the new SP are its hitmap bits 0, 3, 4 and 7.
module sp_row_mask (
  input  logic [2:0] row_near,
  input  logic [3:0] new_corner,
  input  logic [3:0] left_reach,
  input  logic [3:0] right_reach,
  output logic [3:0] left_mask,
  output logic [3:0] right_mask,
  output logic [2:0] middle_mask
);

  // mask the stored SP's right pixel column for a stored SP on the left
  assign left_mask[3] = (row_near[0] & new_corner[0]) | (row_near[1] & left_reach[3]);
  assign left_mask[2:1] = row_near[1] ? left_reach[2:1] : 2'b00;
  assign left_mask[0] = (row_near[1] & left_reach[0]) | (row_near[2] & new_corner[1]);

  // mask the stored SP's left pixel column for a stored SP on the right
  assign right_mask[3] = (row_near[0] & new_corner[2]) | (row_near[1] & right_reach[3]);
  assign right_mask[2:1] = row_near[1] ? right_reach[2:1] : 2'b00;
  assign right_mask[0] = (row_near[1] & right_reach[0]) | (row_near[2] & new_corner[3]);

  // mask the top pixel row, the bottom pixel row and the rest in the same column
  assign middle_mask[0] = (row_near[0] & (new_corner[0] | new_corner[2])) | row_near[1];
  assign middle_mask[1] = row_near[1];
  assign middle_mask[2] = (row_near[2] & (new_corner[1] | new_corner[3])) | row_near[1];

endmodule

// Adjacency of a stored SP to the new SP, by the column offset of the stored SP
module sp_adjacency (
  input  logic [7:0] hitmap,
  input  logic [2:0] column_near,
  input  logic [3:0] left_mask,
  input  logic [3:0] right_mask,
  input  logic [2:0] middle_mask,
  output logic       touched
);

  logic left_touch, middle_touch, right_touch;

  assign left_touch = |(hitmap[7:4] & left_mask);
  assign right_touch = |(hitmap[3:0] & right_mask);
  assign middle_touch = ((hitmap[3] | hitmap[7]) & middle_mask[0])
                     | ((hitmap[1] | hitmap[2] | hitmap[5] | hitmap[6]) & middle_mask[1])
                     | ((hitmap[0] | hitmap[4]) & middle_mask[2]);

  assign touched = (column_near[0] & left_touch) | (column_near[1] & middle_touch)
                | (column_near[2] & right_touch);

endmodule

// Keep every window a separate block, so that its copies of the shared
// registers are not merged with those of the other windows.
(* keep_hierarchy *)
module matrix_window #(
  parameter int LABELS = 6,
  parameter int WINDOW_ROWS = 3,
  localparam int POSITIONS = 3 * WINDOW_ROWS,
  localparam int ROW_KEYS = WINDOW_ROWS + 2
) (
  input  logic                  clk,

  input  logic [4:0]            column_at,
  input  logic [ROW_KEYS-1:0]   row_at,
  input  logic [3:0]            in_left_reach,
  input  logic [3:0]            in_right_reach,
  input  logic [3:0]            in_corner,
  output logic                  touched,
  output logic [LABELS-1:0]     touched_labels,
  output logic [LABELS-1:0]     labels,

  input  logic                  empty,
  input  logic [POSITIONS-1:0]  store,
  input  logic [7:0]            store_hitmap,
  input  logic [LABELS-1:0]     merged,
  input  logic [LABELS-1:0]     root
);

  // Every control below reaches all cells of the window, so it is taken
  // from a register of the window's own, a cycle after the decision.
  logic                 emptying;
  logic [POSITIONS-1:0] storing;
  logic [7:0]           storing_hitmap;
  logic [LABELS-1:0]    merging;
  logic [LABELS-1:0]    storing_root;
  logic [3:0]           left_reach, right_reach, new_corner;

  always_ff @(posedge clk) begin
    emptying <= empty;
    storing <= store;
    storing_hitmap <= store_hitmap;
    merging <= merged;
    storing_root <= root;
  end

  // hold the reach of the head SP with its compare results
  always_ff @(posedge clk) begin
    left_reach <= in_left_reach;
    right_reach <= in_right_reach;
    new_corner <= in_corner;
  end

  // neighbours of each position
  logic [2:0]        column_near [3];
  logic [2:0]        row_near [WINDOW_ROWS];
  logic [3:0]        left_mask [WINDOW_ROWS];
  logic [3:0]        right_mask [WINDOW_ROWS];
  logic [2:0]        middle_mask [WINDOW_ROWS];
  logic              cell_touched [POSITIONS];
  logic [LABELS-1:0] tag [POSITIONS];

  always_comb begin
    for (int i = 0; i < 3; i++)
      for (int dx = -1; dx <= 1; dx++)
        column_near[i][dx + 1] = column_at[i - dx + 1];
    for (int j = 0; j < WINDOW_ROWS; j++)
      for (int dy = -1; dy <= 1; dy++)
        row_near[j][dy + 1] = row_at[j - dy + 1];
  end

  for (genvar j = 0; j < WINDOW_ROWS; j++) begin : row
    sp_row_mask masks (
      .row_near(row_near[j]),
      .new_corner(new_corner),
      .left_reach(left_reach),
      .right_reach(right_reach),
      .left_mask(left_mask[j]),
      .right_mask(right_mask[j]),
      .middle_mask(middle_mask[j])
    );
  end

  for (genvar p = 0; p < POSITIONS; p++) begin : site
    matrix_cell #(.LABELS(LABELS)) position (
      .clk(clk),
      .clear(emptying),
      .column_near(column_near[p % 3]),
      .left_mask(left_mask[p / 3]),
      .right_mask(right_mask[p / 3]),
      .middle_mask(middle_mask[p / 3]),
      .touched(cell_touched[p]),
      .store(storing[p]),
      .store_hitmap(storing_hitmap),
      .merged(merging),
      .root(storing_root),
      .label(tag[p])
    );
  end

  // gather the touched cells
  always_comb begin
    touched = 1'b0;
    touched_labels = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      touched = touched | cell_touched[p];
      if (cell_touched[p]) touched_labels = touched_labels | tag[p];
    end
  end

  // track the labels held by the cells
  // A stored SP replaces only a label that its insert merged, because an
  // occupied position always touches the SP stored on it, so the labels
  // follow the cells without reading them.
  always_ff @(posedge clk) begin
    if (emptying) labels <= '0;
    else if (storing != '0 || (labels & merging) != '0) labels <= (labels & ~merging) | storing_root;
  end

endmodule
