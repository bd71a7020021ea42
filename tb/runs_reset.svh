// Reset runs

  // Run the named reset test, if it is one of these
  task automatic run_reset_test(string name, output bit known);
    known = 1'b0;
  endtask
