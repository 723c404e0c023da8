# Buffers at the outputs of single-strength gates that drive long nets

# Buffer the long nets of gates that have no stronger size, on failing paths
# The kit makes NAND3, NAND4 and some others in one drive strength only, so
# sizing can not speed them. Setup repair on the routed database does not
# buffer, and on global routes it found no move for them: on top-route-8's
# worst path a sg13g2_nand3_1 drove 95 fF over 358 um of pins with 1.16 ns
# of delay after detailed routing, and on top-route-11's global routes a
# sg13g2_o21ai_1 and a sg13g2_nand3_1 in a row drove 60 and 69 fF with
# 0.81 and 1.23 ns, where repair stopped at -0.649 ns. A buffer at the
# driver takes over each such net whose pins span hpwl_um or more or whose
# load is cap_ff or more: a detour can make a short net long, as a
# sg13g2_nand4_1 took 0.91 ns on 53 fF between pins under 100 um apart
# (top-route-11). Buffers and inverters are left out, whose largest sizes
# a weaker buffer would only slow. dry lists the nets and changes nothing.
# The new cells and nets are named after prefix, and placed on the driver's
# pin for the caller to legalize.
#
# select says where the drivers are looked for. With paths, the gates on the
# worst path to each endpoint below slack_limit: for a caller that estimates
# the wires again before it asks a second time. With pins, every output of
# such a gate whose own slack is below slack_limit, in one call: for a
# caller that reads extracted wires. An extraction is not renewed when a
# buffer takes over a net, so the driver's net keeps its whole old wire and
# the path through it reads slower than before; asked again, the path
# reading found the same drivers worst and buffered them once more
# (top-route-11's ECO, 29 drivers three times over), while a second path to
# the same endpoint, through a sg13g2_nand3_1 on 59 fF, was never read and
# missed by 0.090 ns.
proc buffer_weak_drivers { slack_limit hpwl_um cap_ff buffer prefix dry { select paths } } {
  set buffer_master [[ord::get_db] findMaster $buffer]
  if { $buffer_master eq "NULL" } {
    error "$prefix: no buffer $buffer"
  }
  set widest [widest_in_family]
  set seen {}
  set count 0
  if { $select eq "paths" } {
    foreach path_end [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count 1000 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        if { [sta::pin_direction $pin] ne "output" } {
          continue
        }
        incr count [buffer_weak_pin $pin $widest $hpwl_um $cap_ff $buffer_master $prefix $count $dry seen]
      }
    }
  } elseif { $select eq "pins" } {
    foreach pin [weak_output_pins $widest $slack_limit] {
      incr count [buffer_weak_pin $pin $widest $hpwl_um $cap_ff $buffer_master $prefix $count $dry seen]
    }
  } else {
    error "$prefix: select is paths or pins, not $select"
  }
  return $count
}

# Whether a master is a standard cell with no stronger size, buffers and
# inverters aside
proc weak_master { master widest } {
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    return 0
  }
  set family [regsub {_[0-9]+$} [$master getName] {}]
  if { [regexp {^sg13g2_(buf|inv)$} $family] || ![dict exists $widest $family]
       || [dict get $widest $family] > [$master getWidth] } {
    return 0
  }
  return 1
}

# The outputs of weak cells on signal nets whose worst slack is below the limit
# Read before any change, in the block's order of instances.
proc weak_output_pins { widest slack_limit } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![weak_master [$inst getMaster] $widest] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" || $pin eq "" } {
        error "weak drivers: the timer has no pin $name"
      }
      set slack [get_property $pin slack_max]
      if { ![string is double -strict $slack] } {
        error "weak drivers: no slack for $name: $slack"
      }
      if { $slack < $slack_limit } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Buffer the net that a weak cell's output pin drives, if it is long or heavy
# Returns 1 if the net was buffered (or, with dry, would be), else 0. seen
# names the caller's dictionary of nets already looked at.
proc buffer_weak_pin { pin widest hpwl_um cap_ff buffer_master prefix count dry seen_name } {
  upvar 1 $seen_name seen
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    return 0
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { ![weak_master $master $widest] } {
    return 0
  }
  set net [$iterm getNet]
  if { [dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL" } {
    return 0
  }
  dict set seen [$net getName] 1
  set xs {}
  set ys {}
  set loads {}
  foreach other [$net getITerms] {
    lassign [box_centre $other] x y
    lappend xs $x
    lappend ys $y
    if { $other ne $iterm && [$other isInputSignal] } {
      lappend loads $other
    }
  }
  if { [llength [$net getBTerms]] > 0 || [llength $loads] == 0 } {
    return 0
  }
  set hpwl [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  set scene [sta::parse_scene_or_default {}]
  set sta_net [get_nets -of_objects $pin]
  set load_ff [expr {1e15 * ([$sta_net wire_capacitance $scene max] + [$sta_net pin_capacitance $scene max])}]
  if { $hpwl < $hpwl_um && $load_ff < $cap_ff } {
    return 0
  }
  puts [format "$prefix: %s (%s) drives %s over %.0f um of pins, %.1f fF, %d loads" [$inst getName] [$master getName] [$net getName] $hpwl $load_ff [llength $loads]]
  if { $dry } {
    return 1
  }
  set name "${prefix}_${count}_"
  if { [$block findInst $name] ne "NULL" } {
    error "$prefix: an instance $name is there already"
  }
  set buffer_inst [odb::dbInst_create $block $buffer_master $name]
  set box [$iterm getBBox]
  $buffer_inst setLocation [$box xMin] [$box yMin]
  $buffer_inst setPlacementStatus PLACED
  [$buffer_inst findITerm A] connect $net
  set branch [odb::dbNet_create $block "${name}net"]
  [$buffer_inst findITerm X] connect $branch
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  return 1
}
