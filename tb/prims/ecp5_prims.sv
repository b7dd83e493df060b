// Behavioural models of ECP5 clock and I/O cells

`timescale 1ns / 1ps

// PLL: a virtual VCO re-aligned to the input every CLKI_DIV input cycles
module EHXPLLL #(
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter int CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter int CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int PLL_LOCK_MODE = 0,
  parameter int PLL_LOCK_DELAY = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
) (
  input  wire CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  wire STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg  CLKOP, CLKOS, CLKOS2, CLKOS3,
  output reg  LOCK,
  output wire INTLOCK, REFCLK, CLKINTFB
);

  // feedback divider in VCO cycles
  localparam int FB_OUT_DIV = FEEDBK_PATH == "CLKOS" ? CLKOS_DIV :
                              FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                              FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;
  localparam int TICKS_PER_SPAN = CLKFB_DIV * FB_OUT_DIV;

  // phase offset of each output in eighths of a VCO period, the FPHASE step
  localparam int OP_SHIFT = 8 * (CLKOP_CPHASE - (CLKOP_DIV - 1)) + CLKOP_FPHASE;
  localparam int OS_SHIFT = 8 * (CLKOS_CPHASE - (CLKOS_DIV - 1)) + CLKOS_FPHASE;
  localparam int OS2_SHIFT = 8 * (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) + CLKOS2_FPHASE;
  localparam int OS3_SHIFT = 8 * (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) + CLKOS3_FPHASE;

  // Step the VCO in half periods unless an FPHASE needs a finer step, to keep the event count low
  localparam int FPHASE_ALL = CLKOP_FPHASE | CLKOS_FPHASE | CLKOS2_FPHASE | CLKOS3_FPHASE;
  localparam int STEP_EIGHTHS = FPHASE_ALL % 4 == 0 ? 4 : FPHASE_ALL % 2 == 0 ? 2 : 1;
  localparam int STEPS_PER_SPAN = 8 * TICKS_PER_SPAN / STEP_EIGHTHS;

  realtime last_edge = 0;
  realtime in_period = 0;
  realtime prev_period = 0;
  int edge_count = 0;
  int span_generation = 0;
  int stable_spans = 0;
  longint steps = 0;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  initial begin
    CLKOP = 0;
    CLKOS = 0;
    CLKOS2 = 0;
    CLKOS3 = 0;
    LOCK = 0;
  end

  function automatic logic phase_of(input longint step, input int div, input int shift);
    longint position;
    position = (step * STEP_EIGHTHS - shift) % (8 * div);
    if (position < 0)
      position += 8 * div;
    return position < 4 * div;
  endfunction

  task automatic update_outputs();
    if (LOCK || stable_spans > 0) begin
      CLKOP = phase_of(steps, CLKOP_DIV, OP_SHIFT);
      CLKOS = CLKOS_ENABLE == "ENABLED" ? phase_of(steps, CLKOS_DIV, OS_SHIFT) : 1'b0;
      CLKOS2 = CLKOS2_ENABLE == "ENABLED" ? phase_of(steps, CLKOS2_DIV, OS2_SHIFT) : 1'b0;
      CLKOS3 = CLKOS3_ENABLE == "ENABLED" ? phase_of(steps, CLKOS3_DIV, OS3_SHIFT) : 1'b0;
    end
  endtask

  // Time every step from the span start, because a sum of rounded steps drifts by up to half the
  // time precision a step
  task automatic run_span(input int generation, input realtime step_time);
    realtime span_start;
    span_start = $realtime;
    for (int i = 0; i < STEPS_PER_SPAN; i++) begin
      if (generation != span_generation || RST)
        return;
      update_outputs();
      steps++;
      #(span_start + (i + 1) * step_time - $realtime);
    end
  endtask

  // re-align the VCO on every CLKI_DIV-th input edge
  always @(posedge CLKI) begin
    if ($realtime > last_edge && last_edge > 0)
      in_period = $realtime - last_edge;
    last_edge = $realtime;
    edge_count++;
    if (edge_count % CLKI_DIV == 0 && in_period > 0 && !RST) begin
      if (prev_period > 0 && in_period > 0.99 * prev_period && in_period < 1.01 * prev_period)
        stable_spans++;
      else
        stable_spans = 0;
      prev_period = in_period;
      if (stable_spans >= 4)
        LOCK = 1;
      steps = longint'(STEPS_PER_SPAN) * (edge_count / CLKI_DIV);
      span_generation++;
      fork
        run_span(span_generation, in_period * CLKI_DIV / STEPS_PER_SPAN);
      join_none
    end
  end

  // lose lock when the input stops or on reset
  always begin
    #5;
    if (RST || (in_period > 0 && $realtime - last_edge > 3 * in_period)) begin
      LOCK = 0;
      stable_spans = 0;
      prev_period = 0;
      span_generation++;
    end
  end

endmodule

// Edge clock gate
module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  assign ECLKO = ECLKI & ~STOP;

endmodule

// Clock gate on the primary network
module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  assign CLKO = CLKI & CE;

endmodule

// Edge clock divider by two; ALIGNWD holds the output for one input cycle
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);

  reg slip = 0;

  initial CDIVX = 0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX <= 0;
      slip <= 0;
    end else if (ALIGNWD && !slip) begin
      slip <= 1;
    end else begin
      slip <= ALIGNWD;
      CDIVX <= ~CDIVX;
    end
  end

endmodule

// Input delay, about 25 ps a step
module DELAYF #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  int steps = DEL_VALUE;
  reg move_last = 0;

  assign CFLAG = steps == 0 || steps == 127;

  always @(LOADN or MOVE) begin
    if (!LOADN)
      steps = DEL_VALUE;
    else if (MOVE && !move_last)
      steps = DIRECTION ? (steps > 0 ? steps - 1 : 0) : (steps < 127 ? steps + 1 : 127);
    move_last = MOVE;
  end

  always @(A) Z <= #(0.025 * steps) A;

endmodule

module DELAYG #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int DEL_VALUE = 0
) (
  input  wire A,
  output reg  Z
);

  always @(A) Z <= #(0.025 * DEL_VALUE) A;

endmodule

// 4:1 input gearing: Q0 is the earliest bit
module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3, Q2, Q1, Q0
);

  reg [3:0] shift = '0;
  reg [3:0] captured = '0;

  always @(posedge ECLK or negedge ECLK)
    shift <= {D, shift[3:1]};

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q3, Q2, Q1, Q0} <= '0;
      captured <= '0;
    end else begin
      captured <= shift;
      {Q3, Q2, Q1, Q0} <= captured;
    end
  end

endmodule

// 1:4 output gearing: D0 leaves first
module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3, D2, D1, D0,
  output reg  Q
);

  reg [3:0] staged = '0;
  reg [3:0] serial = '0;
  reg       sclk_seen = 0;
  int       position = 0;

  initial Q = 0;

  always @(posedge SCLK or posedge RST) begin
    if (RST)
      staged <= '0;
    else
      staged <= {D3, D2, D1, D0};
  end

  // the word staged on SCLK goes out from the next ECLK rising edge that SCLK is high
  always @(posedge ECLK or negedge ECLK) begin
    if (RST) begin
      Q <= 0;
      position = 0;
    end else begin
      if (ECLK && SCLK) begin
        serial = staged;
        position = 0;
      end
      Q <= serial[position];
      position = (position + 1) % 4;
    end
  end

endmodule

// 2:1 input and 1:2 output gearing
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0, Q1
);

  reg rise = 0;
  reg fall = 0;

  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;

  always @(posedge SCLK or posedge RST) begin
    if (RST)
      {Q1, Q0} <= '0;
    else
      {Q1, Q0} <= {fall, rise};
  end

endmodule

module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0, D1,
  output wire Q
);

  reg [1:0] staged = '0;

  always @(posedge SCLK or posedge RST) begin
    if (RST)
      staged <= '0;
    else
      staged <= {D1, D0};
  end

  assign Q = SCLK ? staged[0] : staged[1];

endmodule
