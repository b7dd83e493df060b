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

  // The register bus is not built, so the configuration nets are forced. A core reset would return them to their
  // reset values, which no case combines with a register setting.
  task automatic set_registers();
    force dut.cfg_flip = 8'(flip);
    force dut.cfg_stall_limit = 16'(stall_limit);
    force dut.cfg_insert_limit = 16'(insert_limit);
    force dut.cfg_deadline = 16'(deadline);
    force dut.cfg_flywheel = 1'(flywheel);
    registers_settable = 1;
    $display("tb: registers forced on readout_top cfg_flip, cfg_stall_limit, cfg_insert_limit, cfg_deadline, cfg_flywheel");
  endtask

  // Domain resets go through the soft reset requests that the register bus will drive
  task automatic reset_request(input string domain, input bit value);
    case (domain)
      "bx":  if (value) force dut.soft_reset_bx = 1'b1; else release dut.soft_reset_bx;
      "core": if (value) force dut.soft_reset_core = 1'b1; else release dut.soft_reset_core;
      "tx":  if (value) force dut.soft_reset_tx = 1'b1; else release dut.soft_reset_tx;
      "rx0": if (value) force dut.soft_reset_rx[0] = 1'b1; else release dut.soft_reset_rx[0];
      "rx1": if (value) force dut.soft_reset_rx[1] = 1'b1; else release dut.soft_reset_rx[1];
      "rx2": if (value) force dut.soft_reset_rx[2] = 1'b1; else release dut.soft_reset_rx[2];
      "rx3": if (value) force dut.soft_reset_rx[3] = 1'b1; else release dut.soft_reset_rx[3];
      default: check_fail($sformatf("no reset hook for domain %s", domain));
    endcase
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

  // Count the flywheel epochs here until the bx register block counts them
  longint flywheel_epochs = 0;

  always @(posedge dut.bx_clk_pll)
    if (dut.bx_rst)
      flywheel_epochs <= 0;
    else if (dut.flywheel) begin
      flywheel_epochs <= flywheel_epochs + 1;
      $display("tb: flywheel epoch start at s = %0d, %0.3f us", dut.bx_seq, stimulus_us($time));
    end

  // Compare the image's counters with the model's when the stimulus ends. The counters that depend on events still
  // in flight are left out. The aligner's counters are the sums of its counter steps since the last core reset, as
  // the core register block adds them up, indexed by register address & 0xFF.
  longint step_totals [256];

  always @(posedge dut.core_clk)
    for (int index = 0; index < 256; index++)
      if (dut.core_rst)
        step_totals[index] = 0;
      else
        step_totals[index] += longint'(dut.aligner.counter_step[index]);

  function automatic bit image_counter(input string name, input int link, output longint value);
    case (name)
      "FC_UNKNOWN":      value = dut.fc_unknown;
      "FC_PARITY":       value = dut.fc_parity;
      "BX_RESETS":       value = dut.bx_resets;
      "BX_FLYWHEEL":     value = flywheel_epochs;
      "LATE_HITS":       value = step_totals['h13 + 16 * link];
      "DROPS_CLOCK":     value = step_totals['h14 + 16 * link];
      "DROPS_CODE":      value = step_totals['h15 + 16 * link];
      "DROPS_ALIGN":     value = step_totals['h16 + 16 * link];
      "DROPS_PROTOCOL":  value = step_totals['h17 + 16 * link];
      "DROPS_STALL":     value = step_totals['h18 + 16 * link];
      "DROPS_RESET":     value = step_totals['h19 + 16 * link];
      "REJOINS":         value = step_totals['h1C + 16 * link];
      "DROPS_OVERFLOW":  value = step_totals['h1D + 16 * link];
      "DROPS_TOTAL": begin
        value = step_totals['h1D + 16 * link];
        for (int k = 'h14; k <= 'h19; k++)
          value += step_totals[k + 16 * link];
      end
      "SP_EMPTY":        value = step_totals['h04];
      "SP_OVERFLOW":     value = step_totals['h05];
      "BACKSTOP_CLOSES": value = step_totals['h09];
      default:           return 0;
    endcase
    return 1;
  endfunction

  // A line "NAME value range low high" accepts any value from low to high, where a protocol error and a receiver
  // fault may be counted under either cause. DROPS_TOTAL is the sum of a link's drop counters.
  task automatic compare_counters();
    string path;
    string line;
    int fd;
    path = $sformatf("%s/counters.txt", case_dir);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check_fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd)) begin
      string full, name, timing;
      longint expected, got, low, high;
      int link, fields;
      if (line.len() <= 1 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%s %d", full, expected);
      if (fields != 2) begin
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
      if (!image_counter(name, link, got))
        continue;
      if (got >= low && got <= high)
        check_pass();
      else if (low == high)
        check_fail_final($sformatf("counter %s: model %0d, image %0d", full, expected, got));
      else
        check_fail_final($sformatf("counter %s: model %0d (either cause, %0d to %0d), image %0d", full, expected, low,
                                   high, got));
    end
    $fclose(fd);
    $display("tb: counters compared at the end of the stimulus");
  endtask

  initial begin
    wait (origin_valid);
    #(stimulus_end_fs);
    compare_counters();
  end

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
