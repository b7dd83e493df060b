// Toggle pulse synchronizer

module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // Reset both sides while either reset is asserted. A toggle cleared by one side's reset alone would be taken
  // as one more pulse by the other side.
  logic either_rst;
  logic src_side_rst;
  logic dst_side_rst;

  assign either_rst = src_rst || dst_rst;

  reset_sync src_reset (
    .clk      (src_clk),
    .rst_async(either_rst),
    .rst      (src_side_rst)
  );

  reset_sync dst_reset (
    .clk      (dst_clk),
    .rst_async(either_rst),
    .rst      (dst_side_rst)
  );

  // Pulses closer together than three destination cycles merge into one.
  logic src_toggle;
  logic dst_toggle;
  logic dst_last;

  always_ff @(posedge src_clk or posedge src_side_rst) begin
    if (src_side_rst)
      src_toggle <= 1'b0;
    else if (src_pulse)
      src_toggle <= ~src_toggle;
  end

  cdc_sync #(.WIDTH(1)) sync_toggle (
    .clk(dst_clk),
    .rst(dst_side_rst),
    .d(src_toggle),
    .q(dst_toggle)
  );

  always_ff @(posedge dst_clk or posedge dst_side_rst) begin
    if (dst_side_rst)
      dst_last <= 1'b0;
    else
      dst_last <= dst_toggle;
  end

  assign dst_pulse = dst_toggle ^ dst_last;

endmodule
