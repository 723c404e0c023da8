# Timing views of a hardened level

# Write one corner's timing view of the loaded design
# The constraints read for a view must drive no port, because
# write_timing_model folds an input's driving cell into every arc, the
# clocks' included, and the level above brings its own drivers. A view
# without timing arcs stops the script.
proc write_checked_view { prefix design corner view_dir clocks } {
  file mkdir $view_dir
  write_sdc -no_timestamp $view_dir/${design}_$corner.sdc
  set stream [open $view_dir/${design}_$corner.sdc]
  set drivers [regexp -all -line {^set_driving_cell} [read $stream]]
  close $stream
  if { $drivers > 0 } {
    error "$prefix: $drivers set_driving_cell commands in the constraints read for the view"
  }

  # Report what the view will carry
  check_setup -verbose
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  foreach clock $clocks {
    puts [format "$prefix: mean $clock arrival %.3f ns" [mean_clock_arrival $clock]]
  }

  write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
  set stream [open $view_dir/${design}_$corner.lib]
  set arcs [regexp -all {related_pin} [read $stream]]
  close $stream
  if { $arcs == 0 } {
    error "$prefix: $view_dir/${design}_$corner.lib has no timing arcs"
  }
  puts "$prefix: wrote $view_dir/${design}_$corner.lib with $arcs arcs"
}
