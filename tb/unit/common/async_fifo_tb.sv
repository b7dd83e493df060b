// Dual-clock FIFO testbench

`timescale 1ns / 1ps

module async_fifo_tb #(
  parameter bit OUTPUT_STAGE = 1'b0
);

  localparam int WIDTH = 16;
  localparam int WORDS = 20000;
  localparam int SPARSE_WORDS = 4000;

  logic wr_clk = 0;
  logic rd_clk = 0;
  logic wr_rst = 1;
  logic rd_rst = 1;
  logic wr_valid = 0;
  logic wr_ready;
  logic [WIDTH-1:0] wr_data = '0;
  logic rd_valid;
  logic rd_ready = 0;
  logic [WIDTH-1:0] rd_data;
  logic [4:0] wr_count;
  logic [4:0] rd_count;

  int sent = 0;
  int received = 0;
  int errors = 0;
  int fill_max = 0;
  bit corrupt = 0;
  bit sparse = 0;
  int limit = WORDS;

  always #3.333 wr_clk = ~wr_clk;
  always #5.833 rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4), .OUTPUT_STAGE(OUTPUT_STAGE)) dut (.*);

  // neither side may offer a transfer while in reset
  int reset_errors = 0;
  always @(posedge wr_clk)
    if (wr_rst && wr_ready)
      reset_errors++;
  always @(posedge rd_clk)
    if (rd_rst && rd_valid)
      reset_errors++;

  // Model a read-write collision in the memory. A read of a slot that has not
  // been written, or that the write port wrote less than one write cycle
  // before, leaves the inverted word in ram_data, so the order check fails
  // if such a read ever reaches rd_data.
  int collisions = 0;

  if (OUTPUT_STAGE) begin : collision_model
    realtime write_time [16];
    logic [4:0] read_gap;
    logic [3:0] read_slot;
    bit read_unsafe = 0;

    initial
      foreach (write_time[slot])
        write_time[slot] = 0.0;

    always @(posedge wr_clk)
      if (dut.wr_fire)
        write_time[dut.wr_bin[3:0]] = $realtime;

    always @(posedge rd_clk) begin
      read_slot = dut.fetch_bin[3:0];
      read_gap = dut.wr_bin - dut.fetch_bin;
      read_unsafe = dut.ram_enable && !rd_rst &&
        (read_gap == 0 || read_gap > 15 || $realtime - write_time[read_slot] < 6.666);
    end

    always @(negedge rd_clk)
      if (read_unsafe) begin
        dut.ram_data = ~dut.ram_data;
        collisions++;
      end
  end

  // drive writes at random
  always @(posedge wr_clk) begin
    if (!wr_rst) begin
      if (wr_valid && wr_ready) begin
        sent++;
        wr_data <= wr_data + 1'b1;
      end
      wr_valid <= (sent + (wr_valid && wr_ready) < limit) && (sparse ? $urandom % 8 == 0 : $urandom % 4 != 0);
      if (wr_count > fill_max)
        fill_max = wr_count;
    end
  end

  // check reads in order
  always @(posedge rd_clk) begin
    if (!rd_rst) begin
      if (rd_valid && rd_ready) begin
        if (rd_data != (WIDTH'(received) ^ WIDTH'(corrupt && received == 777))) begin
          if (errors < 5)
            $display("mismatch at word %0d: got %0d", received, rd_data);
          errors++;
        end
        received++;
      end
      rd_ready <= ($urandom % 3 != 0);
    end
  end

  initial begin
    if ($test$plusargs("corrupt"))
      corrupt = 1;
    #200 wr_rst = 0;
    #20 rd_rst = 0;
    wait (received == WORDS);
    $display("async_fifo: %0d words, highest fill %0d, output stage %0d, %0d colliding reads", received, fill_max,
             OUTPUT_STAGE, collisions);

    // Run slow writes so that the read side often finds the FIFO empty
    sparse = 1;
    limit = WORDS + SPARSE_WORDS;
    wait (received == limit);
    $display("async_fifo: %0d words after the sparse phase, %0d colliding reads", received, collisions);

    if (fill_max > 16)
      errors++;
    if (reset_errors != 0) begin
      $display("ready or valid seen %0d times during reset", reset_errors);
      errors++;
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0)
      $fatal(1, "async_fifo: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "async_fifo: time-out after %0d words", received);
  end

endmodule
