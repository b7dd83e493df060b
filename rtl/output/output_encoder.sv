// Output encoder and reorder

module output_encoder
  import readout_pkg::*;
#(
  // 8 us less the receiver stage (0.24 us), close time rounding (25 ns), the
  // sequence synchronizer (50 ns), the way to the framer (50 ns), frame fill
  // (0.35 us) and the transmitter (0.16 us) leaves 7.125 us, or 285 ticks.
  parameter logic [15:0] DEADLINE_DEFAULT = 16'd285,
  // A frame that fill words complete leaves up to 0.55 us after its last
  // event word instead of 0.35 us, so the cut stops 8 ticks short of the
  // deadline.
  parameter logic [15:0] FILL_CUT_TICKS = 16'd8
) (
  input  logic                 clk,
  input  logic                 rst,

  // sequence number from the timing unit, Gray code in the bx domain
  input  logic [15:0]          seq_gray,

  // deadline register, in 25 ns ticks
  input  logic                 deadline_write,
  input  logic [15:0]          deadline_value,
  output logic [15:0]          deadline,

  // engine slot FIFOs
  input  logic [SLOTS-1:0]     sum_valid,
  output logic [SLOTS-1:0]     sum_ready,
  input  event_summary_t       summary [SLOTS],
  input  logic [SLOTS-1:0]     clu_valid,
  output logic [SLOTS-1:0]     clu_ready,
  input  logic [31:0]          clu_data [SLOTS],

  // columns to the link transmitters
  input  logic [OUT_LINKS-1:0] col_request,
  output logic [6:0][8:0]      column [OUT_LINKS],

  output logic [OUT_LINKS-1:0] truncated_pulse,
  output logic [OUT_LINKS-1:0] order_error_pulse,
  output logic [OUT_LINKS-1:0] underflow_pulse,

  // link statistics for the tx registers
  output logic [OUT_LINKS-1:0]       event_pulse,
  output logic [OUT_LINKS-1:0][1:0]  word_step,
  output logic [OUT_LINKS-1:0]       frame_pulse,
  output logic [OUT_LINKS-1:0][15:0] backlog
);

  // Sequence number into the tx domain
  logic [15:0] seq_gray_tx;
  logic [15:0] now_seq;

  cdc_sync #(.WIDTH(16)) u_seq_sync (
    .clk(clk),
    .rst(rst),
    .d(seq_gray),
    .q(seq_gray_tx)
  );

  // Convert to binary a nibble per cycle, upper nibble first. Synthesis
  // chains the XORs, so a whole word in one cycle is too slow, and the four
  // cycles stay inside the 50 ns allowed for the synchronized count.
  function automatic logic [3:0] nibble_binary(input logic [3:0] gray, input logic above);
    logic [3:0] binary;
    binary[3] = above ^ gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    return binary;
  endfunction

  logic [15:0] gray_stage [3];
  logic [15:0] binary_stage [3];

  always_ff @(posedge clk) begin
    gray_stage[0] <= seq_gray_tx;
    binary_stage[0][15:12] <= nibble_binary(seq_gray_tx[15:12], 1'b0);
    gray_stage[1] <= gray_stage[0];
    binary_stage[1][15:12] <= binary_stage[0][15:12];
    binary_stage[1][11:8] <= nibble_binary(gray_stage[0][11:8], binary_stage[0][12]);
    gray_stage[2] <= gray_stage[1];
    binary_stage[2][15:8] <= binary_stage[1][15:8];
    binary_stage[2][7:4] <= nibble_binary(gray_stage[1][7:4], binary_stage[1][8]);
    now_seq <= {binary_stage[2][15:4], nibble_binary(gray_stage[2][3:0], binary_stage[2][4])};
  end

  // Deadline register
  always_ff @(posedge clk) begin
    if (rst) deadline <= DEADLINE_DEFAULT;
    else if (deadline_write) deadline <= deadline_value;
  end

  // Leave the worst fill wait out of the age at which events are cut
  logic [15:0] cut_deadline;

  always_ff @(posedge clk) begin
    cut_deadline <= deadline > FILL_CUT_TICKS ? deadline - FILL_CUT_TICKS : '0;
  end

  // Link l takes slots l, l + 2, l + 4 and l + 6
  for (genvar link = 0; link < OUT_LINKS; link++) begin : g_link
    logic [3:0]     link_sum_valid;
    logic [3:0]     link_sum_ready;
    event_summary_t link_summary [4];
    logic [3:0]     link_clu_valid;
    logic [3:0]     link_clu_ready;
    logic [31:0]    link_clu_data [4];
    logic           word_valid;
    logic           word_ready;
    logic [31:0]    word_data;
    logic           word_header;
    logic           word_sent;
    logic [11:0]    link_backlog;

    assign word_step[link] = {1'b0, word_sent};
    assign backlog[link] = 16'(link_backlog);

    for (genvar turn = 0; turn < 4; turn++) begin : g_turn
      assign link_sum_valid[turn] = sum_valid[2 * turn + link];
      assign sum_ready[2 * turn + link] = link_sum_ready[turn];
      assign link_summary[turn] = summary[2 * turn + link];
      assign link_clu_valid[turn] = clu_valid[2 * turn + link];
      assign clu_ready[2 * turn + link] = link_clu_ready[turn];
      assign link_clu_data[turn] = clu_data[2 * turn + link];
    end

    reorder u_reorder (
      .clk(clk),
      .rst(rst),
      .now_seq(now_seq),
      .deadline(cut_deadline),
      .sum_valid(link_sum_valid),
      .sum_ready(link_sum_ready),
      .summary(link_summary),
      .clu_valid(link_clu_valid),
      .clu_ready(link_clu_ready),
      .clu_data(link_clu_data),
      .word_valid(word_valid),
      .word_ready(word_ready),
      .word_data(word_data),
      .word_header(word_header),
      .word_sent(word_sent),
      .truncated_pulse(truncated_pulse[link]),
      .order_error_pulse(order_error_pulse[link]),
      .backlog(link_backlog)
    );

    framer u_framer (
      .clk(clk),
      .rst(rst),
      .word_valid(word_valid),
      .word_ready(word_ready),
      .word_data(word_data),
      .word_header(word_header),
      .word_sent(word_sent),
      .event_pulse(event_pulse[link]),
      .frame_pulse(frame_pulse[link]),
      .col_request(col_request[link]),
      .column(column[link]),
      .underflow_pulse(underflow_pulse[link])
    );
  end

endmodule
