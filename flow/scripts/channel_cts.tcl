# Channel partition clock tree

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/corners.tcl
set stage_dir $::env(STAGE_DIR)
set report $stage_dir/4_cts_timing.rpt
file delete $report

# Load the slow and the fast corner
load_corners $stage_dir/3_stitch.odb 1
read_sdc_strict $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)

# Free the scan enable
# Function mode holds scan_en at 0, which leaves the shift paths (Q to SCD)
# without hold repair. Freed, it needs an arrival, and since it switches
# only between shift and capture it is given one clear of both clock edges.
free_scan_enable 0


# Feed the row of each SRAM pair from its open end
# No route crosses an SRAM, so a branch that joins sinks in a pair's row
# with sinks below the pair runs round the lower macro. Such a branch
# clocked the die state's SRAM capture registers 1.1 ns after the update
# registers in the same row (channel-route-13). The row's sinks and the
# pair's clock pins get a buffer of their own at the row's open end, and the
# tree builder builds their tree below it and balances it with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set row_buffer_master [[ord::get_db] findMaster $::env(ROW_CLOCK_BUFFER)]
set pairs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict lappend pairs [[$inst getMaster] getName] $inst
  }
}
foreach {master macros} $pairs {
  if { [llength $macros] != 2 } {
    error "cts: expected two $master macros, found [llength $macros]"
  }
  lassign $macros lower upper
  if { [$lower getOrient] eq "R0" } {
    lassign $macros upper lower
  }
  if { [$lower getOrient] ne "MX" || [$upper getOrient] ne "R0" } {
    error "cts: the $master pair is not an upper R0 and a lower MX macro"
  }
  set left [[$lower getBBox] xMin]
  set right [[$lower getBBox] xMax]
  set bottom [[$lower getBBox] yMax]
  set top [[$upper getBBox] yMin]
  set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
  if { $left - [$core xMin] < [$core xMax] - $right } {
    set mouth_x [expr {$right + $keepout}]
  } else {
    set mouth_x [expr {$left - $keepout - [$row_buffer_master getWidth]}]
  }
  set mouth_y [expr {($bottom + $top) / 2}]

  set name [regsub -all {[^A-Za-z0-9]+} [lindex [split [$lower getName] /.] 0] _]
  set row_net [odb::dbNet_create $block clk_row_$name]
  $row_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $row_buffer_master clkbuf_row_$name]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $row_net
  $buffer setLocation $mouth_x $mouth_y
  $buffer setPlacementStatus PLACED
  set moved 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { $inst eq $buffer } {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { $inst in [list $lower $upper] || ($x > $left && $x < $right && $y > $bottom && $y < $top) } {
      $iterm disconnect
      $iterm connect $row_net
      incr moved
    }
  }
  puts [format "cts: %d clock pins of the %s row fed from (%.1f, %.1f)" $moved $name \
    [expr {double($mouth_x) / $dbu}] [expr {double($mouth_y) / $dbu}]]
}
detailed_placement

# Build the tree
# A leaf takes at most CTS_CLUSTER_SIZE sinks, and the trunk is buffered
# every CTS_BUF_DISTANCE, because the fanout limit of 8 binds clock nets too.
# The tree gets no wide-spacing rule: global routing drops such rules one net
# at a time where it meets overflow, and starts again after each.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Count the port budgets from the built tree
# Read again with the tree built, the SDC gives every port delay a reference
# pin at the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
free_scan_enable 0
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_corners "tree" $report

# Time the tree on global routes
# The rows between the SRAMs of a pair open only towards the gap between the
# pairs. A net from such a row to the logic below the lower SRAM is routed
# around the SRAM through that gap, often 3 to 5 times its placement estimate,
# so repair works on global routes here.
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/4_cts_congestion.rpt
estimate_parasitics -global_routing
report_corners "tree grt" $report

# Drive the detours
# A gate that drives a detour (a NAND3 into 0.15 pF, 1.5 ns) stays under the
# kit's slew limit of 2.5 ns, and setup repair left it in place. A slew
# margin buffers every such net.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair setup, then hold
# Hold goes last so that setup repair can not undo it. The SRAM inputs need
# about 1 ns of hold at the slow corner, which the fast corner alone would
# not show. Hold is repaired on placement parasitics, because on global
# routes each buffer reroutes its nets (80 of 240 endpoints took five
# minutes). The routing stage repairs hold again on its routes.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# Report the repaired tree on placement and on global route parasitics
estimate_parasitics -placement
report_corners "repaired" $report
global_route -congestion_report_file $stage_dir/4_cts_congestion.rpt
estimate_parasitics -global_routing
report_corners "repaired grt" $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
check_constraints
report_design_area

write_db $stage_dir/4_cts.odb
write_sdc -no_timestamp $stage_dir/4_cts.sdc
