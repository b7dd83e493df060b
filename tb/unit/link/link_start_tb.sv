// Receiver start-up with the clocking

`timescale 1ns / 1ps

module link_start_tb;

  import readout_pkg::*;
  import tb_line_code_pkg::*;

  localparam real BIT_NS = 1000.0 / 600.0;
  localparam real DROP_LIMIT_NS = 1000.0;
  // PLL lock and edge clock start-up of receivers 2 and 3, and one lane period
  localparam real START_LIMIT_NS = 3500.0;
  localparam real RESTART_NS = 83_000.0;
  localparam real LATE_START_NS = 30_000.0;
  localparam real STOP_NS = 3000.0;
  localparam real END_NS = 160_000.0;

  // Board clocks
  logic             rst_n = 1'b0;
  logic             bx_clk = 1'b0;
  logic             osc_clk = 1'b0;
  logic             eth_clk_in = 1'b0;
  logic [LINKS-1:0] fe_clk = '0;
  logic [2:0]       fe_data [LINKS];
  bit               fe_running [LINKS];

  always #12.5 bx_clk = ~bx_clk;
  always #20.0 osc_clk = ~osc_clk;
  always #4.0 eth_clk_in = ~eth_clk_in;

  // Clocking
  logic [LINKS-1:0] rx_eclk;
  logic [LINKS-1:0] rx_clk;
  logic [LINKS-1:0] rx_rst;
  logic [LINKS-1:0] rx_locked;
  logic             core_clk;
  logic             core_rst;

  readout_clocking clocks (
    .rst_n                 (rst_n),
    .fe_clk                (fe_clk),
    .bx_clk                (bx_clk),
    .osc_clk               (osc_clk),
    .eth_ref_clk           (eth_clk_in),
    .eth_rxc               (eth_clk_in),
    .rx_reset_request      ('0),
    .core_reset_request    (1'b0),
    .bx_reset_request      (1'b0),
    .tx_reset_request      (1'b0),
    .sdram_reset_request   (1'b0),
    .rgmii_rx_reset_request(1'b0),
    .rx_eclk               (rx_eclk),
    .rx_clk                (rx_clk),
    .rx_rst                (rx_rst),
    .core_clk              (core_clk),
    .core_rst              (core_rst),
    .bx_clk_pll            (),
    .bx_rst                (),
    .tx_eclk               (),
    .tx_clk                (),
    .tx_rst                (),
    .sdram_core_clk        (),
    .sdram_pin_clk         (),
    .sdram_rst             (),
    .eth_clk               (),
    .eth_rst               (),
    .rgmii_rx_clk          (),
    .rgmii_rx_rst          (),
    .rx_locked             (rx_locked),
    .timing_locked         (),
    .sdram_locked          ()
  );

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("  ok   %s", what);
    end else begin
      failed++;
      $display("  FAIL %s", what);
    end
  endfunction

  // Per-link results, in ns, negative until seen
  real clock_start [LINKS];
  real first_column [LINKS];
  real aligned_at [LINKS];
  real stopped_at [LINKS];
  real dead_at [LINKS];
  int  markers [LINKS];
  int  drops [LINKS];
  int  words [LINKS];

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic      word_valid;
    logic      word_ready;
    rx_word_t  word;
    logic      aligned;
    logic      clock_alive;
    logic      reset_request;
    logic      up;
    logic      unaligned_seen;
    logic [4:0] hold;

    link_rx #(.LINK(link)) rx (
      .rx_eclk              (rx_eclk[link]),
      .rx_sclk              (rx_clk[link]),
      .rx_rst               (rx_rst[link]),
      .rx_unlocked          (!rx_locked[link]),
      .fe_data              (fe_data[link]),
      .seq_gray             (16'd0),
      .core_clk             (core_clk),
      .core_rst             (core_rst),
      .word_valid           (word_valid),
      .word_ready           (word_ready),
      .word                 (word),
      .aligned              (aligned),
      .clock_alive          (clock_alive),
      .core_reset_request   (reset_request),
      .soft_reset           (1'b0),
      .code_error_pulse     (),
      .disparity_error_pulse(),
      .align_error_pulse    (),
      .overflow_pulse       ()
    );

    // Request resets as the link tracker does: a hold after each drop, then until the clock is seen
    assign word_ready = 1'b1;
    assign reset_request = !up && (hold != 0 || !clock_alive);

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        up <= 1'b0;
        hold <= 5'd31;
        unaligned_seen <= 1'b0;
      end else if (!up) begin
        if (hold != 0) hold <= hold - 5'd1;
        if (!aligned) unaligned_seen <= 1'b1;
        if (!reset_request && unaligned_seen && aligned) up <= 1'b1;
      end else if ((word_valid && word.kind == WORD_DROP) || (!clock_alive && !word_valid)) begin
        drops[link]++;
        up <= 1'b0;
        hold <= 5'd31;
        unaligned_seen <= 1'b0;
      end
    end

    // Record the first counted column and the alignment after each clock start
    always @(posedge core_clk) begin
      if (word_valid && word.kind == WORD_DROP) markers[link]++;
      if (word_valid && word.kind != WORD_DROP) words[link]++;
      if (aligned && aligned_at[link] < 0 && clock_start[link] >= 0) aligned_at[link] = $realtime;
      if (!clock_alive && dead_at[link] < 0 && stopped_at[link] >= 0) dead_at[link] = $realtime;
    end

    always @(rx.good_columns)
      if (rx.good_columns == 7'd1 && first_column[link] < 0 && clock_start[link] >= 0)
        first_column[link] = $realtime;

    // Send alignment periods of idle and data words, clock edges in the middle of each bit
    initial begin
      logic       rd [3];
      logic [9:0] codes [3][33];
      int         count;
      fe_data[link] = '0;
      rd = '{1'b0, 1'b0, 1'b0};
      count = 0;
      forever begin
        for (int lane = 0; lane < 3; lane++) begin
          logic lane_rd;
          lane_rd = rd[lane];
          codes[lane][0] = tb_encode(SYM_ALIGN, lane_rd);
          for (int k = 0; k < 8; k++) begin
            logic [35:0] symbols;
            count++;
            if (count % 4 == 0) symbols = {4{SYM_IDLE}};
            else symbols = {1'b0, 8'(link), 1'b0, 8'(lane), 1'b0, 8'(count >> 8), 1'b0, 8'(count)};
            for (int s = 0; s < 4; s++) codes[lane][1 + 4 * k + s] = tb_encode(symbols[35 - 9 * s -: 9], lane_rd);
          end
          rd[lane] = lane_rd;
        end
        for (int n = 0; n < 330; n++) begin
          for (int lane = 0; lane < 3; lane++) fe_data[link][lane] = codes[lane][n / 10][9 - n % 10];
          #(BIT_NS / 2);
          if (fe_running[link]) fe_clk[link] = n % 2 == 0;
          #(BIT_NS / 2);
        end
      end
    end
  end

  function automatic void clear_marks(input int link);
    first_column[link] = -1;
    aligned_at[link] = -1;
    stopped_at[link] = -1;
    dead_at[link] = -1;
  endfunction

  function automatic void report_start(input int link, input string what);
    real first;
    first = first_column[link] - clock_start[link];
    if (first_column[link] < 0)
      check(0, $sformatf("%s link %0d: no column counted", what, link));
    else
      check(first <= START_LIMIT_NS, $sformatf("%s link %0d: first column counted %0.0f ns after the start", what, link, first));
    if (aligned_at[link] < 0)
      check(0, $sformatf("%s link %0d: never aligned", what, link));
    else
      check(1, $sformatf("%s link %0d: aligned %0.0f ns after the start", what, link, aligned_at[link] - clock_start[link]));
  endfunction

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      clear_marks(link);
      clock_start[link] = -1;
      markers[link] = 0;
      drops[link] = 0;
      words[link] = 0;
      fe_running[link] = link == 0 || link == 2;
    end

    // Board start with links 0 and 2 running, links 1 and 3 started later
    $display("case board start, links 0 and 2 clocked");
    #100;
    rst_n = 1'b1;
    wait (!core_rst);
    $display("  core out of reset at %0.0f ns, timed from here for links 0 and 2", $realtime);
    clock_start[0] = $realtime;
    clock_start[2] = $realtime;

    #(LATE_START_NS - $realtime);
    $display("case clocks of links 1 and 3 start while the core waits for them");
    fe_running[1] = 1;
    fe_running[3] = 1;
    clock_start[1] = $realtime;
    clock_start[3] = $realtime;

    #(RESTART_NS - $realtime);
    for (int link = 0; link < LINKS; link++) report_start(link, "start");

    // Stop the clocks of links 0 and 2, which must drop and come back
    $display("case clocks of links 0 and 2 stop for %0.0f ns", STOP_NS);
    for (int link = 0; link < LINKS; link += 2) begin
      clear_marks(link);
      clock_start[link] = -1;
      stopped_at[link] = $realtime;
      fe_running[link] = 0;
    end
    #(STOP_NS);
    for (int link = 0; link < LINKS; link += 2) begin
      check(dead_at[link] >= 0 && dead_at[link] - stopped_at[link] <= DROP_LIMIT_NS,
            $sformatf("stop link %0d: clock seen dead %0.0f ns after it stopped", link, dead_at[link] - stopped_at[link]));
      fe_running[link] = 1;
      clock_start[link] = $realtime;
    end

    #(END_NS - $realtime);
    for (int link = 0; link < LINKS; link += 2) report_start(link, "restart");
    for (int link = 0; link < LINKS; link++) begin
      check(words[link] > 1000, $sformatf("link %0d: %0d words read", link, words[link]));
      check(markers[link] == 0 && drops[link] == (link % 2 == 0 ? 1 : 0),
            $sformatf("link %0d: %0d drops, %0d drop markers", link, drops[link], markers[link]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "receiver start-up test failed");
    $finish;
  end

endmodule
