// Engine slot

module engine_slot
  import readout_pkg::*;
#(
  parameter int MATRICES = 4,
  parameter int LABELS = 6,
  parameter int WINDOW_ROWS = 3
) (
  input  logic           clk_core,
  input  logic           rst_core,

  input  logic           ev_valid,
  output logic           ev_ready,
  // The slot takes its SPs in order and never reads the chip start addresses.
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t    ev,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic           sp_valid,
  output logic           sp_ready,
  input  sp_t            sp,

  input  logic [15:0]    now_seq,
  input  logic [15:0]    insert_limit,

  input  logic           clk_tx,
  input  logic           rst_tx,
  output logic           sum_valid,
  input  logic           sum_ready,
  output event_summary_t summary,
  output logic           clu_valid,
  input  logic           clu_ready,
  output logic [31:0]    clu_data,

  output logic           busy,
  output logic           event_pulse,
  output logic           cluster_pulse,
  output logic           second_cluster_pulse,
  output logic           evict_pulse,
  output logic           split_pulse,
  output logic           skip_pulse
);

  localparam int OP_WIDTH = 2 + LABELS + LABELS + 3 + 4 + 11 + 11 + 2;

  typedef struct packed {
    logic        last;
    logic [2:0]  chip;
    logic [6:0]  column;
    logic [5:0]  row;
    logic [7:0]  hitmap;
  } entry_t;

  typedef struct packed {
    logic [15:0] seq;
    logic [11:0] bxid;
    logic [1:0]  ftype;
    logic [3:0]  missing;
    logic        lost;
    logic        epoch_start;
    logic [15:0] close_time;
  } record_t;

  typedef enum logic [1:0] {
    WAIT_EVENT,
    TAKE_SP,
    CLOSE_EVENT
  } input_state_t;

  // queues behind the input stage
  logic   isolated_write, engine_write, record_write;
  logic   isolated_space, engine_space, record_space;
  entry_t write_entry;
  record_t write_record;

  logic   isolated_valid, isolated_pop;
  entry_t isolated_head;
  logic   engine_valid, engine_pop;
  entry_t engine_head;
  logic   record_valid, record_pop;
  record_t record_head;

  // Fill levels are not needed by the slot and are left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] isolated_count, engine_count, cluster_unread;
  logic [4:0] record_count;
  logic [5:0] queued_count;
  logic [6:0] summary_unread;
  logic       result_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // input stage
  input_state_t input_state;
  record_t      current;
  logic [8:0]   remaining;
  logic         skipping;
  logic [8:0]   event_sps;
  logic         close_ready;
  logic         event_taken;
  logic         sp_taken;
  logic         skipping_next;
  logic         current_aged, taken_aged;
  logic         skip;

  always_comb begin
    event_sps = '0;
    for (int chip_index = 0; chip_index < CHIPS; chip_index++)
      event_sps = event_sps + 9'(ev.chip_count[chip_index * 6 +: 6]);
  end

  assign close_ready = isolated_space && engine_space && record_space;
  assign ev_ready = !rst_core
                 && (input_state == WAIT_EVENT || (input_state == CLOSE_EVENT && close_ready));
  assign sp_ready = !rst_core && input_state == TAKE_SP && isolated_space && engine_space;
  assign event_taken = ev_valid && ev_ready;
  assign sp_taken = sp_valid && sp_ready;
  assign skip_pulse = sp_taken && skip;

  // Test the event age for the next cycle and keep the result in skip. The
  // caller's now_seq is the local sequence number of this cycle, which the
  // test applies one cycle later, and the close time is the next event's when
  // one is taken. A write of insert_limit reaches the test a cycle later.
  assign current_aged = 16'(now_seq - current.close_time) > insert_limit;
  assign taken_aged = 16'(now_seq - ev.close_time) > insert_limit;

  always_comb begin
    skipping_next = skipping;
    if (event_taken) skipping_next = 1'b0;
    else if (sp_taken) skipping_next = skip;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      input_state <= WAIT_EVENT;
      skipping <= 1'b0;
      skip <= 1'b0;
    end else begin
      skipping <= skipping_next;
      skip <= skipping_next || (event_taken ? taken_aged : current_aged);
      if (event_taken) begin
        // Test the chip counts themselves, to keep the adders of the SP sum
        // off the path from the descriptor into the state.
        input_state <= ev.chip_count == '0 ? CLOSE_EVENT : TAKE_SP;
      end else if (input_state == CLOSE_EVENT && close_ready) begin
        input_state <= WAIT_EVENT;
      end else if (sp_taken) begin
        if (remaining == 9'd1) input_state <= CLOSE_EVENT;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (event_taken) begin
      current.seq <= ev.seq;
      current.bxid <= ev.bxid;
      current.ftype <= ev.ftype;
      current.missing <= ev.missing;
      current.lost <= ev.lost;
      current.epoch_start <= ev.epoch_start;
      current.close_time <= ev.close_time;
      remaining <= event_sps;
    end else if (sp_taken) begin
      remaining <= remaining - 1'b1;
      if (skip) current.lost <= 1'b1;
    end
  end

  // split SPs between the resolver and the matrix engine
  assign record_write = input_state == CLOSE_EVENT && close_ready;
  assign isolated_write = record_write || (sp_taken && !skip && sp.isolated);
  assign engine_write = record_write || (sp_taken && !skip && !sp.isolated);
  assign write_entry = record_write ? '{last: 1'b1, default: '0}
                                    : '{last: 1'b0, chip: sp.chip, column: sp.column,
                                        row: sp.row, hitmap: sp.hitmap};
  assign write_record = current;

  engine_fifo #(.WIDTH($bits(entry_t)), .DEPTH_LOG2(9), .STAGED(1'b1)) isolated_queue (
    .clk(clk_core),
    .rst(rst_core),
    .wr_valid(isolated_write),
    .wr_ready(isolated_space),
    .wr_data(write_entry),
    .rd_valid(isolated_valid),
    .rd_ready(isolated_pop),
    .rd_data(isolated_head),
    .count(isolated_count)
  );

  engine_fifo #(.WIDTH($bits(entry_t)), .DEPTH_LOG2(9), .STAGED(1'b1)) engine_queue (
    .clk(clk_core),
    .rst(rst_core),
    .wr_valid(engine_write),
    .wr_ready(engine_space),
    .wr_data(write_entry),
    .rd_valid(engine_valid),
    .rd_ready(engine_pop),
    .rd_data(engine_head),
    .count(engine_count)
  );

  engine_fifo #(.WIDTH($bits(record_t)), .DEPTH_LOG2(4)) record_queue (
    .clk(clk_core),
    .rst(rst_core),
    .wr_valid(record_write),
    .wr_ready(record_space),
    .wr_data(write_record),
    .rd_valid(record_valid),
    .rd_ready(record_pop),
    .rd_data(record_head),
    .count(record_count)
  );

  // matrix engine
  logic                  op_valid, op_ready;
  logic [1:0]            op_kind;
  logic [LABELS-1:0]     op_label;
  logic [LABELS-1:0]     op_touched;
  logic [2:0]            op_chip;
  logic [3:0]            op_pixels;
  logic [10:0]           op_sum_column, op_sum_row;
  logic                  op_edge, op_evicted;

  matrix_engine #(
    .MATRICES(MATRICES),
    .LABELS(LABELS),
    .WINDOW_ROWS(WINDOW_ROWS)
  ) engine (
    .clk(clk_core),
    .rst(rst_core),
    .in_valid(engine_valid),
    .in_ready(engine_pop),
    .in_end(engine_head.last),
    .in_chip(engine_head.chip),
    .in_column(engine_head.column),
    .in_row(engine_head.row),
    .in_hitmap(engine_head.hitmap),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_kind(op_kind),
    .op_label(op_label),
    .op_touched(op_touched),
    .op_chip(op_chip),
    .op_pixels(op_pixels),
    .op_sum_column(op_sum_column),
    .op_sum_row(op_sum_row),
    .op_edge(op_edge),
    .op_evicted(op_evicted),
    .evict_pulse(evict_pulse)
  );

  // operations to the accumulators
  logic                  queued_valid, queued_ready;
  logic [OP_WIDTH-1:0]   queued;
  logic [1:0]            queued_kind;
  logic [LABELS-1:0]     queued_label;
  logic [LABELS-1:0]     queued_touched;
  logic [2:0]            queued_chip;
  logic [3:0]            queued_pixels;
  logic [10:0]           queued_sum_column, queued_sum_row;
  logic                  queued_edge, queued_evicted;

  // Register each operation once before the queue, to keep the engine's
  // decision off the queue's write port, and keep a second entry spare for it.
  logic                op_held;
  logic [OP_WIDTH-1:0] op_word;

  always_ff @(posedge clk_core) begin
    if (rst_core) op_held <= 1'b0;
    else op_held <= op_valid;
  end

  always_ff @(posedge clk_core) begin
    op_word <= {op_kind, op_label, op_touched, op_chip, op_pixels, op_sum_column, op_sum_row,
                op_edge, op_evicted};
  end

  engine_fifo #(.WIDTH(OP_WIDTH), .DEPTH_LOG2(5), .SPARE(2)) op_queue (
    .clk(clk_core),
    .rst(rst_core),
    .wr_valid(op_held),
    .wr_ready(op_ready),
    .wr_data(op_word),
    .rd_valid(queued_valid),
    .rd_ready(queued_ready),
    .rd_data(queued),
    .count(queued_count)
  );

  assign {queued_kind, queued_label, queued_touched, queued_chip, queued_pixels, queued_sum_column,
          queued_sum_row, queued_edge, queued_evicted} = queued;

  logic        total_valid;
  logic [9:0]  total_pixels;
  logic [17:0] total_column, total_row;
  logic [5:0]  total_tag;
  logic        result_space;

  label_accumulator #(.LABELS(LABELS)) accumulators (
    .clk(clk_core),
    .rst(rst_core),
    .op_valid(queued_valid),
    .op_ready(queued_ready),
    .op_kind(queued_kind),
    .op_label(queued_label),
    .op_touched(queued_touched),
    .op_chip(queued_chip),
    .op_pixels(queued_pixels),
    .op_sum_column(queued_sum_column),
    .op_sum_row(queued_sum_row),
    .op_edge(queued_edge),
    .op_evicted(queued_evicted),
    .out_space(result_space),
    .out_valid(total_valid),
    .out_pixels(total_pixels),
    .out_sum_column(total_column),
    .out_sum_row(total_row),
    .out_tag(total_tag)
  );

  logic       centroid_valid;
  logic [9:0] centroid_x, centroid_y;
  logic [4:0] centroid_size;
  logic [5:0] centroid_tag;

  centroid centroid_unit (
    .clk(clk_core),
    .rst(rst_core),
    .in_valid(total_valid),
    .in_pixels(total_pixels),
    .in_sum_column(total_column),
    .in_sum_row(total_row),
    .in_tag(total_tag),
    .out_valid(centroid_valid),
    .out_x(centroid_x),
    .out_y(centroid_y),
    .out_size(centroid_size),
    .out_tag(centroid_tag)
  );

  // matrix clusters wait here until the resolver clusters of their event are out
  logic [32:0] result_entry;
  logic [32:0] result_head;
  logic        result_valid, result_pop;
  // Only the upper bits of the count decide the space flag.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  result_count;
  /* verilator lint_on UNUSEDSIGNAL */

  assign result_entry = {centroid_tag[5], centroid_tag[4:2], centroid_x, centroid_y,
                         centroid_size, 2'b00, centroid_tag[1:0]};

  // Keep room for the results in flight in the accumulator and centroid
  // pipeline, which does not stall, and for the cycle the space flag lags.
  // The flag is result_count < 500 written out in bits, so it maps to LUTs
  // instead of a carry chain, as are the two space flags of the tx FIFOs.
  always_ff @(posedge clk_core) begin
    if (rst_core) result_space <= 1'b0;
    else result_space <= !(result_count[9] || (&result_count[8:4] && (result_count[3] || result_count[2])));
  end

  engine_fifo #(.WIDTH(33), .DEPTH_LOG2(9), .STAGED(1'b1)) result_queue (
    .clk(clk_core),
    .rst(rst_core),
    .wr_valid(centroid_valid),
    .wr_ready(result_ready),
    .wr_data(result_entry),
    .rd_valid(result_valid),
    .rd_ready(result_pop),
    .rd_data(result_head),
    .count(result_count)
  );

  // isolated resolver
  logic        resolver_ready, resolver_out_ready;
  logic        resolved_valid, resolved_last, resolved_double;
  logic [31:0] resolved_first, resolved_second;

  typedef enum logic {
    DRAIN_ISOLATED,
    DRAIN_ENGINE
  } drain_state_t;

  drain_state_t drain_state;
  logic         words_space;
  logic [1:0]   words_in;
  logic [31:0]  word_first, word_second;
  logic         summary_write, summary_space;
  event_summary_t summary_word;
  logic [9:0]   cluster_count;
  logic         evicted_seen;

  isolated_resolver resolver (
    .clk(clk_core),
    .rst(rst_core),
    .in_valid(isolated_valid),
    .in_ready(resolver_ready),
    .in_last(isolated_head.last),
    .in_chip(isolated_head.chip),
    .in_column(isolated_head.column),
    .in_row(isolated_head.row),
    .in_hitmap(isolated_head.hitmap),
    .out_valid(resolved_valid),
    .out_ready(resolver_out_ready),
    .out_last(resolved_last),
    .out_double(resolved_double),
    .out_first(resolved_first),
    .out_second(resolved_second)
  );

  // drain one event: resolver clusters, matrix clusters, then the summary
  // The end entry of the event follows its SPs through the resolver.
  assign isolated_pop = isolated_valid && resolver_ready;
  assign resolver_out_ready = drain_state == DRAIN_ISOLATED && words_space;

  always_comb begin
    words_in = 2'd0;
    word_first = resolved_first;
    word_second = resolved_second;
    result_pop = 1'b0;
    summary_write = 1'b0;
    if (drain_state == DRAIN_ISOLATED) begin
      if (resolved_valid && !resolved_last && words_space)
        words_in = resolved_double ? 2'd2 : 2'd1;
    end else if (result_valid) begin
      word_first = result_head[31:0];
      if (!result_head[32]) begin
        words_in = words_space ? 2'd1 : 2'd0;
        result_pop = words_space;
      end else begin
        summary_write = record_valid && summary_space && words_space;
        result_pop = summary_write;
      end
    end
  end

  assign record_pop = summary_write;
  assign cluster_pulse = words_in != 2'd0;
  assign second_cluster_pulse = words_in == 2'd2;
  assign split_pulse = drain_state == DRAIN_ENGINE && words_in != 2'd0 && word_first[0];
  assign event_pulse = summary_write;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      drain_state <= DRAIN_ISOLATED;
      cluster_count <= '0;
      evicted_seen <= 1'b0;
    end else begin
      if (drain_state == DRAIN_ISOLATED && resolved_valid && resolved_last && words_space)
        drain_state <= DRAIN_ENGINE;
      if (summary_write) begin
        drain_state <= DRAIN_ISOLATED;
        cluster_count <= '0;
        evicted_seen <= 1'b0;
      end else begin
        cluster_count <= cluster_count + 10'(words_in);
        if (split_pulse) evicted_seen <= 1'b1;
      end
    end
  end

  always_comb begin
    summary_word.seq = record_head.seq;
    summary_word.bxid = record_head.bxid;
    summary_word.count = cluster_count;
    summary_word.ftype = record_head.ftype;
    summary_word.missing = record_head.missing;
    summary_word.lost = record_head.lost;
    summary_word.evicted = evicted_seen;
    summary_word.epoch_start = record_head.epoch_start;
    summary_word.close_time = record_head.close_time;
  end

  // pack words in pairs
  // A double SP gives two words in one cycle, so the cluster FIFO holds word
  // pairs. A lone word waits for the next one, and the summary pushes it out.
  logic        lone_valid;
  logic [31:0] lone_word;
  logic        pair_write;
  logic [64:0] pair;

  always_comb begin
    pair_write = 1'b0;
    pair = {1'b1, lone_word, word_first};
    if (lone_valid) begin
      pair_write = words_in != 2'd0 || summary_write;
      pair = {words_in != 2'd0, lone_word, word_first};
    end else begin
      pair_write = words_in == 2'd2;
      pair = {1'b1, word_first, word_second};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      lone_valid <= 1'b0;
    end else if (lone_valid) begin
      if (pair_write) begin
        lone_valid <= words_in == 2'd2;
        lone_word <= word_second;
      end
    end else if (words_in == 2'd1) begin
      lone_valid <= 1'b1;
      lone_word <= word_first;
    end
  end

  // events inside the slot
  logic [4:0] events_inside;

  always_ff @(posedge clk_core) begin
    if (rst_core) events_inside <= '0;
    else events_inside <= events_inside + 5'(event_taken) - 5'(summary_write);
  end

  assign busy = events_inside != '0;

  // cross to the tx domain
  // A whole event must fit the cluster FIFO, because its summary is written
  // after its last cluster. An event has at most 256 SPs and 512 clusters,
  // which take at most 257 pairs.
  logic        pair_valid, pair_pop;
  logic [64:0] pair_head;
  logic        second_half;

  // The pair is written a cycle after it is formed, so the space flag keeps
  // a spare entry for it.
  logic        pair_write_late;
  logic [64:0] pair_late;
  logic        pair_ready;
  // Only the upper bits of the count decide the space flag.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  cluster_written;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pair_write_late <= 1'b0;
      words_space <= 1'b0;
    end else begin
      pair_write_late <= pair_write;
      words_space <= pair_ready && !(cluster_written[9] || &cluster_written[8:1]);
    end
  end

  always_ff @(posedge clk_core) begin
    pair_late <= pair;
  end

  // Both FIFOs take their block RAM output into a plain register next to the
  // RAM, because its 4.26 ns clock-to-out leaves little of the cycle for a
  // route. They are read at most every other cycle, which is enough for word
  // pairs and for summaries.
  async_fifo #(.WIDTH(65), .DEPTH_LOG2(9), .OUTPUT_STAGE(1'b1)) cluster_fifo (
    .wr_clk(clk_core),
    .wr_rst(rst_core),
    .wr_valid(pair_write_late),
    .wr_ready(pair_ready),
    .wr_data(pair_late),
    .wr_count(cluster_written),
    .rd_clk(clk_tx),
    .rd_rst(rst_tx),
    .rd_valid(pair_valid),
    .rd_ready(pair_pop),
    .rd_data(pair_head),
    .rd_count(cluster_unread)
  );

  // Send to the encoder against its credits. The encoder can be placed across
  // the die, so every signal of the link leaves and enters through a flip-flop.
  // A word goes out in every cycle with clu_valid or sum_valid high, and each
  // pulse of clu_ready or sum_ready returns one credit. The counts start at
  // zero, and the encoder grants its buffer depth after the tx reset.
  logic       cluster_credit;
  logic [3:0] cluster_credits;
  logic       cluster_send;
  logic       cluster_open;

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      cluster_credit <= 1'b0;
      cluster_credits <= '0;
      cluster_open <= 1'b0;
    end else begin
      cluster_credit <= clu_ready;
      cluster_credits <= cluster_credits + 4'(cluster_credit) - 4'(cluster_send);
      cluster_open <= cluster_credits + 4'(cluster_credit) - 4'(cluster_send) != 4'd0;
    end
  end

  // unpack the pairs, one word per tx cycle
  // The pair is copied into fabric first, because the block RAM output is too
  // slow to steer the FIFO read at the tx clock.
  logic        pair_held;
  logic [63:0] pair_word;
  logic        last_word;
  logic        pair_done;

  assign cluster_send = pair_held && cluster_open;
  assign pair_done = cluster_send && last_word;
  assign pair_pop = pair_valid && (!pair_held || pair_done);

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      pair_held <= 1'b0;
      second_half <= 1'b0;
      last_word <= 1'b0;
    end else if (pair_pop) begin
      pair_held <= 1'b1;
      second_half <= 1'b0;
      last_word <= !pair_head[64];
    end else if (pair_done) begin
      pair_held <= 1'b0;
    end else if (cluster_send) begin
      second_half <= 1'b1;
      last_word <= 1'b1;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (pair_pop) pair_word <= pair_head[63:0];
  end

  always_ff @(posedge clk_tx) begin
    if (rst_tx) clu_valid <= 1'b0;
    else clu_valid <= cluster_send;
    clu_data <= second_half ? pair_word[31:0] : pair_word[63:32];
  end

  // The summary follows its last pair into the tx domain a cycle later.
  logic           summary_write_late;
  event_summary_t summary_late;
  logic           summary_ready;
  // Only the upper bits of the count decide the space flag.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]     summary_written;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      summary_write_late <= 1'b0;
      summary_space <= 1'b0;
    end else begin
      summary_write_late <= summary_write;
      summary_space <= summary_ready && !(summary_written[6] || &summary_written[5:1]);
    end
  end

  always_ff @(posedge clk_core) begin
    summary_late <= summary_word;
  end

  logic           summary_head_valid;
  event_summary_t summary_head;
  logic           summary_send;

  async_fifo #(.WIDTH($bits(event_summary_t)), .DEPTH_LOG2(6), .OUTPUT_STAGE(1'b1)) summary_fifo (
    .wr_clk(clk_core),
    .wr_rst(rst_core),
    .wr_valid(summary_write_late),
    .wr_ready(summary_ready),
    .wr_data(summary_late),
    .wr_count(summary_written),
    .rd_clk(clk_tx),
    .rd_rst(rst_tx),
    .rd_valid(summary_head_valid),
    .rd_ready(summary_send),
    .rd_data(summary_head),
    .rd_count(summary_unread)
  );

  // Send the summaries against their own credits
  logic       summary_credit;
  logic [1:0] summary_credits;
  logic       summary_open;

  assign summary_send = summary_head_valid && summary_open;

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      summary_credit <= 1'b0;
      summary_credits <= '0;
      summary_open <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      summary_credit <= sum_ready;
      summary_credits <= summary_credits + 2'(summary_credit) - 2'(summary_send);
      summary_open <= summary_credits + 2'(summary_credit) - 2'(summary_send) != 2'd0;
      sum_valid <= summary_send;
    end
  end

  always_ff @(posedge clk_tx) begin
    summary <= summary_head;
  end

endmodule
