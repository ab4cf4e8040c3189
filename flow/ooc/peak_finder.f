rtl/core/peak_column.sv
rtl/core/peak_store.sv
rtl/core/peak_finder.sv
