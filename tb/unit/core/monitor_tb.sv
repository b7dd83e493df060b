// Monitor testbench

`timescale 1ns / 1ps

module monitor_tb;
  import readout_pkg::*;

  localparam int STATUS_OK = 0;
  localparam int MON_SNAPSHOT = 'h0600;
  localparam int MON_SNAPSHOTS = 'h0601;
  localparam int MON_INTERVAL = 'h0602;
  localparam int MON_SPS = 'h0603;
  localparam int MON_CLUSTERS = 'h0604;
  localparam int MON_EVENTS = 'h0605;
  localparam int MON_BX_ADDR = 'h0608;
  localparam int MON_BX_DATA = 'h0609;
  localparam int CLEAR_CYCLES = ORBIT_BX;

  logic clk = 1'b0;
  logic bx_clk = 1'b0;
  logic rst = 1'b1;
  logic bx_rst = 1'b1;

  always #5 clk = ~clk;
  always #12.5 bx_clk = ~bx_clk;

  logic                   reg_valid = 1'b0;
  logic                   reg_write = 1'b0;
  logic [15:0]            reg_address = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_done;
  logic [2:0]             reg_status;
  logic [31:0]            reg_rdata;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHIPS-1:0]       flip;
  logic [15:0]            stall_limit;
  logic [15:0]            insert_limit;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [255:0][4:0]      counter_step = '0;
  logic                   bx_record = 1'b0;
  logic                   counter_snapshot = 1'b0;

  logic [SLOTS-1:0]       ev_valid = '0;
  logic [SLOTS-1:0]       ev_ready = '0;
  logic [SLOTS-1:0][11:0] ev_bxid = '0;
  logic [SLOTS-1:0]       event_pulse = '0;
  logic [SLOTS-1:0]       cluster_pulse = '0;
  logic [SLOTS-1:0]       second_cluster_pulse = '0;

  core_registers dut (
    .clk                  (clk),
    .rst                  (rst),
    .bx_clk               (bx_clk),
    .bx_rst               (bx_rst),
    .counter_snapshot     (counter_snapshot),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_wdata            (reg_wdata),
    .reg_done             (reg_done),
    .reg_status           (reg_status),
    .reg_rdata            (reg_rdata),
    .flip                 (flip),
    .stall_limit          (stall_limit),
    .insert_limit         (insert_limit),
    .link_state           (16'h0000),
    .counter_step         (counter_step),
    .slot_queue_depth     ('0),
    .bx_record            (bx_record),
    .code_error_pulse     ('0),
    .disparity_error_pulse('0),
    .align_error_pulse    ('0),
    .ev_valid             (ev_valid),
    .ev_ready             (ev_ready),
    .ev_bxid              (ev_bxid),
    .sp_hitmap            ('0),
    .slot_busy            ('0),
    .event_pulse          (event_pulse),
    .cluster_pulse        (cluster_pulse),
    .second_cluster_pulse (second_cluster_pulse),
    .evict_pulse          ('0),
    .split_pulse          ('0),
    .skip_pulse           ('0)
  );

  // Checks
  int passed = 0;
  int failed = 0;
  int errors = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    $display("  error in '%s': %s", test_name, message);
  endtask

  task automatic start(input string name);
    test_name = name;
    errors = 0;
    $display("[%0t ns] test: %s", $time / 1000, name);
  endtask

  task automatic finish();
    if (errors == 0) begin
      passed++;
      $display("PASS: %s", test_name);
    end else begin
      failed++;
      $display("FAIL: %s (%0d errors)", test_name, errors);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic access(input bit write, input int address, input logic [31:0] data,
                        output int status, output logic [31:0] value);
    int waited;
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = 16'(address);
    reg_wdata = data;
    @(negedge clk);
    reg_valid = 1'b0;
    waited = 0;
    while (!reg_done && waited < 200) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (!reg_done) begin
      fail($sformatf("no answer for 0x%04X", address));
      status = -1;
      value = '0;
    end else begin
      status = int'(reg_status);
      value = reg_rdata;
    end
    @(negedge clk);
  endtask

  task automatic read(input int address, output longint unsigned value);
    int          status;
    logic [31:0] data;
    access(1'b0, address, '0, status, data);
    if (status != STATUS_OK) fail($sformatf("read of 0x%04X status %0d", address, status));
    value = longint'(data);
  endtask

  task automatic expect_read(input int address, input longint unsigned expected, input string what);
    longint unsigned value;
    read(address, value);
    if (value != expected) fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  task automatic write(input int address, input logic [31:0] data);
    int          status;
    logic [31:0] value;
    access(1'b1, address, data, status, value);
    if (status != STATUS_OK) fail($sformatf("write of 0x%04X status %0d", address, status));
  endtask

  // Traffic: BX records, SP and close steps, and slots that take and finish events in order
  bit              traffic = 1'b0;
  bit              driving = 1'b0;
  bit              accepting = 1'b1;
  int              finish_chance = 30;
  longint unsigned sent_records = 0;
  longint unsigned sent_sps = 0;
  longint unsigned sent_events = 0;
  longint unsigned sent_clusters = 0;
  longint unsigned sent_bx [ORBIT_BX];
  int              open_bxid [SLOTS][$];
  int              open_clusters [SLOTS][$];
  int              next_bxid = 0;
  int              hold_slot = -1;

  always @(negedge clk) begin
    if (traffic || driving) begin
      bx_record = 1'b0;
      counter_step = '0;
      ev_valid = '0;
      ev_ready = '0;
      event_pulse = '0;
      cluster_pulse = '0;
      second_cluster_pulse = '0;
    end
    driving = traffic;
    if (traffic) begin
      bx_record = 1'($urandom_range(1));
      for (int l = 0; l < LINKS; l++)
        counter_step['h1A + 16 * l] = 5'($urandom_range(1));
      counter_step['h07] = 5'($urandom_range(1));
      for (int k = 0; k < SLOTS; k++) begin
        // Take a new event, or show an offer that the slot does not take
        if (accepting && open_bxid[k].size() < 24 && $urandom_range(9) == 0) begin
          ev_valid[k] = 1'b1;
          ev_ready[k] = 1'b1;
          ev_bxid[k] = 12'(next_bxid);
          open_bxid[k].push_back(next_bxid);
          open_clusters[k].push_back(0);
          next_bxid = (next_bxid + 1 + $urandom_range(2)) % ORBIT_BX;
        end else begin
          ev_valid[k] = 1'($urandom_range(1));
          ev_bxid[k] = 12'($urandom);
        end

        // Emit clusters of the oldest event, or finish it in a cycle of its own
        if (open_bxid[k].size() > 0 && !(ev_valid[k] && ev_ready[k] && open_bxid[k].size() == 1)) begin
          if (k != hold_slot && $urandom_range(99) < finish_chance) begin
            event_pulse[k] = 1'b1;
            sent_bx[open_bxid[k][0]] += longint'(open_clusters[k][0]);
            sent_clusters += longint'(open_clusters[k][0]);
            void'(open_bxid[k].pop_front());
            void'(open_clusters[k].pop_front());
          end else if ($urandom_range(1) == 0 && open_clusters[k][0] < 510) begin
            // An event holds at most 512 clusters, 8 chips of 32 SPs with two each
            cluster_pulse[k] = 1'b1;
            second_cluster_pulse[k] = $urandom_range(3) == 0;
            open_clusters[k][0] += 1 + int'(second_cluster_pulse[k]);
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      sent_records += longint'(bx_record);
      for (int l = 0; l < LINKS; l++)
        sent_sps += longint'(counter_step['h1A + 16 * l]);
      sent_events += longint'(counter_step['h07]);
    end
  end

  // Stop taking events, finish every open one, then stop the traffic
  task automatic drain();
    bit open;
    hold_slot = -1;
    accepting = 1'b0;
    finish_chance = 100;
    do begin
      @(negedge clk);
      open = 1'b0;
      for (int k = 0; k < SLOTS; k++)
        if (open_bxid[k].size() != 0) open = 1'b1;
    end while (open);
    cycles(2);
    traffic = 1'b0;
    // The monitor takes one finished event from each slot every eight cycles
    cycles(8 * 32 + 20);
    accepting = 1'b1;
    finish_chance = 30;
  endtask

  task automatic clear_sent();
    sent_records = 0;
    sent_sps = 0;
    sent_events = 0;
    sent_clusters = 0;
    foreach (sent_bx[b]) sent_bx[b] = 0;
  endtask

  // Take a snapshot by register and wait until it is counted
  task automatic snapshot_by_write(input longint unsigned previous);
    longint unsigned count;
    int              waited;
    write(MON_SNAPSHOT, 32'd1);
    waited = 0;
    do begin
      read(MON_SNAPSHOTS, count);
      waited++;
    end while (count == previous && waited < 2000);
    if (count != previous + 1) fail($sformatf("MON_SNAPSHOTS %0d after one snapshot from %0d", count, previous));
  endtask

  // Count the commands since the last reset, so a test can leave the crossing's toggle set
  int commands_sent = 0;

  task automatic command_pulse();
    @(negedge bx_clk);
    counter_snapshot = 1'b1;
    commands_sent++;
    @(negedge bx_clk);
    counter_snapshot = 1'b0;
  endtask

  // Read every per-BX count of the last interval
  task automatic read_bx_counts(output longint unsigned counts [ORBIT_BX], output longint unsigned total);
    write(MON_BX_ADDR, 32'd0);
    total = 0;
    for (int b = 0; b < ORBIT_BX; b++) begin
      read(MON_BX_DATA, counts[b]);
      total += counts[b];
    end
  endtask

  // Watch the two snapshot sources inside the monitor, to find a cycle where they meet
  int met = 0;
  always @(posedge clk) begin
    if (dut.monitor_unit.command_pulse && dut.monitor_unit.snapshot_write) met++;
  end

  initial begin
    longint unsigned value;
    longint unsigned count;
    longint unsigned counts [ORBIT_BX];
    longint unsigned total;
    longint unsigned grand [ORBIT_BX];
    longint unsigned grand_records;
    longint unsigned grand_sps;
    longint unsigned grand_events;
    longint unsigned grand_clusters;
    longint unsigned snapshots;
    int              status;
    logic [31:0]     data;
    int              offset;

    cycles(10);

    start("access in the first cycle after the reset ends");
    rst = 1'b0;
    bx_rst = 1'b0;
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_address = 16'(MON_BX_DATA);
    @(negedge clk);
    reg_valid = 1'b0;
    while (!reg_done) begin
      @(posedge clk);
      #1;
    end
    if (reg_status != 3'd0 || reg_rdata != '0) fail($sformatf("MON_BX_DATA status %0d value %0d", reg_status, reg_rdata));
    @(negedge clk);
    expect_read(MON_BX_ADDR, 1, "MON_BX_ADDR after one read");
    for (int a = MON_SNAPSHOTS; a <= MON_EVENTS; a++) expect_read(a, 0, "monitor register after reset");
    // A snapshot asked for while the banks clear is taken when they are clear
    write(MON_SNAPSHOT, 32'd1);
    expect_read(MON_SNAPSHOTS, 0, "MON_SNAPSHOTS while clearing");
    cycles(CLEAR_CYCLES);
    expect_read(MON_SNAPSHOTS, 1, "MON_SNAPSHOTS once clear");
    expect_read(MON_INTERVAL, 0, "MON_INTERVAL of the empty first interval");
    finish();

    start("counts of an interval taken by register");
    cycles(CLEAR_CYCLES + 10);
    clear_sent();
    traffic = 1'b1;
    cycles(20000);
    drain();
    snapshot_by_write(1);
    expect_read(MON_INTERVAL, sent_records, "MON_INTERVAL");
    expect_read(MON_SPS, sent_sps, "MON_SPS");
    expect_read(MON_EVENTS, sent_events, "MON_EVENTS");
    expect_read(MON_CLUSTERS, sent_clusters, "MON_CLUSTERS");
    $display("  %0d BX records, %0d SPs, %0d events closed, %0d clusters", sent_records, sent_sps, sent_events,
             sent_clusters);
    finish();

    start("clusters per BXID over the interval");
    read_bx_counts(counts, total);
    for (int b = 0; b < ORBIT_BX; b++)
      if (counts[b] != sent_bx[b]) begin
        fail($sformatf("BXID %0d reads %0d, expected %0d", b, counts[b], sent_bx[b]));
        break;
      end
    if (total != sent_clusters) fail($sformatf("per-BX counts add up to %0d, MON_CLUSTERS %0d", total, sent_clusters));
    expect_read(MON_BX_ADDR, 0, "MON_BX_ADDR after a whole orbit of reads");
    finish();

    start("MON_BX_DATA wraps from 3563 to 0");
    write(MON_BX_ADDR, 32'd3562);
    expect_read(MON_BX_ADDR, 3562, "MON_BX_ADDR written");
    expect_read(MON_BX_DATA, sent_bx[3562], "BXID 3562");
    expect_read(MON_BX_DATA, sent_bx[3563], "BXID 3563");
    expect_read(MON_BX_DATA, sent_bx[0], "BXID 0 after the wrap");
    expect_read(MON_BX_ADDR, 1, "MON_BX_ADDR after the wrap");
    write(MON_BX_ADDR, 32'd5000);
    expect_read(MON_BX_ADDR, 0, "MON_BX_ADDR written above 3563");
    access(1'b1, MON_BX_DATA, 32'd1, status, data);
    if (status != 3) fail($sformatf("MON_BX_DATA write status %0d", status));
    expect_read(MON_BX_ADDR, 0, "MON_BX_ADDR after a refused write");
    finish();

    start("snapshot by the fast command");
    cycles(CLEAR_CYCLES + 10);
    clear_sent();
    traffic = 1'b1;
    cycles(8000);
    drain();
    command_pulse();
    cycles(10);
    expect_read(MON_SNAPSHOTS, 3, "MON_SNAPSHOTS after the command");
    expect_read(MON_INTERVAL, sent_records, "MON_INTERVAL");
    expect_read(MON_CLUSTERS, sent_clusters, "MON_CLUSTERS");
    read_bx_counts(counts, total);
    for (int b = 0; b < ORBIT_BX; b++)
      if (counts[b] != sent_bx[b]) begin
        fail($sformatf("BXID %0d reads %0d, expected %0d", b, counts[b], sent_bx[b]));
        break;
      end
    finish();

    start("command and register write in one cycle give one snapshot");
    snapshots = 3;
    offset = 0;
    met = 0;
    while (met == 0 && offset < 12) begin
      cycles(CLEAR_CYCLES + 10);
      fork
        command_pulse();
        begin
          cycles(offset);
          write(MON_SNAPSHOT, 32'd1);
        end
      join
      cycles(10);
      read(MON_SNAPSHOTS, count);
      if (met == 0) begin
        // Apart, the second request waits for the clear and is taken on its own
        if (count != snapshots + 1) fail($sformatf("%0d snapshots right after two requests", count - snapshots));
        cycles(CLEAR_CYCLES + 10);
        read(MON_SNAPSHOTS, count);
        if (count != snapshots + 2) fail($sformatf("%0d snapshots from two requests apart", count - snapshots));
      end else if (count != snapshots + 1) begin
        fail($sformatf("%0d snapshots from two requests in one cycle", count - snapshots));
      end
      snapshots = count;
      offset++;
    end
    if (met == 0) fail("the two sources never met in one cycle");
    cycles(CLEAR_CYCLES + 10);
    read(MON_SNAPSHOTS, count);
    if (count != snapshots) fail("a further snapshot after the meeting");
    $display("  sources met with the write issued %0d cycles after the command", offset - 1);
    finish();

    start("an update in the snapshot cycle counts in the new interval");
    cycles(CLEAR_CYCLES + 10);
    write(MON_SNAPSHOT, 32'd1);
    cycles(CLEAR_CYCLES + 10);
    read(MON_SNAPSHOTS, snapshots);
    // The write reaches the monitor, and the snapshot is taken, two cycles after reg_valid
    repeat (5) begin
      bx_record = 1'b1;
      @(negedge clk);
    end
    bx_record = 1'b1;
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_address = 16'(MON_SNAPSHOT);
    reg_wdata = 32'd1;
    @(negedge clk);
    reg_valid = 1'b0;
    bx_record = 1'b1;
    @(negedge clk);
    bx_record = 1'b0;
    cycles(10);
    expect_read(MON_SNAPSHOTS, snapshots + 1, "MON_SNAPSHOTS");
    expect_read(MON_INTERVAL, 6, "MON_INTERVAL closed by the write");
    cycles(CLEAR_CYCLES + 10);
    write(MON_SNAPSHOT, 32'd1);
    cycles(10);
    expect_read(MON_INTERVAL, 1, "MON_INTERVAL that began with the snapshot cycle");
    finish();

    start("snapshots during traffic keep every count");
    cycles(CLEAR_CYCLES + 10);
    read(MON_SNAPSHOTS, snapshots);
    write(MON_SNAPSHOT, 32'd1);
    cycles(CLEAR_CYCLES + 10);
    snapshots++;
    clear_sent();
    foreach (grand[b]) grand[b] = 0;
    grand_records = 0;
    grand_sps = 0;
    grand_events = 0;
    grand_clusters = 0;
    traffic = 1'b1;
    for (int round = 0; round < 4; round++) begin
      cycles(2000 + 1000 * round);
      if (round % 2 == 0) begin
        snapshot_by_write(snapshots);
      end else begin
        command_pulse();
        do read(MON_SNAPSHOTS, count); while (count == snapshots);
      end
      snapshots++;
      read(MON_INTERVAL, value);
      grand_records += value;
      read(MON_SPS, value);
      grand_sps += value;
      read(MON_EVENTS, value);
      grand_events += value;
      read(MON_CLUSTERS, value);
      grand_clusters += value;
      read_bx_counts(counts, total);
      for (int b = 0; b < ORBIT_BX; b++) grand[b] += counts[b];
      if (total != value) fail($sformatf("interval %0d: per-BX counts add up to %0d, MON_CLUSTERS %0d", round, total, value));
      $display("  interval %0d: %0d clusters", round, value);
    end
    drain();
    cycles(CLEAR_CYCLES + 10);
    snapshot_by_write(snapshots);
    read(MON_INTERVAL, value);
    grand_records += value;
    read(MON_SPS, value);
    grand_sps += value;
    read(MON_EVENTS, value);
    grand_events += value;
    read(MON_CLUSTERS, value);
    grand_clusters += value;
    read_bx_counts(counts, total);
    for (int b = 0; b < ORBIT_BX; b++) grand[b] += counts[b];
    if (grand_records != sent_records) fail($sformatf("records %0d over the intervals, %0d sent", grand_records, sent_records));
    if (grand_sps != sent_sps) fail($sformatf("SPs %0d over the intervals, %0d sent", grand_sps, sent_sps));
    if (grand_events != sent_events) fail($sformatf("events %0d over the intervals, %0d sent", grand_events, sent_events));
    if (grand_clusters != sent_clusters) fail($sformatf("clusters %0d over the intervals, %0d sent", grand_clusters, sent_clusters));
    for (int b = 0; b < ORBIT_BX; b++)
      if (grand[b] != sent_bx[b]) begin
        fail($sformatf("BXID %0d: %0d over the intervals, %0d sent", b, grand[b], sent_bx[b]));
        break;
      end
    finish();

    start("a slot holding many events keeps their order");
    cycles(CLEAR_CYCLES + 10);
    clear_sent();
    hold_slot = 5;
    traffic = 1'b1;
    cycles(3000);
    if (open_bxid[5].size() < 20) fail($sformatf("only %0d events held in slot 5", open_bxid[5].size()));
    $display("  slot 5 holds %0d events", open_bxid[5].size());
    drain();
    snapshot_by_write(snapshots + 1);
    snapshots++;
    read_bx_counts(counts, total);
    for (int b = 0; b < ORBIT_BX; b++)
      if (counts[b] != sent_bx[b]) begin
        fail($sformatf("BXID %0d reads %0d, expected %0d", b, counts[b], sent_bx[b]));
        break;
      end
    finish();

    start("an event finished in the cycle after its take counts at its BXID");
    cycles(CLEAR_CYCLES + 10);
    clear_sent();
    // Space the events 41 cycles apart, so each slot's eight takes meet every phase of the visits
    for (int k = 0; k < SLOTS; k++)
      for (int phase = 0; phase < 8; phase++) begin
        offset = 1000 + 8 * k + phase;
        ev_valid[k] = 1'b1;
        ev_ready[k] = 1'b1;
        ev_bxid[k] = 12'(offset);
        cluster_pulse[k] = 1'b1;
        second_cluster_pulse[k] = 1'b1;
        @(negedge clk);
        ev_valid[k] = 1'b0;
        ev_ready[k] = 1'b0;
        cluster_pulse[k] = 1'b0;
        second_cluster_pulse[k] = 1'b0;
        event_pulse[k] = 1'b1;
        @(negedge clk);
        event_pulse[k] = 1'b0;
        sent_bx[offset] += 2;
        sent_clusters += 2;
        cycles(39);
      end
    snapshot_by_write(snapshots + 1);
    snapshots++;
    expect_read(MON_CLUSTERS, sent_clusters, "MON_CLUSTERS");
    read_bx_counts(counts, total);
    for (int b = 0; b < ORBIT_BX; b++)
      if (counts[b] != sent_bx[b]) begin
        fail($sformatf("BXID %0d reads %0d, expected %0d", b, counts[b], sent_bx[b]));
        break;
      end
    finish();

    start("a reset of the bx or core domain alone takes no snapshot");
    cycles(CLEAR_CYCLES + 10);
    if (commands_sent % 2 == 0) begin
      command_pulse();
      cycles(CLEAR_CYCLES + 10);
    end
    $display("  %0d commands since the last reset, bx domain reset", commands_sent);
    read(MON_SNAPSHOTS, snapshots);
    @(negedge bx_clk);
    bx_rst = 1'b1;
    repeat (4) @(negedge bx_clk);
    bx_rst = 1'b0;
    commands_sent = 0;
    cycles(CLEAR_CYCLES + 10);
    read(MON_SNAPSHOTS, count);
    if (count != snapshots) fail($sformatf("%0d snapshots taken by the bx reset", count - snapshots));

    // Check that a command still crosses, which leaves the toggle set for the core reset
    repeat (8) @(negedge bx_clk);
    command_pulse();
    cycles(CLEAR_CYCLES + 10);
    read(MON_SNAPSHOTS, value);
    if (value != count + 1) fail($sformatf("%0d snapshots from a command after the bx reset", value - count));

    $display("  %0d commands since the last reset, core domain reset", commands_sent);
    @(negedge clk);
    rst = 1'b1;
    cycles(4);
    rst = 1'b0;
    commands_sent = 0;
    cycles(CLEAR_CYCLES + 10);
    read(MON_SNAPSHOTS, count);
    if (count != 0) fail($sformatf("MON_SNAPSHOTS %0d after the core reset", count));
    command_pulse();
    cycles(CLEAR_CYCLES + 10);
    read(MON_SNAPSHOTS, count);
    if (count != 1) fail($sformatf("%0d snapshots from a command after the core reset", count));
    finish();

    start("a reset clears the monitor and the first access completes");
    @(negedge clk);
    rst = 1'b1;
    bx_rst = 1'b1;
    commands_sent = 0;
    cycles(4);
    rst = 1'b0;
    bx_rst = 1'b0;
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_address = 16'(MON_SNAPSHOTS);
    @(negedge clk);
    reg_valid = 1'b0;
    while (!reg_done) begin
      @(posedge clk);
      #1;
    end
    if (reg_rdata != '0) fail($sformatf("MON_SNAPSHOTS %0d after the reset", reg_rdata));
    @(negedge clk);
    expect_read(MON_CLUSTERS, 0, "MON_CLUSTERS after the reset");
    cycles(CLEAR_CYCLES + 10);
    write(MON_SNAPSHOT, 32'd1);
    cycles(10);
    read_bx_counts(counts, total);
    if (total != 0) fail($sformatf("per-BX counts add up to %0d after the reset", total));
    finish();

    start("interval counts and MON_SNAPSHOTS saturate at all ones");
    cycles(CLEAR_CYCLES + 10);
    read(MON_SNAPSHOTS, snapshots);

    // Load the counts just below the top, because counting there would take hours of simulation
    @(negedge clk);
    dut.monitor_unit.running_bx = 32'hFFFF_FFF0;
    dut.monitor_unit.running_sps = 32'hFFFF_FFF0;
    dut.monitor_unit.running_clusters = 32'hFFFF_FFF0;
    dut.monitor_unit.running_events = 32'hFFFF_FFF0;
    dut.monitor_unit.snapshots = 32'hFFFF_FFFE;
    clear_sent();
    traffic = 1'b1;
    cycles(3000);
    drain();
    $display("  %0d BX records, %0d SPs, %0d events closed, %0d clusters from 0xFFFFFFF0", sent_records, sent_sps,
             sent_events, sent_clusters);
    if (sent_records < 16 || sent_sps < 16 || sent_events < 16 || sent_clusters < 16)
      fail("too little traffic to reach the top");
    snapshot_by_write(64'hFFFF_FFFE);
    expect_read(MON_INTERVAL, 64'hFFFF_FFFF, "saturated MON_INTERVAL");
    expect_read(MON_SPS, 64'hFFFF_FFFF, "saturated MON_SPS");
    expect_read(MON_EVENTS, 64'hFFFF_FFFF, "saturated MON_EVENTS");
    expect_read(MON_CLUSTERS, 64'hFFFF_FFFF, "saturated MON_CLUSTERS");

    // Check that the next interval counts from zero and the snapshot count stays at the top
    cycles(CLEAR_CYCLES + 10);
    clear_sent();
    traffic = 1'b1;
    cycles(2000);
    drain();
    write(MON_SNAPSHOT, 32'd1);
    cycles(CLEAR_CYCLES + 10);
    expect_read(MON_SNAPSHOTS, 64'hFFFF_FFFF, "MON_SNAPSHOTS after one more snapshot");
    expect_read(MON_INTERVAL, sent_records, "MON_INTERVAL after a saturated interval");
    expect_read(MON_SPS, sent_sps, "MON_SPS after a saturated interval");
    expect_read(MON_EVENTS, sent_events, "MON_EVENTS after a saturated interval");
    expect_read(MON_CLUSTERS, sent_clusters, "MON_CLUSTERS after a saturated interval");
    finish();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "monitor testbench failed");
    $finish;
  end

  initial begin
    #80ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "monitor testbench timed out");
  end

endmodule
