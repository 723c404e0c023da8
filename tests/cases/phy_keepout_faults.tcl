# PHY keep-out faults

# Usage: env FAULT_DB=IN.odb PHY_INSTANCE=u_phy ... [FAULT=NAME [FAULT_OUT=OUT.odb]] openroad -exit tests/cases/phy_keepout_faults.tcl
# The check's settings come from the environment, as the make target sets
# them. With FAULT_OUT the damaged database is kept and the check is not run.
set cases {
  copy "the database unchanged, which must pass"
  cell_in_keepout "a buffer placed 10 um east of the PHY"
  wire_over_phy "a Metal5 wire of a net without a PHY pin across the middle of the PHY"
  pin_overreach "a wire of a PHY net run 20 um from its pin into the PHY"
  pin_landing "a wire of a PHY net from its pin out of the PHY, which must not count as over it"
  ring_foreign "a Metal4 wire of a net without a PHY pin 10 um east of the PHY"
  phy_missing "u_phy removed"
  unrouted "every net's wiring removed"
  missing_file "a database that does not exist"
}
foreach name {FAULT_DB PHY_INSTANCE} {
  if { ![info exists ::env($name)] } {
    puts stderr "usage: env FAULT_DB=IN.odb PHY_INSTANCE=NAME ... \[FAULT=NAME \[FAULT_OUT=OUT.odb\]\] openroad -exit tests/cases/phy_keepout_faults.tcl"
    exit 2
  }
}
if { ![file isfile $::env(FAULT_DB)] } {
  puts "phy_keepout_faults: FAIL no database $::env(FAULT_DB)"
  exit 1
}
if { [info exists ::env(FAULT_OUT)] && (![info exists ::env(FAULT)] || $::env(FAULT) eq "missing_file") } {
  puts stderr "phy_keepout_faults: FAULT_OUT needs a FAULT that writes a database"
  exit 2
}
if { [info exists ::env(FAULT)] } {
  if { ![dict exists $cases $::env(FAULT)] } {
    puts stderr "phy_keepout_faults: no case $::env(FAULT), the cases are [join [dict keys $cases] {, }]"
    exit 2
  }
  set cases [dict filter $cases key $::env(FAULT)]
}
set check [file normalize [file join [file dirname [info script]] .. .. scripts check_phy_keepout.tcl]]
set openroad openroad
if { [info exists ::env(OPENROAD)] } {
  set openroad $::env(OPENROAD)
}

proc um { value } {
  return [expr {round($value * $::dbu)}]
}

# First routed net with no pin on the PHY
proc foreign_net { block phy } {
  set phy_nets {}
  foreach iterm [$phy getITerms] {
    dict set phy_nets [$iterm getNet] 1
  }
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && ![dict exists $phy_nets $net] } {
      return $net
    }
  }
  error "no routed net without a PHY pin"
}

