module link_rx_lane #(
  parameter bit DECODE_TABLE = 1'b0
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       restart,
  input  logic [3:0] bits,
  output logic       locked,
  output logic [3:0] offset,
  output logic       char_valid,
  output logic       char_control,
  output logic [7:0] char_data,
  output logic       char_error,

  // decode table port, used with DECODE_TABLE only
  output logic [9:0] symbol_next,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0] table_entry
  // verilator lint_on UNUSEDSIGNAL
);

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam int COMMAS_TO_LOCK = 4;
  localparam int ERRORS_TO_LOSE = 4;
  localparam int ERROR_WINDOW = 256;

  typedef enum logic [1:0] {
    HUNT,
    ACQUIRE,
    LOCKED
  } lane_state_t;

  lane_state_t state;

  logic       symbol_valid;
  logic [9:0] symbol;
  logic       comma_found;
  logic       disparity;
  logic [7:0] data;
  logic       control;
  logic       code_error;
  logic       disparity_next;
  logic [1:0] comma_count;
  logic       is_comma;
  logic       bad;

  link_rx_gearbox gearbox (
    .clk, .reset, .bits,
    .hunt(state == HUNT),
    .symbol_valid, .symbol, .symbol_next, .comma_found, .offset
  );

  // The table is read at the next symbol, so its address register takes the
  // place of the symbol register and the character timing stays the same.
  if (DECODE_TABLE) begin : table_decode
    assign control = table_entry[12];
    assign data = table_entry[11:4];
    assign code_error = disparity ? table_entry[3] : table_entry[2];
    assign disparity_next = disparity ? table_entry[1] : table_entry[0];
  end else begin : logic_decode
    assign {data, control, code_error, disparity_next} = link_rx_decode8b10b::decode(symbol, disparity);
  end

  assign is_comma = control && data == K28_5 && !code_error;
  assign locked = state == LOCKED;

  // a control character outside K28.5, K27.7 and K29.7 counts as a code error
  assign bad = code_error || (control && data != K28_5 && data != K27_7 && data != K29_7);

  // error window
  // The window opens at the first error and covers it and the next
  // ERROR_WINDOW - 1 characters. The count clears when the window closes.
  logic [7:0] window_age;
  logic       window_open;
  logic [1:0] window_errors;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state <= HUNT;
      comma_count <= '0;
      disparity <= 1'b0;
      window_open <= 1'b0;
      window_age <= '0;
      window_errors <= '0;
      char_valid <= 1'b0;
      char_control <= 1'b0;
      char_data <= '0;
      char_error <= 1'b0;
    end else if (restart) begin
      state <= HUNT;
      char_valid <= 1'b0;
    end else begin
      char_valid <= 1'b0;

      if (symbol_valid) begin
        disparity <= disparity_next;
        char_control <= control;
        char_data <= data;
        char_error <= bad;

        // a comma from the search restarts acquisition at its alignment
        if (comma_found) begin
          state <= ACQUIRE;
          comma_count <= 2'd1;
          disparity <= symbol == 10'b0011111010;
          window_open <= 1'b0;
        end else begin
          case (state)
            HUNT: ;

            ACQUIRE:
              if (bad) begin
                state <= HUNT;
              end else if (is_comma) begin
                comma_count <= comma_count + 2'd1;
                if (comma_count == 2'(COMMAS_TO_LOCK - 1))
                  state <= LOCKED;
              end

            default: begin
              char_valid <= 1'b1;
              window_age <= window_age + 8'd1;
              if (window_open && window_age == 8'(ERROR_WINDOW - 1))
                window_open <= 1'b0;
              if (bad) begin
                if (!window_open) begin
                  window_open <= 1'b1;
                  window_age <= 8'd1;
                  window_errors <= 2'd1;
                end else begin
                  window_errors <= window_errors + 2'd1;
                  if (window_errors == 2'(ERRORS_TO_LOSE - 1))
                    state <= HUNT;
                end
              end
            end
          endcase
        end
      end
    end

endmodule
