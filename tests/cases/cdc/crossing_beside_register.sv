// Direct crossing beside a register crossing

module readout_top (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        rst,
  input  logic        request,
  input  logic [15:0] address,
  input  logic [3:0]  value,
  output logic [3:0]  seen,
  output logic        answered,
  output logic [31:0] answer,
  output logic        access
);

  logic        write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;

  // legal crossing from clk_a to clk_b
  reg_crossing crossing (
    .eth_clk        (clk_a),
    .eth_rst        (rst),
    .req_valid      (request),
    .req_cancel     (1'b0),
    .req_write      (1'b0),
    .req_address    (address),
    .req_wdata      (32'd0),
    .rsp_valid      (answered),
    .rsp_status     (),
    .rsp_rdata      (answer),
    .domain_alive   (),
    .domain_in_reset(),
    .domain_clk     (clk_b),
    .domain_rst     (rst),
    .reg_valid      (access),
    .reg_write      (write),
    .reg_address    (access_address),
    .reg_wdata      (access_wdata),
    .reg_done       (access),
    .reg_status     (3'd0),
    .reg_rdata      ({access_wdata[15:0], access_address})
  );

  // A value held in clk_a and taken straight into clk_b in this file must still be refused
  logic [3:0] held;

  always_ff @(posedge clk_a) held <= value;

  always_ff @(posedge clk_b) seen <= held ^ {3'd0, write};

endmodule
