# Top level routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/calibration.tcl
source [file dirname [info script]]/weak_drivers.tcl
set stage_dir $::env(STAGE_DIR)
set step $::env(ROUTE_STEP)
if { $step ni {global detailed} } {
  error "route: ROUTE_STEP must be global or detailed, not $step"
}

# Load the slow and the fast corner
load_corners $stage_dir/[dict get {global 4_cts detailed 5_1_grt} $step].odb 1
calibrate_layer_caps $::env(PLATFORM_DIR)/setRC.tcl $::env(ESTIMATE_LAYER_CAPS) {slow slow fast fast}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set_dont_touch [get_nets $::env(UNTIMED_NETS)]
set block [ord::get_db_block]

# Each cell's master, by name
proc cell_masters { } {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize the new and resized cells and their neighbours, the rest held
# Cells within 10 um of a changed one may shift aside.
proc legalize_changed { before } {
  set block [ord::get_db_block]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] } {
      lappend changed [$inst getBBox]
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]
         || [dict get $before $name] ne [[$inst getMaster] getName] } {
      continue
    }
    set box [$inst getBBox]
    set near 0
    foreach other $changed {
      if { [$box xMax] > [$other xMin] - $reach && [$box xMin] < [$other xMax] + $reach
           && [$box yMax] > [$other yMin] - $reach && [$box yMin] < [$other yMax] + $reach } {
        set near 1
        break
      }
    }
    if { !$near } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "route: legalizing [llength $changed] new or resized cells, [llength $held] cells held"
  set status [catch { legalize } message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if { $status } {
    error $message
  }
}

# Take the top logic region down until the database is written
# Repair and antenna repair legalize the cells that they add.
set regions [release_regions]

# Free the scan enable, as at the clock tree
free_scan_enable 1

# Route signals up to TopMetal1
# TopMetal2 carries the core grid and the PHY's supply straps.
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer


