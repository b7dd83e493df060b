// Bunch-crossing timing unit

module timing_unit
  import readout_pkg::*;
(
  input  logic             bx_clk,
  input  logic             bx_rst,
  input  logic             fast_command_line,
  input  logic             flywheel_enable,
  output logic [15:0]      seq_gray,
  output logic [15:0]      seq,
  output logic [11:0]      bxid,
  output logic             spy_trigger,
  output logic             counter_snapshot,
  output logic [31:0]      fc_unknown,
  output logic [31:0]      fc_parity,
  output logic [31:0]      bx_resets,
  output logic             flywheel,

  input  logic             core_clk,
  input  logic             core_rst,
  output logic             record_valid,
  input  logic             record_ready,
  output bx_record_t       record,
  output logic             record_reset
);

  localparam logic [BXID_BITS-1:0] LAST_BXID = BXID_BITS'(ORBIT_BX - 1);

  // Reset both sides of the record FIFO together
  // A reset of either domain resets both FIFO sides and the counters, stretched
  // to four bx cycles so that the sides overlap by more than three slow cycles.
  // The counters leave reset with the FIFO's write side, so the record of the
  // first BX (s = 0) is never lost.
  logic core_rst_at_bx;
  logic stretch;
  logic fifo_wr_rst;
  logic fifo_rd_rst;

  reset_sync core_reset_to_bx (
    .clk      (bx_clk),
    .rst_async(core_rst),
    .rst      (core_rst_at_bx)
  );

  reset_sync stretch_first (
    .clk      (bx_clk),
    .rst_async(bx_rst || core_rst_at_bx),
    .rst      (stretch)
  );

  reset_sync stretch_second (
    .clk      (bx_clk),
    .rst_async(stretch),
    .rst      (fifo_wr_rst)
  );

  reset_sync fifo_reset_to_core (
    .clk      (core_clk),
    .rst_async(fifo_wr_rst || core_rst),
    .rst      (fifo_rd_rst)
  );

  assign record_reset = fifo_rd_rst;

  // Hold the counters until the FIFO takes writes, so that the record of the
  // first BX is written. The FIFO's ready flag comes a cycle after its reset.
  logic record_write_ready;
  logic running;
  logic unit_rst;

  always_ff @(posedge bx_clk) begin
    if (fifo_wr_rst)
      running <= 1'b0;
    else if (record_write_ready)
      running <= 1'b1;
  end

  assign unit_rst = fifo_wr_rst || !running;

  // Sample the command line
  logic line;

  always_ff @(posedge bx_clk) begin
    if (unit_rst)
      line <= 1'b0;
    else
      line <= fast_command_line;
  end

  logic bx_reset_command;
  logic spy_command;
  logic snapshot_command;

  fast_command decoder (
    .clk             (bx_clk),
    .rst             (unit_rst),
    .line            (line),
    .bx_reset        (bx_reset_command),
    .spy_trigger     (spy_command),
    .counter_snapshot(snapshot_command),
    .unknown_count   (fc_unknown),
    .parity_count    (fc_parity)
  );

  // Replace a lost BX reset at the wrap that ends an orbit begun by a command
  // on a wrap. A command sets the armed flag when it lands on a wrap and clears
  // it otherwise, and every wrap clears it, so a timing system that does not
  // send a BX reset every orbit arms the flywheel only by chance.
  logic wrap;
  logic armed;
  logic flywheel_start;

  assign wrap = bxid == LAST_BXID;
  assign flywheel_start = wrap && armed && flywheel_enable && !bx_reset_command;

  always_ff @(posedge bx_clk) begin
    if (unit_rst)
      armed <= 1'b0;
    else if (bx_reset_command)
      armed <= wrap;
    else if (wrap)
      armed <= 1'b0;
  end

  // BX counters, every command acts on the following BX
  // The first BX after a reset is marked as an epoch start, because its BXID
  // count starts there, although no BX reset command started it.
  logic                 epoch_start;
  logic [SEQ_BITS-1:0]  seq_next;

  assign seq_next = seq + 1'b1;

  always_ff @(posedge bx_clk) begin
    if (unit_rst) begin
      seq <= '0;
      seq_gray <= '0;
      bxid <= '0;
      epoch_start <= 1'b1;
      flywheel <= 1'b0;
      spy_trigger <= 1'b0;
      counter_snapshot <= 1'b0;
      bx_resets <= '0;
    end else begin
      if (bx_reset_command && bx_resets != '1)
        bx_resets <= bx_resets + 1'b1;
      seq <= seq_next;
      seq_gray <= seq_next ^ (seq_next >> 1);
      if (bx_reset_command || wrap)
        bxid <= '0;
      else
        bxid <= bxid + 1'b1;
      epoch_start <= bx_reset_command || flywheel_start;
      flywheel <= flywheel_start;
      spy_trigger <= spy_command;
      counter_snapshot <= snapshot_command;
    end
  end

  // Pass one record per BX to the core
  bx_record_t bx_record;

  assign bx_record.seq = seq;
  assign bx_record.bxid = bxid;
  assign bx_record.epoch_start = epoch_start;
  assign bx_record.flywheel = flywheel;

  async_fifo #(
    .WIDTH     ($bits(bx_record_t)),
    .DEPTH_LOG2(3)
  ) record_fifo (
    .wr_clk  (bx_clk),
    .wr_rst  (fifo_wr_rst),
    .wr_valid(running),
    .wr_ready(record_write_ready),
    .wr_data (bx_record),
    .wr_count(),
    .rd_clk  (core_clk),
    .rd_rst  (fifo_rd_rst),
    .rd_valid(record_valid),
    .rd_ready(record_ready),
    .rd_data (record),
    .rd_count()
  );

endmodule
