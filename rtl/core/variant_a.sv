module variant_a #(
  parameter int QUADRANT = 0
) (
  input  logic              clk,
  input  logic              rst,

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

  input  logic              win_valid,
  output logic              win_release,
  input  logic [31:0]       win_tag,
  input  logic [4:0]        win_count,
  input  logic [4:0]        win_found,
  input  logic              win_overflow,
  input  logic [15:0][12:0] win_peaks,
  output logic [5:0]        window_row,
  output logic              window_upper,
  input  logic [15:0][13:0] window_centers,
  input  logic [8:0]        window_half,
  input  logic [15:0]       window_mask,

  output logic              fragment_valid,
  input  logic              fragment_ready,
  output logic [31:0]       fragment_data,
  output logic              fragment_marker,

  input  logic [5:0]        pad_window,
  input  logic [6:0]        time_window,
  input  logic [5:0]        pick_window,
  input  logic [13:0]       time_trim,
  input  logic [13:0]       time_trim_fine,
  input  logic              forward_unassigned
);

  // the fit starts once per event, the coder ends the event
  logic fit_idle;
  logic fit_start;
  logic fit_started;
  logic coder_done;

  // gated by rst because the hit list and the window store can still offer during a core reset
  assign fit_start = !rst && event_valid && !event_marker && win_valid && fit_idle && !fit_started;
  assign event_done = coder_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      fit_started <= 1'b0;
    else if (coder_done)
      fit_started <= 1'b0;
    else if (fit_start)
      fit_started <= 1'b1;
  end

  // the window store may take the next peak list after the release, so the coder gets a copy
  logic       peaks_valid;
  logic [4:0] peaks_found;
  logic       peaks_overflow;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      peaks_valid <= 1'b0;
    else if (coder_done)
      peaks_valid <= 1'b0;
    else if (fit_start)
      peaks_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (fit_start) begin
      peaks_found <= win_found;
      peaks_overflow <= win_overflow;
    end
  end

  // the fit reads passes 1 and 2 from the hit list, the coder pass 3 and the raw clusters
  logic        fit_owns;
  logic        fit_read_valid;
  logic [10:0] fit_read_address;
  logic        coder_read_valid;
  logic [10:0] coder_read_address;

  logic              tracks_valid;
  logic              tracks_release;
  logic [4:0]        track_count;
  logic [3:0]        record_track;
  logic [82:0]       record_data;
  logic [5:0]        predict_row;
  logic              predict_half;
  logic [7:0][11:0]  predict_pad;
  logic [7:0][13:0]  predict_time;

  assign fit_owns = !fit_idle && !tracks_valid;
  assign read_valid = fit_owns ? fit_read_valid : coder_read_valid;
  assign read_address = fit_owns ? fit_read_address : coder_read_address;

  a_fit #(
    .QUADRANT (QUADRANT)
  ) fit (
    .clk            (clk),
    .rst            (rst),
    .start          (fit_start),
    .idle           (fit_idle),
    .event_first    (event_first),
    .event_count    (event_count),
    .win_count      (win_count),
    .win_overflow   (win_overflow),
    .win_peaks      (win_peaks),
    .win_release    (win_release),
    .read_valid     (fit_read_valid),
    .read_ready     (read_ready && fit_owns),
    .read_address   (fit_read_address),
    .data_valid     (data_valid && fit_owns),
    .data_word      (data_word),
    .window_row     (window_row),
    .window_upper   (window_upper),
    .window_centers (window_centers),
    .window_half    (window_half),
    .window_mask    (window_mask),
    .pad_window     (pad_window),
    .pick_window    (pick_window),
    .time_trim      (time_trim),
    .time_trim_fine (time_trim_fine),
    .tracks_valid   (tracks_valid),
    .tracks_release (tracks_release),
    .track_count    (track_count),
    .record_track   (record_track),
    .record_data    (record_data),
    .predict_row    (predict_row),
    .predict_half   (predict_half),
    .predict_pad    (predict_pad),
    .predict_time   (predict_time)
  );

  a_coder #(
    .QUADRANT (QUADRANT)
  ) coder (
    .clk                (clk),
    .rst                (rst),
    .event_valid        (event_valid),
    .event_marker       (event_marker),
    .event_header       (event_header),
    .event_trailer      (event_trailer),
    .event_first        (event_first),
    .event_count        (event_count),
    .done               (coder_done),
    .win_valid          (peaks_valid),
    .win_found          (peaks_found),
    .win_overflow       (peaks_overflow),
    .tracks_valid       (tracks_valid),
    .tracks_release     (tracks_release),
    .track_count        (track_count),
    .record_track       (record_track),
    .record_data        (record_data),
    .predict_row        (predict_row),
    .predict_half       (predict_half),
    .predict_pad        (predict_pad),
    .predict_time       (predict_time),
    .read_valid         (coder_read_valid),
    .read_ready         (read_ready && !fit_owns),
    .read_address       (coder_read_address),
    .data_valid         (data_valid && !fit_owns),
    .data_word          (data_word),
    .pad_window         (pad_window),
    .time_window        (time_window),
    .forward_unassigned (forward_unassigned),
    .fragment_valid     (fragment_valid),
    .fragment_ready     (fragment_ready),
    .fragment_data      (fragment_data),
    .fragment_marker    (fragment_marker)
  );

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (fit_start && win_tag != event_header[31:0])
      $error("variant_a: window tag %0d against event %0d", win_tag, event_header[31:0]);
  end
`endif

endmodule
