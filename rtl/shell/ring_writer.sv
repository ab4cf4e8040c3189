module ring_writer #(
  parameter logic [3:0] VARIANT_CODE = 4'd2,
  parameter int RING_LOG2 = 23,
  parameter int IDLE_FLUSH_CYCLES = 4096
) (
  input  logic                 clk_mem,
  input  logic                 reset,

  // record words from the core
  input  logic                 word_valid,
  output logic                 word_ready,
  input  logic [31:0]          word_data,
  input  logic [1:0]           word_tag,
  input  logic                 word_late,
  input  logic                 core_in_reset,

  // ring state
  input  logic [RING_LOG2:0]   read_pointer,
  output logic [RING_LOG2:0]   visible_pointer,
  input  logic [3:0]           busy_threshold,
  output logic                 ring_busy,
  output logic [15:0]          ring_fill_rows,
  output logic [31:0]          aborted_records,

  // SDRAM write port
  output logic                 write_request,
  output logic [22:0]          write_address,
  output logic [8:0]           write_count,
  input  logic                 write_accept,
  input  logic                 write_fetch,
  output logic [31:0]          write_data,
  input  logic                 write_done
);

  localparam logic [1:0] TAG_BODY = 2'd0;
  localparam logic [1:0] TAG_START = 2'd1;
  localparam logic [1:0] TAG_END = 2'd2;
  localparam logic [15:0] RECORD_SYNC = 16'heb90;
  localparam logic [3:0] RECORD_VERSION = 4'd1;
  localparam int P = RING_LOG2 + 1;

  typedef logic [RING_LOG2:0] pointer_t;

  function automatic pointer_t row_base(input pointer_t value);
    return value & ~pointer_t'(255);
  endfunction

  // ring pointers
  pointer_t fill_pointer;
  pointer_t flushed_pointer;
  pointer_t committed_pointer;
  pointer_t used;
  logic     ring_room;
  logic     commit_ahead;
  logic     fill_last_column;

  // open record
  logic        in_record;
  pointer_t    record_start;
  logic [31:0] record_event;
  logic        record_late;
  logic [1:0]  header_left;
  logic [3:0]  parsed_present;
  logic [16:0] fragment_left;
  logic [1:0]  fragment_quadrant;

  // record close
  typedef enum logic [2:0] {CLOSE_IDLE, CLOSE_WAIT, CLOSE_SDRAM, CLOSE_BUFFER, CLOSE_DONE} close_t;
  close_t      close_state;
  logic [31:0] header [3];
  logic [1:0]  patch_index;
  pointer_t    patch_pointer;
  pointer_t    record_end;


  // SDRAM jobs, one at a time
  logic       job_busy;
  logic       job_requested;
  logic       job_patch;
  pointer_t   job_pointer;
  logic [8:0] job_count;
  logic [1:0] job_first;
  logic [8:0] fetch_index;
  logic       pending_row;
  pointer_t   pending_base;
  logic [12:0] idle_count;
  logic        idle_full;
  logic        row_partial;

  assign write_request = job_requested;
  assign write_address = 23'(job_pointer[RING_LOG2-1:0]);
  assign write_count = job_count;

  // input decision
  logic        can_put;
  logic        take;
  logic        put;
  logic [31:0] put_data;
  logic        close_start;
  logic        close_abort;

  assign can_put = ring_room && !(fill_last_column && pending_row);

  // input_open is a register equal to close_state == CLOSE_IDLE &&
  // header_left == '0, so the ready, which enables the crossing's output
  // register, does not wait for the close state or the header count. A
  // header is reserved only while no record closes, so with the input closed
  // a header count left means a header word is due.
  logic input_open;

  always_comb begin
    take = 1'b0;
    put = 1'b0;
    put_data = word_data;
    close_start = 1'b0;
    close_abort = 1'b0;
    if (!input_open) begin
      put = header_left != '0 && can_put;
      put_data = '0;
    end else if (core_in_reset) begin
      if (in_record) begin
        close_start = 1'b1;
        close_abort = 1'b1;
      end else begin
        take = word_valid;
      end
    end else if (word_valid) begin
      case (word_tag)
        TAG_START:
          if (in_record) begin
            // a start without an end is closed as an abort first
            close_start = 1'b1;
            close_abort = 1'b1;
          end else begin
            take = 1'b1;
          end
        TAG_BODY: begin
          take = !in_record || can_put;
          put = in_record && can_put;
        end
        TAG_END: begin
          take = 1'b1;
          close_start = in_record;
        end
        default:
          take = 1'b1;
      endcase
    end
  end

  assign word_ready = take;

  logic start_taken;
  logic close_idle_next;

  assign start_taken = take && word_tag == TAG_START && !in_record && !core_in_reset;
  assign close_idle_next = close_state == CLOSE_IDLE ? !close_start
                                                     : !(close_state inside {CLOSE_WAIT, CLOSE_SDRAM, CLOSE_BUFFER});

  always_ff @(posedge clk_mem or posedge reset)
    if (reset)
      input_open <= 1'b1;
    else
      input_open <= close_idle_next && !start_taken && (header_left == '0 || header_left == 2'd1 && put);

  // no close can start in this cycle
  // The idle flush waits on the input registers instead of on the close
  // decision, to keep the decode off the job registers' enables. A body word
  // that waits for room does not hold it off.
  logic idle_quiet;

  assign idle_quiet = !core_in_reset && !(word_valid && word_tag != TAG_BODY);

  // row buffer, two rows
  // Writes reach the RAM one cycle after the decision, to keep the input
  // decode off the RAM pins. A flush job is accepted two cycles after its
  // row's last put at the earliest, so it never reads a word still in flight.
  logic [31:0] buffer_read;
  logic        buffer_write;
  logic [8:0]  buffer_address;
  logic [31:0] buffer_data;

  always_ff @(posedge clk_mem or posedge reset)
    if (reset)
      buffer_write <= 1'b0;
    else
      buffer_write <= put || close_state == CLOSE_BUFFER;

  always_ff @(posedge clk_mem)
    if (close_state == CLOSE_BUFFER) begin
      buffer_address <= patch_pointer[8:0];
      buffer_data <= header[patch_index];
    end else begin
      buffer_address <= fill_pointer[8:0];
      buffer_data <= put_data;
    end

  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] port_a_unused;
  // verilator lint_on UNUSEDSIGNAL

  ram_dp #(.WIDTH(32), .DEPTH(512)) row_buffer (
    .clk(clk_mem),
    .enable_a(buffer_write), .write_a(1'b1), .address_a(buffer_address),
    .write_data_a(buffer_data), .read_data_a(port_a_unused),
    .enable_b(1'b1), .write_b(1'b0), .address_b(job_pointer[8:0] + fetch_index),
    .write_data_b('0), .read_data_b(buffer_read)
  );

  // write data two cycles after the fetch
  logic       fetch_patch;
  logic [1:0] fetch_header;

  always_ff @(posedge clk_mem) begin
    fetch_patch <= job_patch;
    fetch_header <= job_first + fetch_index[1:0];
    write_data <= fetch_patch ? header[fetch_header] : buffer_read;
  end

  // record state and pointers
  logic [15:0] record_length;
  logic [3:0]  close_present;
  logic [15:0] close_flags;
  logic [1:0]  patch_words;
  logic        patch_in_sdram;

  assign record_length = 16'(fill_pointer - record_start);
  assign close_present = close_abort ? parsed_present : word_data[19:16];
  assign close_flags = close_abort ? {14'h0, record_late, 1'b1} : word_data[15:0];
  // The patch words lie behind the fill pointer and less than a ring away, so
  // rows are compared for equality only. The test and the patch job's length
  // are registered, and the fill pointer, the patch pointer and the patch
  // index stand still in CLOSE_WAIT, so both are valid from its second cycle.
  // CLOSE_BUFFER follows only while no job runs, so the flushed pointer too
  // stands still from the decision on, and its test is registered as well.
  logic patch_in_sdram_ready;
  logic patch_flushed;

  always_ff @(posedge clk_mem) begin
    patch_in_sdram <= patch_pointer[RING_LOG2:8] != fill_pointer[RING_LOG2:8];
    patch_in_sdram_ready <= close_state == CLOSE_WAIT;
    patch_flushed <= flushed_pointer[RING_LOG2:8] == patch_pointer[RING_LOG2:8] &&
                     flushed_pointer[7:0] > patch_pointer[7:0];
  end

  // a patch job stays inside its row
  always_ff @(posedge clk_mem)
    if (patch_pointer[7:0] == 8'hff)
      patch_words <= 2'd1;
    else if (patch_pointer[7:0] == 8'hfe && patch_index == 2'd0)
      patch_words <= 2'd2;
    else
      patch_words <= 2'd3 - patch_index;

  // job starts
  logic patch_job;
  logic row_job;
  logic idle_job;

  assign patch_job = close_state == CLOSE_WAIT && patch_index != 2'd3 && patch_in_sdram_ready && !job_busy &&
                     !pending_row && patch_in_sdram;
  assign row_job = !job_busy && pending_row;
  assign idle_job = !job_busy && !pending_row && close_state == CLOSE_IDLE && idle_quiet && idle_full &&
                    row_partial && commit_ahead;

  // record, header and job fields
  // These have no reset, to keep the memory reset's fan-out to the control
  // state. Each is loaded before it is read: the record fields with the start
  // word that sets in_record, the header words and the record end with the
  // close that leaves CLOSE_IDLE, the row base with pending_row and the job
  // fields with job_busy. The fragment quadrant is loaded with a fragment's
  // first word and read at its last.
  always_ff @(posedge clk_mem) begin
    if (put && fill_pointer[7:0] == 8'hff)
      pending_base <= row_base(fill_pointer);

    if (start_taken) begin
      record_start <= fill_pointer;
      record_event <= word_data;
    end

    if (put && header_left == '0 && fragment_left == '0)
      fragment_quadrant <= word_data[27:26];

    if (close_state == CLOSE_IDLE && close_start) begin
      header[0] <= {RECORD_SYNC, RECORD_VERSION, VARIANT_CODE, 4'h0, close_present};
      header[1] <= record_event;
      header[2] <= {record_length, close_flags};
      record_end <= fill_pointer;
    end

    if (patch_job) begin
      job_pointer <= patch_pointer;
      job_count <= {7'h0, patch_words};
      job_first <= patch_index;
    end else if (row_job) begin
      job_pointer <= pending_base;
      job_count <= 9'd256;
    end else if (idle_job) begin
      job_pointer <= row_base(fill_pointer);
      job_count <= {1'b0, fill_pointer[7:0]};
    end
  end

  always_ff @(posedge clk_mem or posedge reset)
    if (reset) begin
      fill_pointer <= '0;
      fill_last_column <= 1'b0;
      flushed_pointer <= '0;
      committed_pointer <= '0;
      in_record <= 1'b0;
      record_late <= 1'b0;
      header_left <= '0;
      parsed_present <= '0;
      fragment_left <= '0;
      close_state <= CLOSE_IDLE;
      patch_index <= '0;
      patch_pointer <= '0;
      job_busy <= 1'b0;
      job_requested <= 1'b0;
      job_patch <= 1'b0;
      fetch_index <= '0;
      pending_row <= 1'b0;
      idle_count <= '0;
      idle_full <= 1'b0;
      row_partial <= 1'b0;
    end else begin
      // words in
      if (put) begin
        fill_pointer <= fill_pointer + 1'b1;
        fill_last_column <= fill_pointer[7:0] == 8'hfe;
        if (fill_pointer[7:0] == 8'hff)
          pending_row <= 1'b1;
      end
      if (header_left != '0 && put)
        header_left <= header_left - 1'b1;

      if (take)
        idle_count <= '0;
      else if (idle_count != 13'(IDLE_FLUSH_CYCLES))
        idle_count <= idle_count + 1'b1;

      // registered forms of idle_count == IDLE_FLUSH_CYCLES and fill_pointer[7:0] != 8'h00
      idle_full <= !take && idle_count >= 13'(IDLE_FLUSH_CYCLES - 1);
      row_partial <= put ? fill_pointer[7:0] != 8'hff : fill_pointer[7:0] != 8'h00;

      if (start_taken) begin
        in_record <= 1'b1;
        record_late <= word_late;
        header_left <= 2'd3;
        parsed_present <= '0;
        fragment_left <= '0;
      end

      // fragment parse, for the present mask of an aborted record
      if (put && header_left == '0) begin
        record_late <= record_late | word_late;
        if (fragment_left == '0) begin
          fragment_left <= {1'b0, word_data[15:0]} + 17'd1;
        end else begin
          fragment_left <= fragment_left - 1'b1;
          if (fragment_left == 17'd1)
            parsed_present[fragment_quadrant] <= 1'b1;
        end
      end

      // record close
      case (close_state)
        CLOSE_IDLE:
          if (close_start) begin
            patch_index <= '0;
            patch_pointer <= record_start;
            close_state <= CLOSE_WAIT;
          end

        CLOSE_WAIT:
          if (patch_index == 2'd3) begin
            close_state <= CLOSE_DONE;
          end else if (patch_in_sdram_ready && !job_busy && !pending_row) begin
            if (patch_in_sdram) begin
              job_busy <= 1'b1;
              job_requested <= 1'b1;
              job_patch <= 1'b1;
              close_state <= CLOSE_SDRAM;
            end else begin
              close_state <= CLOSE_BUFFER;
            end
          end

        CLOSE_SDRAM:
          if (write_done) begin
            patch_index <= patch_index + job_count[1:0];
            patch_pointer <= patch_pointer + P'(job_count[1:0]);
            close_state <= CLOSE_WAIT;
          end

        // the next flush of this row rewrites it from column 0
        CLOSE_BUFFER: begin
          if (patch_flushed)
            flushed_pointer <= patch_pointer;
          patch_index <= patch_index + 1'b1;
          patch_pointer <= patch_pointer + 1'b1;
          close_state <= CLOSE_WAIT;
        end

        CLOSE_DONE: begin
          committed_pointer <= record_end;
          in_record <= 1'b0;
          close_state <= CLOSE_IDLE;
        end

        default:
          close_state <= CLOSE_IDLE;
      endcase

      // row flushes
      if (row_job || idle_job) begin
        job_busy <= 1'b1;
        job_requested <= 1'b1;
        job_patch <= 1'b0;
      end

      if (write_accept) begin
        job_requested <= 1'b0;
        fetch_index <= '0;
      end else if (write_fetch) begin
        fetch_index <= fetch_index + 1'b1;
      end

      if (write_done) begin
        job_busy <= 1'b0;
        if (!job_patch) begin
          flushed_pointer <= job_pointer + P'(job_count);
          if (job_count == 9'd256)
            pending_row <= 1'b0;
        end
      end
    end

  // busy, fill and the end of what the reader may read
  // The room test is two cycles late, so it keeps two words more in hand.
  // The visible end is the earlier of the two pointers as they were a cycle
  // before, compared and held in one step, so it lags by a cycle and never
  // shows a word that is neither committed nor flushed. The two pointers
  // never lie half a ring apart, so the sign of their difference alone tells
  // whether the commit is ahead.
  pointer_t flushed_lead;
  logic     commit_beyond;
  pointer_t committed_held;
  pointer_t flushed_held;

  assign flushed_lead = flushed_pointer - committed_pointer;

  always_ff @(posedge clk_mem or posedge reset)
    if (reset) begin
      used <= '0;
      ring_room <= 1'b0;
      ring_busy <= 1'b1;
      ring_fill_rows <= '0;
      commit_beyond <= 1'b0;
      committed_held <= '0;
      flushed_held <= '0;
      visible_pointer <= '0;
      commit_ahead <= 1'b0;
    end else begin
      used <= fill_pointer - read_pointer;
      ring_room <= used < pointer_t'((1 << RING_LOG2) - 256 - 2);
      commit_beyond <= flushed_lead[RING_LOG2];
      committed_held <= committed_pointer;
      flushed_held <= flushed_pointer;
      visible_pointer <= commit_beyond ? flushed_held : committed_held;
      commit_ahead <= flushed_lead[RING_LOG2] && !write_done;
      ring_busy <= used > {1'b0, busy_threshold, {(RING_LOG2 - 4){1'b0}}};
      ring_fill_rows <= 16'(used >> 8);
    end

  // counter outside every reset
  logic [31:0] aborted_count;

  initial aborted_count = '0;

  always_ff @(posedge clk_mem)
    if (close_state == CLOSE_IDLE && close_start && close_abort)
      aborted_count <= aborted_count + 1'b1;

  assign aborted_records = aborted_count;

endmodule
