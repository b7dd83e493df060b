// Clocks and domain resets

module readout_clocking
  import readout_pkg::*;
(
  input  logic             rst_n,
  input  logic [LINKS-1:0] fe_clk,
  input  logic             bx_clk,
  input  logic             osc_clk,
  input  logic             eth_ref_clk,
  input  logic             eth_rxc,

  input  logic [LINKS-1:0] rx_reset_request,
  input  logic             core_reset_request,
  input  logic             bx_reset_request,
  input  logic             tx_reset_request,
  input  logic             sdram_reset_request,
  input  logic             rgmii_rx_reset_request,

  output logic [LINKS-1:0] rx_eclk,
  output logic [LINKS-1:0] rx_clk,
  output logic [LINKS-1:0] rx_rst,
  output logic             core_clk,
  output logic             core_rst,
  output logic             bx_clk_pll,
  output logic             bx_rst,
  output logic             tx_eclk,
  output logic             tx_clk,
  output logic             tx_rst,
  output logic             sdram_core_clk,
  output logic             sdram_pin_clk,
  output logic             sdram_rst,
  output logic             eth_clk,
  output logic             eth_rst,
  output logic             rgmii_rx_clk,
  output logic             rgmii_rx_rst,

  output logic [LINKS-1:0] rx_locked,
  output logic             timing_locked,
  output logic             sdram_locked
);

  // Run the start-up sequencers from the internal oscillator (310 MHz / 8), so start-up needs no board clock
  logic sequencer_clk;

  OSCG #(.DIV(8)) oscillator (.OSC(sequencer_clk));

  // Hold every domain for 256 oscillator cycles after configuration. The initial values are the configured
  // state of these flip-flops, and no reset exists yet to give them one.
  /* verilator lint_off PROCASSINIT */
  logic [7:0] power_on_count = '0;
  logic       power_on_done = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sequencer_clk) begin
    if (!power_on_done)
      power_on_count <= power_on_count + 8'd1;
    if (&power_on_count)
      power_on_done <= 1'b1;
  end

  logic board_reset;
  assign board_reset = !rst_n || !power_on_done;

  // Receivers 0 and 1 have no PLL, so they report a lock that drops with the board reset instead. It comes
  // through a synchronizer of its own, so it rises on an oscillator edge after the receive clocks have
  // stopped and clears their lock synchronizers before those clocks run.
  logic board_held;

  reset_sync board_hold_sync (
    .clk      (sequencer_clk),
    .rst_async(board_reset),
    .rst      (board_held)
  );

  // Build receivers 0 and 1 from ECLKSYNCB and CLKDIVF
  logic [1:0] rx_stop;
  logic [1:0] rx_divider_reset;
  logic [LINKS-1:0] rx_ready;

  for (genvar link = 0; link < 2; link++) begin : direct_receiver
    ECLKSYNCB edge_sync (
      .ECLKI(fe_clk[link]),
      .STOP (rx_stop[link]),
      .ECLKO(rx_eclk[link])
    );

    CLKDIVF #(.DIV("2.0")) divider (
      .CLKI   (rx_eclk[link]),
      .RST    (rx_divider_reset[link]),
      .ALIGNWD(1'b0),
      .CDIVX  (rx_clk[link])
    );

    edge_clock_sync sequencer (
      .clk          (sequencer_clk),
      .hold         (board_reset || rx_reset_request[link]),
      .stop         (rx_stop[link]),
      .divider_reset(rx_divider_reset[link]),
      .ready        (rx_ready[link])
    );

    assign rx_locked[link] = !board_held;
  end

  // Build receivers 2 and 3 on the ULC and LLC PLLs
  logic [3:2] rx_pll_eclk;
  logic [3:2] rx_pll_lock;
  logic [3:2] rx_pll_stop;
  logic [3:2] rx_pll_feedback;

  for (genvar link = 2; link < 4; link++) begin : pll_receiver
    // Run the VCO at 600 MHz from the forwarded clock, for CLKOP 300 MHz and CLKOS 150 MHz in phase
    EHXPLLL #(
      .CLKI_DIV     (1),
      .CLKFB_DIV    (1),
      .CLKOP_DIV    (2),
      .CLKOS_DIV    (4),
      .CLKOP_ENABLE ("ENABLED"),
      .CLKOS_ENABLE ("ENABLED"),
      .CLKOP_CPHASE (1),
      .CLKOP_FPHASE (0),
      .CLKOS_CPHASE (3),
      .CLKOS_FPHASE (0),
      .FEEDBK_PATH  ("INT_OP")
    ) pll (
      .CLKI        (fe_clk[link]),
      .CLKFB       (rx_pll_feedback[link]),
      .CLKINTFB    (rx_pll_feedback[link]),
      .PHASESEL1   (1'b0),
      .PHASESEL0   (1'b0),
      .PHASEDIR    (1'b0),
      .PHASESTEP   (1'b0),
      .PHASELOADREG(1'b0),
      .STDBY       (1'b0),
      .PLLWAKESYNC (1'b0),
      .RST         (1'b0),
      .ENCLKOP     (1'b1),
      .ENCLKOS     (1'b1),
      .ENCLKOS2    (1'b0),
      .ENCLKOS3    (1'b0),
      .CLKOP       (rx_pll_eclk[link]),
      .CLKOS       (rx_clk[link]),
      .CLKOS2      (),
      .CLKOS3      (),
      .LOCK        (rx_pll_lock[link]),
      .INTLOCK     (),
      .REFCLK      ()
    );

    ECLKSYNCB edge_sync (
      .ECLKI(rx_pll_eclk[link]),
      .STOP (rx_pll_stop[link]),
      .ECLKO(rx_eclk[link])
    );

    edge_clock_sync sequencer (
      .clk          (sequencer_clk),
      .hold         (board_reset || !rx_pll_lock[link] || rx_reset_request[link]),
      .stop         (rx_pll_stop[link]),
      .divider_reset(),
      .ready        (rx_ready[link])
    );

    assign rx_locked[link] = rx_pll_lock[link];
  end

  // Derive core, bx and the transmit edge clock from the bunch clock at LRC
  logic timing_pll_eclk;
  logic timing_feedback;

  // Run the VCO at 600 MHz (40 MHz / 2 x 15 x 2) for CLKOP 300, CLKOS 600/7 and CLKOS2 600/15. CLKOS2 is
  // shifted by 180 degrees so that fc_data is sampled mid-bit, whatever the offset of this uncompensated PLL
  // from the pin. The bel is fixed because nextpnr puts a PLL fed from fabric on any free site.
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV     (2),
    .CLKFB_DIV    (15),
    .CLKOP_DIV    (2),
    .CLKOS_DIV    (7),
    .CLKOS2_DIV   (15),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0),
    .CLKOS_CPHASE (6),
    .CLKOS_FPHASE (0),
    .CLKOS2_CPHASE(21),
    .CLKOS2_FPHASE(4),
    .FEEDBK_PATH  ("INT_OP")
  ) timing_pll (
    .CLKI        (bx_clk),
    .CLKFB       (timing_feedback),
    .CLKINTFB    (timing_feedback),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b1),
    .ENCLKOS     (1'b1),
    .ENCLKOS2    (1'b1),
    .ENCLKOS3    (1'b0),
    .CLKOP       (timing_pll_eclk),
    .CLKOS       (core_clk),
    .CLKOS2      (bx_clk_pll),
    .CLKOS3      (),
    .LOCK        (timing_locked),
    .INTLOCK     (),
    .REFCLK      ()
  );

  // Divide the transmit edge clock with CLKDIV_R0
  logic tx_stop;
  logic tx_divider_reset;
  logic tx_ready;

  ECLKSYNCB tx_edge_sync (
    .ECLKI(timing_pll_eclk),
    .STOP (tx_stop),
    .ECLKO(tx_eclk)
  );

  CLKDIVF #(.DIV("2.0")) tx_divider (
    .CLKI   (tx_eclk),
    .RST    (tx_divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX  (tx_clk)
  );

  // Hold core, bx and tx together, as they share the LRC PLL and the FIFOs between them
  logic timing_hold;
  assign timing_hold = board_reset || !timing_locked || core_reset_request || bx_reset_request || tx_reset_request;

  edge_clock_sync tx_sequencer (
    .clk          (sequencer_clk),
    .hold         (timing_hold),
    .stop         (tx_stop),
    .divider_reset(tx_divider_reset),
    .ready        (tx_ready)
  );

  // Derive the SDRAM clocks from the oscillator at URC
  logic sdram_feedback;

  // Run the VCO at 666.67 MHz (25 MHz / 3 x 16 x 5). CLKOS lags CLKOP by 2 1/8 VCO periods (3.1875 ns,
  // 153 degrees), the centre of the SDRAM read and write windows.
  EHXPLLL #(
    .CLKI_DIV     (3),
    .CLKFB_DIV    (16),
    .CLKOP_DIV    (5),
    .CLKOS_DIV    (5),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (4),
    .CLKOP_FPHASE (0),
    .CLKOS_CPHASE (6),
    .CLKOS_FPHASE (1),
    .FEEDBK_PATH  ("INT_OP")
  ) sdram_pll (
    .CLKI        (osc_clk),
    .CLKFB       (sdram_feedback),
    .CLKINTFB    (sdram_feedback),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b1),
    .ENCLKOS     (1'b1),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (sdram_core_clk),
    .CLKOS       (sdram_pin_clk),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (sdram_locked),
    .INTLOCK     (),
    .REFCLK      ()
  );

  // Use the PHY clocks as primary clocks
  assign eth_clk = eth_ref_clk;
  assign rgmii_rx_clk = eth_rxc;

  // Release each domain reset in its own domain
  for (genvar link = 0; link < LINKS; link++) begin : rx_reset
    reset_sync sync (
      .clk      (rx_clk[link]),
      .rst_async(!rx_ready[link] || rx_reset_request[link]),
      .rst      (rx_rst[link])
    );
  end

  reset_sync core_reset (
    .clk      (core_clk),
    .rst_async(timing_hold || !tx_ready),
    .rst      (core_rst)
  );

  reset_sync bx_reset (
    .clk      (bx_clk_pll),
    .rst_async(timing_hold || !tx_ready),
    .rst      (bx_rst)
  );

  reset_sync tx_reset (
    .clk      (tx_clk),
    .rst_async(timing_hold || !tx_ready),
    .rst      (tx_rst)
  );

  reset_sync sdram_reset (
    .clk      (sdram_core_clk),
    .rst_async(board_reset || !sdram_locked || sdram_reset_request),
    .rst      (sdram_rst)
  );

  // Reset eth from the board alone, because a bus reset would cut off the bus that wrote it
  reset_sync eth_reset (
    .clk      (eth_clk),
    .rst_async(board_reset),
    .rst      (eth_rst)
  );

  reset_sync rgmii_rx_reset (
    .clk      (rgmii_rx_clk),
    .rst_async(board_reset || rgmii_rx_reset_request),
    .rst      (rgmii_rx_rst)
  );

endmodule


// Edge clock start-up sequence

module edge_clock_sync (
  input  logic clk,
  input  logic hold,
  output logic stop,
  output logic divider_reset,
  output logic ready
);

  typedef enum logic [2:0] {
    SETTLE,
    STOP_EDGE,
    RELEASE_DIVIDER,
    START_EDGE,
    READY
  } step_t;

  // Start in the reset state, which is also the configured state of these flip-flops, so the divider holds
  // its clock from configuration on and not only from the first oscillator edge
  /* verilator lint_off PROCASSINIT */
  step_t      step = SETTLE;
  logic [3:0] wait_count = '0;
  logic       stop_control = 1'b0;
  logic       divider_control = 1'b1;
  logic       ready_control = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic held;

  reset_sync hold_sync (
    .clk      (clk),
    .rst_async(hold),
    .rst      (held)
  );

  // Step through stop, divider release and restart, 16 cycles each
  always_ff @(posedge clk or posedge held) begin
    if (held) begin
      step <= SETTLE;
      wait_count <= '0;
    end else if (step != READY) begin
      wait_count <= wait_count + 4'd1;
      if (&wait_count)
        step <= step_t'(step + 3'd1);
    end
  end

  // Register the controls because they reach asynchronous inputs
  always_ff @(posedge clk or posedge held) begin
    if (held) begin
      stop_control <= 1'b0;
      divider_control <= 1'b1;
      ready_control <= 1'b0;
    end else begin
      stop_control <= (step == STOP_EDGE) || (step == RELEASE_DIVIDER);
      divider_control <= (step == SETTLE) || (step == STOP_EDGE);
      ready_control <= (step == READY);
    end
  end

  assign stop = stop_control;
  assign divider_reset = divider_control;
  assign ready = ready_control;

endmodule
