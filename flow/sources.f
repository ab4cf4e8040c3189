rtl/lib/sync_bit.sv
rtl/lib/ram_dp.sv
rtl/lib/async_fifo.sv
rtl/lib/skid.sv
rtl/shell/link_rx_io.sv
rtl/shell/link_rx_gearbox.sv
rtl/shell/link_rx_decode8b10b.sv
rtl/shell/link_rx_lane.sv
rtl/shell/link_rx_deskew.sv
rtl/shell/link_rx_framer.sv
rtl/shell/link_rx_reader.sv
rtl/shell/link_rx_status.sv
rtl/shell/link_rx_fabric.sv
rtl/shell/link_rx.sv
rtl/shell/link_clock_monitor.sv
rtl/shell/event_builder.sv
rtl/shell/core_to_mem.sv
rtl/shell/ring_writer.sv
rtl/shell/ring_reader.sv
rtl/shell/sdram_ctrl.sv
rtl/shell/sdram_phy.sv
rtl/shell/rgmii_rx.sv
rtl/shell/rgmii_tx.sv
rtl/shell/mac_crc32.sv
rtl/shell/mac_rx.sv
rtl/shell/mac_command.sv
rtl/shell/arp_request.sv
rtl/shell/arp_answer.sv
rtl/shell/boot_counter.sv
rtl/shell/reg_cmd.sv
rtl/shell/reg_master.sv
rtl/shell/reg_target.sv
rtl/shell/udp_tx.sv
rtl/shell/mac_tx.sv
rtl/shell/mac_fabric.sv
rtl/shell/mac_top.sv
rtl/core/vote_tables.sv
rtl/core/vote_map.sv
rtl/core/vote_lane.sv
rtl/core/accumulator.sv
rtl/core/vote_engine.sv
rtl/core/hit_list.sv
rtl/core/peak_column.sv
rtl/core/peak_store.sv
rtl/core/peak_finder.sv
rtl/core/window_rom.sv
rtl/core/window_store.sv
rtl/core/window_walk.sv
rtl/core/track_windows.sv
rtl/core/a_tables.sv
rtl/core/a_coder_tables.sv
rtl/core/a_fit_reader.sv
rtl/core/a_fit_product.sv
rtl/core/a_fit_divider.sv
rtl/core/a_fit_solve.sv
rtl/core/a_fit.sv
rtl/core/a_coder_rebuild.sv
rtl/core/a_coder_assign.sv
rtl/core/a_packer.sv
rtl/core/a_coder.sv
rtl/core/variant_a.sv
rtl/core/b_host_regions.sv
rtl/core/variant_b.sv
rtl/core/quadrant_pipeline.sv
rtl/core/core_top.sv
rtl/top/config_copy.sv
rtl/top/reset_sequencer.sv
rtl/top/busy.sv
rtl/top/mdio_master.sv
rtl/top/control_registers.sv
rtl/top/tmc_top.sv
