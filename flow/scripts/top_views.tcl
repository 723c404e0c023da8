# Top level timing and abstract views

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/views.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set work_dir [file dirname $::env(TOP_SPEF)]/objects_views
puts "top views: $corner corner from $::env(TOP_ODB)"

# Load the top with one corner only
# The partitions, the PHY and the SRAMs are timed from their views of the
# same corner.
read_db $::env(TOP_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extraction with sign-off's capacitance factor for the corner
read_spef [corner_spef $::env(TOP_SPEF) $corner $work_dir]

# Read the functional constraints without port drivers
# write_timing_model folds an input's driving cell into every arc, the
# clocks' included, and whoever places the top brings its own drivers. The
# top's SDC sets them in every case, so a copy without its set_driving_cell
# lines is read. A continued set_driving_cell line stops the script, because
# its tail would be left behind in the copy.
set stream [open $::env(TOP_SDC)]
set text [read $stream]
close $stream
if { [regexp -line {^[ \t]*set_driving_cell[ \t].*\\[ \t]*$} $text] } {
  error "top views: a set_driving_cell command in $::env(TOP_SDC) runs over more than one line"
}
set dropped [regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $text "" text]
file mkdir $work_dir
set view_sdc $work_dir/[file rootname [file tail $::env(TOP_SDC)]]_$corner.sdc
set stream [open $view_sdc w]
puts -nonewline $stream $text
close $stream
puts "top views: left $dropped set_driving_cell commands out of $view_sdc"
set ::clock_tree_built 1
read_sdc_strict $view_sdc

# Write the timing view
write_checked_view "top views" lpa_top $corner $view_dir {clk apb_clk}

# Write the abstract once, from the slow session
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/lpa_top.lef
  puts "top views: wrote $view_dir/lpa_top.lef"
}
