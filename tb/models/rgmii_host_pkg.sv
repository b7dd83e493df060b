// RGMII host types and frame arithmetic

`timescale 1ns / 1ps

package rgmii_host_pkg;

  // Record operations and access statuses of the register bus
  localparam logic [7:0] OPERATION_READ = 8'd1;
  localparam logic [7:0] OPERATION_WRITE = 8'd2;
  localparam logic [7:0] OPERATION_BLOCK_READ = 8'd3;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_TIMEOUT = 3'd1;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd2;
  localparam logic [2:0] STATUS_READ_ONLY = 3'd3;
  localparam logic [2:0] STATUS_BAD_REQUEST = 3'd4;
  localparam logic [2:0] STATUS_BUSY = 3'd5;

  localparam logic [15:0] MARKER = 16'h5243;
  localparam logic [7:0]  VERSION = 8'd1;
  localparam logic [15:0] BOARD_PORT = 16'd50000;

  // One access record: operation, status, address and its second word
  typedef logic [63:0] register_record_t;

  function automatic register_record_t make_record(input logic [7:0] operation, input logic [15:0] address,
                                                   input logic [31:0] data);
    return {operation, 8'h00, address, data};
  endfunction

  function automatic logic [7:0] record_operation(input register_record_t record);
    return record[63:56];
  endfunction

  function automatic logic [7:0] record_status(input register_record_t record);
    return record[55:48];
  endfunction

  function automatic logic [15:0] record_address(input register_record_t record);
    return record[47:32];
  endfunction

  function automatic logic [31:0] record_data(input register_record_t record);
    return record[31:0];
  endfunction

  // Board addresses from its address switches
  function automatic logic [47:0] board_mac(input int board);
    return {40'h02_50_43_46_00, 8'(board)};
  endfunction

  function automatic logic [31:0] board_ip(input int board);
    return {8'd192, 8'd168, 8'd77, 8'(16 + board)};
  endfunction

  // CRC-32 of IEEE 802.3, bit-reflected, as sent in the frame check sequence
  function automatic logic [31:0] crc32(input logic [7:0] bytes[$], input int first, input int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int index = first; index < first + count; index++) begin
      crc ^= {24'h0, bytes[index]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Ones' complement sum of 16-bit words, an odd last byte padded with zero
  function automatic logic [15:0] ones_sum(input logic [7:0] bytes[$], input int first, input int count,
                                           input logic [31:0] start = 32'h0);
    logic [31:0] sum;
    sum = start;
    for (int index = first; index < first + count; index += 2)
      sum += {16'h0, bytes[index], index + 1 < first + count ? bytes[index + 1] : 8'h00};
    while (sum[31:16] != 16'h0)
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic logic [15:0] ip_checksum(input logic [7:0] bytes[$], input int first, input int count);
    return ~ones_sum(bytes, first, count);
  endfunction

  // Append fields most significant byte first
  function automatic void put16(ref logic [7:0] bytes[$], input logic [15:0] value);
    bytes.push_back(value[15:8]);
    bytes.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref logic [7:0] bytes[$], input logic [31:0] value);
    put16(bytes, value[31:16]);
    put16(bytes, value[15:0]);
  endfunction

  function automatic void put48(ref logic [7:0] bytes[$], input logic [47:0] value);
    put16(bytes, value[47:32]);
    put32(bytes, value[31:0]);
  endfunction

  function automatic logic [15:0] get16(input logic [7:0] bytes[$], input int first);
    return {bytes[first], bytes[first + 1]};
  endfunction

  function automatic logic [31:0] get32(input logic [7:0] bytes[$], input int first);
    return {get16(bytes, first), get16(bytes, first + 2)};
  endfunction

  function automatic logic [47:0] get48(input logic [7:0] bytes[$], input int first);
    return {get16(bytes, first), get32(bytes, first + 2)};
  endfunction

  // UDP checksum to send: none (zero), the computed one, or the computed one off by one
  typedef enum int {
    UDP_CHECKSUM_ZERO,
    UDP_CHECKSUM_GOOD,
    UDP_CHECKSUM_BAD
  } udp_checksum_t;

  // Build an Ethernet frame holding an IPv4 UDP datagram, without preamble and frame check
  function automatic void build_udp(ref logic [7:0] frame[$], input logic [47:0] destination_mac,
                                    input logic [47:0] source_mac, input logic [31:0] destination_ip,
                                    input logic [31:0] source_ip, input logic [15:0] destination_port,
                                    input logic [15:0] source_port, input logic [15:0] identification,
                                    input logic [7:0] payload[$],
                                    input udp_checksum_t udp_checksum = UDP_CHECKSUM_ZERO);
    logic [15:0] checksum;
    logic [31:0] pseudo;
    frame.delete();
    put48(frame, destination_mac);
    put48(frame, source_mac);
    put16(frame, 16'h0800);
    put16(frame, 16'h4500);
    put16(frame, 16'(28 + payload.size()));
    put16(frame, identification);
    put16(frame, 16'h4000);
    put16(frame, 16'h4011);
    put16(frame, 16'h0000);
    put32(frame, source_ip);
    put32(frame, destination_ip);
    checksum = ip_checksum(frame, 14, 20);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    put16(frame, source_port);
    put16(frame, destination_port);
    put16(frame, 16'(8 + payload.size()));
    put16(frame, 16'h0000);
    foreach (payload[index])
      frame.push_back(payload[index]);

    // Sum the pseudo header and the datagram, and send a computed zero as 0xFFFF
    if (udp_checksum != UDP_CHECKSUM_ZERO) begin
      pseudo = {16'h0, source_ip[31:16]} + {16'h0, source_ip[15:0]} + {16'h0, destination_ip[31:16]}
               + {16'h0, destination_ip[15:0]} + 32'd17 + 32'(8 + payload.size());
      checksum = ~ones_sum(frame, 34, 8 + payload.size(), pseudo);
      if (checksum == 16'h0000)
        checksum = 16'hFFFF;
      if (udp_checksum == UDP_CHECKSUM_BAD)
        checksum = checksum == 16'h0001 ? 16'h0002 : checksum ^ 16'h0001;
      frame[40] = checksum[15:8];
      frame[41] = checksum[7:0];
    end
  endfunction

  // Build an ARP request or reply
  function automatic void build_arp(ref logic [7:0] frame[$], input logic [15:0] operation,
                                    input logic [47:0] destination_mac, input logic [47:0] sender_mac,
                                    input logic [31:0] sender_ip, input logic [47:0] target_mac,
                                    input logic [31:0] target_ip);
    frame.delete();
    put48(frame, destination_mac);
    put48(frame, sender_mac);
    put16(frame, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    put16(frame, 16'h0604);
    put16(frame, operation);
    put48(frame, sender_mac);
    put32(frame, sender_ip);
    put48(frame, target_mac);
    put32(frame, target_ip);
  endfunction

  // Pad to the 60-byte minimum and append the frame check sequence, least significant byte first
  function automatic void finish_frame(ref logic [7:0] frame[$], input bit corrupt = 1'b0);
    logic [31:0] crc;
    while (frame.size() < 60)
      frame.push_back(8'h00);
    crc = crc32(frame, 0, frame.size());
    if (corrupt)
      crc ^= 32'h00000001;
    for (int index = 0; index < 4; index++)
      frame.push_back(crc[8 * index +: 8]);
  endfunction

endpackage
