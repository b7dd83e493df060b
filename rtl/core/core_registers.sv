// Core register block

module core_registers
  import readout_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   bx_clk,
  input  logic                   bx_rst,
  input  logic                   counter_snapshot,

  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [15:0]            reg_address,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_done,
  output logic [2:0]             reg_status,
  output logic [31:0]            reg_rdata,

  output logic [CHIPS-1:0]       flip,
  output logic [15:0]            stall_limit,
  output logic [15:0]            insert_limit,

  input  logic [15:0]            link_state,
  // The aligner's steps at the indices formed here are zero and not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0][4:0]      counter_step,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLOTS-1:0][4:0]  slot_queue_depth,
  input  logic                   bx_record,

  input  logic [LINKS-1:0]       code_error_pulse,
  input  logic [LINKS-1:0]       disparity_error_pulse,
  input  logic [LINKS-1:0]       align_error_pulse,

  input  logic [SLOTS-1:0]       ev_valid,
  input  logic [SLOTS-1:0]       ev_ready,
  input  logic [SLOTS-1:0][11:0] ev_bxid,
  input  logic [SLOTS-1:0][7:0]  sp_hitmap,
  input  logic [SLOTS-1:0]       slot_busy,
  input  logic [SLOTS-1:0]       event_pulse,
  input  logic [SLOTS-1:0]       cluster_pulse,
  input  logic [SLOTS-1:0]       second_cluster_pulse,
  input  logic [SLOTS-1:0]       evict_pulse,
  input  logic [SLOTS-1:0]       split_pulse,
  input  logic [SLOTS-1:0]       skip_pulse
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd2;
  localparam logic [2:0] STATUS_READ_ONLY = 3'd3;

  // counter step map
  localparam int INDEX_EVICTIONS = 'h06;
  localparam int INDEX_EVENTS_CLOSED = 'h07;
  localparam int LINK_BASE = 'h10;
  localparam int LINK_STRIDE = 16;
  localparam int LINK_COUNTERS = 14;
  localparam int LINK_CODE_ERRORS = 0;
  localparam int LINK_DISPARITY_ERRORS = 1;
  localparam int LINK_ALIGN_ERRORS = 2;
  localparam int LINK_LATE_HITS = 3;
  localparam int LINK_SP_WORDS = 10;
  localparam int SLOT_BASE = 'h80;
  localparam int SLOT_STRIDE = 8;
  localparam int SLOT_EVENTS = 0;
  localparam int SLOT_CLUSTERS = 1;
  localparam int SLOT_EVICTIONS = 2;
  localparam int SLOT_SKIPPED = 3;
  localparam int SLOT_BUSY = 4;
  localparam int SLOT_QUEUE_MAX = 5;
  localparam int SLOT_SPLITS = 6;
  localparam int SLOT_LOST = 7;

  function automatic logic [255:0] bank_counters();
    logic [255:0] used;
    used = '0;
    for (int i = 'h04; i <= 'h09; i++)
      used[i] = 1'b1;
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < LINK_COUNTERS; k++)
        used[LINK_BASE + LINK_STRIDE * l + k] = 1'b1;
    for (int k = 0; k < SLOTS; k++)
      for (int j = 0; j < SLOT_STRIDE; j++)
        if (j != SLOT_QUEUE_MAX)
          used[SLOT_BASE + SLOT_STRIDE * k + j] = 1'b1;
    return used;
  endfunction

  function automatic logic [255:0] own_counters();
    logic [255:0] own;
    own = '0;
    own[INDEX_EVICTIONS] = 1'b1;
    for (int l = 0; l < LINKS; l++)
      for (int k = LINK_CODE_ERRORS; k <= LINK_ALIGN_ERRORS; k++)
        own[LINK_BASE + LINK_STRIDE * l + k] = 1'b1;
    for (int k = 0; k < SLOTS; k++)
      for (int j = 0; j < SLOT_STRIDE; j++)
        if (j != SLOT_QUEUE_MAX)
          own[SLOT_BASE + SLOT_STRIDE * k + j] = 1'b1;
    return own;
  endfunction

  // Largest step of each counter in one cycle
  function automatic logic [255:0][4:0] step_limits();
    logic [255:0][4:0] limit;
    limit = '0;
    for (int i = 'h04; i <= 'h09; i++)
      limit[i] = 5'd1;
    limit['h04] = 5'd31;
    limit['h05] = 5'd31;
    limit[INDEX_EVICTIONS] = 5'(SLOTS);
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < LINK_COUNTERS; k++)
        limit[LINK_BASE + LINK_STRIDE * l + k] = k == LINK_LATE_HITS ? 5'd31 : 5'd1;
    for (int k = 0; k < SLOTS; k++)
      for (int j = 0; j < SLOT_STRIDE; j++)
        if (j != SLOT_QUEUE_MAX)
          limit[SLOT_BASE + SLOT_STRIDE * k + j] = j == SLOT_CLUSTERS || j == SLOT_LOST ? 5'd2 : 5'd1;
    return limit;
  endfunction

  localparam logic [255:0] BANK_COUNTERS = bank_counters();
  localparam logic [255:0][4:0] STEP_LIMITS = step_limits();
  localparam logic [255:0] OWN_COUNTERS = own_counters();

  // Clusters an SP holds on its own: the runs in its occupied-row mask
  function automatic logic [1:0] groups_of(input logic [7:0] hitmap);
    logic [3:0] rows;
    rows = hitmap[3:0] | hitmap[7:4];
    return 2'(rows[0]) + 2'(rows[1] && !rows[0]) + 2'(rows[2] && !rows[1]) + 2'(rows[3] && !rows[2]);
  endfunction

  // Register every input from another unit
  // The block sits at the edge of the die, far from the units it counts for,
  // so every input and the access itself take one register here before any
  // logic. The delay is the same for all of them, which keeps the collision
  // rules exact at the block's ports, and the answer comes a cycle later.
  logic                   stage_valid;
  logic                   stage_write;
  logic [15:0]            stage_address;
  logic [31:0]            stage_wdata;
  logic [15:0]            stage_link_state;
  logic [SLOTS-1:0][4:0]  stage_queue_depth;
  logic                   stage_bx_record;
  logic [LINKS-1:0]       stage_code_error;
  logic [LINKS-1:0]       stage_disparity_error;
  logic [LINKS-1:0]       stage_align_error;
  logic [SLOTS-1:0]       stage_ev_taken;
  logic [SLOTS-1:0][11:0] stage_ev_bxid;
  logic [SLOTS-1:0][7:0]  stage_hitmap;
  logic [SLOTS-1:0]       stage_busy;
  logic [SLOTS-1:0]       stage_event;
  logic [SLOTS-1:0]       stage_cluster;
  logic [SLOTS-1:0]       stage_second_cluster;
  logic [SLOTS-1:0]       stage_evict;
  logic [SLOTS-1:0]       stage_split;
  logic [SLOTS-1:0]       stage_skip;
  logic [SLOTS-1:0]       monitor_event;
  logic [SLOTS-1:0]       monitor_cluster;
  logic [SLOTS-1:0]       monitor_second_cluster;

  // Clear the access and the monitor's inputs in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_bx_record <= 1'b0;
      stage_ev_taken <= '0;
      monitor_event <= '0;
      monitor_cluster <= '0;
      monitor_second_cluster <= '0;
    end else begin
      stage_valid <= reg_valid;
      stage_bx_record <= bx_record;
      stage_ev_taken <= ev_valid & ev_ready;
      monitor_event <= event_pulse;
      monitor_cluster <= cluster_pulse;
      monitor_second_cluster <= second_cluster_pulse;
    end
  end

  // Keep the receiver and slot pulses of a reset's last cycle, which their
  // counters have always taken
  always_ff @(posedge clk) begin
    stage_write <= reg_write;
    stage_address <= reg_address;
    stage_wdata <= reg_wdata;
    stage_link_state <= link_state;
    stage_queue_depth <= slot_queue_depth;
    stage_ev_bxid <= ev_bxid;
    stage_hitmap <= sp_hitmap;
    stage_code_error <= code_error_pulse;
    stage_disparity_error <= disparity_error_pulse;
    stage_align_error <= align_error_pulse;
    stage_busy <= slot_busy;
    stage_event <= event_pulse;
    stage_cluster <= cluster_pulse;
    stage_second_cluster <= second_cluster_pulse;
    stage_evict <= evict_pulse;
    stage_split <= split_pulse;
    stage_skip <= skip_pulse;
  end

  // Form the receiver and slot steps
  logic [255:0][4:0] own_step;

  always_comb begin
    own_step = '0;
    own_step[INDEX_EVICTIONS] = 5'($countones(stage_evict));
    for (int l = 0; l < LINKS; l++) begin
      own_step[LINK_BASE + LINK_STRIDE * l + LINK_CODE_ERRORS] = 5'(stage_code_error[l]);
      own_step[LINK_BASE + LINK_STRIDE * l + LINK_DISPARITY_ERRORS] = 5'(stage_disparity_error[l]);
      own_step[LINK_BASE + LINK_STRIDE * l + LINK_ALIGN_ERRORS] = 5'(stage_align_error[l]);
    end
    for (int k = 0; k < SLOTS; k++) begin
      own_step[SLOT_BASE + SLOT_STRIDE * k + SLOT_EVENTS] = 5'(stage_event[k]);
      own_step[SLOT_BASE + SLOT_STRIDE * k + SLOT_CLUSTERS] = 5'(stage_cluster[k]) + 5'(stage_second_cluster[k]);
      own_step[SLOT_BASE + SLOT_STRIDE * k + SLOT_EVICTIONS] = 5'(stage_evict[k]);
      own_step[SLOT_BASE + SLOT_STRIDE * k + SLOT_SKIPPED] = 5'(stage_skip[k]);
      own_step[SLOT_BASE + SLOT_STRIDE * k + SLOT_BUSY] = 5'(stage_busy[k]);
      own_step[SLOT_BASE + SLOT_STRIDE * k + SLOT_SPLITS] = 5'(stage_split[k]);
      own_step[SLOT_BASE + SLOT_STRIDE * k + SLOT_LOST] = stage_skip[k] ? 5'(groups_of(stage_hitmap[k])) : 5'd0;
    end
  end

  // Register the steps once more for the bank, a cycle behind the access
  // bank_step keeps the timing that the ports give every step, so a read
  // includes bank_step up to the cycle in which it reached the ports. The
  // register is cleared in reset, as the bank's sums are.
  logic [255:0][4:0] bank_step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0][4:0] staged_step;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int i = 0; i < 256; i++)
      bank_step[i] = OWN_COUNTERS[i] ? own_step[i] : counter_step[i];
  end

  always_ff @(posedge clk) begin
    if (rst)
      staged_step <= '0;
    else
      staged_step <= bank_step;
  end

  // Decode the access
  logic [7:0] index;
  logic       core_page;
  logic       monitor_page;
  logic       is_counter;
  logic       is_queue_max;
  logic       is_monitor;
  logic       monitor_read_only;
  logic       monitor_write_only;

  assign index = stage_address[7:0];
  assign core_page = stage_address[15:8] == 8'h02;
  assign monitor_page = stage_address[15:8] == 8'h06;
  assign is_counter = core_page && BANK_COUNTERS[index];
  assign is_queue_max = core_page && index[7:6] == 2'b10 && index[2:0] == 3'(SLOT_QUEUE_MAX);
  assign is_monitor = monitor_page && index[7:4] == 4'h0
                   && (index[3:0] <= 4'h5 || index[3:0] == 4'h8 || index[3:0] == 4'h9);
  assign monitor_read_only = index[3:0] != 4'h0 && index[3:0] != 4'h8;
  assign monitor_write_only = index[3:0] == 4'h0;

  // Pass counter accesses to the bank at once and monitor accesses a cycle later
  logic        bank_read;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [31:0] bank_data;
  logic        bank_valid;
  logic [31:0] bank_result;

  assign bank_read = stage_valid && !stage_write && is_counter;
  assign bank_write = stage_valid && stage_write && is_counter;
  assign bank_address = index;
  assign bank_data = stage_wdata;


  logic        monitor_valid;
  logic        monitor_snapshot;
  logic        access_write;
  logic [3:0]  monitor_index;
  logic [12:0] monitor_data;
  logic        monitor_done;
  logic [31:0] monitor_result;

  logic        direct_done;
  logic [2:0]  direct_status;
  logic [31:0] direct_data;

  logic [31:0]            queue_value;

  // Register the monitor access
  // A MON_SNAPSHOT write is decoded here, a register ahead of the monitor,
  // to keep the decode off the path through the snapshot take.
  always_ff @(posedge clk) begin
    if (rst) begin
      monitor_valid <= 1'b0;
      monitor_snapshot <= 1'b0;
      direct_done <= 1'b0;
    end else begin
      monitor_snapshot <= stage_valid && stage_write && monitor_page && index == 8'h00 && stage_wdata[0];
      monitor_valid <= stage_valid && is_monitor && !(stage_write && monitor_read_only)
                    && !(!stage_write && monitor_write_only);
      direct_done <= stage_valid && !is_counter
                  && !(is_monitor && !(stage_write && monitor_read_only) && !(!stage_write && monitor_write_only));
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      access_write <= stage_write;
      monitor_index <= index[3:0];
      monitor_data <= {|stage_wdata[31:12], stage_wdata[11:0]};
    end
  end

  // Answer the plain registers at once
  always_ff @(posedge clk) begin
    direct_status <= STATUS_NO_REGISTER;
    direct_data <= '0;
    if (core_page && index == 8'h00) begin
      direct_status <= stage_write ? STATUS_READ_ONLY : STATUS_OK;
      direct_data <= 32'(stage_link_state);
    end else if (core_page && index == 8'h01) begin
      direct_status <= STATUS_OK;
      direct_data <= 32'(flip);
    end else if (core_page && index == 8'h02) begin
      direct_status <= STATUS_OK;
      direct_data <= 32'(stall_limit);
    end else if (core_page && index == 8'h03) begin
      direct_status <= STATUS_OK;
      direct_data <= 32'(insert_limit);
    end else if (is_queue_max) begin
      direct_status <= STATUS_OK;
      direct_data <= queue_value;
    end else if (is_monitor && monitor_write_only) begin
      direct_status <= STATUS_OK;
    end else if (is_monitor && stage_write) begin
      direct_status <= STATUS_READ_ONLY;
    end
    if (rst || !stage_valid || stage_write)
      direct_data <= '0;
  end

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      flip <= '0;
      stall_limit <= 16'(STALL_BX);
      insert_limit <= 16'd245;
    end else if (stage_valid && stage_write && core_page) begin
      if (index == 8'h01)
        flip <= stage_wdata[CHIPS-1:0];
      if (index == 8'h02)
        stall_limit <= stage_wdata[15:0];
      if (index == 8'h03)
        insert_limit <= stage_wdata[15:0];
    end
  end

  // Track each slot's longest queue, a write replacing it
  // A depth never exceeds 31, so only bits 4:0 follow the depth. Bits 31:5
  // change on a write alone and live in LUT RAM, read as zero while the
  // slot's maximum is below 32. The written value is stored in the cycle of
  // the access, so the usual rule gives the larger of it and the depth in
  // the next cycle.
  logic [SLOTS-1:0]       queue_small;
  logic [SLOTS-1:0][4:0]  queue_low;
  logic [26:0]            queue_high [SLOTS];
  logic                   queue_write;
  logic                   data_small;

  assign queue_write = stage_valid && stage_write && is_queue_max;
  assign data_small = stage_wdata[31:5] == '0;

  always_ff @(posedge clk) begin
    if (queue_write)
      queue_high[index[5:3]] <= stage_wdata[31:5];
  end

  // Compare two depths bit by bit, which maps to a few LUTs where a
  // comparator would take a carry chain of its own
  function automatic logic deeper(input logic [4:0] depth, input logic [4:0] reference);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 5; i++)
      result = (depth[i] && !reference[i]) || (depth[i] == reference[i] && result);
    return result;
  endfunction

  for (genvar k = 0; k < SLOTS; k++) begin : queues
    logic written;

    assign written = queue_write && index[5:3] == 3'(k);

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_small[k] <= 1'b1;
        queue_low[k] <= '0;
      end else if (written) begin
        queue_small[k] <= data_small;
        queue_low[k] <= stage_wdata[4:0];
      end else if (queue_small[k] && deeper(stage_queue_depth[k], queue_low[k])) begin
        queue_low[k] <= stage_queue_depth[k];
      end
    end
  end

  assign queue_value = {queue_small[index[5:3]] ? 27'd0 : queue_high[index[5:3]], queue_low[index[5:3]]};

  // Count in the bank
  // A counter access is answered six cycles after it arrives, so the next
  // one comes at least six cycles later. The bank is sized for one access
  // in five cycles, which leaves a margin.
  counter_bank #(
    .COUNTERS      (256),
    .STEP_BITS     (5),
    .USED          (BANK_COUNTERS),
    .STEP_MAX      (STEP_LIMITS),
    .ACCESS_SPACING(5)
  ) counters (
    .clk          (clk),
    .rst          (rst),
    .step         (staged_step),
    .read         (bank_read),
    .read_address (bank_address),
    .read_valid   (bank_valid),
    .read_data    (bank_result),
    .write        (bank_write),
    .write_address(bank_address),
    .write_data   (bank_data)
  );

  // Monitor
  logic [LINKS-1:0][4:0] sp_step;

  always_comb begin
    for (int l = 0; l < LINKS; l++)
      sp_step[l] = staged_step[LINK_BASE + LINK_STRIDE * l + LINK_SP_WORDS];
  end

  monitor monitor_unit (
    .clk                 (clk),
    .rst                 (rst),
    .bx_clk              (bx_clk),
    .bx_rst              (bx_rst),
    .snapshot_command    (counter_snapshot),
    .access_valid        (monitor_valid),
    .access_write        (access_write),
    .access_index        (monitor_index),
    .access_data         (monitor_data),
    .access_done         (monitor_done),
    .access_result       (monitor_result),
    .snapshot_write      (monitor_snapshot),
    .bx_record           (stage_bx_record),
    .sp_step             (sp_step),
    .event_step          (staged_step[INDEX_EVENTS_CLOSED]),
    .ev_taken            (stage_ev_taken),
    .ev_bxid             (stage_ev_bxid),
    .event_pulse         (monitor_event),
    .cluster_pulse       (monitor_cluster),
    .second_cluster_pulse(monitor_second_cluster)
  );

  // Return one answer per access
  always_ff @(posedge clk) begin
    if (rst)
      reg_done <= 1'b0;
    else
      reg_done <= direct_done || bank_valid || monitor_done;
  end

  // OR the answers, each of which is zero unless it answers a read
  always_ff @(posedge clk) begin
    reg_status <= direct_done ? direct_status : STATUS_OK;
    reg_rdata <= ({32{bank_valid && !access_write}} & bank_result) | monitor_result | direct_data;
  end

endmodule