if { $step eq "global" } {
  set report $stage_dir/5_1_grt_timing.rpt
  file delete $report

  # Close the PHY's keep-out to foreign wires
  # The keep-out holds no row, but the router ran vias of nine nets up to
  # 7.7 um into it beside repair buffers at its edge (first floorplan's final
  # layout, make check-phy-keepout). Its north, south and west strips are
  # closed on every routing layer. The east strip, which every PHY pin
  # faces, stays open only on the layers of those pins, both horizontal, so
  # that a wire can cross it only straight into a pin. The obstructions
  # stay in the database for detailed routing and the ECO.
  set phy {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $::env(PHY_MASTER) } {
      lappend phy $inst
    }
  }
  if { [llength $phy] != 1 } {
    error "route: [llength $phy] instances of $::env(PHY_MASTER)"
  }
  set phy [lindex $phy 0]
  set phy_box [$phy getBBox]
  set keepout [expr {round($::env(PHY_KEEPOUT) * [$block getDbUnitsPerMicron])}]
  set pin_layers {}
  foreach mterm [[$phy getMaster] getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if { $layer ne "NULL" && [$layer getName] ni $pin_layers } {
          lappend pin_layers [$layer getName]
        }
      }
    }
    set box [[$phy findITerm [$mterm getName]] getBBox]
    if { [$box xMax] != [$phy_box xMax] } {
      error "route: PHY pin [$mterm getName] is not on the east face"
    }
  }
  lassign [list [$phy_box xMin] [$phy_box yMin] [$phy_box xMax] [$phy_box yMax]] x1 y1 x2 y2
  set east [list $x2 $y1 [expr {$x2 + $keepout}] $y2]
  set strips [list \
    [list [expr {$x1 - $keepout}] $y1 $x1 $y2] \
    [list [expr {$x1 - $keepout}] $y2 [expr {$x2 + $keepout}] [expr {$y2 + $keepout}]] \
    [list [expr {$x1 - $keepout}] [expr {$y1 - $keepout}] [expr {$x2 + $keepout}] $y1] \
    $east]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach strip $strips {
          lassign $strip strip_x1 strip_y1 strip_x2 strip_y2
          if { [$box xMax] > $strip_x1 && [$box xMin] < $strip_x2 && [$box yMax] > $strip_y1 && [$box yMin] < $strip_y2
               && ($strip ne $east || [[$box getTechLayer] getName] ni $pin_layers) } {
            error "route: pin [$bterm getName] lies in a closed strip of the PHY's keep-out"
          }
        }
      }
    }
  }
  set closed 0
  set tech [[ord::get_db] getTech]
  foreach layer [$tech getLayers] {
    if { [$layer getType] ne "ROUTING" || [$layer getName] eq "TopMetal2" } {
      continue
    }
    foreach strip $strips {
      if { $strip ne $east || [$layer getName] ni $pin_layers } {
        odb::dbObstruction_create $block $layer {*}$strip
        incr closed
      }
    }
  }
  puts "route: PHY keep-out closed by $closed obstructions, open to its pins on $pin_layers"

  # Put a diode beside every input of a hardened block and every gate it drives
  # The blocks' abstracts carry no antenna figures, so check_antennas can not
  # see a long net that crosses their edge. The probe nets stay bare, and so
  # do the clock nets, whose short branches to the blocks' clock pins the
  # router's own antenna repair covers: a diode legalized far from a
  # partition's clock pin put 3.6 ns of hold skew on its beat inputs. The
  # partitions' inputs need none here, because the partition puts its own
  # diode beside the first cell of each input, below the top's wiring.
  set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set diode_pin {}
  foreach mterm [$diode getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" } {
      set diode_pin [$mterm getName]
    }
  }
  set untimed [lmap net [get_nets $::env(UNTIMED_NETS)] {get_full_name $net}]
  set diodes 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getName] in $untimed || [$net getSigType] eq "CLOCK" } {
        continue
      }
      set targets {}
      if { [$iterm isInputSignal] } {
        if { [[$inst getMaster] getName] ne $::env(PARTITION_MASTER) } {
          lappend targets $iterm
        }
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
            lappend targets $load
          }
        }
      }
      foreach target $targets {
        set box [$target getBBox]
        set cell [odb::dbInst_create $block $diode "block_diode_$diodes"]
        $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $cell setPlacementStatus PLACED
        [$cell findITerm $diode_pin] connect $net
        incr diodes
      }
    }
  }
  puts "route: $diodes diodes beside the hardened blocks' inputs and the gates they drive"

  # Legalize the diodes alone, with every other cell held
  # All four port windows meet in the middle of the spine. Legalized with
  # the rest, the 3,282 diodes there moved cells up to 207 um and took the
  # slow corner's setup on global routes from -1.0 to -8.3 ns.
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![string match block_diode_* [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  if { [catch { legalize } message] } {
    write_db $stage_dir/5_1_grt-failed.odb
    error "route: the diodes could not be legalized ($message); see 5_1_grt-failed.odb"
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Reserve room for pin access and detailed routing
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Route globally, failing on any overflow
  # The congestion report lists the overflowing cells for a failed run.
  if { [catch { global_route -congestion_report_file $stage_dir/5_1_congestion.rpt -verbose } message] } {
    write_db $stage_dir/5_1_grt-failed.odb
    error "route: global routing failed ($message); see 5_1_congestion.rpt and 5_1_grt-failed.odb"
  }
  estimate_parasitics -global_routing
  report_corners "global route" $report

  # Repair slew and capacitance on the routed lengths
  set masters [cell_masters]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  global_route -start_incremental
  if { [catch { legalize_changed $masters } message] } {
    write_db $stage_dir/5_1_grt-failed.odb
    error "route: the repair buffers could not be legalized ($message); see 5_1_grt-failed.odb"
  }
  global_route -end_incremental -congestion_report_file $stage_dir/5_1_congestion_design.rpt

  # Repair setup, then hold, in two rounds
  # Repair times the nets that it changes on their placement estimates, and
  # only the incremental route that follows gives them global routes. With
  # one round and every cell legalized afresh, repair ended at +0.046 ns on
  # its estimates and the merge's time rebuild read -0.623 ns once routed;
  # the second round repairs on those routes. Each round first buffers the
  # long nets of single-strength gates on failing paths, which repair leaves,
  # and routes the new nets before repair times them. The buffers enter the
  # database beside the timer, and repair then stops on the nets it holds as
  # changed (EST-0104) until the parasitics are estimated from placement once
  # and then from the global routes again.
  foreach round {1 2} {
    estimate_parasitics -global_routing
    report_corners "repair round $round" $report
    set masters [cell_masters]
    global_route -start_incremental
    set weak [buffer_weak_drivers $::env(SETUP_MARGIN) $::env(WEAK_HPWL_UM) $::env(WEAK_CAP_FF) $::env(WEAK_BUFFER) grt_weak_$round 0]
    puts "route: $weak buffers ahead of long nets of single-strength gates"
    if { [catch { legalize_changed $masters } message] } {
      write_db $stage_dir/5_1_grt-failed.odb
      error "route: the buffers of single-strength gates could not be legalized ($message); see 5_1_grt-failed.odb"
    }
    global_route -end_incremental -congestion_report_file $stage_dir/5_1_congestion_weak.rpt
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set masters [cell_masters]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
      -max_passes $::env(SETUP_PASSES) -verbose
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
    global_route -start_incremental
    if { [catch { legalize_changed $masters } message] } {
      write_db $stage_dir/5_1_grt-failed.odb
      error "route: the timing repair's cells could not be legalized ($message); see 5_1_grt-failed.odb"
    }
    global_route -end_incremental -congestion_report_file $stage_dir/5_1_congestion_timing.rpt
  }

  # Protect the long nets with diodes
  repair_all_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS)
  check_antennas -report_file $stage_dir/5_1_antennas.rpt
  check_placement -verbose
  check_macros
  global_connect
  check_supplies

  # Report the routed timing
  estimate_parasitics -global_routing
  report_corners "repaired" $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
  puts [format "%-8s %s" slack "startpoint -> endpoint"]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "%-8.3f %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  report_design_area

  # Start detailed routing only near timing closure
  # Fixing setup after detailed routing costs another routing pass for every
  # round, so a design that misses by more than SETUP_GATE goes back to the
  # earlier stages. Its database is kept for a look.
  set worst [sta::worst_slack -max -corner slow]
  if { $worst < $::env(SETUP_GATE) } {
    write_db $stage_dir/5_1_grt-failed.odb
    error [format "route: setup misses by %.3f ns at global route, beyond the gate of %.3f ns;\
      see %s and 5_1_grt-failed.odb" [expr {-$worst}] [expr {-$::env(SETUP_GATE)}] $report]
  }
  puts [format "route: worst setup slack %.3f ns, within the gate of %.3f ns" $worst $::env(SETUP_GATE)]

  restore_regions $regions
  write_db $stage_dir/5_1_grt.odb
  write_sdc -no_timestamp $stage_dir/5_1_grt.sdc
  exit
}

# Route in detail
if { ![grt::have_routes] } {
  error "route: 5_1_grt.odb holds no global routes"
}
# Stop the router's iterations early
# Past about 30 the count only stays where it is: channel-route-5's first try
# reached one Metal5 short at the 33rd and held it through the 60th.
set route_args [list -output_drc $stage_dir/5_2_route_drc.rpt -output_maze $stage_dir/5_2_maze.log -verbose 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS)]
detailed_route {*}$route_args

