// Readout image top level

module readout_top
  import readout_pkg::*;
#(
  // SDRAM start-up wait in sdram cycles (100 us), shortened only by testbenches
  parameter int SDRAM_INIT_CYCLES = 13334
) (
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

  // Configuration, each net in the domain that reads it
  logic [CHIPS-1:0] cfg_flip;
  logic [15:0]      cfg_insert_limit;
  logic [15:0]      cfg_deadline;
  logic [15:0]      cfg_stall_limit;
  logic             cfg_flywheel;

  // Soft resets from the SOFT_RESET register, in the eth domain
  logic [LINKS-1:0] soft_reset_rx;
  logic             soft_reset_core;
  logic             soft_reset_bx;
  logic             soft_reset_tx;
  logic             soft_reset_sdram;
  logic             soft_reset_rgmii_rx;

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
    .rgmii_rx_reset_request(soft_reset_rgmii_rx),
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
  localparam int CORE_RESETS = LINKS + SLOTS + 3;
  localparam int TX_RESETS = SLOTS + 2;
  localparam int CORE_RESET_ALIGNER = LINKS + SLOTS;
  localparam int CORE_RESET_REGISTERS = LINKS + SLOTS + 1;
  localparam int CORE_RESET_SPY = LINKS + SLOTS + 2;
  localparam int TX_RESET_ENCODER = SLOTS;
  localparam int TX_RESET_REGISTERS = SLOTS + 1;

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

  // Bring the receivers' soft resets into the core domain, where each receiver ends its stream before the reset
  logic [LINKS-1:0] soft_reset_rx_core;

  cdc_sync #(.WIDTH(LINKS)) soft_reset_rx_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d  (soft_reset_rx),
    .q  (soft_reset_rx_core)
  );

  // Sequence number from the timing unit, Gray code in the bx domain
  logic [15:0] seq_gray;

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
      .seq_gray             (seq_gray),
      .core_clk             (core_clk),
      .core_rst             (core_rst_unit[LINK]),
      .word_valid           (word_valid[LINK]),
      .word_ready           (word_ready[LINK]),
      .word                 (word[LINK]),
      .aligned              (link_aligned[LINK]),
      .clock_alive          (link_clock_alive[LINK]),
      .core_reset_request   (link_reset_request[LINK]),
      .soft_reset           (soft_reset_rx_core[LINK]),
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
  logic [15:0] bx_seq;
  logic [11:0] bx_bxid;
  logic        spy_trigger;
  logic        counter_snapshot;
  logic [31:0] fc_unknown;
  logic [31:0] fc_parity;
  logic [31:0] bx_resets;
  logic        flywheel;

  timing_unit timing (
    .bx_clk           (bx_clk_pll),
    .bx_rst           (bx_rst),
    .fast_command_line(fc_data),
    .flywheel_enable  (cfg_flywheel),
    .seq_gray         (seq_gray),
    .seq              (bx_seq),
    .bxid             (bx_bxid),
    .spy_trigger      (spy_trigger),
    .counter_snapshot (counter_snapshot),
    .fc_unknown       (fc_unknown),
    .fc_parity        (fc_parity),
    .bx_resets        (bx_resets),
    .flywheel         (flywheel),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record           (record),
    .record_reset     ()
  );

  // Turn the timing unit's counts into steps for the bx registers. Each count moves by at most one a cycle.
  logic [2:0] count_low;
  logic [2:0] count_low_last;
  logic       fc_unknown_pulse;
  logic       fc_parity_pulse;
  logic       bx_reset_pulse;

  assign count_low = {bx_resets[0], fc_parity[0], fc_unknown[0]};

  always_ff @(posedge bx_clk_pll) begin
    if (bx_rst)
      count_low_last <= '0;
    else
      count_low_last <= count_low;
  end

  assign {bx_reset_pulse, fc_parity_pulse, fc_unknown_pulse} = count_low ^ count_low_last;

  // Decoder, event aligner and switch
  logic [SLOTS-1:0]          ev_valid;
  logic [SLOTS-1:0]          ev_ready;
  descriptor_t [SLOTS-1:0]   ev;
  logic [SLOTS-1:0]          sp_valid;
  logic [SLOTS-1:0]          sp_ready;
  sp_t [SLOTS-1:0]           sp;
  logic [15:0]               link_state;
  logic [255:0][4:0]         counter_step;
  logic [SLOTS-1:0][4:0]     slot_queue_depth;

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
    .counter_step      (counter_step),
    .slot_queue_depth  (slot_queue_depth)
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
    // Give each slot its own copy of the local sequence number, loaded from the records the aligner takes, which
    // the slot registers into its age test. Each copy is cleared by its slot's own reset, which keeps the copies
    // apart in synthesis and releases in the same cycle as the aligner's.
    logic [15:0] now_seq;

    always_ff @(posedge core_clk) begin
      if (core_rst_unit[LINKS + slot])
        now_seq <= '0;
      else if (record_valid && record_ready)
        now_seq <= record.seq;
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
  logic [OUT_LINKS-1:0] out_event_pulse;
  logic [OUT_LINKS-1:0][1:0] out_word_step;
  logic [OUT_LINKS-1:0] out_frame_pulse;
  logic [OUT_LINKS-1:0][15:0] out_backlog;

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
    .underflow_pulse  (underflow_pulse),
    .event_pulse      (out_event_pulse),
    .word_step        (out_word_step),
    .frame_pulse      (out_frame_pulse),
    .backlog          (out_backlog)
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

  // Ethernet MAC
  logic [3:0]  board_number;
  logic        request_valid;
  logic        request_ready;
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
  logic        frame_seen;

  eth_mac mac (
    .rgmii_rx_clk    (rgmii_rx_clk),
    .rgmii_rx_rst    (rgmii_rx_rst),
    .eth_rx_ctl      (eth_rx_ctl),
    .eth_rxd         (eth_rxd),
    .eth_txc         (eth_txc),
    .eth_tx_ctl      (eth_tx_ctl),
    .eth_txd         (eth_txd),
    .eth_clk         (eth_clk),
    .eth_rst         (eth_rst),
    .board_number    (board_number),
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

  // PHY management unused, PHY out of reset with the eth domain
  assign eth_mdc = 1'b0;
  assign eth_mdio = 1'bz;
  assign eth_rst_n = !eth_rst;

  // Register bus and its crossings
  logic        readback_valid;
  logic        readback_ready;
  logic [31:0] readback_data;

  logic        bx_reg_valid;
  logic        bx_reg_write;
  logic [15:0] bx_reg_address;
  logic [31:0] bx_reg_wdata;
  logic        bx_reg_done;
  logic [2:0]  bx_reg_status;
  logic [31:0] bx_reg_rdata;

  logic        core_reg_valid;
  logic        core_reg_write;
  logic [15:0] core_reg_address;
  logic [31:0] core_reg_wdata;
  logic        core_reg_done;
  logic [2:0]  core_reg_status;
  logic [31:0] core_reg_rdata;

  logic        tx_reg_valid;
  logic        tx_reg_write;
  logic [15:0] tx_reg_address;
  logic [31:0] tx_reg_wdata;
  logic        tx_reg_done;
  logic [2:0]  tx_reg_status;
  logic [31:0] tx_reg_rdata;

  logic        sdram_reg_valid;
  logic        sdram_reg_write;
  logic [15:0] sdram_reg_address;
  logic [31:0] sdram_reg_wdata;
  logic        sdram_reg_done;
  logic [2:0]  sdram_reg_status;
  logic [31:0] sdram_reg_rdata;

  // The core and tx crossings take the same reset copy as their register block, so an access that arrives in
  // the first cycle after the release finds the block out of reset.
  register_bus bus (
    .eth_clk            (eth_clk),
    .eth_rst            (eth_rst),
    .request_valid      (request_valid),
    .request_ready      (request_ready),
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
    .board_addr         (board_addr),
    .board_number       (board_number),
    .readback_valid     (readback_valid),
    .readback_ready     (readback_ready),
    .readback_data      (readback_data),
    .pll_locked         ({sdram_locked, rx_locked[3], rx_locked[2], timing_locked}),
    .soft_reset_bx      (soft_reset_bx),
    .soft_reset_core    (soft_reset_core),
    .soft_reset_tx      (soft_reset_tx),
    .soft_reset_rx      (soft_reset_rx),
    .soft_reset_sdram   (soft_reset_sdram),
    .soft_reset_rgmii_rx(soft_reset_rgmii_rx),
    .bus_timeout        (),
    .rx_clk             (rx_clk),
    .rx_rst             (rx_rst),
    .rgmii_rx_clk       (rgmii_rx_clk),
    .rgmii_rx_rst       (rgmii_rx_rst),
    .bx_clk             (bx_clk_pll),
    .bx_rst             (bx_rst),
    .bx_reg_valid       (bx_reg_valid),
    .bx_reg_write       (bx_reg_write),
    .bx_reg_address     (bx_reg_address),
    .bx_reg_wdata       (bx_reg_wdata),
    .bx_reg_done        (bx_reg_done),
    .bx_reg_status      (bx_reg_status),
    .bx_reg_rdata       (bx_reg_rdata),
    .core_clk           (core_clk),
    .core_rst           (core_rst_unit[CORE_RESET_REGISTERS]),
    .core_reg_valid     (core_reg_valid),
    .core_reg_write     (core_reg_write),
    .core_reg_address   (core_reg_address),
    .core_reg_wdata     (core_reg_wdata),
    .core_reg_done      (core_reg_done),
    .core_reg_status    (core_reg_status),
    .core_reg_rdata     (core_reg_rdata),
    .tx_clk             (tx_clk),
    .tx_rst             (tx_rst_unit[TX_RESET_REGISTERS]),
    .tx_reg_valid       (tx_reg_valid),
    .tx_reg_write       (tx_reg_write),
    .tx_reg_address     (tx_reg_address),
    .tx_reg_wdata       (tx_reg_wdata),
    .tx_reg_done        (tx_reg_done),
    .tx_reg_status      (tx_reg_status),
    .tx_reg_rdata       (tx_reg_rdata),
    .sdram_clk          (sdram_core_clk),
    .sdram_rst          (sdram_rst),
    .sdram_reg_valid    (sdram_reg_valid),
    .sdram_reg_write    (sdram_reg_write),
    .sdram_reg_address  (sdram_reg_address),
    .sdram_reg_wdata    (sdram_reg_wdata),
    .sdram_reg_done     (sdram_reg_done),
    .sdram_reg_status   (sdram_reg_status),
    .sdram_reg_rdata    (sdram_reg_rdata)
  );

  // Timing registers
  bx_registers timing_registers (
    .clk                 (bx_clk_pll),
    .rst                 (bx_rst),
    .reg_valid           (bx_reg_valid),
    .reg_write           (bx_reg_write),
    .reg_address         (bx_reg_address),
    .reg_wdata           (bx_reg_wdata),
    .reg_done            (bx_reg_done),
    .reg_status          (bx_reg_status),
    .reg_rdata           (bx_reg_rdata),
    .seq                 (bx_seq),
    .bxid                (bx_bxid),
    .fc_unknown_pulse    (fc_unknown_pulse),
    .fc_parity_pulse     (fc_parity_pulse),
    .bx_reset_pulse      (bx_reset_pulse),
    .flywheel_reset_pulse(flywheel),
    .flywheel_enable     (cfg_flywheel)
  );

  // Core registers and monitor
  // Every count and state that the register block takes from another unit passes a register here first, so that
  // no unit's own logic drives a route across the die to the block. The delay is the same for every input.
  logic [SLOTS-1:0][11:0]    tap_ev_bxid;
  logic [SLOTS-1:0][7:0]     tap_sp_hitmap;
  logic [SLOTS-1:0]          tap_ev_taken;
  logic                      tap_bx_record;
  logic [15:0]               tap_link_state;
  logic [255:0][4:0]         tap_counter_step;
  logic [SLOTS-1:0][4:0]     tap_slot_queue_depth;
  logic [LINKS-1:0]          tap_code_error;
  logic [LINKS-1:0]          tap_disparity_error;
  logic [LINKS-1:0]          tap_align_error;
  logic [SLOTS-1:0]          tap_slot_busy;
  logic [SLOTS-1:0]          tap_event;
  logic [SLOTS-1:0]          tap_cluster;
  logic [SLOTS-1:0]          tap_second_cluster;
  logic [SLOTS-1:0]          tap_evict;
  logic [SLOTS-1:0]          tap_split;
  logic [SLOTS-1:0]          tap_skip;

  // Register the taps
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      tap_ev_bxid[slot] <= ev[slot].bxid;
      tap_sp_hitmap[slot] <= sp[slot].hitmap;
    end
    tap_ev_taken <= ev_valid & ev_ready;
    tap_bx_record <= record_valid && record_ready;
    tap_link_state <= link_state;
    tap_counter_step <= counter_step;
    tap_slot_queue_depth <= slot_queue_depth;
    tap_code_error <= code_error_pulse;
    tap_disparity_error <= disparity_error_pulse;
    tap_align_error <= align_error_pulse;
    tap_slot_busy <= slot_busy;
    tap_event <= slot_event_pulse;
    tap_cluster <= slot_cluster_pulse;
    tap_second_cluster <= slot_second_cluster_pulse;
    tap_evict <= slot_evict_pulse;
    tap_split <= slot_split_pulse;
    tap_skip <= slot_skip_pulse;
  end

  core_registers link_registers (
    .clk                 (core_clk),
    .rst                 (core_rst_unit[CORE_RESET_REGISTERS]),
    .bx_clk              (bx_clk_pll),
    .bx_rst              (bx_rst),
    .counter_snapshot    (counter_snapshot),
    .reg_valid           (core_reg_valid),
    .reg_write           (core_reg_write),
    .reg_address         (core_reg_address),
    .reg_wdata           (core_reg_wdata),
    .reg_done            (core_reg_done),
    .reg_status          (core_reg_status),
    .reg_rdata           (core_reg_rdata),
    .flip                (cfg_flip),
    .stall_limit         (cfg_stall_limit),
    .insert_limit        (cfg_insert_limit),
    .link_state          (tap_link_state),
    .counter_step        (tap_counter_step),
    .slot_queue_depth    (tap_slot_queue_depth),
    .bx_record           (tap_bx_record),
    .code_error_pulse    (tap_code_error),
    .disparity_error_pulse(tap_disparity_error),
    .align_error_pulse   (tap_align_error),
    .ev_valid            (tap_ev_taken),
    .ev_ready            ({SLOTS{1'b1}}),
    .ev_bxid             (tap_ev_bxid),
    .sp_hitmap           (tap_sp_hitmap),
    .slot_busy           (tap_slot_busy),
    .event_pulse         (tap_event),
    .cluster_pulse       (tap_cluster),
    .second_cluster_pulse(tap_second_cluster),
    .evict_pulse         (tap_evict),
    .split_pulse         (tap_split),
    .skip_pulse          (tap_skip)
  );

  // Encoder and output link registers
  tx_registers output_registers (
    .clk            (tx_clk),
    .rst            (tx_rst_unit[TX_RESET_REGISTERS]),
    .reg_valid      (tx_reg_valid),
    .reg_write      (tx_reg_write),
    .reg_address    (tx_reg_address),
    .reg_wdata      (tx_reg_wdata),
    .reg_done       (tx_reg_done),
    .reg_status     (tx_reg_status),
    .reg_rdata      (tx_reg_rdata),
    .deadline       (cfg_deadline),
    .truncated_pulse(truncated_pulse),
    .event_pulse    (out_event_pulse),
    .word_step      (out_word_step),
    .frame_pulse    (out_frame_pulse),
    .backlog        (out_backlog)
  );

  // Spy capture and SDRAM
  logic capture_running;

  spy_unit #(
    .INIT_CYCLES     (SDRAM_INIT_CYCLES),
    .REFRESH_INTERVAL(1000)
  ) spy (
    .core_clk       (core_clk),
    .core_rst       (core_rst_unit[CORE_RESET_SPY]),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word           (word),
    .bx_clk         (bx_clk_pll),
    .bx_rst         (bx_rst),
    .spy_trigger    (spy_trigger),
    .sdram_core_clk (sdram_core_clk),
    .sdram_pin_clk  (sdram_pin_clk),
    .sdram_rst      (sdram_rst),
    .reg_valid      (sdram_reg_valid),
    .reg_write      (sdram_reg_write),
    .reg_address    (sdram_reg_address),
    .reg_wdata      (sdram_reg_wdata),
    .reg_done       (sdram_reg_done),
    .reg_status     (sdram_reg_status),
    .reg_rdata      (sdram_reg_rdata),
    .capture_running(capture_running),
    .eth_clk        (eth_clk),
    .eth_rst        (eth_rst),
    .readback_valid (readback_valid),
    .readback_ready (readback_ready),
    .readback_data  (readback_data),
    .sdram_clk      (sdram_clk),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq       (sdram_dq)
  );

  // Status lights in the eth domain
  // Register each status in its own domain first, so only a flip-flop drives the synchronizer.
  logic any_live;

  always_ff @(posedge core_clk) begin
    any_live <= 1'b0;
    for (int link = 0; link < LINKS; link++)
      if (link_state[2*link +: 2] == 2'd2)
        any_live <= 1'b1;
  end

  logic [3:0] status_eth;

  cdc_sync #(.WIDTH(3)) status_sync (
    .clk(eth_clk),
    .rst(eth_rst),
    .d  ({capture_running, any_live, timing_locked}),
    .q  ({status_eth[3], status_eth[1], status_eth[0]})
  );

  assign status_eth[2] = frame_seen;

  always_ff @(posedge eth_clk) begin
    if (eth_rst)
      led <= '0;
    else
      led <= status_eth;
  end

endmodule
