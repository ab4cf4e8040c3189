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
  input  logic [17:0] code_read_data,

  // code lengths of the active bank for the coder
  input  logic        length_enable,
  input  logic [9:0]  length_address,
  output logic [3:0]  length_data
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

  // yosys leaves this machine binary unless told, and one-hot takes fewer cells here
  (* fsm_encoding = "one-hot" *)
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
  logic [1:0]  move_step;
  logic [4:0]  assign_depth;
  logic [6:0]  taken;
  logic [15:0] running_code;
  logic [3:0]  reset_length;
  logic [1:0]  count_pending;
  logic [4:0]  depth_next;
  logic [6:0]  count_delta;
  logic [15:0] code_sum;

  assign busy = state != IDLE;

  // one step unit for node, down while depths and codes go from the root and the last leaf;
  // node equals next_node in NEW_WEIGHT, so the root's predecessor is a step down as well
  logic        node_down;
  logic [7:0]  node_moved;

  assign node_down = state == DEPTH_COUNT || state == CODE_WRITE || state == NEW_WEIGHT;
  assign node_moved = 8'(step(9'(node), node_down));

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

  // code count per length, in distributed ram
  logic [6:0]  length_counts [32];
  logic [4:0]  count_index;
  logic [6:0]  count_value;
  logic        count_write;
  logic [6:0]  count_write_data;

  assign count_value = length_counts[count_index];

  // steps of the count index, chosen last in the length limit because the choice waits on the count
  logic [4:0]  index_up;
  logic [4:0]  index_down;
  logic [4:0]  index_down_two;

  assign index_up = 5'(step(9'(count_index), 1'b0));
  assign index_down = 5'(step(9'(count_index), 1'b1));
  assign index_down_two = {4'(step(9'(count_index[4:1]), 1'b1)), count_index[0]};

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

  // code lengths of both banks at 0 to 1023 and the reset lengths from 1024 up, in one block ram
  typedef logic [3:0] lengths_t [2048];

  function automatic lengths_t initial_lengths();
    for (int address = 0; address < 2048; address++)
      initial_lengths[address] = address >= 1024 && address < 1024 + 407 ? initial_length(address - 1024) : 4'd0;
  endfunction

  // the table function goes through a parameter because yosys evaluates it to zero in an initial block
  localparam lengths_t INITIAL_LENGTHS = initial_lengths();

  (* ram_style = "block", no_rw_check *)
  logic [3:0] lengths [2048];

  initial begin
    for (int address = 0; address < 2048; address++)
      lengths[address] = INITIAL_LENGTHS[address];
  end

  logic        length_write;
  logic [10:0] length_write_address;

  assign length_write = state == CODE_WRITE;
  assign length_write_address = {!length_write, length_write && target, symbol_address};

  always_ff @(posedge clk) begin
    if (length_enable)
      length_data <= lengths[{1'b0, length_address}];
  end

  always_ff @(posedge clk) begin
    if (length_write)
      lengths[length_write_address] <= top_index;
    reset_length <= lengths[length_write_address];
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

  assign scan_issue = state == SCAN && histogram_grant && node != next_node;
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
        code_write_data = {count_index[3:0], node_word[13:0]};
      end
      FIRST_TOP:
        top_write = 1'b1;
      CODE_READ:
        code_enable = !init_mode;
      CODE_WRITE: begin
        code_enable = 1'b1;
        code_write = 1'b1;
        code_address = {target, symbol_address};
        code_write_data = 18'(top_value);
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
          count_index <= index_up;
          if (count_index == 5'd31)
            state <= init_mode ? COUNT : LEAF_CLEAR;
        end

        // reset tables, lengths from the generated list two cycles behind the symbol
        COUNT: begin
          if (node != 8'(size))
            node <= node_moved;
          if (count_pending[0])
            count_index <= 5'(reset_length);
          if (node == 8'(size) && count_pending == '0) begin
            running_code <= '0;
            count_index <= '0;
            state <= FIRST_BASE;
          end
        end

        LEAF_CLEAR: begin
          node <= node_moved;
          if (node == size_last) begin
            next_node <= FIRST_INTERNAL;
            node <= '0;
            first_valid <= 1'b0;
            second_valid <= 1'b0;
            state <= SCAN;
          end
        end

        // two lightest live nodes, ties to the lower index, with node as the scan index
        SCAN, SCAN_LAST: begin
          if (scan_issue)
            node <= node == size_last ? FIRST_INTERNAL : node_moved;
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
          if (state == SCAN && node == next_node)
            state <= SCAN_LAST;
          if (state == SCAN_LAST && scan_pending == '0) begin
            node <= first_node;
            state <= LINK_FIRST;
          end
        end

        // node carries the three addresses of the link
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
            first_valid <= 1'b0;
            second_valid <= 1'b0;
            if (next_node == root) begin
              node <= node_moved;
              state <= DEPTH_READ;
            end else begin
              node <= '0;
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
            node <= node == FIRST_INTERNAL ? size_last : node_moved;
            state <= DEPTH_READ;
          end

        // move the deepest pairs up until every length fits 15 bits
        // the count index is the longer length here, and the shorter one in the search
        LIMIT_CHECK:
          if (!limit_length[4]) begin
            assign_depth <= 5'd1;
            count_index <= 5'd1;
            taken <= '0;
            node <= '0;
            state <= ASSIGN_NEXT;
          end else if (count_value == '0) begin
            limit_length <= index_down;
            count_index <= index_down;
          end else begin
            count_index <= index_down_two;
            state <= LIMIT_SEARCH;
          end

        // counts moved one per cycle: shorter, shorter + 1, longer - 1, longer
        LIMIT_SEARCH: begin
          count_index <= count_value == '0 ? index_down : index_up;
          if (count_value != '0) begin
            move_step <= '0;
            state <= LIMIT_MOVE;
          end
        end

        LIMIT_MOVE: begin
          move_step <= 2'(step(9'(move_step), 1'b0));
          if (move_step == 2'd0)
            count_index <= 5'(step(9'(limit_length), 1'b1));
          else if (move_step == 2'd1)
            count_index <= index_up;
          if (move_step == 2'd2)
            state <= LIMIT_CHECK;
        end

        // new lengths in order of old length, then symbol, the length being the count index
        ASSIGN_NEXT:
          if (taken == count_value && count_index != 5'd15) begin
            count_index <= index_up;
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
              running_code <= '0;
              count_index <= '0;
              state <= FIRST_BASE;
            end else begin
              state <= ASSIGN_NEXT;
            end
          end else begin
            node <= node_moved;
            state <= ASSIGN_NEXT;
          end
        end

        // last code of every length from the counts below it, the length being the count index
        FIRST_BASE: begin
          running_code <= code_sum << 1;
          count_index <= index_up;
          top_index <= index_up[3:0];
          state <= FIRST_TOP;
        end

        FIRST_TOP:
          if (count_index == 5'd15) begin
            node <= size_last;
            state <= CODE_READ;
          end else begin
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
            node <= node_moved;
            state <= CODE_READ;
          end

        CLEAR:
          if (init_mode || histogram_grant) begin
            node <= node_moved;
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
    scan_pending_index[0] <= node;
    scan_pending_index[1] <= scan_pending_index[0];
    scan_pending_leaf <= {scan_pending_leaf[0], !node[7]};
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
      scan_weight_address <= node == size_last ? 9'd407 : step(scan_weight_address, 1'b0);
    end
  end

endmodule
