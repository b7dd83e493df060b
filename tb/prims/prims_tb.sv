// Clock and gearing model testbench

`timescale 1ns / 1ps

module prims_tb;

  logic bx_clk = 0;
  logic core_clk, bx_out, fast_clk, lock;
  logic sclk, eclk;
  logic [3:0] tx_word = 4'h0;
  logic serial;
  logic q3, q2, q1, q0;
  int errors = 0;
  int checks = 0;
  realtime last_core = 0, last_bx = 0, last_fast = 0;
  realtime core_period = 0, bx_period = 0, fast_period = 0;
  real expect_core = 7.0 * 1000.0 / 600.0;
  real expect_lag = 3.1875;

  always #12.5 bx_clk = ~bx_clk;

  EHXPLLL #(
    .CLKI_DIV(7), .CLKFB_DIV(15), .CLKOP_DIV(7), .CLKOS_DIV(15), .CLKOS2_DIV(2),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"),
    .CLKOP_CPHASE(6), .CLKOS_CPHASE(14), .CLKOS2_CPHASE(1)
  ) pll (
    .CLKI(bx_clk), .CLKFB(core_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(core_clk), .CLKOS(bx_out), .CLKOS2(fast_clk), .CLKOS3(), .LOCK(lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Build the SDRAM clock pair as the URC PLL does
  logic osc_clk = 0;
  logic sdram_core_clk, sdram_pin_clk, sdram_lock;
  realtime last_sdram_core = 0, sdram_lag = 0, sdram_period = 0;

  always #20 osc_clk = ~osc_clk;

  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(16), .CLKOP_DIV(5), .CLKOS_DIV(5), .CLKOS_ENABLE("ENABLED"),
    .CLKOP_CPHASE(4), .CLKOP_FPHASE(0), .CLKOS_CPHASE(6), .CLKOS_FPHASE(1), .FEEDBK_PATH("INT_OP")
  ) sdram_pll (
    .CLKI(osc_clk), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sdram_core_clk), .CLKOS(sdram_pin_clk), .CLKOS2(), .CLKOS3(), .LOCK(sdram_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  always @(posedge sdram_core_clk) begin
    sdram_period = $realtime - last_sdram_core;
    last_sdram_core = $realtime;
  end
  always @(posedge sdram_pin_clk) sdram_lag = $realtime - last_sdram_core;

  ECLKSYNCB eclk_sync (.ECLKI(fast_clk), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF divider (.CLKI(eclk), .RST(!lock), .ALIGNWD(1'b0), .CDIVX(sclk));
  ODDRX2F serializer (.SCLK(sclk), .ECLK(eclk), .RST(!lock), .D3(tx_word[3]), .D2(tx_word[2]),
                      .D1(tx_word[1]), .D0(tx_word[0]), .Q(serial));
  IDDRX2F deserializer (.D(serial), .SCLK(sclk), .ECLK(eclk), .RST(!lock), .ALIGNWD(1'b0),
                        .Q3(q3), .Q2(q2), .Q1(q1), .Q0(q0));

  always @(posedge core_clk) begin
    core_period = $realtime - last_core;
    last_core = $realtime;
  end
  always @(posedge bx_out) begin
    bx_period = $realtime - last_bx;
    last_bx = $realtime;
  end
  always @(posedge fast_clk) begin
    fast_period = $realtime - last_fast;
    last_fast = $realtime;
  end

  // send a counting pattern through the gearing
  always @(posedge sclk) tx_word <= tx_word + 4'd3;

  logic [3:0] history [9];
  int matched_delay = -1;
  int matched_shift = -1;
  int gearing_misses = 0;

  function automatic logic [3:0] sent_bits(input int delay, input int shift);
    logic [7:0] stream;
    stream = {history[delay], history[delay + 1]};
    return stream[shift +: 4];
  endfunction
  always @(posedge sclk) begin
    for (int i = 8; i > 0; i--)
      history[i] <= history[i-1];
    history[0] <= tx_word;
  end

  task automatic check(input string what, input bit ok);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL: %s", what);
    end else
      $display("ok: %s", what);
  endtask

  initial begin
    if ($test$plusargs("bad_period"))
      expect_core = 10.0;
    if ($test$plusargs("bad_phase"))
      expect_lag = 3.0;
    #2000;
    check("PLL locked", lock);
    check($sformatf("core period %0.3f ns", core_period),
          core_period > expect_core - 0.01 && core_period < expect_core + 0.01);
    check($sformatf("bx period %0.3f ns", bx_period), bx_period > 24.99 && bx_period < 25.01);
    check($sformatf("fast period %0.3f ns", fast_period), fast_period > 3.32 && fast_period < 3.34);
    check("SDRAM PLL locked", sdram_lock);
    check($sformatf("SDRAM clock period %0.4f ns", sdram_period), sdram_period > 7.499 && sdram_period < 7.501);
    check($sformatf("SDRAM pin clock lag %0.4f ns against %0.4f", sdram_lag, expect_lag),
          sdram_lag > expect_lag - 0.002 && sdram_lag < expect_lag + 0.002);
    for (int delay = 0; delay < 8; delay++)
      for (int shift = 0; shift < 4; shift++)
        if ({q3, q2, q1, q0} == sent_bits(delay, shift) && matched_delay < 0) begin
          matched_delay = delay;
          matched_shift = shift;
        end
    check($sformatf("gearing loopback, latency %0d SCLK, bit offset %0d", matched_delay, matched_shift),
          matched_delay >= 0);
    repeat (20) begin
      @(posedge sclk);
      #0.1;
      if (matched_delay < 0 || {q3, q2, q1, q0} != sent_bits(matched_delay, matched_shift))
        gearing_misses++;
    end
    check("gearing holds over 20 words", gearing_misses == 0);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "prims: %0d failed", errors);
    $finish;
  end

endmodule
