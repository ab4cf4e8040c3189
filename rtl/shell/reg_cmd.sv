module reg_cmd #(
  parameter logic [15:0] MAGIC = 16'h544D,
  parameter logic [7:0]  VERSION = 8'd1,
  parameter int          MAXIMUM_ACCESSES = 64,
  parameter int          PAYLOAD_WORDS = 130
) (
  input  logic        clk_ctrl,
  input  logic        reset,

  // command FIFO, bit 32 marks the first word of a command
  input  logic        command_valid,
  input  logic [32:0] command_data,
  input  logic [9:0]  command_level,
  output logic        command_ready,

  // reply FIFO write side
  output logic        reply_write,
  output logic [32:0] reply_data,
  input  logic [9:0]  reply_level,

  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic [7:0]  access_status,

  input  logic [15:0] boot_count,
  output logic [31:0] bad_commands
);

  localparam logic [7:0] COMMAND_EXECUTED = 8'd0;
  localparam logic [7:0] COMMAND_REPEAT = 8'd1;
  localparam logic [7:0] COMMAND_BAD_LENGTH = 8'd2;
  localparam logic [7:0] STATUS_IN_RESET = 8'd1;

  typedef enum logic [3:0] {
    IDLE, WAIT, SOURCE, HEAD, SESSION, DECIDE, ROOM, EMIT,
    ACCESS_WORD, ACCESS_DATA, PERFORM, ANSWER, FILL, SKIP
  } state_t;
  state_t state;
  state_t after_emit;

  // stored reply of the last executed command, valid until a control reset
  (* no_rw_check *)
  logic [31:0] stored [128];
  logic        stored_valid;
  logic [31:0] stored_session;
  logic [7:0]  stored_count;
  logic [31:0] stored_word;
  logic [6:0]  stored_address;
  logic        stored_write;
  logic [31:0] stored_write_data;

  // command being handled
  logic [8:0]  words_left;
  logic [1:0]  index;
  logic [15:0] source_port;
  logic [15:0] length;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [31:0] head_word;
  logic [31:0] session;
  logic [7:0]  count;
  logic [7:0]  reply_count;
  logic [7:0]  command_status;
  logic [7:0]  access;
  logic [8:0]  emit;
  logic [8:0]  emit_last;
  logic [31:0] access_word;
  logic [7:0]  result_status;
  logic [31:0] result_data;
  logic        pop;
  logic        bad_command;
  logic [8:0]  head_words;
  logic        length_good;
  logic        repeat_command;
  logic [10:0] reply_words;

  always_ff @(posedge clk_ctrl) begin
    if (stored_write)
      stored[stored_address] <= stored_write_data;
    stored_word <= stored[7'(emit - 9'd6)];
  end

  assign command_ready = pop;
  assign count = head_word[7:0];
  assign length_good = count != 8'd0 && count <= 8'(MAXIMUM_ACCESSES) &&
                       length == {5'h0, count, 3'b000} + 16'd8;
  assign repeat_command = stored_valid && session == stored_session;
  assign reply_words = 11'd7 + {2'b00, reply_count, 1'b0};

  always_comb begin
    pop = 1'b0;
    case (state)
      IDLE: pop = command_valid && !command_data[32];
      SOURCE, HEAD, SESSION, ACCESS_DATA:
        pop = command_valid && (state == SOURCE || !command_data[32]);
      ACCESS_WORD: pop = command_valid && !command_data[32] && access != reply_count;
      SKIP: pop = command_valid && !command_data[32] && words_left != '0;
      default: ;
    endcase
  end

  always_ff @(posedge clk_ctrl or posedge reset)
    if (reset) begin
      state <= IDLE;
      after_emit <= IDLE;
      stored_valid <= 1'b0;
      stored_session <= '0;
      stored_count <= '0;
      stored_address <= '0;
      stored_write <= 1'b0;
      stored_write_data <= '0;
      words_left <= '0;
      index <= '0;
      source_port <= '0;
      length <= '0;
      source_mac <= '0;
      source_ip <= '0;
      head_word <= '0;
      session <= '0;
      reply_count <= '0;
      command_status <= '0;
      access <= '0;
      emit <= '0;
      emit_last <= '0;
      access_word <= '0;
      result_status <= '0;
      result_data <= '0;
      head_words <= '0;
      reply_write <= 1'b0;
      reply_data <= '0;
      access_request <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
      bad_command <= 1'b0;
    end else begin
      reply_write <= 1'b0;
      stored_write <= 1'b0;
      bad_command <= 1'b0;

      if (pop && state != SOURCE)
        words_left <= words_left - 1'b1;

      case (state)
        // a command is taken only when all of it is in the FIFO
        IDLE: begin
          index <= '0;
          if (command_valid && command_data[32]) begin
            head_words <= command_data[15:0] > 16'(4 * PAYLOAD_WORDS) ? 9'(PAYLOAD_WORDS)
                                                                      : 9'((command_data[15:0] + 16'd3) >> 2);
            state <= WAIT;
          end
        end

        WAIT:
          if (!command_valid)
            state <= IDLE;
          else if ({1'b0, command_level} >= {2'b00, head_words} + 11'd4)
            state <= SOURCE;

        SOURCE:
          if (command_valid) begin
            index <= index + 1'b1;
            case (index)
              2'd0: begin
                source_port <= command_data[31:16];
                length <= command_data[15:0];
                words_left <= head_words;
              end
              2'd1: source_mac[47:16] <= command_data[31:0];
              2'd2: source_mac[15:0] <= command_data[31:16];
              default: begin
                source_ip <= command_data[31:0];
                if (length < 16'd8) begin
                  bad_command <= 1'b1;
                  state <= SKIP;
                end else begin
                  state <= HEAD;
                end
              end
            endcase
          end

        HEAD:
          if (command_valid) begin
            if (command_data[32]) begin
              state <= IDLE;
            end else if (command_data[31:16] != MAGIC || command_data[15:8] != VERSION) begin
              bad_command <= 1'b1;
              state <= SKIP;
            end else begin
              head_word <= command_data[31:0];
              state <= SESSION;
            end
          end

        SESSION:
          if (command_valid) begin
            if (command_data[32]) begin
              state <= IDLE;
            end else begin
              session <= command_data[31:0];
              state <= DECIDE;
            end
          end

        DECIDE: begin
          emit <= '0;
          if (!length_good) begin
            reply_count <= '0;
            command_status <= COMMAND_BAD_LENGTH;
            after_emit <= SKIP;
          end else if (repeat_command) begin
            reply_count <= stored_count;
            command_status <= COMMAND_REPEAT;
            after_emit <= SKIP;
          end else begin
            reply_count <= count;
            command_status <= COMMAND_EXECUTED;
            after_emit <= ACCESS_WORD;
            stored_valid <= 1'b0;
          end
          state <= ROOM;
        end

        // the whole reply must fit before its first word is written
        ROOM: begin
          emit_last <= command_status == COMMAND_REPEAT ? 9'd6 + {reply_count, 1'b0} : 9'd6;
          access <= '0;
          if ({1'b0, reply_level} + reply_words <= 11'd512)
            state <= EMIT;
        end

        // destination, then command word, session and status, then stored accesses
        EMIT: begin
          reply_write <= 1'b1;
          case (emit)
            9'd0: reply_data <= {1'b1, source_port, 16'd12 + {5'h0, reply_count, 3'b000}};
            9'd1: reply_data <= {1'b0, source_mac[47:16]};
            9'd2: reply_data <= {1'b0, source_mac[15:0], 16'h0};
            9'd3: reply_data <= {1'b0, source_ip};
            9'd4: reply_data <= {1'b0, head_word[31:8], reply_count};
            9'd5: reply_data <= {1'b0, session};
            9'd6: reply_data <= {1'b0, boot_count, command_status, 8'h00};
            default: reply_data <= {1'b0, stored_word};
          endcase
          emit <= emit + 1'b1;
          if (emit == emit_last)
            state <= after_emit;
        end

        ACCESS_WORD:
          if (access == reply_count) begin
            stored_valid <= 1'b1;
            stored_session <= session;
            stored_count <= reply_count;
            state <= IDLE;
          end else if (command_valid) begin
            if (command_data[32]) begin
              index <= '0;
              state <= FILL;
            end else begin
              access_word <= command_data[31:0];
              state <= ACCESS_DATA;
            end
          end

        ACCESS_DATA:
          if (command_valid) begin
            if (command_data[32]) begin
              index <= '0;
              state <= FILL;
            end else begin
              access_request <= 1'b1;
              access_write <= access_word[31];
              access_address <= access_word[15:0];
              access_write_data <= command_data[31:0];
              state <= PERFORM;
            end
          end

        PERFORM:
          if (access_done) begin
            access_request <= 1'b0;
            result_status <= access_status;
            result_data <= access_write ? '0 : access_read_data;
            index <= '0;
            state <= ANSWER;
          end

        ANSWER: begin
          reply_write <= 1'b1;
          stored_write <= 1'b1;
          stored_address <= {access[5:0], index[0]};
          index <= index + 1'b1;
          if (index == 2'd0) begin
            reply_data <= {1'b0, access_write, 7'h0, result_status, access_address};
            stored_write_data <= {access_write, 7'h0, result_status, access_address};
          end else begin
            reply_data <= {1'b0, result_data};
            stored_write_data <= result_data;
            access <= access + 1'b1;
            state <= ACCESS_WORD;
          end
        end

        // A first word inside a command means that its tail never reached the
        // FIFO. The reply is completed with in-reset entries, so its length
        // stays as announced, and nothing is stored.
        FILL: begin
          reply_write <= 1'b1;
          index <= index + 1'b1;
          reply_data <= index[0] ? 33'h0 : {9'h0, STATUS_IN_RESET, 16'h0};
          if (index[0]) begin
            access <= access + 1'b1;
            if (access + 1'b1 == reply_count)
              state <= IDLE;
          end
        end

        SKIP:
          if (words_left == '0 || (command_valid && command_data[32]))
            state <= IDLE;

        default: state <= IDLE;
      endcase
    end

  // counted outside every reset
  initial bad_commands = '0;

  always_ff @(posedge clk_ctrl)
    if (bad_command)
      bad_commands <= bad_commands + 1'b1;

endmodule
