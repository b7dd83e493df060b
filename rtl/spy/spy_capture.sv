// Spy capture control and registers

module spy_capture #(
  parameter int COUNT_BITS = 10,
  parameter int READBACK_DEPTH = 512,
  parameter int FLUSH_CYCLES = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [15:0]           reg_address,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_done,
  output logic [2:0]            reg_status,
  output logic [31:0]           reg_rdata,

  input  logic                  spy_trigger,
  input  logic                  memory_ready,
  output logic                  capture_running,
  output logic [1:0]            capture_link,

  input  logic                  tap_valid,
  output logic                  tap_ready,
  input  logic [31:0]           tap_data,
  input  logic [COUNT_BITS-1:0] tap_count,
  input  logic [15:0]           lost_step,

  output logic                  write_valid,
  input  logic                  write_ready,
  output logic [31:0]           write_data,
  output logic [COUNT_BITS-1:0] write_count,
  output logic                  write_load,
  output logic [23:0]           write_start,

  output logic                  readback_flush,
  input  logic                  readback_write_rst,
  input  logic [COUNT_BITS-1:0] readback_count,
  output logic                  read_enable,
  output logic                  read_room,
  output logic                  read_load,
  output logic [23:0]           read_start,
  input  logic [23:0]           read_address,
  input  logic [3:0]            read_pending
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd2;
  localparam logic [2:0] STATUS_READ_ONLY = 3'd3;
  localparam logic [2:0] STATUS_BUSY = 3'd5;

  localparam logic [15:0] ADDRESS_CONTROL = 16'h0500;

  localparam logic [24:0] LENGTH_MAX = 25'h1000000;

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    ARMED = 3'd1,
    CAPTURING = 3'd2,
    DONE = 3'd3,
    INITIALIZING = 3'd5
  } state_t;

  function automatic logic [31:0] add_saturating(input logic [31:0] value, input logic [15:0] step);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(step);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // Registers
  state_t      state;
  logic [1:0]  control_link;
  logic [1:0]  control_source;
  logic [23:0] start;
  logic [24:0] length;
  logic [1:0]  capture_source;
  logic [24:0] remaining;
  logic [24:0] written;
  logic [31:0] ignored;
  logic [31:0] lost;
  logic        lost_seen;
  logic        readback_active;
  logic [$clog2(FLUSH_CYCLES+1)-1:0] flush_count;

  // Take the access into registers, decoded
  // Every action below starts from these registers, which keeps the address compare off the capture's own
  // paths. The answer follows a cycle later, which the register port allows.
  localparam int SELECTS = 10;

  logic                access_valid;
  logic                access_write;
  logic [31:0]         access_wdata;
  logic [SELECTS-1:0]  access_select;
  logic [SELECTS-1:0]  access_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      access_strobe <= '0;
    end else begin
      access_valid <= reg_valid;
      for (int index = 0; index < SELECTS; index++)
        access_strobe[index] <= reg_valid && reg_write && reg_address == ADDRESS_CONTROL + 16'(index);
    end
    access_write <= reg_write;
    access_wdata <= reg_wdata;
    for (int index = 0; index < SELECTS; index++)
      access_select[index] <= reg_address == ADDRESS_CONTROL + 16'(index);
  end

  logic write_control, write_arm, write_trigger, write_start_register, write_length;
  logic write_ignored, write_lost, write_read_address;
  logic arm_request, stop_request, register_trigger;
  logic arm_refused, read_refused;

  assign write_control = access_strobe[0];
  assign write_arm = access_strobe[1];
  assign write_trigger = access_strobe[2];
  assign write_start_register = access_strobe[3];
  assign write_length = access_strobe[4];
  assign write_ignored = access_strobe[7];
  assign write_lost = access_strobe[8];
  assign write_read_address = access_strobe[9];

  assign arm_refused = readback_active || state == CAPTURING || state == INITIALIZING;
  assign read_refused = state == ARMED || state == CAPTURING;
  assign arm_request = write_arm && access_wdata[0] && !arm_refused;
  assign stop_request = write_arm && !access_wdata[0];
  assign register_trigger = write_trigger && access_wdata[0];

  // Start a capture on the armed source
  logic start_capture;
  logic [1:0] ignored_step;

  always_comb begin
    start_capture = 1'b0;
    ignored_step = '0;
    if (state == ARMED && !stop_request) begin
      case (capture_source)
        2'd0: start_capture = register_trigger;
        2'd1: start_capture = spy_trigger;
        2'd2: start_capture = 1'b1;
        default: start_capture = 1'b0;
      endcase
    end
    if (register_trigger && !(start_capture && capture_source == 2'd0))
      ignored_step += 2'd1;
    if (spy_trigger && !(start_capture && capture_source == 2'd1))
      ignored_step += 2'd1;
  end

  // Pass the tap to the memory during a capture and drop its words otherwise
  // Two words wait in flip-flops between the tap FIFO and the controller, so the controller's take never
  // reaches the FIFO's block RAM enables in the same cycle. Only SPY_LENGTH words are let in, so the capture
  // can end a cycle after its last word without writing more.
  logic [1:0][31:0] staged;
  logic [1:0]       staged_count;
  logic             staged_head;
  logic [24:0]      admit_left;
  logic             admit_more;
  logic             stage_fire;
  logic             write_fire;
  logic             last_written;

  assign tap_ready = capture_running ? staged_count != 2'd2 && admit_more : 1'b1;
  assign stage_fire = tap_valid && capture_running && staged_count != 2'd2 && admit_more;
  assign write_valid = staged_count != '0 && capture_running;
  assign write_data = staged[staged_head];
  assign write_count = tap_count;
  assign write_fire = write_valid && write_ready;

  always_ff @(posedge clk) begin
    if (rst || !capture_running) begin
      staged_count <= '0;
      staged_head <= 1'b0;
    end else begin
      staged_count <= staged_count + 2'(stage_fire) - 2'(write_fire);
      if (write_fire)
        staged_head <= !staged_head;
    end
    if (stage_fire)
      staged[staged_head ^ staged_count[0]] <= tap_data;
  end

  // Capture state
  state_t next_state;

  always_comb begin
    next_state = state;
    case (state)
      INITIALIZING:
        if (memory_ready)
          next_state = IDLE;
      IDLE, DONE:
        if (arm_request)
          next_state = ARMED;
      ARMED:
        if (stop_request)
          next_state = IDLE;
        else if (start_capture)
          next_state = CAPTURING;
      CAPTURING:
        if (stop_request || last_written)
          next_state = DONE;
      default:
        next_state = INITIALIZING;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INITIALIZING;
      capture_running <= 1'b0;
      control_link <= '0;
      control_source <= '0;
      start <= '0;
      length <= LENGTH_MAX;
      capture_link <= '0;
      capture_source <= '0;
      admit_left <= '0;
      admit_more <= 1'b0;
      remaining <= '0;
      written <= '0;
      last_written <= 1'b0;
      lost_seen <= 1'b0;
      write_load <= 1'b0;
      write_start <= '0;
    end else begin
      state <= next_state;
      capture_running <= next_state == CAPTURING;
      write_load <= 1'b0;

      if (write_control) begin
        control_link <= access_wdata[1:0];
        control_source <= access_wdata[5:4];
      end
      if (write_start_register)
        start <= access_wdata[23:0];
      if (write_length) begin
        if (access_wdata == '0)
          length <= 25'd1;
        else if (access_wdata > 32'(LENGTH_MAX))
          length <= LENGTH_MAX;
        else
          length <= access_wdata[24:0];
      end

      // Follow the link setting only while no capture is armed, so the tap sees it settled
      if (state == IDLE || state == DONE)
        capture_link <= control_link;

      if (lost_step != '0)
        lost_seen <= 1'b1;

      if (arm_request) begin
        capture_link <= control_link;
        capture_source <= control_source;
        admit_left <= length;
        admit_more <= 1'b1;
        remaining <= length;
        written <= '0;
        last_written <= 1'b0;
        lost_seen <= 1'b0;
        write_load <= 1'b1;
        write_start <= start;
      end else begin
        if (stage_fire) begin
          admit_left <= admit_left - 1'b1;
          admit_more <= admit_left != 25'd1;
        end
        if (write_fire) begin
          remaining <= remaining - 1'b1;
          written <= written + 1'b1;
          last_written <= remaining == 25'd1;
        end
      end
    end
  end

  // Counters
  // The ignored triggers are counted a cycle late, which still adds them to a value written meanwhile.
  logic [1:0] ignored_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      ignored_count <= '0;
      ignored <= '0;
      lost <= '0;
    end else begin
      ignored_count <= ignored_step;
      ignored <= add_saturating(write_ignored ? access_wdata : ignored, 16'(ignored_count));
      lost <= add_saturating(write_lost ? access_wdata : lost, lost_step);
    end
  end

  // Readback
  // A new readback address empties the readback FIFO on both sides before words of the new address enter it,
  // so the eth side can never take a word prefetched from the old address.
  logic start_readback;
  logic end_readback;

  assign start_readback = write_read_address && !read_refused;
  assign end_readback = stop_request && readback_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_active <= 1'b0;
      flush_count <= '0;
      read_load <= 1'b0;
      read_start <= '0;
      readback_flush <= 1'b0;
    end else begin
      read_load <= start_readback;
      if (start_readback) begin
        readback_active <= 1'b1;
        read_start <= access_wdata[23:0];
      end else if (end_readback) begin
        readback_active <= 1'b0;
      end

      if (start_readback || end_readback)
        flush_count <= ($clog2(FLUSH_CYCLES+1))'(FLUSH_CYCLES);
      else if (flush_count != '0)
        flush_count <= flush_count - 1'b1;
      readback_flush <= start_readback || end_readback || flush_count > 1;
    end
  end

  assign read_enable = readback_active && !readback_flush && !readback_write_rst;

  // Judge the readback room a cycle late, which the 16 spare entries cover
  always_ff @(posedge clk)
    read_room <= readback_count < COUNT_BITS'(READBACK_DEPTH - 16);

  // Answer the access
  // The next readback address is the fetch address less the words on their way and in the FIFO, and it is
  // a few cycles late because the FIFO's read pointer crosses from the eth domain.
  logic [23:0] fetch_address;
  logic [23:0] words_ahead;
  logic [23:0] next_readback_address;

  // Take the fetch address and the words ahead of it in the same cycle, so a fetch cannot fall between them
  always_ff @(posedge clk) begin
    fetch_address <= read_address;
    words_ahead <= 24'(read_pending) + 24'(readback_count);
    next_readback_address <= fetch_address - words_ahead;
  end

  // Select the value read as an OR of the decoded registers, which is flatter than a priority chain
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    read_value |= {32{access_select[0]}} & {26'd0, control_source, 2'd0, control_link};
    read_value |= {32{access_select[3]}} & {8'd0, start};
    read_value |= {32{access_select[4]}} & {7'd0, length};
    read_value |= {32{access_select[5]}} & {22'd0, readback_active, lost_seen, 5'd0, state};
    read_value |= {32{access_select[6]}} & {7'd0, written};
    read_value |= {32{access_select[7]}} & ignored;
    read_value |= {32{access_select[8]}} & lost;
    read_value |= {32{access_select[9]}} & {8'd0, next_readback_address};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
      reg_status <= STATUS_OK;
      reg_rdata <= '0;
    end else begin
      reg_done <= access_valid;
      if (access_valid) begin
        reg_rdata <= access_write ? '0 : read_value;
        if (access_select == '0)
          reg_status <= STATUS_NO_REGISTER;
        else if (access_strobe[5] || access_strobe[6])
          reg_status <= STATUS_READ_ONLY;
        else if ((access_strobe[1] && access_wdata[0] && arm_refused) || (access_strobe[9] && read_refused))
          reg_status <= STATUS_BUSY;
        else
          reg_status <= STATUS_OK;
      end
    end
  end

endmodule
