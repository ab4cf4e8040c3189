module a_coder_rebuild
  import a_coder_tables::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start_init,
  input  logic        start_build,
  input  logic        source_bank,
  input  logic        target_bank,
  output logic        busy,

  // histogram ports, only while granted
  input  logic        histogram_grant,
  output logic        histogram_read,
  output logic [9:0]  histogram_read_address,
  input  logic [17:0] histogram_read_data,
  output logic        histogram_write,
  output logic [9:0]  histogram_write_address,
  output logic [17:0] histogram_write_data,

  // code table port b
  output logic        code_enable,
  output logic        code_write,
  output logic [9:0]  code_address,
  output logic [17:0] code_write_data,
  input  logic [17:0] code_read_data
);

  localparam logic [17:0] WEIGHT_MAX = '1;

  typedef enum logic [4:0] {
    IDLE,
    CLASS_START,
    COUNT_CLEAR,
    COUNT,
    LEAF_CLEAR,
    SCAN,
    SCAN_LAST,
    LINK_FIRST,
    LINK_SECOND,
    NEW_NODE,
    NEW_WEIGHT,
    DEPTH_READ,
    DEPTH_WAIT,
    DEPTH_PARENT,
    DEPTH_PARENT_READ,
    DEPTH_PARENT_WAIT,
    DEPTH_WRITE,
    DEPTH_COUNT,
    LIMIT_CHECK,
    LIMIT_SEARCH,
    LIMIT_MOVE,
    ASSIGN_NEXT,
    ASSIGN_WAIT,
    ASSIGN_WRITE,
    FIRST_BASE,
    FIRST_TOP,
    CODE_READ,
    CODE_WAIT,
    CODE_LOOK,
    CODE_WRITE,
    CLEAR
  } state_t;

  function automatic logic [8:0] class_offset(input logic [2:0] index);
    case (index)
      3'd0: class_offset = 9'd0;
      3'd1: class_offset = 9'd17;
      3'd2: class_offset = 9'd55;
      3'd3: class_offset = 9'd119;
      3'd4: class_offset = 9'd183;
      3'd5: class_offset = 9'd279;
      default: class_offset = 9'd343;
    endcase
  endfunction

  function automatic logic [6:0] class_size(input logic [2:0] index);
    case (index)
      3'd0: class_size = 7'd17;
      3'd1: class_size = 7'd38;
      3'd4: class_size = 7'd96;
      default: class_size = 7'd64;
    endcase
  endfunction

  // internal nodes are numbered from 151 up, so node n sits at address {n[7], n} and the
  // internal ones from 407 up; leaves stay below 128
  localparam logic [7:0] FIRST_INTERNAL = 8'd151;

  // last leaf and root of a class, as constants
  function automatic logic [7:0] class_last(input logic [2:0] index);
    case (index)
      3'd0: class_last = 8'd16;
      3'd1: class_last = 8'd37;
      3'd4: class_last = 8'd95;
      default: class_last = 8'd63;
    endcase
  endfunction

  function automatic logic [7:0] class_root(input logic [2:0] index);
    case (index)
      3'd0: class_root = 8'd166;
      3'd1: class_root = 8'd187;
      3'd4: class_root = 8'd245;
      default: class_root = 8'd213;
    endcase
  endfunction

  // small compares and counters in plain logic, because a carry chain costs more cells at these widths
  function automatic logic below(input logic [7:0] left, input logic [7:0] right);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 8; i++)
      result = left[i] == right[i] ? result : right[i];
    return result;
  endfunction

  function automatic logic [8:0] step(input logic [8:0] value, input logic down);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 9; i++) begin
      step[i] = value[i] ^ carry;
      carry = carry && (value[i] ^ down);
    end
  endfunction

  state_t      state;
  logic        init_mode;
  logic        source;
  logic        target;
  logic [2:0]  class_index;
  logic [8:0]  offset;
  logic [6:0]  size;
  logic [7:0]  size_last;
  logic [7:0]  root;

  // node words: length 17:14, depth 13:9, parent 8:1, linked 0
  logic [7:0]  node;
  logic [7:0]  next_node;
  logic [7:0]  scan_index;
  logic        first_valid;
  logic        second_valid;
  logic [7:0]  first_node;
  logic [7:0]  second_node;
  logic [17:0] first_weight;
  logic [17:0] second_weight;
  logic [18:0] weight_sum;
  logic [17:0] new_weight;

  logic [4:0]  natural_longest;
  logic [4:0]  limit_length;
  logic [4:0]  limit_shorter;
  logic [1:0]  move_step;
  logic [4:0]  assign_depth;
  logic [3:0]  current_length;
  logic [6:0]  taken;
  logic [15:0] running_code;
  logic [4:0]  code_length;
  logic [3:0]  reset_length;
  logic [1:0]  count_pending;
  logic [4:0]  depth_next;
  logic [6:0]  count_delta;
  logic [15:0] code_sum;

  assign busy = state != IDLE;

  // one address adder per memory, fed by the index that the state needs
  logic [7:0]  code_index;
  logic [8:0]  symbol_address;
  logic [9:0]  node_address;
  logic [9:0]  weight_address;

  assign symbol_address = offset + 9'(node);
  assign code_index = state == DEPTH_PARENT_READ ? first_node : node;
  assign node_address = {target, code_index[7], code_index};
  assign weight_address = state == CLEAR ? {source, symbol_address} : {source, next_node[7], next_node};

  // block ram outputs registered before any use
  logic [17:0] node_word;
  logic [17:0] weight_word;
  logic        weight_zero;

  always_ff @(posedge clk) begin
    node_word <= code_read_data;
    weight_word <= histogram_read_data;
    weight_zero <= histogram_read_data == '0;
  end

  // reset lengths as block ram contents
  typedef logic [3:0] reset_lengths_t [512];

  function automatic reset_lengths_t reset_lengths();
    for (int symbol = 0; symbol < 512; symbol++)
      reset_lengths[symbol] = symbol < 407 ? initial_length(symbol) : 4'd0;
  endfunction

  // the table function goes through a parameter because yosys evaluates it to zero in an initial block
  localparam reset_lengths_t RESET_LENGTHS = reset_lengths();

  (* ram_style = "block" *)
  logic [3:0] reset_table [512];

  initial begin
    for (int symbol = 0; symbol < 512; symbol++)
      reset_table[symbol] = RESET_LENGTHS[symbol];
  end

  always_ff @(posedge clk)
    reset_length <= reset_table[symbol_address];

  // code count per length, in distributed ram
  logic [6:0]  length_counts [32];
  logic [4:0]  count_index;
  logic [6:0]  count_value;
  logic        count_write;
  logic [6:0]  count_write_data;

  assign count_value = length_counts[count_index];

  always_ff @(posedge clk) begin
    if (count_write)
      length_counts[count_index] <= count_write_data;
  end

  // next code of each length, handed out downwards
  logic [15:0] top_codes [16];
  logic [3:0]  top_index;
  logic [15:0] top_value;
  logic        top_write;
  logic [15:0] top_write_data;

  assign top_value = top_codes[top_index];

  always_ff @(posedge clk) begin
    if (top_write)
      top_codes[top_index] <= top_write_data;
  end

  // scan reads a node word and its weight together, compared two cycles later
  logic        scan_issue;
  logic [1:0]  scan_pending;
  logic [7:0]  scan_pending_index [2];
  logic [1:0]  scan_pending_leaf;
  logic [17:0] scan_weight;
  logic        scan_live;

  // the scan weight address counts along with the index, leaves first and then the internal nodes
  logic [8:0]  scan_weight_address;

  assign scan_issue = state == SCAN && histogram_grant && scan_index != next_node;
  assign depth_next = 5'(step(9'(node_word[13:9]), 1'b0));
  // a zero leaf count counts as one; the zero test is registered with the word, off the compare path
  assign scan_weight = {weight_word[17:1], weight_word[0] || (scan_pending_leaf[1] && weight_zero)};
  assign scan_live = !node_word[0];
  assign weight_sum = 19'(first_weight) + 19'(second_weight);

  always_comb begin
    histogram_read = 1'b0;
    histogram_read_address = {source, scan_weight_address};
    histogram_write = 1'b0;
    histogram_write_address = weight_address;
    histogram_write_data = new_weight;
    code_enable = 1'b0;
    code_write = 1'b0;
    code_address = node_address;
    code_write_data = '0;
    count_write = 1'b0;
    count_delta = 7'd1;
    top_write = 1'b0;

    case (state)
      COUNT_CLEAR:
        count_write = 1'b1;
      COUNT:
        count_write = count_pending[1];
      LEAF_CLEAR: begin
        code_enable = 1'b1;
        code_write = 1'b1;
      end
      SCAN: begin
        histogram_read = scan_issue;
        code_enable = scan_issue;
        code_address = {target, scan_index[7], scan_index};
      end
      LINK_FIRST, LINK_SECOND: begin
        code_enable = 1'b1;
        code_write = 1'b1;
        code_write_data = {9'd0, next_node, 1'b1};
      end
      NEW_NODE: begin
        code_enable = 1'b1;
        code_write = 1'b1;
      end
      NEW_WEIGHT:
        histogram_write = histogram_grant;
      DEPTH_READ, DEPTH_PARENT_READ:
        code_enable = 1'b1;
      DEPTH_WRITE: begin
        code_enable = 1'b1;
        code_write = 1'b1;
        code_write_data = {4'd0, depth_next, first_node, 1'b1};
      end
      DEPTH_COUNT:
        count_write = !node[7];
      LIMIT_SEARCH: begin
        count_write = count_value != '0;
        count_delta = 7'h7f;
      end
      LIMIT_MOVE: begin
        count_write = 1'b1;
        case (move_step)
          2'd0: count_delta = 7'd2;
          2'd1: count_delta = 7'd1;
          default: count_delta = 7'h7e;
        endcase
      end
      ASSIGN_NEXT:
        code_enable = 1'b1;
      ASSIGN_WRITE: begin
        code_enable = node_word[13:9] == assign_depth;
        code_write = 1'b1;
        code_write_data = {current_length, node_word[13:0]};
      end
      FIRST_TOP:
        top_write = 1'b1;
      CODE_READ:
        code_enable = !init_mode;
      CODE_WRITE: begin
        code_enable = 1'b1;
        code_write = 1'b1;
        code_address = {target, symbol_address};
        code_write_data = (18'd1 << top_index) | 18'(top_value);
        top_write = 1'b1;
      end
      CLEAR: begin
        histogram_write = histogram_grant;
        histogram_write_data = '0;
      end
      default: ;
    endcase
  end

  // one adder for the length counts, one for the codes and one decrement for the next codes
  assign count_write_data = state == COUNT_CLEAR ? 7'd0 : count_value + count_delta;
  assign code_sum = running_code + 16'(count_value);
  assign top_write_data = (state == FIRST_TOP ? code_sum : top_value) - 16'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      init_mode <= 1'b0;
      source <= 1'b0;
      target <= 1'b0;
      class_index <= '0;
      scan_pending <= '0;
      count_pending <= '0;
    end else begin
      scan_pending <= {scan_pending[0], scan_issue};
      count_pending <= {count_pending[0], state == COUNT && node != 8'(size)};

      case (state)
        IDLE:
          if (start_init || start_build) begin
            init_mode <= start_init;
            source <= source_bank;
            target <= target_bank;
            class_index <= 3'd6;
            state <= CLASS_START;
          end

        CLASS_START: begin
          natural_longest <= '0;
          node <= '0;
          count_index <= '0;
          state <= COUNT_CLEAR;
        end

        COUNT_CLEAR: begin
          count_index <= 5'(step(9'(count_index), 1'b0));
          if (count_index == 5'd31)
            state <= init_mode ? COUNT : LEAF_CLEAR;
        end

        // reset tables, lengths from the generated list two cycles behind the symbol
        COUNT: begin
          if (node != 8'(size))
            node <= 8'(step(9'(node), 1'b0));
          if (count_pending[0])
            count_index <= 5'(reset_length);
          if (node == 8'(size) && count_pending == '0) begin
            code_length <= 5'd1;
            running_code <= '0;
            count_index <= '0;
            state <= FIRST_BASE;
          end
        end

        LEAF_CLEAR: begin
          node <= 8'(step(9'(node), 1'b0));
          if (node == size_last) begin
            next_node <= FIRST_INTERNAL;
            scan_index <= '0;
            first_valid <= 1'b0;
            second_valid <= 1'b0;
            state <= SCAN;
          end
        end

        // two lightest live nodes, ties to the lower index
        SCAN, SCAN_LAST: begin
          if (scan_issue)
            scan_index <= scan_index == size_last ? FIRST_INTERNAL : 8'(step(9'(scan_index), 1'b0));
          if (scan_pending[1] && scan_live) begin
            if (!first_valid || scan_weight < first_weight) begin
              first_valid <= 1'b1;
              first_node <= scan_pending_index[1];
              first_weight <= scan_weight;
              second_valid <= first_valid;
              second_node <= first_node;
              second_weight <= first_weight;
            end else if (!second_valid || scan_weight < second_weight) begin
              second_valid <= 1'b1;
              second_node <= scan_pending_index[1];
              second_weight <= scan_weight;
            end
          end
          if (state == SCAN && scan_index == next_node)
            state <= SCAN_LAST;
          if (state == SCAN_LAST && scan_pending == '0) begin
            node <= first_node;
            state <= LINK_FIRST;
          end
        end

        // node is free during the merges, so it carries the three addresses of the link
        LINK_FIRST: begin
          node <= second_node;
          state <= LINK_SECOND;
        end

        LINK_SECOND: begin
          node <= next_node;
          state <= NEW_NODE;
        end

        NEW_NODE:
          state <= NEW_WEIGHT;

        NEW_WEIGHT:
          if (histogram_grant) begin
            scan_index <= '0;
            first_valid <= 1'b0;
            second_valid <= 1'b0;
            if (next_node == root) begin
              node <= 8'(step(9'(next_node), 1'b1));
              state <= DEPTH_READ;
            end else begin
              next_node <= 8'(step(9'(next_node), 1'b0));
              state <= SCAN;
            end
          end

        // depth of every node from its parent, root first
        DEPTH_READ:
          state <= DEPTH_WAIT;

        DEPTH_WAIT:
          state <= DEPTH_PARENT;

        DEPTH_PARENT: begin
          first_node <= node_word[8:1];
          state <= DEPTH_PARENT_READ;
        end

        DEPTH_PARENT_READ:
          state <= DEPTH_PARENT_WAIT;

        DEPTH_PARENT_WAIT:
          state <= DEPTH_WRITE;

        DEPTH_WRITE: begin
          count_index <= depth_next;
          if (!node[7] && below(8'(natural_longest), 8'(depth_next)))
            natural_longest <= depth_next;
          state <= DEPTH_COUNT;
        end

        DEPTH_COUNT:
          if (node == '0) begin
            limit_length <= natural_longest;
            count_index <= natural_longest;
            state <= LIMIT_CHECK;
          end else begin
            node <= node == FIRST_INTERNAL ? size_last : 8'(step(9'(node), 1'b1));
            state <= DEPTH_READ;
          end

        // move the deepest pairs up until every length fits 15 bits
        LIMIT_CHECK:
          if (!limit_length[4]) begin
            assign_depth <= 5'd1;
            current_length <= 4'd1;
            count_index <= 5'd1;
            taken <= '0;
            node <= '0;
            state <= ASSIGN_NEXT;
          end else if (count_value == '0) begin
            limit_length <= 5'(step(9'(limit_length), 1'b1));
            count_index <= 5'(step(9'(limit_length), 1'b1));
          end else begin
            limit_shorter <= 5'(step(step(9'(limit_length), 1'b1), 1'b1));
            count_index <= 5'(step(step(9'(limit_length), 1'b1), 1'b1));
            state <= LIMIT_SEARCH;
          end

        // counts moved one per cycle: shorter, shorter + 1, longer - 1, longer
        LIMIT_SEARCH:
          if (count_value == '0) begin
            limit_shorter <= 5'(step(9'(limit_shorter), 1'b1));
            count_index <= 5'(step(9'(limit_shorter), 1'b1));
          end else begin
            move_step <= '0;
            count_index <= 5'(step(9'(limit_shorter), 1'b0));
            state <= LIMIT_MOVE;
          end

        LIMIT_MOVE: begin
          move_step <= 2'(step(9'(move_step), 1'b0));
          case (move_step)
            2'd0: count_index <= 5'(step(9'(limit_length), 1'b1));
            default: count_index <= limit_length;
          endcase
          if (move_step == 2'd2)
            state <= LIMIT_CHECK;
        end

        // new lengths in order of old length, then symbol
        ASSIGN_NEXT:
          if (taken == count_value && current_length != 4'd15) begin
            current_length <= 4'(step(9'(current_length), 1'b0));
            count_index <= 5'(step(9'(current_length), 1'b0));
            taken <= '0;
          end else begin
            state <= ASSIGN_WAIT;
          end

        ASSIGN_WAIT:
          state <= ASSIGN_WRITE;

        ASSIGN_WRITE: begin
          if (node_word[13:9] == assign_depth)
            taken <= 7'(step(9'(taken), 1'b0));
          if (node == size_last) begin
            node <= '0;
            assign_depth <= 5'(step(9'(assign_depth), 1'b0));
            if (assign_depth == natural_longest) begin
              code_length <= 5'd1;
              running_code <= '0;
              count_index <= '0;
              state <= FIRST_BASE;
            end else begin
              state <= ASSIGN_NEXT;
            end
          end else begin
            node <= 8'(step(9'(node), 1'b0));
            state <= ASSIGN_NEXT;
          end
        end

        // last code of every length from the counts below it
        FIRST_BASE: begin
          running_code <= code_sum << 1;
          count_index <= code_length;
          top_index <= code_length[3:0];
          state <= FIRST_TOP;
        end

        FIRST_TOP:
          if (code_length == 5'd15) begin
            node <= size_last;
            state <= CODE_READ;
          end else begin
            code_length <= 5'(step(9'(code_length), 1'b0));
            state <= FIRST_BASE;
          end

        CODE_READ:
          state <= CODE_WAIT;

        CODE_WAIT:
          state <= CODE_LOOK;

        CODE_LOOK: begin
          top_index <= init_mode ? reset_length : node_word[17:14];
          state <= CODE_WRITE;
        end

        CODE_WRITE:
          if (node == '0) begin
            state <= CLEAR;
          end else begin
            node <= 8'(step(9'(node), 1'b1));
            state <= CODE_READ;
          end

        CLEAR:
          if (init_mode || histogram_grant) begin
            node <= 8'(step(9'(node), 1'b0));
            if (init_mode || node == size_last) begin
              if (class_index == '0) begin
                state <= IDLE;
              end else begin
                class_index <= 3'(step(9'(class_index), 1'b1));
                state <= CLASS_START;
              end
            end
          end

        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    scan_pending_index[0] <= scan_index;
    scan_pending_index[1] <= scan_pending_index[0];
    scan_pending_leaf <= {scan_pending_leaf[0], !scan_index[7]};
    new_weight <= weight_sum[18] ? WEIGHT_MAX : weight_sum[17:0];
    if (state == CLASS_START) begin
      offset <= class_offset(class_index);
      size <= class_size(class_index);
      size_last <= class_last(class_index);
      root <= class_root(class_index);
    end
    if (state != SCAN && state != SCAN_LAST) begin
      scan_weight_address <= offset;
    end else if (scan_issue) begin
      scan_weight_address <= scan_index == size_last ? 9'd407 : step(scan_weight_address, 1'b0);
    end
  end

endmodule
