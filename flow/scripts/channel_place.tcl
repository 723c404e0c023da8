# Channel partition placement

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parasitics.tcl
load_stage $::env(STAGE_DIR)/2_pdn.odb
scale_estimate_rc $::env(PLATFORM_DIR)/setRC.tcl {{} slow}
read_sdc_strict $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep repair off the cells that the kit's flow keeps out of mapping
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Free the scan outputs from the ties that the RTL puts on them
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL" } {
    continue
  }
  set net [$bterm getNet]
  $bterm disconnect
  set drivers [$net getITerms]
  if { [llength $drivers] == 1 && [[[[lindex $drivers 0] getInst] getMaster] getName] eq "sg13g2_tielo" } {
    odb::dbInst_destroy [[lindex $drivers 0] getInst]
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Find the register of every port
# An output counts as registered when a flop drives it, and an input when its
# only loads are one or two flops. Scan chains are not stitched yet.
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set flops [sta::sta_to_db_inst $cell] 1
}
set port_registers {}
set unregistered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net isSpecial] } {
    continue
  }
  set loads {}
  set drivers {}
  set others 0
  foreach iterm [$net getITerms] {
    if { ![dict exists $flops [$iterm getInst]] } {
      incr others
    } elseif { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if { [$bterm getIoType] eq "OUTPUT" && [llength $drivers] == 1 } {
    dict lappend port_registers [$bterm getName] {*}$drivers
  } elseif { [$bterm getIoType] eq "INPUT" && $others == 0 && [llength $loads] in {1 2} } {
    dict lappend port_registers [$bterm getName] {*}$loads
  } elseif { [llength [$net getITerms]] > 0 } {
    lappend unregistered [$bterm getName]
  }
}
puts "place: [dict size $port_registers] ports with a register of their own"

# Fail on a port that drives or loads logic without a register
# The clock, the test controls and the reset, which the partition's reset
# synchronizer retimes, need none.
set exempt {clk rst_n test_mode scan_en}
set missing [lsearch -all -inline -not -regexp $unregistered [format {^(%s)$} [join $exempt |]]]
if { $missing ne {} } {
  error "place: ports without a register of their own: $missing"
}

# Rows within reach of the pins
# The floorplan records how far a port register may lie from its pin.
set property [odb::dbDoubleProperty_find $block port_reach]
if { $property eq "NULL" } {
  error "place: the floorplan records no reach for the port registers"
}
set reach [$property getValue]
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] - [$core yMin] < $reach * $dbu } {
    set site [$row getSite]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$site getWidth] [$site getHeight]]
  }
}
set occupied {}
foreach row $rows {
  dict set occupied [lrange $row 0 1] {}
}

