rtl/lib/ram_dp.sv
rtl/core/variant_b.sv
