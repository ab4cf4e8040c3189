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
  output logic              event_take,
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

  // the fit works on the event the hit list offers and the coder on the one before, which the
  // stage has taken, so its hit-list space stays held until the coder is done
  logic fit_idle;
  logic fit_start;
  logic fit_started;
  logic handover;

  // gated by rst because the hit list and the window store can still offer during a core reset
  assign fit_start = !rst && event_valid && !event_marker && win_valid && fit_idle && !fit_started;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      fit_started <= 1'b0;
    else if (handover)
      fit_started <= 1'b0;
    else if (fit_start)
      fit_started <= 1'b1;
  end

  // the window store may take the next peak list after the release, so the fit's event keeps a copy
  logic [4:0] peaks_found;
  logic       peaks_overflow;

  always_ff @(posedge clk) begin
    if (fit_start) begin
      peaks_found <= win_found;
      peaks_overflow <= win_overflow;
    end
  end

  // the coder's event, loaded at the handover
  logic        coder_valid;
  logic        coder_marker;
  logic [63:0] coder_header;
  logic [69:0] coder_trailer;
  logic [10:0] coder_first;
  logic [10:0] coder_count;
  logic [4:0]  coder_found;
  logic        coder_overflow;
  logic [4:0]  coder_tracks;
  logic        coder_done;
  logic        coder_table_done;
  logic        table_free;

  // track records of the finished fit, copied for the coder
  logic              tracks_valid;
  logic              tracks_release;
  logic [4:0]        track_count;
  logic [3:0]        record_track;
  logic [82:0]       record_data;
  logic              copy_active;
  logic [4:0]        copy_index;
  logic              copy_write;
  logic [3:0]        copy_address;
  logic              copy_last;
  logic              fit_finished;

  logic [82:0] record_buffer [16];
  logic [3:0]  coder_record_track;
  logic [82:0] coder_record_data;

  assign copy_last = copy_index + 5'd1 >= track_count;
  assign fit_finished = fit_started && tracks_valid && !copy_active;
  assign record_track = copy_index[3:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      copy_active <= 1'b0;
      copy_write <= 1'b0;
    end else begin
      copy_write <= copy_active;
      if (fit_finished && !coder_valid && !copy_write && track_count != 5'd0 && !peaks_overflow)
        copy_active <= 1'b1;
      else if (copy_active && copy_last)
        copy_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!copy_active)
      copy_index <= '0;
    else
      copy_index <= copy_index + 5'd1;
    copy_address <= copy_index[3:0];
    if (copy_write)
      record_buffer[copy_address] <= record_data;
    coder_record_data <= record_buffer[coder_record_track];
  end

  // an event goes to the coder once its records are copied, a marker as soon as the coder is free
  assign handover = !rst && !coder_valid &&
                    ((event_valid && event_marker && !fit_started) ||
                     (fit_finished && !copy_write && (track_count == 5'd0 || peaks_overflow)) ||
                     (copy_write && !copy_active));
  assign tracks_release = handover && !event_marker;
  assign event_take = handover;
  assign event_done = coder_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      coder_valid <= 1'b0;
      table_free <= 1'b1;
    end else begin
      if (handover)
        coder_valid <= 1'b1;
      else if (coder_done)
        coder_valid <= 1'b0;
      table_free <= !handover && (!coder_valid || coder_table_done);
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      coder_marker <= event_marker;
      coder_header <= event_header;
      coder_trailer <= event_trailer;
      coder_first <= event_first;
      coder_count <= event_count;
      coder_found <= peaks_found;
      coder_overflow <= peaks_overflow;
      coder_tracks <= track_count;
    end
  end

  // the fit and the coder take turns on the hit-list read port behind the vote stage, and every
  // read keeps its owner until its data return two cycles later
  logic        fit_read_valid;
  logic [10:0] fit_read_address;
  logic        coder_read_valid;
  logic [10:0] coder_read_address;
  logic        fit_granted;
  logic        fit_preferred;
  logic [1:0]  fit_in_flight;

  assign fit_granted = fit_read_valid && (!coder_read_valid || fit_preferred);
  assign read_valid = fit_read_valid || coder_read_valid;
  assign read_address = fit_granted ? fit_read_address : coder_read_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fit_preferred <= 1'b0;
      fit_in_flight <= '0;
    end else begin
      if (fit_read_valid && coder_read_valid && read_ready)
        fit_preferred <= !fit_granted;
      fit_in_flight <= {fit_in_flight[0], fit_granted};
    end
  end

  logic [5:0]        predict_row;
  logic [1:0]        predict_group;
  logic [3:0][11:0]  predict_pad;
  logic [3:0][13:0]  predict_time;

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
    .read_ready     (read_ready && fit_granted),
    .read_address   (fit_read_address),
    .data_valid     (data_valid && fit_in_flight[1]),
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
    .table_free     (table_free),
    .predict_row    (predict_row),
    .predict_group  (predict_group),
    .predict_pad    (predict_pad),
    .predict_time   (predict_time)
  );

  // verilator lint_off UNUSEDSIGNAL
  logic coder_release;
  // verilator lint_on UNUSEDSIGNAL

  a_coder #(
    .QUADRANT (QUADRANT)
  ) coder (
    .clk                (clk),
    .rst                (rst),
    .event_valid        (coder_valid),
    .event_marker       (coder_marker),
    .event_header       (coder_header),
    .event_trailer      (coder_trailer),
    .event_first        (coder_first),
    .event_count        (coder_count),
    .done               (coder_done),
    .win_valid          (coder_valid && !coder_marker),
    .win_found          (coder_found),
    .win_overflow       (coder_overflow),
    .tracks_valid       (coder_valid && !coder_marker),
    .tracks_release     (coder_release),
    .track_count        (coder_tracks),
    .record_track       (coder_record_track),
    .record_data        (coder_record_data),
    .table_done         (coder_table_done),
    .predict_row        (predict_row),
    .predict_group      (predict_group),
    .predict_pad        (predict_pad),
    .predict_time       (predict_time),
    .read_valid         (coder_read_valid),
    .read_ready         (read_ready && !fit_granted),
    .read_address       (coder_read_address),
    .data_valid         (data_valid && !fit_in_flight[1]),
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
