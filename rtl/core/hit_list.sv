module hit_list (
  input  logic        clk,
  input  logic        rst,

  input  logic        fifo_valid,
  input  logic [71:0] fifo_word,
  output logic        fifo_read,
  output logic [11:0] free_space,

  output logic        vote_valid,
  input  logic        vote_ready,
  output logic        vote_end,
  output logic [63:0] vote_word,

  output logic        event_valid,
  output logic        event_marker,
  output logic [63:0] event_header,
  output logic [69:0] event_trailer,
  output logic [10:0] event_first,
  output logic [10:0] event_count,
  input  logic        event_take,
  input  logic        event_done,

  input  logic        read_valid,
  output logic        read_ready,
  input  logic [10:0] read_address,
  output logic        data_valid,
  output logic [63:0] data_word
);

  localparam int DEPTH = 2048;
  localparam int ENTRIES = 16;
  localparam int BUSY_ENTRIES = 6;

  localparam logic [1:0] TAG_CLUSTER = 2'b00;
  localparam logic [1:0] TAG_HEADER = 2'b01;
  localparam logic [1:0] TAG_TRAILER = 2'b10;

  // pointers carry one wrap bit
  logic [11:0] write_pointer;
  logic [11:0] tail_pointer;
  logic [11:0] vote_pointer;
  logic [4:0]  queue_head;
  logic [4:0]  vote_entry;
  logic [4:0]  variant_entry;
  logic [4:0]  free_entry;
  logic [11:0] space;
  logic [4:0]  entries_used;
  logic        store_full;
  logic        queue_full;

  // the free space, 2,048 minus the words in use, is the tail minus the write pointer with the
  // top bit inverted, and the store is full when it reads zero
  assign space = tail_pointer - write_pointer;
  assign store_full = space == 12'h800;
  assign entries_used = queue_head - free_entry;
  assign queue_full = entries_used == 5'(ENTRIES);

  // link FIFO words, boundaries go to the queue at the trailer or marker
  logic [1:0]  tag;
  logic        event_open;
  logic [37:0] header;
  logic        write_cluster;
  logic        push;

  assign tag = fifo_word[71:70];
  assign write_cluster = !rst && fifo_valid && tag == TAG_CLUSTER && event_open && !store_full;
  assign push = !rst && fifo_valid && tag[1] && !queue_full;

  // no word leaves the link FIFO while the list is in reset
  always_comb begin
    case (tag)
      TAG_CLUSTER: fifo_read = !rst && fifo_valid && (!event_open || !store_full);
      TAG_HEADER:  fifo_read = !rst && fifo_valid;
      default:     fifo_read = push;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      event_open <= 1'b0;
      write_pointer <= '0;
      queue_head <= '0;
    end else begin
      if (fifo_valid && tag == TAG_HEADER)
        event_open <= 1'b1;
      else if (push && tag == TAG_TRAILER)
        event_open <= 1'b0;
      if (write_cluster)
        write_pointer <= write_pointer + 12'd1;
      if (push)
        queue_head <= queue_head + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_valid && tag == TAG_HEADER)
      header <= {fifo_word[63:58], fifo_word[31:0]};
  end

  // boundary queue, a narrow copy for the vote side and a full one for the variant side
  logic [50:0]  vote_queue [ENTRIES];
  logic [120:0] variant_queue [ENTRIES];
  logic [50:0]  pushed_entry;

  assign pushed_entry = {tag[0], header, write_pointer};

  always_ff @(posedge clk) begin
    if (push) begin
      vote_queue[queue_head[3:0]] <= pushed_entry;
      variant_queue[queue_head[3:0]] <= {tag[0], header, fifo_word[69:0], write_pointer};
    end
  end

  // cluster store, eight block RAMs
  logic        ram_read;
  logic [10:0] ram_address;
  logic [63:0] ram_data;
  logic [63:0] unused_write_data;

  ram_dp #(
    .WIDTH(64),
    .DEPTH(DEPTH)
  ) clusters (
    .clk          (clk),
    .enable_a     (write_cluster),
    .write_a      (1'b1),
    .address_a    (write_pointer[10:0]),
    .write_data_a (fifo_word[63:0]),
    .read_data_a  (unused_write_data),
    .enable_b     (ram_read),
    .write_b      (1'b0),
    .address_b    (ram_address),
    .write_data_b ('0),
    .read_data_b  (ram_data)
  );

  // vote side, clusters then one end word per event, markers skipped
  logic        vote_present;
  logic        vote_is_marker;
  logic [37:0] vote_header;
  logic [11:0] vote_end_pointer;
  logic        vote_at_end;
  logic        vote_fetch;
  logic        vote_close;
  logic        vote_in_flight;
  logic [1:0]  buffer_count;
  logic        buffer_end [2];
  logic [63:0] buffer_word [2];
  logic        buffer_pop;

  // The entry at vote_entry is kept in a register, so the end compare and the buffer enables do not
  // wait for the queue RAM. An advance loads the entry after it, read at the register
  // vote_entry_next, and a push into the entry that the register stands for is taken as it is
  // written, so the register always equals vote_queue[vote_entry] while the entry is present.
  logic [4:0]  vote_entry_next;
  logic [50:0] vote_head;
  logic [50:0] vote_head_next;
  logic        vote_advance;
  logic        vote_pointer_at_end;

  assign vote_present = vote_entry != queue_head;
  assign {vote_is_marker, vote_header, vote_end_pointer} = vote_head;
  assign vote_at_end = vote_present && vote_pointer_at_end;

  assign vote_fetch = !(vote_present && (vote_is_marker || vote_at_end)) &&
                      vote_pointer != write_pointer && 2'(buffer_count + 2'(vote_in_flight)) < 2'd2;
  assign vote_close = vote_present && !vote_is_marker && vote_at_end && !vote_in_flight &&
                      buffer_count < 2'd2;

  // the vote stage has the read port first, it takes at most one cluster in eight cycles
  assign ram_read = vote_fetch || read_valid;
  assign ram_address = vote_fetch ? vote_pointer[10:0] : read_address;
  assign read_ready = !vote_fetch && !rst;

  assign vote_advance = (vote_present && vote_is_marker) || vote_close;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      vote_pointer <= '0;
      vote_entry <= '0;
      vote_entry_next <= 5'd1;
      vote_in_flight <= 1'b0;
    end else begin
      vote_in_flight <= vote_fetch;
      if (vote_fetch)
        vote_pointer <= vote_pointer + 12'd1;
      if (vote_advance) begin
        vote_entry <= vote_entry_next;
        vote_entry_next <= vote_entry_next + 5'd1;
      end
    end
  end

  logic [50:0] vote_queue_next;
  logic        pushed_next;
  logic        pushed_current;

  assign vote_queue_next = vote_queue[vote_entry_next[3:0]];
  assign pushed_next = push && queue_head == vote_entry_next;
  assign pushed_current = push && queue_head == vote_entry;

  always_comb begin
    vote_head_next = vote_head;
    if (vote_advance) begin
      if (pushed_next)
        vote_head_next = pushed_entry;
      else
        vote_head_next = vote_queue_next;
    end else if (pushed_current) begin
      vote_head_next = pushed_entry;
    end
  end

  // The end compare is a register loaded from the next pointer and the next
  // head, so the buffer enables start at a register. Every candidate end
  // pointer is compared with both pointer values and only the results are
  // selected, so the compares do not wait for the head select or the fetch.
  // The flag has no reset because vote_fetch is low while rst holds both
  // pointers at zero.
  logic [11:0] vote_pointer_step;
  logic [2:0]  at_end_now;
  logic [2:0]  at_end_stepped;
  logic [1:0]  end_source;

  assign vote_pointer_step = vote_pointer + 12'd1;
  assign at_end_now = {vote_pointer == write_pointer,
                       vote_pointer == vote_queue_next[11:0],
                       vote_pointer == vote_end_pointer};
  assign at_end_stepped = {vote_pointer_step == write_pointer,
                           vote_pointer_step == vote_queue_next[11:0],
                           vote_pointer_step == vote_end_pointer};
  assign end_source = vote_advance ? (pushed_next ? 2'd2 : 2'd1) : (pushed_current ? 2'd2 : 2'd0);

  always_ff @(posedge clk) begin
    vote_head <= vote_head_next;
    vote_pointer_at_end <= vote_fetch ? at_end_stepped[end_source] : at_end_now[end_source];
  end

  assign buffer_pop = vote_valid && vote_ready;
  assign vote_valid = buffer_count != 2'd0;
  assign vote_end = buffer_end[0];
  assign vote_word = buffer_word[0];

  logic        buffer_push;
  logic        push_end;
  logic [63:0] push_word;

  assign buffer_push = vote_in_flight || vote_close;
  assign push_end = !vote_in_flight;
  assign push_word = vote_in_flight ? ram_data : {vote_header[37:32], 26'd0, vote_header[31:0]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      buffer_count <= '0;
    else
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      buffer_end[0] <= buffer_end[1];
      buffer_word[0] <= buffer_word[1];
    end
    if (buffer_push) begin
      if (buffer_count == 2'd0 || (buffer_count == 2'd1 && buffer_pop)) begin
        buffer_end[0] <= push_end;
        buffer_word[0] <= push_word;
      end else begin
        buffer_end[1] <= push_end;
        buffer_word[1] <= push_word;
      end
    end
  end

  // variant side, one entry per event or marker, taken to see the next one and freed, oldest
  // first, when the stage is done with it
  logic [120:0] variant_current;
  logic [11:0]  variant_end_pointer;
  logic [11:0]  offer_pointer;
  logic [11:0]  free_end_pointer;

  assign variant_current = variant_queue[variant_entry[3:0]];
  assign event_valid = variant_entry != queue_head;
  assign event_marker = variant_current[120];
  assign event_header = {variant_current[119:114], 26'd0, variant_current[113:82]};
  assign event_trailer = variant_current[81:12];
  assign variant_end_pointer = variant_current[11:0];
  assign free_end_pointer = variant_queue[free_entry[3:0]][11:0];
  assign event_first = offer_pointer[10:0];
  assign event_count = 11'(variant_end_pointer - offer_pointer);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      offer_pointer <= '0;
      variant_entry <= '0;
    end else if (event_take && event_valid) begin
      offer_pointer <= variant_end_pointer;
      variant_entry <= variant_entry + 5'd1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tail_pointer <= '0;
      free_entry <= '0;
    end else if (event_done && free_entry != queue_head) begin
      tail_pointer <= free_end_pointer;
      free_entry <= free_entry + 5'd1;
    end
  end

  logic variant_in_flight;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      variant_in_flight <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      variant_in_flight <= read_valid && read_ready;
      data_valid <= variant_in_flight;
    end
  end

  always_ff @(posedge clk) begin
    data_word <= ram_data;
  end

  // only space that can take a cluster counts toward busy
  // The space reads zero from BUSY_ENTRIES entries in use, so busy is raised while ten entries are
  // left for the frames and markers that still arrive within the busy latency. A trailer that found
  // the queue full would hold the link FIFO, and a full event behind it would overflow the FIFO.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      free_space <= '0;
    else
      free_space <= entries_used >= 5'(BUSY_ENTRIES) ? 12'd0 : {!space[11], space[10:0]};
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (event_take && !event_valid)
      $error("hit_list: event taken with no event");
    // the vote side skips a marker in the cycle in which the variant side may take it
    if (event_take && event_valid && !event_marker && vote_entry == variant_entry)
      $error("hit_list: event taken before the vote stage has read it");
    if (event_done && free_entry == variant_entry && !(event_take && event_valid))
      $error("hit_list: event done with no event taken");
    if (vote_present && vote_head != vote_queue[vote_entry[3:0]])
      $error("hit_list: vote entry register differs from the queue");
    if (vote_present && vote_pointer_at_end != (vote_pointer == vote_end_pointer))
      $error("hit_list: registered end compare differs from the pointers");
  end
`endif

endmodule
