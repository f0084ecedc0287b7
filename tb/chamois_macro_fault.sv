package chamois_macro_fault;

  bit enable = 1'b0;            // plant the fault
  string instance_name = "";    // end of the macro's instance path, e.g. "u_history.u_macro"
  int address = 0;              // word that holds the fault
  int bit_index = 0;            // bit of that word
  bit value = 1'b0;             // level the bit is stuck at

  // The fault sits in `word` of the macro at `path` when the path ends with
  // instance_name on a hierarchy boundary. A flattened netlist of a partition
  // names the macro inside it by one escaped identifier with a prefix
  // (u_chain3.u_u_factor1.u_macro), so the levels of instance_name below any
  // one of its dots may also follow such a prefix.
  function automatic bit hits(string path, int word);
    if (!enable || instance_name.len() == 0 || word != address)
      return 1'b0;
    if (ends_on_level(path, instance_name))
      return 1'b1;
    for (int split = 1; split < instance_name.len() - 1; split++) begin
      if (instance_name[split] == "." && ends_after_prefix(path, instance_name.substr(0, split - 1),
                                                             instance_name.substr(split + 1, instance_name.len() - 1)))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Whether `path` ends with `outer`, a level that starts with a prefix ending in
  // an underscore, and `inner`.
  function automatic bit ends_after_prefix(string path, string outer, string inner);
    int start;
    int level;
    start = path.len() - inner.len();
    if (start < 2 || path.substr(start, path.len() - 1) != inner || path[start - 1] != "_")
      return 1'b0;
    level = start - 1;
    while (level >= 0 && path[level] != ".")
      level--;
    if (level < 1)
      return 1'b0;
    return ends_on_level(path.substr(0, level - 1), outer);
  endfunction

  // Whether `path` ends with `name` and the name starts a level of it.
  function automatic bit ends_on_level(string path, string name);
    int start;
    start = path.len() - name.len();
    if (start < 0 || path.substr(start, path.len() - 1) != name)
      return 1'b0;
    return start == 0 || path[start - 1] == ".";
  endfunction

endpackage
