module track_windows #(
  parameter int    QUADRANT = 0,
  parameter string TABLE_DIR = "rtl/core/tables",
  parameter bit    HALF_ROW = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [7:0]        margin,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [31:0]       in_tag,
  input  logic [4:0]        in_count,
  input  logic [4:0]        in_found,
  input  logic              in_overflow,
  input  logic [15:0][12:0] in_peaks,

  output logic              out_valid,
  input  logic              out_release,
  output logic [31:0]       out_tag,
  output logic [4:0]        out_count,
  output logic [4:0]        out_found,
  output logic              out_overflow,
  output logic [15:0][12:0] out_peaks,

  input  logic [5:0]        window_row,
  input  logic [3:0][5:0]   window_row_copy,
  input  logic              window_upper,
  output logic [(HALF_ROW ? 8 : 16) - 1:0][13:0] window_centers,
  output logic [8:0]        window_half,
  output logic [15:0]       window_mask
);

  localparam int ROWS = 38;

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    WALK,
    READY
  } state_t;

  // peak list waiting for the store
  logic              pending_valid;
  logic [31:0]       pending_tag;
  logic [4:0]        pending_count;
  logic [4:0]        pending_found;
  logic              pending_overflow;
  logic [15:0][12:0] pending_peaks;

  state_t     state;
  logic       take;
  logic [1:0] preamble;
  logic [3:0] peak;
  logic [5:0] row;
  logic       last_row;
  logic       last_peak;
  logic [3:0] last_index;

  assign in_ready = !pending_valid && !rst;
  assign take = state == IDLE && pending_valid;
  assign last_row = row == 6'(ROWS - 1);
  assign last_peak = peak == last_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      pending_valid <= 1'b0;
    else if (in_valid && in_ready)
      pending_valid <= 1'b1;
    else if (take)
      pending_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      pending_tag <= in_tag;
      pending_count <= in_count;
      pending_found <= in_found;
      pending_overflow <= in_overflow;
      pending_peaks <= in_peaks;
    end
    if (take) begin
      last_index <= 4'(pending_count - 5'd1);
      out_tag <= pending_tag;
      out_count <= pending_count;
      out_found <= pending_found;
      out_overflow <= pending_overflow;
      out_peaks <= pending_peaks;
    end
  end

  // one window per peak and row, the last one leaves the pipeline two cycles later
  logic [1:0] drain;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      preamble <= '0;
      peak <= '0;
      row <= '0;
      drain <= '0;
    end else begin
      if (drain != 2'd0)
        drain <= drain - 2'd1;

      case (state)
        IDLE:
          if (take) begin
            state <= pending_count == 5'd0 ? READY : PREAMBLE;
            preamble <= '0;
            peak <= '0;
            row <= '0;
          end
        PREAMBLE: begin
          preamble <= preamble + 2'd1;
          if (preamble == 2'd3)
            state <= WALK;
        end
        WALK: begin
          row <= last_row ? '0 : row + 6'd1;
          if (last_row) begin
            peak <= peak + 4'd1;
            if (last_peak) begin
              state <= READY;
              drain <= 2'd3;
            end
          end
        end
        READY:
          if (out_release)
            state <= IDLE;
      endcase
    end
  end

  assign out_valid = state == READY && drain == 2'd0;

  // table reads two rows ahead of use, start and step of the next peak at rows 34 and 35
  logic [3:0]  fetch_peak;
  logic [2:0]  fetch_word;
  logic [12:0] fetch_entry;
  logic [5:0]  fetch_angle;
  logic [5:0]  fetch_curvature;
  logic        load_start;
  logic        load_step;

  // the peak read ahead is held in a register, it moves to the next peak after row 33
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      fetch_peak <= '0;
    else if (take)
      fetch_peak <= '0;
    else if (state == WALK && row == 6'd33)
      fetch_peak <= peak + 4'd1;
  end

  always_comb begin
    fetch_word = 3'd0;
    if (state == PREAMBLE) begin
      fetch_word = preamble == 2'd0 ? 3'd0 : 3'd1;
    end else if (row[5] && (row[2] || row[1])) begin
      fetch_word = row == 6'd34 ? 3'd0 : 3'd1;
    end else begin
      case (row)
        6'd0:    fetch_word = 3'd2;
        6'd6:    fetch_word = 3'd3;
        6'd12:   fetch_word = 3'd4;
        6'd18:   fetch_word = 3'd5;
        6'd24:   fetch_word = 3'd6;
        default: fetch_word = 3'd7;
      endcase
    end
  end

  assign fetch_entry = out_peaks[fetch_peak];
  assign fetch_angle = fetch_entry[12:7];
  assign fetch_curvature = fetch_entry[6] ? fetch_entry[5:0] : ~fetch_entry[5:0];

  assign load_start = (state == PREAMBLE && preamble == 2'd2) || (state == WALK && row == 6'd36);
  assign load_step = (state == PREAMBLE && preamble == 2'd3) || (state == WALK && row == 6'd37);

  logic [17:0] angle_data;
  logic [17:0] curvature_data;
  logic [5:0]  walk_table_row;
  logic [10:0] walk_offset;
  logic [6:0]  read_half;

  window_rom #(
    .QUADRANT  (QUADRANT),
    .TABLE_DIR (TABLE_DIR)
  ) rom (
    .clk               (clk),
    .angle_address     ({1'b0, fetch_angle, fetch_word}),
    .angle_data        (angle_data),
    .curvature_address ({1'b1, fetch_curvature, fetch_word}),
    .curvature_data    (curvature_data),
    .walk_row          (walk_table_row),
    .walk_offset       (walk_offset),
    .read_row          (window_row),
    .read_half         (read_half)
  );

  logic signed [13:0] angle_term;
  logic signed [13:0] curvature_term;

  window_walk angle_walk (
    .clk        (clk),
    .load_start (load_start),
    .load_step  (load_step),
    .row        (row),
    .rom_data   (angle_data),
    .value      (angle_term)
  );

  window_walk curvature_walk (
    .clk        (clk),
    .load_start (load_start),
    .load_step  (load_step),
    .row        (row),
    .rom_data   (curvature_data),
    .value      (curvature_term)
  );

  // centre of the window, saturated to 14 bits
  logic       term_valid;
  logic [5:0] term_row;
  logic [3:0] term_slot;
  logic       term_negative;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      term_valid <= 1'b0;
    else
      term_valid <= state == WALK;
  end

  always_ff @(posedge clk) begin
    term_row <= row;
    term_slot <= peak;
    term_negative <= !out_peaks[peak][6];
  end

  assign walk_table_row = term_row;

  logic signed [15:0] center_sum;
  logic               write_enable;
  logic [15:0]        write_slots;
  logic [5:0]         write_row;
  logic [13:0]        write_center;

  assign center_sum = 16'(signed'({1'b0, walk_offset})) + 16'(angle_term) +
                      (16'(curvature_term) ^ {16{term_negative}}) + 16'(term_negative);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      write_enable <= 1'b0;
    else
      write_enable <= term_valid;
  end

  // a centre above 8,191 is more than a half width past any 12-bit pad, so the clamp keeps every decision
  always_ff @(posedge clk) begin
    write_slots <= 16'(1) << term_slot;
    write_row <= term_row;
    if (!center_sum[15] && center_sum[14:13] != 2'b00)
      write_center <= 14'h1fff;
    else
      write_center <= center_sum[13:0];
  end

  window_store #(
    .HALF_ROW (HALF_ROW)
  ) store (
    .clk           (clk),
    .rst           (rst),
    .ahead_enable  (term_valid),
    .ahead_row     (term_row),
    .ahead_upper   (term_slot[3]),
    .write_enable  (write_enable),
    .write_slots   (write_slots),
    .write_row     (write_row),
    .write_center  (write_center),
    .read_row      (window_row),
    .read_upper    (window_upper),
    .read_row_copy (window_row_copy),
    .read_centers  (window_centers)
  );

  // half width and valid windows of the row read
  logic [15:0] count_mask;
  logic        row_listed;

  // below 38, written out to keep a carry chain off a constant compare
  assign row_listed = !(window_row[5] && (window_row[4] || window_row[3] || (window_row[2] && window_row[1])));

  always_ff @(posedge clk) begin
    if (take) begin
      count_mask <= pending_count[4] ? 16'hffff : ~(16'hffff << pending_count[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    window_half <= 9'(read_half) + 9'(margin);
    window_mask <= out_valid && row_listed ? count_mask : '0;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (center_sum < -16'sd8192 && term_valid)
      $error("track_windows: centre %0d below the 14-bit range", center_sum);
  end
`endif

endmodule
