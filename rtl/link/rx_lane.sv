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
  logic        comma_found;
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
    comma_found <= |comma_ahead;
    comma_offset <= comma_offset_ahead;
  end

  // 4 to 10 gearbox. A code leaves when the bits held plus the four new ones
  // reach ten. The lock code leaves at once and the bits behind it are kept.
  // The take flag and the offset are registered from the fill, so the code
  // mux is selected by registers alone.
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

  // Cut the code with one select and one load enable, both from registers
  logic [1:0] code_select;
  logic       code_load;

  assign code_select = locked ? offset : comma_offset;
  assign code_load = locked ? take : comma_found;

  always_ff @(posedge clk) begin
    if (code_load) code <= window(shift_next, code_select);
  end

  // After a lock or a take at most three bits are held, so no take follows at once
  always_ff @(posedge clk) begin
    shift <= shift_next[8:0];
    code_valid <= 1'b0;
    code_first <= 1'b0;
    if (clear) begin
      fill <= '0;
      take <= 1'b0;
      locked <= 1'b0;
    end else if (!locked) begin
      if (comma_found) begin
        locked <= 1'b1;
        code_valid <= 1'b1;
        code_first <= 1'b1;
        fill <= {2'b00, comma_offset};
        take <= 1'b0;
      end
    end else if (take) begin
      code_valid <= 1'b1;
      fill <= fill - 4'd6;
      take <= 1'b0;
    end else begin
      fill <= fill + 4'd4;
      take <= fill >= 4'd2;
      offset <= 2'(fill - 4'd2);
    end
  end

  // Count the ones in each half of the code, one flag per count, from a
  // table, so that synthesis builds neither an adder nor a carry chain
  function automatic logic [191:0] ones_table();
    for (int value = 0; value < 32; value++) ones_table[6 * value +: 6] = 6'b1 << $countones(5'(value));
  endfunction

  localparam logic [191:0] ONES = ones_table();

  function automatic logic [5:0] ones(input logic [4:0] bits_in);
    return ONES[6 * bits_in +: 6];
  endfunction

  logic       count_valid;
  logic       count_first;
  logic [9:0] count_code;
  logic [5:0] high_ones;
  logic [5:0] low_ones;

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
  logic       code_balanced;
  logic       code_positive;

  always_comb begin
    code_balanced = 1'b0;
    code_positive = 1'b0;
    for (int high = 0; high < 6; high++)
      for (int low = 0; low < 6; low++) begin
        if (high + low == 5) code_balanced |= high_ones[high] && low_ones[low];
        if (high + low > 5) code_positive |= high_ones[high] && low_ones[low];
      end
  end

  // Decode the candidate symbol alongside, because it needs no disparity
  logic [8:0] class_symbol;

  always_ff @(posedge clk) begin
    class_valid <= count_valid && !clear;
    class_first <= count_first;
    class_code <= count_code;
    class_symbol <= candidate(count_code);
    rd_load <= count_valid && !clear && (count_first || !code_balanced);
    rd_value <= count_first ? !count_code[9] : code_positive;
  end

  // Decode, disparity before each code, and the terms of the candidate's encoding
  logic        rd;
  logic        stage_valid;
  logic [9:0]  stage_code;
  logic [8:0]  stage_symbol;
  logic        stage_rd;
  code_terms_t stage_terms;

  always_ff @(posedge clk) begin
    stage_valid <= class_valid && !clear;
    stage_code <= class_code;
    stage_symbol <= class_symbol;
    stage_terms <= code_terms(class_symbol);
    stage_rd <= class_first ? class_code[9] : rd;
    if (clear) rd <= 1'b0;
    else if (rd_load) rd <= rd_value;
  end

  // Decode, complete the candidate's encoding up to the disparity
  logic        encoded_valid;
  logic [9:0]  encoded_code;
  logic [8:0]  encoded_symbol;
  logic        encoded_rd;
  code_parts_t encoded_parts;

  always_ff @(posedge clk) begin
    encoded_valid <= stage_valid && !clear;
    encoded_code <= stage_code;
    encoded_symbol <= stage_symbol;
    encoded_rd <= stage_rd;
    encoded_parts <= code_parts_of(stage_terms);
  end

  // Decode, a code that is neither encoding is a code error, and one that is
  // only the encoding at the other disparity is a disparity error
  logic match_minus;
  logic match_plus;

  assign match_minus = encoded_code == 10'(code_at(encoded_parts, 1'b0) >> 1);
  assign match_plus = encoded_code == 10'(code_at(encoded_parts, 1'b1) >> 1);

  always_ff @(posedge clk) begin
    symbol_valid <= encoded_valid && !clear;
    symbol <= encoded_symbol;
    code_error <= !match_minus && !match_plus;
    disparity_error <= encoded_rd ? match_minus && !match_plus : match_plus && !match_minus;
  end

endmodule
