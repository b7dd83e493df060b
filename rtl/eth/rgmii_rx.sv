// RGMII receiver

module rgmii_rx #(
  parameter int FIFO_DEPTH_LOG2 = 5
) (
  input  logic       rgmii_rx_clk,
  input  logic       rgmii_rx_rst,
  input  logic       eth_rx_ctl,
  input  logic [3:0] eth_rxd,

  input  logic       eth_clk,
  input  logic       eth_rst,
  output logic       path_rst,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       byte_first,
  output logic       byte_last,
  output logic       byte_error
);

  // The nextpnr packer takes the centred delay only from a DEL_VALUE string, and the simulation model takes a
  // number, so the value differs between synthesis and simulation.
`ifdef SYNTHESIS
  localparam DELAY_SETTING = "DELAY0";
`else
  localparam DELAY_SETTING = 0;
`endif

  // Capture both edges of every input
  wire [4:0] rise;
  wire [4:0] fall;

  genvar line_bit;

  for (line_bit = 0; line_bit < 5; line_bit++) begin : capture
    logic delayed;

    DELAYG #(.DEL_MODE("SCLK_CENTERED"), .DEL_VALUE(DELAY_SETTING)) delay (
      .A(line_bit < 4 ? eth_rxd[line_bit % 4] : eth_rx_ctl),
      .Z(delayed)
    );

    IDDRX1F #(.GSR("DISABLED")) iddr (
      .D   (delayed),
      .SCLK(rgmii_rx_clk),
      .RST (rgmii_rx_rst),
      .Q0  (rise[line_bit]),
      .Q1  (fall[line_bit])
    );
  end

  // Reset both sides of the FIFO while either domain is in reset
  logic write_rst;

  reset_sync write_reset (
    .clk      (rgmii_rx_clk),
    .rst_async(rgmii_rx_rst || eth_rst),
    .rst      (write_rst)
  );

  reset_sync read_reset (
    .clk      (eth_clk),
    .rst_async(rgmii_rx_rst || eth_rst),
    .rst      (path_rst)
  );

  // Form bytes, low nibble first, with RX_DV and RX_ER
  logic [7:0] line_data;
  logic       line_valid;
  logic       line_error;

  always_ff @(posedge rgmii_rx_clk) begin
    line_data <= {fall[3:0], rise[3:0]};
    line_valid <= rise[4];
    line_error <= rise[4] ^ fall[4];
  end

  // Hold each byte for a cycle, so the last one of a frame is known when RX_DV falls
  logic [7:0] held_data;
  logic       held_valid;
  logic       held_first;
  logic       frame_bad;
  logic       write_valid;
  logic       write_ready;
  logic [10:0] write_data;

  always_ff @(posedge rgmii_rx_clk) begin
    if (write_rst) begin
      held_valid <= 1'b0;
      held_first <= 1'b0;
      frame_bad <= 1'b0;
    end else if (line_valid) begin
      held_data <= line_data;
      held_valid <= 1'b1;
      held_first <= !held_valid;
      frame_bad <= (held_valid && frame_bad) || line_error || (write_valid && !write_ready);
    end else begin
      held_valid <= 1'b0;
      frame_bad <= 1'b0;
    end
  end

  // Mark the frame bad when a byte finds the FIFO full
  assign write_valid = held_valid;
  assign write_data = {held_first, !line_valid, !line_valid && (frame_bad || !write_ready), held_data};

  logic        read_valid;
  logic [10:0] read_data;

  async_fifo #(.WIDTH(11), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) fifo (
    .wr_clk  (rgmii_rx_clk),
    .wr_rst  (write_rst),
    .wr_valid(write_valid),
    .wr_ready(write_ready),
    .wr_data (write_data),
    .wr_count(),
    .rd_clk  (eth_clk),
    .rd_rst  (path_rst),
    .rd_valid(read_valid),
    .rd_ready(1'b1),
    .rd_data (read_data),
    .rd_count()
  );

  always_ff @(posedge eth_clk) begin
    if (path_rst)
      byte_valid <= 1'b0;
    else
      byte_valid <= read_valid;
    {byte_first, byte_last, byte_error, byte_data} <= read_data;
  end

endmodule
