// Ethernet MAC with the register bus against the RGMII host model

`timescale 1ns / 1ps

module eth_bus_tb;

  import rgmii_host_pkg::*;

  localparam int BOARD = 3;
  localparam int LINKS = 4;
  localparam logic [15:0] SCRATCH = 16'h0003;
  localparam logic [15:0] ETH_RX_FRAMES = 16'h0009;
  localparam logic [15:0] ETH_RX_ERRORS = 16'h000A;
  localparam logic [15:0] ETH_DROPPED = 16'h000C;
  localparam int LARGEST_RECORDS = 180;

  // Clocks and resets
  logic eth_clk = 1'b0;
  logic eth_rst = 1'b1;
  logic rgmii_rx_rst = 1'b1;

  always #4.0005 eth_clk = ~eth_clk;

  // Host, MAC and register bus. The bench can hold the request stream between the MAC and the bus, which stands
  // for a bus that takes no request for a while, so that the MAC's receive buffer fills.
  logic        rxc;
  logic        rx_ctl;
  logic [3:0]  rxd;
  logic        txc;
  logic        tx_ctl;
  logic [3:0]  txd;
  logic        hold_requests = 1'b0;

  logic        mac_request_valid;
  logic        mac_request_ready;
  logic        bus_request_ready;
  logic [7:0]  request_data;
  logic        request_last;
  logic [47:0] request_mac;
  logic [31:0] request_ip;
  logic [15:0] request_port;
  logic [10:0] request_length;
  logic        response_valid;
  logic        response_ready;
  logic [7:0]  response_data;
  logic        response_last;
  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic [10:0] response_length;
  logic        rx_frame_pulse;
  logic        rx_error_pulse;
  logic        rx_dropped_pulse;
  logic        tx_frame_pulse;
  logic [3:0]  board_number;

  rgmii_host host (
    .rxc   (rxc),
    .rx_ctl(rx_ctl),
    .rxd   (rxd),
    .txc   (txc),
    .tx_ctl(tx_ctl),
    .txd   (txd)
  );

  eth_mac mac (
    .rgmii_rx_clk    (rxc),
    .rgmii_rx_rst    (rgmii_rx_rst),
    .eth_rx_ctl      (rx_ctl),
    .eth_rxd         (rxd),
    .eth_txc         (txc),
    .eth_tx_ctl      (tx_ctl),
    .eth_txd         (txd),
    .eth_clk         (eth_clk),
    .eth_rst         (eth_rst),
    .board_number    (board_number),
    .request_valid   (mac_request_valid),
    .request_ready   (mac_request_ready),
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
    .frame_seen      ()
  );

  assign mac_request_ready = bus_request_ready && !hold_requests;

  // Other domains have no clock, so only the eth registers answer
  logic [LINKS-1:0] no_clock = '0;

  register_bus bus (
    .eth_clk            (eth_clk),
    .eth_rst            (eth_rst),
    .request_valid      (mac_request_valid && !hold_requests),
    .request_ready      (bus_request_ready),
    .request_data       (request_data),
    .request_last       (request_last),
    .request_mac        (request_mac),
    .request_ip         (request_ip),
    .request_port       (request_port),
    .request_length     (request_length),
    .response_valid     (response_valid),
    .response_ready     (response_ready),
    .response_data      (response_data),
    .response_last      (response_last),
    .response_mac       (response_mac),
    .response_ip        (response_ip),
    .response_port      (response_port),
    .response_length    (response_length),
    .rx_frame_pulse     (rx_frame_pulse),
    .rx_error_pulse     (rx_error_pulse),
    .rx_dropped_pulse   (rx_dropped_pulse),
    .tx_frame_pulse     (tx_frame_pulse),
    .board_addr         (4'(BOARD)),
    .board_number       (board_number),
    .readback_valid     (1'b0),
    .readback_ready     (),
    .readback_data      (32'd0),
    .pll_locked         (4'd0),
    .soft_reset_bx      (),
    .soft_reset_core    (),
    .soft_reset_tx      (),
    .soft_reset_rx      (),
    .soft_reset_sdram   (),
    .soft_reset_rgmii_rx(),
    .bus_timeout        (),
    .rx_clk             (no_clock),
    .rx_rst             ('1),
    .rgmii_rx_clk       (rxc),
    .rgmii_rx_rst       (rgmii_rx_rst),
    .bx_clk             (1'b0),
    .bx_rst             (1'b1),
    .bx_reg_valid       (),
    .bx_reg_write       (),
    .bx_reg_address     (),
    .bx_reg_wdata       (),
    .bx_reg_done        (1'b0),
    .bx_reg_status      (3'd0),
    .bx_reg_rdata       (32'd0),
    .core_clk           (1'b0),
    .core_rst           (1'b1),
    .core_reg_valid     (),
    .core_reg_write     (),
    .core_reg_address   (),
    .core_reg_wdata     (),
    .core_reg_done      (1'b0),
    .core_reg_status    (3'd0),
    .core_reg_rdata     (32'd0),
    .tx_clk             (1'b0),
    .tx_rst             (1'b1),
    .tx_reg_valid       (),
    .tx_reg_write       (),
    .tx_reg_address     (),
    .tx_reg_wdata       (),
    .tx_reg_done        (1'b0),
    .tx_reg_status      (3'd0),
    .tx_reg_rdata       (32'd0),
    .sdram_clk          (1'b0),
    .sdram_rst          (1'b1),
    .sdram_reg_valid    (),
    .sdram_reg_write    (),
    .sdram_reg_address  (),
    .sdram_reg_wdata    (),
    .sdram_reg_done     (1'b0),
    .sdram_reg_status   (3'd0),
    .sdram_reg_rdata    (32'd0)
  );

  // Count the MAC's drop pulses, to tell its drops from those of the bus master
  int mac_drops = 0;

  always @(posedge eth_clk)
    if (rx_dropped_pulse)
      mac_drops++;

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

  task automatic read_counter(input logic [15:0] address, output logic [31:0] value);
    logic [2:0] status;
    host.reg_read(address, value, status);
    if (status != STATUS_OK) begin
      failed++;
      $display("FAIL read of %h ended with status %0d", address, status);
    end
  endtask

  // A request of reads of SCRATCH, 8 + 8 n bytes long
  function automatic void build_request(ref logic [7:0] payload[$], input int records, input logic [31:0] tag);
    payload.delete();
    put32(payload, {MARKER, VERSION, 8'(records)});
    put32(payload, tag);
    for (int index = 0; index < records; index++) begin
      put32(payload, {OPERATION_READ, 8'h00, SCRATCH});
      put32(payload, 32'h0);
    end
  endfunction

  // Send requests back to back while the stream into the bus is held, then release it and take the responses.
  // Every request waits for a response, so the tags of those that get none are removed at the end.
  task automatic burst(input int sizes[$], input int answered, output int responses);
    logic [7:0] payload[$];
    real        deadline;
    hold_requests = 1'b1;
    foreach (sizes[index]) begin
      build_request(payload, sizes[index], 32'h4255_0000 + 32'(index));
      host.outstanding_tags.push_back(32'h4255_0000 + 32'(index));
      host.send_datagram(payload);
    end
    repeat (200) @(posedge eth_clk);
    hold_requests = 1'b0;
    deadline = $realtime + 400000.0;
    while ($realtime < deadline)
      #1000.0;
    responses = host.response_lengths.size();
    host.response_lengths.delete();
    host.response_bytes.delete();
    host.outstanding_tags.delete();
    if (responses != answered)
      $display("burst: %0d responses, %0d expected", responses, answered);
  endtask

  initial begin
    bit          ok;
    logic [31:0] value;
    logic [31:0] frames_before;
    logic [31:0] errors_before;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [2:0]  status;
    logic [7:0]  payload[$];
    int          sizes[$];
    int          responses;
    int          drops_before;

    host.stop_on_error = 1'b0;
    host.host_port = 16'd40001;
    repeat (8) @(posedge eth_clk);
    rgmii_rx_rst = 1'b0;
    eth_rst = 1'b0;
    repeat (40) @(posedge eth_clk);

    $display("[%0d ns] case: arp", $time);
    host.arp(BOARD, ok);
    expect_that(ok && host.learned_mac == board_mac(BOARD), "arp");

    // Requests with a computed, a zero and a bad UDP checksum
    $display("[%0d ns] case: udp checksum", $time);
    host.send_checksum = UDP_CHECKSUM_GOOD;
    host.reg_write(SCRATCH, 32'h1234_5678, status);
    expect_that(status == STATUS_OK, "write with a computed checksum");
    host.reg_read(SCRATCH, value, status);
    expect_that(status == STATUS_OK && value == 32'h1234_5678, "read with a computed checksum");
    host.send_checksum = UDP_CHECKSUM_ZERO;
    read_counter(ETH_RX_ERRORS, errors_before);
    read_counter(ETH_RX_FRAMES, frames_before);
    expect_that(errors_before == 0, $sformatf("ETH_RX_ERRORS reads %0d before any bad frame", errors_before));
    host.send_checksum = UDP_CHECKSUM_BAD;
    build_request(payload, 1, 32'h4241_4400);
    host.send_unanswered(payload, 100000.0);
    build_request(payload, 2, 32'h4241_4401);
    host.send_unanswered(payload, 100000.0);
    host.send_checksum = UDP_CHECKSUM_ZERO;
    read_counter(ETH_RX_ERRORS, value);
    expect_that(value == errors_before + 2, $sformatf("ETH_RX_ERRORS counts %0d bad checksums, 2 sent",
                                                      value - errors_before));
    read_counter(ETH_RX_FRAMES, value);
    expect_that(value == frames_before + 2, $sformatf("ETH_RX_FRAMES counts %0d more frames, 2 reads expected",
                                                      value - frames_before));

    // The MAC takes a request only while its payload fits in the free part of the 4096-byte buffer: two of the
    // largest (1448 bytes) fit and the next three are dropped. The bus master takes both.
    $display("[%0d ns] case: burst into a full receive buffer", $time);
    read_counter(ETH_DROPPED, dropped_before);
    drops_before = mac_drops;
    sizes = '{LARGEST_RECORDS, LARGEST_RECORDS, LARGEST_RECORDS, LARGEST_RECORDS, LARGEST_RECORDS};
    burst(sizes, 2, responses);
    expect_that(responses == 2, $sformatf("%0d of 5 requests answered, 2 expected", responses));
    expect_that(mac_drops - drops_before == 3, $sformatf("MAC dropped %0d requests, 3 expected",
                                                         mac_drops - drops_before));
    read_counter(ETH_DROPPED, dropped_after);
    expect_that(dropped_after - dropped_before == 3, $sformatf("ETH_DROPPED counts %0d, 3 expected",
                                                               dropped_after - dropped_before));

    // Two large requests and a small one fit, and a fourth large one does not. The bus master runs the first,
    // holds the second and drops the small third, which arrives while both of its buffers are taken, so
    // ETH_DROPPED counts one drop of each kind.
    $display("[%0d ns] case: drops of the MAC and of the bus master together", $time);
    read_counter(ETH_DROPPED, dropped_before);
    drops_before = mac_drops;
    sizes = '{LARGEST_RECORDS, LARGEST_RECORDS, 1, LARGEST_RECORDS};
    burst(sizes, 2, responses);
    expect_that(responses == 2, $sformatf("%0d of 4 requests answered, 2 expected", responses));
    expect_that(mac_drops - drops_before == 1, $sformatf("MAC dropped %0d requests, 1 expected",
                                                         mac_drops - drops_before));
    read_counter(ETH_DROPPED, dropped_after);
    expect_that(dropped_after - dropped_before == 2, $sformatf("ETH_DROPPED counts %0d, 2 expected",
                                                               dropped_after - dropped_before));

    $display("[%0d ns] case: host model", $time);
    expect_that(host.error_count == 0, $sformatf("host model found %0d errors", host.error_count));
    host.report();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "eth_bus_tb: %0d checks failed", failed);
    $finish;
  end

  initial begin
    #20_000_000;
    $fatal(1, "eth_bus_tb: timed out");
  end

endmodule
