// Image four-state run

`timescale 1ns / 1ps

module four_state_tb;

  localparam int LINKS = 4;
  localparam int RX_LANES = 3;
  localparam int SDRAM_INIT_CYCLES = 400;
  localparam int FAIL_PRINT_LIMIT = 20;

  // Pins
  reg  [LINKS-1:0]          fe_clk = '0;
  reg  [LINKS*RX_LANES-1:0] fe_data;
  reg                       bx_clk = 1'b0;
  reg                       fc_data;
  wire [1:0]                out_clk;
  wire [13:0]               out_data;
  wire                      sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]                sdram_ba;
  wire [12:0]               sdram_a;
  wire [3:0]                sdram_dqm;
  wire [31:0]               sdram_dq;
  reg                       eth_ref_clk = 1'b0;
  reg                       eth_rxc = 1'b0;
  reg                       eth_rx_ctl;
  reg  [3:0]                eth_rxd;
  wire                      eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
  wire [3:0]                eth_txd;
  wire                      eth_mdio;
  reg                       osc_clk = 1'b0;
  reg                       rst_n = 1'b0;
  wire [3:0]                led;
  reg  [3:0]                board_addr;

  pullup (eth_mdio);

  readout_top dut (
    .fe_clk(fe_clk), .fe_data(fe_data), .bx_clk(bx_clk), .fc_data(fc_data),
    .out_clk(out_clk), .out_data(out_data),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .eth_ref_clk(eth_ref_clk), .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd), .eth_mdc(eth_mdc), .eth_mdio(eth_mdio),
    .eth_rst_n(eth_rst_n), .osc_clk(osc_clk), .rst_n(rst_n), .led(led), .board_addr(board_addr)
  );

  sdram_model #(.INIT_WAIT(SDRAM_INIT_CYCLES * 7.5 - 100.0)) memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // Start every data pin unknown and set it after 1 ns, so that the delay cell models see a change
  initial begin
    #1.0;
    fc_data = 1'b0;
    eth_rx_ctl = 1'b0;
    eth_rxd = '0;
    board_addr = 4'h5;
  end

  // Board clocks
  always #20.0 osc_clk = ~osc_clk;
  always #4.0 eth_ref_clk = ~eth_ref_clk;
  always #12.5 bx_clk = ~bx_clk;

  // Idle RGMII receive side, with its clock 90 degrees from the reference
  initial begin
    #2.0;
    forever #4.0 eth_rxc = ~eth_rxc;
  end

  // Send K28.5 on every lane at 600 Mb/s, each link with its own clock phase
  localparam logic [19:0] COMMA_PAIR = 20'b0011111010_1100000101;

  for (genvar link = 0; link < LINKS; link++) begin : front_end
    integer position = 0;
    initial begin
      #(1.0 + 0.37 * link);
      forever begin
        fe_data[RX_LANES*link +: RX_LANES] = {RX_LANES{COMMA_PAIR[19 - position]}};
        position = (position + 1) % 20;
        #(0.8333);
        fe_clk[link] = ~fe_clk[link];
        #(0.8333);
      end
    end
  end

  // Send a BX reset (start 1, code 0x1, parity 1) every 200 BX, the line changing 2 ns after the bunch clock
  localparam logic [5:0] BX_RESET_FRAME = 6'b100011;

  initial begin
    integer bx;
    bx = 0;
    forever begin
      @(posedge bx_clk);
      #2.0;
      fc_data = (bx % 200) >= 100 && (bx % 200) < 106 ? BX_RESET_FRAME[5 - (bx % 200 - 100)] : 1'b0;
      bx = bx + 1;
    end
  end

  // Checks
  integer checks_passed = 0;
  integer checks_failed = 0;

  string failed_names [$];
  integer failed_counts [$];

  task automatic fail(input string message);
    checks_failed = checks_failed + 1;
    if (checks_failed <= FAIL_PRINT_LIMIT)
      $display("FAIL at %0.3f us: %s", $realtime / 1000.0, message);
  endtask

  // Count the failures of each signal, to print one line per signal at the end
  task automatic fail_signal(input string name, input string value);
    integer index;
    index = -1;
    foreach (failed_names[i])
      if (failed_names[i] == name)
        index = i;
    if (index < 0) begin
      failed_names.push_back(name);
      failed_counts.push_back(0);
      index = failed_names.size() - 1;
      $display("four_state: %s first unknown at %0.3f us (%s)", name, $realtime / 1000.0, value);
    end
    failed_counts[index] = failed_counts[index] + 1;
    fail($sformatf("%s is %s", name, value));
  endtask

  `define CHECK_KNOWN(signal) \
    if ($isunknown(signal)) fail_signal(`"signal`", $sformatf("%b", signal)); else checks_passed = checks_passed + 1;

  `define CHECK_KNOWN_WITH(signal, valid) \
    if (valid === 1'b1) begin `CHECK_KNOWN(signal) end

  // Mark each domain live from the first release of its reset
  reg [LINKS-1:0] rx_seen = '0;
  reg rx_live_any = 1'b0;
  reg core_seen = 1'b0, bx_seen = 1'b0, tx_seen = 1'b0, sdram_seen = 1'b0, eth_seen = 1'b0, rgmii_seen = 1'b0;
  wire [LINKS-1:0] rx_live;
  wire core_live = core_seen && dut.core_rst === 1'b0;
  wire bx_live = bx_seen && dut.bx_rst === 1'b0;
  wire tx_live = tx_seen && dut.tx_rst === 1'b0;
  wire sdram_live = sdram_seen && dut.sdram_rst === 1'b0;
  wire eth_live = eth_seen && dut.eth_rst === 1'b0;
  wire rgmii_live = rgmii_seen && dut.rgmii_rx_rst === 1'b0;
  wire all_live = &rx_live && core_live && bx_live && tx_live && sdram_live && eth_live && rgmii_live;

  for (genvar link = 0; link < LINKS; link++) begin : rx_domain
    assign rx_live[link] = rx_seen[link] && dut.rx_rst[link] === 1'b0;
    always @(posedge dut.rx_clk[link]) begin
      if (dut.rx_rst[link] === 1'b1)
        rx_seen[link] <= 1'b1;
    end
  end

  always @(posedge dut.core_clk) if (dut.core_rst === 1'b1) core_seen <= 1'b1;
  always @(posedge dut.bx_clk_pll) if (dut.bx_rst === 1'b1) bx_seen <= 1'b1;
  always @(posedge dut.tx_clk) if (dut.tx_rst === 1'b1) tx_seen <= 1'b1;
  always @(posedge dut.sdram_core_clk) if (dut.sdram_rst === 1'b1) sdram_seen <= 1'b1;
  always @(posedge dut.eth_clk) if (dut.eth_rst === 1'b1) eth_seen <= 1'b1;
  always @(posedge dut.rgmii_rx_clk) if (dut.rgmii_rx_rst === 1'b1) rgmii_seen <= 1'b1;

  // Check each domain's boundary signals on its own clock once it is live
  always @(posedge dut.core_clk) if (core_live) begin
    `CHECK_KNOWN(dut.word_valid)
    `CHECK_KNOWN(dut.word_ready)
    `CHECK_KNOWN(dut.record_valid)
    `CHECK_KNOWN(dut.record_ready)
    `CHECK_KNOWN(dut.ev_valid)
    `CHECK_KNOWN(dut.ev_ready)
    `CHECK_KNOWN(dut.sp_valid)
    `CHECK_KNOWN(dut.sp_ready)
    `CHECK_KNOWN(dut.link_state)
    `CHECK_KNOWN(dut.link_reset_request)
    `CHECK_KNOWN(dut.slot_busy)
    `CHECK_KNOWN(dut.core_reg_valid)
    `CHECK_KNOWN(dut.core_reg_done)
    `CHECK_KNOWN(dut.capture_running)
  end

  always @(posedge dut.tx_clk) if (tx_live) begin
    `CHECK_KNOWN(dut.sum_valid)
    `CHECK_KNOWN(dut.sum_ready)
    `CHECK_KNOWN(dut.clu_valid)
    `CHECK_KNOWN(dut.clu_ready)
    `CHECK_KNOWN(dut.col_request)
    `CHECK_KNOWN(dut.tx_reg_valid)
    `CHECK_KNOWN(dut.tx_reg_done)
    `CHECK_KNOWN(out_clk)
    `CHECK_KNOWN(out_data)
  end

  always @(posedge dut.bx_clk_pll) if (bx_live) begin
    `CHECK_KNOWN(dut.bx_reg_valid)
    `CHECK_KNOWN(dut.bx_reg_done)
  end

  always @(posedge dut.sdram_core_clk) if (sdram_live) begin
    `CHECK_KNOWN(dut.sdram_reg_valid)
    `CHECK_KNOWN(dut.sdram_reg_done)
    `CHECK_KNOWN(sdram_cke)
    `CHECK_KNOWN(sdram_cs_n)
    `CHECK_KNOWN(sdram_ras_n)
    `CHECK_KNOWN(sdram_cas_n)
    `CHECK_KNOWN(sdram_we_n)
    `CHECK_KNOWN(sdram_ba)
    `CHECK_KNOWN(sdram_a)
    `CHECK_KNOWN(sdram_dqm)
    `CHECK_KNOWN(sdram_clk)
  end

  always @(posedge dut.eth_clk) if (eth_live) begin
    `CHECK_KNOWN(dut.request_valid)
    `CHECK_KNOWN(dut.request_ready)
    `CHECK_KNOWN_WITH(dut.request_last, dut.request_valid)
    `CHECK_KNOWN(dut.response_valid)
    `CHECK_KNOWN(dut.response_ready)
    `CHECK_KNOWN(dut.readback_valid)
    `CHECK_KNOWN(dut.readback_ready)
    `CHECK_KNOWN(eth_txc)
    `CHECK_KNOWN(eth_tx_ctl)
    `CHECK_KNOWN(eth_txd)
    `CHECK_KNOWN(eth_mdc)
    `CHECK_KNOWN(eth_rst_n)
  end

  // Check the pins that belong to no single domain once every domain is live
  always @(posedge dut.eth_clk) if (all_live) begin
    `CHECK_KNOWN(led)
  end

  // Run, then require every domain to have left reset
  real run_us = 40.0;

  initial begin
    if ($value$plusargs("run_us=%f", run_us))
      $display("four_state: run of %0.1f us", run_us);
    $display("four_state: board reset for 200 ns, then %0.1f us of idle traffic", run_us);
    #200.0;
    rst_n = 1'b1;
    #((run_us * 1000.0) / 2.0);
    $display("four_state: %0.1f us, domains live: rx %b core %b bx %b tx %b sdram %b eth %b rgmii_rx %b, %0d passed, %0d failed",
             $realtime / 1000.0, rx_live, core_live, bx_live, tx_live, sdram_live, eth_live, rgmii_live,
             checks_passed, checks_failed);
    #((run_us * 1000.0) / 2.0);
    if (!all_live)
      fail($sformatf("not every domain left reset: rx %b core %b bx %b tx %b sdram %b eth %b rgmii_rx %b", rx_live,
                     core_live, bx_live, tx_live, sdram_live, eth_live, rgmii_live));
    if (checks_passed == 0)
      fail("no check ran");
    if (checks_failed > FAIL_PRINT_LIMIT)
      $display("four_state: %0d more failures not printed", checks_failed - FAIL_PRINT_LIMIT);
    foreach (failed_names[i])
      $display("four_state: %s unknown in %0d samples", failed_names[i], failed_counts[i]);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0)
      $fatal(1, "four_state: unknown values after reset");
    $finish;
  end

endmodule
