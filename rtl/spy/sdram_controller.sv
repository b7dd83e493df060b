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
  localparam int SINCE_BITS = 5;
  localparam logic [SINCE_BITS-1:0] SINCE_MAX = '1;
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
    WRITING,
    READING
  } state_t;

  state_t state;

  // Time since each kind of command, in cycles, saturating
  logic [SINCE_BITS-1:0] since_active;
  logic [SINCE_BITS-1:0] since_precharge;
  logic [SINCE_BITS-1:0] since_refresh;
  logic [SINCE_BITS-1:0] since_mode;
  logic [SINCE_BITS-1:0] since_write;
  logic [SINCE_BITS-1:0] since_read;

  logic issue_active;
  logic issue_precharge;
  logic issue_refresh;
  logic issue_mode;
  logic issue_write_word;
  logic issue_read_word;

  function automatic logic [SINCE_BITS-1:0] step_since(input logic [SINCE_BITS-1:0] since, input logic issued);
    if (issued)
      return SINCE_BITS'(1);
    if (since == SINCE_MAX)
      return since;
    return since + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      since_active <= SINCE_MAX;
      since_precharge <= SINCE_MAX;
      since_refresh <= SINCE_MAX;
      since_mode <= SINCE_MAX;
      since_write <= SINCE_MAX;
      since_read <= SINCE_MAX;
    end else begin
      since_active <= step_since(since_active, issue_active);
      since_precharge <= step_since(since_precharge, issue_precharge);
      since_refresh <= step_since(since_refresh, issue_refresh);
      since_mode <= step_since(since_mode, issue_mode);
      since_write <= step_since(since_write, issue_write_word);
      since_read <= step_since(since_read, issue_read_word);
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

  assign precharge_allowed = since_active >= SINCE_BITS'(T_RAS) && since_write >= SINCE_BITS'(T_WR);
  assign activate_allowed = since_precharge >= SINCE_BITS'(T_RP) && since_active >= SINCE_BITS'(T_RC)
                            && since_refresh >= SINCE_BITS'(T_RFC) && since_mode >= SINCE_BITS'(T_MRD);
  assign refresh_allowed = !row_open && since_precharge >= SINCE_BITS'(T_RP)
                           && since_refresh >= SINCE_BITS'(T_RFC) && since_mode >= SINCE_BITS'(T_MRD);
  assign access_allowed = since_active >= SINCE_BITS'(T_RCD);
  assign write_turn_allowed = since_read >= SINCE_BITS'(TURNAROUND + 2);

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
  // capture still reaches the memory.
  logic [$clog2(WRITE_WAIT+1)-1:0] write_wait_count;
  logic                            write_wanted;
  logic                            read_wanted;

  assign write_wanted = write_valid && (write_count >= COUNT_BITS'(BURST_START)
                                        || write_wait_count == ($clog2(WRITE_WAIT+1))'(WRITE_WAIT));
  assign read_wanted = read_enable && read_room;

  // Addresses: bank 23:22, row 21:9, column 8:0
  logic [23:0] write_address;
  logic [14:0] target_row;

  assign target_row = write_wanted ? write_address[23:9] : read_address[23:9];

  // Command decision
  logic [3:0]  next_command;
  logic [1:0]  next_ba;
  logic [12:0] next_a;
  logic        next_dqm;
  state_t      next_state;
  logic [15:0] init_count;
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
    issue_write_word = 1'b0;
    issue_read_word = 1'b0;

    case (state)
      POWER_UP: begin
        next_command = COMMAND_INHIBIT;
        next_dqm = 1'b1;
        if (init_count == '0) begin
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
        if (since_mode >= SINCE_BITS'(T_MRD))
          next_state = OPERATE;
      end

      OPERATE: begin
        if (refresh_pending || (row_open && (write_wanted || read_wanted) && open_row != target_row)) begin
          // Close the row for a refresh or another row
          if (row_open) begin
            if (precharge_allowed) begin
              next_command = COMMAND_PRECHARGE;
              next_a[10] = 1'b1;
              issue_precharge = 1'b1;
            end
          end else if (refresh_allowed) begin
            next_command = COMMAND_REFRESH;
            issue_refresh = 1'b1;
          end
        end else if (write_wanted || read_wanted) begin
          if (!row_open) begin
            if (activate_allowed) begin
              next_command = COMMAND_ACTIVE;
              next_ba = target_row[14:13];
              next_a = target_row[12:0];
              issue_active = 1'b1;
            end
          end else if (write_wanted) begin
            if (access_allowed && write_turn_allowed) begin
              next_command = COMMAND_WRITE;
              next_ba = write_address[23:22];
              next_a = {4'b0000, write_address[8:0]};
              issue_write_word = 1'b1;
              next_state = WRITING;
            end
          end else if (access_allowed) begin
            next_command = COMMAND_READ;
            next_ba = read_address[23:22];
            next_a = {4'b0000, read_address[8:0]};
            issue_read_word = 1'b1;
            next_state = READING;
          end
        end
      end

      WRITING: begin
        // Stop at the end of the row, for a refresh, or when the words run out
        if (write_valid && write_address[8:0] != '0 && !refresh_pending) begin
          issue_write_word = 1'b1;
        end else begin
          next_command = COMMAND_TERMINATE;
          next_dqm = 1'b1;
          next_state = OPERATE;
        end
      end

      READING: begin
        if (read_wanted && !read_load && read_address[8:0] != '0 && !refresh_pending) begin
          issue_read_word = 1'b1;
        end else begin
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
      second_refresh <= 1'b0;
      row_open <= 1'b0;
      open_row <= '0;
      write_wait_count <= '0;
      write_address <= '0;
      read_address <= '0;
    end else begin
      state <= next_state;
      if (state == POWER_UP && init_count != '0)
        init_count <= init_count - 1'b1;
      if (issue_refresh && state == START_REFRESH)
        second_refresh <= 1'b1;
      if (next_state == OPERATE && state == START_MODE)
        ready <= 1'b1;

      if (issue_active) begin
        row_open <= 1'b1;
        open_row <= target_row;
      end else if (issue_precharge) begin
        row_open <= 1'b0;
      end

      if (!write_valid || (issue_write_word && state == OPERATE))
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
  localparam int PIN_BITS = 1 + 4 + 2 + 13 + 4;
  localparam logic [PIN_BITS-1:0] PIN_RESET = {1'b0, COMMAND_INHIBIT, 2'b00, 13'd0, 4'hF};

  logic [PIN_BITS-1:0] pin_next;
  logic [PIN_BITS-1:0] pin_q;

  assign pin_next = {1'b1, next_command, next_ba, next_a, {4{next_dqm}}};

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

  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = pin_q;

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
      dq_release <= !ready || issue_read_word || state == READING || since_read <= SINCE_BITS'(TURNAROUND);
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