# First routed signal pin of the PHY, as {net layer x y} at the pin's centre
proc phy_pin { phy } {
  foreach iterm [$phy getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    lassign [lindex [$iterm getGeometries] 0] layer rect
    return [list $net $layer [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
  }
  error "no routed signal pin on the PHY"
}

# Add a straight wire to a net's routing
proc add_wire { net layer x1 y1 x2 y2 } {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}

# Damage a database and return the text that the check must print
proc damage { case db } {
  set block [[$db getChip] getBlock]
  set tech [$db getTech]
  set phy [$block findInst $::env(PHY_INSTANCE)]
  if { $phy eq "NULL" } {
    error "no instance $::env(PHY_INSTANCE)"
  }
  set box [$phy getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $case {
    copy {
      return "phy_keepout: pass"
    }
    cell_in_keepout {
      set master [$db findMaster sg13g2_buf_1]
      set cell [odb::dbInst_create $block $master phy_keepout_fault_cell]
      $cell setOrient R0
      $cell setLocation [expr {[$box xMax] + [um 10]}] $middle
      $cell setPlacementStatus PLACED
      return "cell phy_keepout_fault_cell (sg13g2_buf_1)"
    }
    wire_over_phy {
      set net [foreign_net $block $phy]
      add_wire $net [$tech findLayer Metal5] [expr {[$box xMin] + [um 100]}] $middle [expr {[$box xMax] - [um 100]}] $middle
      return "net [string map {\\ {}} [$net getName]], 1 shape over the PHY"
    }
    pin_overreach {
      lassign [phy_pin $phy] net layer x y
      set inward [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
      add_wire $net $layer $x $y [expr {$x + $inward * [um 20]}] $y
      return "net [string map {\\ {}} [$net getName]], 1 shape over the PHY"
    }
    pin_landing {
      lassign [phy_pin $phy] net layer x y
      set outward [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + [um 5] : [$box xMin] - [um 5]}]
      add_wire $net $layer $x $y $outward $y
      return "phy_keepout: pass no signal shape over the PHY"
    }
    ring_foreign {
      set net [foreign_net $block $phy]
      set x [expr {[$box xMax] + [um 10]}]
      add_wire $net [$tech findLayer Metal4] $x [expr {$middle - [um 25]}] $x [expr {$middle + [um 25]}]
      return "net [string map {\\ {}} [$net getName]], 1 shape in the ring"
    }
    phy_missing {
      # Release the PHY's nets first, because the database refuses to
      # disconnect a pin from a net marked dont_touch.
      foreach iterm [$phy getITerms] {
        if { [$iterm getNet] ne "NULL" } {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $phy
      return "FAIL no instance $::env(PHY_INSTANCE)"
    }
    unrouted {
      foreach net [$block getNets] {
        if { [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
      return "FAIL no signal net in"
    }
  }
}

# Run the check, returning its exit status and output
# A check that does not finish within 15 minutes counts as failed.
proc run_check { database } {
  set ::env(CHECK_DB) $database
  set status [catch { exec timeout 900 $::openroad -exit -no_init -no_splash -threads 1 $::check 2>@1 } output options]
  if { $status != 0 } {
    set code [dict get $options -errorcode]
    if { [lindex $code 0] ne "CHILDSTATUS" } {
      return [list -1 $output]
    }
    return [list [lindex $code 2] [regsub {\n?child process exited abnormally$} $output {}]]
  }
  return [list 0 $output]
}

# Write one damaged database and stop
if { [info exists ::env(FAULT_OUT)] } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(FAULT_DB)
  set dbu [[[$db getChip] getBlock] getDbUnitsPerMicron]
  damage $::env(FAULT) $db
  odb::write_db $db $::env(FAULT_OUT)
  puts "phy_keepout_faults: $::env(FAULT), [dict get $cases $::env(FAULT)], written to $::env(FAULT_OUT)"
  exit 0
}

# Run each case
# A case that can not be built counts as failed, and the rest still run.
set work [exec mktemp -d]
set passed 0
set failed 0
dict for {case description} $cases {
  puts "phy_keepout_faults: $case, $description"
  set database [file join $work $case.odb]
  if { $case eq "missing_file" } {
    set expected "FAIL no database"
  } elseif { [catch {
      set db [odb::dbDatabase_create]
      odb::read_db $db $::env(FAULT_DB)
      set dbu [[[$db getChip] getBlock] getDbUnitsPerMicron]
      set expected [damage $case $db]
      odb::write_db $db $database
      odb::dbDatabase_destroy $db
      unset db
    } message] } {
    puts "phy_keepout_faults: MISS $case can not be built: $message"
    if { [info exists db] } {
      odb::dbDatabase_destroy $db
      unset db
    }
    file delete $database
    incr failed
    continue
  }

  # Judge the check by its status and the line it must print
  set start [clock seconds]
  lassign [run_check $database] status output
  file delete $database
  set seconds [expr {[clock seconds] - $start}]
  set found {}
  foreach line [split $output "\n"] {
    if { [string first $expected $line] >= 0 } {
      set found $line
      break
    }
  }
  if { $case eq "pin_landing" } {
    set right [expr {$found ne {}}]
  } elseif { $case eq "copy" } {
    set right [expr {$status == 0 && $found ne {}}]
  } else {
    set right [expr {$status > 0 && $found ne {}}]
  }
  if { $right } {
    puts "phy_keepout_faults: ok $case in $seconds s, exit $status, [string trim $found]"
    incr passed
  } else {
    puts "phy_keepout_faults: MISS $case in $seconds s, exit $status, no line with \"$expected\", the check printed"
    puts $output
    incr failed
  }
}
file delete -force $work
puts "phy_keepout_faults: $passed passed, $failed failed"
exit [expr {$failed > 0}]
