module b_host_regions (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   reg_request,
  input  logic                   reg_write,
  input  logic [11:0]            reg_address,
  input  logic [31:0]            reg_write_data,
  output logic                   reg_done,
  output logic [31:0]            reg_read_data,
  output logic [2:0]             reg_status,

  input  logic [3:0]             event_start,
  input  logic [3:0][31:0]       event_number,
  output logic [3:0][15:0][39:0] active_rects,
  output logic [3:0][15:0]       active_generation
);

  localparam logic [39:0] EMPTY = {8'hff, 8'h00, 12'hfff, 12'h000};

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd3;
  localparam logic [2:0] STATUS_RANGE = 3'd5;
  localparam logic [2:0] STATUS_REFUSED = 3'd6;

  function automatic logic at_or_after(logic [31:0] event_a, logic [31:0] event_b);
    logic signed [31:0] difference;
    difference = event_a - event_b;
    return difference >= 0;
  endfunction

  // event starts, registered once because they come from four separate stages
  logic [3:0]       start_seen;
  logic [3:0][31:0] number_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      start_seen <= '0;
    else
      start_seen <= event_start;
  end

  always_ff @(posedge clk) begin
    number_seen <= event_number;
  end

  // register access
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [8:0]  clear_count;
  logic        clearing;
  logic        perform;
  logic        decide;

  // commit state
  logic             pending;
  logic [31:0]      pending_event;
  logic [3:0]       swapped;
  logic [3:0]       started;
  logic [3:0][31:0] last_event;
  logic [15:0]      generation;
  logic             flag_late;
  logic             flag_pending;
  logic [31:0]      commit_written;

  // starts and swaps as seen by an access decided in this cycle
  logic [3:0]       swap;
  logic             pending_left;
  logic [3:0]       late;
  logic [3:0]       late_before;
  logic [3:0]       late_earlier;
  logic [3:0][31:0] last_next;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      swap[q] = start_seen[q] && pending && !swapped[q] && at_or_after(number_seen[q], pending_event);
      last_next[q] = start_seen[q] ? number_seen[q] : last_event[q];
      late_earlier[q] = (started[q] || start_seen[q]) && at_or_after(last_next[q], access_data);
      late[q] = start_seen[q] ? at_or_after(number_seen[q], access_data) : late_before[q];
    end
    pending_left = pending && (swapped | swap) != 4'hf;
  end

  // The late test of a commit is split over the two cycles of the access to keep the start
  // multiplexer off the commit path. The last start before the access is tested when the access
  // is performed, and a start in its own cycle replaces that result when it is decided.
  always_ff @(posedge clk) begin
    late_before <= late_earlier;
  end

  // register access, held while the readback table is cleared after reset
  assign clearing = !clear_count[8];
  assign perform = access_valid && !clearing;

  // An access is decided in the cycle after it is performed, when start_seen holds the starts of
  // the cycle of the access. A start and an access that meet are then taken in the order start
  // first, without a path from the stages' unregistered starts into the commit logic.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      access_valid <= 1'b0;
      decide <= 1'b0;
      clear_count <= '0;
    end else begin
      decide <= perform;
      if (reg_request)
        access_valid <= 1'b1;
      else if (perform)
        access_valid <= 1'b0;
      if (clearing)
        clear_count <= clear_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request) begin
      access_write <= reg_write;
      access_address <= reg_address;
      access_data <= reg_write_data;
    end
  end

  // decode
  logic rect_access;
  logic commit_access;
  logic status_access;
  logic field_in_range;
  logic rect_write;
  logic commit_accept;

  assign rect_access = access_address[11:8] == 4'h0;
  assign commit_access = access_address == 12'h100;
  assign status_access = access_address == 12'h101;
  assign field_in_range = access_address[1] ? access_data[31:12] == '0 : access_data[31:8] == '0;
  assign rect_write = decide && access_write && rect_access && !pending_left && field_in_range;
  assign commit_accept = decide && access_write && commit_access && !pending_left && late == 4'h0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending <= 1'b0;
      pending_event <= '0;
      swapped <= '0;
      started <= '0;
      last_event <= '0;
      generation <= '0;
      flag_late <= 1'b0;
      flag_pending <= 1'b0;
      commit_written <= '0;
    end else begin
      started <= started | start_seen;
      last_event <= last_next;
      swapped <= swapped | swap;
      pending <= pending_left;

      if (decide && access_write && commit_access) begin
        commit_written <= access_data;
        if (pending_left)
          flag_pending <= 1'b1;
        else if (late != 4'h0)
          flag_late <= 1'b1;
      end
      if (decide && access_write && rect_access && pending_left)
        flag_pending <= 1'b1;

      // generation 0 stays with the empty set after reset
      if (commit_accept) begin
        pending <= 1'b1;
        pending_event <= access_data;
        swapped <= '0;
        generation <= generation == 16'hffff ? 16'd1 : generation + 16'd1;
      end

      if (decide && access_write && status_access) begin
        if (access_data[1])
          flag_late <= 1'b0;
        if (access_data[2])
          flag_pending <= 1'b0;
      end
    end
  end

  // The shadow write and the swap copy are applied one cycle late, to keep the comparisons
  // away from the enables of 5,120 flip-flops. They land on one edge only when a write is decided
  // in the cycle in which the last quadrant swaps, and the copy then takes the table without the
  // write, as the start-first order requires.
  logic        write_valid;
  logic [7:0]  write_address;
  logic [11:0] write_data;
  logic [3:0]  copy;
  logic [15:0] copy_generation;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_valid <= 1'b0;
      copy <= '0;
    end else begin
      write_valid <= rect_write;
      copy <= swap;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= access_address[7:0];
    write_data <= access_data[11:0];
    copy_generation <= generation;
  end

  // shadow and active tables
  logic [3:0][15:0][39:0] shadow;

  for (genvar q = 0; q < 4; q++) begin : quadrant
    for (genvar r = 0; r < 16; r++) begin : entry
      logic select;

      assign select = write_valid && write_address[7:2] == {2'(q), 4'(r)};

      always_ff @(posedge clk or posedge rst) begin
        if (rst)
          shadow[q][r] <= EMPTY;
        else if (select)
          case (write_address[1:0])
            2'd0: shadow[q][r][39:32] <= write_data[7:0];
            2'd1: shadow[q][r][31:24] <= write_data[7:0];
            2'd2: shadow[q][r][23:12] <= write_data;
            2'd3: shadow[q][r][11:0] <= write_data;
          endcase
      end
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        active_generation[q] <= '0;
        active_rects[q] <= {16{EMPTY}};
      end else if (copy[q]) begin
        active_rects[q] <= shadow[q];
        active_generation[q] <= copy_generation;
      end
    end
  end

  // Reads of HOST_RECT come from a block RAM copy of the shadow table, because a multiplexer
  // over 2,560 flip-flops would cost more than a thousand LUTs. The copy is refilled with
  // empty entries for 256 cycles after every reset.
  logic [7:0]  mirror_address;
  logic        mirror_write;
  logic [11:0] mirror_data;
  logic [11:0] mirror_read;
  logic [11:0] unused_mirror_port;

  always_comb begin
    mirror_address = clearing ? clear_count[7:0] : access_address[7:0];
    mirror_write = clearing || rect_write;
    if (!clearing)
      mirror_data = access_data[11:0];
    else
      case (clear_count[1:0])
        2'd0:    mirror_data = 12'h0ff;
        2'd2:    mirror_data = 12'hfff;
        default: mirror_data = 12'h000;
      endcase
  end

  ram_dp #(
    .WIDTH(12),
    .DEPTH(256)
  ) mirror (
    .clk          (clk),
    .enable_a     (clearing || decide),
    .write_a      (mirror_write),
    .address_a    (mirror_address),
    .write_data_a (mirror_data),
    .read_data_a  (mirror_read),
    .enable_b     (1'b0),
    .write_b      (1'b0),
    .address_b    ('0),
    .write_data_b ('0),
    .read_data_b  (unused_mirror_port)
  );

  // completion one cycle after the access
  logic        done_rect_read;
  logic [31:0] done_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_done <= 1'b0;
      reg_status <= STATUS_DONE;
      done_rect_read <= 1'b0;
      done_data <= '0;
    end else begin
      reg_done <= decide;
      if (decide) begin
        done_rect_read <= rect_access && !access_write;
        done_data <= '0;
        reg_status <= STATUS_DONE;
        if (rect_access) begin
          if (access_write && pending_left)
            reg_status <= STATUS_REFUSED;
          else if (access_write && !field_in_range)
            reg_status <= STATUS_RANGE;
        end else if (commit_access) begin
          if (access_write && !commit_accept)
            reg_status <= STATUS_REFUSED;
          done_data <= access_write ? '0 : commit_written;
        end else if (status_access) begin
          if (!access_write)
            done_data <= {generation, 8'd0, ~{4{pending_left}} | swapped | swap, 1'b0, flag_pending,
                          flag_late, pending_left};
        end else begin
          reg_status <= STATUS_NO_REGISTER;
        end
      end
    end
  end

  assign reg_read_data = done_rect_read ? {20'd0, mirror_read} : done_data;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (reg_request && (access_valid || decide))
      $error("b_host_regions: register request while an access is outstanding");
  end
`endif

endmodule
