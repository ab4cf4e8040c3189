module udp_tx #(
  parameter logic [15:0] EVENT_PORT = 16'd7200,
  parameter logic [15:0] COMMAND_PORT = 16'd7201,
  parameter int BUFFER_LOG2 = 10,
  parameter int DESCRIPTOR_LOG2 = 4
) (
  input  logic        clk_mem,
  input  logic        reset,

  // configuration copy
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  input  logic [47:0] destination_mac,
  input  logic [31:0] destination_ip,
  input  logic [15:0] destination_port,
  input  logic [13:0] mtu,
  input  logic        stream_enable,

  // ring reader, fields valid with the start word
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [31:0] record_data,
  input  logic        record_start,
  input  logic [31:0] record_event,
  input  logic [3:0]  record_variant,
  input  logic        record_abort,
  input  logic [15:0] record_length,

  // reply FIFO, bit 32 marks the first word of a reply
  input  logic        reply_valid,
  input  logic [32:0] reply_data,
  input  logic [9:0]  reply_level,
  output logic        reply_ready,

  input  logic        arp_pending,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_sent,

  output logic        frame_valid,
  output logic [7:0]  frame_data,
  output logic        frame_last,
  input  logic        frame_ready,

  output logic [31:0] arp_answers,
  output logic [31:0] replies_sent,
  output logic [31:0] datagrams_sent
);

  localparam int BUFFER_DEPTH = 1 << BUFFER_LOG2;
  localparam int START_WORDS = BUFFER_DEPTH - 4;
  localparam int DESCRIPTOR_DEPTH = 1 << DESCRIPTOR_LOG2;
  localparam int HEADER_BYTES = 42;
  localparam int DATAGRAM_HEADER_BYTES = 16;
  localparam logic [3:0] DATAGRAM_VERSION = 4'd1;

  // record buffer, read continuously at the read pointer
  (* no_rw_check *)
  logic [31:0]            buffer [BUFFER_DEPTH];
  logic [BUFFER_LOG2-1:0] buffer_write_pointer;
  logic [BUFFER_LOG2-1:0] buffer_read_pointer;
  logic [BUFFER_LOG2:0]   buffer_fill;
  logic [31:0]            buffer_word;
  logic [31:0]            buffer_data;
  logic                   buffer_push;
  logic                   buffer_pop;
  logic                   buffer_popped;

  // descriptor queue, one entry per record
  logic [52:0]              descriptors [DESCRIPTOR_DEPTH];
  logic [DESCRIPTOR_LOG2:0] descriptor_write_pointer;
  logic [DESCRIPTOR_LOG2:0] descriptor_read_pointer;
  logic                     descriptor_empty;
  logic                     descriptor_pop;
  logic [31:0]              head_event;
  logic [3:0]               head_variant;
  logic                     head_abort;
  logic [15:0]              head_length;

  assign descriptor_empty = descriptor_write_pointer == descriptor_read_pointer;
  assign buffer_push = record_valid && record_ready;
  assign {head_event, head_variant, head_abort, head_length} =
    descriptors[descriptor_read_pointer[DESCRIPTOR_LOG2-1:0]];

  always_ff @(posedge clk_mem) begin
    if (buffer_push)
      buffer[buffer_write_pointer] <= record_data;
    buffer_word <= buffer[buffer_read_pointer];
    buffer_data <= buffer_word;
  end

  always_ff @(posedge clk_mem)
    if (buffer_push && record_start)
      descriptors[descriptor_write_pointer[DESCRIPTOR_LOG2-1:0]] <=
        {record_event, record_variant, record_abort, record_length};

  always_ff @(posedge clk_mem or posedge reset)
    if (reset) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_fill <= '0;
      buffer_popped <= 1'b0;
      record_ready <= 1'b0;
      descriptor_write_pointer <= '0;
      descriptor_read_pointer <= '0;
    end else begin
      if (buffer_push)
        buffer_write_pointer <= buffer_write_pointer + 1'b1;
      if (buffer_pop)
        buffer_read_pointer <= buffer_read_pointer + 1'b1;
      // the fill follows a pop one cycle late, which only errs on the full side
      buffer_popped <= buffer_pop;
      buffer_fill <= buffer_fill + {{BUFFER_LOG2{1'b0}}, buffer_push} - {{BUFFER_LOG2{1'b0}}, buffer_popped};

      // Ready is registered, so it keeps room for the one word or record
      // that can arrive while it follows.
      record_ready <= buffer_fill < (BUFFER_LOG2 + 1)'(BUFFER_DEPTH - 1) &&
                      descriptor_write_pointer - descriptor_read_pointer < (DESCRIPTOR_LOG2 + 1)'(DESCRIPTOR_DEPTH - 1);
      if (buffer_push && record_start)
        descriptor_write_pointer <= descriptor_write_pointer + 1'b1;
      if (descriptor_pop)
        descriptor_read_pointer <= descriptor_read_pointer + 1'b1;
    end

