// Event counters in block RAM

module counter_bank #(
  parameter int                  COUNTERS = 40,
  parameter int                  STEP_BITS = 5,
  parameter int                  PENDING_BITS = 11,
  parameter logic [COUNTERS-1:0] USED = '1,
  parameter logic [COUNTERS-1:0] SINGLE = '0,
  parameter int                  SINGLE_BITS = PENDING_BITS,
  localparam int                 ADDRESS_BITS = COUNTERS > 2 ? $clog2(COUNTERS) : 1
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

  // Each used counter adds its steps into a free-running sum of PENDING_BITS.
  // The RAM keeps, per index, the 32-bit saturating total and the sum it last
  // took, and a sweep adds the difference to the total, one index a cycle. A
  // read or a write takes the sweep's cycle and flushes its own index through
  // the same three stages, so a read returns the total with every step before
  // its cycle, and a write keeps the step of its cycle. A sweep takes COUNTERS
  // cycles when nothing else runs, and PENDING_BITS must hold the largest step
  // sum over a sweep stretched by the accesses. Indices in SINGLE step by at
  // most one a cycle and sum in SINGLE_BITS.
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
  localparam int PART_BITS = ADDRESS_BITS < 4 ? ADDRESS_BITS : 4;
  localparam int PARTS = 1 << (ADDRESS_BITS - PART_BITS);
  localparam int PART_INDEX_BITS = ADDRESS_BITS > PART_BITS ? ADDRESS_BITS - PART_BITS : 1;

  logic [PENDING_BITS-1:0] pending [1 << ADDRESS_BITS];
  logic                    written [1 << ADDRESS_BITS];
  logic [ADDRESS_BITS-1:0] sweep;

  logic                    read_taken;
  logic                    chosen;
  operation_t              chosen_operation;
  logic [ADDRESS_BITS-1:0] chosen_address;

  logic                    issue_valid;
  operation_t              issue_operation;
  logic [ADDRESS_BITS-1:0] issue_address;
  logic [31:0]             issue_data;

  logic                    fetch_valid;
  operation_t              fetch_operation;
  logic [ADDRESS_BITS-1:0] fetch_address;
  logic [PENDING_BITS-1:0] part_pending [PARTS];
  logic [PARTS-1:0]        part_written;
  logic [PART_INDEX_BITS-1:0] part_index;
  logic                    fetch_single;
  logic [31:0]             fetch_data;

  logic                    update_valid;
  operation_t              update_operation;
  logic [ADDRESS_BITS-1:0] update_address;
  logic [PENDING_BITS-1:0] update_pending;
  logic                    update_written;
  logic                    update_single;
  logic [31:0]             update_data;
  entry_t                  update_entry;
  logic                    from_last;
  logic                    from_older;
  logic                    from_oldest;

  entry_t                  stored;
  entry_t                  base;
  logic [PENDING_BITS-1:0] difference;
  logic [32:0]             sum;
  entry_t                  result;

  logic                    last_valid;
  logic [ADDRESS_BITS-1:0] last_address;
  entry_t                  last_result;
  logic                    older_valid;
  logic [ADDRESS_BITS-1:0] older_address;
  entry_t                  older_result;
  entry_t                  oldest_result;

  // Take a read only when no read is on its way, so a caller may hold read
  // until read_valid
  assign read_taken = read && !(issue_valid && issue_operation == OPERATION_READ)
                   && !(fetch_valid && fetch_operation == OPERATION_READ)
                   && !(update_valid && update_operation == OPERATION_READ);

  // Choose the access, or the sweep's index when it is used
  always_comb begin
    chosen_operation = OPERATION_SWEEP;
    chosen_address = sweep;
    chosen = USED[sweep];
    if (write) begin
      chosen_operation = OPERATION_WRITE;
      chosen_address = write_address;
      chosen = 1'b1;
    end else if (read_taken) begin
      chosen_operation = OPERATION_READ;
      chosen_address = read_address;
      chosen = 1'b1;
    end
  end

  // Sum the steps of every used counter
  for (genvar i = 0; i < (1 << ADDRESS_BITS); i++) begin : gather
    localparam bit IN_USE = i < COUNTERS ? USED[i % COUNTERS] : 1'b0;

    if (IN_USE) begin : used
      localparam int WIDTH = SINGLE[i % COUNTERS] ? SINGLE_BITS : PENDING_BITS;

      logic [WIDTH-1:0] count;
      logic             flushed;

      always_ff @(posedge clk) begin
        if (rst)
          count <= '0;
        else
          count <= count + WIDTH'(step[i % COUNTERS]);
      end

      always_ff @(posedge clk) begin
        if (rst)
          flushed <= 1'b0;
        else if (update_valid && update_address == ADDRESS_BITS'(i))
          flushed <= 1'b1;
      end

      assign pending[i] = PENDING_BITS'(count);
      assign written[i] = flushed;

`ifndef SYNTHESIS
      always_ff @(posedge clk) begin
        if (!rst && SINGLE[i % COUNTERS] && step[i % COUNTERS] > STEP_BITS'(1))
          $fatal(1, "counter_bank %m: step %0d at single-step index %0d", step[i], i);
      end
`endif
    end else begin : unused
      assign pending[i] = '0;
      assign written[i] = 1'b0;
    end
  end

  // Advance the sweep on every cycle that no access takes
  always_ff @(posedge clk) begin
    if (rst)
      sweep <= '0;
    else if (!read_taken && !write)
      sweep <= (sweep == ADDRESS_BITS'(COUNTERS - 1)) ? '0 : sweep + 1'b1;
  end

  // Issue, fetch and update in turn
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      issue_valid <= chosen;
      fetch_valid <= issue_valid;
      update_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_operation <= chosen_operation;
    issue_address <= chosen_address;
    issue_data <= write_data;
  end

  assign part_index = PART_INDEX_BITS'(fetch_address >> PART_BITS);

  // Take the running sums in the issue cycle, one of each part
  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      part_pending[part] <= pending[(part << PART_BITS) + int'(issue_address[PART_BITS-1:0])];
      part_written[part] <= written[(part << PART_BITS) + int'(issue_address[PART_BITS-1:0])];
    end
    fetch_operation <= issue_operation;
    fetch_address <= issue_address;
    fetch_single <= SINGLE[issue_address];
    fetch_data <= issue_data;

    update_operation <= fetch_operation;
    update_address <= fetch_address;
    update_pending <= part_pending[part_index];
    update_written <= part_written[part_index];
    update_single <= fetch_single;
    update_data <= fetch_data;
    update_entry <= stored;
    from_last <= update_valid && update_address == fetch_address;
    from_older <= last_valid && last_address == fetch_address;
    from_oldest <= older_valid && older_address == fetch_address;
  end

  // Take the entry from the three results still on their way into the RAM,
  // matched a cycle ahead
  // An index never written since the reset starts from zero, as its sum does.
  always_comb begin
    if (from_last)
      base = last_result;
    else if (from_older)
      base = older_result;
    else if (from_oldest)
      base = oldest_result;
    else if (update_written)
      base = update_entry;
    else
      base = '0;
  end

  // A narrow sum wraps at SINGLE_BITS, so its difference is taken there too
  always_comb begin
    difference = update_pending - base.taken;
    if (update_single)
      difference = difference & PENDING_BITS'((1 << SINGLE_BITS) - 1);
  end
  assign sum = {1'b0, base.total} + 33'(difference);
  assign result.taken = update_pending;
  assign result.total = update_operation == OPERATION_WRITE ? update_data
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
    last_address <= update_address;
    last_result <= result;
    older_address <= last_address;
    older_result <= last_result;
    oldest_result <= older_result;
  end

  // Answer the read with its flushed total
  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= update_valid && update_operation == OPERATION_READ;
  end

  always_ff @(posedge clk) begin
    read_data <= result.total;
  end

  // Keep the entries in one RAM, written a cycle after the add
  // A read that meets a write of the same index is replaced by the forwarded
  // result above, so the RAM needs no collision logic of its own.
  (* no_rw_check *)
  entry_t entries [1 << ADDRESS_BITS];

  always_ff @(posedge clk) begin
    if (last_valid)
      entries[last_address] <= last_result;
  end

  always_ff @(posedge clk) begin
    stored <= entries[issue_address];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && read && write)
      $fatal(1, "counter_bank %m: read and write in one cycle");
  end
`endif

endmodule
