package sram_faults_pkg;

  // STUCK CELL
  // The SRAM models read these, so that the testbench can plant a fault without naming anything
  // inside the design. The cell sits in every model whose instance path contains stuck_instance.
  string stuck_instance = "";    // empty: no fault
  int stuck_word = 0;
  int stuck_bit = 0;
  bit stuck_value = 0;

  // The address is four-state, so that an unknown address never reads as the stuck word
  function automatic bit stuck_at(string path, integer address);
    if (stuck_instance == "" || address !== stuck_word)
      return 0;
    for (int start = 0; start + stuck_instance.len() <= path.len(); start++)
      if (path.substr(start, start + stuck_instance.len() - 1) == stuck_instance)
        return 1;
    return 0;
  endfunction

endpackage
