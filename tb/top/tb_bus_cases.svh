// Register, reset and spy capture cases

  // The case directory's last name selects the register scenario of the case
  function automatic string case_name();
    int slash;
    slash = -1;
    for (int i = 0; i < case_dir.len(); i++)
      if (case_dir[i] == "/")
        slash = i;
    return case_dir.substr(slash + 1, case_dir.len() - 1);
  endfunction

  // Register addresses used by the scenarios
  localparam logic [15:0] CLOCK_STATUS_ADDRESS = 16'h0004;
  localparam logic [15:0] RESET_SEEN_ADDRESS = 16'h0005;
  localparam logic [15:0] BUS_TIMEOUTS_ADDRESS = 16'h0008;
  localparam logic [15:0] BX_NOW_ADDRESS = 16'h0100;
  localparam logic [15:0] FLYWHEEL_REGISTER = 16'h0104;
  localparam logic [15:0] STALL_LIMIT_ADDRESS = 16'h0202;
  localparam logic [15:0] DEADLINE_ADDRESS = 16'h0400;
  localparam logic [15:0] TRUNCATED_ADDRESS = 16'h0401;
  localparam logic [15:0] SPY_CONTROL_ADDRESS = 16'h0500;
  localparam logic [15:0] SPY_ARM_ADDRESS = 16'h0501;
  localparam logic [15:0] SPY_TRIGGER_ADDRESS = 16'h0502;
  localparam logic [15:0] SPY_START_ADDRESS = 16'h0503;
  localparam logic [15:0] SPY_LENGTH_ADDRESS = 16'h0504;
  localparam logic [15:0] SPY_STATUS_ADDRESS = 16'h0505;
  localparam logic [15:0] SPY_WRITTEN_ADDRESS = 16'h0506;
  localparam logic [15:0] SPY_IGNORED_ADDRESS = 16'h0507;
  localparam logic [15:0] SPY_LOST_ADDRESS = 16'h0508;
  localparam logic [15:0] SPY_READ_ADDR_ADDRESS = 16'h0509;
  localparam logic [15:0] SPY_READ_DATA_ADDRESS = 16'h050A;
  localparam logic [15:0] MON_SNAPSHOT_ADDRESS = 16'h0600;

  localparam int DOMAIN_BIT_SDRAM = 7;
  localparam int DOMAIN_BIT_RGMII = 8;

  localparam logic [2:0] OK = rgmii_host_pkg::STATUS_OK;
  localparam logic [2:0] TIMEOUT = rgmii_host_pkg::STATUS_TIMEOUT;
  localparam logic [2:0] BUSY = rgmii_host_pkg::STATUS_BUSY;

  function automatic record_t block_record(input logic [15:0] address, input int count);
    return rgmii_host_pkg::make_record(rgmii_host_pkg::OPERATION_BLOCK_READ, address, 32'(count));
  endfunction

  function automatic logic [2:0] status_of(input record_t result);
    return 3'(rgmii_host_pkg::record_status(result));
  endfunction

  function automatic string status_name(input logic [2:0] status);
    case (status)
      0: return "OK";
      1: return "TIMEOUT";
      2: return "NO_REGISTER";
      3: return "READ_ONLY";
      4: return "BAD_REQUEST";
      5: return "BUSY";
      default: return "unknown";
    endcase
  endfunction

  // Compare one record's status and, when asked, its value
  function automatic void expect_record(input string what, input record_t result, input logic [2:0] status,
                                        input bit check_value = 0, input logic [31:0] value = '0,
                                        input logic [31:0] mask = '1);
    logic [2:0] seen;
    logic [31:0] data;
    seen = status_of(result);
    data = rgmii_host_pkg::record_data(result);
    if (seen != status)
      check_fail_final($sformatf("%s: %04X ended with %s, expected %s", what, rgmii_host_pkg::record_address(result),
                                 status_name(seen), status_name(status)));
    else if (check_value && (data & mask) != (value & mask))
      check_fail_final($sformatf("%s: %04X reads %08X, expected %08X under mask %08X", what,
                                 rgmii_host_pkg::record_address(result), data, value, mask));
    else
      check_pass();
  endfunction

  // Run one request in ticket order and fail when it gets no well-formed answer
  task automatic exchange(input string what, input record_t records[$], output record_t results[$],
                          output logic [31:0] words[$], output bit ok);
    bus_access(records, results, words, ok);
    if (!ok)
      check_fail_final($sformatf("%s: no usable response", what));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output logic [2:0] status);
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;
    records.push_back(read_record(address));
    exchange($sformatf("read of %04X", address), records, results, words, ok);
    value = ok ? rgmii_host_pkg::record_data(results[0]) : '0;
    status = ok ? status_of(results[0]) : 3'd7;
  endtask

  task automatic wait_until(input longint at);
    if (origin_fs + at > $time)
      #(origin_fs + at - $time);
  endtask

  // Domain side of each crossing: count the cycles since the domain's reset ended, and keep the cycle in which
  // each access reached the register block. Cycle 1 is the first edge at which the block sees its reset low,
  // and an access taken there by the crossing shows reg_valid at the edge of cycle 2.
  localparam int PORTS = 4;
  localparam int PORT_BX = 0;
  localparam int PORT_CORE = 1;
  localparam int PORT_TX = 2;
  localparam int PORT_SDRAM = 3;
  localparam int EARLIEST_ARRIVAL = 2;

  int     port_since [PORTS] = '{0, 0, 0, 0};
  bit     port_watch [PORTS] = '{0, 0, 0, 0};
  int     port_arrivals [PORTS][$];
  longint port_first_at [PORTS] = '{-1, -1, -1, -1};
  longint port_release_at [PORTS] = '{-1, -1, -1, -1};

  function automatic void port_edge(input int port, input bit rst, input bit valid);
    if (rst) begin
      port_since[port] = 0;
      return;
    end
    if (port_since[port] == 0)
      port_release_at[port] = $time;
    if (port_since[port] < 1000000)
      port_since[port]++;
    if (valid && port_watch[port]) begin
      if (port_arrivals[port].size() == 0)
        port_first_at[port] = $time;
      port_arrivals[port].push_back(port_since[port]);
    end
  endfunction

  always @(posedge dut.bus.bx_crossing.domain_clk)
    port_edge(PORT_BX, dut.bus.bx_crossing.domain_rst, dut.bus.bx_crossing.reg_valid);
  always @(posedge dut.bus.core_crossing.domain_clk)
    port_edge(PORT_CORE, dut.bus.core_crossing.domain_rst, dut.bus.core_crossing.reg_valid);
  always @(posedge dut.bus.tx_crossing.domain_clk)
    port_edge(PORT_TX, dut.bus.tx_crossing.domain_rst, dut.bus.tx_crossing.reg_valid);
  always @(posedge dut.bus.sdram_crossing.domain_clk)
    port_edge(PORT_SDRAM, dut.bus.sdram_crossing.domain_rst, dut.bus.sdram_crossing.reg_valid);

  // Judge the reads of a probe that runs across a release: the reads taken in reset end with TIMEOUT, every
  // later one completes with OK, and the first of these must reach the block in the earliest cycle. A search
  // attempt may also end before the release. Returns the cycle of the first arrival, or 0 when none arrived.
  function automatic int judge_probe(input string what, input int port, input record_t results[$], input int first,
                                     input int count, input bit must_be_earliest, input bit search = 0);
    int timeouts;
    int oks;
    bit order_ok;
    int cycle;
    timeouts = 0;
    oks = 0;
    order_ok = 1;
    for (int i = first; i < first + count; i++) begin
      if (status_of(results[i]) == TIMEOUT) begin
        timeouts++;
        if (oks != 0)
          order_ok = 0;
      end else if (status_of(results[i]) == OK)
        oks++;
      else
        order_ok = 0;
    end
    cycle = port_arrivals[port].size() == 0 ? 0 : port_arrivals[port][0];
    $display("tb: %s: %0d reads ended with TIMEOUT, %0d with OK, the first OK read reached the block in cycle %0d",
             what, timeouts, oks, cycle);
    if (!order_ok)
      check_fail_final($sformatf("%s: a read after the release did not end with OK", what));
    else if (oks != port_arrivals[port].size())
      check_fail_final($sformatf("%s: %0d reads ended with OK, %0d reached the block", what, oks,
                                 port_arrivals[port].size()));
    else if (oks == 0 && !search)
      check_fail_final($sformatf("%s: no read reached the block after the release", what));
    else if (must_be_earliest && cycle != EARLIEST_ARRIVAL)
      check_fail_final($sformatf("%s: the first read reached the block in cycle %0d after the release, not %0d",
                                 what, cycle, EARLIEST_ARRIVAL));
    else
      check_pass();
    return cycle;
  endfunction

  // Reads of one register of each domain while some are in reset: the domains in reset answer TIMEOUT, the
  // others OK
  task automatic read_all_domains(input string what, input bit [2:0] system_reset, input bit sdram_reset);
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;
    records.push_back(read_record(BX_NOW_ADDRESS));
    records.push_back(read_record(STALL_LIMIT_ADDRESS));
    records.push_back(read_record(DEADLINE_ADDRESS));
    records.push_back(read_record(SPY_CONTROL_ADDRESS));
    records.push_back(read_record(SCRATCH_ADDRESS));
    records.push_back(read_record(CLOCK_STATUS_ADDRESS));
    exchange(what, records, results, words, ok);
    if (!ok)
      return;
    for (int i = 0; i < 3; i++)
      expect_record(what, results[i], system_reset[i] ? TIMEOUT : OK);
    expect_record(what, results[3], sdram_reset ? TIMEOUT : OK);
    expect_record(what, results[4], OK);
    expect_record(what, results[5], OK, 1,
                  {8'd0, sdram_reset, 4'd0, system_reset, 16'd0},
                  {8'd0, 1'b1, 4'd0, 3'b111, 16'd0});
  endtask

  // Release of the bx, core or tx domain in mid-traffic. The testbench sends the SOFT_RESET write that ends the
  // reset itself, at the case's time, followed in the same request by reads of the domain's register, and
  // reports the cycle in which the first OK read arrives. The bus spends about 0.5 us on the record after the
  // write, which is longer than the clock restart sequence, so the earliest cycle is reached only in
  // register_no_bunch_clock, where the PLL holds the reset and the probe is sent ahead of the release.
  localparam int PROBE_READS = 10;

  task automatic probe_system_release(input string domain, input int port, input logic [15:0] address);
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;
    longint      release_at;
    longint      send_at;
    longint      offset;
    int          ticket;
    logic [31:0] tag;
    longint      sent_at;

    release_at = -1;
    foreach (resets[i])
      if (resets[i].domain == domain)
        release_at = resets[i].release_at;
    if (release_at < 0) begin
      check_fail_final($sformatf("the case has no reset of %s to probe", domain));
      return;
    end

    // No access is made during the 1 us reset itself, because an access to a stopped domain holds the bus for
    // up to 1 us and would delay the release write. register_no_bunch_clock checks the accesses in reset.

    // Send the release write as the reset hook would, at the same phase of the host clock, so it takes effect at
    // the case's time. The hook's own write follows and changes nothing.
    send_at = origin_fs + release_at - bus_latency_fs;
    offset = ((send_at - bus_phase_fs) % HOST_PERIOD_FS + HOST_PERIOD_FS) % HOST_PERIOD_FS;
    send_at = offset < HOST_PERIOD_FS / 2 ? send_at - offset : send_at + HOST_PERIOD_FS - offset;
    if (send_at - 1 > $time)
      #(send_at - 1 - $time);
    records.delete();
    records.push_back(write_record(SOFT_RESET_ADDRESS, 32'(soft_reset_value) & ~(32'd1 << port)));
    for (int i = 0; i < PROBE_READS; i++)
      records.push_back(read_record(address));
    port_arrivals[port].delete();
    port_watch[port] = 1;
    bus_send(records, ticket, tag, sent_at);
    bus_receive(ticket, tag, records, results, words, ok);
    port_watch[port] = 0;
    $display("tb: the %s domain left reset %0.1f ns after the release request was sent, the first OK read came %0.1f ns later",
             domain, real'(port_release_at[port] - sent_at) / 1.0e6,
             real'(port_first_at[port] - port_release_at[port]) / 1.0e6);
    if (ok) begin
      expect_record("release write", results[0], OK);
      void'(judge_probe($sformatf("%s release", domain), port, results, 1, PROBE_READS, 0));
    end else
      check_fail_final($sformatf("no response to the %s release probe", domain));
    read_all_domains($sformatf("reads after the %s reset", domain), 3'b000, 1'b0);
  endtask

  // Receiver reset: the core keeps answering, and RESET_SEEN shows that the receive domain was reset
  localparam int RESET_LINK = 2;

  task automatic check_receiver_reset();
    logic [31:0] value;
    logic [2:0]  status;
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;

    // Clear RESET_SEEN before the reset
    wait (bus_ready);
    wait_until(46000 * FS_PER_NS);
    records.push_back(write_record(RESET_SEEN_ADDRESS, 32'h1FF));
    records.push_back(read_record(RESET_SEEN_ADDRESS));
    exchange("RESET_SEEN clear", records, results, words, ok);
    if (ok)
      expect_record("RESET_SEEN after its clear", results[1], OK, 1, 32'd0, 32'h1FF);

    // Read every domain while the receiver is reset, then look at RESET_SEEN once the link has dropped
    while (soft_reset_value[3 + RESET_LINK] !== 1'b1)
      #(10 * FS_PER_NS);
    #(1200 * FS_PER_NS);
    read_all_domains($sformatf("reads during the rx %0d reset", RESET_LINK), 3'b000, 1'b0);
    while (soft_reset_value[3 + RESET_LINK] !== 1'b0)
      #(10 * FS_PER_NS);
    #(2000 * FS_PER_NS);
    read_register(RESET_SEEN_ADDRESS, value, status);
    $display("tb: RESET_SEEN %08X after the rx %0d reset", value, RESET_LINK);
    if (status != OK || value[8:0] != 9'(1 << (3 + RESET_LINK)))
      check_fail_final($sformatf("RESET_SEEN reads %08X (%s) after the rx %0d reset, %03X expected", value,
                                 status_name(status), RESET_LINK, 1 << (3 + RESET_LINK)));
    else
      check_pass();
  endtask

  // sdram reset in mid-traffic by SOFT_RESET bit 7, while a capture of link 0 runs. The release probe then holds
  // the domain in reset by stopping the oscillator, whose PLL then unlocks, because a release by a bus write
  // leaves about 16 sdram cycles before the next record of the request reaches the domain.
  localparam int SDRAM_ATTEMPTS = 14;
  localparam int SDRAM_PROBE_READS = 4;
  localparam longint OSCILLATOR_PERIOD_FS = 40 * FS_PER_NS;

  // The sdram PLL re-aligns its VCO on every third oscillator edge, so the oscillator is stopped and restarted
  // on a grid of three periods, and every stop and run takes a whole number of grid steps. The PLL then sees
  // the same edge count at every restart and locks at the same time after it.
  localparam longint OSCILLATOR_GRID_FS = 3 * OSCILLATOR_PERIOD_FS;
  localparam longint OSCILLATOR_STOP_FS = 9 * OSCILLATOR_GRID_FS;

  task automatic sdram_reset_case();
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;
    logic [31:0] value;
    logic [2:0]  status;
    logic [31:0] base;

    wait (bus_ready);
    wait_until(48000 * FS_PER_NS);
    base = 32'(soft_reset_value);

    // Start a capture of link 0, then hold the sdram domain in reset across it
    records.push_back(write_record(SPY_CONTROL_ADDRESS, 32'h0000_0020));
    records.push_back(write_record(SPY_LENGTH_ADDRESS, 32'd100000));
    records.push_back(write_record(SPY_ARM_ADDRESS, 32'd1));
    records.push_back(read_record(SPY_STATUS_ADDRESS));
    exchange("capture before the sdram reset", records, results, words, ok);
    if (ok) begin
      for (int i = 0; i < 3; i++)
        expect_record("capture before the sdram reset", results[i], OK);
      expect_record("capture before the sdram reset", results[3], OK, 1, 32'd2, 32'h7);
    end

    records.delete();
    records.push_back(write_record(SOFT_RESET_ADDRESS, base | (1 << DOMAIN_BIT_SDRAM)));
    records.push_back(read_record(SPY_STATUS_ADDRESS));
    exchange("sdram reset", records, results, words, ok);
    if (ok) begin
      expect_record("sdram reset", results[0], OK);
      expect_record("sdram reset", results[1], TIMEOUT);
    end
    read_all_domains("reads during the sdram reset", 3'b000, 1'b1);

    // Release by the bus, with reads of SPY_CONTROL in the same request
    records.delete();
    records.push_back(write_record(SOFT_RESET_ADDRESS, base));
    for (int i = 0; i < 4; i++)
      records.push_back(read_record(SPY_CONTROL_ADDRESS));
    port_arrivals[PORT_SDRAM].delete();
    port_watch[PORT_SDRAM] = 1;
    exchange("sdram release by the bus", records, results, words, ok);
    port_watch[PORT_SDRAM] = 0;
    if (ok) begin
      expect_record("sdram release by the bus", results[0], OK);
      void'(judge_probe("sdram release by the bus", PORT_SDRAM, results, 1, 4, 0));
    end

    // The capture is gone, the memory starts again, and RESET_SEEN shows the sdram domain
    read_register(SPY_STATUS_ADDRESS, value, status);
    $display("tb: SPY_STATUS %08X (%s) just after the sdram reset", value, status_name(status));
    if (status != OK || (value[2:0] != 3'd5 && value[2:0] != 3'd0))
      check_fail_final($sformatf("SPY_STATUS %08X after the sdram reset, expected 5 or 0", value));
    else
      check_pass();
    #(4000 * FS_PER_NS);
    read_register(SPY_STATUS_ADDRESS, value, status);
    if (status != OK || value != 32'd0)
      check_fail_final($sformatf("SPY_STATUS %08X 4 us after the sdram reset, expected 0", value));
    else
      check_pass();
    read_register(RESET_SEEN_ADDRESS, value, status);
    if (status != OK || !value[DOMAIN_BIT_SDRAM])
      check_fail_final($sformatf("RESET_SEEN %08X does not show the sdram reset", value));
    else
      check_pass();
    read_all_domains("reads after the sdram reset", 3'b000, 1'b0);
  endtask

  // First sdram cycle after a PLL release. The oscillator stops, its PLL unlocks and holds the sdram domain in
  // reset, and reads of SPY_CONTROL are sent around the restart. A release by SOFT_RESET cannot serve here,
  // because the bus spends about 16 sdram cycles on the record after the release write.
  task automatic sdram_first_cycle_case();
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;
    int          hits;
    int          best;
    int          last_step;
    longint      probe_delay;
    longint      oscillator_phase;
    longint      taken_at[$];
    bit          taken_in_reset[$];
    bit          watching;
    bit          driving;

    wait (bus_ready);
    wait_until(48000 * FS_PER_NS);
    best = 0;
    hits = 0;
    last_step = 0;
    probe_delay = 0;
    oscillator_phase = 0;
    for (int attempt = 0; attempt < SDRAM_ATTEMPTS && hits == 0; attempt++) begin
      longint stop_at;
      longint restart_at;
      longint send_at;
      longint before_release;
      longint after_release;
      int     step;
      int     cycle;
      int     timeouts;
      bit     skip;
      if ($time > origin_fs + stimulus_end_fs - 10000 * FS_PER_NS)
        break;

      // Stop the oscillator on the grid
      stop_at = ($time / OSCILLATOR_GRID_FS + 1) * OSCILLATOR_GRID_FS + OSCILLATOR_PERIOD_FS / 4;
      #(stop_at - $time);
      force osc_clk = 1'b0;
      restart_at = stop_at + OSCILLATOR_STOP_FS + oscillator_phase;
      send_at = restart_at + probe_delay;
      records.delete();
      for (int i = 0; i < SDRAM_PROBE_READS; i++)
        records.push_back(read_record(SPY_CONTROL_ADDRESS));
      port_arrivals[PORT_SDRAM].delete();
      port_watch[PORT_SDRAM] = 1;
      taken_at.delete();
      taken_in_reset.delete();

      // Keep the edge at which the domain side takes each read, and whether it was in reset then
      watching = 1;
      fork
        while (watching) begin
          @(posedge dut.bus.sdram_crossing.domain_clk);
          if (!dut.bus.sdram_crossing.side_rst && !dut.bus.sdram_crossing.active
              && dut.bus.sdram_crossing.request_at_domain != dut.bus.sdram_crossing.request_seen) begin
            taken_at.push_back($time);
            taken_in_reset.push_back(dut.bus.sdram_crossing.domain_rst);
          end
        end
      join_none

      // Run the oscillator from the restart in whole grid steps while the probe is sent, then stop it again for
      // 1 us and release it onto its own grid. The PLL sees a whole number of grid steps at every restart.
      driving = 1;
      fork
        begin
          #(stop_at + 1000 * FS_PER_NS - $time);
          if (dut.sdram_rst !== 1'b1)
            check_fail_final("the sdram domain is not in reset 1 us after the oscillator stopped");
        end
        begin
          #(restart_at + OSCILLATOR_PERIOD_FS / 4 - $time);
          while (driving)
            repeat (3) begin
              force osc_clk = 1'b1;
              #(OSCILLATOR_PERIOD_FS / 2);
              force osc_clk = 1'b0;
              #(OSCILLATOR_PERIOD_FS / 2);
            end
        end
        begin
          if (send_at > $time)
            #(send_at - $time);
          exchange("sdram release by the PLL", records, results, words, ok);
          driving = 0;
        end
      join
      #(1000 * FS_PER_NS);
      #(($time / OSCILLATOR_GRID_FS + 1) * OSCILLATOR_GRID_FS + OSCILLATOR_PERIOD_FS / 4 - $time);
      release osc_clk;
      watching = 0;
      port_watch[PORT_SDRAM] = 0;
      if (!ok)
        break;
      cycle = judge_probe($sformatf("sdram release by the PLL, attempt %0d, probe %0.1f ns from the restart",
                                    attempt, real'(probe_delay) / 1.0e6), PORT_SDRAM, results, 0,
                          SDRAM_PROBE_READS, 0, 1);
      $display("tb: the sdram domain left reset %0.1f ns after the oscillator restarted, the first OK read came %0.1f ns later",
               real'(port_release_at[PORT_SDRAM] - restart_at) / 1.0e6,
               real'(port_first_at[PORT_SDRAM] - port_release_at[PORT_SDRAM]) / 1.0e6);
      if (cycle > 0 && (best == 0 || cycle < best))
        best = cycle;

      // Count a hit only when an earlier read of the probe ended in reset
      timeouts = 0;
      foreach (results[i])
        if (status_of(results[i]) == TIMEOUT)
          timeouts++;
      if (cycle == EARLIEST_ARRIVAL && timeouts > 0) begin
        hits++;
        break;
      end

      // Find the reads taken nearest the release on either side, and aim the second read when the first one
      // was not in reset. A read taken at the first edge with the reset low reaches the block in cycle 2.
      before_release = -1;
      after_release = -1;
      skip = timeouts == 0;
      foreach (taken_at[i])
        if (taken_in_reset[i] && taken_at[i] < port_release_at[PORT_SDRAM])
          before_release = port_release_at[PORT_SDRAM] - taken_at[i];
        else if (!taken_in_reset[i] && after_release < 0 && port_release_at[PORT_SDRAM] >= 0) begin
          if (skip)
            skip = 0;
          else
            after_release = taken_at[i] - port_release_at[PORT_SDRAM];
        end
      $display("tb: reads taken %0.1f ns before and %0.1f ns after the release", real'(before_release) / 1.0e6,
               real'(after_release) / 1.0e6);

      // Move the probe by whole host clocks towards the nearer read. The host clock is longer than the sdram
      // clock, so a phase of the two can leave no send time that lands in the first cycle. When single steps go
      // back and forth, restart the oscillator half a host clock later.
      if (after_release >= 0 && (before_release < 0 || after_release <= before_release))
        step = -int'((after_release + HOST_PERIOD_FS / 2) / HOST_PERIOD_FS);
      else if (before_release >= 0)
        step = int'((before_release + HOST_PERIOD_FS / 2) / HOST_PERIOD_FS);
      else
        step = int'(1000 * FS_PER_NS / HOST_PERIOD_FS);
      if (step == 0)
        step = after_release >= 0 ? -1 : 1;
      if ((step == 1 && last_step == -1) || (step == -1 && last_step == 1)) begin
        oscillator_phase = (oscillator_phase + HOST_PERIOD_FS / 2) % HOST_PERIOD_FS;
        step = 0;
      end
      last_step = step;
      probe_delay += longint'(step) * HOST_PERIOD_FS;
      if (probe_delay < -OSCILLATOR_STOP_FS)
        probe_delay = -OSCILLATOR_STOP_FS;
      #(2000 * FS_PER_NS);
    end
    if (hits == 0)
      check_fail_final($sformatf("no read reached the sdram block in cycle %0d after a release in %0d attempts, at best in cycle %0d",
                                 EARLIEST_ARRIVAL, SDRAM_ATTEMPTS, best));
    else
      check_pass();

  endtask

  // rgmii rx reset: SOFT_RESET bit 8 holds the receive side for 16 cycles. A frame on the wire at that time is
  // dropped and gets no response, and a frame whose preamble starts in the first cycle after the release is
  // answered. The frames are put on the host's wire queue directly, so their start cycle is known.
  int     rgmii_since = 0;
  longint rgmii_release_at = -1;
  longint rgmii_frame_start = -1;
  int     rgmii_frame_cycle = 0;
  bit     rgmii_watch = 0;

  always @(posedge dut.rgmii_rx_clk) begin
    if (dut.rgmii_rx_rst) begin
      rgmii_since = 0;
    end else begin
      if (rgmii_since == 0)
        rgmii_release_at = $time;
      if (rgmii_since < 1000000)
        rgmii_since++;
    end
    if (rgmii_watch && eth_rx_ctl === 1'b1 && rgmii_frame_start < 0) begin
      rgmii_frame_start = $time;
      rgmii_frame_cycle = rgmii_since;
    end
  end

  function automatic void request_payload(input record_t records[$], input logic [31:0] tag,
                                          ref logic [7:0] payload[$]);
    payload.delete();
    rgmii_host_pkg::put32(payload, {rgmii_host_pkg::MARKER, rgmii_host_pkg::VERSION, 8'(records.size())});
    rgmii_host_pkg::put32(payload, tag);
    foreach (records[i]) begin
      rgmii_host_pkg::put32(payload, records[i][63:32]);
      rgmii_host_pkg::put32(payload, records[i][31:0]);
    end
  endfunction

  // Hold the bus alone: wait until every earlier request is answered and keep later ones waiting
  task automatic bus_claim();
    int ticket;
    ticket = bus_tickets++;
    wait (bus_sent == ticket && bus_answered == ticket);
  endtask

  task automatic bus_free();
    bus_sent++;
    bus_answered++;
  endtask

  // Wait for a response while the bus is held, and take it whole
  task automatic take_response(input int expected_records, input longint limit_fs, output bit answered);
    longint deadline;
    deadline = $time + limit_fs;
    while (host.response_lengths.size() == 0 && $time < deadline)
      #(HOST_PERIOD_FS);
    answered = host.response_lengths.size() != 0;
    if (answered) begin
      int length;
      length = host.response_lengths.pop_front();
      repeat (length)
        void'(host.response_bytes.pop_front());
      if (length != 8 + 8 * expected_records)
        check_fail_final($sformatf("response of %0d bytes, %0d expected", length, 8 + 8 * expected_records));
    end
  endtask

  localparam int RGMII_RESET_CYCLES = 16;

  task automatic rgmii_reset_case();
    record_t    records[$];
    logic [7:0] payload[$];
    logic [7:0] dropped[$];
    logic [7:0] probe[$];
    bit         answered;
    int         lead;
    int         hits;
    longint     asserted_at;
    int         reset_cycles;
    logic [31:0] value;
    logic [2:0]  status;

    wait (bus_ready);
    wait_until(48000 * FS_PER_NS);
    bus_claim();
    host.board = int'(board_addr);
    records.push_back(write_record(SOFT_RESET_ADDRESS, 32'(soft_reset_value) | (1 << DOMAIN_BIT_RGMII)));
    request_payload(records, 32'h5253_0001, payload);
    records.delete();
    records.push_back(read_record(SCRATCH_ADDRESS));
    request_payload(records, 32'h5253_0002, dropped);
    request_payload(records, 32'h5253_0003, probe);

    // Send the reset write and right behind it a frame that the reset cuts
    host.outstanding_tags.push_back(32'h5253_0001);
    fork
      host.send_datagram(payload);
    join_none
    wait (dut.rgmii_rx_rst === 1'b0);
    #(HOST_PERIOD_FS);
    fork
      host.send_datagram(dropped);
    join_none
    wait (dut.rgmii_rx_rst === 1'b1);
    asserted_at = $time;
    if (eth_rx_ctl !== 1'b1 && host.wire_bytes.size() == 0)
      check_fail_final("the second frame was not on the wire when the rgmii rx reset asserted");
    wait (dut.rgmii_rx_rst === 1'b0);
    reset_cycles = int'(($time - asserted_at + HOST_PERIOD_FS / 2) / HOST_PERIOD_FS);
    $display("tb: rgmii rx reset held for %0d cycles at %0.3f us", reset_cycles, stimulus_us(asserted_at));
    if (reset_cycles < RGMII_RESET_CYCLES || reset_cycles > RGMII_RESET_CYCLES + 3)
      check_fail_final($sformatf("the rgmii rx reset lasted %0d cycles, %0d expected", reset_cycles,
                                 RGMII_RESET_CYCLES));
    else
      check_pass();
    take_response(1, 40000 * FS_PER_NS, answered);
    void'(host.outstanding_tags.pop_front());
    if (!answered)
      check_fail_final("no response to the SOFT_RESET write of bit 8");
    else
      check_pass();
    #(20000 * FS_PER_NS);
    if (host.response_lengths.size() != 0) begin
      check_fail_final("the frame cut by the rgmii rx reset was answered");
      host.response_lengths.delete();
      host.response_bytes.delete();
    end else
      check_pass();

    // Pulse the reset again with a quiet wire and start a frame in the first cycle after the release. The
    // wire queue gives one byte per cycle, so the idle bytes placed ahead of the frame set its start cycle, and
    // each attempt moves them by the cycles the previous one missed.
    hits = 0;
    lead = RGMII_RESET_CYCLES;
    for (int attempt = 0; attempt < 6 && hits == 0; attempt++) begin
      host.outstanding_tags.push_back(32'h5253_0001);
      host.send_datagram(payload);
      wait (dut.rgmii_rx_rst === 1'b1);
      @(posedge dut.rgmii_rx_clk);
      rgmii_frame_start = -1;
      rgmii_frame_cycle = -1;
      rgmii_watch = 1;
      repeat (lead)
        host.wire_bytes.push_back({2'b00, 8'hDD});
      host.outstanding_tags.push_back(32'h5253_0003);
      fork
        host.send_datagram(probe);
      join_none
      take_response(1, 40000 * FS_PER_NS, answered);
      void'(host.outstanding_tags.pop_front());
      if (!answered)
        check_fail_final("no response to the SOFT_RESET write of bit 8");
      take_response(1, 20000 * FS_PER_NS, answered);
      void'(host.outstanding_tags.pop_front());
      rgmii_watch = 0;
      $display("tb: rgmii rx release at %0.3f us, the next frame started in cycle %0d after it (0 in reset), %s",
               stimulus_us(rgmii_release_at), rgmii_frame_cycle, answered ? "answered" : "not answered");
      if (rgmii_frame_cycle == 1) begin
        hits++;
        if (answered)
          check_pass();
        else
          check_fail_final("the frame that starts in the first cycle after the rgmii rx reset got no response");
      end else if (rgmii_frame_cycle > 1 && !answered)
        check_fail_final($sformatf("the frame that starts in cycle %0d after the rgmii rx reset got no response",
                                   rgmii_frame_cycle));
      lead += rgmii_frame_cycle <= 0 ? 1 : 1 - rgmii_frame_cycle;
      #(2000 * FS_PER_NS);
    end
    bus_free();
    if (hits == 0)
      check_fail_final("no frame started in the first cycle after an rgmii rx release");

    // The bus works normally afterwards, and the reset bit has cleared itself
    read_register(SOFT_RESET_ADDRESS, value, status);
    if (status != OK || value[8])
      check_fail_final($sformatf("SOFT_RESET reads %08X (%s) after the rgmii rx reset", value, status_name(status)));
    else
      check_pass();
    read_all_domains("reads after the rgmii rx reset", 3'b000, 1'b0);
  endtask

  // Board reset release: rst_n is the only reset of the eth domain, and the image testbench cannot apply it in
  // mid-traffic because the model does not follow a reset of every domain. The case instead sends a request
  // whose preamble starts in the first rgmii rx cycle after the board reset ends, and checks its answer.
  task automatic eth_reset_case();
    record_t    records[$];
    logic [7:0] payload[$];
    bit         answered;
    host.board = int'(board_addr);
    records.push_back(read_record(ID_ADDRESS));
    request_payload(records, 32'h4554_0001, payload);
    bus_claim();
    rgmii_frame_start = -1;
    rgmii_watch = 1;
    wait (dut.eth_rst === 1'b1);
    wait (dut.rgmii_rx_rst === 1'b0);
    host.outstanding_tags.push_back(32'h4554_0001);
    fork
      host.send_datagram(payload);
    join_none
    take_response(1, 40000 * FS_PER_NS, answered);
    void'(host.outstanding_tags.pop_front());
    rgmii_watch = 0;
    $display("tb: eth reset released at %0.3f us, the first frame started in rgmii rx cycle %0d after the release",
             real'(rgmii_release_at) / 1.0e9, rgmii_frame_cycle);
    if (!answered)
      check_fail_final("no response to the request sent at the end of the board reset");
    else if (rgmii_frame_cycle > 2)
      check_fail_final($sformatf("the first frame started in rgmii rx cycle %0d after the board reset", rgmii_frame_cycle));
    else
      check_pass();
    bus_free();
  endtask

  // Release of the bx, core and tx domains after the LRC PLL locks again. The bunch clock restarts on its own BX
  // grid and the PLL and clock restart sequence then take the same time, so the first attempt measures where
  // the reads fall and the next one moves them by the difference, in host clock steps.
  localparam int BUNCH_ATTEMPTS = 24;
  localparam int BUNCH_PROBE_READS = 6;

  // The clock restart sequencer samples the PLL lock on the internal oscillator, which runs apart from the bunch
  // clock, so the release moves by up to one oscillator period between restarts unless every restart falls on the
  // same oscillator phase. The oscillator model's period is 8 / 310 MHz.
  localparam real SEQUENCER_PERIOD_FS = 8.0e9 / 310.0;
  longint sequencer_edge_at = -1;

  always @(posedge dut.clocks.sequencer_clk)
    sequencer_edge_at = $time;

  function automatic real sequencer_phase(input longint at);
    real since;
    since = real'(at - sequencer_edge_at);
    return since - SEQUENCER_PERIOD_FS * $floor(since / SEQUENCER_PERIOD_FS);
  endfunction

  function automatic real phase_after(input real phase, input real reference);
    real step;
    step = phase - reference;
    return step - SEQUENCER_PERIOD_FS * $floor(step / SEQUENCER_PERIOD_FS);
  endfunction


  task automatic bunch_clock_probe(input string domain, input int port, input logic [15:0] address);
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;
    int          hits;
    longint      period;
    longint      bunch_probe_delay;
    real         restart_phase;
    longint      clock_at;
    longint      late_delay;
    longint      early_delay;
    bit          have_late;
    bit          have_early;
    bunch_probe_delay = 0;
    have_late = 0;
    have_early = 0;
    period = port == PORT_BX ? BX_FS : port == PORT_CORE ? CORE_PERIOD_FS : 4 * BX_FS / 15;
    hits = 0;
    for (int attempt = 0; attempt < BUNCH_ATTEMPTS && hits == 0; attempt++) begin
      longint restart_at;
      int     cycle;
      force bx_clk = 1'b0;
      case (port)
        PORT_BX: wait (dut.bus.bx_crossing.domain_rst === 1'b1);
        PORT_CORE: wait (dut.bus.core_crossing.domain_rst === 1'b1);
        default: wait (dut.bus.tx_crossing.domain_rst === 1'b1);
      endcase
      #(2000 * FS_PER_NS);

      // Restart on the bunch grid at the oscillator phase of the first attempt, within one BX step of drift
      restart_at = ($time / BX_FS + 1) * BX_FS + BX_FS / 4;
      clock_at = restart_at + (bunch_probe_delay < 0 ? -bunch_probe_delay : 0);
      if (attempt == 0)
        restart_phase = sequencer_phase(clock_at);
      else
        while (phase_after(sequencer_phase(clock_at), restart_phase) >= SEQUENCER_PERIOD_FS - real'(BX_FS)) begin
          restart_at += BX_FS;
          clock_at += BX_FS;
        end
      #(restart_at - $time);
      records.delete();
      for (int i = 0; i < BUNCH_PROBE_READS; i++)
        records.push_back(read_record(address));
      port_arrivals[port].delete();
      port_watch[port] = 1;
      restart_at += bunch_probe_delay < 0 ? -bunch_probe_delay : 0;
      fork
        begin
          if (bunch_probe_delay < 0)
            #(-bunch_probe_delay);
          release bx_clk;
        end
        begin
          if (bunch_probe_delay > 0)
            #(bunch_probe_delay);
          exchange($sformatf("%s release by the PLL", domain), records, results, words, ok);
        end
      join
      port_watch[port] = 0;
      if (!ok)
        break;
      cycle = judge_probe($sformatf("%s release by the PLL, attempt %0d, probe %0.1f ns after the restart", domain,
                                    attempt, real'(bunch_probe_delay) / 1.0e6), port, results, 0, BUNCH_PROBE_READS, 0,
                          1);
      $display("tb: the %s domain left reset %0.1f ns after the bunch clock restarted, the first OK read came %0.1f ns later",
               domain, real'(port_release_at[port] - restart_at) / 1.0e6,
               real'(port_first_at[port] - port_release_at[port]) / 1.0e6);
      // Step by the measured distance until the reads fall on both sides of the first cycle, then halve the
      // interval. A step below a host clock moves the clock restart alone, because the reads leave on host edges.
      if (cycle == EARLIEST_ARRIVAL) begin
        hits++;
      end else if (cycle > 0) begin
        late_delay = bunch_probe_delay;
        have_late = 1;
        if (have_early)
          bunch_probe_delay = (late_delay + early_delay) / 2;
        else if ((port_first_at[port] - port_release_at[port] - period) / HOST_PERIOD_FS > 0)
          bunch_probe_delay -= ((port_first_at[port] - port_release_at[port] - period) / HOST_PERIOD_FS)
                               * HOST_PERIOD_FS;
        else
          bunch_probe_delay -= HOST_PERIOD_FS;
      end else begin
        early_delay = bunch_probe_delay;
        have_early = 1;
        if (have_late)
          bunch_probe_delay = (late_delay + early_delay) / 2;
        else
          bunch_probe_delay += 4 * HOST_PERIOD_FS;
      end

      // When the interval closes on a jump over the first cycle, restart one BX step further along the
      // oscillator phase, which moves the restart against the host clock by 1 ns, and search again
      if (cycle != EARLIEST_ARRIVAL && have_late && have_early && late_delay - early_delay < FS_PER_NS) begin
        restart_phase = restart_phase - (SEQUENCER_PERIOD_FS - real'(BX_FS));
        if (restart_phase < 0.0)
          restart_phase += SEQUENCER_PERIOD_FS;
        bunch_probe_delay = late_delay;
        have_late = 0;
        have_early = 0;
      end
    end
    if (hits == 0)
      check_fail_final($sformatf("no read reached the %s block in cycle %0d after a release in %0d attempts", domain,
                                 EARLIEST_ARRIVAL, BUNCH_ATTEMPTS));
    else
      check_pass();
  endtask

  // Bunch clock stopped after the stimulus: bx, core and tx answer TIMEOUT at once from the clock status, eth and
  // sdram answer, and the domains answer again once the clock is back
  task automatic no_bunch_clock_case();
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;
    logic [31:0] value;
    logic [31:0] timeouts_before;
    logic [2:0]  status;
    longint      sent_at;
    longint      took_fs;
    longint      normal_fs;

    records.push_back(read_record(BX_NOW_ADDRESS));
    records.push_back(read_record(STALL_LIMIT_ADDRESS));
    records.push_back(read_record(DEADLINE_ADDRESS));
    records.push_back(read_record(SPY_STATUS_ADDRESS));
    records.push_back(read_record(SCRATCH_ADDRESS));
    sent_at = $time;
    exchange("reads with the bunch clock running", records, results, words, ok);
    normal_fs = $time - sent_at;
    if (ok)
      foreach (results[i])
        expect_record("reads with the bunch clock running", results[i], OK);
    read_register(BUS_TIMEOUTS_ADDRESS, timeouts_before, status);

    // Hold the output pins low first, because the events of the restarted core are not in the model's list
    force out_clk = '0;
    force out_data = '0;
    $display("tb: output links held low and no longer judged from %0.3f us", stimulus_us($time));
    $display("tb: bunch clock stopped at %0.3f us", stimulus_us($time));
    force bx_clk = 1'b0;
    #(3000 * FS_PER_NS);
    read_register(CLOCK_STATUS_ADDRESS, value, status);
    $display("tb: CLOCK_STATUS %08X with the bunch clock stopped", value);
    if (status != OK || value[2:0] != 3'b000 || value[28] || !value[7])
      check_fail_final($sformatf("CLOCK_STATUS %08X (%s) does not show the bx, core and tx clocks stopped and the LRC PLL unlocked",
                                 value, status_name(status)));
    else
      check_pass();

    sent_at = $time;
    exchange("reads with the bunch clock stopped", records, results, words, ok);
    took_fs = $time - sent_at;
    $display("tb: the request took %0.1f ns with the clock stopped, %0.1f ns with it running",
             real'(took_fs) / 1.0e6, real'(normal_fs) / 1.0e6);
    if (ok) begin
      for (int i = 0; i < 3; i++)
        expect_record("reads with the bunch clock stopped", results[i], TIMEOUT);
      expect_record("reads with the bunch clock stopped", results[3], OK);
      expect_record("reads with the bunch clock stopped", results[4], OK);
    end
    if (took_fs > normal_fs + 500 * FS_PER_NS)
      check_fail_final($sformatf("the time-outs took %0.1f ns longer than a normal request, not at once",
                                 real'(took_fs - normal_fs) / 1.0e6));
    else
      check_pass();
    read_register(BUS_TIMEOUTS_ADDRESS, value, status);
    if (status != OK || value != timeouts_before + 3)
      check_fail_final($sformatf("BUS_TIMEOUTS went from %0d to %0d, 3 expected", timeouts_before, value));
    else
      check_pass();

    // The next access runs normally
    records.delete();
    records.push_back(write_record(SCRATCH_ADDRESS, 32'hB0C1_0C4D));
    records.push_back(read_record(SCRATCH_ADDRESS));
    records.push_back(read_record(SPY_CONTROL_ADDRESS));
    exchange("eth and sdram access with the bunch clock stopped", records, results, words, ok);
    if (ok) begin
      expect_record("eth and sdram access with the bunch clock stopped", results[0], OK);
      expect_record("eth and sdram access with the bunch clock stopped", results[1], OK, 1, 32'hB0C1_0C4D);
      expect_record("eth and sdram access with the bunch clock stopped", results[2], OK);
    end

    // Start the clock again and wait for the three domains to leave reset
    release bx_clk;
    $display("tb: bunch clock restarted at %0.3f us", stimulus_us($time));
    begin
      longint limit;
      limit = $time + 60000 * FS_PER_NS;
      value = '0;
      while ($time < limit && !(value[2:0] == 3'b111 && value[18:16] == 3'b000 && value[28])) begin
        #(2000 * FS_PER_NS);
        read_register(CLOCK_STATUS_ADDRESS, value, status);
      end
      $display("tb: CLOCK_STATUS %08X at %0.3f us", value, stimulus_us($time));
      if (!(value[2:0] == 3'b111 && value[18:16] == 3'b000 && value[28]))
        check_fail_final($sformatf("the bx, core and tx domains did not come back within 60 us (CLOCK_STATUS %08X)",
                                   value));
      else
        check_pass();
    end

    // Stop and restart the clock again for each domain, with reads sent ahead of the release so that the first
    // OK read reaches the block in the earliest cycle
    bunch_clock_probe("bx", PORT_BX, BX_NOW_ADDRESS);
    bunch_clock_probe("core", PORT_CORE, STALL_LIMIT_ADDRESS);
    bunch_clock_probe("tx", PORT_TX, DEADLINE_ADDRESS);

    // The domains answer again, with their reset values
    records.delete();
    records.push_back(read_record(FLYWHEEL_REGISTER));
    records.push_back(read_record(STALL_LIMIT_ADDRESS));
    records.push_back(read_record(DEADLINE_ADDRESS));
    records.push_back(read_record(RESET_SEEN_ADDRESS));
    exchange("reads after the bunch clock returned", records, results, words, ok);
    if (ok) begin
      expect_record("reads after the bunch clock returned", results[0], OK, 1, 32'd1);
      expect_record("reads after the bunch clock returned", results[1], OK, 1, 32'd160);
      expect_record("reads after the bunch clock returned", results[2], OK, 1, 32'(DEFAULT_DEADLINE));
      expect_record("reads after the bunch clock returned", results[3], OK, 1, 32'h7, 32'h7);
    end
  endtask

  // Bank index of a slot split, lost or skipped counter line of the model's file, or -1
  function automatic int slot_counter_index(input string full);
    string slot;
    if (full.len() < 4)
      return -1;
    slot = full.substr(full.len() - 2, full.len() - 2);
    if (full == $sformatf("SLOT_SPLITS[%s]", slot))
      return 'h80 + 8 * slot.atoi() + 6;
    if (full == $sformatf("SLOT_LOST[%s]", slot))
      return 'h80 + 8 * slot.atoi() + 7;
    if (full == $sformatf("SLOT_SKIPPED[%s]", slot))
      return 'h80 + 8 * slot.atoi() + 3;
    return -1;
  endfunction

  // Follow these counters like the other tail counters, whose value the image reaches near the end
  initial begin
    string line;
    int    fd;
    wait (origin_valid);
    fd = $fopen($sformatf("%s/counters.txt", case_dir), "r");
    if (fd != 0) begin
      while ($fgets(line, fd)) begin
        string  full;
        string  mark;
        longint expected;
        int     index;
        if (line.len() <= 1 || line[0] == "#" || $sscanf(line, "%s %d", full, expected) != 2)
          continue;
        if ($sscanf(line, "%s %d %s", full, expected, mark) == 3)
          continue;
        index = slot_counter_index(full);
        if (index >= 0)
          tail_target[index] = expected;
      end
      $fclose(fd);
    end
  end

  // Counters that the end-of-run comparison does not read: slot counters the model now gives exactly and the
  // events sent truncated
  task automatic compare_slot_counters(input bit over_bus);
    string       path;
    string       line;
    int          fd;
    string       names[$];
    longint      values[$];
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;
    path = $sformatf("%s/counters.txt", case_dir);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check_fail_final($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd)) begin
      string  full;
      string  mark;
      longint expected;
      int     offset;
      if (line.len() <= 1 || line[0] == "#" || $sscanf(line, "%s %d", full, expected) != 2)
        continue;
      if ($sscanf(line, "%s %d %s", full, expected, mark) == 3)
        continue;
      offset = slot_counter_index(full);
      if (offset < 0)
        continue;
      names.push_back(full);
      values.push_back(expected);
      records.push_back(read_record(16'h0200 + 16'(offset)));
    end
    $fclose(fd);
    if (records.size() == 0) begin
      $display("tb: no slot split, lost or skipped counter is exact in this case");
      return;
    end

    // Read them over the bus where the case is about them, and take the core's own sums otherwise, which
    // saves about 0.5 us of bus time a counter
    if (over_bus) begin
      foreach (arrived[index])
        arrived[index] = 0;
      exchange("slot counter read", records, results, words, ok);
      if (!ok)
        return;
    end
    // The image must hold the model's value at some time from TAIL_BEFORE_FS before the end of the stimulus to
    // TAIL_AFTER_FS after it, and a read over the bus must equal the core's count when the read arrived
    foreach (names[i]) begin
      longint read_value;
      longint held_until;
      int     index;
      index = int'(rgmii_host_pkg::record_address(records[i]) & 16'hFF);
      read_value = over_bus ? longint'(rgmii_host_pkg::record_data(results[i])) : bank_totals[index];
      held_until = tail_passed[index] < 0 ? $time : tail_passed[index];
      if (over_bus && status_of(results[i]) != OK)
        check_fail_final($sformatf("counter %s: read ended with %s", names[i], status_name(status_of(results[i]))));
      else if (over_bus && read_value != arrival_totals[index])
        check_fail_final($sformatf("counter %s: reads %0d, the core counted %0d when the read arrived", names[i],
                                   read_value, arrival_totals[index]));
      else if (tail_reached[index] < 0 || tail_reached[index] > origin_fs + stimulus_end_fs + TAIL_AFTER_FS
               || held_until <= origin_fs + stimulus_end_fs - TAIL_BEFORE_FS)
        check_fail_final($sformatf("counter %s: model %0d, image %0d at the end and %0d when read, never equal near the end",
                                   names[i], values[i], end_totals[index], read_value));
      else
        check_pass();
    end
    if (over_bus)
      $display("tb: %0d slot split, lost and skipped counters compared, read over RGMII", names.size());
    else
      $display("tb: %0d slot split, lost and skipped counters compared from the core's counter steps", names.size());
  endtask


  // Spy capture: the model's stream of a link, in the stored form
  function automatic bit load_spy_stream(input int link, ref logic [31:0] stream[$], ref longint bxs[$]);
    string path;
    string line;
    int    fd;
    stream.delete();
    bxs.delete();
    path = $sformatf("%s/spy_link%0d.txt", case_dir, link);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check_fail_final($sformatf("cannot open %s", path));
      return 0;
    end
    void'($fgets(line, fd));
    if (line != "readout-spy 1\n") begin
      check_fail_final($sformatf("%s is not a spy stream file", path));
      return 0;
    end
    while ($fgets(line, fd)) begin
      logic [31:0] word;
      longint      bx;
      if (line.len() <= 1 || line[0] == "#")
        continue;
      if ($sscanf(line, "%h %d", word, bx) != 2) begin
        check_fail_final($sformatf("%s: unparsed line %s", path, line));
        return 0;
      end
      stream.push_back(word);
      bxs.push_back(bx);
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit is_spy_ee(input logic [31:0] word);
    return (word & 32'hFFC0_01FE) == 32'hFFC0_0000;
  endfunction

  // Find where four words of the readback start in the stream, from a given index
  function automatic int find_run(input logic [31:0] stream[$], input int from, input logic [31:0] words[$],
                                  input int at);
    for (int j = from; j < stream.size(); j++) begin
      bit same;
      same = 1;
      for (int k = 0; k < 4 && at + k < words.size() && same; k++)
        if (j + k >= stream.size() || stream[j + k] != words[at + k])
          same = 0;
      if (same)
        return j;
    end
    return -1;
  endfunction

  // Compare a readback word for word with the model's stream of the link. The stored words must be one run of
  // the stream, or two runs where the link was dropped, with the words missing in between lying around the
  // fault. Then split the readback into events at its EEs and check that no SP after an EE of the same epoch
  // carries a BXID that the EE has already covered.
  function automatic void compare_capture(input string what, input int link, input logic [31:0] words[$],
                                          input int breaks_allowed, input longint fault_bx);
    logic [31:0] stream[$];
    longint      bxs[$];
    int          j;
    int          breaks;
    int          events;
    int          sps;
    bit          failed;
    int          previous_ee;
    if (!load_spy_stream(link, stream, bxs))
      return;
    if (words.size() == 0) begin
      check_fail_final($sformatf("%s: nothing read back", what));
      return;
    end
    j = find_run(stream, 0, words, 0);
    if (j < 0) begin
      check_fail_final($sformatf("%s: the first stored word %08X is not in the model's stream of link %0d", what,
                                 words[0], link));
      return;
    end
    $display("tb: %s: the first stored word is word %0d of link %0d (BX %0d)", what, j, link, bxs[j]);
    breaks = 0;
    failed = 0;
    for (int i = 0; i < words.size() && !failed; i++) begin
      if (j < stream.size() && words[i] == stream[j]) begin
        j++;
        continue;
      end
      if (breaks >= breaks_allowed) begin
        check_fail_final($sformatf("%s: stored word %0d is %08X, the model's next word of link %0d is %08X (BX %0d)",
                                   what, i, words[i], link, j < stream.size() ? stream[j] : 32'h0,
                                   j < stream.size() ? bxs[j] : -1));
        failed = 1;
        break;
      end
      begin
        int resume;
        resume = find_run(stream, j, words, i);
        if (resume < 0) begin
          check_fail_final($sformatf("%s: stored words from %0d on are not in the model's stream", what, i));
          failed = 1;
          break;
        end
        $display("tb: %s: %0d words of link %0d missing from BX %0d to BX %0d, before stored word %0d", what,
                 resume - j, link, bxs[j], bxs[resume], i);
        if (fault_bx >= 0 && (bxs[j] > fault_bx + 2 || bxs[resume] < fault_bx))
          check_fail_final($sformatf("%s: the missing words (BX %0d to %0d) do not lie around the link drop at BX %0d",
                                     what, bxs[j], bxs[resume], fault_bx));
        breaks++;
        j = resume + 1;
      end
    end
    if (!failed) begin
      if (breaks != breaks_allowed)
        check_fail_final($sformatf("%s: %0d gaps in the stored words, %0d expected", what, breaks, breaks_allowed));
      else
        check_pass();
    end

    // Split into events
    events = 0;
    sps = 0;
    previous_ee = -1;
    foreach (words[i]) begin
      if (!is_spy_ee(words[i])) begin
        sps++;
        continue;
      end
      // An SP up to 128 BX behind the EE before it was already covered by that EE
      if (previous_ee >= 0 && words[previous_ee][21] == words[i][21] && words[previous_ee][0] == 1'b0) begin
        int low;
        low = (int'(words[previous_ee][20:9]) + 1) % 512;
        for (int k = previous_ee + 1; k < i; k++) begin
          int offset;
          offset = (int'(words[k][30:22]) - low + 512) % 512;
          if (offset >= 384) begin
            check_fail_final($sformatf("%s: SP %08X follows the EE %08X that covers its BXID", what, words[k],
                                       words[previous_ee]));
            failed = 1;
          end
        end
      end
      events++;
      previous_ee = i;
    end
    $display("tb: %s: %0d words read back, %0d EEs and %0d SPs, %0d gaps", what, words.size(), events, sps, breaks);
    if (events == 0)
      check_fail_final($sformatf("%s: no EE in the readback, so it cannot be split into events", what));
    else if (!failed)
      check_pass();
  endfunction

  // Read a capture back with block reads of SPY_READ_DATA, leaving the readback active
  localparam int BLOCK_WORDS = 360;

  task automatic read_back(input string what, input logic [31:0] start, input int count, ref logic [31:0] stored[$]);
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;
    int          left;
    stored.delete();
    left = count;
    records.push_back(write_record(SPY_READ_ADDR_ADDRESS, start));
    while (left > 0) begin
      int block;
      block = left > BLOCK_WORDS ? BLOCK_WORDS : left;
      records.push_back(block_record(SPY_READ_DATA_ADDRESS, block));
      exchange(what, records, results, words, ok);
      if (!ok)
        return;
      foreach (results[i])
        expect_record(what, results[i], OK);
      foreach (words[i])
        stored.push_back(words[i]);
      left -= block;
      records.delete();
    end
    $display("tb: %s: %0d words read back by %0.3f us", what, stored.size(), stimulus_us($time));
  endtask

  // Poll SPY_STATUS until the capture is done
  task automatic wait_capture_done(input string what, input longint limit_at);
    logic [31:0] value;
    logic [2:0]  status;
    value = '0;
    while (value[2:0] != 3'd3 && $time < origin_fs + limit_at) begin
      #(2000 * FS_PER_NS);
      read_register(SPY_STATUS_ADDRESS, value, status);
    end
    $display("tb: %s: SPY_STATUS %08X at %0.3f us", what, value, stimulus_us($time));
    if (value[2:0] != 3'd3)
      check_fail_final($sformatf("%s: the capture was not done by %0.3f us (SPY_STATUS %08X)", what,
                                 real'(limit_at) / 1.0e9, value));
    else
      check_pass();
  endtask

  // The capture of link 1 is triggered by register and sees the link dropped by a 2 us clock stop at 52 us. The
  // second capture, of link 0, is armed for the fast command and triggered by the one at BX 4880, while the one
  // at BX 3960 comes during the first readback and is ignored.
  localparam int SPY_FIRST_LINK = 1;
  localparam int SPY_FIRST_LENGTH = 200;
  localparam logic [31:0] SPY_FIRST_START = 32'h00FF_FF00;
  localparam longint SPY_FAULT_BX = 2080;
  localparam longint SPY_IGNORED_COMMAND_BX = 3960;
  localparam longint SPY_TRIGGER_COMMAND_BX = 4880;
  localparam int SPY_SECOND_LINK = 0;
  localparam int SPY_SECOND_LENGTH = 100;

  task automatic spy_capture_case();
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    logic [31:0] stored[$];
    bit          ok;
    logic [31:0] value;
    logic [2:0]  status;

    wait (bus_ready);
    wait_until(44000 * FS_PER_NS);

    // Set up, arm and trigger by register. The start address lies 256 words below the top, so the capture
    // wraps at the end of the memory.
    records.push_back(write_record(SPY_CONTROL_ADDRESS, 32'(SPY_FIRST_LINK)));
    records.push_back(write_record(SPY_START_ADDRESS, SPY_FIRST_START));
    records.push_back(write_record(SPY_LENGTH_ADDRESS, 32'(SPY_FIRST_LENGTH)));
    records.push_back(read_record(SPY_STATUS_ADDRESS));
    records.push_back(write_record(SPY_ARM_ADDRESS, 32'd1));
    records.push_back(read_record(SPY_STATUS_ADDRESS));
    records.push_back(write_record(SPY_TRIGGER_ADDRESS, 32'd1));
    records.push_back(read_record(SPY_CONTROL_ADDRESS));
    records.push_back(read_record(SPY_STATUS_ADDRESS));
    exchange("first capture set-up", records, results, words, ok);
    if (ok) begin
      for (int i = 0; i < 3; i++)
        expect_record("first capture set-up", results[i], OK);
      expect_record("first capture set-up, idle", results[3], OK, 1, 32'd0, 32'h307);
      expect_record("first capture set-up", results[4], OK);
      expect_record("first capture set-up, armed", results[5], OK, 1, 32'd1, 32'h307);
      expect_record("first capture set-up", results[6], OK);
      expect_record("first capture set-up", results[7], OK, 1, 32'(SPY_FIRST_LINK));
      expect_record("first capture set-up, capturing", results[8], OK, 1, 32'd2, 32'h307);
    end

    // A readback and a second arm during the capture are refused
    records.delete();
    records.push_back(write_record(SPY_READ_ADDR_ADDRESS, 32'd0));
    records.push_back(write_record(SPY_ARM_ADDRESS, 32'd1));
    records.push_back(read_record(SPY_STATUS_ADDRESS));
    records.push_back(read_record(SPY_WRITTEN_ADDRESS));
    exchange("requests during the capture", records, results, words, ok);
    if (ok) begin
      expect_record("readback during the capture", results[0], BUSY);
      expect_record("arm during the capture", results[1], BUSY);
      expect_record("status during the capture", results[2], OK, 1, 32'd2, 32'h307);
      $display("tb: %0d words written at %0.3f us", rgmii_host_pkg::record_data(results[3]), stimulus_us($time));
      if (rgmii_host_pkg::record_data(results[3]) == 0)
        check_fail_final("SPY_WRITTEN is 0 while the capture runs");
    end

    // Wait for the end of the capture, through the drop and the realignment of the link
    wait_capture_done("first capture", 98000 * FS_PER_NS);
    records.delete();
    records.push_back(read_record(SPY_WRITTEN_ADDRESS));
    records.push_back(read_record(SPY_LOST_ADDRESS));
    exchange("first capture counts", records, results, words, ok);
    if (ok) begin
      expect_record("first capture SPY_WRITTEN", results[0], OK, 1, 32'(SPY_FIRST_LENGTH));
      expect_record("first capture SPY_LOST", results[1], OK, 1, 32'd0);
    end

    // Read it back, with the trigger command coming while the readback is active, and trigger by register
    if ($time > origin_fs + SPY_IGNORED_COMMAND_BX * BX_FS)
      check_fail_final($sformatf("the readback starts after the spy trigger command at BX %0d", SPY_IGNORED_COMMAND_BX));
    read_back("first readback", SPY_FIRST_START, SPY_FIRST_LENGTH, stored);
    compare_capture("first capture", SPY_FIRST_LINK, stored, 1, SPY_FAULT_BX);
    wait_until((SPY_IGNORED_COMMAND_BX + 20) * BX_FS);
    records.delete();
    records.push_back(read_record(SPY_IGNORED_ADDRESS));
    records.push_back(write_record(SPY_TRIGGER_ADDRESS, 32'd1));
    records.push_back(read_record(SPY_STATUS_ADDRESS));
    records.push_back(read_record(SPY_IGNORED_ADDRESS));
    exchange("triggers during the readback", records, results, words, ok);
    if (ok) begin
      expect_record("SPY_IGNORED after the trigger command", results[0], OK, 1, 32'd1);
      expect_record("trigger during the readback", results[1], OK);
      expect_record("status during the readback", results[2], OK, 1, 32'h203, 32'h307);
      expect_record("SPY_IGNORED after a register trigger", results[3], OK, 1, 32'd2);
    end

    // End the readback and arm the second capture for the trigger command
    records.delete();
    records.push_back(write_record(SPY_ARM_ADDRESS, 32'd0));
    records.push_back(read_record(SPY_STATUS_ADDRESS));
    records.push_back(write_record(SPY_CONTROL_ADDRESS, 32'h10 | 32'(SPY_SECOND_LINK)));
    records.push_back(write_record(SPY_START_ADDRESS, 32'd0));
    records.push_back(write_record(SPY_LENGTH_ADDRESS, 32'(SPY_SECOND_LENGTH)));
    records.push_back(write_record(SPY_ARM_ADDRESS, 32'd1));
    records.push_back(read_record(SPY_STATUS_ADDRESS));
    exchange("second capture set-up", records, results, words, ok);
    if (ok) begin
      expect_record("end of the readback", results[0], OK);
      expect_record("status after the readback", results[1], OK, 1, 32'd3, 32'h307);
      for (int i = 2; i < 6; i++)
        expect_record("second capture set-up", results[i], OK);
      expect_record("second capture armed", results[6], OK, 1, 32'd1, 32'h307);
    end
    if ($time > origin_fs + SPY_TRIGGER_COMMAND_BX * BX_FS)
      check_fail_final($sformatf("the second capture was armed after the trigger command at BX %0d",
                                 SPY_TRIGGER_COMMAND_BX));

    // The trigger command starts the second capture
    wait_capture_done("second capture", (SPY_TRIGGER_COMMAND_BX + 400) * BX_FS);
    read_back("second readback", 32'd0, SPY_SECOND_LENGTH, stored);
    compare_capture("second capture", SPY_SECOND_LINK, stored, 0, -1);
    records.delete();
    records.push_back(write_record(SPY_ARM_ADDRESS, 32'd0));
    records.push_back(read_record(SPY_WRITTEN_ADDRESS));
    records.push_back(read_record(SPY_LOST_ADDRESS));
    records.push_back(read_record(SPY_STATUS_ADDRESS));
    records.push_back(read_record(SPY_IGNORED_ADDRESS));
    exchange("second capture counts", records, results, words, ok);
    if (ok) begin
      expect_record("end of the second readback", results[0], OK);
      expect_record("second capture SPY_WRITTEN", results[1], OK, 1, 32'(SPY_SECOND_LENGTH));
      expect_record("second capture SPY_LOST", results[2], OK, 1, 32'd0);
      expect_record("second capture SPY_STATUS", results[3], OK, 1, 32'd3);
      expect_record("SPY_IGNORED at the end", results[4], OK, 1, 32'd2);
    end
    read_every_register();
  endtask

  // Events sent truncated: the pulses into the tx register block up to the end of the stimulus must lie in the
  // model's range, and TRUNCATED_EVENTS read over RGMII must hold every pulse
  longint truncated_total = 0;
  longint truncated_at_end = -1;

  always @(posedge dut.tx_clk)
    if (dut.tx_rst)
      truncated_total = 0;
    else
      truncated_total += $countones(dut.truncated_pulse);

  initial begin
    wait (origin_valid);
    #(stimulus_end_fs);
    truncated_at_end = truncated_total;
  end

  task automatic compare_truncated();
    string       path;
    string       line;
    int          fd;
    longint      expected;
    longint      low;
    longint      high;
    bit          found;
    logic [31:0] value;
    logic [2:0]  status;
    path = $sformatf("%s/counters.txt", case_dir);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check_fail_final($sformatf("cannot open %s", path));
      return;
    end
    found = 0;
    while ($fgets(line, fd))
      if ($sscanf(line, "TRUNCATED_EVENTS %d range %d %d", expected, low, high) == 3)
        found = 1;
    $fclose(fd);
    if (!found) begin
      check_fail_final($sformatf("%s has no TRUNCATED_EVENTS range", path));
      return;
    end
    read_register(TRUNCATED_ADDRESS, value, status);
    $display("tb: TRUNCATED_EVENTS reads %0d, %0d truncated by the end of the stimulus, model %0d (%0d to %0d)", value,
             truncated_at_end, expected, low, high);
    if (status != OK || longint'(value) != truncated_total)
      check_fail_final($sformatf("TRUNCATED_EVENTS reads %0d (%s), the encoder flagged %0d", value, status_name(status),
                                 truncated_total));
    else
      check_pass();
    if (truncated_at_end < low || truncated_at_end > high)
      check_fail_final($sformatf("counter TRUNCATED_EVENTS: model %0d (%0d to %0d), image %0d at the end", expected,
                                 low, high, truncated_at_end));
    else
      check_pass();
  endtask

  // Monitor interval, summed from the steps that enter the monitor: it starts when the banks are clear, and a
  // snapshot ends it, with the steps of the snapshot's own cycle counted in the next interval
  longint monitor_running [3] = '{0, 0, 0};
  longint monitor_taken [3] = '{-1, -1, -1};

  always @(posedge dut.core_clk) begin
    longint steps [3];
    steps[0] = longint'(dut.link_registers.monitor_unit.bx_record);
    steps[1] = 0;
    for (int l = 0; l < LINKS; l++)
      steps[1] += longint'(dut.link_registers.monitor_unit.sp_step[l]);
    steps[2] = longint'(dut.link_registers.monitor_unit.event_step);
    if (dut.link_registers.monitor_unit.rst) begin
      monitor_running = '{0, 0, 0};
    end else if (!dut.link_registers.monitor_unit.initializing) begin
      if (dut.link_registers.monitor_unit.take) begin
        monitor_taken = monitor_running;
        monitor_running = steps;
      end else
        for (int i = 0; i < 3; i++)
          monitor_running[i] += steps[i];
    end
  end

  // Every register of the table in one request, after a monitor snapshot. Every access must end with OK, the
  // fixed values must read as given, write-only registers must read 0, and every core counter must read exactly
  // the sum of the steps into the core register block up to the cycle in which the read arrived there.
  task automatic read_every_register();
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;
    int          checked;

    for (int a = 'h0000; a <= 'h000C; a++) records.push_back(read_record(16'(a)));
    for (int a = 'h0100; a <= 'h0105; a++) records.push_back(read_record(16'(a)));
    for (int a = 'h0200; a <= 'h0209; a++) records.push_back(read_record(16'(a)));
    for (int l = 0; l < LINKS; l++)
      for (int k = 'h0; k <= 'hD; k++) records.push_back(read_record(16'('h0210 + 16 * l + k)));
    for (int k = 0; k < 8; k++)
      for (int j = 0; j < 8; j++) records.push_back(read_record(16'('h0280 + 8 * k + j)));
    records.push_back(read_record(16'h0400));
    records.push_back(read_record(16'h0401));
    for (int m = 0; m < 2; m++)
      for (int j = 0; j < 4; j++) records.push_back(read_record(16'('h0410 + 8 * m + j)));
    for (int a = 'h0500; a <= 'h0509; a++) records.push_back(read_record(16'(a)));
    for (int a = 'h0600; a <= 'h0605; a++) records.push_back(read_record(16'(a)));
    records.push_back(read_record(16'h0608));
    records.push_back(read_record(16'h0609));

    begin
      record_t     snapshot[$];
      snapshot.push_back(write_record(MON_SNAPSHOT_ADDRESS, 32'd1));
      exchange("monitor snapshot", snapshot, results, words, ok);
      if (ok)
        expect_record("monitor snapshot", results[0], OK);
    end
    foreach (arrived[index])
      arrived[index] = 0;
    $display("tb: reading all %0d registers of the table over RGMII at %0.3f us", records.size(), stimulus_us($time));
    exchange("read of every register", records, results, words, ok);
    if (!ok)
      return;
    checked = 0;
    foreach (results[i]) begin
      logic [15:0] address;
      logic [31:0] value;
      address = rgmii_host_pkg::record_address(results[i]);
      value = rgmii_host_pkg::record_data(results[i]);
      if (status_of(results[i]) != OK) begin
        check_fail_final($sformatf("read of every register: %04X ended with %s", address,
                                   status_name(status_of(results[i]))));
        continue;
      end
      case (address)
        16'h0000: expect_record("ID", results[i], OK, 1, IMAGE_ID);
        16'h0001: expect_record("VERSION", results[i], OK, 1, 32'h0001_0000, 32'hFFFF_0000);
        16'h0002: expect_record("BOARD", results[i], OK, 1, 32'(board_addr));
        16'h0007: expect_record("BUS_TIMEOUT", results[i], OK, 1, 32'd1024);
        16'h0501, 16'h0502, 16'h0600: expect_record("write-only register", results[i], OK, 1, 32'd0);
        16'h0601:
          if (value == 0)
            check_fail_final("MON_SNAPSHOTS reads 0 after a snapshot");
          else
            check_pass();
        16'h0602, 16'h0603, 16'h0605: begin
          int    which;
          string name;
          which = address == 16'h0602 ? 0 : address == 16'h0603 ? 1 : 2;
          if (which == 0)
            name = "MON_INTERVAL";
          else if (which == 1)
            name = "MON_SPS";
          else
            name = "MON_EVENTS";
          $display("tb: %s reads %0d, the steps into the monitor over the interval sum to %0d", name, value,
                   monitor_taken[which]);
          if (longint'(value) != monitor_taken[which] || value == 0)
            check_fail_final($sformatf("monitor register %04X reads %0d, the interval's steps sum to %0d", address,
                                       value, monitor_taken[which]));
          else
            check_pass();
        end
        default:
          check_pass();
      endcase
      if (address[15:8] == 8'h02 && address[7:0] >= 8'h04 && !(address[7:0] >= 8'h0A && address[7:0] < 8'h10)
          && !(address[7:4] >= 4'h8 && address[2:0] == 3'd5)) begin
        if (!arrived[address[7:0]])
          check_fail_final($sformatf("read of every register: the read of %04X was not seen in the core", address));
        else if (longint'(value) != arrival_totals[address[7:0]])
          check_fail_final($sformatf("read of every register: %04X reads %0d, the core counted %0d when the read arrived",
                                     address, value, arrival_totals[address[7:0]]));
        else
          checked++;
      end
    end
    $display("tb: %0d registers read, %0d core counters equal to the steps counted up to their read", results.size(),
             checked);
  endtask

  // Dispatch. Every scenario must end before the run does, or its checks would be skipped silently.
  bit scenario_started = 0;
  bit scenario_done = 0;

  initial begin
    string name;
    wait (origin_valid);
    name = case_name();
    scenario_started = 1;
    case (name)
      "reset_bx": probe_system_release("bx", PORT_BX, BX_NOW_ADDRESS);
      "reset_core": probe_system_release("core", PORT_CORE, STALL_LIMIT_ADDRESS);
      "reset_tx": probe_system_release("tx", PORT_TX, DEADLINE_ADDRESS);
      "reset_rx": check_receiver_reset();
      "reset_sdram": sdram_reset_case();
      "reset_sdram_first_cycle": sdram_first_cycle_case();
      "reset_rgmii_rx": rgmii_reset_case();
      "spy_capture": spy_capture_case();
      default: ;
    endcase
    scenario_done = 1;
  end

  initial begin
    wait (case_dir != "");
    wait (stimulus_end_fs > 0);

    // Give the clock stop and restart attempts their own time after the counters are read
    if ((case_name() == "register_no_bunch_clock" || case_name() == "spy_capture") && watchdog_us == 0)
      watchdog_us = stimulus_end_fs / (1000 * FS_PER_NS) + 300;
    if (case_name() == "reset_eth")
      eth_reset_case();
  end

  // Work after the counters are read, before the run ends
  task automatic finish_bus_cases();
    compare_slot_counters(case_name() == "matrix_overflow");
    compare_truncated();
    fork
      wait (scenario_done);
      #(150000 * FS_PER_NS);
    join_any
    if (!scenario_done)
      check_fail_final($sformatf("the register scenario of %s did not end within 150 us after the counters were read",
                                 case_name()));
    if (case_name() == "register_no_bunch_clock")
      no_bunch_clock_case();
  endtask
