# Partition timing and abstract views

source [file dirname [info script]]/parasitics.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set routed [info exists ::env(CHANNEL_SPEF)]
puts "channel views: $corner corner from $::env(CHANNEL_ODB)"

# Load the partition with one corner only
read_db $::env(CHANNEL_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires for a routed database, estimated ones for a placed one
# The extraction is read with sign-off's capacitance factor for the corner.
if { $routed } {
  read_spef [corner_spef $::env(CHANNEL_SPEF) $corner [file dirname $::env(CHANNEL_SPEF)]/objects_views]
} else {
  estimate_parasitics -placement
}

# Read the partition's functional constraints without port drivers
# write_timing_model folds an input's driving cell into every arc, the
# clock's included, and the top brings its own drivers. The SDC leaves them
# out when LPA_TIMING_VIEW is 1, whereas set_drive 0 would keep them. A
# routed database has its clock tree, whose latency the view must carry.
set ::env(LPA_TIMING_VIEW) 1
set ::clock_tree_built $routed
read_sdc $::env(CHANNEL_SDC)

# Refuse constraints that still drive a port
file mkdir $view_dir
write_sdc -no_timestamp $view_dir/lpa_channel_$corner.sdc
set stream [open $view_dir/lpa_channel_$corner.sdc]
set drivers [regexp -all -line {^set_driving_cell} [read $stream]]
close $stream
if { $drivers > 0 } {
  error "channel views: $drivers set_driving_cell commands in the constraints read for the view"
}

# Report what the view will carry
check_setup -verbose
report_checks -path_delay max -group_path_count 3 -format end
puts [format "channel views: mean clock arrival %.3f ns" [mean_clock_arrival clk]]

# Write the timing view
write_timing_model -library_name lpa_channel_$corner -cell_name lpa_channel $view_dir/lpa_channel_$corner.lib

# Refuse a view without timing arcs
set stream [open $view_dir/lpa_channel_$corner.lib]
set arcs [regexp -all {related_pin} [read $stream]]
close $stream
if {$arcs == 0} {
  error "channel views: $view_dir/lpa_channel_$corner.lib has no timing arcs"
}
puts "channel views: wrote $view_dir/lpa_channel_$corner.lib with $arcs arcs"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/lpa_channel.lef
  puts "channel views: wrote $view_dir/lpa_channel.lef"
}
