// Event aligner and switch testbench

module aligner_tb;

  import readout_pkg::*;

  localparam int CORE_PERIOD = 11667;
  localparam int FIRST_SEQ = 65000;
  localparam int FIRST_BXID = 1000;
  localparam int LAST_BX = 5700;

  // Scenario times, in BX from the start
  localparam int RESET_FIRST = 60;
  localparam int RELEASED_BX = 570;
  localparam int HELD_BX = 140;
  localparam int LATE_BX = 200;
  localparam int EMPTY_BX = 220;
  localparam int CROWDED_BX = 260;
  localparam int RESET_EARLY = 520;
  localparam int MARKER_BX = 600;
  localparam int STALL_BX_START = 700;
  localparam int RESET_REJOIN = 1000;
  localparam int DEAD_CLOCK_BX = 1200;
  localparam int CLOCK_BACK_BX = 1300;
  localparam int BACKSTOP_BX_START = 1400;
  localparam int RESET_LAST = 2000;
  localparam int WRONG_CLOSE_BX = 5640;
  localparam int AHEAD_BX = 5660;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // Device under test
  logic                   record_valid = 1'b0;
  logic                   record_ready;
  bx_record_t             record;
  logic [LINKS-1:0]       word_valid = '0;
  logic [LINKS-1:0]       word_ready;
  rx_word_t [LINKS-1:0]   word;
  logic [LINKS-1:0]       aligned = '0;
  logic [LINKS-1:0]       clock_alive = '1;
  logic [LINKS-1:0]       core_reset_request;
  logic [CHIPS-1:0]       flip = 8'b0100_1000;
  logic [SLOTS-1:0]       ev_valid;
  logic [SLOTS-1:0]       ev_ready = '0;
  descriptor_t [SLOTS-1:0] ev;
  logic [SLOTS-1:0]       sp_valid;
  logic [SLOTS-1:0]       sp_ready = '0;
  sp_t [SLOTS-1:0]        sp;
  logic [15:0]            link_state;
  logic [255:0][4:0]      counter_step;
  logic [SLOTS-1:0][4:0]  slot_queue_depth;

  // Counter values read back at the end
  logic [LINKS-1:0][31:0] late_hits;
  logic [LINKS-1:0][31:0] drops_marker;
  logic [LINKS-1:0][31:0] drops_clock;
  logic [LINKS-1:0][31:0] drops_protocol;
  logic [LINKS-1:0][31:0] drops_stall;
  logic [LINKS-1:0][31:0] sp_words;
  logic [LINKS-1:0][31:0] ee_words;
  logic [LINKS-1:0][31:0] rejoins;
  logic [31:0]            sp_empty;
  logic [31:0]            sp_overflow;
  logic [31:0]            events_closed;
  logic [31:0]            events_no_link;
  logic [31:0]            backstop_closes;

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
    .flip              (flip),
    .stall_limit       (16'(STALL_BX)),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .ev                (ev),
    .sp_valid          (sp_valid),
    .sp_ready          (sp_ready),
    .sp                (sp),
    .link_state        (link_state),
    .counter_step      (counter_step),
    .slot_queue_depth  (slot_queue_depth)
  );

  // Cases and errors
  string case_names [$];
  int    case_errors [string];
  int    corrupt = 0;

  task automatic add_case(input string name);
    case_names.push_back(name);
    case_errors[name] = 0;
  endtask

  // The close queue holds sixteen descriptors, so at most sixteen events wait for slots at once
  localparam int QUEUE_LIMIT = 16;
  int depth_most = 0;

  always @(posedge clk)
    if (!rst) begin
      int total;
      total = 0;
      for (int k = 0; k < SLOTS; k++)
        total += int'(slot_queue_depth[k]);
      if (total > QUEUE_LIMIT)
        fail("slot queue depths", $sformatf("%0d events waiting for slots, at most %0d fit", total, QUEUE_LIMIT));
      if (total > depth_most)
        depth_most = total;
    end

  function automatic void fail(input string name, input string message);
    if (case_errors[name] < 8)
      $display("  error in '%s': %s", name, message);
    case_errors[name] = case_errors[name] + 1;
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
          fail("counter steps", $sformatf("index 0x%02x stepped by %0d, which the aligner does not count", index, counter_step[index]));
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

  // Name the case that owns an event
  function automatic string case_of(input int n);
    if (n < RESET_FIRST) return "no link counts before the first BX reset";
    if (n < RESET_FIRST + 20) return "closing EE ahead of the local BX reset";
    if (n >= HELD_BX - 20 && n <= HELD_BX) return "SP 15 BX behind the newest";
    if (n >= LATE_BX - 45 && n <= LATE_BX) return "late hit";
    if (n >= CROWDED_BX - 2 && n <= CROWDED_BX + 2) return "33rd SP of one chip in one event";
    if (n >= RELEASED_BX - 20 && n <= RELEASED_BX) return "SP 16 BX behind the newest";
    if (n >= RESET_EARLY - 10 && n < RESET_EARLY + 40) return "early BX reset";
    if (n >= MARKER_BX - 20 && n < STALL_BX_START - 40) return "drop with an EE just ahead of the marker";
    if (n >= STALL_BX_START - 40 && n < RESET_REJOIN - 10) return "stall";
    if (n >= RESET_REJOIN - 10 && n < RESET_REJOIN + 150) return "rejoin with skew";
    if (n >= DEAD_CLOCK_BX - 30 && n < DEAD_CLOCK_BX + 60) return "drop on a dead clock after draining";
    if (n >= BACKSTOP_BX_START - 30 && n < RESET_LAST - 10) return "backstop";
    if (n >= RESET_LAST + ORBIT_BX - 60 && n < RESET_LAST + ORBIT_BX + 60) return "EE and SP mapping across the orbit wrap";
    if (n >= WRONG_CLOSE_BX - 40 && n < AHEAD_BX - 40) return "closing EE that does not end the epoch";
    if (n >= AHEAD_BX - 40) return "EE two BX ahead of the local counter";
    return "normal traffic";
  endfunction

  // Local BX numbering, fixed for the whole run
  int  bxid_of [];
  bit  parity_of [];
  bit  epoch_start_of [];

  function automatic bit is_reset(input int n);
    return n == RESET_FIRST || n == RESET_EARLY || n == RESET_REJOIN || n == RESET_LAST;
  endfunction

  initial begin
    int bxid;
    bit parity;
    bxid_of = new[LAST_BX + 200];
    parity_of = new[LAST_BX + 200];
    epoch_start_of = new[LAST_BX + 200];
    bxid = FIRST_BXID;
    parity = 1'b0;
    for (int n = 0; n < LAST_BX + 200; n++) begin
      if (n != 0) begin
        if (is_reset(n)) begin
          bxid = 0;
          parity = !parity;
        end else begin
          bxid = (bxid == ORBIT_BX - 1) ? 0 : bxid + 1;
        end
      end
      bxid_of[n] = bxid;
      parity_of[n] = parity;
      epoch_start_of[n] = is_reset(n);
    end
  end

  // Expected events
  bit [21:0] expected_sp [int][$];
  bit [3:0]  expected_present [int];
  bit        expected_lost [int];

  function automatic bit [3:0] present_of(input int n);
    return expected_present.exists(n) ? expected_present[n] : 4'd0;
  endfunction

  // Front ends
  rx_word_t link_queue [LINKS][$];
  bit       front_on [LINKS];
  int       skew [LINKS] = '{0, 8, 0, 24};
  bit       marker_sent = 1'b0;
  int       ee_every [LINKS] = '{32, 32, 32, 64};
  int       last_cover [LINKS];
  bit       repeat_only [LINKS];
  bit       tb_live [LINKS];
  int       tb_live_from [LINKS];
  bit       tb_aligned [LINKS];
  int       drop_bx [LINKS];
  int       last_ee_bx [LINKS];
  int       cover_at_drop [LINKS];
  int       ee_at_drop [LINKS];
  bit       aligned_before [LINKS];
  bit       closed_early [LINKS];
  bit       tb_seen_ee [LINKS];
  int       drop_list [LINKS][$];
  int       now = -1;
  int       last_reset = -1;

  function automatic bit [21:0] mirror(input bit [21:0] entry, input bit flipped);
    bit [6:0] column;
    bit [7:0] hitmap;
    column = entry[21:15];
    hitmap = entry[8:1];
    if (!flipped)
      return entry;
    return {7'd127 - column, entry[14:9], hitmap[3:0], hitmap[7:4], entry[0]};
  endfunction

  function automatic void push_word(input int l, input word_kind_t kind, input bit [31:0] data);
    rx_word_t w;
    w.kind = kind;
    w.data = data;
    link_queue[l].push_back(w);
  endfunction

  // An SP of BX b on chip c of link l, expected in event b unless told otherwise
  function automatic void send_sp(input int l, input int c, input int b, input bit [21:0] entry, input bit expected);
    int key;
    push_word(l, WORD_SP, {1'(c), 9'(bxid_of[b] % 512), entry});
    if (expected && entry[8:1] != 0) begin
      key = b * 8 + 2 * l + c;
      if (expected_sp[key].size() < 32)
        expected_sp[key].push_back(mirror(entry, flip[2 * l + c]));
      else
        expected_lost[b] = 1'b1;
    end
  endfunction

  function automatic bit [21:0] random_entry();
    bit [21:0] entry;
    entry = 22'($urandom);
    if (entry[8:1] == 0)
      entry[1] = 1'b1;
    return entry;
  endfunction

  // An EE for BX b; events newly covered while the link is live become present
  function automatic void send_ee(input int l, input int b, input bit count, input bit closing = 1'b0);
    bit parity;
    parity = parity_of[b];
    if (corrupt != 0 && l == 3 && b > MARKER_BX && b < MARKER_BX + 40)
      parity = !parity;
    push_word(l, WORD_EE, {8'd0, 10'd0, closing, parity, 12'(bxid_of[b])});
    last_ee_bx[l] = now;
    if (count && tb_live[l])
      for (int s = last_cover[l] + 1; s <= b; s++)
        if (s >= tb_live_from[l])
          expected_present[s] = present_of(s) | 4'(1 << l);
    if (count)
      last_cover[l] = b;
  endfunction

  function automatic void front_end_step(input int l, input int f);
    // Close the old epoch before any word of the new one
    if (epoch_start_of[f] && !closed_early[l])
      send_ee(l, f - 1, 1'b1, 1'b1);
    closed_early[l] = 1'b0;

    if (repeat_only[l]) begin
      if (f % 32 == 0)
        send_ee(l, last_cover[l], 1'b0);
      return;
    end

    for (int c = 0; c < 2; c++) begin
      int count;
      int roll;
      roll = int'($urandom % 10);
      count = roll < 5 ? 0 : (roll < 8 ? 1 : 2);
      if (l == 1 && c == 0 && f == CROWDED_BX)
        count = 33;
      if (l == 0 && c == 1 && f == HELD_BX)
        count = 1;
      if (l == 2 && f >= RESET_FIRST - 4 && f < RESET_FIRST)
        count = 0;
      if (l == 3 && c == 0 && f == RELEASED_BX && count == 0)
        count = 1;
      for (int i = 0; i < count; i++)
        send_sp(l, c, f, random_entry(), 1'b1);
    end

    // Directed words
    if (l == 0 && f == HELD_BX)
      send_sp(0, 1, f - 15, random_entry(), 1'b1);
    if (l == 1 && f == LATE_BX)
      send_sp(1, 0, f - 40, random_entry(), 1'b0);
    if (l == 3 && f == RELEASED_BX) begin
      send_sp(3, 0, f - 16, random_entry(), 1'b0);
      expected_lost[f - 16] = 1'b1;
    end
    if (l == 1 && f == EMPTY_BX)
      send_sp(1, 1, f, {random_entry()[21:9], 8'd0, 1'b0}, 1'b1);

    if (f % ee_every[l] == 0 && f - 16 > last_cover[l] && !epoch_start_between(f - 16, f))
      send_ee(l, f - 16, 1'b1);

    // Closing EE sent before the local BX reset reaches the core
    if (l == 2 && is_reset(f + 1) && f + 1 == RESET_FIRST) begin
      send_ee(l, f, 1'b1, 1'b1);
      closed_early[l] = 1'b1;
    end
  endfunction

  function automatic bit epoch_start_between(input int first, input int last);
    for (int n = first + 1; n <= last; n++)
      if (epoch_start_of[n])
        return 1'b1;
    return 1'b0;
  endfunction

  // Receiver models: reset on request, then align again
  typedef enum int {RX_RESET, RX_WAIT, RX_RUN} rx_state_t;
  rx_state_t rx_state [LINKS];
  int        rx_wait [LINKS];
  int        rejoin_skew [LINKS] = '{0, 40, 6, 12};

  task automatic receiver_step();
    for (int l = 0; l < LINKS; l++) begin
      case (rx_state[l])
        RX_RUN: begin
          if (core_reset_request[l]) begin
            rx_state[l] = RX_RESET;
            link_queue[l].delete();
            aligned[l] = 1'b0;
            front_on[l] = 1'b0;
            tb_live[l] = 1'b0;
            tb_aligned[l] = 1'b0;
            tb_seen_ee[l] = 1'b0;
            drop_list[l].push_back(now);
            if (drop_bx[l] < 0) begin
              drop_bx[l] = now;
              cover_at_drop[l] = last_cover[l];
              ee_at_drop[l] = last_ee_bx[l];
            end
            $display("[BX %0d] link %0d dropped, receiver reset", now, l);
          end
        end
        RX_RESET: begin
          link_queue[l].delete();
          if (!core_reset_request[l] && clock_alive[l]) begin
            rx_state[l] = RX_WAIT;
            rx_wait[l] = 30;
          end
        end
        default: begin
          rx_wait[l]--;
          if (rx_wait[l] == 0) begin
            rx_state[l] = RX_RUN;
            aligned[l] = 1'b1;
            front_on[l] = 1'b1;
            repeat_only[l] = 1'b0;
            if (aligned_before[l])
              skew[l] = rejoin_skew[l];
            aligned_before[l] = 1'b1;
            last_cover[l] = now - skew[l] - 17;
            $display("[BX %0d] link %0d aligned", now, l);
          end
        end
      endcase
    end
  endtask

  // Local BX step
  bx_record_t pending_record;

  task automatic bx_step();
    int n;
    now++;
    n = now;
    pending_record.seq = 16'(FIRST_SEQ + n);
    pending_record.bxid = 12'(bxid_of[n]);
    pending_record.epoch_start = epoch_start_of[n];

    // Join only where the ending epoch lasted 448 BX. The first record is no
    // epoch start, so the first epoch counts as long.
    if (epoch_start_of[n]) begin
      for (int l = 0; l < LINKS; l++) begin
        if (tb_aligned[l] && !tb_live[l] && tb_seen_ee[l] && (last_reset < 0 || n - last_reset >= 448)) begin
          tb_live[l] = 1'b1;
          tb_live_from[l] = n;
        end
      end
      $display("[BX %0d] BX reset, live links %b%b%b%b", n, tb_live[3], tb_live[2], tb_live[1], tb_live[0]);
      last_reset = n;
    end

    // Scenario
    if (n == STALL_BX_START) begin
      front_on[3] = 1'b0;
      $display("[BX %0d] link 3 stops sending", n);
    end
    if (n == BACKSTOP_BX_START) begin
      repeat_only[0] = 1'b1;
      $display("[BX %0d] link 0 repeats its last EE", n);
    end
    if (n == CLOCK_BACK_BX)
      clock_alive[2] = 1'b1;

    for (int l = 0; l < LINKS; l++) begin
      int f;
      f = n - skew[l];
      if (front_on[l] && f >= 0)
        front_end_step(l, f);
    end

    // Drop link 1 right behind an EE that covers its newest BX, once, because
    // its skew changes when it rejoins
    if (n == MARKER_BX + skew[1] && !marker_sent) begin
      marker_sent = 1'b1;
      send_ee(1, MARKER_BX, 1'b1);
      push_word(1, WORD_DROP, 32'd1);
      front_on[1] = 1'b0;
      tb_live[1] = 1'b0;
      $display("[BX %0d] link 1 sends an EE for BX %0d and a drop marker", n, MARKER_BX);
    end

    // A closing bit on an EE that does not cover the BX before a reset
    if (n == WRONG_CLOSE_BX) begin
      tb_live[3] = 1'b0;
      front_on[3] = 1'b0;
      send_ee(3, n - skew[3], 1'b0, 1'b1);
      $display("[BX %0d] link 3 sends a closing EE in mid-epoch", n);
    end

    // An EE for a BX that the local counter has not reached
    if (n == AHEAD_BX) begin
      tb_live[1] = 1'b0;
      front_on[1] = 1'b0;
      send_ee(1, n + 3, 1'b0);
      $display("[BX %0d] link 1 sends an EE for BX %0d", n, n + 3);
    end

    // Stop link 2's clock with words still queued
    if (n == DEAD_CLOCK_BX) begin
      send_ee(2, DEAD_CLOCK_BX - 16, 1'b1);
      clock_alive[2] = 1'b0;
      front_on[2] = 1'b0;
      tb_live[2] = 1'b0;
      $display("[BX %0d] link 2 clock stops with %0d words queued", n, link_queue[2].size());
    end
  endtask

  // Slot consumers
  int        slot_next [SLOTS] = '{default: -1};
  bit        seen_event [int];
  int        events_seen = 0;
  int        slot_event [SLOTS];
  bit [24:0] slot_expect [SLOTS][$];
  bit        slot_busy [SLOTS];
  int        lost_events = 0;

  function automatic int event_of(input bit [15:0] seq);
    bit [15:0] distance;
    distance = 16'(FIRST_SEQ + now) - seq;
    return now - int'(distance);
  endfunction

  task automatic take_event(input int k);
    descriptor_t d;
    int          n;
    string       name;
    bit [3:0]    present;
    int          total;

    d = ev[k];
    n = event_of(d.seq);
    name = case_of(n);
    present = present_of(n);
    events_seen++;

    if (slot_busy[k])
      fail("slot order and back-pressure", $sformatf("slot %0d took event %0d before finishing %0d", k, n, slot_event[k]));
    if (slot_next[k] >= 0 && n != slot_next[k])
      fail("slot order and back-pressure", $sformatf("slot %0d took event %0d, expected %0d", k, n, slot_next[k]));
    if (int'(d.seq[2:0]) != k)
      fail("slot order and back-pressure", $sformatf("event %0d went to slot %0d", n, k));
    if (seen_event.exists(n))
      fail("slot order and back-pressure", $sformatf("event %0d handed out twice", n));
    seen_event[n] = 1'b1;
    slot_next[k] = n + SLOTS;

    // Link 2 read its closing EE while aligned, link 3 had read no EE when the reset came
    if (n == RESET_FIRST && d.missing[2])
      fail("closing EE ahead of the local BX reset", "link 2 missing from the first event of its epoch");
    if (n == RESET_FIRST && !d.missing[3])
      fail("join only after an EE has been read", "link 3 joined the first epoch without having read an EE");
    if (n == RESET_EARLY && d.missing[3])
      fail("join only after an EE has been read", "link 3 missing from the next epoch");

    if (d.bxid != 12'(bxid_of[n]))
      fail(name, $sformatf("event %0d BXID %0d, expected %0d", n, d.bxid, bxid_of[n]));
    if (d.epoch_start != epoch_start_of[n])
      fail(name, $sformatf("event %0d epoch_start %0b", n, d.epoch_start));
    if (d.missing != ~present)
      fail(name, $sformatf("event %0d missing %b, expected %b", n, d.missing, ~present));
    if (d.ftype != (present == 0 ? FTYPE_NO_LINK : FTYPE_DATA))
      fail(name, $sformatf("event %0d ftype %0d", n, d.ftype));
    if (d.lost != (expected_lost.exists(n) ? expected_lost[n] : 1'b0))
      fail(name, $sformatf("event %0d lost flag %0b", n, d.lost));
    if (d.lost)
      lost_events++;
    if (16'(d.close_time - d.seq) == 0 || 16'(d.close_time - d.seq) > 16'd1000)
      fail(name, $sformatf("event %0d close time %0d is %0d BX after it", n, d.close_time, 16'(d.close_time - d.seq)));

    total = 0;
    for (int c = 0; c < CHIPS; c++) begin
      int key;
      int count;
      key = n * 8 + c;
      count = (present[c / 2] && expected_sp.exists(key)) ? expected_sp[key].size() : 0;
      if (int'(d.chip_count[c*6 +: 6]) != count)
        fail(name, $sformatf("event %0d chip %0d has %0d SPs, expected %0d", n, c, d.chip_count[c*6 +: 6], count));
      for (int i = 0; i < count; i++) begin
        bit [21:0] entry;
        entry = expected_sp[key][i];
        slot_expect[k].push_back({3'(c), entry});
      end
      total += int'(d.chip_count[c*6 +: 6]);
      if (expected_sp.exists(key))
        expected_sp.delete(key);
    end
    expected_present.delete(n - 100);
    slot_event[k] = n;
    slot_busy[k] = total != 0;
    if (total != slot_expect[k].size()) begin
      slot_expect[k].delete();
      slot_busy[k] = 1'b0;
    end
  endtask

  task automatic take_sp(input int k);
    bit [24:0] expected;
    string     name;
    name = case_of(slot_event[k]);
    if (!slot_busy[k] || slot_expect[k].size() == 0) begin
      fail("slot order and back-pressure", $sformatf("slot %0d sent an SP outside an event", k));
      return;
    end
    expected = slot_expect[k].pop_front();
    if (sp[k] != expected)
      fail(name, $sformatf("event %0d SP %h, expected %h", slot_event[k], sp[k], expected));
    if (slot_expect[k].size() == 0)
      slot_busy[k] = 1'b0;
  endtask

  // Cycle loop: drive after each negative edge, sample before the next positive edge
  bit [LINKS-1:0] pop_word = '0;
  int             cycle = 0;
  int             pattern = 0;

  initial begin
    if ($test$plusargs("corrupt"))
      corrupt = 1;

    add_case("no link counts before the first BX reset");
    add_case("closing EE ahead of the local BX reset");
    add_case("join only after an EE has been read");
    add_case("SP 15 BX behind the newest");
    add_case("late hit");
    add_case("SP with a zero hitmap");
    add_case("33rd SP of one chip in one event");
    add_case("SP 16 BX behind the newest");
    add_case("early BX reset");
    add_case("drop with an EE just ahead of the marker");
    add_case("stall");
    add_case("rejoin with skew");
    add_case("drop on a dead clock after draining");
    add_case("backstop");
    add_case("EE and SP mapping across the orbit wrap");
    add_case("closing EE that does not end the epoch");
    add_case("EE two BX ahead of the local counter");
    add_case("normal traffic");
    add_case("slot order and back-pressure");
    add_case("slot queue depths");
    add_case("counter steps");

    for (int l = 0; l < LINKS; l++) begin
      rx_state[l] = RX_RESET;
      front_on[l] = 1'b0;
      last_cover[l] = -100;
      drop_bx[l] = -1;
    end

    $display("aligner and switch testbench");
    repeat (5) @(negedge clk);
    rst = 1'b0;

    while (now < LAST_BX || events_seen < LAST_BX - 100) begin
      @(negedge clk);
      cycle++;
      if (cycle > 40 * LAST_BX) begin
        fail("slot order and back-pressure", "time-out waiting for events");
        break;
      end

      for (int l = 0; l < LINKS; l++)
        if (pop_word[l] && link_queue[l].size() != 0) begin
          if (link_queue[l][0].kind == WORD_EE && tb_aligned[l] && !tb_live[l])
            tb_seen_ee[l] = 1'b1;
          void'(link_queue[l].pop_front());
        end

      // One BX every 15/7 core cycles
      record_valid = 1'b0;
      if (now < LAST_BX) begin
        pattern++;
        if (pattern == ((now % 7 == 6) ? 3 : 2)) begin
          pattern = 0;
          bx_step();
          record = pending_record;
          record_valid = 1'b1;
        end
      end

      receiver_step();

      for (int l = 0; l < LINKS; l++)
        if (aligned[l] && !tb_aligned[l] && rx_state[l] == RX_RUN && rx_wait[l] == 0)
          tb_aligned[l] = 1'b1;

      for (int l = 0; l < LINKS; l++) begin
        word_valid[l] = rx_state[l] == RX_RUN && link_queue[l].size() != 0;
        word[l] = link_queue[l].size() != 0 ? link_queue[l][0] : '0;
      end
      ev_ready = 8'($urandom) | 8'($urandom) | 8'($urandom);
      sp_ready = 8'($urandom) | 8'($urandom) | 8'($urandom);

      #1;
      if (record_valid && !record_ready)
        fail("normal traffic", "record refused");
      for (int l = 0; l < LINKS; l++)
        pop_word[l] = word_valid[l] && word_ready[l];
      for (int k = 0; k < SLOTS; k++) begin
        if (ev_valid[k] && ev_ready[k])
          take_event(k);
        if (sp_valid[k] && sp_ready[k])
          take_sp(k);
      end
    end

    // Take the links' words away once the loop stops popping them, or the
    // aligner reads the last offered word again on every cycle
    @(negedge clk);
    word_valid = '0;
    record_valid = 1'b0;

    if (depth_most == 0)
      fail("slot queue depths", "no event ever waited for its slot under back-pressure");

    // Take the counters from the summed steps
    repeat (200) @(negedge clk);
    drops_marker = '0;
    for (int index = 0; index < 11 * LINKS + 5; index++) begin
      logic [31:0] value;
      value = 32'(counter_total(index));
      if (index < 11 * LINKS) begin
        case (index % 11)
          0: late_hits[index / 11] = value;
          1: drops_clock[index / 11] = value;
          2, 3, 6, 10: drops_marker[index / 11] += value;
          4: drops_protocol[index / 11] = value;
          5: drops_stall[index / 11] = value;
          7: sp_words[index / 11] = value;
          8: ee_words[index / 11] = value;
          default: rejoins[index / 11] = value;
        endcase
      end else begin
        case (index - 11 * LINKS)
          0: sp_empty = value;
          1: sp_overflow = value;
          2: events_closed = value;
          3: events_no_link = value;
          default: backstop_closes = value;
        endcase
      end
    end

    // Counters and drop times
    $display("counters: late %0d %0d %0d %0d, overflow %0d, empty %0d, closed %0d, no link %0d, backstop %0d",
             late_hits[0], late_hits[1], late_hits[2], late_hits[3], sp_overflow, sp_empty,
             events_closed, events_no_link, backstop_closes);
    for (int l = 0; l < LINKS; l++)
      $display("link %0d: drops marker %0d clock %0d protocol %0d stall %0d, SP words %0d, EE words %0d, joins %0d, dropped at BX %p",
               l, drops_marker[l], drops_clock[l], drops_protocol[l], drops_stall[l], sp_words[l], ee_words[l],
               rejoins[l], drop_list[l]);

    if (late_hits[0] != 0 || late_hits[2] != 0)
      fail("SP 15 BX behind the newest", "late hit counted on a link that sent none");
    if (late_hits[1] != 1)
      fail("late hit", $sformatf("LATE_HITS of link 1 is %0d, expected 1", late_hits[1]));
    if (late_hits[3] != 1)
      fail("SP 16 BX behind the newest", $sformatf("LATE_HITS of link 3 is %0d, expected 1", late_hits[3]));
    if (sp_empty != 1)
      fail("SP with a zero hitmap", $sformatf("SP_EMPTY is %0d, expected 1", sp_empty));
    if (sp_overflow != 1 || lost_events != 2)
      fail("33rd SP of one chip in one event", $sformatf("SP_OVERFLOW %0d, %0d lost events", sp_overflow, lost_events));
    if (drops_marker != {32'd0, 32'd0, 32'd1, 32'd0})
      fail("drop with an EE just ahead of the marker", "marker drops other than one on link 1");
    if (drops_protocol[0] != 0 || drops_protocol[2] != 0)
      fail("normal traffic", "protocol drops on links 0 or 2");
    if (drops_protocol[3] != 1 || drop_list[3].size() < 2 || drop_list[3][1] < WRONG_CLOSE_BX
        || drop_list[3][1] > WRONG_CLOSE_BX + skew[3] + 5)
      fail("closing EE that does not end the epoch", "link 3 not dropped for its misplaced closing EE");
    if (drops_protocol[1] != 1 || drop_list[1].size() < 2 || drop_list[1][1] < AHEAD_BX || drop_list[1][1] > AHEAD_BX + 5)
      fail("EE two BX ahead of the local counter", "link 1 not dropped for its early EE");
    if (drops_clock != {32'd0, 32'd1, 32'd0, 32'd0})
      fail("drop on a dead clock after draining", "clock drops other than one on link 2");
    if (drops_stall != {32'd1, 32'd0, 32'd0, 32'd1})
      fail("backstop", "stall drops other than one each on links 0 and 3");
    if (backstop_closes != 1)
      fail("backstop", $sformatf("BACKSTOP_CLOSES %0d, expected 1", backstop_closes));
    if (drop_bx[3] < ee_at_drop[3] + STALL_BX || drop_bx[3] > ee_at_drop[3] + STALL_BX + 5)
      fail("stall", $sformatf("link 3 dropped at BX %0d, last EE at BX %0d", drop_bx[3], ee_at_drop[3]));
    if (drop_bx[0] < cover_at_drop[0] + 385 || drop_bx[0] > cover_at_drop[0] + 390)
      fail("backstop", $sformatf("link 0 dropped at BX %0d, last covered BX %0d", drop_bx[0], cover_at_drop[0]));
    if (drop_list[2].size() < 1 || drop_list[2][0] < DEAD_CLOCK_BX || drop_list[2][0] > DEAD_CLOCK_BX + 40)
      fail("drop on a dead clock after draining", "link 2 not dropped within 1 us of its clock stop");
    if (events_closed < 32'(events_seen) || events_no_link < 32'(RESET_FIRST))
      fail("slot order and back-pressure", $sformatf("EVENTS_CLOSED %0d, EVENTS_NO_LINK %0d", events_closed, events_no_link));
    if (events_seen < LAST_BX - 100)
      fail("slot order and back-pressure", $sformatf("only %0d events", events_seen));
    for (int n = 0; n < LAST_BX - 100; n++)
      if (!seen_event.exists(n)) begin
        fail("slot order and back-pressure", $sformatf("event %0d never handed out", n));
        break;
      end

    begin
      automatic int passed = 0;
      automatic int failed = 0;
      foreach (case_names[i]) begin
        if (case_errors[case_names[i]] == 0) begin
          passed++;
          $display("pass: %s", case_names[i]);
        end else begin
          failed++;
          $display("FAIL: %s (%0d errors)", case_names[i], case_errors[case_names[i]]);
        end
      end
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0)
        $fatal(1, "aligner testbench failed");
      $finish;
    end
  end

endmodule
