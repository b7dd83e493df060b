// 8b/10b line code

package line_code_pkg;

  // Codes are held as {a, b, c, d, e, i, f, g, h, j}, so bit 9 is sent first.
  // A running disparity of 1 means RD+.

  // 5b/6b sub-block, RD- column
  function automatic logic [5:0] six_bit(input logic [4:0] x);
    case (x)
      5'd0:  six_bit = 6'b100111;
      5'd1:  six_bit = 6'b011101;
      5'd2:  six_bit = 6'b101101;
      5'd3:  six_bit = 6'b110001;
      5'd4:  six_bit = 6'b110101;
      5'd5:  six_bit = 6'b101001;
      5'd6:  six_bit = 6'b011001;
      5'd7:  six_bit = 6'b111000;
      5'd8:  six_bit = 6'b111001;
      5'd9:  six_bit = 6'b100101;
      5'd10: six_bit = 6'b010101;
      5'd11: six_bit = 6'b110100;
      5'd12: six_bit = 6'b001101;
      5'd13: six_bit = 6'b101100;
      5'd14: six_bit = 6'b011100;
      5'd15: six_bit = 6'b010111;
      5'd16: six_bit = 6'b011011;
      5'd17: six_bit = 6'b100011;
      5'd18: six_bit = 6'b010011;
      5'd19: six_bit = 6'b110010;
      5'd20: six_bit = 6'b001011;
      5'd21: six_bit = 6'b101010;
      5'd22: six_bit = 6'b011010;
      5'd23: six_bit = 6'b111010;
      5'd24: six_bit = 6'b110011;
      5'd25: six_bit = 6'b100110;
      5'd26: six_bit = 6'b010110;
      5'd27: six_bit = 6'b110110;
      5'd28: six_bit = 6'b001110;
      5'd29: six_bit = 6'b101110;
      5'd30: six_bit = 6'b011110;
      default: six_bit = 6'b101011;
    endcase
  endfunction

  // 3b/4b sub-block, RD- column
  function automatic logic [3:0] four_bit(input logic [2:0] y, input logic alternate);
    case (y)
      3'd0: four_bit = 4'b1011;
      3'd1: four_bit = 4'b1001;
      3'd2: four_bit = 4'b0101;
      3'd3: four_bit = 4'b1100;
      3'd4: four_bit = 4'b1101;
      3'd5: four_bit = 4'b1010;
      3'd6: four_bit = 4'b0110;
      default: four_bit = alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // Control codes, RD- form
  function automatic logic [9:0] control_code(input logic [7:0] value);
    case (value)
      8'h1C: control_code = 10'b001111_0100;
      8'h3C: control_code = 10'b001111_1001;
      8'h5C: control_code = 10'b001111_0101;
      8'h7C: control_code = 10'b001111_0011;
      8'h9C: control_code = 10'b001111_0010;
      8'hBC: control_code = 10'b001111_1010;
      8'hDC: control_code = 10'b001111_0110;
      8'hFC: control_code = 10'b001111_1000;
      8'hF7: control_code = 10'b111010_1000;
      8'hFB: control_code = 10'b110110_1000;
      8'hFD: control_code = 10'b101110_1000;
      8'hFE: control_code = 10'b011110_1000;
      default: control_code = 10'b001111_1010;
    endcase
  endfunction

  function automatic logic balanced(input logic [9:0] code);
    return $countones(code) == 5;
  endfunction

  // Sub-block balance as constant tables, built at elaboration from the code
  // tables. Counting ones at run time gives carry chains 16 levels deep,
  // while a table of a few inputs maps to LUTs.
  function automatic logic [31:0] six_unbalanced_table();
    for (int x = 0; x < 32; x++) six_unbalanced_table[x] = $countones(six_bit(5'(x))) != 3;
  endfunction

  function automatic logic [15:0] four_unbalanced_table();
    for (int index = 0; index < 16; index++)
      four_unbalanced_table[index] = $countones(four_bit(3'(index), index >= 8)) != 2;
  endfunction

  localparam logic [31:0] SIX_UNBALANCED = six_unbalanced_table();
  localparam logic [15:0] FOUR_UNBALANCED = four_unbalanced_table();

  // A symbol encoded up to the running disparity. The disparity picks the
  // code in one LUT level from these fields, so a pipeline can register
  // them and keep its disparity loop short.
  typedef struct packed {
    logic [5:0] upper;
    logic       upper_flip;
    logic       upper_unbalanced;
    logic [3:0] lower_minus;
    logic [3:0] lower_plus;
    logic       lower_unbalanced;
  } code_parts_t;

  // Terms of one symbol, from which every field of code_parts_t takes at
  // most six inputs. A pipeline that registers them splits the encoder into
  // two steps of about half its depth.
  typedef struct packed {
    logic [5:0] upper;
    logic       upper_flip;
    logic       upper_unbalanced;
    logic       control;
    logic [2:0] y;
    logic       not_k28;
    logic       no_k7;
    logic       choose_plus;
    logic       choose_minus;
  } code_terms_t;

  // 4b block after a 6b block that leaves RD+
  function automatic logic [3:0] four_plus(input logic [2:0] y, input logic alternate);
    return FOUR_UNBALANCED[{1'b0, y}] || y == 3'd3 ? ~four_bit(y, alternate) : four_bit(y, alternate);
  endfunction

  // Take the terms of a symbol. An unknown control value is sent as K28.5.
  function automatic code_terms_t code_terms(input logic [8:0] symbol);
    code_terms_t terms;
    logic       control;
    logic [4:0] x;
    logic [2:0] y;
    logic       y_seven;
    logic       k28;
    control = symbol[8];
    x = symbol[4:0];
    y = symbol[7:5];
    y_seven = y == 3'd7;
    k28 = control && x == 5'd28;
    terms.control = control;
    terms.y = y;

    // Mark the control values, K28 and those with no K.x.7 form
    terms.not_k28 = control && !k28;
    terms.no_k7 = control && !(x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30);

    // Take the 6b block in its RD- form, K28 for an unknown control value
    terms.upper = control && !y_seven || y_seven && terms.no_k7 ? 6'b001111 : six_bit(x);
    terms.upper_unbalanced = control || SIX_UNBALANCED[x];
    terms.upper_flip = control || SIX_UNBALANCED[x] || x == 5'd7;

    // Mark where the 4b block follows y, and not the A7 or K.x.7 form
    terms.choose_plus = control ? k28 : !(x == 5'd11 || x == 5'd13 || x == 5'd14);
    terms.choose_minus = control ? k28 : !(x == 5'd17 || x == 5'd18 || x == 5'd20);
    return terms;
  endfunction

  // Complete the fields from the terms
  function automatic code_parts_t code_parts_of(input code_terms_t terms);
    code_parts_t parts;
    logic       y_seven;
    logic [3:0] plus_y;
    logic [3:0] plus_k7;
    logic [3:0] minus_y;
    logic [3:0] minus_k7;
    y_seven = terms.y == 3'd7;
    parts.upper = terms.upper;
    parts.upper_flip = terms.upper_flip;
    parts.upper_unbalanced = terms.upper_unbalanced;

    // Take the 4b block after RD+
    plus_y = four_plus(terms.y, terms.control);
    plus_k7 = terms.control ? four_plus(y_seven ? 3'd7 : 3'd5, 1'b1) : four_plus(terms.y, 1'b1);
    parts.lower_plus = terms.choose_plus ? plus_y : terms.no_k7 ? four_plus(3'd5, 1'b1) : plus_k7;

    // Take the 4b block after RD-, where every control form is the complement
    minus_y = terms.control ? ~four_plus(terms.y, 1'b1) : four_bit(terms.y, 1'b0);
    minus_k7 = terms.control ? ~four_plus(y_seven ? 3'd7 : 3'd5, 1'b1) : four_bit(terms.y, 1'b1);
    parts.lower_minus = terms.choose_minus ? minus_y : terms.no_k7 ? ~four_plus(3'd5, 1'b1) : minus_k7;

    // Only K28 keeps an unbalanced 4b block among the control forms
    parts.lower_unbalanced = terms.not_k28 ? y_seven && !terms.no_k7 : FOUR_UNBALANCED[{1'b0, terms.y}];
    return parts;
  endfunction

  function automatic code_parts_t code_parts(input logic [8:0] symbol);
    return code_parts_of(code_terms(symbol));
  endfunction

  // Pick the code for disparity rd, returning {code, rd after}
  function automatic logic [10:0] code_at(input code_parts_t parts, input logic rd);
    logic [5:0] upper;
    logic [3:0] lower;
    upper = rd && parts.upper_flip ? ~parts.upper : parts.upper;
    lower = rd ^ parts.upper_unbalanced ? parts.lower_plus : parts.lower_minus;
    return {upper, lower, rd ^ parts.upper_unbalanced ^ parts.lower_unbalanced};
  endfunction

  // Encode {k, byte} at running disparity rd, returning {code, rd after}
  function automatic logic [10:0] encode(input logic [8:0] symbol, input logic rd);
    return code_at(code_parts(symbol), rd);
  endfunction

  // 6b to 5b, both disparity forms
  function automatic logic [4:0] six_to_five(input logic [5:0] upper);
    case (upper)
      6'b100111, 6'b011000: six_to_five = 5'd0;
      6'b011101, 6'b100010: six_to_five = 5'd1;
      6'b101101, 6'b010010: six_to_five = 5'd2;
      6'b110001:            six_to_five = 5'd3;
      6'b110101, 6'b001010: six_to_five = 5'd4;
      6'b101001:            six_to_five = 5'd5;
      6'b011001:            six_to_five = 5'd6;
      6'b111000, 6'b000111: six_to_five = 5'd7;
      6'b111001, 6'b000110: six_to_five = 5'd8;
      6'b100101:            six_to_five = 5'd9;
      6'b010101:            six_to_five = 5'd10;
      6'b110100:            six_to_five = 5'd11;
      6'b001101:            six_to_five = 5'd12;
      6'b101100:            six_to_five = 5'd13;
      6'b011100:            six_to_five = 5'd14;
      6'b010111, 6'b101000: six_to_five = 5'd15;
      6'b011011, 6'b100100: six_to_five = 5'd16;
      6'b100011:            six_to_five = 5'd17;
      6'b010011:            six_to_five = 5'd18;
      6'b110010:            six_to_five = 5'd19;
      6'b001011:            six_to_five = 5'd20;
      6'b101010:            six_to_five = 5'd21;
      6'b011010:            six_to_five = 5'd22;
      6'b111010, 6'b000101: six_to_five = 5'd23;
      6'b110011, 6'b001100: six_to_five = 5'd24;
      6'b100110:            six_to_five = 5'd25;
      6'b010110:            six_to_five = 5'd26;
      6'b110110, 6'b001001: six_to_five = 5'd27;
      6'b001110, 6'b001111, 6'b110000: six_to_five = 5'd28;
      6'b101110, 6'b010001: six_to_five = 5'd29;
      6'b011110, 6'b100001: six_to_five = 5'd30;
      default:              six_to_five = 5'd31;
    endcase
  endfunction

  // 4b to 3b, both disparity forms
  function automatic logic [2:0] four_to_three(input logic [3:0] lower);
    case (lower)
      4'b1011, 4'b0100: four_to_three = 3'd0;
      4'b1001:          four_to_three = 3'd1;
      4'b0101:          four_to_three = 3'd2;
      4'b1100, 4'b0011: four_to_three = 3'd3;
      4'b1101, 4'b0010: four_to_three = 3'd4;
      4'b1010:          four_to_three = 3'd5;
      4'b0110:          four_to_three = 3'd6;
      default:          four_to_three = 3'd7;
    endcase
  endfunction

  // Candidate symbol of a code, valid only if the code passes the check below
  function automatic logic [8:0] candidate(input logic [9:0] code);
    logic [5:0] upper;
    logic [3:0] lower;
    logic [4:0] x;
    logic [2:0] y;
    logic       control;
    upper = code[9:4];
    lower = code[3:0];
    x = six_to_five(upper);

    // K28 in its RD+ form inverts the balanced 4b codes too
    y = four_to_three(upper == 6'b110000 ? ~lower : lower);
    control = (upper == 6'b001111 || upper == 6'b110000) ||
              ((lower == 4'b0111 || lower == 4'b1000) &&
               (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30));
    return {control, y, x};
  endfunction

  // The candidate is encoded again at both disparities, so any code that is
  // not the exact encoding of its candidate is an error.
  // Returns {code error, disparity error}.
  function automatic logic [1:0] check(input logic [9:0] code, input logic rd, input logic [8:0] symbol);
    logic [9:0] same;
    logic [9:0] other;
    same = 10'(encode(symbol, rd) >> 1);
    other = 10'(encode(symbol, !rd) >> 1);
    if (same == code) return 2'b00;
    if (other == code) return 2'b01;
    return 2'b10;
  endfunction

  // Returns {code error, disparity error, symbol}
  function automatic logic [10:0] decode(input logic [9:0] code, input logic rd);
    logic [8:0] symbol;
    symbol = candidate(code);
    return {check(code, rd, symbol), symbol};
  endfunction

  // Disparity after a code, whatever its validity
  function automatic logic disparity_after(input logic [9:0] code, input logic rd);
    if (balanced(code)) return rd;
    return $countones(code) > 5;
  endfunction

endpackage
