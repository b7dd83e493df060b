// Output encoder and transmitter testbench

`timescale 1ps / 1ps

module output_tb;

  import readout_pkg::*;
  import tb_line_code_pkg::*;

  localparam int ECLK_HALF = 1667;
  localparam int BX_PS = 25_000;
  localparam longint LATENCY_LIMIT = 7_790_000;
  localparam int SLOT_DEPTH = 1024;
  localparam int CLUSTER_DEPTH = 16384;
  localparam int EVENT_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 65536;

  typedef struct packed {
    logic [15:0] seq;
    logic [11:0] bxid;
    logic [9:0]  count;
    logic [1:0]  ftype;
    logic [3:0]  missing;
    logic        lost;
    logic        evicted;
    logic        epoch_start;
    longint      close_ps;
  } sent_event_t;

  // Clocks
  logic tx_eclk = 0;
  logic tx_sclk = 0;

  always begin
    #(ECLK_HALF);
    tx_eclk = ~tx_eclk;
    if (tx_eclk) tx_sclk = ~tx_sclk;
  end

  // Sequence counter of the bx domain
  logic [15:0] seq = 16'd1000;
  logic [15:0] seq_gray;

  assign seq_gray = seq ^ (seq >> 1);

  always #(BX_PS) seq = seq + 16'd1;

  // Device
  logic                 rst = 1;
  logic                 deadline_write = 0;
  logic [15:0]          deadline_value = '0;
  logic [15:0]          deadline;
  logic [SLOTS-1:0]     sum_valid;
  logic [SLOTS-1:0]     sum_ready;
  event_summary_t       summary [SLOTS];
  logic [SLOTS-1:0]     clu_valid;
  logic [SLOTS-1:0]     clu_ready;
  logic [31:0]          clu_data [SLOTS];
  logic [OUT_LINKS-1:0] col_request;
  logic [6:0][8:0]      column [OUT_LINKS];
  logic [OUT_LINKS-1:0] truncated_pulse;
  logic [OUT_LINKS-1:0] order_error_pulse;
  logic [OUT_LINKS-1:0] underflow_pulse;
  logic [OUT_LINKS-1:0] event_pulse;
  logic [OUT_LINKS-1:0][1:0] word_step;
  logic [OUT_LINKS-1:0] frame_pulse;
  logic [OUT_LINKS-1:0][15:0] backlog;
  logic [13:0]          out_data;
  logic [1:0]           out_clk;

  output_encoder dut (
    .clk(tx_sclk),
    .*
  );

  for (genvar link = 0; link < OUT_LINKS; link++) begin : g_tx
    link_tx u_tx (
      .clk(tx_sclk),
      .eclk(tx_eclk),
      .rst(rst),
      .col_request(col_request[link]),
      .column(column[link]),
      .out_data(out_data[7 * link +: 7]),
      .out_clk(out_clk[link])
    );
  end

  // Engine slot FIFOs, sending against the encoder's credits from registers
  event_summary_t slot_summary [SLOTS][SLOT_DEPTH];
  int             summary_write [SLOTS];
  int             summary_read [SLOTS];
  logic [31:0]    slot_cluster [SLOTS][CLUSTER_DEPTH];
  int             cluster_write [SLOTS];
  int             cluster_read [SLOTS];
  int             summary_credits [SLOTS];
  int             cluster_credits [SLOTS];
  int             credit_errors = 0;

  always @(posedge tx_sclk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        summary_credits[slot] = 0;
        cluster_credits[slot] = 0;
        sum_valid[slot] <= 1'b0;
        clu_valid[slot] <= 1'b0;
      end else begin
        summary_credits[slot] += int'(sum_ready[slot]);
        cluster_credits[slot] += int'(clu_ready[slot]);
        if (summary_credits[slot] > 1 || cluster_credits[slot] > 8) credit_errors++;
        sum_valid[slot] <= 1'b0;
        clu_valid[slot] <= 1'b0;
        if (summary_credits[slot] > 0 && summary_write[slot] != summary_read[slot]) begin
          sum_valid[slot] <= 1'b1;
          summary[slot] <= slot_summary[slot][summary_read[slot] % SLOT_DEPTH];
          summary_read[slot]++;
          summary_credits[slot]--;
        end
        if (cluster_credits[slot] > 0 && cluster_write[slot] != cluster_read[slot]) begin
          clu_valid[slot] <= 1'b1;
          clu_data[slot] <= slot_cluster[slot][cluster_read[slot] % CLUSTER_DEPTH];
          cluster_read[slot]++;
          cluster_credits[slot]--;
        end
      end
    end
  end

  // What each link should carry
  sent_event_t expect_event [OUT_LINKS][EVENT_DEPTH];
  int          expect_write [OUT_LINKS];
  logic [31:0] expect_cluster [OUT_LINKS][EXPECT_DEPTH];
  int          expect_cluster_write [OUT_LINKS];

  int passed = 0;
  int failed = 0;
  int event_failures = 0;
  bit reset_window = 0;
  bit corrupt;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("  ok   %s", what);
    end else begin
      failed++;
      $display("  FAIL %s", what);
    end
  endfunction

  // Close one event into its slot
  logic [15:0] next_seq = 16'd1000;

  task automatic send_event(input int count);
    event_summary_t item;
    sent_event_t    record;
    int slot;
    int link;
    slot = next_seq % SLOTS;
    link = next_seq % OUT_LINKS;
    item.seq = next_seq;
    item.bxid = 12'((next_seq * 7) % ORBIT_BX);
    item.count = 10'(count);
    item.ftype = next_seq[5] ? FTYPE_NO_LINK : FTYPE_DATA;
    item.missing = next_seq[9:6];
    item.lost = next_seq[2];
    item.evicted = next_seq[3];
    item.epoch_start = next_seq[4] & next_seq[5];
    item.close_time = seq;
    slot_summary[slot][summary_write[slot] % SLOT_DEPTH] = item;
    for (int index = 0; index < count; index++) begin
      logic [31:0] cluster;
      cluster = {next_seq[11:0], 10'(index), 10'($urandom_range(0, 1023))};
      slot_cluster[slot][cluster_write[slot] % CLUSTER_DEPTH] = cluster;
      cluster_write[slot]++;
      // A corrupted run expects one wrong cluster word
      if (corrupt && next_seq >= 16'd1100) begin
        cluster ^= 32'h1;
        corrupt = 0;
      end
      expect_cluster[link][expect_cluster_write[link] % EXPECT_DEPTH] = cluster;
      expect_cluster_write[link]++;
    end
    summary_write[slot]++;
    record = '{item.seq, item.bxid, item.count, item.ftype, item.missing, item.lost, item.evicted,
               item.epoch_start, longint'($time)};
    expect_event[link][expect_write[link] % EVENT_DEPTH] = record;
    expect_write[link]++;
    next_seq++;
  endtask

  // Receiver of one output link, written from the frame rules alone
  logic [8:0] decode_minus [int];
  logic [8:0] decode_plus [int];
  logic       after_minus [int];
  logic       after_plus [int];

  for (genvar link = 0; link < OUT_LINKS; link++) begin : g_rx
    logic [9:0]  window [7];
    logic        lane_rd [7];
    bit          locked = 0;
    int          bit_phase = 0;
    int          line_errors = 0;
    int          frame_errors = 0;
    int          frames = 0;
    int          sync_columns = 0;
    int          idles = 0;
    bit          in_frame = 0;
    int          data_symbols = 0;
    logic [31:0] word;
    int          header_position = 8;
    bit          header_seen = 0;
    bit          synced = 0;
    int          remaining = 0;
    int          kept = 0;
    int          event_read = 0;
    int          cluster_read_index = 0;
    int          cluster_check = 0;
    int          events_done = 0;
    int          truncated_events = 0;
    int          skipped_events = 0;
    int          fill_words = 0;
    longint      worst_latency = 0;
    sent_event_t current;
    logic [31:0] kept_cluster [1024];

    function automatic void finish_event();
      longint latency;
      latency = longint'($time) - current.close_ps;
      if (latency > worst_latency) worst_latency = latency;
      if (latency > LATENCY_LIMIT) begin
        event_failures++;
        $display("  event %0d on link %0d left %0d ns after close", current.seq, link, latency / 1000);
      end
      events_done++;
    endfunction

    function automatic void take_word(input logic [31:0] value, input int position);
      header_word_t header;
      if (!synced) begin
        if (position != header_position) return;
        synced = 1;

        // After a reset, skip the events that were lost inside it
        if (reset_window) begin
          header = value;
          for (int skip = 0; skip < 400 && expect_event[link][event_read % EVENT_DEPTH].bxid != header.bxid; skip++) begin
            cluster_read_index += int'(expect_event[link][event_read % EVENT_DEPTH].count);
            event_read++;
            skipped_events++;
          end
        end
      end
      if (remaining == 0) begin
        if (!header_seen) begin
          if (position != header_position) frame_errors++;
          header_seen = 1;
        end
        header = value;

        // Discard fill words, which carry no event
        if (header.ftype == 2'd2) begin
          if (value != 32'h0000_0200) begin
            event_failures++;
            $display("  fill word %08h on link %0d has a field set", value, link);
          end
          fill_words++;
          return;
        end
        current = expect_event[link][event_read % EVENT_DEPTH];
        event_read++;
        if (header.bxid != current.bxid || header.ftype != current.ftype || header.missing != current.missing ||
            header.lost != current.lost || header.evicted != current.evicted ||
            header.epoch_start != current.epoch_start || header.fsize > current.count ||
            header.truncated != (header.fsize < current.count)) begin
          event_failures++;
          $display("  event %0d on link %0d: header %08h does not match", current.seq, link, value);
        end
        if (header.truncated) truncated_events++;
        for (int index = 0; index < current.count; index++) begin
          if (index < header.fsize) kept_cluster[index] = expect_cluster[link][cluster_read_index % EXPECT_DEPTH];
          cluster_read_index++;
        end
        kept = header.fsize;
        remaining = header.fsize;
        cluster_check = 0;
        if (remaining == 0) finish_event();
      end else begin
        if (value != kept_cluster[cluster_check]) begin
          event_failures++;
          $display("  event %0d on link %0d: cluster %0d is %08h, expected %08h", current.seq, link,
                   cluster_check, value, kept_cluster[cluster_check]);
        end
        cluster_check++;
        remaining--;
        if (remaining == 0) finish_event();
      end
    endfunction

    function automatic void take_symbol(input logic [8:0] symbol);
      if (in_frame) begin
        if (symbol[8]) frame_errors++;
        word = {word[23:0], symbol[7:0]};
        data_symbols++;
        if (data_symbols % 4 == 0) take_word(word, data_symbols / 4 - 1);
        if (data_symbols == 32) in_frame = 0;
      end else if (symbol == SYM_IDLE) begin
        idles++;
      end else begin
        case (symbol)
          K28_0: header_position = 0;
          K28_2: header_position = 1;
          K28_3: header_position = 2;
          K28_4: header_position = 3;
          K28_6: header_position = 4;
          K23_7: header_position = 5;
          K27_7: header_position = 6;
          K29_7: header_position = 7;
          K30_7: header_position = 8;
          default: begin
            header_position = -1;
            frame_errors++;
          end
        endcase
        if (header_position >= 0) begin
          in_frame = 1;
          data_symbols = 0;
          header_seen = header_position == 8;
          frames++;
        end
      end
    endfunction

    // Sample each lane in the middle of its bit, lock on the comma of lane 0
    always @(tx_eclk) begin
      logic [8:0] symbols [7];
      bit         all_sync;
      bit         bad_code;
      #(ECLK_HALF / 2);
      for (int lane = 0; lane < 7; lane++) window[lane] = {window[lane][8:0], out_data[7 * link + lane]};
      if (!locked) begin
        if (window[0][9:3] == 7'b0011111 || window[0][9:3] == 7'b1100000) begin
          locked = 1;
          bit_phase = 0;
          for (int lane = 0; lane < 7; lane++) lane_rd[lane] = window[lane][9:3] == 7'b1100000;
        end
      end else begin
        bit_phase++;
      end
      if (locked && bit_phase % 10 == 0) begin
        all_sync = 1;
        bad_code = 0;
        for (int lane = 0; lane < 7; lane++) begin
          int code;
          code = int'(window[lane]);
          if (!lane_rd[lane] && decode_minus.exists(code)) begin
            symbols[lane] = decode_minus[code];
            lane_rd[lane] = after_minus[code];
          end else if (lane_rd[lane] && decode_plus.exists(code)) begin
            symbols[lane] = decode_plus[code];
            lane_rd[lane] = after_plus[code];
          end else begin
            symbols[lane] = SYM_IDLE;
            bad_code = 1;
          end
          all_sync &= symbols[lane] == SYM_SYNC;
        end
        // A bad code outside a reset is an error, inside one the receiver hunts again
        if (bad_code) begin
          if (!reset_window) line_errors++;
          locked = 0;
          in_frame = 0;
          synced = 0;
          remaining = 0;
        end else if (all_sync) begin
          sync_columns++;
        end else begin
          for (int lane = 0; lane < 7; lane++) take_symbol(symbols[lane]);
        end
      end
    end

    // The forwarded clock must toggle every bit
    int clock_errors = 0;
    logic clock_last = 0;
    always @(tx_eclk) begin
      #(ECLK_HALF / 2);
      if (locked && !reset_window && out_clk[link] == clock_last) clock_errors++;
      clock_last = out_clk[link];
    end
  end

  // Column underflow and order errors are never expected
  int underflows = 0;
  int order_errors = 0;
  always @(posedge tx_sclk) begin
    underflows += $countones(underflow_pulse);
    order_errors += $countones(order_error_pulse);
  end

  task automatic run_events(input int count, input int clusters_low, input int clusters_high);
    repeat (count) begin
      @(seq);
      #1000;
      send_event($urandom_range(clusters_low, clusters_high));
    end
  endtask

  int reported_done = 0;
  int reported_truncated = 0;

  task automatic report_links(input string what, input bit expect_truncation);
    int done;
    int truncated;
    longint worst;
    done = g_rx[0].events_done + g_rx[1].events_done;
    truncated = g_rx[0].truncated_events + g_rx[1].truncated_events;
    worst = g_rx[0].worst_latency > g_rx[1].worst_latency ? g_rx[0].worst_latency : g_rx[1].worst_latency;
    check(event_failures == 0 && done > reported_done,
          $sformatf("%s: %0d events recovered, every header and cluster as sent", what, done - reported_done));
    if (expect_truncation)
      check(truncated > reported_truncated, $sformatf("%s: %0d events truncated", what, truncated - reported_truncated));
    else
      check(truncated == reported_truncated, $sformatf("%s: no event truncated", what));
    reported_done = done;
    reported_truncated = truncated;
    check(worst <= LATENCY_LIMIT, $sformatf("%s: worst close-to-pins latency %0d ns", what, worst / 1000));
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    void'($urandom(5));

    // Decode tables from the written-out code tables
    for (int value = 0; value < 268; value++) begin
      logic [8:0] symbol;
      logic [9:0] code;
      logic rd;
      logic [7:0] controls [12];
      controls = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
      symbol = value < 256 ? {1'b0, 8'(value)} : {1'b1, controls[value - 256]};
      rd = 0;
      code = tb_encode(symbol, rd);
      decode_minus[int'(code)] = symbol;
      after_minus[int'(code)] = rd;
      rd = 1;
      code = tb_encode(symbol, rd);
      decode_plus[int'(code)] = symbol;
      after_plus[int'(code)] = rd;
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      summary_write[slot] = 0;
      summary_read[slot] = 0;
      cluster_write[slot] = 0;
      cluster_read[slot] = 0;
    end
    for (int link = 0; link < OUT_LINKS; link++) begin
      expect_write[link] = 0;
      expect_cluster_write[link] = 0;
    end

    repeat (20) @(posedge tx_sclk);
    rst <= 0;

    $display("case light traffic");
    run_events(400, 0, 4);
    run_events(400, 0, 0);
    report_links("light traffic", 0);
    check(deadline == 16'd285, "deadline register resets to 285 ticks");

    $display("case overload at eight clusters an event");
    run_events(400, 8, 8);
    run_events(400, 0, 0);
    report_links("overload", 1);

    $display("case deadline register at zero");
    @(posedge tx_sclk);
    deadline_write <= 1;
    deadline_value <= 16'd0;
    @(posedge tx_sclk);
    deadline_write <= 0;
    run_events(100, 1, 6);
    run_events(400, 0, 0);
    report_links("deadline zero", 1);

    $display("case recovery at the default deadline");
    @(posedge tx_sclk);
    deadline_write <= 1;
    deadline_value <= 16'd285;
    @(posedge tx_sclk);
    deadline_write <= 0;
    run_events(400, 0, 4);

    // Trailing empty events push the last frame out
    run_events(400, 0, 0);
    report_links("recovery", 0);

    $display("case tx reset in mid-traffic");
    begin
      int done_before;
      bit quiet;
      done_before = g_rx[0].events_done + g_rx[1].events_done;
      run_events(100, 0, 4);
      reset_window = 1;
      @(posedge tx_sclk);
      rst <= 1;
      quiet = 1;
      repeat (12) begin
        @(posedge tx_sclk);
        quiet &= sum_ready == 0 && clu_ready == 0;
      end

      // Both sides of the slot FIFOs reset with the tx domain
      for (int slot = 0; slot < SLOTS; slot++) begin
        summary_read[slot] = summary_write[slot];
        cluster_read[slot] = cluster_write[slot];
      end
      rst <= 0;
      @(posedge tx_sclk);
      quiet &= sum_ready == 0 && clu_ready == 0;
      check(quiet, "tx reset: no credit returned during the reset or in the cycle after it");
      run_events(80, 0, 4);
      reset_window = 0;
      run_events(320, 0, 4);
      run_events(400, 0, 0);
      check(event_failures == 0 && g_rx[0].events_done + g_rx[1].events_done > done_before + 700,
            $sformatf("tx reset: %0d events recovered in the case, %0d lost inside the reset, every header and cluster as sent",
                      g_rx[0].events_done + g_rx[1].events_done - done_before,
                      g_rx[0].skipped_events + g_rx[1].skipped_events));
      check(g_rx[0].skipped_events + g_rx[1].skipped_events < 60, "tx reset: only the events inside the reset are lost");
    end

    // A pause after the last event, with no trailing events to push it out
    $display("case pause after the last event");
    begin
      int fills_before;
      fills_before = g_rx[0].fill_words + g_rx[1].fill_words;
      run_events(60, 1, 5);
      #(4_000_000);
      check(g_rx[0].event_read == expect_write[0] && g_rx[0].remaining == 0,
            $sformatf("pause: link 0 recovered %0d of %0d events", g_rx[0].event_read, expect_write[0]));
      check(g_rx[1].event_read == expect_write[1] && g_rx[1].remaining == 0,
            $sformatf("pause: link 1 recovered %0d of %0d events", g_rx[1].event_read, expect_write[1]));
      check(g_rx[0].fill_words + g_rx[1].fill_words > fills_before,
            $sformatf("pause: %0d fill words discarded", g_rx[0].fill_words + g_rx[1].fill_words - fills_before));
      report_links("pause", 0);
    end

    check(g_rx[0].events_done + g_rx[1].events_done >= 3500, "every event up to the tail recovered");
    check(g_rx[0].line_errors + g_rx[1].line_errors == 0, "no code or disparity error on the lanes");
    check(g_rx[0].frame_errors + g_rx[1].frame_errors == 0, "every frame start K-code names the first header");
    check(g_rx[0].sync_columns > 0 && g_rx[1].sync_columns > 0, "sync columns seen on both links");
    check(g_rx[0].clock_errors + g_rx[1].clock_errors == 0, "forwarded clocks toggle every bit");
    check(underflows == 0 && order_errors == 0, "no column underflow or order error");
    check(credit_errors == 0, "no slot holds more credits than the encoder's buffers");
    $display("link 0: %0d frames, %0d sync columns, %0d idle symbols; link 1: %0d frames",
             g_rx[0].frames, g_rx[0].sync_columns, g_rx[0].idles, g_rx[1].frames);

    // A missing sequence number leaves a later event at the head of its
    // slot, which must restart the rotation from the oldest head once
    $display("case sequence gap");
    begin
      int errors_before;
      errors_before = order_errors;
      run_events(40, 0, 4);
      next_seq++;
      run_events(200, 0, 4);
      #(4_000_000);
      check(order_errors == errors_before + 1,
            $sformatf("sequence gap: %0d order errors, expected one", order_errors - errors_before));
      check(g_rx[0].event_read == expect_write[0] && g_rx[1].event_read == expect_write[1] &&
            g_rx[0].remaining == 0 && g_rx[1].remaining == 0,
            $sformatf("sequence gap: link 0 recovered %0d of %0d events, link 1 %0d of %0d",
                      g_rx[0].event_read, expect_write[0], g_rx[1].event_read, expect_write[1]));
      report_links("sequence gap", 0);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "output test failed");
    $finish;
  end

endmodule
