// RGMII host testbench

`timescale 1ns / 1ps

// Small board that answers ARP and register requests, with faults on demand
module rgmii_responder
  import rgmii_host_pkg::*;
#(
  parameter int BOARD = 3
) (
  input  wire       rxc,
  input  wire       rx_ctl,
  input  wire [3:0] rxd,
  output logic      txc,
  output logic      tx_ctl,
  output logic [3:0] txd
);

  string inject = "";
  int    errors = 0;
  int    crc_errors = 0;
  int    rx_errors = 0;
  int    dropped = 0;
  int    requests = 0;
  logic [31:0] scratch = '0;
  logic [31:0] port_count = '0;

  task automatic error(input string message);
    errors++;
    $display("responder: ERROR %s at %0.3f ns", message, $realtime);
  endtask

  // Receive the host's bytes on both edges of its centred clock
  logic [3:0] low_half;
  logic       receive_valid;
  logic [7:0] frame[$];
  bit         in_frame = 1'b0;
  bit         frame_error = 1'b0;
  int         idle_bytes = 100;

  always @(posedge rxc) begin
    low_half = rxd;
    receive_valid = rx_ctl;
  end

  always @(negedge rxc) begin
    if (rx_ctl != receive_valid)
      rx_errors++;
    if (receive_valid) begin
      if (!in_frame && idle_bytes < 12)
        error($sformatf("host gap of %0d bytes", idle_bytes));
      in_frame = 1'b1;
      frame.push_back({rxd, low_half});
      if (rx_ctl != receive_valid)
        frame_error = 1'b1;
      idle_bytes = 0;
    end else begin
      if ({rxd, low_half} != 8'hDD)
        error($sformatf("idle status %h", {rxd, low_half}));
      if (in_frame) begin
        in_frame = 1'b0;
        if (!frame_error)
          take(frame);
        frame_error = 1'b0;
        frame.delete();
      end
      idle_bytes++;
    end
  end

  // Transmit edge-aligned, optionally skewed off the clock
  logic [9:0] transmit_bytes[$];
  logic [9:0] current = '0;

  initial begin
    txc = 1'b0;
    tx_ctl = 1'b0;
    txd = 4'h0;
    #4.0;
    forever begin
      txc = 1'b1;
      current = transmit_bytes.size() != 0 ? transmit_bytes.pop_front() : 10'h0;
      if (inject == "skew")
        #2.0;
      tx_ctl = current[9];
      txd = current[3:0];
      #(inject == "skew" ? 2.0 : 4.0);
      txc = 1'b0;
      if (inject == "skew")
        #2.0;
      tx_ctl = current[9] ^ current[8];
      txd = current[7:4];
      #(inject == "skew" ? 2.0 : 4.0);
    end
  end

  task automatic transmit(input logic [7:0] bytes[$], input int gap = 12);
    int preamble;
    preamble = inject == "preamble" ? 6 : 7;
    repeat (preamble)
      transmit_bytes.push_back({2'b10, 8'h55});
    transmit_bytes.push_back({2'b10, 8'hD5});
    foreach (bytes[index])
      transmit_bytes.push_back({2'b10, bytes[index]});
    repeat (gap)
      transmit_bytes.push_back(10'h0);
  endtask

  // Answer one frame
  task automatic take(input logic [7:0] bytes[$]);
    logic [7:0] body[$];
    logic [7:0] reply[$];
    int length;
    for (int index = 0; index < 8; index++)
      if (bytes[index] != (index == 7 ? 8'hD5 : 8'h55)) begin
        error("host preamble");
        return;
      end
    for (int index = 8; index < bytes.size(); index++)
      body.push_back(bytes[index]);
    length = body.size();
    if ({body[length - 1], body[length - 2], body[length - 3], body[length - 4]} != crc32(body, 0, length - 4)) begin
      crc_errors++;
      return;
    end

    // ARP request for this board
    if (get16(body, 12) == 16'h0806) begin
      if (get16(body, 20) == 16'h0001 && get32(body, 38) == board_ip(BOARD)) begin
        build_arp(reply, 16'h0002, get48(body, 6), board_mac(BOARD), board_ip(BOARD), get48(body, 22),
                  get32(body, 28));
        finish_frame(reply);
        transmit(reply);
      end
      return;
    end

    // Register request to port 50000
    if (get16(body, 12) != 16'h0800 || ones_sum(body, 14, 20) != 16'hFFFF || get16(body, 36) != BOARD_PORT) begin
      error("host datagram header");
      return;
    end
    answer(body);
  endtask

  // Run the records and send the response
  task automatic answer(input logic [7:0] body[$]);
    logic [7:0] request[$];
    logic [7:0] payload[$];
    logic [7:0] reply[$];
    int count;
    logic [15:0] source_port;
    logic [15:0] length;

    requests++;
    length = get16(body, 38) - 16'd8;
    for (int index = 42; index < 42 + int'(length); index++)
      request.push_back(body[index]);
    count = int'(request[3]);
    if (get16(request, 0) != MARKER || request[2] != VERSION || count == 0 || int'(length) != 8 + 8 * count) begin
      dropped++;
      return;
    end

    put32(payload, {inject == "marker" ? 16'h5244 : MARKER, VERSION, 8'(count)});
    put32(payload, get32(request, 4) + (inject == "tag" ? 32'd1 : 32'd0));
    for (int index = 0; index < count; index++) begin
      logic [7:0]  operation;
      logic [15:0] address;
      logic [31:0] data;
      logic [2:0]  status;
      logic [31:0] words[$];
      operation = request[8 + 8 * index];
      address = get16(request, 10 + 8 * index);
      data = get32(request, 12 + 8 * index);
      status = STATUS_OK;
      case (operation)
        OPERATION_READ:
          if (address == 16'h0000)
            data = 32'h50434631;
          else if (address == 16'h0003)
            data = scratch;
          else if (address == 16'h050A) begin
            data = port_count;
            port_count++;
          end else begin
            status = STATUS_NO_REGISTER;
            data = 32'h0;
          end
        OPERATION_WRITE:
          if (address == 16'h0003)
            scratch = data;
          else if (address == 16'h0000)
            status = STATUS_READ_ONLY;
          else
            status = STATUS_NO_REGISTER;
        OPERATION_BLOCK_READ:
          if (index != count - 1 || data == 0 || data > 360)
            status = STATUS_BAD_REQUEST;
          else
            for (int word = 0; word < int'(data); word++) begin
              words.push_back(address == 16'h050A ? port_count : 32'h0);
              port_count++;
            end
        default:
          status = STATUS_BAD_REQUEST;
      endcase
      put32(payload, {operation, 5'h0, status, inject == "echo" ? address ^ 16'h1 : address});
      put32(payload, data);
      foreach (words[word])
        put32(payload, words[word]);
    end

    // Wrap it in UDP, IPv4 and Ethernet
    source_port = get16(body, 34);
    build_udp(reply, get48(body, 6), inject == "address" ? board_mac(BOARD + 1) : board_mac(BOARD),
              get32(body, 26), board_ip(BOARD), source_port, inject == "udp_port" ? 16'd50001 : BOARD_PORT,
              16'h0, payload);
    if (inject == "ip_checksum")
      reply[25] ^= 8'h01;
    if (inject == "length") begin
      logic [31:0] crc;
      crc = crc32(reply, 0, reply.size());
      for (int index = 0; index < 4; index++)
        reply.push_back(crc[8 * index +: 8]);
    end else
      finish_frame(reply, inject == "crc");

    // Put a short ARP reply just ahead of the response for the gap fault
    if (inject == "gap") begin
      logic [7:0] extra[$];
      build_arp(extra, 16'h0002, get48(body, 6), board_mac(BOARD), board_ip(BOARD), get48(body, 6),
                get32(body, 26));
      finish_frame(extra);
      transmit(extra, 4);
    end
    transmit(reply);
  endtask

endmodule


module rgmii_host_tb;
  import rgmii_host_pkg::*;

  wire       rxc;
  wire       rx_ctl;
  wire [3:0] rxd;
  wire       txc;
  wire       tx_ctl;
  wire [3:0] txd;

  rgmii_host host (
    .rxc   (rxc),
    .rx_ctl(rx_ctl),
    .rxd   (rxd),
    .txc   (txc),
    .tx_ctl(tx_ctl),
    .txd   (txd)
  );

  rgmii_responder #(.BOARD(3)) board (
    .rxc   (rxc),
    .rx_ctl(rx_ctl),
    .rxd   (rxd),
    .txc   (txc),
    .tx_ctl(tx_ctl),
    .txd   (txd)
  );

  int checks = 0;
  int failures = 0;

  task automatic check(input string what, input bit ok);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL: %s", what);
    end else
      $display("ok: %s", what);
  endtask

  // Make the responder break one response and expect exactly that fault
  task automatic expect_fault(input string rule);
    register_record_t records[$];
    register_record_t results[$];
    logic [31:0] words[$];
    int errors_before;
    bit ok;
    errors_before = host.error_count;
    board.inject = rule;
    records.push_back(make_record(OPERATION_READ, 16'h0000, 32'h0));
    request_quietly(records, results, words, ok);
    board.inject = "";
    #(200.0);
    check($sformatf("a response with a bad %s is counted as %s", rule, rule),
          host.error_count > errors_before && host.last_fault == rule);
  endtask

  task automatic request_quietly(input register_record_t records[$], output register_record_t results[$],
                                 output logic [31:0] words[$], output bit ok);
    host.request(records, results, words, ok, 20000.0);
  endtask

  initial begin
    logic [7:0] text[$];
    logic [7:0] header[$];
    logic [31:0] value;
    logic [2:0] status;
    logic [31:0] words[$];
    register_record_t records[$];
    register_record_t results[$];
    bit ok;
    string stop_rule;
    string check_text;

    // Frame arithmetic against known values
    check_text = "123456789";
    for (int index = 0; index < check_text.len(); index++)
      text.push_back(check_text[index]);
    check($sformatf("CRC-32 of 123456789 is %h", crc32(text, 0, 9)), crc32(text, 0, 9) == 32'hCBF43926);
    put32(header, 32'h45000073);
    put32(header, 32'h00004000);
    put32(header, 32'h40110000);
    put32(header, 32'hC0A80001);
    put32(header, 32'hC0A800C7);
    check($sformatf("IPv4 header checksum %h", ip_checksum(header, 0, 20)), ip_checksum(header, 0, 20) == 16'hB861);
    header[10] = 8'hB8;
    header[11] = 8'h61;
    check("IPv4 header with its checksum sums to FFFF", ones_sum(header, 0, 20) == 16'hFFFF);

    // One fault with the stop left on must end the run
    if ($value$plusargs("stop=%s", stop_rule)) begin
      host.arp(3, ok);
      board.inject = stop_rule;
      records.push_back(make_record(OPERATION_READ, 16'h0000, 32'h0));
      request_quietly(records, results, words, ok);
      #(1000.0);
      check($sformatf("a bad %s went through without a stop", stop_rule), 1'b0);
      $display("%0d passed, %0d failed", checks - failures, failures);
      $fatal(1, "rgmii_host_tb: no stop");
    end

    // Address resolution
    host.arp(3, ok);
    check($sformatf("ARP reply gives the board MAC %h", host.learned_mac), ok && host.learned_mac == board_mac(3));

    // Single accesses
    host.reg_write(16'h0003, 32'hDEADBEEF, status);
    check("write of SCRATCH is OK", status == STATUS_OK);
    host.reg_read(16'h0003, value, status);
    check($sformatf("read of SCRATCH gives %h", value), status == STATUS_OK && value == 32'hDEADBEEF);
    host.reg_read(16'h0000, value, status);
    check($sformatf("read of ID gives %h", value), status == STATUS_OK && value == 32'h50434631);
    host.reg_write(16'h0000, 32'h1, status);
    check("write of ID is READ_ONLY", status == STATUS_READ_ONLY);
    host.reg_read(16'h7777, value, status);
    check("read of an empty address is NO_REGISTER", status == STATUS_NO_REGISTER);

    // Largest block read
    host.reg_block_read(16'h050A, 360, words, status);
    begin
      bit counting;
      counting = words.size() == 360;
      foreach (words[index])
        if (words[index] != words[0] + 32'(index))
          counting = 1'b0;
      check($sformatf("block read of 360 words, %0d received in order", words.size()),
            status == STATUS_OK && counting);
    end

    // Several records in one request
    records.delete();
    records.push_back(make_record(OPERATION_WRITE, 16'h0003, 32'h01234567));
    records.push_back(make_record(OPERATION_READ, 16'h0003, 32'h0));
    records.push_back(make_record(OPERATION_READ, 16'h0000, 32'h0));
    records.push_back(make_record(OPERATION_BLOCK_READ, 16'h050A, 32'd5));
    host.request(records, results, words, ok);
    check("four records run in order",
          ok && results.size() == 4 && record_data(results[1]) == 32'h01234567
          && record_data(results[2]) == 32'h50434631 && words.size() == 5);

    // A block read that is not last is refused and carries no words
    records.delete();
    records.push_back(make_record(OPERATION_BLOCK_READ, 16'h050A, 32'd5));
    records.push_back(make_record(OPERATION_READ, 16'h0003, 32'h0));
    host.request(records, results, words, ok);
    check("block read before another record is BAD_REQUEST",
          ok && record_status(results[0]) == 8'(STATUS_BAD_REQUEST) && words.size() == 0
          && record_data(results[1]) == 32'h01234567);

    // Malformed request and a bad frame check get no response
    begin
      logic [7:0] payload[$];
      logic [7:0] frame[$];
      put32(payload, 32'h52420101);
      put32(payload, 32'h1);
      put32(payload, {OPERATION_READ, 8'h0, 16'h0003});
      put32(payload, 32'h0);
      host.send_unanswered(payload, 20000.0);
      check("request with a bad marker is dropped without a response", board.dropped == 1);
      build_arp(frame, 16'h0001, 48'hFF_FF_FF_FF_FF_FF, host.host_mac, host.host_ip, 48'h0, board_ip(3));
      host.send_frame(frame, 1'b1);
      #(2000.0);
      check("frame sent with a bad frame check is refused by the board", board.crc_errors == 1);
      host.send_frame(frame, 1'b0, 20);
      #(2000.0);
      check("frame sent with RX_ER on one byte is seen as an error", board.rx_errors == 1);
    end

    // Stop the receive clock for a while, then go on
    host.rx_clock_enable = 1'b0;
    #(5000.0);
    host.rx_clock_enable = 1'b1;
    host.reg_read(16'h0003, value, status);
    check("read after the receive clock stopped for 5 us", status == STATUS_OK && value == 32'h01234567);

    // Every fault in a response is counted under its own rule
    host.stop_on_error = 1'b0;
    expect_fault("crc");
    expect_fault("ip_checksum");
    expect_fault("udp_port");
    expect_fault("tag");
    expect_fault("marker");
    expect_fault("echo");
    expect_fault("preamble");
    expect_fault("gap");
    expect_fault("skew");
    expect_fault("length");
    expect_fault("address");
    host.stop_on_error = 1'b1;

    // Back to normal after the faults
    host.reg_read(16'h0003, value, status);
    check("read after the faults is OK", status == STATUS_OK && value == 32'h01234567);
    check($sformatf("board saw no fault in %0d host frames", host.frames_sent), board.errors == 0);

    host.report();
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "rgmii_host_tb: %0d failed", failures);
    $finish;
  end

endmodule
