// SDR SDRAM device model

`timescale 1ns / 1ps

module sdram_model #(
  parameter real INIT_WAIT = 100000.0,

  // Delay read data by the round trip outside the SDRAM that a zero-delay testbench lacks (FPGA clock
  // output, two board flights, FPGA input), 2.8 to 5.4 ns in the I/O timing budget
  parameter real READ_DELAY = 4.1,
  parameter bit  CHECK_INPUT_TIMING = 1'b1,
  parameter int  READ_TO_WRITE_GAP = 1,

  parameter real T_CK = 7.5,
  parameter real T_RCD = 22.5,
  parameter real T_RP = 22.5,
  parameter real T_RAS = 45.0,
  parameter real T_RAS_MAX = 100000.0,
  parameter real T_RC = 67.5,
  parameter real T_RFC = 110.0,
  parameter real T_RRD = 15.0,
  parameter real T_WR = 15.0,
  parameter int  T_MRD_CYCLES = 2,
  parameter real T_AC = 5.4,
  parameter real T_OH = 2.5,
  parameter real T_LZ = 1.0,
  parameter real T_IS = 1.5,
  parameter real T_IH = 0.8,
  parameter real T_REFI = 7812.5,
  parameter int  REFRESH_POSTPONE = 8
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [12:0] a,
  input  wire [3:0]  dqm,
  inout  wire [31:0] dq
);

  localparam int BANKS = 4;
  localparam int COLUMNS = 512;
  localparam longint CAS_LATENCY = 3;
  localparam int FULL_PAGE = COLUMNS;

  // Allow for the rounding of clock edges in the PLL model
  localparam real SLACK = 0.01;

  // Set around a domain reset of the controller, which stops refresh. A refresh or tRAS lapse, or unknown
  // write data, then empties the memory instead of stopping the run.
  bit tolerate_lapse = 1'b0;

  // Statistics
  longint activates = 0;
  longint reads = 0;
  longint writes = 0;
  longint refreshes = 0;
  longint words_written = 0;
  longint words_read = 0;
  int     lapses = 0;

  // Storage, indexed by {bank, row, column}. Icarus has no associative array, so there the words live in
  // a hash table of 2^20 entries, enough for a short four-state run.
`ifdef __ICARUS__
  localparam int TABLE_SIZE = 1 << 20;
  int          table_key [TABLE_SIZE];
  logic [31:0] table_value [TABLE_SIZE];
  int          table_used = 0;

  initial
    for (int slot = 0; slot < TABLE_SIZE; slot++)
      table_key[slot] = -1;

  function automatic int table_slot(input int index);
    int slot;
    slot = (index * 40503) & (TABLE_SIZE - 1);
    while (table_key[slot] != -1 && table_key[slot] != index)
      slot = (slot + 1) & (TABLE_SIZE - 1);
    return slot;
  endfunction

  function automatic logic [31:0] memory_read(input int index);
    int slot;
    slot = table_slot(index);
    return table_key[slot] == index ? table_value[slot] : 32'hx;
  endfunction

  function automatic void memory_write(input int index, input logic [31:0] value);
    int slot;
    slot = table_slot(index);
    if (table_key[slot] != index) begin
      if (table_used >= TABLE_SIZE / 2)
        $fatal(1, "sdram_model: hash table full, the run writes too many words for Icarus");
      table_used++;
      table_key[slot] = index;
    end
    table_value[slot] = value;
  endfunction

  function automatic void memory_clear();
    for (int slot = 0; slot < TABLE_SIZE; slot++)
      table_key[slot] = -1;
    table_used = 0;
  endfunction
