// Link tracker pair bench

module tracker_pair_tb;
  import readout_pkg::*;
  import core_pkg::*;

  logic clk = 0;
  logic rst = 1;
  logic word_valid;
  rx_word_t word;
  logic aligned, clock_alive;
  logic [1:0] flip;
  logic [15:0] stall_limit;
  logic local_valid;
  logic [SEQ_BITS-1:0] local_seq, local_ahead, settled_seq;
  logic tick, bx_reset;
  logic [SEQ_BITS-1:0] bx_reset_seq;
  logic bx_reset_flywheel, epoch_long;
  logic [RESET_RING-1:0] ring_valid;
  logic [RESET_RING-1:0][SEQ_BITS-1:0] ring_seq;
  logic [RESET_RING-1:0] ring_flywheel;
  logic [1:0] store_full, store_idle;
  logic cover_pop, backstop_drop;

  // Outputs of both trackers, compared in every cycle
  localparam int OUT_BITS = 158;
  logic [OUT_BITS-1:0] out [2];

  for (genvar i = 0; i < 2; i++) begin : pair
    logic word_ready, reset_request;
    logic [1:0] store_push;
    logic [SEQ_BITS-1:0] store_seq;
    logic [ENTRY_BITS-1:0] store_entry;
    logic store_flush, live;
    logic [1:0] state_code;
    logic [SEQ_BITS-1:0] live_from, covered, old_from, old_covered, cover_seq, cover_time;
    logic range_valid, old_valid, cover_valid, cover_step;
    logic late_hit, empty_sp, drop_clock, drop_code, drop_align, drop_protocol, drop_stall, drop_reset,
          drop_overflow, sp_word, ee_word, rejoin;
    assign out[i] = {word_ready, reset_request, store_push, store_seq, store_entry, store_flush, live, state_code,
                     live_from, covered, cover_step, old_from, range_valid, old_valid, old_covered, cover_valid, cover_seq, cover_time,
                     late_hit, empty_sp, drop_clock, drop_code, drop_align, drop_protocol, drop_stall, drop_reset,
                     drop_overflow, sp_word, ee_word, rejoin};
    // Build the reference under its own module name
    if (i == 0) begin : ref_dut
      link_tracker_reference dut (.*);
    end else begin : cand_dut
      link_tracker dut (.*);
    end
  end

  always #5 clk = !clk;

  int cycles = 0;
  int mismatches = 0;
  int lives = 0, accepts = 0, drops = 0, backstops_on_ee = 0, throughs = 0, misplaced = 0;

  // Count the cases that the rewritten drop and verdict must meet
  always @(posedge clk)
    if (!rst && pair[1].cand_dut.dut.state == 2 && (pair[1].cand_dut.dut.ee_accept || pair[1].cand_dut.dut.ee_taken || pair[1].cand_dut.dut.ee_through) && backstop_drop)
      backstops_on_ee++;

  always @(posedge clk) begin
    if (!rst && pair[0].ref_dut.dut.ee_through) throughs++;
    if (!rst && pair[0].ref_dut.dut.protocol_now && pair[0].ref_dut.dut.ee_due) misplaced++;
  end

  initial begin
    int total;
    if (!$value$plusargs("cycles=%d", total)) total = 2000000;
    word_valid = 0; word = '0; aligned = 0; clock_alive = 1; flip = 0; stall_limit = 200;
    local_valid = 1; local_seq = 100; tick = 0; bx_reset = 0; bx_reset_seq = 0; bx_reset_flywheel = 0;
    epoch_long = 1; ring_valid = 0; ring_seq = '0; ring_flywheel = 0; store_full = 0; store_idle = 2'b11;
    cover_pop = 0; backstop_drop = 0;
    repeat (4) @(posedge clk);
    rst = 0;
    for (int t = 0; t < total; t++) begin
      @(negedge clk);
      cycles++;
      if (out[0] !== out[1]) begin
        mismatches++;
        if (mismatches < 5) $display("tracker_pair: outputs differ at cycle %0d: %h vs %h", cycles, out[0], out[1]);
      end
      if (pair[1].cand_dut.dut.state == 2) lives++;
      if (pair[1].cand_dut.dut.ee_accept) accepts++;
      if (pair[1].cand_dut.dut.drop) drops++;
      if (cycles % 500000 == 0) $display("tracker_pair: %0d cycles, %0d live, %0d EEs accepted, %0d drops, %0d mismatches",
                                         cycles, lives, accepts, drops, mismatches);

      // Drive the next cycle's inputs
      // Alignment is lost often while down, so links rejoin, and the
      // backstop comes on a fixed period, which no verdict follows.
      rst = $urandom_range(0, 99999) == 0;
      tick = 1'($urandom_range(0, 1));
      if (tick) local_seq = local_seq + 1;
      settled_seq = local_seq - 16'($urandom_range(0, 3));
      local_ahead = local_seq + 16'(AHEAD_LIMIT);
      local_valid = $urandom_range(0, 99) != 0;
      aligned = pair[1].cand_dut.dut.state == 0 ? $urandom_range(0, 1) != 0 : $urandom_range(0, 49999) != 0;
      clock_alive = $urandom_range(0, 99999) != 0;
      flip = 2'($urandom);
      stall_limit = $urandom_range(0, 1) != 0 ? 16'd300 : 16'($urandom_range(8, 80));
      bx_reset = tick && $urandom_range(0, 40) == 0;
      bx_reset_seq = local_seq;
      bx_reset_flywheel = $urandom_range(0, 7) == 0;
      epoch_long = $urandom_range(0, 9) != 0;
      for (int i = 0; i < RESET_RING; i++) begin
        ring_valid[i] = $urandom_range(0, 3) == 0;
        ring_seq[i] = local_seq + 16'($urandom_range(0, 60)) - 16'd20;
        ring_flywheel[i] = $urandom_range(0, 2) == 0;
      end
      store_full = $urandom_range(0, 3) == 0 ? 2'($urandom) : 2'b00;
      store_idle = $urandom_range(0, 3) == 0 ? 2'($urandom) : 2'b11;
      cover_pop = $urandom_range(0, 3) == 0;
      backstop_drop = (cycles % 97) == 0;
      word_valid = $urandom_range(0, 2) != 0;
      begin
        int roll;
        roll = $urandom_range(0, 999);
        word.data = $urandom;
        if (roll < 600) begin
          word.kind = WORD_SP;
        end else if (roll < 998) begin
          logic [12:0] bxid;
          word.kind = WORD_EE;
          bxid = 13'(pair[1].cand_dut.dut.map_bxid) + 13'($urandom_range(0, 6));
          if (bxid >= 13'(ORBIT_BX)) bxid = bxid - 13'(ORBIT_BX);
          word.data[11:0] = bxid[11:0];
          word.data[12] = $urandom_range(0, 199) == 0 ? !pair[1].cand_dut.dut.parity : pair[1].cand_dut.dut.parity;
          word.data[13] = $urandom_range(0, 9) == 0;
        end else begin
          word.kind = WORD_DROP;
          word.data[31] = 1'($urandom_range(0, 1));
          word.data[25:16] = 10'($urandom_range(0, 3));
        end
      end
    end
    $display("tracker_pair: %0d cycles, %0d live, %0d EEs accepted, %0d drops, %0d accepted with a backstop drop, %0d mismatches",
             cycles, lives, accepts, drops, backstops_on_ee, mismatches);
    $display("tracker_pair: %0d cycles with an EE passing a flywheel reset, %0d due EEs dropped", throughs, misplaced);
    if (mismatches == 0 && accepts > 0 && backstops_on_ee > 0 && throughs > 0 && misplaced > 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end
endmodule
