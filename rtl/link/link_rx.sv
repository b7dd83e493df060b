// Front-end link receiver

module link_rx
  import readout_pkg::*;
#(
  parameter int LINK = 0,
  // One DP16KD, so the link rides out an aligner hold of 11 us
  parameter int FIFO_DEPTH_LOG2 = 9,
  parameter int DEAD_CYCLES = 32
) (
  // receive clock domain
  input  logic       rx_eclk,
  input  logic       rx_sclk,
  input  logic       rx_rst,
  // asserted while a receive PLL is unlocked, tied low without one
  input  logic       rx_unlocked,
  input  logic [2:0] fe_data,

  // sequence number from the timing unit, Gray code in the bx domain
  input  logic [15:0] seq_gray,

  // core clock domain
  input  logic       core_clk,
  input  logic       core_rst,
  output logic       word_valid,
  input  logic       word_ready,
  output rx_word_t   word,
  output logic       aligned,
  output logic       clock_alive,
  input  logic       core_reset_request,
  input  logic       soft_reset,
  output logic       code_error_pulse,
  output logic       disparity_error_pulse,
  output logic       align_error_pulse,
  output logic       overflow_pulse
);

  if (LINK < 0 || LINK >= LINKS) begin : g_link_check
    $error("link_rx: LINK out of range");
  end

  localparam int FIFO_DEPTH = 1 << FIFO_DEPTH_LOG2;

  // Drop causes in bits 2:0 of a drop marker, as the aligner's core_pkg has them
  localparam logic [2:0] CAUSE_CODE = 3'd1;
  localparam logic [2:0] CAUSE_ALIGN = 3'd2;
  localparam logic [2:0] CAUSE_RESET = 3'd3;
  localparam logic [2:0] CAUSE_CLOCK = 3'd4;
  localparam logic [2:0] CAUSE_OVERFLOW = 3'd5;
  localparam int EE_COUNT_BITS = 10;

  // Reset request from the core, registered on entry so that no path runs
  // from the aligner's registers through the receiver
  logic request_entry;
  logic blocked;
  logic request_core;
  logic request_rx;
  logic [3:0] reset_stretch;
  logic write_reset;
  logic soft_hold;

  always_ff @(posedge core_clk) request_entry <= core_reset_request;

  assign blocked = core_rst || request_entry || soft_hold;

  always_ff @(posedge core_clk) request_core <= blocked;

  reset_sync u_request_sync (
    .clk(rx_sclk),
    .rst_async(request_core),
    .rst(request_rx)
  );

  // Hold the write side for 16 cycles so the core sees the acknowledge
  always_ff @(posedge rx_sclk or posedge request_rx) begin
    if (request_rx) begin
      reset_stretch <= '1;
      write_reset <= 1'b1;
    end else begin
      if (reset_stretch != 0) reset_stretch <= reset_stretch - 4'd1;
      write_reset <= reset_stretch != 0;
    end
  end

  // Clock activity divider, top bit toggles every 16 cycles. It ignores
  // the receiver reset, because the core asks for a reset while it sees no
  // activity and would otherwise never see the clock come back. The start
  // value is the configured state, and any value works. The lock
  // synchronizer is cleared while the PLL is unlocked.
  logic locked_rx;

  cdc_sync #(.WIDTH(1)) u_lock_sync (
    .clk(rx_sclk),
    .rst(rx_unlocked),
    .d(!rx_unlocked),
    .q(locked_rx)
  );

  /* verilator lint_off PROCASSINIT */
  logic [4:0] activity = '0;
  /* verilator lint_on PROCASSINIT */

  // Soft reset into the receive domain. The stream ends only after the
  // words already in the receive pipeline have come through it, so every
  // word that reached the pins before the reset is kept.
  localparam int PIPELINE_CYCLES = 15;

  logic soft_rx;
  logic soft_end;
  logic [$clog2(PIPELINE_CYCLES + 1)-1:0] soft_delay;

  cdc_sync #(.WIDTH(1)) u_soft_sync (
    .clk(rx_sclk),
    .rst(1'b0),
    .d(soft_reset),
    .q(soft_rx)
  );

  always_ff @(posedge rx_sclk) begin
    if (!soft_rx) soft_delay <= '0;
    else if (!soft_end) soft_delay <= soft_delay + 1'b1;
  end

  // Register the end flag, set in the cycle the count reaches the pipeline depth
  always_ff @(posedge rx_sclk) soft_end <= soft_rx && (soft_end || soft_delay == ($bits(soft_delay))'(PIPELINE_CYCLES - 1));

  // Lanes
  logic       restart;
  logic       datapath_clear;
  logic [2:0] lane_valid;
  logic [10:0] lane_symbol [3];

  // Register the clear once for each lane and once for the deskew and the
  // word logic, so no single register has to reach every lane. The copies
  // are kept apart with keep, because synthesis merges identical registers.
  logic [2:0] lane_clear;

  (* keep *) always_ff @(posedge rx_sclk) datapath_clear <= write_reset || rx_rst || restart;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [8:0] symbol;
    logic code_error;
    logic disparity_error;

    (* keep *) always_ff @(posedge rx_sclk) lane_clear[lane] <= write_reset || rx_rst || restart;

    rx_lane u_lane (
      .clk(rx_sclk),
      .eclk(rx_eclk),
      .iddr_reset(rx_rst),
      .clear(lane_clear[lane]),
      .serial(fe_data[lane]),
      .symbol_valid(lane_valid[lane]),
      .symbol(symbol),
      .code_error(code_error),
      .disparity_error(disparity_error)
    );

    assign lane_symbol[lane] = {code_error, disparity_error, symbol};
  end

  // Deskew from each lane's lock on, so a lane that locks on the alignment
  // symbol of a period still finds the other lanes' symbols of that period
  logic        column_valid;
  logic [10:0] column [3];
  logic [2:0]  column_ee;
  logic [2:0]  column_idle;
  logic        column_code_error;
  logic        column_disparity_error;
  logic        column_align_all;
  logic        column_align_any;
  logic        deskew_overflow;

  lane_deskew #(.LANES(3), .DEPTH_LOG2(4)) u_deskew (
    .clk(rx_sclk),
    .clear(datapath_clear),
    .lane_valid(lane_valid),
    .lane_symbol(lane_symbol),
    .column_valid(column_valid),
    .column(column),
    .column_ee(column_ee),
    .column_idle(column_idle),
    .column_code_error(column_code_error),
    .column_disparity_error(column_disparity_error),
    .column_align_all(column_align_all),
    .column_align_any(column_align_any),
    .overflow(deskew_overflow)
  );

  // Column checks and word assembly. The group stage keeps the four symbols
  // of each lane and the flags that classify them, and the decode stage
  // below turns them into words, so neither stage has more than a few
  // levels of logic.
  logic [5:0]  column_index;
  logic        index_zero;
  logic        place_fault;
  logic [26:0] assembly [3];
  logic [2:0]  assembly_ee [3];
  logic [2:0]  assembly_idle [3];

  assign place_fault = index_zero ? !column_align_all : column_align_any;

  logic        group_valid;
  logic        group_fault;
  logic        group_align;
  logic [35:0] group [3];
  logic [2:0]  group_data;
  logic [2:0]  group_ee;
  logic [2:0]  group_idle;
  logic [2:0]  group_bad;
  logic [2:0]  group_data_next;
  logic [2:0]  group_ee_next;
  logic [2:0]  group_idle_next;
  logic [2:0]  group_bad_next;
  logic        fault_code;
  logic        fault_disparity;
  logic        fault_align;

  // Classify each lane's four symbols: all data, an EE and three data, all idle, or none of these
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      logic data;
      logic ee;
      logic idle;
      data = !assembly[lane][26] && !assembly[lane][17] && !assembly[lane][8] && !column[lane][8];
      ee = assembly_ee[lane][2] && !assembly[lane][17] && !assembly[lane][8] && !column[lane][8];
      idle = &assembly_idle[lane] && column_idle[lane];
      group_bad_next[lane] = !data && !ee && !idle;
      group_data_next[lane] = data;
      group_ee_next[lane] = ee;
      group_idle_next[lane] = idle;
    end
  end

  always_ff @(posedge rx_sclk) begin
    group_valid <= 1'b0;
    group_fault <= 1'b0;
    group_align <= 1'b0;
    if (datapath_clear) begin
      column_index <= '0;
      index_zero <= 1'b1;
    end else begin
      if (column_valid) begin
        column_index <= column_index == 6'(RX_PERIOD_SYMBOLS - 1) ? '0 : column_index + 6'd1;
        index_zero <= column_index == 6'(RX_PERIOD_SYMBOLS - 1);
        for (int lane = 0; lane < 3; lane++) begin
          assembly[lane] <= {assembly[lane][17:0], column[lane][8:0]};
          assembly_ee[lane] <= {assembly_ee[lane][1:0], column_ee[lane]};
          assembly_idle[lane] <= {assembly_idle[lane][1:0], column_idle[lane]};
          group[lane] <= {assembly[lane], column[lane][8:0]};
        end
        group_data <= group_data_next;
        group_ee <= group_ee_next;
        group_idle <= group_idle_next;
        group_bad <= group_bad_next;
        group_valid <= !index_zero && column_index[1:0] == 2'd0;
        group_align <= index_zero;
        group_fault <= column_code_error || column_disparity_error || place_fault;
        fault_code <= column_code_error;
        fault_disparity <= column_disparity_error;
        fault_align <= place_fault;
      end
      if (deskew_overflow) begin
        group_fault <= 1'b1;
        fault_align <= 1'b1;
      end
    end
  end

  // Sequence number of arrival
  // Every EE carries the sequence number at which it was decoded in bits
  // 29:14, in place of its reserved bits, so the core ages an event from
  // the arrival of its EE whatever the FIFO holds. The Gray code is decoded
  // a byte per stage.
  logic [15:0] seq_gray_rx;
  logic [7:0]  arrival_high;
  logic [7:0]  arrival_low_gray;
  logic [15:0] arrival_seq;

  cdc_sync #(.WIDTH(16)) u_seq_sync (
    .clk(rx_sclk),
    .rst(1'b0),
    .d  (seq_gray),
    .q  (seq_gray_rx)
  );

  always_ff @(posedge rx_sclk) begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      arrival_high[bit_index] <= ^(seq_gray_rx[15:8] >> bit_index);
      arrival_low_gray[bit_index] <= ^(seq_gray_rx[7:0] >> bit_index);
    end
    arrival_seq[15:8] <= arrival_high;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      arrival_seq[bit_index] <= arrival_low_gray[bit_index] ^ arrival_high[0];
  end

  // Word decode. A word of neither kind has the error bit set, idle words
  // included, and idle words are removed before the bit is looked at.
  logic [33:0] group_word [3];
  logic        word_fault;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      if (group_data[lane])
        group_word[lane] = {WORD_SP, group[lane][34:27], group[lane][25:18], group[lane][16:9], group[lane][7:0]};
      else if (group_ee[lane])
        group_word[lane] = {WORD_EE, 2'b00, arrival_seq, group[lane][14:9], group[lane][7:0]};
      else
        group_word[lane] = {WORD_SP, 32'hFFFF_FFFF};
    end
    word_fault = |group_bad;
  end

  // Register the decoded group ahead of the link state
  logic        decoded_valid;
  logic        decoded_fault;
  logic        decoded_align;
  logic [2:0]  decoded_keep;
  logic [33:0] decoded_word [3];
  logic        decoded_code;
  logic        decoded_disparity;
  logic        decoded_place;

  always_ff @(posedge rx_sclk) begin
    decoded_valid <= group_valid && !datapath_clear && !restart;
    decoded_fault <= (group_fault || (group_valid && word_fault)) && !datapath_clear && !restart;
    decoded_align <= group_align && !datapath_clear && !restart;
    decoded_code <= fault_code || (group_valid && word_fault);
    decoded_disparity <= fault_disparity;
    decoded_place <= fault_align;
    decoded_keep <= ~group_idle;
    for (int lane = 0; lane < 3; lane++) decoded_word[lane] <= group_word[lane];
  end

  // Link state, reset only by the core request
  typedef enum logic [1:0] {HUNT, LIVE, DROP, HALT} link_state_t;

  link_state_t state;
  logic [6:0]  good_columns;
  logic [33:0] pending_word [3];
  logic [2:0]  pending;
  logic        fifo_valid;
  // Writes are gated by room alone, see below
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:0] fifo_data;
  logic [FIFO_DEPTH_LOG2:0] fifo_count;
  logic        room;
  logic        event_fault;
  logic        cause_code;
  logic        cause_disparity;
  logic        cause_align;
  logic        cause_overflow;
  logic [1:0]  next_lane;

  // Keep one slot free so that the drop marker always fits. The count is
  // registered, room is judged from it a cycle later and the write is
  // registered too, so up to four words can be on their way while room is
  // judged, and four more spare slots cover them. A word is written only
  // with room, so the FIFO never refuses a write and its ready is not
  // needed here.
  logic [FIFO_DEPTH_LOG2:0] fifo_fill;

  always_ff @(posedge rx_sclk) begin
    fifo_fill <= fifo_count;
    if (write_reset) room <= 1'b0;
    else room <= fifo_fill < (FIFO_DEPTH_LOG2 + 1)'(FIFO_DEPTH - 5);
  end

  assign event_fault = decoded_fault;
  assign next_lane = pending[0] ? 2'd0 : pending[1] ? 2'd1 : 2'd2;

  logic        write_now;
  logic [33:0] write_data;
  logic [2:0]  marker_cause;

  always_comb begin
    write_now = 1'b0;
    write_data = {WORD_DROP, 29'h0, marker_cause};
    if ((state == LIVE || state == DROP) && pending != 0 && room && !rx_rst) begin
      write_now = 1'b1;
      write_data = pending_word[next_lane];
    end else if (state == DROP && pending == 0 && !rx_rst) begin
      write_now = 1'b1;
    end
  end

  always_ff @(posedge rx_sclk) begin
    fifo_data <= write_data;
    if (write_reset) fifo_valid <= 1'b0;
    else fifo_valid <= write_now;
  end

  // Flag the last good column a cycle ahead of the compare's use
  logic columns_done;

  always_ff @(posedge rx_sclk) columns_done <= good_columns == 7'(ALIGN_COLUMNS - 1);

  // Take every decoded group while nothing is pending. Only the LIVE state
  // sets pending bits, so the words are used there alone, and the load
  // waits on no state decode.
  always_ff @(posedge rx_sclk) begin
    if (decoded_valid && pending == 0)
      for (int lane = 0; lane < 3; lane++) pending_word[lane] <= decoded_word[lane];
  end

  // Count the EEs written, in Gray code for the core, from the registered
  // write, which keeps the pending word select off the count
  logic [EE_COUNT_BITS-1:0] ee_written;
  logic [EE_COUNT_BITS-1:0] ee_written_gray;

  always_ff @(posedge rx_sclk) begin
    if (write_reset) begin
      ee_written <= '0;
      ee_written_gray <= '0;
    end else if (fifo_valid && fifo_data[33:32] == WORD_EE) begin
      ee_written <= ee_written + 1'b1;
      ee_written_gray <= (ee_written + 1'b1) ^ ((ee_written + 1'b1) >> 1);
    end
  end

  always_ff @(posedge rx_sclk) begin
    restart <= 1'b0;
    cause_code <= 1'b0;
    cause_disparity <= 1'b0;
    cause_align <= 1'b0;
    cause_overflow <= 1'b0;
    if (write_reset) begin
      state <= HUNT;
      good_columns <= '0;
      pending <= '0;
      marker_cause <= '0;
    end else begin
      if (write_now && pending != 0) pending[next_lane] <= 1'b0;

      case (state)
        HUNT: begin
          if (rx_rst || restart) begin
            good_columns <= '0;
          end else if (event_fault) begin
            good_columns <= '0;
            restart <= 1'b1;
            cause_code <= decoded_code;
            cause_disparity <= decoded_disparity;
            cause_align <= decoded_place;
          end else if (decoded_align) begin
            if (columns_done) state <= LIVE;
            good_columns <= good_columns + 7'd1;
          end
        end

        // A soft reset ends the stream with a marker like a fault
        LIVE: begin
          if (rx_rst || event_fault || soft_end) begin
            state <= DROP;

            // Raise no error pulse for the domain reset, because an unlocked PLL
            // holds it while the receive clock still runs. Its marker has the clock cause.
            cause_code <= decoded_code && event_fault && !rx_rst;
            cause_disparity <= decoded_disparity && event_fault && !rx_rst;
            cause_align <= decoded_place && event_fault && !rx_rst;
            if (rx_rst)
              marker_cause <= CAUSE_CLOCK;
            else if (event_fault)
              marker_cause <= (decoded_code || decoded_disparity) ? CAUSE_CODE : CAUSE_ALIGN;
            else
              marker_cause <= CAUSE_RESET;
          end else if (decoded_valid) begin
            if (pending != 0) begin
              state <= DROP;
              pending <= '0;
              cause_overflow <= 1'b1;
              marker_cause <= CAUSE_OVERFLOW;
            end else begin
              pending <= decoded_keep;
            end
          end else if (pending != 0 && !room) begin
            state <= DROP;
            pending <= '0;
            cause_overflow <= 1'b1;
            marker_cause <= CAUSE_OVERFLOW;
          end
        end

        // The write side stays frozen while the receive clock is unlocked
        DROP: begin
          if (pending != 0 && !room) pending <= '0;
          else if (pending == 0 && !rx_rst) state <= HALT;
        end

        default: ;
      endcase
    end
  end

  // Crossing into the core
  logic read_reset;
  logic [33:0] read_data;
  // The read-side count is not needed, the queue below judges its own room
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FIFO_DEPTH_LOG2:0] read_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic read_valid;
  logic read_ready;

  async_fifo #(.WIDTH(34), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_fifo (
    .wr_clk(rx_sclk),
    .wr_rst(write_reset),
    .wr_valid(fifo_valid),
    .wr_ready(fifo_ready),
    .wr_data(fifo_data),
    .rd_clk(core_clk),
    .rd_rst(read_reset),
    .rd_valid(read_valid),
    .rd_ready(read_ready),
    .rd_data(read_data),
    .wr_count(fifo_count),
    .rd_count(read_count)
  );

  // Output queue. The port shows the head slot, a word read from the FIFO
  // joins at the back, and the drop notice goes in at the front, so it
  // overtakes the queued words, which keep their order behind it. The FIFO
  // is read only while at most one word is queued, so the notice always
  // finds a slot and the read does not wait on word_ready.
  localparam int QUEUE_SLOTS = 3;

  logic [QUEUE_SLOTS-1:0] slot_valid;
  logic [33:0]            slot_word [QUEUE_SLOTS];
  logic                   head_notice;
  logic                   queue_room;
  logic [QUEUE_SLOTS-1:0] next_valid;
  logic [33:0]            next_word [QUEUE_SLOTS];
  logic                   next_notice;
  logic [1:0]             queued;
  logic                   take;
  logic                   notice_raise;
  logic [31:0]            notice_word;

  assign read_ready = queue_room && !blocked;
  assign take = word_valid && word_ready;

  always_comb begin
    logic placed;

    next_valid = slot_valid;
    next_word = slot_word;
    next_notice = head_notice;

    // Move up behind the word taken
    if (take) begin
      for (int slot = 0; slot < QUEUE_SLOTS - 1; slot++) begin
        next_valid[slot] = slot_valid[slot + 1];
        next_word[slot] = slot_word[slot + 1];
      end
      next_valid[QUEUE_SLOTS - 1] = 1'b0;
      next_notice = 1'b0;
    end

    // Put the notice in front
    if (notice_raise) begin
      for (int slot = QUEUE_SLOTS - 1; slot > 0; slot--) begin
        next_valid[slot] = next_valid[slot - 1];
        next_word[slot] = next_word[slot - 1];
      end
      next_valid[0] = 1'b1;
      next_word[0] = {WORD_DROP, notice_word};
      next_notice = 1'b1;
    end

    // Append the word read
    placed = 1'b0;
    if (read_valid && read_ready) begin
      for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
        if (!next_valid[slot] && !placed) begin
          next_valid[slot] = 1'b1;
          next_word[slot] = read_data;
          placed = 1'b1;
        end
      end
    end

    queued = 2'(next_valid[0]) + 2'(next_valid[1]) + 2'(next_valid[2]) - 2'(next_notice);
  end

  // Hide the head for two cycles after a drop marker or notice is taken.
  // The core asks for the reset a cycle after it sees one, and the request
  // takes two more cycles to block the port, so no word behind the marker
  // or notice is offered before the reset. The aligner holds its intake for
  // those cycles anyway.
  logic       take_drop;
  logic [1:0] gap;

  assign take_drop = take && word.kind == WORD_DROP;

  always_ff @(posedge core_clk) begin
    if (blocked || read_reset) gap <= '0;
    else if (take_drop) gap <= 2'd2;
    else if (gap != 0) gap <= gap - 2'd1;
  end

  // Offer nothing from the second cycle after the core asks for a reset
  always_ff @(posedge core_clk) begin
    if (blocked || read_reset) begin
      slot_valid <= '0;
      head_notice <= 1'b0;
      queue_room <= 1'b1;
      word_valid <= 1'b0;
    end else begin
      slot_valid <= next_valid;
      head_notice <= next_notice;
      queue_room <= queued <= 2'd1;
      word_valid <= next_valid[0] && !take_drop && gap <= 2'd1;
    end
    slot_word <= next_word;
  end

  assign word = slot_word[0];

  // Status into the core
  logic [2:0] status_core;
  logic       live_rx;
  logic       streaming_rx;
  logic       activity_core;
  logic       acknowledge_core;
  logic       streaming_core;

  assign live_rx = state == LIVE;
  assign streaming_rx = state != HUNT;

  // Stop the activity count while the PLL is unlocked, and hold the bit the
  // core sees while a domain reset holds a receiver that is not hunting. A
  // short PLL loss leaves the clock running, and the frozen write side would
  // otherwise end the stream only when the domain reset ends, about 2 us
  // later. The held bit is reloaded from the count whenever the hold is off,
  // so it starts known even though the state is unknown until the first
  // write reset.
  logic activity_shown;

  always_ff @(posedge rx_sclk) begin
    if (locked_rx) activity <= activity + 5'd1;
    if (!(rx_rst && streaming_rx)) activity_shown <= activity[4];
  end

  cdc_sync #(.WIDTH(3)) u_status_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d({streaming_rx, live_rx, activity_shown}),
    .q(status_core)
  );

  cdc_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d(write_reset),
    .q(acknowledge_core)
  );

  assign activity_core = status_core[0];
  assign streaming_core = status_core[2];

  // Soft reset. A receiver that writes words ends its stream with a drop
  // marker first, and the reset waits until the aligner has read it or has
  // asked for the reset itself, so no word received before it is lost.
  logic soft_last;
  logic draining;
  logic marker_taken;

  assign marker_taken = take && word.kind == WORD_DROP && !word.data[31];

  always_ff @(posedge core_clk) begin
    soft_last <= soft_reset && !core_rst;
    if (core_rst || !soft_reset) draining <= 1'b0;
    else if (!soft_last) draining <= streaming_core;
    else if (marker_taken || request_entry) draining <= 1'b0;
  end

  assign soft_hold = soft_reset && soft_last && !draining;

  // Keep the read side in reset until the write side has been seen in reset
  // and out of it again, so a dead receive clock cannot leave stale pointers.
  logic acknowledge_seen;

  always_ff @(posedge core_clk) begin
    if (request_core) begin
      read_reset <= 1'b1;
      acknowledge_seen <= acknowledge_seen || acknowledge_core;
    end else if (read_reset) begin
      if (acknowledge_core) begin
        acknowledge_seen <= 1'b1;
      end else if (acknowledge_seen) begin
        read_reset <= 1'b0;
        acknowledge_seen <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) aligned <= status_core[1] && !read_reset && !blocked;

  // Clock activity check. The flag is set from the next count, so it
  // changes in the same cycle as the count.
  logic activity_last;
  logic activity_seen;
  logic [$clog2(DEAD_CYCLES + 1)-1:0] idle_cycles;

  assign activity_seen = activity_core != activity_last;

  always_ff @(posedge core_clk) begin
    activity_last <= activity_core;
    if (core_rst) begin
      idle_cycles <= ($bits(idle_cycles))'(DEAD_CYCLES);
    end else if (activity_seen) begin
      idle_cycles <= '0;
    end else if (idle_cycles != ($bits(idle_cycles))'(DEAD_CYCLES)) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
    clock_alive <= !core_rst && (activity_seen || idle_cycles < ($bits(idle_cycles))'(DEAD_CYCLES - 1));
  end

  // Drop notice. The receive side raises its flag six cycles after it has
  // written the marker, so the cause and the Gray count of EEs written have
  // been static for more than two core cycles when the synchronized flag is
  // seen, and their synchronizers need no bound on skew. A stopped clock
  // raises the notice from the core side with the count that froze with it.
  localparam int NOTICE_DELAY = 6;

  logic                                notice_rx;
  logic [$clog2(NOTICE_DELAY + 1)-1:0] halt_cycles;

  always_ff @(posedge rx_sclk) begin
    if (write_reset || state != HALT) begin
      halt_cycles <= '0;
      notice_rx <= 1'b0;
    end else begin
      if (!notice_rx) halt_cycles <= halt_cycles + 1'b1;
      notice_rx <= notice_rx || halt_cycles == ($bits(halt_cycles))'(NOTICE_DELAY - 1);
    end
  end

  logic [3:0]               notice_sync;
  logic [EE_COUNT_BITS-1:0] count_gray_core;
  logic [EE_COUNT_BITS-1:0] count_core;

  cdc_sync #(.WIDTH(4)) u_notice_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d({notice_rx, marker_cause}),
    .q(notice_sync)
  );

  cdc_sync #(.WIDTH(EE_COUNT_BITS)) u_count_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d(ee_written_gray),
    .q(count_gray_core)
  );

  // Decode the count into a register of its own. The count has been static
  // for more than two core cycles when the flag is seen, so the decode
  // still holds the final count then.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < EE_COUNT_BITS; i++)
      count_core[i] <= ^(count_gray_core >> i);
  end

  // Count the EEs taken at the port, so the notice can tell how many wait behind it
  logic [EE_COUNT_BITS-1:0] ee_read;
  logic                     take_ee;

  assign take_ee = take && !head_notice && word.kind == WORD_EE;

  always_ff @(posedge core_clk) begin
    if (read_reset) ee_read <= '0;
    else if (take_ee) ee_read <= ee_read + 1'b1;
  end

  // Send one notice per receiver reset. Both counts behind the notice are
  // formed from registers and the take only picks one, which keeps
  // word_ready off the subtraction.
  logic                     notice_sent;
  logic [2:0]               notice_cause;
  logic [EE_COUNT_BITS-1:0] behind_kept;
  logic [EE_COUNT_BITS-1:0] behind_taken;
  logic [EE_COUNT_BITS-1:0] notice_count;
  logic                     clock_lost;

  assign clock_lost = !clock_alive && streaming_core && !core_rst;

  // Raise the notice of a stopped clock two cycles late, so a core that
  // asks for the reset when it sees the clock stop has blocked the port
  // before the notice would be offered
  logic [1:0] clock_lost_delay;

  always_ff @(posedge core_clk) clock_lost_delay <= {clock_lost_delay[0], clock_lost};

  assign notice_raise = !notice_sent && (notice_sync[3] || (clock_lost_delay[1] && clock_lost)) && !blocked &&
                        !request_core && !read_reset;
  assign notice_cause = notice_sync[3] ? notice_sync[2:0] : CAUSE_CLOCK;
  assign behind_kept = count_core - ee_read;
  assign behind_taken = count_core - ee_read - 1'b1;
  assign notice_count = take_ee ? behind_taken : behind_kept;
  assign notice_word = {1'b1, 5'd0, notice_count, 13'd0, notice_cause};

  always_ff @(posedge core_clk) begin
    if (request_core || read_reset) notice_sent <= 1'b0;
    else if (notice_raise) notice_sent <= 1'b1;
  end

  // Drop causes, registered on the way out
  logic [3:0] cause_pulse;

  pulse_sync u_code_pulse (
    .src_clk(rx_sclk), .src_rst(write_reset), .src_pulse(cause_code),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(cause_pulse[0])
  );

  pulse_sync u_disparity_pulse (
    .src_clk(rx_sclk), .src_rst(write_reset), .src_pulse(cause_disparity),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(cause_pulse[1])
  );

  pulse_sync u_align_pulse (
    .src_clk(rx_sclk), .src_rst(write_reset), .src_pulse(cause_align),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(cause_pulse[2])
  );

  pulse_sync u_overflow_pulse (
    .src_clk(rx_sclk), .src_rst(write_reset), .src_pulse(cause_overflow),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(cause_pulse[3])
  );

  always_ff @(posedge core_clk) begin
    if (core_rst)
      {overflow_pulse, align_error_pulse, disparity_error_pulse, code_error_pulse} <= '0;
    else
      {overflow_pulse, align_error_pulse, disparity_error_pulse, code_error_pulse} <= cause_pulse;
  end

endmodule
