`verilator_config
lint_off -rule UNUSEDPARAM -file "*kelowna_pkg.sv"
