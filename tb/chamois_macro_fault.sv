package chamois_macro_fault;

  bit enable = 1'b0;            // plant the fault
  string instance_name = "";    // end of the macro's instance path, e.g. "u_history.u_macro"
  int address = 0;              // word that holds the fault
  int bit_index = 0;            // bit of that word
  bit value = 1'b0;             // level the bit is stuck at

  // The fault sits in `word` of the macro at `path` when the last levels of
  // the path match those of instance_name. A flattened netlist names a level
  // with a prefix that ends in an underscore (u_u_chain3 for u_chain3 in the
  // top's netlist, u_u_factor1 inside a flattened partition), so a level
  // also matches after such a prefix.
  function automatic bit hits(string path, int word);
    int levels;
    if (!enable || instance_name.len() == 0 || word != address)
      return 1'b0;
    levels = count_levels(instance_name);
    if (count_levels(path) < levels)
      return 1'b0;
    for (int level = 1; level <= levels; level++) begin
      if (!same_level(level_from_end(path, level), level_from_end(instance_name, level)))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int count_levels(string path);
    int count;
    count = 1;
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == ".")
        count++;
    end
    return count;
  endfunction

  // Level `count` of `path`, counted from its end (1 is the last).
  function automatic string level_from_end(string path, int count);
    int stop;
    stop = path.len();
    for (int index = path.len() - 1; index >= -1; index--) begin
      if (index < 0 || path[index] == ".") begin
        count--;
        if (count == 0)
          return path.substr(index + 1, stop - 1);
        stop = index;
      end
    end
    return "";
  endfunction

  // Whether `level` is `name`, or `name` after a prefix ending in an underscore.
  function automatic bit same_level(string level, string name);
    int start;
    if (level == name)
      return 1'b1;
    start = level.len() - name.len();
    if (start < 2 || level.substr(start, level.len() - 1) != name)
      return 1'b0;
    return level[start - 1] == "_";
  endfunction

endpackage
