rtl/core/window_rom.sv
rtl/core/window_walk.sv
rtl/core/window_store.sv
rtl/core/track_windows.sv
