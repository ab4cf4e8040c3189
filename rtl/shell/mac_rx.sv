module mac_rx #(
  parameter logic [15:0] COMMAND_PORT = 16'd7201,
  parameter int PAYLOAD_WORDS = 130
) (
  input  logic        clk_rx,
  input  logic        reset,

  // configuration copy
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  input  logic        rx_error,

  output logic        arp_valid,
  output logic [47:0] arp_sender_mac,
  output logic [31:0] arp_sender_ip,

  // command payload words, then a commit after the FCS check
  output logic        payload_write,
  output logic [7:0]  payload_index,
  output logic [31:0] payload_word,
  output logic        command_valid,
  output logic [47:0] command_mac,
  output logic [31:0] command_ip,
  output logic [15:0] command_port,
  output logic [15:0] command_length,

  output logic        fcs_error,
  output logic        unknown_destination,
  output logic        accepted
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  typedef enum logic [2:0] {IDLE, PREAMBLE, FRAME, DISCARD, CHECK, DECIDE} state_t;
  state_t state;

  logic [13:0] position;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        crc_good;
  logic        error_seen;
  logic        destination_own;
  logic        destination_broadcast;
  logic        arp_match;
  logic        ip_match;
  logic [31:0] recent;
  logic [19:0] header_sum;
  logic [16:0] header_sum_folded;
  logic        header_sum_good;
  logic [15:0] ip_length;
  logic [16:0] ip_end;
  logic [16:0] ip_payload;
  logic [15:0] payload_length;
  logic [15:0] payload_remaining;
  logic        payload_open;
  logic        payload_final;
  logic        index_room;
  logic [1:0]  lane;
  logic [47:0] field_mac;
  logic [31:0] field_ip;
  logic [15:0] field_port;
  logic        arp_long_enough;
  logic        ip_long_enough;

  // field comparisons, one cycle behind the bytes they cover
  logic        mac_is_own;
  logic        mac_is_broadcast;
  logic        ip_is_own;
  logic        arp_type_seen;
  logic        arp_sizes_seen;
  logic        arp_opcode_seen;
  logic        ip_type_seen;
  logic        ip_whole_seen;
  logic        ip_udp_seen;
  logic        ip_port_seen;

  mac_crc32 crc_step (.crc(crc), .data(rx_data), .next(crc_next));

  assign command_mac = field_mac;
  assign command_ip = field_ip;
  assign command_port = field_port;
  assign command_length = payload_length;
  assign arp_sender_mac = field_mac;
  assign arp_sender_ip = field_ip;

  always_ff @(posedge clk_rx or posedge reset)
    if (reset) begin
      mac_is_own <= 1'b0;
      mac_is_broadcast <= 1'b0;
      ip_is_own <= 1'b0;
      arp_type_seen <= 1'b0;
      arp_sizes_seen <= 1'b0;
      arp_opcode_seen <= 1'b0;
      ip_type_seen <= 1'b0;
      ip_whole_seen <= 1'b0;
      ip_udp_seen <= 1'b0;
      ip_port_seen <= 1'b0;
    end else begin
      mac_is_own <= field_mac == own_mac;
      mac_is_broadcast <= field_mac == '1;
      ip_is_own <= recent == own_ip;
      arp_type_seen <= recent == 32'h0806_0001;
      arp_sizes_seen <= recent == 32'h0800_0604;
      arp_opcode_seen <= recent[15:0] == 16'h0001;
      ip_type_seen <= recent[31:8] == 24'h08_0045;
      ip_whole_seen <= recent[13:0] == '0;
      ip_udp_seen <= recent[7:0] == 8'h11;
      ip_port_seen <= recent[15:0] == COMMAND_PORT;
    end

  always_ff @(posedge clk_rx or posedge reset)
    if (reset) begin
      state <= IDLE;
      position <= '0;
      crc <= '1;
      crc_good <= 1'b0;
      error_seen <= 1'b0;
      destination_own <= 1'b0;
      destination_broadcast <= 1'b0;
      arp_match <= 1'b0;
      ip_match <= 1'b0;
      recent <= '0;
      header_sum <= '0;
      header_sum_folded <= '0;
      header_sum_good <= 1'b0;
      arp_long_enough <= 1'b0;
      ip_long_enough <= 1'b0;
      ip_length <= '0;
      ip_end <= '0;
      ip_payload <= '0;
      payload_length <= '0;
      payload_remaining <= '0;
      payload_open <= 1'b0;
      payload_final <= 1'b0;
      index_room <= 1'b0;
      lane <= '0;
      field_mac <= '0;
      field_ip <= '0;
      field_port <= '0;
      payload_write <= 1'b0;
      payload_index <= '0;
      payload_word <= '0;
      arp_valid <= 1'b0;
      command_valid <= 1'b0;
      fcs_error <= 1'b0;
      unknown_destination <= 1'b0;
      accepted <= 1'b0;
    end else begin
      payload_write <= 1'b0;
      arp_valid <= 1'b0;
      command_valid <= 1'b0;
      fcs_error <= 1'b0;
      unknown_destination <= 1'b0;
      accepted <= 1'b0;

      case (state)
        IDLE:
          if (rx_valid && rx_data == 8'h55)
            state <= PREAMBLE;
          else if (rx_valid)
            state <= DISCARD;

        PREAMBLE: begin
          position <= '0;
          crc <= '1;
          error_seen <= 1'b0;
          arp_match <= 1'b1;
          ip_match <= 1'b1;
          header_sum <= '0;
          payload_open <= 1'b0;
          lane <= '0;
          payload_index <= '0;
          if (!rx_valid)
            state <= IDLE;
          else if (rx_data == 8'hD5)
            state <= FRAME;
          else if (rx_data != 8'h55)
            state <= DISCARD;
        end

        FRAME:
          if (!rx_valid) begin
            state <= CHECK;
          end else begin
            crc <= crc_next;
            recent <= {recent[23:0], rx_data};
            if (position != '1)
              position <= position + 1'b1;
            if (rx_error)
              error_seen <= 1'b1;

            // destination and source address, sender of an ARP request
            if (position < 14'd12 || (position >= 14'd22 && position < 14'd28 && arp_match))
              field_mac <= {field_mac[39:0], rx_data};

            // IPv4 header checksum over bytes 14 to 33
            if (position >= 14'd15 && position < 14'd34 && position[0])
              header_sum <= header_sum + {4'h0, recent[7:0], rx_data};

            // Each check below takes the comparison of the bytes that ended
            // two positions earlier. A frame shorter than 46 bytes is refused
            // at the decision, so every check has been applied by then.
            case (position)
              14'd7: begin
                destination_own <= mac_is_own;
                destination_broadcast <= mac_is_broadcast;
              end
              14'd17: begin
                arp_match <= arp_match && arp_type_seen;
                ip_match <= ip_match && ip_type_seen;
              end
              14'd18: ip_length <= recent[15:0];
              14'd19: begin
                ip_end <= {1'b0, ip_length} + 17'd18;
                ip_payload <= {1'b0, ip_length} - 17'd20;
              end
              14'd21: arp_match <= arp_match && arp_sizes_seen;
              14'd23: begin
                arp_match <= arp_match && arp_opcode_seen;
                ip_match <= ip_match && ip_whole_seen;
              end
              14'd25: ip_match <= ip_match && ip_udp_seen;
              14'd30: if (ip_match) field_ip <= recent;
              14'd32: if (arp_match) field_ip <= recent;
              14'd34: header_sum_folded <= {1'b0, header_sum[15:0]} + {13'h0, header_sum[19:16]};
              14'd35: ip_match <= ip_match && ip_is_own;
              14'd36: field_port <= recent[15:0];
              14'd39: ip_match <= ip_match && ip_port_seen;
              14'd40: begin
                payload_length <= recent[15:0] - 16'd8;
                payload_remaining <= recent[15:0] - 16'd8;
                if (recent[15:0] < 16'd8 || ip_payload[16] || ip_payload[15:0] < recent[15:0])
                  ip_match <= 1'b0;
              end
              14'd43: arp_match <= arp_match && ip_is_own;
              default: ;
            endcase

            // command payload, packed big-endian into words
            if (position == 14'd41) begin
              payload_open <= ip_match && payload_remaining != '0;
              payload_final <= payload_remaining == 16'd1;
            end
            if (payload_open) begin
              payload_remaining <= payload_remaining - 1'b1;
              payload_open <= !payload_final;
              payload_final <= payload_remaining == 16'd2;
              lane <= lane + 1'b1;
              if (lane == 2'd0)
                payload_word <= {rx_data, 24'h0};
              else
                payload_word[{2'd3 - lane, 3'b000} +: 8] <= rx_data;
              if (lane == 2'd3 || payload_final)
                payload_write <= index_room;
            end
            if (payload_write)
              payload_index <= payload_index + 1'b1;
            index_room <= payload_index < 8'(PAYLOAD_WORDS);
          end

        DISCARD:
          if (!rx_valid)
            state <= IDLE;

        // a fold above 0xFFFF is at most 0x1000E and fails after its end-around carry
        CHECK: begin
          crc_good <= crc == CRC_RESIDUE && !error_seen;
          header_sum_good <= header_sum_folded == 17'h0FFFF;
          arp_long_enough <= position >= 14'd46;
          ip_long_enough <= position >= 14'd46 && {3'h0, position} >= ip_end;
          state <= DECIDE;
        end

        DECIDE: begin
          state <= IDLE;
          if (!crc_good) begin
            fcs_error <= 1'b1;
          end else if (arp_match && (destination_own || destination_broadcast) && arp_long_enough) begin
            accepted <= 1'b1;
            arp_valid <= 1'b1;
          end else if (ip_match && destination_own &&
                       header_sum_good && ip_long_enough) begin
            accepted <= 1'b1;
            command_valid <= 1'b1;
          end else begin
            unknown_destination <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end

endmodule
