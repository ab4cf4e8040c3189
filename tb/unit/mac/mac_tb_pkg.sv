package mac_tb_pkg;

  localparam logic [47:0] OWN_MAC = 48'h0200_0000_0001;
  localparam logic [31:0] OWN_IP = 32'hC0A8_010A;
  localparam logic [47:0] HOST_MAC = 48'h0200_0000_0020;
  localparam logic [31:0] HOST_IP = 32'hC0A8_0101;
  localparam logic [47:0] SECOND_HOST_MAC = 48'h0200_0000_0021;
  localparam logic [31:0] SECOND_HOST_IP = 32'hC0A8_0102;
  localparam logic [15:0] EVENT_PORT = 16'd7200;
  localparam logic [15:0] COMMAND_PORT = 16'd7201;
  localparam logic [15:0] HOST_PORT = 16'd40000;
  localparam logic [15:0] MAGIC = 16'h544D;
  localparam logic [7:0]  VERSION = 8'd1;
  localparam int          TIMEOUT_CYCLES = 1024;

  // access status
  localparam logic [7:0] DONE = 8'd0;
  localparam logic [7:0] IN_RESET = 8'd1;
  localparam logic [7:0] NO_ACKNOWLEDGE = 8'd2;
  localparam logic [7:0] NO_REGISTER = 8'd3;
  localparam logic [7:0] READ_ONLY = 8'd4;

  // command status
  localparam logic [7:0] EXECUTED = 8'd0;
  localparam logic [7:0] REPEAT = 8'd1;
  localparam logic [7:0] BAD_LENGTH = 8'd2;

  // log domains, 0 to 3 the links, 4 core, 5 memory, 6 control
  localparam int CONTROL = 6;

  typedef byte unsigned bytes_t[$];

  class Frame;
    bytes_t      bytes;
    realtime     time_seen;
    int          number;
    int          kind;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [47:0] destination_mac;
    logic [31:0] destination_ip;
    logic [31:0] words[$];

    function logic [15:0] get16(input int offset);
      return {bytes[offset], bytes[offset + 1]};
    endfunction

    function logic [31:0] get32(input int offset);
      return {get16(offset), get16(offset + 2)};
    endfunction

    function logic [47:0] get48(input int offset);
      return {get16(offset), get32(offset + 2)};
    endfunction

    function logic [15:0] checksum(input int first, input int count);
      logic [31:0] sum = 0;
      for (int i = 0; i < count; i += 2)
        sum += get16(first + i);
      while (sum[31:16] != 0)
        sum = sum[15:0] + sum[31:16];
      return sum[15:0];
    endfunction
  endclass

  class Access;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [7:0]  status;
    logic [31:0] read;
    bit          compare_read;
  endclass

  class Command;
    logic [15:0] session;
    logic [15:0] sequence_number;
    logic [47:0] source_mac = HOST_MAC;
    logic [31:0] source_ip = HOST_IP;
    logic [15:0] source_port = HOST_PORT;
    logic [15:0] magic = MAGIC;
    logic [7:0]  version = VERSION;
    int          count_override = -1;
    int          extra_words = 0;
    Access       accesses[$];

    function new(logic [15:0] session, logic [15:0] sequence_number);
      this.session = session;
      this.sequence_number = sequence_number;
    endfunction

    function void add(bit write, logic [15:0] address, logic [31:0] data, logic [7:0] status,
                      logic [31:0] read = 32'h0, bit compare_read = 1'b1);
      Access access = new();
      access.write = write;
      access.address = address;
      access.data = write ? data : 32'h0;
      access.status = status;
      access.read = (write || status != DONE) ? 32'h0 : read;
      access.compare_read = compare_read;
      accesses.push_back(access);
    endfunction

    function void words(ref logic [31:0] list[$]);
      int count = count_override >= 0 ? count_override : accesses.size();
      list.delete();
      list.push_back({magic, version, 8'(count)});
      list.push_back({session, sequence_number});
      foreach (accesses[i]) begin
        list.push_back({accesses[i].write, 15'h0, accesses[i].address});
        list.push_back(accesses[i].data);
      end
      for (int i = 0; i < extra_words; i++)
        list.push_back(32'h0);
    endfunction
  endclass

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

  function automatic logic [15:0] header_sum(input bytes_t frame, input int first);
    logic [31:0] sum = 0;
    for (int i = 0; i < 20; i += 2)
      sum += {frame[first + i], frame[first + i + 1]};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic void pad_frame(ref bytes_t frame);
    while (frame.size() < 60)
      frame.push_back(8'h00);
  endfunction

  // ethernet, IPv4 and UDP around a payload of words
  function automatic void udp_frame(ref bytes_t frame, input logic [47:0] destination_mac,
                                    input logic [47:0] source_mac, input logic [31:0] destination_ip,
                                    input logic [31:0] source_ip, input logic [15:0] destination_port,
                                    input logic [15:0] source_port, const ref logic [31:0] payload[$],
                                    input logic [15:0] fragment = 16'h4000, input bit bad_checksum = 0,
                                    input logic [15:0] ethertype = 16'h0800);
    logic [15:0] checksum;
    int length = 4 * payload.size();
    frame.delete();
    put48(frame, destination_mac);
    put48(frame, source_mac);
    put16(frame, ethertype);
    put16(frame, 16'h4500);
    put16(frame, 16'(20 + 8 + length));
    put16(frame, 16'h1d2c);
    put16(frame, fragment);
    put16(frame, 16'h4011);
    put16(frame, 16'h0000);
    put32(frame, source_ip);
    put32(frame, destination_ip);
    checksum = ~header_sum(frame, 14);
    if (bad_checksum)
      checksum ^= 16'h0100;
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    put16(frame, source_port);
    put16(frame, destination_port);
    put16(frame, 16'(8 + length));
    put16(frame, 16'h0000);
    foreach (payload[i])
      put32(frame, payload[i]);
    pad_frame(frame);
  endfunction

  function automatic void arp_frame(ref bytes_t frame, input logic [47:0] destination_mac,
                                    input logic [15:0] operation, input logic [47:0] sender_mac,
                                    input logic [31:0] sender_ip, input logic [31:0] target_ip);
    frame.delete();
    put48(frame, destination_mac);
    put48(frame, sender_mac);
    put16(frame, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    put16(frame, 16'h0604);
    put16(frame, operation);
    put48(frame, sender_mac);
    put32(frame, sender_ip);
    put48(frame, 48'h0);
    put32(frame, target_ip);
    pad_frame(frame);
  endfunction

endpackage
