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

  localparam logic [10:0] ALIGN = {2'b00, SYM_ALIGN};
  localparam int FIFO_DEPTH = 1 << FIFO_DEPTH_LOG2;

  // Drop causes in bits 2:0 of a drop marker, as the aligner's core_pkg has them
  localparam logic [2:0] CAUSE_CODE = 3'd1;
  localparam logic [2:0] CAUSE_ALIGN = 3'd2;
  localparam logic [2:0] CAUSE_RESET = 3'd3;
  localparam logic [2:0] CAUSE_CLOCK = 3'd4;
  localparam logic [2:0] CAUSE_OVERFLOW = 3'd5;
  localparam int EE_COUNT_BITS = 10;

  // Reset request from the core
  logic request_core;
  logic request_rx;
  logic [3:0] reset_stretch;
  logic write_reset;
  logic soft_hold;

  always_ff @(posedge core_clk) request_core <= core_rst || core_reset_request || soft_hold;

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
  // every reset, because the core asks for a reset while it sees no activity
  // and would otherwise never see the clock come back, and it stops only
  // while the PLL is unlocked. The start value is the configured state, and
  // any value works. The lock synchronizer is cleared while the PLL is
  // unlocked.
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

  always_ff @(posedge rx_sclk) begin
    if (locked_rx) activity <= activity + 5'd1;
  end

  // Soft reset into the receive domain. The stream ends only after the
  // words already in the receive pipeline have come through it, so every
  // word that reached the pins before the reset is kept.
  localparam int PIPELINE_CYCLES = 12;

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

  assign soft_end = soft_delay == ($bits(soft_delay))'(PIPELINE_CYCLES);

  // Lanes
  logic       restart;
  logic       datapath_clear;
  logic [2:0] lane_valid;
  logic [10:0] lane_symbol [3];

  // Register the clear, it fans out to every lane
  always_ff @(posedge rx_sclk) datapath_clear <= write_reset || rx_rst || restart;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [8:0] symbol;
    logic code_error;
    logic disparity_error;

    rx_lane u_lane (
      .clk(rx_sclk),
      .eclk(rx_eclk),
      .iddr_reset(rx_rst),
      .clear(datapath_clear),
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
  logic        deskew_overflow;

  lane_deskew #(.LANES(3), .DEPTH_LOG2(4)) u_deskew (
    .clk(rx_sclk),
    .clear(datapath_clear),
    .lane_valid(lane_valid),
    .lane_symbol(lane_symbol),
    .column_valid(column_valid),
    .column(column),
    .overflow(deskew_overflow)
  );

  // Column checks and word assembly
  logic [5:0]  column_index;
  logic [35:0] assembly [3];
  logic        symbol_fault;
  logic        place_fault;
  logic [2:0]  column_align;
  logic [1:0]  position;

  always_comb begin
    symbol_fault = 1'b0;
    for (int lane = 0; lane < 3; lane++) begin
      column_align[lane] = column[lane] == ALIGN;
      symbol_fault |= column[lane][10] | column[lane][9];
    end
    place_fault = column_index == 0 ? !(&column_align) : |column_align;
    position = 2'(column_index - 6'd1);
  end

  logic        group_valid;
  logic        group_fault;
  logic        group_align;
  logic [35:0] group [3];
  logic        fault_code;
  logic        fault_disparity;
  logic        fault_align;

  always_ff @(posedge rx_sclk) begin
    group_valid <= 1'b0;
    group_fault <= 1'b0;
    group_align <= 1'b0;
    if (datapath_clear) begin
      column_index <= '0;
    end else begin
      if (column_valid) begin
        column_index <= column_index == 6'(RX_PERIOD_SYMBOLS - 1) ? '0 : column_index + 6'd1;
        for (int lane = 0; lane < 3; lane++) begin
          assembly[lane] <= {assembly[lane][26:0], column[lane][8:0]};
          group[lane] <= {assembly[lane][26:0], column[lane][8:0]};
        end
        group_valid <= column_index != 0 && position == 2'd3;
        group_align <= column_index == 0;
        group_fault <= symbol_fault || place_fault;
        fault_code <= |{column[0][10], column[1][10], column[2][10]};
        fault_disparity <= |{column[0][9], column[1][9], column[2][9]};
        fault_align <= place_fault;
      end
      if (deskew_overflow) begin
        group_fault <= 1'b1;
        fault_align <= 1'b1;
      end
    end
  end

  // Word decode
  function automatic logic [34:0] classify(input logic [35:0] symbols);
    logic [8:0] first;
    logic       all_data;
    logic       tail_data;
    first = symbols[35:27];
    tail_data = !symbols[26] && !symbols[17] && !symbols[8];
    all_data = !first[8] && tail_data;

    // Return {error, kind, data}. An idle word also has the error bit set and
    // is removed before the bit is looked at.
    if (all_data)
      return {1'b0, WORD_SP, first[7:0], symbols[25:18], symbols[16:9], symbols[7:0]};
    if (first == SYM_EE && tail_data)
      return {1'b0, WORD_EE, 8'h00, symbols[25:18], symbols[16:9], symbols[7:0]};
    return {1'b1, WORD_SP, 32'hFFFF_FFFF};
  endfunction

  function automatic logic is_idle(input logic [35:0] symbols);
    return symbols == {4{SYM_IDLE}};
  endfunction

  logic [34:0] group_word [3];
  logic        word_fault;

  always_comb begin
    word_fault = 1'b0;
    for (int lane = 0; lane < 3; lane++) begin
      group_word[lane] = classify(group[lane]);
      word_fault |= !is_idle(group[lane]) && group_word[lane][34];
    end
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
    for (int lane = 0; lane < 3; lane++) begin
      decoded_keep[lane] <= !is_idle(group[lane]);
      decoded_word[lane] <= group_word[lane][33:0];
    end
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
  // registered and the write is registered too, so up to three words can be
  // on their way while room is judged, and three more spare slots cover
  // them. A word is written only with room, so the FIFO never refuses a
  // write and its ready is not needed here.
  always_ff @(posedge rx_sclk) begin
    if (write_reset) room <= 1'b0;
    else room <= fifo_count < (FIFO_DEPTH_LOG2 + 1)'(FIFO_DEPTH - 4);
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

  // Count the EEs written, in Gray code for the core
  logic [EE_COUNT_BITS-1:0] ee_written;
  logic [EE_COUNT_BITS-1:0] ee_written_gray;

  always_ff @(posedge rx_sclk) begin
    if (write_reset) begin
      ee_written <= '0;
      ee_written_gray <= '0;
    end else if (write_now && write_data[33:32] == WORD_EE) begin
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
            if (good_columns == 7'(ALIGN_COLUMNS - 1)) state <= LIVE;
            good_columns <= good_columns + 7'd1;
          end
        end

        // A soft reset ends the stream with a marker like a fault
        LIVE: begin
          if (rx_rst || event_fault || soft_end) begin
            state <= DROP;
            cause_code <= decoded_code && event_fault && !rx_rst;
            cause_disparity <= decoded_disparity && event_fault && !rx_rst;
            cause_align <= (decoded_place && event_fault) || rx_rst;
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
              for (int lane = 0; lane < 3; lane++) pending_word[lane] <= decoded_word[lane];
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
  logic notice_pending;
  logic [31:0] notice_word;
  logic [33:0] read_data;
  // The read-side count is not needed, the core pops on word_valid alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FIFO_DEPTH_LOG2:0] read_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic read_valid;

  async_fifo #(.WIDTH(34), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_fifo (
    .wr_clk(rx_sclk),
    .wr_rst(write_reset),
    .wr_valid(fifo_valid),
    .wr_ready(fifo_ready),
    .wr_data(fifo_data),
    .rd_clk(core_clk),
    .rd_rst(read_reset),
    .rd_valid(read_valid),
    .rd_ready(word_ready && !notice_pending && !core_reset_request && !core_rst && !soft_hold),
    .rd_data(read_data),
    .wr_count(fifo_count),
    .rd_count(read_count)
  );

  // Offer nothing from the cycle the core asks for a reset. The drop notice
  // goes out ahead of the queued words, which keep their order behind it.
  assign word_valid = (notice_pending || read_valid) && !core_reset_request && !core_rst && !soft_hold;
  assign word = notice_pending ? {WORD_DROP, notice_word} : read_data;

  // Status into the core
  logic [2:0] status_core;
  logic       live_rx;
  logic       streaming_rx;
  logic       activity_core;
  logic       acknowledge_core;
  logic       streaming_core;

  assign live_rx = state == LIVE;
  assign streaming_rx = state != HUNT;

  cdc_sync #(.WIDTH(3)) u_status_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d({streaming_rx, live_rx, activity[4]}),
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

  assign marker_taken = word_valid && word_ready && word.kind == WORD_DROP && !word.data[31];

  always_ff @(posedge core_clk) begin
    soft_last <= soft_reset && !core_rst;
    if (core_rst || !soft_reset) draining <= 1'b0;
    else if (!soft_last) draining <= streaming_core;
    else if (marker_taken || core_reset_request) draining <= 1'b0;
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

  assign aligned = status_core[1] && !read_reset && !core_reset_request && !core_rst && !soft_hold;

  // Clock activity check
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
  end

  assign clock_alive = idle_cycles != ($bits(idle_cycles))'(DEAD_CYCLES);

  // Drop notice. The receive side raises its flag five cycles after it has
  // written the marker, so the cause and the Gray count of EEs written have
  // been static for more than two core cycles when the synchronized flag is
  // seen, and their synchronizers need no bound on skew. A stopped clock
  // raises the notice from the core side with the count that froze with it.
  localparam int NOTICE_DELAY = 5;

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

  always_comb begin
    count_core[EE_COUNT_BITS-1] = count_gray_core[EE_COUNT_BITS-1];
    for (int i = EE_COUNT_BITS - 2; i >= 0; i--)
      count_core[i] = count_core[i+1] ^ count_gray_core[i];
  end

  // Count the EEs read from the FIFO, so the notice can tell how many wait behind it
  logic [EE_COUNT_BITS-1:0] ee_read;
  logic [EE_COUNT_BITS-1:0] ee_read_next;

  assign ee_read_next = ee_read + EE_COUNT_BITS'(word_valid && word_ready && !notice_pending && word.kind == WORD_EE);

  always_ff @(posedge core_clk) begin
    if (read_reset) ee_read <= '0;
    else ee_read <= ee_read_next;
  end

  // Send one notice per receiver reset
  logic                     notice_sent;
  logic [2:0]               notice_cause;
  logic [EE_COUNT_BITS-1:0] notice_count;
  logic                     clock_lost;

  assign clock_lost = !clock_alive && streaming_core && !core_rst;

  always_ff @(posedge core_clk) begin
    if (request_core || read_reset) begin
      notice_pending <= 1'b0;
      notice_sent <= 1'b0;
    end else if (!notice_sent && (notice_sync[3] || clock_lost)) begin
      notice_pending <= 1'b1;
      notice_sent <= 1'b1;
      notice_cause <= notice_sync[3] ? notice_sync[2:0] : CAUSE_CLOCK;
      notice_count <= count_core - ee_read_next;
    end else if (word_valid && word_ready) begin
      notice_pending <= 1'b0;
    end
  end

  assign notice_word = {1'b1, 5'd0, notice_count, 13'd0, notice_cause};

  // Drop causes
  pulse_sync u_code_pulse (
    .src_clk(rx_sclk), .src_rst(write_reset), .src_pulse(cause_code),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(code_error_pulse)
  );

  pulse_sync u_disparity_pulse (
    .src_clk(rx_sclk), .src_rst(write_reset), .src_pulse(cause_disparity),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(disparity_error_pulse)
  );

  pulse_sync u_align_pulse (
    .src_clk(rx_sclk), .src_rst(write_reset), .src_pulse(cause_align),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(align_error_pulse)
  );

  pulse_sync u_overflow_pulse (
    .src_clk(rx_sclk), .src_rst(write_reset), .src_pulse(cause_overflow),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(overflow_pulse)
  );

endmodule
