// 8b/10b codec testbench

module line_code_tb;

  import line_code_pkg::*;
  import tb_line_code_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  localparam logic [7:0] CONTROLS [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC,
                                          8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};

  // Encoder counting the ones of each sub-block, which encode() must equal
  function automatic logic [10:0] counted_encode(input logic [8:0] symbol, input logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] upper;
    logic [3:0] lower;
    logic       rd_middle;
    logic       alternate;
    logic [9:0] code;
    x = symbol[4:0];
    y = symbol[7:5];
    if (symbol[8]) begin
      code = control_code(symbol[7:0]);
      if (rd) code = ~code;
    end else begin
      upper = six_bit(x);
      if (rd && ($countones(upper) != 3 || x == 5'd7)) upper = ~upper;
      rd_middle = rd ^ ($countones(upper) != 3);
      alternate = rd_middle ? (x == 5'd11 || x == 5'd13 || x == 5'd14)
                            : (x == 5'd17 || x == 5'd18 || x == 5'd20);
      lower = four_bit(y, alternate);
      if (rd_middle && ($countones(lower) != 2 || y == 3'd3)) lower = ~lower;
      code = {upper, lower};
    end
    return {code, rd ^ ($countones(code) != 5)};
  endfunction

  initial begin
    logic [10:0] encoded;
    logic [10:0] decoded;
    logic [9:0]  expected;
    logic        rd;
    logic        rd_after;
    int          clean;
    bit          corrupt;
    bit          ok;

    corrupt = $test$plusargs("corrupt");

    // Check a few published code groups
    $display("line code: published code groups");
    encoded = encode({1'b1, 8'hBC}, 1'b0);
    check(encoded[10:1] == 10'b0011111010 && encoded[0], "K28.5 RD-");
    encoded = encode({1'b1, 8'hBC}, 1'b1);
    check(encoded[10:1] == 10'b1100000101 && !encoded[0], "K28.5 RD+");
    encoded = encode({1'b1, 8'h3C}, 1'b0);
    check(encoded[10:1] == (corrupt ? 10'b0011111010 : 10'b0011111001), "K28.1 RD-");
    encoded = encode({1'b0, 8'hB5}, 1'b0);
    check(encoded[10:1] == 10'b1010101010 && !encoded[0], "D21.5");
    encoded = encode({1'b0, 8'h00}, 1'b1);
    check(encoded[10:1] == 10'b0110001011, "D0.0 RD+");
    encoded = encode({1'b0, 8'hF1}, 1'b0);
    check(encoded[10:1] == 10'b1000110111, "D17.7 RD- uses A7");
    encoded = encode({1'b0, 8'hEB}, 1'b1);
    check(encoded[10:1] == 10'b1101001000, "D11.7 RD+ uses A7");
    encoded = encode({1'b0, 8'hFF}, 1'b0);
    check(encoded[10:1] == 10'b1010110001, "D31.7 RD-");

    // Compare every symbol with the written-out tables
    $display("line code: every symbol against the testbench tables");
    for (int value = 0; value < 268; value++) begin
      logic [8:0] symbol;
      symbol = value < 256 ? {1'b0, 8'(value)} : {1'b1, CONTROLS[value - 256]};
      for (int start = 0; start < 2; start++) begin
        rd = start[0];
        rd_after = rd;
        expected = tb_encode(symbol, rd_after);
        encoded = encode(symbol, rd);
        ok = encoded[10:1] == expected && encoded[0] == rd_after;
        decoded = decode(encoded[10:1], rd);
        ok &= decoded == {2'b00, symbol};
        ok &= disparity_after(encoded[10:1], rd) == rd_after;
        if (encoded[10:1] != 10'(encode(symbol, !rd) >> 1)) begin
          decoded = decode(encoded[10:1], !rd);
          ok &= decoded[10:9] == 2'b01;
        end
        check(ok, $sformatf("symbol %03h at RD%s", symbol, rd ? "+" : "-"));
      end
    end

    // Compare every input, unknown control values too, with the counted encoder
    $display("line code: all 1024 inputs against the counted encoder");
    for (int input_value = 0; input_value < 1024; input_value++) begin
      encoded = encode(9'(input_value >> 1), input_value[0]);
      check(encoded == counted_encode(9'(input_value >> 1), input_value[0]),
            $sformatf("encode of %03h at RD%s", input_value >> 1, input_value[0] ? "+" : "-"));
    end

    // Check the split form the pipelines register, every symbol at both disparities
    $display("line code: split form of all 512 symbols against the counted encoder");
    for (int value = 0; value < 512; value++) begin
      code_parts_t parts;
      parts = code_parts(9'(value));
      for (int start = 0; start < 2; start++)
        check(code_at(parts, start[0]) == counted_encode(9'(value), start[0]),
              $sformatf("split form of %03h at RD%s", value, start ? "+" : "-"));
    end

    // Exactly one clean code per symbol and disparity
    $display("line code: all 1024 codes at both disparities");
    for (int start = 0; start < 2; start++) begin
      clean = 0;
      for (int code = 0; code < 1024; code++) begin
        decoded = decode(10'(code), start[0]);
        if (decoded[10:9] == 2'b00) clean++;
      end
      check(clean == 268, $sformatf("%0d clean codes at RD%s", clean, start ? "+" : "-"));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "line code test failed");
    $finish;
  end

endmodule
