// Link tracker

module link_tracker
  import readout_pkg::*;
  import core_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            word_valid,
  output logic                            word_ready,
  input  rx_word_t                        word,
  input  logic                            aligned,
  input  logic                            clock_alive,
  output logic                            reset_request,
  input  logic [1:0]                      flip,
  input  logic [15:0]                     stall_limit,

  input  logic                            local_valid,
  input  logic [SEQ_BITS-1:0]             local_seq,
  input  logic [SEQ_BITS-1:0]             local_ahead,
  input  logic [SEQ_BITS-1:0]             settled_seq,
  input  logic                            tick,
  input  logic                            bx_reset,
  input  logic [SEQ_BITS-1:0]             bx_reset_seq,
  input  logic                            bx_reset_flywheel,
  input  logic                            epoch_long,
  input  logic [RESET_RING-1:0]           ring_valid,
  input  logic [RESET_RING-1:0][SEQ_BITS-1:0] ring_seq,
  input  logic [RESET_RING-1:0]           ring_flywheel,

  output logic [1:0]                      store_push,
  output logic [SEQ_BITS-1:0]             store_seq,
  output logic [ENTRY_BITS-1:0]           store_entry,
  input  logic [1:0]                      store_full,
  output logic                            store_flush,

  output logic                            live,
  output logic [1:0]                      state_code,
  output logic [SEQ_BITS-1:0]             live_from,
  output logic [SEQ_BITS-1:0]             covered,
  output logic                            cover_step,
  output logic                            range_valid,
  output logic                            old_valid,
  output logic [SEQ_BITS-1:0]             old_from,
  output logic [SEQ_BITS-1:0]             old_covered,
  output logic                            cover_valid,
  output logic [SEQ_BITS-1:0]             cover_seq,
  output logic [SEQ_BITS-1:0]             cover_time,
  input  logic                            cover_pop,
  input  logic                            backstop_drop,

  output logic                            late_hit,
  output logic                            empty_sp,
  output logic                            drop_clock,
  output logic                            drop_code,
  output logic                            drop_align,
  output logic                            drop_protocol,
  output logic                            drop_stall,
  output logic                            drop_reset,
  output logic                            drop_overflow,
  output logic                            sp_word,
  output logic                            ee_word,
  output logic                            rejoin
);

  localparam logic [BXID_BITS-1:0] LAST_BXID = BXID_BITS'(ORBIT_BX - 1);

  typedef enum logic [1:0] {
    DOWN,
    ALIGNED,
    LIVE
  } link_state_t;

  link_state_t               state;
  logic                      skipping;
  logic                      parity;
  logic [SEQ_BITS-1:0]       epoch;
  logic [SEQ_BITS-1:0]       map_seq;
  logic [BXID_BITS-1:0]      map_bxid;
  logic [4:0]                hold;
  logic                      unaligned_seen;
  logic [15:0]               quiet;
  logic                      feeding;
  logic                      seen_ee;
  logic                      seen_closing;
  logic                      seen_parity;
  logic                      aligned_ee;

  assign feeding = state == LIVE && !skipping;

  // Compare with a constant
  // Write value > limit as an AND-OR of the value bits, because yosys maps a
  // compare with a constant onto a carry chain and this form onto a few LUT4s.
  function automatic logic exceeds(input logic [15:0] value, input logic [15:0] limit);
    logic result;
    logic ones;
    result = 1'b0;
    ones = 1'b1;
    for (int i = 15; i >= 0; i--) begin
      if (limit[i])
        ones = ones && value[i];
      else
        result = result || (ones && value[i]);
    end
    return result;
  endfunction

  // Map a BXID to its distance from the covered BX
  // The three candidate distances are formed side by side and one is picked,
  // to keep a single carry chain between the word and the stage register.
  function automatic logic [9:0] sp_step(input logic [BXID_BITS-1:0] base, input logic [8:0] low);
    logic [11:0] same;
    logic [12:0] later;
    logic        behind;
    logic        wraps;
    logic [9:0]  step_same;
    logic [9:0]  step_later;
    logic [9:0]  step_wrap;
    same = {base[11:9], low};
    later = 13'(same) + 13'd512;
    behind = same <= base;
    wraps = behind ? exceeds(16'(later), 16'(ORBIT_BX - 1)) : exceeds(16'(same), 16'(ORBIT_BX - 1));
    step_same = 10'(13'(same) - 13'(base));
    step_later = 10'(later - 13'(base));
    step_wrap = 10'(13'(ORBIT_BX) - 13'(base) + 13'(low));
    if (wraps)
      return step_wrap;
    return behind ? step_later : step_same;
  endfunction

  function automatic logic [BXID_BITS-1:0] ee_step(input logic [BXID_BITS-1:0] base, input logic [BXID_BITS-1:0] bxid);
    logic [12:0] difference;
    difference = 13'(bxid) - 13'(base);
    if (difference[12])
      difference = difference + 13'(ORBIT_BX);
    return difference[11:0];
  endfunction

  // Queue two words at the port
  // The port's ready leaves the tracker from a flip-flop and its words enter
  // flip-flops first, so no path runs between the receiver and the stages
  // below. A word is taken from the queue exactly when the port would have
  // been read without it, one cycle later.
  rx_word_t   intake [2];
  logic [1:0] intake_valid;
  logic [1:0] intake_ee;
  logic       intake_head;
  logic       intake_tail;
  logic       intake_open;
  logic       take;
  logic       arrive;
  rx_word_t   head_word;

  assign arrive = word_valid && word_ready;
  assign head_word = intake[intake_head];
  assign take = intake_valid[intake_head] && intake_open;

  always_ff @(posedge clk) begin
    if (arrive) begin
      intake[intake_tail] <= word;
      intake_ee[intake_tail] <= word.kind == WORD_EE;
    end
  end

  // Offer room while at most one word stays queued after this cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      intake_valid <= '0;
      intake_head <= 1'b0;
      intake_tail <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      if (arrive) begin
        intake_valid[intake_tail] <= 1'b1;
        intake_tail <= !intake_tail;
      end
      if (take) begin
        intake_valid[intake_head] <= 1'b0;
        intake_head <= !intake_head;
      end
      word_ready <= take ? !(&intake_valid && arrive) : !(&intake_valid) && !(|intake_valid && arrive);
    end
  end

  // Decode the head word
  sp_word_t    head_sp;
  logic        head_ee_closing;
  logic        head_ee_epoch;
  logic [BXID_BITS-1:0] head_ee_bxid;
  logic [SEQ_BITS-1:0] head_ee_stamp;
  logic        head_chip;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [9:0]  head_sp_step;
  logic [BXID_BITS-1:0] head_ee_step;
  logic [SEQ_BITS-1:0] head_seq;
  logic [SEQ_BITS-1:0] head_ee_target;

  assign head_sp = head_word.data;
  assign {head_ee_closing, head_ee_epoch, head_ee_bxid} = head_word.data[13:0];
  assign head_ee_stamp = head_word.data[14 +: SEQ_BITS];
  assign head_chip = head_sp.chip;
  assign head_sp_step = sp_step(map_bxid, head_sp.bxid_low);
  assign head_ee_step = ee_step(map_bxid, head_ee_bxid);
  assign head_seq = map_seq + SEQ_BITS'(head_sp_step);
  assign head_ee_target = map_seq + SEQ_BITS'(head_ee_step);

  // Mirror flipped chips: column 127 - column, hitmap columns swapped
  always_comb begin
    if (flip[head_chip])
      head_entry = {7'd127 - head_sp.column, head_sp.row, head_sp.hitmap[3:0], head_sp.hitmap[7:4], head_sp.isolated};
    else
      head_entry = {head_sp.column, head_sp.row, head_sp.hitmap, head_sp.isolated};
  end

  // Next local BX reset after the epoch start
  logic                next_reset_valid;
  logic [SEQ_BITS-1:0] next_reset;
  logic                next_reset_flywheel;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_reset_valid <= 1'b0;
      next_reset <= '0;
      next_reset_flywheel <= 1'b0;
    end else begin
      next_reset_valid <= 1'b0;
      for (int i = RESET_RING - 1; i >= 0; i--) begin
        if (ring_valid[i] && seq_after(ring_seq[i], epoch)) begin
          next_reset_valid <= 1'b1;
          next_reset <= ring_seq[i];
          next_reset_flywheel <= ring_flywheel[i];
        end
      end
    end
  end

  // Pipeline registers
  logic                  a_valid;
  word_kind_t            a_kind;
  logic                  a_notice;
  logic [2:0]            a_cause;
  logic                  a_chip;
  logic [ENTRY_BITS-1:0] a_entry;
  logic                  a_empty;
  logic [9:0]            a_sp_step;
  logic                  a_ee_closing;
  logic                  a_ee_epoch;
  logic [BXID_BITS-1:0]  a_ee_bxid;
  logic [BXID_BITS-1:0]  a_ee_step;
  logic [SEQ_BITS-1:0]   a_ee_stamp;

  logic                  b_valid;
  word_kind_t            b_kind;
  logic                  b_notice;
  logic [2:0]            b_cause;
  logic                  b_chip;
  logic [ENTRY_BITS-1:0] b_entry;
  logic                  b_empty;
  logic                  b_late;
  logic [SEQ_BITS-1:0]   b_seq;
  logic                  b_ee_closing;
  logic                  b_ee_epoch;
  logic                  b_ee_repeat;
  logic                  b_beyond;
  logic                  b_ahead;
  logic                  b_ee_early;
  logic                  b_ee_bad;
  logic [SEQ_BITS-1:0]   b_ee_target;

  logic [SEQ_BITS-1:0] a_seq;
  logic [SEQ_BITS-1:0] a_ee_target;
  logic [SEQ_BITS-1:0] a_ee_lead;
  logic a_move;
  logic b_done;

  assign a_ee_lead = a_ee_target - local_seq;

  logic b_free;
  logic hold_intake;
  logic closing_hold;
  logic trailing;
  logic drop;

  // Hold new words while either stage holds a closing EE or a marker. An EE
  // of a feeding link sets the mapping BX as it is read, so the words behind
  // it map correctly while it waits, and any other EE that does not close an
  // epoch changes nothing that the next word depends on. A closing EE and a
  // marker change the epoch or the state, which the registered tests of the
  // next word would miss.
  logic hold_first;
  logic hold_last;

  assign hold_first = a_valid && (a_kind == WORD_DROP || (a_kind == WORD_EE && a_ee_closing));
  assign hold_last = b_valid && (b_kind == WORD_DROP || (b_kind == WORD_EE && b_ee_closing));
  assign hold_intake = hold_first || hold_last;
  assign b_free = !b_valid || b_done;
  assign a_move = a_valid && b_free;
  assign intake_open = (!a_valid || a_move) && !hold_intake && !closing_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (take)
        a_valid <= 1'b1;
      else if (a_move)
        a_valid <= 1'b0;

      if (a_move)
        b_valid <= 1'b1;
      else if (b_done)
        b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      a_kind <= head_word.kind;
      a_notice <= head_word.data[31];
      a_cause <= head_word.data[2:0];
      a_chip <= head_chip;
      a_entry <= head_entry;
      a_empty <= head_sp.hitmap == '0;
      a_sp_step <= head_sp_step;
      a_ee_closing <= head_ee_closing;
      a_ee_epoch <= head_ee_epoch;
      a_ee_bxid <= head_ee_bxid;
      a_ee_step <= head_ee_step;
      a_ee_stamp <= head_ee_stamp;
      a_seq <= head_seq;
      a_ee_target <= head_ee_target;
    end

    if (a_move) begin
      b_kind <= a_kind;
      b_notice <= a_notice;
      b_cause <= a_cause;
      b_chip <= a_chip;
      b_entry <= a_entry;
      b_empty <= a_empty;
      b_late <= exceeds(16'(a_sp_step), 16'(EE_MAX_STEP));
      b_seq <= a_seq;
      b_beyond <= next_reset_valid && seq_at_or_after(a_seq, next_reset) && !next_reset_flywheel;
      b_ahead <= seq_at_or_after(a_seq, local_ahead);
      b_ee_closing <= a_ee_closing;
      b_ee_epoch <= a_ee_epoch;
      b_ee_repeat <= a_ee_step == '0;
      b_ee_bad <= exceeds(16'(a_ee_bxid), 16'(LAST_BXID)) || exceeds(16'(a_ee_step), 16'(EE_MAX_STEP));
      b_ee_target <= a_ee_target;
      b_ee_early <= !a_ee_lead[SEQ_BITS-1] && exceeds(a_ee_lead, 16'(EE_AHEAD_LIMIT - 1));
    end
  end

  // Cover queue of processed EEs and their times
  logic [SEQ_BITS*2-1:0]     cover_memory [1 << COVER_QUEUE_LOG2];
  logic [COVER_QUEUE_LOG2:0] cover_write;
  logic [COVER_QUEUE_LOG2:0] cover_read;
  logic                      cover_push;

  assign cover_valid = cover_write != cover_read;
  assign {cover_seq, cover_time} = cover_memory[cover_read[COVER_QUEUE_LOG2-1:0]];

  // Time an EE from its arrival at the receiver, whose sequence number the
  // receiver writes into the word, or from the first BX after its target for
  // an EE that came early, so a backlog ahead of the tracker ages the event.
  // The candidate is registered as the EE enters the last stage, and the time
  // is never after the local counter.
  logic [SEQ_BITS-1:0] cover_candidate;
  logic [SEQ_BITS-1:0] cover_time_now;
  logic [SEQ_BITS-1:0] a_ee_after;
  logic [SEQ_BITS-1:0] b_ee_after;

  // Test an EE for the epoch end as its target plus one against the next
  // reset. The increment is shared with the cover time and saves a decrement
  // of every ring entry.
  assign a_ee_after = a_ee_target + 1'b1;

  always_ff @(posedge clk)
    if (a_move) begin
      b_ee_after <= a_ee_after;
      cover_candidate <= seq_after(a_ee_stamp, a_ee_target) ? a_ee_stamp : a_ee_after;
    end

  assign cover_time_now = seq_after(cover_candidate, local_seq) ? local_seq : cover_candidate;

  always_ff @(posedge clk) begin
    if (cover_push)
      cover_memory[cover_write[COVER_QUEUE_LOG2-1:0]] <= {b_ee_target, cover_time_now};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cover_write <= '0;
      cover_read <= '0;
    end else begin
      if (cover_push)
        cover_write <= cover_write + 1'b1;
      if (cover_pop && cover_valid)
        cover_read <= cover_read + 1'b1;
    end
  end

  // Act on the word in the last stage
  // An EE is checked when it arrives and processed once the local counter has
  // passed its BX. The sort buffers hold the release it allows until the SPs
  // queued ahead of it are placed.
  logic ee_due;
  logic [SEQ_BITS-1:0] crossed_reset;
  logic ee_through;
  logic ee_accept;
  logic ee_taken;
  logic marker_now;
  logic protocol_now;
  // Register the tests of an EE as it enters the last stage and each cycle
  // while it waits there, so it can act in its first cycle. Both versions are
  // formed side by side and the late move only picks one. The wait is judged
  // from the previous cycle's counter, which only delays an EE. The epoch
  // tests give a pass-through flag and a flag for an EE that fits the next
  // reset, and an EE with neither is misplaced.
  logic passed_target;
  logic ee_goes_through;
  logic ee_clear;

  always_ff @(posedge clk) begin
    logic entering_passed;
    logic entering_crosses;
    logic entering_closes;
    logic waiting_passed;
    logic waiting_crosses;
    logic waiting_closes;
    entering_passed = local_valid && seq_after(settled_seq, a_ee_target);
    entering_crosses = next_reset_valid && seq_at_or_after(a_ee_target, next_reset);
    entering_closes = next_reset_valid && a_ee_after == next_reset;
    waiting_passed = local_valid && seq_after(settled_seq, b_ee_target);
    waiting_crosses = next_reset_valid && seq_at_or_after(b_ee_target, next_reset);
    waiting_closes = next_reset_valid && b_ee_after == next_reset;
    if (rst) begin
      passed_target <= 1'b0;
      ee_goes_through <= 1'b0;
      ee_clear <= 1'b0;
      crossed_reset <= '0;
    end else begin
      if (a_move) begin
        passed_target <= entering_passed;
        ee_goes_through <= entering_crosses && next_reset_flywheel && !a_ee_closing;
        ee_clear <= !entering_crosses && !(a_ee_closing && !entering_closes);
      end else begin
        passed_target <= waiting_passed;
        ee_goes_through <= waiting_crosses && next_reset_flywheel && !b_ee_closing;
        ee_clear <= !waiting_crosses && !(b_ee_closing && !waiting_closes);
      end
      crossed_reset <= next_reset;
    end
  end

  // Judge the cover queue from the previous cycle's pointers, asking for two
  // free entries, because the EE ahead may have pushed in that cycle
  logic cover_room_last;

  always_ff @(posedge clk) begin
    if (rst)
      cover_room_last <= 1'b0;
    else
      cover_room_last <= !exceeds(16'((COVER_QUEUE_LOG2 + 1)'(cover_write - cover_read)), 16'((1 << COVER_QUEUE_LOG2) - 2));
  end

  assign ee_due = b_ee_repeat || (passed_target && cover_room_last);

  // Form the last stage's hold from two flat terms on registers, a stored SP
  // meeting a full chip queue and an EE that waits, so the intake enable and
  // the mapping registers behind it see the queue's full flag late.
  logic sp_stores;
  logic ee_waits;

  assign sp_stores = b_valid && feeding && b_kind == WORD_SP && !b_late && !b_beyond && !b_empty && !b_ahead
                     && !trailing;
  assign ee_waits = b_valid && feeding && !trailing && b_kind == WORD_EE && b_ee_epoch == parity && !b_ee_bad
                    && !b_ee_early && (!ee_due || (!ee_clear && ee_goes_through));
  assign b_done = !ee_waits && !(sp_stores && store_full[b_chip]);

  always_comb begin
    ee_accept = 1'b0;
    ee_taken = 1'b0;
    ee_through = 1'b0;
    marker_now = 1'b0;
    protocol_now = 1'b0;
    late_hit = 1'b0;
    empty_sp = 1'b0;

    // A notice acts when it first shows at the head of the port
    if (b_valid && b_kind == WORD_DROP) begin
      marker_now = state != DOWN && !b_notice;
    end else if (b_valid && feeding && b_kind == WORD_SP) begin
      if (b_late || b_beyond) begin
        late_hit = 1'b1;
      end else if (b_empty) begin
        empty_sp = 1'b1;
      end else if (b_ahead) begin
        late_hit = 1'b1;
      end
    end else if (b_valid && feeding && !trailing && b_kind == WORD_EE) begin
      if (b_ee_epoch != parity || b_ee_bad || b_ee_early) begin
        protocol_now = 1'b1;
      end else if (ee_due) begin
        if (ee_clear) begin
          ee_taken = 1'b1;
          ee_accept = !b_ee_repeat;
        end else if (ee_goes_through) begin
          // Its front end saw no BX reset at a flywheel epoch start, so the
          // link goes on in its epoch. The EE waits a few cycles for the next
          // reset and the registered tests to follow the moved epoch start.
          ee_through = 1'b1;
        end else begin
          protocol_now = 1'b1;
        end
      end
    end
  end

  // Push on the SP's own tests, which give b_done for an SP, so the EE
  // verdict stays off the store queues
  assign store_push = {sp_stores && b_chip && !store_full[1], sp_stores && !b_chip && !store_full[0]};
  assign store_seq = b_seq;
  assign store_entry = b_entry;
  assign cover_push = ee_accept;

  // Drop notice, seen at the head of the port without a handshake, so that
  // it counts even while the link is held. It gives the EEs still queued
  // behind it. Once those and the EEs already in the intake and the two
  // stages have been processed, the link trails: it counts for no later
  // event, and the words up to the marker are read without effect on any
  // event. The notice is registered off the port and acted on a cycle
  // later, when every word ahead of it is in the intake or the stages and
  // none behind it is.
  logic                     notice_seen;
  logic [2:0]               notice_cause;
  logic [EE_COUNT_BITS-1:0] notice_count;
  logic                     drain_start;
  logic                     dropping;
  logic                     ee_leaving;
  logic [2:0]               ee_staged;
  logic [EE_COUNT_BITS-1:0] drain_left;

  logic [EE_COUNT_BITS-1:0] drain_stay;
  logic [EE_COUNT_BITS-1:0] drain_leave;
  logic                     drained_stay;
  logic                     drained_leave;

  always_ff @(posedge clk) begin
    if (rst)
      notice_seen <= 1'b0;
    else
      notice_seen <= word_valid && word.kind == WORD_DROP && word.data[31];
    notice_cause <= word.data[2:0];
    notice_count <= word.data[16 +: EE_COUNT_BITS];
  end

  assign drain_start = notice_seen && state == LIVE && !dropping;
  assign ee_leaving = b_valid && b_kind == WORD_EE && b_done;
  assign ee_staged = 3'(intake_valid[0] && intake_ee[0]) + 3'(intake_valid[1] && intake_ee[1])
                   + 3'(a_valid && a_kind == WORD_EE) + 3'(b_valid && b_kind == WORD_EE);

  // Form the next count and its zero test for both outcomes of the last
  // stage, because the EE verdict behind ee_leaving arrives late and reads
  // the trailing flag itself. The verdict then only selects.
  logic [EE_COUNT_BITS-1:0] drain_total;

  assign drain_total = notice_count + EE_COUNT_BITS'(ee_staged);

  always_comb begin
    if (drain_start) begin
      drain_stay = drain_total;
      drain_leave = drain_total - 1'b1;
      drained_stay = drain_total == '0;
      drained_leave = drain_total == EE_COUNT_BITS'(1);
    end else begin
      drain_stay = drain_left;
      drain_leave = (drain_left != '0) ? drain_left - 1'b1 : drain_left;
      drained_stay = drain_left == '0;
      drained_leave = !exceeds(16'(drain_left), 16'd1);
    end
  end

  // Register the trailing flag from the next count. An SP read before the
  // notice may still be stored in the cycle after the notice showed at the
  // port, as an SP read before a notice always may, and every word behind
  // the last EE that reaches the last stage after the notice was acted on
  // arrives at least a cycle after the flag.
  always_ff @(posedge clk) begin
    drain_left <= ee_leaving ? drain_leave : drain_stay;
    if (rst || drop)
      trailing <= 1'b0;
    else
      trailing <= (dropping || drain_start) && (ee_leaving ? drained_leave : drained_stay);
  end

  // Drops in order of cause, counted once and for live links only
  logic clock_drained;
  logic quiet_full;
  logic stall_now;
  logic counted;
  logic [2:0] cause;

  // Judge the empty port from the previous cycle, whose word is in the intake by now
  logic port_valid;

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= word_valid;
  end

  assign clock_drained = !clock_alive && !port_valid && intake_valid == '0 && !a_valid && !b_valid && state != DOWN;
  assign quiet_full = quiet >= stall_limit;
  assign stall_now = state == LIVE && !dropping && quiet_full;
  assign drop = marker_now || protocol_now || clock_drained || stall_now || (backstop_drop && state == LIVE)
                || (notice_seen && state == ALIGNED);
  assign counted = state == LIVE && !dropping && (drain_start || drop);

  always_comb begin
    if (drain_start)
      cause = notice_cause;
    else if (marker_now)
      cause = b_cause;
    else if (clock_drained)
      cause = CAUSE_CLOCK;
    else
      cause = '0;
  end

  assign drop_clock = counted && cause == CAUSE_CLOCK;
  assign drop_code = counted && cause == CAUSE_CODE;
  assign drop_align = counted && cause == CAUSE_ALIGN;
  assign drop_reset = counted && cause == CAUSE_RESET;
  assign drop_protocol = counted && cause == '0 && protocol_now;
  assign drop_stall = counted && cause == '0 && !protocol_now;
  assign drop_overflow = counted && cause == CAUSE_OVERFLOW;

  always_ff @(posedge clk) begin
    if (rst || drop)
      dropping <= 1'b0;
    else if (drain_start)
      dropping <= 1'b1;
  end

  // Flush the chip queues a cycle after the drop, off the drop's own path
  always_ff @(posedge clk) begin
    if (rst)
      store_flush <= 1'b0;
    else
      store_flush <= drop;
  end

  // Count the words read while live, dropped included, because the join
  // falls on a BX reset while the moment of alignment depends on the lanes
  assign sp_word = take && head_word.kind == WORD_SP && state == LIVE;
  assign ee_word = take && intake_ee[intake_head] && state == LIVE;
  // Link state
  // An aligned link joins at a BX reset only after it has read an EE, and it
  // feeds at once if that EE was its closing EE, which can reach the aligner
  // before the local counter reaches the reset. A link that has read no EE
  // may still have its closing EE ahead of it or may have lost it while it
  // aligned, so it waits for the next reset. It also waits when the epoch
  // that the reset ends lasted less than 448 BX, because the link may then
  // still be sending an earlier epoch.
  logic join_seen;
  logic join_closing;
  logic join_parity;
  logic joining;

  assign aligned_ee = b_valid && state == ALIGNED && b_kind == WORD_EE;
  assign join_seen = seen_ee || aligned_ee;
  assign join_closing = aligned_ee ? b_ee_closing : seen_closing;
  assign join_parity = aligned_ee ? b_ee_epoch : seen_parity;
  assign joining = state == ALIGNED && tick && bx_reset && !bx_reset_flywheel && join_seen && epoch_long;

  // Hold the FIFO after a closing EE read while aligned, so that no word of
  // the new epoch is read before the join. The EE counts for the join only at
  // a BX reset within 16 BX, and is stale after that or after a reset at
  // which the link does not join.
  localparam int CLOSING_HOLD_BX = 16;

  logic [4:0] hold_ticks;
  logic       stale;

  assign stale = closing_hold && tick &&
                 (bx_reset && !bx_reset_flywheel ? !joining : hold_ticks == 5'(CLOSING_HOLD_BX - 1));

  always_ff @(posedge clk) begin
    if (rst || drop || state != ALIGNED || stale) begin
      closing_hold <= 1'b0;
      hold_ticks <= '0;
    end else if (aligned_ee && b_ee_closing) begin
      closing_hold <= 1'b1;
      hold_ticks <= '0;
    end else if (closing_hold && tick) begin
      hold_ticks <= hold_ticks + 1'b1;
    end
  end

  // Drop causes that can meet each state's updates
  // While aligned only a marker, a drained clock or a notice drops the link.
  // A live link that acts on the EE in its last stage can only drop at the
  // stall limit or the backstop, because a marker, a drained clock and a
  // protocol fault each rule that action out. Taking these in place of the
  // whole drop keeps the EE verdict out of the enables of the link's ranges.
  logic aligned_drop;
  logic live_drop;

  assign aligned_drop = marker_now || clock_drained || notice_seen;
  assign live_drop = stall_now || backstop_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DOWN;
      hold <= 5'(RESET_HOLD - 1);
      unaligned_seen <= 1'b0;
      skipping <= 1'b0;
    end else if (drop) begin
      state <= DOWN;
      hold <= 5'(RESET_HOLD - 1);
      unaligned_seen <= 1'b0;
      skipping <= 1'b0;
    end else begin
      case (state)
        DOWN: begin
          if (hold != '0)
            hold <= hold - 1'b1;
          if (!aligned)
            unaligned_seen <= 1'b1;
          if (hold == '0 && unaligned_seen && aligned && clock_alive)
            state <= ALIGNED;
        end

        // Join at the BX reset and skip the old epoch up to its closing EE
        ALIGNED: begin
          if (joining) begin
            state <= LIVE;
            skipping <= !join_closing;
          end
        end

        default: begin
          if (b_valid && skipping && b_kind == WORD_EE && b_ee_closing)
            skipping <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
      epoch <= '0;
      live_from <= '0;
      covered <= '0;
      range_valid <= 1'b0;
      old_valid <= 1'b0;
      old_from <= '0;
      old_covered <= '0;
      quiet <= '0;
      seen_ee <= 1'b0;
      seen_closing <= 1'b0;
      seen_parity <= 1'b0;
    end else begin
      case (state)
        // Nothing drops a link that is down
        DOWN: begin
          if (hold == '0 && unaligned_seen && aligned && clock_alive)
            seen_ee <= 1'b0;
        end

        ALIGNED: begin
          if (!aligned_drop) begin
            if (aligned_ee) begin
              seen_ee <= 1'b1;
              seen_closing <= b_ee_closing;
              seen_parity <= b_ee_epoch;
            end

            if (stale)
              seen_closing <= 1'b0;

            if (joining) begin
              if (join_closing)
                parity <= !join_parity;
              live_from <= bx_reset_seq;
              epoch <= bx_reset_seq;
              covered <= bx_reset_seq - 1'b1;
              old_valid <= range_valid;
              old_from <= live_from;
              old_covered <= covered;
              range_valid <= 1'b1;
              quiet <= '0;
            end
          end
        end

        default: begin
          // Count BX without an EE, but not while a word waits in the last
          // stage: an SP for a full chip queue may have the next EE behind
          // it, and an EE waiting for the cover queue, held by a slower
          // link, shows that the link is sending. The count is read only
          // while live and cleared at the join, so a drop need not hold it.
          if (tick && !quiet_full && !(b_valid && !b_done))
            quiet <= quiet + 1'b1;

          if (!live_drop) begin
            if (b_valid && skipping && b_kind == WORD_EE && b_ee_closing) begin
              parity <= !b_ee_epoch;
              quiet <= '0;
            end

            if (ee_taken)
              quiet <= '0;

            // Move the epoch start up to the covered BX. The search then finds
            // the same next BX reset, because an EE that would pass one is not
            // accepted, and it stays within 32,768 BX when no BX reset comes
            // for longer than that.
            if (ee_accept) begin
              covered <= b_ee_target;
              epoch <= b_ee_target;
            end

            if (ee_taken && b_ee_closing) begin
              epoch <= next_reset;
              parity <= !parity;
            end

            // Take the flywheel's epoch start as the link's own, which keeps
            // every BXID because the flywheel acts only on a wrap
            if (ee_through)
              epoch <= crossed_reset;
          end
        end
      endcase
    end
  end

  // Mapping BX, set at the join and by each EE of a feeding link as it is
  // read, so it runs ahead of the covered BX by the EEs in flight and every
  // word maps as it is read
  always_ff @(posedge clk) begin
    if (rst) begin
      map_seq <= '0;
      map_bxid <= '0;
    end else if (state == ALIGNED && !aligned_drop && joining) begin
      map_seq <= bx_reset_seq - 1'b1;
      map_bxid <= LAST_BXID;
    end else if (take && intake_ee[intake_head] && feeding) begin
      map_seq <= head_ee_target;
      map_bxid <= head_ee_closing ? LAST_BXID : head_ee_bxid;
    end
  end

  // Flag each change of the covered BX to the sort buffers
  always_ff @(posedge clk) begin
    if (rst)
      cover_step <= 1'b0;
    else
      cover_step <= (state == ALIGNED && !aligned_drop && joining) || (state == LIVE && !live_drop && ee_accept);
  end

  assign rejoin = joining && !drop;
  assign live = state == LIVE && !trailing;
  assign state_code = (state == LIVE && dropping) ? 2'd3 : state;
  // Ask for the receiver reset for the hold time only. A request held until
  // the clock is seen again would keep a receiver whose activity counter
  // stops in reset from ever showing its clock. The request is registered
  // from the next state and hold, so it equals state == DOWN && hold != 0
  // and leaves the tracker from a flip-flop.
  always_ff @(posedge clk) begin
    if (rst || drop)
      reset_request <= 1'b1;
    else if (state == DOWN)
      reset_request <= exceeds(16'(hold), 16'd1);
    else
      reset_request <= 1'b0;
  end

endmodule
