`verilator_config
lint_off -rule UNUSEDPARAM -file "*chamois_pkg.sv"
lint_off -file "*standin_chain.sv"
lint_off -file "*cells.sv"
