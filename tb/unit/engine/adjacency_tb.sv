// Adjacency exhaustive test

module adjacency_tb;

  logic [7:0] hitmap, new_hitmap;
  logic [2:0] column_near, row_near;
  logic [3:0] new_corner, left_reach, right_reach;
  logic [3:0] left_mask, right_mask;
  logic [2:0] middle_mask;
  logic       touched;

  sp_row_mask masks (.*);
  sp_adjacency dut (.*);

  // spread the new SP as the engine does
  assign left_reach = new_hitmap[3:0] | (new_hitmap[3:0] << 1) | (new_hitmap[3:0] >> 1);
  assign right_reach = new_hitmap[7:4] | (new_hitmap[7:4] << 1) | (new_hitmap[7:4] >> 1);
  assign new_corner = {new_hitmap[7], new_hitmap[4], new_hitmap[3], new_hitmap[0]};

  // Bit b of a hitmap is the pixel in column b / 4 and row b % 4 of its SP.
  // A stored SP at the new SP's own address joins it whenever it holds a pixel.
  function automatic logic pixels_touch(input logic [7:0] stored, input logic [7:0] fresh,
                                        input int column_step, input int row_step);
    if (column_step == 0 && row_step == 0) return stored != 8'h00;
    for (int s = 0; s < 8; s++)
      for (int f = 0; f < 8; f++)
        if (stored[s] && fresh[f]) begin
          automatic int dx = 2 * column_step + s / 4 - f / 4;
          automatic int dy = 4 * row_step + s % 4 - f % 4;
          if (dx >= -1 && dx <= 1 && dy >= -1 && dy <= 1) return 1'b1;
        end
    return 1'b0;
  endfunction

  initial begin
    int failed, passed, wrong;

    // test every stored and new hitmap at each neighbour offset
    failed = 0;
    passed = 0;
    for (int column_step = -1; column_step <= 1; column_step++) begin
      for (int row_step = -1; row_step <= 1; row_step++) begin
        wrong = 0;
        column_near = 3'b001 << (column_step + 1);
        row_near = 3'b001 << (row_step + 1);
        for (int stored = 0; stored < 256; stored++) begin
          for (int fresh = 0; fresh < 256; fresh++) begin
            hitmap = 8'(stored);
            new_hitmap = 8'(fresh);
            #1;
            if (touched !== pixels_touch(8'(stored), 8'(fresh), column_step, row_step)) begin
              if (wrong == 0)
                $display("  offset %0d %0d: stored %02h new %02h gives %b", column_step, row_step,
                         stored, fresh, touched);
              wrong++;
            end
          end
        end
        $display("  offset %0d %0d: %0d of 65536 wrong", column_step, row_step, wrong);
        if (wrong == 0) passed++;
        else failed++;
      end
    end

    // check that a stored SP outside the neighbourhood never touches
    wrong = 0;
    for (int near = 0; near < 64; near++) begin
      column_near = 3'(near);
      row_near = 3'(near >> 3);
      if (column_near != 3'b000 && row_near != 3'b000) continue;
      for (int stored = 0; stored < 256; stored++) begin
        for (int fresh = 0; fresh < 256; fresh++) begin
          hitmap = 8'(stored);
          new_hitmap = 8'(fresh);
          #1;
          if (touched !== 1'b0) wrong++;
        end
      end
    end
    $display("  outside the neighbourhood: %0d wrong", wrong);
    if (wrong == 0) passed++;
    else failed++;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
