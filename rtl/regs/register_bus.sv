// Register bus

module register_bus
  import regs_pkg::*;
  import readout_pkg::LINKS;
(
  input  logic              eth_clk,
  input  logic              eth_rst,

  // request and response datagrams
  input  logic              request_valid,
  output logic              request_ready,
  input  logic [7:0]        request_data,
  input  logic              request_last,
  input  logic [47:0]       request_mac,
  input  logic [31:0]       request_ip,
  input  logic [15:0]       request_port,
  input  logic [10:0]       request_length,
  output logic              response_valid,
  input  logic              response_ready,
  output logic [7:0]        response_data,
  output logic              response_last,
  output logic [47:0]       response_mac,
  output logic [31:0]       response_ip,
  output logic [15:0]       response_port,
  output logic [10:0]       response_length,

  // MAC status
  input  logic              rx_frame_pulse,
  input  logic              rx_error_pulse,
  input  logic              rx_dropped_pulse,
  input  logic              tx_frame_pulse,
  input  logic [3:0]        board_addr,
  output logic [3:0]        board_number,

  // spy readback FIFO, eth side
  input  logic              readback_valid,
  output logic              readback_ready,
  input  logic [31:0]       readback_data,

  // clocking
  input  logic [3:0]        pll_locked,
  output logic              soft_reset_bx,
  output logic              soft_reset_core,
  output logic              soft_reset_tx,
  output logic [LINKS-1:0]  soft_reset_rx,
  output logic              soft_reset_sdram,
  output logic              soft_reset_rgmii_rx,
  output logic [31:0]       bus_timeout,

  input  logic [LINKS-1:0]  rx_clk,
  input  logic [LINKS-1:0]  rx_rst,
  input  logic              rgmii_rx_clk,
  input  logic              rgmii_rx_rst,

  // bx domain
  input  logic              bx_clk,
  input  logic              bx_rst,
  output logic              bx_reg_valid,
  output logic              bx_reg_write,
  output logic [15:0]       bx_reg_address,
  output logic [31:0]       bx_reg_wdata,
  input  logic              bx_reg_done,
  input  logic [2:0]        bx_reg_status,
  input  logic [31:0]       bx_reg_rdata,

  // core domain
  input  logic              core_clk,
  input  logic              core_rst,
  output logic              core_reg_valid,
  output logic              core_reg_write,
  output logic [15:0]       core_reg_address,
  output logic [31:0]       core_reg_wdata,
  input  logic              core_reg_done,
  input  logic [2:0]        core_reg_status,
  input  logic [31:0]       core_reg_rdata,

  // tx domain
  input  logic              tx_clk,
  input  logic              tx_rst,
  output logic              tx_reg_valid,
  output logic              tx_reg_write,
  output logic [15:0]       tx_reg_address,
  output logic [31:0]       tx_reg_wdata,
  input  logic              tx_reg_done,
  input  logic [2:0]        tx_reg_status,
  input  logic [31:0]       tx_reg_rdata,

  // sdram domain
  input  logic              sdram_clk,
  input  logic              sdram_rst,
  output logic              sdram_reg_valid,
  output logic              sdram_reg_write,
  output logic [15:0]       sdram_reg_address,
  output logic [31:0]       sdram_reg_wdata,
  input  logic              sdram_reg_done,
  input  logic [2:0]        sdram_reg_status,
  input  logic [31:0]       sdram_reg_rdata
);

  logic [TARGETS-1:0]       access_valid;
  logic [TARGETS-1:0]       access_cancel;
  logic                     access_write;
  logic [15:0]              access_address;
  logic [31:0]              access_wdata;
  logic [TARGETS-1:0]       access_done;
  logic [TARGETS-1:0][2:0]  access_status;
  logic [TARGETS-1:0][31:0] access_rdata;

  logic [DOMAINS-1:0] clock_alive;
  logic [DOMAINS-1:0] domain_in_reset;
  logic               timeout_pulse;
  logic               request_error_pulse;
  logic               dropped_pulse;

  reg_request master (
    .clk            (eth_clk),
    .rst            (eth_rst),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_data   (request_data),
    .request_last   (request_last),
    .request_mac    (request_mac),
    .request_ip     (request_ip),
    .request_port   (request_port),
    .request_length (request_length),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .response_last  (response_last),
    .response_mac   (response_mac),
    .response_ip    (response_ip),
    .response_port  (response_port),
    .response_length(response_length),
    .access_valid   (access_valid),
    .access_cancel  (access_cancel),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_status  (access_status),
    .access_rdata   (access_rdata),
    .readback_valid (readback_valid),
    .readback_ready (readback_ready),
    .readback_data  (readback_data),
    .readback_dead  (!clock_alive[DOMAIN_SDRAM] || domain_in_reset[DOMAIN_SDRAM]),
    .bus_timeout    (bus_timeout),
    .timeout_pulse  (timeout_pulse),
    .error_pulse    (request_error_pulse),
    .dropped_pulse  (dropped_pulse)
  );

  // eth registers, answered without a crossing
  logic [7:0] soft_reset;

  eth_registers registers (
    .clk                (eth_clk),
    .rst                (eth_rst),
    .reg_valid          (access_valid[TARGET_ETH]),
    .reg_write          (access_write),
    .reg_address        (access_address),
    .reg_wdata          (access_wdata),
    .reg_done           (access_done[TARGET_ETH]),
    .reg_status         (access_status[TARGET_ETH]),
    .reg_rdata          (access_rdata[TARGET_ETH]),
    .board_addr         (board_addr),
    .board_number       (board_number),
    .clock_alive        (clock_alive),
    .domain_in_reset    (domain_in_reset),
    .pll_locked         (pll_locked),
    .soft_reset         (soft_reset),
    .rgmii_rx_reset     (soft_reset_rgmii_rx),
    .bus_timeout        (bus_timeout),
    .timeout_pulse      (timeout_pulse),
    .rx_frame_pulse     (rx_frame_pulse),
    .rx_error_pulse     (rx_error_pulse),
    .request_error_pulse(request_error_pulse),
    .tx_frame_pulse     (tx_frame_pulse),
    .rx_dropped_pulse   (rx_dropped_pulse),
    .dropped_pulse      (dropped_pulse)
  );

  assign soft_reset_bx = soft_reset[DOMAIN_BX];
  assign soft_reset_core = soft_reset[DOMAIN_CORE];
  assign soft_reset_tx = soft_reset[DOMAIN_TX];
  assign soft_reset_rx = soft_reset[DOMAIN_RX +: LINKS];
  assign soft_reset_sdram = soft_reset[DOMAIN_SDRAM];

  // One crossing per domain with registers
  reg_crossing bx_crossing (
    .eth_clk        (eth_clk),
    .eth_rst        (eth_rst),
    .req_valid      (access_valid[TARGET_BX]),
    .req_cancel     (access_cancel[TARGET_BX]),
    .req_write      (access_write),
    .req_address    (access_address),
    .req_wdata      (access_wdata),
    .rsp_valid      (access_done[TARGET_BX]),
    .rsp_status     (access_status[TARGET_BX]),
    .rsp_rdata      (access_rdata[TARGET_BX]),
    .domain_alive   (clock_alive[DOMAIN_BX]),
    .domain_in_reset(domain_in_reset[DOMAIN_BX]),
    .domain_clk     (bx_clk),
    .domain_rst     (bx_rst),
    .reg_valid      (bx_reg_valid),
    .reg_write      (bx_reg_write),
    .reg_address    (bx_reg_address),
    .reg_wdata      (bx_reg_wdata),
    .reg_done       (bx_reg_done),
    .reg_status     (bx_reg_status),
    .reg_rdata      (bx_reg_rdata)
  );

  reg_crossing core_crossing (
    .eth_clk        (eth_clk),
    .eth_rst        (eth_rst),
    .req_valid      (access_valid[TARGET_CORE]),
    .req_cancel     (access_cancel[TARGET_CORE]),
    .req_write      (access_write),
    .req_address    (access_address),
    .req_wdata      (access_wdata),
    .rsp_valid      (access_done[TARGET_CORE]),
    .rsp_status     (access_status[TARGET_CORE]),
    .rsp_rdata      (access_rdata[TARGET_CORE]),
    .domain_alive   (clock_alive[DOMAIN_CORE]),
    .domain_in_reset(domain_in_reset[DOMAIN_CORE]),
    .domain_clk     (core_clk),
    .domain_rst     (core_rst),
    .reg_valid      (core_reg_valid),
    .reg_write      (core_reg_write),
    .reg_address    (core_reg_address),
    .reg_wdata      (core_reg_wdata),
    .reg_done       (core_reg_done),
    .reg_status     (core_reg_status),
    .reg_rdata      (core_reg_rdata)
  );

  reg_crossing tx_crossing (
    .eth_clk        (eth_clk),
    .eth_rst        (eth_rst),
    .req_valid      (access_valid[TARGET_TX]),
    .req_cancel     (access_cancel[TARGET_TX]),
    .req_write      (access_write),
    .req_address    (access_address),
    .req_wdata      (access_wdata),
    .rsp_valid      (access_done[TARGET_TX]),
    .rsp_status     (access_status[TARGET_TX]),
    .rsp_rdata      (access_rdata[TARGET_TX]),
    .domain_alive   (clock_alive[DOMAIN_TX]),
    .domain_in_reset(domain_in_reset[DOMAIN_TX]),
    .domain_clk     (tx_clk),
    .domain_rst     (tx_rst),
    .reg_valid      (tx_reg_valid),
    .reg_write      (tx_reg_write),
    .reg_address    (tx_reg_address),
    .reg_wdata      (tx_reg_wdata),
    .reg_done       (tx_reg_done),
    .reg_status     (tx_reg_status),
    .reg_rdata      (tx_reg_rdata)
  );

  reg_crossing sdram_crossing (
    .eth_clk        (eth_clk),
    .eth_rst        (eth_rst),
    .req_valid      (access_valid[TARGET_SDRAM]),
    .req_cancel     (access_cancel[TARGET_SDRAM]),
    .req_write      (access_write),
    .req_address    (access_address),
    .req_wdata      (access_wdata),
    .rsp_valid      (access_done[TARGET_SDRAM]),
    .rsp_status     (access_status[TARGET_SDRAM]),
    .rsp_rdata      (access_rdata[TARGET_SDRAM]),
    .domain_alive   (clock_alive[DOMAIN_SDRAM]),
    .domain_in_reset(domain_in_reset[DOMAIN_SDRAM]),
    .domain_clk     (sdram_clk),
    .domain_rst     (sdram_rst),
    .reg_valid      (sdram_reg_valid),
    .reg_write      (sdram_reg_write),
    .reg_address    (sdram_reg_address),
    .reg_wdata      (sdram_reg_wdata),
    .reg_done       (sdram_reg_done),
    .reg_status     (sdram_reg_status),
    .reg_rdata      (sdram_reg_rdata)
  );

  // Watch the domains without registers
  logic [LINKS:0] watched_clk;
  logic [LINKS:0] watched_rst;
  logic [LINKS:0] watched_alive;
  logic [LINKS:0] watched_in_reset;

  assign watched_clk = {rgmii_rx_clk, rx_clk};
  assign watched_rst = {rgmii_rx_rst, rx_rst};

  for (genvar i = 0; i <= LINKS; i++) begin : watched
    logic watch_rst;

    reset_sync watch_reset (
      .clk      (watched_clk[i]),
      .rst_async(eth_rst),
      .rst      (watch_rst)
    );

    clock_watch watch (
      .domain_clk(watched_clk[i]),
      .domain_rst(watched_rst[i]),
      .watch_rst (watch_rst),
      .eth_clk   (eth_clk),
      .eth_rst   (eth_rst),
      .alive     (watched_alive[i]),
      .in_reset  (watched_in_reset[i])
    );
  end

  assign clock_alive[DOMAIN_RX +: LINKS] = watched_alive[LINKS-1:0];
  assign clock_alive[DOMAIN_RGMII_RX] = watched_alive[LINKS];
  // A receiver's soft reset resets it from inside once its link is drained, without its reset line, so the
  // SOFT_RESET bit itself marks the receive domain in reset
  assign domain_in_reset[DOMAIN_RX +: LINKS] = watched_in_reset[LINKS-1:0] | soft_reset[DOMAIN_RX +: LINKS];
  assign domain_in_reset[DOMAIN_RGMII_RX] = watched_in_reset[LINKS];

endmodule
