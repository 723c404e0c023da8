# Channel partition scan stitching

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parasitics.tcl
load_stage $::env(STAGE_DIR)/3_place.odb
scale_estimate_rc $::env(PLATFORM_DIR)/setRC.tcl {{} slow}
read_sdc_strict $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE)

# Free the scan enable
# Function mode holds scan_en at 0, which keeps its net out of repair and
# the shift paths out of timing. Freed, it gets a buffer tree here, and the
# later stages repair hold on the shift paths.
unset_case_analysis [get_ports scan_en]

# Collect the scan flops
set scan_masters [scan_flop_masters]
set flops {}
foreach inst [$block getInsts] {
  if { [dict exists $scan_masters [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
puts "stitch: [llength $flops] scan flops"

# Refuse flops on another clock or edge
# The chains have no lockup latches, so every flop must shift on the rising
# edge of clk.
set rising {}
foreach cell [all_registers -edge_triggered -rise_clock clk -cells] {
  dict set rising [sta::sta_to_db_inst $cell] 1
}
set strangers {}
foreach inst $flops {
  if { ![dict exists $rising $inst] } {
    lappend strangers [$inst getName]
  }
}
if { $strangers ne {} } {
  error "stitch: [llength $strangers] scan flops are not clocked on the rising edge of clk: [lrange $strangers 0 9]"
}

# List the cells that can be swept: buffers and ties
set sweepable {}
foreach library_cell [get_lib_cells */*] {
  set name [get_name $library_cell]
  if { [get_property $library_cell is_buffer] || $name in {sg13g2_tielo sg13g2_tiehi} } {
    dict set sweepable $name 1
  }
}

# Find the chain ends at the port buffers
# Placement put a buffer on every scan port. Each new chain starts at the
# output of its scan_in buffer and ends at the input of its scan_out buffer.
set chains $::env(SCAN_CHAINS)
set heads {}
set tails {}
set pin_x {}
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach {port direction} [list "scan_in\[$chain\]" INPUT "scan_out\[$chain\]" OUTPUT] {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      error "stitch: no connected port $port"
    }
    set buffer {}
    foreach iterm [[$bterm getNet] getITerms] {
      if { [dict exists $sweepable [[[$iterm getInst] getMaster] getName]] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer eq {} || [llength [[$bterm getNet] getITerms]] != 1 } {
      error "stitch: $port has no port buffer of its own"
    }
    foreach iterm [$buffer getITerms] {
      if { $direction eq "INPUT" && [$iterm isOutputSignal] } {
        dict set heads $chain [$iterm getNet]
      }
      if { $direction eq "OUTPUT" && [$iterm isInputSignal] } {
        dict set tails $chain $iterm
      }
    }
  }
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend pin_x [list $chain [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Cut the chains that placement stitched
foreach inst $flops {
  set iterm [$inst findITerm [lindex [dict get $scan_masters [[$inst getMaster] getName]] 0]]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
}
dict for {chain tail} $tails {
  $tail disconnect
}

# Order the flops by location
# The core is cut into one slab a chain, west to east, each with an equal
# share of the flops. A chain climbs the west half of its slab and comes
# down the east half, so that both of its ends lie near the scan pins on
# the south edge. Slabs go to the chains in the order of their scan_in pins.
set points {}
foreach inst $flops {
  set box [$inst getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}
set points [lsort -real -index 0 $points]
set band $::env(STITCH_BAND)
set orders {}
set start 0
set slab 0
foreach entry [lsort -integer -index 1 $pin_x] {
  set chain [lindex $entry 0]
  set end [expr {([llength $points] * ($slab + 1)) / $chains}]
  set column [lrange $points $start [expr {$end - 1}]]
  set middle [expr {[llength $column] / 2}]
  dict set orders $chain [concat \
    [serpentine [lrange $column 0 [expr {$middle - 1}]] $band 1] \
    [serpentine [lrange $column $middle end] $band 0]]
  set start $end
  incr slab
}

dict for {chain order} $orders {
  if { [first_stage [lindex $order end]] } {
    puts "stitch: chain $chain would end on [[lindex $order end] getName], swapped with the flop before it"
    dict set orders $chain [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
}

# Stitch each chain
set links 0
dict for {chain order} $orders {
  set net [dict get $heads $chain]
  set length 0.0
  set previous {}
  foreach inst $order {
    lassign [dict get $scan_masters [[$inst getMaster] getName]] scan_in scan_out
    [$inst findITerm $scan_in] connect $net
    set output [$inst findITerm $scan_out]
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_link_$links"]
      $output connect $net
      incr links
    }
    if { $previous ne {} } {
      set from [$previous getBBox]
      set to [$inst getBBox]
      set length [expr {$length + (abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) / double($dbu)}]
    }
    set previous $inst
  }
  [dict get $tails $chain] connect $net
  puts [format "stitch: chain %d, %d flops, %.0f um between flops, from %s to %s" $chain [llength $order] \
    $length [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Remove the buffers and ties that served only the old chains
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![dict exists $sweepable [[$inst getMaster] getName]] } {
      continue
    }
    set loads 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
        lappend outputs $net
        incr loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if { [$load isInputSignal] } {
            incr loads
          }
        }
      }
    }
    if { $loads == 0 } {
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
puts "stitch: removed $removed buffers and ties of the old chains"

# Trace every chain from its scan_in pin
set seen {}
set lengths {}
dict for {chain head} $heads {
  set net $head
  set count 0
  while { $net ne [[dict get $tails $chain] getNet] } {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [dict exists $scan_masters $master] && [[$iterm getMTerm] getName] eq [lindex [dict get $scan_masters $master] 0] } {
        lappend next $inst
      }
    }
    if { [llength $next] != 1 } {
      error "stitch: chain $chain breaks after $count flops at net [$net getName] ([llength $next] scan inputs)"
    }
    set inst [lindex $next 0]
    if { [dict exists $seen $inst] } {
      error "stitch: chain $chain passes [$inst getName] twice"
    }
    dict set seen $inst $chain
    incr count
    set net [[$inst findITerm [lindex [dict get $scan_masters [[$inst getMaster] getName]] 1]] getNet]
  }
  if { [first_stage $inst] } {
    error "stitch: chain $chain ends on the synchronizer first stage [$inst getName]"
  }
  lappend lengths $count
}
if { [dict size $seen] != [llength $flops] } {
  error "stitch: the chains hold [dict size $seen] of [llength $flops] scan flops"
}
if { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 } {
  error "stitch: chain lengths differ by more than one: $lengths"
}
puts "stitch: traced $chains chains of $lengths flops from scan_in to scan_out"

# Buffer the test controls at their pins
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Repair the scan enable tree and the new links, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# Report slow corner timing on placement parasitics
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_DIR)/3_stitch.odb
