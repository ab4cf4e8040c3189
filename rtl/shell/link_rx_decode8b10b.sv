package link_rx_decode8b10b;

  // result is {data, control, code_error, disparity_next}
  function automatic logic [10:0] decode(input logic [9:0] symbol, input logic disparity);
    logic [7:0] data;
    logic       control;
    logic       code_error;
    logic       disparity_next;

    // symbol is abcdei fghj with a in bit 9; disparity 1 means positive
    logic [5:0] six;
    logic [3:0] four;
    logic [3:0] four_value;
    logic [4:0] x;
    logic [2:0] y;
    logic       six_known;
    logic       four_known;
    logic       k28;
    logic       primary7;
    logic       alternate7;
    logic       disparity_middle;
    logic       six_wrong_column;
    logic       four_wrong_column;
    logic       alternate_expected;
    logic       x_takes_control7;
    logic       seven_wrong;
    logic [2:0] six_ones;
    logic [2:0] four_ones;

    six = symbol[9:4];
    four = symbol[3:0];
    six_ones = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
    four_ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);

    // 5b/6b
    six_known = 1'b1;
    k28 = 1'b0;
    case (six)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110:            x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      6'b001111, 6'b110000: begin
        x = 5'd28;
        k28 = 1'b1;
      end
      default: begin
        x = 5'd0;
        six_known = 1'b0;
      end
    endcase

    // 3b/4b
    // K28.1, .2, .5 and .6 after 110000 carry the complement of the data code,
    // so the sub-block is inverted before the lookup
    four_value = (six == 6'b110000) ? ~four : four;

    four_known = 1'b1;
    primary7 = 1'b0;
    alternate7 = 1'b0;
    case (four_value)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      4'b1110, 4'b0001: begin
        y = 3'd7;
        primary7 = 1'b1;
      end
      4'b0111, 4'b1000: begin
        y = 3'd7;
        alternate7 = 1'b1;
      end
      default: begin
        y = 3'd0;
        four_known = 1'b0;
      end
    endcase

    // running disparity
    six_wrong_column = (six_ones > 3'd3 && disparity) || (six_ones < 3'd3 && !disparity) ||
                       (six == 6'b111000 && disparity) || (six == 6'b000111 && !disparity);
    if (six_ones > 3'd3 || six == 6'b000111)
      disparity_middle = 1'b1;
    else if (six_ones < 3'd3 || six == 6'b111000)
      disparity_middle = 1'b0;
    else
      disparity_middle = disparity;

    four_wrong_column = (four_ones > 3'd2 && disparity_middle) || (four_ones < 3'd2 && !disparity_middle) ||
                        (four == 4'b1100 && disparity_middle) || (four == 4'b0011 && !disparity_middle);
    if (four_ones > 3'd2 || four == 4'b0011)
      disparity_next = 1'b1;
    else if (four_ones < 3'd2 || four == 4'b1100)
      disparity_next = 1'b0;
    else
      disparity_next = disparity_middle;

    // x.7 choice
    // The alternate code must follow exactly the six codes that would otherwise
    // give a run of five ones or zeros, and K23/27/29/30.7 use it as well.
    alternate_expected = (!disparity_middle && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                         (disparity_middle && (x == 5'd11 || x == 5'd13 || x == 5'd14));
    x_takes_control7 = !k28 && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30);
    seven_wrong = (k28 && primary7) ||
                  (!k28 && primary7 && alternate_expected) ||
                  (!k28 && alternate7 && !alternate_expected && !x_takes_control7);

    control = k28 || (x_takes_control7 && alternate7);
    data = {y, x};
    code_error = !six_known || !four_known || six_wrong_column || four_wrong_column || seven_wrong;

    return {data, control, code_error, disparity_next};
  endfunction

  // A table entry covers both running disparities, so the lookup can start
  // before the disparity of the previous character is known. It is
  // {control, data, code_error for 1 and 0, disparity_next for 1 and 0}.
  function automatic logic [12:0] table_entry(input logic [9:0] symbol);
    logic [10:0] negative;
    logic [1:0]  positive;
    negative = decode(symbol, 1'b0);
    positive = 2'(decode(symbol, 1'b1));
    return {negative[2], negative[10:3], positive[1], negative[1], positive[0], negative[0]};
  endfunction

endpackage
