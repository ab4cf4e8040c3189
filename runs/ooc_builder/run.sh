#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/builder_rtl/ooc}
mkdir -p $out
export TMPDIR=/tmp

sources="rtl/lib/sync_bit.sv rtl/lib/ram_dp.sv rtl/lib/async_fifo.sv rtl/lib/skid.sv rtl/shell/event_builder.sv \
  rtl/shell/core_to_mem.sv rtl/shell/ring_writer.sv rtl/shell/ring_reader.sv rtl/shell/sdram_ctrl.sv \
  runs/ooc_builder/builder_ooc.sv"

verilator --lint-only -Wall $sources --top-module builder_ooc
verilator --lint-only -Wall runs/ooc_builder/lint.vlt rtl/shell/sdram_phy.sv "$(yosys-config --datdir)/ecp5/cells_bb.v" \
  --top-module sdram_phy

yosys -q -l $out/synth.log -p "read_slang $sources --top builder_ooc; synth_ecp5 -top builder_ooc -json $out/builder_ooc.json; tee -o $out/stat.txt stat"

# one single-threaded nextpnr per seed, side by side
seeds=${SEEDS:-1 2}
pids=""
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --threads 1 --seed $seed \
    --json $out/builder_ooc.json --pre-pack runs/ooc_builder/clocks.py \
    --report $out/report_seed$seed.json -l $out/pnr_seed$seed.log > /dev/null 2>&1 &
  pids="$pids $!"
done

status=0
for pid in $pids; do
  wait $pid || status=1
done

for seed in $seeds; do
  echo "seed $seed"
  grep -E "Max frequency for clock" $out/pnr_seed$seed.log | tail -2
done
exit $status
