// events as sent
int          sent_count [$];
int          sent_options [$];
logic [15:0] sent_front_flags [$];
logic [31:0] sent_number [$];
int          sent_first [$];
real         sent_start [$];
logic [5:0]  sent_extra_flags [$];
logic [5:0]  sent_ignore_flags [$];
logic [63:0] sent_clusters [$];
bit          sent_corrupt [$];
logic [31:0] next_number = 32'h0000_1000;
int          cluster_seed = 1;

localparam int CLUSTER_LIMIT = 1024;

// receiver flag bits, counted from bit 16 of the trailer
localparam int FLAG_CRC = 0;
localparam int FLAG_CODE = 1;
localparam int FLAG_LINK_CUT = 2;
localparam int FLAG_MISMATCH = 3;
localparam int FLAG_LIMIT_CUT = 4;
localparam int FLAG_NO_HEADER = 5;

localparam logic [1:0] TAG_CLUSTER = 2'b00;
localparam logic [1:0] TAG_HEADER = 2'b01;
localparam logic [1:0] TAG_TRAILER = 2'b10;
localparam logic [1:0] TAG_MARKER = 2'b11;

function automatic logic [63:0] random_cluster();
  logic [7:0] row;
  row = 8'($unsigned($random(cluster_seed)) % 152);
  return {row, 12'($random(cluster_seed)), 14'($random(cluster_seed)), 14'($random(cluster_seed)),
          10'($random(cluster_seed)), 3'($random(cluster_seed)), 3'($random(cluster_seed))};
endfunction

task automatic send_event(input int count, input int options, output int index);
  logic [63:0] word;
  logic [15:0] front_flags;
  index = sent_count.size();
  front_flags = 16'($random(cluster_seed));
  sent_count.push_back(count);
  sent_options.push_back(options);
  sent_front_flags.push_back(front_flags);
  sent_number.push_back(next_number);
  sent_first.push_back(sent_clusters.size());
  sent_start.push_back(-1.0);
  sent_extra_flags.push_back(6'b0);
  sent_ignore_flags.push_back(6'b0);
  for (int i = 0; i < count; i++) begin
    word = random_cluster();
    sent_clusters.push_back(word);
    sent_corrupt.push_back(1'b0);
    tx.queue_cluster(word);
  end
  tx.queue_event(next_number, front_flags, options);
  next_number++;
endtask

task automatic send_events(input int events, input int smallest, input int largest);
  int index;
  for (int i = 0; i < events; i++)
    send_event(smallest + $unsigned($random(cluster_seed)) % (largest - smallest + 1), 0, index);
endtask

function automatic int written_count(input int e);
  return sent_count[e] > CLUSTER_LIMIT ? CLUSTER_LIMIT : sent_count[e];
endfunction

function automatic int event_by_number(input logic [31:0] number);
  for (int e = 0; e < sent_number.size(); e++)
    if (sent_number[e] == number)
      return e;
  return -1;
endfunction

function automatic logic [15:0] receiver_flags(input int e);
  logic [15:0] flags;
  int front_count;
  front_count = sent_count[e] + ((sent_options[e] & tx.OPTION_COUNT_PLUS_ONE) != 0 ? 1 : 0);
  flags = 16'b0;
  flags[FLAG_CRC] = (sent_options[e] & tx.OPTION_BAD_CRC) != 0;
  flags[FLAG_MISMATCH] = front_count != sent_count[e];
  flags[FLAG_LIMIT_CUT] = sent_count[e] > CLUSTER_LIMIT;
  flags[FLAG_NO_HEADER] = (sent_options[e] & tx.OPTION_NO_START) != 0;
  flags[5:0] = flags[5:0] | sent_extra_flags[e];
  return flags;
endfunction

function automatic logic [71:0] header_word(input int e);
  return {TAG_HEADER, 6'b0, 4'd1, TX_QUADRANT, 26'd0, sent_number[e]};
endfunction

function automatic logic [71:0] trailer_word(input int e);
  logic [15:0] flags;
  int dropped;
  flags = receiver_flags(e);
  dropped = sent_count[e] - written_count(e);
  if (dropped > 65535)
    dropped = 65535;
  return {TAG_TRAILER, flags[5:0], 16'(written_count(e)), sent_front_flags[e], flags, 16'(dropped)};
endfunction

// expected list. A cut item stands for any prefix of the event's clusters and the trailer that
// closes it, because the cut point depends on when the loss is seen.
localparam int ITEM_WORD = 0;
localparam int ITEM_CUT = 1;

int          expect_kind [$];
logic [71:0] expect_word [$];
logic [71:0] expect_mask [$];
int          expect_event [$];
string       expect_label [$];

task automatic expect_item(input int kind, input logic [71:0] word, input logic [71:0] mask,
                           input int e, input string label);
  expect_kind.push_back(kind);
  expect_word.push_back(word);
  expect_mask.push_back(mask);
  expect_event.push_back(e);
  expect_label.push_back(label);
endtask

task automatic expect_event_whole(input int e);
  string label;
  logic [71:0] mask;
  logic [5:0] ignore;
  label = $sformatf("event %0d (%0d clusters)", sent_number[e], sent_count[e]);
  expect_item(ITEM_WORD, header_word(e), {72{1'b1}}, e, label);
  for (int i = 0; i < written_count(e); i++)
    expect_item(ITEM_WORD, {TAG_CLUSTER, 6'b0, sent_clusters[sent_first[e] + i]},
                sent_corrupt[sent_first[e] + i] ? {8'hFF, 64'h0} : {72{1'b1}}, e, label);
  ignore = sent_ignore_flags[e];
  mask = {72{1'b1}};
  for (int f = 0; f < 6; f++)
    if (ignore[f]) begin
      mask[64 + f] = 1'b0;
      mask[16 + f] = 1'b0;
    end
  expect_item(ITEM_WORD, trailer_word(e), mask, e, label);
endtask

task automatic expect_events(input int first, input int last);
  for (int e = first; e <= last; e++)
    expect_event_whole(e);
endtask

// header, then a prefix of the clusters, then a trailer whose flags match under the mask
task automatic expect_event_cut_dropped(input int e, input logic [5:0] flags, input logic [5:0] flag_mask,
                                        input int dropped);
  string label;
  label = $sformatf("event %0d cut by a link loss", sent_number[e]);
  expect_item(ITEM_WORD, header_word(e), {72{1'b1}}, e, label);
  expect_item(ITEM_CUT, {2'b00, flags, 48'h0, 16'(dropped)}, {2'b00, flag_mask, 64'h0}, e, label);
endtask

task automatic expect_event_cut(input int e, input logic [5:0] flags, input logic [5:0] flag_mask);
  expect_event_cut_dropped(e, flags, flag_mask, 0);
endtask

task automatic expect_marker(input logic [5:0] cause, input logic [5:0] cause_mask);
  expect_item(ITEM_WORD, {TAG_MARKER, 6'b0, 58'h0, cause}, {8'hFF, 58'h3FF_FFFF_FFFF_FFFF, cause_mask}, -1,
              $sformatf("link-down marker %02h", cause));
endtask

task automatic expect_relock();
  expect_item(ITEM_WORD, {TAG_MARKER, 6'b0, 64'h40}, {72{1'b1}}, -1, "relock marker");
endtask

task automatic expect_clear();
  expect_kind.delete();
  expect_word.delete();
  expect_mask.delete();
  expect_event.delete();
  expect_label.delete();
endtask

// received words
logic [71:0] rx_word [$];
real         rx_time [$];

function automatic logic [1:0] rx_tag(input int index);
  logic [71:0] word;
  word = rx_word[index];
  return word[71:70];
endfunction

function automatic logic [63:0] rx_body(input int index);
  logic [71:0] word;
  word = rx_word[index];
  return word[63:0];
endfunction

function automatic string word_text(input logic [71:0] word);
  return $sformatf("%01h_%02h_%016h", word[71:70], word[69:64], word[63:0]);
endfunction

function automatic string rx_text(input int index);
  if (index < 0 || index >= rx_word.size())
    return "none";
  return word_text(rx_word[index]);
endfunction

// one check per label, and a short stream only where a core reset cut it off
bit plant = 0;
bit plant_used = 0;

task automatic compare_range(input int first, input int last, input bit allow_short);
  int r;
  int e;
  int k;
  bit ok;
  bit ended;
  string label;
  string note;
  logic [71:0] trailer;
  logic [5:0] flags;
  logic [71:0] wanted;
  logic [71:0] wanted_mask;

  if (plant && !plant_used && expect_word.size() > 3) begin
    expect_word[3] = expect_word[3] ^ 72'h200;
    plant_used = 1;
    $display("planted: bit 9 of expected word 3 inverted");
  end

  r = first;
  ok = 1;
  ended = 0;
  label = "";
  note = "";
  for (int i = 0; i < expect_kind.size() && !ended; i++) begin
    if (expect_label[i] != label) begin
      if (label != "")
        check(ok, {label, note});
      label = expect_label[i];
      ok = 1;
      note = "";
    end
    if (r >= last) begin
      if (!allow_short) begin
        ok = 0;
        note = $sformatf(": stream ends at word %0d, expected %s", r - first, word_text(expect_word[i]));
      end
      ended = 1;
    end else if (expect_kind[i] == ITEM_WORD) begin
      if (((rx_word[r] ^ expect_word[i]) & expect_mask[i]) != 72'h0 && ok) begin
        ok = 0;
        note = $sformatf(": word %0d is %s, expected %s", r - first, word_text(rx_word[r]),
                         word_text(expect_word[i]));
      end
      r++;
    end else begin
      e = expect_event[i];
      k = 0;
      while (r < last && rx_tag(r) == TAG_CLUSTER) begin
        if (ok && (k >= written_count(e) || (rx_word[r] >> 64) != 72'h0 ||
                   (!sent_corrupt[sent_first[e] + k] && rx_body(r) != sent_clusters[sent_first[e] + k]))) begin
          ok = 0;
          note = $sformatf(": cluster %0d is %s", k, word_text(rx_word[r]));
        end
        k++;
        r++;
      end
      if (r >= last) begin
        if (!allow_short) begin
          ok = 0;
          note = $sformatf(": stream ends after %0d clusters, no trailer", k);
        end
        ended = 1;
      end else begin
        trailer = rx_word[r];
        flags = trailer[69:64];
        wanted = expect_word[i];
        wanted_mask = expect_mask[i];
        if (ok && !(trailer[71:70] == TAG_TRAILER && ((flags ^ wanted[69:64]) & wanted_mask[69:64]) == 6'b0 &&
                    flags == trailer[21:16] && trailer[63:48] == 16'(k) && trailer[47:32] == 16'h0 &&
                    trailer[31:22] == 10'h0 && trailer[15:0] == wanted[15:0])) begin
          ok = 0;
          note = $sformatf(": after %0d clusters the trailer is %s, flags expected %06b under mask %06b", k,
                           word_text(trailer), wanted[69:64], wanted_mask[69:64]);
        end
        r++;
      end
    end
  end
  if (label != "")
    check(ok, {label, note});
  if (!allow_short)
    check(r == last, $sformatf("%0d words after the expected list, first %s", last - r,
                               rx_text(r < last ? r : rx_word.size())));
  expect_clear();
endtask

task automatic compare_all();
  compare_range(0, rx_word.size(), 0);
endtask
