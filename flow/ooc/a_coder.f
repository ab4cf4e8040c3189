rtl/core/vote_tables.sv
rtl/core/a_coder_tables.sv
rtl/lib/ram_dp.sv
rtl/core/a_packer.sv
rtl/core/a_coder_rebuild.sv
rtl/core/a_coder_assign.sv
rtl/core/a_coder.sv
