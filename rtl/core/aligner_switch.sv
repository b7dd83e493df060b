// Event aligner with switch

module aligner_switch
  import readout_pkg::*;
  import core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   record_valid,
  output logic                   record_ready,
  input  bx_record_t             record,

  input  logic [LINKS-1:0]       word_valid,
  output logic [LINKS-1:0]       word_ready,
  input  rx_word_t [LINKS-1:0]   word,
  input  logic [LINKS-1:0]       aligned,
  input  logic [LINKS-1:0]       clock_alive,
  output logic [LINKS-1:0]       core_reset_request,
  input  logic [CHIPS-1:0]       flip,
  input  logic [15:0]            stall_limit,

  output logic [SLOTS-1:0]       ev_valid,
  input  logic [SLOTS-1:0]       ev_ready,
  output descriptor_t [SLOTS-1:0] ev,
  output logic [SLOTS-1:0]       sp_valid,
  input  logic [SLOTS-1:0]       sp_ready,
  output sp_t [SLOTS-1:0]        sp,

  output logic [15:0]            link_state,
  output logic [255:0][4:0]      counter_step,
  output logic [SLOTS-1:0][4:0]  slot_queue_depth
);

  logic                             desc_valid;
  logic [SLOTS-1:0]                 slot_open;
  descriptor_t                      desc;
  logic [CHIPS-1:0]                 fifo_read;
  logic [CHIPS-1:0][8:0]            fifo_read_address;
  logic [CHIPS-1:0][ENTRY_BITS-1:0] fifo_read_data;
  logic [CHIPS-1:0][9:0]            fifo_free;

  event_aligner aligner (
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
    .desc_valid        (desc_valid),
    .slot_open         (slot_open),
    .desc              (desc),
    .fifo_read         (fifo_read),
    .fifo_read_address (fifo_read_address),
    .fifo_read_data    (fifo_read_data),
    .fifo_free         (fifo_free),
    .stall_limit       (stall_limit),
    .link_state        (link_state),
    .counter_step      (counter_step),
    .slot_queue_depth  (slot_queue_depth)
  );

  switch #(
    .ENTRY_BITS(ENTRY_BITS)
  ) router (
    .clk              (clk),
    .rst              (rst),
    .desc_valid       (desc_valid),
    // The close forms its ready from the open flags, so the switch's own is left open
    /* verilator lint_off PINCONNECTEMPTY */
    .desc_ready       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .slot_open        (slot_open),
    .desc             (desc),
    .fifo_read_enable (fifo_read),
    .fifo_read_address(fifo_read_address),
    .fifo_read_data   (fifo_read_data),
    .fifo_free        (fifo_free),
    .ev_valid         (ev_valid),
    .ev_ready         (ev_ready),
    .ev               (ev),
    .sp_valid         (sp_valid),
    .sp_ready         (sp_ready),
    .sp               (sp)
  );

endmodule
