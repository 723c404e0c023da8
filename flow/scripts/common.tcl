# Common flow procedures

# Read a database with its timing views
proc load_stage { database } {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Read the SDC, failing on any name that matches nothing
# OpenSTA only warns when a get_* pattern finds no object, so those warnings
# are raised as errors while the file is read.
proc read_sdc_strict { file } {
  set unmatched {349 351 353 354 355 356 357 359 361 363 366}
  rename ::sta::sta_warn ::sta::sta_warn_loose
  proc ::sta::sta_warn { id message } [format {
    if { $id in {%s} } {
      error "SDC names nothing: $message"
    }
    ::sta::sta_warn_loose $id $message
  } $unmatched]
  set failed [catch { read_sdc $file } result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_loose ::sta::sta_warn
  if { $failed } {
    error "constraints $file: $result"
  }
  puts "constraints $file: every name matched"
}

# Place the signal pins on the bottom edge between two x positions
# Each interface gets its own stretch, in proportion to its width plus three
# slots, so that a single pin still finds a free track. The floorplan places
# the pins first, and placement again once the port registers have settled.
proc place_port_pins { zone_start zone_end prefixes } {
  set block [ord::get_db_block]
  set ungrouped {}
  foreach bterm [$block getBTerms] {
    if { ![[$bterm getNet] isSpecial] } {
      lappend ungrouped [$bterm getName]
    }
  }
  set pin_count [llength $ungrouped]
  set groups {}
  foreach prefix $prefixes {
    if { [string index $prefix end] eq "_" } {
      set pattern "^$prefix"
    } else {
      set pattern [format {^%s(\[[0-9]+\])?$} $prefix]
    }
    set group [lsort -dictionary [lsearch -all -inline -regexp $ungrouped $pattern]]
    if { $group eq {} } {
      error "pins: no port belongs to interface $prefix"
    }
    set ungrouped [lsearch -all -inline -not -regexp $ungrouped $pattern]
    lappend groups $prefix $group
  }
  if { $ungrouped ne {} } {
    error "pins: ports of no interface: $ungrouped"
  }
  set weight [expr {$pin_count + 3 * [llength $groups] / 2}]
  set start $zone_start
  foreach {prefix group} $groups {
    set end [expr {$start + ($zone_end - $zone_start) * ([llength $group] + 3) / double($weight)}]
    set_io_pin_constraint -pin_names $group -region [format "bottom:%.2f-%.2f" $start $end]
    puts [format "pins: interface %s, %d pins from %.1f to %.1f um" $prefix [llength $group] $start $end]
    set start $end
  }
  place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}
}

# Fail unless every endpoint is constrained and check_setup is clean
proc check_constraints { } {
  if { ![check_setup -verbose] } {
    error "check_setup is not clean: unconstrained endpoints or missing constraints above"
  }
  puts "check_setup: clean"
}

# Fail on a macro outside the core, off the manufacturing grid or overlapping another
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isFixed] } {
      puts "macro $name: not fixed"
      incr faults
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "macro $name: outside the core"
      incr faults
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      puts "macro $name: off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if { [string compare [$other getName] $name] <= 0 } {
        continue
      }
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        puts "macro $name: overlaps [$other getName]"
        incr faults
      }
    }
  }
  if { $faults > 0 } {
    error "illegal macro placement: $faults faults"
  }
  puts "macros: [llength $macros] placed legally"
}

# Fail on any supply net that does not reach every pin
# Before placement only the grid and the macros can be judged, so pass
# -floorplanning there.
proc check_supplies { args } {
  foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net {*}$args } result] || $result == 0 } {
      error "supply $net is not connected: $result"
    }
    puts "supply $net: connected"
  }
}

# Scan flops of the timing views, with their scan in, scan out and enable pins
proc scan_flop_masters { } {
  set masters {}
  foreach library $::env(LIB_FILES) {
    set stream [open $library]
    set text [read $stream]
    close $stream
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set index 0} {$index < $count} {incr index} {
      set from [lindex $starts [expr {2 * $index}] 0]
      lassign [lindex $starts [expr {2 * $index + 1}]] name_from name_to
      if { $index + 1 < $count } {
        set to [lindex $starts [expr {2 * $index + 2}] 0]
      } else {
        set to [string length $text]
      }
      set cell [string range $text $from $to]
      set test [string first test_cell $cell]
      if { $test < 0 } {
        continue
      }
      set pins {}
      foreach role {test_scan_in test_scan_out test_scan_enable} {
        set pattern [format {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*signal_type\s*:\s*"?%s[;"\s]} $role]
        if { ![regexp $pattern [string range $cell $test end] match pin] } {
          error "library $library: scan flop [string range $text $name_from $name_to] has no $role pin"
        }
        lappend pins $pin
      }
      dict set masters [string range $text $name_from $name_to] $pins
    }
  }
  if { [dict size $masters] == 0 } {
    error "no scan flop in $::env(LIB_FILES)"
  }
  return $masters
}

