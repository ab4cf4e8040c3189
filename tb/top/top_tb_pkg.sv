package top_tb_pkg;

  localparam logic [47:0] OWN_MAC = 48'h0200_0000_0001;
  localparam logic [31:0] OWN_IP = 32'hC0A8_010A;
  localparam logic [47:0] HOST_MAC = 48'h0200_0000_0020;
  localparam logic [31:0] HOST_IP = 32'hC0A8_0101;
  localparam logic [15:0] EVENT_PORT = 16'd7200;
  localparam logic [15:0] COMMAND_PORT = 16'd7201;
  localparam logic [15:0] HOST_PORT = 16'd40000;
  localparam logic [15:0] MAGIC = 16'h544D;

  // registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] BOOT_COUNT = 16'h0002;
  localparam logic [15:0] RESET_CONTROL = 16'h0003;
  localparam logic [15:0] STREAM_CONTROL = 16'h0004;
  localparam logic [15:0] FRAGMENT_TIMEOUT = 16'h0019;
  localparam logic [15:0] ABORTED_RECORDS = 16'h3000;
  localparam logic [15:0] LATE_FRAGMENTS = 16'h2200;
  localparam logic [15:0] MISSING_FRAGMENTS = 16'h2201;

  // datagram flags, header bits 19:16
  localparam int RECORD_START = 1;
  localparam int RECORD_END = 2;
  localparam int RESTART = 4;
  localparam int ABORT = 8;

  typedef byte unsigned bytes_t[$];
  typedef logic [31:0] words_t[$];

  function automatic void put16(ref bytes_t frame, input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t frame, input logic [31:0] value);
    put16(frame, value[31:16]);
    put16(frame, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t frame, input logic [47:0] value);
    put16(frame, value[47:32]);
    put32(frame, value[31:0]);
  endfunction

  function automatic logic [15:0] get16(const ref bytes_t frame, input int offset);
    return {frame[offset], frame[offset + 1]};
  endfunction

  function automatic logic [31:0] get32(const ref bytes_t frame, input int offset);
    return {get16(frame, offset), get16(frame, offset + 2)};
  endfunction

  function automatic logic [47:0] get48(const ref bytes_t frame, input int offset);
    return {get16(frame, offset), get32(frame, offset + 2)};
  endfunction

  function automatic logic [15:0] ones_sum(const ref bytes_t frame, input int first, input int count);
    logic [31:0] sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += get16(frame, first + i);
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // register command in an Ethernet, IPv4 and UDP frame, without preamble and FCS
  function automatic void command_frame(ref bytes_t frame, input logic [15:0] session,
                                        input logic [15:0] sequence_number, const ref words_t accesses,
                                        input logic [47:0] source_mac = HOST_MAC,
                                        input logic [31:0] source_ip = HOST_IP,
                                        input logic [15:0] source_port = HOST_PORT);
    logic [15:0] checksum;
    int length = 8 + 4 * accesses.size();
    frame.delete();
    put48(frame, OWN_MAC);
    put48(frame, source_mac);
    put16(frame, 16'h0800);
    put16(frame, 16'h4500);
    put16(frame, 16'(20 + 8 + length));
    put16(frame, sequence_number);
    put16(frame, 16'h4000);
    put16(frame, 16'h4011);
    put16(frame, 16'h0000);
    put32(frame, source_ip);
    put32(frame, OWN_IP);
    checksum = ~ones_sum(frame, 14, 20);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    put16(frame, source_port);
    put16(frame, COMMAND_PORT);
    put16(frame, 16'(8 + length));
    put16(frame, 16'h0000);
    put32(frame, {MAGIC, 8'd1, 8'(accesses.size() / 2)});
    put32(frame, {session, sequence_number});
    foreach (accesses[i])
      put32(frame, accesses[i]);
    while (frame.size() < 60)
      frame.push_back(8'h00);
  endfunction

  // UDP frame from the device, checked at every layer; kind 0 bad, 1 event datagram, 2 reply
  class UdpFrame;
    int          kind = 0;
    string       error = "";
    logic [47:0] destination_mac;
    logic [31:0] destination_ip;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    bytes_t      payload;

    function void parse(const ref bytes_t frame);
      int udp_length;
      kind = 0;
      payload.delete();
      if (frame.size() < 42) begin
        error = $sformatf("frame of %0d bytes", frame.size());
        return;
      end
      destination_mac = get48(frame, 0);
      if (get48(frame, 6) != OWN_MAC || get16(frame, 12) != 16'h0800) begin
        error = $sformatf("source %h, type %h", get48(frame, 6), get16(frame, 12));
        return;
      end
      if (frame[14] != 8'h45 || frame[23] != 8'h11 || get16(frame, 20) & 16'h3FFF) begin
        error = "not an unfragmented IPv4 UDP datagram";
        return;
      end
      if (ones_sum(frame, 14, 20) != 16'hFFFF) begin
        error = "IPv4 header checksum";
        return;
      end
      if (get32(frame, 26) != OWN_IP) begin
        error = $sformatf("source IP %h", get32(frame, 26));
        return;
      end
      destination_ip = get32(frame, 30);
      source_port = get16(frame, 34);
      destination_port = get16(frame, 36);
      udp_length = get16(frame, 38);
      if (get16(frame, 16) != 16'(20 + udp_length) || 34 + udp_length > frame.size() || udp_length < 8) begin
        error = $sformatf("IPv4 length %0d, UDP length %0d, frame %0d", get16(frame, 16), udp_length,
                          frame.size());
        return;
      end
      for (int i = 42; i < 34 + udp_length; i++)
        payload.push_back(frame[i]);
      if (source_port == COMMAND_PORT)
        kind = 2;
      else if (source_port == EVENT_PORT)
        kind = 1;
      else
        error = $sformatf("source port %0d", source_port);
    endfunction
  endclass

  // host reassembly of records from event datagrams, resynchronizing at the next record start
  class HostParser;
    bit          have_sequence = 0;
    logic [31:0] next_sequence = 0;
    bit          in_record = 0;
    logic [31:0] record_event;
    bit          record_abort;
    bytes_t      partial;

    words_t      words;
    int          record_first [$];
    int          record_length [$];
    logic [31:0] record_number [$];
    bit          record_aborted [$];
    int          datagrams = 0;
    int          lost = 0;
    int          discarded = 0;
    int          malformed = 0;
    string       last_error = "";

    function void drop_partial();
      if (in_record)
        discarded++;
      in_record = 0;
      partial.delete();
    endfunction

    function void feed(const ref bytes_t payload);
      logic [31:0] head;
      logic [31:0] sequence_number;
      logic [31:0] event_number;
      logic [31:0] offset;
      int          count;
      int          flags;
      datagrams++;
      if (payload.size() < 16) begin
        malformed++;
        last_error = $sformatf("datagram of %0d bytes", payload.size());
        return;
      end
      head = get32(payload, 0);
      sequence_number = get32(payload, 4);
      event_number = get32(payload, 8);
      offset = get32(payload, 12);
      count = head[15:0];
      flags = head[19:16];
      if (head[31:28] != 4'd1 || count != payload.size() - 16 || count % 4 != 0) begin
        malformed++;
        last_error = $sformatf("header %h with %0d payload bytes", head, payload.size() - 16);
        drop_partial();
        return;
      end

      if ((flags & RESTART) != 0)
        drop_partial();
      else if (have_sequence && sequence_number != next_sequence) begin
        lost += sequence_number - next_sequence;
        drop_partial();
      end
      have_sequence = 1;
      next_sequence = sequence_number + 1;

      if ((flags & RECORD_START) != 0) begin
        drop_partial();
        if (offset != 0) begin
          malformed++;
          last_error = $sformatf("record start at offset %0d", offset);
          return;
        end
        in_record = 1;
        record_event = event_number;
        record_abort = (flags & ABORT) != 0;
      end else if (!in_record)
        return;
      else if (event_number != record_event || offset != partial.size()) begin
        drop_partial();
        return;
      end

      for (int i = 16; i < payload.size(); i++)
        partial.push_back(payload[i]);
      if ((flags & RECORD_END) != 0) begin
        record_first.push_back(words.size());
        record_length.push_back(partial.size() / 4);
        record_number.push_back(record_event);
        record_aborted.push_back(record_abort);
        for (int i = 0; i < partial.size(); i += 4)
          words.push_back(get32(partial, i));
        in_record = 0;
        partial.delete();
      end
    endfunction

    function int records();
      return record_first.size();
    endfunction
  endclass

endpackage
