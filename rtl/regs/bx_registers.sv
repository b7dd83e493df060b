// Timing registers

module bx_registers
  import regs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [2:0]  reg_status,
  output logic [31:0] reg_rdata,

  input  logic [15:0] seq,
  input  logic [11:0] bxid,
  input  logic        fc_unknown_pulse,
  input  logic        fc_parity_pulse,
  input  logic        bx_reset_pulse,
  input  logic        flywheel_reset_pulse,
  output logic        flywheel_enable
);

  localparam logic [7:0] FLYWHEEL_INDEX = 8'h04;
  localparam int COUNTERS = 4;
  localparam logic [7:0] COUNTER_INDEX [COUNTERS] = '{8'h01, 8'h02, 8'h03, 8'h05};

  // Decode the access
  logic [7:0] index;
  logic       in_range;

  assign index = reg_address[7:0];
  assign in_range = reg_address[15:8] == 8'h01 && index <= 8'h05;

  // Counters FC_UNKNOWN, FC_PARITY, BX_RESETS and BX_FLYWHEEL
  logic [COUNTERS-1:0]       step;
  logic [COUNTERS-1:0][31:0] count;

  assign step = {flywheel_reset_pulse, bx_reset_pulse, fc_parity_pulse, fc_unknown_pulse};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++)
        count[i] <= counter_next(count[i], reg_valid && reg_write && in_range && index == COUNTER_INDEX[i],
                                 reg_wdata, 4'(step[i]));
    end
  end

  // Flywheel enable, on from reset
  always_ff @(posedge clk) begin
    if (rst)
      flywheel_enable <= 1'b1;
    else if (reg_valid && reg_write && in_range && index == FLYWHEEL_INDEX)
      flywheel_enable <= reg_wdata[0];
  end

  // Answer in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
      reg_status <= STATUS_OK;
      reg_rdata <= '0;
    end else begin
      reg_done <= reg_valid;
      reg_status <= STATUS_OK;
      reg_rdata <= '0;
      if (reg_valid && !in_range)
        reg_status <= STATUS_NO_REGISTER;
      else if (reg_valid && reg_write && index == 8'h00)
        reg_status <= STATUS_READ_ONLY;
      else if (reg_valid && !reg_write && index == 8'h00)
        reg_rdata <= {seq, 4'd0, bxid};
      else if (reg_valid && !reg_write && index == FLYWHEEL_INDEX)
        reg_rdata <= {31'd0, flywheel_enable};
      else if (reg_valid && !reg_write)
        for (int i = 0; i < COUNTERS; i++)
          if (index == COUNTER_INDEX[i])
            reg_rdata <= count[i];
    end
  end

endmodule
