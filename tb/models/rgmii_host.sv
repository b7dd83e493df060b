// RGMII host on the PHY side of the board

`timescale 1ns / 1ps

module rgmii_host
  import rgmii_host_pkg::*;
#(
  parameter real RX_PERIOD = 8.0,
  parameter real RX_SETUP = 1.0,
  parameter real RX_HOLD = 1.0,
  parameter real TX_DELAY = 2.0,
  parameter real TX_SKEW = 0.5
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  wire        txc,
  input  wire        tx_ctl,
  input  wire  [3:0] txd
);

  localparam int MINIMUM_GAP = 12;

  // Send in-band status between frames (link up, 1000 Mb/s, full duplex), which the board must ignore
  localparam logic [7:0] IDLE_STATUS = 8'hDD;

  // Host identity and test controls
  logic [47:0] host_mac = 48'h02_00_00_00_00_01;
  logic [31:0] host_ip = {8'd192, 8'd168, 8'd77, 8'd2};
  logic [15:0] host_port = 16'd49152;
  int          board = 0;
  logic [47:0] learned_mac = '0;
  int          gap_bytes = MINIMUM_GAP;
  bit          stop_on_error = 1'b1;
  bit          rx_clock_enable = 1'b1;
  real         response_timeout = 2000000.0;
  udp_checksum_t send_checksum = UDP_CHECKSUM_ZERO;

  // Results
  int          error_count = 0;
  string       last_fault = "";
  int          frames_sent = 0;
  int          frames_received = 0;
  logic [31:0] next_tag = 32'h00000100;
  logic [15:0] identification = 16'h0001;

  bit four_state;

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = $isunknown(probe);
  end

  // Count a fault and stop unless told to go on
  task automatic fault(input string rule, input string message);
    error_count++;
    last_fault = rule;
    if (stop_on_error)
      $fatal(1, "rgmii_host: [%s] %s at %0.3f ns", rule, message, $realtime);
    else
      $display("rgmii_host: [%s] %s at %0.3f ns, error %0d", rule, message, $realtime, error_count);
  endtask

  // Receive side of the board

  // Bytes for the wire: {rx_dv, rx_er, data}
  logic [9:0] wire_bytes [$];
  bit         sending = 1'b0;

  function automatic logic [3:0] scramble(input logic [3:0] value);
    return four_state ? 4'hx : ~value;
  endfunction

  // Hold each half byte from RX_SETUP before its clock edge until RX_HOLD after it, as an RGMII-ID PHY
  initial begin
    logic [9:0] current;
    real half;
    real changing;
    half = RX_PERIOD / 2.0;
    changing = half - RX_SETUP - RX_HOLD;
    rxc = 1'b0;
    current = {2'b00, IDLE_STATUS};
    rx_ctl = 1'b0;
    rxd = current[3:0];
    #(RX_SETUP);
    forever begin
      if (!rx_clock_enable) begin
        rxc = 1'b0;
        wait (rx_clock_enable);
      end

      // Rising edge: low half and rx_dv
      rxc = 1'b1;
      #(RX_HOLD);
      if (changing > 0.0) begin
        rx_ctl = four_state ? 1'bx : !(current[9] ^ current[8]);
        rxd = scramble(current[7:4]);
        #(changing);
      end
      rx_ctl = current[9] ^ current[8];
      rxd = current[7:4];
      #(RX_SETUP);

      // Falling edge: high half and rx_dv xor rx_er
      rxc = 1'b0;
      #(RX_HOLD);
      current = wire_bytes.size() != 0 ? wire_bytes.pop_front() : {2'b00, IDLE_STATUS};
      if (changing > 0.0) begin
        rx_ctl = four_state ? 1'bx : !current[9];
        rxd = scramble(current[3:0]);
        #(changing);
      end
      rx_ctl = current[9];
      rxd = current[3:0];
      #(RX_SETUP);
    end
  end

  // Send bytes as they are, preamble included, then the gap
  task automatic send_wire(input logic [7:0] bytes[$], input int error_at = -1);
    while (sending)
      #(RX_PERIOD);
    sending = 1'b1;
    foreach (bytes[index])
      wire_bytes.push_back({1'b1, index == error_at, bytes[index]});
    repeat (gap_bytes)
      wire_bytes.push_back({2'b00, IDLE_STATUS});
    wait (wire_bytes.size() == 0);
    #(RX_PERIOD);
    frames_sent++;
    sending = 1'b0;
  endtask

  // Send a frame given from its destination address, adding preamble, padding and frame check
  task automatic send_frame(input logic [7:0] frame[$], input bit corrupt_fcs = 1'b0, input int error_at = -1);
    logic [7:0] bytes[$];
    finish_frame(frame, corrupt_fcs);
    repeat (7)
      bytes.push_back(8'h55);
    bytes.push_back(8'hD5);
    foreach (frame[index])
      bytes.push_back(frame[index]);
    send_wire(bytes, error_at < 0 ? -1 : error_at + 8);
  endtask

  // Send a UDP datagram to the register port of the board
  task automatic send_datagram(input logic [7:0] payload[$], input logic [15:0] port = BOARD_PORT);
    logic [7:0] frame[$];
    build_udp(frame, learned_mac != '0 ? learned_mac : board_mac(board), host_mac, board_ip(board), host_ip,
              port, host_port, identification, payload, send_checksum);
    identification++;
    send_frame(frame);
  endtask

  // Transmit side of the board

  real last_txc_edge = -1.0e9;
  real txc_half = 0.0;

  always @(txc) begin
    txc_half = $realtime - last_txc_edge;
    last_txc_edge = $realtime;
  end

  // Data must change within TX_SKEW of a txc edge, so that the PHY's delayed clock samples it mid-bit.
  // Report it once a frame.
  bit skew_reported = 1'b0;

  always @(txd or tx_ctl) begin
    real since;
    since = $realtime - last_txc_edge;
    if (txc_half > 0.0 && txc_half < 2.0 * RX_PERIOD && since > TX_SKEW + 0.001
        && since < txc_half - TX_SKEW - 0.001 && !skew_reported) begin
      skew_reported = 1'b1;
      fault("skew", $sformatf("txd or tx_ctl changed %0.3f ns after a txc edge, beyond %0.2f ns", since, TX_SKEW));
    end
  end

  logic [3:0] low_half;
  logic       tx_enable;
  logic [7:0] frame_bytes [$];
  bit         in_frame = 1'b0;
  int         idle_bytes = 1000;

  // Sample with the PHY's internal transmit delay
  always @(posedge txc) begin
    #(TX_DELAY);
    low_half = txd;
    tx_enable = tx_ctl;
  end

  always @(negedge txc) begin
    logic tx_error;
    #(TX_DELAY);
    tx_error = tx_enable ^ tx_ctl;
    if ($isunknown({tx_enable, tx_ctl}))
      fault("unknown", "tx_ctl unknown");
    if (tx_error)
      fault("tx_er", tx_enable ? "tx_er during a frame" : "tx_er outside a frame");
    if (tx_enable) begin
      if (!in_frame) begin
        if (idle_bytes < MINIMUM_GAP)
          fault("gap", $sformatf("frame after a gap of %0d bytes", idle_bytes));
        in_frame = 1'b1;
        skew_reported = 1'b0;
        frame_bytes.delete();
      end
      frame_bytes.push_back({txd, low_half});
      idle_bytes = 0;
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        take_frame(frame_bytes);
      end
      if (idle_bytes < 1000)
        idle_bytes++;
    end
  end

  // Checked frames for the waiting tasks
  logic [47:0] arp_macs [$];
  logic [7:0]  response_bytes [$];
  int          response_lengths [$];
  logic [31:0] outstanding_tags [$];

  // Check one frame at every layer
  task automatic take_frame(input logic [7:0] bytes[$]);
    int length;
    int total;
    logic [31:0] received_crc;
    logic [15:0] udp_length;
    logic [15:0] udp_checksum;
    logic [47:0] expected_mac;

    frames_received++;
    expected_mac = board_mac(board);

    // Preamble and start of frame
    for (int index = 0; index < 8; index++)
      if (index >= bytes.size() || bytes[index] != (index == 7 ? 8'hD5 : 8'h55)) begin
        fault("preamble", $sformatf("byte %0d of the preamble is %h", index, index < bytes.size() ? bytes[index] : 8'h0));
        return;
      end
    for (int index = 0; index < 8; index++)
      void'(bytes.pop_front());

    // Length and frame check
    length = bytes.size();
    if (length < 64 || length > 1518) begin
      fault("length", $sformatf("frame of %0d bytes", length));
      return;
    end
    received_crc = {bytes[length - 1], bytes[length - 2], bytes[length - 3], bytes[length - 4]};
    if (crc32(bytes, 0, length - 4) != received_crc) begin
      fault("crc", $sformatf("frame check %h, computed %h", received_crc, crc32(bytes, 0, length - 4)));
      return;
    end

    // Ethernet addresses
    if (get48(bytes, 0) != host_mac || get48(bytes, 6) != expected_mac) begin
      fault("address", $sformatf("frame from %h to %h", get48(bytes, 6), get48(bytes, 0)));
      return;
    end

    // ARP reply
    if (get16(bytes, 12) == 16'h0806) begin
      if (get32(bytes, 14) != 32'h00010800 || get16(bytes, 18) != 16'h0604 || get16(bytes, 20) != 16'h0002
          || get48(bytes, 22) != expected_mac || get32(bytes, 28) != board_ip(board)
          || get48(bytes, 32) != host_mac || get32(bytes, 38) != host_ip) begin
        fault("arp", "ARP reply fields do not match the request");
        return;
      end
      arp_macs.push_back(get48(bytes, 22));
      return;
    end

    // IPv4 header
    if (get16(bytes, 12) != 16'h0800) begin
      fault("type", $sformatf("Ethernet type %h", get16(bytes, 12)));
      return;
    end
    total = int'(get16(bytes, 16));
    if (bytes[14] != 8'h45 || total < 28 || (total + 18 > 64 ? length != total + 18 : length != 64)) begin
      fault("length", $sformatf("IPv4 version and length %h, total length %0d in a frame of %0d", bytes[14],
                                 total, length));
      return;
    end
    if (ones_sum(bytes, 14, 20) != 16'hFFFF) begin
      fault("ip_checksum", $sformatf("IPv4 header checksum %h", get16(bytes, 24)));
      return;
    end
    if ((get16(bytes, 20) & 16'h3FFF) != 16'h0 || bytes[22] == 8'h0 || bytes[23] != 8'd17) begin
      fault("ip_header", "fragment, zero time to live or not UDP");
      return;
    end
    if (get32(bytes, 26) != board_ip(board) || get32(bytes, 30) != host_ip) begin
      fault("address", $sformatf("datagram from %h to %h", get32(bytes, 26), get32(bytes, 30)));
      return;
    end

    // UDP header, whose checksum may be zero
    udp_length = get16(bytes, 38);
    udp_checksum = get16(bytes, 40);
    if (get16(bytes, 34) != BOARD_PORT || get16(bytes, 36) != host_port) begin
      fault("udp_port", $sformatf("UDP port %0d to %0d", get16(bytes, 34), get16(bytes, 36)));
      return;
    end
    if (int'(udp_length) != total - 20) begin
      fault("udp_length", $sformatf("UDP length %0d in an IPv4 length of %0d", udp_length, total));
      return;
    end
    if (udp_checksum != 16'h0) begin
      logic [31:0] pseudo;
      pseudo = {16'h0, get16(bytes, 26)} + {16'h0, get16(bytes, 28)} + {16'h0, get16(bytes, 30)}
               + {16'h0, get16(bytes, 32)} + 32'd17 + {16'h0, udp_length};
      if (ones_sum(bytes, 34, int'(udp_length), pseudo) != 16'hFFFF) begin
        fault("udp_checksum", $sformatf("UDP checksum %h", udp_checksum));
        return;
      end
    end

    // Hand the payload to the waiting request
    if (outstanding_tags.size() == 0) begin
      fault("unexpected", "response with no request waiting");
      return;
    end
    for (int index = 42; index < 42 + int'(udp_length) - 8; index++)
      response_bytes.push_back(bytes[index]);
    response_lengths.push_back(int'(udp_length) - 8);
  endtask

  // Host tasks

  // Ask for the board MAC address and learn it from the reply
  task automatic arp(input int board_number, output bit ok);
    logic [7:0] frame[$];
    real deadline;
    board = board_number;
    arp_macs.delete();
    build_arp(frame, 16'h0001, 48'hFF_FF_FF_FF_FF_FF, host_mac, host_ip, 48'h0, board_ip(board));
    send_frame(frame);
    deadline = $realtime + response_timeout;
    while (arp_macs.size() == 0 && $realtime < deadline)
      #(RX_PERIOD);
    ok = arp_macs.size() != 0;
    if (ok)
      learned_mac = arp_macs.pop_front();
  endtask

  // Send a list of records and wait for the response, returning each record with its status, and the words
  // of a block read
  task automatic request(input register_record_t records[$], output register_record_t results[$],
                         output logic [31:0] block_words[$], output bit ok, input real timeout = -1.0);
    logic [7:0] payload[$];
    logic [7:0] answer[$];
    logic [31:0] tag;
    real deadline;
    int length;
    int expected_length;
    int position;

    results.delete();
    block_words.delete();
    tag = next_tag;
    next_tag++;
    put32(payload, {MARKER, VERSION, 8'(records.size())});
    put32(payload, tag);
    foreach (records[index]) begin
      put32(payload, records[index][63:32] & 32'hFF00FFFF);
      put32(payload, records[index][31:0]);
    end
    outstanding_tags.push_back(tag);
    send_datagram(payload);

    // Wait for a response
    deadline = $realtime + (timeout < 0.0 ? response_timeout : timeout);
    while (response_lengths.size() == 0 && $realtime < deadline)
      #(RX_PERIOD);
    void'(outstanding_tags.pop_front());
    ok = response_lengths.size() != 0;
    if (!ok)
      return;
    length = response_lengths.pop_front();
    for (int index = 0; index < length; index++)
      answer.push_back(response_bytes.pop_front());

    // Check the header and every record echo
    ok = 1'b0;
    if (length < 8 || get16(answer, 0) != MARKER || answer[2] != VERSION || int'(answer[3]) != records.size()) begin
      fault("marker", $sformatf("response header %h", length >= 4 ? get32(answer, 0) : 32'h0));
      return;
    end
    if (get32(answer, 4) != tag) begin
      fault("tag", $sformatf("response tag %h for request tag %h", get32(answer, 4), tag));
      return;
    end
    expected_length = 8 + 8 * records.size();
    foreach (records[index])
      if (record_operation(records[index]) == OPERATION_BLOCK_READ)
        expected_length += 4 * int'(record_data(records[index]));
    position = 8;
    foreach (records[index]) begin
      register_record_t result;
      if (position + 8 > length) begin
        fault("response", $sformatf("response of %0d bytes ends inside record %0d", length, index));
        return;
      end
      result = {get32(answer, position), get32(answer, position + 4)};
      position += 8;
      if (record_operation(result) != record_operation(records[index])
          || record_address(result) != record_address(records[index]) || record_status(result) > 8'd5
          || (record_operation(result) != OPERATION_READ && record_status(result) == 8'(STATUS_OK)
              && record_data(result) != record_data(records[index]))) begin
        fault("echo", $sformatf("record %0d sent %h, returned %h", index, records[index], result));
        return;
      end
      results.push_back(result);

      // Take the words of a block read, which a refused block read does not carry
      if (record_operation(result) == OPERATION_BLOCK_READ) begin
        if (record_status(result) == 8'(STATUS_BAD_REQUEST))
          expected_length -= 4 * int'(record_data(records[index]));
        else
          for (int word = 0; word < int'(record_data(records[index])) && position + 4 <= length; word++) begin
            block_words.push_back(get32(answer, position));
            position += 4;
          end
      end
    end
    if (length != expected_length) begin
      fault("response", $sformatf("response of %0d bytes, %0d expected", length, expected_length));
      return;
    end
    ok = 1'b1;
  endtask

  // Send a raw payload and expect no response within the time given
  task automatic send_unanswered(input logic [7:0] payload[$], input real wait_time);
    outstanding_tags.push_back(32'h0);
    send_datagram(payload);
    #(wait_time);
    void'(outstanding_tags.pop_front());
    if (response_lengths.size() != 0) begin
      response_lengths.delete();
      response_bytes.delete();
      fault("unexpected", "response to a request that must get none");
    end
  endtask

  // Single accesses
  task automatic reg_read(input logic [15:0] address, output logic [31:0] value, output logic [2:0] status);
    register_record_t records[$];
    register_record_t results[$];
    logic [31:0] words[$];
    bit ok;
    records.push_back(make_record(OPERATION_READ, address, 32'h0));
    request(records, results, words, ok);
    if (!ok) begin
      fault("timeout", $sformatf("no response to a read of %h", address));
      value = 'x;
      status = 'x;
      return;
    end
    value = record_data(results[0]);
    status = 3'(record_status(results[0]));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value, output logic [2:0] status);
    register_record_t records[$];
    register_record_t results[$];
    logic [31:0] words[$];
    bit ok;
    records.push_back(make_record(OPERATION_WRITE, address, value));
    request(records, results, words, ok);
    if (!ok) begin
      fault("timeout", $sformatf("no response to a write of %h", address));
      status = 'x;
      return;
    end
    status = 3'(record_status(results[0]));
  endtask

  task automatic reg_block_read(input logic [15:0] address, input int count, output logic [31:0] words[$],
                                output logic [2:0] status);
    register_record_t records[$];
    register_record_t results[$];
    bit ok;
    records.push_back(make_record(OPERATION_BLOCK_READ, address, 32'(count)));
    request(records, results, words, ok);
    if (!ok) begin
      fault("timeout", $sformatf("no response to a block read of %h", address));
      status = 'x;
      return;
    end
    status = 3'(record_status(results[0]));
  endtask

  // Report the totals
  task automatic report();
    $display("rgmii_host: %0d frames sent, %0d received, %0d errors", frames_sent, frames_received, error_count);
  endtask

endmodule
