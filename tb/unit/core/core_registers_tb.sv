// Core register block testbench

`timescale 1ns / 1ps

module core_registers_tb;
  import readout_pkg::*;

  localparam int STATUS_OK = 0;
  localparam int STATUS_NO_REGISTER = 2;
  localparam int STATUS_READ_ONLY = 3;
  localparam longint unsigned FULL = 64'hFFFF_FFFF;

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

  logic [CHIPS-1:0]       flip;
  logic [15:0]            stall_limit;
  logic [15:0]            insert_limit;

  logic [15:0]            link_state = 16'hA5C3;
  logic [255:0][4:0]      counter_step = '0;
  logic [SLOTS-1:0][4:0]  slot_queue_depth = '0;
  logic                   bx_record = 1'b0;
  logic                   counter_snapshot = 1'b0;

  logic [LINKS-1:0]       code_error_pulse = '0;
  logic [LINKS-1:0]       disparity_error_pulse = '0;
  logic [LINKS-1:0]       align_error_pulse = '0;

  logic [SLOTS-1:0]       ev_valid = '0;
  logic [SLOTS-1:0]       ev_ready = '0;
  logic [SLOTS-1:0][11:0] ev_bxid = '0;
  logic [SLOTS-1:0][7:0]  sp_hitmap = '0;
  logic [SLOTS-1:0]       slot_busy = '0;
  logic [SLOTS-1:0]       event_pulse = '0;
  logic [SLOTS-1:0]       cluster_pulse = '0;
  logic [SLOTS-1:0]       second_cluster_pulse = '0;
  logic [SLOTS-1:0]       evict_pulse = '0;
  logic [SLOTS-1:0]       split_pulse = '0;
  logic [SLOTS-1:0]       skip_pulse = '0;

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
    .link_state           (link_state),
    .counter_step         (counter_step),
    .slot_queue_depth     (slot_queue_depth),
    .bx_record            (bx_record),
    .code_error_pulse     (code_error_pulse),
    .disparity_error_pulse(disparity_error_pulse),
    .align_error_pulse    (align_error_pulse),
    .ev_valid             (ev_valid),
    .ev_ready             (ev_ready),
    .ev_bxid              (ev_bxid),
    .sp_hitmap            (sp_hitmap),
    .slot_busy            (slot_busy),
    .event_pulse          (event_pulse),
    .cluster_pulse        (cluster_pulse),
    .second_cluster_pulse (second_cluster_pulse),
    .evict_pulse          (evict_pulse),
    .split_pulse          (split_pulse),
    .skip_pulse           (skip_pulse)
  );

  // Register map
  function automatic bit bank_index(input int index);
    if (index >= 'h04 && index <= 'h09) return 1'b1;
    if (index >= 'h10 && index < 'h50 && index % 16 <= 13) return 1'b1;
    if (index >= 'h80 && index < 'hC0 && index % 8 != 5) return 1'b1;
    return 1'b0;
  endfunction

  // Indices that the block forms itself from pulses; the aligner fills the rest
  function automatic bit own_index(input int index);
    if (index == 'h06) return 1'b1;
    if (index >= 'h10 && index < 'h50 && index % 16 <= 2) return 1'b1;
    if (index >= 'h80 && index < 'hC0 && index % 8 != 5) return 1'b1;
    return 1'b0;
  endfunction

  // Counters whose step is never above 1
  function automatic bit single_index(input int index);
    if (index >= 'h07 && index <= 'h09) return 1'b1;
    if (index >= 'h10 && index < 'h50 && index % 16 <= 13 && index % 16 != 3) return 1'b1;
    if (index >= 'h80 && index < 'hC0 && index % 8 != 1 && index % 8 != 5 && index % 8 != 7) return 1'b1;
    return 1'b0;
  endfunction

  // Position of a counter in the bank's sweep, which visits only used indices
  function automatic int entry_of(input int index);
    int entry;
    entry = 0;
    for (int i = 0; i < index; i++)
      entry += int'(bank_index(i));
    return entry;
  endfunction

  function automatic bit queue_index(input int index);
    return index >= 'h80 && index < 'hC0 && index % 8 == 5;
  endfunction

  function automatic int expected_status(input bit write, input int address);
    int index;
    index = address & 'hFF;
    if ((address >> 8) == 'h02) begin
      if (index == 0) return write ? STATUS_READ_ONLY : STATUS_OK;
      if (index <= 3 || bank_index(index) || queue_index(index)) return STATUS_OK;
      return STATUS_NO_REGISTER;
    end
    if ((address >> 8) == 'h06) begin
      if (index == 0 || index == 8) return STATUS_OK;
      if ((index >= 1 && index <= 5) || index == 9) return write ? STATUS_READ_ONLY : STATUS_OK;
      return STATUS_NO_REGISTER;
    end
    return STATUS_NO_REGISTER;
  endfunction

  function automatic int groups_of(input logic [7:0] hitmap);
    logic [3:0] rows;
    rows = hitmap[3:0] | hitmap[7:4];
    return int'(rows[0]) + int'(rows[1] && !rows[0]) + int'(rows[2] && !rows[1]) + int'(rows[3] && !rows[2]);
  endfunction

  function automatic longint unsigned add_saturated(input longint unsigned total, input longint unsigned step);
    return total + step > FULL ? FULL : total + step;
  endfunction

  // Reference model, updated at every rising edge from what the block sees
  longint unsigned model [256];
  int              own_next [256];
  longint unsigned queue_model [SLOTS];
  bit              write_pending = 1'b0;
  int              write_index;
  longint unsigned write_value;
  bit              queue_pending = 1'b0;
  int              queue_slot;
  longint unsigned queue_value;
  longint unsigned expected_counter;
  longint unsigned expected_queue;
  int              valid_count = 0;
  int              done_count = 0;

  always @(posedge clk) begin
    int own_now [256];
    int index;
    own_now = own_next;

    // Form the pulses of this cycle as the block does, one cycle later
    foreach (own_next[i]) own_next[i] = 0;
    for (int k = 0; k < SLOTS; k++)
      own_next['h06] += int'(evict_pulse[k]);
    for (int l = 0; l < LINKS; l++) begin
      own_next['h10 + 16 * l] = int'(code_error_pulse[l]);
      own_next['h11 + 16 * l] = int'(disparity_error_pulse[l]);
      own_next['h12 + 16 * l] = int'(align_error_pulse[l]);
    end
    for (int k = 0; k < SLOTS; k++) begin
      own_next['h80 + 8 * k] = int'(event_pulse[k]);
      own_next['h81 + 8 * k] = int'(cluster_pulse[k]) + int'(second_cluster_pulse[k]);
      own_next['h82 + 8 * k] = int'(evict_pulse[k]);
      own_next['h83 + 8 * k] = int'(skip_pulse[k]);
      own_next['h84 + 8 * k] = int'(slot_busy[k]);
      own_next['h86 + 8 * k] = int'(split_pulse[k]);
      own_next['h87 + 8 * k] = skip_pulse[k] ? groups_of(sp_hitmap[k]) : 0;
    end

    if (rst) begin
      foreach (model[i]) model[i] = 0;
      foreach (queue_model[k]) queue_model[k] = 0;
      write_pending = 1'b0;
      queue_pending = 1'b0;
    end else begin
      // Add the steps of this cycle, a write replacing the total before them
      for (int i = 0; i < 256; i++) begin
        if (!bank_index(i)) continue;
        if (write_pending && write_index == i)
          model[i] = write_value;
        model[i] = add_saturated(model[i], own_index(i) ? longint'(own_now[i]) : longint'(counter_step[i]));
      end
      write_pending = 1'b0;

      // Capture what a read of this cycle returns
      if (reg_valid) begin
        index = int'(reg_address[7:0]);
        expected_counter = model[index];
        expected_queue = queue_model[(index >> 3) & 7];
        if (reg_write && reg_address[15:8] == 8'h02 && bank_index(index)) begin
          write_pending = 1'b1;
          write_index = index;
          write_value = longint'(reg_wdata);
        end
      end

      // Follow the queue maxima, a write replacing the maximum in the cycle after reg_valid
      for (int k = 0; k < SLOTS; k++) begin
        if (queue_pending && queue_slot == k)
          queue_model[k] = longint'(slot_queue_depth[k]) > queue_value ? longint'(slot_queue_depth[k]) : queue_value;
        else if (longint'(slot_queue_depth[k]) > queue_model[k])
          queue_model[k] = longint'(slot_queue_depth[k]);
      end
      queue_pending = 1'b0;
      if (reg_valid && reg_write && reg_address[15:8] == 8'h02 && queue_index(int'(reg_address[7:0]))) begin
        queue_pending = 1'b1;
        queue_slot = (int'(reg_address[7:0]) >> 3) & 7;
        queue_value = longint'(reg_wdata);
      end
    end

    if (reg_valid) valid_count++;
    if (reg_done) done_count++;
  end

  // Check that every write is answered with zero data
  bit answer_write = 1'b0;

  always @(posedge clk) begin
    if (!rst && reg_done && answer_write && reg_rdata != '0)
      fail($sformatf("write answered with data 0x%08X", reg_rdata));
    if (reg_valid) answer_write = reg_write;
  end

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

  // Address driven with reg_write low while an access waits, or the inverse
  // of the access when negative
  int idle_address = -1;
  int idle_addresses [4] = '{'h0201, 'h0202, 'h0285, 'h0601};

  // Run one access and wait for its answer
  task automatic access(input bit write, input int address, input logic [31:0] data,
                        output int status, output logic [31:0] value);
    int waited;
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = 16'(address);
    reg_wdata = data;
    @(negedge clk);
    reg_valid = 1'b0;
    reg_write = idle_address < 0 ? 1'(!write) : 1'b0;
    reg_address = idle_address < 0 ? ~reg_address : 16'(idle_address);
    reg_wdata = ~data;
    waited = 0;
    while (!reg_done && waited < 200) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (!reg_done) begin
      fail($sformatf("no answer for %s of 0x%04X", write ? "write" : "read", address));
      status = -1;
      value = 'x;
    end else begin
      status = int'(reg_status);
      value = reg_rdata;
    end
    @(negedge clk);
  endtask

  task automatic expect_read(input int address, input longint unsigned expected, input string what);
    int          status;
    logic [31:0] value;
    access(1'b0, address, '0, status, value);
    if (status != STATUS_OK)
      fail($sformatf("%s (0x%04X) status %0d", what, address, status));
    else if (longint'(value) != expected)
      fail($sformatf("%s (0x%04X) reads 0x%08X, expected 0x%08X", what, address, value, expected));
  endtask

  task automatic write_ok(input int address, input logic [31:0] data);
    int          status;
    logic [31:0] value;
    access(1'b1, address, data, status, value);
    if (status != STATUS_OK)
      fail($sformatf("write of 0x%04X status %0d", address, status));
  endtask

  // Read a counter and compare it with the model at reg_valid
  task automatic check_counter(input int index);
    int          status;
    logic [31:0] value;
    access(1'b0, 'h0200 + index, '0, status, value);
    if (status != STATUS_OK)
      fail($sformatf("counter 0x%02X status %0d", index, status));
    else if (longint'(value) != expected_counter)
      fail($sformatf("counter 0x%02X reads %0d, expected %0d", index, value, expected_counter));
  endtask

  task automatic check_queue(input int slot);
    int          status;
    logic [31:0] value;
    access(1'b0, 'h0285 + 8 * slot, '0, status, value);
    if (status != STATUS_OK || longint'(value) != expected_queue)
      fail($sformatf("SLOT_QUEUE_MAX %0d reads %0d status %0d, expected %0d", slot, value, status, expected_queue));
  endtask

  task automatic quiet();
    counter_step = '0;
    code_error_pulse = '0;
    disparity_error_pulse = '0;
    align_error_pulse = '0;
    slot_busy = '0;
    event_pulse = '0;
    cluster_pulse = '0;
    second_cluster_pulse = '0;
    evict_pulse = '0;
    split_pulse = '0;
    skip_pulse = '0;
    sp_hitmap = '0;
  endtask

  // Drive random steps and pulses for one cycle
  task automatic random_traffic(input int density);
    quiet();
    for (int i = 0; i < 256; i++)
      if (bank_index(i) && !own_index(i) && $urandom_range(99) < density)
        counter_step[i] = single_index(i) ? 5'($urandom_range(1)) : 5'($urandom_range(31));
    code_error_pulse = 4'($urandom);
    disparity_error_pulse = 4'($urandom);
    align_error_pulse = 4'($urandom);
    for (int k = 0; k < SLOTS; k++) begin
      slot_busy[k] = $urandom_range(3) != 0;
      event_pulse[k] = $urandom_range(3) == 0;
      cluster_pulse[k] = 1'($urandom_range(1));
      second_cluster_pulse[k] = cluster_pulse[k] && 1'($urandom_range(1));
      evict_pulse[k] = $urandom_range(3) == 0;
      split_pulse[k] = $urandom_range(3) == 0;
      skip_pulse[k] = $urandom_range(2) == 0;
      sp_hitmap[k] = 8'($urandom_range(1, 255));
      slot_queue_depth[k] = 5'($urandom);
    end
  endtask

  // Hold a reset for a few cycles and release it with an access in the first cycle after
  task automatic reset_with_access(input bit write, input int address, input logic [31:0] data,
                                   output int status, output logic [31:0] value);
    int waited;
    @(negedge clk);
    rst = 1'b1;
    bx_rst = 1'b1;
    cycles(5);
    rst = 1'b0;
    bx_rst = 1'b0;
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
    status = reg_done ? int'(reg_status) : -1;
    value = reg_rdata;
    @(negedge clk);
  endtask

  initial begin
    int          status;
    logic [31:0] value;
    int          dones;

    cycles(10);

    start("access in the first cycle after the reset ends");
    reset_with_access(1'b0, 'h0202, '0, status, value);
    if (status != STATUS_OK || value != 32'd160) fail($sformatf("STALL_LIMIT %0d status %0d", value, status));
    reset_with_access(1'b0, 'h0203, '0, status, value);
    if (status != STATUS_OK || value != 32'd245) fail($sformatf("INSERT_LIMIT %0d status %0d", value, status));
    reset_with_access(1'b0, 'h0211, '0, status, value);
    if (status != STATUS_OK || value != 32'd0) fail($sformatf("DISPARITY_ERRORS %0d status %0d", value, status));
    reset_with_access(1'b1, 'h0284, 32'd77, status, value);
    if (status != STATUS_OK) fail($sformatf("SLOT_BUSY write status %0d", status));
    expect_read('h0284, 77, "SLOT_BUSY written in the first cycle");
    reset_with_access(1'b0, 'h0609, '0, status, value);
    if (status != STATUS_OK || value != 32'd0) fail($sformatf("MON_BX_DATA %0d status %0d", value, status));
    reset_with_access(1'b1, 'h0201, 32'hFF, status, value);
    if (status != STATUS_OK || flip != 8'hFF) fail($sformatf("FLIP write status %0d, flip %02X", status, flip));
    finish();

    start("reset values");
    reset_with_access(1'b0, 'h0200, '0, status, value);
    if (status != STATUS_OK || value != 32'(link_state)) fail($sformatf("LINK_STATE 0x%08X", value));
    if (flip != '0 || stall_limit != 16'd160 || insert_limit != 16'd245)
      fail($sformatf("outputs after reset: flip %02X stall %0d insert %0d", flip, stall_limit, insert_limit));
    for (int i = 0; i < 256; i++) begin
      if (bank_index(i)) check_counter(i);
      if (queue_index(i)) check_queue((i >> 3) & 7);
    end
    for (int i = 1; i <= 5; i++) expect_read('h0600 + i, 0, "monitor register");
    expect_read('h0608, 0, "MON_BX_ADDR");
    finish();

    start("status of every address, read and write");
    for (int page = 0; page < 8; page++) begin
      for (int i = 0; i < 256; i++) begin
        int address;
        address = page * 256 + i;
        if (page != 2 && page != 6 && i % 37 != 0) continue;
        for (int write = 0; write < 2; write++) begin
          int expected;
          expected = expected_status(write[0], address);
          if (write != 0 && address == 'h0600) continue;
          access(write[0], address, '0, status, value);
          if (status != expected)
            fail($sformatf("%s of 0x%04X gave status %0d, expected %0d", write != 0 ? "write" : "read", address, status, expected));
          if (write == 0 && expected != STATUS_OK && value != '0)
            fail($sformatf("read of 0x%04X returned 0x%08X with status %0d", address, value, status));
        end
      end
    end
    access(1'b1, 'h0600, 32'd0, status, value);
    if (status != STATUS_OK) fail("MON_SNAPSHOT write 0");
    access(1'b0, 'h0600, '0, status, value);
    if (status != STATUS_OK || value != '0) fail("MON_SNAPSHOT read is not 0");
    cycles(2);
    if (done_count != valid_count) fail($sformatf("%0d answers for %0d accesses", done_count, valid_count));
    finish();

    start("configuration registers");
    write_ok('h0201, 32'hFFFF_FF5A);
    if (flip != 8'h5A) fail($sformatf("flip output %02X", flip));
    expect_read('h0201, 'h5A, "FLIP keeps bits 7:0");
    write_ok('h0202, 32'h0001_0123);
    if (stall_limit != 16'h0123) fail($sformatf("stall_limit output %0d", stall_limit));
    expect_read('h0202, 'h0123, "STALL_LIMIT keeps bits 15:0");
    write_ok('h0203, 32'd300);
    if (insert_limit != 16'd300) fail($sformatf("insert_limit output %0d", insert_limit));
    expect_read('h0203, 300, "INSERT_LIMIT");
    link_state = 16'h1234;
    expect_read('h0200, 'h1234, "LINK_STATE");
    access(1'b1, 'h0200, 32'h5555, status, value);
    if (status != STATUS_READ_ONLY) fail("LINK_STATE write not refused");
    finish();

    start("a read includes every step up to the cycle of reg_valid");
    quiet();
    write_ok('h0213, 32'd0);
    cycles(5);
    // Step LATE_HITS of link 0 in the cycle of reg_valid and in the cycle after
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_address = 16'h0213;
    counter_step['h13] = 5'd7;
    @(negedge clk);
    reg_valid = 1'b0;
    counter_step['h13] = 5'd11;
    @(negedge clk);
    counter_step['h13] = 5'd0;
    dones = 0;
    repeat (20) begin
      @(posedge clk);
      #1;
      if (reg_done) begin
        dones++;
        if (reg_rdata != 32'd7) fail($sformatf("read returned %0d, expected 7", reg_rdata));
      end
    end
    if (dones != 1) fail($sformatf("%0d answers", dones));
    @(negedge clk);
    expect_read('h0213, 18, "LATE_HITS after the second step");
    // A pulse is registered once, so a code error in the cycle before reg_valid is included
    write_ok('h0220, 32'd0);
    code_error_pulse[1] = 1'b1;
    @(negedge clk);
    code_error_pulse[1] = 1'b0;
    reg_valid = 1'b1;
    reg_address = 16'h0220;
    code_error_pulse[1] = 1'b1;
    @(negedge clk);
    reg_valid = 1'b0;
    code_error_pulse[1] = 1'b0;
    while (!reg_done) begin
      @(posedge clk);
      #1;
    end
    if (reg_rdata != 32'd1) fail($sformatf("CODE_ERRORS read %0d, expected 1", reg_rdata));
    @(negedge clk);
    expect_read('h0220, 2, "CODE_ERRORS after the pulse of the reg_valid cycle");
    finish();

    start("a write in the cycle of an update keeps the update");
    quiet();
    // Write 0 to SP_EMPTY while it steps in the cycle after reg_valid
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_address = 16'h0204;
    reg_wdata = 32'd0;
    counter_step['h04] = 5'd3;
    @(negedge clk);
    reg_valid = 1'b0;
    counter_step['h04] = 5'd1;
    @(negedge clk);
    counter_step['h04] = 5'd0;
    cycles(10);
    expect_read('h0204, 1, "writing 0 during an increment");
    // The same with a slot pulse, which reaches the bank a cycle after the pulse
    slot_busy[3] = 1'b1;
    write_ok('h029C, 32'd1000);
    slot_busy[3] = 1'b0;
    check_counter('h9C);
    finish();

    start("a write just ahead of the sweep at its counter");
    quiet();
    for (int ahead = 0; ahead <= 3; ahead++) begin
      int index;
      index = 'h34 + ahead;
      counter_step[index] = 5'd1;
      // Let the write issue one to four cycles before the sweep's turn on the same index
      while (int'(dut.counters.sweep) != entry_of(index) - ahead) @(negedge clk);
      reg_valid = 1'b1;
      reg_write = 1'b1;
      reg_address = 16'('h0200 + index);
      reg_wdata = 32'(1000 * (ahead + 1));
      @(negedge clk);
      reg_valid = 1'b0;
      cycles(8);
      counter_step[index] = 5'd0;
      check_counter(index);
    end
    finish();

    start("counters saturate");
    quiet();
    write_ok('h0205, 32'hFFFF_FFF0);
    counter_step['h05] = 5'd31;
    cycles(3);
    counter_step['h05] = 5'd0;
    expect_read('h0205, FULL, "SP_OVERFLOW saturated");
    cycles(300);
    expect_read('h0205, FULL, "SP_OVERFLOW stays saturated");
    write_ok('h0281, 32'hFFFF_FFFE);
    cluster_pulse[0] = 1'b1;
    second_cluster_pulse[0] = 1'b1;
    @(negedge clk);
    quiet();
    expect_read('h0281, FULL, "SLOT_CLUSTERS saturated");
    write_ok('h0281, 32'd5);
    expect_read('h0281, 5, "SLOT_CLUSTERS written after saturating");
    finish();

    start("receiver and slot steps");
    quiet();
    for (int i = 0; i < 256; i++)
      if (own_index(i)) write_ok('h0200 + i, 32'd0);
    for (int n = 0; n < 40; n++) begin
      code_error_pulse = 4'b0001 << (n % 4);
      align_error_pulse = 4'b1000 >> (n % 4);
      for (int k = 0; k < SLOTS; k++) begin
        event_pulse[k] = (n % (k + 1)) == 0;
        cluster_pulse[k] = n % 2 == 0;
        second_cluster_pulse[k] = n % 4 == 0;
        evict_pulse[k] = n % 5 == 0;
        split_pulse[k] = n % 3 == 0;
        skip_pulse[k] = n < 2 * k;
        slot_busy[k] = n < 30;
        sp_hitmap[k] = n % 2 == 0 ? 8'h09 : 8'h11;
      end
      @(negedge clk);
    end
    quiet();
    for (int i = 0; i < 256; i++)
      if (own_index(i)) check_counter(i);
    expect_read('h0206, 8 * 8, "EVICTIONS over all slots");
    expect_read('h0281 + 8 * 2, 20 + 10, "SLOT_CLUSTERS of slot 2");
    expect_read('h0287 + 8 * 3, 3 * 2 + 3 * 1, "SLOT_LOST of slot 3");
    expect_read('h0286 + 8 * 4, 14, "SLOT_SPLITS of slot 4");
    expect_read('h0284, 30, "SLOT_BUSY of slot 0");
    finish();

    start("queue maxima");
    quiet();
    for (int k = 0; k < SLOTS; k++) slot_queue_depth[k] = '0;
    for (int k = 0; k < SLOTS; k++) write_ok('h0285 + 8 * k, 32'd0);
    slot_queue_depth[2] = 5'd9;
    @(negedge clk);
    slot_queue_depth[2] = 5'd4;
    check_queue(2);
    if (expected_queue != 9) fail("model does not hold 9");
    write_ok('h0295, 32'd3);
    check_queue(2);
    write_ok('h0295, 32'd1000);
    check_queue(2);
    slot_queue_depth[7] = 5'd31;
    cycles(2);
    check_queue(7);
    // Bits above the depth's five come from writes alone
    slot_queue_depth[4] = 5'd20;
    write_ok('h02A5, 32'h8000_0003);
    check_queue(4);
    write_ok('h02A5, 32'h0000_0020);
    slot_queue_depth[4] = 5'd31;
    cycles(2);
    check_queue(4);
    if (expected_queue != 32) fail("model does not hold 32");
    write_ok('h02A5, 32'd7);
    check_queue(4);
    if (expected_queue != 31) fail("model does not hold 31");
    slot_queue_depth[4] = 5'd0;
    write_ok('h02A5, 32'hFFFF_FFE0);
    check_queue(4);
    // A reset clears a large maximum
    reset_with_access(1'b0, 'h02A5, '0, status, value);
    if (status != STATUS_OK || value != 32'd0) fail($sformatf("SLOT_QUEUE_MAX 4 reads 0x%08X after the reset", value));
    slot_queue_depth[4] = 5'd6;
    @(negedge clk);
    slot_queue_depth[4] = 5'd0;
    check_queue(4);
    if (expected_queue != 6) fail("model does not hold 6 after the reset");
    finish();

    start("random traffic with every counter read");
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 600; n++) begin
        int index;
        random_traffic(20);
        index = $urandom_range(255);
        if (n % 3 == 0) begin
          if (bank_index(index)) begin
            if ($urandom_range(9) == 0) begin
              logic [31:0] data;
              data = $urandom_range(3) == 0 ? 32'hFFFF_FF00 + 32'($urandom_range(255)) : $urandom;
              reg_valid = 1'b1;
              reg_write = 1'b1;
              reg_address = 16'('h0200 + index);
              reg_wdata = data;
              @(negedge clk);
              reg_valid = 1'b0;
              random_traffic(20);
              while (!reg_done) begin
                @(posedge clk);
                #1;
              end
              if (reg_status != 3'd0) fail($sformatf("write of counter 0x%02X status %0d", index, reg_status));
              @(negedge clk);
            end else begin
              check_counter(index);
            end
          end else if (queue_index(index)) begin
            check_queue((index >> 3) & 7);
          end
        end else begin
          @(negedge clk);
        end
      end
      quiet();
      cycles(600);
      for (int i = 0; i < 256; i++)
        if (bank_index(i)) check_counter(i);
      $display("  round %0d: %0d accesses so far", round, valid_count);
    end
    cycles(2);
    if (done_count != valid_count) fail($sformatf("%0d answers for %0d accesses", done_count, valid_count));
    finish();

    start("largest steps with accesses as close as the port allows");
    // Each access is issued in the cycle of the previous answer, which
    // stretches the bank's sweep the most, while every counter takes its
    // largest step in every cycle.
    quiet();
    for (int i = 0; i < 256; i++)
      if (bank_index(i)) write_ok('h0200 + i, 32'd0);
    begin
      int index;
      int reads;
      bit was_read;
      reads = 0;
      for (int n = 0; n < 4000; n++) begin
        for (int i = 0; i < 256; i++)
          if (bank_index(i) && !own_index(i)) counter_step[i] = single_index(i) ? 5'd1 : 5'd31;
        code_error_pulse = '1;
        disparity_error_pulse = '1;
        align_error_pulse = '1;
        slot_busy = '1;
        event_pulse = '1;
        cluster_pulse = '1;
        second_cluster_pulse = '1;
        evict_pulse = '1;
        split_pulse = '1;
        skip_pulse = '1;
        sp_hitmap = '{default: 8'h55};
        if (n == 0 || reg_done) begin
          if (was_read && reg_done) begin
            reads++;
            if (reg_status != 3'd0 || longint'(reg_rdata) != expected_counter)
              fail($sformatf("counter 0x%02X reads %0d status %0d, expected %0d", index, reg_rdata, reg_status,
                             expected_counter));
          end
          do index = $urandom_range(255); while (!bank_index(index));
          was_read = $urandom_range(7) != 0;
          reg_valid = 1'b1;
          reg_write = !was_read;
          reg_address = 16'('h0200 + index);
          reg_wdata = $urandom_range(1000);
        end else begin
          reg_valid = 1'b0;
        end
        @(negedge clk);
      end
      reg_valid = 1'b0;
      quiet();
      cycles(20);
      $display("  %0d reads checked", reads);
      for (int i = 0; i < 256; i++)
        if (bank_index(i)) check_counter(i);
    end
    finish();

    start("accesses in the first sweep after a reset");
    // The bank's RAM is stale after a reset, so every counter must start from
    // zero whether an access or the sweep reaches it first.
    for (int round = 0; round < 8; round++) begin
      int index;
      int reads;
      int writes;
      bit was_read;
      random_traffic(30);
      @(negedge clk);
      rst = 1'b1;
      bx_rst = 1'b1;
      cycles(3);
      rst = 1'b0;
      bx_rst = 1'b0;
      reads = 0;
      writes = 0;
      was_read = 1'b0;
      for (int n = 0; n < 400; n++) begin
        random_traffic(30);
        if (n == 0 || reg_done) begin
          if (was_read && reg_done) begin
            reads++;
            if (reg_status != 3'd0 || longint'(reg_rdata) != expected_counter)
              fail($sformatf("round %0d: counter 0x%02X reads %0d status %0d, expected %0d", round, index, reg_rdata,
                             reg_status, expected_counter));
          end else if (reg_done) begin
            writes++;
          end
          do index = $urandom_range(255); while (!bank_index(index));
          was_read = $urandom_range(2) != 0;
          reg_valid = 1'b1;
          reg_write = !was_read;
          reg_address = 16'('h0200 + index);
          reg_wdata = $urandom;
        end else begin
          reg_valid = 1'b0;
        end
        @(negedge clk);
      end
      reg_valid = 1'b0;
      quiet();
      while (!reg_done) begin
        @(posedge clk);
        #1;
      end
      @(negedge clk);
      for (int i = 0; i < 256; i++)
        if (bank_index(i)) check_counter(i);
      $display("  round %0d: %0d reads and %0d writes in the first 400 cycles", round, reads, writes);
    end
    finish();

    start("a reset while an access is pending forgets it");
    quiet();
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_address = 16'h0210;
    @(negedge clk);
    reg_valid = 1'b0;
    rst = 1'b1;
    dones = 0;
    repeat (10) begin
      @(posedge clk);
      #1;
      if (reg_done) dones++;
    end
    rst = 1'b0;
    repeat (20) begin
      @(posedge clk);
      #1;
      if (reg_done) dones++;
    end
    if (dones != 0) fail($sformatf("%0d answers after the reset", dones));
    @(negedge clk);
    check_counter('h10);
    expect_read('h0202, 160, "STALL_LIMIT back to its reset value");
    finish();

    start("answers ignore the address lines while an access waits");
    quiet();
    write_ok('h0201, 32'h0000_00A5);
    write_ok('h0202, 32'h0000_F0F0);
    write_ok('h0608, 32'd1234);
    foreach (idle_addresses[a]) begin
      idle_address = idle_addresses[a];
      for (int i = 0; i < 256; i++)
        if (bank_index(i)) check_counter(i);
      for (int k = 0; k < SLOTS; k++)
        check_queue(k);
      write_ok('h0608, 32'd1234);
      expect_read('h0608, 1234, "MON_BX_ADDR");
      expect_read('h0203, 245, "INSERT_LIMIT");
      expect_read('h0600, 0, "MON_SNAPSHOT");
    end
    idle_address = -1;
    $display("  %0d accesses with the address lines held on another register", 4 * (118 + SLOTS + 3));
    finish();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "core register testbench failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "core register testbench timed out");
  end

endmodule
