`verilator_config
lint_off -file "*/ecp5/cells_bb.v"
lint_off -rule SYNCASYNCNET -file "*/mac_*.sv" -match "*ctrl_reset*"
lint_off -rule PINCONNECTEMPTY -file "*/mac_*.sv" -match "*write_blocked*"
lint_off -rule PINCONNECTEMPTY -file "*/mac_fabric.sv" -match "*write_full*"
lint_off -rule UNUSEDSIGNAL -file "*/mac_fabric.sv" -match "*receive_local_write_data*"
lint_off -rule UNUSEDSIGNAL -file "*/reg_cmd.sv" -match "*access_word*"
