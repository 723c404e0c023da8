# PHY keep-out and routing

set faults 0

proc count_of { count word } {
  return "$count [expr {$count == 1 ? $word : "${word}s"}]"
}

proc fault { message } {
  puts "phy_keepout: FAIL $message"
  incr ::faults
}

proc finish {} {
  if { $::faults > 0 } {
    puts "phy_keepout: [count_of $::faults fault]"
    exit 1
  }
  puts "phy_keepout: pass"
  exit 0
}

# Stop at once on a missing input
proc require { condition message } {
  if { ![uplevel 1 [list expr $condition]] } {
    fault $message
    finish
  }
}

foreach name {CHECK_DB PHY_INSTANCE PHY_MASTER PHY_KEEPOUT OFFENDERS_SHOWN} {
  require {[info exists ::env($name)] && $::env($name) ne ""} "$name is not set"
}
set keepout_um $::env(PHY_KEEPOUT)
set shown $::env(OFFENDERS_SHOWN)

# Read the layout
set layout $::env(CHECK_DB)
require {[file isfile $layout]} "no database $layout"
if { [catch { read_db $layout } message] } {
  fault "can not read $layout: $message"
  finish
}
set block [ord::get_db_block]
require {$block ne "NULL"} "$layout holds no block"
puts "phy_keepout: read $layout"
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set keepout [expr {round($keepout_um * $dbu)}]

proc um { value } {
  return [format %.2f [expr {$value / $::dbu}]]
}

proc plain_name { object } {
  return [string map {\\ {}} [$object getName]]
}

proc box_text { x1 y1 x2 y2 } {
  return "([um $x1], [um $y1]) to ([um $x2], [um $y2]) um"
}

# Find the PHY
set phy [$block findInst $::env(PHY_INSTANCE)]
require {$phy ne "NULL"} "no instance $::env(PHY_INSTANCE)"
require {[[$phy getMaster] getName] eq $::env(PHY_MASTER)} \
  "$::env(PHY_INSTANCE) is a [[$phy getMaster] getName], not a $::env(PHY_MASTER)"
require {[$phy isPlaced]} "$::env(PHY_INSTANCE) is not placed"
set box [$phy getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] phy_x1 phy_y1 phy_x2 phy_y2
puts "phy_keepout: PHY $::env(PHY_INSTANCE) ($::env(PHY_MASTER)) [box_text $phy_x1 $phy_y1 $phy_x2 $phy_y2]"
puts "phy_keepout: keep-out $keepout_um um [box_text [expr {$phy_x1 - $keepout}] [expr {$phy_y1 - $keepout}] \
  [expr {$phy_x2 + $keepout}] [expr {$phy_y2 + $keepout}]]"

# Distance of a box from the PHY outline
# This is the larger of the x and y gaps, the amount by which the outline
# must grow to reach the box, so that it compares directly with the
# keep-out, corners included. A box that touches or overlaps gives 0.
proc distance { x1 y1 x2 y2 } {
  return [expr {max(0, $::phy_x1 - $x2, $x1 - $::phy_x2, $::phy_y1 - $y2, $y1 - $::phy_y2)}]
}

proc over_phy { x1 y1 x2 y2 } {
  return [expr {$x1 < $::phy_x2 && $x2 > $::phy_x1 && $y1 < $::phy_y2 && $y2 > $::phy_y1}]
}

# List the offenders nearest the PHY first, up to the limit
# Each entry is {gap text}.
proc report { entries } {
  set entries [lsort -integer -index 0 $entries]
  foreach entry [lrange $entries 0 [expr {$::shown - 1}]] {
    puts "phy_keepout:   [lindex $entry 1]"
  }
  if { [llength $entries] > $::shown } {
    puts "phy_keepout:   and [expr {[llength $entries] - $::shown}] more"
  }
}

