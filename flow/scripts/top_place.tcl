# Top level placement

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parasitics.tcl
load_stage $::env(STAGE_DIR)/2_pdn.odb
scale_estimate_rc $::env(PLATFORM_DIR)/setRC.tcl {{} slow}
read_sdc_strict $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um [expr {double($dbu)}]
set_dont_use $::env(DONT_USE)

# Keep the probe nets bare
# The NAND probes are analog inputs that run straight to the PHY, so no
# buffer may be put on them.
set_dont_touch [get_nets nand_*]

# Free the top's scan outputs from the ties that the RTL puts on them
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_count 0
foreach {clock count} $::env(SCAN_CLOCK_CHAINS) {
  incr chain_count $count
}
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if { $bterm eq "NULL" } {
    error "place: no port scan_out\[$chain\]"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] eq "sg13g2_tielo" && [llength [$net getITerms]] == 1 } {
      odb::dbInst_destroy $inst
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Order the chains from a first placement
# The tool numbers its chains from 0 on new ports. They are moved onto the
# top's own scan ports after the partitions' chains, in the order of
# SCAN_CLOCK_CHAINS.
global_placement -skip_nesterov_place
set clock_chains [dict create {*}$::env(SCAN_CLOCK_CHAINS)]
set_dft_config -max_chains [dict get $clock_chains clk] -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {stitch_in_{}} \
  -scan_out_name_pattern {stitch_out_{}}
execute_dft_plan

# Trace a register's clock back to its port through buffers and gates
proc clock_port { inst } {
  for {set depth 0} {$depth < 32} {incr depth} {
    set clock_pin {}
    foreach name {CLK A} {
      set iterm [$inst findITerm $name]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        set clock_pin $iterm
        break
      }
    }
    if { $clock_pin eq {} } {
      error "place: can not trace the clock of [$inst getName]"
    }
    set net [$clock_pin getNet]
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      error "place: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
  }
  error "place: the clock of [$inst getName] is too deep to trace"
}

# Move each chain onto the top's scan ports
set next [dict create]
set port $first_chain
dict for {clock count} $clock_chains {
  dict set next $clock $port
  incr port $count
}
# Follow a chain from its scan input to its last flop
# The tool gives a chain no scan output port when its last flop already
# drives a port, so the end is found by tracing.
proc chain_end { net scan_masters } {
  set length 0
  set last {}
  while { 1 } {
    set next {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [dict exists $scan_masters [$master getName]]
           && [[$iterm getMTerm] getName] eq [lindex [dict get $scan_masters [$master getName]] 0] } {
        set next [$iterm getInst]
        break
      }
    }
    if { $next eq {} } {
      break
    }
    set last $next
    incr length
    set pins [dict get $scan_masters [[$last getMaster] getName]]
    set net [[$last findITerm [lindex $pins 1]] getNet]
    if { $net eq "NULL" } {
      break
    }
  }
  if { $last eq {} } {
    error "place: scan input net [$net getName] reaches no scan flop"
  }
  return [list $last $length]
}

set scan_masters [scan_flop_masters]
set chains {}
foreach bterm [$block getBTerms] {
  if { [regexp {^stitch_in_([0-9]+)$} [$bterm getName] -> chain] } {
    lappend chains $chain
  }
}
set stitched [dict create]
foreach chain [lsort -integer $chains] {
  set in_net [[$block findBTerm stitch_in_$chain] getNet]
  lassign [chain_end $in_net $scan_masters] last length
  set out_net [[$last findITerm [lindex [dict get $scan_masters [[$last getMaster] getName]] 1]] getNet]
  set clock [clock_port $last]
  if { ![dict exists $next $clock] } {
    error "place: chain $chain is clocked by $clock, which has no scan ports"
  }
  if { [regexp {sync.*first_q} [$last getName]] } {
    error "place: chain $chain ends on the first stage of a synchronizer ([$last getName])"
  }
  set index [dict get $next $clock]
  dict incr next $clock
  dict incr stitched $clock
  foreach name [list stitch_in_$chain stitch_out_$chain] {
    if { [$block findBTerm $name] ne "NULL" } {
      odb::dbBTerm_destroy [$block findBTerm $name]
    }
  }
  foreach record [[$block getDft] getScanChains] {
    if { [$record getName] eq "chain_$chain" } {
      $record setScanIn [$block findBTerm "scan_in\[$index\]"]
      $record setScanOut [$block findBTerm "scan_out\[$index\]"]
    }
  }
  foreach {net old_name} [list $in_net "scan_in\[$index\]" $out_net "scan_out\[$index\]"] {
    set old_port [$block findBTerm $old_name]
    set old_net [$old_port getNet]
    if { $old_net ne "NULL" } {
      $old_port disconnect
      if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
        odb::dbNet_destroy $old_net
      }
    }
    $old_port connect $net
  }
  puts "place: chain $chain ($clock, $length flops) on scan_in\[$index\] and scan_out\[$index\],\
    ending at [$last getName]"
}
dict for {clock count} $clock_chains {
  if { ![dict exists $stitched $clock] || [dict get $stitched $clock] != $count } {
    error "place: $clock has [expr {[dict exists $stitched $clock] ? [dict get $stitched $clock] : 0}] chains, not $count"
  }
}

