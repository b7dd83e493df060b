// Ethernet MAC with ARP, IPv4 and UDP

module eth_mac #(
  parameter int SEEN_HOLD_LOG2 = 23
) (
  input  logic        rgmii_rx_clk,
  input  logic        rgmii_rx_rst,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,

  input  logic        eth_clk,
  input  logic        eth_rst,
  input  logic [3:0]  board_number,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [7:0]  request_data,
  output logic        request_last,
  output logic [47:0] request_mac,
  output logic [31:0] request_ip,
  output logic [15:0] request_port,
  output logic [10:0] request_length,

  input  logic        response_valid,
  output logic        response_ready,
  input  logic [7:0]  response_data,
  input  logic        response_last,
  input  logic [47:0] response_mac,
  input  logic [31:0] response_ip,
  input  logic [15:0] response_port,
  input  logic [10:0] response_length,

  output logic        rx_frame_pulse,
  output logic        rx_error_pulse,
  output logic        rx_dropped_pulse,
  output logic        tx_frame_pulse,
  output logic        frame_seen
);

  import eth_pkg::*;

  // Board addresses
  logic [47:0] own_mac;
  logic [31:0] own_ip;

  always_ff @(posedge eth_clk) begin
    own_mac <= board_mac(board_number);
    own_ip <= board_ip(board_number);
  end

  // Receive path
  logic       path_rst;
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_first;
  logic       byte_last;
  logic       byte_error;

  rgmii_rx receiver (
    .rgmii_rx_clk(rgmii_rx_clk),
    .rgmii_rx_rst(rgmii_rx_rst),
    .eth_rx_ctl  (eth_rx_ctl),
    .eth_rxd     (eth_rxd),
    .eth_clk     (eth_clk),
    .eth_rst     (eth_rst),
    .path_rst    (path_rst),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .byte_first  (byte_first),
    .byte_last   (byte_last),
    .byte_error  (byte_error)
  );

  logic        payload_begin;
  logic        payload_write;
  logic [7:0]  payload_data;
  logic [12:0] payload_space;
  logic        descriptor_space;
  logic        commit;
  logic [47:0] commit_mac;
  logic [31:0] commit_ip;
  logic [15:0] commit_port;
  logic [10:0] commit_length;
  logic        arp_valid;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        seen_pulse;

  eth_rx parser (
    .clk             (eth_clk),
    .rst             (path_rst),
    .own_mac         (own_mac),
    .own_ip          (own_ip),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_first      (byte_first),
    .byte_last       (byte_last),
    .byte_error      (byte_error),
    .payload_begin   (payload_begin),
    .payload_write   (payload_write),
    .payload_data    (payload_data),
    .payload_space   (payload_space),
    .descriptor_space(descriptor_space),
    .commit          (commit),
    .commit_mac      (commit_mac),
    .commit_ip       (commit_ip),
    .commit_port     (commit_port),
    .commit_length   (commit_length),
    .arp_valid       (arp_valid),
    .arp_mac         (arp_mac),
    .arp_ip          (arp_ip),
    .frame_pulse     (rx_frame_pulse),
    .error_pulse     (rx_error_pulse),
    .dropped_pulse   (rx_dropped_pulse),
    .seen_pulse      (seen_pulse)
  );

  eth_request requests (
    .clk             (eth_clk),
    .rst             (eth_rst),
    .payload_begin   (payload_begin),
    .payload_write   (payload_write),
    .payload_data    (payload_data),
    .payload_space   (payload_space),
    .descriptor_space(descriptor_space),
    .commit          (commit),
    .commit_mac      (commit_mac),
    .commit_ip       (commit_ip),
    .commit_port     (commit_port),
    .commit_length   (commit_length),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_data    (request_data),
    .request_last    (request_last),
    .request_mac     (request_mac),
    .request_ip      (request_ip),
    .request_port    (request_port),
    .request_length  (request_length)
  );

  // Transmit path
  eth_tx sender (
    .clk            (eth_clk),
    .rst            (eth_rst),
    .own_mac        (own_mac),
    .own_ip         (own_ip),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .response_last  (response_last),
    .response_mac   (response_mac),
    .response_ip    (response_ip),
    .response_port  (response_port),
    .response_length(response_length),
    .arp_valid      (arp_valid),
    .arp_mac        (arp_mac),
    .arp_ip         (arp_ip),
    .eth_txc        (eth_txc),
    .eth_tx_ctl     (eth_tx_ctl),
    .eth_txd        (eth_txd),
    .frame_pulse    (tx_frame_pulse)
  );

  // Hold the activity light for 2^SEEN_HOLD_LOG2 cycles after each frame
  logic [SEEN_HOLD_LOG2:0] seen_count;

  always_ff @(posedge eth_clk) begin
    if (eth_rst)
      seen_count <= '0;
    else if (seen_pulse)
      seen_count <= '1;
    else if (seen_count != '0)
      seen_count <= seen_count - 1'b1;
  end

  assign frame_seen = seen_count != '0;

endmodule
