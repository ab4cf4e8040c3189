`timescale 1ns/1ps

module test_models_line_code;
  import line_code_pkg::*;

  `include "test_tally.svh"

  // symbol s: 0..255 data, 256..267 the control characters
  logic [7:0] control_list [0:11];
  logic [9:0] codes [0:1][0:267];
  bit         next_rd [0:1][0:267];
  bit         plant = 0;

  function automatic logic [8:0] symbol_of(input int s);
    return s < 256 ? {1'b0, 8'(s)} : {1'b1, control_list[s - 256]};
  endfunction

  function automatic int run_length(input logic [19:0] bits, input int width);
    int longest;
    int current;
    longest = 1;
    current = 1;
    for (int i = width - 2; i >= 0; i--) begin
      current = bits[i] == bits[i + 1] ? current + 1 : 1;
      if (current > longest)
        longest = current;
    end
    return longest;
  endfunction

  function automatic bit has_comma(input logic [19:0] bits, input int offset);
    logic [6:0] window;
    window = bits[19 - offset -: 7];
    return window == 7'b0011111 || window == 7'b1100000;
  endfunction

  task automatic expect_code(input logic [7:0] data, input bit control, input bit rd,
                             input logic [9:0] expected, input string name);
    logic [10:0] result;
    result = encode_8b10b(data, control, rd);
    check(result[9:0] == expected,
          $sformatf("%s with RD%s is %b, expected %b", name, rd ? "+" : "-", result[9:0], expected));
  endtask

  initial begin
    logic [10:0] result;
    logic [15:0] crc16;
    logic [31:0] crc32;
    int disparity;
    int bad_disparity;
    int bad_run;
    int bad_comma;
    int conflicts;
    int owner [0:1023];
    logic [19:0] pair;
    bit rd;
    string digits;

    plant = $test$plusargs("plant");
    control_list[0] = 8'h1C;
    control_list[1] = 8'h3C;
    control_list[2] = 8'h5C;
    control_list[3] = 8'h7C;
    control_list[4] = 8'h9C;
    control_list[5] = 8'hBC;
    control_list[6] = 8'hDC;
    control_list[7] = 8'hFC;
    control_list[8] = 8'hF7;
    control_list[9] = 8'hFB;
    control_list[10] = 8'hFD;
    control_list[11] = 8'hFE;

    // published code points
    expect_code(8'hBC, 1, 0, 10'b0011111010, "K28.5");
    expect_code(8'hBC, 1, 1, 10'b1100000101, "K28.5");
    expect_code(8'hFB, 1, 0, 10'b1101101000, "K27.7");
    expect_code(8'hFD, 1, 0, 10'b1011101000, "K29.7");
    expect_code(8'h3C, 1, 0, 10'b0011111001, "K28.1");
    expect_code(8'hFC, 1, 0, 10'b0011111000, "K28.7");
    expect_code(8'h00, 0, 0, 10'b1001110100, "D0.0");
    expect_code(8'h00, 0, 1, 10'b0110001011, "D0.0");
    expect_code(8'hB5, 0, 0, 10'b1010101010, "D21.5");
    expect_code(8'h4A, 0, 0, 10'b0101010101, "D10.2");
    expect_code(8'hFF, 0, 0, 10'b1010110001, "D31.7");
    expect_code(8'hF1, 0, 0, 10'b1000110111, "D17.7");
    expect_code(8'hEB, 0, 1, 10'b1101001000, "D11.7");
    expect_code(8'h07, 0, 0, 10'b1110001011, "D7.0");
    expect_code(8'h07, 0, 1, 10'b0001110100, "D7.0");

    // every symbol in both columns
    bad_disparity = 0;
    for (int r = 0; r < 2; r++)
      for (int s = 0; s < 268; s++) begin
        logic [8:0] symbol;
        symbol = symbol_of(s);
        result = encode_8b10b(symbol[7:0], symbol[8], r[0]);
        codes[r][s] = result[9:0];
        next_rd[r][s] = result[10];
        if (plant && s == 3)
          codes[r][s] = codes[r][s] ^ 10'b0000010000;
        disparity = 2 * $countones(codes[r][s]) - 10;
        if (!(disparity == 0 && next_rd[r][s] == r[0]) &&
            !(disparity == 2 && r == 0 && next_rd[r][s] == 1) &&
            !(disparity == -2 && r == 1 && next_rd[r][s] == 0))
          bad_disparity++;
      end
    check(bad_disparity == 0, $sformatf("%0d codes with a wrong disparity", bad_disparity));

    // a code never stands for two symbols
    conflicts = 0;
    for (int c = 0; c < 1024; c++)
      owner[c] = -1;
    for (int r = 0; r < 2; r++)
      for (int s = 0; s < 268; s++) begin
        if (owner[codes[r][s]] >= 0 && owner[codes[r][s]] != s)
          conflicts++;
        owner[codes[r][s]] = s;
      end
    check(conflicts == 0, $sformatf("%0d codes shared by two symbols", conflicts));

    // commas only in K28.1, K28.5 and K28.7
    for (int r = 0; r < 2; r++)
      for (int s = 256; s < 268; s++) begin
        pair = {codes[r][s], 10'b0};
        check(has_comma(pair, 0) == (s == 257 || s == 261 || s == 263),
              $sformatf("comma in control symbol %0d, column %0d", s - 256, r));
      end

    // runs never longer than five, and no comma in data, within a code and across two
    bad_run = 0;
    bad_comma = 0;
    for (int r = 0; r < 2; r++)
      for (int s = 0; s < 268; s++) begin
        pair = {codes[r][s], 10'b0};
        if (run_length({10'b0, codes[r][s]}, 10) > 5)
          bad_run++;
        if (s < 256)
          for (int offset = 0; offset < 4; offset++)
            if (has_comma(pair, offset))
              bad_comma++;
      end
    for (int r = 0; r < 2; r++)
      for (int s = 0; s < 268; s++) begin
        rd = next_rd[r][s];
        for (int t = 0; t < 268; t++) begin
          pair = {codes[r][s], codes[rd][t]};
          if (run_length({8'b0, pair[15:4]}, 12) > 5)
            bad_run++;
          if (s < 256 && t < 256)
            for (int offset = 4; offset < 10; offset++)
              if (has_comma(pair, offset))
                bad_comma++;
        end
      end
    check(bad_run == 0, $sformatf("%0d character pairs with a run longer than five", bad_run));
    check(bad_comma == 0, $sformatf("%0d data pairs that contain a comma", bad_comma));

    // check values of the two CRCs over the ASCII digits 1..9
    digits = "123456789";
    crc16 = 16'hFFFF;
    crc32 = 32'hFFFFFFFF;
    for (int i = 0; i < 9; i++) begin
      crc16 = crc16_ccitt_byte(crc16, digits[i]);
      crc32 = crc32_byte(crc32, digits[i]);
    end
    check(crc16 == 16'h29B1, $sformatf("CRC-16/CCITT check value %h, expected 29b1", crc16));
    check(~crc32 == 32'hCBF43926, $sformatf("CRC-32 check value %h, expected cbf43926", ~crc32));

    finish("test_models_line_code");
  end
endmodule
