// Spy unit testbench

`timescale 1ns / 1ps

module spy_tb;

  import readout_pkg::*;

  localparam int INIT_CYCLES = 400;
  localparam int MEMORY_WORDS = 1 << 24;

  localparam logic [15:0] SPY_CONTROL = 16'h0500;
  localparam logic [15:0] SPY_ARM = 16'h0501;
  localparam logic [15:0] SPY_TRIGGER = 16'h0502;
  localparam logic [15:0] SPY_START = 16'h0503;
  localparam logic [15:0] SPY_LENGTH = 16'h0504;
  localparam logic [15:0] SPY_STATUS = 16'h0505;
  localparam logic [15:0] SPY_WRITTEN = 16'h0506;
  localparam logic [15:0] SPY_IGNORED = 16'h0507;
  localparam logic [15:0] SPY_LOST = 16'h0508;
  localparam logic [15:0] SPY_READ_ADDR = 16'h0509;

  localparam logic [2:0] OK = 3'd0;
  localparam logic [2:0] NO_REGISTER = 3'd2;
  localparam logic [2:0] READ_ONLY = 3'd3;
  localparam logic [2:0] BUSY = 3'd5;

  // Clocks
  logic core_clk = 1'b0;
  logic sdram_core_clk = 1'b0;
  logic sdram_pin_clk = 1'b0;
  logic eth_clk = 1'b0;
  logic bx_clk = 1'b0;
  bit   sdram_clock_stopped = 1'b0;

  always #5.8333 core_clk = ~core_clk;
  always #4.0 eth_clk = ~eth_clk;
  always #12.5 bx_clk = ~bx_clk;

  // Stop both SDRAM clocks together, the pin clock 3.1875 ns behind
  initial forever begin
    #3.75;
    if (!sdram_clock_stopped)
      sdram_core_clk = ~sdram_core_clk;
  end

  initial begin
    #3.1875;
    forever begin
      #3.75;
      if (!sdram_clock_stopped)
        sdram_pin_clk = ~sdram_pin_clk;
    end
  end

  // Resets
  logic core_rst = 1'b1;
  logic sdram_rst = 1'b1;
  logic eth_rst = 1'b1;
  logic bx_rst = 1'b1;

  // Device under test
  logic [LINKS-1:0]     word_valid = '0;
  logic [LINKS-1:0]     word_ready = '0;
  rx_word_t [LINKS-1:0] word = '0;
  logic                 spy_trigger = 1'b0;
  logic                 reg_valid = 1'b0;
  logic                 reg_write = 1'b0;
  logic [15:0]          reg_address = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 reg_done;
  logic [2:0]           reg_status;
  logic [31:0]          reg_rdata;
  logic                 capture_running;
  logic                 readback_valid;
  logic                 readback_ready = 1'b0;
  logic [31:0]          readback_data;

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

  // Memory model, which stops the run on any command, timing, refresh or bus violation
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

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("  pass  %s", name);
    end else begin
      failed++;
      $display("  FAIL  %s", name);
    end
  endtask

  // Link streams
  // Word n of link l is an SP that carries n and l, except every 23rd word, an EE, every 41st, an SP with an
  // empty hitmap, and a drop marker when one is asked for. The words each link offers are recorded in their
  // spy form, so a readback can be located and compared word for word.
  int unsigned next_index [LINKS];
  bit          drop_request [LINKS];
  int          link_rate_percent [LINKS];
  int          burst_left [LINKS];
  bit          link_paused [LINKS];
  logic [31:0] offered [LINKS][$];
  int          offered_core_cycle [LINKS][$];
  int          core_cycle = 0;

  function automatic rx_word_t make_word(input int link, input int unsigned index, input bit drop);
    rx_word_t result;
    if (drop) begin
      result.kind = WORD_DROP;
      result.data = '0;
    end else if (index % 23 == 22) begin
      result.kind = WORD_EE;
      result.data = {8'd0, 10'd0, index % 200 == 199, index[8], index[11:0]};
    end else if (index % 41 == 40) begin
      result.kind = WORD_SP;
      result.data = {index[27], index[8:0], index[15:9], index[21:16], 8'h00, 1'b1};
    end else begin
      result.kind = WORD_SP;
      result.data = {index[27], index[8:0], index[15:9], index[21:16], 2'(link), index[26:22], 1'b1, 1'b0};
    end
    return result;
  endfunction

  function automatic bit stored(input rx_word_t value, output logic [31:0] spy_word);
    spy_word = value.data;
    if (value.kind == WORD_EE) begin
      spy_word = spy_ee(value.data[12], value.data[13], value.data[11:0]);
      return 1'b1;
    end
    return value.kind == WORD_SP && value.data[8:1] != '0;
  endfunction

  // Drive each link as the aligner would read it: bursts at the full core rate, gaps between them
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    for (int link = 0; link < LINKS; link++) begin
      logic [31:0] spy_word;
      if (word_valid[link] && word_ready[link]) begin
        if (stored(word[link], spy_word)) begin
          offered[link].push_back(spy_word);
          offered_core_cycle[link].push_back(core_cycle);
        end
        if (word[link].kind == WORD_DROP)
          drop_request[link] = 1'b0;
        else
          next_index[link]++;
      end
      if (burst_left[link] == 0 && !link_paused[link] && $urandom_range(99) < link_rate_percent[link])
        burst_left[link] = $urandom_range(512, 1);
      word_valid[link] <= !link_paused[link] || drop_request[link];
      word_ready[link] <= burst_left[link] != 0 || drop_request[link];
      if (burst_left[link] != 0)
        burst_left[link]--;
      word[link] <= make_word(link, next_index[link], drop_request[link]);
    end
  end

  // Peak fill of the tap FIFO, for the depth derivation, and readback words that find their FIFO full
  int tap_peak = 0;
  int readback_refused = 0;

  always @(posedge sdram_core_clk)
    if (dut.read_valid && !dut.readback_write_rst && !dut.readback_fifo.wr_ready)
      readback_refused++;

  always @(posedge sdram_core_clk)
    if (int'(dut.tap_count) > tap_peak)
      tap_peak = int'(dut.tap_count);

  // Register access as the register crossing makes it
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [2:0] status, output logic [31:0] value);
    int wait_cycles = 0;
    @(posedge sdram_core_clk);
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_address <= address;
    reg_wdata <= data;
    @(posedge sdram_core_clk);
    reg_valid <= 1'b0;
    while (!reg_done && wait_cycles < 100) begin
      @(posedge sdram_core_clk);
      wait_cycles++;
    end
    status = reg_done ? reg_status : 3'd7;
    value = reg_rdata;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, output logic [2:0] status);
    logic [31:0] ignore;
    access(1'b1, address, data, status, ignore);
  endtask

  function automatic logic [31:0] no_value();
    return '0;
  endfunction

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [2:0] status;
    access(1'b0, address, '0, status, value);
    if (status != OK)
      $display("  read of %h ended with status %0d", address, status);
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit_us, output bit reached);
    logic [31:0] value;
    reached = 1'b0;
    for (int step = 0; step < limit_us * 10 && !reached; step++) begin
      read_register(SPY_STATUS, value);
      reached = value[2:0] == state;
      if (!reached)
        #100;
    end
  endtask

  // Read words back on the eth side, with a ready that comes and goes
  task automatic read_back(input int unsigned address, input int count, output logic [31:0] words [$],
                           output bit complete);
    logic [2:0] status;
    int stall = 0;
    words.delete();
    write_register(SPY_READ_ADDR, address, status);
    complete = status == OK;
    // Choose the ready and take the word between edges, where the FIFO outputs are settled
    while (complete && words.size() < count) begin
      @(negedge eth_clk);
      readback_ready = $urandom_range(3) != 0;
      if (readback_valid && readback_ready) begin
        words.push_back(readback_data);
        stall = 0;
      end else if (++stall > 20000) begin
        complete = 1'b0;
      end
    end
    @(negedge eth_clk);
    readback_ready = 1'b0;
  endtask

  // Compare a readback with the words a link offered
  // The first readback word is located in the link's record, and every later word must follow it in order.
  // Words missing between them are counted as gaps, which must match the words lost at the tap.
  task automatic compare(input int link, input logic [31:0] words [$], input int first_after,
                         output int mismatches, output int gaps, output int first_position);
    int position = -1;
    mismatches = 0;
    gaps = 0;
    first_position = -1;
    for (int index = 0; index < offered[link].size() && position < 0; index++)
      if (offered[link][index] == words[0] && offered_core_cycle[link][index] >= first_after)
        position = index;
    first_position = position;
    if (position < 0) begin
      $display("  first word %h not offered by link %0d after core cycle %0d", words[0], link, first_after);
      mismatches = words.size();
      return;
    end
    for (int index = 1; index < words.size(); index++) begin
      int look = position + 1;
      while (look < offered[link].size() && offered[link][look] != words[index] && look - position <= 2000)
        look++;
      if (look >= offered[link].size() || offered[link][look] != words[index]) begin
        mismatches++;
        if (mismatches <= 3)
          $display("  word %0d reads %h, expected %h", index, words[index], offered[link][position + 1]);
        position++;
      end else begin
        gaps += look - position - 1;
        position = look;
      end
    end
  endtask

  // Run one capture and compare its readback
  task automatic capture_and_compare(input string name, input int link, input int source, input int unsigned start,
                                     input int length, input bit fast_trigger, input bit flushed = 1'b0);
    logic [2:0]  status;
    logic [31:0] value;
    logic [31:0] words [$];
    bit          reached;
    bit          complete;
    int          mismatches;
    int          gaps;
    int          first_position;
    int          trigger_cycle;
    logic [31:0] lost_before;
    logic [31:0] lost_after;

    read_register(SPY_LOST, lost_before);
    write_register(SPY_CONTROL, {26'd0, 2'(source), 2'd0, 2'(link)}, status);
    write_register(SPY_START, start, status);
    write_register(SPY_LENGTH, length, status);
    write_register(SPY_ARM, 1, status);
    check(status == OK, {name, ": arm accepted"});
    trigger_cycle = core_cycle;
    if (source != 2) begin
      read_register(SPY_STATUS, value);
      check(value[2:0] == 3'd1, {name, ": status armed"});
      #2000;
      trigger_cycle = core_cycle;
      if (fast_trigger) begin
        @(posedge bx_clk);
        spy_trigger <= 1'b1;
        @(posedge bx_clk);
        spy_trigger <= 1'b0;
      end else begin
        write_register(SPY_TRIGGER, 1, status);
      end
    end
    wait_state(3'd3, length / 20 + 200, reached);
    check(reached, {name, ": capture done"});
    read_register(SPY_WRITTEN, value);
    check(value == length, $sformatf("%s: SPY_WRITTEN %0d of %0d", name, value, length));
    read_register(SPY_LOST, lost_after);

    read_back(start, length, words, complete);
    check(complete, $sformatf("%s: %0d words read back", name, words.size()));
    if (complete) begin
      compare(link, words, trigger_cycle, mismatches, gaps, first_position);
      check(mismatches == 0 && first_position >= 0,
            $sformatf("%s: readback matches link %0d word for word (%0d mismatches)", name, link, mismatches));
      // A core reset empties the tap FIFO, and the words in it are gone without a count
      if (flushed)
        check(gaps > 0 && gaps <= 600 && lost_after == lost_before,
              $sformatf("%s: %0d words flushed by the reset, none counted as lost", name, gaps));
      else
        check(gaps == int'(lost_after - lost_before),
              $sformatf("%s: gaps %0d equal words lost %0d", name, gaps, lost_after - lost_before));
    end
    write_register(SPY_ARM, 0, status);
  endtask

  initial begin
    logic [2:0]  status;
    logic [31:0] value;
    logic [31:0] words [$];
    bit          reached;
    bit          complete;

    for (int link = 0; link < LINKS; link++) begin
      next_index[link] = 0;
      drop_request[link] = 1'b0;
      link_rate_percent[link] = 2;
      burst_left[link] = 0;
      link_paused[link] = 1'b0;
    end

    // Release the resets
    $display("spy_tb: reset and start-up");
    #200;
    fork
      begin @(posedge core_clk); core_rst <= 1'b0; end
      begin @(posedge bx_clk); bx_rst <= 1'b0; end
      begin @(posedge eth_clk); eth_rst <= 1'b0; end
    join
    @(posedge sdram_core_clk);
    sdram_rst <= 1'b0;
    access(1'b0, SPY_STATUS, '0, status, value);
    check(status == OK && value[2:0] == 3'd5, "access in the first cycle after reset: status 5, initializing");
    access(1'b0, SPY_LENGTH, '0, status, value);
    check(value == 32'h0100_0000, "SPY_LENGTH resets to 0x01000000");
    wait_state(3'd0, 20, reached);
    check(reached, "memory start-up ends in idle");

    // Register rules
    $display("spy_tb: register rules");
    write_register(SPY_STATUS, 1, status);
    check(status == READ_ONLY, "SPY_STATUS write is READ_ONLY");
    write_register(SPY_WRITTEN, 1, status);
    check(status == READ_ONLY, "SPY_WRITTEN write is READ_ONLY");
    access(1'b0, 16'h050B, '0, status, value);
    check(status == NO_REGISTER, "0x050B is NO_REGISTER");
    access(1'b0, SPY_ARM, '0, status, value);
    check(status == OK && value == 0, "SPY_ARM reads 0");
    write_register(SPY_LENGTH, 0, status);
    read_register(SPY_LENGTH, value);
    check(value == 1, "SPY_LENGTH 0 is taken as 1");
    write_register(SPY_LENGTH, 32'h0200_0000, status);
    read_register(SPY_LENGTH, value);
    check(value == 32'h0100_0000, "SPY_LENGTH above 2^24 is taken as 2^24");

    // Full-rate capture across the end of memory, with refresh
    $display("spy_tb: full-rate capture with wrap");
    link_rate_percent[1] = 100;
    for (int link = 0; link < LINKS; link++)
      if (link != 1)
        link_rate_percent[link] = 30;
    capture_and_compare("full rate, wrap", 1, 2, MEMORY_WORDS - 3000, 8000, 1'b0);
    read_register(SPY_LOST, value);
    check(value == 0, "no word lost at the full link rate");
    $display("spy_tb: tap FIFO peak %0d words while the link delivered at the full core rate", tap_peak);

    $display("spy_tb: triggers by source");
    capture_and_compare("register trigger", 2, 0, 12345, 700, 1'b0);
    capture_and_compare("fast-command trigger", 3, 1, 4000000, 700, 1'b1);

    // Ignored triggers
    $display("spy_tb: ignored triggers");
    read_register(SPY_IGNORED, value);
    check(value == 0, "no trigger ignored so far");
    write_register(SPY_TRIGGER, 1, status);
    @(posedge bx_clk);
    spy_trigger <= 1'b1;
    @(posedge bx_clk);
    spy_trigger <= 1'b0;
    #500;
    read_register(SPY_IGNORED, value);
    check(value == 2, $sformatf("register and fast triggers with no armed capture counted (%0d)", value));
    write_register(SPY_CONTROL, 32'h0000_0010, status);
    write_register(SPY_ARM, 1, status);
    write_register(SPY_TRIGGER, 1, status);
    read_register(SPY_IGNORED, value);
    check(value == 3, "register trigger with the fast-command source armed is ignored");
    read_register(SPY_STATUS, value);
    check(value[2:0] == 3'd1, "capture still armed");
    write_register(SPY_ARM, 0, status);
    read_register(SPY_STATUS, value);
    check(value[2:0] == 3'd0, "SPY_ARM 0 disarms");
    write_register(SPY_IGNORED, 0, status);
    read_register(SPY_IGNORED, value);
    check(value == 0, "SPY_IGNORED takes the written value");
    write_register(SPY_IGNORED, 32'hFFFF_FFFF, status);
    write_register(SPY_TRIGGER, 1, status);
    read_register(SPY_IGNORED, value);
    check(value == 32'hFFFF_FFFF, "SPY_IGNORED saturates");
    write_register(SPY_IGNORED, 0, status);

    // Readback address across the end of memory
    read_back(MEMORY_WORDS - 10, 25, words, complete);
    #1000;
    read_register(SPY_READ_ADDR, value);
    check(complete && value == 15, $sformatf("SPY_READ_ADDR reads the next address after 25 words, wrapped (%0d)", value));
    write_register(SPY_ARM, 0, status);

    // Collisions with BUSY
    $display("spy_tb: BUSY collisions");
    write_register(SPY_READ_ADDR, 100, status);
    check(status == OK, "readback starts");
    read_register(SPY_STATUS, value);
    check(value[9], "status shows readback active");
    write_register(SPY_ARM, 1, status);
    check(status == BUSY, "SPY_ARM during readback ends with BUSY");
    read_register(SPY_STATUS, value);
    check(value[2:0] != 3'd1, "and arms nothing");
    write_register(SPY_TRIGGER, 1, status);
    read_register(SPY_IGNORED, value);
    check(value == 1, "trigger during readback is ignored and counted");
    write_register(SPY_ARM, 0, status);
    read_register(SPY_STATUS, value);
    check(!value[9], "SPY_ARM 0 ends the readback");
    write_register(SPY_CONTROL, 32'h0000_0000, status);
    write_register(SPY_LENGTH, 2000000, status);
    write_register(SPY_ARM, 1, status);
    write_register(SPY_READ_ADDR, 0, status);
    check(status == BUSY, "SPY_READ_ADDR while armed ends with BUSY");
    write_register(SPY_TRIGGER, 1, status);
    write_register(SPY_READ_ADDR, 0, status);
    check(status == BUSY, "SPY_READ_ADDR during a capture ends with BUSY");
    write_register(SPY_ARM, 1, status);
    check(status == BUSY, "SPY_ARM during a capture ends with BUSY");
    read_register(SPY_STATUS, value);
    check(value[2:0] == 3'd2 && capture_running, "capture still running, LED level high");
    write_register(SPY_ARM, 0, status);
    read_register(SPY_STATUS, value);
    check(value[2:0] == 3'd3 && !value[9], "SPY_ARM 0 stops the capture");
    write_register(SPY_IGNORED, 0, status);

    // Link drop in the middle of a capture
    $display("spy_tb: link drop mid-capture");
    fork
      capture_and_compare("link drop", 0, 2, 70000, 3000, 1'b0);
      begin
        link_rate_percent[0] = 100;
        #15000;
        drop_request[0] = 1'b1;
        link_paused[0] = 1'b1;
        #20000;
        link_paused[0] = 1'b0;
      end
    join

    // Words lost while the memory clock stops
    $display("spy_tb: tap FIFO overflow");
    fork
      capture_and_compare("overflow", 1, 2, 200000, 6000, 1'b0);
      begin
        #20000;
        sdram_clock_stopped = 1'b1;
        #12000;
        sdram_clock_stopped = 1'b0;
      end
    join
    read_register(SPY_STATUS, value);
    check(value[8], "status shows words lost");
    read_register(SPY_LOST, value);
    check(value > 0, $sformatf("SPY_LOST counts %0d words", value));
    write_register(SPY_LOST, 0, status);
    read_register(SPY_LOST, value);
    check(value == 0, "SPY_LOST cleared by writing 0");

    // Core reset alone during a capture
    $display("spy_tb: core reset mid-capture");
    fork
      capture_and_compare("core reset", 2, 2, 300000, 4000, 1'b0, 1'b1);
      begin
        link_rate_percent[2] = 100;
        #20000;
        @(posedge core_clk);
        core_rst <= 1'b1;
        link_paused[2] = 1'b1;
        repeat (20) @(posedge core_clk);
        core_rst <= 1'b0;
        link_paused[2] = 1'b0;
      end
    join

    // SDRAM reset alone during a capture, then an access in the first cycle after it
    $display("spy_tb: sdram reset mid-capture");
    write_register(SPY_CONTROL, 32'h0000_0021, status);
    write_register(SPY_LENGTH, 100000, status);
    write_register(SPY_ARM, 1, status);
    #10000;
    check(capture_running, "capture running before the sdram reset");
    // The reset stops refresh, so the model may drop its contents until the start-up is done
    memory.tolerate_lapse = 1'b1;
    @(posedge sdram_core_clk);
    sdram_rst <= 1'b1;
    repeat (10) @(posedge sdram_core_clk);
    sdram_rst <= 1'b0;
    access(1'b0, SPY_STATUS, '0, status, value);
    check(status == OK && value[2:0] == 3'd5, "access in the first cycle after the sdram reset: initializing");
    access(1'b0, SPY_LENGTH, '0, status, value);
    check(value == 32'h0100_0000, "sdram reset returns the registers to their reset values");
    wait_state(3'd0, 20, reached);
    check(reached, "memory starts again after the sdram reset");
    memory.tolerate_lapse = 1'b0;
    capture_and_compare("after sdram reset", 1, 2, 500000, 1500, 1'b0);

    // Eth reset alone during a readback
    $display("spy_tb: eth reset during readback");
    write_register(SPY_READ_ADDR, 500000, status);
    #5000;
    check(readback_valid, "readback words wait on the eth side");
    @(posedge eth_clk);
    eth_rst <= 1'b1;
    @(posedge eth_clk);
    check(!readback_valid, "eth reset empties the readback FIFO");
    repeat (5) @(posedge eth_clk);
    eth_rst <= 1'b0;
    write_register(SPY_ARM, 0, status);
    read_back(500000, 1500, words, complete);
    check(complete && words.size() == 1500, "readback runs again after the eth reset");

    // Bx reset alone while a fast-command capture is armed
    $display("spy_tb: bx reset while armed");
    write_register(SPY_ARM, 0, status);
    write_register(SPY_IGNORED, 0, status);
    write_register(SPY_CONTROL, 32'h0000_0013, status);
    write_register(SPY_LENGTH, 1000000, status);
    write_register(SPY_ARM, 1, status);
    check(status == OK, "arm after the readback ends");
    @(posedge bx_clk);
    bx_rst <= 1'b1;
    repeat (5) @(posedge bx_clk);
    bx_rst <= 1'b0;
    #2000;
    read_register(SPY_STATUS, value);
    check(value[2:0] == 3'd1, "bx reset neither starts nor drops the armed capture");
    read_register(SPY_IGNORED, value);
    check(value == 0, "bx reset makes no trigger");
    @(posedge bx_clk);
    spy_trigger <= 1'b1;
    @(posedge bx_clk);
    spy_trigger <= 1'b0;
    #500;
    read_register(SPY_STATUS, value);
    check(value[2:0] == 3'd2, "fast-command trigger in the first BX after the bx reset starts the capture");
    write_register(SPY_ARM, 0, status);

    // Report
    check(readback_refused == 0, $sformatf("no readback word found its FIFO full (%0d)", readback_refused));
    memory.report();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Bound the run
  initial begin
    #30ms;
    $display("spy_tb: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
