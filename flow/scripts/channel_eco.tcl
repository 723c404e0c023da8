# Channel partition timing ECO

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/routing.tcl
set stage_dir $::env(STAGE_DIR)
set report $stage_dir/5_3_eco_timing.rpt
file delete $report

# Load the slow and the fast corner
load_corners $stage_dir/5_2_route.odb 1

# Read the wires that the routing stage extracted
# Extracting here, before the ECO's own routing, would drop the router's
# patches and leave wires that the router can not read back. Each corner
# reads them with sign-off's capacitance factor. The parasitics
# come ahead of the SDC, whose port budgets count from the registers' mean
# clock arrival.
read_corner_spefs $stage_dir/5_2_route.spef {slow fast} $stage_dir/objects_eco
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# Free the scan enable, as at the clock tree
free_scan_enable 1

# Route signals up to Metal5, with the global route adjustments
set_stage_routing_layers

# Count what the routed design misses
report_corners "routed" $report
lassign [count_eco_misses $::env(SETUP_MARGIN)] setup_misses hold_misses
# The route stage can hand over router markers and antennas as well
set stream [open $stage_dir/5_2_route_drc.rpt]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
set antennas [check_antennas]
puts "eco: $setup_misses setup and $hold_misses hold endpoints to repair, $markers router markers and $antennas antenna violations from the route stage"
if { $setup_misses == 0 && $hold_misses == 0 && $markers == 0 && $antennas == 0 } {
  puts "eco: nothing to fix, the routed database is kept as it is"
  write_db $stage_dir/5_3_eco.odb
  exit
}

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
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

# Split the nets over the capacitance limit
# Routed round the SRAMs, two nets of placement's buffers came to 340 and
# 407 fF against the limit of 300 fF in channel-route-5's sign-off, with nine
# slews over 2.5 ns behind them. A buffer takes the half of each such net's
# loads that lies farthest from its driver.
sta::with_output_to_variable ::cap_text { report_check_types -max_capacitance -violators }
set split 0
foreach line [split $::cap_text "\n"] {
  if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name] } {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if { $pin eq {} } {
    continue
  }
  set driver [sta::sta_to_db_pin $pin]
  set net [$driver getNet]
  if { $net eq "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
  }
  if { [llength $loads] < 2 } {
    continue
  }
  set loads [lsort -real -decreasing -index 0 $loads]
  set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  set names {}
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $far {
    set iterm [lindex $entry 1]
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(SPLIT_BUFFER) -load_pins [get_pins $names] \
    -location [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]] \
    -buffer_name eco_split_$split -net_name eco_split_${split}_net
  incr split
}
puts "eco: $split nets over the capacitance limit split"

# Legalize the new and resized cells around the others
# Locked, the unchanged cells stay where their wires are. Only the cells that
# repair added or resized can move, port registers among them.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $statuses $name] } {
    continue
  }
  if { [lindex [dict get $statuses $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
  } else {
    $inst setPlacementStatus PLACED
  }
  lappend kept $inst
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus [lindex [dict get $statuses [$inst getName]] 1]
}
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
global_route -end_incremental -congestion_report_file $stage_dir/5_3_congestion_eco.rpt
global_connect
check_supplies

# Route every signal net again from its guides
# With only the changed nets free, the router can not make room where the
# incremental global routing sends changed nets through a channel that other
# wires already fill, such as the one between the lower die-state SRAM's
# east end and the die state's rows; with every net free, it routes the same
# guides clean. With ECO_ROUTE_ALL set, every signal net's wires are taken
# off here, the guides kept, and the whole partition is routed again.
if { $::env(ECO_ROUTE_ALL) } {
  set all 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr all
  }
  puts "eco: wires taken off all $all routed signal nets, to be routed again from their guides"
}

# Route the changed nets, or every net
set blockages [clear_violations $stage_dir/5_2_route_drc.rpt]
set route_args [list -output_drc $stage_dir/5_3_eco_drc.rpt -output_maze $stage_dir/5_3_maze.log -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
detailed_route {*}$route_args
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Route again round the markers that are left
# Each round takes the wires off every net within REROUTE_REACH of a marker
# and routes again.
for {set round 1} {$round <= $::env(ECO_REROUTE_ROUNDS) && [drt::detailed_route_num_drvs] > 0} {incr round} {
  puts "eco: [drt::detailed_route_num_drvs] router markers left, routing round $round round them"
  file copy -force $stage_dir/5_3_eco_drc.rpt $stage_dir/5_3_eco_drc_round$round.rpt
  set blockages [clear_violations $stage_dir/5_3_eco_drc_round$round.rpt]
  detailed_route {*}$route_args
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  if { [check_antennas] == 0 } {
    break
  }
  puts "eco: antenna repair, round $round"
  repair_port_antennas $::env(ANTENNA_DIODE)
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $stage_dir/5_3_antennas.rpt]
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router violations, $antennas antenna violations"
if { $violations > 0 } {
  write_db $stage_dir/5_3_eco-failed.odb
  error "eco: routing is not clean; see 5_3_eco_drc.rpt and 5_3_eco-failed.odb"
}

# Leave antennas that are still there to sign-off's antenna check
if { $antennas > 0 } {
  puts "eco: $antennas antenna violations left; see 5_3_antennas.rpt"
}

# Write the database before extraction, which drops the router's patches
write_db $stage_dir/5_3_eco.odb

# Report the repaired timing
# The platform's rules have one process corner, which each corner reads
# with sign-off's capacitance factor.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/5_3_eco.spef
read_corner_spefs $stage_dir/5_3_eco.spef {slow fast} $stage_dir/objects_eco
report_corners "eco" $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
report_design_area
