# Top floorplan faults

# Usage: env FAULT=NAME FAULT_DB=IN.odb [FAULT_OUT=OUT.odb] openroad -exit tests/cases/top_floorplan_faults.tcl
# Each fault damages one target of the top's floorplan check, and the check
# must fail on it. Without FAULT_OUT the database is damaged in place.
set faults {
  channel_rotated "u_channel2 rotated to R0"
  channel_wide "u_channel2 moved 30 um east, so that the north channel is about 70 um"
  channel_overlap "u_channel2 moved 60 um west, over u_channel0"
  channel_missing "u_channel3 removed"
  phy_east "u_phy moved 100 um east, beyond its keep-out from the west edge"
  egress_flipped "u_egress/g_lane[0].u_low/u_macro flipped to R0"
  band_narrow "u_egress/g_lane[1].u_high/u_macro moved down until the row band between the 10 um keep-outs is 30 um"
  sram_between "u_egress/g_lane[0].u_high/u_macro moved 1000 um west, over the top logic region"
  region_missing "region and group top_logic removed"
  region_sparse "every third cell of the top logic region that is not a scan flop removed"
  die_tall "die 400 um taller"
  pin_north "rec_data[0] moved to the north edge"
  nand_beside_phy "nand_dq[0] moved beside the PHY on the west edge"
  capture_far "a flop that an egress SRAM output drives moved 200 um west"
}
if { ![info exists ::env(FAULT)] || ![dict exists $faults $::env(FAULT)] || ![info exists ::env(FAULT_DB)] } {
  puts stderr "usage: env FAULT=NAME FAULT_DB=IN.odb \[FAULT_OUT=OUT.odb\] openroad -exit tests/cases/top_floorplan_faults.tcl"
  puts stderr "faults: [join [dict keys $faults] {, }]"
  exit 2
}
set fault $::env(FAULT)
set output $::env(FAULT_DB)
if { [info exists ::env(FAULT_OUT)] } {
  set output $::env(FAULT_OUT)
}

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc find_inst { name } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string map {\\ {}} [$inst getName]] eq $name } {
      return $inst
    }
  }
  error "top_floorplan_faults: no instance $name"
}

# Move an instance by a distance in um, keeping its orientation and status
proc shift { name dx dy } {
  set inst [find_inst $name]
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
  $inst setPlacementStatus $status
}

# Turn an instance in place, keeping its lower left corner
# The corner is read before the turn, because the instance's box object
# follows the new orientation at once.
proc turn { name orient } {
  set inst [find_inst $name]
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Apply the fault
switch $fault {
  channel_rotated { turn u_channel2 R0 }
  channel_wide { shift u_channel2 30 0 }
  channel_overlap { shift u_channel2 -60 0 }
  channel_missing { odb::dbInst_destroy [find_inst u_channel3] }
  phy_east { shift u_phy 100 0 }
  egress_flipped { turn {u_egress/g_lane[0].u_low/u_macro} R0 }
  band_narrow {
    set upper [[find_inst {u_egress/g_lane[1].u_high/u_macro}] getBBox]
    set lower [[find_inst {u_egress/g_lane[1].u_low/u_macro}] getBBox]
    set band [expr {([$upper yMin] - [$lower yMax]) / double($dbu) - 2 * 10}]
    shift {u_egress/g_lane[1].u_high/u_macro} 0 [expr {30 - $band}]
  }
  sram_between { shift {u_egress/g_lane[0].u_high/u_macro} -1000 0 }
  region_missing {
    set group [$block findGroup top_logic]
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  region_sparse {
    set members [[$block findGroup top_logic] getInsts]
    set removed 0
    set index 0
    foreach inst $members {
      if { [$inst getScanInst] eq "NULL" && [incr index] % 3 == 0 } {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "top_floorplan_faults: $removed of [llength $members] cells removed"
  }
  die_tall {
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 400 * $dbu}]]
  }
  pin_north {
    set channel_left [[[find_inst u_channel0] getBBox] xMax]
    set channel_right [[[find_inst u_channel2] getBBox] xMin]
    set x [expr {($channel_left + $channel_right) / 2.0 / $dbu}]
    place_pin -pin_name {rec_data[0]} -layer Metal2 -location [list $x [expr {[$die yMax] / double($dbu)}]] \
      -pin_size {0.2 0.72} -force_to_die_boundary
  }
  nand_beside_phy {
    set phy [[find_inst u_phy] getBBox]
    set y [expr {([$phy yMin] + [$phy yMax]) / 2.0 / $dbu}]
    place_pin -pin_name {nand_dq[0]} -layer Metal3 -location [list 0 $y] -pin_size {0.72 0.2} -force_to_die_boundary
  }
  capture_far {
    set flop {}
    foreach iterm [[find_inst {u_egress/g_lane[0].u_high/u_macro}] getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        foreach load [[$iterm getNet] getITerms] {
          if { [$load isInputSignal] && [regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]] } {
            set flop [string map {\\ {}} [[$load getInst] getName]]
            break
          }
        }
      }
      if { $flop ne {} } {
        break
      }
    }
    if { $flop eq {} } {
      error "top_floorplan_faults: no flop on an output of u_egress/g_lane\[0\].u_high/u_macro"
    }
    shift $flop -200 0
    puts "top_floorplan_faults: moved $flop"
  }
}

write_db $output
puts "top_floorplan_faults: $fault, [dict get $faults $fault], written to $output"
