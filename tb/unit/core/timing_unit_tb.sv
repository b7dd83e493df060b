// Timing unit testbench

module timing_unit_tb;

  import readout_pkg::*;

  localparam int BX_PERIOD = 25000;
  localparam int CORE_PERIOD = 11667;
  localparam int FC_BITS = 6;
  localparam int QUIET_BITS = 5;

  typedef enum int {
    TAG_NONE,
    TAG_BX_RESET,
    TAG_SPY,
    TAG_SNAPSHOT,
    TAG_UNKNOWN,
    TAG_PARITY
  } tag_t;

  typedef struct {
    logic bit_value;
    tag_t tag;
  } line_bit_t;

  // Clocks and resets
  logic bx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic bx_rst = 1'b1;
  logic core_rst = 1'b1;

  always #(BX_PERIOD / 2) bx_clk = ~bx_clk;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Device under test
  logic        line = 1'b0;
  logic [15:0] seq_gray;
  logic [15:0] seq;
  logic [11:0] bxid;
  logic        spy_trigger;
  logic        counter_snapshot;
  logic [31:0] fc_unknown;
  logic [31:0] fc_parity;
  logic [31:0] bx_resets;
  logic        flywheel_enable = 1'b1;
  logic        flywheel;
  logic        record_valid;
  logic        record_ready = 1'b1;
  bx_record_t  record;
  logic        record_reset;

  timing_unit dut (
    .bx_clk           (bx_clk),
    .bx_rst           (bx_rst),
    .fast_command_line(line),
    .flywheel_enable  (flywheel_enable),
    .seq_gray         (seq_gray),
    .seq              (seq),
    .bxid             (bxid),
    .spy_trigger      (spy_trigger),
    .counter_snapshot (counter_snapshot),
    .fc_unknown       (fc_unknown),
    .fc_parity        (fc_parity),
    .bx_resets        (bx_resets),
    .flywheel         (flywheel),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record           (record),
    .record_reset     (record_reset)
  );

  // Decoder alone, behind its own line register as in the unit
  logic        alone_rst = 1'b1;
  logic        alone_drive = 1'b0;
  logic        alone_line;
  logic        alone_bx_reset;
  logic        alone_spy;
  logic        alone_snapshot;
  logic [31:0] alone_unknown;
  logic [31:0] alone_parity;

  always_ff @(posedge bx_clk)
    alone_line <= alone_rst ? 1'b0 : alone_drive;

  fast_command decoder_alone (
    .clk             (bx_clk),
    .rst             (alone_rst),
    .line            (alone_line),
    .bx_reset        (alone_bx_reset),
    .spy_trigger     (alone_spy),
    .counter_snapshot(alone_snapshot),
    .unknown_count   (alone_unknown),
    .parity_count    (alone_parity)
  );

  // Test bookkeeping
  string case_names [$];
  int    case_errors [string];
  string current_case = "setup";
  int    corrupt = 0;

  function automatic void fail(input string message);
    if (case_errors[current_case] < 8)
      $display("  error in '%s': %s", current_case, message);
    case_errors[current_case] = case_errors[current_case] + 1;
  endfunction

  task automatic begin_case(input string name);
    current_case = name;
    case_names.push_back(name);
    case_errors[name] = 0;
    $display("[%0t ns] case: %s", $time / 1000, name);
  endtask

  function automatic logic [15:0] from_gray(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // Fast-command line driver
  line_bit_t bits [$];

  // With +corrupt the last bad-parity frame goes out with good parity, to show the checks fail
  task automatic send_frame(input logic [3:0] code, input logic bad_parity, input logic honest = 1'b1);
    tag_t tag;
    logic parity;
    line_bit_t entry;

    parity = ^code;
    if (bad_parity)
      tag = TAG_PARITY;
    else if (code == 4'h1)
      tag = TAG_BX_RESET;
    else if (code == 4'h2)
      tag = TAG_SPY;
    else if (code == 4'h3)
      tag = TAG_SNAPSHOT;
    else
      tag = TAG_UNKNOWN;

    entry.tag = TAG_NONE;
    entry.bit_value = 1'b1;
    bits.push_back(entry);
    for (int i = 3; i >= 0; i--) begin
      entry.bit_value = code[i];
      bits.push_back(entry);
    end
    entry.bit_value = (bad_parity && honest) ? !parity : parity;
    entry.tag = tag;
    bits.push_back(entry);
  endtask

  // Send a frame that the decoder must ignore, so the reference expects nothing of it
  task automatic send_ignored_frame(input logic [3:0] code);
    send_frame(code, 1'b0);
    bits[bits.size() - 1].tag = TAG_NONE;
  endtask

  task automatic send_idle(input int count);
    line_bit_t entry;
    entry.bit_value = 1'b0;
    entry.tag = TAG_NONE;
    repeat (count) bits.push_back(entry);
  endtask

  // Reference BX numbering, built from the line as driven
  logic [11:0] expected_bxid [int];
  logic        expected_epoch [int];
  logic        expected_flywheel [int];
  int          pending_reset_seq = -1;
  int          pending_spy_seq = -1;
  int          pending_snapshot_seq = -1;
  int          spy_seen = 0;
  int          snapshot_seen = 0;
  int          spy_expected = 0;
  int          snapshot_expected = 0;
  int          unknown_expected = 0;
  int          parity_expected = 0;
  int          reference_bxid = -1;
  int          previous_seq = -1;
  int          bx_cycles = 0;
  int          gray_errors = 0;
  int          bx_now_errors = 0;
  logic [15:0] seq_now;
  logic        bx_restarted = 1'b0;

  // Reference flywheel, with the enable that the unit sampled on the edge that started this BX
  logic        armed_reference = 1'b0;
  logic        enable_sampled = 1'b1;
  int          flywheel_expected = 0;
  int          flywheel_seen = 0;

  always @(posedge bx_clk)
    enable_sampled <= flywheel_enable;

  // In the single-bit error check the line carries inverted bits, so the reference takes its commands from the
  // decoder, and each command that the decoder takes is checked against the commands that were sent
  bit          follow_decoder = 1'b0;
  int          sent_act [int];
  int          false_commands = 0;
  int          taken_commands = 0;

  always @(negedge bx_clk) begin
    line_bit_t entry;
    int        now_seq;
    bit        flywheel_due;

    seq_now = from_gray(seq_gray);
    now_seq = int'(seq_now);
    if (seq_now != seq)
      gray_errors++;
    bx_cycles++;

    if (!bx_rst) begin
      // Build the reference BXID of this BX; s = 0 repeats while the unit is still held
      if (now_seq == 0 && previous_seq != 65535) begin
        reference_bxid = 0;
        bx_restarted = 1'b0;
        armed_reference = 1'b0;
        flywheel_due = 1'b0;
        expected_epoch[now_seq] = 1'b1;
      end else begin
        if (now_seq != ((previous_seq + 1) & 32'hFFFF))
          gray_errors++;
        expected_epoch[now_seq] = 1'b0;
        flywheel_due = 1'b0;
        if (now_seq == pending_reset_seq) begin
          armed_reference = reference_bxid == ORBIT_BX - 1;
          expected_epoch[now_seq] = 1'b1;
        end else if (reference_bxid == ORBIT_BX - 1) begin
          if (armed_reference && enable_sampled) begin
            expected_epoch[now_seq] = 1'b1;
            flywheel_due = 1'b1;
            flywheel_expected++;
          end
          armed_reference = 1'b0;
        end
        reference_bxid = (reference_bxid == ORBIT_BX - 1) ? 0 : reference_bxid + 1;
      end
      if (now_seq == pending_reset_seq) begin
        reference_bxid = 0;
        pending_reset_seq = -1;
      end
      expected_flywheel[now_seq] = flywheel_due;
      if (flywheel)
        flywheel_seen++;
      if (flywheel != flywheel_due)
        fail($sformatf("flywheel pulse %0b at seq %0d, expected %0b", flywheel, now_seq, flywheel_due));

      // Check each command that the decoder takes against those sent; it acts on the next BX
      if (follow_decoder) begin
        int act;
        int code;
        act = (now_seq + 1) & 32'hFFFF;
        code = 0;
        if (dut.bx_reset_command) begin
          code = 1;
          pending_reset_seq = act;
        end
        if (dut.spy_command) begin
          code = 2;
          pending_spy_seq = act;
          spy_expected++;
        end
        if (dut.snapshot_command) begin
          code = 3;
          pending_snapshot_seq = act;
          snapshot_expected++;
        end
        if (code != 0) begin
          taken_commands++;
          if (!sent_act.exists(act) || sent_act[act] != code) begin
            false_commands++;
            fail($sformatf("command 0x%0h taken for seq %0d was not sent for that BX", code, act));
          end
        end
        if (sent_act.exists((now_seq - 8) & 32'hFFFF))
          sent_act.delete((now_seq - 8) & 32'hFFFF);
      end
      expected_bxid[now_seq] = 12'(reference_bxid);
      if (bxid != 12'(reference_bxid))
        bx_now_errors++;
      previous_seq = now_seq;

      if (spy_trigger) begin
        spy_seen++;
        if (now_seq != pending_spy_seq)
          fail($sformatf("spy trigger at now_seq %0d, expected %0d", now_seq, pending_spy_seq));
      end
      if (counter_snapshot) begin
        snapshot_seen++;
        if (now_seq != pending_snapshot_seq)
          fail($sformatf("counter snapshot at now_seq %0d, expected %0d", now_seq, pending_snapshot_seq));
      end

      // Drive the next bit and note when its command should act
      if (bits.size() != 0) begin
        entry = bits.pop_front();
        line = entry.bit_value;
        if (follow_decoder) begin
          if (entry.tag inside {TAG_BX_RESET, TAG_SPY, TAG_SNAPSHOT})
            sent_act[(now_seq + 2) & 32'hFFFF] = int'(entry.tag);
        end else case (entry.tag)
          TAG_BX_RESET: pending_reset_seq = (now_seq + 2) & 32'hFFFF;
          TAG_SPY: begin
            pending_spy_seq = (now_seq + 2) & 32'hFFFF;
            spy_expected++;
          end
          TAG_SNAPSHOT: begin
            pending_snapshot_seq = (now_seq + 2) & 32'hFFFF;
            snapshot_expected++;
          end
          TAG_UNKNOWN: unknown_expected++;
          TAG_PARITY: parity_expected++;
          default: ;
        endcase
      end else begin
        line = 1'b0;
      end
    end else begin
      bx_restarted = 1'b1;
      previous_seq = -1;
      line = 1'b0;
    end
  end

  // Record checker on the core side
  int   records = 0;
  int   first_record_seq = -1;
  bit   first_record_epoch = 1'b0;
  int   last_record_seq = -1;
  int   record_gaps = 0;
  int   epoch_records = 0;
  logic check_records = 1'b1;

  always @(negedge core_clk) begin
    #1;
    if (record_valid && record_ready) begin
      int seq;
      seq = int'(record.seq);
      records++;
      if (core_rst || record_reset)
        fail("record offered while the core side is in reset");
      if (!expected_bxid.exists(seq)) begin
        fail($sformatf("record seq %0d was never counted in the bx domain", seq));
      end else begin
        if (record.bxid != expected_bxid[seq])
          fail($sformatf("seq %0d has BXID %0d, expected %0d", seq, record.bxid, expected_bxid[seq]));
        if (record.epoch_start != expected_epoch[seq])
          fail($sformatf("seq %0d epoch_start %0b, expected %0b", seq, record.epoch_start, expected_epoch[seq]));
        if (record.flywheel != expected_flywheel[seq])
          fail($sformatf("seq %0d flywheel mark %0b, expected %0b", seq, record.flywheel, expected_flywheel[seq]));
      end
      if (record.epoch_start)
        epoch_records++;
      if (first_record_seq < 0) begin
        first_record_seq = seq;
        first_record_epoch = record.epoch_start;
      end
      if (last_record_seq >= 0 && seq != ((last_record_seq + 1) & 32'hFFFF))
        record_gaps++;
      last_record_seq = seq;
    end
  end

  task automatic wait_bx(input int count);
    repeat (count) @(posedge bx_clk);
  endtask

  // Start a frame in the first BX after the unit's stretched reset ends
  task automatic wait_unit_release();
    do
      @(negedge bx_clk);
    while (dut.unit_rst);
  endtask

  task automatic wait_line_idle();
    while (bits.size() != 0)
      @(posedge bx_clk);
    wait_bx(4);
  endtask

  // Wait for the BX in which the reference BXID is the given one, after the line driver has run
  task automatic wait_bxid(input int value);
    do begin
      @(negedge bx_clk);
      #1;
    end while (reference_bxid != value);
  endtask

  // Send a frame whose command would act on the next wrap, so its parity bit goes out in BXID 3562
  task automatic send_at_wrap(input logic [3:0] code, input logic bad_parity);
    wait_line_idle();
    wait_bxid(ORBIT_BX - 2 - FC_BITS);
    send_frame(code, bad_parity);
    wait_line_idle();
  endtask

  task automatic pass_wrap();
    wait_bxid(ORBIT_BX - 1);
    wait_bx(20);
  endtask

  // Scenario
  initial begin
    int seq_before;
    int gaps_before;
    int records_before;
    int epochs_before;

    if ($test$plusargs("corrupt"))
      corrupt = 1;

    $display("timing unit testbench");
    #(BX_PERIOD * 4);
    @(negedge bx_clk);
    bx_rst = 1'b0;
    @(negedge core_clk);
    core_rst = 1'b0;

    begin_case("first BX after the release has s = 0, BXID 0 and the epoch bit");
    wait_bx(20);
    if (first_record_seq != 0 || !first_record_epoch)
      fail($sformatf("first record seq %0d epoch %0b", first_record_seq, first_record_epoch));

    begin_case("records follow every BX");
    gaps_before = record_gaps;
    wait_bx(200);
    if (record_gaps != gaps_before)
      fail($sformatf("%0d gaps in the record sequence", record_gaps - gaps_before));
    if (records < 150)
      fail($sformatf("only %0d records", records));

    begin_case("BX reset acts on the BX after its parity bit");
    send_frame(4'h1, 1'b0);
    wait_line_idle();
    wait_bx(10);
    if (epoch_records != 2)
      fail($sformatf("%0d epoch starts seen, expected the release and one command", epoch_records));

    begin_case("back-to-back frames");
    send_frame(4'h2, 1'b0);
    send_frame(4'h1, 1'b0);
    send_frame(4'h3, 1'b0);
    wait_line_idle();
    wait_bx(10);
    if (epoch_records != 3)
      fail($sformatf("%0d epoch starts seen, expected 3", epoch_records));

    begin_case("spy trigger and counter snapshot pulses");
    send_idle(3);
    send_frame(4'h2, 1'b0);
    send_idle(7);
    send_frame(4'h3, 1'b0);
    wait_line_idle();
    wait_bx(4);
    if (spy_seen != spy_expected || spy_seen != 2)
      fail($sformatf("%0d spy triggers, expected %0d", spy_seen, spy_expected));
    if (snapshot_seen != snapshot_expected || snapshot_seen != 2)
      fail($sformatf("%0d snapshots, expected %0d", snapshot_seen, snapshot_expected));

    begin_case("unknown codes are counted and ignored");
    send_frame(4'h0, 1'b0);
    send_frame(4'h7, 1'b0);
    send_idle(2);
    send_frame(4'hF, 1'b0);
    wait_line_idle();
    if (fc_unknown != 32'(unknown_expected) || unknown_expected != 3)
      fail($sformatf("FC_UNKNOWN %0d, expected %0d", fc_unknown, unknown_expected));
    if (epoch_records != 3)
      fail("an unknown code moved the BXID");

    begin_case("parity errors are counted and ignored");
    send_frame(4'h1, 1'b1);
    send_frame(4'h2, 1'b1);
    send_frame(4'h1, 1'b1, corrupt == 0);
    wait_line_idle();
    wait_bx(4);
    if (fc_parity != 32'(parity_expected) || parity_expected != 3)
      fail($sformatf("FC_PARITY %0d, expected %0d", fc_parity, parity_expected));
    if (epoch_records != 3 || spy_seen != 2)
      fail("a frame with bad parity took effect");

    begin_case("BXID wraps from 3563 to 0");
    send_frame(4'h1, 1'b0);
    wait_line_idle();
    wait_bx(ORBIT_BX + 20);
    if (epoch_records != 4)
      fail($sformatf("%0d epoch starts, expected 4", epoch_records));

    begin_case("sequence number survives BX resets and wraps at 65536");
    seq_before = int'(seq_now);
    wait_bx(65536 - 200);
    if (int'(seq_now) >= seq_before)
      fail($sformatf("no wrap seen, seq went from %0d to %0d", seq_before, seq_now));
    if (record_gaps != 0)
      fail($sformatf("%0d gaps in the record sequence", record_gaps));

    begin_case("seq_gray, seq and BXID follow the counters");
    if (gray_errors != 0)
      fail($sformatf("%0d BX where seq_gray or seq did not step by one", gray_errors));
    if (bx_now_errors != 0)
      fail($sformatf("%0d BX where the BXID output differed", bx_now_errors));
    if (bx_resets != 32'(epoch_records - 1))
      fail($sformatf("BX_RESETS %0d, expected %0d", bx_resets, epoch_records - 1));

    begin_case("core reset alone in mid-traffic");
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst = 1'b0;
    first_record_seq = -1;
    records_before = records;
    epochs_before = epoch_records;
    wait_unit_release();

    // Expect the frame of the first BX to be ignored, because the line has not yet been seen quiet
    send_ignored_frame(4'h1);
    send_idle(QUIET_BITS);
    send_frame(4'h1, 1'b0);
    wait_line_idle();
    wait_bx(40);
    if (records - records_before < 30)
      fail($sformatf("only %0d records after the reset", records - records_before));
    if (first_record_seq != 0 || !first_record_epoch)
      fail($sformatf("first record after the reset has seq %0d, epoch %0b", first_record_seq, first_record_epoch));
    if (epoch_records - epochs_before != 2)
      fail($sformatf("%0d epoch starts after the reset, expected the release and the second command", epoch_records - epochs_before));
    if (fc_unknown != 0 || fc_parity != 0)
      fail($sformatf("FC_UNKNOWN %0d and FC_PARITY %0d after the reset, expected 0", fc_unknown, fc_parity));

    begin_case("bx reset alone in mid-traffic");
    @(negedge bx_clk);
    bx_rst = 1'b1;
    wait_bx(3);
    @(negedge bx_clk);
    bx_rst = 1'b0;
    first_record_seq = -1;
    records_before = records;
    epochs_before = epoch_records;
    wait_unit_release();

    // Expect the frame of the first BX to be ignored, because the line has not yet been seen quiet
    send_ignored_frame(4'h1);
    send_idle(QUIET_BITS);
    send_frame(4'h1, 1'b0);
    wait_line_idle();
    wait_bx(40);
    if (records - records_before < 30)
      fail($sformatf("only %0d records after the reset", records - records_before));
    if (first_record_seq != 0 || !first_record_epoch)
      fail($sformatf("first record after the reset has seq %0d, epoch %0b", first_record_seq, first_record_epoch));
    if (epoch_records - epochs_before != 2)
      fail($sformatf("%0d epoch starts after the reset, expected the release and the second command", epoch_records - epochs_before));
    if (fc_unknown != 0 || fc_parity != 0)
      fail($sformatf("FC_UNKNOWN %0d and FC_PARITY %0d after the reset, expected 0", fc_unknown, fc_parity));

    begin_case("BX reset on a wrap arms the flywheel, which replaces the next one when it is lost");
    seq_before = flywheel_seen;
    epochs_before = epoch_records;
    send_at_wrap(4'h1, 1'b0);
    send_at_wrap(4'h1, 1'b1);
    wait_bx(20);
    if (flywheel_seen - seq_before != 1 || epoch_records - epochs_before != 2)
      fail($sformatf("%0d flywheel epochs and %0d epoch starts, expected 1 and 2", flywheel_seen - seq_before,
                     epoch_records - epochs_before));

    begin_case("a wrap after a flywheel epoch does not fire again");
    seq_before = flywheel_seen;
    pass_wrap();
    if (flywheel_seen != seq_before)
      fail("the flywheel fired without a command on the wrap before");

    begin_case("two BX resets lost in a row, only the first is replaced");
    seq_before = flywheel_seen;
    send_at_wrap(4'h1, 1'b0);
    send_at_wrap(4'h1, 1'b1);
    send_at_wrap(4'h1, 1'b1);
    wait_bx(20);
    if (flywheel_seen - seq_before != 1)
      fail($sformatf("%0d flywheel epochs, expected 1", flywheel_seen - seq_before));

    begin_case("BX reset off the wrap does not arm");
    seq_before = flywheel_seen;
    wait_bxid(1000);
    send_frame(4'h1, 1'b0);
    send_at_wrap(4'h1, 1'b1);
    wait_bx(20);
    if (flywheel_seen != seq_before)
      fail("the flywheel fired after a BX reset off the wrap");

    begin_case("flywheel disabled, a lost BX reset is not replaced");
    seq_before = flywheel_seen;
    flywheel_enable = 1'b0;
    send_at_wrap(4'h1, 1'b0);
    send_at_wrap(4'h1, 1'b1);
    wait_bx(20);
    if (flywheel_seen != seq_before)
      fail("the flywheel fired while disabled");

    begin_case("enable written 0 to 1 mid-run with no BX reset due");
    seq_before = flywheel_seen;
    send_at_wrap(4'h1, 1'b0);
    pass_wrap();
    wait_bxid(1000);
    flywheel_enable = 1'b1;
    pass_wrap();
    if (flywheel_seen != seq_before)
      fail("the flywheel fired after the enable was written with no BX reset due");

    begin_case("bx reset clears the armed flag");
    seq_before = flywheel_seen;
    send_at_wrap(4'h1, 1'b0);
    wait_bxid(500);
    @(negedge bx_clk);
    bx_rst = 1'b1;
    wait_bx(3);
    @(negedge bx_clk);
    bx_rst = 1'b0;
    wait_unit_release();
    wait_bx(ORBIT_BX + 20);
    if (flywheel_seen != seq_before)
      fail("the flywheel fired at the first wrap after a bx reset");

    // Every sequence of up to three frames of codes 0x1 to 0x3 with 0 to 6 idle bits between them and 6 on each side,
    // once for every bit of it inverted
    begin_case("single-bit errors create or move no command");
    begin
      automatic int windows = 0;
      automatic int trials = 0;
      follow_decoder = 1'b1;
      for (int frames = 0; frames <= 3; frames++) begin
        automatic int code_choices = frames == 0 ? 1 : frames == 1 ? 3 : frames == 2 ? 9 : 27;
        automatic int gap_choices = frames <= 1 ? 1 : frames == 2 ? 7 : 49;
        for (int codes = 0; codes < code_choices; codes++)
          for (int gaps = 0; gaps < gap_choices; gaps++) begin
            automatic line_bit_t window [$];
            automatic line_bit_t entry;
            automatic int code_digits = codes;
            automatic int gap_digits = gaps;
            entry.tag = TAG_NONE;
            entry.bit_value = 1'b0;
            repeat (6) window.push_back(entry);
            for (int f = 0; f < frames; f++) begin
              logic [3:0] code;
              if (f > 0) begin
                entry.tag = TAG_NONE;
                entry.bit_value = 1'b0;
                repeat (gap_digits % 7) window.push_back(entry);
                gap_digits = gap_digits / 7;
              end
              code = 4'(1 + code_digits % 3);
              code_digits = code_digits / 3;
              entry.tag = TAG_NONE;
              entry.bit_value = 1'b1;
              window.push_back(entry);
              for (int i = 3; i >= 0; i--) begin
                entry.bit_value = code[i];
                window.push_back(entry);
              end
              entry.bit_value = ^code;
              entry.tag = tag_t'(code);
              window.push_back(entry);
            end
            entry.tag = TAG_NONE;
            entry.bit_value = 1'b0;
            repeat (6) window.push_back(entry);
            windows++;
            for (int flip = 0; flip < window.size(); flip++) begin
              while (bits.size() > 64)
                @(posedge bx_clk);
              foreach (window[i]) begin
                entry = window[i];
                if (i == flip)
                  entry.bit_value = !entry.bit_value;
                bits.push_back(entry);
              end
              trials++;
            end
          end
        $display("  windows of %0d frames done, %0d inverted bits so far, %0d commands taken, %0d false", frames, trials,
                 taken_commands, false_commands);
      end
      wait_line_idle();
      wait_bx(10);
      follow_decoder = 1'b0;
      if (windows != 1390 || trials != 49395)
        fail($sformatf("%0d windows and %0d inverted bits, expected 1390 and 49395", windows, trials));
      if (false_commands != 0)
        fail($sformatf("%0d commands taken that were not sent for their BX", false_commands));
      if (taken_commands == 0)
        fail("no command taken at all");
    end

    // Frames of 0x1 to 0x3 with 0 to 6 idle bits between them, the unit reset and released 18 times at each phase
    begin_case("bx and core resets released inside frames count nothing and create no command");
    begin
      automatic int relocked = 0;
      automatic int false_before = false_commands;
      follow_decoder = 1'b1;
      for (int domain = 0; domain < 2; domain++)
        for (int phase = 0; phase < 18; phase++) begin
          automatic string domain_name = domain == 0 ? "bx" : "core";
          automatic int    taken_before;
          automatic int    stale [$];
          wait_line_idle();
          for (int f = 0; f < 42; f++) begin
            send_idle(f % 7);
            send_frame(4'(1 + f % 3), 1'b0);
          end
          wait_bx(10 + phase);

          // Reset the bx domain or the core side for three cycles
          if (domain == 0) begin
            @(negedge bx_clk);
            bx_rst = 1'b1;
            wait_bx(3);
            @(negedge bx_clk);
            bx_rst = 1'b0;
          end else begin
            @(negedge core_clk);
            core_rst = 1'b1;
            repeat (3) @(negedge core_clk);
            core_rst = 1'b0;
          end
          wait_unit_release();

          // Drop the commands noted before the reset, whose sequence numbers come round again
          foreach (sent_act[key])
            if (key >= 8)
              stale.push_back(key);
          foreach (stale[i])
            sent_act.delete(stale[i]);

          taken_before = taken_commands;
          wait_line_idle();
          wait_bx(10);
          if (taken_commands > taken_before)
            relocked++;
          if (fc_unknown != 0 || fc_parity != 0)
            fail($sformatf("%s reset at phase %0d: FC_UNKNOWN %0d, FC_PARITY %0d", domain_name, phase, fc_unknown,
                           fc_parity));
        end
      follow_decoder = 1'b0;
      $display("  36 releases, %0d with commands taken afterwards, %0d false commands", relocked,
               false_commands - false_before);
      if (relocked != 36)
        fail($sformatf("commands taken after only %0d of 36 releases", relocked));
      if (false_commands != false_before)
        fail($sformatf("%0d commands taken that were not sent for their BX", false_commands - false_before));
    end

    // Every window of up to three frames of codes 0x0 to 0x3 with 0 to 6 idle bits between them, released at every
    // bit and followed by idle bits and one frame of each code. Exactly the frames that start after the first
    // QUIET_BITS 0 bits in a row that the decoder sees must be taken, each on its own parity bit.
    begin_case("decoder released at every bit of every window takes only the frames after a quiet line");
    begin
      automatic int windows = 0;
      automatic int releases = 0;
      automatic int wrong = 0;
      automatic int wrong_counts = 0;
      automatic int taken = 0;
      for (int frames = 0; frames <= 3; frames++) begin
        automatic int code_choices = frames == 0 ? 1 : frames == 1 ? 4 : frames == 2 ? 16 : 64;
        automatic int gap_choices = frames <= 1 ? 1 : frames == 2 ? 7 : 49;
        for (int codes = 0; codes < code_choices; codes++)
          for (int gaps = 0; gaps < gap_choices; gaps++) begin
            automatic logic window [$];
            automatic int   frame_start [$];
            automatic int   frame_code [$];
            automatic int   code_digits = codes;
            automatic int   gap_digits = gaps;
            automatic int   tail;

            // Build the window and its tail
            for (int f = 0; f < frames + 4; f++) begin
              logic [3:0] code;
              if (f < frames) begin
                if (f > 0) begin
                  repeat (gap_digits % 7) window.push_back(1'b0);
                  gap_digits = gap_digits / 7;
                end
                code = 4'(code_digits % 4);
                code_digits = code_digits / 4;
              end else begin
                if (f == frames)
                  repeat (QUIET_BITS + 1) window.push_back(1'b0);
                code = 4'(f - frames);
              end
              frame_start.push_back(window.size());
              frame_code.push_back(int'(code));
              window.push_back(1'b1);
              for (int i = 3; i >= 0; i--)
                window.push_back(code[i]);
              window.push_back(^code);
            end
            tail = frame_start[frames];
            repeat (QUIET_BITS + 1) window.push_back(1'b0);
            windows++;

            for (int release_bit = 0; release_bit <= tail - QUIET_BITS - 1; release_bit++) begin
              automatic int expected [int];
              automatic int unknown_due = 0;
              automatic int lock = -1;
              automatic int run = 0;
              releases++;

              // Find where the line has been 0 long enough, the release bit itself not counted
              for (int n = release_bit + 1; n < window.size() && lock < 0; n++) begin
                run = window[n] ? 0 : run + 1;
                if (run == QUIET_BITS)
                  lock = n + 1;
              end
              foreach (frame_start[f])
                if (lock >= 0 && frame_start[f] >= lock) begin
                  expected[frame_start[f] + FC_BITS - 1] = frame_code[f];
                  if (frame_code[f] == 0)
                    unknown_due++;
                end
              if (lock < 0 || lock > tail)
                wrong++;

              // Release with the window's bit at the last reset edge, as the unit's line register loses it
              @(negedge bx_clk);
              alone_rst = 1'b1;
              alone_drive = window[release_bit];
              @(negedge bx_clk);
              alone_rst = 1'b0;
              alone_drive = window[release_bit + 1];
              for (int n = release_bit + 1; n < window.size(); n++) begin
                int code;
                @(negedge bx_clk);
                code = alone_bx_reset ? 1 : alone_spy ? 2 : alone_snapshot ? 3 : -1;
                if (code > 0)
                  taken++;
                if ((int'(alone_bx_reset) + int'(alone_spy) + int'(alone_snapshot)) > 1 ||
                    code != (expected.exists(n) && expected[n] != 0 ? expected[n] : -1)) begin
                  wrong++;
                  if (wrong <= 4)
                    fail($sformatf("window of %0d frames released at bit %0d: command %0d at bit %0d", frames,
                                   release_bit, code, n));
                end
                alone_drive = n + 1 < window.size() ? window[n + 1] : 1'b0;
              end
              @(negedge bx_clk);
              if (alone_parity != 0 || alone_unknown != 32'(unknown_due)) begin
                wrong_counts++;
                if (wrong_counts <= 4)
                  fail($sformatf("window of %0d frames released at bit %0d: FC_PARITY %0d, FC_UNKNOWN %0d, expected 0 and %0d",
                                 frames, release_bit, alone_parity, alone_unknown, unknown_due));
              end
            end
          end
        $display("  windows of %0d frames done, %0d releases so far, %0d commands taken, %0d wrong, %0d wrong counts",
                 frames, releases, taken, wrong, wrong_counts);
      end
      if (windows != 3253 || releases != 80221)
        fail($sformatf("%0d windows and %0d releases, expected 3253 and 80221", windows, releases));
      if (wrong != 0 || wrong_counts != 0)
        fail($sformatf("%0d wrong commands and %0d wrong counts", wrong, wrong_counts));
    end

    // Summary
    begin
      automatic int passed = 0;
      automatic int failed = 0;
      foreach (case_names[i]) begin
        if (case_errors[case_names[i]] == 0)
          passed++;
        else begin
          failed++;
          $display("FAILED: %s", case_names[i]);
        end
      end
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0)
        $fatal(1, "timing unit testbench failed");
      $finish;
    end
  end

endmodule
