module ring_reader #(
  parameter int RING_LOG2 = 23
) (
  input  logic                 clk_mem,
  input  logic                 reset,

  // ring state
  input  logic [RING_LOG2:0]   visible_pointer,
  output logic [RING_LOG2:0]   read_pointer,

  // SDRAM read port
  output logic                 read_request,
  output logic [22:0]          read_address,
  output logic [8:0]           read_count,
  input  logic                 read_accept,
  input  logic                 read_valid,
  input  logic [31:0]          read_data,
  input  logic                 read_done,

  // UDP transmitter, fields valid with the start word
  output logic                 record_valid,
  input  logic                 record_ready,
  output logic [31:0]          record_data,
  output logic                 record_start,
  output logic [31:0]          record_event,
  output logic [3:0]           record_variant,
  output logic                 record_abort,
  output logic [15:0]          record_length,

  output logic [31:0]          bad_headers
);

  localparam logic [15:0] RECORD_SYNC = 16'heb90;

  typedef logic [RING_LOG2:0] pointer_t;
  typedef enum logic [1:0] {HEADER, SEND, SKIP} state_t;
  state_t state;

  // block requests
  // The pointer arithmetic runs over three registered steps. Data only
  // grows at the visible end, and the claimed words of the FIFO grow only at
  // an accepted request, so late figures ask for less than there is room and
  // data for. A request waits three cycles after the request pointer and the
  // claim have moved.
  pointer_t   request_pointer;
  pointer_t   available;
  logic [8:0] row_room;
  logic [8:0] block;
  logic       block_full;
  logic       have_data;
  logic       outstanding;
  logic [9:0] claimed;
  logic [9:0] space;
  logic [8:0] request_block;
  logic       request_full;
  logic       request_data;
  logic       room;
  logic [1:0] settle;
  logic       fifo_idle;
  logic       skip_done;

  assign row_room = 9'd256 - {1'b0, request_pointer[7:0]};

  logic request_now;

  assign request_now = state != SKIP && settle == '0 && !outstanding && !read_request && request_data &&
                       room && (request_full || fifo_idle);

  always_ff @(posedge clk_mem or posedge reset)
    if (reset) begin
      available <= '0;
      have_data <= 1'b0;
      block_full <= 1'b0;
      block <= '0;
      space <= '0;
      request_block <= '0;
      request_full <= 1'b0;
      request_data <= 1'b0;
      room <= 1'b0;
      settle <= '1;
    end else begin
      available <= visible_pointer - request_pointer;
      have_data <= $signed(available) > 0;
      block_full <= available >= pointer_t'(row_room);
      block <= available >= pointer_t'(row_room) ? row_room : 9'(available);
      space <= 10'd512 - claimed;
      request_block <= block;
      request_full <= block_full;
      request_data <= have_data;
      room <= space >= {1'b0, block};
      if (read_accept || skip_done)
        settle <= '1;
      else if (settle != '0)
        settle <= settle - 1'b1;
    end

  always_ff @(posedge clk_mem or posedge reset)
    if (reset) begin
      request_pointer <= '0;
      read_pointer <= '0;
      outstanding <= 1'b0;
      read_request <= 1'b0;
      read_address <= '0;
      read_count <= '0;
    end else begin
      if (request_now) begin
        read_request <= 1'b1;
        read_address <= 23'(request_pointer[RING_LOG2-1:0]);
        read_count <= request_block;
      end
      if (read_accept) begin
        read_request <= 1'b0;
        outstanding <= 1'b1;
        request_pointer <= request_pointer + pointer_t'(read_count);
      end
      if (read_done) begin
        outstanding <= 1'b0;
        read_pointer <= request_pointer;
      end
      if (skip_done) begin
        request_pointer <= visible_pointer;
        read_pointer <= visible_pointer;
      end
    end

  // word FIFO, first word shown without a request
  // The parse and the output see only the head register. The RAM output holds
  // the next word and is read only when that word moves into the head, so the
  // slow block RAM output ends at a register and the pop reaches only the RAM
  // enable and the head register's clock enable.
  logic [9:0]  fifo_write;
  logic [9:0]  fifo_write_seen;
  logic [9:0]  fifo_fetch;
  logic [9:0]  fifo_read;
  logic        fetched;
  logic        fetch;
  logic        advance;
  logic        fifo_valid;
  logic        fifo_pop;
  logic        fifo_flush;
  logic [31:0] ram_word;
  logic [31:0] fifo_word;

  assign advance = !fifo_valid || fifo_pop;
  assign fetch = fifo_fetch != fifo_write_seen && (!fetched || advance);
  assign fifo_idle = fifo_write == fifo_read && !outstanding;

  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] port_a_unused;
  // verilator lint_on UNUSEDSIGNAL

  ram_dp #(.WIDTH(32), .DEPTH(512)) words (
    .clk(clk_mem),
    .enable_a(read_valid), .write_a(1'b1), .address_a(fifo_write[8:0]),
    .write_data_a(read_data), .read_data_a(port_a_unused),
    .enable_b(fetch), .write_b(1'b0), .address_b(fifo_fetch[8:0]),
    .write_data_b('0), .read_data_b(ram_word)
  );

  // words in the FIFO or on their way from the SDRAM, at most 512
  // A block's words move from the request into the level while it is read,
  // so the two are counted together and the figure never wraps. A pop is
  // counted a cycle late, which only keeps the figure on the safe side.
  logic popped;

  always_ff @(posedge clk_mem or posedge reset)
    if (reset)
      popped <= 1'b0;
    else
      popped <= fifo_pop && !fifo_flush;

  always_ff @(posedge clk_mem or posedge reset)
    if (reset)
      claimed <= '0;
    else if (fifo_flush)
      claimed <= '0;
    else
      claimed <= claimed + (read_accept ? {1'b0, read_count} : 10'd0) - {9'h000, popped};

  // a word can be fetched one cycle after it was written
  always_ff @(posedge clk_mem or posedge reset)
    if (reset) begin
      fifo_write <= '0;
      fifo_write_seen <= '0;
      fifo_fetch <= '0;
      fifo_read <= '0;
      fetched <= 1'b0;
      fifo_valid <= 1'b0;
    end else if (fifo_flush) begin
      fifo_write <= '0;
      fifo_write_seen <= '0;
      fifo_fetch <= '0;
      fifo_read <= '0;
      fetched <= 1'b0;
      fifo_valid <= 1'b0;
    end else begin
      if (read_valid)
        fifo_write <= fifo_write + 1'b1;
      fifo_write_seen <= fifo_write;
      if (fetch)
        fifo_fetch <= fifo_fetch + 1'b1;
      if (fifo_pop)
        fifo_read <= fifo_read + 1'b1;
      if (fetch)
        fetched <= 1'b1;
      else if (advance)
        fetched <= 1'b0;
      if (advance)
        fifo_valid <= fetched;
    end

  always_ff @(posedge clk_mem)
    if (advance)
      fifo_word <= ram_word;

  // record parse
  logic [1:0]  header_count;
  logic [31:0] header [3];
  logic [15:0] position;
  logic [15:0] last_position;
  logic        in_header;
  logic        header_good;

  assign header_good = header[0][31:16] == RECORD_SYNC && header[2][31:16] >= 16'd3;
  assign skip_done = state == SKIP && !outstanding && !read_request;
  assign fifo_flush = skip_done;

  assign record_valid = state == SEND && (in_header || fifo_valid);
  assign record_data = in_header ? header[position[1:0]] : fifo_word;
  assign record_start = in_header && position[1:0] == 2'd0;
  assign record_event = header[1];
  assign record_variant = header[0][11:8];
  assign record_abort = header[2][0];
  assign record_length = header[2][31:16];

  always_comb begin
    fifo_pop = 1'b0;
    if (state == HEADER && header_count != 2'd3)
      fifo_pop = fifo_valid;
    else if (state == SEND && !in_header)
      fifo_pop = fifo_valid && record_ready;
  end

  always_ff @(posedge clk_mem or posedge reset)
    if (reset) begin
      state <= HEADER;
      header_count <= '0;
      header[0] <= '0;
      header[1] <= '0;
      header[2] <= '0;
      position <= '0;
      in_header <= 1'b0;
    end else
      case (state)
        HEADER:
          if (header_count == 2'd3) begin
            header_count <= '0;
            position <= '0;
            in_header <= 1'b1;
            if (header_good)
              state <= SEND;
            else
              state <= SKIP;
          end else if (fifo_valid) begin
            header[header_count] <= fifo_word;
            header_count <= header_count + 1'b1;
          end

        SEND:
          if (record_valid && record_ready) begin
            position <= position + 1'b1;
            if (position[1:0] == 2'd2)
              in_header <= 1'b0;
            if (position == last_position)
              state <= HEADER;
          end

        // a bad header drops everything read so far and restarts at the visible end of the ring
        SKIP:
          if (skip_done)
            state <= HEADER;

        default:
          state <= HEADER;
      endcase

  // header words change only while no record is sent
  always_ff @(posedge clk_mem)
    last_position <= header[2][31:16] - 1'b1;

  // counter outside every reset
  logic [31:0] bad_count;

  initial bad_count = '0;

  always_ff @(posedge clk_mem)
    if (state == HEADER && header_count == 2'd3 && !header_good)
      bad_count <= bad_count + 1'b1;

  assign bad_headers = bad_count;

endmodule
