package gsu_sim_pkg;

  // accesses of every macro model: one per port edge with its enable high
  int unsigned macro_access_count = 0;

  function automatic void count_macro_access();
    macro_access_count++;
  endfunction

endpackage
