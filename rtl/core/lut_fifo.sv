// Small synchronous FIFO in LUT RAM

module lut_fifo #(
  parameter int WIDTH = 38,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [WIDTH-1:0]    memory [1 << DEPTH_LOG2];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] fill;
  logic                taken;
  logic                given;

  // Take a push without testing the full flag, because the writer never
  // pushes while the FIFO is full. This keeps the full flag off the path from
  // the writer's decision into the RAM's write enable.
  assign taken = push;
  assign given = pop && head_valid;
  assign fill = write_pointer - read_pointer;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && !flush && push && full)
      $fatal(1, "lut_fifo %m: push while full");
  end
`endif

  always_ff @(posedge clk) begin
    if (taken)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
  end

  // Register both flags from the fill and this cycle's handshakes
  // The push and pop decisions arrive late, so they only select between
  // tests made on the registered pointers.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      full <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (taken)
        write_pointer <= write_pointer + 1'b1;
      if (given)
        read_pointer <= read_pointer + 1'b1;
      full <= !given && (full || (taken && fill == (DEPTH_LOG2 + 1)'((1 << DEPTH_LOG2) - 1)));
      head_valid <= taken || (head_valid && !(given && fill == (DEPTH_LOG2 + 1)'(1)));
    end
  end

  // Keep the head in a register, loaded from the entry behind it or from the
  // push, so the reader's logic starts from flip-flops. The entry behind the
  // head was written at least a cycle before it is read.
  logic [DEPTH_LOG2-1:0] behind;

  assign behind = read_pointer[DEPTH_LOG2-1:0] + 1'b1;

  always_ff @(posedge clk) begin
    if (given && fill != (DEPTH_LOG2 + 1)'(1))
      head_data <= memory[behind];
    else if (taken && (fill == '0 || given))
      head_data <= push_data;
  end

endmodule
