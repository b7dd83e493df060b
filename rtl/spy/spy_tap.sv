// Spy tap

module spy_tap
  import readout_pkg::*;
#(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic [LINKS-1:0]      word_valid,
  input  logic [LINKS-1:0]      word_ready,
  input  rx_word_t [LINKS-1:0]  word,

  input  logic                  sdram_clk,
  input  logic                  sdram_rst,
  input  logic [1:0]            capture_link,
  input  logic                  capture_running,
  output logic                  tap_valid,
  input  logic                  tap_ready,
  output logic [31:0]           tap_data,
  output logic [DEPTH_LOG2:0]   tap_count,
  output logic [15:0]           lost_step
);

  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] from_gray(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // Reset both sides of the FIFO while either domain is in reset
  logic write_rst;
  logic read_rst;

  reset_sync write_reset (
    .clk      (core_clk),
    .rst_async(core_rst || sdram_rst),
    .rst      (write_rst)
  );

  reset_sync read_reset (
    .clk      (sdram_clk),
    .rst_async(core_rst || sdram_rst),
    .rst      (read_rst)
  );

  // Bring the capture controls into the core domain
  // The capture changes the link only while it is not running, at least one sdram cycle before it raises
  // the running level. A synchronized bit may still arrive one core cycle after another, so the tap waits
  // one more core cycle after the running level before it copies words, and the link has then settled.
  logic       running_seen;
  logic       running;
  logic [1:0] link;

  cdc_sync #(.WIDTH(3)) control_sync (
    .clk(core_clk),
    .rst(write_rst),
    .d  ({capture_running, capture_link}),
    .q  ({running_seen, link})
  );

  always_ff @(posedge core_clk) begin
    if (write_rst)
      running <= 1'b0;
    else
      running <= running_seen;
  end

  // Register every link's read handshake
  // Taking all four links one cycle late keeps the tap off the aligner's own read paths.
  logic [LINKS-1:0]     taken;
  rx_word_t [LINKS-1:0] taken_word;

  always_ff @(posedge core_clk) begin
    if (write_rst)
      taken <= '0;
    else
      taken <= word_valid & word_ready;
    taken_word <= word;
  end

  // Keep SP and EE words of the selected link
  rx_word_t    selected;
  logic        keep;
  logic [31:0] spy_word;

  assign selected = taken_word[link];

  always_comb begin
    keep = 1'b0;
    spy_word = selected.data;
    case (selected.kind)
      WORD_SP: keep = selected.data[8:1] != '0;
      WORD_EE: begin
        keep = 1'b1;
        spy_word = spy_ee(selected.data[12], selected.data[13], selected.data[11:0]);
      end
      default: keep = 1'b0;
    endcase
  end

  logic        write_valid;
  logic [31:0] write_data;
  logic        write_ready;

  always_ff @(posedge core_clk) begin
    if (write_rst)
      write_valid <= 1'b0;
    else
      write_valid <= running && running_seen && taken[link] && keep;
    write_data <= spy_word;
  end

  // Count words that find the FIFO full
  logic [15:0] lost_count;
  logic [15:0] lost_gray;

  always_ff @(posedge core_clk) begin
    if (write_rst) begin
      lost_count <= '0;
      lost_gray <= '0;
    end else if (write_valid && !write_ready) begin
      lost_count <= lost_count + 1'b1;
      lost_gray <= to_gray(lost_count + 1'b1);
    end
  end

  async_fifo #(
    .WIDTH     (32),
    .DEPTH_LOG2(DEPTH_LOG2)
  ) tap_fifo (
    .wr_clk  (core_clk),
    .wr_rst  (write_rst),
    .wr_valid(write_valid),
    .wr_ready(write_ready),
    .wr_data (write_data),
    .wr_count(),
    .rd_clk  (sdram_clk),
    .rd_rst  (read_rst),
    .rd_valid(tap_valid),
    .rd_ready(tap_ready),
    .rd_data (tap_data),
    .rd_count(tap_count)
  );

  // Turn the lost count into steps in the sdram domain
  // The count is wide enough for the words lost while the sdram clock is held, which a testbench does to stall
  // the drain.
  logic [15:0] lost_gray_at_sdram;
  logic [15:0] lost_seen;
  logic [15:0] lost_now;

  cdc_sync #(.WIDTH(16)) lost_sync (
    .clk(sdram_clk),
    .rst(read_rst),
    .d  (lost_gray),
    .q  (lost_gray_at_sdram)
  );

  // Decode the Gray count in one cycle and take the difference in the next
  always_ff @(posedge sdram_clk) begin
    if (read_rst) begin
      lost_now <= '0;
      lost_seen <= '0;
      lost_step <= '0;
    end else begin
      lost_now <= from_gray(lost_gray_at_sdram);
      lost_seen <= lost_now;
      lost_step <= lost_now - lost_seen;
    end
  end

endmodule
