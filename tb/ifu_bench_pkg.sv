package ifu_bench_pkg;

  // stuck-at-1 fault for the macro models
  string fault_path = "";
  int fault_row = 0;
  int fault_bit = 0;

endpackage
