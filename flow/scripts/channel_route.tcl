# Channel partition routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/corners.tcl
set stage_dir $::env(STAGE_DIR)
set step $::env(ROUTE_STEP)
if { $step ni {global detailed} } {
  error "route: ROUTE_STEP must be global or detailed, not $step"
}

# Load the slow and the fast corner
load_corners $stage_dir/[dict get {global 4_cts detailed 5_1_grt} $step].odb 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)

# Free the scan enable, as at the clock tree
free_scan_enable 0

# Route signals up to Metal5
# TopMetal1 carries the partition's supply pins, so signals stop at Metal5.
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer


if { $step eq "global" } {
  set report $stage_dir/5_1_grt_timing.rpt
  file delete $report

  # Protect the inputs with diodes
  # The top sees this partition through an abstract without antenna figures,
  # so a long top-level net into an input is not repaired there. Each input
  # gets its own diode beside the cell that it drives, its port buffer. The
  # net between a pin and its buffer is dont_touch, which is lifted for the
  # diode's connection.
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set diodes 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net getITerms] eq {} } {
      continue
    }
    set load [[lindex [$net getITerms] 0] getInst]
    set name [regsub -all {[][]} [$bterm getName] _]
    set diode [odb::dbInst_create $block $diode_master "port_diode_$name"]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    $diode setLocation {*}[$load getLocation]
    $diode setPlacementStatus PLACED
    incr diodes
  }
  puts "route: $diodes input diodes"

  # Remove the chains of repair buffers that the tree stage left
  # remove_buffers crashes once global routes exist, so this comes first.
  if { [remove_buffer_chains] > 0 } {
    estimate_parasitics -placement
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  }
  detailed_placement
  global_connect

  # Keep signals off Metal5 near the SRAMs' long edges
  # Metal4 is blocked over an SRAM, so a Metal5 track between two of its
  # straps can be reached only from the straps' ends. Global routing took such
  # a track in a routing cell that also held the rows beside the edge, and the
  # router then crossed the edge strap to reach those rows (channel-route-11,
  # history SRAM). Metal5 is blocked over each SRAM within SRAM_EDGE_BAND
  # (um, one strap pitch) of its top and bottom edges.
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set band [expr {round($::env(SRAM_EDGE_BAND) * [$block getDbUnitsPerMicron])}]
  set edge_blockages 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal5 [$box xMin] [expr {[$box yMax] - $band}] [$box xMax] [$box yMax]
    odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $band}]
    incr edge_blockages 2
  }
  puts "route: $edge_blockages Metal5 blockages along SRAM edges"

  # Reserve room for pin access and detailed routing
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Route globally, failing on any overflow
  global_route -congestion_report_file $stage_dir/5_1_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corners "global route" $report

  # Repair slew and capacitance on the routed lengths
  # The slew margin drives the detours, as at the clock tree.
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/5_1_congestion_design.rpt

  # Repair setup, then hold
  estimate_parasitics -global_routing
  # Setup is repaired by sizing and swapping alone here, because rebuffering
  # on global routes strings chains of buffers that can not be removed once
  # the routes exist.
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffering -verbose
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/5_1_congestion_timing.rpt

  # Protect the long nets with diodes
  # Repair with a ratio margin, since each round after detailed routing costs
  # another pass of the router
  repair_port_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  check_antennas -report_file $stage_dir/5_1_antennas.rpt
  check_placement -verbose
  check_macros
  global_connect
  check_supplies

  # Report the routed timing
  estimate_parasitics -global_routing
  report_corners "repaired" $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
  puts [format "%-8s %s" slack "startpoint -> endpoint"]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "%-8.3f %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  check_constraints
  report_design_area

  # Start detailed routing only near timing closure
  # Fixing setup after detailed routing costs another routing pass for every
  # round, so a design that misses by more than SETUP_GATE goes back to the
  # earlier stages. Its database is kept for a look.
  set worst [sta::worst_slack -max -corner slow]
  if { $worst < $::env(SETUP_GATE) } {
    write_db $stage_dir/5_1_grt-failed.odb
    error [format "route: setup misses by %.3f ns at global route, beyond the gate of %.3f ns;\
      see %s and 5_1_grt-failed.odb" [expr {-$worst}] [expr {-$::env(SETUP_GATE)}] $report]
  }
  puts [format "route: worst setup slack %.3f ns, within the gate of %.3f ns" $worst $::env(SETUP_GATE)]

  write_db $stage_dir/5_1_grt.odb
  write_sdc -no_timestamp $stage_dir/5_1_grt.sdc
  exit
}

# Route in detail
if { ![grt::have_routes] } {
  error "route: 5_1_grt.odb holds no global routes"
}
# Stop the router's iterations early
# Past about 30 the count only stays where it is: channel-route-5's first try
# reached one Metal5 short at the 33rd and held it through the 60th.
set route_args [list -output_drc $stage_dir/5_2_route_drc.rpt -output_maze $stage_dir/5_2_maze.log -verbose 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS)]
detailed_route {*}$route_args

# Repair the antennas that the router left, then route again
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  if { [check_antennas] == 0 } {
    break
  }
  puts "route: antenna repair, round $round"
  repair_port_antennas $::env(ANTENNA_DIODE)
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $stage_dir/5_2_antennas.rpt]

# Fail on unrouted nets, router violations or antennas
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
set violations [drt::detailed_route_num_drvs]
puts "route: $unrouted unrouted nets, $violations router violations, $antennas antenna violations"
report_design_area
if { $unrouted > 0 || $violations > $::env(ROUTE_VIOLATIONS_MAX) } {
  write_db $stage_dir/5_2_route-failed.odb
  error "route: detailed routing is not clean; see 5_2_route_drc.rpt and 5_2_route-failed.odb"
}

# Hand a few router violations to the ECO stage, which routes their nets
# again in a session of its own and fails on any that is left
if { $violations > 0 } {
  puts "route: $violations router violations left for the ECO stage; see 5_2_route_drc.rpt"
}

# Hand antennas that are left to the ECO stage, which repairs them again
if { $antennas > 0 } {
  puts "route: $antennas antenna violations left for the ECO stage; see 5_2_antennas.rpt"
}

write_db $stage_dir/5_2_route.odb

# Report the routed timing at both corners
# Extraction comes after the write, because it drops the router's patches.
# The platform's rules have one process corner; each corner reads it scaled
# as sign-off scales it.
set report $stage_dir/5_2_route_timing.rpt
file delete $report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/5_2_route.spef
read_corner_spefs $stage_dir/5_2_route.spef {slow fast} $stage_dir/objects_route
report_corners "detailed route" $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
