// Fast-command decoder

module fast_command (
  input  logic        clk,
  input  logic        rst,
  input  logic        line,
  output logic        bx_reset,
  output logic        spy_trigger,
  output logic        counter_snapshot,
  output logic [31:0] unknown_count,
  output logic [31:0] parity_count
);

  localparam logic [3:0] CODE_BX_RESET = 4'h1;
  localparam logic [3:0] CODE_SPY_TRIGGER = 4'h2;
  localparam logic [3:0] CODE_SNAPSHOT = 4'h3;
  localparam logic [2:0] QUIET_BITS = 3'd5;

  logic [2:0] position;
  logic [3:0] code;
  logic       parity_bit;
  logic       frame_good;
  logic       frame_bad;
  logic       known;
  logic [2:0] quiet;

  // Wait for a quiet line after reset
  // A 1 inside a frame follows at most three 0 bits of that frame, because the
  // start bit is 1 and code 0x0 has parity 0. After a reset a start bit is
  // therefore taken only once five 0 bits in a row have been seen, one more
  // than needed, which back-to-back frames of code 0x0 still give. The count
  // resets to all ones and wraps to 0 on the first bit, because that bit is
  // the reset value of the line register and not a line bit.
  always_ff @(posedge clk) begin
    if (rst)
      quiet <= '1;
    else if (quiet != QUIET_BITS)
      quiet <= line ? 3'd0 : quiet + 3'd1;
  end

  // Follow the frame: start bit, four code bits MSB first, parity
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      code <= '0;
    end else if (position == 3'd0) begin
      if (line && quiet == QUIET_BITS)
        position <= 3'd1;
    end else begin
      if (!parity_bit)
        code <= {code[2:0], line};
      position <= parity_bit ? 3'd0 : position + 3'd1;
    end
  end

  // Strobe the command during its parity bit
  assign parity_bit = (position == 3'd5);
  assign frame_good = parity_bit && ((^code) == line);
  assign frame_bad = parity_bit && ((^code) != line);
  assign known = code inside {CODE_BX_RESET, CODE_SPY_TRIGGER, CODE_SNAPSHOT};

  assign bx_reset = frame_good && code == CODE_BX_RESET;
  assign spy_trigger = frame_good && code == CODE_SPY_TRIGGER;
  assign counter_snapshot = frame_good && code == CODE_SNAPSHOT;

  // Count ignored frames, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      unknown_count <= '0;
      parity_count <= '0;
    end else begin
      if (frame_bad && parity_count != '1)
        parity_count <= parity_count + 1'b1;
      if (frame_good && !known && unknown_count != '1)
        unknown_count <= unknown_count + 1'b1;
    end
  end

endmodule
