rtl/core/window_rom.sv
rtl/core/window_walk.sv
rtl/core/window_store.sv
rtl/core/track_windows.sv
rtl/core/vote_tables.sv
rtl/core/a_tables.sv
rtl/lib/ram_dp.sv
rtl/core/a_fit_reader.sv
rtl/core/a_fit_divider.sv
rtl/core/a_fit_product.sv
rtl/core/a_fit_solve.sv
rtl/core/a_fit.sv
runs/ooc_variant_a/windows_fit.sv
