// General and Ethernet registers

module eth_registers
  import regs_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                reg_valid,
  input  logic                reg_write,
  input  logic [15:0]         reg_address,
  input  logic [31:0]         reg_wdata,
  output logic                reg_done,
  output logic [2:0]          reg_status,
  output logic [31:0]         reg_rdata,

  input  logic [3:0]          board_addr,
  output logic [3:0]          board_number,

  input  logic [DOMAINS-1:0]  clock_alive,
  input  logic [DOMAINS-1:0]  domain_in_reset,
  input  logic [3:0]          pll_locked,

  output logic [7:0]          soft_reset,
  output logic                rgmii_rx_reset,
  output logic [31:0]         bus_timeout,

  input  logic                timeout_pulse,
  input  logic                rx_frame_pulse,
  input  logic                rx_error_pulse,
  input  logic                request_error_pulse,
  input  logic                tx_frame_pulse,
  input  logic                rx_dropped_pulse,
  input  logic                dropped_pulse
);

  localparam logic [31:0] IMAGE_ID = 32'h5043_4631;
  localparam logic [31:0] IMAGE_VERSION = 32'h0001_0000;
  localparam logic [31:0] BUS_TIMEOUT_RESET = 32'd1024;
  localparam logic [31:0] BUS_TIMEOUT_MIN = 32'd64;

  // Sample the address switches at the reset release. The synchronizer has no reset, so its output is
  // already settled in the first cycle after the release.
  logic [3:0] board_pins;
  logic       board_sampled;

  cdc_sync #(.WIDTH(4)) sync_board (
    .clk(clk),
    .rst(1'b0),
    .d  (board_addr),
    .q  (board_pins)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      board_sampled <= 1'b0;
      board_number <= '0;
    end else if (!board_sampled) begin
      board_sampled <= 1'b1;
      board_number <= board_pins;
    end
  end

  // Bring the PLL locks into eth
  logic [3:0] locked;

  cdc_sync #(.WIDTH(4)) sync_locks (
    .clk(clk),
    .rst(rst),
    .d  (pll_locked),
    .q  (locked)
  );

  // Register the access and decode its write and read strobes, which keeps the decode off the counter adders
  // and the read choice
  logic        access_valid;
  logic        access_write;
  logic [7:0]  index;
  logic        in_range;
  logic [31:0] wdata;
  // Strobes of the read-only registers stay unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] write_strobe;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] read_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      index <= '0;
      in_range <= 1'b0;
      wdata <= '0;
      write_strobe <= '0;
      read_strobe <= '0;
    end else begin
      access_valid <= reg_valid;
      access_write <= reg_write;
      index <= reg_address[7:0];
      in_range <= reg_address[15:8] == 8'h00 && reg_address[7:0] <= 8'h0C;
      wdata <= reg_wdata;
      for (int i = 0; i < 13; i++)
        write_strobe[i] <= reg_valid && reg_write && reg_address == 16'(i);
      for (int i = 0; i < 13; i++)
        read_strobe[i] <= reg_valid && !reg_write && reg_address == 16'(i);
    end
  end

  // Configuration registers
  logic [31:0] scratch;
  logic [8:0]  reset_seen;
  logic [3:0]  rgmii_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
      reset_seen <= '1;
      soft_reset <= '0;
      rgmii_hold <= '0;
      bus_timeout <= BUS_TIMEOUT_RESET;
    end else begin
      if (write_strobe[3])
        scratch <= wdata;

      // Set a domain's bit in every cycle it is in reset, after any clear
      reset_seen <= (write_strobe[5] ? reset_seen & ~wdata[8:0] : reset_seen) | domain_in_reset;

      if (write_strobe[6])
        soft_reset <= wdata[7:0];

      // Hold the rgmii rx reset request for 16 cycles
      if (write_strobe[6] && wdata[8])
        rgmii_hold <= 4'd15;
      else if (rgmii_hold != 0)
        rgmii_hold <= rgmii_hold - 4'd1;

      // A time-out below the minimum is stored as the minimum
      if (write_strobe[7])
        bus_timeout <= (wdata < BUS_TIMEOUT_MIN) ? BUS_TIMEOUT_MIN : wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      rgmii_rx_reset <= 1'b0;
    else
      rgmii_rx_reset <= (write_strobe[6] && wdata[8]) || rgmii_hold != 0;
  end

  // Counters
  logic [31:0] bus_timeouts;
  logic [31:0] rx_frames;
  logic [31:0] rx_errors;
  logic [31:0] tx_frames;
  logic [31:0] dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_timeouts <= '0;
      rx_frames <= '0;
      rx_errors <= '0;
      tx_frames <= '0;
      dropped <= '0;
    end else begin
      bus_timeouts <= counter_next(bus_timeouts, write_strobe[8], wdata, 4'(timeout_pulse));
      rx_frames <= counter_next(rx_frames, write_strobe[9], wdata, 4'(rx_frame_pulse));
      rx_errors <= counter_next(rx_errors, write_strobe[10], wdata, 4'(rx_error_pulse) + 4'(request_error_pulse));
      tx_frames <= counter_next(tx_frames, write_strobe[11], wdata, 4'(tx_frame_pulse));
      dropped <= counter_next(dropped, write_strobe[12], wdata, 4'(rx_dropped_pulse) + 4'(dropped_pulse));
    end
  end

  // Answer in the next cycle, the value chosen by one-hot read strobes so the choice is an AND-OR tree
  logic [31:0] read_values [13];
  logic [31:0] read_data;

  assign read_values[0] = IMAGE_ID;
  assign read_values[1] = IMAGE_VERSION;
  assign read_values[2] = {28'd0, board_number};
  assign read_values[3] = scratch;
  assign read_values[4] = {locked, 3'b0, domain_in_reset, 7'b0, clock_alive};
  assign read_values[5] = {23'd0, reset_seen};
  assign read_values[6] = {23'd0, rgmii_rx_reset, soft_reset};
  assign read_values[7] = bus_timeout;
  assign read_values[8] = bus_timeouts;
  assign read_values[9] = rx_frames;
  assign read_values[10] = rx_errors;
  assign read_values[11] = tx_frames;
  assign read_values[12] = dropped;

  always_comb begin
    read_data = '0;
    for (int i = 0; i < 13; i++)
      read_data = read_data | (read_strobe[i] ? read_values[i] : 32'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
      reg_status <= STATUS_OK;
      reg_rdata <= '0;
    end else begin
      reg_done <= access_valid;
      reg_rdata <= read_data;
      if (access_valid && !in_range)
        reg_status <= STATUS_NO_REGISTER;
      else if (access_valid && access_write && (index <= 8'h02 || index == 8'h04))
        reg_status <= STATUS_READ_ONLY;
      else
        reg_status <= STATUS_OK;
    end
  end

endmodule
