// Beam latency and group delay across a reload from flash
task automatic case_reload();
  check(0, "case reload is not written");
endtask
