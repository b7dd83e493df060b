// Register access crossing

module reg_crossing
  import regs_pkg::*;
(
  input  logic        eth_clk,
  input  logic        eth_rst,
  input  logic        req_valid,
  input  logic        req_cancel,
  input  logic        req_write,
  input  logic [15:0] req_address,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [2:0]  rsp_status,
  output logic [31:0] rsp_rdata,
  output logic        domain_alive,
  output logic        domain_in_reset,

  input  logic        domain_clk,
  input  logic        domain_rst,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [2:0]  reg_status,
  input  logic [31:0] reg_rdata
);

  // The request fields are held from the request toggle until its acknowledge, and the answer fields from
  // the acknowledge until the next request, so each side captures a stable word under a synchronized toggle.
  logic        request_toggle;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic        acknowledge_toggle;
  logic [2:0]  answer_status;
  logic [31:0] answer_rdata;

  // Reset the domain side from eth alone, so it still answers while its domain is in reset
  logic side_rst;

  reset_sync side_reset (
    .clk      (domain_clk),
    .rst_async(eth_rst),
    .rst      (side_rst)
  );

  clock_watch watch (
    .domain_clk(domain_clk),
    .domain_rst(domain_rst),
    .watch_rst (side_rst),
    .eth_clk   (eth_clk),
    .eth_rst   (eth_rst),
    .alive     (domain_alive),
    .in_reset  (domain_in_reset)
  );

  // eth side
  logic acknowledge_at_eth;
  logic acknowledge_last;
  logic acknowledged;
  logic in_flight;
  logic owner;
  logic sent;

  cdc_sync #(.WIDTH(1)) sync_acknowledge (
    .clk(eth_clk),
    .rst(eth_rst),
    .d  (acknowledge_toggle),
    .q  (acknowledge_at_eth)
  );

  assign acknowledged = acknowledge_at_eth != acknowledge_last;
  assign in_flight = request_toggle != acknowledge_at_eth;

  // Take the request in its cycle and act on it from the next, with the fields the master holds until the
  // answer or the cancel. An access left behind by a cancel or a stopped clock keeps the crossing until its
  // acknowledge comes, and only then is the next request sent.
  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      request_toggle <= 1'b0;
      acknowledge_last <= 1'b0;
      owner <= 1'b0;
      sent <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_status <= STATUS_OK;
      rsp_rdata <= '0;
      held_write <= 1'b0;
      held_address <= '0;
      held_wdata <= '0;
    end else begin
      acknowledge_last <= acknowledge_at_eth;
      rsp_valid <= 1'b0;

      if (req_valid) begin
        owner <= 1'b1;
        sent <= 1'b0;
      end else if (req_cancel) begin
        owner <= 1'b0;
      end else if (owner && !domain_alive) begin
        owner <= 1'b0;
        rsp_valid <= 1'b1;
        rsp_status <= STATUS_TIMEOUT;
        rsp_rdata <= '0;
      end else if (owner && sent && acknowledged) begin
        owner <= 1'b0;
        rsp_valid <= 1'b1;
        rsp_status <= answer_status;
        rsp_rdata <= answer_rdata;
      end else if (owner && !sent && !in_flight) begin
        sent <= 1'b1;
        request_toggle <= ~request_toggle;
        held_write <= req_write;
        held_address <= req_address;
        held_wdata <= req_wdata;
      end
    end
  end

  // domain side
  logic request_at_domain;
  logic request_seen;
  logic active;

  cdc_sync #(.WIDTH(1)) sync_request (
    .clk(domain_clk),
    .rst(side_rst),
    .d  (request_toggle),
    .q  (request_at_domain)
  );

  // An eth reset leaves an access in the domain block running, so the block is not sent another access before
  // it answers. Its answer then goes nowhere.
  logic orphan;

  always_ff @(posedge domain_clk) begin
    if (domain_rst || (active && reg_done))
      active <= 1'b0;
    if (domain_rst || !active || reg_done)
      orphan <= 1'b0;

    if (side_rst) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
      if (active && !domain_rst && !reg_done)
        orphan <= 1'b1;
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_wdata <= '0;
      answer_status <= STATUS_OK;
      answer_rdata <= '0;
    end else begin
      reg_valid <= 1'b0;

      // Take a new request, or answer it at once while the domain is in reset
      if (!active && request_at_domain != request_seen) begin
        request_seen <= request_at_domain;
        reg_write <= held_write;
        reg_address <= held_address;
        reg_wdata <= held_wdata;
        if (domain_rst) begin
          answer_status <= STATUS_TIMEOUT;
          answer_rdata <= '0;
          acknowledge_toggle <= request_at_domain;
        end else begin
          reg_valid <= 1'b1;
          active <= 1'b1;
        end
      end

      // Forget the access when the domain reset asserts
      if (active && !orphan && domain_rst) begin
        answer_status <= STATUS_TIMEOUT;
        answer_rdata <= '0;
        acknowledge_toggle <= request_seen;
      end else if (active && !orphan && reg_done) begin
        answer_status <= reg_status;
        answer_rdata <= reg_rdata;
        acknowledge_toggle <= request_seen;
      end
    end
  end

endmodule
