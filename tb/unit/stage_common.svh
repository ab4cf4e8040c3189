localparam int ROWS = 38;
localparam int DEPTH = 2048;
localparam int REPORTS = 6;

logic   clk = 1'b0;
logic   rst = 1'b1;
longint cycle = 0;

always #5.555 clk = !clk;

// counted on the falling edge, so every process sees one value at a rising edge
always @(negedge clk)
  cycle <= cycle + 1;

// planted faults and failure reports
string test_case = "";
string plant = "";
bit    plant_used = 1'b0;
int    errors [string];
int    transfers [string];

function automatic bit planted(input string name);
  if (plant != name || plant_used)
    return 1'b0;
  plant_used = 1'b1;
  $display("planted: %s at cycle %0d", name, cycle);
  return 1'b1;
endfunction

function automatic void report(input string name, input string what);
  if (!errors.exists(name))
    errors[name] = 0;
  errors[name]++;
  if (errors[name] <= REPORTS)
    $display("FAIL: %s: cycle %0d: %s", name, cycle, what);
endfunction

// the last cycle in which any port moved, for a wait that fails only on a stage that stopped
longint last_progress = 0;

function automatic void note(input string what, input int amount = 1);
  if (what != "held cycles" && what != "reset cycles")
    last_progress = cycle;
  if (!transfers.exists(what))
    transfers[what] = 0;
  transfers[what] += amount;
endfunction

// one xorshift stream per agent, so the order of agents within an edge cannot change them
logic [63:0] random_state [16];

initial
  for (int i = 0; i < 16; i++)
    random_state[i] = 64'h9e3779b97f4a7c15 * 64'(i + 1);

function automatic logic [63:0] random_word(input int stream);
  logic [63:0] state;
  state = random_state[stream];
  state = state ^ (state << 13);
  state = state ^ (state >> 7);
  state = state ^ (state << 17);
  random_state[stream] = state;
  return state;
endfunction

function automatic int random_below(input int stream, input int limit);
  logic [63:0] state;
  state = random_word(stream);
  return limit <= 1 ? 0 : int'(state[62:32] % 31'(limit));
endfunction

// items from the vector file
typedef struct {
  logic [31:0]       number;
  bit                marker;
  logic [63:0]       header;
  logic [69:0]       trailer;
  int                count;
  int                cluster_base;
  logic [4:0]        win_count;
  logic [4:0]        win_found;
  bit                overflow;
  logic [15:0][12:0] peaks;
  int                window_base;
  int                expect_base;
  int                expect_length;
} item_t;

item_t       items [$];
logic [63:0] clusters [$];
logic [13:0] centers [$];
logic [8:0]  halves [$];
logic [31:0] expected [$];

// stage ports of both variants, one set per quadrant
logic [3:0]        event_valid;
logic [3:0]        event_marker;
logic [63:0]       event_header [4];
logic [69:0]       event_trailer [4];
logic [10:0]       event_first [4];
logic [10:0]       event_count [4];
logic [3:0]        event_done;
logic [3:0]        read_valid;
logic [3:0]        read_ready;
logic [10:0]       read_address [4];
logic [3:0]        data_valid;
logic [63:0]       data_word [4];
logic [3:0]        win_valid;
logic [3:0]        win_release;
logic [31:0]       win_tag [4];
logic [4:0]        win_count [4];
logic [4:0]        win_found [4];
logic [3:0]        win_overflow;
logic [15:0][12:0] win_peaks [4];
logic [5:0]        window_row [4];
logic [15:0][13:0] window_centers [4];
logic [8:0]        window_half [4];
logic [15:0]       window_mask [4];
logic [3:0]        fragment_valid;
logic [3:0]        fragment_ready;
logic [31:0]       fragment_data [4];
logic [3:0]        fragment_marker;

// agent state, per quadrant
int     offer_queue [4][$];
int     window_queue [4][$];
int     expect_queue [4][$];
int     event_gap [4] = '{4, 4, 4, 4};
int     window_gap [4] = '{20, 20, 20, 20};
int     read_percent [4] = '{80, 80, 80, 80};
int     ready_percent [4] = '{80, 80, 80, 80};
int     stall_percent [4] = '{0, 0, 0, 0};
bit     presenting [4];
int     write_pointer [4];
bit     windows_on [4];
int     store_item [4] = '{-1, -1, -1, -1};
int     position [4];
int     stage_length [4];
bit     held_valid [4];
logic [31:0] held_data [4];
bit     held_marker [4];
logic [31:0] received [4][$];
logic [63:0] hit_memory [4][DEPTH];
bit          in_flight [4];
logic [10:0] flight_address [4];

function automatic void flush_quadrant(input int q);
  offer_queue[q].delete();
  window_queue[q].delete();
  expect_queue[q].delete();
  received[q].delete();
  presenting[q] = 1'b0;
  write_pointer[q] = 0;
  windows_on[q] = 1'b0;
  position[q] = 0;
  held_valid[q] = 1'b0;
endfunction

// hit list reads, answered two cycles after acceptance
task automatic answer_read(input int q);
  data_valid[q] <= in_flight[q] && !rst;
  data_word[q] <= hit_memory[q][flight_address[q]];
  in_flight[q] = read_valid[q] && read_ready[q] && !rst;
  flight_address[q] = read_address[q];
  read_ready[q] <= random_below(q + 4, 100) < read_percent[q];
endtask