# Isolate the ports, then place with the region taken down
# The rows outside the top logic region are only the egress row band, the
# strips beside the PHY and the channel, too few for the egress and port
# logic that an exclusive region pushes out: held at the edge of the region,
# or spread with the region's cells fixed, 600 to 1,000 of them found no
# site within the legalizer's reach. The spine is placed as one, and the
# region is gathered again from its box after legalization.
buffer_ports
set group [$block findGroup top_logic]
set boundary [lindex [[$group getRegion] getBoundaries] 0]
set region_box [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
set region_paths {}
foreach inst [$group getInsts] {
  if { [regexp {^([^/]+)/} [$inst getName] -> path] && $path ni $region_paths } {
    lappend region_paths $path
  }
}
odb::dbRegion_destroy [$group getRegion]
odb::dbGroup_destroy $group

estimate_parasitics -placement
global_placement -density $::env(PLACE_DENSITY) {*}$::env(PLACE_ARGS)

# Fix the flops that an SRAM output drives beside their pins
fix_capture_flops $::env(CAPTURE_REACH)

# Gather the top logic region from the cells that lie in its box
# Cells whose bounding box lies wholly inside join the group, so that the
# region stays exclusive and every member is inside.
proc gather_region { box } {
  set block [ord::get_db_block]
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block top_logic]
  odb::dbBox_create $region $left $bottom $right $top
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region top_logic]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$inst isPlaced] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMin] >= $left && [$cell xMax] <= $right && [$cell yMin] >= $bottom && [$cell yMax] <= $top } {
      $group addInst $inst
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  puts [format "place: %d cells in the top logic region, %.1f%% of its area" \
    [llength [$group getInsts]] [expr {100.0 * $area / (double($right - $left) * ($top - $bottom))}]]
}

# Count the region's units placed outside it
proc count_strays { paths } {
  set block [ord::get_db_block]
  set group [$block findGroup top_logic]
  set strays 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" } {
      continue
    }
    foreach path $paths {
      if { [string first "$path/" [$inst getName]] == 0 } {
        incr strays
        break
      }
    }
  }
  return $strays
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Allow long moves in legalization
# Global placement diverges near its end and falls back to a snapshot at
# about 20% overflow, which leaves some cells over the egress SRAMs. The
# default search of 500 sites by 100 rows found no site for one of them.
if { [catch { detailed_placement -max_displacement {1000 400} } message] } {
  write_db $::env(STAGE_DIR)/3_place-failed.odb
  error "place: legalization failed ($message); see 3_place-failed.odb"
}

# Repair setup with a margin, then legalize again
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.3 -repair_tns 100
  detailed_placement -max_displacement {1000 400}
}
optimize_mirroring
check_placement -verbose
check_macros
gather_region $region_box

# Check the rebuilt region, which later stages legalize against
check_placement -verbose
set strays [count_strays $region_paths]
puts "place: $strays cells of [join $region_paths {, }] lie outside the top logic region"

# Connect the new cells to the grid
global_connect
check_supplies

# Count the top's own cells and fill of the logic region
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  if { [string match sg13g2_buf_* [$master getName]] } {
    incr buffers
  }
}
set region_box [lindex [[[$block findGroup top_logic] getRegion] getBoundaries] 0]
set region [list [expr {[$region_box xMin] / $um}] [expr {[$region_box yMin] / $um}] \
  [expr {[$region_box xMax] / $um}] [expr {[$region_box yMax] / $um}]]
set fill [measure_utilization $::env(MACRO_KEEPOUT) $region]
puts [format "place: %d cells of the top's own logic, %d of them buffers" $cells $buffers]
puts [format "place: top logic region %.0f um2 free, %.0f um2 of cells, utilization %.1f%%" \
  [dict get $fill free_area] [dict get $fill cell_area] [dict get $fill utilization]]

