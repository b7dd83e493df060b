// Fabric stand-in for the SDRAM clock output cell

// Out-of-context placement cannot hold an I/O cell, so the clock output is a register on the pin clock.
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  always_ff @(posedge SCLK) Q <= RST ? 1'b0 : D0 ^ D1;

endmodule
