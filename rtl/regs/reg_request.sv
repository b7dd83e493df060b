// Register request runner

module reg_request
  import regs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     request_valid,
  output logic                     request_ready,
  input  logic [7:0]               request_data,
  input  logic                     request_last,
  input  logic [47:0]              request_mac,
  input  logic [31:0]              request_ip,
  input  logic [15:0]              request_port,
  input  logic [10:0]              request_length,

  output logic                     response_valid,
  input  logic                     response_ready,
  output logic [7:0]               response_data,
  output logic                     response_last,
  output logic [47:0]              response_mac,
  output logic [31:0]              response_ip,
  output logic [15:0]              response_port,
  output logic [10:0]              response_length,

  output logic [TARGETS-1:0]       access_valid,
  output logic [TARGETS-1:0]       access_cancel,
  output logic                     access_write,
  output logic [15:0]              access_address,
  output logic [31:0]              access_wdata,
  input  logic [TARGETS-1:0]       access_done,
  input  logic [TARGETS-1:0][2:0]  access_status,
  input  logic [TARGETS-1:0][31:0] access_rdata,

  input  logic                     readback_valid,
  output logic                     readback_ready,
  input  logic [31:0]              readback_data,
  input  logic                     readback_dead,

  input  logic [31:0]              bus_timeout,
  output logic                     timeout_pulse,
  output logic                     error_pulse,
  output logic                     dropped_pulse
);

  // Two request buffers of 512 words. One request runs and then sends its response from its own buffer,
  // where the statuses and values replace the request words, while the other buffer takes the next request.
  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_READY,
    BUFFER_RUNNING
  } buffer_state_t;

  buffer_state_t buffer_state [2];
  logic [47:0]   buffer_mac [2];
  logic [31:0]   buffer_ip [2];
  logic [15:0]   buffer_port [2];
  logic [7:0]    buffer_records [2];
  logic          buffer_shape_good [2];

  logic       ram_write [2];
  logic [8:0] ram_write_address [2];
  logic [31:0] ram_write_data [2];
  logic       ram_read;
  logic [8:0] ram_read_address;
  logic [31:0] ram_read_data [2];

  // Fill a free buffer from the stream, and drop the datagram when none is free
  logic        fill_buffer;
  logic        in_frame;
  logic        fill_keep;
  logic        fill_accept;
  logic        fill_open;
  logic [1:0]  buffer_free;
  logic [1:0]  buffer_free_next;
  logic        fill_buffer_next;
  logic        fill_write;
  logic [11:0] fill_count;
  logic [31:0] fill_word;
  logic [31:0] fill_word_next;

  assign request_ready = !rst;
  assign fill_accept = in_frame ? fill_keep : fill_open;

  always_comb begin
    fill_word_next = (fill_count[1:0] == 2'd0) ? 32'd0 : fill_word;
    fill_word_next[8 * (3 - int'(fill_count[1:0])) +: 8] = request_data;
  end

  assign fill_write = request_valid && fill_accept && !fill_count[11] && (fill_count[1:0] == 2'd3 || request_last);

  // Store each word a cycle later, which takes the buffer choice off the memory inputs
  logic [1:0]  fill_store;
  logic [8:0]  fill_store_address;
  logic [31:0] fill_store_data;

  always_ff @(posedge clk) begin
    if (rst)
      fill_store <= '0;
    else
      fill_store <= {fill_write && fill_buffer, fill_write && !fill_buffer};
    fill_store_address <= fill_count[10:2];
    fill_store_data <= fill_word_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      fill_keep <= 1'b0;
      fill_buffer <= 1'b0;
      fill_count <= '0;
      fill_word <= '0;
      dropped_pulse <= 1'b0;
    end else begin
      dropped_pulse <= 1'b0;
      if (request_valid) begin
        fill_word <= fill_word_next;
        fill_count <= request_last ? 12'd0 : (fill_count[11] ? fill_count : fill_count + 12'd1);
        in_frame <= !request_last;
        if (!in_frame) begin
          fill_keep <= fill_accept;
          dropped_pulse <= !fill_accept;
        end
        if (request_last && fill_accept)
          fill_buffer <= !fill_buffer;
      end
    end
  end

  // Record the source of each datagram with its buffer, and judge its length at the last byte: a whole
  // number of records, 1 to 180, all received
  always_ff @(posedge clk) begin
    if (request_valid && !in_frame && fill_accept) begin
      buffer_mac[fill_buffer] <= request_mac;
      buffer_ip[fill_buffer] <= request_ip;
      buffer_port[fill_buffer] <= request_port;
    end
    if (request_valid && request_last && fill_accept) begin
      buffer_records[fill_buffer] <= 8'((request_length - 11'd8) >> 3);
      buffer_shape_good[fill_buffer] <= fill_count + 12'd1 == {1'b0, request_length} && request_length[2:0] == 3'd0
                                        && request_length >= 11'd16 && request_length <= 11'(8 + 8 * MAX_RECORDS);
    end
  end

  // Runner
  typedef enum logic [4:0] {
    RUN_IDLE,
    RUN_FETCH,
    RUN_FETCH_WORD,
    RUN_HEADER,
    RUN_CHECK,
    RUN_OPERATION,
    RUN_DATA,
    RUN_DECIDE,
    RUN_DISPATCH,
    RUN_WAIT,
    RUN_BLOCK_WORD,
    RUN_ZERO_FILL,
    RUN_STATUS,
    RUN_VALUE,
    RUN_NEXT,
    RUN_SEND,
    RUN_DONE
  } run_state_t;

  run_state_t  state;
  run_state_t  after_fetch;
  run_state_t  after_access;
  logic        run_buffer;
  logic [31:0] word;
  logic [7:0]  records;
  logic [7:0]  record;
  logic [8:0]  record_address;
  logic [7:0]  operation;
  logic [2:0]  status;
  logic [31:0] value;
  logic        block;
  logic [8:0]  block_left;
  logic [8:0]  block_address;
  logic [8:0]  response_words;
  logic [31:0] timer;
  logic [2:0]  target;
  logic        expired;
  logic        target_none;
  logic        to_readback;
  logic [8:0]  send_address;
  logic [1:0]  send_byte;
  logic        send_loaded;
  logic        send_final;
  logic [31:0] send_word;
  logic        run_write;
  logic [8:0]  run_write_address;
  logic [31:0] run_write_data;
  logic        run_write_zero;
  logic        run_write_gap_zero;

  // Register each buffer's word before choosing between them, because the block RAM output is slow
  logic [31:0] buffer_word [2];

  always_ff @(posedge clk) begin
    buffer_word[0] <= ram_read_data[0];
    buffer_word[1] <= ram_read_data[1];
  end

  assign word = buffer_word[run_buffer];

  // Keep a flag that the next buffer to fill is free, so a first byte is judged from one flip-flop
  always_comb begin
    buffer_free_next = buffer_free;
    if (request_valid && !in_frame && fill_accept)
      buffer_free_next[fill_buffer] = 1'b0;
    if (state == RUN_DONE)
      buffer_free_next[run_buffer] = 1'b1;
    fill_buffer_next = (request_valid && request_last && fill_accept) ? !fill_buffer : fill_buffer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_free <= '1;
      fill_open <= 1'b1;
    end else begin
      buffer_free <= buffer_free_next;
      fill_open <= buffer_free_next[fill_buffer_next];
    end
  end

  // Store a block read's word after each access, or the record's status
  always_comb begin
    if (block)
      after_access = RUN_BLOCK_WORD;
    else
      after_access = RUN_STATUS;
  end

  // Header checks against the length judged at the last byte
  logic header_good;
  logic header_passed;

  assign header_good = word[31:16] == REQUEST_MARKER && word[15:8] == REQUEST_VERSION
                       && word[7:0] == buffer_records[run_buffer] && buffer_shape_good[run_buffer];

  // Record checks, registered a state ahead of their use: a block read must be the last record, ask for 1
  // to 360 words and fit the response
  logic       last_record;
  logic [9:0] block_limit;
  logic       block_count_good;
  logic       block_good;

  assign block_good = last_record && block_count_good;

  // Target of an address
  logic       decode_none;
  logic [2:0] decode_target;

  always_comb begin
    decode_none = 1'b0;
    decode_target = 3'(TARGET_ETH);
    case (access_address[15:8])
      8'h00: decode_target = 3'(TARGET_ETH);
      8'h01: decode_target = 3'(TARGET_BX);
      8'h02, 8'h06: decode_target = 3'(TARGET_CORE);
      8'h04: decode_target = 3'(TARGET_TX);
      8'h05: decode_target = 3'(TARGET_SDRAM);
      default: decode_none = 1'b1;
    endcase
  end

  // Register the answer of the selected target
  logic [TARGETS-1:0] target_select;
  logic               done;
  logic [2:0]         done_status;
  logic [31:0]        done_rdata;

  always_ff @(posedge clk) begin
    done <= |(access_done & target_select);
    done_status <= '0;
    done_rdata <= '0;
    for (int i = 0; i < TARGETS; i++) begin
      if (target_select[i]) begin
        done_status <= access_status[i];
        done_rdata <= access_rdata[i];
      end
    end
  end

  // Register the readback domain's state, which comes from the clock watch across the unit
  logic readback_stopped;

  always_ff @(posedge clk) begin
    readback_stopped <= rst || readback_dead;
  end

  assign readback_ready = state == RUN_WAIT && to_readback && !access_write && !readback_stopped;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RUN_IDLE;
      run_buffer <= 1'b0;
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      ram_read <= 1'b0;
      ram_read_address <= '0;
      run_write <= 1'b0;
      access_valid <= '0;
      access_cancel <= '0;
      access_write <= 1'b0;
      access_address <= '0;
      access_wdata <= '0;
      timeout_pulse <= 1'b0;
      error_pulse <= 1'b0;
      after_fetch <= RUN_IDLE;
      send_loaded <= 1'b0;
      send_final <= 1'b0;
      send_word <= '0;
      send_byte <= '0;
      send_address <= '0;
      records <= '0;
      record <= '0;
      record_address <= '0;
      block <= 1'b0;
      block_left <= '0;
      block_address <= '0;
      response_words <= '0;
      target <= '0;
      to_readback <= 1'b0;
      timer <= '0;
      header_passed <= 1'b0;
      block_limit <= '0;
      last_record <= 1'b0;
      block_count_good <= 1'b0;
      target_select <= '0;
      target_none <= 1'b0;
      expired <= 1'b0;
      status <= STATUS_OK;
      value <= '0;
      operation <= '0;
    end else begin
      ram_read <= 1'b0;
      run_write <= 1'b0;
      access_valid <= '0;
      access_cancel <= '0;
      timeout_pulse <= 1'b0;
      error_pulse <= 1'b0;

      // Mark a buffer filling at its first byte and ready at its last
      if (request_valid && fill_accept && request_last)
        buffer_state[fill_buffer] <= BUFFER_READY;
      else if (request_valid && fill_accept && !in_frame)
        buffer_state[fill_buffer] <= BUFFER_FILLING;

      case (state)
        // Run the buffers in the order they were filled
        RUN_IDLE: begin
          if (buffer_state[run_buffer] == BUFFER_READY) begin
            buffer_state[run_buffer] <= BUFFER_RUNNING;
            ram_read <= 1'b1;
            ram_read_address <= 9'd0;
            after_fetch <= RUN_HEADER;
            state <= RUN_FETCH;
          end
        end

        // Wait for the buffer read and its word register
        RUN_FETCH: state <= RUN_FETCH_WORD;
        RUN_FETCH_WORD: state <= after_fetch;

        // Check the header word, and give no response to a bad datagram
        RUN_HEADER: begin
          records <= word[7:0];
          record <= '0;
          record_address <= 9'd2;
          block <= 1'b0;
          response_words <= 9'd2 + {word[7:0], 1'b0};
          block_limit <= 10'(RESPONSE_WORDS - 2) - {1'b0, word[7:0], 1'b0};
          header_passed <= header_good;
          last_record <= word[7:0] == 8'd1;
          state <= RUN_CHECK;
        end

        RUN_CHECK: begin
          if (header_passed) begin
            ram_read <= 1'b1;
            ram_read_address <= 9'd2;
            after_fetch <= RUN_OPERATION;
            state <= RUN_FETCH;
          end else begin
            error_pulse <= 1'b1;
            state <= RUN_DONE;
          end
        end

        RUN_OPERATION: begin
          operation <= word[31:24];
          access_address <= word[15:0];
          ram_read <= 1'b1;
          ram_read_address <= record_address + 9'd1;
          after_fetch <= RUN_DATA;
          state <= RUN_FETCH;
        end

        RUN_DATA: begin
          target <= decode_target;
          target_select <= decode_none ? '0 : TARGETS'(1) << decode_target;
          target_none <= decode_none;
          to_readback <= access_address == SPY_READ_DATA_ADDRESS;
          access_wdata <= word;
          block_count_good <= word != 32'd0 && word <= 32'(MAX_BLOCK_WORDS) && word[9:0] <= block_limit;
          state <= RUN_DECIDE;
        end

        // Check the operation, then run the access or answer it here
        RUN_DECIDE: begin
          state <= RUN_DISPATCH;
          case (operation)
            OPERATION_READ: access_write <= 1'b0;
            OPERATION_WRITE: access_write <= 1'b1;
            OPERATION_BLOCK_READ: begin
              access_write <= 1'b0;
              if (block_good) begin
                block <= 1'b1;
                block_left <= access_wdata[8:0];
                block_address <= record_address + 9'd2;
                response_words <= response_words + access_wdata[8:0];
              end else begin
                status <= STATUS_BAD_REQUEST;
                state <= RUN_STATUS;
              end
            end
            default: begin
              status <= STATUS_BAD_REQUEST;
              state <= RUN_STATUS;
            end
          endcase
        end

        // Send one access to the target decoded with its record
        RUN_DISPATCH: begin
          timer <= bus_timeout - 32'd2;
          expired <= 1'b0;
          if (target_none) begin
            status <= STATUS_NO_REGISTER;
            state <= after_access;
          end else if (to_readback && access_write) begin
            status <= STATUS_READ_ONLY;
            state <= RUN_STATUS;
          end else begin
            access_valid <= to_readback ? '0 : target_select;
            state <= RUN_WAIT;
          end
        end

        // Wait for the answer, the readback word or the time-out
        RUN_WAIT: begin
          value <= to_readback ? readback_data : done_rdata;
          if (to_readback && readback_stopped) begin
            status <= STATUS_TIMEOUT;
            timeout_pulse <= 1'b1;
            state <= after_access;
          end else if (to_readback && readback_valid) begin
            status <= STATUS_OK;
            state <= after_access;
          end else if (!to_readback && done) begin
            status <= done_status;
            timeout_pulse <= done_status == STATUS_TIMEOUT;
            state <= after_access;
          end else if (expired) begin
            status <= STATUS_TIMEOUT;
            timeout_pulse <= 1'b1;
            access_cancel[target] <= !to_readback;
            state <= after_access;
          end else begin
            timer <= timer - 32'd1;
            expired <= timer == 32'd0;
          end
        end

        // Store one word of a block read, and end the block at the first failure
        RUN_BLOCK_WORD: begin
          run_write <= 1'b1;
          run_write_address <= block_address;
          block_address <= block_address + 9'd1;
          block_left <= block_left - 9'd1;
          if (block_left == 9'd1)
            state <= RUN_STATUS;
          else if (status != STATUS_OK)
            state <= RUN_ZERO_FILL;
          else
            state <= RUN_DISPATCH;
        end

        // Return zero for the words a failed block read did not read
        RUN_ZERO_FILL: begin
          run_write <= 1'b1;
          run_write_address <= block_address;
          block_address <= block_address + 9'd1;
          block_left <= block_left - 9'd1;
          if (block_left == 9'd1)
            state <= RUN_STATUS;
        end

        // Write the record's status, then a read's value
        RUN_STATUS: begin
          run_write <= 1'b1;
          run_write_address <= record_address;
          if (operation == OPERATION_READ)
            state <= RUN_VALUE;
          else
            state <= RUN_NEXT;
        end

        RUN_VALUE: begin
          run_write <= 1'b1;
          run_write_address <= record_address + 9'd1;
          state <= RUN_NEXT;
        end

        RUN_NEXT: begin
          record <= record + 8'd1;
          last_record <= record + 8'd2 == records;
          record_address <= record_address + 9'd2;
          ram_read <= 1'b1;
          state <= RUN_FETCH;
          if (last_record) begin
            ram_read_address <= 9'd0;
            send_address <= 9'd0;
            send_byte <= 2'd0;
            send_loaded <= 1'b0;
            send_final <= 1'b0;
            after_fetch <= RUN_SEND;
          end else begin
            ram_read_address <= record_address + 9'd2;
            after_fetch <= RUN_OPERATION;
          end
        end

        // Send the response from a word register, fetching the next word while the current one leaves
        RUN_SEND: begin
          if (!send_loaded) begin
            send_loaded <= 1'b1;
            send_word <= word;
            ram_read <= 1'b1;
            ram_read_address <= 9'd1;
          end else if (response_ready) begin
            send_byte <= send_byte + 2'd1;
            if (response_last) begin
              state <= RUN_DONE;
            end else if (send_byte == 2'd3) begin
              send_word <= word;
              send_address <= send_address + 9'd1;
              send_final <= send_address + 9'd2 == response_words;
              ram_read <= 1'b1;
              ram_read_address <= send_address + 9'd2;
            end
          end
        end

        RUN_DONE: begin
          buffer_state[run_buffer] <= BUFFER_FREE;
          run_buffer <= !run_buffer;
          state <= RUN_IDLE;
        end

        default: state <= RUN_IDLE;
      endcase
    end
  end

  // Load the write data in every cycle and clear it at the memory port, so
  // the runner's decision reaches no reset pin. The memories take the word
  // only in the cycle of run_write, which follows each state below.
  always_ff @(posedge clk) begin
    run_write_data <= state == RUN_STATUS ? {operation, value[23:19], status, access_address} : value;
    run_write_zero <= state == RUN_ZERO_FILL
                      || ((state == RUN_BLOCK_WORD || state == RUN_VALUE) && status != STATUS_OK);
    run_write_gap_zero <= state == RUN_STATUS || state == RUN_ZERO_FILL
                          || ((state == RUN_BLOCK_WORD || state == RUN_VALUE) && status != STATUS_OK);
  end

  // Clear the status word's five spare bits with the whole-word clear
  logic [31:0] run_write_clear;

  assign run_write_clear = {{8{run_write_zero}}, {5{run_write_gap_zero}}, {19{run_write_zero}}};

  assign response_valid = state == RUN_SEND && send_loaded;
  assign response_last = send_final && send_byte == 2'd3;

  always_comb begin
    case (send_byte)
      2'd0: response_data = send_word[31:24];
      2'd1: response_data = send_word[23:16];
      2'd2: response_data = send_word[15:8];
      default: response_data = send_word[7:0];
    endcase
  end

  assign response_mac = buffer_mac[run_buffer];
  assign response_ip = buffer_ip[run_buffer];
  assign response_port = buffer_port[run_buffer];
  assign response_length = {response_words, 2'b00};

  // Buffer memories: the stream writes the buffer it fills, and the runner the one it runs. The runner never
  // reads and writes in one cycle, so the memories need no read-during-write bypass.
  for (genvar b = 0; b < 2; b++) begin : buffer
    assign ram_write[b] = fill_store[b] || (run_write && run_buffer == 1'(b));
    assign ram_write_address[b] = fill_store[b] ? fill_store_address : run_write_address;
    assign ram_write_data[b] = fill_store[b] ? fill_store_data : run_write_data & ~run_write_clear;

    block_ram #(
      .WIDTH     (32),
      .DEPTH_LOG2(9),
      .DISJOINT  (1'b1)
    ) storage (
      .clk          (clk),
      .write        (ram_write[b]),
      .write_address(ram_write_address[b]),
      .write_data   (ram_write_data[b]),
      .read         (ram_read && run_buffer == 1'(b)),
      .read_address (ram_read_address),
      .read_data    (ram_read_data[b])
    );
  end

endmodule
