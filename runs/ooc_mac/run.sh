#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/mac_rtl/ooc
mkdir -p $out
export TMPDIR=/tmp

fabric="rtl/lib/sync_bit.sv rtl/lib/async_fifo.sv rtl/shell/mac_crc32.sv rtl/shell/mac_rx.sv \
  rtl/shell/mac_command.sv rtl/shell/mac_tx.sv rtl/shell/arp_request.sv rtl/shell/arp_answer.sv \
  rtl/shell/udp_tx.sv rtl/shell/reg_cmd.sv rtl/shell/reg_master.sv rtl/shell/reg_target.sv \
  rtl/shell/boot_counter.sv rtl/shell/mac_fabric.sv"
io="rtl/shell/rgmii_rx.sv rtl/shell/rgmii_tx.sv rtl/shell/mac_top.sv"

verilator --lint-only -Wall runs/ooc_mac/lint.vlt "$(yosys-config --datdir)/ecp5/cells_bb.v" $fabric $io \
  --top-module mac_top

yosys -q -l $out/synth.log -p "read_slang $fabric --top mac_fabric; synth_ecp5 -top mac_fabric -json $out/mac_fabric.json; tee -o $out/stat.txt stat"

# one placer thread per seed, so two seeds run side by side
pids=""
for seed in ${SEEDS:-1}; do
  rm -f $out/pnr_seed$seed.log $out/report_seed$seed.json
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --threads 1 --seed $seed \
    --json $out/mac_fabric.json --pre-pack runs/ooc_mac/clocks.py \
    --report $out/report_seed$seed.json -l $out/pnr_seed$seed.log > /dev/null 2>&1 &
  pids="$pids $!"
done

status=0
for pid in $pids; do
  wait $pid || status=1
done
for seed in ${SEEDS:-1}; do
  echo "seed $seed"
  grep "Max frequency" $out/pnr_seed$seed.log | tail -n 3 | grep . || { echo "seed $seed: no timing report"; status=1; }
done
exit $status
