// SDRAM model testbench

`timescale 1ns / 1ps

module sdram_model_tb #(
  parameter real MODEL_T_RC = 67.5
);

  localparam logic [2:0] NOP = 3'b111;
  localparam logic [2:0] ACTIVE = 3'b011;
  localparam logic [2:0] READ = 3'b101;
  localparam logic [2:0] WRITE = 3'b100;
  localparam logic [2:0] TERMINATE = 3'b110;
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH = 3'b001;
  localparam logic [2:0] MODE = 3'b000;

  localparam real PERIOD = 7.5;
  localparam real INIT_WAIT = 2000.0;

  // Controller clock and the lagging SDRAM clock, as the URC PLL gives them
  logic controller_clk = 1'b0;
  logic sdram_clk = 1'b0;
  real  phase = 3.1875;
  real  sdram_half = PERIOD / 2;

  task automatic run_clocks();
    fork
      forever begin
        #(PERIOD / 2);
        controller_clk = ~controller_clk;
      end
      begin
        #(PERIOD / 2 + phase);
        forever begin
          sdram_clk = 1'b1;
          #(sdram_half);
          sdram_clk = 1'b0;
          #(sdram_half);
        end
      end
    join_none
  endtask

  // Controller outputs
  logic        cke = 1'b1;
  logic        cs_n = 1'b1;
  logic        ras_n = 1'b1;
  logic        cas_n = 1'b1;
  logic        we_n = 1'b1;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [3:0]  dqm = '1;
  logic [31:0] dq_out = '0;
  logic        dq_enable = 1'b0;
  wire  [31:0] dq;

  assign dq = dq_enable ? dq_out : 32'bz;

  sdram_model #(.INIT_WAIT(INIT_WAIT), .T_RC(MODEL_T_RC)) memory (
    .clk  (sdram_clk),
    .cke  (cke),
    .cs_n (cs_n),
    .ras_n(ras_n),
    .cas_n(cas_n),
    .we_n (we_n),
    .ba   (ba),
    .a    (a),
    .dqm  (dqm),
    .dq   (dq)
  );

  // Capture dq on every controller edge, two cycles after the SDRAM edge that launched the word
  localparam int CAPTURE = 1024;
  logic [31:0] captured [CAPTURE];

  function automatic int cycle_now();
    return int'(($realtime - PERIOD / 2) / PERIOD);
  endfunction

  always @(posedge controller_clk) captured[(cycle_now()) % CAPTURE] = dq;

  int checks = 0;
  int failures = 0;
  string case_name = "legal";

  task automatic check(input string what, input bit ok);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL: %s", what);
    end else
      $display("ok: %s", what);
  endtask

  // Drive one controller cycle
  task automatic step(input logic [2:0] code, input int bank = 0, input int address = 0,
                      input logic [3:0] mask = 4'h0, input bit drive = 1'b0, input logic [31:0] data = '0);
    @(posedge controller_clk);
    cs_n <= code == NOP;
    {ras_n, cas_n, we_n} <= code;
    ba <= 2'(bank);
    a <= 13'(address);
    dqm <= mask;
    dq_enable <= drive;
    dq_out <= data;
  endtask

  task automatic idle(input int cycles, input logic [3:0] mask = 4'h0);
    repeat (cycles) step(NOP, 0, 0, mask);
  endtask

  task automatic set_mode(input int length_code, input bit single_write = 1'b0);
    step(MODE, 0, (int'(single_write) << 9) | (3 << 4) | length_code);
    idle(1);
  endtask

  task automatic refresh_once();
    step(REFRESH);
    idle(14);
  endtask

  task automatic initialise(input int length_code = 3);
    idle(int'(INIT_WAIT / PERIOD) + 2);
    step(PRECHARGE, 0, 1 << 10);
    idle(2);
    refresh_once();
    refresh_once();
    set_mode(length_code);
  endtask

  // Write a burst, one word a cycle, and return the cycle of the command
  task automatic write_burst(input int bank, input int column, input logic [31:0] words[], input bit auto_precharge = 1'b0,
                             input logic [3:0] first_mask = 4'h0);
    step(WRITE, bank, (int'(auto_precharge) << 10) | column, first_mask, 1'b1, words[0]);
    for (int index = 1; index < words.size(); index++)
      step(NOP, 0, 0, 4'h0, 1'b1, words[index]);
  endtask

  // Read a burst and compare it with the expected words once they arrive
  task automatic read_burst(input string what, input int bank, input int column, input logic [31:0] expected[],
                            input bit auto_precharge = 1'b0, input bit terminate = 1'b0);
    int start;
    int wrong;
    step(READ, bank, (int'(auto_precharge) << 10) | column);
    start = cycle_now();
    for (int index = 1; index < expected.size(); index++)
      step(NOP);
    if (terminate)
      step(TERMINATE);
    idle(5);
    wrong = 0;
    for (int index = 0; index < expected.size(); index++)
      if (captured[(start + 4 + index) % CAPTURE] !== expected[index]) begin
        if (wrong < 4)
          $display("  word %0d read %h, expected %h", index, captured[(start + 4 + index) % CAPTURE], expected[index]);
        wrong++;
      end
    check($sformatf("%s, %0d words", what, expected.size()), wrong == 0);
  endtask

  function automatic logic [31:0] pattern(input int seed, input int index);
    return 32'(seed) * 32'h01000193 ^ 32'(index) * 32'h9E3779B9;
  endfunction

  // Legal sequences
  task automatic run_legal();
    logic [31:0] words [];
    logic [31:0] expected [];
    logic [31:0] unknown;
    logic [31:0] first;

    initialise(3);
    check("initialisation accepted", 1'b1);

    // Burst of 8 with a byte mask on the first word
    memory.backdoor_write(0, 5, 8, 32'hAABBCCDD);
    words = new [8];
    foreach (words[index])
      words[index] = pattern(1, index);
    step(ACTIVE, 0, 5);
    idle(2);
    write_burst(0, 8, words, 1'b0, 4'b0101);
    idle(2);
    step(PRECHARGE, 0, 0);
    idle(2);
    step(ACTIVE, 0, 5);
    idle(2);
    expected = words;
    first = words[0];
    expected[0] = {first[31:24], 8'hBB, first[15:8], 8'hDD};
    read_burst("burst of 8 with a masked first word", 0, 8, expected);
    step(PRECHARGE, 0, 0);
    idle(2);

    // Wrap of a burst of 8 inside its block, with auto precharge on both
    step(ACTIVE, 1, 100);
    idle(2);
    foreach (words[index])
      words[index] = pattern(2, index);
    write_burst(1, 13, words, 1'b1);
    idle(5);
    step(ACTIVE, 1, 100);
    idle(2);
    read_burst("burst of 8 from column 13 wraps at 15, auto precharge", 1, 13, words, 1'b1);
    check("column 8 holds word 3 of the wrapped burst", memory.backdoor_read(1, 100, 8) === words[3]);

    // Interleave two banks
    words = new [4];
    foreach (words[index])
      words[index] = pattern(3, index);
    set_mode(2);
    step(ACTIVE, 2, 7);
    idle(1);
    step(ACTIVE, 3, 9);
    idle(1);
    write_burst(2, 0, words);
    write_burst(3, 0, words);
    idle(2);
    read_burst("bank 2 after interleaved writes, bursts of 4", 2, 0, words);
    read_burst("bank 3 after interleaved writes", 3, 0, words);

    // Read interrupted by a read of another bank
    begin
      int start;
      step(READ, 2, 0);
      start = cycle_now();
      step(NOP);
      step(READ, 3, 1);
      idle(8);
      check("read cut by a read: two words of bank 2 then bank 3 from column 1",
            captured[(start + 4) % CAPTURE] === words[0] && captured[(start + 5) % CAPTURE] === words[1]
            && captured[(start + 6) % CAPTURE] === words[1] && captured[(start + 7) % CAPTURE] === words[2]
            && captured[(start + 8) % CAPTURE] === words[3] && captured[(start + 9) % CAPTURE] === words[0]);
    end

    // Mask two bytes of the first read word with dqm two cycles ahead
    begin
      int start;
      logic [31:0] released;
      released = memory.four_state ? 32'hz : 32'h0;
      step(READ, 2, 0);
      start = cycle_now();
      step(NOP, 0, 0, 4'b0011);
      idle(8);
      first = words[0];
      check("dqm two cycles ahead releases the low bytes of the first word",
            captured[(start + 4) % CAPTURE] === {first[31:16], released[15:0]} && captured[(start + 5) % CAPTURE] === words[1]
            && captured[(start + 7) % CAPTURE] === words[3]);
    end

    // Turn the bus round from a read to a write with dqm over the two words before the WRITE
    begin
      int start;
      step(READ, 2, 0);
      start = cycle_now();
      step(NOP, 0, 0, 4'h0);
      step(NOP, 0, 0, 4'hF);
      step(NOP, 0, 0, 4'hF);
      step(NOP, 0, 0, 4'hF);
      step(WRITE, 2, 2, 4'h0, 1'b1, 32'h12345678);
      step(NOP, 0, 0, 4'h0, 1'b1, 32'h9ABCDEF0);
      step(NOP, 0, 0, 4'h0, 1'b1, 32'h0F0F0F0F);
      step(NOP, 0, 0, 4'h0, 1'b1, 32'hF0F0F0F0);
      idle(3);
      check("read before the turnaround gives its first word", captured[(start + 4) % CAPTURE] === words[0]);
      check("write after the turnaround lands from column 2 with the wrap",
            memory.backdoor_read(2, 7, 2) === 32'h12345678 && memory.backdoor_read(2, 7, 3) === 32'h9ABCDEF0
            && memory.backdoor_read(2, 7, 0) === 32'h0F0F0F0F && memory.backdoor_read(2, 7, 1) === 32'hF0F0F0F0);
    end

    // Write cut short by a precharge after tWR
    memory.backdoor_write(3, 9, 6, 32'h66666666);
    step(WRITE, 3, 4, 4'h0, 1'b1, 32'h11111111);
    step(NOP, 0, 0, 4'h0, 1'b1, 32'h22222222);
    step(NOP, 0, 0, 4'hF, 1'b0);
    step(NOP, 0, 0, 4'hF, 1'b0);
    step(PRECHARGE, 3, 0, 4'hF);
    idle(2);
    check("write cut by precharge keeps its first two words",
          memory.backdoor_read(3, 9, 4) === 32'h11111111 && memory.backdoor_read(3, 9, 5) === 32'h22222222
          && memory.backdoor_read(3, 9, 6) === 32'h66666666);
    step(PRECHARGE, 0, 1 << 10);
    idle(2);
    refresh_once();

    // Full page across the end of the row, stopped by BURST TERMINATE
    set_mode(7);
    words = new [40];
    foreach (words[index])
      words[index] = pattern(4, index);
    step(ACTIVE, 0, 8191);
    idle(2);
    write_burst(0, 500, words);
    step(TERMINATE, 0, 0, 4'h0);
    idle(1);
    read_burst("full page from column 500 across the row end", 0, 500, words, 1'b0, 1'b1);
    check("column 0 holds word 12 of the full page", memory.backdoor_read(0, 8191, 0) === words[12]);
    check("column 40 beyond the burst is untouched", $isunknown(memory.backdoor_read(0, 8191, 40))
          || !memory.four_state);
    step(PRECHARGE, 0, 1 << 10);
    idle(2);

    // Single-word writes with full-page reads
    set_mode(7, 1'b1);
    step(ACTIVE, 1, 3);
    idle(5);
    step(WRITE, 1, 20 | (1 << 10), 4'h0, 1'b1, 32'hCAFEF00D);
    idle(5, 4'hF);
    unknown = memory.backdoor_read(1, 3, 21);
    check("single write mode writes one word with auto precharge",
          memory.backdoor_read(1, 3, 20) === 32'hCAFEF00D && (unknown === 32'hx || !memory.four_state));

    // Power down with every bank idle, then wake with one NOP
    set_mode(3);
    cke <= 1'b0;
    idle(10);
    @(posedge controller_clk);
    cke <= 1'b1;
    idle(1);
    step(ACTIVE, 0, 9);
    idle(5);
    step(PRECHARGE, 0, 0);
    idle(2);
    check("power-down with the banks idle is accepted", memory.activates == 9);

    // Refresh every interval for a while
    for (int interval = 0; interval < 12; interval++) begin
      refresh_once();
      idle(int'(7800.0 / PERIOD) - 15);
    end
    check("twelve refresh intervals kept", memory.refreshes >= 14);

    // Let refresh lapse as a domain reset does, which only empties the memory
    memory.tolerate_lapse = 1'b1;
    idle(int'(90000.0 / PERIOD));
    check("a tolerated refresh lapse empties the memory and goes on",
          memory.lapses == 1 && memory.backdoor_read(0, 8191, 0) !== words[12]);
    memory.tolerate_lapse = 1'b0;

    memory.report();
  endtask

  // Illegal sequences, each of which must stop the model
  task automatic run_illegal(input string name);
    logic [31:0] words [];
    words = new [8];
    foreach (words[index])
      words[index] = pattern(9, index);

    if (name == "init-early") begin
      idle(10);
      step(PRECHARGE, 0, 1 << 10);
    end else if (name == "init-access") begin
      idle(int'(INIT_WAIT / PERIOD) + 2);
      step(PRECHARGE, 0, 1 << 10);
      idle(2);
      step(ACTIVE, 0, 1);
    end else if (name == "init_order-refresh") begin
      idle(int'(INIT_WAIT / PERIOD) + 2);
      step(REFRESH);
    end else if (name == "init_order-mode") begin
      idle(int'(INIT_WAIT / PERIOD) + 2);
      step(PRECHARGE, 0, 1 << 10);
      idle(2);
      refresh_once();
      set_mode(3);
    end else if (name == "mode-latency") begin
      initialise(3);
      step(MODE, 0, (2 << 4) | 3);
    end else if (name == "mode-interleaved") begin
      initialise(3);
      step(MODE, 0, (3 << 4) | (1 << 3) | 3);
    end else if (name == "mode-length") begin
      initialise(3);
      step(MODE, 0, (3 << 4) | 5);
    end else if (name == "state-active") begin
      initialise(3);
      step(ACTIVE, 0, 1);
      idle(8);
      step(ACTIVE, 0, 2);
    end else if (name == "state-refresh") begin
      initialise(3);
      step(ACTIVE, 2, 1);
      idle(8);
      step(REFRESH);
    end else if (name == "closed_row") begin
      initialise(3);
      step(READ, 1, 0);
    end else if (name == "column") begin
      initialise(3);
      step(ACTIVE, 0, 1);
      idle(2);
      step(READ, 0, 1 << 9);
    end else if (name == "tRCD") begin
      initialise(3);
      step(ACTIVE, 0, 1);
      idle(1);
      step(READ, 0, 0);
    end else if (name == "tRP") begin
      initialise(3);
      step(ACTIVE, 0, 1);
      idle(20);
      step(PRECHARGE, 0, 0);
      idle(1);
      step(ACTIVE, 0, 2);
    end else if (name == "tRAS") begin
      initialise(3);
      step(ACTIVE, 0, 1);
      idle(3);
      step(PRECHARGE, 0, 0);
    end else if (name == "tRAS-auto") begin
      initialise(0);
      step(ACTIVE, 0, 1);
      idle(2);
      step(READ, 0, 1 << 10);
      idle(4);
    end else if (name == "tRC") begin
      initialise(3);
      step(ACTIVE, 0, 1);
      idle(5);
      step(PRECHARGE, 0, 0);
      idle(2);
      step(ACTIVE, 0, 2);
    end else if (name == "tRRD") begin
      initialise(3);
      step(ACTIVE, 0, 1);
      step(ACTIVE, 1, 1);
    end else if (name == "tRFC") begin
      initialise(3);
      step(REFRESH);
      idle(10);
      step(ACTIVE, 0, 1);
    end else if (name == "tWR") begin
      initialise(0);
      step(ACTIVE, 0, 1);
      idle(5);
      step(WRITE, 0, 0, 4'h0, 1'b1, 32'h1);
      step(PRECHARGE, 0, 0, 4'hF);
    end else if (name == "tMRD") begin
      initialise(3);
      step(MODE, 0, (3 << 4) | 3);
      step(ACTIVE, 0, 1);
    end else if (name == "tRAS_max") begin
      initialise(3);
      repeat (8) refresh_once();
      step(ACTIVE, 0, 1);
      idle(int'(101000.0 / PERIOD));
    end else if (name == "refresh") begin
      initialise(3);
      idle(int'(71000.0 / PERIOD));
    end else if (name == "contention") begin
      initialise(3);
      step(ACTIVE, 0, 1);
      idle(2);
      step(READ, 0, 0);
      idle(3);
      step(WRITE, 0, 0, 4'h0, 1'b1, 32'h5);
    end else if (name == "contention-bus") begin
      initialise(3);
      step(ACTIVE, 0, 1);
      idle(2);
      write_burst(0, 0, words);
      step(READ, 0, 0);
      repeat (8) step(NOP, 0, 0, 4'h0, 1'b1, 32'hFFFFFFFF);
    end else if (name == "write_data") begin
      initialise(3);
      step(ACTIVE, 0, 1);
      idle(2);
      step(WRITE, 0, 0, 4'h0, 1'b0);
    end else if (name == "unknown") begin
      initialise(3);
      @(posedge controller_clk);
      cs_n <= 1'bx;
    end else if (name == "auto_precharge") begin
      initialise(7);
      step(ACTIVE, 0, 1);
      idle(2);
      step(READ, 0, 1 << 10);
    end else if (name == "hold" || name == "setup") begin
      initialise(3);
    end else if (name == "clock") begin
      idle(4);
      sdram_half = 1.0;
      idle(1);
      sdram_half = PERIOD / 2;
      idle(2);
    end else
      $fatal(1, "unknown case %s", name);
    idle(20);
    check($sformatf("illegal case %s went through without a stop", name), 1'b0);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    $display("sdram_model_tb: case %s", case_name);
    if (case_name == "hold")
      phase = 7.2;
    if (case_name == "setup")
      phase = 1.0;
    run_clocks();
    if (case_name == "legal")
      run_legal();
    else
      run_illegal(case_name);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "sdram_model_tb: %0d failed", failures);
    $finish;
  end

endmodule
