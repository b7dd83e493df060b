// Ethernet constants and frame check

package eth_pkg;

  // frame sizes in bytes, frame check included
  localparam int FRAME_MIN = 64;
  localparam int FRAME_MAX = 1518;
  localparam int HEADER_BYTES = 42;
  localparam int PAYLOAD_MAX = 1472;
  localparam int GAP_BYTES = 12;

  // protocol fields
  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_ARP = 16'h0806;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;
  localparam logic [7:0] TTL = 8'd64;
  localparam logic [15:0] BUS_PORT = 16'd50000;
  localparam logic [47:0] MAC_BASE = 48'h02_50_43_46_00_00;
  localparam logic [31:0] IP_BASE = {8'd192, 8'd168, 8'd77, 8'd16};

  // preamble and frame check
  localparam logic [7:0] PREAMBLE = 8'h55;
  localparam logic [7:0] SFD = 8'hD5;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [47:0] board_mac(input logic [3:0] board);
    return MAC_BASE | 48'(board);
  endfunction

  function automatic logic [31:0] board_ip(input logic [3:0] board);
    return IP_BASE + 32'(board);
  endfunction

  // Advance the reflected CRC-32 by one byte, least significant bit first
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

endpackage
