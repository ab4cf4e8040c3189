`verilator_config
// vendor cell library
lint_off -file "*/ecp5/cells_bb.v"
// FIFO status outputs that the MAC leaves open, its room checks use the levels
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/mac_*.sv" -match "*write_blocked*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/mac_fabric.sv" -match "*write_full*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/mac_*.sv" -match "*read_blocked*"
// the receive domain has no writable register, and command bits 30:16 are reserved
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/mac_fabric.sv" -match "*receive_local_write_data*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/reg_cmd.sv" -match "*access_word*"
// the boot counter and the ring writer's abort sample a reset as data on purpose
lint_off -rule SYNCASYNCNET -file "*rtl/lib/sync_bit.sv" -match "*reset_sync.stable*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/tmc_top.sv" -match "*tmc_top.reset_ctrl*"
// a link's clock_absent sets its reset synchronizer and enters the reader's synchronizer as data
lint_off -rule SYNCASYNCNET -file "*rtl/shell/link_clock_monitor.sv" -match "*monitor__clock_absent*"