# Check the constraints, accepting only the listed inputs
# The timer lists an input without input delay, and an endpoint reached only
# through a set_max_delay from such an input, as unconstrained. The probe
# inputs are untimed at the top, and the reset inputs must each have a
# max_delay bound and no hold check, which is queried here for every one.
proc check_top_constraints { untimed asynchronous } {
  sta::with_output_to_variable ::setup_text { set ::setup_clean [check_setup -verbose] }
  set faults 0
  set kind {}
  set announced 0
  set listed 0
  foreach line [split $::setup_text "\n"] {
    if { [string trim $line] eq {} } {
      continue
    }
    if { [regexp {^Warning: There (?:is|are) ([0-9]+) input ports? missing set_input_delay\.$} $line -> count] } {
      set kind input
      incr announced $count
      continue
    }
    if { [regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> count] } {
      set kind endpoint
      incr announced $count
      continue
    }
    if { $kind eq {} || ![regexp {^\s+(\S+)$} $line -> name] } {
      puts "check_setup: not understood: $line"
      incr faults
      continue
    }
    incr listed
    if { $kind eq "input" } {
      set accepted 0
      foreach pattern $untimed {
        if { [string match $pattern $name] } {
          set accepted 1
        }
      }
      if { !$accepted && $name in $asynchronous } {
        set accepted [bounded_input $name]
      }
      if { !$accepted } {
        puts "check_setup: input $name has no input delay"
        incr faults
      }
    } else {
      set accepted 0
      set path_ends [find_timing_paths -to [get_pins $name] -path_delay max \
        -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint]
      if { [llength $path_ends] > 0 } {
        set accepted 1
      }
      foreach path_end $path_ends {
        set start [get_full_name [get_property $path_end startpoint]]
        if { $start ni $asynchronous || [get_property $path_end slack] eq "INF" } {
          set accepted 0
        }
      }
      if { !$accepted } {
        puts "check_setup: endpoint $name is unconstrained"
        incr faults
      }
    }
  }
  if { $listed != $announced } {
    puts "check_setup: $announced inputs and endpoints announced, $listed listed"
    incr faults
  }
  if { !$::setup_clean && $faults == 0 && $kind eq {} } {
    puts "check_setup: failed without listing a reason"
    incr faults
  }
  foreach name $asynchronous {
    if { ![bounded_input $name] } {
      incr faults
    }
  }
  if { $faults > 0 } {
    puts $::setup_text
    error "check_setup: $faults unconstrained inputs, endpoints or unread lines"
  }
  puts "check_setup: clean apart from [join $untimed {, }] (untimed) and [join $asynchronous {, }] (max_delay, no hold)"
}

# Fail unless an input has a max_delay bound and no hold check
proc bounded_input { name } {
  set port [get_ports -quiet $name]
  if { $port eq {} } {
    puts "check_setup: no input $name"
    return 0
  }
  # Read each answer before the next search, which frees its paths
  set setup_ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set bounded [expr {[llength $setup_ends] > 0 && [get_property [lindex $setup_ends 0] slack] ne "INF"}]
  set hold_ends [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if { !$bounded } {
    puts "check_setup: input $name has no max_delay bound"
    return 0
  }
  if { [llength $hold_ends] > 0 } {
    puts "check_setup: input $name keeps a hold check"
    return 0
  }
  return 1
}

# Slow corner timing with placement parasitics
estimate_parasitics -placement
set report $::env(STAGE_DIR)/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_tns
report_wns

# List the worst endpoints with their logic depth
proc list_endpoints { title path_ends } {
  puts "place: worst endpoints at $title"
  puts [format "%-8s %-6s %-6s %s" slack levels buffers "startpoint -> endpoint"]
  foreach path_end $path_ends {
    set path_cells {}
    foreach point [lrange [get_property $path_end points] 1 end-1] {
      lappend path_cells [get_cells -of_objects [get_property $point pin]]
    }
    set levels 0
    set path_buffers 0
    foreach cell [lsort -unique $path_cells] {
      set library_cell [get_lib_cells -of_objects $cell]
      if { [get_property $library_cell is_buffer] || [get_property $library_cell is_inverter] } {
        incr path_buffers
      } else {
        incr levels
      }
    }
    puts [format "%-8.3f %-6d %-6d %s -> %s" [get_property $path_end slack] $levels $path_buffers \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# The partitions' pins carry the budgets of their timing views, so the top's
# own registers and ports are listed apart from them.
set own {}
set blocks {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set inst [[ord::get_db_block] findInst [file dirname $endpoint]]
  if { $inst ne "NULL" && [[$inst getMaster] isBlock] } {
    lappend blocks $path_end
  } else {
    lappend own $path_end
  }
}
list_endpoints "the top's own registers and ports" [lrange $own 0 14]
list_endpoints "the partitions' and SRAMs' pins" [lrange $blocks 0 14]
check_top_constraints $::env(UNTIMED_INPUTS) $::env(ASYNC_INPUTS)

write_db $::env(STAGE_DIR)/3_place.odb
