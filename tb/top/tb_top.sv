// Top-level testbench

`timescale 1fs / 1fs

`ifndef TB_DUT
`define TB_DUT readout_top
`endif

module tb_top;

  import tb_top_pkg::*;

  localparam int LINKS = 4;
  localparam int RX_LANES = 3;
  localparam int OUT_LINKS = 2;
  localparam int TX_LANES = 7;
  localparam int DEFAULT_STALL_LIMIT = 160;
  localparam int DEFAULT_INSERT_LIMIT = 245;
  localparam int DEFAULT_DEADLINE = 285;
  localparam logic [9:0] EE_LEAD_NEGATIVE = 10'h0F5;
  localparam logic [9:0] EE_LEAD_POSITIVE = 10'h30A;

  // Pins
  logic [LINKS-1:0]           fe_clk = '0;
  logic [LINKS*RX_LANES-1:0]  fe_data;
  logic                       bx_clk = 1'b0;
  logic                       fc_data = 1'b0;
  logic [OUT_LINKS-1:0]       out_clk;
  logic [OUT_LINKS*TX_LANES-1:0] out_data;
  logic                       sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]                 sdram_ba;
  logic [12:0]                sdram_a;
  logic [3:0]                 sdram_dqm;
  wire  [31:0]                sdram_dq;
  logic                       eth_ref_clk = 1'b0;
`ifdef TB_HOOKS
  // Driven by the RGMII host model in the hooks
  wire                        eth_rxc;
  wire                        eth_rx_ctl;
  wire  [3:0]                 eth_rxd;
`else
  logic                       eth_rxc = 1'b0;
  logic                       eth_rx_ctl = 1'b0;
  logic [3:0]                 eth_rxd = '0;
`endif
  logic                       eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
  logic [3:0]                 eth_txd;
  wire                        eth_mdio;
  logic                       osc_clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic [3:0]                 led;
  logic [3:0]                 board_addr = 4'h5;

  logic [RX_LANES-1:0] lane_level [LINKS];

  for (genvar link = 0; link < LINKS; link++) begin : lane_pins
    assign fe_data[RX_LANES*link +: RX_LANES] = lane_level[link];
  end

  `TB_DUT dut (
    .fe_clk      (fe_clk),
    .fe_data     (fe_data),
    .bx_clk      (bx_clk),
    .fc_data     (fc_data),
    .out_clk     (out_clk),
    .out_data    (out_data),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq),
    .eth_ref_clk (eth_ref_clk),
    .eth_rxc     (eth_rxc),
    .eth_rx_ctl  (eth_rx_ctl),
    .eth_rxd     (eth_rxd),
    .eth_txc     (eth_txc),
    .eth_tx_ctl  (eth_tx_ctl),
    .eth_txd     (eth_txd),
    .eth_mdc     (eth_mdc),
    .eth_mdio    (eth_mdio),
    .eth_rst_n   (eth_rst_n),
    .osc_clk     (osc_clk),
    .rst_n       (rst_n),
    .led         (led),
    .board_addr  (board_addr)
  );

  // Output monitors
  tb_out_monitor #(.LINK(0)) monitor0 (.clk(out_clk[0]), .lanes(out_data[6:0]));
  tb_out_monitor #(.LINK(1)) monitor1 (.clk(out_clk[1]), .lanes(out_data[13:7]));

  // Board clocks
  initial forever begin
    #(20 * FS_PER_NS);
    osc_clk = ~osc_clk;
  end

  initial forever begin
    #(4 * FS_PER_NS);
    eth_ref_clk = ~eth_ref_clk;
  end

