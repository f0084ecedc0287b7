`verilator_config
lint_off -rule UNUSEDPARAM -file "*chamois_pkg.sv"
