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

  logic [PENDING_BITS-1:0] pending [COUNTERS];
  logic [COUNTERS-1:0]     written;
  logic [ADDRESS_BITS-1:0] sweep;

  logic                    read_taken;
  logic                    issue;
  operation_t              issue_operation;
  logic [ADDRESS_BITS-1:0] issue_address;

  logic                    fetch_valid;
  operation_t              fetch_operation;
  logic [ADDRESS_BITS-1:0] fetch_address;
  logic [PENDING_BITS-1:0] fetch_pending;
  logic                    fetch_written;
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

  // Take a read only when no read is on its way, so a caller may hold read
  // until read_valid
  assign read_taken = read && !(fetch_valid && fetch_operation == OPERATION_READ)
                   && !(update_valid && update_operation == OPERATION_READ);

  // Choose the access, or the sweep's index when it is used
  always_comb begin
    issue_operation = OPERATION_SWEEP;
    issue_address = sweep;
    issue = USED[sweep];
    if (write) begin
      issue_operation = OPERATION_WRITE;
      issue_address = write_address;
      issue = 1'b1;
    end else if (read_taken) begin
      issue_operation = OPERATION_READ;
      issue_address = read_address;
      issue = 1'b1;
    end
  end

  // Sum the steps of every used counter
  for (genvar i = 0; i < COUNTERS; i++) begin : gather
    if (USED[i]) begin : used
      localparam int WIDTH = SINGLE[i] ? SINGLE_BITS : PENDING_BITS;

      logic [WIDTH-1:0] count;
      logic             flushed;

      always_ff @(posedge clk) begin
        if (rst)
          count <= '0;
        else
          count <= count + WIDTH'(step[i]);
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
        if (!rst && SINGLE[i] && step[i] > STEP_BITS'(1))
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

  // Fetch the running sum while the RAM reads the entry
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
      update_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_operation <= issue_operation;
    fetch_address <= issue_address;
    fetch_pending <= pending[issue_address];
    fetch_written <= written[issue_address];
    fetch_single <= SINGLE[issue_address];
    fetch_data <= write_data;

    update_operation <= fetch_operation;
    update_address <= fetch_address;
    update_pending <= fetch_pending;
    update_written <= fetch_written;
    update_single <= fetch_single;
    update_data <= fetch_data;
    update_entry <= stored;
  end

  // Take the entry from the two results still on their way into the RAM
  // An index never written since the reset starts from zero, as its sum does.
  always_comb begin
    if (last_valid && last_address == update_address)
      base = last_result;
    else if (older_valid && older_address == update_address)
      base = older_result;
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

  // Keep the entries in one RAM
  // A read that meets a write of the same index is replaced by the forwarded
  // result above, so the RAM needs no collision logic of its own.
  (* no_rw_check *)
  entry_t entries [1 << ADDRESS_BITS];

  always_ff @(posedge clk) begin
    if (update_valid)
      entries[update_address] <= result;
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
