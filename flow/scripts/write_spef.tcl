# Extraction at each corner

source [file dirname [info script]]/parasitics.tcl
set spef $::env(SPEF_FILE)
set out_dir $::env(SPEF_DIR)
set work_dir $::env(SPEF_WORK_DIR)
puts "spef: corner copies of $spef"

# Scale a copy for each corner as the flow reads it, and give it the level's name
file mkdir $out_dir
foreach corner $::env(SPEF_CORNERS) {
  set copy [corner_spef $spef $corner $work_dir]
  set target $out_dir/$::env(SPEF_NAME)_$corner.spef
  file rename -force $copy $target
  puts "spef: wrote $target, capacitance x [corner_cap_factor $corner]"
}
