// Link lag probe for the EE rate runs

`timescale 1fs / 1fs

module link_lag_probe
  import readout_pkg::*;
  import tb_top_pkg::origin_fs, tb_top_pkg::origin_valid, tb_top_pkg::stimulus_end_fs;
#(
  parameter int LINKS = 4,
  parameter int COUNT_WIDTH = 10
) (
  input logic                               core_clk,
  input logic                               core_rst,
  input logic [LINKS-1:0]                   word_valid,
  input logic [LINKS-1:0]                   word_ready,
  input rx_word_t [LINKS-1:0]               word,
  input logic [15:0]                        link_state,
  input logic [LINKS-1:0][COUNT_WIDTH-1:0]  fifo_count
);

  localparam logic [1:0] LINK_LIVE = 2'd2;
  localparam int REPORT_CYCLES = 857;

  longint sp_words [LINKS];
  longint ee_words [LINKS];
  longint held_cycles [LINKS];
  int     fifo_max [LINKS];
  longint gap_sum [LINKS][2];
  longint gap_count [LINKS][2];
  int     gap [LINKS];
  int     last_kind [LINKS];
  int     window_max [LINKS];
  longint core_cycles = 0;
  int     window_cycles = 0;
  logic   in_stimulus;

  initial
    for (int link = 0; link < LINKS; link++) begin
      sp_words[link] = 0;
      ee_words[link] = 0;
      held_cycles[link] = 0;
      fifo_max[link] = 0;
      window_max[link] = 0;
      gap[link] = 0;
      last_kind[link] = -1;
      for (int kind = 0; kind < 2; kind++) begin
        gap_sum[link][kind] = 0;
        gap_count[link][kind] = 0;
      end
    end

  assign in_stimulus = origin_valid && longint'($time) < origin_fs + stimulus_end_fs;

  // Count the words and waits of each live link
  always @(posedge core_clk)
    if (in_stimulus && !core_rst) begin
      core_cycles++;
      for (int link = 0; link < LINKS; link++)
        if (link_state[2*link +: 2] == LINK_LIVE) begin
          if (word_valid[link] && word_ready[link] && word[link].kind == WORD_SP)
            sp_words[link]++;
          if (word_valid[link] && word_ready[link] && word[link].kind == WORD_EE)
            ee_words[link]++;
          if (word_valid[link] && !word_ready[link])
            held_cycles[link]++;

          // Time the read after each SP or EE while the link has a word waiting in every cycle
          gap[link]++;
          if (!word_valid[link])
            last_kind[link] = -1;
          if (word_valid[link] && word_ready[link]) begin
            if (last_kind[link] >= 0) begin
              gap_sum[link][last_kind[link]] += gap[link];
              gap_count[link][last_kind[link]]++;
            end
            last_kind[link] = word[link].kind == WORD_SP ? 0 : word[link].kind == WORD_EE ? 1 : -1;
            gap[link] = 0;
          end

          if (int'(fifo_count[link]) > fifo_max[link])
            fifo_max[link] = int'(fifo_count[link]);
          if (int'(fifo_count[link]) > window_max[link])
            window_max[link] = int'(fifo_count[link]);
        end
    end

  // Print the deepest receiver FIFO of every 857 core cycles (10 us)
  always @(posedge core_clk)
    if (in_stimulus && !core_rst) begin
      window_cycles++;
      if (window_cycles == REPORT_CYCLES) begin
        $display("lag_probe: cycle %0d, FIFO words %0d %0d %0d %0d (links 0 to 3), states %02b %02b %02b %02b",
                 core_cycles, window_max[0], window_max[1], window_max[2],
                 window_max[3], link_state[1:0], link_state[3:2], link_state[5:4], link_state[7:6]);
        for (int link = 0; link < LINKS; link++)
          window_max[link] = 0;
        window_cycles = 0;
      end
    end

  final begin
    $display("lag_probe: core_cycles %0d", core_cycles);
    for (int link = 0; link < LINKS; link++)
      $display("lag_probe: link %0d sp_words %0d ee_words %0d held_cycles %0d fifo_max %0d", link, sp_words[link],
               ee_words[link], held_cycles[link], fifo_max[link]);
    for (int link = 0; link < LINKS; link++)
      $display("lag_probe: link %0d backlogged reads after an SP %0d, %0.2f cycles each, after an EE %0d, %0.2f cycles each",
               link, gap_count[link][0], gap_count[link][0] == 0 ? 0.0 : real'(gap_sum[link][0]) / gap_count[link][0],
               gap_count[link][1], gap_count[link][1] == 0 ? 0.0 : real'(gap_sum[link][1]) / gap_count[link][1]);
  end

endmodule

// The receivers are placed in the order of links 0, 2, 1 and 3
bind readout_top link_lag_probe probe (
  .core_clk  (core_clk),
  .core_rst  (core_rst),
  .word_valid(word_valid),
  .word_ready(word_ready),
  .word      (word),
  .link_state(link_state),
  .fifo_count({receiver[3].rx.read_count, receiver[1].rx.read_count, receiver[2].rx.read_count,
               receiver[0].rx.read_count})
);
