yosys -import

set variant $::env(VARIANT)
set out $::env(SYNTH_DIR)

set handle [open flow/sources.f]
set sources [lsearch -all -inline -not [split [read $handle] "\n"] ""]
close $handle

# the vendor cells enter as black boxes, the rom_style attributes of the tables survive read_slang
read_slang [exec yosys-config --datdir]/ecp5/cells_bb.v {*}$sources --top tmc_top -G "VARIANT=\"$variant\""

synth_ecp5 -top tmc_top -json $out/synth.json

tee -o $out/synth_stat.txt stat
