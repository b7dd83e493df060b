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
  input  logic [2:0]            row_near,
  input  logic [3:0]            new_corner,
  input  logic [3:0]            left_reach,
  input  logic [3:0]            right_reach,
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
    .row_near(row_near),
    .new_corner(new_corner),
    .left_reach(left_reach),
    .right_reach(right_reach),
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

// Adjacency of a stored SP to the new SP, by the offset of the stored SP
// The corners of the new SP are its hitmap bits 0, 3, 4 and 7.
module sp_adjacency (
  input  logic [7:0] hitmap,
  input  logic [2:0] column_near,
  input  logic [2:0] row_near,
  input  logic [3:0] new_corner,
  input  logic [3:0] left_reach,
  input  logic [3:0] right_reach,
  output logic       touched
);

  logic       occupied;
  logic [2:0] left_column, middle_column, right_column;

  assign occupied = hitmap != 8'h00;

  assign left_column[0] = hitmap[7] & new_corner[0];
  assign left_column[1] = |(hitmap[7:4] & left_reach);
  assign left_column[2] = hitmap[4] & new_corner[1];
  assign middle_column[0] = (hitmap[3] | hitmap[7]) & (new_corner[0] | new_corner[2]);
  assign middle_column[1] = occupied;
  assign middle_column[2] = (hitmap[0] | hitmap[4]) & (new_corner[1] | new_corner[3]);
  assign right_column[0] = hitmap[3] & new_corner[2];
  assign right_column[1] = |(hitmap[3:0] & right_reach);
  assign right_column[2] = hitmap[0] & new_corner[3];

  assign touched = (column_near[0] && |(row_near & left_column))
                || (column_near[1] && |(row_near & middle_column))
                || (column_near[2] && |(row_near & right_column));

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
  input  logic [7:0]            in_hitmap,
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
    left_reach <= in_hitmap[3:0] | (in_hitmap[3:0] << 1) | (in_hitmap[3:0] >> 1);
    right_reach <= in_hitmap[7:4] | (in_hitmap[7:4] << 1) | (in_hitmap[7:4] >> 1);
    new_corner <= {in_hitmap[7], in_hitmap[4], in_hitmap[3], in_hitmap[0]};
  end

  // neighbours of each position
  logic [2:0]        column_near [3];
  logic [2:0]        row_near [WINDOW_ROWS];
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

  for (genvar p = 0; p < POSITIONS; p++) begin : site
    matrix_cell #(.LABELS(LABELS)) position (
      .clk(clk),
      .clear(emptying),
      .column_near(column_near[p % 3]),
      .row_near(row_near[p / 3]),
      .new_corner(new_corner),
      .left_reach(left_reach),
      .right_reach(right_reach),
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
