// Request buffer and stream

module eth_request #(
  parameter int ADDRESS_BITS = 12,
  parameter int DESCRIPTORS_LOG2 = 2
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  payload_begin,
  input  logic                  payload_write,
  input  logic [7:0]            payload_data,
  output logic [ADDRESS_BITS:0] payload_space,
  output logic                  descriptor_space,
  input  logic                  commit,
  input  logic [47:0]           commit_mac,
  input  logic [31:0]           commit_ip,
  input  logic [15:0]           commit_port,
  input  logic [10:0]           commit_length,

  output logic                  request_valid,
  input  logic                  request_ready,
  output logic [7:0]            request_data,
  output logic                  request_last,
  output logic [47:0]           request_mac,
  output logic [31:0]           request_ip,
  output logic [15:0]           request_port,
  output logic [10:0]           request_length
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int DESCRIPTORS = 1 << DESCRIPTORS_LOG2;

  // Write each frame's payload from the commit pointer on
  logic [ADDRESS_BITS:0]   commit_pointer;
  logic [ADDRESS_BITS:0]   write_pointer;
  logic [ADDRESS_BITS:0]   read_pointer;
  logic                    fresh;
  logic [ADDRESS_BITS-1:0] write_address;

  assign write_address = fresh ? commit_pointer[ADDRESS_BITS-1:0] : write_pointer[ADDRESS_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pointer <= '0;
      write_pointer <= '0;
      fresh <= 1'b1;
    end else begin
      if (payload_begin)
        fresh <= 1'b1;
      else if (payload_write)
        fresh <= 1'b0;
      if (payload_write)
        write_pointer <= (fresh ? commit_pointer : write_pointer) + 1'b1;
      if (commit)
        commit_pointer <= commit_pointer + (ADDRESS_BITS + 1)'(commit_length);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      payload_space <= '0;
    end else begin
      payload_space <= (ADDRESS_BITS + 1)'(DEPTH) - (commit_pointer - read_pointer);
    end
  end

  // Payload memory
  logic [7:0] memory [DEPTH];
  logic [7:0] memory_data;
  logic [7:0] arriving_data;
  logic       arriving;
  logic       arriving_last;
  logic       read_issue;

  always_ff @(posedge clk) begin
    if (payload_write)
      memory[write_address] <= payload_data;
  end

  // Give the block RAM output a register of its own, because its clock-to-output delay is long
  always_ff @(posedge clk) begin
    if (read_issue)
      memory_data <= memory[read_pointer[ADDRESS_BITS-1:0]];
    arriving_data <= memory_data;
  end

  // Queue of committed datagrams
  typedef struct packed {
    logic [47:0]           mac;
    logic [31:0]           ip;
    logic [15:0]           port;
    logic [ADDRESS_BITS:0] start;
    logic [10:0]           length;
  } descriptor_t;

  descriptor_t               descriptors [DESCRIPTORS];
  logic [DESCRIPTORS_LOG2:0] queue_head;
  logic [DESCRIPTORS_LOG2:0] queue_tail;
  logic                      queue_pop;
  descriptor_t               head;

  always_ff @(posedge clk) begin
    if (commit)
      descriptors[queue_tail[DESCRIPTORS_LOG2-1:0]] <= '{commit_mac, commit_ip, commit_port, commit_pointer,
                                                         commit_length};
  end

  assign head = descriptors[queue_head[DESCRIPTORS_LOG2-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      descriptor_space <= 1'b0;
    end else begin
      if (commit)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      descriptor_space <= queue_tail - queue_head < (DESCRIPTORS_LOG2 + 1)'(DESCRIPTORS);
    end
  end

  // Stream one datagram at a time through a four-entry output queue, two reads behind
  logic                    active;
  logic [10:0]             remaining;
  logic                    in_flight;
  logic                    in_flight_last;
  logic [3:0][8:0]         output_queue;
  logic [2:0]              output_count;
  logic [1:0]              output_head;
  logic [1:0]              output_tail;
  logic                    output_pop;

  assign queue_pop = !active && queue_head != queue_tail;
  assign read_issue = active && remaining != '0 && output_count + 3'(in_flight) + 3'(arriving) < 3'd4;
  assign output_pop = request_valid && request_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      remaining <= '0;
      in_flight <= 1'b0;
      arriving <= 1'b0;
      read_pointer <= '0;
    end else begin
      in_flight <= read_issue;
      in_flight_last <= remaining == 11'd1;
      arriving <= in_flight;
      arriving_last <= in_flight_last;
      if (queue_pop) begin
        active <= 1'b1;
        remaining <= head.length;
        read_pointer <= head.start;
        request_mac <= head.mac;
        request_ip <= head.ip;
        request_port <= head.port;
        request_length <= head.length;
      end else begin
        if (read_issue) begin
          remaining <= remaining - 11'd1;
          read_pointer <= read_pointer + 1'b1;
        end
        if (output_pop && request_last)
          active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_count <= '0;
      output_head <= '0;
      output_tail <= '0;
    end else begin
      if (arriving) begin
        output_queue[output_tail] <= {arriving_last, arriving_data};
        output_tail <= output_tail + 2'd1;
      end
      if (output_pop)
        output_head <= output_head + 2'd1;
      output_count <= output_count + 3'(arriving) - 3'(output_pop);
    end
  end

  assign request_valid = !rst && output_count != '0;
  assign {request_last, request_data} = output_queue[output_head];

endmodule
