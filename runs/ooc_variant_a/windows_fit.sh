#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/windows_fit/ooc}
mkdir -p $out
export TMPDIR=/tmp

sources=$(tr "\n" " " < runs/ooc_variant_a/windows_fit.f)

verilator --lint-only -Wall runs/ooc_variant_a/lint.vlt $sources --top-module windows_fit

yosys -q -l $out/synth.log -p "read_slang $sources --top windows_fit; synth_ecp5 -top windows_fit -json $out/windows_fit.json; tee -o $out/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only --json $out/windows_fit.json \
  -l $out/pack.log > /dev/null 2>&1
grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D" $out/pack.log | head -4

# one single-threaded nextpnr per seed, side by side
seeds=${SEEDS:-1 2}
pids=""
for seed in $seeds; do
  mkdir -p $out/seed$seed
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --placer static --threads 1 \
    --seed $seed --json $out/windows_fit.json --report $out/seed$seed/report.json \
    -l $out/seed$seed/nextpnr.log > /dev/null 2>&1 &
  pids="$pids $!"
done

status=0
for pid in $pids; do
  wait $pid || status=1
done

for seed in $seeds; do
  echo "== seed $seed"
  python3 flow/ooc/check_report.py 120 $out/seed$seed/report.json || status=1
done
exit $status