// hit list copy of an event and its offer
task automatic offer_event(input int q, input int index);
  item_t item;
  item = items[index];
  for (int i = 0; i < item.count; i++)
    hit_memory[q][(write_pointer[q] + i) % DEPTH] = clusters[item.cluster_base + i];
  event_first[q] <= 11'(write_pointer[q]);
  event_count[q] <= 11'(item.count);
  event_marker[q] <= item.marker;
  event_header[q] <= item.header;
  event_trailer[q] <= item.trailer;
  write_pointer[q] = (write_pointer[q] + item.count) % DEPTH;
  presenting[q] = 1'b1;
endtask

// peak list of the next event in the window queue
task automatic offer_windows(input int q);
  item_t item;
  store_item[q] = window_queue[q][0];
  item = items[store_item[q]];
  win_tag[q] <= item.number;
  win_count[q] <= item.win_count;
  win_found[q] <= item.win_found;
  win_overflow[q] <= item.overflow;
  win_peaks[q] <= item.peaks;
  windows_on[q] = 1'b1;
endtask

// the store answers a row one cycle after it is asked, as the window stage does
task automatic answer_row(input int q, input bit offered);
  int                store_base;
  int                read_row;
  logic [15:0]       next_mask;
  logic [15:0][13:0] next_centers;
  logic [8:0]        next_half;

  store_base = store_item[q] >= 0 ? items[store_item[q]].window_base : 0;
  read_row = int'(window_row[q]);
  for (int k = 0; k < 16; k++) begin
    next_mask[k] = offered && read_row < ROWS && k < int'(win_count[q]);
    next_centers[k] = 14'(random_word(q + 8));
    if (store_item[q] >= 0 && read_row < ROWS)
      next_centers[k] = centers[store_base + 16 * read_row + k];
  end
  next_half = 9'(random_word(q + 8));
  if (store_item[q] >= 0 && read_row < ROWS)
    next_half = halves[store_base / 16 + read_row];
  window_mask[q] <= next_mask;
  window_centers[q] <= next_centers;
  window_half[q] <= next_half;
endtask

function automatic bit all_done();
  for (int q = 0; q < 4; q++)
    if (expect_queue[q].size() != 0 || offer_queue[q].size() != 0 || window_queue[q].size() != 0)
      return 1'b0;
  return 1'b1;
endfunction

// vector file
int vectors = 0;

task automatic open_vectors(input string suite);
  string path;
  if (!$value$plusargs("case=%s", test_case)) begin
    $display("FAIL: vectors: no +case given");
    finish(suite);
  end
  void'($value$plusargs("plant=%s", plant));
  void'($value$plusargs("wait_limit=%d", wait_limit));
  if (!$value$plusargs("vectors=%s", path))
    path = {"build/", suite, "/vectors"};
  vectors = $fopen({path, "/", test_case, ".txt"}, "r");
  if (vectors == 0) begin
    $display("FAIL: vectors: cannot open %s/%s.txt", path, test_case);
    finish(suite);
  end
endtask

// one event of a quadrant, with its clusters, windows and the model's fragment
function automatic bit read_item(input int quadrant);
  item_t       item;
  int          fields;
  int          marker;
  int          overflow;
  int          clusters_in;
  int          win_count_in;
  int          win_found_in;
  int          length;
  logic [5:0]  trailer_high;
  logic [63:0] trailer_low;
  logic [63:0] word;
  logic [15:0] peak;
  logic [8:0]  half;
  logic [15:0] center;
  logic [31:0] expected_word;

  fields = $fscanf(vectors, " %h %d %h %h %h %d %d %d %d", item.number, marker, item.header, trailer_high,
                   trailer_low, clusters_in, win_count_in, win_found_in, overflow);
  if (fields != 9)
    return 1'b0;
  item.marker = marker != 0;
  item.trailer = {trailer_high, trailer_low};
  item.count = clusters_in;
  item.win_count = 5'(win_count_in);
  item.win_found = 5'(win_found_in);
  item.overflow = overflow != 0;
  for (int k = 0; k < 16; k++) begin
    if ($fscanf(vectors, " %h", peak) != 1)
      return 1'b0;
    item.peaks[k] = peak[12:0];
  end
  item.cluster_base = clusters.size();
  for (int i = 0; i < clusters_in; i++) begin
    if ($fscanf(vectors, " %h", word) != 1)
      return 1'b0;
    clusters.push_back(word);
  end
  item.window_base = centers.size();
  if (!item.marker)
    for (int row = 0; row < ROWS; row++) begin
      if ($fscanf(vectors, " %h", half) != 1)
        return 1'b0;
      halves.push_back(half);
      for (int k = 0; k < 16; k++) begin
        if ($fscanf(vectors, " %h", center) != 1)
          return 1'b0;
        centers.push_back(center[13:0]);
      end
    end
  if ($fscanf(vectors, " %d", length) != 1)
    return 1'b0;
  item.expect_base = expected.size();
  item.expect_length = length;
  for (int i = 0; i < length; i++) begin
    if ($fscanf(vectors, " %h", expected_word) != 1)
      return 1'b0;
    expected.push_back(expected_word);
  end

  items.push_back(item);
  offer_queue[quadrant].push_back(items.size() - 1);
  expect_queue[quadrant].push_back(items.size() - 1);
  if (!item.marker)
    window_queue[quadrant].push_back(items.size() - 1);
  note("items");
  return 1'b1;
endfunction
