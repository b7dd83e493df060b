// Link receiver testbench

`timescale 1ps / 1ps

module link_rx_tb;

  import readout_pkg::*;
  import tb_line_code_pkg::*;

  localparam int ECLK_HALF = 1667;
  localparam int CORE_HALF = 5833;
  localparam int PERIOD_BITS = 330;
  localparam longint DROP_LIMIT = 1_000_000;
  // The first and the 64th counted column are 63 lane periods apart
  localparam longint ALIGN_MINIMUM = 63 * PERIOD_BITS * ECLK_HALF;
  // One lane period and the pipeline, against 5.4 us for a bit-slip hunt
  localparam longint FIRST_COLUMN_LIMIT = 700_000;

  typedef enum int {NONE, CODE, DISPARITY, MISSING_ALIGN, WORD_SLIP} fault_t;

  typedef struct {
    word_kind_t  kind;
    logic [31:0] data;
    int          period;
    int          slot;
  } sent_word_t;

  typedef struct {
    word_kind_t  kind;
    logic [31:0] data;
    longint      time_ps;
  } got_word_t;

  // Clocks
  logic rx_eclk = 0;
  logic rx_sclk = 0;
  logic core_clk = 0;
  bit   rx_running = 1;

  always begin
    #(ECLK_HALF);
    if (rx_running) begin
      rx_eclk = ~rx_eclk;
      if (rx_eclk) rx_sclk = ~rx_sclk;
    end
  end

  always #(CORE_HALF) core_clk = ~core_clk;

  // Device
  logic       rx_rst = 1;
  logic       rx_unlocked = 0;
  logic       core_rst = 1;
  logic [2:0] fe_data = '0;
  logic       word_valid;
  logic       word_ready = 1;
  rx_word_t   word;
  logic       aligned;
  logic       clock_alive;
  logic       core_reset_request = 0;
  logic       soft_reset = 0;
  logic [15:0] seq_gray = '0;
  logic       code_error_pulse;
  logic       disparity_error_pulse;
  logic       align_error_pulse;
  logic       overflow_pulse;

  link_rx #(.LINK(1)) dut (.*);

  // Stimulus state
  bit         lane_0 [$];
  bit         lane_1 [$];
  bit         lane_2 [$];
  logic       lane_rd [3] = '{1'b0, 1'b0, 1'b0};
  longint     bits_made [3] = '{0, 0, 0};
  longint     bits_sent [3] = '{0, 0, 0};
  int         period = 0;
  int         word_count = 0;
  sent_word_t sent [$];
  got_word_t  got [$];
  got_word_t  notices [$];
  bit         corrupt;

  fault_t     fault_kind = NONE;
  int         fault_period = -1;
  int         fault_lane = 0;
  int         fault_word = 0;
  longint     fault_bit = -1;
  longint     fault_time = -1;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("  ok   %s", what);
    end else begin
      failed++;
      $display("  FAIL %s", what);
    end
  endfunction

  // Lane bit queues, kept apart because arrays of queues are not reliable here
  function automatic void push_bit(input int lane, input bit value);
    case (lane)
      0: lane_0.push_back(value);
      1: lane_1.push_back(value);
      default: lane_2.push_back(value);
    endcase
  endfunction

  function automatic bit pop_bit(input int lane);
    case (lane)
      0: return lane_0.pop_front();
      1: return lane_1.pop_front();
      default: return lane_2.pop_front();
    endcase
  endfunction

  function automatic int queued(input int lane);
    case (lane)
      0: return lane_0.size();
      1: return lane_1.size();
      default: return lane_2.size();
    endcase
  endfunction

  // Serialize one symbol onto a lane
  function automatic void put_symbol(input int lane, input logic [8:0] symbol);
    logic [9:0] code;
    logic       rd;
    rd = lane_rd[lane];
    code = tb_encode(symbol, rd);
    lane_rd[lane] = rd;
    for (int i = 9; i >= 0; i--) push_bit(lane, code[i]);
    bits_made[lane] += 10;
  endfunction

  function automatic void put_code(input int lane, input logic [9:0] code);
    for (int i = 9; i >= 0; i--) push_bit(lane, code[i]);
    bits_made[lane] += 10;
  endfunction

  // Build one 33-symbol period on all three lanes
  function automatic void make_period();
    logic [35:0] words [3][8];
    for (int k = 0; k < 8; k++) begin
      for (int lane = 0; lane < 3; lane++) begin
        int choice;
        choice = $urandom_range(0, 9);
        word_count++;
        if (choice < 2) begin
          words[lane][k] = {4{SYM_IDLE}};
        end else if (choice == 2) begin
          words[lane][k] = {SYM_EE, 1'b0, word_count[23:16], 1'b0, word_count[15:8], 1'b0, word_count[7:0]};
          sent.push_back('{WORD_EE, {8'h00, word_count[23:0]}, period, 3 * k + lane});
        end else begin
          logic [31:0] data;
          data = {8'h5A, word_count[23:0]};
          words[lane][k] = {1'b0, data[31:24], 1'b0, data[23:16], 1'b0, data[15:8], 1'b0, data[7:0]};
          sent.push_back('{WORD_SP, data, period, 3 * k + lane});
        end
      end
    end

    for (int lane = 0; lane < 3; lane++) begin
      bit faulty;
      faulty = period == fault_period && lane == fault_lane;
      if (faulty && fault_kind == MISSING_ALIGN) begin
        fault_bit = bits_made[lane];
        put_symbol(lane, 9'h04A);
      end else begin
        put_symbol(lane, SYM_ALIGN);
      end
      for (int k = 0; k < 8; k++) begin
        int source;
        source = k;
        if (faulty && fault_kind == WORD_SLIP && k >= fault_word) begin
          if (k == fault_word) fault_bit = bits_made[lane];
          source = k + 1;
        end
        if (source > 7) continue;
        for (int s = 0; s < 4; s++) begin
          logic [8:0] symbol;
          symbol = words[lane][source][35 - 9 * s -: 9];
          if (faulty && k == fault_word && s == 1 && fault_kind == CODE) begin
            fault_bit = bits_made[lane];
            put_code(lane, 10'b0000011111);
          end else if (faulty && k == fault_word && s == 1 && fault_kind == DISPARITY) begin
            logic wrong;
            wrong = !lane_rd[lane];
            fault_bit = bits_made[lane];
            put_code(lane, tb_encode(9'h000, wrong));
          end else begin
            put_symbol(lane, symbol);
          end
        end
      end
    end
    period++;
  endfunction

  // Keep the lanes fed
  always @(posedge rx_sclk) begin
    while (queued(0) < 4 * PERIOD_BITS) make_period();
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_serial
    always @(rx_eclk) begin
      #(ECLK_HALF / 2);
      if (queued(lane) != 0) begin
        if (bits_sent[lane] == fault_bit && lane == fault_lane && fault_time < 0) fault_time = $time;
        fe_data[lane] <= pop_bit(lane);
        bits_sent[lane]++;
      end
    end
  end

  // Core side
  int pulses_code = 0;
  int pulses_disparity = 0;
  int pulses_align = 0;
  int pulses_overflow = 0;
  bit random_stalls = 1;

  always @(posedge core_clk) begin
    // Keep drop notices apart from the stream they overtake
    if (word_valid && word_ready && word.kind == WORD_DROP && word.data[31])
      notices.push_back('{word.kind, word.data, $time});
    else if (word_valid && word_ready)
      got.push_back('{word.kind, word.data, $time});
    if (random_stalls) word_ready <= $urandom_range(0, 9) != 0;
    pulses_code += int'(code_error_pulse);
    pulses_disparity += int'(disparity_error_pulse);
    pulses_align += int'(align_error_pulse);
    pulses_overflow += int'(overflow_pulse);
  end

  // Compare an EE on its payload, because the receiver writes its arrival
  // sequence number over the reserved bits
  function automatic bit same_data(input word_kind_t kind, input logic [31:0] sent_data, input logic [31:0] got_data);
    if (kind == WORD_EE)
      return sent_data[13:0] == got_data[13:0] && got_data[31:30] == '0;
    return sent_data == got_data;
  endfunction

  function automatic int find_sent(input got_word_t item);
    for (int i = sent.size() - 1; i >= 0; i--)
      if (sent[i].kind == item.kind && same_data(item.kind, sent[i].data, item.data)) return i;
    return -1;
  endfunction

  // Words must follow the sent stream from the first word of a period.
  // Returns the number of words that matched in order.
  function automatic int check_stream(input int limit, input string what);
    int first;
    int matched;
    first = -1;
    matched = 0;
    foreach (got[i]) begin
      if (got[i].kind == WORD_DROP) break;
      if (first < 0) begin
        first = find_sent(got[i]);
        if (first < 0) break;
        check(first == 0 || sent[first - 1].period != sent[first].period,
              $sformatf("%s: first word opens period %0d", what, sent[first].period));
      end
      if (first + matched >= sent.size()) break;
      if (sent[first + matched].kind != got[i].kind || !same_data(got[i].kind, sent[first + matched].data, got[i].data)) break;
      matched++;
      if (matched == limit) break;
    end
    return matched;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_aligned(input string what);
    longint start;
    start = $time;
    fork
      begin
        wait (aligned === 1'b1);
      end
      begin
        #(200_000_000);
      end
    join_any
    disable fork;
    check(aligned === 1'b1, $sformatf("%s: aligned after %0d ns", what, ($time - start) / 1000));
    check($time - start >= ALIGN_MINIMUM, $sformatf("%s: 64 alignment columns before aligned", what));
  endtask

  task automatic reset_link();
    core_cycles(2);
    core_reset_request = 1;
    core_cycles(20);
    core_reset_request = 0;
    got.delete();
    notices.delete();
  endtask

  // Take the cause pulse counts before a receiver reset
  task automatic save_pulses(output int saved [4]);
    saved = '{pulses_code, pulses_disparity, pulses_align, pulses_overflow};
  endtask

  // Compare the cause pulse counts with those saved before a receiver reset
  task automatic check_no_reset_pulse(input string what, input int saved [4]);
    check(pulses_code == saved[0] && pulses_disparity == saved[1] && pulses_align == saved[2] &&
          pulses_overflow == saved[3],
          $sformatf("%s: no cause pulse from the receiver reset (code %0d, disparity %0d, align %0d, overflow %0d added)",
                    what, pulses_code - saved[0], pulses_disparity - saved[1], pulses_align - saved[2],
                    pulses_overflow - saved[3]));
  endtask

  // Drop the link by a soft reset instead of a request, as a soft reset of the rx domain after a fault does
  task automatic soft_reset_link();
    core_cycles(2);
    soft_reset = 1;
    core_cycles(20);
    core_reset_request = 1;
    core_cycles(32);
    core_reset_request = 0;
    got.delete();
    notices.delete();
    core_cycles(200);
    soft_reset = 0;
  endtask

  // Check the drop notice: one, within the drop limit of the fault, with its cause and the EEs read after it
  task automatic check_notice(input string what, input int cause, input int marker);
    int queued_ees;
    check(notices.size() == 1, $sformatf("%s: %0d drop notices, expected 1", what, notices.size()));
    if (notices.size() == 0 || marker < 0)
      return;
    queued_ees = 0;
    for (int i = 0; i < marker; i++)
      if (got[i].kind == WORD_EE && got[i].time_ps > notices[0].time_ps)
        queued_ees++;
    check(fault_time >= 0 && notices[0].time_ps - fault_time <= DROP_LIMIT && int'(notices[0].data[2:0]) == cause &&
          int'(notices[0].data[25:16]) == queued_ees && int'(got[marker].data[2:0]) == cause,
          $sformatf("%s: notice %0d ns after the fault, cause %0d, %0d EEs behind it, marker cause %0d (expected %0d, %0d)",
                    what, (notices[0].time_ps - fault_time) / 1000, notices[0].data[2:0],
                    notices[0].data[25:16], got[marker].data[2:0], cause, queued_ees));
  endtask

  task automatic run_clean(input string what);
    int matched;
    int count;
    core_cycles(1500);
    count = got.size();
    matched = check_stream(count, what);
    check(count > 200 && matched == count, $sformatf("%s: %0d of %0d words in order", what, matched, count));
  endtask

  // Inject one fault a few periods ahead and check the drop
  task automatic drop_case(input string what, input fault_t kind, input int lane, input int word_index,
                           input int expect_code, input int expect_disparity, input int expect_align,
                           input bit by_soft_reset = 0);
    int marker;
    int good;
    int expected_good;
    int first;
    longint latency;
    int base_code;
    int base_disparity;
    int base_align;
    int saved [4];

    $display("case %s", what);
    base_code = pulses_code;
    base_disparity = pulses_disparity;
    base_align = pulses_align;
    fault_kind = kind;
    fault_lane = lane;
    fault_word = word_index;
    fault_time = -1;
    fault_bit = -1;
    fault_period = period + 2;

    fork
      begin
        wait (got.size() != 0 && got[$].kind == WORD_DROP);
      end
      begin
        #(60_000_000);
      end
    join_any
    disable fork;
    core_cycles(200);

    marker = -1;
    foreach (got[i]) if (got[i].kind == WORD_DROP && marker < 0) marker = i;
    check(marker >= 0, $sformatf("%s: drop marker read", what));
    if (marker >= 0) begin
      check(marker == got.size() - 1, $sformatf("%s: nothing after the marker", what));
      latency = got[marker].time_ps - fault_time;
      check(fault_time >= 0 && latency <= DROP_LIMIT,
            $sformatf("%s: marker %0d ns after the fault at the pins", what, latency / 1000));
      good = check_stream(marker, what);
      first = find_sent(got[0]);
      expected_good = 0;
      for (int i = first; i >= 0 && i < sent.size(); i++) begin
        if (sent[i].period > fault_period ||
            (sent[i].period == fault_period &&
             (kind == MISSING_ALIGN || sent[i].slot / 3 >= word_index))) break;
        expected_good++;
      end
      if (kind == WORD_SLIP) begin
        // Slipped words are only caught at the next alignment symbol
        check(good >= expected_good && marker - good <= 24,
              $sformatf("%s: %0d good words, %0d misordered before the marker", what, good, marker - good));
      end else begin
        check(good == marker && good == expected_good,
              $sformatf("%s: %0d words before the marker, %0d expected", what, good, expected_good));
      end
    end
    check_notice(what, (expect_code != 0 || expect_disparity != 0) ? 1 : 2, marker);
    check(pulses_code - base_code == expect_code, $sformatf("%s: code error pulses", what));
    check(pulses_disparity - base_disparity == expect_disparity, $sformatf("%s: disparity error pulses", what));
    check(pulses_align - base_align == expect_align, $sformatf("%s: alignment error pulses", what));
    check(!aligned, $sformatf("%s: aligned falls", what));

    fault_kind = NONE;
    fault_period = -1;
    save_pulses(saved);
    if (by_soft_reset) soft_reset_link();
    else reset_link();
    wait_aligned(what);
    run_clean({what, " rejoin"});

    // Count each cause once, also after the reset and the new alignment search
    check_no_reset_pulse({what, " rejoin"}, saved);
    check(pulses_code - base_code == expect_code && pulses_disparity - base_disparity == expect_disparity &&
          pulses_align - base_align == expect_align,
          $sformatf("%s: %0d code, %0d disparity, %0d alignment pulses in all (expected %0d, %0d, %0d)", what,
                    pulses_code - base_code, pulses_disparity - base_disparity, pulses_align - base_align,
                    expect_code, expect_disparity, expect_align));
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    void'($urandom(17));

    // Skew the lanes by whole and odd bit counts
    for (int lane = 0; lane < 3; lane++) begin
      int skew;
      skew = lane == 0 ? 3 : lane == 1 ? 27 : 45;
      for (int i = 0; i < skew; i++) push_bit(lane, 1'($urandom_range(0, 1)));
      bits_made[lane] = skew;
    end

    $display("case startup with skewed lanes and a bit offset");
    repeat (10) @(posedge rx_sclk);
    rx_rst = 0;
    core_cycles(20);
    core_rst = 0;
    begin
      longint released;
      released = $time;
      fork
        wait (dut.good_columns != 0);
        #(20_000_000);
      join_any
      disable fork;
      check(dut.good_columns != 0 && $time - released <= FIRST_COLUMN_LIMIT,
            $sformatf("startup: first alignment column counted %0d ns after the reset", ($time - released) / 1000));
    end
    wait_aligned("startup");
    check(dut.good_columns == 7'(ALIGN_COLUMNS), "startup: 64 columns counted");
    if (corrupt) sent[sent.size() - 40].data ^= 32'h1;
    run_clean("startup");

    drop_case("code error", CODE, 1, 5, 1, 0, 0);
    drop_case("disparity error", DISPARITY, 0, 3, 0, 1, 0);
    drop_case("missing alignment symbol", MISSING_ALIGN, 2, 0, 0, 0, 1);
    drop_case("word slip on one lane", WORD_SLIP, 1, 2, 0, 0, 1);
    drop_case("code error cleared by a soft reset", CODE, 2, 4, 1, 0, 0, 1);

    // A second receiver reset with no fault since the last one
    begin
      int saved [4];
      $display("case receiver reset with no fault since the last");
      save_pulses(saved);
      reset_link();
      wait_aligned("repeated reset");
      run_clean("repeated reset rejoin");
      check_no_reset_pulse("repeated reset", saved);
    end

    // The aligner holds the link for 3.5 us, as while an EE waits for its BX
    begin
      int count;
      $display("case aligner hold of 300 core cycles");
      random_stalls = 0;
      word_ready <= 0;
      core_cycles(300);
      word_ready <= 1;
      core_cycles(600);
      count = got.size();
      check(pulses_overflow == 0, "hold: no overflow pulse");
      check(count > 300 && check_stream(count, "hold") == count, $sformatf("hold: %0d words in order", count));
      random_stalls = 1;
    end

    // Soft reset of a live receiver in mid-traffic
    begin
      int marker;
      int good;
      int earlier;
      int base_code;
      int base_disparity;
      int base_align;
      bit quiet;
      int saved [4];
      $display("case soft reset in mid-traffic");
      save_pulses(saved);
      base_code = pulses_code;
      base_disparity = pulses_disparity;
      base_align = pulses_align;
      core_cycles(300);
      soft_reset = 1;
      earlier = got.size();
      fork
        wait (got.size() != 0 && got[$].kind == WORD_DROP);
        #(2_000_000);
      join_any
      disable fork;
      marker = got.size() - 1;
      check(got.size() != 0 && got[marker].kind == WORD_DROP, "soft reset: drop marker read");
      good = check_stream(marker, "soft reset");
      check(good == marker && marker > earlier, $sformatf("soft reset: %0d words in order before the marker", good));
      check(pulses_code == base_code && pulses_disparity == base_disparity && pulses_align == base_align,
            "soft reset: no error pulse");

      // Answer the marker as the aligner does, then keep the bit set
      core_reset_request = 1;
      core_cycles(32);
      core_reset_request = 0;
      got.delete();
      notices.delete();
      quiet = 1;
      repeat (6000) begin
        @(posedge core_clk);
        quiet &= !word_valid && !aligned;
      end
      check(quiet, "soft reset: held while the bit is set");
      soft_reset = 0;
      wait_aligned("soft reset");
      run_clean("soft reset rejoin");
      check_no_reset_pulse("soft reset rejoin", saved);
    end

    // Reset asked for until the clock is seen, while the clocking holds the domain in reset
    begin
      bit alive;
      int saved [4];
      $display("case reset request held with the domain in reset");
      save_pulses(saved);
      core_cycles(100);
      core_reset_request = 1;
      @(posedge rx_sclk);
      rx_rst <= 1;
      alive = 1;
      repeat (1200) begin
        @(posedge core_clk);
        alive &= clock_alive;
      end
      check(alive, "held reset: running clock seen alive throughout 14 us of reset");
      @(posedge rx_sclk);
      rx_rst <= 0;
      core_reset_request = 0;
      got.delete();
      notices.delete();
      wait_aligned("held reset");
      run_clean("held reset rejoin");

      check_no_reset_pulse("held reset rejoin", saved);
    end

    // Overflow while the core stops reading
    begin
      int marker;
      int good;
      int saved [4];
      $display("case FIFO overflow");
      random_stalls = 0;
      word_ready <= 0;
      core_cycles(1500);
      word_ready <= 1;
      core_cycles(800);
      marker = -1;
      foreach (got[i]) if (got[i].kind == WORD_DROP && marker < 0) marker = i;
      check(marker >= 0 && marker == got.size() - 1, "overflow: marker is the last word");
      good = check_stream(marker, "overflow");
      check(marker >= 0 && good == marker, $sformatf("overflow: %0d words in order before the marker", good));
      check(pulses_overflow == 1, "overflow: one overflow pulse");
      random_stalls = 1;
      save_pulses(saved);
      reset_link();
      wait_aligned("overflow");
      run_clean("overflow rejoin");
      check_no_reset_pulse("overflow rejoin", saved);
    end

    // Reset request from the core in mid-traffic, with no fault
    begin
      int count;
      bit quiet;
      int saved [4];
      $display("case core reset request in mid-traffic");
      save_pulses(saved);
      core_cycles(300);

      // Stall the port first, so the receiver holds words when the request comes
      random_stalls = 0;
      word_ready <= 0;
      core_cycles(20);
      core_reset_request = 1;
      quiet = 1;

      // The receiver registers the request on entry and its outputs on the way out
      repeat (2) @(posedge core_clk);
      repeat (38) begin
        @(posedge core_clk);
        quiet &= !word_valid && !aligned;
      end
      core_reset_request = 0;
      word_ready <= 1;
      random_stalls = 1;
      count = got.size();
      check(count > 0 && check_stream(count, "mid-traffic reset") == count, "mid-traffic reset: words before the request in order");
      got.delete();
      notices.delete();
      repeat (40) begin
        @(posedge core_clk);
        quiet &= !word_valid;
      end
      check(quiet, "mid-traffic reset: no word offered during and just after the reset");
      wait_aligned("mid-traffic reset");
      run_clean("mid-traffic reset rejoin");
      check_no_reset_pulse("mid-traffic reset rejoin", saved);
    end

    // Receive clock unlocked while it keeps running
    begin
      int marker;
      int good;
      longint unlocked;
      int saved [4];
      $display("case receive clock unlocked");
      core_cycles(300);
      unlocked = $time;
      @(posedge rx_sclk);
      rx_rst <= 1;
      rx_unlocked <= 1;
      fork
        begin
          wait (!clock_alive);
        end
        begin
          #(2_000_000);
        end
      join_any
      disable fork;
      check(!clock_alive && $time - unlocked <= DROP_LIMIT,
            $sformatf("unlocked clock: seen dead after %0d ns", ($time - unlocked) / 1000));
      core_cycles(50);
      check(got.size() != 0 && got[$].kind != WORD_DROP, "unlocked clock: write side frozen, no marker yet");
      @(posedge rx_sclk);
      rx_rst <= 0;
      rx_unlocked <= 0;
      core_cycles(100);
      marker = -1;
      foreach (got[i]) if (got[i].kind == WORD_DROP && marker < 0) marker = i;
      check(marker >= 0 && marker == got.size() - 1, "unlocked clock: marker once the clock locks, nothing after it");
      good = check_stream(marker, "unlocked clock");
      check(marker >= 0 && good == marker, $sformatf("unlocked clock: %0d words in order before the marker", good));
      save_pulses(saved);
      reset_link();
      wait_aligned("relocked clock");
      run_clean("relocked clock");
      check_no_reset_pulse("relocked clock", saved);
    end

    // Domain reset held by an unlocked PLL while the receive clock runs on
    begin
      int marker;
      int saved [4];
      $display("case domain reset from an unlocked PLL in the live state");
      core_cycles(300);
      check(aligned && dut.state == 2'd1, "unlocked PLL: link live before the reset");
      save_pulses(saved);

      // Hold the reset for 1.2 us, long enough for the core to see the clock stop
      @(posedge rx_sclk);
      rx_rst <= 1;
      rx_unlocked <= 1;
      core_cycles(100);
      @(posedge rx_sclk);
      rx_rst <= 0;
      rx_unlocked <= 0;

      // Wait for the marker written once the PLL locks again
      fork
        wait (got.size() != 0 && got[$].kind == WORD_DROP);
        #(2_000_000);
      join_any
      disable fork;
      core_cycles(100);
      marker = -1;
      foreach (got[i]) if (got[i].kind == WORD_DROP && marker < 0) marker = i;
      check(marker >= 0 && marker == got.size() - 1 && got[marker].data[2:0] == 3'd4,
            $sformatf("unlocked PLL: marker with the clock cause (%0d) ends the stream",
                      marker >= 0 ? int'(got[marker].data[2:0]) : -1));
      check(notices.size() == 1 && notices[0].data[2:0] == 3'd4,
            $sformatf("unlocked PLL: %0d drop notices with the clock cause", notices.size()));
      check(marker >= 0 && check_stream(marker, "unlocked PLL") == marker, "unlocked PLL: words in order before the marker");
      check(pulses_align == saved[2],
            $sformatf("unlocked PLL: no alignment pulse from the domain reset (%0d added)", pulses_align - saved[2]));
      check_no_reset_pulse("unlocked PLL", saved);

      // Rejoin and count nothing on the way
      reset_link();
      wait_aligned("unlocked PLL");
      run_clean("unlocked PLL rejoin");
      check_no_reset_pulse("unlocked PLL rejoin", saved);
    end

    // Short PLL loss, with the domain reset held after the clock is back
    begin
      longint unlocked;
      int saved [4];
      $display("case short PLL loss with the domain reset held on");
      core_cycles(300);
      check(aligned && dut.state == 2'd1, "short PLL loss: link live before the loss");
      save_pulses(saved);

      // Unlock for 230 ns, shorter than the dead-clock check, and hold the reset for 2.3 us
      unlocked = $time;
      @(posedge rx_sclk);
      rx_rst <= 1;
      rx_unlocked <= 1;
      core_cycles(20);
      @(posedge rx_sclk);
      rx_unlocked <= 0;
      fork
        wait (notices.size() != 0);
        #(2_200_000);
      join_any
      disable fork;
      check(notices.size() == 1 && notices[0].data[2:0] == 3'd4 && notices[0].time_ps - unlocked <= DROP_LIMIT,
            $sformatf("short PLL loss: clock notice %0d ns after the loss",
                      notices.size() != 0 ? (notices[0].time_ps - unlocked) / 1000 : -1));
      core_cycles(200);
      @(posedge rx_sclk);
      rx_rst <= 0;
      core_cycles(100);
      check(got.size() != 0 && got[$].kind == WORD_DROP && got[$].data[2:0] == 3'd4,
            "short PLL loss: marker with the clock cause once the reset ends");
      check_no_reset_pulse("short PLL loss", saved);

      // Rejoin and count nothing on the way
      reset_link();
      wait_aligned("short PLL loss");
      run_clean("short PLL loss rejoin");
      check_no_reset_pulse("short PLL loss rejoin", saved);
    end

    // Receive clock unlocked while the aligner holds the link. The core's
    // clock notice goes out ahead of the frozen backlog with its EE count.
    begin
      int count;
      int queued_ees;
      longint unlocked;
      int saved [4];
      $display("case receive clock unlocked behind a backlog");
      random_stalls = 0;
      word_ready <= 0;
      core_cycles(300);
      unlocked = $time;
      @(posedge rx_sclk);
      rx_rst <= 1;
      rx_unlocked <= 1;
      fork
        begin
          wait (!clock_alive);
        end
        begin
          #(2_000_000);
        end
      join_any
      disable fork;
      check(!clock_alive && $time - unlocked <= DROP_LIMIT,
            $sformatf("unlocked backlog: seen dead after %0d ns", ($time - unlocked) / 1000));
      core_cycles(20);
      word_ready <= 1;
      core_cycles(600);
      count = got.size();
      queued_ees = 0;
      if (notices.size() != 0)
        foreach (got[i])
          if (got[i].kind == WORD_EE && got[i].time_ps > notices[0].time_ps)
            queued_ees++;
      check(notices.size() == 1 && notices[0].data[2:0] == 3'd4 && int'(notices[0].data[25:16]) == queued_ees &&
            queued_ees > 10,
            $sformatf("unlocked backlog: %0d clock notices, %0d EEs queued behind it", notices.size(), queued_ees));
      check(count > 100 && got[$].kind != WORD_DROP && check_stream(count, "unlocked backlog") == count,
            $sformatf("unlocked backlog: %0d words in order, no marker while frozen", count));
      @(posedge rx_sclk);
      rx_rst <= 0;
      rx_unlocked <= 0;
      core_cycles(100);
      save_pulses(saved);
      reset_link();
      wait_aligned("relocked after a backlog");
      run_clean("relocked after a backlog");
      check_no_reset_pulse("relocked after a backlog", saved);
      random_stalls = 1;
    end

    // Stopped receive clock
    begin
      longint stopped;
      int count;
      int saved [4];
      $display("case stopped clock");
      core_cycles(300);
      stopped = $time;
      rx_running = 0;
      fork
        begin
          wait (!clock_alive);
        end
        begin
          #(2_000_000);
        end
      join_any
      disable fork;
      check(!clock_alive && $time - stopped <= DROP_LIMIT,
            $sformatf("stopped clock: seen dead after %0d ns", ($time - stopped) / 1000));
      core_cycles(50);
      count = got.size();
      check(count > 0 && check_stream(count, "stopped clock") == count, "stopped clock: FIFO drained in order");
      save_pulses(saved);
      core_reset_request = 1;
      core_cycles(100);
      core_reset_request = 0;
      got.delete();
      notices.delete();
      core_cycles(100);
      check(got.size() == 0 && !word_valid && !aligned, "stopped clock: quiet while the clock is dead");
      rx_running = 1;
      core_cycles(20);
      check(clock_alive, "stopped clock: alive again");
      wait_aligned("restarted clock");
      run_clean("restarted clock");
      check_no_reset_pulse("restarted clock", saved);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link receiver test failed");
    $finish;
  end

endmodule
