#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD:-$root/build}/shell/smoke
mkdir -p "$work"
cd "$work" || exit 2
export TMPDIR=/tmp
failures=0

for tool in yosys yosys-config nextpnr-ecp5 ecppack; do
    command -v "$tool" >/dev/null || { echo "pinplan_smoke: $tool not found"; exit 2; }
done

# synthesis
yosys -q -l yosys.log -p "read_slang $(yosys-config --datdir)/ecp5/cells_bb.v $root/flow/tests/pinplan_smoke.sv --top pinplan_smoke; synth_ecp5 -top pinplan_smoke -json smoke.json" \
    || { echo "pinplan_smoke: synthesis failed"; exit 1; }

place() {
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --threads 1 --seed 1 \
        --json smoke.json --lpf "$1.lpf" --textcfg "$1.config" >"$1.log" 2>&1 \
        && ecppack "$1.config" "$1.bit" >"$1.pack.log" 2>&1
}

# committed plan must place, route and pack
cp "$root/constraints/pins.lpf" good.lpf
missing=0
if place good; then
    for expected in "bank 7 ECLK0" "bank 7 ECLK1" "bank 2 ECLK0" "bank 2 ECLK1" \
        "90.0 MHz for net clk_core" "125.0 MHz for net clk_mem" "125.0 MHz for net clk_mem_shift" \
        "50.0 MHz for net clk_ctrl" "100.0 MHz for net g_link[3].sclk"; do
        grep -qF "$expected" good.log || { echo "good: '$expected' missing from good.log"; missing=1; }
    done
else
    echo "good: refused, see $work/good.log"
    missing=1
fi
if [ "$missing" -eq 0 ]; then
    echo "pass good: placed, routed and packed"
else
    echo "FAIL good"
    failures=$((failures + 1))
fi

# bad plans must be refused by nextpnr or ecppack
while read -r name from to; do
    sed "s/SITE \"$from\"/SITE \"$to\"/" "$root/constraints/pins.lpf" >"$name.lpf"
    if place "$name"; then
        echo "FAIL $name: $from -> $to was accepted"
        failures=$((failures + 1))
    else
        echo "pass $name: refused"
    fi
done <<'EOF'
lvds_out_top_bank J6 B4
lvds_out_c_pin J6 C4
link_clock_not_pclk N6 C2
EOF

echo "pinplan_smoke: $((4 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
