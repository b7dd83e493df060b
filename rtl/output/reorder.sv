// Event reorder and truncation for one output link

module reorder
  import readout_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [15:0]          now_seq,
  input  logic [15:0]          deadline,

  // the link's four engine slots, in rotation order
  input  logic [3:0]           sum_valid,
  output logic [3:0]           sum_ready,
  input  event_summary_t       summary [4],
  input  logic [3:0]           clu_valid,
  output logic [3:0]           clu_ready,
  input  logic [31:0]          clu_data [4],

  // words to the framer
  output logic                 word_valid,
  input  logic                 word_ready,
  output logic [31:0]          word_data,
  output logic                 word_header,
  input  logic                 word_sent,

  output logic                 truncated_pulse,
  output logic                 order_error_pulse,
  output logic [11:0]          backlog
);

  // The slots can be placed anywhere on the die, so they send against credits
  // and every signal of the link starts and ends in a flip-flop. A slot sends
  // a word in every cycle with its valid high, and each pulse of sum_ready or
  // clu_ready returns one credit. After the reset each slot is granted one
  // summary and CLUSTER_CREDITS cluster words from the fourth cycle on,
  // because a slot can leave its own reset a cycle later. No word can be
  // popped before the grant ends, so a pop never meets a grant pulse.
  localparam int CLUSTER_CREDITS = 8;
  localparam int POINTER_WIDTH = $clog2(CLUSTER_CREDITS);

  logic [3:0] grant_step;
  logic       summary_grant;
  logic       cluster_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_step <= '0;
      summary_grant <= 1'b0;
      cluster_grant <= 1'b0;
    end else begin
      if (grant_step != 4'(CLUSTER_CREDITS + 2)) grant_step <= grant_step + 4'd1;
      summary_grant <= grant_step == 4'd1;
      cluster_grant <= grant_step >= 4'd1 && grant_step < 4'(CLUSTER_CREDITS + 1);
    end
  end

  // Take each slot's summary into a register as it arrives, then into the
  // head register, which the credit keeps free for it
  logic [3:0]     near_valid;
  logic [3:0]     near_pop;
  event_summary_t near_summary [4];
  logic [3:0]     summary_arrived;
  event_summary_t summary_taken [4];

  for (genvar index = 0; index < 4; index++) begin : g_near
    always_ff @(posedge clk) begin
      if (rst) begin
        summary_arrived[index] <= 1'b0;
        near_valid[index] <= 1'b0;
        sum_ready[index] <= 1'b0;
      end else begin
        summary_arrived[index] <= sum_valid[index];

        // Write the flag as one expression, to keep the pop off the clock enable
        near_valid[index] <= summary_arrived[index] || (near_valid[index] && !near_pop[index]);
        sum_ready[index] <= near_pop[index] || summary_grant;
      end
      summary_taken[index] <= summary[index];
      if (summary_arrived[index]) near_summary[index] <= summary_taken[index];
    end
  end

  // Take each slot's cluster words into a register as they arrive, then into
  // a buffer of CLUSTER_CREDITS words in LUT RAM, enough for the credit's
  // round trip of six cycles at one word a cycle
  logic [3:0]  near_clu_valid;
  logic [3:0]  near_clu_pop;
  logic [31:0] near_clu_data [4];

  for (genvar index = 0; index < 4; index++) begin : g_near_cluster
    logic [31:0] store [CLUSTER_CREDITS];
    logic        arrived;
    logic [31:0] taken;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [3:0]  held;
    logic        pop;

    assign pop = near_clu_valid[index] && near_clu_pop[index];
    assign near_clu_data[index] = store[read_pointer];

    always_ff @(posedge clk) begin
      if (rst) begin
        arrived <= 1'b0;
        write_pointer <= '0;
        read_pointer <= '0;
        held <= '0;
        near_clu_valid[index] <= 1'b0;
        clu_ready[index] <= 1'b0;
      end else begin
        arrived <= clu_valid[index];
        write_pointer <= write_pointer + POINTER_WIDTH'(arrived);
        read_pointer <= read_pointer + POINTER_WIDTH'(pop);
        held <= held + 4'(arrived) - 4'(pop);
        near_clu_valid[index] <= held + 4'(arrived) - 4'(pop) != 4'd0;
        clu_ready[index] <= pop || cluster_grant;
      end
      taken <= clu_data[index];
    end

    always_ff @(posedge clk) begin
      if (arrived) store[write_pointer] <= taken;
    end
  end

  // Find the oldest head once every slot has one. While the rotation is out
  // of step nothing pops the slots, and a full register takes no new
  // summary, so the heads stay put until the search is done.
  function automatic logic earlier(input logic [15:0] first, input logic [15:0] second);
    return 1'((first - second) >> 15);
  endfunction

  // Compare the heads pairwise straight from their registers, so that no
  // multiplexer sits in front of a comparison, then pick with the tie order
  // of a tree of the low pair, the high pair and the two winners
  logic       low_winner;
  logic       high_winner;
  logic [3:0] high_first;
  logic [1:0] oldest;
  logic [2:0] heads_still;

  always_ff @(posedge clk) begin
    low_winner <= earlier(near_summary[1].seq, near_summary[0].seq);
    high_winner <= earlier(near_summary[3].seq, near_summary[2].seq);
    for (int high = 0; high < 2; high++)
      for (int low = 0; low < 2; low++)
        high_first[2 * high + low] <= earlier(near_summary[2 + high].seq, near_summary[low].seq);
  end

  always_ff @(posedge clk) begin
    oldest <= high_first[{high_winner, low_winner}] ? {1'b1, high_winner} : {1'b0, low_winner};
  end

  // Decision pipeline. An event is taken at most every third cycle, so the
  // free space of each event is computed after the previous event has added
  // its words to the backlog. The backlog used can only be larger than the
  // true one, because words leave but no other event commits in between.
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [1:0]  slot;
    logic [11:0] bxid;
    logic [9:0]  count;
    logic [1:0]  ftype;
    logic [3:0]  missing;
    logic        lost;
    logic        evicted;
    logic        epoch_start;
  } event_fields_t;

  logic [1:0]      slot;
  logic [15:0]     expected_seq;
  logic            synced;

  // Copy the head of the current slot into registers, and compare its
  // sequence number a cycle later. The copy is used only when the slot and
  // the expected number did not change in the two cycles before, and only
  // this unit pops the slot, so the copy is never stale when used. The
  // presence flag goes through the same two stages, so a head that arrives
  // while the rotation waits is never judged against an old number.
  /* verilator lint_off UNUSEDSIGNAL */
  event_summary_t  head_summary;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            head_present;
  logic            head_valid;
  logic            head_match;
  logic            settling;
  logic            settled;
  logic            take;
  logic [4:0]      stage_valid;
  logic [2:0]      queue_count;
  logic [2:0]      in_flight;
  logic            queue_pop;

  always_ff @(posedge clk) begin
    head_summary <= near_summary[slot];
    head_present <= near_valid[slot];
    head_valid <= head_present;
    head_match <= head_summary.seq == expected_seq;
  end

  always_comb begin
    in_flight = '0;
    for (int stage = 0; stage < 5; stage++) in_flight += {2'b00, stage_valid[stage]};
  end

  assign take = synced && settled && head_valid && head_match && stage_valid[1:0] == 2'b00 &&
                queue_count + in_flight < 3'(QUEUE_DEPTH);

  always_comb begin
    near_pop = '0;
    near_pop[slot] = take;
  end

  // Count the cycles with every head present while out of step
  always_ff @(posedge clk) begin
    if (rst || synced || !(&near_valid)) heads_still <= '0;
    else if (heads_still != 3'd4) heads_still <= heads_still + 3'd1;
  end

  // Take the expected number from the head copy two cycles after the slot
  // has moved to the oldest head, which saves a second multiplexer of the
  // sequence numbers. The number is always loaded before the rotation uses
  // it, so it has no reset.
  always_ff @(posedge clk) begin
    if (!synced) begin
      if (heads_still == 3'd4) expected_seq <= head_summary.seq;
    end else if (take) begin
      expected_seq <= expected_seq + 16'd2;
    end
  end

  // Rotation. A take blocks the next two cycles anyway, so the two settling
  // cycles cost nothing at the full event rate. Only synced is delayed here,
  // because a take in either of the last two cycles already shows in
  // stage_valid[1:0], which is tested beside settled. The take then reaches
  // no set or reset pin.
  always_ff @(posedge clk) begin
    if (rst) begin
      settling <= 1'b0;
      settled <= 1'b0;
    end else begin
      settling <= synced;
      settled <= synced && settling;
    end
  end

  // Step the slot by adding the take, to keep the take off the clock enable
  always_ff @(posedge clk) begin
    order_error_pulse <= 1'b0;
    if (rst) begin
      synced <= 1'b0;
      slot <= '0;
    end else if (!synced) begin
      if (heads_still == 3'd2) slot <= oldest;
      if (heads_still == 3'd4) synced <= 1'b1;
    end else begin
      slot <= slot + 2'(take);

      // A summary out of sequence restarts the rotation from the oldest head
      if (settled && stage_valid[1:0] == 2'b00 && head_valid && !head_match) begin
        order_error_pulse <= 1'b1;
        synced <= 1'b0;
      end
    end
  end

  // Age, remaining time, capacity, free space, size
  event_fields_t fields [5];
  logic [15:0]   age;
  logic [15:0]   remain;
  logic [16:0]   overdue;
  logic [17:0]   capacity;
  logic [19:0]   available;
  logic [9:0]    fsize;
  logic [11:0]   committed;
  logic          queue_push;

  assign overdue = {1'b0, deadline} - {1'b0, age};

  always_ff @(posedge clk) begin
    if (rst) stage_valid <= '0;
    else stage_valid <= {stage_valid[3:0], take};

    fields[0] <= '{slot, head_summary.bxid, head_summary.count, head_summary.ftype, head_summary.missing,
                   head_summary.lost, head_summary.evicted, head_summary.epoch_start};
    for (int stage = 1; stage < 5; stage++) fields[stage] <= fields[stage - 1];

    age <= now_seq - head_summary.close_time;

    // The close time can lead the synchronized sequence number by a
    // tick, and the negative age that gives counts as zero. The borrow of
    // the one subtraction serves as the comparison of age and deadline.
    remain <= age[15] ? deadline : overdue[16] ? 16'd0 : overdue[15:0];

    // The link sends at least 2.5 words per 25 ns tick
    capacity <= 18'(({3'b000, remain} + {1'b0, remain, 2'b00}) >> 1);

    // Subtract the backlog and the header of this event as one complement
    available <= {2'b00, capacity} + ~{8'h00, committed};

    // Compare only the low ten bits with the count, because any higher bit
    // set already exceeds it and zero space gives zero clusters either way
    fsize <= available[19] ? 10'd0 :
             |available[18:10] || available[9:0] > fields[3].count ? fields[3].count : available[9:0];
  end

  assign queue_push = stage_valid[4];

  always_ff @(posedge clk) begin
    if (rst) truncated_pulse <= 1'b0;
    else truncated_pulse <= queue_push && fsize != fields[4].count;
  end

  // Count the words committed and not yet sent. The header and a sent word
  // fold into one addend and its carry-in (all ones for a word sent alone),
  // so the update is a single carry chain.
  logic [11:0] backlog_step;
  logic        backlog_carry;

  assign backlog_step = queue_push ? 12'(fsize) : {12{word_sent}};
  assign backlog_carry = queue_push && !word_sent;

  always_ff @(posedge clk) begin
    if (rst) committed <= '0;
    else committed <= committed + backlog_step + 12'(backlog_carry);
  end

  always_ff @(posedge clk) backlog <= committed;

  // Decided events waiting for the mover
  typedef struct packed {
    header_word_t header;
    logic [9:0]   dropped;
    logic [1:0]   slot;
    logic         empty;
  } decided_t;

  decided_t queue [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  decided_t decided;
  decided_t head;

  always_comb begin
    decided.header.bxid = fields[4].bxid;
    decided.header.fsize = fsize;
    decided.header.ftype = fields[4].ftype;
    decided.header.truncated = fsize != fields[4].count;
    decided.header.missing = fields[4].missing;
    decided.header.lost = fields[4].lost;
    decided.header.evicted = fields[4].evicted;
    decided.header.epoch_start = fields[4].epoch_start;
    decided.dropped = fields[4].count - fsize;
    decided.slot = fields[4].slot;
    decided.empty = fsize == 0;
  end

  assign head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue[queue_write] <= decided;
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  // Mover: header, then FSIZE clusters of the event held in registers
  typedef enum logic [1:0] {IDLE, HEADER, BODY} move_state_t;

  move_state_t move;
  // The empty bit is read from the queue head only
  /* verilator lint_off UNUSEDSIGNAL */
  decided_t    active;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  active_select;
  logic [9:0]  remaining;
  logic [9:0]  discard [4];
  logic [3:0]  discarding;
  logic        accept;
  logic        finish;
  logic        blocked;
  logic        retire;
  logic [1:0]  retire_slot;
  logic [9:0]  retire_dropped;

  always_comb begin
    word_valid = 1'b0;
    word_header = 1'b0;
    word_data = active.header;
    near_clu_pop = '0;
    case (move)
      HEADER: begin
        word_valid = !blocked;
        word_header = 1'b1;
      end
      BODY: begin
        word_valid = |(near_clu_valid & active_select);
        word_data = near_clu_data[active.slot];
        near_clu_pop = active_select & {4{word_ready}};
      end
      default: ;
    endcase
    for (int index = 0; index < 4; index++)
      if (discarding[index]) near_clu_pop[index] = 1'b1;
  end

  // Load the next event only from idle, so the pop does not wait on the
  // link. This costs one cycle per event, well inside the mover's budget.
  // The header waits while its slot still drops the clusters left by the
  // slot's previous event. The flag is registered, so it is judged from the
  // queue head while idle and may only hold the header a cycle too long.
  logic last;

  assign accept = word_valid && word_ready;
  assign finish = accept && last;
  assign queue_pop = queue_count != 0 && move == IDLE;

  // Judge each slot from registers first and pick one at the end, so the
  // queue head's slot, read from LUT RAM, only drives the last multiplexer
  logic [3:0] slot_busy;
  logic [1:0] blocked_slot;

  always_comb begin
    for (int index = 0; index < 4; index++)
      slot_busy[index] = discarding[index] || (retire && retire_slot == 2'(index));
    blocked_slot = move == IDLE ? head.slot : active.slot;
  end

  always_ff @(posedge clk) begin
    blocked <= slot_busy[blocked_slot];
  end

  // Keep the reset off the event registers, so it does not reach their
  // enables. A load during the reset is harmless, because the mover is idle
  // until the next pop reloads them.
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      active <= head;
      active_select <= 4'(1) << head.slot;
    end

    if (queue_pop) begin
      remaining <= head.header.fsize;
      last <= head.empty;
    end else if (accept && move == BODY) begin
      remaining <= remaining - 10'd1;
      last <= remaining == 10'd2;
    end else if (accept) begin
      last <= remaining == 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      move <= IDLE;
    end else if (queue_pop) begin
      move <= HEADER;
    end else if (finish) begin
      move <= IDLE;
    end else if (move == HEADER && accept) begin
      move <= BODY;
    end
  end

  // Drop the clusters that the header left out. The drop starts a cycle
  // after the event ends, and the next event is of another slot, so nothing
  // reads this slot in between.
  always_ff @(posedge clk) begin
    retire_slot <= active.slot;
    retire_dropped <= active.dropped;
    for (int index = 0; index < 4; index++) begin
      if (retire && retire_slot == 2'(index)) discard[index] <= retire_dropped;
      else if (discarding[index] && near_clu_valid[index]) discard[index] <= discard[index] - 10'd1;
    end

    if (rst) begin
      retire <= 1'b0;
      discarding <= '0;
    end else begin
      retire <= finish && active.dropped != 0;
      for (int index = 0; index < 4; index++) begin
        if (retire && retire_slot == 2'(index)) discarding[index] <= 1'b1;
        else if (discarding[index] && near_clu_valid[index]) discarding[index] <= discard[index] != 10'd1;
      end
    end
  end

endmodule