# Scan flop that replaces a plain flop of the kit
proc scan_equivalent { master scan_masters } {
  set scan_master [regsub {^sg13g2_d} $master sg13g2_sd]
  if { ![dict exists $scan_masters $scan_master] } {
    error "no scan flop known for $master"
  }
  return $scan_master
}

# Area of the union of rectangles {x1 y1 x2 y2}, clipped to a region
proc union_area { boxes region } {
  lassign $region left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  set clipped {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, $left)}]
    set y1 [expr {max($y1, $bottom)}]
    set x2 [expr {min($x2, $right)}]
    set y2 [expr {min($y2, $top)}]
    if { $x1 < $x2 && $y1 < $y2 } {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach box $clipped {
        lassign $box x1 y1 x2 y2
        if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
          set area [expr {$area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i])
                                 * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# Utilization with every flop counted as a scan flop
# Cells are counted over the region (default the core) less the macros and
# their keep-outs. Placed cells count where their centre lies, and unplaced
# cells count only when the region is the whole core. The floorplan keeps no
# buffer, so the buffers of a placed design are those that placement added,
# and leaving them out gives the figure as floorplanned.
proc measure_utilization { keepout { region {} } } {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
  if { $region eq {} } {
    set region $core_box
    set whole_core 1
  } else {
    set whole_core 0
  }
  lassign $region left bottom right top

  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [sta::sta_to_db_inst $cell] 1
  }
  set scan_masters [scan_flop_masters]

  set keepouts {}
  set cell_area 0.0
  set buffer_area 0.0
  set scan_added 0.0
  set cells 0
  set flop_count 0
  set replaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if { [$master isBlock] } {
      lappend keepouts [list [expr {[$box xMin] / $dbu - $keepout}] [expr {[$box yMin] / $dbu - $keepout}] \
        [expr {[$box xMax] / $dbu + $keepout}] [expr {[$box yMax] / $dbu + $keepout}]]
      continue
    }
    if { [$master getType] ne "CORE" } {
      continue
    }
    if { [$inst isPlaced] } {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if { $x < $left || $x > $right || $y < $bottom || $y > $top } {
        continue
      }
    } elseif { !$whole_core } {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if { [dict exists $flops $inst] } {
      incr flop_count
    }
    if { [dict exists $flops $inst] && ![dict exists $scan_masters [$master getName]] } {
      set scan_master [[ord::get_db] findMaster [scan_equivalent [$master getName] $scan_masters]]
      set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / $dbu / $dbu}]
      set scan_added [expr {$scan_added + $scan_area - $area}]
      set area $scan_area
      incr replaced
    }
    set cell_area [expr {$cell_area + $area}]
    set library_cell [get_lib_cells -quiet */[$master getName]]
    if { $library_cell ne "" && [get_property $library_cell is_buffer] } {
      set buffer_area [expr {$buffer_area + $area}]
    }
    incr cells
  }

  set region_area [expr {($right - $left) * ($top - $bottom)}]
  set keepout_area [union_area $keepouts $region]
  set free_area [expr {$region_area - $keepout_area}]
  return [dict create \
    region $region cells $cells flops $flop_count replaced $replaced \
    cell_area $cell_area buffer_area $buffer_area scan_added $scan_added \
    region_area $region_area keepout_area $keepout_area free_area $free_area \
    utilization [expr {100.0 * $cell_area / $free_area}] \
    floorplanned [expr {100.0 * ($cell_area - $buffer_area) / $free_area}]]
}

