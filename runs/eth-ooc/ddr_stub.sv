// Fabric stand-ins for the RGMII I/O cells

// Out-of-context placement cannot hold an I/O cell, so the delays pass
// straight through and the DDR cells become fabric registers on the same
// clock, which keeps every data bit of the unit alive.
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  assign Z = A;

endmodule

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  always_ff @(posedge SCLK) begin
    Q0 <= D;
    Q1 <= Q0;
  end

endmodule

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  always_ff @(posedge SCLK) Q <= D0 ^ D1;

endmodule
