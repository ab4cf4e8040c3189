localparam int REPORTS = 6;

string plant = "";
bit    plant_used = 1'b0;
bit    four_state = 1'b0;

// one xorshift stream per agent, so that the order of agents within an edge cannot change them
logic [63:0] random_state [4] = '{64'h9e3779b97f4a7c15, 64'hc2b2ae3d27d4eb4f, 64'h165667b19e3779f9,
                                  64'h27d4eb2f165667c5};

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

// a planted fault corrupts what one checker sees, once
function automatic bit planted(input string name);
  if (plant != name || plant_used)
    return 1'b0;
  plant_used = 1'b1;
  $display("planted: %s at %0t", name, $time);
  return 1'b1;
endfunction

`ifndef CORE_UNITS_NO_TALLY
task automatic plant_finish();
  if (plant != "")
    check(plant_used, $sformatf("plant %s was applied", plant));
endtask
`endif

function automatic void report(input int count, input string what);
  if (count <= REPORTS)
    $display("FAIL: %0d ns: %s", $time, what);
endfunction

// $isunknown of a concatenation reports known bits as unknown in Icarus 13
function automatic bit unknown(input logic [127:0] value);
  return ^value === 1'bx;
endfunction
