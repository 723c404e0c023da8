# Partition timing and abstract views

source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/views.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set routed [info exists ::env(CHANNEL_SPEF)]
puts "channel views: $corner corner from $::env(CHANNEL_ODB)"

# Load the partition with one corner only
read_db $::env(CHANNEL_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires for a routed database, estimated ones for a placed one
# The extraction is read with sign-off's capacitance factor for the corner.
if { $routed } {
  read_spef [corner_spef $::env(CHANNEL_SPEF) $corner [file dirname $::env(CHANNEL_SPEF)]/objects_views]
} else {
  estimate_parasitics -placement
}

# Read the partition's functional constraints without port drivers
# write_timing_model folds an input's driving cell into every arc, the
# clock's included, and the top brings its own drivers. The SDC leaves them
# out when LPA_TIMING_VIEW is 1, whereas set_drive 0 would keep them. A
# routed database has its clock tree, whose latency the view must carry.
set ::env(LPA_TIMING_VIEW) 1
set ::clock_tree_built $routed
read_sdc $::env(CHANNEL_SDC)

# Write the timing view
write_checked_view "channel views" lpa_channel $corner $view_dir clk

# Shapes of the partition's own wiring beside its core, layer by layer
# A via is blocked over its whole outline on its two metals and its cut.
# The wire iterator reuses one shape object, so each is read at once.
proc add_margin_shape { shapes_name box x1 x2 } {
  upvar 1 $shapes_name shapes
  if { [$box xMin] >= $x1 && [$box xMax] <= $x2 } {
    return
  }
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$box isVia] } {
    set via [$box getTechVia]
    if { $via eq "NULL" && [catch { $box getBlockVia } via] } {
      set via [$box getVia]
    }
    set layers {}
    foreach via_box [$via getBoxes] {
      lappend layers [[$via_box getTechLayer] getName]
    }
  } else {
    set layers [list [[$box getTechLayer] getName]]
  }
  foreach layer [lsort -unique $layers] {
    dict lappend shapes $layer $rect
  }
}
proc margin_shapes { block x1 x2 } {
  set shapes [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      set iterator [odb::dbWirePathItr]
      $iterator begin $wire
      while { [$iterator getNextPath $path] } {
        while { [$iterator getNextShape $path_shape] } {
          add_margin_shape shapes [$path_shape cget -shape] $x1 $x2
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        add_margin_shape shapes $box $x1 $x2
      }
    }
  }
  return $shapes
}

# Write the abstract once, from the slow session
# write_abstract_lef -bloat_occupied_layers blocks each layer over the box
# of all its shapes. Wires to the ports and supply vias reach into the 10 um
# margins beside the core, so in channel-route-5 that box spanned the
# partition's whole width and the top lost the margins along its 39.92 um
# channel: 109 nets of the APB and its clock went round a partition at
# global route, and setup read -11.08 ns. Each layer's obstruction is cut
# back to the core's width, and every shape in the side margins is blocked
# on its own.
if {$corner eq "slow"} {
  set lef $view_dir/lpa_channel.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x1 [expr {[$core xMin] / double($units)}]
  set core_x2 [expr {[$core xMax] / double($units)}]
  set shapes [margin_shapes $block [$core xMin] [$core xMax]]

  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set written {}
  set inside 0
  set cut 0
  set added 0
  foreach line $lines {
    if { [regexp {^  OBS} $line] } {
      set inside 1
    } elseif { $inside && [regexp {^  END} $line] } {
      foreach layer [lsort [dict keys $shapes]] {
        lappend written "    LAYER $layer ;"
        foreach rect [lsort -unique [dict get $shapes $layer]] {
          lappend written [format "      RECT %.3f %.3f %.3f %.3f ;" \
            {*}[lmap value $rect {expr {$value / double($units)}}]]
          incr added
        }
      }
      set inside 0
    } elseif { $inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2] } {
      set x1 [expr {max($x1, $core_x1)}]
      set x2 [expr {min($x2, $core_x2)}]
      incr cut
      if { $x1 >= $x2 } {
        continue
      }
      set line [format "%s%.3f %s %.3f %s ;" $lead $x1 $y1 $x2 $y2]
    }
    lappend written $line
  }
  if { $cut == 0 } {
    error "channel views: no obstruction found in $lef"
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $written "\n"]
  close $stream
  puts [format "channel views: wrote %s, %d obstructions cut to the core's width %.3f to %.3f um, %d margin shapes blocked" \
    $lef $cut $core_x1 $core_x2 $added]
}
