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

  // decode entry of the next symbol
  // Both decodes are registered at symbol_next, a block RAM read or the
  // same entry in logic, so only the running disparity selects between
  // the entry's two halves in the character cycle.
  logic [12:0] entry;

  if (DECODE_TABLE) begin : table_decode
    assign entry = table_entry;
  end else begin : logic_decode
    always_ff @(posedge clk)
      entry <= link_rx_decode8b10b::table_entry(symbol_next);
  end

  assign control = entry[12];
  assign data = entry[11:4];
  assign code_error = disparity ? entry[3] : entry[2];
  assign disparity_next = disparity ? entry[1] : entry[0];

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