# Place every port register and its buffer next to the pin
# Ports near the middle of the zone go first and take the places closest to
# the edge, and those of the outer pins spread sideways. Each port's buffer
# takes the free place nearest its pin, and its registers the places nearest
# after it, so that the port net runs from the pin to the buffer and on to
# the register without crossing the band twice. Registers and buffers stay
# fixed from here on, so that their logic comes to them and the buffers of
# later repairs can not push them away. Each register is given the width of
# its widest drive strength, so that repair can size it up in place.
set order {}
foreach {name instances} $port_registers {
  set box [[$block findBTerm $name] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst $instances {
    lappend order [list $pin_x $pin_y $inst $name]
  }
}
set zone_middle [expr {([tcl::mathfunc::min {*}[lmap entry $order {lindex $entry 0}]] \
  + [tcl::mathfunc::max {*}[lmap entry $order {lindex $entry 0}]]) / 2}]
set order [lsort -command [list apply {{middle a b} {
  expr {abs([lindex $a 0] - $middle) < abs([lindex $b 0] - $middle) ? -1 : 1}
}} $zone_middle] $order]
proc take_site { rows width pin_x pin_y what } {
  set best [nearest_site $rows $width $pin_x $pin_y]
  if { $best eq {} } {
    error "place: no room near the pins for $what"
  }
  lassign $best distance x row
  lassign $row y row_left
  set key [list $y $row_left]
  dict set ::occupied $key [lsort -integer -index 0 [concat [dict get $::occupied $key] [list [list $x [expr {$x + $width}]]]]]
  return [list $distance $x $y [lindex $row 3]]
}

set widest [widest_in_family]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set buffer_sites {}
set farthest 0
set farthest_buffer 0
foreach entry $order {
  lassign $entry pin_x pin_y inst name
  if { ![dict exists $buffer_sites $name] } {
    set site [take_site $rows [$buffer_master getWidth] $pin_x $pin_y "the buffer of $name"]
    dict set buffer_sites $name [lrange $site 1 end]
    set farthest_buffer [expr {max($farthest_buffer, [lindex $site 0])}]
  }
  set width [dict get $widest [regsub {_[0-9]+$} [[$inst getMaster] getName] {}]]
  lassign [take_site $rows $width $pin_x $pin_y [$inst getName]] distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "place: %d port registers fixed next to their pins, at most %.1f um away, and %d buffer places at most %.1f um away" \
  [llength $order] [expr {double($farthest) / $dbu}] [dict size $buffer_sites] [expr {double($farthest_buffer) / $dbu}]]

# Order the chains from a first placement
global_placement -skip_nesterov_place
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
execute_dft_plan

# Buffer every port
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Fix each registered port's buffer at its place
# The buffers are kept out of repair, which could otherwise size them out
# of their places or take them off, and sign-off asks for a buffer at every
# port. The net between a pin and its buffer is kept out as well: hold
# repair inserts its delay cell on the first net of a path that it may
# change, and on a net whose only load is the fixed buffer it stops
# (RSZ-3009), so its delay cells go between the buffer and the register.
dict for {name site} $buffer_sites {
  set iterms [[[$block findBTerm $name] getNet] getITerms]
  set buffer [[lindex $iterms 0] getInst]
  if { [llength $iterms] != 1 || [[$buffer getMaster] getName] ne $::env(PORT_BUFFER) } {
    error "place: port $name has no buffer of its own"
  }
  lassign $site x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  [[$block findBTerm $name] getNet] setDoNotTouch 1
}
puts "place: [dict size $buffer_sites] port buffers fixed between their pins and registers"

# Fix the flops that an SRAM output drives beside their pins
# Left to the timing-driven placer, they loaded six SRAM outputs over their
# 64 fF limit in sign-off, up to 82.6 fF (run channel-route-1).
fix_capture_flops $::env(CAPTURE_REACH)

# Keep the die state's time subtractions together below its lower SRAM
# The placer estimates a net as a straight line across an SRAM, and it split
# these 52-bit subtractions between the die-state row and the rows below the
# macro, so that wires ran round it on paths of about 7 ns. The differences
# are registered, so only the registers' outputs need to reach the row. A
# region holds the subtractions' logic, their result registers and the
# stored change times during global placement.
set times_ends [get_pins -hierarchical {u_die_state/newer_elapsed*/D
  u_die_state/written_elapsed*/D u_die_state/stored_change_elapsed*/D}]
if { [llength $times_ends] != 156 } {
  error "place: expected 156 time difference registers, found [llength $times_ends]"
}
set lower_sram {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]] && [$inst getOrient] eq "MX" } {
    set lower_sram $inst
  }
}
if { $lower_sram eq {} } {
  error "place: no lower die-state SRAM"
}
set sram_box [$lower_sram getBBox]
set times_cells {}
set times_area 0.0
foreach cell [get_fanin -to $times_ends -only_cells -flat] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if { [$master isSequential]
       && ![regexp {^u_die_state/(newer_elapsed|written_elapsed|stored_change_elapsed|change_time_q)\[} [$inst getName]] } {
    continue
  }
  lappend times_cells $inst
  set times_area [expr {$times_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Draw the region as a square at the placement density, in the corner below
# the SRAM nearest the gap between the pairs
# The placer keeps other cells out of a region's area, so a region over all
# the rows below the SRAM left the rest of the partition at 78%. The placer
# counts the cells a third larger than their outlines (25,844 um2 for
# 19,525 um2), so the square allows for that.
set side [expr {round(sqrt(1.35 * $times_area / $::env(PLACE_DENSITY)) * $dbu)}]
set times_top [expr {[$sram_box yMin] - round($::env(MACRO_KEEPOUT) * $dbu)}]
set times_region [odb::dbRegion_create $block die_state_times]
odb::dbBox_create $times_region [expr {[$sram_box xMax] - $side}] [expr {$times_top - $side}] \
  [$sram_box xMax] $times_top
$times_region setRegionType INCLUSIVE
set times_group [odb::dbGroup_create $times_region die_state_times]
foreach inst $times_cells {
  $times_group addInst $inst
}
set members [llength $times_cells]
puts [format "place: %d cells of the die state's time subtractions (%.0f um2) kept in a %.0f um square below its lower SRAM" \
  $members $times_area [expr {double($side) / $dbu}]]

# Weight the nets for timing late in placement
# Placement weights the nets of failing paths. Without the weights, repair
# left about a nanosecond of buffers on the die state's paths from the SRAM
# capture registers.
# At the default overflows the first weighting ran while the region's cells
# were still bunched, and its buffering stopped on an internal error
# (RSZ-2008, wire step options empty), in two runs on two different nets.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -timing_driven_net_reweight_overflow {30 15}
odb::dbGroup_destroy $times_group
odb::dbRegion_destroy $times_region

# Repair slew, capacitance and fanout, then legalize
# Capacitance is held CAP_MARGIN percent below the kit's 0.3 pF, so that
# no long net is left on one small driver: a 1x buffer and a 2x NAND2 on
# wires of 217 and 272 fF took 2.1 ns of the die state's worst path at the
# slow corner in sign-off (run channel-route-1).
estimate_parasitics -placement
repair_design -cap_margin $::env(CAP_MARGIN)
detailed_placement

# Repair setup on every failing endpoint, with a margin
# The margin covers the skew of the clock tree that is still to be built and
# the longer routes that global routing finds. Without -repair_tns only the
# worst path is worked on. One round stops after about 1,700 moves with
# endpoints still failing, so a second round starts from the legalized result.
set setup_margin 0.3
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  detailed_placement
}

# Remove the chains of repair buffers
if { [remove_buffer_chains] > 0 } {
  estimate_parasitics -placement
  repair_design -cap_margin $::env(CAP_MARGIN)
  detailed_placement
}
optimize_mirroring
check_placement -verbose
check_macros

# Connect the new cells to the grid
global_connect
check_supplies

# Slow corner timing with placement parasitics
estimate_parasitics -placement
set report $::env(STAGE_DIR)/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_tns
report_wns

# List the worst endpoints with their logic depth
puts [format "%-8s %-6s %-6s %s" slack levels buffers "startpoint -> endpoint"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    lappend cells [get_cells -quiet -of_objects [get_property $point pin]]
  }
  set cells [lsearch -all -inline -not -exact [lrange $cells 0 end-1] [lindex $cells 0]]
  set levels 0
  set buffers 0
  foreach cell [lsort -unique $cells] {
    if { $cell eq "" } {
      continue
    }
    set library_cell [get_lib_cells -of_objects $cell]
    if { [get_property $library_cell is_buffer] || [get_property $library_cell is_inverter] } {
      incr buffers
    } else {
      incr levels
    }
  }
  puts [format "%-8.3f %-6d %-6d %s -> %s" [get_property $path_end slack] $levels $buffers \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
check_constraints

# Hold every port register within reach of its pin
# Distances run from the centre of the pin to the centre of the register,
# along x plus along y, as the route goes.
set farthest 0.0
set beyond {}
foreach entry $order {
  lassign $entry pin_x pin_y inst
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)
                       + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  if { $distance > $reach } {
    lappend beyond [format "%s (%.1f um)" [$inst getName] $distance]
  }
}
puts [format "place: port registers at most %.1f um from their pins, %d beyond %.0f um" $farthest [llength $beyond] $reach]
if { $beyond ne {} } {
  error "place: port registers beyond reach of their pins: [join $beyond {, }]"
}

write_db $::env(STAGE_DIR)/3_place.odb
