// Front-end harness with the image's ports

`timescale 1fs / 1fs

module tb_frontend
  import readout_pkg::*;
(
  input  logic [3:0]  fe_clk,
  input  logic [11:0] fe_data,
  input  logic        bx_clk,
  input  logic        fc_data,

  output logic [1:0]  out_clk,
  output logic [13:0] out_data,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        eth_ref_clk,
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n,

  input  logic        osc_clk,
  input  logic        rst_n,
  output logic [3:0]  led,
  input  logic [3:0]  board_addr
);

  import tb_top_pkg::*;

  assign out_clk = '0;
  assign out_data = '0;
  assign sdram_clk = 1'b0;
  assign sdram_cke = 1'b0;
  assign sdram_cs_n = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n = 1'b1;
  assign sdram_ba = '0;
  assign sdram_a = '0;
  assign sdram_dqm = '1;
  assign eth_txc = 1'b0;
  assign eth_tx_ctl = 1'b0;
  assign eth_txd = '0;
  assign eth_mdc = 1'b0;
  assign eth_rst_n = rst_n;

  logic [LINKS-1:0] rx_eclk, rx_clk, rx_rst, rx_locked;
  logic core_clk, core_rst, bx_clk_pll, bx_rst, tx_eclk, tx_clk, tx_rst;
  logic sdram_core_clk, sdram_pin_clk, sdram_rst, eth_clk, eth_rst, rgmii_rx_clk, rgmii_rx_rst;
  logic timing_locked, sdram_locked;
  logic [LINKS-1:0] drop_request;

  readout_clocking clocks (
    .rst_n                 (rst_n),
    .fe_clk                (fe_clk),
    .bx_clk                (bx_clk),
    .osc_clk               (osc_clk),
    .eth_ref_clk           (eth_ref_clk),
    .eth_rxc               (eth_rxc),
    .rx_reset_request      ('0),
    .core_reset_request    (1'b0),
    .bx_reset_request      (1'b0),
    .tx_reset_request      (1'b0),
    .sdram_reset_request   (1'b0),
    .rgmii_rx_reset_request(1'b0),
    .rx_eclk               (rx_eclk),
    .rx_clk                (rx_clk),
    .rx_rst                (rx_rst),
    .core_clk              (core_clk),
    .core_rst              (core_rst),
    .bx_clk_pll            (bx_clk_pll),
    .bx_rst                (bx_rst),
    .tx_eclk               (tx_eclk),
    .tx_clk                (tx_clk),
    .tx_rst                (tx_rst),
    .sdram_core_clk        (sdram_core_clk),
    .sdram_pin_clk         (sdram_pin_clk),
    .sdram_rst             (sdram_rst),
    .eth_clk               (eth_clk),
    .eth_rst               (eth_rst),
    .rgmii_rx_clk          (rgmii_rx_clk),
    .rgmii_rx_rst          (rgmii_rx_rst),
    .rx_locked             (rx_locked),
    .timing_locked         (timing_locked),
    .sdram_locked          (sdram_locked)
  );

  logic [LINKS-1:0] word_valid, aligned, clock_alive;
  rx_word_t [LINKS-1:0] word;

  for (genvar link = 0; link < LINKS; link++) begin : receiver
    logic [5:0] hold;

    link_rx #(.LINK(link)) link_receiver (
      .rx_eclk              (rx_eclk[link]),
      .rx_sclk              (rx_clk[link]),
      .rx_rst               (rx_rst[link]),
      .fe_data              (fe_data[3*link +: 3]),
      .seq_gray             (16'd0),
      .core_clk             (core_clk),
      .core_rst             (core_rst),
      .word_valid           (word_valid[link]),
      .word_ready           (1'b1),
      .word                 (word[link]),
      .aligned              (aligned[link]),
      .clock_alive          (clock_alive[link]),
      .core_reset_request   (drop_request[link]),
      .code_error_pulse     (),
      .disparity_error_pulse(),
      .align_error_pulse    (),
      .overflow_pulse       ()
    );

    // Reset the receiver for 40 core cycles after its drop marker or a stopped clock, as the aligner does
    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst)
        hold <= '0;
      else if ((word_valid[link] && word[link].kind == WORD_DROP) || (aligned[link] && !clock_alive[link]))
        hold <= 6'd40;
      else if (hold != 0)
        hold <= hold - 6'd1;
    end

    assign drop_request[link] = hold != 0;

    // Record every word for the testbench
    always @(posedge core_clk)
      if (!core_rst && word_valid[link]) begin
        frontend_links.push_back(link);
        frontend_kinds.push_back(int'(word[link].kind));
        frontend_words.push_back(word[link].data);
        frontend_times.push_back($time);
      end

    always @(posedge aligned[link])
      $display("frontend: link %0d aligned at %0.3f us", link, stimulus_us($time));

    always @(negedge clock_alive[link])
      if (aligned[link]) begin
        frontend_links.push_back(link);
        frontend_kinds.push_back(3);
        frontend_words.push_back('0);
        frontend_times.push_back($time);
      end
  end

  assign led = aligned;

endmodule
