module link_rx_framer #(
  parameter logic [1:0] QUADRANT = 2'd0,
  parameter int FIFO_DEPTH = 512,
  parameter int CLUSTER_LIMIT = 1024,
  localparam int COUNT_WIDTH = $clog2(CLUSTER_LIMIT) + 1
) (
  input  logic        clk,

  input  logic        link_up,
  input  logic [2:0]  loss_cause,
  input  logic        accept,
  input  logic        blocked,
  input  logic        closing,

  input  logic        pair_valid,
  input  logic        pair_idle,
  input  logic        pair_start,
  input  logic        pair_end,
  input  logic        pair_word,
  input  logic        pair_error,
  input  logic [15:0] pair_data,

  input  logic [$clog2(FIFO_DEPTH):0] fifo_level,
  output logic        fifo_write,
  output logic [71:0] fifo_data,

  output logic        inside_frame,
  output logic        frame_in_progress,
  output logic [COUNT_WIDTH+19:0] summary,
  output logic        crc_error,
  output logic        cluster_dropped,
  output logic        frame_written
);

  localparam int LEVEL_WIDTH = $clog2(FIFO_DEPTH) + 1;

  // A header or cluster is written only while four places are free. One
  // covers the level being a cycle old, two keep room for the trailer and a
  // link-down marker behind it.
  localparam logic [LEVEL_WIDTH-1:0] ROOM_LEVEL = LEVEL_WIDTH'(FIFO_DEPTH - 4);
  localparam logic [LEVEL_WIDTH-1:0] MARKER_LEVEL = LEVEL_WIDTH'(FIFO_DEPTH - 2);

  // 64 word times without data close a frame
  localparam int QUIET_LIMIT = 256;

  typedef enum logic [2:0] {
    WRITE_NONE,
    WRITE_HEADER,
    WRITE_CLUSTER,
    WRITE_TRAILER,
    WRITE_MARKER,
    WRITE_RELOCK
  } write_kind_t;

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    return value;
  endfunction

  logic [7:0] byte_early;
  logic [7:0] byte_late;

  // lane 0 carries the earlier byte of the word
  assign byte_early = pair_data[7:0];
  assign byte_late = pair_data[15:8];

  // frame state
  // No reset here. The framer starts from its configuration values and
  // follows link down and a blocked FIFO on its own, so it can still close a
  // frame while the link reset is asserted and count during a core reset.
  logic                   start_seen;
  logic                   frame_active;
  logic                   frame_open;
  logic                   discard;
  logic                   missing_start;
  logic [1:0]             pair_count;
  logic                   write_pending;
  logic                   stale_cluster;
  logic [47:0]            word;
  logic                   header_done;
  logic                   header_waiting;
  logic                   held_valid;
  logic [63:0]            held;
  logic [15:0]            crc;
  logic [COUNT_WIDTH-1:0] kept;
  logic                   kept_full;
  logic [15:0]            dropped;
  logic [15:0]            arrived;
  logic                   code_seen;
  logic                   cut;
  logic                   full_drop;
  logic                   link_reported_up;
  logic                   link_open;
  logic                   fresh;
  logic                   room;
  logic                   marker_room;
  logic [$clog2(QUIET_LIMIT)-1:0] quiet_time;
  logic [1:0]             stray_pairs;
  logic                   stray_held;

  initial begin
    start_seen = 1'b0;
    frame_active = 1'b0;
    frame_open = 1'b0;
    discard = 1'b0;
    missing_start = 1'b0;
    pair_count = '0;
    word = '0;
    header_done = 1'b0;
    header_waiting = 1'b0;
    held_valid = 1'b0;
    held = '0;
    crc = 16'hFFFF;
    kept = '0;
    dropped = '0;
    arrived = '0;
    code_seen = 1'b0;
    cut = 1'b0;
    full_drop = 1'b0;
    link_reported_up = 1'b1;
    fresh = 1'b1;
    room = 1'b0;
    marker_room = 1'b0;
    write_pending = 1'b0;
    quiet_time = '0;
    stray_pairs = '0;
    stray_held = 1'b0;
    crc_error = 1'b0;
    cluster_dropped = 1'b0;
    frame_written = 1'b0;
  end

  logic [63:0]            word_next;
  logic                   take_data;
  logic                   opening;
  logic                   word_done;
  logic                   cluster_done;
  logic                   held_lost;
  logic                   stalled;
  logic                   stray;
  logic                   stray_dropped;
  logic                   header_good;
  logic                   format_bad;
  logic                   mismatch;
  logic [15:0]            dropped_next;

  // write selection
  write_kind_t            write_kind;
  logic [5:0]             trailer_flags;
  logic [15:0]            trailer_dropped;
  logic                   trailer_copies_front_end;

  // After a relock no frame is taken until the relock marker is written, so the
  // marker always reaches the merge ahead of the first fragment.
  assign link_open = link_up && link_reported_up;

  assign word_next = {word, byte_early, byte_late};
  assign take_data = link_open && pair_valid && pair_word && (frame_active || start_seen);
  assign opening = take_data && !frame_active;
  assign word_done = take_data && frame_active && pair_count == 2'd3;
  assign cluster_done = word_done && header_done && held_valid;
  assign stalled = link_open && pair_valid && frame_active && !pair_word && !pair_start && !pair_end && &quiet_time;
  assign held_lost = link_open && pair_valid && (pair_start || stalled) && frame_active && header_done && held_valid;
  assign header_good = held[63:58] == {4'd1, QUADRANT} && !code_seen;
  assign dropped_next = dropped + {15'd0, ~&dropped};
  assign format_bad = pair_count != 2'd0 || !held_valid;
  assign mismatch = held_valid && held[63:48] != arrived;

  // After a loss, a relock or a quiet close the framer takes no data before a start. Such words are
  // counted as dropped clusters, except the last one before an end, which is the trailer.
  assign stray = link_open && pair_valid && pair_word && !pair_error && !frame_active && !start_seen;
  assign stray_dropped = stray && stray_pairs == 2'd3 && stray_held;

  // A write still in the output register when the clock stops is dropped once it returns, because
  // the read side has closed the frame by then. The summary that the read side takes leaves such a
  // cluster out, so the frame reads as cut just before it, like the clusters after the stop.
  assign fifo_write = write_pending && !closing;
  assign stale_cluster = write_pending && fifo_data[71:70] == 2'b00;

  // kept never passes the limit, a power of two, so its top bit tells a full frame
  assign kept_full = kept[COUNT_WIDTH-1];

  assign inside_frame = frame_active;

  // Code errors between frames open a frame whose start was lost, and it stays open until the
  // next start or end or the quiet limit. Such a frame counts as in progress only once it has
  // written its header, or a few errors on an idle link would hold the fragment timeout.
  assign frame_in_progress = frame_active && (frame_open || !missing_start);
  assign summary = {full_drop, code_seen, cut, missing_start, dropped, kept - COUNT_WIDTH'(stale_cluster)};

  // flags are {missing header, cut, count mismatch, link loss, code error, crc error}
  always_comb begin
    write_kind = WRITE_NONE;
    trailer_flags = {missing_start, cut, 1'b0, 1'b0, code_seen, 1'b0};
    trailer_dropped = dropped;
    trailer_copies_front_end = 1'b0;

    // after a stopped clock the read side closes the frame, so nothing is written
    if (!link_up) begin
      if (closing) begin
        write_kind = WRITE_NONE;
      end else if (frame_active && frame_open) begin
        write_kind = WRITE_TRAILER;
        trailer_flags[2] = 1'b1;
      end else if (!frame_active && link_reported_up && accept && marker_room) begin
        write_kind = WRITE_MARKER;
      end
    end else if (!link_reported_up) begin
      if (!closing && accept && marker_room)
        write_kind = WRITE_RELOCK;
    end else if (pair_valid) begin
      if (pair_start) begin
        // a start inside a frame closes it as broken, and the held word is lost
        if (frame_active && frame_open) begin
          write_kind = WRITE_TRAILER;
          trailer_flags[1] = 1'b1;
          trailer_dropped = held_lost ? dropped_next : dropped;
        end
      end else if (pair_end) begin
        if (frame_active && frame_open) begin
          write_kind = WRITE_TRAILER;
          trailer_flags = {missing_start, cut, mismatch, 1'b0, code_seen | format_bad, crc != 16'h0 || format_bad};
          trailer_copies_front_end = held_valid;
        end
      end else if (stalled) begin
        // a front end that stopped inside the frame, closed as cut
        if (frame_open) begin
          write_kind = WRITE_TRAILER;
          trailer_flags[2] = 1'b1;
          trailer_dropped = held_lost ? dropped_next : dropped;
        end
      end else if (cluster_done && !discard && !kept_full && room) begin
        write_kind = WRITE_CLUSTER;
      end
    end

    // The header leaves from the held register in the cycle after its word,
    // so header and clusters share one data path. A start or end in that
    // cycle makes a frame without clusters or trailer, which is dropped, and
    // so is a frame whose header is wrong or has a code error.
    if (header_waiting && header_good && link_open && !(pair_valid && (pair_start || pair_end)) && accept && room)
      write_kind = WRITE_HEADER;
  end

  // Every candidate word is registered each cycle and only the two type
  // bits follow the write decision. The select after the register keeps the
  // write priority out of the 72 data inputs, and the words and their order
  // are those of a select before the register.
  logic [1:0]  out_type;
  logic [63:0] out_held;
  logic [69:0] out_trailer;
  logic [69:0] out_marker;

  initial begin
    out_type = 2'b11;
    out_held = '0;
    out_trailer = '0;
    out_marker = '0;
  end

  always_ff @(posedge clk) begin
    write_pending <= write_kind != WRITE_NONE;
    case (write_kind)
      WRITE_HEADER:  out_type <= 2'b01;
      WRITE_CLUSTER: out_type <= 2'b00;
      WRITE_TRAILER: out_type <= 2'b10;
      default:       out_type <= 2'b11;
    endcase

    out_held <= held;
    out_trailer <= {trailer_flags, 16'(kept), trailer_copies_front_end ? held[47:32] : 16'h0,
                    9'b0, full_drop, trailer_flags, trailer_dropped};
    if (link_up)
      out_marker <= {6'b0, 57'b0, 1'b1, 6'b0};
    else
      out_marker <= {6'b0, 59'b0, fresh, loss_cause, loss_cause == 3'b000};
  end

  always_comb
    case (out_type)
      2'b10:   fifo_data = {out_type, out_trailer};
      2'b11:   fifo_data = {out_type, out_marker};
      default: fifo_data = {out_type, 6'b0, out_held};
    endcase

  // counter increments
  always_ff @(posedge clk) begin
    crc_error <= write_kind == WRITE_TRAILER && trailer_flags[0];
    frame_written <= write_kind == WRITE_HEADER;
    cluster_dropped <= held_lost || stray_dropped || (cluster_done && (discard || kept_full || !room));
  end

  // frame tracking
  always_ff @(posedge clk) begin
    room <= !blocked && fifo_level <= ROOM_LEVEL;
    marker_room <= fifo_level <= MARKER_LEVEL;

    if (write_kind == WRITE_MARKER || (!link_up && closing)) begin
      link_reported_up <= 1'b0;
      fresh <= 1'b0;
    end
    if (write_kind == WRITE_RELOCK)
      link_reported_up <= 1'b1;
    if (link_up)
      fresh <= 1'b0;

    if (!link_open) begin
      start_seen <= 1'b0;
      frame_active <= 1'b0;
      frame_open <= 1'b0;
    end else if (pair_valid && pair_start) begin
      start_seen <= 1'b1;
      frame_active <= 1'b1;
      missing_start <= 1'b0;
    end else if (pair_valid && pair_end) begin
      frame_active <= 1'b0;
      frame_open <= 1'b0;
    end else if (stalled) begin
      start_seen <= 1'b0;
      frame_active <= 1'b0;
      frame_open <= 1'b0;
    end else if (opening) begin
      // data after an end opens a frame whose start was lost
      frame_active <= 1'b1;
      missing_start <= 1'b1;
    end else if (frame_active && pair_valid && !pair_word && !(pair_idle && pair_count == 2'd0)) begin
      // fill is allowed only on both lanes at a word boundary
      code_seen <= 1'b1;
    end

    // quiet and stray words
    if (!frame_active || take_data)
      quiet_time <= '0;
    else if (pair_valid)
      quiet_time <= quiet_time + 1'b1;

    if (!link_open || frame_active || (pair_valid && (pair_start || pair_end))) begin
      stray_pairs <= '0;
      stray_held <= 1'b0;
    end else if (stray) begin
      stray_pairs <= stray_pairs + 2'd1;
      if (stray_pairs == 2'd3)
        stray_held <= 1'b1;
    end

    // new frame
    if ((link_open && pair_valid && pair_start) || opening) begin
      frame_open <= 1'b0;
      discard <= 1'b0;
      header_done <= 1'b0;
      held_valid <= 1'b0;
      kept <= '0;
      dropped <= '0;
      arrived <= '0;
      code_seen <= 1'b0;
      cut <= 1'b0;
      full_drop <= 1'b0;
      pair_count <= '0;
      crc <= 16'hFFFF;
    end

    // data
    if (take_data) begin
      if (pair_error)
        code_seen <= 1'b1;
      crc <= crc_byte(crc_byte(frame_active ? crc : 16'hFFFF, byte_early), byte_late);
      word <= word_next[47:0];
      pair_count <= frame_active ? pair_count + 2'd1 : 2'd1;
    end

    // header decision
    header_waiting <= 1'b0;
    if (header_waiting && !(link_open && pair_valid && pair_start)) begin
      if (!header_good)
        code_seen <= 1'b1;
      if (write_kind == WRITE_HEADER)
        frame_open <= 1'b1;
      else
        discard <= 1'b1;
    end

    // word complete
    if (word_done) begin
      if (!header_done) begin
        header_done <= 1'b1;
        header_waiting <= 1'b1;
        held <= word_next;
      end else begin
        if (held_valid) begin
          arrived <= arrived + 16'd1;
          if (!discard) begin
            if (kept_full) begin
              dropped <= dropped_next;
              cut <= 1'b1;
            end else if (!room) begin
              dropped <= dropped_next;
              full_drop <= 1'b1;
            end else begin
              kept <= kept + 1'b1;
            end
          end
        end
        held <= word_next;
        held_valid <= 1'b1;
      end
    end

    // While the core is in reset the FIFO flushes and drops every write, so
    // the open frame is given up and its remaining clusters are counted.
    if (blocked) begin
      frame_open <= 1'b0;
      discard <= 1'b1;
      link_reported_up <= 1'b1;
      fresh <= 1'b1;
    end
  end

  if (CLUSTER_LIMIT != 1 << $clog2(CLUSTER_LIMIT)) begin : g_limit_check
    $error("link_rx_framer: CLUSTER_LIMIT %0d is not a power of two", CLUSTER_LIMIT);
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (kept > COUNT_WIDTH'(CLUSTER_LIMIT))
      $error("link_rx_framer: %0d clusters kept, above the limit %0d", kept, CLUSTER_LIMIT);
`endif

endmodule
