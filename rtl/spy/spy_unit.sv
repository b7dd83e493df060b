// Spy capture unit

module spy_unit
  import readout_pkg::*;
#(
  parameter int INIT_CYCLES = 13334,
  parameter int REFRESH_INTERVAL = 1000
) (
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic [LINKS-1:0]      word_valid,
  input  logic [LINKS-1:0]      word_ready,
  input  rx_word_t [LINKS-1:0]  word,

  input  logic                  bx_clk,
  input  logic                  bx_rst,
  input  logic                  spy_trigger,

  input  logic                  sdram_core_clk,
  input  logic                  sdram_pin_clk,
  input  logic                  sdram_rst,
  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [15:0]           reg_address,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_done,
  output logic [2:0]            reg_status,
  output logic [31:0]           reg_rdata,
  output logic                  capture_running,

  input  logic                  eth_clk,
  input  logic                  eth_rst,
  output logic                  readback_valid,
  input  logic                  readback_ready,
  output logic [31:0]           readback_data,

  output logic                  sdram_clk,
  output logic                  sdram_cke,
  output logic                  sdram_cs_n,
  output logic                  sdram_ras_n,
  output logic                  sdram_cas_n,
  output logic                  sdram_we_n,
  output logic [1:0]            sdram_ba,
  output logic [12:0]           sdram_a,
  output logic [3:0]            sdram_dqm,
  inout  wire  [31:0]           sdram_dq
);

  localparam int FIFO_DEPTH_LOG2 = 9;
  localparam int COUNT_BITS = FIFO_DEPTH_LOG2 + 1;

  // Bring the fast-command trigger into the sdram domain
  logic trigger;

  pulse_sync trigger_sync (
    .src_clk  (bx_clk),
    .src_rst  (bx_rst),
    .src_pulse(spy_trigger),
    .dst_clk  (sdram_core_clk),
    .dst_rst  (sdram_rst),
    .dst_pulse(trigger)
  );

  // Tap and its FIFO
  logic [1:0]            capture_link;
  logic                  tap_valid;
  logic                  tap_ready;
  logic [31:0]           tap_data;
  logic [COUNT_BITS-1:0] tap_count;
  logic [15:0]           lost_step;

  spy_tap #(.DEPTH_LOG2(FIFO_DEPTH_LOG2)) tap (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word           (word),
    .sdram_clk      (sdram_core_clk),
    .sdram_rst      (sdram_rst),
    .capture_link   (capture_link),
    .capture_running(capture_running),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
    .tap_data       (tap_data),
    .tap_count      (tap_count),
    .lost_step      (lost_step)
  );

  // Capture control and registers
  logic                  memory_ready;
  logic                  write_valid;
  logic                  write_ready;
  logic [31:0]           write_data;
  logic [COUNT_BITS-1:0] write_count;
  logic                  write_load;
  logic [23:0]           write_start;
  logic                  readback_flush;
  logic                  readback_write_rst;
  logic [COUNT_BITS-1:0] readback_count;
  logic                  read_enable;
  logic                  read_room;
  logic                  read_load;
  logic [23:0]           read_start;
  logic [23:0]           read_address;
  logic [3:0]            read_pending;
  logic                  read_valid;
  logic [31:0]           read_data;

  spy_capture #(
    .COUNT_BITS    (COUNT_BITS),
    .READBACK_DEPTH(1 << FIFO_DEPTH_LOG2)
  ) capture (
    .clk               (sdram_core_clk),
    .rst               (sdram_rst),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_status        (reg_status),
    .reg_rdata         (reg_rdata),
    .spy_trigger       (trigger),
    .memory_ready      (memory_ready),
    .capture_running   (capture_running),
    .capture_link      (capture_link),
    .tap_valid         (tap_valid),
    .tap_ready         (tap_ready),
    .tap_data          (tap_data),
    .tap_count         (tap_count),
    .lost_step         (lost_step),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .write_data        (write_data),
    .write_count       (write_count),
    .write_load        (write_load),
    .write_start       (write_start),
    .readback_flush    (readback_flush),
    .readback_write_rst(readback_write_rst),
    .readback_count    (readback_count),
    .read_enable       (read_enable),
    .read_room         (read_room),
    .read_load         (read_load),
    .read_start        (read_start),
    .read_address      (read_address),
    .read_pending      (read_pending)
  );

  // SDRAM controller
  logic [31:0] dq_out;
  logic        dq_release;

  sdram_controller #(
    .INIT_CYCLES     (INIT_CYCLES),
    .REFRESH_INTERVAL(REFRESH_INTERVAL),
    .COUNT_BITS      (COUNT_BITS)
  ) controller (
    .clk          (sdram_core_clk),
    .rst          (sdram_rst),
    .ready        (memory_ready),
    .write_valid  (write_valid),
    .write_ready  (write_ready),
    .write_data   (write_data),
    .write_count  (write_count),
    .write_load   (write_load),
    .write_start  (write_start),
    .read_enable  (read_enable),
    .read_room    (read_room),
    .read_load    (read_load),
    .read_start   (read_start),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_address (read_address),
    .read_pending (read_pending),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .dq_out       (dq_out),
    .dq_release   (dq_release),
    .dq_in        (sdram_dq)
  );

  // Readback FIFO to the eth domain
  // A flush resets both sides like a domain reset, and the eth side sees the FIFO empty at once. The
  // controller keeps 16 entries free for the words on their way, so a write never finds the FIFO full.
  logic readback_read_rst;

  reset_sync readback_reset_sdram (
    .clk      (sdram_core_clk),
    .rst_async(sdram_rst || eth_rst || readback_flush),
    .rst      (readback_write_rst)
  );

  reset_sync readback_reset_eth (
    .clk      (eth_clk),
    .rst_async(sdram_rst || eth_rst || readback_flush),
    .rst      (readback_read_rst)
  );

  async_fifo #(
    .WIDTH     (32),
    .DEPTH_LOG2(FIFO_DEPTH_LOG2)
  ) readback_fifo (
    .wr_clk  (sdram_core_clk),
    .wr_rst  (readback_write_rst),
    .wr_valid(read_valid),
    .wr_ready(),
    .wr_data (read_data),
    .wr_count(readback_count),
    .rd_clk  (eth_clk),
    .rd_rst  (readback_read_rst),
    .rd_valid(readback_valid),
    .rd_ready(readback_ready),
    .rd_data (readback_data),
    .rd_count()
  );

  // Drive the SDRAM clock, which runs on through an sdram reset
  ODDRX1F #(.GSR("DISABLED")) sdram_clock_out (
    .SCLK(sdram_pin_clk),
    .RST (1'b0),
    .D0  (1'b1),
    .D1  (1'b0),
    .Q   (sdram_clk)
  );

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : dq_pin
    assign sdram_dq[bit_index] = dq_release ? 1'bz : dq_out[bit_index];
  end

endmodule
