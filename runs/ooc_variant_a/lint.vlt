`verilator_config
lint_off -rule UNUSEDPARAM -file "*/vote_tables.sv"
