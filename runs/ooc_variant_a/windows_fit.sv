module windows_fit (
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
  output logic [31:0]       out_tag,
  output logic [4:0]        out_found,

  input  logic              start,
  output logic              idle,
  input  logic [10:0]       event_first,
  input  logic [10:0]       event_count,
  output logic              win_release,

  output logic              read_valid,
  input  logic              read_ready,
  output logic [10:0]       read_address,
  input  logic              data_valid,
  input  logic [63:0]       data_word,

  input  logic [5:0]        pad_window,
  input  logic [5:0]        pick_window,
  input  logic [13:0]       time_trim,
  input  logic [13:0]       time_trim_fine,

  output logic              tracks_valid,
  input  logic              tracks_release,
  output logic [4:0]        track_count,
  input  logic [3:0]        record_track,
  output logic [82:0]       record_data,
  input  logic [5:0]        predict_row,
  input  logic [1:0]        predict_group,
  output logic [3:0][11:0]  predict_pad,
  output logic [3:0][13:0]  predict_time
);

  // windows and fit of one variant A quadrant, wired as in the quadrant pipeline
  logic [4:0]        win_count;
  logic              win_overflow;
  logic [15:0][12:0] win_peaks;
  logic [5:0]        window_row;
  logic              window_upper;
  logic [7:0][13:0]  window_read;
  logic [8:0]        window_half;
  logic [15:0]       window_mask;

  track_windows #(
    .HALF_ROW (1'b1)
  ) windows (
    .clk,
    .rst,
    .margin,
    .in_valid,
    .in_ready,
    .in_tag,
    .in_count,
    .in_found,
    .in_overflow,
    .in_peaks,
    .out_valid,
    .out_release    (win_release),
    .out_tag,
    .out_count      (win_count),
    .out_found,
    .out_overflow   (win_overflow),
    .out_peaks      (win_peaks),
    .window_row,
    .window_row_copy ({4{window_row}}),
    .window_upper,
    .window_centers (window_read),
    .window_half,
    .window_mask
  );

  a_fit fit (
    .clk,
    .rst,
    .start,
    .idle,
    .event_first,
    .event_count,
    .win_count,
    .win_overflow,
    .win_peaks,
    .win_release,
    .read_valid,
    .read_ready,
    .read_address,
    .data_valid,
    .data_word,
    .window_row,
    .window_upper,
    .window_centers ({2{window_read}}),
    .window_half,
    .window_mask,
    .pad_window,
    .pick_window,
    .time_trim,
    .time_trim_fine,
    .tracks_valid,
    .tracks_release,
    .track_count,
    .record_track,
    .record_data,
    .predict_row,
    .predict_group,
    .predict_pad,
    .predict_time
  );

endmodule
