// Ethernet MAC against the RGMII host model

`timescale 1ns / 1ps

module eth_host_tb;

  import rgmii_host_pkg::*;

  localparam int BOARD = 9;

  // Clocks and resets
  logic eth_clk = 1'b0;
  logic eth_rst = 1'b1;
  logic rgmii_rx_rst = 1'b1;

  always #4.0005 eth_clk = ~eth_clk;

  // Host and device under test, with the request stream looped back as the response. A looped request is a
  // valid answer to reads and writes, because the host checks their echo and a status of 0 is OK.
  logic        rxc;
  logic        rx_ctl;
  logic [3:0]  rxd;
  logic        txc;
  logic        tx_ctl;
  logic [3:0]  txd;
  logic        request_valid;
  logic        request_ready;
  logic [7:0]  request_data;
  logic        request_last;
  logic [47:0] request_mac;
  logic [31:0] request_ip;
  logic [15:0] request_port;
  logic [10:0] request_length;
  logic        response_ready;
  logic        rx_frame_pulse;
  logic        rx_error_pulse;
  logic        tx_frame_pulse;
  logic        frame_seen;

  rgmii_host host (
    .rxc   (rxc),
    .rx_ctl(rx_ctl),
    .rxd   (rxd),
    .txc   (txc),
    .tx_ctl(tx_ctl),
    .txd   (txd)
  );

  eth_mac dut (
    .rgmii_rx_clk    (rxc),
    .rgmii_rx_rst    (rgmii_rx_rst),
    .eth_rx_ctl      (rx_ctl),
    .eth_rxd         (rxd),
    .eth_txc         (txc),
    .eth_tx_ctl      (tx_ctl),
    .eth_txd         (txd),
    .eth_clk         (eth_clk),
    .eth_rst         (eth_rst),
    .board_number    (4'(BOARD)),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_data    (request_data),
    .request_last    (request_last),
    .request_mac     (request_mac),
    .request_ip      (request_ip),
    .request_port    (request_port),
    .request_length  (request_length),
    .response_valid  (request_valid),
    .response_ready  (response_ready),
    .response_data   (request_data),
    .response_last   (request_last),
    .response_mac    (request_mac),
    .response_ip     (request_ip),
    .response_port   (request_port),
    .response_length (request_length),
    .rx_frame_pulse  (rx_frame_pulse),
    .rx_error_pulse  (rx_error_pulse),
    .rx_dropped_pulse(),
    .tx_frame_pulse  (tx_frame_pulse),
    .frame_seen      (frame_seen)
  );

  assign request_ready = response_ready;

  // Count the status pulses
  int frames = 0;
  int errors = 0;
  int sent = 0;

  always @(posedge eth_clk) begin
    if (rx_frame_pulse) frames++;
    if (rx_error_pulse) errors++;
    if (tx_frame_pulse) sent++;
  end

  // Test bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic expect_that(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    bit ok;
    logic [31:0] value;
    logic [2:0] status;
    register_record_t records[$];
    register_record_t results[$];
    logic [31:0] words[$];
    logic [7:0] frame[$];

    host.stop_on_error = 1'b0;
    host.host_port = 16'd40000;
    repeat (8) @(posedge eth_clk);
    rgmii_rx_rst = 1'b0;
    eth_rst = 1'b0;
    repeat (8) @(posedge eth_clk);

    $display("[%0d ns] case: arp", $time);
    host.arp(BOARD, ok);
    expect_that(ok && host.learned_mac == board_mac(BOARD), "arp");

    $display("[%0d ns] case: write and read", $time);
    host.reg_write(16'h0003, 32'hCAFE_F00D, status);
    expect_that(status == STATUS_OK, "write");
    host.reg_read(16'h0003, value, status);
    expect_that(status == STATUS_OK, "read");

    $display("[%0d ns] case: 180 records", $time);
    for (int index = 0; index < 180; index++)
      records.push_back(make_record(index % 2 == 0 ? OPERATION_WRITE : OPERATION_READ, 16'(index), 32'(index * 3)));
    host.request(records, results, words, ok);
    expect_that(ok && results.size() == 180, "largest request");

    $display("[%0d ns] case: bad frame check", $time);
    frame.delete();
    build_udp(frame, board_mac(BOARD), host.host_mac, board_ip(BOARD), host.host_ip, BOARD_PORT, host.host_port,
              16'h0077, '{8'h52, 8'h43, 8'h01, 8'h01, 8'h00, 8'h00, 8'h00, 8'h01});
    host.send_frame(frame, 1'b1);
    repeat (200) @(posedge eth_clk);
    expect_that(errors == 1, "bad frame check counted as an error");

    $display("[%0d ns] case: counts", $time);
    repeat (200) @(posedge eth_clk);
    expect_that(frames == 4 && sent == 4, $sformatf("%0d frames counted and %0d sent, 4 each expected", frames, sent));
    expect_that(host.error_count == 0, $sformatf("host model found %0d errors", host.error_count));
    host.report();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "eth_host_tb: %0d checks failed", failed);
    $finish;
  end

  initial begin
    #20_000_000;
    $fatal(1, "eth_host_tb: timed out");
  end

endmodule
