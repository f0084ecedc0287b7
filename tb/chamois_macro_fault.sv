package chamois_macro_fault;

  bit enable = 1'b0;            // plant the fault
  string instance_name = "";    // end of the macro's instance path, e.g. "u_history.u_macro"
  int address = 0;              // word that holds the fault
  int bit_index = 0;            // bit of that word
  bit value = 1'b0;             // level the bit is stuck at

  // The fault sits in `word` of the macro at `path` when the path ends with
  // instance_name on a hierarchy boundary.
  function automatic bit hits(string path, int word);
    int start;
    if (!enable || instance_name.len() == 0 || word != address)
      return 1'b0;
    start = path.len() - instance_name.len();
    if (start < 0 || path.substr(start, path.len() - 1) != instance_name)
      return 1'b0;
    return start == 0 || path[start - 1] == ".";
  endfunction

endpackage
