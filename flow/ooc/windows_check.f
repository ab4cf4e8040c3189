rtl/core/window_rom.sv
rtl/core/window_walk.sv
rtl/core/window_store.sv
rtl/core/track_windows.sv
rtl/lib/ram_dp.sv
rtl/core/variant_b.sv
runs/ooc_variant_b/windows_check.sv