# Remove the chains of repair buffers
# repair_timing strings rebuffer cells one after another, each driving only
# the next, and one such chain of 31 cells put 3.3 ns on a path. Every cell of
# a chain but the last is removed. The caller repairs the nets again without
# timing repair, which would put the chains back. remove_buffers with no
# names strips every buffer, so it is called only with some.
proc remove_buffer_chains { } {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {(^|/)rebuffer[0-9]+$} [$inst getName]] } {
      continue
    }
    set loads {}
    set ports 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
        set ports [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if { [$load isInputSignal] } {
            lappend loads [[$load getInst] getName]
          }
        }
      }
    }
    if { $ports == 0 && [llength $loads] == 1 && [regexp {(^|/)rebuffer[0-9]+$} [lindex $loads 0]] } {
      lappend chained [$inst getName]
    }
  }
  puts "[llength $chained] chained repair buffers removed"
  if { $chained ne {} } {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

# Record the pins of every signal net, with the place and master of each cell
# A net whose entry changes across the repair needs new wires.
proc net_pins { } {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# Nearest free place for a cell in one row, as {distance x}
# A row keeps its taken stretches sorted, and the cell goes into the gap
# that brings its centre closest to the pin.
proc nearest_gap { row width pin_x pin_y } {
  lassign $row y row_left row_right orient site height
  set best {}
  set gap_left $row_left
  foreach stretch [concat [dict get $::occupied [lrange $row 0 1]] [list [list $row_right $row_right]]] {
    lassign $stretch taken_left taken_right
    if { $taken_left - $gap_left >= $width } {
      set x [expr {$pin_x - $width / 2}]
      set x [expr {$row_left + (($x - $row_left) / $site) * $site}]
      set x [expr {max($gap_left, min($x, $taken_left - $width))}]
      set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
      if { $best eq {} || $distance < [lindex $best 0] } {
        set best [list $distance $x]
      }
    }
    set gap_left [expr {max($gap_left, $taken_right)}]
  }
  return $best
}

# Nearest free place for a cell over several rows, as {distance x row}
proc nearest_site { rows width pin_x pin_y } {
  set best {}
  foreach row $rows {
    set candidate [nearest_gap $row $width $pin_x $pin_y]
    if { $candidate ne {} && ($best eq {} || [lindex $candidate 0] < [lindex $best 0]) } {
      set best [concat $candidate [list $row]]
    }
  }
  return $best
}

# Order one column of flops
# The column is cut into bands of equal height, which the chain crosses
# back and forth, from the bottom up or from the top down.
proc serpentine { points band upward } {
  set bands {}
  foreach point $points {
    dict lappend bands [expr {int(floor([lindex $point 1] / $band))}] $point
  }
  set keys [lsort -integer [dict keys $bands]]
  if { !$upward } {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set sorted [lsort -real -index 0 [dict get $bands $key]]
    if { !$eastward } {
      set sorted [lreverse $sorted]
    }
    foreach point $sorted {
      lappend order [lindex $point 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Keep synchronizer first stages off the chain ends
# A first stage at the end of a chain would drive scan_out, a path out of
# the synchronizer that is live in function mode.
proc first_stage { inst } {
  foreach pattern $::env(SYNC_FIRST_STAGES) {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# Take down the exclusive regions, as {group region box} entries
# Cells that repair adds do not join a region's group, so inside an
# exclusive region the detailed placer finds no site for them. repair_timing
# legalizes its own cells, so every repair runs with the regions taken down.
proc release_regions { } {
  set block [ord::get_db_block]
  set saved {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region eq "NULL" } {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    lappend saved [list [$group getName] [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $saved
}

# Rebuild the regions from the cells that lie wholly inside their boxes
proc restore_regions { saved } {
  set block [ord::get_db_block]
  foreach entry $saved {
    lassign $entry group_name region_name left bottom right top
    set region [odb::dbRegion_create $block $region_name]
    odb::dbBox_create $region $left $bottom $right $top
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $group_name]
    set members 0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
        continue
      }
      set cell [$inst getBBox]
      if { [$cell xMin] >= $left && [$cell xMax] <= $right && [$cell yMin] >= $bottom && [$cell yMax] <= $top } {
        $group addInst $inst
        incr members
      }
    }
    puts "region $region_name: rebuilt with $members cells"
  }
}

# Repair antennas, the partition's port nets included
# The net between each partition port and its fixed buffer is dont_touch,
# so that repair leaves it alone, but a long one needs its diode like any
# other, and repair_antennas stops on a net that is dont_touch (ODB-0373).
proc repair_port_antennas { args } {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net ne "NULL" && [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  repair_antennas {*}$args
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# Repair antennas, the probe nets included
# The NAND probe nets stay free of buffers, but a long probe net needs its
# diode like any other, and repair_antennas stops on a net that is
# dont_touch (ODB-0373).
proc repair_all_antennas { args } {
  set probes [get_nets $::env(UNTIMED_NETS)]
  unset_dont_touch $probes
  repair_antennas {*}$args
  set_dont_touch $probes
}

# Legalize with the regions taken down
# The detailed placer does not legalize cells inside an exclusive region.
proc legalize { } {
  set saved [release_regions]
  detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  restore_regions $saved
}

# Width of the widest drive strength of each cell family, by family name
proc widest_in_family { } {
  set widest {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set family [regsub {_[0-9]+$} [$master getName] {}]
      if { ![dict exists $widest $family] || [dict get $widest $family] < [$master getWidth] } {
        dict set widest $family [$master getWidth]
      }
    }
  }
  return $widest
}

# Fix each flop that an SRAM output drives at the free site nearest its pin
# Left to the placer, such flops lay away from the macros, and the read
# missed behind long wires and buffers, or loaded the SRAM's output over its
# limit. Each flop is given the width of its widest drive strength, so that
# repair can size it up in place, and is fixed, so that its fanout can not
# pull it away. Rows already holding fixed cells keep their taken stretches
# in ::occupied. Returns the number of flops fixed.
proc fix_capture_flops { reach_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops [dict create]
  foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [sta::sta_to_db_inst $cell] 1
  }
  set captures {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || ![get_property [get_lib_cells */[$master getName]] is_memory] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isOutputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if { !$found } {
        error "place: no shape for pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [dict exists $flops [$load getInst]] } {
          lappend captures [list $pin_x $pin_y [$load getInst]]
        }
      }
    }
  }
  if { [llength $captures] == 0 } {
    error "place: no flop is driven by an SRAM output"
  }

  # Rows within reach of an SRAM pin
  set reach [expr {round($reach_um * $dbu)}]
  set rows {}
  if { ![info exists ::occupied] } {
    set ::occupied [dict create]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    foreach capture $captures {
      lassign $capture pin_x pin_y
      if { abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) <= $reach
           && [$box xMin] - $reach <= $pin_x && $pin_x <= [$box xMax] + $reach } {
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$site getWidth] [$site getHeight]]
        if { ![dict exists $::occupied [list [$box yMin] [$box xMin]]] } {
          dict set ::occupied [list [$box yMin] [$box xMin]] {}
        }
        break
      }
    }
  }

  # Each flop at the free site nearest its pin
  set widest [widest_in_family]
  set farthest 0
  set fixed 0
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x pin_y inst
    if { [$inst getPlacementStatus] eq "FIRM" } {
      continue
    }
    set width [dict get $widest [regsub {_[0-9]+$} [[$inst getMaster] getName] {}]]
    set best [nearest_site $rows $width $pin_x $pin_y]
    if { $best eq {} || [lindex $best 0] > 2 * $reach } {
      error "place: no free site within reach of the SRAM pin for [$inst getName]"
    }
    lassign $best distance x row
    set key [lrange $row 0 1]
    dict set ::occupied $key [lsort -integer -index 0 [concat [dict get $::occupied $key] [list [list $x [expr {$x + $width}]]]]]
    $inst setOrient [lindex $row 3]
    $inst setLocation $x [lindex $row 0]
    $inst setPlacementStatus FIRM
    set farthest [expr {max($farthest, $distance)}]
    incr fixed
  }
  puts [format "place: %d capture flops fixed beside their SRAM pins, at most %.1f um away" \
    [llength [lsort -unique -index 2 $captures]] [expr {double($farthest) / $dbu}]]
  return $fixed
}

# Free the scan enable from the mode's case analysis
# Function mode holds scan_en at 0, which leaves the shift paths without
# hold repair. Freed, it needs an arrival, and since it switches only
# between shift and capture it is given one clear of both clock edges,
# SCAN_ENABLE_DELAY after the registers' mean clock arrival. With no_setup,
# no setup path starts at it: sign-off holds scan_en constant in each mode,
# and at the slow corner its tree to every scan flop read -0.785 ns and
# held the partition's ECO at its enable pins.
proc free_scan_enable { no_setup } {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] $::env(SCAN_ENABLE_DELAY) [get_ports scan_en]
  if { $no_setup } {
    set_false_path -setup -from [get_ports scan_en]
  }
}

# The centre of an object's box (a pin, an instance), in database units
proc box_centre { object } {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
