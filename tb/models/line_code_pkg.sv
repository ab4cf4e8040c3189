`timescale 1ns/1ps

package line_code_pkg;

  // codes are written abcdei fghj with a in bit 9, and bit 9 is sent first
  function automatic int ones6(input logic [5:0] value);
    ones6 = $countones(value);
  endfunction

  function automatic int ones4(input logic [3:0] value);
    ones4 = $countones(value);
  endfunction

  function automatic bit valid_control(input logic [7:0] data);
    valid_control = data[4:0] == 5'd28 ||
                    (data[7:5] == 3'd7 && (data[4:0] == 5'd23 || data[4:0] == 5'd27 ||
                                           data[4:0] == 5'd29 || data[4:0] == 5'd30));
  endfunction

  // returns {disparity after the character, code}, with disparity 1 for positive
  function automatic logic [10:0] encode_8b10b(input logic [7:0] data, input bit control,
                                               input bit disparity);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    bit rd;
    x = data[4:0];
    y = data[7:5];
    rd = disparity;

    // 5b/6b, negative column
    case (x)
      5'd0:  six = 6'b100111;
      5'd1:  six = 6'b011101;
      5'd2:  six = 6'b101101;
      5'd3:  six = 6'b110001;
      5'd4:  six = 6'b110101;
      5'd5:  six = 6'b101001;
      5'd6:  six = 6'b011001;
      5'd7:  six = 6'b111000;
      5'd8:  six = 6'b111001;
      5'd9:  six = 6'b100101;
      5'd10: six = 6'b010101;
      5'd11: six = 6'b110100;
      5'd12: six = 6'b001101;
      5'd13: six = 6'b101100;
      5'd14: six = 6'b011100;
      5'd15: six = 6'b010111;
      5'd16: six = 6'b011011;
      5'd17: six = 6'b100011;
      5'd18: six = 6'b010011;
      5'd19: six = 6'b110010;
      5'd20: six = 6'b001011;
      5'd21: six = 6'b101010;
      5'd22: six = 6'b011010;
      5'd23: six = 6'b111010;
      5'd24: six = 6'b110011;
      5'd25: six = 6'b100110;
      5'd26: six = 6'b010110;
      5'd27: six = 6'b110110;
      5'd28: six = 6'b001110;
      5'd29: six = 6'b101110;
      5'd30: six = 6'b011110;
      default: six = 6'b101011;
    endcase
    if (control && x == 5'd28)
      six = 6'b001111;
    if (rd && (ones6(six) != 3 || six == 6'b111000))
      six = ~six;
    if (ones6(six) > 3)
      rd = 1;
    else if (ones6(six) < 3)
      rd = 0;

    // 3b/4b, negative column
    case (y)
      3'd0: four = 4'b1011;
      3'd1: four = control ? 4'b0110 : 4'b1001;
      3'd2: four = control ? 4'b1010 : 4'b0101;
      3'd3: four = 4'b1100;
      3'd4: four = 4'b1101;
      3'd5: four = control ? 4'b0101 : 4'b1010;
      3'd6: four = control ? 4'b1001 : 4'b0110;
      default: four = 4'b1110;
    endcase

    // the alternate x.7 code avoids a run of five across the sub-block boundary
    if (y == 3'd7 && (control ||
                      (!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                      (rd && (x == 5'd11 || x == 5'd13 || x == 5'd14))))
      four = 4'b0111;
    if (rd && (control || ones4(four) != 2 || four == 4'b1100))
      four = ~four;
    if (ones4(four) > 2)
      rd = 1;
    else if (ones4(four) < 2)
      rd = 0;

    if (control && !valid_control(data))
      $error("encode_8b10b: K.%0d.%0d is not a control character", x, y);
    encode_8b10b = {rd, six, four};
  endfunction

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  // crc-16/ccitt, poly 0x1021, msb first, no reflection
  function automatic logic [15:0] crc16_ccitt_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    crc16_ccitt_byte = value;
  endfunction

  // ethernet fcs, reflected, start with all ones and invert at the end
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    crc32_byte = value;
  endfunction

endpackage
