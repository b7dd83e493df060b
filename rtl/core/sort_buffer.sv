// Chip time-sort buffer

module sort_buffer
  import readout_pkg::*;
  import core_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  init,
  input  logic [SEQ_BITS-1:0]   init_seq,

  input  logic                  store_push,
  input  logic [SEQ_BITS-1:0]   store_seq,
  input  logic [ENTRY_BITS-1:0] store_entry,
  output logic                  store_full,
  input  logic                  store_flush,
  output logic                  late_hit,
  output logic                  late_valid,
  output logic [SEQ_BITS-1:0]   late_seq,

  input  logic                  link_valid,
  input  logic [SEQ_BITS-1:0]   link_covered,
  input  logic                  link_step,
  input  logic                  link_live,
  input  logic [SEQ_BITS-1:0]   local_before,
  input  logic                  force_valid,
  input  logic [SEQ_BITS-1:0]   force_seq,
  input  logic [SEQ_BITS-1:0]   close_seq,
  output logic [SEQ_BITS-1:0]   released,

  output logic                  fifo_write,
  output logic [8:0]            fifo_write_address,
  output logic [ENTRY_BITS-1:0] fifo_write_data,
  input  logic [9:0]            fifo_free,

  output logic                  record_write,
  output logic [8:0]            record_address,
  output logic [6:0]            record_data,

  output logic [1:0]            overflow
);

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

  // Each slot fills from both ends: events with bit 4 of s clear from the
  // bottom, the others from the top. A new event can then share its slot with
  // the event 16 BX older while the release engine copies that one out, and an
  // SP waits only if the two events together pass 32 SPs. With one end the SP
  // of every new event would wait for the copy it triggers and stall the link.
  logic                  started;
  logic                  flush_pending;
  logic [SEQ_BITS-1:0]   target;

  // Region state
  // Region s mod 32 (bit 4 picks the end of slot s mod 16) keeps its SP count
  // and lost flag in LUT RAM that only the store writes. A flip-flop per region
  // says whether its word is current, so a release or a drop empties a region
  // by clearing that flag alone. The words are kept twice, banked by the end of
  // the slot for the store's two reads and by the parity of s for the release
  // engine's two reads, so every bank has one read port.
  typedef struct packed {
    logic       lost;
    logic [5:0] count;
  } region_t;

  logic [2*SORT_SLOTS-1:0] filled;
  region_t                 low_end [SORT_SLOTS];
  region_t                 high_end [SORT_SLOTS];
  region_t                 even [SORT_SLOTS];
  region_t                 odd [SORT_SLOTS];
  logic                    region_write;
  region_t                 region_word;

  // Queue the link's SPs
  logic                  queue_pop;
  logic                  queue_valid;
  logic [SEQ_BITS-1:0]   queue_seq;
  logic [ENTRY_BITS-1:0] queue_entry;

  logic flush_now;

  lut_fifo #(
    .WIDTH     (SEQ_BITS + ENTRY_BITS),
    .DEPTH_LOG2(4)
  ) queue (
    .clk       (clk),
    .rst       (rst),
    .flush     (flush_now),
    .push      (store_push),
    .push_data ({store_seq, store_entry}),
    .full      (store_full),
    .pop       (queue_pop),
    .head_valid(queue_valid),
    .head_data ({queue_seq, queue_entry})
  );

  // Place the head SP against the release pointer, then act a cycle later
  // Only this buffer raises the target and the release pointer never passes an
  // SP that is not late, so the placement stays valid for the acting cycle.
  // An SP can only be late by the SP rule, because it always lies after its
  // link's covered BX and after any event that the close forces out.
  logic                  placed;
  logic                  place_late;
  logic                  place_within;
  logic                  place_beyond;
  logic [SEQ_BITS-1:0]   place_distance;
  logic [SEQ_BITS-1:0]   store_seq_held;
  logic [ENTRY_BITS-1:0] store_entry_held;
  logic [5:0]            store_count;
  logic [5:0]            other_count;
  logic                  store_lost;
  region_t               low_word;
  region_t               high_word;
  region_t               own_word;
  logic [5:0]            other_stored;
  logic                  own_filled;
  logic                  other_filled;

  assign place_distance = queue_seq - released;

  // Read both ends of the head SP's slot
  assign low_word = low_end[queue_seq[3:0]];
  assign high_word = high_end[queue_seq[3:0]];
  assign own_word = queue_seq[4] ? high_word : low_word;
  assign other_stored = queue_seq[4] ? low_word.count : high_word.count;
  assign own_filled = filled[queue_seq[4:0]];
  assign other_filled = filled[{!queue_seq[4], queue_seq[3:0]}];

  // The counts read here can only have dropped by the acting cycle, because
  // the release engine empties older events while the store adds to its own.
  always_ff @(posedge clk) begin
    if (rst || flush_now) begin
      placed <= 1'b0;
    end else begin
      placed <= queue_valid && started && !placed;
      place_late <= place_distance[SEQ_BITS-1] || place_distance == '0 || !seq_after(queue_seq, target);
      place_within <= !exceeds(place_distance, 16'(SORT_SLOTS));
      place_beyond <= exceeds(place_distance, 16'(2 * SORT_SLOTS));
      store_seq_held <= queue_seq;
      store_entry_held <= queue_entry;
      store_count <= own_filled ? own_word.count : 6'd0;
      other_count <= other_filled ? other_stored : 6'd0;
      store_lost <= own_filled && own_word.lost;
    end
  end

  logic [3:0]          store_slot;
  logic                store_end;
  logic                store_full_slot;
  logic                store_room;
  logic                store_done;
  logic                store_write;
  logic                store_need;
  logic [SEQ_BITS-1:0] store_release;

  assign store_slot = store_seq_held[3:0];
  assign store_end = store_seq_held[4];
  assign store_full_slot = store_count == 6'(SLOT_SPS);
  assign store_room = !place_beyond && (store_full_slot || !exceeds(16'(7'(store_count) + 7'(other_count)), 16'(SLOT_SPS - 1)));
  assign store_done = placed && (place_late || store_room);
  assign store_write = store_done && !place_late && !store_full_slot;
  assign store_need = placed && !place_late && !place_within;
  assign store_release = store_seq_held - SEQ_BITS'(SORT_SLOTS);
  assign queue_pop = store_done;
  assign late_hit = store_done && place_late;

  // Covered BX that the release may use
  // The link's EE does not wait for the SPs queued ahead of it, so each step
  // of its covered BX is held here until those SPs have left the queue. The
  // oldest held step keeps its count and a newer one replaces the second
  // record, so the release moves on at least once per queue drain. The
  // second record always holds the latest step, which is the link's covered
  // BX, so only the first keeps a value. The counts follow registered pushes
  // and pops, because the pop decision comes late. A step never follows a
  // push by less than two cycles, so the count at a step misses no push ahead
  // of it.
  logic                     push_last;
  logic                     pop_last;
  logic [4:0]               queued;
  logic [1:0]               held_valid;
  logic [SEQ_BITS-1:0]      held_seq;
  logic [1:0][4:0]          held_left;
  logic [SEQ_BITS-1:0]      covered_safe;
  logic                     flush_wanted;
  logic                     live_held;

  always_ff @(posedge clk) begin
    if (rst || flush_now) begin
      push_last <= 1'b0;
      pop_last <= 1'b0;
      queued <= '0;
    end else begin
      push_last <= store_push;
      pop_last <= queue_pop;
      queued <= queued + 5'(push_last) - 5'(pop_last);
    end
  end

  // Test the first count and the queue for zero on the registered values,
  // for both values of pop_last, so the pop only selects and the decrements
  // stay off the path into held_seq and covered_safe.
  logic first_expires;
  logic queue_drained;

  assign first_expires = held_valid[0] && (pop_last ? held_left[0] == 5'd1 : held_left[0] == '0);
  assign queue_drained = pop_last ? queued == 5'd1 : queued == '0;

  always_ff @(posedge clk) begin
    logic [1:0]               valid;
    logic [1:0][4:0]          left;
    logic [4:0]               ahead;
    logic                     promoted;
    valid = held_valid;
    left = held_left;
    ahead = queued - 5'(pop_last);

    for (int i = 0; i < 2; i++)
      if (valid[i] && pop_last) left[i] = left[i] - 1'b1;

    promoted = 1'b0;
    if (first_expires) begin
      covered_safe <= held_seq;
      promoted = valid[1];
      if (valid[1])
        held_seq <= link_covered;
      valid = {1'b0, valid[1]};
      left[0] = left[1];
    end

    // A step in the cycle in which the second record moves up replaces it,
    // because the covered BX of the record moving up is already gone
    if (link_step) begin
      if (!valid[0] && queue_drained) begin
        covered_safe <= link_covered;
      end else if (!valid[0] || promoted) begin
        valid = 2'b01;
        held_seq <= link_covered;
        left[0] = ahead;
      end else begin
        valid[1] = 1'b1;
        left[1] = ahead;
      end
    end

    // Flush on a drop in the cycle after every held step is placed
    if (rst) begin
      held_valid <= '0;
      covered_safe <= '0;
      flush_now <= 1'b0;
    end else begin
      held_valid <= valid;
      flush_now <= !flush_now && (store_flush || flush_wanted) && !valid[0] && !link_step;
    end
    held_left <= left;
  end

  // Treat the link as live until its flush, so its covered SPs are released
  // with their events
  assign live_held = link_live || held_valid[0] || store_flush || flush_wanted;

  always_ff @(posedge clk) begin
    if (rst || flush_now)
      flush_wanted <= 1'b0;
    else if (store_flush)
      flush_wanted <= 1'b1;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && link_step && flush_wanted)
      $fatal(1, "sort_buffer %m: covered BX stepped while a flush waits");
    if (!rst && store_push && (store_flush || flush_wanted))
      $fatal(1, "sort_buffer %m: SP pushed while a flush waits");
    if (!rst && link_step && push_last)
      $fatal(1, "sort_buffer %m: covered BX stepped a cycle after a push");
  end
`endif

  // Release limit from the SP rule, the link's EEs and the close, a cycle late
  // A chip whose link is not live takes no SPs, so it releases every event
  // the local counter has passed. This keeps it ahead of the close, which
  // would otherwise wait a few cycles on it for every event.
  logic [SEQ_BITS-1:0] limit;
  logic                window;

  // Take the highest of the four limits over two cycles; a late limit only
  // delays a release, because every limit only grows.
  logic [SEQ_BITS-1:0] limit_link;
  logic [SEQ_BITS-1:0] limit_other;
  logic [SEQ_BITS-1:0] record_lead;

  assign record_lead = released - close_seq;

  // The link limit is never before the target, so a flag stands in for the
  // target as the other limit. The covered BX counts only while the link is
  // live, because the local counter has passed it when the link drops, and
  // the covered BX of a link that stays down turns over after 32,768 BX.
  logic                limit_other_valid;

  always_ff @(posedge clk) begin
    limit_link <= (link_valid && live_held && seq_after(covered_safe, target)) ? covered_safe : target;
    limit_other_valid <= !live_held || force_valid;
    if (!live_held && !(force_valid && seq_after(force_seq, local_before)))
      limit_other <= local_before;
    else
      limit_other <= force_seq;
    limit <= (limit_other_valid && seq_after(limit_other, limit_link)) ? limit_other : limit_link;

    // Judge the record window three events ahead
    // The engine writes the record of released + 1, and the window test and
    // the going flag are two registers old, so a release now may write up to
    // released + 3 of the tested pointer. That record must stay within 511 of
    // the close pointer, or it overwrites the record that the close reads
    // next, so the lead may run from -2 to 508.
    window <= (record_lead[SEQ_BITS-1:9] == '0 && !exceeds(16'(record_lead[8:0]), 16'd508)) || record_lead[SEQ_BITS-1:1] == '1;
  end

  // Release events in order, one SP a cycle
  logic [4:0]          next_low;
  logic [3:0]          release_slot;
  logic                release_end;
  logic [5:0]          release_count;
  logic [4:0]          release_index;
  logic [5:0]          written;
  logic                lost;
  logic                releasing;
  logic                going;
  logic                behind_now;
  logic                behind_next;
  logic                copy;
  logic                last;
  logic [9:0]          write_pointer;
  logic                space;
  logic [5:0]          written_next;
  logic                lost_next;

  // The counts and lost flags of the next two events are read a cycle ahead,
  // so the engine picks between registers after finishing an event. No SP
  // reaches an event once the engine may release it, because every limit that
  // lets the engine go was set at least two cycles earlier.
  logic [1:0][5:0] ahead_count;
  logic [1:0]      ahead_empty;
  logic [1:0][4:0] ahead_last;
  logic [1:0]      ahead_lost;
  logic            finished;
  logic [5:0]      current_count;
  logic            current_empty;
  logic [4:0]      current_last;
  logic            current_lost;

  assign release_slot = next_low[3:0];
  assign release_end = next_low[4];
  assign current_count = ahead_count[finished];
  assign current_empty = ahead_empty[finished];
  assign current_last = ahead_last[finished];
  assign current_lost = ahead_lost[finished];
  assign release_count = current_count;

  // The two events ahead always differ in parity, so each parity bank is read
  // once, the odd bank at next_low and the even bank at the pointer after it.
  logic [4:0] after_low;
  region_t    even_word;
  region_t    odd_word;
  region_t    next_word;
  region_t    after_word;
  logic       even_filled;
  logic       odd_filled;
  logic       next_filled;
  logic       after_filled;

  assign even_word = even[after_low[4:1]];
  assign odd_word = odd[next_low[4:1]];
  assign next_word = next_low[0] ? odd_word : even_word;
  assign after_word = next_low[0] ? even_word : odd_word;
  assign even_filled = filled[{after_low[4:1], 1'b0}];
  assign odd_filled = filled[{next_low[4:1], 1'b1}];
  assign next_filled = next_low[0] ? odd_filled : even_filled;
  assign after_filled = next_low[0] ? even_filled : odd_filled;

  // Keep the pointer after next_low in a register of its own, so the bank
  // addresses come straight from flip-flops
  always_ff @(posedge clk) begin
    if (rst || init) begin
      next_low <= init_seq[4:0] + 1'b1;
      after_low <= init_seq[4:0] + 5'd2;
      finished <= 1'b0;
    end else begin
      finished <= releasing && last;
      if (releasing && last) begin
        next_low <= after_low;
        after_low <= after_low + 1'b1;
      end
    end
    for (int step = 0; step < 2; step++) begin
      logic       live;
      logic [5:0] count;
      live = step == 0 ? next_filled : after_filled;
      count = live ? (step == 0 ? next_word.count : after_word.count) : 6'd0;
      ahead_count[step] <= count;
      ahead_empty[step] <= count == '0;
      ahead_last[step] <= 5'(count - 1'b1);
      ahead_lost[step] <= live && (step == 0 ? next_word.lost : after_word.lost);
    end
  end

  assign releasing = going && !flush_now && !flush_pending;
  assign copy = releasing && release_count != '0;

  // Decide a cycle ahead whether the engine works, for both pointer values
  // Both tests come from one difference, because limit after released + 1 is
  // the same as a difference from 2 to 2^15.
  logic [SEQ_BITS-1:0] limit_lead;

  assign limit_lead = limit - released;
  assign behind_now = !limit_lead[SEQ_BITS-1] && limit_lead != '0;
  assign behind_next = (behind_now && limit_lead != SEQ_BITS'(1))
                       || limit_lead == SEQ_BITS'(1 << (SEQ_BITS - 1));

  always_ff @(posedge clk) begin
    if (rst || init)
      going <= 1'b0;
    else
      going <= started && window && ((releasing && last) ? behind_next : behind_now);
  end
  assign last = current_empty || release_index == current_last;

  // Test for room by equality with the pointer one FIFO behind the write
  // pointer, because the free pointer never passes the write pointer, so the
  // FIFO holds at most FIFO_USABLE entries and a subtract and compare is not
  // needed on the switch's free pointer. That pointer is the write pointer
  // plus one with its top bit inverted, so one incrementer serves both.
  logic [9:0] write_next;
  logic [9:0] full_pointer;

  if (FIFO_USABLE != 511) begin : gen_pointer_check
    $error("sort_buffer: the full pointer assumes 511 usable FIFO entries");
  end

  assign full_pointer = {!write_next[9], write_next[8:0]};
  assign space = fifo_free != full_pointer;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && (write_pointer - fifo_free) > 10'(FIFO_USABLE))
      $fatal(1, "sort_buffer %m: free pointer %0d passed write pointer %0d", fifo_free, write_pointer);
  end
`endif

  // Keep the count plus one ready, so room only selects between registers
  logic [5:0] written_more;

  assign written_next = (copy && space) ? written_more : written;
  assign lost_next = lost || current_lost || (copy && !space);

  // On a drop, empty the regions that hold events after the link's covered BX
  // Take a snapshot of the release pointer and the kept distance in the drop
  // cycle, turn it into a region mask in the next and clear in the one after,
  // holding the release engine meanwhile.
  logic [SEQ_BITS-1:0]       kept_distance;
  logic [2:0]                flush_stage;
  logic [4:0]                flush_low;
  logic [5:0]                flush_kept;
  logic [2*SORT_SLOTS-1:0]   flush_mask;

  assign kept_distance = covered_safe - released;
  assign flush_pending = flush_stage != '0;

  always_ff @(posedge clk) begin
    logic [4:0] first_cleared;
    logic       wrapped;
    if (rst) begin
      flush_stage <= '0;
      flush_low <= '0;
      flush_kept <= '0;
      flush_mask <= '0;
    end else begin
      flush_stage <= {flush_stage[1:0], flush_now};
      if (flush_now) begin
        flush_low <= released[4:0] + 1'b1;
        flush_kept <= kept_distance[SEQ_BITS-1] ? 6'd0
                    : exceeds(kept_distance, 16'(2 * SORT_SLOTS)) ? 6'(2 * SORT_SLOTS) : 6'(kept_distance);
      end

      // Clear the regions from low + kept up to low - 1, going round
      // The range is the difference of two thermometer masks, inverted when
      // it wraps past region 31 or keeps nothing and empty when it keeps every
      // region. Shifts of a constant map to LUTs, while a compare with each
      // region number takes a carry chain.
      first_cleared = flush_low + flush_kept[4:0];
      wrapped = !flush_kept[5] && first_cleared >= flush_low;
      flush_mask <= ({2 * SORT_SLOTS{1'b1}} << first_cleared) ^ ({2 * SORT_SLOTS{1'b1}} << flush_low)
                    ^ {2 * SORT_SLOTS{wrapped}};
    end
  end

  // Remember the last late SP so that the close can flag its event as lost
  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
      late_seq <= '0;
    end else if (late_hit) begin
      late_valid <= 1'b1;
      late_seq <= store_seq_held;
    end else if (seq_after(close_seq, late_seq)) begin
      late_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      target <= '0;
      released <= '0;
      release_index <= '0;
      written <= '0;
      written_more <= 6'd1;
      lost <= 1'b0;
      write_pointer <= '0;
      write_next <= 10'd1;
      filled <= '0;
    end else begin
      // Carry the target along with the release pointer. On a chip without
      // SPs it would otherwise stay put while the limits run on, and turn
      // over in their half-range comparisons 32,768 BX later.
      if (store_need && seq_after(store_release, target))
        target <= store_release;
      else if (releasing && last && target == released)
        target <= released + 1'b1;

      if (copy && space) begin
        write_pointer <= write_next;
        write_next <= write_next + 1'b1;
      end

      if (releasing) begin
        if (last) begin
          released <= released + 1'b1;
          release_index <= '0;
          written <= '0;
          written_more <= 6'd1;
          lost <= 1'b0;
          filled[{release_end, release_slot}] <= 1'b0;
        end else begin
          release_index <= release_index + 1'b1;
          written <= written_next;
          written_more <= (copy && space) ? written_more + 1'b1 : written_more;
          lost <= lost_next;
        end
      end

      // The store never meets the released event's end of the slot
      if (region_write)
        filled[{store_end, store_slot}] <= 1'b1;

      if (flush_stage[1]) begin
        filled <= filled & ~flush_mask;
      end

      // Start from the first record, before any link can be live
      if (init) begin
        started <= 1'b1;
        target <= init_seq;
        released <= init_seq;
      end
    end
  end

  // Write the stored SP's count, or its lost flag when the slot is full
  assign region_write = store_write || overflow[0];
  assign region_word = store_write ? {store_lost, store_count + 6'd1} : {1'b1, store_count};

  always_ff @(posedge clk) begin
    if (region_write) begin
      if (store_end)
        high_end[store_slot] <= region_word;
      else
        low_end[store_slot] <= region_word;
      if (store_slot[0])
        odd[{store_end, store_slot[3:1]}] <= region_word;
      else
        even[{store_end, store_slot[3:1]}] <= region_word;
    end
  end

  // Sort RAM, 32 SPs for each of 16 slots
  logic [4:0] store_index;
  logic [4:0] read_index;
  logic       copy_pending;
  logic [8:0] copy_address;

  assign store_index = store_end ? 5'(SLOT_SPS - 1) - store_count[4:0] : store_count[4:0];
  assign read_index = release_end ? 5'(SLOT_SPS - 1) - release_index : release_index;

  block_ram #(
    .WIDTH     (ENTRY_BITS),
    .DEPTH_LOG2(9),
    .DISJOINT  (1'b1)
  ) slots (
    .clk          (clk),
    .write        (store_write),
    .write_address({store_slot, store_index}),
    .write_data   (store_entry_held),
    .read         (copy),
    .read_address ({release_slot, read_index}),
    .read_data    (fifo_write_data)
  );

  // Write the copied SP into the chip FIFO a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_pending <= 1'b0;
      copy_address <= '0;
    end else begin
      copy_pending <= copy && space;
      copy_address <= write_pointer[8:0];
    end
  end

  assign fifo_write = copy_pending;
  assign fifo_write_address = copy_address;

  assign record_write = releasing && last;
  assign record_address = released[8:0] + 1'b1;
  assign record_data = {written_next, lost_next};

  assign overflow = {copy && !space, store_done && !place_late && store_full_slot};

endmodule
