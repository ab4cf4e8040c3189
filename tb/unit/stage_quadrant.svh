initial begin
  event_valid[q] = 1'b0;
  read_ready[q] = 1'b0;
  data_valid[q] = 1'b0;
  win_valid[q] = 1'b0;
  fragment_ready[q] = 1'b0;
  for (int i = 0; i < DEPTH; i++)
    hit_memory[q][i] = random_word(q);
end

// fragment sink with back-pressure
int stall = 0;

always @(posedge clk) begin : sink
  item_t       item;
  logic [31:0] observed;
  bit          marker;

  if (held_valid[q] && (fragment_valid[q] !== 1'b1 || fragment_data[q] !== held_data[q] ||
                        fragment_marker[q] !== held_marker[q]))
    report("hold", $sformatf("q%0d held transfer changed from %08h/%0d to %0d %08h/%0d", q, held_data[q],
                             held_marker[q], fragment_valid[q], fragment_data[q], fragment_marker[q]));

  if (fragment_valid[q] && fragment_ready[q] && !rst) begin
    observed = fragment_data[q];
    marker = fragment_marker[q];
    if (expect_queue[q].size() == 0) begin
      report("fragment", $sformatf("q%0d transfer %08h with no fragment expected", q, observed));
    end else begin
      item = items[expect_queue[q][0]];
      if (item.marker) begin
        if (planted("marker"))
          marker = 1'b0;
        if (!marker || observed !== 32'd0)
          report("marker", $sformatf("q%0d marker after event %08h seen as %08h with marker %0d", q,
                                     item.number, observed, marker));
        note("markers");
        void'(expect_queue[q].pop_front());
      end else begin
        if (position[q] == 0 && planted("fragment"))
          observed = observed ^ 32'h0000_0400;
        if (position[q] == 0)
          stage_length[q] = int'(observed[15:0]) + 2;
        if (marker)
          report("marker", $sformatf("q%0d marker flag on word %0d of event %08h", q, position[q],
                                     item.number));
        if (position[q] >= item.expect_length)
          report("fragment", $sformatf("q%0d event %08h word %0d is %08h, past the model's %0d words", q,
                                       item.number, position[q], observed, item.expect_length));
        else if (observed !== expected[item.expect_base + position[q]])
          report("fragment", $sformatf("q%0d event %08h word %0d is %08h, model %08h", q, item.number,
                                       position[q], observed, expected[item.expect_base + position[q]]));
        received[q].push_back(observed);
        note("words");
        position[q]++;
        if (position[q] == stage_length[q] || (position[q] >= 3 && position[q] == item.expect_length &&
                                                stage_length[q] < 3)) begin
          if (position[q] != item.expect_length)
            report("fragment", $sformatf("q%0d event %08h has %0d words, model %0d", q, item.number,
                                         position[q], item.expect_length));
          // close_fragment is the testbench's own and must empty received
          close_fragment(q, item);
          position[q] = 0;
          note("fragments");
          void'(expect_queue[q].pop_front());
        end
      end
    end
  end

  held_valid[q] = fragment_valid[q] && !fragment_ready[q] && !rst;
  held_data[q] = fragment_data[q];
  held_marker[q] = fragment_marker[q];
  if (held_valid[q]) begin
    note("held cycles");
    if (planted("hold"))
      held_data[q] = held_data[q] ^ 32'h1;
  end

  if (stall > 0) begin
    stall--;
    fragment_ready[q] <= 1'b0;
  end else if (random_below(q + 12, 1000) < stall_percent[q]) begin
    stall = random_below(q + 12, 400);
    fragment_ready[q] <= 1'b0;
  end else begin
    fragment_ready[q] <= random_below(q + 12, 100) < ready_percent[q];
  end
end
