// Core-domain helpers

package core_pkg;

  import readout_pkg::*;

  // chip FIFO entry, an sp_t without its chip number
  localparam int ENTRY_BITS = 22;
  localparam int SORT_SLOTS = 16;
  localparam int SLOT_SPS = 32;
  localparam int FIFO_ENTRIES = 512;

  // A chip FIFO keeps one entry unused so that 9-bit addresses tell full from empty.
  localparam int FIFO_USABLE = FIFO_ENTRIES - 1;

  // Open events, from the close pointer to the newest released event, index the
  // per-chip record RAM by s mod 512. The backstop keeps the close pointer within
  // 384 BX of the local counter and a chip never releases past the local counter,
  // so 512 records cover every open event.
  localparam int RECORD_DEPTH = 512;

  // The busier chip of a link averages 0.6 SP per BX, so 512 FIFO entries hold
  // about 850 BX of its data. The backstop takes 384 BX, less than half of that,
  // to leave room for busy events and the 16 BX of the sort buffer. A stalled
  // link is dropped by its own time-out at most 96 + 64 + 160 = 320 BX after its
  // oldest uncovered event (skew, EE spacing, stall time), so the backstop acts
  // only where that time-out cannot.
  localparam int BACKSTOP_BX = 384;

  localparam int AHEAD_LIMIT = 16;
  localparam int EE_AHEAD_LIMIT = 2;
  localparam int RESET_RING = 4;
  localparam int COVER_QUEUE_LOG2 = 4;
  localparam int RESET_HOLD = 32;

  // Drop causes in bits 2:0 of a receiver's drop marker and notice. Bit 31
  // marks the notice, and bits 25:16 of a notice hold the number of EEs
  // still queued in the receiver FIFO behind it.
  localparam logic [2:0] CAUSE_CODE = 3'd1;
  localparam logic [2:0] CAUSE_ALIGN = 3'd2;
  localparam logic [2:0] CAUSE_RESET = 3'd3;
  localparam logic [2:0] CAUSE_CLOCK = 3'd4;
  localparam logic [2:0] CAUSE_OVERFLOW = 3'd5;
  localparam int EE_COUNT_BITS = 10;

  function automatic logic seq_after(input logic [SEQ_BITS-1:0] a, input logic [SEQ_BITS-1:0] b);
    logic [SEQ_BITS-1:0] difference;
    difference = a - b;
    return !difference[SEQ_BITS-1] && difference != '0;
  endfunction

  function automatic logic seq_at_or_after(input logic [SEQ_BITS-1:0] a, input logic [SEQ_BITS-1:0] b);
    logic [SEQ_BITS-1:0] difference;
    difference = a - b;
    return !difference[SEQ_BITS-1];
  endfunction

  function automatic logic [SEQ_BITS-1:0] seq_latest(input logic [SEQ_BITS-1:0] a, input logic [SEQ_BITS-1:0] b);
    return seq_after(b, a) ? b : a;
  endfunction

endpackage
