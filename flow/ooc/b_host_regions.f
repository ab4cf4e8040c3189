rtl/lib/ram_dp.sv
rtl/core/b_host_regions.sv
