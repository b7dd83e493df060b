// Spy unit four-state reset run

`timescale 1ns / 1ps

module spy_reset_tb;

  import readout_pkg::*;

  localparam int INIT_CYCLES = 400;

  // Clocks
  logic core_clk = 1'b0;
  logic sdram_core_clk = 1'b0;
  logic sdram_pin_clk = 1'b0;
  logic eth_clk = 1'b0;
  logic bx_clk = 1'b0;

  always #5.8333 core_clk = ~core_clk;
  always #4.0 eth_clk = ~eth_clk;
  always #12.5 bx_clk = ~bx_clk;
  always #3.75 sdram_core_clk = ~sdram_core_clk;

  initial begin
    #3.1875;
    forever #3.75 sdram_pin_clk = ~sdram_pin_clk;
  end

  // Resets, with every other input unknown until the resets are asserted
  logic core_rst = 1'bx;
  logic sdram_rst = 1'bx;
  logic eth_rst = 1'bx;
  logic bx_rst = 1'bx;

  logic [LINKS-1:0] word_valid = 'x;
  logic [LINKS-1:0] word_ready = 'x;
  rx_word_t [LINKS-1:0] word = 'x;
  logic        spy_trigger = 1'bx;
  logic        reg_valid = 1'bx;
  logic        reg_write = 1'bx;
  logic [15:0] reg_address = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        readback_ready = 1'bx;

  logic        reg_done;
  logic [2:0]  reg_status;
  logic [31:0] reg_rdata;
  logic        capture_running;
  logic        readback_valid;
  logic [31:0] readback_data;

  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;

  spy_unit #(.INIT_CYCLES(INIT_CYCLES)) dut (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word           (word),
    .bx_clk         (bx_clk),
    .bx_rst         (bx_rst),
    .spy_trigger    (spy_trigger),
    .sdram_core_clk (sdram_core_clk),
    .sdram_pin_clk  (sdram_pin_clk),
    .sdram_rst      (sdram_rst),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_status     (reg_status),
    .reg_rdata      (reg_rdata),
    .capture_running(capture_running),
    .eth_clk        (eth_clk),
    .eth_rst        (eth_rst),
    .readback_valid (readback_valid),
    .readback_ready (readback_ready),
    .readback_data  (readback_data),
    .sdram_clk      (sdram_clk),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq       (sdram_dq)
  );

  sdram_model #(.INIT_WAIT(INIT_CYCLES * 7.5 - 100.0)) memory (
    .clk  (sdram_clk),
    .cke  (sdram_cke),
    .cs_n (sdram_cs_n),
    .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n),
    .we_n (sdram_we_n),
    .ba   (sdram_ba),
    .a    (sdram_a),
    .dqm  (sdram_dqm),
    .dq   (sdram_dq)
  );

  int passed = 0;
  int failed = 0;
  int unknown_sdram = 0;
  int unknown_core = 0;
  int unknown_eth = 0;
  bit watching = 1'b0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("  pass  %s", name);
    end else begin
      failed++;
      $display("  FAIL  %s", name);
    end
  endtask

  // Count unknown control outputs once every reset has been released
  // The test reduces each group with XOR, because Icarus flagged known values in a concatenation given to
  // $isunknown here.
  always @(posedge sdram_core_clk)
    if (watching && (^{sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm, reg_done,
                       capture_running}) === 1'bx)
      unknown_sdram++;

  always @(posedge eth_clk)
    if (watching && readback_valid === 1'bx)
      unknown_eth++;

  always @(posedge core_clk)
    if (watching && dut.tap.write_valid === 1'bx)
      unknown_core++;

  // Register access
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [2:0] status, output logic [31:0] value);
    int wait_cycles;
    wait_cycles = 0;
    @(posedge sdram_core_clk);
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_address <= address;
    reg_wdata <= data;
    @(posedge sdram_core_clk);
    reg_valid <= 1'b0;
    while (reg_done !== 1'b1 && wait_cycles < 100) begin
      @(posedge sdram_core_clk);
      wait_cycles++;
    end
    status = reg_done === 1'b1 ? reg_status : 3'd7;
    value = reg_rdata;
  endtask

  // Offer words of link 0 every cycle
  int unsigned index = 0;

  always @(posedge core_clk)
    if (watching) begin
      word_valid <= 4'b0001;
      word_ready <= 4'b0001;
      word[0].kind <= WORD_SP;
      word[0].data <= {index[22:0], 8'h01, 1'b0};
      for (int link = 1; link < LINKS; link++)
        word[link] <= '0;
      index <= index + 1;
    end

  initial begin
    logic [2:0]  status;
    logic [31:0] value;
    int          taken;
    int          unknown_words;

    $display("spy_reset_tb: four-state reset run");
    #20;
    core_rst = 1'b1;
    sdram_rst = 1'b1;
    eth_rst = 1'b1;
    bx_rst = 1'b1;
    #200;
    spy_trigger = 1'b0;
    reg_valid = 1'b0;
    readback_ready = 1'b0;
    word_valid = '0;
    word_ready = '0;
    word = '0;
    @(posedge core_clk) core_rst <= 1'b0;
    @(posedge bx_clk) bx_rst <= 1'b0;
    @(posedge eth_clk) eth_rst <= 1'b0;
    @(posedge sdram_core_clk) sdram_rst <= 1'b0;
    watching = 1'b1;

    access(1'b0, 16'h0505, '0, status, value);
    check(status == 3'd0 && value[2:0] == 3'd5, "status reads initializing after the reset");
    #5000;
    access(1'b0, 16'h0505, '0, status, value);
    check(status == 3'd0 && value[2:0] == 3'd0, "start-up ends in idle");

    // Capture 200 words at once and read them back
    access(1'b1, 16'h0500, 32'h0000_0020, status, value);
    access(1'b1, 16'h0504, 200, status, value);
    access(1'b1, 16'h0501, 1, status, value);
    #4000;
    access(1'b0, 16'h0506, '0, status, value);
    check(value == 200, "a 200-word capture completes");
    access(1'b1, 16'h0509, 0, status, value);
    taken = 0;
    unknown_words = 0;
    while (taken < 200) begin
      @(negedge eth_clk);
      readback_ready = 1'b1;
      if (readback_valid === 1'b1) begin
        if ($isunknown(readback_data))
          unknown_words++;
        taken++;
      end
    end
    @(negedge eth_clk);
    readback_ready = 1'b0;
    check(unknown_words == 0, "every word read back is known");

    check(unknown_sdram == 0, $sformatf("no unknown sdram-domain control output after reset (%0d)", unknown_sdram));
    check(unknown_core == 0, $sformatf("no unknown tap write after reset (%0d)", unknown_core));
    check(unknown_eth == 0, $sformatf("no unknown readback valid after reset (%0d)", unknown_eth));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("spy_reset_tb: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
