// Aligner and switch lockstep against a reference revision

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

  logic                    r_record_ready;
  logic [LINKS-1:0]        r_word_ready;
  logic [LINKS-1:0]        r_core_reset_request;
  logic [SLOTS-1:0]        r_ev_valid;
  descriptor_t [SLOTS-1:0] r_ev;
  logic [SLOTS-1:0]        r_sp_valid;
  sp_t [SLOTS-1:0]         r_sp;
  logic [15:0]             r_link_state;
  logic [255:0][4:0]       r_counter_step;
  logic [SLOTS-1:0][4:0]   r_slot_queue_depth;

  aligner_switch_candidate candidate (.*);

  // A reference from before the aligner's counter bank was removed keeps its
  // read port, which is left unconnected
  aligner_switch_reference reference (
    .clk(clk), .rst(rst), .record_valid(record_valid), .record_ready(r_record_ready), .record(record),
    .word_valid(word_valid), .word_ready(r_word_ready), .word(word), .aligned(aligned),
    .clock_alive(clock_alive), .core_reset_request(r_core_reset_request), .flip(flip),
    .stall_limit(stall_limit), .ev_valid(r_ev_valid), .ev_ready(ev_ready), .ev(r_ev),
    .sp_valid(r_sp_valid), .sp_ready(sp_ready), .sp(r_sp), .link_state(r_link_state),
    .counter_step(r_counter_step), .slot_queue_depth(r_slot_queue_depth));

  longint cycles = 0;
  longint sps = 0;

  // Compare every output each cycle, the payloads while they are valid
  always @(posedge clk) begin
    cycles <= cycles + 1;
    sps <= sps + $countones(sp_valid & sp_ready);
    if (record_ready !== r_record_ready || word_ready !== r_word_ready
        || core_reset_request !== r_core_reset_request || ev_valid !== r_ev_valid
        || sp_valid !== r_sp_valid || link_state !== r_link_state)
      $fatal(1, "lockstep: control outputs differ at cycle %0d (record_ready %b/%b word_ready %b/%b reset %b/%b ev_valid %b/%b sp_valid %b/%b link_state %h/%h)",
             cycles, record_ready, r_record_ready, word_ready, r_word_ready, core_reset_request, r_core_reset_request,
             ev_valid, r_ev_valid, sp_valid, r_sp_valid, link_state, r_link_state);
    if (counter_step !== r_counter_step || slot_queue_depth !== r_slot_queue_depth)
      $fatal(1, "lockstep: counter steps or slot queue depths differ at cycle %0d", cycles);
    for (int k = 0; k < SLOTS; k++) begin
      if (ev_valid[k] && ev[k] !== r_ev[k])
        $fatal(1, "lockstep: descriptor of slot %0d differs at cycle %0d", k, cycles);
      if (sp_valid[k] && sp[k] !== r_sp[k])
        $fatal(1, "lockstep: SP of slot %0d differs at cycle %0d", k, cycles);
    end
  end

  final $display("lockstep: %0d cycles, %0d SPs delivered, every output matched", cycles, sps);

endmodule
