# Top level timing ECO

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/calibration.tcl
source [file dirname [info script]]/weak_drivers.tcl
source [file dirname [info script]]/routing.tcl
set stage_dir $::env(STAGE_DIR)
set report $stage_dir/5_3_eco_timing.rpt

# Each round of the ECO starts from the last one's routed database and its
# extraction, the first from the routing stage's. The changes of a round
# are timed on the wires extracted before them, since the router's patches
# must be kept until the database is written: nets that a round buffers
# keep their old wires until routed. The next round sees them as routed.
set eco_round $::env(ECO_ROUND)
if { ![string is integer -strict $eco_round] || $eco_round < 1 } {
  error "eco: ECO_ROUND is $eco_round, not a round number"
}
if { $eco_round == 1 } {
  set from 5_2_route
  file delete $report
} else {
  set from 5_3_eco_[expr {$eco_round - 1}]
}
set to 5_3_eco_$eco_round
foreach file [list $from.odb $from.spef ${from}_drc.rpt] {
  if { ![file isfile $stage_dir/$file] } {
    error "eco: round $eco_round has no $stage_dir/$file to start from"
  }
}
puts "eco: round $eco_round, from $from"

# Load the slow and the fast corner
load_corners $stage_dir/$from.odb 1
calibrate_layer_caps $::env(PLATFORM_DIR)/setRC.tcl $::env(ESTIMATE_LAYER_CAPS) {slow slow fast fast}

# Read the wires that the routing stage extracted
# Extracting here, before the ECO's own routing, would drop the router's
# patches and leave wires that the router can not read back. Each corner
# reads them with sign-off's capacitance factor. The parasitics
# come ahead of the SDC, whose port budgets count from the registers' mean
# clock arrival.
read_corner_spefs $stage_dir/$from.spef {slow fast} $stage_dir/objects_eco
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set_dont_touch [get_nets $::env(UNTIMED_NETS)]
set block [ord::get_db_block]

# Free the scan enable, as at the clock tree
free_scan_enable 1

# Route signals up to TopMetal1, with the global route adjustments
set_stage_routing_layers

# Count what the routed design misses
report_corners "routed $eco_round" $report
lassign [count_eco_misses $::env(SETUP_MARGIN)] setup_misses hold_misses

# Note each cell's master and placement status
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set before [net_pins]
global_route -start_incremental

# Repair setup, then hold
# Setup repair neither adds nor removes buffers here. Both moves build
# buffer trees from the global routes, which stop repair (RSZ-0074) or crash
# it on nets whose route misses a pin once detailed routing has moved pins.
set regions [release_regions]
# The weak drivers are found by the slack at their outputs, all in one
# call: the path reading found only the worst path to each endpoint, and
# asked again it read the nets already buffered as slower than before.
set weak [buffer_weak_drivers $::env(SETUP_MARGIN) $::env(ECO_WEAK_HPWL_UM) $::env(ECO_WEAK_CAP_FF) \
  $::env(ECO_WEAK_BUFFER) eco${eco_round}_weak 0 pins]
puts "eco: $weak buffers ahead of long nets of single-strength gates"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
  -max_passes $::env(SETUP_PASSES) -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

# Legalize the new and resized cells among their neighbours
# Unchanged cells stay locked where their wires are, except those within
# ECO_NEIGHBOUR_UM of a resized or new cell, which may shift aside. A resized cell
# that legalization still moves further than ECO_MAX_MOVE_UM goes back to
# its old master and place, and only those cells and their neighbours are
# legalized again. With every unchanged cell locked in the region at 68% of
# its area, top-route-8's ECO moved two upsized gates of the worst path 58
# and 68 um away, and setup fell from -0.019 ns at repair to -0.650 ns once
# they were routed. New hold buffers may move as far as the other stages
# allow, since some stand beside the blocks' pins, away from the rows.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_NEIGHBOUR_UM) * $dbu)}]
set limit [expr {$::env(ECO_MAX_MOVE_UM) * $dbu}]
set origins {}
set resized {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set origins $name [$inst getLocation]
  if { ![dict exists $statuses $name] } {
    lappend added $inst
  } elseif { [lindex [dict get $statuses $name] 0] ne [[$inst getMaster] getName] } {
    lappend resized $inst
  }
}

# Lock every old cell but the given ones and their placed neighbours
proc lock_all_but { movers } {
  set areas {}
  foreach inst $movers {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $::reach}] [expr {[$box yMin] - $::reach}] \
      [expr {[$box xMax] + $::reach}] [expr {[$box yMax] + $::reach}]]
    $inst setPlacementStatus PLACED
  }
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $::statuses $name] || $inst in $movers } {
      continue
    }
    lassign [dict get $::statuses $name] master status
    $inst setPlacementStatus LOCKED
    if { $status ne "PLACED" || $master ne [[$inst getMaster] getName] } {
      continue
    }
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      if { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 } {
        $inst setPlacementStatus PLACED
        incr freed
        break
      }
    }
  }
  return $freed
}
set freed [lock_all_but [concat $resized $added]]
puts "eco: [llength $resized] resized and [llength $added] new cells, $freed unchanged neighbours free to shift"
legalize

