# PHY to partition clock skew

set ::flat_read_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# The specification's limit between the PHY's internal clock and the beat
# registers, in ns
set limit 0.6

# Read the PHY's internal insertion from its Liberty view
# The view models it as max_clock_tree_path and min_clock_tree_path arcs on
# the clk pin. The timer keeps them out of the arrival at the pin, so the
# late one is added here.
set stream [open $phy_library]
set text [read $stream]
close $stream
if { ![regexp {cell\s*\(\s*"?lpa_phy"?\s*\)(.*)} $text -> cell]
     || ![regexp {pin\s*\(\s*"?clk"?\s*\)(.*)} $cell -> pin]
     || ![regexp {timing_type\s*:\s*"?max_clock_tree_path"?\s*;[^\}]*cell_rise[^\}]*values\s*\(\s*"([0-9.]+)"} $pin -> insertion] } {
  fail "no max_clock_tree_path on lpa_phy/clk in $phy_library"
}
puts "skew: PHY internal insertion $insertion ns at the $corner corner, from $phy_library"

# Give the capture clock latency of the setup check at a pin
# This is the timer's own figure for the clock at the checking register or
# macro: the propagated tree delay once the tree is built, and the ideal
# latency before.
proc capture_latency { pin } {
  foreach path_end [find_timing_paths -to $pin -path_delay max] {
    if { [$path_end target_clk] ne "NULL" && [get_name [$path_end target_clk]] eq "clk" } {
      return [sta::time_sta_ui [$path_end target_clk_delay]]
    }
  }
  fail "no setup check on clk at [get_full_name $pin]"
}

# List the leaf loads that a driver reaches through buffers and inverters
proc reach { driver } {
  set found {}
  set queue [list $driver]
  while { $queue ne {} } {
    set queue [lassign $queue pin]
    set pins [$pin connected_pin_iterator]
    while { [$pins has_next] } {
      set other [$pins next]
      if { $other eq $pin || ![$other is_leaf] || ![$other is_load] } {
        continue
      }
      set cell [get_cells -of_objects $other]
      set library_cell [get_lib_cells -of_objects $cell]
      # Antenna diodes load a net but pass nothing on
      if { [llength [get_pins -of_objects $cell -filter "direction==output"]] == 0 } {
        continue
      }
      if { [get_property $library_cell is_buffer] || [get_property $library_cell is_inverter] } {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction==output"]
      } else {
        lappend found $other
      }
    }
    $pins finish
  }
  return $found
}

# Find the beat registers behind the PHY's beat outputs
set registers {}
set beat_pins [get_pins -of_objects [get_cells u_phy] -filter "direction==output"]
foreach beat $beat_pins {
  set loads [reach $beat]
  if { $loads eq {} } {
    fail "[get_full_name $beat] reaches no register"
  }
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    set clock_pins {}
    foreach cell_pin [get_pins -of_objects $cell] {
      if { [get_property $cell_pin is_register_clock] } {
        lappend clock_pins $cell_pin
      }
    }
    if { $clock_pins eq {} } {
      fail "[get_full_name $beat] reaches [get_full_name $load], which is not a register"
    }
    if { ![regexp {^(u_channel[0-3])/} [get_full_name $cell] -> copy] } {
      fail "[get_full_name $beat] reaches [get_full_name $cell], outside the partitions"
    }
    dict set registers $copy [get_full_name $load] 1
  }
}
set count 0
dict for {copy names} $registers {
  incr count [dict size $names]
}
puts "skew: [llength $beat_pins] beat outputs of u_phy reach $count registers"

# Compare every beat register with the PHY's internal clock
set phy_check {}
foreach pin [get_pins -of_objects [get_cells u_phy] -filter "direction==input"] {
  if { $phy_check eq {} && [string match u_phy/ctl_* [get_full_name $pin]] } {
    set phy_check $pin
  }
}
if { $phy_check eq {} } {
  fail "u_phy has no control input to time its clock by"
}
set phy_latency [capture_latency $phy_check]
set reference [expr {$phy_latency + $insertion}]
puts [format "skew: clk reaches u_phy/clk at %.3f ns (setup check at %s), %.3f ns with its insertion" \
  $phy_latency [get_full_name $phy_check] $reference]
set worst 0.0
foreach copy [lsort [dict keys $registers]] {
  set earliest {}
  set latest {}
  set copy_worst 0.0
  set copy_pin {}
  foreach name [dict keys [dict get $registers $copy]] {
    set arrival [capture_latency [get_pins $name]]
    if { $earliest eq {} || $arrival < $earliest } {
      set earliest $arrival
    }
    if { $latest eq {} || $arrival > $latest } {
      set latest $arrival
    }
    if { abs($arrival - $reference) >= $copy_worst } {
      set copy_worst [expr {abs($arrival - $reference)}]
      set copy_pin $name
    }
  }
  puts [format "skew: %s, %d beat registers, clock at %.3f to %.3f ns, %.3f ns from the PHY at %s" \
    $copy [dict size [dict get $registers $copy]] $earliest $latest $copy_worst $copy_pin]
  set worst [expr {max($worst, $copy_worst)}]
}
if { [dict size $registers] != 4 } {
  fail "beat registers found in [dict size $registers] partitions, not 4"
}

set line [format "skew: %s corner, worst %.3f ns against a limit of %.3f ns%s" $corner $worst $limit $verdict_note]
puts $line
if { $worst > $limit } {
  fail [string range $line 6 end]
}
puts "skew: PASS $corner$verdict_note"
