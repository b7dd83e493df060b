// Decoder and event aligner

module event_aligner
  import readout_pkg::*;
  import core_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             record_valid,
  output logic                             record_ready,
  input  bx_record_t                       record,

  input  logic [LINKS-1:0]                 word_valid,
  output logic [LINKS-1:0]                 word_ready,
  input  rx_word_t [LINKS-1:0]             word,
  input  logic [LINKS-1:0]                 aligned,
  input  logic [LINKS-1:0]                 clock_alive,
  output logic [LINKS-1:0]                 core_reset_request,
  input  logic [CHIPS-1:0]                 flip,
  input  logic [15:0]                      stall_limit,

  output logic                             desc_valid,
  input  logic [SLOTS-1:0]                 slot_open,
  output descriptor_t                      desc,

  input  logic [CHIPS-1:0]                 fifo_read,
  input  logic [CHIPS-1:0][8:0]            fifo_read_address,
  output logic [CHIPS-1:0][ENTRY_BITS-1:0] fifo_read_data,
  input  logic [CHIPS-1:0][9:0]            fifo_free,

  output logic [15:0]                      link_state,
  output logic [255:0][4:0]                counter_step,
  output logic [SLOTS-1:0][4:0]            slot_queue_depth
);

  // Local time from the timing unit
  logic                 tick;
  logic                 local_valid;
  logic [SEQ_BITS-1:0]  local_seq;
  logic [SEQ_BITS-1:0]  local_ahead;
  logic [SEQ_BITS-1:0]  local_before;
  logic [SEQ_BITS-1:0]  settled_seq;
  logic                 init;
  logic                 bx_reset;

  assign record_ready = !rst;
  assign tick = record_valid && record_ready;
  // Start the sort buffers and the close from the first record, a cycle later
  logic                 init_record;
  logic [SEQ_BITS-1:0]  first_seq;
  logic [BXID_BITS-1:0] first_bxid;
  logic                 first_epoch;

  assign init_record = tick && !local_valid;

  always_ff @(posedge clk) begin
    if (rst)
      init <= 1'b0;
    else
      init <= init_record;
    if (init_record) begin
      first_seq <= record.seq;
      first_bxid <= record.bxid;
      first_epoch <= record.epoch_start;
    end
  end
  assign bx_reset = tick && record.epoch_start && local_valid;

  // Count the length of the running epoch, saturating at the rejoin limit
  // The release record after a reset of the bx domain starts an epoch too.
  // A record stream that starts without one leaves the length unknown, and it
  // is then taken as long.
  localparam int REJOIN_EPOCH = EE_MAX_STEP;

  logic [8:0] epoch_length;
  logic       epoch_long;

  assign epoch_long = epoch_length >= 9'(REJOIN_EPOCH);

  always_ff @(posedge clk) begin
    if (rst)
      epoch_length <= 9'(REJOIN_EPOCH);
    else if (tick && record.epoch_start)
      epoch_length <= 9'd1;
    else if (tick && !epoch_long)
      epoch_length <= epoch_length + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      local_valid <= 1'b0;
      local_seq <= '0;
      local_ahead <= '0;
      local_before <= '0;
      settled_seq <= '0;
    end else begin
      settled_seq <= local_seq;
      if (tick) begin
        local_valid <= 1'b1;
        local_seq <= record.seq;
        local_ahead <= record.seq + SEQ_BITS'(AHEAD_LIMIT);
        local_before <= record.seq - 1'b1;
      end
    end
  end

  // Receiver status into the core domain
  logic [LINKS-1:0] aligned_sync;
  logic [LINKS-1:0] alive_sync;

  cdc_sync #(.WIDTH(LINKS)) sync_aligned (
    .clk(clk),
    .rst(rst),
    .d  (aligned),
    .q  (aligned_sync)
  );

  cdc_sync #(.WIDTH(LINKS)) sync_alive (
    .clk(clk),
    .rst(rst),
    .d  (clock_alive),
    .q  (alive_sync)
  );

  // Links
  logic [RESET_RING-1:0]               ring_valid;
  logic [RESET_RING-1:0][SEQ_BITS-1:0] ring_seq;
  logic [RESET_RING-1:0]               ring_flywheel;

  logic [CHIPS-1:0]                    store_push;
  logic [LINKS-1:0][SEQ_BITS-1:0]      store_seq;
  logic [LINKS-1:0][ENTRY_BITS-1:0]    store_entry;
  logic [CHIPS-1:0]                    store_full;
  logic [LINKS-1:0]                    store_flush;
  logic [CHIPS-1:0]                    chip_late;

  logic [LINKS-1:0]                    live;
  logic [LINKS-1:0][1:0]               state_code;
  logic [LINKS-1:0][SEQ_BITS-1:0]      live_from;
  logic [LINKS-1:0][SEQ_BITS-1:0]      covered;
  logic [LINKS-1:0]                    cover_step;
  logic [LINKS-1:0]                    range_valid;
  logic [LINKS-1:0]                    old_valid;
  logic [LINKS-1:0][SEQ_BITS-1:0]      old_from;
  logic [LINKS-1:0][SEQ_BITS-1:0]      old_covered;
  logic [LINKS-1:0]                    cover_valid;
  logic [LINKS-1:0][SEQ_BITS-1:0]      cover_seq;
  logic [LINKS-1:0][SEQ_BITS-1:0]      cover_time;
  logic [LINKS-1:0]                    cover_pop;
  logic [LINKS-1:0]                    backstop_drop;

  logic [LINKS-1:0]                    late_hit;
  logic [LINKS-1:0]                    empty_sp;
  logic [LINKS-1:0]                    drop_clock;
  logic [LINKS-1:0]                    drop_code;
  logic [LINKS-1:0]                    drop_align;
  logic [LINKS-1:0]                    drop_protocol;
  logic [LINKS-1:0]                    drop_stall;
  logic [LINKS-1:0]                    drop_reset;
  logic [LINKS-1:0]                    drop_overflow;
  logic [LINKS-1:0]                    sp_word;
  logic [LINKS-1:0]                    ee_word;
  logic [LINKS-1:0]                    rejoin;

  for (genvar l = 0; l < LINKS; l++) begin : link
    link_tracker tracker (
      .clk          (clk),
      .rst          (rst),
      .word_valid   (word_valid[l]),
      .word_ready   (word_ready[l]),
      .word         (word[l]),
      .aligned      (aligned_sync[l]),
      .clock_alive  (alive_sync[l]),
      .reset_request(core_reset_request[l]),
      .flip         (flip[2*l +: 2]),
      .stall_limit  (stall_limit),
      .local_valid  (local_valid),
      .local_seq    (local_seq),
      .local_ahead  (local_ahead),
      .settled_seq  (settled_seq),
      .tick         (tick),
      .bx_reset     (bx_reset),
      .bx_reset_seq (record.seq),
      .bx_reset_flywheel(record.flywheel),
      .epoch_long   (epoch_long),
      .ring_valid   (ring_valid),
      .ring_seq     (ring_seq),
      .ring_flywheel(ring_flywheel),
      .store_push   (store_push[2*l +: 2]),
      .store_seq    (store_seq[l]),
      .store_entry  (store_entry[l]),
      .store_full   (store_full[2*l +: 2]),
      .store_flush  (store_flush[l]),
      .live         (live[l]),
      .state_code   (state_code[l]),
      .live_from    (live_from[l]),
      .covered      (covered[l]),
      .cover_step   (cover_step[l]),
      .range_valid  (range_valid[l]),
      .old_valid    (old_valid[l]),
      .old_from     (old_from[l]),
      .old_covered  (old_covered[l]),
      .cover_valid  (cover_valid[l]),
      .cover_seq    (cover_seq[l]),
      .cover_time   (cover_time[l]),
      .cover_pop    (cover_pop[l]),
      .backstop_drop(backstop_drop[l]),
      .late_hit     (late_hit[l]),
      .empty_sp     (empty_sp[l]),
      .drop_clock   (drop_clock[l]),
      .drop_code    (drop_code[l]),
      .drop_align   (drop_align[l]),
      .drop_protocol(drop_protocol[l]),
      .drop_stall   (drop_stall[l]),
      .drop_reset   (drop_reset[l]),
      .drop_overflow(drop_overflow[l]),
      .sp_word      (sp_word[l]),
      .ee_word      (ee_word[l]),
      .rejoin       (rejoin[l])
    );
  end

  // Chips
  logic                           force_valid;
  logic [SEQ_BITS-1:0]            force_seq;
  logic [SEQ_BITS-1:0]            close_seq;
  logic [CHIPS-1:0][SEQ_BITS-1:0] released;
  logic                           record_read;
  logic [CHIPS-1:0][6:0]          record_data;
  logic [CHIPS-1:0][1:0]          overflow;
  logic [CHIPS-1:0]               late_valid;
  logic [CHIPS-1:0][SEQ_BITS-1:0] late_seq;
  logic                           closed_event;
  logic                           closed_no_link;
  logic                           closed_backstop;

  for (genvar c = 0; c < CHIPS; c++) begin : chip
    logic                  fifo_write;
    logic [8:0]            fifo_write_address;
    logic [ENTRY_BITS-1:0] fifo_write_data;
    logic                  record_write;
    logic [8:0]            record_address;
    logic [6:0]            record_write_data;

    sort_buffer sorter (
      .clk               (clk),
      .rst               (rst),
      .init              (init),
      .init_seq          (first_seq - 1'b1),
      .store_push        (store_push[c]),
      .store_seq         (store_seq[c / 2]),
      .store_entry       (store_entry[c / 2]),
      .store_full        (store_full[c]),
      .store_flush       (store_flush[c / 2]),
      .late_hit          (chip_late[c]),
      .late_valid        (late_valid[c]),
      .late_seq          (late_seq[c]),
      .link_valid        (range_valid[c / 2]),
      .link_covered      (covered[c / 2]),
      .link_step         (cover_step[c / 2]),
      .link_live         (live[c / 2]),
      .local_before      (local_before),
      .force_valid       (force_valid),
      .force_seq         (force_seq),
      .close_seq         (close_seq),
      .released          (released[c]),
      .fifo_write        (fifo_write),
      .fifo_write_address(fifo_write_address),
      .fifo_write_data   (fifo_write_data),
      .fifo_free         (fifo_free[c]),
      .record_write      (record_write),
      .record_address    (record_address),
      .record_data       (record_write_data),
      .overflow          (overflow[c])
    );

    chip_fifo buffer (
      .clk                 (clk),
      .fifo_write          (fifo_write),
      .fifo_write_address  (fifo_write_address),
      .fifo_write_data     (fifo_write_data),
      .fifo_read           (fifo_read[c]),
      .fifo_read_address   (fifo_read_address[c]),
      .fifo_read_data      (fifo_read_data[c]),
      .record_write        (record_write),
      .record_write_address(record_address),
      .record_write_data   (record_write_data),
      .record_read         (record_read),
      .record_read_address (close_seq[8:0]),
      .record_read_data    (record_data[c])
    );
  end

  // Close
  event_close closer (
    .clk          (clk),
    .rst          (rst),
    .init         (init),
    .init_seq     (first_seq),
    .init_bxid    (first_bxid),
    .init_epoch   (first_epoch),
    .tick         (tick),
    .local_seq    (local_seq),
    .bx_reset     (bx_reset),
    .bx_reset_seq (record.seq),
    .bx_reset_flywheel(record.flywheel),
    .ring_valid   (ring_valid),
    .ring_seq     (ring_seq),
    .ring_flywheel(ring_flywheel),
    .live         (live),
    .joined       (rejoin),
    .live_from    (live_from),
    .covered      (covered),
    .range_valid  (range_valid),
    .old_valid    (old_valid),
    .old_from     (old_from),
    .old_covered  (old_covered),
    .cover_valid  (cover_valid),
    .cover_seq    (cover_seq),
    .cover_time   (cover_time),
    .cover_pop    (cover_pop),
    .backstop_drop(backstop_drop),
    .released     (released),
    .late_valid   (late_valid),
    .late_seq     (late_seq),
    .force_valid  (force_valid),
    .force_seq    (force_seq),
    .close_seq    (close_seq),
    .record_read  (record_read),
    .record_data  (record_data),
    .desc_valid   (desc_valid),
    .slot_open    (slot_open),
    .desc         (desc),
    .queue_depth  (slot_queue_depth),
    .closed_event   (closed_event),
    .closed_no_link (closed_no_link),
    .closed_backstop(closed_backstop)
  );

  // Link state register value
  for (genvar l = 0; l < LINKS; l++) begin : state_bits
    assign link_state[2*l +: 2] = state_code[l];
  end

  assign link_state[11:8] = alive_sync;
  assign link_state[15:12] = aligned_sync;

  // Counter steps by register address & 0xFF
  // Link l has LATE_HITS to DROPS_OVERFLOW at 0x13 + 16 l to 0x1D + 16 l. The
  // globals are SP_EMPTY (0x04), SP_OVERFLOW (0x05), EVENTS_CLOSED (0x07),
  // EVENTS_NO_LINK (0x08) and BACKSTOP_CLOSES (0x09). Every other index stays
  // zero for the counters that the core register block steps itself.
  localparam int LINK_BASE = 'h10;
  localparam int LINK_STRIDE = 16;

  // Register the overflow flags ahead of their sum, which is off the chip FIFO's free-space path
  logic [CHIPS-1:0][1:0] overflow_last;
  logic [4:0]            overflow_step;

  always_ff @(posedge clk) begin
    if (rst)
      overflow_last <= '0;
    else
      overflow_last <= overflow;
  end

  always_comb begin
    overflow_step = '0;
    for (int c = 0; c < CHIPS; c++)
      overflow_step += 5'(overflow_last[c][0]) + 5'(overflow_last[c][1]);
  end

  // Register every step ahead of its sum, so the trackers' drop causes and
  // the close reach the counters from flip-flops
  logic [LINKS-1:0] late_last;
  logic [CHIPS-1:0] chip_late_last;
  logic [LINKS-1:0] empty_last;
  logic [LINKS-1:0] drop_clock_last;
  logic [LINKS-1:0] drop_code_last;
  logic [LINKS-1:0] drop_align_last;
  logic [LINKS-1:0] drop_protocol_last;
  logic [LINKS-1:0] drop_stall_last;
  logic [LINKS-1:0] drop_reset_last;
  logic [LINKS-1:0] drop_overflow_last;
  logic [LINKS-1:0] sp_word_last;
  logic [LINKS-1:0] ee_word_last;
  logic [LINKS-1:0] rejoin_last;
  logic             closed_event_last;
  logic             closed_no_link_last;
  logic             closed_backstop_last;
  logic [4:0]       overflow_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_last <= '0;
      chip_late_last <= '0;
      empty_last <= '0;
      drop_clock_last <= '0;
      drop_code_last <= '0;
      drop_align_last <= '0;
      drop_protocol_last <= '0;
      drop_stall_last <= '0;
      drop_reset_last <= '0;
      drop_overflow_last <= '0;
      sp_word_last <= '0;
      ee_word_last <= '0;
      rejoin_last <= '0;
      closed_event_last <= 1'b0;
      closed_no_link_last <= 1'b0;
      closed_backstop_last <= 1'b0;
      overflow_total <= '0;
    end else begin
      late_last <= late_hit;
      chip_late_last <= chip_late;
      empty_last <= empty_sp;
      drop_clock_last <= drop_clock;
      drop_code_last <= drop_code;
      drop_align_last <= drop_align;
      drop_protocol_last <= drop_protocol;
      drop_stall_last <= drop_stall;
      drop_reset_last <= drop_reset;
      drop_overflow_last <= drop_overflow;
      sp_word_last <= sp_word;
      ee_word_last <= ee_word;
      rejoin_last <= rejoin;
      closed_event_last <= closed_event;
      closed_no_link_last <= closed_no_link;
      closed_backstop_last <= closed_backstop;
      overflow_total <= overflow_step;
    end
  end

  always_ff @(posedge clk) begin
    counter_step <= '0;
    if (!rst) begin
      for (int l = 0; l < LINKS; l++) begin
        counter_step[LINK_BASE + LINK_STRIDE*l + 3] <= 5'(late_last[l]) + 5'(chip_late_last[2*l]) + 5'(chip_late_last[2*l+1]);
        counter_step[LINK_BASE + LINK_STRIDE*l + 4] <= 5'(drop_clock_last[l]);
        counter_step[LINK_BASE + LINK_STRIDE*l + 5] <= 5'(drop_code_last[l]);
        counter_step[LINK_BASE + LINK_STRIDE*l + 6] <= 5'(drop_align_last[l]);
        counter_step[LINK_BASE + LINK_STRIDE*l + 7] <= 5'(drop_protocol_last[l]);
        counter_step[LINK_BASE + LINK_STRIDE*l + 8] <= 5'(drop_stall_last[l]);
        counter_step[LINK_BASE + LINK_STRIDE*l + 9] <= 5'(drop_reset_last[l]);
        counter_step[LINK_BASE + LINK_STRIDE*l + 10] <= 5'(sp_word_last[l]);
        counter_step[LINK_BASE + LINK_STRIDE*l + 11] <= 5'(ee_word_last[l]);
        counter_step[LINK_BASE + LINK_STRIDE*l + 12] <= 5'(rejoin_last[l]);
        counter_step[LINK_BASE + LINK_STRIDE*l + 13] <= 5'(drop_overflow_last[l]);
      end
      counter_step['h04] <= 5'($countones(empty_last));
      counter_step['h05] <= overflow_total;
      counter_step['h07] <= 5'(closed_event_last);
      counter_step['h08] <= 5'(closed_no_link_last);
      counter_step['h09] <= 5'(closed_backstop_last);
    end
  end

endmodule
