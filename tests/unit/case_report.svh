// ============================================================================
// case_report.svh  Case results, summary and watchdog for unit testbenches
// ============================================================================

// Included inside the testbench module, which sets WATCHDOG first

int passed = 0;
int failed = 0;

function automatic void report(string line, string problems);
  if (problems == "") begin
    passed++;
    $display("PASS %s", line);
  end else begin
    failed++;
    $display("FAIL %s:%s", line, problems);
  end
endfunction

function automatic void summary(string name);
  $display("%s: %0d passed, %0d failed", name, passed, failed);
endfunction

initial begin
  #(WATCHDOG);
  $display("FAIL watchdog at %0t", $time);
  $fatal(1);
end
