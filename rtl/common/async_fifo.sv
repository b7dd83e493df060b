// Gray-pointer dual-clock FIFO

module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4,
  // Read only by the storage attribute below
  /* verilator lint_off UNUSEDPARAM */
  parameter bit LUT_STORAGE = 1'b0,
  /* verilator lint_on UNUSEDPARAM */
  // Pass the memory output through a plain register before the head register,
  // and read the memory at most every other cycle
  parameter bit OUTPUT_STAGE = 1'b0
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_count,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  // Decode every bit as the parity of the Gray bits from it upward, written
  // as one reduction per bit, because the usual running XOR is mapped as a
  // chain of one LUT per bit on the synchronized pointer's path
  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] value;
    for (int i = 0; i <= DEPTH_LOG2; i++)
      value[i] = ^(gray >> i);
    return value;
  endfunction

  // pointers crossing between the domains
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] rd_gray;

  // write side
  logic [DEPTH_LOG2:0] wr_bin;
  logic [DEPTH_LOG2:0] wr_bin_next;
  logic [DEPTH_LOG2:0] rd_gray_at_wr;
  logic [DEPTH_LOG2:0] rd_bin_at_wr;
  logic                wr_fire;
  logic                wr_open;

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) sync_rd_ptr (
    .clk(wr_clk),
    .rst(wr_rst),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  // Decode the read pointer and judge the fill a cycle late, from the pointers before this cycle's write, so
  // the flag admits a write only while two slots are free. The read pointer only moves forward, so the stale
  // value can only understate the free space.
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      rd_bin_at_wr <= '0;
      wr_open <= 1'b0;
    end else begin
      rd_bin_at_wr <= from_gray(rd_gray_at_wr);
      wr_open <= (wr_bin - rd_bin_at_wr) < (DEPTH_LOG2 + 1)'(DEPTH - 1);
    end
  end

  assign wr_count = wr_bin - rd_bin_at_wr;
  assign wr_ready = wr_open;
  assign wr_fire = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + (DEPTH_LOG2 + 1)'(wr_fire);

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  // read side
  logic [DEPTH_LOG2:0] rd_bin;
  logic [DEPTH_LOG2:0] wr_gray_at_rd;
  logic [DEPTH_LOG2:0] wr_bin_at_rd;
  logic [DEPTH_LOG2:0] fetch_bin;
  logic [WIDTH-1:0]    ram_data;
  logic [WIDTH-1:0]    ram_out;
  logic                ram_valid;
  logic                fetch;
  logic                fetch_open;
  logic                ram_enable;
  logic                advance;
  logic                pop;

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) sync_wr_ptr (
    .clk(rd_clk),
    .rst(rd_rst),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst)
      wr_bin_at_rd <= '0;
    else
      wr_bin_at_rd <= from_gray(wr_gray_at_rd);
  end

  assign rd_count = wr_bin_at_rd - rd_bin;

  // Read through the block RAM's output register and one fabric register, so the head word comes from a flop
  // next to its user. A word leaves the memory's count only when it is popped.
  assign pop = rd_valid && rd_ready;
  assign advance = ram_valid && (!rd_valid || pop);
  assign fetch = (fetch_bin != wr_bin_at_rd) && fetch_open && (!ram_valid || advance);

  always_ff @(posedge rd_clk) begin
    if (advance)
      rd_data <= ram_out;
  end

  // Storage, in LUT RAM on request, because the block RAM's clock-to-out of
  // 4.26 ns leaves little of a 200 MHz cycle for the route to rd_data. The
  // LUT RAM is read through the same fabric register, so both forms behave
  // alike cycle by cycle.
  (* ram_style = LUT_STORAGE ? "distributed" : "auto" *)
  logic [WIDTH-1:0] storage [DEPTH];

  always_ff @(posedge wr_clk) begin
    if (wr_fire)
      storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (ram_enable)
      ram_data <= storage[fetch_bin[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      fetch_bin <= '0;
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (fetch)
        fetch_bin <= fetch_bin + 1'b1;
      if (pop) begin
        rd_bin <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
      if (advance)
        rd_valid <= 1'b1;
      else if (pop)
        rd_valid <= 1'b0;
    end
  end

  if (OUTPUT_STAGE) begin : output_stage
    // Keep the memory read enabled and addressed by fetch_bin alone, so no
    // LUT sits between the fetch decision and the block RAM pins. The memory
    // output then follows fetch_bin and is valid only in the cycle after a
    // fetch, so the plain register next to the RAM loads it only when fetched
    // is set. A read of the slot that the write port is filling is never
    // loaded, because fetch requires the slot to be behind wr_bin_at_rd.
    logic fetched;

    assign ram_enable = 1'b1;

    always_ff @(posedge rd_clk) begin
      if (fetched)
        ram_out <= ram_data;
    end

    // Fetch at most every other cycle to hold each word in ram_out until it is advanced
    assign fetch_open = !fetched;

    always_ff @(posedge rd_clk or posedge rd_rst) begin
      if (rd_rst) begin
        fetched <= 1'b0;
        ram_valid <= 1'b0;
      end else begin
        fetched <= fetch;
        if (fetched)
          ram_valid <= 1'b1;
        else if (advance)
          ram_valid <= 1'b0;
      end
    end
  end else begin : direct_output
    assign ram_out = ram_data;
    assign fetch_open = 1'b1;
    assign ram_enable = fetch;

    always_ff @(posedge rd_clk or posedge rd_rst) begin
      if (rd_rst)
        ram_valid <= 1'b0;
      else if (fetch)
        ram_valid <= 1'b1;
      else if (advance)
        ram_valid <= 1'b0;
    end
  end

endmodule
