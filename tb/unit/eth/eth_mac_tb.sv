// Ethernet MAC testbench

`timescale 1ps / 1ps

module eth_mac_tb;

  localparam int ETH_PERIOD = 8000;
  localparam int RGMII_PERIOD = 7998;
  localparam int SEEN_HOLD_LOG2 = 8;
  localparam logic [3:0] BOARD = 4'd5;
  localparam logic [47:0] BOARD_MAC = 48'h02_50_43_46_00_05;
  localparam logic [31:0] BOARD_IP = {8'd192, 8'd168, 8'd77, 8'd21};
  localparam logic [47:0] HOST_MAC = 48'h00_1B_21_3A_4C_5D;
  localparam logic [31:0] HOST_IP = {8'd192, 8'd168, 8'd77, 8'd2};
  localparam logic [15:0] HOST_PORT = 16'd41234;
  localparam logic [47:0] BROADCAST = 48'hFF_FF_FF_FF_FF_FF;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;

  typedef logic [7:0] byte_queue_t [$];

  class Datagram;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    logic [7:0]  payload [$];
  endclass

  class Frame;
    logic [7:0] bytes [$];
    int         gap_before;
  endclass

  // Clocks and resets
  logic eth_clk = 1'b0;
  logic rgmii_rx_clk = 1'b0;
  logic eth_rst = 1'b1;
  logic rgmii_rx_rst = 1'b1;

  always #(ETH_PERIOD / 2) eth_clk = ~eth_clk;
  always #(RGMII_PERIOD / 2) rgmii_rx_clk = ~rgmii_rx_clk;

  // Device under test
  logic        eth_rx_ctl = 1'b0;
  logic [3:0]  eth_rxd = '0;
  logic        eth_txc;
  logic        eth_tx_ctl;
  logic [3:0]  eth_txd;
  logic        request_valid;
  logic        request_ready = 1'b0;
  logic [7:0]  request_data;
  logic        request_last;
  logic [47:0] request_mac;
  logic [31:0] request_ip;
  logic [15:0] request_port;
  logic [10:0] request_length;
  logic        response_valid = 1'b0;
  logic        response_ready;
  logic [7:0]  response_data = '0;
  logic        response_last = 1'b0;
  logic [47:0] response_mac = '0;
  logic [31:0] response_ip = '0;
  logic [15:0] response_port = '0;
  logic [10:0] response_length = '0;
  logic        rx_frame_pulse;
  logic        rx_error_pulse;
  logic        rx_dropped_pulse;
  logic        tx_frame_pulse;
  logic        frame_seen;

  eth_mac #(.SEEN_HOLD_LOG2(SEEN_HOLD_LOG2)) dut (
    .rgmii_rx_clk    (rgmii_rx_clk),
    .rgmii_rx_rst    (rgmii_rx_rst),
    .eth_rx_ctl      (eth_rx_ctl),
    .eth_rxd         (eth_rxd),
    .eth_txc         (eth_txc),
    .eth_tx_ctl      (eth_tx_ctl),
    .eth_txd         (eth_txd),
    .eth_clk         (eth_clk),
    .eth_rst         (eth_rst),
    .board_number    (BOARD),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_data    (request_data),
    .request_last    (request_last),
    .request_mac     (request_mac),
    .request_ip      (request_ip),
    .request_port    (request_port),
    .request_length  (request_length),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_data   (response_data),
    .response_last   (response_last),
    .response_mac    (response_mac),
    .response_ip     (response_ip),
    .response_port   (response_port),
    .response_length (response_length),
    .rx_frame_pulse  (rx_frame_pulse),
    .rx_error_pulse  (rx_error_pulse),
    .rx_dropped_pulse(rx_dropped_pulse),
    .tx_frame_pulse  (tx_frame_pulse),
    .frame_seen      (frame_seen)
  );

  // Test bookkeeping
  string case_names [$];
  int    case_errors [string];
  int    case_checks [string];
  string current_case = "setup";

  function automatic void fail(input string message);
    if (case_errors[current_case] < 8)
      $display("  error in '%s': %s", current_case, message);
    case_errors[current_case] = case_errors[current_case] + 1;
  endfunction

  function automatic void check(input logic condition, input string message);
    case_checks[current_case] = case_checks[current_case] + 1;
    if (!condition)
      fail(message);
  endfunction

  task automatic begin_case(input string name);
    current_case = name;
    case_names.push_back(name);
    case_errors[name] = 0;
    case_checks[name] = 0;
    $display("[%0t ns] case: %s", $time / 1000, name);
  endtask

  // Reference frame check and checksum, bit by bit
  function automatic logic [31:0] reference_crc(input byte_queue_t data);
    logic [31:0] crc = '1;
    foreach (data[i])
      for (int b = 0; b < 8; b++) begin
        if (crc[0] ^ data[i][b])
          crc = (crc >> 1) ^ 32'hEDB88320;
        else
          crc = crc >> 1;
      end
    return ~crc;
  endfunction

  function automatic logic [15:0] reference_checksum(input byte_queue_t data, input int first, input int count);
    logic [31:0] sum = 0;
    for (int i = first; i < first + count; i += 2)
      sum += {data[i], data[i+1]};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // UDP sum over the pseudo header and the datagram of a frame without its frame check, Ethernet padding left
  // out and an odd last byte padded with zero
  function automatic logic [15:0] reference_udp_sum(input byte_queue_t data);
    logic [31:0] sum;
    int          length;
    length = int'({data[38], data[39]});
    sum = 32'(PROTOCOL_UDP) + 32'(length);
    for (int i = 26; i < 34; i += 2)
      sum += {data[i], data[i+1]};
    for (int i = 34; i < 34 + length; i += 2)
      sum += {data[i], i + 1 < 34 + length ? data[i+1] : 8'h00};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  typedef enum int {
    CHECKSUM_ZERO,
    CHECKSUM_GOOD,
    CHECKSUM_BAD
  } checksum_kind_t;

  // Fill in the UDP checksum of a built frame: a computed zero is sent as 0xFFFF, and a bad one is off by one
  function automatic void set_udp_checksum(ref byte_queue_t data, input checksum_kind_t kind);
    logic [15:0] checksum;
    data[40] = 8'h00;
    data[41] = 8'h00;
    if (kind == CHECKSUM_ZERO)
      return;
    checksum = ~reference_udp_sum(data);
    if (checksum == 16'h0000)
      checksum = 16'hFFFF;
    if (kind == CHECKSUM_BAD)
      checksum = checksum == 16'h0001 ? 16'h0002 : checksum ^ 16'h0001;
    data[40] = checksum[15:8];
    data[41] = checksum[7:0];
  endfunction

  // Set the last two payload bytes so that the datagram's computed checksum is zero
  function automatic void force_zero_checksum(ref byte_queue_t data);
    logic [15:0] sum;
    int          last;
    last = 34 + int'({data[38], data[39]}) - 2;
    data[40] = 8'h00;
    data[41] = 8'h00;
    data[last] = 8'h00;
    data[last + 1] = 8'h00;
    sum = ~reference_udp_sum(data);
    data[last] = sum[15:8];
    data[last + 1] = sum[7:0];
  endfunction

  // Frame builders
  function automatic void put(ref byte_queue_t data, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--)
      data.push_back(value[8*i +: 8]);
  endfunction

  function automatic void add_fcs(ref byte_queue_t data);
    logic [31:0] crc;
    crc = reference_crc(data);
    for (int i = 0; i < 4; i++)
      data.push_back(crc[8*i +: 8]);
  endfunction

  function automatic byte_queue_t with_fcs(input byte_queue_t data);
    byte_queue_t result = data;
    add_fcs(result);
    return result;
  endfunction

  function automatic byte_queue_t udp_frame(input logic [47:0] dest_mac, input logic [31:0] dest_ip,
                                            input logic [15:0] dest_port, input byte_queue_t payload,
                                            input logic pad = 1'b1, input logic [15:0] fragment = 16'h4000,
                                            input checksum_kind_t checksum_kind = CHECKSUM_ZERO,
                                            input logic [7:0] pad_byte = 8'h00);
    byte_queue_t data;
    logic [15:0] checksum;
    put(data, dest_mac, 6);
    put(data, HOST_MAC, 6);
    put(data, 16'h0800, 2);
    put(data, 16'h4500, 2);
    put(data, 16'(payload.size() + 28), 2);
    put(data, 16'h1234, 2);
    put(data, fragment, 2);
    put(data, 16'h4011, 2);
    put(data, 16'h0000, 2);
    put(data, HOST_IP, 4);
    put(data, dest_ip, 4);
    checksum = reference_checksum(data, 14, 20);
    data[24] = checksum[15:8];
    data[25] = checksum[7:0];
    put(data, HOST_PORT, 2);
    put(data, dest_port, 2);
    put(data, 16'(payload.size() + 8), 2);
    put(data, 16'h0000, 2);
    foreach (payload[i])
      data.push_back(payload[i]);
    set_udp_checksum(data, checksum_kind);
    while (pad && data.size() < 60)
      data.push_back(pad_byte);
    return data;
  endfunction

  function automatic byte_queue_t arp_request_frame(input logic [31:0] target_ip);
    byte_queue_t data;
    put(data, BROADCAST, 6);
    put(data, HOST_MAC, 6);
    put(data, 16'h0806, 2);
    put(data, 16'h0001, 2);
    put(data, 16'h0800, 2);
    put(data, 16'h0604, 2);
    put(data, 16'h0001, 2);
    put(data, HOST_MAC, 6);
    put(data, HOST_IP, 4);
    put(data, 48'h0, 6);
    put(data, target_ip, 4);
    while (data.size() < 60)
      data.push_back(8'h00);
    return data;
  endfunction

  function automatic byte_queue_t counting_payload(input int length, input int seed);
    byte_queue_t data;
    for (int i = 0; i < length; i++)
      data.push_back(8'((i * 7 + seed * 13) ^ (i >> 8)));
    return data;
  endfunction

  // RGMII receive driver: each byte is set a quarter period ahead of the edge that samples it, as a PHY with
  // its internal receive delay presents it
  typedef struct {
    logic       dv;
    logic       er;
    logic [7:0] data;
  } line_byte_t;

  line_byte_t line [$];

  initial begin
    line_byte_t current;
    forever begin
      @(negedge rgmii_rx_clk);
      if (line.size() != 0)
        current = line.pop_front();
      else
        current = '{1'b0, 1'b0, 8'h00};
      #(RGMII_PERIOD / 4);
      eth_rx_ctl = current.dv;
      eth_rxd = current.data[3:0];
      @(posedge rgmii_rx_clk);
      #(RGMII_PERIOD / 4);
      eth_rx_ctl = current.dv ^ current.er;
      eth_rxd = current.data[7:4];
    end
  end

  task automatic send_frame(input byte_queue_t frame, input int preamble = 7, input int error_at = -1,
                            input int gap = 12);
    for (int i = 0; i < preamble; i++)
      line.push_back('{1'b1, 1'b0, 8'h55});
    line.push_back('{1'b1, 1'b0, 8'hD5});
    foreach (frame[i])
      line.push_back('{1'b1, i == error_at, frame[i]});
    for (int i = 0; i < gap; i++)
      line.push_back('{1'b0, 1'b0, 8'h00});
  endtask

  task automatic wait_line_idle();
    while (line.size() != 0)
      @(posedge rgmii_rx_clk);
    repeat (40) @(posedge eth_clk);
  endtask

  // RGMII transmit monitor, sampling a quarter period after each edge of eth_txc
  Frame sent [$];
  int   idle_bytes = 1000;
  int   control_mismatches = 0;

  initial begin
    Frame frame;
    logic [3:0] low;
    logic       enable_rise;
    forever begin
      @(posedge eth_txc);
      #(ETH_PERIOD / 4);
      low = eth_txd;
      enable_rise = eth_tx_ctl;
      @(negedge eth_txc);
      #(ETH_PERIOD / 4);
      if (eth_tx_ctl != enable_rise && !eth_rst)
        control_mismatches++;
      if (enable_rise && !eth_rst) begin
        if (frame == null) begin
          frame = new;
          frame.gap_before = idle_bytes;
        end
        frame.bytes.push_back({eth_txd, low});
        idle_bytes = 0;
      end else begin
        if (frame != null) begin
          sent.push_back(frame);
          frame = null;
        end
        idle_bytes++;
      end
    end
  end

  // Status pulse counters
  int frames_counted = 0;
  int errors_counted = 0;
  int dropped_counted = 0;
  int sent_counted = 0;

  always @(posedge eth_clk) begin
    if (rx_frame_pulse) frames_counted++;
    if (rx_error_pulse) errors_counted++;
    if (rx_dropped_pulse) dropped_counted++;
    if (tx_frame_pulse) sent_counted++;
  end

  // Register bus stand-in: take requests with the chosen ready pattern and, when looping, answer each with its
  // own payload
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_NEVER
  } ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  logic        loopback = 1'b1;
  logic        response_gaps = 1'b0;
  Datagram     delivered [$];
  Datagram     responses [$];
  Datagram     taking;
  logic [10:0] taking_length;
  int          stream_errors = 0;

  always @(posedge eth_clk) begin
    if (request_valid && request_ready) begin
      if (taking == null) begin
        taking = new;
        taking.mac = request_mac;
        taking.ip = request_ip;
        taking.port = request_port;
      end else if (taking.mac != request_mac || taking.ip != request_ip || taking.port != request_port) begin
        stream_errors++;
      end
      if (taking.payload.size() == 0)
        taking_length = request_length;
      else if (request_length != taking_length)
        stream_errors++;
      taking.payload.push_back(request_data);
      if (request_last) begin
        if (taking.payload.size() != int'(request_length))
          stream_errors++;
        delivered.push_back(taking);
        if (loopback)
          responses.push_back(taking);
        taking = null;
      end
    end
    case (ready_mode)
      READY_ALWAYS: request_ready <= 1'b1;
      READY_RANDOM: request_ready <= 1'($urandom_range(0, 1));
      default: request_ready <= 1'b0;
    endcase
  end

  // Response driver
  Datagram     popped;
  logic        answering = 1'b0;
  logic [7:0]  answer_bytes [$];
  logic [47:0] answer_mac;
  logic [31:0] answer_ip;
  logic [15:0] answer_port;
  int          answer_index = 0;

  always @(posedge eth_clk) begin
    if (response_valid && response_ready) begin
      answer_index++;
      if (response_last) begin
        answering = 1'b0;
        answer_index = 0;
      end
    end
    if (!answering && responses.size() != 0 && !eth_rst) begin
      popped = responses.pop_front();
      answer_bytes = popped.payload;
      answer_mac = popped.mac;
      answer_ip = popped.ip;
      answer_port = popped.port;
      answering = 1'b1;
    end
    if (answering && (!response_gaps || $urandom_range(0, 2) != 0)) begin
      response_valid <= 1'b1;
      response_data <= answer_bytes[answer_index];
      response_last <= answer_index == answer_bytes.size() - 1;
      response_mac <= answer_mac;
      response_ip <= answer_ip;
      response_port <= answer_port;
      response_length <= 11'(answer_bytes.size());
    end else begin
      response_valid <= 1'b0;
    end
  end

  // Waits and checks
  task automatic wait_sent(input int count, input int limit_cycles = 20000);
    int waited = 0;
    while (sent.size() < count && waited < limit_cycles) begin
      @(posedge eth_clk);
      waited++;
    end
    check(sent.size() >= count, $sformatf("%0d frames sent, %0d expected", sent.size(), count));
  endtask

  task automatic wait_delivered(input int count, input int limit_cycles = 20000);
    int waited = 0;
    while (delivered.size() < count && waited < limit_cycles) begin
      @(posedge eth_clk);
      waited++;
    end
    check(delivered.size() >= count, $sformatf("%0d datagrams delivered, %0d expected", delivered.size(), count));
  endtask

  function automatic logic [63:0] field(input Frame frame, input int first, input int count);
    logic [63:0] value = 0;
    for (int i = 0; i < count; i++)
      value = {value[55:0], frame.bytes[first + i]};
    return value;
  endfunction

  // Check the preamble, length, frame check and gap of a sent frame, and strip the preamble
  function automatic Frame check_framing(input Frame frame);
    Frame body = new;
    byte_queue_t data;
    logic [31:0] crc;
    check(frame.bytes.size() >= 8 + 64, $sformatf("frame of %0d bytes on the line", frame.bytes.size()));
    for (int i = 0; i < 7; i++)
      check(frame.bytes[i] == 8'h55, $sformatf("preamble byte %0d is %h", i, frame.bytes[i]));
    check(frame.bytes[7] == 8'hD5, $sformatf("delimiter is %h", frame.bytes[7]));
    check(frame.gap_before >= 12, $sformatf("gap of %0d bytes before the frame", frame.gap_before));
    for (int i = 8; i < frame.bytes.size() - 4; i++)
      data.push_back(frame.bytes[i]);
    crc = reference_crc(data);
    check(field(frame, frame.bytes.size() - 4, 4) == {crc[7:0], crc[15:8], crc[23:16], crc[31:24]},
          "frame check sequence wrong");
    foreach (data[i])
      body.bytes.push_back(data[i]);
    return body;
  endfunction

  function automatic void check_arp_reply(input Frame frame);
    Frame body = check_framing(frame);
    check(body.bytes.size() == 60, $sformatf("ARP reply of %0d bytes", body.bytes.size()));
    check(field(body, 0, 6) == 64'(HOST_MAC), "ARP reply destination");
    check(field(body, 6, 6) == 64'(BOARD_MAC), "ARP reply source");
    check(field(body, 12, 2) == 64'h0806, "ARP reply type");
    check(field(body, 14, 8) == 64'h0001_0800_0604_0002, "ARP reply operation fields");
    check(field(body, 22, 6) == 64'(BOARD_MAC), "ARP sender hardware address");
    check(field(body, 28, 4) == 64'(BOARD_IP), "ARP sender protocol address");
    check(field(body, 32, 6) == 64'(HOST_MAC), "ARP target hardware address");
    check(field(body, 38, 4) == 64'(HOST_IP), "ARP target protocol address");
    for (int i = 42; i < 60; i++)
      check(body.bytes[i] == 8'h00, "ARP padding not zero");
  endfunction

  function automatic void check_udp_response(input Frame frame, input byte_queue_t payload,
                                             input logic [15:0] port = HOST_PORT);
    Frame body = check_framing(frame);
    byte_queue_t data;
    int length = payload.size();
    check(body.bytes.size() == (length + 42 < 60 ? 60 : length + 42),
          $sformatf("response frame of %0d bytes for %0d payload bytes", body.bytes.size(), length));
    check(field(body, 0, 6) == 64'(HOST_MAC), "response destination");
    check(field(body, 6, 6) == 64'(BOARD_MAC), "response source");
    check(field(body, 12, 2) == 64'h0800, "response type");
    check(field(body, 14, 2) == 64'h4500, "IPv4 version and header length");
    check(field(body, 16, 2) == 64'(length + 28), "IPv4 total length");
    check(field(body, 20, 2) == 64'h4000, "IPv4 flags, DF only");
    check(field(body, 22, 2) == 64'h4011, "IPv4 TTL 64 and protocol UDP");
    check(field(body, 26, 4) == 64'(BOARD_IP), "IPv4 source");
    check(field(body, 30, 4) == 64'(HOST_IP), "IPv4 destination");
    foreach (body.bytes[i])
      data.push_back(body.bytes[i]);
    check(reference_checksum(data, 14, 20) == 16'h0000, "IPv4 header checksum does not sum to 0xFFFF");
    check(field(body, 34, 2) == 64'd50000, "UDP source port");
    check(field(body, 36, 2) == 64'(port), "UDP destination port");
    check(field(body, 38, 2) == 64'(length + 8), "UDP length");
    check(field(body, 40, 2) == 64'h0000, "UDP checksum not zero");
    for (int i = 0; i < length; i++)
      if (body.bytes[42 + i] != payload[i]) begin
        check(1'b0, $sformatf("payload byte %0d is %h, %h expected", i, body.bytes[42 + i], payload[i]));
        break;
      end
    for (int i = 42 + length; i < body.bytes.size(); i++)
      check(body.bytes[i] == 8'h00, "response padding not zero");
  endfunction

  function automatic void check_datagram(input Datagram datagram, input byte_queue_t payload);
    check(datagram.mac == HOST_MAC, "request source MAC");
    check(datagram.ip == HOST_IP, "request source IP");
    check(datagram.port == HOST_PORT, "request source port");
    check(datagram.payload.size() == payload.size(),
          $sformatf("request of %0d bytes, %0d expected", datagram.payload.size(), payload.size()));
    foreach (payload[i])
      if (i < datagram.payload.size() && datagram.payload[i] != payload[i]) begin
        check(1'b0, $sformatf("request byte %0d is %h, %h expected", i, datagram.payload[i], payload[i]));
        break;
      end
  endfunction

  // Counts of each case, taken against the counts at its start
  int frames_at_start;
  int errors_at_start;
  int dropped_at_start;
  int sent_at_start;

  task automatic mark_counts();
    frames_at_start = frames_counted;
    errors_at_start = errors_counted;
    dropped_at_start = dropped_counted;
    sent_at_start = sent_counted;
  endtask

  task automatic check_counts(input int frames, input int errors, input int dropped, input int sent_frames);
    check(frames_counted - frames_at_start == frames,
          $sformatf("%0d frames counted, %0d expected", frames_counted - frames_at_start, frames));
    check(errors_counted - errors_at_start == errors,
          $sformatf("%0d errors counted, %0d expected", errors_counted - errors_at_start, errors));
    check(dropped_counted - dropped_at_start == dropped,
          $sformatf("%0d drops counted, %0d expected", dropped_counted - dropped_at_start, dropped));
    check(sent_counted - sent_at_start == sent_frames,
          $sformatf("%0d frames sent counted, %0d expected", sent_counted - sent_at_start, sent_frames));
  endtask

  // Send frames that must be ignored or refused, and check nothing comes out
  task automatic expect_nothing(input byte_queue_t frame, input int frames, input int errors,
                                input int error_at = -1);
    mark_counts();
    send_frame(frame, 7, error_at);
    wait_line_idle();
    repeat (300) @(posedge eth_clk);
    check(delivered.size() == 0, $sformatf("%0d datagrams delivered, none expected", delivered.size()));
    check(sent.size() == 0, $sformatf("%0d frames sent, none expected", sent.size()));
    check_counts(frames, errors, 0, 0);
  endtask

  // Send one request, check its delivery and the looped response
  task automatic round_trip(input byte_queue_t payload, input logic [47:0] dest_mac = BOARD_MAC,
                            input int preamble = 7);
    mark_counts();
    send_frame(with_fcs(udp_frame(dest_mac, BOARD_IP, 16'd50000, payload)), preamble);
    wait_delivered(1);
    wait_sent(1);
    repeat (20) @(posedge eth_clk);
    if (delivered.size() != 0)
      check_datagram(delivered.pop_front(), payload);
    if (sent.size() != 0)
      check_udp_response(sent.pop_front(), payload);
    check_counts(1, 0, 0, 1);
  endtask

  task automatic round_trip_frame(input byte_queue_t frame, input byte_queue_t payload);
    mark_counts();
    send_frame(with_fcs(frame));
    wait_delivered(1);
    wait_sent(1);
    repeat (20) @(posedge eth_clk);
    if (delivered.size() != 0)
      check_datagram(delivered.pop_front(), payload);
    if (sent.size() != 0)
      check_udp_response(sent.pop_front(), payload);
    check_counts(1, 0, 0, 1);
  endtask

  function automatic void clear_queues();
    delivered.delete();
    sent.delete();
  endfunction

  initial begin
    byte_queue_t data;
    byte_queue_t payload;
    byte_queue_t payloads [$];
    Datagram answer;
    Frame line_frame;
    int seen_cycles;

    // Check the reference frame check on the standard vector
    begin_case("reference_crc");
    data = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    check(reference_crc(data) == 32'hCBF43926, "CRC-32 of 123456789 is not CBF43926");

    // Release the resets
    repeat (10) @(negedge rgmii_rx_clk);
    rgmii_rx_rst = 1'b0;
    @(negedge eth_clk);
    eth_rst = 1'b0;
    repeat (20) @(posedge eth_clk);

    begin_case("arp_request");
    mark_counts();
    send_frame(with_fcs(arp_request_frame(BOARD_IP)));
    wait_sent(1);
    if (sent.size() != 0)
      check_arp_reply(sent.pop_front());
    check(delivered.size() == 0, "ARP request delivered as a datagram");
    check_counts(1, 0, 0, 1);

    begin_case("arp_other_address");
    expect_nothing(with_fcs(arp_request_frame(HOST_IP + 32'd7)), 0, 0);

    begin_case("udp_request");
    round_trip(counting_payload(16, 1));

    begin_case("udp_broadcast");
    round_trip(counting_payload(100, 2), BROADCAST);

    begin_case("short_preamble");
    round_trip(counting_payload(33, 3), BOARD_MAC, 0);

    begin_case("bad_crc");
    data = udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, counting_payload(24, 4));
    add_fcs(data);
    data[50] ^= 8'h01;
    expect_nothing(data, 0, 1);

    begin_case("wrong_ip");
    payload = counting_payload(20, 5);
    data = udp_frame(BOARD_MAC, BOARD_IP + 32'd1, 16'd50000, payload);
    add_fcs(data);
    expect_nothing(data, 1, 0);

    begin_case("wrong_port");
    data = udp_frame(BOARD_MAC, BOARD_IP, 16'd50001, payload);
    add_fcs(data);
    expect_nothing(data, 1, 0);

    begin_case("bad_ip_checksum");
    data = udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, payload);
    data[25] ^= 8'h01;
    add_fcs(data);
    expect_nothing(data, 0, 1);

    begin_case("runt");
    data = udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, counting_payload(4, 6), 1'b0);
    add_fcs(data);
    check(data.size() < 64, "runt test frame is not short");
    expect_nothing(data, 0, 1);

    begin_case("other_mac");
    data = udp_frame(HOST_MAC, BOARD_IP, 16'd50000, payload);
    add_fcs(data);
    expect_nothing(data, 0, 0);

    begin_case("receive_error");
    data = udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, payload);
    add_fcs(data);
    expect_nothing(data, 0, 1, 45);

    begin_case("fragment");
    data = udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, payload, 1'b1, 16'h2000);
    add_fcs(data);
    expect_nothing(data, 1, 0);

    begin_case("empty_datagram");
    data = udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, counting_payload(0, 0));
    add_fcs(data);
    expect_nothing(data, 0, 1);

    begin_case("frame_too_long");
    data = udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, counting_payload(1472, 7));
    for (int i = 0; i < 10; i++) data.push_back(8'h00);
    add_fcs(data);
    check(data.size() > 1518, "long test frame is not long");
    expect_nothing(data, 0, 1);

    begin_case("udp_checksum_good");
    payload = counting_payload(100, 12);
    round_trip_frame(udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, payload, 1'b1, 16'h4000, CHECKSUM_GOOD), payload);
    payload = counting_payload(37, 13);
    round_trip_frame(udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, payload, 1'b1, 16'h4000, CHECKSUM_GOOD), payload);

    begin_case("udp_checksum_padding");
    payload = counting_payload(5, 14);
    round_trip_frame(udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, payload, 1'b1, 16'h4000, CHECKSUM_GOOD, 8'hA5),
                     payload);

    begin_case("udp_checksum_all_ones");
    data = udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, counting_payload(64, 15));
    force_zero_checksum(data);
    set_udp_checksum(data, CHECKSUM_GOOD);
    check(data[40] == 8'hFF && data[41] == 8'hFF, "test datagram's checksum is not sent as 0xFFFF");
    payload.delete();
    for (int i = 42; i < data.size(); i++)
      payload.push_back(data[i]);
    round_trip_frame(data, payload);

    begin_case("udp_checksum_zero");
    payload = counting_payload(64, 16);
    data = udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, payload, 1'b1, 16'h4000, CHECKSUM_ZERO);
    check(data[40] == 8'h00 && data[41] == 8'h00, "test datagram's checksum is not zero");
    round_trip_frame(data, payload);

    begin_case("udp_checksum_bad");
    data = udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, counting_payload(100, 17), 1'b1, 16'h4000, CHECKSUM_BAD);
    add_fcs(data);
    expect_nothing(data, 0, 1);
    data = udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, counting_payload(37, 18), 1'b1, 16'h4000, CHECKSUM_BAD);
    add_fcs(data);
    expect_nothing(data, 0, 1);
    data = udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, counting_payload(5, 19), 1'b1, 16'h4000, CHECKSUM_GOOD,
                     8'hA5);
    data[43] ^= 8'h10;
    add_fcs(data);
    expect_nothing(data, 0, 1);

    begin_case("largest_request");
    round_trip(counting_payload(1448, 8));

    begin_case("largest_response");
    mark_counts();
    loopback = 1'b0;
    answer = new;
    answer.mac = HOST_MAC;
    answer.ip = HOST_IP;
    answer.port = 16'd6000;
    answer.payload = counting_payload(1472, 9);
    responses.push_back(answer);
    wait_sent(1);
    if (sent.size() != 0)
      check_udp_response(sent.pop_front(), answer.payload, 16'd6000);
    check_counts(0, 0, 0, 1);
    loopback = 1'b1;

    begin_case("responses_back_to_back");
    mark_counts();
    loopback = 1'b0;
    payloads.delete();
    for (int k = 0; k < 3; k++) begin
      answer = new;
      answer.mac = HOST_MAC;
      answer.ip = HOST_IP;
      answer.port = HOST_PORT;
      answer.payload = counting_payload(k == 1 ? 5 : 120, 70 + k);
      payloads.push_back(answer.payload);
      responses.push_back(answer);
    end
    wait_sent(3);
    for (int k = 0; k < 3; k++)
      if (sent.size() != 0) begin
        line_frame = sent.pop_front();
        if (k == 1)
          check(line_frame.gap_before <= 16, $sformatf("responses not back to back, gap of %0d bytes",
                                                       line_frame.gap_before));
        check_udp_response(line_frame, payloads[k]);
      end
    check_counts(0, 0, 0, 3);
    loopback = 1'b1;

    begin_case("stalls_both_ways");
    ready_mode = READY_RANDOM;
    response_gaps = 1'b1;
    payload = counting_payload(300, 10);
    round_trip(payload);
    round_trip(counting_payload(1, 11));
    ready_mode = READY_ALWAYS;
    response_gaps = 1'b0;

    begin_case("back_to_back");
    mark_counts();
    payloads.delete();
    for (int k = 0; k < 3; k++) begin
      payloads.push_back(counting_payload(200 + 50 * k, 20 + k));
      send_frame(with_fcs(udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, payloads[k])), 7, -1, 12);
    end
    wait_delivered(3);
    wait_sent(3);
    repeat (20) @(posedge eth_clk);
    for (int k = 0; k < 3; k++) begin
      if (delivered.size() != 0)
        check_datagram(delivered.pop_front(), payloads[k]);
      if (sent.size() != 0)
        check_udp_response(sent.pop_front(), payloads[k]);
    end
    check_counts(3, 0, 0, 3);

    begin_case("buffer_full");
    mark_counts();
    ready_mode = READY_NEVER;
    payloads.delete();
    for (int k = 0; k < 4; k++) begin
      payloads.push_back(counting_payload(1400, 30 + k));
      send_frame(with_fcs(udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, payloads[k])));
    end
    wait_line_idle();
    repeat (100) @(posedge eth_clk);
    check(delivered.size() == 0, "datagram delivered while the bus was not ready");
    check_counts(4, 0, 2, 0);
    ready_mode = READY_ALWAYS;
    wait_delivered(2);
    wait_sent(2);
    repeat (20) @(posedge eth_clk);
    for (int k = 0; k < 2; k++) begin
      if (delivered.size() != 0)
        check_datagram(delivered.pop_front(), payloads[k]);
      if (sent.size() != 0)
        check_udp_response(sent.pop_front(), payloads[k]);
    end
    check(delivered.size() == 0 && sent.size() == 0, "dropped datagrams came out");
    check_counts(4, 0, 2, 2);

    // A datagram with a bad checksum counts as an error and not as a drop, even with no room for it
    begin_case("buffer_full_bad_checksum");
    mark_counts();
    ready_mode = READY_NEVER;
    payloads.delete();
    for (int k = 0; k < 4; k++) begin
      payloads.push_back(counting_payload(1400, 80 + k));
      send_frame(with_fcs(udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, payloads[k], 1'b1, 16'h4000,
                                    k == 2 ? CHECKSUM_BAD : CHECKSUM_GOOD)));
    end
    wait_line_idle();
    repeat (100) @(posedge eth_clk);
    check_counts(3, 1, 1, 0);
    ready_mode = READY_ALWAYS;
    wait_delivered(2);
    wait_sent(2);
    repeat (20) @(posedge eth_clk);
    for (int k = 0; k < 2; k++) begin
      if (delivered.size() != 0)
        check_datagram(delivered.pop_front(), payloads[k]);
      if (sent.size() != 0)
        check_udp_response(sent.pop_front(), payloads[k]);
    end
    check(delivered.size() == 0 && sent.size() == 0, "dropped datagrams came out");

    // Five small datagrams fill the queue of committed datagrams and the one being passed on, and the sixth is
    // dropped
    begin_case("descriptor_queue_full");
    mark_counts();
    ready_mode = READY_NEVER;
    payloads.delete();
    for (int k = 0; k < 6; k++) begin
      payloads.push_back(counting_payload(16, 90 + k));
      send_frame(with_fcs(udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, payloads[k])));
    end
    wait_line_idle();
    repeat (100) @(posedge eth_clk);
    check_counts(6, 0, 1, 0);
    ready_mode = READY_ALWAYS;
    wait_delivered(5);
    wait_sent(5);
    repeat (20) @(posedge eth_clk);
    for (int k = 0; k < 5; k++) begin
      if (delivered.size() != 0)
        check_datagram(delivered.pop_front(), payloads[k]);
      if (sent.size() != 0)
        check_udp_response(sent.pop_front(), payloads[k]);
    end
    check(delivered.size() == 0 && sent.size() == 0, "dropped datagram came out");

    begin_case("arp_during_response");
    mark_counts();
    payload = counting_payload(1000, 40);
    send_frame(with_fcs(udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, payload)));
    send_frame(with_fcs(arp_request_frame(BOARD_IP)));
    wait_sent(2);
    repeat (20) @(posedge eth_clk);
    if (delivered.size() != 0)
      check_datagram(delivered.pop_front(), payload);
    while (sent.size() != 0) begin
      line_frame = sent.pop_front();
      if (line_frame.bytes.size() > 21 && line_frame.bytes[20] == 8'h08 && line_frame.bytes[21] == 8'h06)
        check_arp_reply(line_frame);
      else
        check_udp_response(line_frame, payload);
    end
    check_counts(2, 0, 0, 2);

    begin_case("frame_seen");
    seen_cycles = 0;
    repeat (2 << SEEN_HOLD_LOG2) @(posedge eth_clk);
    check(!frame_seen, "frame_seen still set long after the last frame");
    send_frame(with_fcs(arp_request_frame(HOST_IP)));
    wait_line_idle();
    check(frame_seen, "frame_seen not set by a frame");
    while (frame_seen && seen_cycles < (4 << SEEN_HOLD_LOG2)) begin
      @(posedge eth_clk);
      seen_cycles++;
    end
    check(!frame_seen, "frame_seen never clears");

    begin_case("reset_rgmii_rx_mid_frame");
    clear_queues();
    mark_counts();
    payload = counting_payload(800, 50);
    send_frame(with_fcs(udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, payload)));
    repeat (300) @(negedge rgmii_rx_clk);
    rgmii_rx_rst = 1'b1;
    repeat (16) @(negedge rgmii_rx_clk);
    rgmii_rx_rst = 1'b0;
    wait_line_idle();
    repeat (300) @(posedge eth_clk);
    check(delivered.size() == 0, "frame cut by the receive reset was delivered");
    check_counts(0, 0, 0, 0);
    round_trip(counting_payload(64, 51));

    begin_case("reset_eth_mid_response");
    clear_queues();
    payload = counting_payload(1200, 60);
    send_frame(with_fcs(udp_frame(BOARD_MAC, BOARD_IP, 16'd50000, payload)));
    wait_delivered(1);
    repeat (1500) @(negedge eth_clk);
    eth_rst = 1'b1;
    repeat (4) @(negedge eth_clk);
    check(!response_ready && !request_valid, "streams ready or valid during the eth reset");
    check(!eth_tx_ctl, "transmit enable during the eth reset");
    responses.delete();
    answering = 1'b0;
    answer_index = 0;
    repeat (20) @(negedge eth_clk);
    clear_queues();
    mark_counts();
    answer = new;
    answer.mac = HOST_MAC;
    answer.ip = HOST_IP;
    answer.port = HOST_PORT;
    answer.payload = counting_payload(40, 61);

    // Offer the response in the first cycle after the release
    eth_rst = 1'b0;
    response_valid = 1'b1;
    response_data = answer.payload[0];
    response_last = 1'b0;
    response_mac = answer.mac;
    response_ip = answer.ip;
    response_port = answer.port;
    response_length = 11'(answer.payload.size());
    answer_bytes = answer.payload;
    answer_mac = answer.mac;
    answer_ip = answer.ip;
    answer_port = answer.port;
    answering = 1'b1;
    #1;
    check(response_ready, "response not ready in the first cycle after the eth reset");
    wait_sent(1);
    repeat (20) @(posedge eth_clk);
    if (sent.size() != 0)
      check_udp_response(sent.pop_front(), answer.payload);
    check(delivered.size() == 0, "datagram delivered after the eth reset");
    check_counts(0, 0, 0, 1);
    round_trip(counting_payload(90, 62));

    begin_case("line_checks");
    check(control_mismatches == 0, $sformatf("%0d bytes with TX_ER set", control_mismatches));
    check(stream_errors == 0, $sformatf("%0d request stream rule violations", stream_errors));

    begin
      int passed = 0;
      int failed = 0;
      string name;
      foreach (case_names[i]) begin
        name = case_names[i];
        if (case_errors[name] == 0) begin
          passed++;
          $display("pass %s (%0d checks)", name, case_checks[name]);
        end else begin
          failed++;
          $display("FAIL %s (%0d of %0d checks failed)", name, case_errors[name], case_checks[name]);
        end
      end
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0)
        $fatal(1, "eth_mac_tb: %0d cases failed", failed);
      $finish;
    end
  end

  // Stop a hung run
  initial begin
    #(5_000_000_000);
    $fatal(1, "eth_mac_tb: timed out in case '%s'", current_case);
  end

endmodule