`ifndef SYNTHESIS
  // A word must be written three cycles before its load, or the load takes a
  // stale word. Only a ring reader slower than the line can cause this.
  int unsigned underruns;
  int unsigned pushed;
  int unsigned popped;
  int unsigned pushed_seen [2];

  initial underruns = 0;

  always_ff @(posedge clk_mem or posedge reset)
    if (reset) begin
      pushed <= 0;
      popped <= 0;
      pushed_seen <= '{0, 0};
    end else begin
      pushed <= pushed + (buffer_push ? 1 : 0);
      pushed_seen <= '{pushed, pushed_seen[0]};
      if (buffer_pop) begin
        popped <= popped + 1;
        if (popped >= pushed_seen[1]) begin
          underruns <= underruns + 1;
          $error("udp_tx: buffer word %0d loaded before it was written", popped);
        end
      end
    end
`endif

  // next datagram of the head record, one cycle behind its inputs
  logic [15:0] record_offset;
  logic [15:0] remaining_words;
  logic [11:0] limit_words;
  logic [11:0] event_words;
  logic        event_go;
  logic        event_skip;
  logic        record_open;
  logic [31:0] reply_word;
  logic        reply_mark_seen;
  logic        reply_valid_seen;
  logic [9:0]  reply_level_seen;
  logic [15:0] reply_words;
  logic [9:0]  reply_level_held;
  logic        reply_first;
  logic        reply_go;
  logic        reply_stray;
  logic        head_present;

  // The words below have no reset. The flags that decide on them are read
  // only in IDLE, which follows the reset after the four SETTLE cycles, and
  // no chain of them is longer than three registers.
  always_ff @(posedge clk_mem) begin
    remaining_words <= head_length - record_offset;
    limit_words <= 12'((mtu - 14'd44) >> 2);
    event_words <= remaining_words < {4'h0, limit_words} ? remaining_words[11:0] : limit_words;

    // The reply FIFO's block RAM output and level arrive late, so both are
    // registered before any logic. The room check then takes two more
    // cycles, and the settling time after a frame covers the delay.
    reply_word <= reply_data[31:0];
    reply_level_seen <= reply_level;
    reply_words <= {2'b00, reply_word[15:2]} + 16'd4;
    reply_level_held <= reply_level_seen;
  end

  always_ff @(posedge clk_mem or posedge reset)
    if (reset) begin
      head_present <= 1'b0;
      event_go <= 1'b0;
      event_skip <= 1'b0;
      reply_mark_seen <= 1'b0;
      reply_valid_seen <= 1'b0;
      reply_first <= 1'b0;
      reply_go <= 1'b0;
      reply_stray <= 1'b0;
    end else begin
      head_present <= !descriptor_empty && !descriptor_pop;
      // A datagram longer than the buffer starts once the buffer is nearly full.
      // The ring reader then delivers the rest faster than the line takes it,
      // because the record is already whole in SDRAM and the controller grants
      // a waiting read the next block (event builder chapter, Transmit buffer).
      // The rest of a record whose first datagram has left is sent with the
      // stream off, so a stream switch never cuts a record.
      event_go <= (stream_enable || record_open) && head_present && event_words != '0 &&
                  ({1'b0, buffer_fill} >= event_words ||
                   buffer_fill >= (BUFFER_LOG2 + 1)'(START_WORDS));
      event_skip <= head_present && remaining_words == '0;
      reply_mark_seen <= reply_data[32];
      reply_valid_seen <= reply_valid;
      reply_first <= reply_valid_seen && reply_mark_seen;
      reply_go <= reply_first && {6'h0, reply_level_held} >= reply_words;
      reply_stray <= reply_valid_seen && !reply_mark_seen;
    end

  // frame sequence
  typedef enum logic [2:0] {IDLE, DESCRIPTOR, PREPARE, SEND, DONE, SETTLE} state_t;
  typedef enum logic [1:0] {KIND_ARP, KIND_REPLY, KIND_EVENT} kind_t;
  state_t state;
  kind_t  kind;

  logic [2:0]  step;
  logic [47:0] frame_destination_mac;
  logic [31:0] frame_destination_ip;
  logic [15:0] frame_destination_port;
  logic [47:0] record_destination_mac;
  logic [31:0] record_destination_ip;
  logic [15:0] record_destination_port;
  logic [47:0] frame_source_mac;
  logic [31:0] frame_source_ip;
  logic [15:0] payload_bytes;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [17:0] sum_source;
  logic [17:0] sum_destination;
  logic [18:0] sum;
  logic [16:0] sum_folded;
  logic [15:0] ip_checksum;
  logic [31:0] sequence_number;
  logic [31:0] frame_event;
  logic [3:0]  frame_variant;
  logic        restart;
  logic [7:0]  datagram_flags;
  logic        payload_phase;
  logic [5:0]  position;
  logic [5:0]  header_last;
  logic [1:0]  lane;
  logic [11:0] words_left;
  logic [11:0] datagram_words;
  logic [31:0] payload_word;
  logic        take;
  logic        header_end;
  logic        has_payload;
  logic        more_words;
  logic        load;
  logic        stray_pop;

  // Each copy of the idle state enables one group of frame fields, so that
  // no single enable net has to reach across the transmitter. The copies are
  // kept, because synthesis would otherwise merge them into one register.
  logic       idle_next;
  logic [5:0] idle_copy;

  assign idle_next = state == IDLE && !arp_pending && !(reply_go && reply_valid) && !event_skip && !event_go &&
                     !stray_pop ||
                     state == SETTLE && step == 3'd3 ||
                     !(state inside {IDLE, DESCRIPTOR, PREPARE, SEND, DONE, SETTLE});

  for (genvar i = 0; i < 6; i++) begin : g_idle
    (* keep *)
    always_ff @(posedge clk_mem or posedge reset)
      if (reset)
        idle_copy[i] <= 1'b0;
      else
        idle_copy[i] <= idle_next;
  end

  assign take = state == SEND && frame_ready;
  assign frame_valid = state == SEND;
  // Each payload word is taken into a register and popped in the same
  // cycle. Loads are four cycles apart, so the block RAM has time to
  // present the next word, and its slow output ends at that register.
  assign load = take && (payload_phase ? lane == 2'd3 && more_words : header_end && has_payload);
  assign buffer_pop = load && kind == KIND_EVENT;

  // A reply word is popped in the cycle after its load, from a register, because the MAC's ready
  // reaches the reply FIFO's output registers too late otherwise. The next word still reaches
  // reply_word two cycles before the next load.
  logic reply_load_pop;

  always_ff @(posedge clk_mem or posedge reset)
    if (reset)
      reply_load_pop <= 1'b0;
    else
      reply_load_pop <= load && kind == KIND_REPLY;

  assign reply_ready = reply_load_pop || (state == DESCRIPTOR && step != 3'd4) || stray_pop;

  // a word without a first mark is the tail of a reply cut by a reset
  assign stray_pop = state == IDLE && reply_stray && !arp_pending && !reply_go && !event_skip && !event_go;
  assign frame_last = payload_phase ? !more_words && lane == 2'd3 : header_end && !has_payload;

  always_ff @(posedge clk_mem or posedge reset)
    if (reset) begin
      state <= SETTLE;
      kind <= KIND_ARP;
      step <= '0;
      sequence_number <= '0;
      restart <= 1'b1;
      record_offset <= '0;
      record_open <= 1'b0;
      descriptor_pop <= 1'b0;
      payload_phase <= 1'b0;
      position <= '0;
      lane <= '0;
      words_left <= '0;
      datagram_words <= '0;
      header_end <= 1'b0;
      has_payload <= 1'b0;
      more_words <= 1'b0;
      arp_sent <= 1'b0;
    end else begin
      // flags that keep the block RAM address path short
      header_end <= (take && !payload_phase ? position + 1'b1 : position) == header_last;
      has_payload <= payload_bytes != '0;
      more_words <= words_left > 12'd1;

      arp_sent <= 1'b0;
      descriptor_pop <= 1'b0;
      case (state)
        // ARP answers first, then replies, then the event stream
        IDLE: begin
          step <= '0;
          payload_phase <= 1'b0;
          position <= '0;
          lane <= '0;

          if (idle_copy[5]) begin
            words_left <= event_words;
            datagram_words <= event_words;
          end

          if (arp_pending) begin
            kind <= KIND_ARP;
            state <= PREPARE;
          end else if (reply_go && reply_valid) begin
            // the valid flag stops a go still in flight after a control reset flushed the FIFO
            kind <= KIND_REPLY;
            state <= DESCRIPTOR;
          end else if (event_skip) begin
            descriptor_pop <= 1'b1;
            record_offset <= '0;
            record_open <= 1'b0;
            state <= SETTLE;
          end else if (event_go) begin
            kind <= KIND_EVENT;
            if (!record_open)
              restart <= 1'b0;
            state <= PREPARE;
          end else if (stray_pop) begin
            state <= SETTLE;
          end
        end

        // destination port and length, MAC, IP, one cycle behind the pops
        DESCRIPTOR: begin
          step <= step + 1'b1;
          case (step)
            3'd1: words_left <= reply_word[13:2];
            3'd4: begin
              step <= '0;
              state <= PREPARE;
            end
            default: ;
          endcase
        end

        // lengths and IPv4 header checksum
        PREPARE: begin
          step <= step + 1'b1;
          if (step == 3'd4) begin
            step <= '0;
            state <= SEND;
          end
        end

        SEND:
          if (take) begin
            if (!payload_phase) begin
              position <= position + 1'b1;
              if (header_end) begin
                payload_phase <= 1'b1;
                if (!has_payload)
                  state <= DONE;
              end
            end else begin
              lane <= lane + 1'b1;
              if (lane == 2'd3) begin
                words_left <= words_left - 1'b1;
                if (!more_words)
                  state <= DONE;
              end
            end
          end

        DONE: begin
          case (kind)
            KIND_ARP: arp_sent <= 1'b1;
            KIND_EVENT: begin
              sequence_number <= sequence_number + 1'b1;
              record_open <= !datagram_flags[1];
              if (datagram_flags[1]) begin
                record_offset <= '0;
                descriptor_pop <= 1'b1;
              end else begin
                record_offset <= record_offset + {4'h0, datagram_words};
              end
            end
            default: ;
          endcase
          state <= SETTLE;
        end

        // the look-ahead registers need four cycles to follow a descriptor pop
        SETTLE: begin
          step <= step + 1'b1;
          if (step == 3'd3) begin
            step <= '0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      // The flag is held while the stream is off and wins over the clear, so
      // a record started in the cycle the stream stops leaves it set. Only a
      // record's first datagram carries it and clears it.
      if (!stream_enable)
        restart <= 1'b1;
    end

  // frame fields
  // The fields have no reset, to keep the memory reset's fan-out to the
  // control state. They are read only in PREPARE and SEND, and every frame
  // passes IDLE first, which loads each of them in every cycle, including
  // the one that starts the frame. A reply then overwrites its own fields in
  // DESCRIPTOR, and PREPARE derives the lengths and the checksum.
  always_ff @(posedge clk_mem) begin
    if (load)
      payload_word <= kind == KIND_REPLY ? reply_word : buffer_data;

    case (state)
      IDLE: begin
        if (idle_copy[0])
          frame_source_mac <= own_mac;
        if (idle_copy[1]) begin
          frame_source_ip <= own_ip;
          frame_destination_port <= record_open ? record_destination_port : destination_port;
        end
        if (idle_copy[2])
          frame_destination_mac <= arp_pending ? arp_mac : record_open ? record_destination_mac : destination_mac;
        if (idle_copy[3]) begin
          frame_destination_ip <= arp_pending ? arp_ip : record_open ? record_destination_ip : destination_ip;
          payload_bytes <= arp_pending ? '0 : 16'(DATAGRAM_HEADER_BYTES) + {2'h0, event_words, 2'b00};
        end
        if (idle_copy[4]) begin
          frame_event <= head_event;
          frame_variant <= head_variant;
          datagram_flags <= {4'h0, head_abort, restart && !record_open,
                             {4'h0, event_words} == remaining_words, record_offset == '0};
        end
      end

      DESCRIPTOR:
        case (step)
          3'd1: begin
            frame_destination_port <= reply_word[31:16];
            payload_bytes <= reply_word[15:0];
          end
          3'd2: frame_destination_mac[47:16] <= reply_word;
          3'd3: frame_destination_mac[15:0] <= reply_word[31:16];
          3'd4: frame_destination_ip <= reply_word;
          default: ;
        endcase

      PREPARE: begin
        header_last <= kind == KIND_EVENT ? 6'(HEADER_BYTES + DATAGRAM_HEADER_BYTES - 1) : 6'(HEADER_BYTES - 1);

        // continuations go where the record's first datagram went, even after a destination write
        if (kind == KIND_EVENT && !record_open) begin
          record_destination_mac <= frame_destination_mac;
          record_destination_ip <= frame_destination_ip;
          record_destination_port <= frame_destination_port;
        end

        case (step)
          3'd0: begin
            ip_length <= payload_bytes + 16'd28;
            udp_length <= payload_bytes + 16'd8;
          end
          3'd1: begin
            sum_source <= 18'h04500 + 18'h04000 + 18'h04011 + {2'b00, ip_length} +
                          {2'b00, frame_source_ip[31:16]} + {2'b00, frame_source_ip[15:0]};
            sum_destination <= {2'b00, frame_destination_ip[31:16]} + {2'b00, frame_destination_ip[15:0]};
          end
          3'd2: sum <= {1'b0, sum_source} + {1'b0, sum_destination};
          3'd3: sum_folded <= {1'b0, sum[15:0]} + {14'h0, sum[18:16]};
          default: ip_checksum <= ~(sum_folded[15:0] + {15'h0, sum_folded[16]});
        endcase
      end

      default: ;
    endcase
  end

  // Header words are looked up while a word is sent and loaded with its
  // last byte. Every field is fixed before the header starts.
  logic [31:0] header_word;
  logic [31:0] header_ahead;
  logic [31:0] lower_next;
  logic [31:0] upper_next;
  logic [31:0] header_lower;
  logic [31:0] header_upper;
  logic        upper_half;
  logic [7:0]  header_byte;
  logic [7:0]  payload_byte;
  logic [15:0] source_port;

  assign source_port = kind == KIND_EVENT ? EVENT_PORT : COMMAND_PORT;

  // The lookup takes two cycles, first a word within each half and then the
  // half. The word index stays for four bytes, so the loaded word is the same.
  always_comb begin
    case (position[4:2])
      3'd0: lower_next = {frame_destination_mac[15:0], frame_source_mac[47:32]};
      3'd1: lower_next = frame_source_mac[31:0];
      3'd2: lower_next = kind == KIND_ARP ? 32'h0806_0001 : 32'h0800_4500;
      3'd3: lower_next = kind == KIND_ARP ? 32'h0800_0604 : {ip_length, 16'h0000};
      3'd4: lower_next = kind == KIND_ARP ? {16'h0002, frame_source_mac[47:32]} : 32'h4000_4011;
      3'd5: lower_next = kind == KIND_ARP ? frame_source_mac[31:0] : {ip_checksum, frame_source_ip[31:16]};
      3'd6: lower_next = kind == KIND_ARP ? frame_source_ip : {frame_source_ip[15:0], frame_destination_ip[31:16]};
      default: lower_next = kind == KIND_ARP ? frame_destination_mac[47:16] : {frame_destination_ip[15:0], source_port};
    endcase
  end

  always_comb begin
    upper_next = '0;
    case (position[4:2])
      3'd0: upper_next = kind == KIND_ARP ? {frame_destination_mac[15:0], frame_destination_ip[31:16]}
                                          : {frame_destination_port, udp_length};
      3'd1: upper_next = kind == KIND_ARP ? {frame_destination_ip[15:0], 16'h0000}
                                          : {16'h0000, DATAGRAM_VERSION, frame_variant, datagram_flags};
      3'd2: upper_next = {2'b00, words_left, 2'b00, sequence_number[31:16]};
      3'd3: upper_next = {sequence_number[15:0], frame_event[31:16]};
      3'd4: upper_next = {frame_event[15:0], 14'h0000, record_offset[15:14]};
      3'd5: upper_next = {record_offset[13:0], 2'b00, 16'h0000};
      default: ;
    endcase
  end

  // no reset, the header is looked up afresh for every frame
  always_ff @(posedge clk_mem) begin
    header_lower <= lower_next;
    header_upper <= upper_next;
    upper_half <= position[5];
    header_ahead <= upper_half ? header_upper : header_lower;
    if (state == PREPARE)
      header_word <= frame_destination_mac[47:16];
    else if (take && !payload_phase && position[1:0] == 2'd3)
      header_word <= header_ahead;
  end

  always_comb
    case (position[1:0])
      2'd0: header_byte = header_word[31:24];
      2'd1: header_byte = header_word[23:16];
      2'd2: header_byte = header_word[15:8];
      default: header_byte = header_word[7:0];
    endcase

  always_comb
    case (lane)
      2'd0: payload_byte = payload_word[31:24];
      2'd1: payload_byte = payload_word[23:16];
      2'd2: payload_byte = payload_word[15:8];
      default: payload_byte = payload_word[7:0];
    endcase

  assign frame_data = payload_phase ? payload_byte : header_byte;

  // counters, outside every reset
  initial begin
    arp_answers = '0;
    replies_sent = '0;
    datagrams_sent = '0;
  end

  always_ff @(posedge clk_mem)
    if (state == DONE)
      case (kind)
        KIND_ARP: arp_answers <= arp_answers + 1'b1;
        KIND_REPLY: replies_sent <= replies_sent + 1'b1;
        default: datagrams_sent <= datagrams_sent + 1'b1;
      endcase

endmodule
