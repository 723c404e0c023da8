# Supply pins of every cell, the dont_touch ones included

# Connect the supply pins of every cell
# global_connect skips a cell that is dont_touch (ODB-0383), as the
# partition's port buffers are from placement on, so the flag is lifted
# while it runs. Returns the number of such cells.
proc connect_all_supplies { } {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  return [llength $kept]
}

# Stop on any cell with a supply pin on no net
proc check_supply_pins { prefix } {
  set open 0
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        incr open
        if { [llength $named] < 5 } {
          lappend named [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  if { $open > 0 } {
    error "$prefix: $open supply pins on no net, among them [join $named {, }]"
  }
  puts "$prefix: every cell's supply pins are on a net"
}
