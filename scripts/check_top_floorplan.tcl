# Top floorplan targets

source [file dirname [info script]]/../flow/scripts/common.tcl
set faults 0

proc fault { message } {
  puts "FAIL $message"
  incr ::faults
}

proc finish { } {
  if { $::faults > 0 } {
    puts "check_top_floorplan: $::faults faults"
    exit 1
  }
  puts "check_top_floorplan: all targets met"
  exit 0
}

# Run one item at the global level
# An error inside an item, such as a missing instance or region, fails that
# item, and the items after it still run.
proc item { label body } {
  if { [catch { uplevel #0 $body } message] } {
    fault "$label can not be checked: $message"
  }
}

# Read the database
if { ![file isfile $::env(CHECK_DB)] } {
  fault "no database $::env(CHECK_DB)"
  finish
}
load_stage $::env(CHECK_DB)
puts "check_top_floorplan: $::env(CHECK_DB)"
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout $::env(MACRO_KEEPOUT)

# Index the instances by their names without the netlist's escapes
set insts {}
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}

proc find_inst { name } {
  if { ![dict exists $::insts $name] } {
    error "no instance $name"
  }
  return [dict get $::insts $name]
}

proc um { value } {
  return [expr {$value / $::dbu}]
}

proc box_text { box } {
  return [format "(%.2f, %.2f) to (%.2f, %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Compare an instance's orientation with its target
proc check_orient { kind name orient } {
  set inst [find_inst $name]
  if { [$inst getOrient] ne $orient } {
    fault "$kind $name is [$inst getOrient], not $orient"
  } else {
    puts "pass $kind $name $orient at [box_text [$inst getBBox]]"
  }
  return $inst
}

# Die aspect ratio
item "die aspect" {
  lassign $::env(ASPECT_RANGE) aspect_min aspect_max
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  if { $aspect < $aspect_min || $aspect > $aspect_max } {
    fault [format "die aspect %.3f:1 (%.2f x %.2f um) is outside %s to %s" $aspect $width $height $aspect_min $aspect_max]
  } else {
    puts [format "pass die aspect %.3f:1 (%.2f x %.2f um) within %s to %s" $aspect $width $height $aspect_min $aspect_max]
  }
}

# Die area against the goal of the limits
item "die area" {
  set stream [open $::env(LIMITS)]
  set limits [read $stream]
  close $stream
  if { ![regexp {figure\s*=\s*"die_area_um2"[^\[]*?max\s*=\s*([0-9_.]+)} $limits -> area_max] } {
    error "no die_area_um2 goal with a max in $::env(LIMITS)"
  }
  set area_max [string map {_ {}} $area_max]
  set area [expr {[um [$die dx]] * [um [$die dy]]}]
  if { $area > $area_max } {
    fault [format "die area %.0f um2 is over the die_area_um2 goal of %s um2" $area $area_max]
  } else {
    puts [format "pass die area %.0f um2 within the die_area_um2 goal of %s um2" $area $area_max]
  }
}

# Partitions and their orientations
set partitions {}
foreach {name place orient} $::env(PARTITIONS) {
  item "partition $name" {
    dict set partitions [split $place -] [check_orient partition $name $orient]
  }
}

# Partitions in a 2 x 2 array
# Rows share their bottom edge and columns their west edge, the north row
# lies wholly above the south row and the east column east of the west one.
proc quadrant { row column } {
  if { ![dict exists $::partitions [list $row $column]] } {
    error "no $row-$column partition"
  }
  return [dict get $::partitions [list $row $column]]
}

item "partition array" {
  set before $faults
  foreach {first second edge} {
      {north west} {north east} yMin {south west} {south east} yMin
      {north west} {south west} xMin {north east} {south east} xMin} {
    set first_inst [quadrant {*}$first]
    set second_inst [quadrant {*}$second]
    set first_edge [[$first_inst getBBox] $edge]
    set second_edge [[$second_inst getBBox] $edge]
    if { $first_edge != $second_edge } {
      fault [format "partitions %s and %s are out of line, %s at %.2f and %.2f um" [$first_inst getName] \
        [$second_inst getName] $edge [um $first_edge] [um $second_edge]]
    }
  }
  foreach column {west east} {
    set north [quadrant north $column]
    set south [quadrant south $column]
    if { [[$north getBBox] yMin] < [[$south getBBox] yMax] } {
      fault "partition [$north getName] does not lie above [$south getName]"
    }
  }
  foreach row {north south} {
    set west [quadrant $row west]
    set east [quadrant $row east]
    if { [[$east getBBox] xMin] <= [[$west getBBox] xMin] } {
      fault "partition [$east getName] does not lie east of [$west getName]"
    }
  }
  if { $faults == $before } {
    puts "pass partitions in a 2 x 2 array"
  }
}

# Routing channel between the west and east copies of each row
set channel_max $::env(CHANNEL_MAX)
foreach row {north south} {
  item "$row channel" {
    set west [quadrant $row west]
    set east [quadrant $row east]
    set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set names "[$west getName] to [$east getName]"
    if { $width < 0 } {
      fault [format "$row channel: %s overlap by %.2f um" $names [expr {-$width}]]
    } elseif { $width > $channel_max } {
      fault [format "$row channel is wider than %s um: %.2f um from %s" $channel_max $width $names]
    } else {
      puts [format "pass $row channel %.2f um from %s, at most %s um" $width $names $channel_max]
    }
  }
}

# Spine between the north and south rows
set spine {}
item "spine" {
  set spine_bottom [expr {max([[[quadrant south west] getBBox] yMax], [[[quadrant south east] getBBox] yMax])}]
  set spine_top [expr {min([[[quadrant north west] getBBox] yMin], [[[quadrant north east] getBBox] yMin])}]
  if { $spine_top <= $spine_bottom } {
    error "the north and south rows leave no spine"
  }
  set spine [list $spine_bottom $spine_top]
  puts [format "spine from %.2f to %.2f um, %.2f um tall" [um $spine_bottom] [um $spine_top] \
    [um [expr {$spine_top - $spine_bottom}]]]
}

proc spine_edges { } {
  if { $::spine eq {} } {
    error "no spine"
  }
  return $::spine
}

# Macros legal, and none without a planned place
item "macro placement" {
  set before $faults
  if { [catch { check_macros } message] } {
    fault $message
  }
  set planned [concat [lmap {name place orient} $::env(PARTITIONS) {set name}] [lindex $::env(PHY) 0]]
  foreach pair $::env(EGRESS_PAIRS) {
    lappend planned [lindex $pair 0] [lindex $pair 2]
  }
  set macros 0
  dict for {name inst} $insts {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    incr macros
    if { $name ni $planned } {
      fault "macro $name ([[$inst getMaster] getName]) has no planned place"
    }
  }
  if { $faults == $before } {
    puts "pass $macros macros fixed, inside the core, on the grid and apart"
  }
}

# PHY at the west end of the spine
# Its west face lies within its keep-out of the core edge, so that no cell
# fits between the PHY and the west edge margin.
set phy_keepout $::env(PHY_KEEPOUT)
item "PHY" {
  lassign $::env(PHY) phy_name phy_orient
  set phy [check_orient PHY $phy_name $phy_orient]
  set box [$phy getBBox]
  lassign [spine_edges] spine_bottom spine_top
  set west_gap [um [expr {[$box xMin] - [$core xMin]}]]
  if { $west_gap > $phy_keepout } {
    fault [format "PHY %s lies %.2f um from the west core edge, beyond its %s um keep-out" $phy_name $west_gap $phy_keepout]
  } elseif { [$box yMin] < $spine_bottom || [$box yMax] > $spine_top } {
    fault "PHY $phy_name is not within the spine"
  } else {
    puts [format "pass PHY %s in the spine, %.2f um from the west core edge within its %s um keep-out" \
      $phy_name $west_gap $phy_keepout]
  }
}

# Egress SRAMs as facing pairs against the spine's edges
# The pairs are listed from west to east. Each pair's row band is measured
# between the keep-outs of its two macros.
set band_min $::env(EGRESS_BAND)
set lanes {}
foreach pair $::env(EGRESS_PAIRS) {
  item "egress pair [lindex $pair 0]" {
    lassign $pair upper_name upper_orient lower_name lower_orient
    set before $faults
    set upper [check_orient "egress SRAM" $upper_name $upper_orient]
    set lower [check_orient "egress SRAM" $lower_name $lower_orient]
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    lassign [spine_edges] spine_bottom spine_top
    if { [$upper_box yMax] != $spine_top } {
      fault [format "egress SRAM %s ends at %.2f um, not against the top of the spine at %.2f um" \
        $upper_name [um [$upper_box yMax]] [um $spine_top]]
    }
    if { [$lower_box yMin] != $spine_bottom } {
      fault [format "egress SRAM %s starts at %.2f um, not against the bottom of the spine at %.2f um" \
        $lower_name [um [$lower_box yMin]] [um $spine_bottom]]
    }
    set overlap [expr {min([$upper_box xMax], [$lower_box xMax]) - max([$upper_box xMin], [$lower_box xMin])}]
    if { $overlap < 0.9 * min([$upper_box getDX], [$lower_box getDX]) } {
      fault "egress SRAMs $upper_name and $lower_name do not face each other"
    }
    set band [expr {[um [expr {[$upper_box yMin] - [$lower_box yMax]}]] - 2 * $keepout}]
    if { $band < $band_min } {
      fault [format "egress row band between %s and %s is %.2f um, under %s um" $upper_name $lower_name $band $band_min]
    }
    if { $faults == $before } {
      puts [format "pass egress pair %s over %s, row band %.2f um, at least %s um" \
        $upper_name $lower_name $band $band_min]
    }
    lappend lanes [list [expr {min([$upper_box xMin], [$lower_box xMin])}] [expr {max([$upper_box xMax], [$lower_box xMax])}]]
  }
}

# Egress pairs side by side at the east end of the spine
item "egress block" {
  if { [llength $lanes] != [llength $::env(EGRESS_PAIRS)] } {
    error "not every egress pair could be measured"
  }
  set before $faults
  set previous {}
  foreach lane $lanes {
    if { $previous ne {} && [lindex $lane 0] < [lindex $previous 1] } {
      fault [format "egress pairs at %.2f and %.2f um overlap or are out of order" \
        [um [lindex $previous 0]] [um [lindex $lane 0]]]
    }
    set previous $lane
  }
  set east_gap [um [expr {[$core xMax] - [lindex $previous 1]}]]
  if { $east_gap > $keepout } {
    fault [format "egress block ends %.2f um short of the east core edge, more than its %s um keep-out" $east_gap $keepout]
  }
  if { $faults == $before } {
    puts [format "pass %d egress pairs side by side from %.2f um, %.2f um from the east core edge" \
      [llength $lanes] [um [lindex $lanes 0 0]] $east_gap]
  }
}

# Top logic region
set region_box {}
item "top logic region" {
  set name $::env(REGION_NAME)
  set region NULL
  foreach candidate [$block getRegions] {
    if { [$candidate getName] eq $name } {
      set region $candidate
    }
  }
  if { $region eq "NULL" } {
    error "no region $name"
  }
  if { [$block findGroup $name] eq "NULL" } {
    error "no group $name"
  }
  set boundaries [$region getBoundaries]
  if { [llength $boundaries] != 1 } {
    error "region $name has [llength $boundaries] boxes, not one"
  }
  set box [lindex $boundaries 0]
  lassign [spine_edges] spine_bottom spine_top
  if { [$box yMin] < $spine_bottom || [$box yMax] > $spine_top } {
    fault "region $name [box_text $box] is not within the spine"
  } else {
    puts "pass region $name [box_text $box] within the spine"
  }
  set region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Port zone of a partition, as {left right face}
# The zone spans its connected signal pins, and face is the edge of the
# partition that they lie nearest.
proc port_zone { inst } {
  set left {}
  set right {}
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    if { $left eq {} || [$box xMin] < $left } {
      set left [$box xMin]
    }
    if { $right eq {} || [$box xMax] > $right } {
      set right [$box xMax]
    }
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if { $count == 0 } {
    error "[$inst getName] has no connected signal pin"
  }
  set box [$inst getBBox]
  set middle [expr {$sum / $count}]
  if { $middle - [$box yMin] < [$box yMax] - $middle } {
    return [list $left $right [$box yMin]]
  }
  return [list $left $right [$box yMax]]
}

# Block instances that overlap a box, other than those named
proc macros_in { box skip } {
  lassign $box left bottom right top
  set found {}
  dict for {name inst} $::insts {
    if { ![[$inst getMaster] isBlock] || $name in $skip } {
      continue
    }
    set other [$inst getBBox]
    if { [$other xMin] < $right && [$other xMax] > $left && [$other yMin] < $top && [$other yMax] > $bottom } {
      lappend found $name
    }
  }
  return $found
}

# Port zones facing the spine, with no macro between them and the PHY or
# the top logic region
item "port zones" {
  lassign [spine_edges] spine_bottom spine_top
  set phy_name [lindex $::env(PHY) 0]
  set phy_box [[find_inst $phy_name] getBBox]
  if { $region_box eq {} } {
    error "no top logic region"
  }
  lassign $region_box region_left region_bottom region_right region_top
  foreach {name place orient} $::env(PARTITIONS) {
    set before $faults
    lassign [port_zone [find_inst $name]] left right face
    set zone [format "%.2f to %.2f um" [um $left] [um $right]]
    if { $face != $spine_bottom && $face != $spine_top } {
      fault "port zone of $name ($zone) does not face the spine"
    }
    set to_phy [list [expr {min([$phy_box xMax], $left)}] [expr {min([$phy_box yMin], $face)}] \
      [expr {max([$phy_box xMax], $right)}] [expr {max([$phy_box yMax], $face)}]]
    foreach macro [macros_in $to_phy [list $name $phy_name]] {
      fault "macro $macro stands between the PHY and the port zone of $name ($zone)"
    }
    set to_region [list [expr {min($region_left, $left)}] [expr {min($region_bottom, $face)}] \
      [expr {max($region_right, $right)}] [expr {max($region_top, $face)}]]
    foreach macro [macros_in $to_region [list $name]] {
      fault "macro $macro stands between the port zone of $name ($zone) and the top logic region"
    }
    if { $faults == $before } {
      puts "pass port zone of $name from $zone faces the spine, no macro between it and the PHY or the top logic region"
    }
  }
}

# Pins by edge
# Each rule is {pattern edge span}. The span channel keeps a pin between
# the partitions of its edge, and off-phy keeps it above or below the PHY
# and its keep-out.
# Every signal port needs a rule, and supply ports are held only to the
# rules that name them.
proc pin_edge { box } {
  set die $::die
  if { [$box yMin] == [$die yMin] } {
    return [list south [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  } elseif { [$box yMax] == [$die yMax] } {
    return [list north [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  } elseif { [$box xMin] == [$die xMin] } {
    return [list west [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  } elseif { [$box xMax] == [$die xMax] } {
    return [list east [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return {}
}

# Report each kind of misplaced port once, with a few of their names
proc pin_faults { wrong totals } {
  dict for {problem entries} $wrong {
    lassign $problem pattern text
    set shown [join [lrange $entries 0 4] {, }]
    if { [llength $entries] > 5 } {
      append shown " and [expr {[llength $entries] - 5}] more"
    }
    set total [expr {[dict exists $totals $pattern] ? [dict get $totals $pattern] : [llength $entries]}]
    fault "[llength $entries] of $total ports $pattern $text: $shown"
  }
}

item "pins" {
  set rules $::env(PIN_SIDES)
  set phy_box [[find_inst [lindex $::env(PHY) 0]] getBBox]
  set wrong {}
  set totals {}
  set sides {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set rule {}
    foreach candidate $rules {
      if { [string match [lindex $candidate 0] $name] } {
        set rule $candidate
        break
      }
    }
    if { $rule eq {} } {
      if { ![[$bterm getNet] isSpecial] } {
        dict lappend wrong {* "have no pin rule"} $name
      }
      continue
    }
    lassign $rule pattern edge span
    dict incr totals $pattern
    set pins [$bterm getBPins]
    if { $pins eq {} } {
      dict lappend wrong [list $pattern "have no pin"] $name
      continue
    }
    foreach pin $pins {
      if { [$pin getPlacementStatus] eq "NONE" } {
        dict lappend wrong [list $pattern "are not placed"] $name
        break
      }
      lassign [pin_edge [lindex [$pin getBoxes] 0]] side along
      if { $side eq {} } {
        dict lappend wrong [list $pattern "are not on the die edge"] $name
        break
      }
      if { $side ne $edge } {
        dict lappend wrong [list $pattern "are not on the $edge edge"] "$name ($side)"
        break
      }
      if { $span eq "channel" } {
        set row [expr {$edge eq "north" ? "north" : "south"}]
        set from [[[quadrant $row west] getBBox] xMax]
        set to [[[quadrant $row east] getBBox] xMin]
        if { $along < $from || $along > $to } {
          set problem [format "lie outside the %s channel (%.2f to %.2f um)" $row [um $from] [um $to]]
          dict lappend wrong [list $pattern $problem] [format "%s (%.2f)" $name [um $along]]
          break
        }
      } elseif { $span eq "off-phy" } {
        set reach [expr {$phy_keepout * [$block getDbUnitsPerMicron]}]
        if { $along > [$phy_box yMin] - $reach && $along < [$phy_box yMax] + $reach } {
          dict lappend wrong [list $pattern "lie beside the PHY or in its keep-out, not above or below it"] $name
          break
        }
        dict incr sides [list $pattern [expr {$along >= [$phy_box yMax] ? "above" : "below"}]]
      } elseif { $span ne {} } {
        error "unknown span $span in the rule {$rule}"
      }
    }
  }
  pin_faults $wrong $totals
  set before $faults
  foreach rule $rules {
    lassign $rule pattern edge span
    if { $span eq "off-phy" && [dict exists $totals $pattern] } {
      foreach place {above below} {
        if { ![dict exists $sides [list $pattern $place]] } {
          fault "no port $pattern lies $place the PHY"
        }
      }
    }
  }
  if { $wrong eq {} && $faults == $before } {
    foreach rule $rules {
      lassign $rule pattern edge span
      if { [dict exists $totals $pattern] } {
        set where [dict get {channel " in the channel" off-phy " above and below the PHY" {} ""} $span]
        set count [dict get $totals $pattern]
        puts "pass $count [expr {$count == 1 ? "port" : "ports"}] $pattern on the $edge edge$where"
      }
    }
  }
}

# Flops that each egress SRAM output drives, as {flop pin_x pin_y} entries
# Buffers and inverters that repair put on the output are followed, since
# the flop behind them still captures the read.
proc chain_flops { net flops depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [dict exists $flops $inst] } {
      lappend found $inst
      continue
    }
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if { $depth > 0 && $cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend found {*}[chain_flops [$output getNet] $flops [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Capture flops within reach of their SRAM pins
# The distance runs from the pin's centre to the flop's centre along x
# plus y, as the place stage measures it.
set reach $::env(CAPTURE_REACH)
item "capture reach" {
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [sta::sta_to_db_inst $cell] 1
  }
  set captures 0
  set farthest {}
  set far {}
  foreach pair $::env(EGRESS_PAIRS) {
    foreach name [list [lindex $pair 0] [lindex $pair 2]] {
      set sram [find_inst $name]
      foreach iterm [$sram getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        set pin "$name/[[$iterm getMTerm] getName]"
        lassign [$iterm getAvgXY] found pin_x pin_y
        if { !$found } {
          error "no shape for pin $pin"
        }
        foreach flop [chain_flops [$iterm getNet] $flops 4] {
          if { ![$flop isPlaced] } {
            error "flop [$flop getName] is not placed"
          }
          set box [$flop getBBox]
          set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x)
                                + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]]
          incr captures
          if { $farthest eq {} || $distance > [lindex $farthest 0] } {
            set farthest [list $distance [$flop getName] $pin]
          }
          if { $distance > $reach } {
            lappend far [format "%s %.1f um from %s" [$flop getName] $distance $pin]
          }
        }
      }
    }
  }
  if { $captures == 0 } {
    error "no flop is driven by an egress SRAM output"
  }
  if { $far ne {} } {
    fault "[llength $far] of $captures capture flops lie over $reach um from their SRAM pins, among them [join [lrange $far 0 2] {, }]"
  } else {
    puts [format "pass %d capture flops within %s um of their SRAM pins, the farthest %s %.1f um from %s" \
      $captures $reach [lindex $farthest 1] [lindex $farthest 0] [lindex $farthest 2]]
  }
}

finish
