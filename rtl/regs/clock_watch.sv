// Clock activity and reset state of one domain

module clock_watch (
  input  logic domain_clk,
  input  logic domain_rst,
  input  logic watch_rst,
  input  logic eth_clk,
  input  logic eth_rst,
  output logic alive,
  output logic in_reset
);

  // Toggle every four domain cycles, so even a 150 MHz clock holds each level for three eth cycles
  logic [2:0] divider;

  always_ff @(posedge domain_clk or posedge watch_rst) begin
    if (watch_rst)
      divider <= '0;
    else
      divider <= divider + 3'd1;
  end

  // Bring the toggle and the reset into eth
  logic toggle;
  logic toggle_last;

  cdc_sync #(.WIDTH(2)) sync_state (
    .clk(eth_clk),
    .rst(eth_rst),
    .d  ({divider[2], domain_rst}),
    .q  ({toggle, in_reset})
  );

  // Count eth cycles since the last toggle
  logic [5:0] quiet;

  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      toggle_last <= 1'b0;
      quiet <= '1;
      alive <= 1'b0;
    end else begin
      toggle_last <= toggle;
      if (toggle != toggle_last) begin
        quiet <= '0;
        alive <= 1'b1;
      end else if (quiet != '1) begin
        quiet <= quiet + 6'd1;
      end else begin
        alive <= 1'b0;
      end
    end
  end

endmodule
