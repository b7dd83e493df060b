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
  localparam logic [15:0] ADDRESS_ARM = 16'h0501;
  localparam logic [15:0] ADDRESS_TRIGGER = 16'h0502;
  localparam logic [15:0] ADDRESS_START = 16'h0503;
  localparam logic [15:0] ADDRESS_LENGTH = 16'h0504;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0505;
  localparam logic [15:0] ADDRESS_WRITTEN = 16'h0506;
  localparam logic [15:0] ADDRESS_IGNORED = 16'h0507;
  localparam logic [15:0] ADDRESS_LOST = 16'h0508;
  localparam logic [15:0] ADDRESS_READ_ADDR = 16'h0509;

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

  // Decode the access
  logic write_control, write_arm, write_trigger, write_start_register, write_length;
  logic write_ignored, write_lost, write_read_address;
  logic arm_request, stop_request, register_trigger;
  logic arm_refused, read_refused;

  assign write_control = reg_valid && reg_write && reg_address == ADDRESS_CONTROL;
  assign write_arm = reg_valid && reg_write && reg_address == ADDRESS_ARM;
  assign write_trigger = reg_valid && reg_write && reg_address == ADDRESS_TRIGGER;
  assign write_start_register = reg_valid && reg_write && reg_address == ADDRESS_START;
  assign write_length = reg_valid && reg_write && reg_address == ADDRESS_LENGTH;
  assign write_ignored = reg_valid && reg_write && reg_address == ADDRESS_IGNORED;
  assign write_lost = reg_valid && reg_write && reg_address == ADDRESS_LOST;
  assign write_read_address = reg_valid && reg_write && reg_address == ADDRESS_READ_ADDR;

  assign arm_refused = readback_active || state == CAPTURING || state == INITIALIZING;
  assign read_refused = state == ARMED || state == CAPTURING;
  assign arm_request = write_arm && reg_wdata[0] && !arm_refused;
  assign stop_request = write_arm && !reg_wdata[0];
  assign register_trigger = write_trigger && reg_wdata[0];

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
  logic write_fire;

  assign write_valid = tap_valid && state == CAPTURING;
  assign write_data = tap_data;
  assign write_count = tap_count;
  assign tap_ready = state == CAPTURING ? write_ready : 1'b1;
  assign write_fire = write_valid && write_ready;

  // Capture state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INITIALIZING;
      control_link <= '0;
      control_source <= '0;
      start <= '0;
      length <= LENGTH_MAX;
      capture_link <= '0;
      capture_source <= '0;
      remaining <= '0;
      written <= '0;
      lost_seen <= 1'b0;
      write_load <= 1'b0;
      write_start <= '0;
    end else begin
      write_load <= 1'b0;

      if (write_control) begin
        control_link <= reg_wdata[1:0];
        control_source <= reg_wdata[5:4];
      end
      if (write_start_register)
        start <= reg_wdata[23:0];
      if (write_length) begin
        if (reg_wdata == '0)
          length <= 25'd1;
        else if (reg_wdata > 32'(LENGTH_MAX))
          length <= LENGTH_MAX;
        else
          length <= reg_wdata[24:0];
      end

      // Follow the link setting only while no capture is armed, so the tap sees it settled
      if (state == IDLE || state == DONE)
        capture_link <= control_link;

      if (lost_step != '0)
        lost_seen <= 1'b1;

      case (state)
        INITIALIZING:
          if (memory_ready)
            state <= IDLE;
        IDLE, DONE:
          if (arm_request)
            state <= ARMED;
        ARMED:
          if (stop_request)
            state <= IDLE;
          else if (start_capture)
            state <= CAPTURING;
        CAPTURING:
          if (stop_request || (write_fire && remaining == 25'd1))
            state <= DONE;
        default:
          state <= INITIALIZING;
      endcase

      if (arm_request) begin
        capture_link <= control_link;
        capture_source <= control_source;
        remaining <= length;
        written <= '0;
        lost_seen <= 1'b0;
        write_load <= 1'b1;
        write_start <= start;
      end else if (write_fire) begin
        remaining <= remaining - 1'b1;
        written <= written + 1'b1;
      end
    end
  end

  assign capture_running = state == CAPTURING;

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      ignored <= '0;
      lost <= '0;
    end else begin
      ignored <= add_saturating(write_ignored ? reg_wdata : ignored, 16'(ignored_step));
      lost <= add_saturating(write_lost ? reg_wdata : lost, lost_step);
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
        read_start <= reg_wdata[23:0];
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
  assign read_room = readback_count < COUNT_BITS'(READBACK_DEPTH - 16);

  // Answer the access
  logic [23:0] next_readback_address;

  assign next_readback_address = read_address - 24'(read_pending) - 24'(readback_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
      reg_status <= STATUS_OK;
      reg_rdata <= '0;
    end else begin
      reg_done <= reg_valid;
      if (reg_valid) begin
        reg_status <= STATUS_OK;
        reg_rdata <= '0;
        case (reg_address)
          ADDRESS_CONTROL: reg_rdata <= {26'd0, control_source, 2'd0, control_link};
          ADDRESS_ARM: if (reg_write && reg_wdata[0] && arm_refused) reg_status <= STATUS_BUSY;
          ADDRESS_TRIGGER: ;
          ADDRESS_START: reg_rdata <= {8'd0, start};
          ADDRESS_LENGTH: reg_rdata <= {7'd0, length};
          ADDRESS_STATUS: begin
            reg_rdata <= {22'd0, readback_active, lost_seen, 5'd0, state};
            if (reg_write)
              reg_status <= STATUS_READ_ONLY;
          end
          ADDRESS_WRITTEN: begin
            reg_rdata <= {7'd0, written};
            if (reg_write)
              reg_status <= STATUS_READ_ONLY;
          end
          ADDRESS_IGNORED: reg_rdata <= ignored;
          ADDRESS_LOST: reg_rdata <= lost;
          ADDRESS_READ_ADDR: begin
            reg_rdata <= {8'd0, next_readback_address};
            if (reg_write && read_refused)
              reg_status <= STATUS_BUSY;
          end
          default: reg_status <= STATUS_NO_REGISTER;
        endcase
      end
    end
  end

endmodule