# Standard cells against the keep-out
# Every instance that is not a block counts, fill, tap and antenna cells
# included.
set cells 0
set nearest_cell {}
set inside {}
set unplaced {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  incr cells
  set name [plain_name $inst]
  if { ![$inst isPlaced] } {
    lappend unplaced $name
    continue
  }
  set box [$inst getBBox]
  set gap [distance [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { $nearest_cell eq {} || $gap < [lindex $nearest_cell 0] } {
    set nearest_cell [list $gap $name [[$inst getMaster] getName]]
  }
  if { $gap < $keepout } {
    lappend inside [list $gap "cell $name ([[$inst getMaster] getName]) at\
      [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]], [um $gap] um from the PHY"]
  }
}
require {$nearest_cell ne {}} "no placed standard cell in $layout"
lassign $nearest_cell gap name master
puts "phy_keepout: $cells standard cells examined, the nearest $name ($master) [um $gap] um from the PHY outline"

if { $unplaced ne {} } {
  fault "[count_of [llength $unplaced] "standard cell"] not placed, among them [join [lrange $unplaced 0 2] {, }]"
}
if { $inside ne {} } {
  fault "[count_of [llength $inside] "standard cell"] inside the $keepout_um um keep-out"
  report $inside
} else {
  puts "phy_keepout: pass no standard cell inside the $keepout_um um keep-out"
}

# Signal pins of the PHY and their shapes
set pins {}
foreach iterm [$phy getITerms] {
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $pins $net] } {
    dict set pins $net {}
  }
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    dict lappend pins $net [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
puts "phy_keepout: [count_of [dict size $pins] net] on signal pins of the PHY"

# Layers of a via shape
proc via_layers { shape } {
  set via [$shape getTechVia]
  if { $via eq "NULL" } {
    set via [$shape getVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Shape that lands on a pin of its own net
# The part of the shape over the PHY must lie within a pin shape on one of
# its layers, grown by the shape's width.
proc on_own_pin { net layers x1 y1 x2 y2 } {
  set width [expr {min($x2 - $x1, $y2 - $y1)}]
  set x1 [expr {max($x1, $::phy_x1)}]
  set y1 [expr {max($y1, $::phy_y1)}]
  set x2 [expr {min($x2, $::phy_x2)}]
  set y2 [expr {min($y2, $::phy_y2)}]
  foreach pin [dict get $::pins $net] {
    lassign $pin layer pin_x1 pin_y1 pin_x2 pin_y2
    if { $layer in $layers && $x1 >= $pin_x1 - $width && $y1 >= $pin_y1 - $width
         && $x2 <= $pin_x2 + $width && $y2 <= $pin_y2 + $width } {
      return 1
    }
  }
  return 0
}

# Count a net's shapes of one kind and keep the one nearest the PHY
proc offend { kind name gap text } {
  upvar #0 $kind offenders
  set count 0
  if { [dict exists $offenders $name] } {
    lassign [dict get $offenders $name] count nearest
    if { $nearest <= $gap } {
      set gap $nearest
      set text [lindex [dict get $offenders $name] 2]
    }
  }
  dict set offenders $name [list [incr count] $gap $text]
}

proc net_entries { offenders what } {
  set entries {}
  dict for {name entry} $offenders {
    lassign $entry count gap text
    lappend entries [list $gap "net $name, [count_of $count shape] $what, $text"]
  }
  return $entries
}

proc shape_count { offenders } {
  set total 0
  dict for {name entry} $offenders {
    incr total [lindex $entry 0]
  }
  return $total
}

# Signal wiring against the PHY and its keep-out
# Only regular wiring is read. Nets on the PHY's signal pins may cross the
# ring to reach their pins, and every other net must stay out of it.
set ring_x1 [expr {$phy_x1 - $keepout}]
set ring_y1 [expr {$phy_y1 - $keepout}]
set ring_x2 [expr {$phy_x2 + $keepout}]
set ring_y2 [expr {$phy_y2 + $keepout}]
set routed 0
set shapes 0
set landed 0
set nearest_shape {}
set over {}
set ring {}
set unrouted {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set own [dict exists $pins $net]
  set name [plain_name $net]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    if { $own && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unrouted $name
    }
    continue
  }
  incr routed
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      incr shapes
      set shape [$path_shape cget -shape]
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]

      # Skip shapes clear of the ring unless they may be the nearest foreign one
      if { ($x2 <= $ring_x1 || $x1 >= $ring_x2 || $y2 <= $ring_y1 || $y1 >= $ring_y2)
           && ($own || ($nearest_shape ne {} && [distance $x1 $y1 $x2 $y2] >= [lindex $nearest_shape 0])) } {
        continue
      }

      if { [$shape isVia] } {
        set layers [via_layers $shape]
        set kind "via [join $layers -]"
      } else {
        set layers [list [[$shape getTechLayer] getName]]
        set kind [lindex $layers 0]
      }
      set gap [distance $x1 $y1 $x2 $y2]
      if { !$own && ($nearest_shape eq {} || $gap < [lindex $nearest_shape 0]) } {
        set nearest_shape [list $gap $name $kind]
      }
      if { [over_phy $x1 $y1 $x2 $y2] } {
        if { $own && [on_own_pin $net $layers $x1 $y1 $x2 $y2] } {
          incr landed
        } else {
          offend over $name $gap "$kind [box_text $x1 $y1 $x2 $y2]"
        }
      } elseif { !$own && $gap < $keepout } {
        offend ring $name $gap "the nearest $kind [box_text $x1 $y1 $x2 $y2], [um $gap] um from the PHY"
      }
    }
  }
}
puts "phy_keepout: $shapes signal shapes examined on $routed routed nets, $landed of them on pins of the PHY"
require {$routed > 0} "no signal net in $layout is routed"
if { $nearest_shape eq {} } {
  puts "phy_keepout: no signal shape of a net without a PHY pin"
} else {
  lassign $nearest_shape gap name kind
  puts "phy_keepout: the nearest shape of a net without a PHY pin is $name $kind, [um $gap] um from the PHY outline"
}

if { $unrouted ne {} } {
  fault "[count_of [llength $unrouted] net] on signal pins of the PHY not routed, among them [join [lrange $unrouted 0 2] {, }]"
}
if { $over ne {} } {
  fault "[count_of [shape_count $over] "signal shape"] of [count_of [dict size $over] net] over the PHY"
  report [net_entries $over "over the PHY"]
} else {
  puts "phy_keepout: pass no signal shape over the PHY other than on its own pins"
}
if { $ring ne {} } {
  fault "[count_of [shape_count $ring] "signal shape"] of [count_of [dict size $ring] net] without a PHY pin inside the keep-out ring"
  report [net_entries $ring "in the ring"]
} else {
  puts "phy_keepout: pass no signal shape of a net without a PHY pin inside the keep-out ring"
}

finish
