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
    string path_levels[$];
    string name_levels[$];
    if (!enable || instance_name.len() == 0 || word != address)
      return 1'b0;
    split_levels(path, path_levels);
    split_levels(instance_name, name_levels);
    if (path_levels.size() < name_levels.size())
      return 1'b0;
    for (int level = 1; level <= name_levels.size(); level++) begin
      if (!same_level(path_levels[path_levels.size() - level], name_levels[name_levels.size() - level]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void split_levels(string path, ref string levels[$]);
    int start;
    start = 0;
    for (int index = 0; index <= path.len(); index++) begin
      if (index == path.len() || path[index] == ".") begin
        levels.push_back(path.substr(start, index - 1));
        start = index + 1;
      end
    end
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
