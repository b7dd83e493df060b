// Throughput probe for long image runs

`timescale 1fs / 1fs

module close_probe #(
  parameter int LINKS = 4,
  parameter int SLOTS = 8
) (
  input logic             clk,
  input logic             rst,
  input logic             started,
  input logic             close,
  input logic             passed,
  input logic [LINKS-1:0] waiting,
  input logic             all_released,
  input logic             room,
  input logic             desc_valid,
  input logic             desc_ready,
  input logic [15:0]      lead
);

  longint cycles = 0;
  longint closes = 0;
  longint caught_up = 0;
  longint link_wait = 0;
  longint release_wait = 0;
  longint room_wait = 0;
  longint head_blocked = 0;
  int     lead_max = 0;

  // Sort every cycle by the first reason that holds the oldest event
  always @(posedge clk) begin
    if (!rst && started) begin
      cycles++;
      if (close)
        closes++;
      else if (!passed)
        caught_up++;
      else if (waiting != '0)
        link_wait++;
      else if (!all_released)
        release_wait++;
      else if (!room)
        room_wait++;
      if (desc_valid && !desc_ready)
        head_blocked++;
      if (!lead[15] && int'(lead) > lead_max)
        lead_max = int'(lead);
    end
  end

  final begin
    $display("throughput_probe: close cycles %0d closes %0d caught_up %0d link_wait %0d release_wait %0d room_wait %0d",
             cycles, closes, caught_up, link_wait, release_wait, room_wait);
    $display("throughput_probe: close head_blocked %0d lead_max %0d", head_blocked, lead_max);
  end

endmodule

module switch_probe #(
  parameter int CHIPS = 8,
  parameter int SLOTS = 8
) (
  input logic                        clk,
  input logic                        rst,
  input logic                        started,
  input logic                        desc_valid,
  input logic                        desc_ready,
  input logic [2:0]                  target,
  input logic [SLOTS-1:0]            loaded,
  input logic [SLOTS-1:0]            ev_pending,
  input logic [SLOTS-1:0][2:0]       occupancy,
  input logic [CHIPS-1:0][SLOTS-1:0] wanted,
  input logic [CHIPS-1:0]            fifo_read_enable,
  input logic [SLOTS-1:0]            sp_valid,
  input logic [SLOTS-1:0]            sp_ready
);

  longint cycles = 0;
  longint blocked_loaded = 0;
  longint blocked_pending = 0;
  longint blocked_occupied = 0;
  longint reads = 0;
  longint contended = 0;
  longint refused = 0;
  longint sp_taken = 0;
  longint sp_stalled = 0;

  // Sort the cycles in which the head descriptor waits by the slot's state
  always @(posedge clk) begin
    if (!rst && started) begin
      cycles++;
      if (desc_valid && !desc_ready) begin
        if (loaded[target])
          blocked_loaded++;
        else if (ev_pending[target])
          blocked_pending++;
        else if (occupancy[target] != '0)
          blocked_occupied++;
      end
      for (int c = 0; c < CHIPS; c++) begin
        if (fifo_read_enable[c])
          reads++;
        if ($countones(wanted[c]) > 1) begin
          contended++;
          refused += longint'($countones(wanted[c]) - 1);
        end
      end
      for (int k = 0; k < SLOTS; k++) begin
        if (sp_valid[k] && sp_ready[k])
          sp_taken++;
        if (sp_valid[k] && !sp_ready[k])
          sp_stalled++;
      end
    end
  end

  final begin
    $display("throughput_probe: switch cycles %0d blocked_loaded %0d blocked_pending %0d blocked_occupied %0d",
             cycles, blocked_loaded, blocked_pending, blocked_occupied);
    $display("throughput_probe: switch reads %0d contended %0d refused %0d sp_taken %0d sp_stalled %0d",
             reads, contended, refused, sp_taken, sp_stalled);
  end

endmodule

bind event_close close_probe close_watch (
  .clk         (clk),
  .rst         (rst),
  .started     (started),
  .close       (close),
  .passed      (passed),
  .waiting     (waiting),
  .all_released(all_released),
  .room        (room),
  .desc_valid  (desc_valid),
  .desc_ready  (desc_ready),
  .lead        (lead)
);

bind switch switch_probe switch_watch (
  .clk             (clk),
  .rst             (rst),
  .started         (started),
  .desc_valid      (desc_valid),
  .desc_ready      (desc_ready),
  .target          (target),
  .loaded          (loaded),
  .ev_pending      (ev_pending),
  .occupancy       (occupancy),
  .wanted          ({arbiter[7].wanted, arbiter[6].wanted, arbiter[5].wanted, arbiter[4].wanted,
                     arbiter[3].wanted, arbiter[2].wanted, arbiter[1].wanted, arbiter[0].wanted}),
  .fifo_read_enable(fifo_read_enable),
  .sp_valid        (sp_valid),
  .sp_ready        (sp_ready)
);
