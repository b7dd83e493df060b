// Register path into a clock delayed through LUTs

module hold_skew #(
  parameter int DELAY_LUTS = 10,
  parameter bit LAUNCH_DELAYED = 1'b1
) (
  input  logic clk,
  input  logic value,
  output logic seen
);

  // Delay the clock through a chain of buffer LUTs
  logic [DELAY_LUTS:0] delayed;

  assign delayed[0] = clk;

  for (genvar stage = 0; stage < DELAY_LUTS; stage++) begin : chain
    LUT4 #(.INIT(16'hAAAA)) buffer (
      .A(delayed[stage]),
      .B(1'b0),
      .C(1'b0),
      .D(1'b0),
      .Z(delayed[stage + 1])
    );
  end

  // Put either the launching or the capturing register on the delayed clock
  logic launch_clock;
  logic capture_clock;
  logic launched;
  logic captured;

  assign launch_clock = LAUNCH_DELAYED ? delayed[DELAY_LUTS] : clk;
  assign capture_clock = LAUNCH_DELAYED ? clk : delayed[DELAY_LUTS];

  always_ff @(posedge launch_clock) launched <= value;

  always_ff @(posedge capture_clock) captured <= launched;

  // Add a path inside the capture clock for the hold summary
  always_ff @(posedge capture_clock) seen <= captured;

endmodule

// Vendor LUT, kept as a black box so synthesis leaves the chain in place
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
endmodule