`ifndef TB_HOOKS
  initial begin
    #(1500000);
    forever begin
      #(4 * FS_PER_NS);
      eth_rxc = ~eth_rxc;
    end
  end
`endif

  // Bunch clock, rising at every multiple of 25 ns so that BX boundaries fall on its rising edges
  initial forever begin
    bx_clk = 1'b1;
    #(BX_FS / 2);
    bx_clk = 1'b0;
    #(BX_FS / 2);
  end

  // Stimulus in flat queues and packed records, because Verilator 5.046 merges the queues of an array of queues
  typedef struct packed {
    logic [31:0]               link;
    logic [63:0]               start;
    logic [63:0]               bit_period;
    logic [RX_LANES-1:0][31:0] offset;
    logic [RX_LANES-1:0][31:0] count;
  } segment_t;

  typedef struct {
    string  kind;
    int     link;
    int     lane;
    longint at;
    longint duration;
  } fault_t;

  typedef struct {
    string  domain;
    longint assert_at;
    longint release_at;
  } reset_t;

  longint     bx_origin_fs;
  int         flip;
  int         stall_limit;
  int         insert_limit;
  int         deadline;
  int         flywheel;
  bit         fast_bits [$];
  segment_t   segments [$];
  logic [9:0] codes [$];
  fault_t     faults [$];
  reset_t     resets [$];
  int         ee_links [$];
  longint     ee_ends [$];

  function automatic bit read_stimulus(input string path);
    int fd;
    int number;
    string line;
    string key;
    bit ended;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check_fail($sformatf("cannot open %s", path));
      return 0;
    end
    void'($fgets(line, fd));
    if (line != "readout-stimulus 1\n") begin
      check_fail($sformatf("%s is not a readout stimulus file", path));
      return 0;
    end
    number = 1;
    ended = 0;
    flip = 0;
    stall_limit = DEFAULT_STALL_LIMIT;
    insert_limit = DEFAULT_INSERT_LIMIT;
    deadline = DEFAULT_DEADLINE;
    flywheel = 1;
    while (!ended && $fgets(line, fd)) begin
      number++;
      if (line.len() <= 1 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s", key) != 1) begin
        check_fail($sformatf("%s:%0d: unparsed line", path, number));
        return 0;
      end
      if (key == "end") begin
        if ($sscanf(line, "end %d", stimulus_end_fs) != 1) begin
          check_fail($sformatf("%s:%0d: bad end line", path, number));
          return 0;
        end
      end else if (key == "bx_origin") begin
        void'($sscanf(line, "bx_origin %d", bx_origin_fs));
      end else if (key == "register") begin
        string name;
        string value;
        int parsed;
        void'($sscanf(line, "register %s %s", name, value));
        if (name == "FLIP") parsed = $sscanf(value, "%h", flip);
        else if (name == "STALL_LIMIT") parsed = $sscanf(value, "%d", stall_limit);
        else if (name == "INSERT_LIMIT") parsed = $sscanf(value, "%d", insert_limit);
        else if (name == "DEADLINE") parsed = $sscanf(value, "%d", deadline);
        else if (name == "FLYWHEEL") parsed = $sscanf(value, "%d", flywheel);
        else parsed = 0;
        if (parsed != 1) begin
          check_fail($sformatf("%s:%0d: unknown register line", path, number));
          return 0;
        end
      end else if (key == "reset") begin
        reset_t reset;
        if ($sscanf(line, "reset %s %d %d", reset.domain, reset.assert_at, reset.release_at) != 3) begin
          check_fail($sformatf("%s:%0d: bad reset line", path, number));
          return 0;
        end
        resets.push_back(reset);
      end else if (key == "fault") begin
        fault_t fault;
        if ($sscanf(line, "fault %s %d %d %d %d", fault.kind, fault.link, fault.lane, fault.at, fault.duration) != 5)
        begin
          check_fail($sformatf("%s:%0d: bad fault line", path, number));
          return 0;
        end
        faults.push_back(fault);
      end else if (key == "fast_commands") begin
        int count;
        void'($sscanf(line, "fast_commands %d", count));
        while (fast_bits.size() < count) begin
          if (!$fgets(line, fd)) begin
            check_fail($sformatf("%s: fast-command bits end early", path));
            return 0;
          end
          number++;
          for (int i = 0; i < line.len(); i++)
            if (line[i] == "0" || line[i] == "1")
              fast_bits.push_back(line[i] == "1");
        end
      end else if (key == "link") begin
        int link;
        int count;
        if ($sscanf(line, "link %d %d", link, count) != 2 || link < 0 || link >= LINKS) begin
          check_fail($sformatf("%s:%0d: bad link line", path, number));
          return 0;
        end
        for (int g = 0; g < count; g++) begin
          segment_t segment;
          longint start, bit_period;
          int count0, count1, count2;
          if ($fscanf(fd, " segment %d %d %d %d %d", start, bit_period, count0, count1, count2) != 5) begin
            check_fail($sformatf("%s: segment %0d of link %0d not parsed", path, g, link));
            return 0;
          end
          segment.link = 32'(link);
          segment.start = 64'(start);
          segment.bit_period = 64'(bit_period);
          segment.count[0] = 32'(count0);
          segment.count[1] = 32'(count1);
          segment.count[2] = 32'(count2);
          for (int lane = 0; lane < RX_LANES; lane++) begin
            segment.offset[lane] = 32'(codes.size());
            for (int i = 0; i < segment.count[lane]; i++) begin
              logic [9:0] code;
              if ($fscanf(fd, "%h", code) != 1) begin
                check_fail($sformatf("%s: lane codes of link %0d end early", path, link));
                return 0;
              end
              codes.push_back(code);
            end
          end
          segments.push_back(segment);
        end
        void'($fgets(line, fd));
      end else if (key == "end_of_stimulus") begin
        ended = 1;
      end else begin
        check_fail($sformatf("%s:%0d: unknown line %s", path, number, key));
        return 0;
      end
    end
    $fclose(fd);
    if (!ended || stimulus_end_fs <= 0) begin
      check_fail($sformatf("%s: no end_of_stimulus line or no end time", path));
      return 0;
    end
    return 1;
  endfunction

  // Find the end of every EE word at the pins, for the stall drop times
  function automatic void find_ee_words();
    foreach (segments[g]) begin
      segment_t segment;
      segment = segments[g];
      for (int lane = 0; lane < RX_LANES; lane++)
        for (int i = 0; i < int'(segment.count[lane]); i++) begin
          logic [9:0] code;
          int index;
          index = int'(segment.offset[lane]) + i;
          code = codes[index];
          if (code == EE_LEAD_NEGATIVE || code == EE_LEAD_POSITIVE) begin
            ee_links.push_back(int'(segment.link));
            ee_ends.push_back(longint'(segment.start) + longint'(i + 4) * 10 * longint'(segment.bit_period));
          end
        end
    end
  endfunction

  // Run options
  real    fe_phase = 0.5;
  longint origin_ns = 0;
  longint drain_ns = 10000;
  longint watchdog_us = 0;

  // Drive one front-end link bit by bit, bit a first, clock edges in the middle of each bit
  task automatic drive_link(input int link);
    lane_level[link] = '0;
    foreach (segments[g]) begin
      segment_t segment;
      longint bits;
      longint clock_offset;
      segment = segments[g];
      if (int'(segment.link) != link)
        continue;
      bits = 0;
      for (int lane = 0; lane < RX_LANES; lane++)
        if (longint'(segment.count[lane]) * 10 > bits)
          bits = longint'(segment.count[lane]) * 10;
      clock_offset = longint'(fe_phase * real'(segment.bit_period));
      for (longint n = 0; n < bits; n++) begin
        longint at;
        at = origin_fs + longint'(segment.start) + n * longint'(segment.bit_period);
        if (at > $time)
          #(at - $time);
        for (int lane = 0; lane < RX_LANES; lane++) begin
          longint symbol;
          symbol = n / 10;
          if (symbol < segment.count[lane]) begin
            logic [9:0] code;
            int index;
            index = int'(segment.offset[lane]) + int'(symbol);
            code = codes[index];
            lane_level[link][lane] = code[9 - int'(n % 10)];
          end else
            lane_level[link][lane] = 1'b0;
        end
        #(clock_offset);
        fe_clk[link] = n % 2 == 0;
      end
      #(longint'(segment.bit_period) - clock_offset);
      fe_clk[link] = 1'b0;
      lane_level[link] = '0;
    end

    // Run the forwarded clock on after the stimulus ends, as a front end would, so that the words still in the
    // receiver come through. The lanes stay low, which the receiver takes as code errors after the end.
    begin
      longint period;
      period = 0;
      foreach (segments[g])
        if (int'(segments[g].link) == link)
          period = longint'(segments[g].bit_period);
      if (period > 0) begin
        if (origin_fs + stimulus_end_fs > $time)
          #(origin_fs + stimulus_end_fs - $time);
        forever begin
          #(period);
          fe_clk[link] = ~fe_clk[link];
        end
      end
    end
  endtask

  // Fast commands, one bit per BX, changing 2 ns after the bunch clock edge
  task automatic drive_fast_commands();
    foreach (fast_bits[n]) begin
      longint at;
      at = origin_fs + bx_origin_fs + longint'(n) * BX_FS + 2 * FS_PER_NS;
      if (at > $time)
        #(at - $time);
      fc_data = fast_bits[n];
    end
    #(BX_FS);
    fc_data = 1'b0;
  endtask

  // First time at or after the given one at which stimulus BX 0 starts on a bunch clock edge
  function automatic longint align_origin(input longint at);
    longint phase;
    phase = (at + bx_origin_fs) % BX_FS;
    return phase == 0 ? at : at + BX_FS - phase;
  endfunction

  // Register settings and per-domain resets need hooks into the image
  bit registers_settable = 0;
  bit resets_applicable = 0;
  bit drop_probe = 0;

`ifdef TB_HOOKS
  `include "tb_hooks.svh"
`else
  task automatic set_registers();
  endtask

  task automatic find_origin();
    origin_fs = align_origin((origin_ns > 0 ? origin_ns : 10000) * FS_PER_NS);
    if ($time > origin_fs)
      #(0);
    else
      #(origin_fs - $time);
  endtask

  task automatic reset_request(input string domain, input bit value, input longint at);
    if (at > $time)
      #(at - $time);
  endtask

  task automatic read_counters();
  endtask
`endif

  // Domain resets from the stimulus, each request returning once it is on its way
  task automatic drive_reset(input reset_t reset);
    reset_request(reset.domain, 1'b1, origin_fs + reset.assert_at);
    reset_request(reset.domain, 1'b0, origin_fs + reset.release_at);
  endtask

  // Drops expected from the model log, with the time of their cause at the pins
  typedef struct {
    int     link;
    string  cause;
    longint cause_at;
    bit     seen;
  } drop_t;

  drop_t  expected_drops [$];
  int     observed_links [$];
  longint observed_drops [$];
  int     drop_checks = 0;
  longint drop_max_fs = 0;

  function automatic bit read_model_drops();
    string path;
    string line;
    int fd;
    bit used_fault [$];
    bit used_reset [$];
    path = $sformatf("%s/model.log", case_dir);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check_fail($sformatf("cannot open %s", path));
      return 0;
    end
    foreach (faults[i]) used_fault.push_back(0);
    foreach (resets[i]) used_reset.push_back(0);
    while ($fgets(line, fd)) begin
      int era, link;
      longint seq;
      string cause;
      drop_t drop;
      if ($sscanf(line, "era %d seq %d: link %d dropped (%s", era, seq, link, cause) != 4)
        continue;
      cause = cause.substr(0, cause.len() - 3);
      drop.link = link;
      drop.cause = cause;
      drop.cause_at = -1;
      drop.seen = 0;
      if (cause == "code" || cause == "disparity" || cause == "alignment" || cause == "clock") begin
        foreach (faults[i])
          if (!used_fault[i] && faults[i].link == link) begin
            used_fault[i] = 1;
            drop.cause_at = faults[i].at;
            break;
          end
      end else if (cause == "reset") begin
        foreach (resets[i])
          if (!used_reset[i] && resets[i].domain == $sformatf("rx%0d", link)) begin
            used_reset[i] = 1;
            drop.cause_at = resets[i].assert_at;
            break;
          end
      end
`ifdef TB_FRONTEND
      // Without the aligner only the receiver's own causes can be judged
      if (cause == "stall" || cause == "protocol" || cause == "reset") begin
        $display("tb: the model drops link %0d (%s), which the front-end harness cannot judge", link, cause);
        continue;
      end
`endif
      expected_drops.push_back(drop);
      $display("tb: the model drops link %0d (%s) at seq %0d of era %0d", link, cause, seq, era);
    end
    $fclose(fd);
    return 1;
  endfunction

  // Time of the cause of a stall or protocol drop: the last EE at the pins before the drop
  function automatic longint last_ee_before(input int link, input longint at);
    longint last;
    last = -1;
    foreach (ee_ends[i])
      if (ee_links[i] == link && ee_ends[i] <= at && ee_ends[i] > last)
        last = ee_ends[i];
    return last;
  endfunction

  function automatic bit in_system_reset(input longint at);
    foreach (resets[i])
      if ((resets[i].domain == "bx" || resets[i].domain == "core" || resets[i].domain == "tx") &&
          at >= resets[i].assert_at && at < resets[i].release_at + 5000 * FS_PER_NS)
        return 1;
    return 0;
  endfunction

  function automatic void judge_drops();
    for (int link = 0; link < LINKS; link++) begin
      int next;
      next = 0;
      foreach (observed_drops[i]) begin
        longint at;
        longint cause_at;
        longint elapsed;
        if (observed_links[i] != link)
          continue;
        at = observed_drops[i] - origin_fs;

        // Skip drops after the stimulus ends and during a reset of the core, which the model does not list
        if (at > stimulus_end_fs || in_system_reset(at))
          continue;
        while (next < expected_drops.size() && expected_drops[next].link != link)
          next++;
        if (next >= expected_drops.size()) begin
          check_fail_final($sformatf("link %0d dropped at %0.3f us, the model has no drop there", link, real'(at) / 1.0e9));
          continue;
        end
        cause_at = expected_drops[next].cause_at;
        if (expected_drops[next].cause == "stall")
          cause_at = last_ee_before(link, at) + longint'(stall_limit) * BX_FS;
        else if (expected_drops[next].cause == "protocol")
          cause_at = last_ee_before(link, at);
        expected_drops[next].seen = 1;
        next++;
        if (cause_at < 0) begin
          check_fail_final($sformatf("link %0d drop at %0.3f us has no cause in the stimulus", link, real'(at) / 1.0e9));
          continue;
        end
        elapsed = at - cause_at;
        drop_checks++;
        if (elapsed > drop_max_fs)
          drop_max_fs = elapsed;
        $display("tb: link %0d drop (%s) %0.1f ns after its cause at the pins", link,
                 expected_drops[next - 1].cause, real'(elapsed) / 1.0e6);
        if (elapsed < 0 || elapsed > DROP_LIMIT_FS)
          check_fail_final($sformatf("link %0d drop took %0.1f ns, limit 1000 ns", link, real'(elapsed) / 1.0e6));
        else
          check_pass();
      end
    end
    foreach (expected_drops[i])
      if (!expected_drops[i].seen)
        check_fail_final($sformatf("link %0d was never dropped (%s), the model drops it", expected_drops[i].link,
                             expected_drops[i].cause));
  endfunction

  // Front-end check: the receivers' words against the words decoded from the stimulus
  localparam int WORD_BREAK = 9;

  int          stimulus_links [$];
  int          stimulus_kinds [$];
  logic [31:0] stimulus_words [$];

  function automatic logic [9:0] code_at(input segment_t segment, input int lane, input int symbol);
    int index;
    index = int'(segment.offset[lane]) + symbol;
    return codes[index];
  endfunction

  function automatic bit is_align_code(input logic [9:0] code);
    return code == 10'h0F9 || code == 10'h306;
  endfunction

  function automatic void push_stimulus_word(input int link, input int kind, input logic [31:0] value);
    stimulus_links.push_back(link);
    stimulus_kinds.push_back(kind);
    stimulus_words.push_back(value);
  endfunction

  function automatic void decode_stimulus_words();
    foreach (segments[g]) begin
      segment_t segment;
      int base [RX_LANES];
      int link;
      bit ended;
      segment = segments[g];
      link = int'(segment.link);
      for (int lane = 0; lane < RX_LANES; lane++) begin
        base[lane] = int'(segment.count[lane]);
        for (int i = 0; i < int'(segment.count[lane]); i++) begin
          if (is_align_code(code_at(segment, lane, i))) begin
            base[lane] = i;
            break;
          end
        end
      end
      ended = 0;
      for (int period = 0; !ended; period++) begin
        bit column_ok;

        // Find the alignment symbols again after a slip, and mark the break the receiver must drop at
        column_ok = 1;
        for (int lane = 0; lane < RX_LANES; lane++) begin
          int position;
          position = base[lane] + 33 * period;
          if (position >= int'(segment.count[lane]))
            ended = 1;
          else if (!is_align_code(code_at(segment, lane, position)))
            column_ok = 0;
        end
        if (ended)
          break;
        if (!column_ok) begin
          push_stimulus_word(link, WORD_BREAK, '0);
          for (int lane = 0; lane < RX_LANES; lane++)
            for (int i = base[lane] + 33 * period; i < int'(segment.count[lane]); i++)
              if (is_align_code(code_at(segment, lane, i))) begin
                base[lane] = i - 33 * period;
                break;
              end
        end

        for (int k = 0; k < 8 && !ended; k++)
          for (int lane = 0; lane < RX_LANES && !ended; lane++) begin
            logic [8:0] symbols [4];
            bit bad, idle, data;
            int position;
            position = base[lane] + 33 * period + 1 + 4 * k;
            if (position + 3 >= int'(segment.count[lane])) begin
              ended = 1;
              break;
            end
            bad = 0;
            for (int i = 0; i < 4; i++) begin
              logic [9:0] code;
              code = code_at(segment, lane, position + i);
              symbols[i] = code_symbol[code];
              if (code_valid[code] == 2'b00)
                bad = 1;
            end
            idle = symbols[0] == 9'h1BC && symbols[1] == 9'h1BC && symbols[2] == 9'h1BC && symbols[3] == 9'h1BC;
            data = !symbols[1][8] && !symbols[2][8] && !symbols[3][8];
            if (bad)
              push_stimulus_word(link, WORD_BREAK, '0);
            else if (idle)
              continue;
            else if (symbols[0] == 9'h15C && data)
              push_stimulus_word(link, 1, {8'h00, symbols[1][7:0], symbols[2][7:0], symbols[3][7:0]});
            else if (!symbols[0][8] && data)
              push_stimulus_word(link, 0, {symbols[0][7:0], symbols[1][7:0], symbols[2][7:0], symbols[3][7:0]});
            else
              push_stimulus_word(link, WORD_BREAK, '0);
          end
      end
      push_stimulus_word(link, WORD_BREAK, '0);
    end
  endfunction

  function automatic void judge_frontend();
    decode_stimulus_words();
    for (int link = 0; link < LINKS; link++) begin
      int expected_index [$];
      int received_index [$];
      int next, matched, lost;
      bit synced, may_skip;
      foreach (stimulus_links[i])
        if (stimulus_links[i] == link)
          expected_index.push_back(i);
      foreach (frontend_links[i])
        if (frontend_links[i] == link)
          received_index.push_back(i);
      next = 0;
      matched = 0;
      synced = 0;
      may_skip = 1;
      foreach (received_index[r]) begin
        int got;
        got = received_index[r];
        if (frontend_kinds[got] >= 2) begin
          observed_links.push_back(link);
          observed_drops.push_back(frontend_times[got]);
          synced = 0;
          may_skip = 1;
          continue;
        end
        if (frontend_times[got] - origin_fs > stimulus_end_fs)
          break;
        if (synced && stimulus_kinds[expected_index[next]] == frontend_kinds[got] &&
            stimulus_words[expected_index[next]] == frontend_words[got]) begin
          next++;
          matched++;
          continue;
        end
        if (synced) begin
          check_fail($sformatf("frontend link %0d word %0d: expected kind %0d %08X got kind %0d %08X", link, matched,
                               stimulus_kinds[expected_index[next]], stimulus_words[expected_index[next]],
                               frontend_kinds[got], frontend_words[got]));
          synced = 0;
        end

        // Find the word and the three after it in the stimulus
        begin
          int found;
          found = -1;
          for (int j = next; j < expected_index.size() && found < 0; j++) begin
            bit same;
            same = 1;
            for (int a = 0, b = r; a < 4 && same; a++) begin
              while (b < received_index.size() && frontend_kinds[received_index[b]] >= 2)
                b++;
              if (b >= received_index.size())
                break;
              if (j + a >= expected_index.size() ||
                  stimulus_kinds[expected_index[j + a]] != frontend_kinds[received_index[b]] ||
                  stimulus_words[expected_index[j + a]] != frontend_words[received_index[b]])
                same = 0;
              b++;
            end
            if (same)
              found = j;
          end
          if (found < 0) begin
            check_fail($sformatf("frontend link %0d: word %08X at %0.3f us is not in the stimulus", link,
                                 frontend_words[got], stimulus_us(frontend_times[got])));
            continue;
          end
          lost = 0;
          for (int j = next; j < found; j++)
            if (stimulus_kinds[expected_index[j]] != WORD_BREAK)
              lost++;
          if (!may_skip && lost > 0)
            check_fail($sformatf("frontend link %0d: %0d words lost without a drop before %0.3f us", link, lost,
                                 stimulus_us(frontend_times[got])));
          next = found + 1;
          matched++;
          synced = 1;
          may_skip = 0;
        end
      end
      $display("tb: frontend link %0d: %0d words received in order, %0d in the stimulus", link, matched,
               expected_index.size());
      if (matched == 0)
        check_fail($sformatf("frontend link %0d delivered no word", link));
      else
        check_pass();
    end
  endfunction

  // Progress
  task automatic report_progress();
    forever begin
      #(5000 * FS_PER_NS);
      $display("tb: %0.1f us, link 0 %0d events (%0d bad), link 1 %0d events (%0d bad), %0d passed, %0d failed",
               stimulus_us($time), monitor0.receiver.events_received, monitor0.receiver.events_bad, monitor1.receiver.events_received,
               monitor1.receiver.events_bad, checks_passed, checks_failed);
    end
  endtask

  // Summary and exit status
  task automatic finish_run();
`ifdef TB_FRONTEND
    judge_frontend();
`else
    monitor0.receiver.finish();
    monitor1.receiver.finish();
`endif
    judge_drops();
    $display("tb: summary of %s", case_dir);
`ifndef TB_FRONTEND
    $display("tb:   link  received  matched  bad  missing  after_end  frames  sync  latency_max_ns  latency_mean_ns");
    $display("tb:   0     %8d  %7d  %3d  %7d  %9d  %6d  %4d  %14.1f  %15.1f", monitor0.receiver.events_received,
             monitor0.receiver.events_matched, monitor0.receiver.events_bad, monitor0.receiver.events_missing, monitor0.receiver.events_after_end,
             monitor0.receiver.frames, monitor0.receiver.sync_columns, real'(monitor0.receiver.latency_max_fs) / 1.0e6,
             monitor0.receiver.latency_checks == 0 ? 0.0 : real'(monitor0.receiver.latency_sum_fs) / 1.0e6 / monitor0.receiver.latency_checks);
    $display("tb:   1     %8d  %7d  %3d  %7d  %9d  %6d  %4d  %14.1f  %15.1f", monitor1.receiver.events_received,
             monitor1.receiver.events_matched, monitor1.receiver.events_bad, monitor1.receiver.events_missing, monitor1.receiver.events_after_end,
             monitor1.receiver.frames, monitor1.receiver.sync_columns, real'(monitor1.receiver.latency_max_fs) / 1.0e6,
             monitor1.receiver.latency_checks == 0 ? 0.0 : real'(monitor1.receiver.latency_sum_fs) / 1.0e6 / monitor1.receiver.latency_checks);
`endif
    $display("tb:   drops checked %0d, longest %0.1f ns", drop_checks, real'(drop_max_fs) / 1.0e6);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);

    // End a failed run with $finish when asked, because Verilator writes no coverage data after $fatal
    if (checks_failed != 0 && !$test$plusargs("finish_on_failure"))
      $fatal(1, "tb: %0d checks failed", checks_failed);
    $finish;
  endtask

  // Watchdog on simulated time
  initial begin
    longint limit;
    #1;
    wait (stimulus_end_fs > 0);
    limit = watchdog_us > 0 ? watchdog_us * 1000 * FS_PER_NS : stimulus_end_fs + 100000 * FS_PER_NS;
    #(limit);
    check_fail($sformatf("watchdog: the run did not finish within %0.1f us", real'(limit) / 1.0e9));
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    $fatal(1, "tb: watchdog time-out");
  end

  // Start-up, origin and run

  initial begin
    string path;
    build_code_table();
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      check_fail("no +case_dir= given");
      $display("%0d passed, %0d failed", checks_passed, checks_failed);
      $fatal(1, "tb: no case");
    end
    void'($value$plusargs("fe_phase=%f", fe_phase));
    void'($value$plusargs("origin_ns=%d", origin_ns));
    void'($value$plusargs("drain_ns=%d", drain_ns));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    $display("tb: case %s, DUT %s", case_dir, `"`TB_DUT`");

    path = $sformatf("%s/stimulus.txt", case_dir);
    if (!read_stimulus(path) || !monitor0.receiver.load_expected() || !monitor1.receiver.load_expected() || !read_model_drops()) begin
      $display("%0d passed, %0d failed", checks_passed, checks_failed);
      $fatal(1, "tb: case files could not be read");
    end
    find_ee_words();
    $display("tb: stimulus of %0.3f us, %0d fast-command bits, %0d faults, %0d resets", real'(stimulus_end_fs) / 1.0e9,
             fast_bits.size(), faults.size(), resets.size());
    $display("tb: registers FLIP %02X STALL_LIMIT %0d INSERT_LIMIT %0d DEADLINE %0d FLYWHEEL %0d", flip, stall_limit,
             insert_limit, deadline, flywheel);

    // Hold the board reset for a short time, then place stimulus time zero
    #(200 * FS_PER_NS);
    rst_n = 1'b1;
    find_origin();
    origin_valid = 1;
    $display("tb: stimulus time zero at %0.3f us of simulation", real'(origin_fs) / 1.0e9);

    if (flip != 0 || stall_limit != DEFAULT_STALL_LIMIT || insert_limit != DEFAULT_INSERT_LIMIT ||
        deadline != DEFAULT_DEADLINE || flywheel != 1) begin
      set_registers();
      if (!registers_settable)
        check_fail("the case sets registers and the image offers no way to set them");
    end
    if (resets.size() != 0 && !resets_applicable)
      check_fail("the case resets a domain and the image offers no reset hook");
`ifdef TB_FRONTEND
    drop_probe = 1;
`endif
    if (expected_drops.size() != 0 && !drop_probe)
      check_fail("the case drops links and the image exposes no drop signal");

    fork
      for (int link = 0; link < LINKS; link++) begin
        automatic int index = link;
        fork
          drive_link(index);
        join_none
      end
      drive_fast_commands();
      foreach (resets[i]) begin
        automatic reset_t reset = resets[i];
        fork
          drive_reset(reset);
        join_none
      end
      report_progress();
    join_none

    #(stimulus_end_fs + drain_ns * FS_PER_NS);
    read_counters();
    finish_run();
  end

endmodule