`else
  logic [31:0] memory [int];

  function automatic logic [31:0] memory_read(input int index);
    return memory.exists(index) ? memory[index] : 32'hx;
  endfunction

  function automatic void memory_write(input int index, input logic [31:0] value);
    memory[index] = value;
  endfunction

  function automatic void memory_clear();
    memory.delete();
  endfunction
`endif

  // Bank state
  bit     bank_open [BANKS];
  int     bank_row [BANKS];
  real    activate_time [BANKS];
  real    precharge_time [BANKS];
  real    write_time [BANKS];
  bit     auto_precharge_pending [BANKS];
  real    auto_precharge_time [BANKS];
  bit     ras_max_reported [BANKS];
  real    last_activate = -1.0e9;

  // Mode register
  int     burst_length = 1;
  bit     single_write = 1'b0;

  // Initialisation
  typedef enum int {POWER_UP, PRECHARGED, READY} init_t;
  init_t  init_state = POWER_UP;
  int     init_refreshes = 0;
  real    first_edge = -1.0;

  // Running burst
  bit     burst_active = 1'b0;
  bit     burst_write = 1'b0;
  int     burst_bank = 0;
  int     burst_column = 0;
  int     burst_count = 0;
  int     burst_index = 0;
  bit     burst_auto_precharge = 1'b0;

  // Read words by the cycle at which they are valid, in a ring longer than the CAS latency
  localparam int RING = 8;
  logic [31:0] ring_word [RING];
  longint      ring_cycle [RING];

  initial
    for (int slot = 0; slot < RING; slot++)
      ring_cycle[slot] = -1;

  function automatic int ring_slot(input longint at);
    return int'(at % longint'(RING));
  endfunction

  function automatic bit read_due(input longint at);
    return ring_cycle[ring_slot(at)] == at;
  endfunction

  function automatic void read_clear(input longint at);
    if (ring_cycle[ring_slot(at)] == at)
      ring_cycle[ring_slot(at)] = -1;
  endfunction

  // Command history
  longint cycle = 0;
  real    edge_time = -1.0e9;
  real    refresh_time = -1.0e9;
  longint mode_cycle = -1000;
  bit     cke_sampled = 1'b0;
  logic [3:0] dqm_sampled = '1;
  longint     driven_cycle = -1000;

  // Refresh bookkeeping
  int     refresh_owed = 0;
  real    refresh_due = 0.0;

  // Output drive
  logic [31:0] drive_value = '0;
  logic [3:0]  drive_enable = '0;
  logic [3:0]  scheduled_enable = '0;
  bit          four_state;

  for (genvar lane = 0; lane < 4; lane++) begin : output_lane
    assign dq[8 * lane +: 8] = drive_enable[lane] ? drive_value[8 * lane +: 8] : 8'bz;
  end

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = $isunknown(probe);
    for (int bank = 0; bank < BANKS; bank++) begin
      activate_time[bank] = -1.0e9;
      precharge_time[bank] = -1.0e9;
      write_time[bank] = -1.0e9;
    end
  end

  // Report a violation
  task automatic violation(input string rule, input string message);
    if (tolerate_lapse && (rule == "refresh" || rule == "tRAS_max" || rule == "write_data")) begin
      $display("sdram_model: [%s] %s at %0.3f ns, contents dropped", rule, message, $realtime);
      memory_clear();
      lapses++;
    end else
      $fatal(1, "sdram_model: [%s] %s at %0.3f ns", rule, message, $realtime);
  endtask

  // Check a minimum time
  task automatic require(input string rule, input real since, input real limit, input string what);
    if ($realtime - since < limit - SLACK)
      violation(rule, $sformatf("%s %0.2f ns after the last, minimum %0.2f ns", what, $realtime - since, limit));
  endtask

  // Input setup and hold
  real command_change = -1.0e9;
  real control_change = -1.0e9;
  real mask_change = -1.0e9;
  real data_change = -1.0e9;
  bit  command_taken = 1'b0;
  bit  mask_taken = 1'b0;
  bit  data_taken = 1'b0;

  always @(ras_n or cas_n or we_n or ba or a) begin
    command_change = $realtime;
    if (CHECK_INPUT_TIMING && command_taken && $realtime - edge_time < T_IH - SLACK)
      violation("hold", $sformatf("command or address changed %0.2f ns after the clock", $realtime - edge_time));
  end

  always @(cke or cs_n) begin
    control_change = $realtime;
    if (CHECK_INPUT_TIMING && first_edge >= 0.0 && $realtime - edge_time < T_IH - SLACK)
      violation("hold", $sformatf("cke or cs_n changed %0.2f ns after the clock", $realtime - edge_time));
  end

  always @(dqm) begin
    mask_change = $realtime;
    if (CHECK_INPUT_TIMING && mask_taken && $realtime - edge_time < T_IH - SLACK)
      violation("hold", $sformatf("dqm changed %0.2f ns after the clock", $realtime - edge_time));
  end

  always @(dq) begin
    data_change = $realtime;
    if (CHECK_INPUT_TIMING && data_taken && $realtime - edge_time < T_IH - SLACK)
      violation("hold", $sformatf("write data changed %0.2f ns after the clock", $realtime - edge_time));
  end

  task automatic check_setup(input real changed, input string what);
    if (CHECK_INPUT_TIMING && $realtime - changed < T_IS - SLACK)
      violation("setup", $sformatf("%s changed %0.2f ns before the clock", what, $realtime - changed));
  endtask

  // Test a byte for unknown bits by its parity, because Icarus 13 answers $isunknown of a part-select with
  // a variable index wrongly
  function automatic bit unknown_byte(input logic [7:0] value);
    return (^value) === 1'bx;
  endfunction

  // Memory access
  function automatic int word_index(input int bank, input int row, input int column);
    return (bank << 22) | (row << 9) | column;
  endfunction

  function automatic logic [31:0] backdoor_read(input int bank, input int row, input int column);
    return memory_read(word_index(bank, row, column));
  endfunction

  function automatic void backdoor_write(input int bank, input int row, input int column, input logic [31:0] value);
    memory_write(word_index(bank, row, column), value);
  endfunction

  function automatic int burst_address(input int start, input int index);
    if (burst_count == FULL_PAGE)
      return (start + index) % COLUMNS;
    return (start & ~(burst_count - 1)) | ((start + index) & (burst_count - 1));
  endfunction

  // Take one word of the running burst
  task automatic burst_step();
    int column;
    int index;
    logic [31:0] word;
    logic [31:0] data_in;
    column = burst_address(burst_column, burst_index);
    index = word_index(burst_bank, bank_row[burst_bank], column);
    if (burst_write) begin
      data_taken = 1'b1;
      if (dqm != 4'hF) begin
        check_setup(data_change, "write data");
        word = memory_read(index);
        data_in = dq;
        for (int lane = 0; lane < 4; lane++)
          if (!dqm[lane]) begin
            if (unknown_byte(data_in[8 * lane +: 8]))
              violation("write_data", $sformatf("write data byte %0d is unknown", lane));
            word[8 * lane +: 8] = data_in[8 * lane +: 8];
          end
        memory_write(index, word);
        write_time[burst_bank] = $realtime;
        words_written++;
      end
    end else begin
      ring_word[ring_slot(cycle + CAS_LATENCY)] = memory_read(index);
      ring_cycle[ring_slot(cycle + CAS_LATENCY)] = cycle + CAS_LATENCY;
      words_read++;
    end
    burst_index++;
  endtask

  // End the running burst and time its auto precharge, which for a read starts at the edge after the
  // last column and for a write tWR after the last word
  task automatic end_burst(input bit interrupted);
    if (burst_active && burst_auto_precharge) begin
      if (burst_write)
        auto_precharge_time[burst_bank] = write_time[burst_bank] + T_WR;
      else
        auto_precharge_time[burst_bank] = interrupted ? $realtime : $realtime + T_CK;
    end
    burst_active = 1'b0;
  endtask

  // Start due auto precharges
  task automatic run_auto_precharge();
    for (int bank = 0; bank < BANKS; bank++)
      if (auto_precharge_pending[bank] && !(burst_active && burst_bank == bank)
          && $realtime >= auto_precharge_time[bank] - SLACK) begin
        if (auto_precharge_time[bank] - activate_time[bank] < T_RAS - SLACK)
          violation("tRAS", $sformatf("auto precharge of bank %0d %0.2f ns after ACTIVE", bank,
                                       auto_precharge_time[bank] - activate_time[bank]));
        auto_precharge_pending[bank] = 1'b0;
        bank_open[bank] = 1'b0;
        precharge_time[bank] = auto_precharge_time[bank];
      end
  endtask

  // Close one bank by PRECHARGE
  task automatic precharge_bank(input int bank);
    if (auto_precharge_pending[bank])
      violation("state", $sformatf("PRECHARGE to bank %0d during its auto precharge", bank));
    if (!bank_open[bank])
      return;
    require("tRAS", activate_time[bank], T_RAS, $sformatf("PRECHARGE of bank %0d", bank));
    require("tWR", write_time[bank], T_WR, $sformatf("PRECHARGE of bank %0d after its last write", bank));
    bank_open[bank] = 1'b0;
    precharge_time[bank] = $realtime;
  endtask

  // Require every bank closed and precharged
  task automatic require_idle(input string command);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_open[bank] || auto_precharge_pending[bank])
        violation("state", $sformatf("%s with bank %0d open", command, bank));
      require("tRP", precharge_time[bank], T_RP, $sformatf("%s after the precharge of bank %0d", command, bank));
    end
  endtask

  // Load the mode register
  task automatic load_mode();
    int length_code;
    length_code = int'(a[2:0]);
    if (ba != 2'b00 || a[12:10] != 3'b000 || a[8:7] != 2'b00)
      violation("mode", $sformatf("reserved mode bits set, ba %0d a %h", ba, a));
    if (a[6:4] != 3'd3)
      violation("mode", $sformatf("CAS latency %0d, only 3 is supported", a[6:4]));
    if (a[3])
      violation("mode", "interleaved burst, only sequential is supported");
    case (length_code)
      0: burst_length = 1;
      1: burst_length = 2;
      2: burst_length = 4;
      3: burst_length = 8;
      7: burst_length = FULL_PAGE;
      default: violation("mode", $sformatf("burst length code %0d", length_code));
    endcase
    single_write = a[9];
  endtask

  // Decode and check one command
  task automatic command(input logic [2:0] code);
    int bank;
    bank = int'(ba);

    if (code != 3'b111 && init_state == POWER_UP && $realtime - first_edge < INIT_WAIT - SLACK)
      violation("init", $sformatf("command before the %0.0f ns power-up wait", INIT_WAIT));
    if (code != 3'b111 && $realtime - refresh_time < T_RFC - SLACK)
      violation("tRFC", $sformatf("command %0.2f ns after AUTO REFRESH", $realtime - refresh_time));
    if (code != 3'b111 && cycle - mode_cycle < longint'(T_MRD_CYCLES))
      violation("tMRD", $sformatf("command %0d cycles after LOAD MODE REGISTER", cycle - mode_cycle));

    case (code)
      // ACTIVE
      3'b011: begin
        if (init_state != READY)
          violation("init", "ACTIVE before initialisation");
        if (bank_open[bank] || auto_precharge_pending[bank])
          violation("state", $sformatf("ACTIVE to bank %0d with row %0d open", bank, bank_row[bank]));
        require("tRP", precharge_time[bank], T_RP, $sformatf("ACTIVE to bank %0d after its precharge", bank));
        require("tRC", activate_time[bank], T_RC, $sformatf("ACTIVE to bank %0d", bank));
        require("tRRD", last_activate, T_RRD, "ACTIVE after ACTIVE of another bank");
        bank_open[bank] = 1'b1;
        bank_row[bank] = int'(a);
        activate_time[bank] = $realtime;
        write_time[bank] = -1.0e9;
        ras_max_reported[bank] = 1'b0;
        last_activate = $realtime;
        activates++;
      end

      // READ and WRITE
      3'b101, 3'b100: begin
        if (init_state != READY)
          violation("init", "READ or WRITE before initialisation");
        if (!bank_open[bank])
          violation("closed_row", $sformatf("%s to bank %0d with no row open", code[0] ? "READ" : "WRITE", bank));
        if (auto_precharge_pending[bank])
          violation("state", $sformatf("access to bank %0d during its auto precharge", bank));
        if (a[12:11] != 2'b00 || a[9])
          violation("column", $sformatf("column address %h beyond %0d", {a[12:11], a[9]} , COLUMNS - 1));
        require("tRCD", activate_time[bank], T_RCD, $sformatf("access to bank %0d after ACTIVE", bank));
        if (a[10] && burst_length == FULL_PAGE && !(code == 3'b100 && single_write))
          violation("auto_precharge", "auto precharge with a full-page burst");
        end_burst(1'b1);
        burst_active = 1'b1;
        burst_write = !code[0];
        burst_bank = bank;
        burst_column = int'(a[8:0]);
        burst_count = burst_write && single_write ? 1 : burst_length;
        burst_index = 0;
        burst_auto_precharge = a[10];
        if (a[10]) begin
          auto_precharge_pending[bank] = 1'b1;
          auto_precharge_time[bank] = 1.0e12;
        end
        // Leave the bus free for READ_TO_WRITE_GAP words before the write data and mask the next read
        // word, and cut off the rest of the read
        if (burst_write) begin
          if (driven_cycle >= cycle - longint'(READ_TO_WRITE_GAP))
            violation("contention", $sformatf("read word driven %0d cycles before the WRITE, %0d free needed",
                                               cycle - driven_cycle, READ_TO_WRITE_GAP));
          if (read_due(cycle + 1) && dqm_sampled != 4'hF)
            violation("contention", "WRITE while a read word is due next, dqm was low one cycle before");
          for (longint later = cycle + 1; later <= cycle + CAS_LATENCY; later++)
            read_clear(later);
          writes++;
        end else
          reads++;
      end

      // BURST TERMINATE
      3'b110: begin
        if (burst_active && burst_auto_precharge)
          violation("auto_precharge", "BURST TERMINATE of a burst with auto precharge");
        burst_active = 1'b0;
      end

      // PRECHARGE
      3'b010: begin
        if (init_state == POWER_UP) begin
          if (!a[10])
            violation("init_order", "first command is not PRECHARGE ALL");
          init_state = PRECHARGED;
        end
        if (burst_active && (a[10] || burst_bank == bank)) begin
          if (burst_auto_precharge)
            violation("state", "PRECHARGE of a burst with auto precharge");
          burst_active = 1'b0;
        end
        if (a[10]) begin
          for (int each = 0; each < BANKS; each++)
            precharge_bank(each);
        end else
          precharge_bank(bank);
      end

      // AUTO REFRESH
      3'b001: begin
        if (init_state == POWER_UP)
          violation("init_order", "AUTO REFRESH before PRECHARGE ALL");
        require_idle("AUTO REFRESH");
        if (init_state == PRECHARGED)
          init_refreshes++;
        else if (refresh_owed > -REFRESH_POSTPONE)
          refresh_owed--;
        refresh_time = $realtime;
        refreshes++;
      end

      // LOAD MODE REGISTER
      3'b000: begin
        if (init_state == POWER_UP)
          violation("init_order", "LOAD MODE REGISTER before PRECHARGE ALL");
        if (init_state == PRECHARGED && init_refreshes < 2)
          violation("init_order", $sformatf("LOAD MODE REGISTER after %0d AUTO REFRESH, 2 needed", init_refreshes));
        require_idle("LOAD MODE REGISTER");
        if (burst_active)
          violation("state", "LOAD MODE REGISTER during a burst");
        load_mode();
        mode_cycle = cycle;
        if (init_state != READY) begin
          init_state = READY;
          refresh_owed = 0;
          refresh_due = $realtime + T_REFI;
        end
      end

      default: ;
    endcase
  endtask

  // Follow the refresh interval and the longest row activation
  task automatic check_retention();
    if (init_state == READY) begin
      while ($realtime >= refresh_due) begin
        refresh_owed++;
        refresh_due += T_REFI;
      end
      if (refresh_owed > REFRESH_POSTPONE) begin
        violation("refresh", $sformatf("%0d refreshes owed, at most %0d may be postponed", refresh_owed,
                                        REFRESH_POSTPONE));
        refresh_owed = 0;
      end
    end
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_open[bank] && !ras_max_reported[bank] && $realtime - activate_time[bank] > T_RAS_MAX) begin
        ras_max_reported[bank] = 1'b1;
        violation("tRAS_max", $sformatf("row %0d of bank %0d open for %0.0f ns", bank_row[bank], bank,
                                         $realtime - activate_time[bank]));
      end
  endtask

  // Drive a word from tAC after its edge until tOH after the next one, and an unknown value in
  // between. A two-state simulator gets the complement of the coming word instead, so a capture outside
  // the valid window still reads wrong data.
  task automatic schedule_output(input logic [31:0] value, input logic [3:0] enable);
    #(READ_DELAY + T_LZ);
    for (int lane = 0; lane < 4; lane++)
      if (enable[lane] && !drive_enable[lane]) begin
        drive_value[8 * lane +: 8] = four_state ? 8'hx : ~value[8 * lane +: 8];
        drive_enable[lane] = 1'b1;
      end
    #(T_OH - T_LZ);
    for (int lane = 0; lane < 4; lane++)
      if (drive_enable[lane])
        drive_value[8 * lane +: 8] = four_state ? 8'hx : ~value[8 * lane +: 8];
    #(T_AC - T_OH);
    drive_value = value;
    drive_enable = enable;

    // Check that nothing else drives the bus early in the valid window
    #(0.5);
    for (int lane = 0; lane < 4; lane++)
      if (enable[lane] && drive_enable[lane] && drive_value[8 * lane +: 8] === value[8 * lane +: 8]
          && !unknown_byte(value[8 * lane +: 8]) && dq[8 * lane +: 8] !== value[8 * lane +: 8])
        violation("contention", $sformatf("dq byte %0d reads %h while the model drives %h", lane,
                                           dq[8 * lane +: 8], value[8 * lane +: 8]));
  endtask

  // Process one clock edge
  always @(posedge clk) begin
    logic [2:0] code;
    logic [31:0] next_value;
    logic [3:0]  next_enable;
    real period;

    period = $realtime - edge_time;
    if (first_edge >= 0.0 && period < T_CK - SLACK)
      violation("clock", $sformatf("clock period %0.3f ns below %0.2f ns", period, T_CK));
    if (first_edge < 0.0)
      first_edge = $realtime;
    edge_time = $realtime;
    cycle++;
    command_taken = 1'b0;
    mask_taken = 1'b0;
    data_taken = 1'b0;

    if (init_state == POWER_UP && ($isunknown(cke) || $isunknown(cs_n))) begin
      cke_sampled = 1'b0;
    end else begin
      if ($isunknown(cke) || $isunknown(cs_n))
        violation("unknown", "cke or cs_n unknown");
      check_setup(control_change, "cke or cs_n");
      check_retention();
      run_auto_precharge();

      if (!cke_sampled) begin
        if (burst_active || read_due(cycle) || read_due(cycle + 1))
          violation("suspend", "clock suspend during a burst is not modelled");
      end else begin
        mask_taken = burst_active || read_due(cycle + 1) || read_due(cycle + 2);
        if (mask_taken)
          check_setup(mask_change, "dqm");
        code = cs_n ? 3'b111 : {ras_n, cas_n, we_n};
        if (!cs_n) begin
          command_taken = 1'b1;
          if ($isunknown({ras_n, cas_n, we_n}))
            violation("unknown", "command unknown");
          check_setup(command_change, "command or address");
        end
        if (!cke && code != 3'b111)
          violation("suspend", "self refresh and commands with cke low are not modelled");
        if (!cke && burst_active)
          violation("suspend", "power-down during a burst is not modelled");

        // Continue the burst unless this command ends it
        if (burst_active && (code == 3'b101 || code == 3'b100 || code == 3'b110
                             || (code == 3'b010 && (a[10] || int'(ba) == burst_bank)))) begin
          if (code != 3'b110 && code != 3'b010)
            end_burst(1'b1);
        end else if (burst_active) begin
          burst_step();
          if (burst_index == burst_count && burst_count != FULL_PAGE)
            end_burst(1'b0);
        end

        command(code);

        // Take the first word of a new burst
        if (burst_active && burst_index == 0 && (code == 3'b101 || code == 3'b100)) begin
          burst_step();
          if (burst_index == burst_count && burst_count != FULL_PAGE)
            end_burst(1'b0);
        end
      end
      cke_sampled = cke;
    end

    // Drive the word due at the next edge, masked by dqm two cycles ahead
    next_value = read_due(cycle + 1) ? ring_word[ring_slot(cycle + 1)] : 32'h0;
    next_enable = read_due(cycle + 1) ? ~dqm_sampled : 4'h0;
    read_clear(cycle);
    if (next_enable != 4'h0)
      driven_cycle = cycle + 1;
    dqm_sampled = dqm;
    if (next_enable != 4'h0 || scheduled_enable != 4'h0)
      fork
        schedule_output(next_value, next_enable);
      join_none
    scheduled_enable = next_enable;
  end

  // Report the totals
  task automatic report();
    $display("sdram_model: %0d ACTIVE, %0d READ, %0d WRITE, %0d AUTO REFRESH, %0d words written, %0d read",
             activates, reads, writes, refreshes, words_written, words_read);
  endtask

endmodule
