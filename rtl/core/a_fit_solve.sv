module a_fit_solve #(
  parameter logic [16:0] U_CENTER = 17'd0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               time_line,
  input  logic [10:0]        count,
  input  logic signed [25:0] sum_x,
  input  logic signed [25:0] sum_y,
  input  logic [39:0]        sum_xx,
  input  logic signed [39:0] sum_xy,
  input  logic signed [17:0] fallback_slope,
  input  logic signed [17:0] fallback_offset,
  output logic               busy,
  output logic               done,
  output logic               update,
  output logic signed [17:0] slope,
  output logic signed [17:0] offset
);

  typedef enum logic [3:0] {
    IDLE,
    COUNT_XX,
    SQUARE_X,
    COUNT_XY,
    CROSS,
    CHECK,
    SLOPE,
    SLOPE_X,
    PREPARE,
    CENTER,
    OFFSET,
    FINISH
  } state_t;

  state_t state;
  logic   step_start;

  logic                line;
  logic [10:0]         n;
  logic signed [25:0]  x;
  logic signed [25:0]  y;
  logic [39:0]         xx;
  logic signed [39:0]  xy;

  // one long product at a time
  logic               product_start;
  logic signed [51:0] product_a;
  logic signed [34:0] product_b;
  logic [1:0]         product_chunks;
  logic               product_done;
  logic signed [53:0] product;

  a_fit_product multiply (
    .clk     (clk),
    .rst     (rst),
    .start   (product_start),
    .a       (product_a),
    .b       (product_b),
    .chunks  (product_chunks),
    .done    (product_done),
    .product (product)
  );

  logic               divide_start;
  logic [63:0]        dividend;
  logic [47:0]        divisor;
  logic               negative;
  logic               divide_done;
  logic signed [21:0] quotient;

  a_fit_divider divide (
    .clk      (clk),
    .rst      (rst),
    .start    (divide_start),
    .dividend (dividend),
    .divisor  (divisor),
    .negative (negative),
    .done     (divide_done),
    .quotient (quotient)
  );

  // every product and difference below is under 2^52 in magnitude
  logic signed [53:0] count_product;
  logic signed [53:0] determinant;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [53:0] numerator;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [31:0] center_numerator;
  logic signed [31:0] center_difference;
  logic signed [21:0] center;
  logic signed [17:0] slope_value;

  // a value fits when its top bits all equal its sign
  function automatic logic signed [17:0] clamp18(input logic signed [23:0] value);
    if (value[23:17] == {7{value[23]}})
      return value[17:0];
    return value[23] ? -18'sd131072 : 18'sd131071;
  endfunction

  function automatic logic signed [17:0] clamp16(input logic signed [23:0] value);
    if (value[23:15] == {9{value[23]}})
      return 18'(value[15:0]);
    return value[23] ? -18'sd32768 : 18'sd32767;
  endfunction

  always_comb begin
    product_a = '0;
    product_b = '0;
    product_chunks = 2'd3;
    case (state)
      COUNT_XX: begin
        product_a = 52'(signed'({1'b0, xx}));
        product_b = 35'(signed'({1'b0, n}));
      end
      SQUARE_X: begin
        product_a = 52'(x);
        product_b = 35'(x);
        product_chunks = 2'd2;
      end
      COUNT_XY: begin
        product_a = 52'(xy);
        product_b = 35'(signed'({1'b0, n}));
      end
      CROSS: begin
        product_a = 52'(x);
        product_b = 35'(y);
        product_chunks = 2'd2;
      end
      SLOPE_X: begin
        product_a = 52'(x);
        product_b = 35'(slope_value);
        product_chunks = 2'd2;
      end
      default: begin
        product_a = 52'(signed'(U_CENTER));
        product_b = 35'(slope_value);
        product_chunks = 2'd1;
      end
    endcase

    // a product of two chunks reads a[34:0] and one of one chunk a[17:0], so the bits above come
    // from another operand and need no select of their own
    if (state != COUNT_XX)
      product_a[51:35] = 17'(signed'(xy[39:35]));
    if (state == OFFSET)
      product_a[34:18] = 17'(signed'(x[25:18]));
  end

  assign product_start = step_start && (state == COUNT_XX || state == SQUARE_X || state == COUNT_XY ||
                                        state == CROSS || state == SLOPE_X || state == OFFSET);
  assign busy = state != IDLE;

  // a negative dividend goes in as its magnitude less one, which is its ones' complement, and the
  // divider adds the one back, so the quotient truncates toward zero; the slope's dividend is
  // numerator bits 47:0 shifted left by 16
  always_comb begin
    if (state == SLOPE) begin
      dividend = {numerator[47:0] ^ {48{numerator[53]}}, {16{numerator[53]}}};
      divisor = determinant[47:0];
      negative = numerator[53];
    end else begin
      dividend = {32'd0, center_numerator ^ {32{center_numerator[31]}}};
      divisor = line ? 48'(n) << 2 : 48'(n);
      negative = center_numerator[31];
    end
  end

  assign divide_start = step_start && (state == SLOPE || state == CENTER);

  // the time line divides 4 y - 4 (product >> 16) by 4 n, which gives its centre exactly and lets
  // both solves share one difference
  assign center_difference = 32'(y) * 4 - (32'(product >>> 14) & {30'h3fffffff, {2{!line}}});

  // the offset product is an 18-bit slope times the 17-bit center row, so 36 bits hold it
  logic signed [23:0] offset_difference;

  assign offset_difference = 24'(center) - 24'(signed'(product[35:14]));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      step_start <= 1'b0;
      done <= 1'b0;
    end else begin
      step_start <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE:
          if (start) begin
            state <= COUNT_XX;
            step_start <= 1'b1;
          end
        COUNT_XX, SQUARE_X, COUNT_XY:
          if (product_done) begin
            state <= state_t'(state + 4'd1);
            step_start <= 1'b1;
          end
        CROSS:
          if (product_done)
            state <= CHECK;
        CHECK:
          if ((n[10:2] == 9'd0 && (line ? !n[1] : n[1:0] != 2'd3)) || determinant[53] || determinant == '0) begin
            state <= FINISH;
          end else begin
            state <= SLOPE;
            step_start <= 1'b1;
          end
        SLOPE:
          if (divide_done) begin
            state <= SLOPE_X;
            step_start <= 1'b1;
          end
        SLOPE_X:
          if (product_done)
            state <= PREPARE;
        PREPARE: begin
          state <= CENTER;
          step_start <= 1'b1;
        end
        CENTER:
          if (divide_done) begin
            state <= line ? FINISH : OFFSET;
            step_start <= !line;
          end
        OFFSET:
          if (product_done)
            state <= FINISH;
        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      line <= time_line;
      n <= count;
      x <= sum_x;
      y <= sum_y;
      xx <= sum_xx;
      xy <= sum_xy;
    end

    case (state)
      COUNT_XX:
        if (product_done)
          count_product <= product;
      SQUARE_X:
        if (product_done)
          determinant <= count_product - product;
      COUNT_XY:
        if (product_done)
          count_product <= product;
      CROSS:
        if (product_done)
          numerator <= count_product - product;
      SLOPE:
        if (divide_done)
          slope_value <= clamp18(24'(quotient));
      PREPARE:
        center_numerator <= center_difference;
      CENTER:
        if (divide_done)
          center <= quotient;
      default: ;
    endcase

    // a time line of one pick is flat through it, a failed time solve keeps the old line; the fallback
    // line is not latched at the start, because the fit reads it from block RAM in the cycles after
    if (state == CHECK) begin
      if (!line) begin
        update <= 1'b1;
        slope <= fallback_slope;
        offset <= fallback_offset;
      end else if (n == 11'd1) begin
        // one pick's time is below 2^14, so it needs no clamp
        update <= 1'b1;
        slope <= '0;
        offset <= 18'(y[15:0]);
      end else begin
        update <= 1'b0;
      end
    end
    if (state == CENTER && divide_done && line) begin
      update <= 1'b1;
      slope <= slope_value;
      offset <= clamp16(24'(quotient));
    end
    if (state == OFFSET && product_done) begin
      update <= 1'b1;
      slope <= slope_value;
      offset <= clamp18(offset_difference);
    end
  end

endmodule
