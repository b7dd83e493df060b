// Aligner and switch lockstep wrapper of the recorded area-cut runs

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
  input  logic                   counter_read,
  input  logic [5:0]             counter_address,
  output logic                   counter_valid,
  output logic [31:0]            counter_data
);

  logic                    r_record_ready;
  logic [LINKS-1:0]        r_word_ready;
  logic [LINKS-1:0]        r_core_reset_request;
  logic [SLOTS-1:0]        r_ev_valid;
  descriptor_t [SLOTS-1:0] r_ev;
  logic [SLOTS-1:0]        r_sp_valid;
  sp_t [SLOTS-1:0]         r_sp;
  logic [15:0]             r_link_state;
  logic                    r_counter_valid;
  logic [31:0]             r_counter_data;

  aligner_switch_candidate candidate (.*);

  aligner_switch_reference reference (
    .clk(clk), .rst(rst), .record_valid(record_valid), .record_ready(r_record_ready), .record(record),
    .word_valid(word_valid), .word_ready(r_word_ready), .word(word), .aligned(aligned),
    .clock_alive(clock_alive), .core_reset_request(r_core_reset_request), .flip(flip),
    .stall_limit(stall_limit), .ev_valid(r_ev_valid), .ev_ready(ev_ready), .ev(r_ev),
    .sp_valid(r_sp_valid), .sp_ready(sp_ready), .sp(r_sp), .link_state(r_link_state),
    .counter_read(counter_read), .counter_address(counter_address),
    .counter_valid(r_counter_valid), .counter_data(r_counter_data));

  longint cycles = 0;
  longint sps = 0;

  // Compare every output each cycle, the payloads while they are valid
  always @(posedge clk) begin
    cycles <= cycles + 1;
    sps <= sps + $countones(sp_valid & sp_ready);
    if (record_ready !== r_record_ready || word_ready !== r_word_ready
        || core_reset_request !== r_core_reset_request || ev_valid !== r_ev_valid
        || sp_valid !== r_sp_valid || link_state !== r_link_state || counter_valid !== r_counter_valid)
      $fatal(1, "lockstep: control outputs differ at cycle %0d (record_ready %b/%b word_ready %b/%b reset %b/%b ev_valid %b/%b sp_valid %b/%b link_state %h/%h counter_valid %b/%b)",
             cycles, record_ready, r_record_ready, word_ready, r_word_ready, core_reset_request, r_core_reset_request,
             ev_valid, r_ev_valid, sp_valid, r_sp_valid, link_state, r_link_state, counter_valid, r_counter_valid);
    if (counter_valid && counter_data !== r_counter_data)
      $fatal(1, "lockstep: counter data differs at cycle %0d", cycles);
    for (int k = 0; k < SLOTS; k++) begin
      if (ev_valid[k] && ev[k] !== r_ev[k])
        $fatal(1, "lockstep: descriptor of slot %0d differs at cycle %0d", k, cycles);
      if (sp_valid[k] && sp[k] !== r_sp[k])
        $fatal(1, "lockstep: SP of slot %0d differs at cycle %0d", k, cycles);
    end
  end

  final $display("lockstep: %0d cycles, %0d SPs delivered, every output matched", cycles, sps);

endmodule
