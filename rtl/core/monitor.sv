// Monitor counters

module monitor
  import readout_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     bx_clk,
  input  logic                     bx_rst,
  input  logic                     snapshot_command,

  input  logic                     access_valid,
  input  logic                     access_write,
  input  logic [3:0]               access_index,
  // Bit 12 stands for every written bit above bit 11.
  input  logic [12:0]              access_data,
  // Written 1 to MON_SNAPSHOT, decoded with access_valid
  input  logic                     snapshot_write,
  output logic                     access_done,
  output logic [31:0]              access_result,

  input  logic                     bx_record,
  input  logic [LINKS-1:0][4:0]    sp_step,
  input  logic [4:0]               event_step,
  input  logic [SLOTS-1:0]         ev_taken,
  input  logic [SLOTS-1:0][11:0]   ev_bxid,
  input  logic [SLOTS-1:0]         event_pulse,
  input  logic [SLOTS-1:0]         cluster_pulse,
  input  logic [SLOTS-1:0]         second_cluster_pulse
);

  localparam logic [11:0] LAST_BXID = 12'(ORBIT_BX - 1);
  localparam int QUEUE_LOG2 = 5;

  localparam logic [3:0] INDEX_SNAPSHOTS = 4'h1;
  localparam logic [3:0] INDEX_INTERVAL = 4'h2;
  localparam logic [3:0] INDEX_SPS = 4'h3;
  localparam logic [3:0] INDEX_CLUSTERS = 4'h4;
  localparam logic [3:0] INDEX_EVENTS = 4'h5;
  localparam logic [3:0] INDEX_BX_ADDR = 4'h8;
  localparam logic [3:0] INDEX_BX_DATA = 4'h9;

  typedef struct packed {
    logic        tag;
    logic [31:0] count;
  } entry_t;

  function automatic logic [31:0] saturated(input logic [31:0] total, input logic [31:0] step);
    logic [32:0] sum;
    sum = {1'b0, total} + {1'b0, step};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // Bring the snapshot command into the core
  logic command_pulse;

  pulse_sync snapshot_sync (
    .src_clk  (bx_clk),
    .src_rst  (bx_rst),
    .src_pulse(snapshot_command),
    .dst_clk  (clk),
    .dst_rst  (rst),
    .dst_pulse(command_pulse)
  );

  // Clear state of the per-BX banks
  // After a reset both banks are cleared before anything is counted. After a
  // snapshot the new counting bank is swept, and the next snapshot waits for
  // the sweep, so a bank is always whole when it becomes the read bank.
  logic        initializing;
  logic        sweeping;
  logic [11:0] clear_address;
  logic        counting;
  logic [1:0]  bank_tag;

  logic        snapshot_wanted;
  logic        snapshot_pending;
  logic        take;

  assign snapshot_wanted = command_pulse || snapshot_write || snapshot_pending;
  assign take = snapshot_wanted && !initializing && !sweeping;

  always_ff @(posedge clk) begin
    if (rst)
      snapshot_pending <= 1'b0;
    else
      snapshot_pending <= snapshot_wanted && !take;
  end

  // Keep the BXIDs and cluster counts of each slot's events in order
  logic [SLOTS-1:0]                 queue_ready;
  logic [SLOTS-1:0][11:0]           head_bxid;
  logic [SLOTS-1:0][9:0]            head_count;
  logic [SLOTS-1:0]                 queue_pop;

  // Step a queue position through the 31 states of a 5-bit LFSR, which
  // takes a LUT a bit where a binary count would take a carry chain
  function automatic logic [QUEUE_LOG2-1:0] next_position(input logic [QUEUE_LOG2-1:0] position);
    return {position[3:0], position[4] ^ position[2]};
  endfunction

  // Sum every slot's clusters in one adder with a guard bit above each
  // slot, as the counter bank does, to share one carry chain
  logic [SLOTS-1:0][9:0]  clusters;
  logic [SLOTS-1:0][10:0] cluster_values;
  logic [SLOTS-1:0][10:0] cluster_steps;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOTS-1:0][10:0] cluster_sums;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      cluster_values[k] = {1'b0, clusters[k]};
      cluster_steps[k] = {rst, 8'd0, 2'(cluster_pulse[k]) + 2'(second_cluster_pulse[k])};
    end
  end

  assign cluster_sums = cluster_values + cluster_steps;

  for (genvar k = 0; k < SLOTS; k++) begin : queues
    logic [9:0]            counts [1 << QUEUE_LOG2];
    logic [QUEUE_LOG2-1:0] tail;
    logic [QUEUE_LOG2-1:0] finished;
    logic [QUEUE_LOG2-1:0] head;

    always_ff @(posedge clk) begin
      if (event_pulse[k])
        counts[finished] <= cluster_sums[k][9:0];
    end

    // Keep the BXIDs in block RAM and read the head a cycle ahead
    // The head moves only in the slot's own turn, once in eight cycles, so
    // the read is never stale. An event finishes at least a cycle after it
    // is taken, so its entry is not read in the cycle it is written and the
    // RAM needs no collision logic.
    (* ram_style = "block", no_rw_check *)
    logic [11:0] bxids [1 << QUEUE_LOG2];

    always_ff @(posedge clk) begin
      if (ev_taken[k])
        bxids[tail] <= ev_bxid[k];
    end

    always_ff @(posedge clk) begin
      head_bxid[k] <= bxids[head];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        tail <= QUEUE_LOG2'(1);
        finished <= QUEUE_LOG2'(1);
        head <= QUEUE_LOG2'(1);
        clusters[k] <= '0;
      end else begin
        if (ev_taken[k])
          tail <= next_position(tail);
        if (event_pulse[k])
          finished <= next_position(finished);
        if (queue_pop[k])
          head <= next_position(head);
        clusters[k] <= event_pulse[k] ? '0 : cluster_sums[k][9:0];
      end
    end

    assign queue_ready[k] = head != finished;
    assign head_count[k] = counts[head];

`ifndef SYNTHESIS
    int held;
    bit taking;

    // Check the finish order only once the slot takes events, because the
    // register block's testbench pulses the slots' events alone
    always_ff @(posedge clk) begin
      if (rst) begin
        held <= 0;
        taking <= 1'b0;
      end else begin
        held <= held + int'(ev_taken[k]) - int'(queue_pop[k]);
        taking <= taking || ev_taken[k];
      end
      if (!rst && ev_taken[k] && held == (1 << QUEUE_LOG2) - 1)
        $fatal(1, "monitor %m: event queue of slot %0d overflows", k);
      if (!rst && taking && event_pulse[k] && finished == tail)
        $fatal(1, "monitor %m: slot %0d finishes an event no later than it takes it", k);
    end
`endif
  end

  // Visit one slot a cycle and take its oldest finished event
  logic             update_held;
  logic [11:0]      update_bxid;
  logic [9:0]       update_count;
  logic             update_taken;
  logic [SLOTS-1:0] turn;

  assign update_taken = update_held && !take;
  assign queue_pop = turn & queue_ready & {SLOTS{!update_held || update_taken}};

  always_ff @(posedge clk) begin
    if (rst) begin
      update_held <= 1'b0;
      turn <= SLOTS'(1);
    end else begin
      turn <= {turn[SLOTS-2:0], turn[SLOTS-1]};
      if (queue_pop != '0)
        update_held <= 1'b1;
      else if (update_taken)
        update_held <= 1'b0;
    end
  end

  // Select the visited slot's head by its one-hot turn
  logic [11:0] turn_bxid;
  logic [9:0]  turn_count;

  always_comb begin
    turn_bxid = '0;
    turn_count = '0;
    for (int k = 0; k < SLOTS; k++) begin
      turn_bxid = turn_bxid | ({12{turn[k]}} & head_bxid[k]);
      turn_count = turn_count | ({10{turn[k]}} & head_count[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop != '0) begin
      update_bxid <= turn_bxid;
      update_count <= turn_count;
    end
  end

  // Issue one operation on the counting bank: an update, else a sweep step
  logic        update_ready;
  logic        issue_update;
  logic        issue_sweep;
  logic        issue;
  logic [11:0] issue_address;

  assign update_ready = update_held && !initializing && update_count != '0;
  assign issue_update = update_ready && !take;
  assign issue_sweep = sweeping && !update_taken;
  assign issue = issue_update || issue_sweep;

  // Address the RAM without the snapshot take, which is a long path into
  // every bank block. A take issues nothing in its cycle, because it needs
  // the sweep to be over, so the read it addresses is never used.
  assign issue_address = update_ready ? update_bxid : clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      initializing <= 1'b1;
      sweeping <= 1'b0;
      clear_address <= '0;
      counting <= 1'b0;
      bank_tag <= '0;
    end else if (take) begin
      sweeping <= 1'b1;
      clear_address <= '0;
      counting <= !counting;
      bank_tag[!counting] <= !bank_tag[!counting];
    end else if (initializing || issue_sweep) begin
      clear_address <= clear_address == LAST_BXID ? '0 : clear_address + 1'b1;
      if (clear_address == LAST_BXID) begin
        initializing <= 1'b0;
        sweeping <= 1'b0;
      end
    end
  end

  // Read and add in three stages, and write back a cycle later
  logic        fetch_valid;
  logic        fetch_update;
  logic        fetch_bank;
  logic [11:0] fetch_address;
  logic [9:0]  fetch_count;

  logic        add_valid;
  logic        add_update;
  logic        add_bank;
  logic [11:0] add_address;
  logic [9:0]  add_count;
  entry_t [1:0] fetched;
  logic        from_last;
  logic        from_older;
  logic        from_oldest;

  entry_t [1:0] bank_data;
  entry_t      previous;
  logic [31:0] kept;
  entry_t      result;

  logic        last_valid;
  logic        last_bank;
  logic [11:0] last_address;
  entry_t      last_result;
  logic        older_valid;
  logic        older_bank;
  logic [11:0] older_address;
  entry_t      older_result;
  entry_t      oldest_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      add_valid <= 1'b0;
      last_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
      add_valid <= fetch_valid;
      last_valid <= add_valid;
      older_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_update <= issue_update;
    fetch_bank <= counting;
    fetch_address <= issue_address;
    fetch_count <= update_count;

    add_update <= fetch_update;
    add_bank <= fetch_bank;
    add_address <= fetch_address;
    add_count <= fetch_count;
    fetched <= bank_data;
    from_last <= add_valid && add_bank == fetch_bank && add_address == fetch_address;
    from_older <= last_valid && last_bank == fetch_bank && last_address == fetch_address;
    from_oldest <= older_valid && older_bank == fetch_bank && older_address == fetch_address;

    last_bank <= add_bank;
    last_address <= add_address;
    last_result <= rst || initializing ? '0 : result;
    older_bank <= last_bank;
    older_address <= last_address;
    older_result <= last_result;
    oldest_result <= older_result;
  end

  // Take the entry from the three results still on their way into the RAM,
  // matched a cycle ahead
  always_comb begin
    if (from_last)
      previous = last_result;
    else if (from_older)
      previous = older_result;
    else if (from_oldest)
      previous = oldest_result;
    else
      previous = fetched[add_bank];
  end

  // An entry with the other tag is left over from two intervals ago and counts as zero
  assign kept = previous.tag == bank_tag[add_bank] ? previous.count : '0;
  assign result.tag = bank_tag[add_bank];
  assign result.count = add_update ? saturated(kept, 32'(add_count)) : kept;

  // Serve MON_BX_DATA from the read bank once no earlier update is on its way there
  logic        bx_read_waiting;
  logic        bx_read_issue;
  logic        bx_read_fetch;
  logic        bx_read_bank;
  logic [11:0] bx_address;

  assign bx_read_issue = bx_read_waiting && !initializing
                      && !(fetch_valid && fetch_bank != counting)
                      && !(add_valid && add_bank != counting)
                      && !(last_valid && last_bank != counting);

  // Hold both banks of per-BX counts
  logic [1:0]       bank_write;
  logic [11:0]      bank_write_address;
  entry_t           bank_write_entry;
  logic [1:0][11:0] bank_read_address;

  always_comb begin
    bank_write_address = initializing ? clear_address : last_address;
    bank_write_entry = last_result;
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = initializing || (last_valid && last_bank == 1'(b));
      bank_read_address[b] = counting == 1'(b) ? issue_address : bx_address;
    end
  end

  // Build each bank from slices of at most nine bits, each two blocks of
  // 2048 x 9 deep. A single memory of 33-bit entries would take seven blocks
  // of 512 x 36, one block fewer, with a seven-way select on every bit.
  localparam int SLICE_BITS = 9;
  localparam int SLICES = ($bits(entry_t) + SLICE_BITS - 1) / SLICE_BITS;

  for (genvar b = 0; b < 2; b++) begin : banks
    logic [$bits(entry_t)-1:0] write_word;
    logic [$bits(entry_t)-1:0] read_word;

    assign write_word = bank_write_entry;

    for (genvar s = 0; s < SLICES; s++) begin : slices
      localparam int WIDTH = s < SLICES - 1 ? SLICE_BITS : $bits(entry_t) - SLICE_BITS * (SLICES - 1);

      // A read that meets a write of the same entry is replaced by the
      // forwarded result, so the RAM needs no collision logic of its own.
      (* no_rw_check *)
      logic [WIDTH-1:0] memory [ORBIT_BX];

      always_ff @(posedge clk) begin
        if (bank_write[b])
          memory[bank_write_address] <= write_word[SLICE_BITS*s +: WIDTH];
      end

      always_ff @(posedge clk) begin
        read_word[SLICE_BITS*s +: WIDTH] <= memory[bank_read_address[b]];
      end
    end

    assign bank_data[b] = entry_t'(read_word);
  end

  // Count the running interval, which starts when the banks are clear
  logic [31:0] step_bx;
  logic [31:0] step_sps;
  logic [31:0] step_clusters;
  logic [31:0] step_events;

  always_comb begin
    step_bx = initializing ? '0 : 32'(bx_record);
    step_sps = '0;
    for (int l = 0; l < LINKS; l++)
      step_sps = step_sps + 32'(sp_step[l]);
    if (initializing)
      step_sps = '0;
    step_clusters = update_taken && !initializing ? 32'(update_count) : '0;
    step_events = initializing ? '0 : 32'(event_step);
  end

  // Hold the BX count and the snapshot count at all ones
  // Both step by one at most, so the carry out of bit 31 disables the
  // register instead of a saturating select on every bit.
  logic        restart;
  logic [31:0] running_bx;
  logic [32:0] next_bx;
  logic [31:0] interval_bx;
  logic [31:0] snapshots;
  logic [32:0] next_snapshots;

  assign restart = rst || take;
  assign next_bx = {1'b0, running_bx} + 33'(step_bx);
  assign next_snapshots = {1'b0, snapshots} + 33'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      interval_bx <= '0;
      snapshots <= '0;
    end else if (take) begin
      interval_bx <= running_bx;
      if (!next_snapshots[32])
        snapshots <= next_snapshots[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (restart)
      running_bx[31:1] <= '0;
    else if (!next_bx[32])
      running_bx[31:1] <= next_bx[31:1];
  end

  always_ff @(posedge clk) begin
    if (rst)
      running_bx[0] <= 1'b0;
    else if (take)
      running_bx[0] <= step_bx[0];
    else if (!next_bx[32])
      running_bx[0] <= next_bx[0];
  end

  // Flag the SP, cluster and event counts once they carry out of bit 31
  // A flagged count reads as all ones. Its own bits may wrap, because
  // nothing reads them while the flag is set.
  logic [31:0] running_sps;
  logic [31:0] running_clusters;
  logic [31:0] running_events;
  logic [32:0] next_sps;
  logic [32:0] next_clusters;
  logic [32:0] next_events;
  logic [2:0]  running_full;

  logic [31:0] interval_sps;
  logic [31:0] interval_clusters;
  logic [31:0] interval_events;
  logic [2:0]  interval_full;

  assign next_sps = {1'b0, running_sps} + {1'b0, step_sps};
  assign next_clusters = {1'b0, running_clusters} + {1'b0, step_clusters};
  assign next_events = {1'b0, running_events} + {1'b0, step_events};

  // Copy the interval at a snapshot
  always_ff @(posedge clk) begin
    if (rst) begin
      interval_sps <= '0;
      interval_clusters <= '0;
      interval_events <= '0;
      interval_full <= '0;
    end else if (take) begin
      interval_sps <= running_sps;
      interval_clusters <= running_clusters;
      interval_events <= running_events;
      interval_full <= running_full;
    end
  end

  // Start the next interval with this cycle's updates
  // The bits above each step are cleared through the reset input of their
  // flip-flops, so only the low bits take a select.
  always_ff @(posedge clk) begin
    if (restart) begin
      running_sps[31:7] <= '0;
      running_clusters[31:10] <= '0;
      running_events[31:5] <= '0;
      running_full <= '0;
    end else begin
      running_sps[31:7] <= next_sps[31:7];
      running_clusters[31:10] <= next_clusters[31:10];
      running_events[31:5] <= next_events[31:5];
      running_full <= running_full | {next_events[32], next_clusters[32], next_sps[32]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running_sps[6:0] <= '0;
      running_clusters[9:0] <= '0;
      running_events[4:0] <= '0;
    end else if (take) begin
      running_sps[6:0] <= step_sps[6:0];
      running_clusters[9:0] <= step_clusters[9:0];
      running_events[4:0] <= step_events[4:0];
    end else begin
      running_sps[6:0] <= next_sps[6:0];
      running_clusters[9:0] <= next_clusters[9:0];
      running_events[4:0] <= next_events[4:0];
    end
  end

  // Answer register accesses
  always_ff @(posedge clk) begin
    if (rst) begin
      bx_read_waiting <= 1'b0;
      bx_read_fetch <= 1'b0;
      bx_address <= '0;
    end else begin
      bx_read_fetch <= bx_read_issue;
      if (access_valid && !access_write && access_index == INDEX_BX_DATA)
        bx_read_waiting <= 1'b1;
      else if (bx_read_issue || (bx_read_waiting && initializing))
        bx_read_waiting <= 1'b0;
      if (access_valid && access_write && access_index == INDEX_BX_ADDR)
        bx_address <= access_data > 13'(LAST_BXID) ? '0 : access_data[11:0];
      else if (bx_read_waiting && (bx_read_issue || initializing))
        bx_address <= bx_address == LAST_BXID ? '0 : bx_address + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bx_read_issue)
      bx_read_bank <= !counting;
  end

  logic        plain_done;
  logic [31:0] plain_result;
  logic        blank_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      plain_done <= 1'b0;
      blank_done <= 1'b0;
    end else begin
      plain_done <= access_valid && (access_write || access_index != INDEX_BX_DATA);
      blank_done <= bx_read_waiting && initializing;
    end
  end

  // Set a flagged count to all ones in the set term of the result register
  logic full_read;

  always_comb begin
    case (access_index)
      INDEX_SPS:      full_read = interval_full[0];
      INDEX_CLUSTERS: full_read = interval_full[1];
      INDEX_EVENTS:   full_read = interval_full[2];
      default:        full_read = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (full_read) begin
      plain_result <= '1;
    end else begin
      case (access_index)
        INDEX_SNAPSHOTS: plain_result <= snapshots;
        INDEX_INTERVAL:  plain_result <= interval_bx;
        INDEX_SPS:       plain_result <= interval_sps;
        INDEX_CLUSTERS:  plain_result <= interval_clusters;
        INDEX_EVENTS:    plain_result <= interval_events;
        INDEX_BX_ADDR:   plain_result <= 32'(bx_address);
        default:         plain_result <= '0;
      endcase
    end
  end

  // Answer from the registered RAM outputs, because the RAM output is slow
  logic bx_read_done;

  always_ff @(posedge clk) begin
    if (rst)
      bx_read_done <= 1'b0;
    else
      bx_read_done <= bx_read_fetch;
  end

  assign access_done = plain_done || blank_done || bx_read_done;

  // Answer zero to a write and between answers, so the answers can be ORed
  logic plain_read_done;

  always_ff @(posedge clk) begin
    if (rst)
      plain_read_done <= 1'b0;
    else
      plain_read_done <= access_valid && !access_write && access_index != INDEX_BX_DATA;
  end

  assign access_result = ({32{bx_read_done && !bx_read_bank}} & fetched[0].count)
                       | ({32{bx_read_done && bx_read_bank}} & fetched[1].count)
                       | ({32{plain_read_done}} & plain_result);

endmodule
