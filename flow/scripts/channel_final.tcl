# Channel partition final stage

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/supplies.tcl
set stage_dir $::env(STAGE_DIR)
set report $stage_dir/6_final_timing.rpt
file delete $report

# Load the slow and the fast corner
load_corners $stage_dir/5_3_eco.odb 0
set block [ord::get_db_block]

# Fill the rows
# Plain fill only, because the kit's decap cells break M1.b beside routed
# wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_macros

# Connect every cell's supply pins, the port buffers' included
# The port buffers are dont_touch from placement on, and the stages' own
# global_connect skips them (ODB-0383); the netlist and DEF written below
# need their supply pins.
puts "final: supply pins connected with [connect_all_supplies] dont_touch cells"
check_supply_pins final
check_supplies

# Check the filled layout with the router's own rules
drt::check_drc -output_file $stage_dir/6_final_drc.rpt
set stream [open $stage_dir/6_final_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antennas [check_antennas -report_file $stage_dir/6_final_antennas.rpt]
puts "final: $markers router markers, $antennas antenna violations"
if { $markers > 0 || $antennas > 0 } {
  write_db $stage_dir/6_final-failed.odb
  error "final: the filled layout is not clean; see 6_final_drc.rpt, 6_final_antennas.rpt and 6_final-failed.odb"
}

# Take off the routing blockages
# The route stage's Metal5 blockages along the SRAMs' edges steer the
# router only. Left in the DEF, they have no layer in the GDS layer map, and
# streaming stops on them.
set block [ord::get_db_block]
set obstructions 0
foreach obstruction [$block getObstructions] {
  if { [$obstruction getInstance] eq "NULL" } {
    odb::dbObstruction_destroy $obstruction
    incr obstructions
  }
}
puts "final: $obstructions routing blockages taken off"

# Write the layout before extraction, which drops the router's patches
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/6_final.v

# Extract the routed wires for both corners
# The platform's rules have one process corner. 6_final.spef holds it at
# nominal, and each corner reads it with sign-off's capacitance factor.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/6_final.spef
read_corner_spefs $stage_dir/6_final.spef {slow fast} $stage_dir/objects_final

# Read the SDC on the extracted wires
# Its port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
write_sdc -no_timestamp $stage_dir/6_final.sdc

# Report setup and hold at each corner, in function mode and with scan_en free
# Function mode is the SDC as written. Freeing scan_en adds the shift paths
# (Q to SCD), whose hold the flow repaired. Sign-off holds scan_en constant
# in each mode, so no setup path starts at it here either.
report_corners "function" $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
free_scan_enable 1
report_corners "scan free" $report

# Report electrical limits, the clock tree and the size
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -setup
report_clock_latency
report_design_area
report_cell_usage
set cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {CORE_SPACER} } {
    incr cells
  }
}
puts "final: $cells cells without fill"
