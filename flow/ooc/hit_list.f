rtl/lib/ram_dp.sv
rtl/core/hit_list.sv
