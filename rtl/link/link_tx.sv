// Output link transmitter

module link_tx (
  input  logic            clk,
  input  logic            eclk,
  input  logic            rst,
  output logic            col_request,
  input  logic [6:0][8:0] column,
  output logic [6:0]      out_data,
  output logic            out_clk
);

  import line_code_pkg::*;

  // Synchronize the domain reset here, so its long route ends in two flops
  // by the pins instead of in the lane logic
  logic local_rst;

  reset_sync reset_copy (
    .clk      (clk),
    .rst_async(rst),
    .rst      (local_rst)
  );

  // Two symbols leave every five cycles. Columns are asked for in phases 0
  // and 2 and arrive one cycle later, and a register by the lanes takes them
  // a cycle after that, so the route from the framer ends in a flop. The
  // symbol is encoded up to its disparity in two registered steps, and the
  // lane's disparity picks the code in the cycle after, so each code is
  // ready in phase 0 or 2 and the disparity loop stays short.
  logic [2:0]      phase;
  logic            column_due;
  logic            split_due;
  logic            encode_due;
  logic            choose;
  logic            started;
  logic [6:0][8:0] column_near;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      phase <= 3'd1;
      column_due <= 1'b0;
      split_due <= 1'b0;
      encode_due <= 1'b0;
      choose <= 1'b0;
      started <= 1'b0;
    end else begin
      phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
      column_due <= col_request;
      split_due <= column_due;
      encode_due <= split_due;
      choose <= encode_due;
      if (choose) started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (column_due) column_near <= column;
  end

  // Start in phase 1, so the first request still comes in the second cycle after the reset
  assign col_request = !local_rst && (phase == 3'd0 || phase == 3'd2);

  for (genvar lane = 0; lane < 7; lane++) begin : g_lane
    logic        rd;
    logic [9:0]  code;
    logic [1:0]  code_tail;
    logic [3:0]  nibble;
    code_terms_t terms;
    code_parts_t parts;

    // Encode up to the disparity in two steps
    always_ff @(posedge clk) begin
      if (split_due) terms <= code_terms(column_near[lane]);
      if (encode_due) parts <= code_parts_of(terms);
    end

    // Clear the code as well as the disparity, because the first gearbox tail after a reset is taken from it
    always_ff @(posedge clk) begin
      if (local_rst) begin
        code <= '0;
        rd <= 1'b0;
      end else if (choose) begin
        {code, rd} <= code_at(parts, rd);
      end
    end

    // Gear 10 bits down to 4, bit a first
    always_ff @(posedge clk) begin
      if (local_rst)
        code_tail <= '0;
      else if (phase == 3'd1)
        code_tail <= code[1:0];
      if (local_rst || !started) begin
        nibble <= '0;
      end else begin
        case (phase)
          3'd0: nibble <= code[9:6];
          3'd1: nibble <= code[5:2];
          3'd2: nibble <= {code_tail, code[9:8]};
          3'd3: nibble <= code[7:4];
          default: nibble <= code[3:0];
        endcase
      end
    end

    ODDRX2F oddr (
      .SCLK(clk),
      .ECLK(eclk),
      .RST(local_rst),
      .D0(nibble[3]),
      .D1(nibble[2]),
      .D2(nibble[1]),
      .D3(nibble[0]),
      .Q(out_data[lane])
    );
  end

  // Forwarded clock, one edge per bit
  ODDRX2F clock_oddr (
    .SCLK(clk),
    .ECLK(eclk),
    .RST(local_rst),
    .D0(1'b1),
    .D1(1'b0),
    .D2(1'b1),
    .D3(1'b0),
    .Q(out_clk)
  );

endmodule
