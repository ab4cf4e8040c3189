module event_builder (
  input  logic             clk_core,
  input  logic             reset,
  input  logic [19:0]      fragment_timeout,

  // quadrant pipelines, fragment words from W0 on, or a marker with bit 0 set for a relock
  input  logic [3:0]       fragment_valid,
  output logic [3:0]       fragment_ready,
  input  logic [3:0][31:0] fragment_data,
  input  logic [3:0]       fragment_marker,
  input  logic [3:0]       header_taken,
  input  logic [3:0]       marker_taken,
  input  logic [3:0]       link_busy,
  input  logic [3:0]       link_active,

  // record words to the memory domain
  output logic             record_valid,
  input  logic             record_ready,
  output logic [31:0]      record_data,
  output logic [1:0]       record_tag,
  output logic             record_late,

  output logic [31:0]      late_fragments,
  output logic [31:0]      missing_fragments
);

  localparam logic [1:0] TAG_BODY = 2'd0;
  localparam logic [1:0] TAG_START = 2'd1;
  localparam logic [1:0] TAG_END = 2'd2;

  typedef enum logic [1:0] {HEAD_EMPTY, HEAD_W0, HEAD_READY, HEAD_DISCARD} head_t;
  typedef enum logic [2:0] {SLOT_WAITING, SLOT_PRESENT, SLOT_DOWN, SLOT_TIMEOUT, SLOT_SKIPPED} slot_t;
  typedef enum logic [2:0] {STREAM_IDLE, STREAM_START, STREAM_QUADRANT, STREAM_W0, STREAM_W1,
                            STREAM_PAYLOAD, STREAM_END} stream_t;

  // serial number order, so the count may wrap
  function automatic logic at_or_after(input logic [31:0] event_number, input logic [31:0] reference);
    return $signed(event_number - reference) >= 0;
  endfunction

  localparam int QUIET_CYCLES = 16;

  // link busy from the control domain holds the timeout
  logic [3:0] held;

  sync_bit #(.WIDTH(4)) busy_sync (.clk(clk_core), .reset(reset), .d(link_busy), .q(held));

  // A word leaves the link FIFO a few cycles before the pipeline entry reports
  // its header, through the skid registers at the core boundary. Link activity
  // is therefore stretched by QUIET_CYCLES before a quadrant counts as silent.
  logic [3:0]      active_seen;
  logic [3:0][4:0] quiet_wait;

  always_ff @(posedge clk_core or posedge reset)
    if (reset) begin
      active_seen <= '0;
      quiet_wait <= '0;
    end else begin
      active_seen <= link_active;
      for (int q = 0; q < 4; q++)
        if (active_seen[q])
          quiet_wait[q] <= 5'(QUIET_CYCLES);
        else if (quiet_wait[q] != '0)
          quiet_wait[q] <= quiet_wait[q] - 1'b1;
    end

  // merge state
  logic        open;
  logic [31:0] event_number;
  logic [31:0] next_event;
  logic        have_last;
  logic        reload;
  logic        number_load;
  logic        restart;
  logic        late_since_record;
  stream_t     stream;
  logic [1:0]  quadrant;
  logic [15:0] payload_left;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] stream_w0;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] stream_length;

  // record word ahead of the output register
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic [1:0]  word_tag;

  // per quadrant
  logic [3:0]        queue_valid;
  logic [3:0]        queue_marker;
  logic [3:0][31:0]  queue_word;
  logic [3:0]        queue_pop;
  logic [3:0]        stream_pop;
  head_t             head [4];
  logic [3:0][31:0]  head_w0;
  logic [3:0][31:0]  head_w1;
  logic [3:0][15:0]  discard_left;
  slot_t             slot [4];
  logic [3:0][9:0]   markers_in_flight;
  logic [3:0][9:0]   events_in_flight;
  logic [3:0]        silent;
  logic [3:0]        down;
  logic [3:0]        candidate;
  logic [3:0][31:0]  distance;
  logic [3:0]        same_event;
  logic [3:0]        behind;
  logic [3:0]        ahead;
  logic [3:0]        compared;
  logic [3:0]        ready;
  logic [3:0][20:0]  remaining;

  // decisions of this cycle
  logic [3:0] take_w0;
  logic [3:0] take_w1;
  logic [3:0] marker_reached;
  logic [3:0] drop_late;
  logic [3:0] discard_pop;
  logic [3:0] resolve_present;
  logic [3:0] resolve_skipped;
  logic [3:0] resolve_down;
  logic [3:0] resolve_timeout;

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    // fragment queue, 512 words
    logic [9:0]  write_pointer;
    logic [9:0]  write_pointer_next;
    logic [9:0]  write_seen;
    logic [9:0]  fetch_pointer;
    logic        fetched;
    logic        fetch;
    logic        advance;
    logic [32:0] ram_word;
    logic [32:0] head_word;
    logic        head_valid;

    // level below 511, with the level at most 512
    // The pointers read as empty while the reset holds them, so ready is
    // gated by the reset itself to refuse words in that time.
    assign write_pointer_next = write_pointer + 1'b1;
    assign fragment_ready[q] = !reset && write_pointer_next != {~fetch_pointer[9], fetch_pointer[8:0]} &&
                               write_pointer != {~fetch_pointer[9], fetch_pointer[8:0]};

    // The decisions see only the head register. The RAM output holds the next
    // word, and a read is issued only when that word moves into the head, so no
    // path runs from the RAM output into the read address.
    assign advance = !head_valid || queue_pop[q];
    assign fetch = fetch_pointer != write_seen && (!fetched || advance);
    assign queue_valid[q] = head_valid;
    assign {queue_marker[q], queue_word[q]} = head_word;

    // verilator lint_off UNUSEDSIGNAL
    logic [32:0] port_a_unused;
    // verilator lint_on UNUSEDSIGNAL

    ram_dp #(.WIDTH(33), .DEPTH(512)) queue (
      .clk(clk_core),
      .enable_a(fragment_valid[q] && fragment_ready[q]), .write_a(1'b1), .address_a(write_pointer[8:0]),
      .write_data_a({fragment_marker[q], fragment_data[q]}), .read_data_a(port_a_unused),
      .enable_b(fetch), .write_b(1'b0), .address_b(fetch_pointer[8:0]),
      .write_data_b('0), .read_data_b(ram_word)
    );

    // a word can be fetched one cycle after it was written
    always_ff @(posedge clk_core or posedge reset)
      if (reset) begin
        write_pointer <= '0;
        write_seen <= '0;
        fetch_pointer <= '0;
        fetched <= 1'b0;
        head_valid <= 1'b0;
      end else begin
        if (fragment_valid[q] && fragment_ready[q])
          write_pointer <= write_pointer_next;
        write_seen <= write_pointer;
        if (fetch)
          fetch_pointer <= fetch_pointer + 1'b1;
        if (fetch)
          fetched <= 1'b1;
        else if (advance)
          fetched <= 1'b0;
        if (advance)
          head_valid <= fetched;
      end

    always_ff @(posedge clk_core)
      if (advance)
        head_word <= ram_word;

    // Silent means no frame in progress and nothing of the quadrant in its link
    // FIFO, pipeline or fragment queue. It is one cycle old, which only delays
    // the timer and a link-down decision.
    always_ff @(posedge clk_core or posedge reset)
      if (reset)
        silent[q] <= 1'b0;
      else
        silent[q] <= quiet_wait[q] == '0 && !active_seen[q] && markers_in_flight[q] == '0 &&
                     events_in_flight[q] == '0 && write_pointer == fetch_pointer && !fetched && !head_valid &&
                     head[q] == HEAD_EMPTY && !(fragment_valid[q] && fragment_ready[q]);

    // One subtraction serves all tests. While no record is open the event
    // number still holds the last one opened, also across a core reset, so a
    // head is late when it is at or before it in serial order, which excludes
    // a distance of exactly 2^31.
    assign distance[q] = head_w1[q] - event_number;

    // The tests are registered, so a head is decided one cycle after its W1
    // or the event number was loaded, and never on a stale comparison.
    always_ff @(posedge clk_core or posedge reset)
      if (reset) begin
        same_event[q] <= 1'b0;
        behind[q] <= 1'b0;
        ahead[q] <= 1'b0;
        compared[q] <= 1'b0;
      end else begin
        same_event[q] <= distance[q] == '0;
        behind[q] <= distance[q][31] && distance[q][30:0] != '0;
        ahead[q] <= !distance[q][31];
        compared[q] <= !take_w1[q] && !number_load;
      end

    assign ready[q] = head[q] == HEAD_READY && compared[q];

    // head of the queue
    always_comb begin
      take_w0[q] = head[q] == HEAD_EMPTY && queue_valid[q] && !queue_marker[q];
      take_w1[q] = head[q] == HEAD_W0 && queue_valid[q];
      marker_reached[q] = head[q] == HEAD_EMPTY && queue_valid[q] && queue_marker[q] &&
                          (!open || slot[q] == SLOT_WAITING);
      discard_pop[q] = head[q] == HEAD_DISCARD && discard_left[q] != '0 && queue_valid[q];

      drop_late[q] = 1'b0;
      resolve_present[q] = 1'b0;
      resolve_skipped[q] = 1'b0;
      resolve_down[q] = 1'b0;
      resolve_timeout[q] = 1'b0;
      if (ready[q] && !open)
        drop_late[q] = have_last && (same_event[q] || behind[q]);
      if (open && slot[q] == SLOT_WAITING) begin
        // a head still under comparison is neither taken nor timed out
        if (head[q] == HEAD_READY) begin
          if (compared[q]) begin
            if (same_event[q])
              resolve_present[q] = 1'b1;
            else if (ahead[q])
              resolve_skipped[q] = 1'b1;
            else
              drop_late[q] = 1'b1;
          end
        end else if (head[q] == HEAD_EMPTY && !queue_valid[q] && down[q] && silent[q]) begin
          resolve_down[q] = 1'b1;
        end else if (remaining[q][20]) begin
          resolve_timeout[q] = 1'b1;
        end
      end

      candidate[q] = ready[q] && !drop_late[q];
      queue_pop[q] = take_w0[q] || take_w1[q] || marker_reached[q] || discard_pop[q] || stream_pop[q];
    end

    always_ff @(posedge clk_core or posedge reset)
      if (reset) begin
        head[q] <= HEAD_EMPTY;
        head_w0[q] <= '0;
        head_w1[q] <= '0;
        discard_left[q] <= '0;
        markers_in_flight[q] <= '0;
        events_in_flight[q] <= '0;
        down[q] <= 1'b0;
      end else begin
        case (head[q])
          HEAD_EMPTY:
            if (take_w0[q]) begin
              head_w0[q] <= queue_word[q];
              head[q] <= HEAD_W0;
            end
          HEAD_W0:
            if (take_w1[q]) begin
              head_w1[q] <= queue_word[q];
              head[q] <= HEAD_READY;
            end
          HEAD_READY:
            if (drop_late[q]) begin
              discard_left[q] <= head_w0[q][15:0];
              head[q] <= HEAD_DISCARD;
            end else if (stream == STREAM_PAYLOAD && quadrant == 2'(q) && stream_pop[q] &&
                         payload_left == 16'd1 ||
                         stream == STREAM_W1 && quadrant == 2'(q) && word_ready && head_w0[q][15:0] == '0) begin
              head[q] <= HEAD_EMPTY;
            end
          HEAD_DISCARD:
            if (discard_left[q] == '0)
              head[q] <= HEAD_EMPTY;
            else if (discard_pop[q])
              discard_left[q] <= discard_left[q] - 1'b1;
          default:
            head[q] <= HEAD_EMPTY;
        endcase

        // markers and events between the pipeline entry and here, 10 bits because the fragment
        // queue alone can hold 512 markers of a link that keeps losing its lock
        markers_in_flight[q] <= markers_in_flight[q] + 10'(marker_taken[q]) -
                                10'(marker_reached[q] && markers_in_flight[q] != '0);
        events_in_flight[q] <= events_in_flight[q] + 10'(header_taken[q]) -
                               10'(take_w0[q] && events_in_flight[q] != '0);

        // a link-down marker notes the link as down, a relock marker as up
        if (marker_reached[q])
          down[q] <= !queue_word[q][0];
      end
  end

  // lowest event number among the queue heads, two cycles late
  // The choice is used only if it was made while no record was open. A head
  // that is a candidate then stays one until a record opens, because the late
  // test depends only on the last record opened.
  logic [31:0] lowest_low;
  logic [31:0] lowest_high;
  logic        found_low;
  logic        found_high;
  logic        pair_seen;

  always_ff @(posedge clk_core or posedge reset)
    if (reset) begin
      lowest_low <= '0;
      lowest_high <= '0;
      found_low <= 1'b0;
      found_high <= 1'b0;
      pair_seen <= 1'b0;
    end else begin
      lowest_low <= candidate[0] && (!candidate[1] || at_or_after(head_w1[1], head_w1[0])) ? head_w1[0] : head_w1[1];
      lowest_high <= candidate[2] && (!candidate[3] || at_or_after(head_w1[3], head_w1[2])) ? head_w1[2] : head_w1[3];
      found_low <= candidate[0] || candidate[1];
      found_high <= candidate[2] || candidate[3];
      pair_seen <= stream == STREAM_IDLE && |candidate;
    end

  logic [31:0] lowest_seen;
  logic        candidate_seen;

  always_ff @(posedge clk_core or posedge reset)
    if (reset) begin
      lowest_seen <= '0;
      candidate_seen <= 1'b0;
    end else begin
      lowest_seen <= found_low && (!found_high || at_or_after(lowest_high, lowest_low)) ? lowest_low : lowest_high;
      candidate_seen <= pair_seen && stream == STREAM_IDLE;
    end

  // record stream
  logic [3:0]  present;
  logic [15:0] flags;
  logic        closing;

  assign word_ready = !record_valid || record_ready;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      present[q] = slot[q] == SLOT_PRESENT;
      flags[4 + q] = slot[q] == SLOT_DOWN;
      flags[8 + q] = slot[q] == SLOT_TIMEOUT;
      flags[12 + q] = slot[q] == SLOT_SKIPPED;
    end
    flags[0] = 1'b0;
    flags[1] = late_since_record;
    flags[3:2] = 2'b00;
  end

  always_comb begin
    word_valid = 1'b0;
    word_data = queue_word[quadrant];
    word_tag = TAG_BODY;
    stream_pop = '0;
    case (stream)
      STREAM_START: begin
        word_valid = 1'b1;
        word_data = event_number;
        word_tag = TAG_START;
      end
      STREAM_W0: begin
        word_valid = 1'b1;
        word_data = head_w0[quadrant];
      end
      // a fragment is streamed only if its W1 equals the record's event number
      STREAM_W1: begin
        word_valid = 1'b1;
        word_data = event_number;
      end
      STREAM_PAYLOAD: begin
        word_valid = queue_valid[quadrant];
        stream_pop[quadrant] = queue_valid[quadrant] && word_ready;
      end
      STREAM_END: begin
        word_valid = 1'b1;
        word_data = {12'h000, present, flags};
        word_tag = TAG_END;
      end
      default: ;
    endcase
  end

  // output register
  // Every word passes a register before the crossing, so no decision of the
  // merge reaches the record FIFO's block RAM in the same cycle.
  always_ff @(posedge clk_core or posedge reset)
    if (reset)
      record_valid <= 1'b0;
    else if (word_ready)
      record_valid <= word_valid;

  always_ff @(posedge clk_core)
    if (word_ready) begin
      record_data <= word_data;
      record_tag <= word_tag;
      record_late <= late_since_record;
    end

  // last record whose start word the crossing took, kept through a core reset
  logic [31:0] last_opened;
  logic        opened_any;

  initial begin
    last_opened = '0;
    opened_any = 1'b0;
  end

  always_ff @(posedge clk_core)
    if (record_valid && record_ready && record_tag == TAG_START) begin
      last_opened <= record_data;
      opened_any <= 1'b1;
    end

  always_ff @(posedge clk_core)
    next_event <= event_number + 1'b1;

  assign stream_w0 = head_w0[quadrant];
  assign stream_length = stream_w0[15:0];
  assign closing = stream == STREAM_END && word_ready;
  assign number_load = reload || stream == STREAM_IDLE && candidate_seen;

  always_ff @(posedge clk_core or posedge reset)
    if (reset) begin
      open <= 1'b0;
      event_number <= '0;
      have_last <= 1'b0;
      reload <= 1'b1;
      restart <= 1'b0;
      late_since_record <= 1'b0;
      stream <= STREAM_IDLE;
      quadrant <= '0;
      payload_left <= '0;
      for (int q = 0; q < 4; q++) begin
        slot[q] <= SLOT_WAITING;
        remaining[q] <= '0;
      end
    end else begin
      if (|drop_late)
        late_since_record <= 1'b1;

      // restart one above the last record opened before the reset
      if (reload) begin
        event_number <= last_opened;
        have_last <= opened_any;
        restart <= opened_any;
        reload <= 1'b0;
      end

      // slots
      for (int q = 0; q < 4; q++) begin
        if (resolve_present[q])
          slot[q] <= SLOT_PRESENT;
        else if (resolve_skipped[q])
          slot[q] <= SLOT_SKIPPED;
        else if (resolve_down[q])
          slot[q] <= SLOT_DOWN;
        else if (resolve_timeout[q])
          slot[q] <= SLOT_TIMEOUT;
        if (open && slot[q] == SLOT_WAITING && !held[q] && silent[q])
          remaining[q] <= remaining[q] - 1'b1;
      end

      case (stream)
        // after a core reset every event number gets a record until the heads are reached
        STREAM_IDLE:
          if (candidate_seen) begin
            open <= 1'b1;
            have_last <= 1'b1;
            event_number <= restart ? next_event : lowest_seen;
            restart <= restart && next_event != lowest_seen;
            // the timeout is loaded here, so a new value applies from the next record
            for (int q = 0; q < 4; q++) begin
              slot[q] <= SLOT_WAITING;
              remaining[q] <= {1'b0, fragment_timeout};
            end
            stream <= STREAM_START;
          end

        STREAM_START:
          if (word_ready) begin
            quadrant <= '0;
            stream <= STREAM_QUADRANT;
          end

        STREAM_QUADRANT:
          if (slot[quadrant] == SLOT_PRESENT)
            stream <= STREAM_W0;
          else if (slot[quadrant] != SLOT_WAITING) begin
            quadrant <= quadrant + 1'b1;
            if (quadrant == 2'd3)
              stream <= STREAM_END;
          end

        STREAM_W0:
          if (word_ready)
            stream <= STREAM_W1;

        STREAM_W1:
          if (word_ready) begin
            payload_left <= stream_length;
            if (stream_length == '0) begin
              quadrant <= quadrant + 1'b1;
              if (quadrant == 2'd3)
                stream <= STREAM_END;
              else
                stream <= STREAM_QUADRANT;
            end else begin
              stream <= STREAM_PAYLOAD;
            end
          end

        STREAM_PAYLOAD:
          if (stream_pop[quadrant]) begin
            payload_left <= payload_left - 1'b1;
            if (payload_left == 16'd1) begin
              quadrant <= quadrant + 1'b1;
              if (quadrant == 2'd3)
                stream <= STREAM_END;
              else
                stream <= STREAM_QUADRANT;
            end
          end

        STREAM_END:
          if (closing) begin
            open <= 1'b0;
            late_since_record <= 1'b0;
            stream <= STREAM_IDLE;
          end

        default:
          stream <= STREAM_IDLE;
      endcase
    end

  // counters outside every reset, one cycle behind the events they count
  logic [31:0] late_count;
  logic [31:0] missing_count;
  logic [2:0]  late_now;
  logic [2:0]  missing_now;

  initial begin
    late_count = '0;
    missing_count = '0;
    late_now = '0;
    missing_now = '0;
  end

  always_ff @(posedge clk_core) begin
    late_now <= 3'(drop_late[0]) + 3'(drop_late[1]) + 3'(drop_late[2]) + 3'(drop_late[3]);
    missing_now <= 3'(resolve_skipped[0] || resolve_down[0] || resolve_timeout[0]) +
                   3'(resolve_skipped[1] || resolve_down[1] || resolve_timeout[1]) +
                   3'(resolve_skipped[2] || resolve_down[2] || resolve_timeout[2]) +
                   3'(resolve_skipped[3] || resolve_down[3] || resolve_timeout[3]);
    late_count <= late_count + {29'h0, late_now};
    missing_count <= missing_count + {29'h0, missing_now};
  end

  assign late_fragments = late_count;
  assign missing_fragments = missing_count;

endmodule
