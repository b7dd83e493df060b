// Rate probe for long image runs

`timescale 1fs / 1fs

module rate_probe
  import readout_pkg::*;
  import tb_top_pkg::origin_fs, tb_top_pkg::origin_valid, tb_top_pkg::stimulus_end_fs;
#(
  parameter int LINKS = 4,
  parameter int SLOTS = 8
) (
  input logic                       core_clk,
  input logic                       core_rst,
  input logic                       tx_clk,
  input logic                       tx_rst,
  input logic [LINKS-1:0]           word_valid,
  input logic [LINKS-1:0]           word_ready,
  input rx_word_t [LINKS-1:0]       word,
  input logic [15:0]                link_state,
  input logic [SLOTS-1:0]           ev_valid,
  input logic [SLOTS-1:0]           ev_ready,
  input logic [SLOTS-1:0]           slot_busy,
  input logic [SLOTS-1:0][4:0]      slot_queue_depth,
  input logic [SLOTS-1:0]           sum_valid,
  input logic [SLOTS-1:0]           sum_ready,
  input logic [SLOTS-1:0]           clu_valid,
  input logic [SLOTS-1:0]           clu_ready
);

  localparam logic [1:0] LINK_LIVE = 2'd2;

  // Count from the cycle when every link is first live to the end of the stimulus
  logic   all_live;
  logic   in_stimulus;
  logic   measuring = 1'b0;
  longint start_fs = 0;
  longint sp_words = 0;
  longint ee_words = 0;
  longint events = 0;
  longint core_cycles = 0;
  longint busy_cycles [SLOTS];
  int     queue_max [SLOTS];
  int     live_losses = 0;
  longint last_sp_fs = 0;
  logic [LINKS-1:0] live_last = '0;

  always_comb begin
    all_live = 1'b1;
    for (int link = 0; link < LINKS; link++)
      all_live &= link_state[2*link +: 2] == LINK_LIVE;
  end

  initial
    for (int slot = 0; slot < SLOTS; slot++) begin
      busy_cycles[slot] = 0;
      queue_max[slot] = 0;
    end

  assign in_stimulus = origin_valid && longint'($time) < origin_fs + stimulus_end_fs;

  always @(posedge core_clk) begin
    if (!core_rst && all_live && in_stimulus && !measuring) begin
      measuring <= 1'b1;
      start_fs = longint'($time);
      $display("rate_probe: every link live at %0.3f us", real'($time) * 1.0e-9);
    end

    if (measuring && in_stimulus && !core_rst) begin
      core_cycles++;
      for (int link = 0; link < LINKS; link++)
        if (word_valid[link] && word_ready[link]) begin
          if (word[link].kind == WORD_SP) begin
            sp_words++;
            last_sp_fs = longint'($time);
          end else if (word[link].kind == WORD_EE)
            ee_words++;
        end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (ev_valid[slot] && ev_ready[slot])
          events++;
        if (slot_busy[slot])
          busy_cycles[slot]++;
        if (int'(slot_queue_depth[slot]) > queue_max[slot])
          queue_max[slot] = int'(slot_queue_depth[slot]);
      end

      // Count every live link that stops being live
      for (int link = 0; link < LINKS; link++)
        if (live_last[link] && link_state[2*link +: 2] != LINK_LIVE) begin
          live_losses++;
          $display("rate_probe: link %0d left the live state at %0.3f us", link, real'($time) * 1.0e-9);
        end
    end
    for (int link = 0; link < LINKS; link++)
      live_last[link] <= !core_rst && link_state[2*link +: 2] == LINK_LIVE;
  end

  // Count the headers and cluster words that the slots hand to the encoder
  longint headers = 0;
  longint clusters = 0;
  longint last_word_fs = 0;

  // Count the words that the slots hand to the encoder. The link runs on credits, so a word moves in every cycle
  // that its valid is high, and ready only returns a credit.
  always @(posedge tx_clk) begin
    if (measuring && in_stimulus && !tx_rst)
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (sum_valid[slot]) begin
          headers++;
          last_word_fs = longint'($time);
        end
        if (clu_valid[slot]) begin
          clusters++;
          last_word_fs = longint'($time);
        end
      end
  end

  // Print the figures for the run script
  final begin
    real seconds;
    seconds = real'(last_sp_fs - start_fs) * 1.0e-15;
    $display("rate_probe: start_us %0.3f last_sp_us %0.3f last_word_us %0.3f", real'(start_fs) * 1.0e-9,
             real'(last_sp_fs) * 1.0e-9, real'(last_word_fs) * 1.0e-9);
    $display("rate_probe: window_us %0.3f", seconds * 1.0e6);
    $display("rate_probe: sp_words %0d ee_words %0d events %0d", sp_words, ee_words, events);
    $display("rate_probe: headers %0d clusters %0d", headers, clusters);
    $display("rate_probe: live_losses %0d", live_losses);
    $display("rate_probe: core_cycles %0d", core_cycles);
    for (int slot = 0; slot < SLOTS; slot++)
      $display("rate_probe: slot %0d busy_cycles %0d queue_max %0d", slot, busy_cycles[slot], queue_max[slot]);
  end

endmodule

bind readout_top rate_probe probe (
  .core_clk        (core_clk),
  .core_rst        (core_rst),
  .tx_clk          (tx_clk),
  .tx_rst          (tx_rst),
  .word_valid      (word_valid),
  .word_ready      (word_ready),
  .word            (word),
  .link_state      (link_state),
  .ev_valid        (ev_valid),
  .ev_ready        (ev_ready),
  .slot_busy       (slot_busy),
  .slot_queue_depth(slot_queue_depth),
  .sum_valid       (sum_valid),
  .sum_ready       (sum_ready),
  .clu_valid       (clu_valid),
  .clu_ready       (clu_ready)
);
