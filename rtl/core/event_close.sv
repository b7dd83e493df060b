// Event close

module event_close
  import readout_pkg::*;
  import core_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                init,
  input  logic [SEQ_BITS-1:0]                 init_seq,
  input  logic [BXID_BITS-1:0]                init_bxid,
  input  logic                                init_epoch,
  input  logic                                tick,
  input  logic [SEQ_BITS-1:0]                 local_seq,
  input  logic                                bx_reset,
  input  logic [SEQ_BITS-1:0]                 bx_reset_seq,
  output logic [RESET_RING-1:0]               ring_valid,
  output logic [RESET_RING-1:0][SEQ_BITS-1:0] ring_seq,
  output logic [RESET_RING-1:0]               ring_flywheel,
  input  logic                                bx_reset_flywheel,

  input  logic [LINKS-1:0]                    live,
  input  logic [LINKS-1:0]                    joined,
  input  logic [LINKS-1:0][SEQ_BITS-1:0]      live_from,
  input  logic [LINKS-1:0][SEQ_BITS-1:0]      covered,
  input  logic [LINKS-1:0]                    range_valid,
  input  logic [LINKS-1:0]                    old_valid,
  input  logic [LINKS-1:0][SEQ_BITS-1:0]      old_from,
  input  logic [LINKS-1:0][SEQ_BITS-1:0]      old_covered,
  input  logic [LINKS-1:0]                    cover_valid,
  input  logic [LINKS-1:0][SEQ_BITS-1:0]      cover_seq,
  input  logic [LINKS-1:0][SEQ_BITS-1:0]      cover_time,
  output logic [LINKS-1:0]                    cover_pop,
  output logic [LINKS-1:0]                    backstop_drop,

  input  logic [CHIPS-1:0][SEQ_BITS-1:0]      released,
  input  logic [CHIPS-1:0]                    late_valid,
  input  logic [CHIPS-1:0][SEQ_BITS-1:0]      late_seq,
  output logic                                force_valid,
  output logic [SEQ_BITS-1:0]                 force_seq,
  output logic [SEQ_BITS-1:0]                 close_seq,
  output logic                                record_read,
  input  logic [CHIPS-1:0][6:0]               record_data,

  output logic                                desc_valid,
  input  logic [SLOTS-1:0]                    slot_open,
  output descriptor_t                         desc,
  output logic [SLOTS-1:0][4:0]               queue_depth,

  output logic                                closed_event,
  output logic                                closed_no_link,
  output logic                                closed_backstop
);

  localparam logic [BXID_BITS-1:0] LAST_BXID = BXID_BITS'(ORBIT_BX - 1);
  localparam int DESC_QUEUE_LOG2 = 4;
  localparam int DESC_QUEUE = 1 << DESC_QUEUE_LOG2;
  localparam int QUEUE_BITS = DESC_QUEUE_LOG2 + 1;

  logic                 started;
  logic [BXID_BITS-1:0] following_bxid;
  logic [SEQ_BITS-1:0]  lead;
  logic                 close;
  logic                 read_valid;
  logic                 build_valid;
  logic                 backstop_pending;

  // Judge the oldest open event P and the one after it a cycle ahead
  // Every flag below is registered from the previous cycle's state and comes
  // in two forms, for P and for P + 1, so that a close can follow a close in
  // the next cycle. The state only moves towards closing (links cover more,
  // chips release more, time passes), so a flag a cycle old can only delay a
  // close, never allow a wrong one. A link that joins at S counts from S, and
  // P reaches S no earlier than two cycles after the join.
  logic [SEQ_BITS-1:0] close_next;
  logic [LINKS-1:0]    wait_now;
  logic [LINKS-1:0]    wait_next;
  logic [LINKS-1:0]    present_now;
  logic [LINKS-1:0]    present_next;
  logic [LINKS-1:0]    counts_now_flag;
  logic [LINKS-1:0]    counts_next_flag;
  logic                passed_now;
  logic                passed_next;
  logic                aged;
  logic                ready_now;
  logic                ready_next;
  logic                idle_now;
  logic                idle_next;
  logic                closed_last;

  // Keep the order of the close pointer and each range end in flags
  // A sequence number wraps every 65,536 BX and a half-range comparison turns
  // over 32,768 BX after its reference, while a link stays live and a dropped
  // link's range stays frozen for far longer. So the pointer passing the start
  // of a range is caught by equality, the pointer passing the covered end of a
  // frozen range by a half-range test made every cycle from the moment it
  // freezes, and both are kept in flags until the link joins again.
  logic [LINKS-1:0] from_passed;
  logic [LINKS-1:0] old_from_passed;
  logic [LINKS-1:0] range_over;
  logic [LINKS-1:0] old_over;

  // Move the flags over a cycle after a join, off the join's own path. In
  // that cycle the registers still hold the range that just became old, so
  // the flags of both ranges are taken from them.
  logic [LINKS-1:0] joined_last;
  logic [LINKS-1:0] from_passed_now;
  logic [LINKS-1:0] old_from_passed_now;
  logic [LINKS-1:0] range_over_now;
  logic [LINKS-1:0] old_over_now;

  assign from_passed_now = from_passed & ~joined_last;
  assign old_from_passed_now = (from_passed & joined_last) | (old_from_passed & ~joined_last);
  assign range_over_now = range_over & ~joined_last;
  assign old_over_now = (range_over & joined_last) | (old_over & ~joined_last);

  always_ff @(posedge clk) begin
    if (rst)
      joined_last <= '0;
    else
      joined_last <= joined;

    for (int l = 0; l < LINKS; l++) begin
      if (rst) begin
        from_passed[l] <= 1'b0;
        old_from_passed[l] <= 1'b0;
        range_over[l] <= 1'b0;
        old_over[l] <= 1'b0;
      end else begin
        from_passed[l] <= from_passed_now[l] || (close && close_seq == live_from[l]);
        old_from_passed[l] <= old_from_passed_now[l] || (close && close_seq == old_from[l]);
        range_over[l] <= range_over_now[l] || (!live[l] && seq_after(close_seq, covered[l]));
        old_over[l] <= old_over_now[l] || seq_after(close_seq, old_covered[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [CHIPS-1:0] chip_now;
    logic [CHIPS-1:0] chip_next;
    logic [LINKS-1:0] holds_now;
    logic [LINKS-1:0] holds_next;

    for (int l = 0; l < LINKS; l++) begin
      logic counts_now;
      logic counts_next;
      logic covers_now;
      logic covers_next;
      logic old_now;
      logic old_next;
      logic in_range_now;
      logic in_range_next;

      counts_now = from_passed_now[l] || close_seq == live_from[l];
      counts_next = counts_now || live_from[l] == close_next;
      covers_now = !range_over_now[l] && seq_at_or_after(covered[l], close_seq);
      covers_next = covers_now && covered[l] != close_seq;
      in_range_now = range_valid[l] && counts_now && covers_now;
      in_range_next = range_valid[l] && counts_next && covers_next;
      old_now = (old_from_passed_now[l] || close_seq == old_from[l])
                && !old_over_now[l] && seq_at_or_after(old_covered[l], close_seq);
      old_next = (old_from_passed_now[l] || close_seq == old_from[l] || old_from[l] == close_next)
                 && !old_over_now[l] && seq_at_or_after(old_covered[l], close_seq) && old_covered[l] != close_seq;

      counts_now_flag[l] <= live[l] && counts_now;
      counts_next_flag[l] <= live[l] && counts_next;
      holds_now[l] = live[l] && counts_now && !covers_now;
      holds_next[l] = live[l] && counts_next && !covers_next;
      wait_now[l] <= holds_now[l];
      wait_next[l] <= holds_next[l];
      present_now[l] <= in_range_now || (old_valid[l] && old_now);
      present_next[l] <= in_range_next || (old_valid[l] && old_next);
    end

    for (int c = 0; c < CHIPS; c++) begin
      chip_now[c] = seq_at_or_after(released[c], close_seq);
      chip_next[c] = chip_now[c] && released[c] != close_seq;
    end

    passed_now <= started && !lead[SEQ_BITS-1] && lead >= SEQ_BITS'(1);
    passed_next <= started && !lead[SEQ_BITS-1] && lead >= SEQ_BITS'(2);
    aged <= started && !lead[SEQ_BITS-1] && lead >= SEQ_BITS'(BACKSTOP_BX);

    // Combine the close's tests ahead of the registers, the time and the
    // chips in one flag and the links in another, so the close only selects
    // between two pairs
    ready_now <= started && !lead[SEQ_BITS-1] && lead >= SEQ_BITS'(1) && &chip_now;
    ready_next <= started && !lead[SEQ_BITS-1] && lead >= SEQ_BITS'(2) && &chip_next;
    idle_now <= holds_now == '0;
    idle_next <= holds_next == '0;
  end

  // Pick the flags for the event that is oldest now
  logic [LINKS-1:0] waiting;
  logic [LINKS-1:0] present;
  logic [LINKS-1:0] counting;
  logic             passed;
  logic [QUEUE_BITS-1:0] queued;
  logic             room;

  assign waiting = closed_last ? wait_next : wait_now;
  assign present = closed_last ? present_next : present_now;
  assign counting = closed_last ? counts_next_flag : counts_now_flag;
  assign passed = closed_last ? passed_next : passed_now;
  logic             room_after_close;
  logic             room_without_close;

  assign room = read_valid ? room_after_close : room_without_close;
  assign close = (closed_last ? ready_next && idle_next : ready_now && idle_now) && room;
  assign record_read = close;

  // Force the chips to release the event once no counting link holds it,
  // and drop the links that hold it past the backstop
  always_ff @(posedge clk) begin
    if (rst) begin
      force_valid <= 1'b0;
      force_seq <= '0;
      backstop_drop <= '0;
    end else begin
      force_valid <= passed && waiting == '0;
      force_seq <= close_seq;
      backstop_drop <= (aged && !closed_last && !close && backstop_drop == '0 && !backstop_pending) ? waiting : '0;
    end
  end

  // Count the close that a backstop drop lets through

  always_ff @(posedge clk) begin
    if (rst)
      backstop_pending <= 1'b0;
    else if (backstop_drop != '0)
      backstop_pending <= 1'b1;
    else if (close)
      backstop_pending <= 1'b0;
  end

  // Epoch start and BXID of the closing event
  logic                 epoch_start;
  logic [BXID_BITS-1:0] bxid;

  // The first event after a release of the bx domain starts an epoch, although
  // no BX reset command started it and so it is not in the ring.
  logic first_open;
  logic ring_epoch;
  logic ring_popped;
  logic front_match;
  logic behind_match;

  // Skip the head that the last close popped, which leaves the ring a cycle later
  assign ring_epoch = ring_popped ? ring_valid[1] && behind_match : ring_valid[0] && front_match;
  assign epoch_start = ring_epoch || first_open;

  always_ff @(posedge clk) begin
    if (rst)
      first_open <= 1'b0;
    else if (init)
      first_open <= init_epoch;
    else if (close)
      first_open <= 1'b0;
  end

  // Keep the BXID after the last closed one ready, so the epoch test, which
  // arrives late from the close pointer, only selects between it and zero
  assign bxid = epoch_start ? '0 : following_bxid;

  for (genvar l = 0; l < LINKS; l++) begin : pop
    assign cover_pop[l] = close && cover_valid[l] && cover_seq[l] == close_seq;
  end

  // Step the lead a cycle late from registered inputs
  // The aligner forms tick with its reset, which is routed from far away, so
  // tick and close are registered here and the lead of this cycle is the
  // registered lead plus the last cycle's step. The lead needs no reset,
  // because it is read only under started, which rst clears and only init
  // sets, and init clears the lead.
  logic                tick_last;
  logic                close_last;
  logic                init_last;
  logic [SEQ_BITS-1:0] lead_last;

  assign lead = init_last ? '0 : lead_last + SEQ_BITS'(tick_last) - SEQ_BITS'(close_last);

  always_ff @(posedge clk) begin
    tick_last <= tick;
    close_last <= close;
    init_last <= init;
    lead_last <= lead;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      close_seq <= '0;
      close_next <= '0;
      following_bxid <= BXID_BITS'(1);
      closed_last <= 1'b0;
    end else if (init) begin
      started <= 1'b1;
      close_seq <= init_seq;
      close_next <= init_seq + 1'b1;
      following_bxid <= init_bxid;
      closed_last <= 1'b0;
    end else begin
      closed_last <= close;
      if (close) begin
        close_seq <= close_next;
        close_next <= close_next + 1'b1;
        following_bxid <= epoch_start ? BXID_BITS'(1)
                          : (following_bxid == LAST_BXID) ? '0 : following_bxid + 1'b1;
      end
    end
  end

  // Keep the BX resets that are not yet closed, oldest first
  // A fifth reset inside the close lag pushes out the oldest, which only
  // happens when BX resets come closer than about 100 BX apart. A closed
  // reset is shifted out in the cycle after its close, to keep the close
  // decision off the ring, which sits beside the link trackers. The link
  // trackers see it for that cycle, but every link that counts for the
  // event has an epoch at or past it and skips it.
  logic [2:0] ring_count;
  logic [2:0] kept;
  logic       shift;

  assign shift = ring_popped || (bx_reset && ring_count == 3'(RESET_RING));
  assign kept = ring_count - 3'(shift);

  always_ff @(posedge clk) begin
    if (rst)
      ring_popped <= 1'b0;
    else
      ring_popped <= close && ring_epoch;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_count <= '0;
      ring_seq <= '0;
      ring_flywheel <= '0;
    end else begin
      if (shift)
        for (int i = 0; i < RESET_RING - 1; i++) begin
          ring_seq[i] <= ring_seq[i+1];
          ring_flywheel[i] <= ring_flywheel[i+1];
        end
      if (bx_reset) begin
        ring_seq[kept[1:0]] <= bx_reset_seq;
        ring_flywheel[kept[1:0]] <= bx_reset_flywheel;
      end
      ring_count <= kept + 3'(bx_reset);
    end
  end

  for (genvar i = 0; i < RESET_RING; i++) begin : ring_flags
    assign ring_valid[i] = 3'(i) < ring_count;
  end

  // Compare the ring's first two entries with the close pointer a cycle ahead
  // Both pointers that the close may leave are compared, and the close only
  // selects the result, so the epoch test starts from flip-flops.
  logic [SEQ_BITS-1:0] front_next;
  logic [SEQ_BITS-1:0] behind_next;

  always_comb begin
    front_next = shift ? ring_seq[1] : ring_seq[0];
    behind_next = shift ? ring_seq[2] : ring_seq[1];
    if (bx_reset && kept[1:0] == 2'd0)
      front_next = bx_reset_seq;
    if (bx_reset && kept[1:0] == 2'd1)
      behind_next = bx_reset_seq;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_match <= 1'b0;
      behind_match <= 1'b0;
    end else if (init) begin
      front_match <= front_next == init_seq;
      behind_match <= behind_next == init_seq;
    end else begin
      front_match <= close ? front_next == close_next : front_next == close_seq;
      behind_match <= close ? behind_next == close_next : behind_next == close_seq;
    end
  end

  // Carry the closed event through the record read and a fabric register
  logic [SEQ_BITS-1:0]               read_seq;
  logic [BXID_BITS-1:0]              read_bxid;
  logic                              read_epoch_start;
  logic                              read_counted;
  logic                              read_backstop;
  logic [LINKS-1:0]                  read_present;
  logic [LINKS-1:0][SEQ_BITS-1:0]    read_times;
  logic [SEQ_BITS-1:0]               read_local;
  logic [SEQ_BITS-1:0]               build_seq;
  logic [BXID_BITS-1:0]              build_bxid;
  logic                              build_epoch_start;
  logic                              build_counted;
  logic                              build_late_lost;
  logic [LINKS-1:0]                  build_present;
  logic [1:0]                        half_valid;
  logic [1:0][SEQ_BITS-1:0]          half_time;
  logic [SEQ_BITS-1:0]               build_local;
  logic [SEQ_BITS-1:0]               build_close_time;
  logic [CHIPS-1:0][6:0]             build_records;
  logic [CHIPS-1:0][8:0]             chip_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      build_valid <= 1'b0;
    end else begin
      read_valid <= close;
      build_valid <= read_valid;
    end

    if (close) begin
      read_seq <= close_seq;
      read_bxid <= bxid;
      read_epoch_start <= epoch_start;
      // Give FTYPE 0 to an event that a link covered, although that link may
      // have been dropped before the close reached the event
      read_counted <= counting != '0 || present != '0;
      read_backstop <= backstop_pending;
      read_present <= present;
      read_times <= cover_time;
      read_local <= local_seq;
    end

    // Close time from the latest covering EE of a present link, in two halves
    if (read_valid) begin
      for (int half = 0; half < 2; half++) begin
        logic [SEQ_BITS-1:0] first_time;
        logic [SEQ_BITS-1:0] second_time;
        logic                first_here;
        logic                second_here;
        first_time = read_times[2*half];
        second_time = read_times[2*half+1];
        first_here = read_present[2*half];
        second_here = read_present[2*half+1];
        half_valid[half] <= first_here || second_here;
        if (second_here && (!first_here || seq_after(second_time, first_time)))
          half_time[half] <= second_time;
        else
          half_time[half] <= first_time;
      end
      build_local <= read_local;
      build_seq <= read_seq;
      build_bxid <= read_bxid;
      build_epoch_start <= read_epoch_start;
      build_counted <= read_counted;
      build_present <= read_present;
      build_late_lost <= 1'b0;
      for (int c = 0; c < CHIPS; c++)
        if (late_valid[c] && late_seq[c] == read_seq)
          build_late_lost <= 1'b1;
      build_records <= record_data;
    end
  end

  always_comb begin
    build_close_time = build_local;
    if (half_valid == 2'b11)
      build_close_time = seq_after(half_time[1], half_time[0]) ? half_time[1] : half_time[0];
    else if (half_valid[0])
      build_close_time = half_time[0];
    else if (half_valid[1])
      build_close_time = half_time[1];
  end

  descriptor_t built;

  always_comb begin
    built = '0;
    built.seq = build_seq;
    built.bxid = build_bxid;
    built.missing = ~build_present;
    built.epoch_start = build_epoch_start;
    built.ftype = build_counted ? FTYPE_DATA : FTYPE_NO_LINK;
    built.lost = build_late_lost;
    built.close_time = build_close_time;
    for (int c = 0; c < CHIPS; c++) begin
      logic [5:0] written;
      written = build_records[c][6:1];
      built.lost = built.lost || build_records[c][0];
      if (build_present[c / 2]) begin
        built.chip_count[c*6 +: 6] = written;
        built.chip_start[c*9 +: 9] = chip_base[c];
      end else begin
        built.chip_start[c*9 +: 9] = chip_base[c] + 9'(written);
      end
    end
  end

  // Missing links still advance the start past whatever they wrote
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_base <= '0;
    end else if (build_valid) begin
      for (int c = 0; c < CHIPS; c++)
        chip_base[c] <= chip_base[c] + 9'(build_records[c][6:1]);
    end
  end

  // Strobes for the event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      closed_event <= 1'b0;
      closed_no_link <= 1'b0;
      closed_backstop <= 1'b0;
    end else begin
      closed_event <= read_valid;
      closed_no_link <= read_valid && !read_counted;
      closed_backstop <= read_valid && read_backstop;
    end
  end

  // Descriptor queue, a head and a second register in front of a LUT RAM backlog
  // The close counts the events in its two pipeline stages against the queue
  // size, so the queue must hold more than two descriptors, or the close can
  // only run at half a close a cycle, below one event per BX. The head holds
  // the oldest descriptor, the second register the next one and the backlog
  // the rest, at most DESC_QUEUE - 2 of its DESC_QUEUE entries.
  descriptor_t                 head;
  logic [SLOTS-1:0]            head_slot;
  descriptor_t                 second;
  logic [SLOTS-1:0]            second_slot;
  descriptor_t                 backlog [DESC_QUEUE];
  logic [DESC_QUEUE_LOG2-1:0]  backlog_write;
  logic [DESC_QUEUE_LOG2-1:0]  backlog_read;
  logic                        desc_ready;
  logic                        pop_desc;

  // Take the handshake from the switch's registered open flags and the head's
  // slot kept one-hot beside it, so the ready is an AND-OR of flip-flops on
  // both sides of the route and no slot number is decoded in its path.
  assign desc_ready = !rst && (slot_open & head_slot) != '0;
  assign pop_desc = desc_valid && desc_ready;
  assign desc = head;

  // Classify the queue from flip-flops alone
  logic queue_empty;
  logic queue_one;
  logic queue_two;
  logic queue_deep;

  assign queue_empty = queued == '0;
  assign queue_one = queued == QUEUE_BITS'(1);
  assign queue_two = queued == QUEUE_BITS'(2);
  assign queue_deep = queued > QUEUE_BITS'(2);

  // Decode the built descriptor's slot
  logic [SLOTS-1:0] built_slot;

  assign built_slot = SLOTS'(1) << build_seq[2:0];

  // Prepare both outcomes of the pop
  // Every candidate comes from registers or from the backlog read at a
  // registered address, so the switch's open flags only select in front of
  // the head and the second register.
  descriptor_t      head_on_pop;
  descriptor_t      head_on_hold;
  logic [SLOTS-1:0] head_slot_on_pop;
  logic [SLOTS-1:0] head_slot_on_hold;
  descriptor_t      second_on_pop;
  descriptor_t      second_on_hold;
  logic [SLOTS-1:0] second_slot_on_pop;
  logic [SLOTS-1:0] second_slot_on_hold;
  descriptor_t      backlog_out;
  logic [SLOTS-1:0] backlog_slot;

  assign backlog_out = backlog[backlog_read];
  assign backlog_slot = SLOTS'(1) << backlog_out.seq[2:0];

  always_comb begin
    head_on_pop = head;
    head_slot_on_pop = head_slot;
    if (!queue_one) begin
      head_on_pop = second;
      head_slot_on_pop = second_slot;
    end else if (build_valid) begin
      head_on_pop = built;
      head_slot_on_pop = built_slot;
    end

    head_on_hold = head;
    head_slot_on_hold = head_slot;
    if (queue_empty && build_valid) begin
      head_on_hold = built;
      head_slot_on_hold = built_slot;
    end

    second_on_pop = second;
    second_slot_on_pop = second_slot;
    if (queue_deep) begin
      second_on_pop = backlog_out;
      second_slot_on_pop = backlog_slot;
    end else if (queue_two && build_valid) begin
      second_on_pop = built;
      second_slot_on_pop = built_slot;
    end

    second_on_hold = second;
    second_slot_on_hold = second_slot;
    if (queue_one && build_valid) begin
      second_on_hold = built;
      second_slot_on_hold = built_slot;
    end
  end

  // Write every built descriptor at the free backlog entry
  // The write is made whether or not the descriptor stays in the backlog,
  // which keeps the open flags off the write enable. The entry at the write
  // pointer is never in use, because the backlog holds at most DESC_QUEUE - 2
  // descriptors.
  always_ff @(posedge clk) begin
    if (build_valid)
      backlog[backlog_write] <= built;
  end

  always_ff @(posedge clk) begin
    head <= pop_desc ? head_on_pop : head_on_hold;
    second <= pop_desc ? second_on_pop : second_on_hold;
    second_slot <= pop_desc ? second_slot_on_pop : second_slot_on_hold;

    if (rst) begin
      head_slot <= '0;
      queued <= '0;
      desc_valid <= 1'b0;
      backlog_write <= '0;
      backlog_read <= '0;
    end else begin
      head_slot <= pop_desc ? head_slot_on_pop : head_slot_on_hold;
      if (build_valid && (pop_desc ? queue_deep : !queue_empty && !queue_one))
        backlog_write <= backlog_write + 1'b1;
      if (pop_desc && queue_deep)
        backlog_read <= backlog_read + 1'b1;
      queued <= queued + QUEUE_BITS'(build_valid) - QUEUE_BITS'(pop_desc);
      desc_valid <= build_valid || queued > QUEUE_BITS'(1) || (queued == QUEUE_BITS'(1) && !pop_desc);
    end
  end

  // Register the room for the next cycle's close for both outcomes of this one
  // The close counts the queue and its two pipeline stages, and read_valid
  // tells next cycle whether this cycle closed, so the sum leaves the close.
  // The sum before the pop comes from flip-flops alone and is compared with
  // three limits, so the switch's open flags only select between the results
  // and do not run through the sum.
  logic [QUEUE_BITS:0] held;
  logic                held_below_last;
  logic                held_below_size;
  logic                held_at_most_size;

  assign held = (QUEUE_BITS + 1)'(queued) + (QUEUE_BITS + 1)'(build_valid) + (QUEUE_BITS + 1)'(read_valid);
  assign held_below_last = held < (QUEUE_BITS + 1)'(DESC_QUEUE - 1);
  assign held_below_size = held < (QUEUE_BITS + 1)'(DESC_QUEUE);
  assign held_at_most_size = held <= (QUEUE_BITS + 1)'(DESC_QUEUE);

  always_ff @(posedge clk) begin
    if (rst) begin
      room_after_close <= 1'b1;
      room_without_close <= 1'b1;
    end else begin
      room_after_close <= pop_desc ? held_below_size : held_below_last;
      room_without_close <= pop_desc ? held_at_most_size : held_below_size;
    end
  end

  // Count the closed events that wait for each slot
  // The head leaves for slot k exactly when it is valid and both the head's
  // one-hot slot and the slot's open flag have bit k set.
  logic [SLOTS-1:0][4:0] waiting_events;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (rst)
        waiting_events[k] <= '0;
      else
        waiting_events[k] <= waiting_events[k] + 5'(build_valid && built.seq[2:0] == 3'(k))
                             - 5'(desc_valid && head_slot[k] && slot_open[k]);
    end
  end

  assign queue_depth = waiting_events;

endmodule
