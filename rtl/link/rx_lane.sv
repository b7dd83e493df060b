// Receive lane

module rx_lane (
  input  logic       clk,
  input  logic       eclk,
  input  logic       iddr_reset,
  input  logic       clear,
  input  logic       serial,
  output logic       symbol_valid,
  output logic [8:0] symbol,
  output logic       code_error,
  output logic       disparity_error
);

  import line_code_pkg::*;

  // Comma symbols that give the lock, K28.1 and K28.5 at both disparities
  localparam logic [9:0] COMMA [4] = '{10'b001111_1001, 10'b110000_0110, 10'b001111_1010, 10'b110000_0101};

  // Input gearing, Q0 is the oldest bit
  logic [3:0] iddr_bits;
  logic [3:0] bits;

  IDDRX2F iddr (
    .D(serial),
    .SCLK(clk),
    .ECLK(eclk),
    .RST(iddr_reset),
    .ALIGNWD(1'b0),
    .Q0(iddr_bits[3]),
    .Q1(iddr_bits[2]),
    .Q2(iddr_bits[1]),
    .Q3(iddr_bits[0])
  );

  // Carry the captured bits through two registers, so that one can sit by the I/O cell and the other by the
  // comma search, which the placer puts well inside the die
  logic [3:0] pin_bits;

  always_ff @(posedge clk) begin
    pin_bits <= iddr_bits;
    bits <= pin_bits;
  end

  // Find a comma at every bit offset. Each cycle completes four new 10-bit
  // windows, so every offset is tested as its bits arrive and the lane locks
  // on the first comma symbol it sees, with no slip search.
  logic        locked;
  logic [8:0]  shift;
  logic [12:0] shift_next;
  logic [12:0] shift_ahead;
  logic [3:0]  comma_ahead;
  logic [1:0]  comma_offset_ahead;
  logic [3:0]  comma;
  logic [1:0]  comma_offset;

  assign shift_next = {shift, bits};

  // Search the windows of the next cycle, which the shift register and the
  // pin register already hold, and register the result, so the search and
  // the gearbox that uses it fall in different cycles. Both registers load
  // every cycle, so the registered result is exactly the search of the
  // current windows.
  assign shift_ahead = {shift_next[8:0], pin_bits};

  always_comb begin
    comma_offset_ahead = '0;
    for (int offset = 0; offset < 4; offset++) begin
      comma_ahead[offset] = 1'b0;
      for (int index = 0; index < 4; index++)
        comma_ahead[offset] |= shift_ahead[offset +: 10] == COMMA[index];
    end
    for (int offset = 0; offset < 4; offset++)
      if (comma_ahead[offset]) comma_offset_ahead = 2'(offset);
  end

  always_ff @(posedge clk) begin
    comma <= comma_ahead;
    comma_offset <= comma_offset_ahead;
  end

  // 4 to 10 gearbox. A code leaves when the bits held plus the four new ones
  // reach ten. The lock code leaves at once and the bits behind it are kept.
  logic [3:0] fill;
  logic       code_valid;
  logic       code_first;
  logic [9:0] code;
  logic       take;
  logic [1:0] offset;

  function automatic logic [9:0] window(input logic [12:0] bits_in, input logic [1:0] at);
    case (at)
      2'd0: return bits_in[9:0];
      2'd1: return bits_in[10:1];
      2'd2: return bits_in[11:2];
      default: return bits_in[12:3];
    endcase
  endfunction

  assign take = fill >= 4'd6;
  assign offset = 2'(fill - 4'd6);

  always_ff @(posedge clk) begin
    shift <= shift_next[8:0];
    code_valid <= 1'b0;
    code_first <= 1'b0;
    if (clear) begin
      fill <= '0;
      locked <= 1'b0;
    end else if (!locked) begin
      if (comma != 0) begin
        locked <= 1'b1;
        code_valid <= 1'b1;
        code_first <= 1'b1;
        code <= window(shift_next, comma_offset);
        fill <= {2'b00, comma_offset};
      end
    end else if (take) begin
      code_valid <= 1'b1;
      code <= window(shift_next, offset);
      fill <= fill - 4'd6;
    end else begin
      fill <= fill + 4'd4;
    end
  end

  // Tell a balanced code and a code with more ones than zeros apart with
  // full adders written as gates. Synthesis builds a count of ones from
  // carry chains, which is too slow for the disparity loop.
  function automatic logic [1:0] code_weight(input logic [9:0] bits_in);
    logic [2:0] sum;
    logic [2:0] carry;
    logic       total_sum;
    logic       total_carry;
    logic       last_carry;
    logic [4:0] pairs;
    logic       three;
    logic       two;

    for (int group = 0; group < 3; group++) begin
      sum[group] = bits_in[3 * group] ^ bits_in[3 * group + 1] ^ bits_in[3 * group + 2];
      carry[group] = (bits_in[3 * group] & bits_in[3 * group + 1]) | (bits_in[3 * group] & bits_in[3 * group + 2]) |
                     (bits_in[3 * group + 1] & bits_in[3 * group + 2]);
    end
    total_sum = sum[0] ^ sum[1] ^ sum[2];
    total_carry = (sum[0] & sum[1]) | (sum[0] & sum[2]) | (sum[1] & sum[2]);
    last_carry = total_sum & bits_in[9];

    // The code holds (total_sum ^ bits_in[9]) + 2 x (ones among pairs) ones
    pairs = {carry, total_carry, last_carry};
    three = 1'b0;
    two = 1'b0;
    for (int first = 0; first < 5; first++)
      for (int second = first + 1; second < 5; second++) begin
        two |= pairs[first] & pairs[second];
        for (int third = second + 1; third < 5; third++)
          three |= pairs[first] & pairs[second] & pairs[third];
      end
    return {three, two && !three && (total_sum ^ bits_in[9])};
  endfunction

  // Decode, disparity before each code
  logic       rd;
  logic       stage_valid;
  logic [9:0] stage_code;
  logic       stage_rd;

  always_ff @(posedge clk) begin
    stage_valid <= 1'b0;
    if (clear) begin
      rd <= 1'b0;
    end else if (code_valid) begin
      rd <= code_weight(code)[0] ? rd : code_weight(code)[1];
      stage_code <= code;
      stage_valid <= 1'b1;

      // Take the disparity from the comma that gives the lock, whose
      // positive form starts with two ones
      if (code_first) begin
        stage_rd <= code[9];
        rd <= !code[9];
      end else begin
        stage_rd <= rd;
      end
    end
  end

  // Decode, candidate symbol
  logic       candidate_valid;
  logic [9:0] candidate_code;
  logic       candidate_rd;
  logic [8:0] candidate_symbol;

  always_ff @(posedge clk) begin
    candidate_valid <= stage_valid && !clear;
    candidate_code <= stage_code;
    candidate_rd <= stage_rd;
    candidate_symbol <= candidate(stage_code);
  end

  // Decode, encode the candidate again at both disparities
  logic       encoded_valid;
  logic [9:0] encoded_code;
  logic [8:0] encoded_symbol;
  logic [9:0] same;
  logic [9:0] other;

  always_ff @(posedge clk) begin
    encoded_valid <= candidate_valid && !clear;
    encoded_code <= candidate_code;
    encoded_symbol <= candidate_symbol;
    same <= 10'(encode(candidate_symbol, candidate_rd) >> 1);
    other <= 10'(encode(candidate_symbol, !candidate_rd) >> 1);
  end

  // Decode, a code that is neither encoding is a code error
  always_ff @(posedge clk) begin
    symbol_valid <= encoded_valid && !clear;
    symbol <= encoded_symbol;
    code_error <= encoded_code != same && encoded_code != other;
    disparity_error <= encoded_code != same && encoded_code == other;
  end

endmodule
