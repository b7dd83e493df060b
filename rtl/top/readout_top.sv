// Readout image top level

module readout_top
  import readout_pkg::*;
(
  input  logic [LINKS-1:0]              fe_clk,
  input  logic [LINKS*RX_LANES-1:0]     fe_data,
  input  logic                          bx_clk,
  input  logic                          fc_data,

  output logic [OUT_LINKS-1:0]          out_clk,
  output logic [OUT_LINKS*TX_LANES-1:0] out_data,

  output logic                          sdram_clk,
  output logic                          sdram_cke,
  output logic                          sdram_cs_n,
  output logic                          sdram_ras_n,
  output logic                          sdram_cas_n,
  output logic                          sdram_we_n,
  output logic [1:0]                    sdram_ba,
  output logic [12:0]                   sdram_a,
  output logic [3:0]                    sdram_dqm,
  inout  wire  [31:0]                   sdram_dq,

  input  logic                          eth_ref_clk,
  input  logic                          eth_rxc,
  input  logic                          eth_rx_ctl,
  input  logic [3:0]                    eth_rxd,
  output logic                          eth_txc,
  output logic                          eth_tx_ctl,
  output logic [3:0]                    eth_txd,
  output logic                          eth_mdc,
  inout  wire                           eth_mdio,
  output logic                          eth_rst_n,

  input  logic                          osc_clk,
  input  logic                          rst_n,
  output logic [3:0]                    led,
  input  logic [3:0]                    board_addr
);

  // Configuration and soft resets. The register bus is not built yet, so these hold their reset values; each
  // belongs to the domain that reads it, so none crosses a clock.
  logic [CHIPS-1:0] cfg_flip;
  logic [15:0]      cfg_insert_limit;
  logic [15:0]      cfg_deadline;
  logic [15:0]      cfg_stall_limit;
  logic [LINKS-1:0] soft_reset_rx;
  logic             soft_reset_core;
  logic             soft_reset_bx;
  logic             soft_reset_tx;
  logic             soft_reset_sdram;

  assign cfg_flip = '0;
  assign cfg_insert_limit = 16'd246;
  assign cfg_deadline = 16'd286;
  assign cfg_stall_limit = 16'(STALL_BX);
  assign soft_reset_rx = '0;
  assign soft_reset_core = 1'b0;
  assign soft_reset_bx = 1'b0;
  assign soft_reset_tx = 1'b0;
  assign soft_reset_sdram = 1'b0;

  // Clocks and domain resets
  logic [LINKS-1:0] rx_eclk;
  logic [LINKS-1:0] rx_clk;
  logic [LINKS-1:0] rx_rst;
  logic [LINKS-1:0] rx_locked;
  logic             core_clk;
  logic             core_rst;
  logic             bx_clk_pll;
  logic             bx_rst;
  logic             tx_eclk;
  logic             tx_clk;
  logic             tx_rst;
  logic             sdram_core_clk;
  logic             sdram_pin_clk;
  logic             sdram_rst;
  logic             eth_clk;
  logic             eth_rst;
  logic             rgmii_rx_clk;
  logic             rgmii_rx_rst;
  logic             timing_locked;
  logic             sdram_locked;
  logic [LINKS-1:0] link_reset_request;

  readout_clocking clocks (
    .rst_n                 (rst_n),
    .fe_clk                (fe_clk),
    .bx_clk                (bx_clk),
    .osc_clk               (osc_clk),
    .eth_ref_clk           (eth_ref_clk),
    .eth_rxc               (eth_rxc),
    .rx_reset_request      ('0),
    .core_reset_request    (soft_reset_core),
    .bx_reset_request      (soft_reset_bx),
    .tx_reset_request      (soft_reset_tx),
    .sdram_reset_request   (soft_reset_sdram),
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

  // Give each unit its own copy of the core and tx resets, asserted at once and released two cycles after the
  // domain reset. Every copy has the same depth, so the units of a domain still leave reset in the same cycle,
  // and no reset net has to reach across the die. The timing unit keeps the domain reset itself, because its
  // release sets which BX has s = 0. The transmitters synchronize the tx reset themselves, at the same depth.
  // Synthesis keeps each reset_sync as its own module (flow/synth.ys), because identical copies are merged
  // otherwise, and scripts/copy_check.py counts them in the netlist.
  localparam int CORE_RESETS = LINKS + SLOTS + 1;
  localparam int TX_RESETS = SLOTS + 2;
  localparam int CORE_RESET_ALIGNER = LINKS + SLOTS;
  localparam int TX_RESET_ENCODER = SLOTS;
  localparam int TX_RESET_STATUS = SLOTS + 1;

  logic [CORE_RESETS-1:0] core_rst_unit;
  logic [TX_RESETS-1:0]   tx_rst_unit;

  for (genvar unit = 0; unit < CORE_RESETS; unit++) begin : core_reset_copy
    reset_sync copy (
      .clk      (core_clk),
      .rst_async(core_rst),
      .rst      (core_rst_unit[unit])
    );
  end

  for (genvar unit = 0; unit < TX_RESETS; unit++) begin : tx_reset_copy
    reset_sync copy (
      .clk      (tx_clk),
      .rst_async(tx_rst),
      .rst      (tx_rst_unit[unit])
    );
  end

  // Link receivers
  logic [LINKS-1:0] word_valid;
  logic [LINKS-1:0] word_ready;
  rx_word_t [LINKS-1:0] word;
  logic [LINKS-1:0] link_aligned;
  logic [LINKS-1:0] link_clock_alive;
  logic [LINKS-1:0] code_error_pulse;
  logic [LINKS-1:0] disparity_error_pulse;
  logic [LINKS-1:0] align_error_pulse;
  logic [LINKS-1:0] overflow_pulse;

  // Instantiate in the order 0, 2, 1, 3, because nextpnr hands out each bank's two edge clocks in instance
  // name order and only this order puts receivers 0 and 1 on the edge clocks that feed CLKDIV_L0 and CLKDIV_L1.
  localparam int RECEIVER_ORDER [LINKS] = '{0, 2, 1, 3};

  for (genvar position = 0; position < LINKS; position++) begin : receiver
    localparam int LINK = RECEIVER_ORDER[position];

    link_rx #(.LINK(LINK)) rx (
      .rx_eclk              (rx_eclk[LINK]),
      .rx_sclk              (rx_clk[LINK]),
      .rx_rst               (rx_rst[LINK]),
      .rx_unlocked          (!rx_locked[LINK]),
      .fe_data              (fe_data[RX_LANES*LINK +: RX_LANES]),
      .core_clk             (core_clk),
      .core_rst             (core_rst_unit[LINK]),
      .word_valid           (word_valid[LINK]),
      .word_ready           (word_ready[LINK]),
      .word                 (word[LINK]),
      .aligned              (link_aligned[LINK]),
      .clock_alive          (link_clock_alive[LINK]),
      .core_reset_request   (link_reset_request[LINK]),
      .soft_reset           (soft_reset_rx[LINK]),
      .code_error_pulse     (code_error_pulse[LINK]),
      .disparity_error_pulse(disparity_error_pulse[LINK]),
      .align_error_pulse    (align_error_pulse[LINK]),
      .overflow_pulse       (overflow_pulse[LINK])
    );
  end

  // Timing unit
  logic        record_valid;
  logic        record_ready;
  bx_record_t  record;
  logic [15:0] seq_gray;
  logic [15:0] bx_seq;
  logic [11:0] bx_bxid;
  logic        spy_trigger;
  logic        counter_snapshot;
  logic [31:0] fc_unknown;
  logic [31:0] fc_parity;
  logic [31:0] bx_resets;

  timing_unit timing (
    .bx_clk           (bx_clk_pll),
    .bx_rst           (bx_rst),
    .fast_command_line(fc_data),
    .seq_gray         (seq_gray),
    .seq              (bx_seq),
    .bxid             (bx_bxid),
    .spy_trigger      (spy_trigger),
    .counter_snapshot (counter_snapshot),
    .fc_unknown       (fc_unknown),
    .fc_parity        (fc_parity),
    .bx_resets        (bx_resets),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record           (record),
    .record_reset     ()
  );

  // Local sequence number in the core domain, from the records the aligner takes
  logic [15:0] core_seq;

  always_ff @(posedge core_clk) begin
    if (core_rst_unit[CORE_RESET_ALIGNER])
      core_seq <= '0;
    else if (record_valid && record_ready)
      core_seq <= record.seq;
  end

  // Decoder, event aligner and switch
  logic [SLOTS-1:0]          ev_valid;
  logic [SLOTS-1:0]          ev_ready;
  descriptor_t [SLOTS-1:0]   ev;
  logic [SLOTS-1:0]          sp_valid;
  logic [SLOTS-1:0]          sp_ready;
  sp_t [SLOTS-1:0]           sp;
  logic [15:0]               link_state;
  logic                      counter_read;
  logic [5:0]                counter_address;
  logic                      counter_valid;
  logic [31:0]               counter_data;

  // The counter bank is read by the register bus, which is not built yet.
  assign counter_read = 1'b0;
  assign counter_address = '0;

  aligner_switch aligner (
    .clk               (core_clk),
    .rst               (core_rst_unit[CORE_RESET_ALIGNER]),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record            (record),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word              (word),
    .aligned           (link_aligned),
    .clock_alive       (link_clock_alive),
    .core_reset_request(link_reset_request),
    .flip              (cfg_flip),
    .stall_limit       (cfg_stall_limit),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .ev                (ev),
    .sp_valid          (sp_valid),
    .sp_ready          (sp_ready),
    .sp                (sp),
    .link_state        (link_state),
    .counter_read      (counter_read),
    .counter_address   (counter_address),
    .counter_valid     (counter_valid),
    .counter_data      (counter_data)
  );

  // Engine slots
  logic [SLOTS-1:0]  sum_valid;
  logic [SLOTS-1:0]  sum_ready;
  event_summary_t    summary [SLOTS];
  logic [SLOTS-1:0]  clu_valid;
  logic [SLOTS-1:0]  clu_ready;
  logic [31:0]       clu_data [SLOTS];
  logic [SLOTS-1:0]  slot_busy;
  logic [SLOTS-1:0]  slot_event_pulse;
  logic [SLOTS-1:0]  slot_cluster_pulse;
  logic [SLOTS-1:0]  slot_second_cluster_pulse;
  logic [SLOTS-1:0]  slot_evict_pulse;
  logic [SLOTS-1:0]  slot_split_pulse;
  logic [SLOTS-1:0]  slot_skip_pulse;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : engine
    // Give each slot its own registered copy of the local sequence number, which only ages events. Each copy is
    // cleared by its slot's own reset, which keeps the copies apart in synthesis, and holds the value it would
    // have had without the clear, because core_seq is zero in the same cycles.
    logic [15:0] now_seq;

    always_ff @(posedge core_clk) begin
      if (core_rst_unit[LINKS + slot])
        now_seq <= '0;
      else
        now_seq <= core_seq;
    end

    engine_slot slot_engine (
      .clk_core            (core_clk),
      .rst_core            (core_rst_unit[LINKS + slot]),
      .ev_valid            (ev_valid[slot]),
      .ev_ready            (ev_ready[slot]),
      .ev                  (ev[slot]),
      .sp_valid            (sp_valid[slot]),
      .sp_ready            (sp_ready[slot]),
      .sp                  (sp[slot]),
      .now_seq             (now_seq),
      .insert_limit        (cfg_insert_limit),
      .clk_tx              (tx_clk),
      .rst_tx              (tx_rst_unit[slot]),
      .sum_valid           (sum_valid[slot]),
      .sum_ready           (sum_ready[slot]),
      .summary             (summary[slot]),
      .clu_valid           (clu_valid[slot]),
      .clu_ready           (clu_ready[slot]),
      .clu_data            (clu_data[slot]),
      .busy                (slot_busy[slot]),
      .event_pulse         (slot_event_pulse[slot]),
      .cluster_pulse       (slot_cluster_pulse[slot]),
      .second_cluster_pulse(slot_second_cluster_pulse[slot]),
      .evict_pulse         (slot_evict_pulse[slot]),
      .split_pulse         (slot_split_pulse[slot]),
      .skip_pulse          (slot_skip_pulse[slot])
    );
  end

  // Output encoder and reorder
  logic [OUT_LINKS-1:0] col_request;
  logic [6:0][8:0]      column [OUT_LINKS];
  logic [15:0]          deadline;
  logic [OUT_LINKS-1:0] truncated_pulse;
  logic [OUT_LINKS-1:0] order_error_pulse;
  logic [OUT_LINKS-1:0] underflow_pulse;

  output_encoder encoder (
    .clk              (tx_clk),
    .rst              (tx_rst_unit[TX_RESET_ENCODER]),
    .seq_gray         (seq_gray),
    .deadline_write   (1'b1),
    .deadline_value   (cfg_deadline),
    .deadline         (deadline),
    .sum_valid        (sum_valid),
    .sum_ready        (sum_ready),
    .summary          (summary),
    .clu_valid        (clu_valid),
    .clu_ready        (clu_ready),
    .clu_data         (clu_data),
    .col_request      (col_request),
    .column           (column),
    .truncated_pulse  (truncated_pulse),
    .order_error_pulse(order_error_pulse),
    .underflow_pulse  (underflow_pulse)
  );

  // Output link transmitters
  for (genvar link = 0; link < OUT_LINKS; link++) begin : transmitter
    link_tx tx (
      .clk        (tx_clk),
      .eclk       (tx_eclk),
      .rst        (tx_rst),
      .col_request(col_request[link]),
      .column     (column[link]),
      .out_data   (out_data[TX_LANES*link +: TX_LANES]),
      .out_clk    (out_clk[link])
    );
  end

  // SDRAM held idle until the spy capture exists: clock running, cke low, deselected, DQ released
  ODDRX1F #(.GSR("DISABLED")) sdram_clock_out (
    .SCLK(sdram_pin_clk),
    .RST (1'b0),
    .D0  (1'b1),
    .D1  (1'b0),
    .Q   (sdram_clk)
  );

  assign sdram_cke = 1'b0;
  assign sdram_cs_n = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n = 1'b1;
  assign sdram_ba = '0;
  assign sdram_a = '0;
  assign sdram_dqm = '1;
  assign sdram_dq = 'z;

  // Ethernet PHY held in reset until the Ethernet unit exists
  assign eth_txc = 1'b0;
  assign eth_tx_ctl = 1'b0;
  assign eth_txd = '0;
  assign eth_mdc = 1'b0;
  assign eth_mdio = 1'bz;
  assign eth_rst_n = 1'b0;

  // Status lights
  logic [LINKS-1:0] aligned_seen;
  logic [23:0]      heartbeat;

  logic [LINKS-1:0] aligned_core;

  // Register the status in its own domain, so only a flop drives the synchronizer
  always_ff @(posedge core_clk) aligned_core <= link_aligned;

  cdc_sync #(.WIDTH(LINKS)) aligned_sync (
    .clk(tx_clk),
    .rst(tx_rst_unit[TX_RESET_STATUS]),
    .d  (aligned_core),
    .q  (aligned_seen)
  );

  always_ff @(posedge tx_clk) begin
    if (tx_rst_unit[TX_RESET_STATUS])
      heartbeat <= '0;
    else
      heartbeat <= heartbeat + 24'd1;
  end

  assign led = {heartbeat[23], &aligned_seen, sdram_locked, timing_locked};

endmodule
