// Eight-way event switch

module switch
  import readout_pkg::*;
#(
  parameter int ENTRY_BITS = 22
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       desc_valid,
  output logic                       desc_ready,
  output logic [SLOTS-1:0]           slot_open,
  input  descriptor_t                desc,

  output logic [CHIPS-1:0]           fifo_read_enable,
  output logic [CHIPS-1:0][8:0]      fifo_read_address,
  input  logic [CHIPS-1:0][ENTRY_BITS-1:0] fifo_read_data,
  output logic [CHIPS-1:0][9:0]      fifo_free,

  output logic [SLOTS-1:0]           ev_valid,
  input  logic [SLOTS-1:0]           ev_ready,
  output descriptor_t [SLOTS-1:0]    ev,
  output logic [SLOTS-1:0]           sp_valid,
  input  logic [SLOTS-1:0]           sp_ready,
  output sp_t [SLOTS-1:0]            sp
);

  localparam int BUFFER_DEPTH = 4;

  // Select by comparison, not by a variable part-select, which maps to a shifter
  function automatic logic [5:0] count_of(input logic [CHIPS*6-1:0] counts, input logic [2:0] chip);
    logic [5:0] value;
    value = '0;
    for (int i = 0; i < CHIPS; i++)
      value |= (chip == 3'(i)) ? counts[i*6 +: 6] : 6'd0;
    return value;
  endfunction

  function automatic logic [8:0] start_of(input logic [CHIPS*9-1:0] starts, input logic [2:0] chip);
    logic [8:0] value;
    value = '0;
    for (int i = 0; i < CHIPS; i++)
      value |= (chip == 3'(i)) ? starts[i*9 +: 9] : 9'd0;
    return value;
  endfunction

  function automatic logic [2:0] lowest(input logic [CHIPS-1:0] mask);
    logic [2:0] index;
    index = '0;
    for (int i = CHIPS - 1; i >= 0; i--)
      if (mask[i])
        index = 3'(i);
    return index;
  endfunction

  // Slot state
  logic [SLOTS-1:0]                 loaded;
  logic [SLOTS-1:0]                 unread;
  logic [SLOTS-1:0]                 ev_pending;
  descriptor_t [SLOTS-1:0]          event_desc;
  logic [SLOTS-1:0][2:0]            chip;
  logic [SLOTS-1:0][8:0]            address;

  // Output buffers in LUT RAM, deep enough for one SP a cycle
  // A read takes two cycles, the block RAM and a fabric register behind it.
  logic [SLOTS-1:0][2:0]            buffer_count;
  logic [SLOTS-1:0][2:0]            occupancy;
  logic [SLOTS-1:0]                 in_flight;
  logic [SLOTS-1:0][2:0]            in_flight_chip;
  logic [SLOTS-1:0]                 arriving_valid;
  logic [SLOTS-1:0][2:0]            arriving_chip;
  logic [CHIPS-1:0][ENTRY_BITS-1:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= fifo_read_data;
  end

  logic [2:0]                       free_slot;
  logic                             started;

  // Accept a descriptor into slot s mod 8
  logic [2:0]       target;
  logic             accept;

  assign target = desc.seq[2:0];

  // The open flags are registered from the slots' next state, and the close
  // forms its own ready from them, so the handshake starts from flip-flops.
  assign desc_ready = !rst && slot_open[target];
  assign accept = desc_valid && desc_ready;

  logic [CHIPS-1:0] desc_nonzero;

  for (genvar c = 0; c < CHIPS; c++) begin : nonzero
    assign desc_nonzero[c] = desc.chip_count[c*6 +: 6] != 6'd0;
  end

  // Grant one slot per chip FIFO, round robin from the slot after the last grant
  // Each slot's request to its chip FIFO is registered from the slot's next
  // state, so the arbiter starts from flip-flops.
  logic [CHIPS-1:0][SLOTS-1:0] grant;
  logic [SLOTS-1:0][CHIPS-1:0] request;

  for (genvar c = 0; c < CHIPS; c++) begin : arbiter
    logic [SLOTS-1:0] wanted;
    logic [SLOTS-1:0] choice;
    logic [SLOTS-1:0] last;

    for (genvar k = 0; k < SLOTS; k++) begin : wants
      assign wanted[k] = request[k][c];
    end

    // Grant a requester when the slots between the last grant and it, going
    // round, ask for nothing. A one-hot last grant keeps this a plain AND-OR,
    // where a mask of the slots above it needs a prefix OR on both sides of
    // the register. Slot 7 as the last grant starts at slot 0.
    always_comb begin
      for (int k = 0; k < SLOTS; k++) begin
        logic clear;
        logic reached;
        clear = 1'b1;
        reached = 1'b0;
        for (int distance = 1; distance <= SLOTS; distance++) begin
          reached = reached || (clear && last[(k + SLOTS - distance) % SLOTS]);
          clear = clear && !wanted[(k + SLOTS - distance) % SLOTS];
        end
        choice[k] = wanted[k] && reached;
      end
    end

    assign grant[c] = choice;
    assign fifo_read_enable[c] = |wanted;

    always_comb begin
      fifo_read_address[c] = '0;
      for (int k = 0; k < SLOTS; k++)
        fifo_read_address[c] |= choice[k] ? address[k] : 9'd0;
    end

    always_ff @(posedge clk) begin
      if (rst)
        last <= SLOTS'(1) << (SLOTS - 1);
      else if (wanted != '0)
        last <= choice;
    end
  end

  logic [SLOTS-1:0] granted;

  always_comb begin
    granted = '0;
    for (int c = 0; c < CHIPS; c++)
      granted |= grant[c];
  end

  // Free chip FIFO space in sequence order
  // Keep each event's data ends in LUT RAM by slot, so the oldest slot's ends
  // are read without a wide multiplexer over the descriptors.
  logic [CHIPS-1:0][8:0] end_queue [SLOTS];
  logic [CHIPS-1:0][8:0] desc_end;
  logic [CHIPS-1:0][8:0] oldest_end;
  logic                  finish;

  for (genvar c = 0; c < CHIPS; c++) begin : ends
    assign desc_end[c] = desc.chip_start[c*9 +: 9] + 9'(desc.chip_count[c*6 +: 6]);
  end

  always_ff @(posedge clk) begin
    if (accept)
      end_queue[target] <= desc_end;
  end

  assign oldest_end = end_queue[free_slot];
  assign finish = started && loaded[free_slot] && !unread[free_slot] && !in_flight[free_slot]
                  && !arriving_valid[free_slot];

  // Move each pointer to the event's end, toggling the wrap bit when the end
  // lies below the pointer
  for (genvar c = 0; c < CHIPS; c++) begin : free_pointer
    always_ff @(posedge clk) begin
      if (rst)
        fifo_free[c] <= '0;
      else if (finish)
        fifo_free[c] <= {fifo_free[c][9] ^ (oldest_end[c] < fifo_free[c][8:0]), oldest_end[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      free_slot <= '0;
    end else begin
      if (accept && !started) begin
        started <= 1'b1;
        free_slot <= target;
      end else if (finish) begin
        free_slot <= free_slot + 3'd1;
      end
    end
  end

  // Slot cursors and buffers
  // The step of each cursor is formed from the cursor alone, and a grant only
  // picks it up, so the arbiter feeds no cursor arithmetic. A slot asks for
  // nothing in the cycle after a load, and that cycle takes the first step:
  // the load only sets the pending chips with one SP left, so the descriptor's
  // first chip is found from the slot's own copy of it.
  for (genvar k = 0; k < SLOTS; k++) begin : slot
    logic       take;
    logic       pop;
    logic       push;
    sp_t        arriving;
    logic       fresh;
    logic       advance;

    logic                 cursor_valid;
    logic [2:0]           cursor_chip;
    logic [8:0]           cursor_address;
    logic [5:0]           cursor_remaining;
    logic [CHIPS-1:0]     cursor_pending;
    logic                 step_valid;
    logic [2:0]           step_chip;
    logic [8:0]           step_address;
    logic [5:0]           step_remaining;
    logic [CHIPS-1:0]     step_pending;
    logic [2:0]           step_first;

    logic                 loaded_next;
    logic                 pending_next;
    logic [2:0]           occupancy_next;
    logic                 valid_next;

    assign take = desc_valid && target == 3'(k) && slot_open[k];
    assign pop = sp_valid[k] && sp_ready[k];
    assign push = arriving_valid[k];
    assign advance = granted[k] || fresh;

    // Pick the returning SP with the chip FIFO's own grant, delayed to match
    // the read, so the selection is an AND-OR and needs no chip decoder.
    logic [CHIPS-1:0] in_flight_source;
    logic [CHIPS-1:0] arriving_source;

    always_ff @(posedge clk) begin
      for (int c = 0; c < CHIPS; c++)
        in_flight_source[c] <= grant[c][k];
      arriving_source <= in_flight_source;
    end

    always_comb begin
      logic [ENTRY_BITS-1:0] data;
      data = '0;
      for (int c = 0; c < CHIPS; c++)
        data |= arriving_source[c] ? read_data[c] : '0;
      {arriving.column, arriving.row, arriving.hitmap, arriving.isolated} = data;
    end
    assign arriving.chip = arriving_chip[k];

    assign chip[k] = cursor_chip;
    assign address[k] = cursor_address;
    assign unread[k] = cursor_valid;

    // Keep the lowest pending chip in a register, set with the pending chips
    always_ff @(posedge clk) begin
      if (take)
        step_first <= lowest(desc_nonzero);
      else if (advance && cursor_remaining == 6'd1)
        step_first <= lowest(step_pending);
    end

    // Step the cursor by one SP, moving to the next chip after its last SP
    always_comb begin
      if (cursor_remaining == 6'd1) begin
        step_valid = cursor_valid && cursor_pending != '0;
        step_chip = step_first;
        step_address = start_of(event_desc[k].chip_start, step_first);
        step_remaining = count_of(event_desc[k].chip_count, step_first);
        step_pending = cursor_pending & ~(CHIPS'(1) << step_first);
      end else begin
        step_valid = cursor_valid;
        step_chip = cursor_chip;
        step_address = cursor_address + 9'd1;
        step_remaining = cursor_remaining - 6'd1;
        step_pending = cursor_pending;
      end
    end

    always_ff @(posedge clk) begin
      if (take)
        event_desc[k] <= desc;
    end

    // Form the next state once, for the registers and for the flags
    // registered from it
    always_comb begin
      loaded_next = loaded[k];
      if (take)
        loaded_next = 1'b1;
      if (finish && free_slot == 3'(k))
        loaded_next = 1'b0;

      pending_next = ev_pending[k];
      if (take)
        pending_next = 1'b1;
      if (ev_valid[k] && ev_ready[k])
        pending_next = 1'b0;

      occupancy_next = occupancy[k] + 3'(granted[k]) - 3'(pop);

      if (take)
        valid_next = desc_nonzero != '0;
      else if (advance)
        valid_next = step_valid;
      else
        valid_next = cursor_valid;
    end

    // Form the next request and open flag for both outcomes of the
    // arbitration, which then only selects between them
    logic [CHIPS-1:0] request_stepped;
    logic [CHIPS-1:0] request_kept;
    logic             open_stepped;
    logic             open_kept;

    always_comb begin
      logic room_stepped;
      logic room_kept;
      room_stepped = occupancy[k] + 3'd1 - 3'(pop) < 3'(BUFFER_DEPTH);
      room_kept = occupancy[k] - 3'(pop) < 3'(BUFFER_DEPTH);
      for (int c = 0; c < CHIPS; c++) begin
        request_stepped[c] = !take && room_stepped && step_valid && step_chip == 3'(c);
        request_kept[c] = !take && room_kept
                          && (fresh ? step_valid && step_chip == 3'(c) : cursor_valid && cursor_chip == 3'(c));
      end
      open_stepped = !loaded_next && !pending_next && occupancy[k] + 3'd1 - 3'(pop) == '0;
      open_kept = !loaded_next && !pending_next && occupancy[k] - 3'(pop) == '0;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        loaded[k] <= 1'b0;
        ev_pending[k] <= 1'b0;
        slot_open[k] <= 1'b1;
        request[k] <= '0;
        fresh <= 1'b0;
        cursor_valid <= 1'b0;
        in_flight[k] <= 1'b0;
        in_flight_chip[k] <= '0;
        arriving_valid[k] <= 1'b0;
        arriving_chip[k] <= '0;
      end else begin
        fresh <= take;
        loaded[k] <= loaded_next;
        ev_pending[k] <= pending_next;
        slot_open[k] <= granted[k] ? open_stepped : open_kept;

        // Ask the cursor's chip FIFO for an SP while the buffer has room
        request[k] <= granted[k] ? request_stepped : request_kept;

        // Load the pending chips, whose first one the next cycle steps to
        cursor_valid <= valid_next;
        if (take) begin
          cursor_remaining <= 6'd1;
          cursor_pending <= desc_nonzero;
        end else if (advance) begin
          {cursor_chip, cursor_address, cursor_remaining, cursor_pending}
            <= {step_chip, step_address, step_remaining, step_pending};
        end

        in_flight[k] <= granted[k];
        in_flight_chip[k] <= chip[k];
        arriving_valid[k] <= in_flight[k];
        arriving_chip[k] <= in_flight_chip[k];
      end
    end

    // Buffer the returning SPs
    sp_t        buffer [BUFFER_DEPTH];
    logic [2:0] buffer_write;
    logic [2:0] buffer_read;

    always_ff @(posedge clk) begin
      if (push)
        buffer[buffer_write[1:0]] <= arriving;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_write <= '0;
        buffer_read <= '0;
      end else begin
        if (push)
          buffer_write <= buffer_write + 1'b1;
        if (pop)
          buffer_read <= buffer_read + 1'b1;
      end
    end

    assign buffer_count[k] = buffer_write - buffer_read;

    // Count the SPs granted and not yet taken, in flight or buffered
    always_ff @(posedge clk) begin
      if (rst)
        occupancy[k] <= '0;
      else
        occupancy[k] <= occupancy_next;
    end
    assign sp_valid[k] = buffer_count[k] != '0 && !ev_pending[k];
    assign sp[k] = buffer[buffer_read[1:0]];
    assign ev_valid[k] = ev_pending[k];
    assign ev[k] = event_desc[k];
  end

endmodule