# Put back the resized cells that moved too far, then legalize them again
set reverted {}
foreach inst $resized {
  lassign [dict get $origins [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  if { abs($x - $x0) + abs($y - $y0) > $limit } {
    set master [[ord::get_db] findMaster [lindex [dict get $statuses [$inst getName]] 0]]
    if { ![$inst swapMaster $master] } {
      error "eco: could not give [$inst getName] its old master back"
    }
    $inst setLocation $x0 $y0
    lappend reverted $inst
  }
}
if { [llength $reverted] > 0 } {
  set freed [lock_all_but $reverted]
  puts "eco: [llength $reverted] resized cells moved over $::env(ECO_MAX_MOVE_UM) um and were put back, $freed neighbours free to shift"
  legalize
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $statuses $name] } {
    $inst setPlacementStatus [lindex [dict get $statuses $name] 1]
  }
}
set farthest 0.0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $origins $name] } {
    continue
  }
  lassign [dict get $origins $name] x0 y0
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  if { $distance > 0 } {
    incr moved
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts [format "eco: %d cells moved in legalization, the farthest by %.2f um" $moved $farthest]
check_placement -verbose

# Clear the wires of every net that the repair changed
set after [net_pins]
set cleared 0
dict for {name entry} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $entry } {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr cleared
}
puts "eco: $cleared nets changed and cleared for routing"
global_route -end_incremental -congestion_report_file $stage_dir/${to}_congestion.rpt
global_connect
check_supplies

# Open the keep-out's corners west of the PHY
# The global route stage closes the keep-out's north and south strips from
# the die edge. A probe pin 0.06 um below the south strip left its wire
# within Metal3 spacing of that obstruction, six router markers that no
# route could clear. The corners between the die edge and the PHY's west
# edge hold only the die-edge margin and the probe pins' wires, so the
# strips are cut back to the PHY's west edge.
set phy {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PHY_MASTER) } {
    lappend phy $inst
  }
}
if { [llength $phy] != 1 } {
  error "eco: [llength $phy] instances of $::env(PHY_MASTER)"
}
set phy_box [[lindex $phy 0] getBBox]
set keepout [expr {round($::env(PHY_KEEPOUT) * [$block getDbUnitsPerMicron])}]
set trimmed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] == [$phy_box xMin] - $keepout && [$box xMax] == [$phy_box xMax] + $keepout
       && ([$box yMin] == [$phy_box yMax] || [$box yMax] == [$phy_box yMin]) } {
    set layer [$box getTechLayer]
    lassign [list [$box yMin] [$box xMax] [$box yMax]] y1 x2 y2
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer [$phy_box xMin] $y1 $x2 $y2
    incr trimmed
  }
}
puts "eco: $trimmed keep-out obstructions cut back to the PHY's west edge"

# Route the changed nets
# The router runs even when no net changed, so that the stage shows the
# routed database reads back and routes clean.
set blockages [clear_violations $stage_dir/${from}_drc.rpt]
set route_args [list -output_drc $stage_dir/${to}_drc.rpt -output_maze $stage_dir/${to}_maze.log -verbose 1]
detailed_route {*}$route_args
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
for {set antenna_round 1} {$antenna_round <= $::env(ANTENNA_ROUNDS)} {incr antenna_round} {
  if { [check_antennas] == 0 } {
    break
  }
  puts "eco: antenna repair, round $antenna_round"
  repair_all_antennas $::env(ANTENNA_DIODE)
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $stage_dir/${to}_antennas.rpt]
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router violations, $antennas antenna violations"
if { $violations > 0 || $antennas > 0 } {
  restore_regions $regions
  write_db $stage_dir/${to}-failed.odb
  error "eco: routing is not clean; see ${to}_drc.rpt, ${to}_antennas.rpt and ${to}-failed.odb"
}

# Write the database before extraction, which drops the router's patches
restore_regions $regions
write_db $stage_dir/$to.odb

# Report the repaired timing
# The platform's rules have one process corner, which each corner reads
# with sign-off's capacitance factor.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$to.spef
read_corner_spefs $stage_dir/$to.spef {slow fast} $stage_dir/objects_eco
report_corners "eco $eco_round" $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
report_design_area

# Judge the round against the ECO's goal and pass its result on
# The goal is a little over zero, so that the final stage and sign-off,
# which read the same extraction, land inside the limits. The round's
# database becomes the stage's result, 5_3_eco.odb, whether or not it
# meets the goal; the make rule runs another round while it misses.
set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
foreach {name file} [list odb $to.odb spef $to.spef drc ${to}_drc.rpt antennas ${to}_antennas.rpt] {
  set target [dict get {odb 5_3_eco.odb spef 5_3_eco.spef drc 5_3_eco_drc.rpt antennas 5_3_antennas.rpt} $name]
  file copy -force $stage_dir/$file $stage_dir/$target
}
set verdict [expr {$setup_slack >= $::env(ECO_SETUP_GOAL) && $hold_slack >= $::env(ECO_HOLD_GOAL) ? "meets" : "misses"}]
set line [format "eco: round %d %s the goal: setup %.3f ns at the slow corner (goal %.3f), hold %.3f ns (goal %.3f)" \
  $eco_round $verdict $setup_slack $::env(ECO_SETUP_GOAL) $hold_slack $::env(ECO_HOLD_GOAL)]
puts $line
set stream [open $report a]
puts $stream $line
close $stream
set stream [open $stage_dir/${to}_verdict.txt w]
puts $stream $verdict
close $stream
