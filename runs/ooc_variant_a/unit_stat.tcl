yosys -import

set unit $::env(UNIT)
set out $::env(OUT)

set handle [open flow/ooc/a_fit.f]
set sources [lsearch -all -inline -not [split [read $handle] "\n"] ""]
close $handle

# the solver alone gets the centre row of quadrant 0, as a_fit gives it
set parameters {}
if {$unit eq "a_fit_solve"} {
  set parameters {-G U_CENTER=39385}
}

read_slang {*}$sources --top $unit {*}$parameters
synth_ecp5 -top $unit
tee -o $out/$unit.txt stat
