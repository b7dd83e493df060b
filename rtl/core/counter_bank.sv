// Event counters in block RAM

module counter_bank #(
  parameter int                                 COUNTERS = 40,
  parameter int                                 STEP_BITS = 5,
  parameter logic [COUNTERS-1:0]                USED = '1,
  // Largest step of each counter in one cycle
  parameter logic [COUNTERS-1:0][STEP_BITS-1:0] STEP_MAX = '1,
  // Fewest cycles from one access to the next
  parameter int                                 ACCESS_SPACING = 4,
  localparam int                                ADDRESS_BITS = COUNTERS > 2 ? $clog2(COUNTERS) : 1
) (
  input  logic                               clk,
  input  logic                               rst,
  // Steps at indices left out of USED are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COUNTERS-1:0][STEP_BITS-1:0] step,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               read,
  input  logic [ADDRESS_BITS-1:0]            read_address,
  output logic                               read_valid,
  output logic [31:0]                        read_data,
  input  logic                               write = 1'b0,
  input  logic [ADDRESS_BITS-1:0]            write_address = '0,
  input  logic [31:0]                        write_data = '0
);

  // Each used counter adds its steps into a free-running sum. The RAM keeps,
  // per counter, the 32-bit saturating total and the sum it last took, and a
  // sweep adds the difference to the total, one counter a cycle. A read or a
  // write takes the sweep's cycle and flushes its own counter through the
  // same four stages, so a read returns the total with every step before its
  // cycle, and a write keeps the step of its cycle. The used counters are
  // numbered densely as entries, so a sweep visits only them. It lasts ENTRIES
  // cycles when nothing else runs, and at most PERIOD cycles with one access
  // in ACCESS_SPACING, which sizes each counter's sum to its largest step.
  // A counter of single steps keeps its sum as the state of an 8-bit de
  // Bruijn sequence, which costs a few LUTs where an adder costs one cell a
  // bit, and a table in block RAM turns the state back into the sum.
  function automatic int entry_count();
    int count;
    count = 0;
    for (int i = 0; i < COUNTERS; i++)
      count += int'(USED[i]);
    return count;
  endfunction

  localparam int ENTRIES = entry_count();
  localparam int ENTRY_BITS = ENTRIES > 2 ? $clog2(ENTRIES) : 1;
  localparam int PERIOD = ENTRIES + (ENTRIES + ACCESS_SPACING - 2) / (ACCESS_SPACING - 1) + 1;

  function automatic int width_of(input int step_max);
    return $clog2(step_max * PERIOD + 1);
  endfunction

  localparam int SEQUENCE_BITS = 8;
  localparam int PENDING_BITS = width_of((1 << STEP_BITS) - 1) > SEQUENCE_BITS
                              ? width_of((1 << STEP_BITS) - 1) : SEQUENCE_BITS;

  if (width_of(1) > SEQUENCE_BITS) begin : period_check
    $error("counter_bank: a sweep of %0d cycles overruns the %0d-bit sequence", PERIOD, SEQUENCE_BITS);
  end

  typedef logic [(1 << ENTRY_BITS)-1:0][ADDRESS_BITS-1:0] counter_map_t;
  typedef logic [(1 << ADDRESS_BITS)-1:0][ENTRY_BITS-1:0] entry_map_t;
  typedef logic [(1 << ENTRY_BITS)-1:0][PENDING_BITS-1:0] mask_map_t;
  typedef logic [(1 << ENTRY_BITS)-1:0] flag_map_t;
  typedef logic [(1 << (SEQUENCE_BITS - 2))-1:0][4*SEQUENCE_BITS-1:0] position_map_t;

  // Number the used counters
  function automatic counter_map_t counter_map();
    counter_map_t map;
    int           entry;
    map = '0;
    entry = 0;
    for (int i = 0; i < COUNTERS; i++)
      if (USED[i]) begin
        map[entry] = ADDRESS_BITS'(i);
        entry++;
      end
    return map;
  endfunction

  function automatic entry_map_t entry_map();
    entry_map_t map;
    int         entry;
    map = '0;
    entry = 0;
    for (int i = 0; i < COUNTERS; i++)
      if (USED[i]) begin
        map[i] = ENTRY_BITS'(entry);
        entry++;
      end
    return map;
  endfunction

  function automatic flag_map_t sequence_map();
    flag_map_t    map;
    counter_map_t index;
    map = '0;
    index = counter_map();
    for (int entry = 0; entry < ENTRIES; entry++)
      map[entry] = STEP_MAX[index[entry]] == STEP_BITS'(1);
    return map;
  endfunction

  function automatic mask_map_t mask_map();
    mask_map_t    map;
    counter_map_t index;
    flag_map_t    single;
    map = '0;
    index = counter_map();
    single = sequence_map();
    for (int entry = 0; entry < ENTRIES; entry++)
      map[entry] = single[entry] ? PENDING_BITS'((1 << SEQUENCE_BITS) - 1)
                 : PENDING_BITS'((1 << width_of(int'(STEP_MAX[index[entry]]))) - 1);
    return map;
  endfunction

  // Step the sequence, which visits all 256 states from zero
  function automatic logic [SEQUENCE_BITS-1:0] advance(input logic [SEQUENCE_BITS-1:0] state);
    return {state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3] ^ (state[6:0] == '0)};
  endfunction

  // Place four positions in a word, by the state's two low bits
  function automatic position_map_t position_map();
    position_map_t           map;
    logic [SEQUENCE_BITS-1:0] state;
    state = '0;
    for (int position = 0; position < (1 << SEQUENCE_BITS); position++) begin
      map[state[SEQUENCE_BITS-1:2]][SEQUENCE_BITS * state[1:0] +: SEQUENCE_BITS] = SEQUENCE_BITS'(position);
      state = advance(state);
    end
    return map;
  endfunction

  localparam counter_map_t COUNTER_OF = counter_map();
  localparam entry_map_t ENTRY_OF = entry_map();
  localparam flag_map_t SEQUENCE_OF = sequence_map();
  localparam mask_map_t MASK_OF = mask_map();
  localparam position_map_t POSITION_OF = position_map();

  typedef enum logic [1:0] {
    OPERATION_SWEEP,
    OPERATION_READ,
    OPERATION_WRITE
  } operation_t;

  typedef struct packed {
    logic [PENDING_BITS-1:0] taken;
    logic [31:0]             total;
  } entry_t;

  // The sums are selected in two steps of up to 16, one in each of the first
  // two stages, to keep the wide multiplexer off a single cycle.
  localparam int PART_BITS = ENTRY_BITS < 4 ? ENTRY_BITS : 4;
  localparam int PARTS = 1 << (ENTRY_BITS - PART_BITS);
  localparam int PART_INDEX_BITS = ENTRY_BITS > PART_BITS ? ENTRY_BITS - PART_BITS : 1;

  logic [PENDING_BITS-1:0] pending [1 << ENTRY_BITS];
  logic                    written [1 << ENTRY_BITS];
  logic [ENTRY_BITS-1:0]   sweep;

  logic                    read_taken;
  operation_t              chosen_operation;
  logic [ENTRY_BITS-1:0]   chosen_entry;

  logic                    issue_valid;
  operation_t              issue_operation;
  logic [ENTRY_BITS-1:0]   issue_entry;
  logic [(1 << PART_BITS)-1:0] issue_lane;
  logic [31:0]             held_data;

  logic                    fetch_valid;
  operation_t              fetch_operation;
  logic [ENTRY_BITS-1:0]   fetch_entry;
  logic [PENDING_BITS-1:0] part_pending [PARTS];
  logic [PARTS-1:0]        part_written;
  logic [PART_INDEX_BITS-1:0] part_index;
  logic [PENDING_BITS-1:0] fetch_mask;
  logic                    fetch_sequence;
  logic [PENDING_BITS-1:0] fetch_pending;

  logic                    convert_valid;
  operation_t              convert_operation;
  logic [ENTRY_BITS-1:0]   convert_entry;
  logic [PENDING_BITS-1:0] convert_pending;
  logic [4*SEQUENCE_BITS-1:0] convert_word;
  logic [1:0]              convert_quarter;
  logic [SEQUENCE_BITS-1:0] convert_position;
  logic                    convert_written;
  logic [PENDING_BITS-1:0] convert_mask;
  logic                    convert_sequence;

  logic                    update_valid;
  operation_t              update_operation;
  logic [ENTRY_BITS-1:0]   update_entry;
  logic [PENDING_BITS-1:0] update_pending;
  logic [PENDING_BITS-1:0] update_mask;
  entry_t                  update_stored;
  logic                    last_match;
  logic                    older_match;
  logic                    oldest_match;
  logic                    from_last;
  logic                    from_older;
  logic                    from_oldest;
  logic                    from_stored;

  entry_t                  stored;
  entry_t                  base;
  logic [PENDING_BITS-1:0] difference;
  logic [32:0]             sum;
  entry_t                  result;

  logic                    last_valid;
  logic [ENTRY_BITS-1:0]   last_entry;
  entry_t                  last_result;
  logic                    older_valid;
  logic [ENTRY_BITS-1:0]   older_entry;
  entry_t                  older_result;
  entry_t                  oldest_result;

  // Take a read only when no read is on its way, so a caller may hold read
  // until read_valid
  assign read_taken = read && !(issue_valid && issue_operation == OPERATION_READ)
                   && !(fetch_valid && fetch_operation == OPERATION_READ)
                   && !(convert_valid && convert_operation == OPERATION_READ)
                   && !(update_valid && update_operation == OPERATION_READ);

  // Choose the access, or the sweep's entry
  always_comb begin
    chosen_operation = OPERATION_SWEEP;
    chosen_entry = sweep;
    if (write) begin
      chosen_operation = OPERATION_WRITE;
      chosen_entry = ENTRY_OF[write_address];
    end else if (read_taken) begin
      chosen_operation = OPERATION_READ;
      chosen_entry = ENTRY_OF[read_address];
    end
  end

  // Flag written entries and count single steps in the sequence
  for (genvar e = 0; e < ENTRIES; e++) begin : entries_of_map
    localparam int INDEX = int'(COUNTER_OF[e]);

    logic flushed;

    always_ff @(posedge clk) begin
      if (rst)
        flushed <= 1'b0;
      else if (update_valid && update_entry == ENTRY_BITS'(e))
        flushed <= 1'b1;
    end

    assign written[e] = flushed;

    if (SEQUENCE_OF[e]) begin : single_steps
      logic [SEQUENCE_BITS-1:0] state;

      always_ff @(posedge clk) begin
        if (rst)
          state <= '0;
        else if (step[INDEX][0])
          state <= advance(state);
      end

      assign pending[e] = PENDING_BITS'(state);
    end

`ifndef SYNTHESIS
    if (STEP_MAX[INDEX] != '1) begin : limit
      always_ff @(posedge clk) begin
        if (!rst && step[INDEX] > STEP_MAX[INDEX])
          $fatal(1, "counter_bank %m: step %0d above %0d at index %0d", step[INDEX], STEP_MAX[INDEX], INDEX);
      end
    end
`endif
  end

  // Sum the larger steps
  // The sums of up to CHAIN counters share one adder, each with a guard bit
  // above it, because every carry chain costs about four logic cells of its
  // own. The guard bits add rst, which is never set while the sums count, so
  // no carry crosses a guard, and synthesis cannot split the adder at them.
  function automatic int adder_count();
    int count;
    count = 0;
    for (int e = 0; e < ENTRIES; e++)
      count += int'(!SEQUENCE_OF[e]);
    return count;
  endfunction

  localparam int ADDERS = adder_count();
  localparam int CHAIN = 8;
  localparam int CHAINS = (ADDERS + CHAIN - 1) / CHAIN;

  // Entry of the adder-th counter with larger steps
  function automatic int adder_entry(input int adder);
    int count;
    count = 0;
    for (int e = 0; e < ENTRIES; e++)
      if (!SEQUENCE_OF[e]) begin
        if (count == adder)
          return e;
        count++;
      end
    return 0;
  endfunction

  function automatic int adder_width(input int adder);
    return width_of(int'(STEP_MAX[COUNTER_OF[adder_entry(adder)]]));
  endfunction

  function automatic int offset_of(input int adder);
    int offset;
    offset = 0;
    for (int a = adder - adder % CHAIN; a < adder; a++)
      offset += adder_width(a) + 1;
    return offset;
  endfunction

  for (genvar c = 0; c < CHAINS; c++) begin : chains
    localparam int FIRST = c * CHAIN;
    localparam int LAST = FIRST + CHAIN < ADDERS ? FIRST + CHAIN - 1 : ADDERS - 1;
    localparam int BITS = offset_of(LAST) + adder_width(LAST) + 1;

    logic [BITS-1:0] counts;
    logic [BITS-1:0] steps;
    // The guard bits of the sum are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [BITS-1:0] sums;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sums = counts + steps;

    for (genvar a = FIRST; a <= LAST; a++) begin : member
      localparam int ENTRY = adder_entry(a);
      localparam int INDEX = int'(COUNTER_OF[ENTRY]);
      localparam int WIDTH = adder_width(a);
      localparam int OFFSET = offset_of(a);
      localparam int STEP_WIDTH = $clog2(int'(STEP_MAX[INDEX]) + 1);

      logic [WIDTH-1:0] count;

      assign counts[OFFSET +: WIDTH + 1] = {1'b0, count};
      assign steps[OFFSET +: WIDTH + 1] = {rst, WIDTH'(step[INDEX][STEP_WIDTH-1:0])};

      always_ff @(posedge clk) begin
        if (rst)
          count <= '0;
        else
          count <= sums[OFFSET +: WIDTH];
      end

      assign pending[ENTRY] = PENDING_BITS'(count);
    end
  end

  for (genvar e = ENTRIES; e < (1 << ENTRY_BITS); e++) begin : unused
    assign pending[e] = '0;
    assign written[e] = 1'b0;
  end

  // Advance the sweep on every cycle that no access takes
  always_ff @(posedge clk) begin
    if (rst)
      sweep <= '0;
    else if (!read_taken && !write)
      sweep <= (sweep == ENTRY_BITS'(ENTRIES - 1)) ? '0 : sweep + 1'b1;
  end

  // Issue, fetch, convert and update in turn
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
      convert_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      issue_valid <= 1'b1;
      fetch_valid <= issue_valid;
      convert_valid <= fetch_valid;
      update_valid <= convert_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_operation <= chosen_operation;
    issue_entry <= chosen_entry;
    issue_lane <= (1 << PART_BITS)'(1) << chosen_entry[PART_BITS-1:0];
  end

  // Hold the written value until its update, because accesses are at least
  // four cycles apart
  always_ff @(posedge clk) begin
    if (write)
      held_data <= write_data;
  end

  // Select each part's sum by the one-hot lane
  logic [PENDING_BITS-1:0] lane_pending [PARTS];
  logic [PARTS-1:0]        lane_written;

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      lane_pending[part] = '0;
      lane_written[part] = 1'b0;
      for (int lane = 0; lane < (1 << PART_BITS); lane++) begin
        lane_pending[part] = lane_pending[part] | ({PENDING_BITS{issue_lane[lane]}} & pending[(part << PART_BITS) + lane]);
        lane_written[part] = lane_written[part] | (issue_lane[lane] & written[(part << PART_BITS) + lane]);
      end
    end
  end

  assign part_index = PART_INDEX_BITS'(fetch_entry >> PART_BITS);

  // Take the running sums in the issue cycle, one of each part
  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      part_pending[part] <= lane_pending[part];
      part_written[part] <= lane_written[part];
    end
    fetch_operation <= issue_operation;
    fetch_entry <= issue_entry;
    fetch_mask <= MASK_OF[issue_entry];
    fetch_sequence <= SEQUENCE_OF[issue_entry];

    convert_operation <= fetch_operation;
    convert_entry <= fetch_entry;
    convert_pending <= fetch_pending;
    convert_written <= part_written[part_index];
    convert_mask <= fetch_mask;
    convert_sequence <= fetch_sequence;

    update_operation <= convert_operation;
    update_entry <= convert_entry;
    update_pending <= convert_sequence ? PENDING_BITS'(convert_position) : convert_pending;
    update_mask <= convert_mask;
    update_stored <= stored;
    from_last <= last_match;
    from_older <= older_match && !last_match;
    from_oldest <= oldest_match && !last_match && !older_match;
    from_stored <= convert_written && !last_match && !older_match && !oldest_match;
  end

  assign fetch_pending = part_pending[part_index];

  // Look up the position of a sequence state
  // The table is read from the selected sum without a register in between,
  // so the RAM read stays two stages ahead of the add and the forwarding
  // below needs no fourth result. It holds four positions to a word, so
  // synthesis takes the 36-bit form of the block, the one form whose
  // initial contents the netlist testbench's DP16KD model loads.
  (* ram_style = "block" *)
  logic [4*SEQUENCE_BITS-1:0] positions [1 << (SEQUENCE_BITS - 2)];

  initial
    for (int word = 0; word < (1 << (SEQUENCE_BITS - 2)); word++)
      positions[word] = POSITION_OF[word];

  always_ff @(posedge clk) begin
    convert_word <= positions[fetch_pending[SEQUENCE_BITS-1:2]];
    convert_quarter <= fetch_pending[1:0];
  end

  assign convert_position = convert_word[SEQUENCE_BITS * convert_quarter +: SEQUENCE_BITS];

  // Take the entry from the three results still on their way into the RAM,
  // matched a cycle ahead, and choose it by one-hot selects to keep the
  // choice to two LUT levels
  // An entry never written since the reset starts from zero, as its sum does.
  assign last_match = update_valid && update_entry == convert_entry;
  assign older_match = last_valid && last_entry == convert_entry;
  assign oldest_match = older_valid && older_entry == convert_entry;

  assign base = ({$bits(entry_t){from_last}} & last_result) | ({$bits(entry_t){from_older}} & older_result)
              | ({$bits(entry_t){from_oldest}} & oldest_result) | ({$bits(entry_t){from_stored}} & update_stored);

  // A narrow sum wraps at its own width, so its difference is taken there too
  assign difference = (update_pending - base.taken) & update_mask;
  assign sum = {1'b0, base.total} + 33'(difference);
  assign result.taken = update_pending;
  assign result.total = update_operation == OPERATION_WRITE ? held_data
                      : sum[32] ? '1 : sum[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      last_valid <= update_valid;
      older_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_entry <= update_entry;
    last_result <= result;
    older_entry <= last_entry;
    older_result <= last_result;
    oldest_result <= older_result;
  end

  // Answer a read with its flushed total, and a write once it is stored
  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= update_valid && update_operation != OPERATION_SWEEP;
  end

  always_ff @(posedge clk) begin
    read_data <= result.total;
  end

  // Keep the entries in one RAM, written a cycle after the add
  // A read that meets a write of the same entry is replaced by the forwarded
  // result above, so the RAM needs no collision logic of its own.
  (* no_rw_check *)
  entry_t entries [1 << ENTRY_BITS];

  always_ff @(posedge clk) begin
    if (last_valid)
      entries[last_entry] <= last_result;
  end

  always_ff @(posedge clk) begin
    stored <= entries[fetch_entry];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && read && write)
      $fatal(1, "counter_bank %m: read and write in one cycle");
  end
`endif

endmodule
