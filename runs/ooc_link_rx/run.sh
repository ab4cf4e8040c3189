#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/link_rx/ooc
mkdir -p $out
export TMPDIR=/tmp

sources="rtl/lib/sync_bit.sv rtl/lib/async_fifo.sv rtl/shell/link_rx_decode8b10b.sv rtl/shell/link_rx_gearbox.sv \
  rtl/shell/link_rx_lane.sv rtl/shell/link_rx_deskew.sv rtl/shell/link_rx_framer.sv rtl/shell/link_rx_reader.sv rtl/shell/link_rx_status.sv \
  rtl/shell/link_rx_fabric.sv rtl/shell/link_rx_io.sv rtl/shell/link_rx.sv rtl/shell/link_clock_monitor.sv"

verilator --lint-only -Wall runs/ooc_link_rx/lint.vlt $sources "$(yosys-config --datdir)/ecp5/cells_bb.v" --top-module link_rx
verilator --lint-only -Wall $sources --top-module link_clock_monitor

yosys -q -l $out/synth.log -p "read_slang $sources --top link_rx_fabric; synth_ecp5 -top link_rx_fabric -json $out/link_rx_fabric.json; tee -o $out/stat.txt stat"

seed=${SEED:-1}
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --threads 2 --seed $seed \
  --json $out/link_rx_fabric.json --pre-pack runs/ooc_link_rx/clocks.py \
  --report $out/report_seed$seed.json -l $out/pnr_seed$seed.log
