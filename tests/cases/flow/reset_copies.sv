// Three reset copies feeding three registers

module reset_copies (
  input  logic       clk,
  input  logic       rst_async,
  input  logic [2:0] value,
  output logic [2:0] held
);

  logic [2:0] unit_rst;

  for (genvar unit = 0; unit < 3; unit++) begin : copy
    reset_sync sync (
      .clk      (clk),
      .rst_async(rst_async),
      .rst      (unit_rst[unit])
    );

    always_ff @(posedge clk) begin
      if (unit_rst[unit])
        held[unit] <= 1'b0;
      else
        held[unit] <= value[unit];
    end
  end

endmodule
