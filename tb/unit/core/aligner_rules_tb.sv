// Aligner rule cases

module aligner_rules_tb;

  import readout_pkg::*;
  import core_pkg::*;

  localparam int CORE_PERIOD = 11667;
  localparam int HOLD_LIMIT = 40;
  localparam int REJOIN_EPOCH = 448;

  // Counter bank addresses, link l at 11 l + the index below
  localparam int LINK_COUNTERS = 11;
  localparam int LATE_HITS = 0;
  localparam int DROPS_CLOCK = 1;
  localparam int DROPS_CODE = 2;
  localparam int DROPS_ALIGN = 3;
  localparam int DROPS_PROTOCOL = 4;
  localparam int DROPS_STALL = 5;
  localparam int DROPS_RESET = 6;
  localparam int SP_WORDS = 7;
  localparam int REJOINS = 9;
  localparam int DROPS_OVERFLOW = 10;
  localparam int SP_EMPTY = 44;
  localparam int SP_OVERFLOW = 45;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // Device under test
  logic                    record_valid = 1'b0;
  logic                    record_ready;
  bx_record_t              record = '0;
  logic [LINKS-1:0]        word_valid = '0;
  logic [LINKS-1:0]        word_ready;
  rx_word_t [LINKS-1:0]    word = '0;
  logic [LINKS-1:0]        aligned = '0;
  logic [LINKS-1:0]        clock_alive = '0;
  logic [LINKS-1:0]        core_reset_request;
  logic [SLOTS-1:0]        ev_valid;
  logic [SLOTS-1:0]        ev_ready = '1;
  descriptor_t [SLOTS-1:0] ev;
  logic [SLOTS-1:0]        sp_valid;
  sp_t [SLOTS-1:0]         sp;
  logic [15:0]             link_state;
  logic [255:0][4:0]       counter_step;
  logic [SLOTS-1:0][4:0]   slot_queue_depth;

  aligner_switch dut (
    .clk               (clk),
    .rst               (rst),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record            (record),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word              (word),
    .aligned           (aligned),
    .clock_alive       (clock_alive),
    .core_reset_request(core_reset_request),
    .flip              (8'd0),
    .stall_limit       (16'hFFFF),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .ev                (ev),
    .sp_valid          (sp_valid),
    .sp_ready          ('1),
    .sp                (sp),
    .link_state        (link_state),
    .counter_step      (counter_step),
    .slot_queue_depth  (slot_queue_depth)
  );

  // Results
  int passed = 0;
  int failed = 0;
  int errors = 0;

  function automatic void fail(input string message);
    $display("  error: %s", message);
    errors++;
  endfunction

  // Sum the counter steps by register index, as the core register block does
  // The aligner steps LATE_HITS to DROPS_OVERFLOW of link l at 0x13 + 16 l to
  // 0x1D + 16 l and the globals 0x04, 0x05, 0x07, 0x08 and 0x09, and must leave
  // every other index at zero.
  longint step_total [256];

  function automatic bit aligner_index(input int index);
    if (index == 'h04 || index == 'h05 || (index >= 'h07 && index <= 'h09))
      return 1'b1;
    return index >= 'h10 && index < 'h10 + 16 * LINKS && index % 16 >= 3 && index % 16 <= 13;
  endfunction

  always @(posedge clk)
    for (int index = 0; index < 256; index++)
      if (rst) begin
        step_total[index] = 0;
      end else begin
        if (!aligner_index(index) && counter_step[index] != '0)
          fail($sformatf("counter steps: index 0x%02x stepped by %0d, which the aligner does not count", index, counter_step[index]));
        step_total[index] += longint'(counter_step[index]);
      end

  // Give a counter's total by its place in the aligner's former bank: link l's
  // LATE_HITS to DROPS_OVERFLOW at 11 l to 11 l + 10, then SP_EMPTY,
  // SP_OVERFLOW, EVENTS_CLOSED, EVENTS_NO_LINK and BACKSTOP_CLOSES
  function automatic longint counter_total(input int index);
    int globals [5] = '{'h04, 'h05, 'h07, 'h08, 'h09};
    if (index < 11 * LINKS)
      return step_total['h10 + 16 * (index / 11) + 3 + index % 11];
    return step_total[globals[index - 11 * LINKS]];
  endfunction

  task automatic finish_case(input string name);
    if (errors == 0) begin
      passed++;
      $display("pass: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // Descriptors handed to the slots
  descriptor_t events [int];

  always @(posedge clk)
    for (int k = 0; k < SLOTS; k++)
      if (!rst && ev_valid[k])
        events[int'(ev[k].seq)] = ev[k];

  // Local time: BX records with their own BXID count
  int seq_now;
  int bxid_now;

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_record(input bit epoch_start);
    @(negedge clk);
    record.seq = 16'(seq_now);
    record.bxid = 12'(bxid_now);
    record.epoch_start = epoch_start;
    record_valid = 1'b1;
    @(negedge clk);
    record_valid = 1'b0;
  endtask

  // Release of the bx domain: s = 0, BXID 0, marked as an epoch start
  task automatic start_run();
    rst = 1'b1;
    record_valid = 1'b0;
    word_valid = '0;
    aligned = '0;
    clock_alive = '0;
    events.delete();
    cycles(5);
    rst = 1'b0;
    seq_now = 0;
    bxid_now = 0;
    send_record(1'b1);
  endtask

  task automatic next_bx(input bit bx_reset = 1'b0);
    seq_now++;
    bxid_now = (bx_reset || bxid_now == ORBIT_BX - 1) ? 0 : bxid_now + 1;
    send_record(bx_reset);
  endtask

  task automatic run_to(input int seq);
    while (seq_now < seq)
      next_bx();
  endtask

  task automatic send_word(input int l, input word_kind_t kind, input bit [31:0] data);
    @(negedge clk);
    word[l].kind = kind;
    word[l].data = data;
    word_valid[l] = 1'b1;
    do @(posedge clk); while (!word_ready[l]);
    @(negedge clk);
    word_valid[l] = 1'b0;
    cycles(4);
  endtask

  task automatic send_ee(input int l, input int bxid, input bit parity, input bit closing);
    send_word(l, WORD_EE, {18'd0, closing, parity, 12'(bxid)});
  endtask

  task automatic send_sp(input int l, input int bxid, input bit [7:0] hitmap);
    send_word(l, WORD_SP, {1'b0, 9'(bxid % 512), 7'd20, 6'd10, hitmap, 1'b0});
  endtask

  // Queued words of a link, offered like a receiver FIFO. The receiver's
  // reset request empties the queue.
  rx_word_t queued [LINKS][$];
  bit [LINKS-1:0] queue_mode = '0;

  for (genvar l = 0; l < LINKS; l++) begin : driver
    initial forever begin
      @(negedge clk);
      if (queue_mode[l]) begin
        if (core_reset_request[l])
          queued[l].delete();
        word_valid[l] = queued[l].size() != 0;
        if (queued[l].size() != 0)
          word[l] = queued[l][0];
        @(posedge clk);
        if (word_valid[l] && word_ready[l])
          void'(queued[l].pop_front());
      end
    end
  end

  function automatic rx_word_t ee_word(input int bxid, input bit parity);
    return '{kind: WORD_EE, data: {18'd0, 1'b0, parity, 12'(bxid)}};
  endfunction

  function automatic rx_word_t sp_word(input int bxid, input int column);
    return '{kind: WORD_SP, data: {1'b0, 9'(bxid % 512), 7'(column), 6'd10, 8'h01, 1'b0}};
  endfunction

  // Drop notice: bit 31, EEs still queued behind it in bits 25:16, cause in bits 2:0
  function automatic rx_word_t notice_word(input int queued_ees, input logic [2:0] cause);
    return '{kind: WORD_DROP, data: {1'b1, 5'd0, 10'(queued_ees), 13'd0, 3'(cause)}};
  endfunction

  function automatic int state_of(input int l);
    return int'(link_state[2*l +: 2]);
  endfunction

  task automatic read_counter(input int index, output int value);
    cycles(100);
    value = int'(counter_total(index));
  endtask

  // Bring link l up with its clock and alignment, then let it read a closing EE.
  // A closing EE counts for the join only at a BX reset within 16 BX, so one
  // read long before the reset is stale and the link joins discarding words.
  task automatic align_link(input int l, input bit parity);
    clock_alive[l] = 1'b1;
    aligned[l] = 1'b1;
    cycles(60);
    if (state_of(l) != 1)
      fail($sformatf("link %0d state %0d after aligning, expected Aligned", l, state_of(l)));
    send_ee(l, ORBIT_BX - 1, parity, 1'b1);
  endtask

  // Send the closing EE of link l a few BX before the BX reset at seq, so the link feeds at once
  task automatic join_feeding(input int l, input int seq, input int last_bxid, input bit parity);
    run_to(seq - 5);
    send_ee(l, last_bxid, parity, 1'b1);
  endtask

  // Case: the reset request after a reset or drop lasts the hold time only
  task automatic case_bounded_request();
    int longest;
    int length;
    int value;
    $display("case: receiver reset request is bounded while the clock is dead");
    start_run();

    // Measure the request with every clock dead
    longest = 0;
    length = 0;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      #1;
      if (core_reset_request[0])
        length++;
      else
        length = 0;
      if (length > longest)
        longest = length;
    end
    if (longest > HOLD_LIMIT || core_reset_request[0])
      fail($sformatf("reset request held %0d cycles with the clock dead, limit %0d", longest, HOLD_LIMIT));

    // The clock comes back and the receiver aligns without a new request
    clock_alive[0] = 1'b1;
    cycles(10);
    aligned[0] = 1'b1;
    cycles(10);
    if (state_of(0) != 1)
      fail($sformatf("link 0 state %0d once its clock and alignment came back, expected Aligned", state_of(0)));

    // A link with alignment but no live clock stays Down
    aligned[1] = 1'b1;
    cycles(20);
    if (state_of(1) != 0)
      fail($sformatf("link 1 left Down with its clock dead (state %0d)", state_of(1)));

    // Join link 0, stop its clock and check the request after the drop
    send_ee(0, ORBIT_BX - 1, 1'b0, 1'b1);
    run_to(REJOIN_EPOCH);
    next_bx(1'b1);
    cycles(4);
    if (state_of(0) != 2)
      fail($sformatf("link 0 state %0d after the BX reset, expected Live", state_of(0)));
    clock_alive[0] = 1'b0;
    aligned[0] = 1'b0;
    longest = 0;
    length = 0;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      #1;
      if (core_reset_request[0])
        length++;
      else
        length = 0;
      if (length > longest)
        longest = length;
    end
    if (longest == 0 || longest > HOLD_LIMIT || core_reset_request[0])
      fail($sformatf("reset request after the clock drop lasted %0d cycles, expected 1 to %0d", longest, HOLD_LIMIT));
    read_counter(LINK_COUNTERS * 0 + DROPS_CLOCK, value);
    if (value != 1)
      fail($sformatf("DROPS_CLOCK[0] %0d, expected 1", value));
    finish_case("receiver reset request is bounded");
  endtask

  // Case short_epoch_rejoin: an aligned link joins only where the ending epoch lasted 448 BX
  task automatic case_short_epoch(input string name, input int first_reset, input int gap_short, input int gap_long);
    int value;
    bit parity;
    $display("case: %s, resets at %0d, +%0d, +%0d", name, first_reset, gap_short, gap_long);
    start_run();
    parity = 1'b0;
    align_link(2, parity);

    // Epoch from the release, joining only if it lasted long enough
    run_to(first_reset - 1);
    next_bx(1'b1);
    parity = !parity;
    cycles(4);
    if ((first_reset >= REJOIN_EPOCH) != (state_of(2) == 2))
      fail($sformatf("link 2 state %0d at the BX reset %0d BX after the release", state_of(2), first_reset));

    if (state_of(2) != 2) begin
      // A short epoch: the link stays aligned
      send_ee(2, (gap_short - 1) % ORBIT_BX, parity, 1'b1);
      run_to(first_reset + gap_short - 1);
      next_bx(1'b1);
      parity = !parity;
      cycles(4);
      if ((gap_short >= REJOIN_EPOCH) != (state_of(2) == 2))
        fail($sformatf("link 2 state %0d after an epoch of %0d BX", state_of(2), gap_short));

      // A long epoch: the link joins
      if (state_of(2) != 2) begin
        send_ee(2, (gap_long - 1) % ORBIT_BX, parity, 1'b1);
        run_to(first_reset + gap_short + gap_long - 1);
        next_bx(1'b1);
        cycles(4);
        if (state_of(2) != 2)
          fail($sformatf("link 2 state %0d after an epoch of %0d BX, expected Live", state_of(2), gap_long));
      end
    end

    read_counter(LINK_COUNTERS * 2 + REJOINS, value);
    if (value != 1)
      fail($sformatf("REJOINS[2] %0d, expected 1", value));
    finish_case(name);
  endtask

  // Case: SPs 16 BX ahead are late hits, after the zero-hitmap check
  task automatic case_sp_ahead();
    int value;
    int join_at;
    $display("case: SP 16 BX ahead of the local count");
    start_run();
    align_link(1, 1'b0);
    join_at = 500;
    join_feeding(1, join_at, join_at - 1, 1'b0);
    run_to(join_at - 1);
    next_bx(1'b1);
    run_to(join_at + 20);
    cycles(4);
    if (state_of(1) != 2)
      fail("link 1 did not join");

    // At local BXID 20 of the epoch: SPs for BXID 35 (15 ahead) and 36 (16 ahead)
    send_sp(1, 35, 8'h11);
    send_sp(1, 36, 8'h22);
    send_sp(1, 36, 8'h00);
    send_sp(1, 40, 8'h00);
    cycles(40);

    read_counter(LINK_COUNTERS * 1 + LATE_HITS, value);
    if (value != 1)
      fail($sformatf("LATE_HITS[1] %0d, expected 1 (the SP 16 BX ahead)", value));
    read_counter(SP_EMPTY, value);
    if (value != 2)
      fail($sformatf("SP_EMPTY %0d, expected 2 (zero hitmaps, one of them 16 BX ahead)", value));
    read_counter(SP_OVERFLOW, value);
    if (value != 0)
      fail($sformatf("SP_OVERFLOW %0d, expected 0", value));

    // Cover the events and check that only the SP 15 BX ahead reached its event
    run_to(join_at + 40);
    send_ee(1, 38, 1'b1, 1'b0);
    run_to(join_at + 60);
    cycles(200);
    if (!events.exists(join_at + 35) || events[join_at + 35].chip_count[2*6 +: 6] != 6'd1)
      fail("the SP 15 BX ahead is not in its event");
    if (!events.exists(join_at + 36) || events[join_at + 36].chip_count[2*6 +: 6] != 6'd0)
      fail("the SP 16 BX ahead reached its event");
    finish_case("SP 16 or more BX ahead is a late hit");
  endtask

  // Case stale_closing_rejoin: a closing EE read 500 BX before the BX reset
  // is stale, so the link joins discarding words up to its next closing EE
  // and the rest of the epoch it had not finished gives no late hit
  task automatic case_stale_closing();
    int value;
    $display("case: stale_closing_rejoin, link 1 read its closing EE 500 BX before the BX reset");
    start_run();
    run_to(499);
    next_bx(1'b1);
    align_link(1, 1'b0);
    run_to(999);
    next_bx(1'b1);
    run_to(1010);
    cycles(4);
    if (state_of(1) != 2)
      fail($sformatf("link 1 state %0d after the BX reset at 1000, expected Live", state_of(1)));

    // Words of the epoch that began at 500: SPs, then its closing EE for BXID 499
    send_sp(1, 40, 8'h01);
    send_sp(1, 300, 8'h02);
    send_sp(1, 460, 8'h04);
    send_ee(1, 499, 1'b1, 1'b1);
    cycles(20);
    if (state_of(1) != 2)
      fail($sformatf("link 1 state %0d after the closing EE of the old epoch, expected Live", state_of(1)));

    // The new epoch covers its events
    send_sp(1, 3, 8'h08);
    run_to(1045);
    send_ee(1, 40, 1'b0, 1'b0);
    run_to(1060);
    cycles(200);
    if (!events.exists(1003) || events[1003].missing[1] || events[1003].chip_count[2*6 +: 6] != 6'd1)
      fail("event 1003 does not hold link 1 with its SP");

    read_counter(LINK_COUNTERS * 1 + DROPS_PROTOCOL, value);
    if (value != 0)
      fail($sformatf("DROPS_PROTOCOL[1] %0d, expected 0", value));
    read_counter(LINK_COUNTERS * 1 + LATE_HITS, value);
    if (value != 0)
      fail($sformatf("LATE_HITS[1] %0d, expected 0 (old-epoch SPs discarded uncounted)", value));
    read_counter(SP_OVERFLOW, value);
    if (value != 0)
      fail($sformatf("SP_OVERFLOW %0d, expected 0", value));
    finish_case("stale_closing_rejoin");
  endtask

  // Case: a drop notice while the link is held behind its full cover queue
  // Link 0 covers only up to 502, so link 1's EEs fill the cover queue and
  // its EE for BXID 18 waits in the last stage. The notice goes ahead of the
  // eleven queued EEs, the drop counts at once, and after its EE for BXID 30
  // the link counts for no later event. The two SPs after that EE are read
  // without effect, and the marker takes the link Down.
  task automatic case_notice_held();
    int value;
    int ees;
    longint notice_at;
    longint seen_at;
    $display("case: drop notice ahead of a held link");
    start_run();
    align_link(0, 1'b0);
    align_link(1, 1'b0);
    join_feeding(0, 500, 499, 1'b0);
    send_ee(1, 499, 1'b0, 1'b1);
    run_to(499);
    next_bx(1'b1);
    cycles(4);
    if (state_of(0) != 2 || state_of(1) != 2)
      fail($sformatf("links 0 and 1 in states %0d and %0d after the join, expected Live", state_of(0), state_of(1)));
    run_to(501);
    send_ee(0, 2, 1'b1, 1'b0);

    // Queue link 1's words for BXID 1 to 30, then two SPs and the marker
    queue_mode[1] = 1'b1;
    for (int b = 1; b <= 30; b++) begin
      queued[1].push_back(sp_word(b, b));
      queued[1].push_back(ee_word(b, 1'b1));
    end
    queued[1].push_back(sp_word(31, 31));
    queued[1].push_back(sp_word(32, 32));
    queued[1].push_back('{kind: WORD_DROP, data: 32'(CAUSE_CODE)});
    // An EE acts only while the cover queue had two free entries a cycle
    // earlier, so with an SP between EEs the queue takes 15, and the tracker
    // holds the EE of BXID 18 in its last stage, the SP of BXID 19 in its
    // first and two words in its intake
    run_to(540);
    cycles(50);
    if (queued[1].size() != 2 * 12)
      fail($sformatf("%0d words queued on link 1 while held, expected %0d", queued[1].size(), 2 * 12));

    // Put the notice in front and time it
    ees = 0;
    foreach (queued[1][i])
      ees += int'(queued[1][i].kind == WORD_EE);
    queued[1].push_front(notice_word(ees, CAUSE_CODE));
    notice_at = $time;
    seen_at = -1;
    for (int i = 0; i < 20 && seen_at < 0; i++) begin
      @(posedge clk);
      #1;
      if (state_of(1) == 3)
        seen_at = $time;
    end
    if (seen_at < 0)
      fail("link 1 never showed the dropped state 3 after its notice");
    else
      $display("  link 1 shows state 3 %0d cycles after the notice", (seen_at - notice_at) / longint'(CORE_PERIOD));
    cycles(20);
    if (state_of(1) != 3)
      fail($sformatf("link 1 state %0d while its queued words wait, expected 3", state_of(1)));

    // Release the hold, and the queued EEs complete their events
    send_ee(0, 40, 1'b1, 1'b0);
    run_to(560);
    cycles(300);
    if (state_of(1) != 0)
      fail($sformatf("link 1 state %0d after its queued EEs, expected Down", state_of(1)));
    for (int s = 519; s <= 530; s++)
      if (!events.exists(s) || events[s].missing[1] || events[s].chip_count[2*6 +: 6] != 6'd1)
        fail($sformatf("event %0d does not hold link 1 with its one SP", s));
    for (int s = 531; s <= 533; s++)
      if (!events.exists(s) || !events[s].missing[1] || events[s].chip_count[2*6 +: 6] != 6'd0)
        fail($sformatf("event %0d does not miss link 1", s));

    read_counter(LINK_COUNTERS * 1 + DROPS_CODE, value);
    if (value != 1)
      fail($sformatf("DROPS_CODE[1] %0d, expected 1", value));
    for (int k = DROPS_CLOCK; k <= DROPS_OVERFLOW; k++) begin
      if (k > DROPS_RESET && k != DROPS_OVERFLOW)
        continue;
      if (k == DROPS_CODE)
        continue;
      read_counter(LINK_COUNTERS * 1 + k, value);
      if (value != 0)
        fail($sformatf("drop counter %0d of link 1 is %0d, expected 0", k, value));
    end
    read_counter(LINK_COUNTERS * 1 + SP_WORDS, value);
    if (value != 32)
      fail($sformatf("SP_WORDS[1] %0d, expected 32 (every SP up to the marker read)", value));
    read_counter(LINK_COUNTERS * 1 + LATE_HITS, value);
    if (value != 0)
      fail($sformatf("LATE_HITS[1] %0d, expected 0", value));
    queue_mode[1] = 1'b0;
    word_valid[1] = 1'b0;
    finish_case("drop notice ahead of a held link");
  endtask

  // Case: a notice while EEs wait in the held link's intake
  // Link 1 sends EEs alone while link 0 holds the close, and the EEs that
  // wait in the tracker must count in the drain.
  task automatic case_notice_intake();
    int ees;
    $display("case: drop notice with EEs held in the intake");
    start_run();
    align_link(0, 1'b0);
    align_link(1, 1'b0);
    join_feeding(0, 500, 499, 1'b0);
    send_ee(1, 499, 1'b0, 1'b1);
    run_to(499);
    next_bx(1'b1);
    cycles(4);
    run_to(501);
    send_ee(0, 2, 1'b1, 1'b0);

    // Queue link 1's EEs for BXID 1 to 30 once the local counter has passed them, then two SPs and the marker
    run_to(535);
    queue_mode[1] = 1'b1;
    for (int b = 1; b <= 30; b++)
      queued[1].push_back(ee_word(b, 1'b1));
    queued[1].push_back(sp_word(31, 31));
    queued[1].push_back(sp_word(32, 32));
    queued[1].push_back('{kind: WORD_DROP, data: 32'(CAUSE_CODE)});
    cycles(60);

    // Back-to-back EEs fill all 16 entries of the cover queue, and link 1 holds an EE in its last stage, one in
    // its first and two in its intake while the close waits for link 0
    if (queued[1].size() != 33 - 22)
      fail($sformatf("%0d words queued on link 1 while held, expected %0d", queued[1].size(), 33 - 22));

    // Put the notice in front with the EEs still behind it
    ees = 0;
    foreach (queued[1][i])
      ees += int'(queued[1][i].kind == WORD_EE);
    queued[1].push_front(notice_word(ees, CAUSE_CODE));
    cycles(40);
    if (state_of(1) != 3)
      fail($sformatf("link 1 state %0d while its queued words wait, expected 3", state_of(1)));

    // Release the hold, and every queued EE completes its event
    send_ee(0, 40, 1'b1, 1'b0);
    run_to(560);
    cycles(300);
    if (state_of(1) != 0)
      fail($sformatf("link 1 state %0d after its queued EEs, expected Down", state_of(1)));
    for (int s = 501; s <= 530; s++)
      if (!events.exists(s) || events[s].missing[1])
        fail($sformatf("event %0d misses link 1, whose EE covered it", s));
    for (int s = 531; s <= 533; s++)
      if (!events.exists(s) || !events[s].missing[1])
        fail($sformatf("event %0d does not miss link 1", s));
    queue_mode[1] = 1'b0;
    word_valid[1] = 1'b0;
    finish_case("drop notice with EEs held in the intake");
  endtask

  // Case: BX resets in two consecutive BXs, their events closed back to back
  // The engines take no event for a while, so the descriptor queue fills and
  // the close stalls, and then it closes one event a cycle. The second
  // reset's event closes in the cycle after the first reset leaves the ring.
  task automatic case_reset_pair();
    $display("case: BX resets in consecutive BXs closed back to back");
    start_run();
    run_to(250);
    ev_ready = '0;
    run_to(299);
    next_bx(1'b1);
    next_bx(1'b1);
    run_to(340);
    ev_ready = '1;
    run_to(360);
    cycles(100);
    for (int s = 298; s <= 304; s++)
      if (!events.exists(s))
        fail($sformatf("event %0d was not handed to a slot", s));
    if (events.exists(300) && (!events[300].epoch_start || events[300].bxid != 0))
      fail($sformatf("event 300 epoch start %0d BXID %0d, expected 1 and 0", events[300].epoch_start, events[300].bxid));
    if (events.exists(301) && (!events[301].epoch_start || events[301].bxid != 0))
      fail($sformatf("event 301 epoch start %0d BXID %0d, expected 1 and 0", events[301].epoch_start, events[301].bxid));
    if (events.exists(302) && (events[302].epoch_start || events[302].bxid != 1))
      fail($sformatf("event 302 epoch start %0d BXID %0d, expected 0 and 1", events[302].epoch_start, events[302].bxid));
    finish_case("BX resets in consecutive BXs closed back to back");
  endtask

  // Case: notices with nothing left to read, one drop each, counted by cause
  task automatic case_notice_causes();
    int value;
    $display("case: drop notices by cause, nothing queued");
    start_run();
    align_link(2, 1'b0);
    align_link(3, 1'b0);
    join_feeding(2, 500, 499, 1'b0);
    send_ee(3, 499, 1'b0, 1'b1);
    run_to(499);
    next_bx(1'b1);
    run_to(510);
    send_ee(2, 8, 1'b1, 1'b0);
    send_ee(3, 8, 1'b1, 1'b0);
    queue_mode[2] = 1'b1;
    queue_mode[3] = 1'b1;
    queued[2].push_back(notice_word(0, CAUSE_RESET));
    queued[2].push_back('{kind: WORD_DROP, data: 32'(CAUSE_RESET)});
    queued[3].push_back(notice_word(0, CAUSE_OVERFLOW));
    queued[3].push_back('{kind: WORD_DROP, data: 32'(CAUSE_OVERFLOW)});
    cycles(10);
    if (state_of(2) != 0 || state_of(3) != 0)
      fail($sformatf("links 2 and 3 in states %0d and %0d after their notices, expected Down", state_of(2),
                     state_of(3)));
    run_to(530);
    cycles(100);
    if (!events.exists(508) || events[508].missing[2] || events[508].missing[3])
      fail("event 508 lost a link that covered it before its notice");
    if (!events.exists(509) || !events[509].missing[2] || !events[509].missing[3])
      fail("event 509 holds a link after its notice");
    read_counter(LINK_COUNTERS * 2 + DROPS_RESET, value);
    if (value != 1)
      fail($sformatf("DROPS_RESET[2] %0d, expected 1", value));
    read_counter(LINK_COUNTERS * 3 + DROPS_OVERFLOW, value);
    if (value != 1)
      fail($sformatf("DROPS_OVERFLOW[3] %0d, expected 1", value));
    read_counter(LINK_COUNTERS * 3 + DROPS_STALL, value);
    if (value != 0)
      fail($sformatf("DROPS_STALL[3] %0d, expected 0", value));
    read_counter(LINK_COUNTERS * 2 + DROPS_CODE, value);
    if (value != 0)
      fail($sformatf("DROPS_CODE[2] %0d, expected 0", value));
    queue_mode[3:2] = '0;
    word_valid[3:2] = '0;
    finish_case("drop notices by cause");
  endtask

  // Case: a clock notice whose count is never reached, because the receive
  // side froze before writing the rest, ends when the frozen FIFO runs empty
  task automatic case_notice_frozen();
    int value;
    $display("case: clock notice, frozen FIFO runs empty before its count");
    start_run();
    align_link(2, 1'b0);
    join_feeding(2, 500, 499, 1'b0);
    run_to(499);
    next_bx(1'b1);
    run_to(510);
    send_ee(2, 4, 1'b1, 1'b0);
    queue_mode[2] = 1'b1;
    queued[2].push_back(notice_word(3, CAUSE_CLOCK));
    queued[2].push_back(sp_word(6, 6));
    queued[2].push_back(ee_word(7, 1'b1));
    queued[2].push_back(sp_word(8, 8));
    clock_alive[2] = 1'b0;
    cycles(10);
    if (state_of(2) != 3 && state_of(2) != 0)
      fail($sformatf("link 2 state %0d after its clock notice, expected 3 or 0", state_of(2)));
    run_to(530);
    cycles(200);
    if (state_of(2) != 0)
      fail($sformatf("link 2 state %0d once its frozen FIFO ran empty, expected Down", state_of(2)));
    if (!events.exists(506) || events[506].missing[2] || events[506].chip_count[4*6 +: 6] != 6'd1)
      fail("event 506 does not hold link 2 with its SP");
    if (!events.exists(508) || !events[508].missing[2])
      fail("event 508 holds link 2");
    read_counter(LINK_COUNTERS * 2 + DROPS_CLOCK, value);
    if (value != 1)
      fail($sformatf("DROPS_CLOCK[2] %0d, expected 1", value));
    queue_mode[2] = 1'b0;
    word_valid[2] = 1'b0;
    finish_case("clock notice with a frozen FIFO");
  endtask

  // Case: the first event after the release carries the epoch bit
  task automatic case_first_epoch();
    $display("case: epoch bit of the event with s = 0");
    start_run();
    run_to(20);
    cycles(100);
    if (!events.exists(0))
      fail("no event with s = 0");
    else if (!events[0].epoch_start || events[0].bxid != 0 || events[0].ftype != FTYPE_NO_LINK)
      fail($sformatf("event 0 epoch %0b BXID %0d FTYPE %0d, expected 1, 0, 1", events[0].epoch_start, events[0].bxid,
                     events[0].ftype));
    if (events.exists(1) && events[1].epoch_start)
      fail("event 1 carries the epoch bit");
    finish_case("epoch bit of the event with s = 0");
  endtask

  // Case: links stay live past 2^15 and 2^16 BX after the join
  // Link 0 covers every BX in blocks of 32 with one SP on each chip, link 1
  // covers the first 1024 BX and loses its clock. Every event must hold link 0
  // and its two SPs, and link 1 only up to its last covered BX, across both
  // turns of the 16-bit sequence number.
  localparam int LONG_JOIN = 500;
  localparam int LONG_BLOCK = 32;
  localparam int LONG_SP_AT = 20;
  localparam int LONG_DROP_AFTER = 1024;
  localparam int LONG_END = LONG_JOIN + 65536 + 1536;

  bit long_watch = 1'b0;
  int long_last = -1;
  int long_seen = 0;
  int long_bad = 0;

  always @(posedge clk)
    if (!rst && long_watch)
      for (int k = 0; k < SLOTS; k++)
        if (ev_valid[k]) begin
          int unwrapped;
          int offset;
          bit wrong;
          unwrapped = long_last < 0 ? int'(ev[k].seq) : long_last + int'(16'(ev[k].seq - 16'(long_last)));
          long_last = unwrapped;
          offset = unwrapped - LONG_JOIN;
          wrong = 1'b0;
          if (offset >= 0 && unwrapped < LONG_END - 2 * LONG_BLOCK) begin
            long_seen++;
            wrong = ev[k].missing[0] || ev[k].ftype != FTYPE_DATA;
            if (offset % LONG_BLOCK == LONG_SP_AT)
              wrong |= ev[k].chip_count[0 +: 6] != 6'd1 || ev[k].chip_count[6 +: 6] != 6'd1;
            if (offset < LONG_DROP_AFTER)
              wrong |= ev[k].missing[1];
            else if (offset >= LONG_DROP_AFTER + LONG_BLOCK)
              wrong |= !ev[k].missing[1];
          end
          if (wrong) begin
            if (long_bad < 4)
              fail($sformatf("event %0d (%0d BX after the join): missing %b FTYPE %0d chip counts %0d %0d",
                             unwrapped, offset, ev[k].missing, ev[k].ftype, ev[k].chip_count[0 +: 6],
                             ev[k].chip_count[6 +: 6]));
            long_bad++;
          end
        end

  function automatic rx_word_t long_sp(input int chip, input int bxid);
    return '{kind: WORD_SP, data: {1'(chip), 9'(bxid % 512), 7'd30, 6'd12, 8'h01, 1'b1}};
  endfunction

  task automatic case_long_live();
    $display("case: links live past 2^15 and 2^16 BX after the join");
    start_run();
    long_last = -1;
    long_seen = 0;
    long_bad = 0;
    long_watch = 1'b1;
    align_link(0, 1'b0);
    align_link(1, 1'b0);
    run_to(LONG_JOIN - 5);
    send_ee(0, LONG_JOIN - 1, 1'b0, 1'b1);
    send_ee(1, LONG_JOIN - 1, 1'b0, 1'b1);
    run_to(LONG_JOIN - 1);
    next_bx(1'b1);
    cycles(4);
    if (state_of(0) != 2 || state_of(1) != 2)
      fail($sformatf("links 0 and 1 in states %0d and %0d after the BX reset, expected Live", state_of(0), state_of(1)));

    queue_mode[1:0] = 2'b11;
    for (int block = LONG_JOIN; block + LONG_BLOCK <= LONG_END; block += LONG_BLOCK) begin
      int last_bxid;
      last_bxid = (block + LONG_BLOCK - 1 - LONG_JOIN) % ORBIT_BX;
      run_to(block + LONG_BLOCK + 1);
      queued[0].push_back(long_sp(0, (block + LONG_SP_AT - LONG_JOIN) % ORBIT_BX));
      queued[0].push_back(long_sp(1, (block + LONG_SP_AT - LONG_JOIN) % ORBIT_BX));
      queued[0].push_back(ee_word(last_bxid, 1'b1));
      if (block - LONG_JOIN < LONG_DROP_AFTER)
        queued[1].push_back(ee_word(last_bxid, 1'b1));
      if (block - LONG_JOIN + LONG_BLOCK == LONG_DROP_AFTER) begin
        cycles(40);
        clock_alive[1] = 1'b0;
        aligned[1] = 1'b0;
      end
      if ((block - LONG_JOIN) % 16384 == 0)
        $display("  %0d BX after the join, %0d events checked, %0d wrong", block - LONG_JOIN, long_seen, long_bad);
    end
    cycles(400);
    if (state_of(0) != 2)
      fail($sformatf("link 0 state %0d at the end, expected Live", state_of(0)));
    if (long_seen < LONG_END - LONG_JOIN - 3 * LONG_BLOCK)
      fail($sformatf("%0d events checked, expected at least %0d", long_seen, LONG_END - LONG_JOIN - 3 * LONG_BLOCK));
    if (long_bad != 0)
      fail($sformatf("%0d of %0d events wrong", long_bad, long_seen));
    long_watch = 1'b0;
    queue_mode[1:0] = '0;
    word_valid[1:0] = '0;
    finish_case("links live past 2^15 and 2^16 BX");
  endtask

  // Case: a BX reset reaches a link 40,000 BX after its join, with no BX reset between
  localparam int QUIET_JOIN = 500;
  localparam int QUIET_RESET = QUIET_JOIN + 40000;

  task automatic case_long_epoch();
    int value;
    $display("case: BX reset 40,000 BX after the join, none between");
    start_run();
    align_link(0, 1'b0);
    run_to(QUIET_JOIN - 5);
    send_ee(0, QUIET_JOIN - 1, 1'b0, 1'b1);
    run_to(QUIET_JOIN - 1);
    next_bx(1'b1);
    cycles(4);
    queue_mode[0] = 1'b1;

    // Cover the long epoch in blocks, then close it at the BX reset
    for (int block = QUIET_JOIN; block + LONG_BLOCK < QUIET_RESET; block += LONG_BLOCK) begin
      run_to(block + LONG_BLOCK + 1);
      queued[0].push_back(long_sp(0, (block + LONG_SP_AT - QUIET_JOIN) % ORBIT_BX));
      queued[0].push_back(ee_word((block + LONG_BLOCK - 1 - QUIET_JOIN) % ORBIT_BX, 1'b1));
    end
    run_to(QUIET_RESET - 1);
    next_bx(1'b1);
    run_to(QUIET_RESET + 2);
    queued[0].push_back('{kind: WORD_EE, data: {18'd0, 1'b1, 1'b1, 12'((QUIET_RESET - 1 - QUIET_JOIN) % ORBIT_BX)}});
    for (int block = QUIET_RESET; block < QUIET_RESET + 4 * LONG_BLOCK; block += LONG_BLOCK) begin
      run_to(block + LONG_BLOCK + 1);
      queued[0].push_back(long_sp(0, block + LONG_SP_AT - QUIET_RESET));
      queued[0].push_back(ee_word(block + LONG_BLOCK - 1 - QUIET_RESET, 1'b0));
    end
    cycles(400);

    if (state_of(0) != 2)
      fail($sformatf("link 0 state %0d after the BX reset, expected Live", state_of(0)));
    read_counter(LINK_COUNTERS * 0 + DROPS_PROTOCOL, value);
    if (value != 0)
      fail($sformatf("DROPS_PROTOCOL[0] %0d, expected 0", value));
    for (int n = QUIET_RESET; n < QUIET_RESET + 3 * LONG_BLOCK; n++) begin
      int key;
      key = n % 65536;
      if (!events.exists(key) || events[key].missing[0] || events[key].ftype != FTYPE_DATA) begin
        fail($sformatf("event %0d after the BX reset does not hold link 0", n));
        break;
      end
    end
    queue_mode[0] = 1'b0;
    word_valid[0] = 1'b0;
    finish_case("BX reset 40,000 BX after the join");
  endtask

  initial begin
    $display("aligner rule testbench");
    case_bounded_request();
    case_short_epoch("short_epoch_rejoin", 300, 447, 448);
    case_short_epoch("rejoin at a reset 448 BX after the release", 448, 0, 0);
    case_short_epoch("rejoin after an epoch of 32768 BX or more", 300, 33000, 448);
    case_sp_ahead();
    case_stale_closing();
    case_notice_held();
    case_notice_intake();
    case_reset_pair();
    case_notice_causes();
    case_notice_frozen();
    case_first_epoch();
    case_long_live();
    case_long_epoch();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "aligner rule testbench failed");
    $finish;
  end

endmodule
