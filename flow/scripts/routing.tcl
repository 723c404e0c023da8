# Detailed routing repair

# Clear the nets at the router's violations for the next routing
# The router can end on violations that its own iterations never clear. In
# channel-route-5 a net whose global route ran along a history SRAM's pin
# edge, in a routing cell mostly over the macro, shorted to the SRAM's
# supply pins and the grid's Metal5 there through 60 iterations. This takes
# the wires off the nets named in the report and off every net of a cell
# within REROUTE_REACH (um) of a violation, and blocks the layer 2 um round
# each short to a supply net. The router reads blockages only when a
# session first routes, so this must come ahead of the session's first
# detailed_route: routed again in the session that made them, the nets took
# the same shorts three times, and in a session of their own they routed
# clean. Returns the blockages, which the caller removes after routing.
proc clear_violations { report } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(REROUTE_REACH) * $dbu}]
  set margin [expr {2 * $dbu}]
  set blockages {}
  if { ![file isfile $report] } {
    error "route: no router report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set nets [dict create]
  set spots {}
  foreach entry [lrange [split [regsub -all {violation type:} $text "\x01"] "\x01"] 1 end] {
    if { ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry \
            match x1 y1 x2 y2 layer_name] } {
      error "route: can not read a violation in $report: [string trim $entry]"
    }
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    set x2 [expr {round($x2 * $dbu)}]
    set y2 [expr {round($y2 * $dbu)}]
    lappend spots [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    set supply 0
    foreach name [regexp -all -inline {net:\S+} $entry] {
      set net [$block findNet [string range $name 4 end]]
      if { $net eq "NULL" } {
        continue
      }
      if { [$net getSigType] in {POWER GROUND} } {
        set supply 1
      } else {
        dict set nets [$net getName] $net
      }
    }
    set layer [$tech findLayer $layer_name]
    if { $supply && $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
      lappend blockages [odb::dbObstruction_create $block $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
  }
  if { $spots eq {} } {
    return {}
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach spot $spots {
      lassign $spot x y
      if { [$box xMax] > $x - $reach && [$box xMin] < $x + $reach
           && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach } {
        foreach iterm [$inst getITerms] {
          if { [$iterm getNet] ne "NULL" } {
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
          }
        }
        break
      }
    }
  }
  set cleared 0
  dict for {name net} $nets {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "route: [llength $spots] violations in [file tail $report], $cleared nets cleared for routing,\
    [llength $blockages] blockages beside supply shorts"
  return $blockages
}

# Route signals and clocks between the two ROUTING_LAYERS, and give global
# routing the LAYER_ADJUSTMENTS (layer, share of its tracks held back)
proc set_stage_routing_layers { } {
  lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
  set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Count the endpoints below the setup margin and below zero hold
# Prints the counts and returns them as a list, setup first.
proc count_eco_misses { setup_margin } {
  set setup [llength [find_timing_paths -path_delay max -slack_max $setup_margin \
    -group_path_count 100000 -endpoint_path_count 1]]
  set hold [llength [find_timing_paths -path_delay min -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  puts "eco: $setup endpoints below the setup margin of $setup_margin ns, $hold below 0 ns of hold"
  return [list $setup $hold]
}
