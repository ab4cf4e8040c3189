yosys -import

set unit $::env(OOC_UNIT)
set out $::env(OOC_DIR)

set handle [open flow/ooc/$unit.f]
set sources [lsearch -all -inline -not [split [read $handle] "\n"] ""]
close $handle

read_slang {*}$sources --top $unit

synth_ecp5 -top $unit {*}$::env(OOC_SYNTH_OPTIONS) -json $out/$unit.json

tee -o $out/synth_stat.txt stat