# Repair the antennas that the router left, then route again
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  if { [check_antennas] == 0 } {
    break
  }
  puts "route: antenna repair, round $round"
  repair_all_antennas $::env(ANTENNA_DIODE)
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $stage_dir/5_2_antennas.rpt]

# Fail on unrouted nets, router violations or antennas
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
set violations [drt::detailed_route_num_drvs]
puts "route: $unrouted unrouted nets, $violations router violations, $antennas antenna violations"
report_design_area
if { $unrouted > 0 || $violations > $::env(ROUTE_VIOLATIONS_MAX) || $antennas > 0 } {
  write_db $stage_dir/5_2_route-failed.odb
  error "route: detailed routing is not clean; see 5_2_route_drc.rpt, 5_2_antennas.rpt and 5_2_route-failed.odb"
}

# Hand a few router violations to the ECO stage, which routes their nets
# again in a session of its own and fails on any that is left
if { $violations > 0 } {
  puts "route: $violations router violations left for the ECO stage; see 5_2_route_drc.rpt"
}

restore_regions $regions
write_db $stage_dir/5_2_route.odb

# Report the routed timing at both corners
# Extraction comes after the write, because it drops the router's patches.
# The platform's rules have one process corner. 5_2_route.spef holds it at
# nominal, and each corner reads it with sign-off's capacitance factor.
set report $stage_dir/5_2_route_timing.rpt
file delete $report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/5_2_route.spef
read_corner_spefs $stage_dir/5_2_route.spef {slow fast} $stage_dir/objects_route
report_corners "detailed route" $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
