// Resets in mid-traffic and back-to-back host frames during a fit
task automatic case_resets();
  check(0, "case resets is not written");
endtask
