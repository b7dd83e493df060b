// Label accumulators

module label_accumulator #(
  parameter int LABELS = 6,
  localparam int LABEL_BITS = $clog2(LABELS)
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   op_valid,
  output logic                   op_ready,
  input  logic [1:0]             op_kind,
  input  logic [LABELS-1:0]      op_label,
  input  logic [LABELS-1:0]      op_touched,
  input  logic [2:0]             op_chip,
  input  logic [3:0]             op_pixels,
  input  logic [10:0]            op_sum_column,
  input  logic [10:0]            op_sum_row,
  input  logic                   op_edge,
  input  logic                   op_evicted,

  input  logic                   out_space,
  output logic                   out_valid,
  output logic [9:0]             out_pixels,
  output logic [17:0]            out_sum_column,
  output logic [17:0]            out_sum_row,
  output logic [5:0]             out_tag
);

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_END = 2'd2;

  // A label holds at most 256 pixels of one chip, whose columns and rows are
  // below 256, so a count of 9 bits and sums of 16 bits never overflow.
  typedef struct packed {
    logic [8:0]  pixels;
    logic [15:0] sum_column;
    logic [15:0] sum_row;
  } total_t;

  total_t accumulator [LABELS];

  logic                  current_valid;
  logic                  current_insert;
  logic [LABELS-1:0]     current_label;
  logic [LABEL_BITS-1:0] current_read;
  logic                  current_none;
  logic [LABELS-1:0]     current_rest;
  logic [5:0]            current_tag;
  total_t                running;
  total_t                contribution;
  total_t                stored;
  total_t                total;
  logic                  current_done;
  logic                  current_last;
  logic [LABELS-1:0]     rest_lowest;
  logic [LABELS-1:0]     load_rest;
  logic [LABELS-1:0]     step_rest;

  function automatic logic [LABEL_BITS-1:0] lowest_index(input logic [LABELS-1:0] bits);
    lowest_index = '0;
    for (int index = LABELS - 1; index >= 0; index--)
      if (bits[index]) lowest_index = LABEL_BITS'(index);
  endfunction

  assign contribution.pixels = 9'(op_pixels);
  assign contribution.sum_column = 16'(op_sum_column);
  assign contribution.sum_row = 16'(op_sum_row);

  // add one touched label per cycle
  assign stored = accumulator[current_read];
  assign total.pixels = running.pixels + stored.pixels;
  assign total.sum_column = running.sum_column + stored.sum_column;
  assign total.sum_row = running.sum_row + stored.sum_row;
  assign rest_lowest = current_rest & (~current_rest + 1'b1);
  assign load_rest = op_touched & ~(op_touched & (~op_touched + 1'b1));
  assign step_rest = current_rest & ~rest_lowest;

  // The last step of an insert is flagged a cycle ahead, to keep the queue's
  // read off the rest compare.
  always_comb begin
    current_done = 1'b0;
    if (current_valid) begin
      if (current_insert) current_done = current_last;
      else current_done = out_space;
    end
  end

  // Leave the reset out of the ready, because it would steer the queue's
  // read address from the reset tree. The queue and current_valid are reset
  // together, and the operation registers are reloaded before they are used.
  assign op_ready = !current_valid || current_done;

  // load the next operation
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (op_ready) begin
      current_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_ready && op_valid) begin
      current_insert <= op_kind == OP_INSERT;
      current_label <= op_label;
      current_read <= lowest_index(op_kind == OP_INSERT ? op_touched : op_label);
      current_none <= (op_kind == OP_INSERT ? op_touched : op_label) == '0;
      current_rest <= load_rest;
      current_last <= load_rest == '0;
      running <= contribution;
      current_tag <= {op_kind == OP_END, op_chip, op_edge, op_evicted};
    end else if (current_valid && current_insert && !current_done) begin
      running <= total;
      current_read <= lowest_index(current_rest);
      current_rest <= step_rest;
      current_last <= step_rest == '0;
    end
  end

  // write the root label
  // An insert that touches no label writes the SP's own sums, because no
  // entry is known to be zero after a reset. The write is closed while rst
  // is asserted, because the operation registers can hold any value then.
  always_ff @(posedge clk) begin
    if (!rst && current_valid && current_insert && current_done)
      accumulator[lowest_index(current_label)] <= current_none ? running : total;
  end

  // hand emitted labels to the centroid
  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else out_valid <= current_valid && !current_insert && out_space;
  end

  always_ff @(posedge clk) begin
    out_pixels <= 10'(stored.pixels);
    out_sum_column <= 18'(stored.sum_column);
    out_sum_row <= 18'(stored.sum_row);
    out_tag <= current_tag;
  end

endmodule
