module windows_check (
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

  input  logic              event_valid,
  input  logic              event_marker,
  input  logic [63:0]       event_header,
  input  logic [69:0]       event_trailer,
  input  logic [10:0]       event_first,
  input  logic [10:0]       event_count,
  output logic              event_done,

  output logic              read_valid,
  input  logic              read_ready,
  output logic [10:0]       read_address,
  input  logic              data_valid,
  input  logic [63:0]       data_word,

  output logic              host_start,
  output logic [31:0]       host_event,
  input  logic [15:0][39:0] host_rects,
  input  logic [15:0]       host_generation,

  output logic              fragment_valid,
  input  logic              fragment_ready,
  output logic [31:0]       fragment_data,
  output logic              fragment_marker
);

  // track windows and check stage of one variant B quadrant, wired as in the quadrant pipeline
  logic              win_valid;
  logic              win_release;
  logic [31:0]       win_tag;
  logic [4:0]        win_count;
  logic [4:0]        win_found;
  logic              win_overflow;
  logic [15:0][12:0] win_peaks;
  logic [5:0]        window_row;
  logic [3:0][5:0]   window_row_copy;
  logic [15:0][13:0] window_centers;
  logic [8:0]        window_half;
  logic [15:0]       window_mask;

  track_windows windows (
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
    .out_valid      (win_valid),
    .out_release    (win_release),
    .out_tag        (win_tag),
    .out_count      (win_count),
    .out_found      (win_found),
    .out_overflow   (win_overflow),
    .out_peaks      (win_peaks),
    .window_row,
    .window_row_copy,
    .window_upper   (1'b0),
    .window_centers,
    .window_half,
    .window_mask
  );

  variant_b stage (
    .clk,
    .rst,
    .event_valid,
    .event_marker,
    .event_header,
    .event_trailer,
    .event_first,
    .event_count,
    .event_done,
    .read_valid,
    .read_ready,
    .read_address,
    .data_valid,
    .data_word,
    .win_valid,
    .win_release,
    .win_tag,
    .win_count,
    .win_found,
    .win_overflow,
    .win_peaks,
    .window_row,
    .window_row_copy,
    .window_centers,
    .window_half,
    .window_mask,
    .host_start,
    .host_event,
    .host_rects,
    .host_generation,
    .fragment_valid,
    .fragment_ready,
    .fragment_data,
    .fragment_marker
  );

endmodule
