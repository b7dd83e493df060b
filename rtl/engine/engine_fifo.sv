// Slot FIFO with look-ahead read

module engine_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 9,
  parameter bit STAGED = 1'b0,
  parameter int SPARE = 1
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,

  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,

  output logic [DEPTH_LOG2:0]   count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // A read that meets this cycle's write is never used, because the head is
  // then marked empty below, so synthesis is told to leave out the bypass
  // that would keep old data on a collision.
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] read_next;
  logic write;
  logic read;
  logic head_valid;
  logic head_ready;
  logic [WIDTH-1:0] head_data;

  // The writer sees space from the count of the previous cycle, which can
  // miss one write, so SPARE entries are kept free for the writes in flight.
  logic space;

  assign count = write_pointer - read_pointer;
  assign wr_ready = space;

  // The count is below DEPTH - SPARE exactly when its top bit and its bits
  // from SPARE upward are not all set, which needs SPARE to be a power of two.
  // Written out this way the flag maps to LUTs instead of a carry chain.
  localparam int SPARE_LOG2 = $clog2(SPARE);

  if (SPARE != 1 << SPARE_LOG2) begin : spare_check
    $error("engine_fifo: SPARE must be a power of two");
  end

  always_ff @(posedge clk) begin
    if (rst) space <= 1'b0;
    else space <= !(count[DEPTH_LOG2] || &count[DEPTH_LOG2-1:SPARE_LOG2]);
  end
  assign write = wr_valid && wr_ready;
  assign read = head_valid && head_ready;
  assign read_next = read_pointer + (DEPTH_LOG2 + 1)'(read);

  // write port
  always_ff @(posedge clk) begin
    if (write) memory[write_pointer[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // read the next head one cycle ahead
  always_ff @(posedge clk) begin
    head_data <= memory[read_next[DEPTH_LOG2-1:0]];
  end

  // A word written in this cycle is visible two cycles later, because the read
  // above sees the memory before this cycle's write.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (DEPTH_LOG2 + 1)'(write);
      read_pointer <= read_next;
      head_valid <= write_pointer != read_next;
    end
  end

  if (STAGED) begin : staged
    // Two fabric registers behind a block RAM hide its slow clock-to-output.
    // The RAM is read only when a register is free, so the reader's ready
    // never reaches the RAM address.
    logic [1:0] held;
    logic [WIDTH-1:0] first, second;
    logic push, pop;

    assign head_ready = held != 2'd2;
    assign push = head_valid && head_ready;
    assign pop = rd_valid && rd_ready;
    assign rd_valid = held != 2'd0;
    assign rd_data = first;

    always_ff @(posedge clk) begin
      if (rst) held <= '0;
      else held <= held + 2'(push) - 2'(pop);
    end

    always_ff @(posedge clk) begin
      if (pop) first <= held == 2'd2 ? second : head_data;
      else if (push && held == 2'd0) first <= head_data;
      if (push && held - 2'(pop) == 2'd1) second <= head_data;
    end
  end else begin : direct
    assign head_ready = rd_ready;
    assign rd_valid = head_valid;
    assign rd_data = head_data;
  end

endmodule
