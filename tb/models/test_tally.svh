int tally_passed = 0;
int tally_failed = 0;

task automatic check(input bit ok, input string what);
  if (ok)
    tally_passed++;
  else begin
    tally_failed++;
    $display("FAIL: %s", what);
  end
endtask

task automatic finish(input string suite);
  $display("%s: %0d passed, %0d failed", suite, tally_passed, tally_failed);
  $finish;
endtask
