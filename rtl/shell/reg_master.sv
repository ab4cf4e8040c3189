module reg_master #(
  parameter int TIMEOUT = 1024,
  parameter int DOMAINS = 7
) (
  input  logic                       clk_ctrl,
  input  logic                       reset,

  input  logic                       access_request,
  input  logic                       access_write,
  input  logic [15:0]                access_address,
  input  logic [31:0]                access_write_data,
  output logic                       access_done,
  output logic [31:0]                access_read_data,
  output logic [7:0]                 access_status,

  output logic                       control_request,
  output logic                       control_write,
  output logic [7:0]                 control_address,
  output logic [31:0]                control_write_data,
  input  logic                       control_done,
  input  logic [31:0]                control_read_data,
  input  logic [2:0]                 control_status,

  // domains 0 to 3 the links, 4 core, 5 memory, 6 receive
  input  logic [DOMAINS-1:0]         domain_reset,
  output logic [DOMAINS-1:0]         target_request,
  output logic                       target_write,
  output logic [11:0]                target_address,
  output logic [31:0]                target_write_data,
  input  logic [DOMAINS-1:0]         target_acknowledge,
  input  logic [DOMAINS-1:0][31:0]   target_read_data,
  input  logic [DOMAINS-1:0][2:0]    target_status
);

  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_IN_RESET = 8'd1;
  localparam logic [7:0] STATUS_TIMEOUT = 8'd2;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'd3;

  localparam int DOMAIN_CORE = 4;
  localparam int DOMAIN_MEMORY = 5;
  localparam int DOMAIN_RECEIVE = 6;

  // domain state seen from here
  logic [DOMAINS-1:0] in_reset;
  logic [DOMAINS-1:0] acknowledge_seen;

  sync_bit #(.WIDTH(DOMAINS), .RESET_VALUE(1'b1)) reset_sync (
    .clk(clk_ctrl), .reset(reset), .d(domain_reset), .q(in_reset)
  );

  sync_bit #(.WIDTH(DOMAINS)) acknowledge_sync (
    .clk(clk_ctrl), .reset(reset), .d(target_acknowledge), .q(acknowledge_seen)
  );

  // address decode
  logic        is_control;
  logic        is_remote;
  logic [2:0]  remote;
  logic [11:0] offset;

  always_comb begin
    is_control = 1'b0;
    is_remote = 1'b0;
    remote = '0;
    offset = {4'h0, access_address[7:0]};
    case (access_address[15:12])
      4'h0: is_control = access_address[11:8] == 4'h0;
      4'h1: begin
        is_remote = access_address[11:10] == 2'b00;
        remote = {1'b0, access_address[9:8]};
      end
      4'h2: begin
        is_remote = 1'b1;
        remote = 3'(DOMAIN_CORE);
        offset = access_address[11:0];
      end
      4'h3: begin
        is_remote = access_address[11:8] == 4'h0;
        remote = 3'(DOMAIN_MEMORY);
      end
      4'h4: begin
        is_remote = access_address[11:8] == 4'h0;
        remote = 3'(DOMAIN_RECEIVE);
      end
      default: ;
    endcase
  end

  typedef enum logic [2:0] {IDLE, CONTROL_WAIT, REMOTE_CLEAR, REMOTE_WAIT, FINISH} state_t;
  state_t state;

  logic [$clog2(TIMEOUT)-1:0] timer;
  logic                       timer_expired;
  logic [2:0]                 domain;
  logic [7:0]                 status;
  logic [31:0]                read_data;

  logic                       target_start;
  logic                       target_launch;

  // a request goes out at once when the last acknowledge has already fallen
  assign timer_expired = &timer;
  assign target_start = access_request && !access_done && is_remote && !in_reset[remote] &&
                        !acknowledge_seen[remote];
  assign target_launch = state == IDLE ? target_start
                                       : state == REMOTE_CLEAR && !in_reset[domain] && !timer_expired &&
                                         !acknowledge_seen[domain];

  // The bus is loaded only in the cycle that raises a request and is left out
  // of the reset, so a control reset drops the request and never changes the
  // address, write flag or data that a target may be sampling.
  initial begin
    target_write = 1'b0;
    target_address = '0;
    target_write_data = '0;
  end

  always_ff @(posedge clk_ctrl)
    if (target_launch) begin
      target_write <= access_write;
      target_address <= offset;
      target_write_data <= access_write_data;
    end

  always_ff @(posedge clk_ctrl or posedge reset)
    if (reset) begin
      state <= IDLE;
      timer <= '0;
      domain <= '0;
      status <= '0;
      read_data <= '0;
      access_done <= 1'b0;
      access_read_data <= '0;
      access_status <= '0;
      control_request <= 1'b0;
      control_write <= 1'b0;
      control_address <= '0;
      control_write_data <= '0;
      target_request <= '0;
    end else begin
      access_done <= 1'b0;
      control_request <= 1'b0;

      case (state)
        IDLE:
          if (access_request && !access_done) begin
            timer <= '0;
            read_data <= '0;
            domain <= remote;
            if (is_control) begin
              control_request <= 1'b1;
              control_write <= access_write;
              control_address <= access_address[7:0];
              control_write_data <= access_write_data;
              state <= CONTROL_WAIT;
            end else if (!is_remote) begin
              status <= STATUS_NO_REGISTER;
              state <= FINISH;
            end else if (in_reset[remote]) begin
              status <= STATUS_IN_RESET;
              state <= FINISH;
            end else if (target_start) begin
              target_request[remote] <= 1'b1;
              state <= REMOTE_WAIT;
            end else begin
              state <= REMOTE_CLEAR;
            end
          end

        CONTROL_WAIT: begin
          timer <= timer + 1'b1;
          if (control_done) begin
            status <= {5'h0, control_status};
            read_data <= control_read_data;
            state <= FINISH;
          end else if (timer_expired) begin
            status <= STATUS_TIMEOUT;
            state <= FINISH;
          end
        end

        // The acknowledge of the previous access to this domain must have
        // fallen first, including one that arrived after a timeout.
        REMOTE_CLEAR: begin
          timer <= timer + 1'b1;
          if (in_reset[domain]) begin
            status <= STATUS_IN_RESET;
            state <= FINISH;
          end else if (timer_expired) begin
            status <= STATUS_TIMEOUT;
            state <= FINISH;
          end else if (target_launch) begin
            target_request[domain] <= 1'b1;
            state <= REMOTE_WAIT;
          end
        end

        REMOTE_WAIT: begin
          timer <= timer + 1'b1;
          if (in_reset[domain]) begin
            target_request <= '0;
            status <= STATUS_IN_RESET;
            state <= FINISH;
          end else if (acknowledge_seen[domain]) begin
            target_request <= '0;
            status <= {5'h0, target_status[domain]};
            read_data <= target_read_data[domain];
            state <= FINISH;
          end else if (timer_expired) begin
            target_request <= '0;
            status <= STATUS_TIMEOUT;
            state <= FINISH;
          end
        end

        FINISH: begin
          access_done <= 1'b1;
          access_status <= status;
          access_read_data <= status == STATUS_DONE ? read_data : '0;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

endmodule
