#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/builder_rtl/io_check
mkdir -p $out
export TMPDIR=/tmp

grep -E "BANK|osc_25m|sdram" constraints/pins.lpf > $out/io.lpf

yosys -q -l $out/synth.log -p "read_slang $(yosys-config --datdir)/ecp5/cells_bb.v rtl/shell/sdram_phy.sv \
  runs/ooc_builder/io_top.sv --top io_top; synth_ecp5 -top io_top -json $out/io_top.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --threads 1 --seed 1 --json $out/io_top.json \
  --lpf $out/io.lpf --report $out/report.json -l $out/pnr.log
grep -E "IOLOGIC:|SIOLOGIC:" $out/pnr.log
