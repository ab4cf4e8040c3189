rtl/core/vote_tables.sv
rtl/lib/ram_dp.sv
rtl/core/vote_map.sv
rtl/core/vote_lane.sv
rtl/core/accumulator.sv
rtl/core/vote_engine.sv
