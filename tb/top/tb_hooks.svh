// Hooks into readout_top

  // Shorten the SDRAM start-up wait to 3 us, and hold the memory model to the same wait
  localparam int SDRAM_INIT_CYCLES = 400;

  defparam dut.SDRAM_INIT_CYCLES = SDRAM_INIT_CYCLES;

  sdram_model #(.INIT_WAIT(SDRAM_INIT_CYCLES * 7.5 - 100.0)) memory (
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

  // Ethernet PHY with the register host
  rgmii_host host (
    .rxc   (eth_rxc),
    .rx_ctl(eth_rx_ctl),
    .rxd   (eth_rxd),
    .txc   (eth_txc),
    .tx_ctl(eth_tx_ctl),
    .txd   (eth_txd)
  );

  // Place stimulus time zero at the pin BX that the timing unit numbers s = 0. The sequence number steps to 1 on
  // the bx_clk_pll edge that lies 12.5 ns into the pin BX with s = 1, because that clock lags the pin by 180 degrees.
  task automatic find_origin();
    if (origin_ns > 0) begin
      origin_fs = align_origin(origin_ns * FS_PER_NS);
    end else begin
      longint step_at;
      wait (rst_n === 1'b1);
      wait (dut.bx_seq == 16'd1);
      step_at = $time;
      origin_fs = align_origin(step_at - BX_FS - BX_FS / 2 - BX_FS / 4);
      $display("tb: s = 1 at %0.3f us of simulation, bx_clk_pll %0.3f ns after its pin BX starts", real'(step_at) / 1.0e9,
               real'(step_at - origin_fs - BX_FS) / 1.0e6);
    end
    if (origin_fs > $time)
      #(origin_fs - $time);
  endtask

  // Register access through the RGMII host. Requests leave in ticket order and their responses come back in the
  // same order, so a request can be sent while an earlier one still waits for its answer.
  typedef rgmii_host_pkg::register_record_t record_t;

  localparam longint HOST_PERIOD_FS = 8 * FS_PER_NS;
  localparam longint CORE_PERIOD_FS = 7 * BX_FS / 15;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] SCRATCH_ADDRESS = 16'h0003;
  localparam logic [15:0] SOFT_RESET_ADDRESS = 16'h0006;
  localparam logic [15:0] FLYWHEEL_ADDRESS = 16'h0104;
  localparam logic [31:0] IMAGE_ID = 32'h5043_4631;
  localparam logic [31:0] CALIBRATION_VALUE = 32'h5343_0001;

  int          bus_tickets = 0;
  int          bus_sent = 0;
  int          bus_answered = 0;
  logic [31:0] bus_tag = 32'h0001_0000;
  bit          bus_ready = 0;
  longint      bus_latency_fs = 0;
  longint      bus_phase_fs = 0;

  function automatic record_t write_record(input logic [15:0] address, input logic [31:0] value);
    return rgmii_host_pkg::make_record(rgmii_host_pkg::OPERATION_WRITE, address, value);
  endfunction

  function automatic record_t read_record(input logic [15:0] address);
    return rgmii_host_pkg::make_record(rgmii_host_pkg::OPERATION_READ, address, 32'h0);
  endfunction

  // Send a request after every earlier one and return once its frame has left the host
  task automatic bus_send(input record_t records[$], output int ticket, output logic [31:0] tag,
                          output longint sent_at);
    logic [7:0] payload[$];
    ticket = bus_tickets++;
    tag = bus_tag++;
    rgmii_host_pkg::put32(payload, {rgmii_host_pkg::MARKER, rgmii_host_pkg::VERSION, 8'(records.size())});
    rgmii_host_pkg::put32(payload, tag);
    foreach (records[i]) begin
      rgmii_host_pkg::put32(payload, records[i][63:32]);
      rgmii_host_pkg::put32(payload, records[i][31:0]);
    end
    wait (bus_sent == ticket);
    sent_at = $time;
    host.outstanding_tags.push_back(tag);
    host.send_datagram(payload);
    bus_sent++;
  endtask

  // Take the response of a ticket and check its header and every record echo
  task automatic bus_receive(input int ticket, input logic [31:0] tag, input record_t records[$],
                             output record_t results[$], output logic [31:0] words[$], output bit ok);
    logic [7:0] answer[$];
    longint deadline;
    int length;
    int position;
    results.delete();
    words.delete();
    ok = 0;
    wait (bus_answered == ticket);
    deadline = $time + 200000 * FS_PER_NS;
    while (host.response_lengths.size() == 0 && $time < deadline)
      #(HOST_PERIOD_FS);
    void'(host.outstanding_tags.pop_front());
    bus_answered++;
    if (host.response_lengths.size() == 0) begin
      check_fail($sformatf("no response to register request %08X", tag));
      return;
    end
    length = host.response_lengths.pop_front();
    repeat (length)
      answer.push_back(host.response_bytes.pop_front());
    if (length < 8 || rgmii_host_pkg::get32(answer, 0) != {rgmii_host_pkg::MARKER, rgmii_host_pkg::VERSION,
                                                          8'(records.size())}
        || rgmii_host_pkg::get32(answer, 4) != tag) begin
      check_fail($sformatf("response to request %08X has a bad header", tag));
      return;
    end
    position = 8;
    foreach (records[i]) begin
      record_t result;
      if (position + 8 > length) begin
        check_fail($sformatf("response to request %08X ends in record %0d", tag, i));
        return;
      end
      result = {rgmii_host_pkg::get32(answer, position), rgmii_host_pkg::get32(answer, position + 4)};
      position += 8;
      if (rgmii_host_pkg::record_operation(result) != rgmii_host_pkg::record_operation(records[i])
          || rgmii_host_pkg::record_address(result) != rgmii_host_pkg::record_address(records[i])) begin
        check_fail($sformatf("response to request %08X: record %0d sent %016X, returned %016X", tag, i, records[i],
                             result));
        return;
      end
      results.push_back(result);
      if (rgmii_host_pkg::record_operation(result) == rgmii_host_pkg::OPERATION_BLOCK_READ
          && rgmii_host_pkg::record_status(result) != 8'(rgmii_host_pkg::STATUS_BAD_REQUEST))
        for (int word = 0; word < int'(rgmii_host_pkg::record_data(records[i])); word++) begin
          words.push_back(rgmii_host_pkg::get32(answer, position));
          position += 4;
        end
    end
    if (position != length) begin
      check_fail($sformatf("response to request %08X has %0d bytes, %0d expected", tag, length, position));
      return;
    end
    ok = 1;
  endtask

  task automatic bus_access(input record_t records[$], output record_t results[$], output logic [31:0] words[$],
                            output bit ok);
    int          ticket;
    logic [31:0] tag;
    longint      sent_at;
    bus_send(records, ticket, tag, sent_at);
    bus_receive(ticket, tag, records, results, words, ok);
  endtask

  // Every record of a response must have ended with OK
  function automatic bit all_ok(input record_t results[$], input string what);
    foreach (results[i])
      if (rgmii_host_pkg::record_status(results[i]) != 8'(rgmii_host_pkg::STATUS_OK)) begin
        check_fail($sformatf("%s: access to %04X ended with status %0d", what,
                             rgmii_host_pkg::record_address(results[i]), rgmii_host_pkg::record_status(results[i])));
        return 0;
      end
    return 1;
  endfunction

  // Reach the board, then time a one-record write from the start of its request to the cycle it takes effect.
  // The host sends on its own 8 ns clock, so a later request sent at the same phase of that clock takes exactly
  // as long.
  initial begin
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;
    int          ticket;
    logic [31:0] tag;
    longint      sent_at;
    longint      effect_at;

    wait (origin_valid);
    host.arp(int'(board_addr), ok);
    if (!ok)
      check_fail("the board gave no ARP reply");
    records.push_back(read_record(ID_ADDRESS));
    bus_access(records, results, words, ok);
    if (!ok || !all_ok(results, "ID read") || rgmii_host_pkg::record_data(results[0]) != IMAGE_ID)
      check_fail("the image identifier does not read back over RGMII");
    else
      check_pass();

    records.delete();
    records.push_back(write_record(SCRATCH_ADDRESS, CALIBRATION_VALUE));
    effect_at = -1;
    fork
      begin
        wait (dut.bus.registers.scratch == CALIBRATION_VALUE);
        effect_at = $time;
      end
    join_none
    bus_send(records, ticket, tag, sent_at);
    bus_receive(ticket, tag, records, results, words, ok);
    if (!ok || !all_ok(results, "latency write") || effect_at < 0) begin
      check_fail("the latency of a register write could not be measured");
    end else begin
      bus_latency_fs = effect_at - sent_at;
      bus_phase_fs = sent_at % HOST_PERIOD_FS;
      check_pass();
      $display("tb: a register write takes effect %0.1f ns after its request starts", real'(bus_latency_fs) / 1.0e6);
    end
    bus_ready = 1;
  end

  // Write the case's registers in one request and read them back, before the first fast command
  task automatic write_case_registers();
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;
    int          writes;
    longint      first_command;

    wait (bus_ready);
    if (flip != 0)
      records.push_back(write_record(16'h0201, 32'(flip)));
    if (stall_limit != DEFAULT_STALL_LIMIT)
      records.push_back(write_record(16'h0202, 32'(stall_limit)));
    if (insert_limit != DEFAULT_INSERT_LIMIT)
      records.push_back(write_record(16'h0203, 32'(insert_limit)));
    if (deadline != DEFAULT_DEADLINE)
      records.push_back(write_record(16'h0400, 32'(deadline)));
    if (flywheel != 1)
      records.push_back(write_record(FLYWHEEL_ADDRESS, 32'(flywheel)));
    writes = records.size();
    for (int i = 0; i < writes; i++)
      records.push_back(read_record(rgmii_host_pkg::record_address(records[i])));
    bus_access(records, results, words, ok);
    if (!ok || !all_ok(results, "register setting"))
      return;
    for (int i = 0; i < writes; i++)
      if (rgmii_host_pkg::record_data(results[writes + i]) != rgmii_host_pkg::record_data(records[i]))
        check_fail($sformatf("register %04X reads %08X after a write of %08X",
                             rgmii_host_pkg::record_address(records[i]),
                             rgmii_host_pkg::record_data(results[writes + i]), rgmii_host_pkg::record_data(records[i])));
      else
        check_pass();

    first_command = -1;
    foreach (fast_bits[n])
      if (fast_bits[n] && first_command < 0)
        first_command = origin_fs + bx_origin_fs + longint'(n) * BX_FS;
    $display("tb: %0d registers written over RGMII by %0.3f us", writes, stimulus_us($time));
    if (first_command >= 0 && $time > first_command)
      check_fail($sformatf("the register writes ended after the first fast command at %0.3f us",
                           stimulus_us(first_command)));
  endtask

  // A reset of bx, core or tx returns the registers to their reset values, which the model does not follow
  task automatic set_registers();
    registers_settable = 1;
    foreach (resets[i])
      if (resets[i].domain == "bx" || resets[i].domain == "core" || resets[i].domain == "tx")
        check_fail($sformatf("the case sets registers and resets %s, which returns them to their reset values",
                             resets[i].domain));
    fork
      write_case_registers();
    join_none
  endtask

  // Apply each domain reset by a SOFT_RESET write, sent early by the measured latency so that it takes effect at
  // the case's time. A write takes effect on an eth clock edge, 8 ns apart, so the nearest edge lies within 4 ns
  // of the plan. A receiver reset then passes a two-stage synchronizer into the core clock, which adds between
  // one and two core cycles. It is sent early by one and a half, which leaves up to half a core cycle (5.8 ns)
  // more.
  localparam longint ETH_RESET_LIMIT_FS = HOST_PERIOD_FS / 2;
  localparam longint RX_RESET_LIMIT_FS = HOST_PERIOD_FS / 2 + CORE_PERIOD_FS / 2;

  logic [7:0] soft_reset_value = '0;
  int         reset_checks_open = 0;

  function automatic int reset_bit(input string domain);
    case (domain)
      "bx":    return 0;
      "core":  return 1;
      "tx":    return 2;
      "rx0":   return 3;
      "rx1":   return 4;
      "rx2":   return 5;
      "rx3":   return 6;
      "sdram": return 7;
      default: return -1;
    endcase
  endfunction

  // Time the change of the reset request where the model takes it: at the clocking for bx, core, tx and sdram,
  // and at the receiver for rx
  task automatic watch_reset(input string domain, input int bit_index, input bit value, input longint at);
    longint error;
    longint limit;
    case (bit_index)
      0: wait (dut.soft_reset_bx === value);
      1: wait (dut.soft_reset_core === value);
      2: wait (dut.soft_reset_tx === value);
      7: wait (dut.soft_reset_sdram === value);
      default: wait (dut.soft_reset_rx_core[bit_index - 3] === value);
    endcase
    error = $time - at;
    limit = bit_index >= 3 && bit_index <= 6 ? RX_RESET_LIMIT_FS : ETH_RESET_LIMIT_FS;
    $display("tb: reset of %s %s at %0.4f us, planned %0.4f us, %0.1f ns off", domain,
             value ? "asserted" : "released", stimulus_us($time), stimulus_us(at), real'(error) / 1.0e6);
    if (error > limit || error < -limit)
      check_fail_final($sformatf("reset of %s %s %0.1f ns from its planned time, limit %0.1f ns", domain,
                                 value ? "asserted" : "released", real'(error) / 1.0e6, real'(limit) / 1.0e6));
    else
      check_pass();
    reset_checks_open--;
  endtask

  task automatic finish_reset_request(input int ticket, input logic [31:0] tag, input record_t records[$]);
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;
    bus_receive(ticket, tag, records, results, words, ok);
    if (ok && all_ok(results, "SOFT_RESET write"))
      check_pass();
  endtask

  task automatic reset_request(input string domain, input bit value, input longint at);
    record_t     records[$];
    int          bit_index;
    longint      send_at;
    longint      offset;
    int          ticket;
    logic [31:0] tag;
    longint      sent_at;

    bit_index = reset_bit(domain);
    if (bit_index < 0) begin
      check_fail($sformatf("no SOFT_RESET bit for domain %s", domain));
      return;
    end
    wait (bus_ready);

    // Keep the phase of the host clock at which the latency was measured
    send_at = at - bus_latency_fs - (bit_index >= 3 && bit_index <= 6 ? 3 * CORE_PERIOD_FS / 2 : 0);
    offset = ((send_at - bus_phase_fs) % HOST_PERIOD_FS + HOST_PERIOD_FS) % HOST_PERIOD_FS;
    send_at = offset < HOST_PERIOD_FS / 2 ? send_at - offset : send_at + HOST_PERIOD_FS - offset;
    if (send_at > $time)
      #(send_at - $time);

    soft_reset_value[bit_index] = value;
    records.push_back(write_record(SOFT_RESET_ADDRESS, 32'(soft_reset_value)));
    reset_checks_open++;
    begin
      automatic string  watched_domain = domain;
      automatic int     watched_bit = bit_index;
      automatic bit     watched_value = value;
      automatic longint planned = at;
      fork
        watch_reset(watched_domain, watched_bit, watched_value, planned);
      join_none
    end
    bus_send(records, ticket, tag, sent_at);
    begin
      automatic int          sent_ticket = ticket;
      automatic logic [31:0] sent_tag = tag;
      automatic record_t     sent_records[$] = records;
      fork
        finish_reset_request(sent_ticket, sent_tag, sent_records);
      join_none
    end
  endtask

  initial resets_applicable = 1;

  // A drop is applied when the aligner takes the link out of Live
  initial drop_probe = 1;

  for (genvar link = 0; link < LINKS; link++) begin : drop_watch
    logic live_last = 1'b0;

    always @(posedge dut.core_clk) begin
      if (live_last && dut.link_state[2*link +: 2] != 2'd2 && !dut.core_rst && origin_valid) begin
        observed_links.push_back(link);
        observed_drops.push_back($time);
        $display("tb: the aligner drops link %0d at %0.3f us", link, stimulus_us($time));
      end
      live_last <= dut.link_state[2*link +: 2] == 2'd2 && !dut.core_rst;
    end
  end

  // Report each drop notice with the words and EEs still queued behind it in the receiver FIFO
  localparam int RECEIVER_POSITION [LINKS] = '{0, 2, 1, 3};

  for (genvar position = 0; position < LINKS; position++) begin : notice_watch
    localparam int LINK = RECEIVER_POSITION[position];

    logic shown = 1'b0;

    always @(posedge dut.core_clk) begin
      if (origin_valid && dut.word_valid[LINK] && dut.word[LINK].kind == readout_pkg::WORD_DROP && dut.word[LINK].data[31] && !shown)
        $display("tb: link %0d drop notice (cause %0d) at %0.3f us with %0d words and %0d EEs queued behind it",
                 LINK, dut.word[LINK].data[2:0], stimulus_us($time), dut.receiver[position].rx.read_count,
                 dut.word[LINK].data[25:16]);
      shown <= dut.word_valid[LINK] && dut.word[LINK].kind == readout_pkg::WORD_DROP && dut.word[LINK].data[31];
    end
  end

  // Report link state changes as the aligner sees them
  logic [15:0] link_state_last = '0;

  always @(posedge dut.core_clk) begin
    if (dut.link_state != link_state_last && origin_valid)
      $display("tb: link states %02b %02b %02b %02b (links 3 to 0) at %0.3f us", dut.link_state[7:6],
               dut.link_state[5:4], dut.link_state[3:2], dut.link_state[1:0], stimulus_us($time));
    link_state_last <= dut.link_state;
  end

  // Print the receiver status every 5 us with +status
  initial
    if ($test$plusargs("status"))
      forever begin
        #(5000 * FS_PER_NS);
        $display("tb: status rx_rst %04b reset_request %04b aligned %04b clock_alive %04b rx_locked %04b core_rst %0d",
                 dut.rx_rst, dut.link_reset_request, dut.link_aligned, dut.link_clock_alive, dut.rx_locked,
                 dut.core_rst);
      end

  // Diagnostic only: let each link tracker request a receiver reset for its hold time alone, which breaks the
  // loop in which a Down link waits for a clock that its own reset request stops. A run with it never passes.
  logic [LINKS-1:0] diagnose_request;

  for (genvar link = 0; link < LINKS; link++) begin : diagnose
    always @(posedge dut.core_clk)
      diagnose_request[link] <= dut.core_rst || (dut.aligner.aligner.link[link].tracker.state == 2'd0 &&
                                                 dut.aligner.aligner.link[link].tracker.hold != '0);
  end

  initial
    if ($test$plusargs("diagnose_reset_loop")) begin
      force dut.link_reset_request = diagnose_request;
      check_fail("diagnostic run: the link trackers' reset requests forced to their hold time");
    end

  // Report the receive-domain resets and alignment with +status
  for (genvar link = 0; link < LINKS; link++) begin : receiver_watch
    always @(dut.rx_rst[link] or dut.link_aligned[link])
      if ($test$plusargs("status"))
        $display("tb: link %0d rx_rst %0d aligned %0d at %0.3f us", link, dut.rx_rst[link], dut.link_aligned[link],
                 stimulus_us($time));
  end

  // Report the receivers' error pulses with +status
  always @(posedge dut.core_clk)
    if ($test$plusargs("status") && origin_valid &&
        (|dut.code_error_pulse || |dut.disparity_error_pulse || |dut.align_error_pulse || |dut.overflow_pulse))
      $display("tb: receiver pulses code %04b disparity %04b align %04b overflow %04b at %0.3f us",
               dut.code_error_pulse, dut.disparity_error_pulse, dut.align_error_pulse, dut.overflow_pulse,
               stimulus_us($time));

  // Write the SPs each slot accepts, one event per descriptor, in the engine case format with +capture_sps=<file>
  int capture_file = 0;

  initial begin
    string path;
    if ($value$plusargs("capture_sps=%s", path)) begin
      capture_file = $fopen(path, "w");
      if (capture_file == 0)
        check_fail($sformatf("cannot write %s", path));
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : capture
    string pending = "";

    always @(posedge dut.core_clk)
      if (capture_file != 0 && !dut.core_rst) begin
        if (dut.ev_valid[slot] && dut.ev_ready[slot]) begin
          $fwrite(capture_file, "%s", pending);
          pending = $sformatf("event seq%0d\n", dut.ev[slot].seq);
        end
        if (dut.sp_valid[slot] && dut.sp_ready[slot])
          pending = {pending, $sformatf("sp %0d %0d %0d %02x %0d\n", dut.sp[slot].chip, dut.sp[slot].column,
                                        dut.sp[slot].row, dut.sp[slot].hitmap, dut.sp[slot].isolated)};
      end
  end

  // Report each epoch start that the flywheel makes
  always @(posedge dut.bx_clk_pll)
    if (!dut.bx_rst && dut.flywheel)
      $display("tb: flywheel epoch start at s = %0d, %0.3f us", dut.bx_seq, stimulus_us($time));

  // Read the counters over RGMII when the run ends and compare them with the model's values at the end of the
  // stimulus. Some counters still move after that (events close on the local counter, links stall), so each
  // core counter is also summed here from the steps that enter the core register block, indexed by register
  // address & 0xFF. A read must return exactly the sum up to the core cycle in which it arrives, and the model
  // is compared with the read less the steps counted after the stimulus ended.
  longint bank_totals [256];
  longint end_totals [256];
  longint arrival_totals [256];
  bit     arrived [256];
  bit     end_taken = 0;

  always @(posedge dut.core_clk)
    if (dut.link_registers.rst) begin
      for (int index = 0; index < 256; index++)
        bank_totals[index] = 0;
    end else begin
      for (int index = 0; index < 256; index++)
        bank_totals[index] += longint'(dut.link_registers.bank_step[index]);
      if (dut.core_reg_valid && !dut.core_reg_write && dut.core_reg_address[15:8] == 8'h02) begin
        arrival_totals[dut.core_reg_address[7:0]] = bank_totals[dut.core_reg_address[7:0]];
        arrived[dut.core_reg_address[7:0]] = 1;
      end
    end

  initial begin
    wait (origin_valid);
    #(stimulus_end_fs);
    end_totals = bank_totals;
    end_taken = 1;
  end

  // The model counts the words and events up to its last BX, with its own fixed receiver latency, so the counters
  // of the items in flight at the end (EVENTS_CLOSED, SP_WORDS, EE_WORDS and the eviction and slot counters) reach
  // the model's value in the image somewhat before or after the stimulus ends. For these the span in which the
  // image holds a value from the model's lower to its upper bound is taken, and it must meet the span from 1 us
  // before the end, the longest a word takes from the pins to the aligner, to 9.6 us after it, the age backstop,
  // by which every event open at the end has closed and every queued word has been read. The bounds differ only
  // for SP_WORDS and EE_WORDS next to a join or drop.
  localparam longint TAIL_BEFORE_FS = 1000 * FS_PER_NS;
  localparam longint TAIL_AFTER_FS = 384 * BX_FS;

  // The scenarios of tb_bus_cases.svh set tail_target alone, which leaves the spread at 0
  longint tail_target [256];
  longint tail_spread [256];
  longint tail_reached [256];
  longint tail_passed [256];

  initial
    for (int index = 0; index < 256; index++) begin
      tail_target[index] = -1;
      tail_spread[index] = 0;
      tail_reached[index] = -1;
      tail_passed[index] = -1;
    end

  always @(posedge dut.core_clk)
    if (dut.link_registers.rst)
      for (int index = 0; index < 256; index++) begin
        tail_reached[index] = -1;
        tail_passed[index] = -1;
      end
    else if (origin_valid)
      for (int index = 0; index < 256; index++)
        if (tail_target[index] >= 0) begin
          if (tail_reached[index] < 0 && bank_totals[index] >= tail_target[index])
            tail_reached[index] = $time;
          if (tail_passed[index] < 0 && bank_totals[index] > tail_target[index] + tail_spread[index])
            tail_passed[index] = $time;
        end

  function automatic bit is_tail_counter(input string name);
    return name == "EVENTS_CLOSED" || name == "EVENTS_NO_LINK" || name == "SP_WORDS" || name == "EE_WORDS"
        || name == "EVICTIONS" || name == "SLOT_EVENTS" || name == "SLOT_CLUSTERS" || name == "SLOT_EVICTIONS";
  endfunction

  // Set the tail targets from the model's counter file
  initial begin
    string path;
    string line;
    int    fd;
    wait (origin_valid);
    path = $sformatf("%s/counters.txt", case_dir);
    fd = $fopen(path, "r");
    if (fd != 0) begin
      while ($fgets(line, fd)) begin
        string       full, name, mark;
        longint      expected, low, high;
        int          link;
        logic [15:0] addresses[$];
        if (line.len() <= 1 || line[0] == "#" || $sscanf(line, "%s %d", full, expected) != 2)
          continue;
        if ($sscanf(line, "%s %d %s %d %d", full, expected, mark, low, high) != 5 || mark != "range") begin
          low = expected;
          high = expected;
        end
        name = full;
        link = 0;
        for (int i = 0; i < full.len(); i++)
          if (full[i] == "[") begin
            name = full.substr(0, i - 1);
            link = full.substr(i + 1, i + 1).atoi();
          end
        counter_addresses(name, link, addresses);
        if (is_tail_counter(name) && addresses.size() == 1) begin
          tail_target[addresses[0][7:0]] = low;
          tail_spread[addresses[0][7:0]] = high - low;
        end
      end
      $fclose(fd);
    end
  end

  // Addresses of a counter line, several for a sum
  function automatic void counter_addresses(input string name, input int link, ref logic [15:0] addresses[$]);
    logic [15:0] link_base;
    logic [15:0] slot_base;
    link_base = 16'h0210 + 16'(16 * link);
    slot_base = 16'h0280 + 16'(8 * link);
    addresses.delete();
    case (name)
      "FC_UNKNOWN":      addresses.push_back(16'h0101);
      "FC_PARITY":       addresses.push_back(16'h0102);
      "BX_RESETS":       addresses.push_back(16'h0103);
      "BX_FLYWHEEL":     addresses.push_back(16'h0105);
      "SP_EMPTY":        addresses.push_back(16'h0204);
      "SP_OVERFLOW":     addresses.push_back(16'h0205);
      "EVICTIONS":       addresses.push_back(16'h0206);
      "EVENTS_CLOSED":   addresses.push_back(16'h0207);
      "EVENTS_NO_LINK":  addresses.push_back(16'h0208);
      "BACKSTOP_CLOSES": addresses.push_back(16'h0209);
      "CODE_ERRORS":     addresses.push_back(link_base + 16'h0);
      "DISPARITY_ERRORS": addresses.push_back(link_base + 16'h1);
      "ALIGN_ERRORS":    addresses.push_back(link_base + 16'h2);
      "LATE_HITS":       addresses.push_back(link_base + 16'h3);
      "DROPS_CLOCK":     addresses.push_back(link_base + 16'h4);
      "DROPS_CODE":      addresses.push_back(link_base + 16'h5);
      "DROPS_ALIGN":     addresses.push_back(link_base + 16'h6);
      "DROPS_PROTOCOL":  addresses.push_back(link_base + 16'h7);
      "DROPS_STALL":     addresses.push_back(link_base + 16'h8);
      "DROPS_RESET":     addresses.push_back(link_base + 16'h9);
      "SP_WORDS":        addresses.push_back(link_base + 16'hA);
      "EE_WORDS":        addresses.push_back(link_base + 16'hB);
      "REJOINS":         addresses.push_back(link_base + 16'hC);
      "DROPS_OVERFLOW":  addresses.push_back(link_base + 16'hD);
      "DROPS_TOTAL":
        for (int k = 'h4; k <= 'hD; k++)
          if (k < 'hA || k == 'hD)
            addresses.push_back(link_base + 16'(k));
      "SLOT_EVENTS":     addresses.push_back(slot_base + 16'h0);
      "SLOT_CLUSTERS":   addresses.push_back(slot_base + 16'h1);
      "SLOT_EVICTIONS":  addresses.push_back(slot_base + 16'h2);
      default: ;
    endcase
  endfunction

  // Counters that differ from the model for a known cause stay compared, and a difference is reported as a listed
  // miss with that cause instead of a failure. The list is tests/known_counter_misses.txt.
  string known_counter_causes [string];

  initial begin
    string path;
    string line;
    int    fd;
    path = "tests/known_counter_misses.txt";
    void'($value$plusargs("known_counters=%s", path));
    fd = $fopen(path, "r");
    if (fd == 0)
      check_fail($sformatf("cannot open the list of known counter misses %s", path));
    else begin
      while ($fgets(line, fd)) begin
        string name;
        if (line.len() <= 1 || line[0] == "#" || $sscanf(line, "%s", name) != 1)
          continue;
        known_counter_causes[name] = line.substr(name.len() + 1, line.len() - 2);
      end
      $fclose(fd);
    end
  end

  int counter_misses = 0;

  function automatic void counter_differs(input string full, input string text);
    string name;
    name = full;
    for (int i = 0; i < full.len(); i++)
      if (full[i] == "[")
        name = full.substr(0, i - 1);
    if (known_counter_causes.exists(name)) begin
      counter_misses++;
      $display("tb: listed miss: %s (%s)", text, known_counter_causes[name]);
    end else
      check_fail_final(text);
  endfunction

  // A line "NAME value range low high" accepts any value from low to high, where a protocol error and a receiver
  // fault may be counted under either cause. DROPS_TOTAL is the sum of a link's drop counters.
  task automatic read_counters();
    string       path;
    string       line;
    int          fd;
    string       names[$];
    longint      lows[$];
    longint      highs[$];
    longint      expected_values[$];
    int          firsts[$];
    int          counts[$];
    string       unread[$];
    record_t     records[$];
    record_t     results[$];
    logic [31:0] words[$];
    bit          ok;
    int          moved;

    path = $sformatf("%s/counters.txt", case_dir);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check_fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd)) begin
      string       full, name, timing;
      longint      expected, low, high;
      int          link;
      logic [15:0] addresses[$];
      if (line.len() <= 1 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %d", full, expected) != 2) begin
        check_fail($sformatf("%s: unparsed line %s", path, line));
        continue;
      end
      low = expected;
      high = expected;
      if ($sscanf(line, "%s %d %s", full, expected, timing) == 3) begin
        if (timing == "timing")
          continue;
        if (timing != "range" || $sscanf(line, "%s %d %s %d %d", full, expected, timing, low, high) != 5) begin
          check_fail($sformatf("%s: unparsed line %s", path, line));
          continue;
        end
      end
      name = full;
      link = 0;
      for (int i = 0; i < full.len(); i++)
        if (full[i] == "[") begin
          name = full.substr(0, i - 1);
          link = full.substr(i + 1, i + 1).atoi();
        end
      counter_addresses(name, link, addresses);
      if (addresses.size() == 0) begin
        unread.push_back(full);
        continue;
      end
      names.push_back(full);
      expected_values.push_back(expected);
      lows.push_back(low);
      highs.push_back(high);
      firsts.push_back(records.size());
      counts.push_back(addresses.size());
      foreach (addresses[i])
        records.push_back(read_record(addresses[i]));
    end
    $fclose(fd);

    foreach (arrived[index])
      arrived[index] = 0;
    wait (bus_ready);
    $display("tb: reading %0d counters over RGMII at %0.3f us", records.size(), stimulus_us($time));
    bus_access(records, results, words, ok);
    if (!ok || !all_ok(results, "counter read"))
      return;

    moved = 0;
    foreach (names[n]) begin
      longint read_value;
      longint after_end;
      longint value;
      read_value = 0;
      after_end = 0;
      for (int r = firsts[n]; r < firsts[n] + counts[n]; r++) begin
        logic [15:0] address;
        address = rgmii_host_pkg::record_address(records[r]);
        read_value += longint'(rgmii_host_pkg::record_data(results[r]));
        if (address[15:8] == 8'h02) begin
          if (!arrived[address[7:0]] || !end_taken) begin
            check_fail_final($sformatf("counter %s: the read of %04X was not seen in the core", names[n], address));
            continue;
          end
          if (longint'(rgmii_host_pkg::record_data(results[r])) != arrival_totals[address[7:0]])
            check_fail_final($sformatf("counter %s: %04X reads %0d, the core counted %0d when the read arrived",
                                       names[n], address, rgmii_host_pkg::record_data(results[r]),
                                       arrival_totals[address[7:0]]));
          after_end += arrival_totals[address[7:0]] - end_totals[address[7:0]];
        end
      end
      value = read_value - after_end;
      if (after_end != 0)
        moved++;
      if (counts[n] == 1 && tail_target[rgmii_host_pkg::record_address(records[firsts[n]]) & 16'hFF] >= 0) begin
        int     index;
        longint from;
        longint held_until;
        index = int'(rgmii_host_pkg::record_address(records[firsts[n]]) & 16'hFF);
        from = tail_reached[index];
        held_until = tail_passed[index] < 0 ? $time : tail_passed[index];
        if (from >= 0)
          $display("tb: counter %s holds the model's %0d to %0d (nominal %0d) from %0.3f to %0.3f us", names[n],
                   lows[n], highs[n], expected_values[n], stimulus_us(from), stimulus_us(held_until));
        if (from >= 0 && from <= origin_fs + stimulus_end_fs + TAIL_AFTER_FS
            && held_until > origin_fs + stimulus_end_fs - TAIL_BEFORE_FS && read_value >= lows[n])
          check_pass();
        else
          counter_differs(names[n], $sformatf("counter %s: model %0d to %0d (nominal %0d), image %0d at the end and %0d when read, never within the bounds from 1 us before the end to 9.6 us after it",
                                              names[n], lows[n], highs[n], expected_values[n], value, read_value));
      end else if (value >= lows[n] && value <= highs[n])
        check_pass();
      else if (lows[n] == highs[n])
        counter_differs(names[n], $sformatf("counter %s: model %0d, image %0d (read %0d, of which %0d after the stimulus)",
                                            names[n], expected_values[n], value, read_value, after_end));
      else
        counter_differs(names[n], $sformatf("counter %s: model %0d (either cause, %0d to %0d), image %0d (read %0d, of which %0d after the stimulus)",
                                            names[n], expected_values[n], lows[n], highs[n], value, read_value, after_end));
    end
    begin
      string list;
      list = unread.size() == 0 ? " none" : "";
      foreach (unread[i])
        list = {list, " ", unread[i]};
      $display("tb: %0d counters read over RGMII and compared, %0d moved after the stimulus, %0d listed misses, not read:%s",
               names.size(), moved, counter_misses, list);
    end
    if (reset_checks_open != 0)
      check_fail_final($sformatf("%0d reset requests never took effect", reset_checks_open));
    check_status_pins();
    finish_bus_cases();
  endtask

  // Check the status lights and the PHY pins at the end. LED 1 and LED 3 must have lit exactly when a link was
  // live and when a capture ran.
  bit [3:0] led_seen = '0;
  bit       capture_seen = 1'b0;

  always @(led)
    if (origin_valid)
      led_seen |= led;

  always @(posedge dut.sdram_core_clk)
    if (dut.capture_running)
      capture_seen = 1'b1;

  task automatic check_status_pins();
    if (led[0] !== 1'b1 || led[2] !== 1'b1 || eth_rst_n !== 1'b1 || eth_mdc !== 1'b0)
      check_fail_final($sformatf("status pins at the end: led %b, eth_rst_n %b, eth_mdc %b", led, eth_rst_n,
                                 eth_mdc));
    else
      check_pass();
    if (led_seen[1] != (ever_live != 0) || led_seen[3] != capture_seen)
      check_fail_final($sformatf("LED 1 lit %0d with links ever live %0d, LED 3 lit %0d with a capture run %0d",
                                 led_seen[1], ever_live != 0, led_seen[3], capture_seen));
    else
      check_pass();
  endtask

  // Check that every link the model brings live became live in the image
  bit [LINKS-1:0] ever_live = '0;

  always @(posedge dut.core_clk)
    for (int link = 0; link < LINKS; link++)
      if (dut.link_state[2*link +: 2] == 2'd2)
        ever_live[link] <= 1'b1;

  task automatic compare_live_links();
    string path;
    string line;
    int fd;
    bit [LINKS-1:0] model_live;
    model_live = '0;
    path = $sformatf("%s/model.log", case_dir);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check_fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd)) begin
      int era, link;
      longint seq;
      string word;
      if ($sscanf(line, "era %d seq %d: link %d %s", era, seq, link, word) == 4 && word == "live" && link >= 0 &&
          link < LINKS)
        model_live[link] = 1'b1;
    end
    $fclose(fd);
    for (int link = 0; link < LINKS; link++)
      if (model_live[link] && !ever_live[link])
        check_fail_final($sformatf("link %0d never became live in the image, the model has it live", link));
      else if (model_live[link])
        check_pass();
  endtask

  initial begin
    wait (origin_valid);
    #(stimulus_end_fs);
    compare_live_links();
  end

  // Register, reset and spy capture cases
  `include "tb_bus_cases.svh"
