# Channel partition floorplan

source [file dirname [info script]]/common.tcl
load_stage $::env(STAGE_DIR)/1_synth.odb
read_sdc_strict $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the buffers left by abc
remove_buffers

# Outline and rows
lassign $::env(DIE_SIZE) die_width die_height
set margin $::env(CORE_MARGIN)
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site CoreSite

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer

# Find the SRAMs by master
set die_state {}
set history {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match RM_IHPSG13_2P_256x32* $master] } {
    dict set die_state [$inst getName] $inst
  } elseif { [string match RM_IHPSG13_2P_512x32* $master] } {
    dict set history [$inst getName] $inst
  } elseif { [[$inst getMaster] isBlock] } {
    error "floorplan: no place planned for macro [$inst getName] ($master)"
  }
}
set die_state [lmap name [lsort [dict keys $die_state]] {dict get $die_state $name}]
set history [lmap name [lsort [dict keys $history]] {dict get $history $name}]
if { [llength $die_state] != 2 || [llength $history] != 2 } {
  error "floorplan: expected two die-state and two history SRAMs,\
    found [llength $die_state] and [llength $history]"
}

# Place the SRAMs as two facing pairs along the outer edge
# The SRAM pins lie on the bottom edge of the unrotated macro. The upper macro
# of each pair keeps R0 and the lower one is mirrored (MX), so their pins face
# a logic row between them, HISTORY_ROW and DIE_STATE_ROW (um) high. The
# die-state row is the taller, for the update and forwarding logic.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set history_master [[lindex $history 0] getMaster]
set history_width [expr {double([$history_master getWidth]) / $dbu}]
set history_height [expr {double([$history_master getHeight]) / $dbu}]
set die_state_master [[lindex $die_state 0] getMaster]
set die_state_height [expr {double([$die_state_master getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set history_left [expr {floor(($core_right - $history_width) / $site_width) * $site_width}]
set history_bottom [expr {$core_top - 2 * $history_height - $::env(HISTORY_ROW)}]
set die_state_bottom [expr {$core_top - 2 * $die_state_height - $::env(DIE_STATE_ROW)}]

place_macro -macro_name [[lindex $die_state 0] getName] -exact \
  -location [list $core_left [expr {$core_top - $die_state_height}]] -orientation R0
place_macro -macro_name [[lindex $die_state 1] getName] -exact \
  -location [list $core_left $die_state_bottom] -orientation MX
place_macro -macro_name [[lindex $history 0] getName] -exact \
  -location [list $history_left [expr {$core_top - $history_height}]] -orientation R0
place_macro -macro_name [[lindex $history 1] getName] -exact \
  -location [list $history_left $history_bottom] -orientation MX
foreach inst [concat $die_state $history] {
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
check_macros

# Keep cells out of the SRAMs and their keep-outs
set keepout $::env(MACRO_KEEPOUT)
cut_rows -halo_width_x $keepout -halo_width_y $keepout

# Group the ports by interface in one window at the east end of the spine face
# The window lies under the history pair, and the die-state pair keeps the
# west end. Three layouts with the die-state pair over the window (against
# the east edge, beside the history pair, or with an open column east of it)
# left nets of the die-state logic detouring round its SRAMs, or crowded the
# corner at the window, and missed setup at global route by 0.8 to 1.8 ns.
lassign $::env(PIN_ZONE) zone_start zone_end
place_port_pins $zone_start $zone_end $::env(PIN_GROUPS)

# Record how far a port register may lie from its pin
# Placement puts each port register within this distance and checks it.
odb::dbDoubleProperty_create $block port_reach $::env(PORT_REACH)

# Give every tie its own cell near its load
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

write_db $::env(STAGE_DIR)/2_floorplan.odb
