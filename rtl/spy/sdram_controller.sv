// SDRAM controller

module sdram_controller #(
  parameter int INIT_CYCLES = 13334,
  parameter int REFRESH_INTERVAL = 1000,
  parameter int CAS_LATENCY = 3,
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RAS = 6,
  parameter int T_RC = 9,
  parameter int T_RFC = 15,
  parameter int T_WR = 2,
  parameter int T_MRD = 2,
  parameter int BURST_START = 32,
  parameter int WRITE_WAIT = 64,
  parameter int COUNT_BITS = 10
) (
  input  logic                  clk,
  input  logic                  rst,
  output logic                  ready,

  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [31:0]           write_data,
  input  logic [COUNT_BITS-1:0] write_count,
  input  logic                  write_load,
  input  logic [23:0]           write_start,

  input  logic                  read_enable,
  input  logic                  read_room,
  input  logic                  read_load,
  input  logic [23:0]           read_start,
  output logic                  read_valid,
  output logic [31:0]           read_data,
  output logic [23:0]           read_address,
  output logic [3:0]            read_pending,

  output logic                  sdram_cke,
  output logic                  sdram_cs_n,
  output logic                  sdram_ras_n,
  output logic                  sdram_cas_n,
  output logic                  sdram_we_n,
  output logic [1:0]            sdram_ba,
  output logic [12:0]           sdram_a,
  output logic [3:0]            sdram_dqm,
  output logic [31:0]           dq_out,
  output logic                  dq_release,
  input  logic [31:0]           dq_in
);

  // Data of a read reaches the input register two cycles after CAS latency, counted from the command
  // decision, because of the output register and the round trip of the I/O timing budget.
  localparam int READ_CAPTURE = CAS_LATENCY + 2;
  localparam int SPACING_BITS = 5;
  localparam int TURNAROUND = CAS_LATENCY + 2;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] COMMAND_INHIBIT = 4'b1111;
  localparam logic [3:0] COMMAND_NOP = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE = 4'b0011;
  localparam logic [3:0] COMMAND_READ = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE = 4'b0100;
  localparam logic [3:0] COMMAND_TERMINATE = 4'b0110;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH = 4'b0001;
  localparam logic [3:0] COMMAND_MODE = 4'b0000;

  // Full-page sequential bursts for reads and writes
  localparam logic [12:0] MODE_WORD = {3'b000, 1'b0, 2'b00, 3'(CAS_LATENCY), 1'b0, 3'b111};

  typedef enum logic [2:0] {
    POWER_UP,
    START_PRECHARGE,
    START_REFRESH,
    START_MODE,
    OPERATE,
    ISSUE,
    WRITING,
    READING
  } state_t;

  state_t state;

  logic issue_active;
  logic issue_precharge;
  logic issue_refresh;
  logic issue_mode;
  logic issue_write_word;
  logic issue_read_word;

  // Command spacing
  // Each rule is a down counter loaded when its command is issued, and its flag is registered, so the
  // command decision starts from flip-flops alone.
  localparam int RULES = 9;
  localparam int RULE_RCD = 0;
  localparam int RULE_RAS = 1;
  localparam int RULE_RC = 2;
  localparam int RULE_RP = 3;
  localparam int RULE_RFC = 4;
  localparam int RULE_MRD = 5;
  localparam int RULE_WR = 6;
  localparam int RULE_TURN = 7;
  localparam int RULE_RELEASE = 8;

  // Cycles from the command to the first one allowed, or for the release, cycles the bus stays released
  function automatic int rule_load(input int rule);
    case (rule)
      RULE_RCD: return T_RCD - 1;
      RULE_RAS: return T_RAS - 1;
      RULE_RC: return T_RC - 1;
      RULE_RP: return T_RP - 1;
      RULE_RFC: return T_RFC - 1;
      RULE_MRD: return T_MRD - 1;
      RULE_WR: return T_WR - 1;
      RULE_TURN: return TURNAROUND + 1;
      default: return TURNAROUND;
    endcase
  endfunction

  for (genvar rule = 0; rule < RULES; rule++) begin : spacing_check
    if (rule_load(rule) < 0 || rule_load(rule) >= (1 << SPACING_BITS)) begin : too_long
      $error("sdram_controller: command spacing rule %0d does not fit its counter", rule);
    end
  end

  logic [RULES-1:0]                 rule_issue;
  logic [RULES-1:0][SPACING_BITS-1:0] rule_count;
  logic [RULES-1:0]                 rule_met;

  assign rule_issue = {issue_read_word, issue_read_word, issue_write_word, issue_mode, issue_refresh,
                       issue_precharge, issue_active, issue_active, issue_active};

  // Count down and judge the next count from the registers first, so the issue only picks a result
  for (genvar rule = 0; rule < RULES; rule++) begin : spacing
    logic [SPACING_BITS-1:0] count_down;
    logic                  met_next;

    assign count_down = rule_count[rule] == '0 ? '0 : rule_count[rule] - 1'b1;
    assign met_next = rule_count[rule] <= SPACING_BITS'(1);

    always_ff @(posedge clk) begin
      if (rst) begin
        rule_count[rule] <= '0;
        rule_met[rule] <= 1'b1;
      end else if (rule_issue[rule]) begin
        rule_count[rule] <= SPACING_BITS'(rule_load(rule));
        rule_met[rule] <= rule_load(rule) == 0;
      end else begin
        rule_count[rule] <= count_down;
        rule_met[rule] <= met_next;
      end
    end
  end

  // Command rules
  logic        row_open;
  logic [14:0] open_row;
  logic        precharge_allowed;
  logic        activate_allowed;
  logic        refresh_allowed;
  logic        access_allowed;
  logic        write_turn_allowed;

  assign precharge_allowed = rule_met[RULE_RAS] && rule_met[RULE_WR];
  assign activate_allowed = rule_met[RULE_RP] && rule_met[RULE_RC] && rule_met[RULE_RFC] && rule_met[RULE_MRD];
  assign refresh_allowed = !row_open && rule_met[RULE_RP] && rule_met[RULE_RFC] && rule_met[RULE_MRD];
  assign access_allowed = rule_met[RULE_RCD];
  assign write_turn_allowed = rule_met[RULE_TURN];

  // Refresh timer
  logic [$clog2(REFRESH_INTERVAL)-1:0] refresh_count;
  logic                                refresh_pending;

  always_ff @(posedge clk) begin
    if (rst || !ready) begin
      refresh_count <= '0;
      refresh_pending <= 1'b0;
    end else begin
      if (refresh_count == ($clog2(REFRESH_INTERVAL))'(REFRESH_INTERVAL - 1))
        refresh_count <= '0;
      else
        refresh_count <= refresh_count + 1'b1;
      if (refresh_count == ($clog2(REFRESH_INTERVAL))'(REFRESH_INTERVAL - 1))
        refresh_pending <= 1'b1;
      else if (issue_refresh)
        refresh_pending <= 1'b0;
    end
  end

  // Burst start rule for writes
  // A write burst waits for BURST_START words, or for WRITE_WAIT cycles when fewer come, so the tail of a
  // capture still reaches the memory. The fill test is a cycle old, which only delays a start.
  logic [$clog2(WRITE_WAIT+1)-1:0] write_wait_count;
  logic                            write_enough;
  logic                            write_wanted;
  logic                            read_wanted;

  assign write_wanted = write_valid && write_enough;
  assign read_wanted = read_enable && read_room;

  // Addresses: bank 23:22, row 21:9, column 8:0
  logic [23:0] write_address;

  // Compare the open row with both addresses a cycle ahead
  // The comparisons are registered, so the controller lets one cycle pass after every command or address
  // change before it decides again (settle).
  logic write_row_hit;
  logic read_row_hit;
  logic write_row_end;
  logic read_row_end;
  logic settle;

  always_ff @(posedge clk) begin
    write_row_hit <= row_open && open_row == write_address[23:9];
    read_row_hit <= row_open && open_row == read_address[23:9];
  end

  // Keep a flag for an address at the start of a row, updated with the address
  always_ff @(posedge clk) begin
    if (rst) begin
      write_row_end <= 1'b1;
      read_row_end <= 1'b1;
    end else begin
      if (write_load)
        write_row_end <= write_start[8:0] == '0;
      else if (issue_write_word)
        write_row_end <= write_address[8:0] == '1;
      if (read_load)
        read_row_end <= read_start[8:0] == '0;
      else if (issue_read_word)
        read_row_end <= read_address[8:0] == '1;
    end
  end

  // Plan the next command from registered state, and issue it in the following cycle
  // The rules only loosen while no command is issued, and words can only leave the staging registers
  // through this controller, so the plan still holds a cycle later.
  typedef enum logic [2:0] {
    PLAN_NONE,
    PLAN_PRECHARGE,
    PLAN_REFRESH,
    PLAN_ACTIVE,
    PLAN_WRITE,
    PLAN_READ
  } plan_t;

  plan_t plan;
  logic  plan_write;
  plan_t plan_kind;
  logic  plan_for_write;

  always_comb begin
    plan = PLAN_NONE;
    if (refresh_pending || (write_wanted && row_open && !write_row_hit)
        || (!write_wanted && read_wanted && row_open && !read_row_hit)) begin
      // Close the row for a refresh or another row
      if (row_open) begin
        if (precharge_allowed)
          plan = PLAN_PRECHARGE;
      end else if (refresh_allowed) begin
        plan = PLAN_REFRESH;
      end
    end else if (write_wanted || read_wanted) begin
      if (!row_open) begin
        if (activate_allowed)
          plan = PLAN_ACTIVE;
      end else if (write_wanted) begin
        if (access_allowed && write_turn_allowed)
          plan = PLAN_WRITE;
      end else if (access_allowed) begin
        plan = PLAN_READ;
      end
    end
  end

  assign plan_write = write_wanted;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_kind <= PLAN_NONE;
      plan_for_write <= 1'b0;
    end else if (state == OPERATE) begin
      if (settle)
        plan_kind <= PLAN_NONE;
      else
        plan_kind <= plan;
      plan_for_write <= plan_write;
    end
  end

  // Address of the planned command, from addresses that hold still until it is issued
  logic [1:0]  plan_ba;
  logic [12:0] plan_a;

  always_comb begin
    plan_ba = '0;
    plan_a = '0;
    case (plan_kind)
      PLAN_PRECHARGE: plan_a[10] = 1'b1;
      PLAN_ACTIVE: {plan_ba, plan_a} = plan_for_write ? write_address[23:9] : read_address[23:9];
      PLAN_WRITE: {plan_ba, plan_a} = {write_address[23:22], 4'b0000, write_address[8:0]};
      PLAN_READ: {plan_ba, plan_a} = {read_address[23:22], 4'b0000, read_address[8:0]};
      default: ;
    endcase
  end

  // Word issue, kept apart from the command decision so a take reaches the staging registers in few levels
  logic in_writing;
  logic in_reading;
  logic write_planned;
  logic read_planned;
  logic read_go;

  assign read_go = read_enable && !read_load;
  assign issue_write_word = write_valid && ((in_writing && !write_row_end && !refresh_pending) || write_planned);
  assign issue_read_word = read_go && ((in_reading && read_room && !read_row_end && !refresh_pending)
                                       || read_planned);

  // Command decision
  logic [3:0]  next_command;
  logic [1:0]  next_ba;
  logic [12:0] next_a;
  logic        next_dqm;
  state_t      next_state;
  logic [15:0] init_count;
  logic        init_done;
  logic        second_refresh;

  always_comb begin
    next_command = COMMAND_NOP;
    next_ba = '0;
    next_a = '0;
    next_dqm = 1'b0;
    next_state = state;
    issue_active = 1'b0;
    issue_precharge = 1'b0;
    issue_refresh = 1'b0;
    issue_mode = 1'b0;

    case (state)
      POWER_UP: begin
        next_command = COMMAND_INHIBIT;
        next_dqm = 1'b1;
        if (init_done) begin
          next_command = COMMAND_PRECHARGE;
          next_a[10] = 1'b1;
          issue_precharge = 1'b1;
          next_state = START_PRECHARGE;
        end
      end

      START_PRECHARGE: begin
        next_dqm = 1'b1;
        if (refresh_allowed) begin
          next_command = COMMAND_REFRESH;
          issue_refresh = 1'b1;
          next_state = START_REFRESH;
        end
      end

      START_REFRESH: begin
        next_dqm = 1'b1;
        if (refresh_allowed) begin
          if (second_refresh) begin
            next_command = COMMAND_MODE;
            next_a = MODE_WORD;
            issue_mode = 1'b1;
            next_state = START_MODE;
          end else begin
            next_command = COMMAND_REFRESH;
            issue_refresh = 1'b1;
          end
        end
      end

      START_MODE: begin
        next_dqm = 1'b1;
        if (rule_met[RULE_MRD])
          next_state = OPERATE;
      end

      OPERATE: begin
        if (!settle && plan_kind != PLAN_NONE)
          next_state = ISSUE;
      end

      ISSUE: begin
        next_ba = plan_ba;
        next_a = plan_a;
        next_state = OPERATE;
        case (plan_kind)
          PLAN_PRECHARGE: begin
            next_command = COMMAND_PRECHARGE;
            issue_precharge = 1'b1;
          end
          PLAN_REFRESH: begin
            next_command = COMMAND_REFRESH;
            issue_refresh = 1'b1;
          end
          PLAN_ACTIVE: begin
            next_command = COMMAND_ACTIVE;
            issue_active = 1'b1;
          end
          // A capture stopped or a readback flushed since the plan drops the access
          PLAN_WRITE:
            if (write_valid) begin
              next_command = COMMAND_WRITE;
              next_state = WRITING;
            end
          PLAN_READ:
            if (read_go) begin
              next_command = COMMAND_READ;
              next_state = READING;
            end
          default: ;
        endcase
      end

      WRITING: begin
        // Stop at the end of the row, for a refresh, or when the words run out
        if (!issue_write_word) begin
          next_command = COMMAND_TERMINATE;
          next_dqm = 1'b1;
          next_state = OPERATE;
        end
      end

      READING: begin
        if (!issue_read_word) begin
          next_command = COMMAND_TERMINATE;
          next_state = OPERATE;
        end
      end

      default: next_state = POWER_UP;
    endcase
  end

  assign write_ready = issue_write_word;

  // State, rows and addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= POWER_UP;
      ready <= 1'b0;
      init_count <= 16'(INIT_CYCLES);
      init_done <= 1'b0;
      second_refresh <= 1'b0;
      row_open <= 1'b0;
      open_row <= '0;
      write_wait_count <= '0;
      write_enough <= 1'b0;
      settle <= 1'b1;
      in_writing <= 1'b0;
      in_reading <= 1'b0;
      write_planned <= 1'b0;
      read_planned <= 1'b0;
      write_address <= '0;
      read_address <= '0;
    end else begin
      state <= next_state;
      if (state == POWER_UP && init_count != '0)
        init_count <= init_count - 1'b1;
      init_done <= init_count == 16'd1 || init_count == '0;
      if (issue_refresh && state == START_REFRESH)
        second_refresh <= 1'b1;
      if (next_state == OPERATE && state == START_MODE)
        ready <= 1'b1;

      if (issue_active) begin
        row_open <= 1'b1;
        open_row <= {plan_ba, plan_a};
      end else if (issue_precharge) begin
        row_open <= 1'b0;
      end

      settle <= next_command != COMMAND_NOP || next_state != state || write_load || read_load;
      write_enough <= write_count >= COUNT_BITS'(BURST_START)
                      || write_wait_count == ($clog2(WRITE_WAIT+1))'(WRITE_WAIT);

      in_writing <= next_state == WRITING;
      in_reading <= next_state == READING;
      write_planned <= next_state == ISSUE && plan == PLAN_WRITE;
      read_planned <= next_state == ISSUE && plan == PLAN_READ;

      if (!write_valid || write_planned)
        write_wait_count <= '0;
      else if (state == OPERATE && write_wait_count != ($clog2(WRITE_WAIT+1))'(WRITE_WAIT))
        write_wait_count <= write_wait_count + 1'b1;

      if (write_load)
        write_address <= write_start;
      else if (issue_write_word)
        write_address <= write_address + 1'b1;

      if (read_load)
        read_address <= read_start;
      else if (issue_read_word)
        read_address <= read_address + 1'b1;
    end
  end

  // I/O-cell registers on every output pin
  // Each pin gets its own kept register, because synthesis would otherwise merge equal ones (the byte masks)
  // into one flip-flop that no I/O cell can hold. The DQ output registers have no reset, because they share
  // their I/O cell with the input registers.
  localparam int PIN_BITS = 4 + 2 + 13 + 4;
  localparam logic [PIN_BITS-1:0] PIN_RESET = {COMMAND_INHIBIT, 2'b00, 13'd0, 4'hF};

  logic [PIN_BITS-1:0] pin_next;
  logic [PIN_BITS-1:0] pin_q;

  assign pin_next = {next_command, next_ba, next_a, {4{next_dqm}}};

  for (genvar pin = 0; pin < PIN_BITS; pin++) begin : pin_register
    (* syn_useioff *) logic q;

    (* keep *) always_ff @(posedge clk) begin
      if (rst)
        q <= PIN_RESET[pin];
      else
        q <= pin_next[pin];
    end

    assign pin_q[pin] = q;
  end

  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = pin_q;

  // Hold cke high, also through a reset, so a burst cut by an sdram reset runs on masked and deselected
  // until the start-up precharge, which the memory treats as ordinary operation
  assign sdram_cke = 1'b1;

  (* syn_useioff *) logic [31:0] dq_out_q;

  always_ff @(posedge clk) dq_out_q <= write_data;

  assign dq_out = dq_out_q;

  // Drive DQ except around reads
  // The tristate control cannot sit in the I/O cell, because synthesis puts an inverter in front of the
  // buffer. DQ is therefore driven whenever no read data can be on the bus, and released from the READ
  // command until the turnaround has passed, so the late enable never meets a write word.
  always_ff @(posedge clk) begin
    if (rst)
      dq_release <= 1'b1;
    else
      dq_release <= !ready || issue_read_word || state == READING || !rule_met[RULE_RELEASE];
  end

  (* syn_useioff *) logic [31:0] dq_in_q;

  always_ff @(posedge clk) dq_in_q <= dq_in;

  // Track read words until their data is captured
  logic [READ_CAPTURE-1:0] read_shift;

  always_ff @(posedge clk) begin
    if (rst || !read_enable) begin
      read_shift <= '0;
      read_valid <= 1'b0;
    end else begin
      read_shift <= {read_shift[READ_CAPTURE-2:0], issue_read_word};
      read_valid <= read_shift[READ_CAPTURE-1];
    end
    read_data <= dq_in_q;
  end

  always_comb begin
    read_pending = 4'(read_valid);
    for (int i = 0; i < READ_CAPTURE; i++)
      read_pending += 4'(read_shift[i]);
  end

endmodule
