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

  // Carry the captured bits through three registers, so that one can sit by the I/O cell and the others by the
  // comma search, which the placer puts well inside the die
  logic [3:0] pin_bits;
  logic [3:0] early_bits;

  always_ff @(posedge clk) begin
    pin_bits <= iddr_bits;
    early_bits <= pin_bits;
    bits <= early_bits;
  end

  // Find a comma at every bit offset. Each cycle completes four new 10-bit
  // windows, so every offset is tested as its bits arrive and the lane locks
  // on the first comma symbol it sees, with no slip search.
  logic        locked;
  logic [8:0]  shift;
  logic [12:0] shift_next;
  logic [3:0]  comma;
  logic [1:0]  comma_offset;

  assign shift_next = {shift, bits};

  // Search the windows two cycles ahead, which the shift register and the
  // three bit registers already hold, in two registered steps: the six-bit
  // head and four-bit tail of each comma form first, then the offset. Every
  // register loads every cycle, so the result is exactly the search of the
  // current windows.
  localparam logic [5:0] HEAD [2] = '{COMMA[0][9:4], COMMA[1][9:4]};

  logic [12:0] windows_ahead;
  logic [1:0]  head_match [4];
  logic [1:0]  tail_match [4];
  logic [3:0]  comma_ahead;
  logic [1:0]  comma_offset_ahead;

  assign windows_ahead = {shift[0], bits, early_bits, pin_bits};

  // Match the head and tail of each form
  always_ff @(posedge clk) begin
    for (int offset = 0; offset < 4; offset++)
      for (int form = 0; form < 2; form++) begin
        head_match[offset][form] <= windows_ahead[offset + 4 +: 6] == HEAD[form];
        tail_match[offset][form] <= windows_ahead[offset +: 4] == COMMA[form][3:0] ||
                                    windows_ahead[offset +: 4] == COMMA[form + 2][3:0];
      end
  end

  // Pick the offset
  always_comb begin
    comma_offset_ahead = '0;
    for (int offset = 0; offset < 4; offset++)
      comma_ahead[offset] = |(head_match[offset] & tail_match[offset]);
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

  // Count the ones in each half of the code
  function automatic logic [2:0] ones(input logic [4:0] bits_in);
    logic [2:0] total;
    total = '0;
    for (int bit_index = 0; bit_index < 5; bit_index++) total += 3'(bits_in[bit_index]);
    return total;
  endfunction

  logic       count_valid;
  logic       count_first;
  logic [9:0] count_code;
  logic [2:0] high_ones;
  logic [2:0] low_ones;

  always_ff @(posedge clk) begin
    count_valid <= code_valid && !clear;
    count_first <= code_first;
    count_code <= code;
    high_ones <= ones(code[9:5]);
    low_ones <= ones(code[4:0]);
  end

  // Classify the code a stage ahead of the disparity update, so the update
  // is a plain load. A balanced code keeps the disparity, a code with more
  // ones leaves it positive, and the comma that gives the lock sets it from
  // its first bit, because its positive form starts with two ones.
  logic       class_valid;
  logic       class_first;
  logic [9:0] class_code;
  logic       rd_load;
  logic       rd_value;
  logic [3:0] code_ones;

  assign code_ones = 4'(high_ones) + 4'(low_ones);

  always_ff @(posedge clk) begin
    class_valid <= count_valid && !clear;
    class_first <= count_first;
    class_code <= count_code;
    rd_load <= count_valid && !clear && (count_first || code_ones != 4'd5);
    rd_value <= count_first ? !count_code[9] : code_ones > 4'd5;
  end

  // Decode, disparity before each code
  logic       rd;
  logic       stage_valid;
  logic [9:0] stage_code;
  logic       stage_rd;

  always_ff @(posedge clk) begin
    stage_valid <= class_valid && !clear;
    stage_code <= class_code;
    stage_rd <= class_first ? class_code[9] : rd;
    if (clear) rd <= 1'b0;
    else if (rd_load) rd <= rd_value;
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
