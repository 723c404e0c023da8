# Top logic region utilization at the floorplan

source [file dirname [info script]]/../flow/scripts/common.tcl
set faults 0

# Utilization of the region's units with scan flops
# The region's units are its group in the floorplan's database, where every
# flop counts as its scan flop. The free area is that of the rows inside the
# region's box. A placed database can not give this figure, because
# placement spills some of the units' cells out of the box and gathers
# others in.
set database $::env(REGION_DB)
if { ![file isfile $database] } {
  puts "FAIL region utilization can not be checked: no floorplan database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set group [$block findGroup $::env(REGION_NAME)]
if { $group eq "NULL" || [$group getRegion] eq "NULL" } {
  puts "FAIL region utilization can not be checked: no region $::env(REGION_NAME) in $database"
  exit 1
}
set boundary [lindex [[$group getRegion] getBoundaries] 0]
lassign [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]] left bottom right top
set cell_area 0.0
foreach inst [$group getInsts] {
  set master [$inst getMaster]
  set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if { $scan_master ne "NULL" } {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
  set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
  if { $width > 0 && $height > 0 } {
    set free_area [expr {$free_area + double($width) * $height}]
  }
}
if { $free_area <= 0 } {
  puts "FAIL region utilization can not be checked: no row inside the region in $database"
  exit 1
}
lassign [list $::env(UTILIZATION_TARGET) $::env(UTILIZATION_TOLERANCE)] target tolerance
set utilization [expr {100.0 * $cell_area / $free_area}]
set text [format "%.1f %% at the floorplan (%d cells, %.0f um2 with scan flops in %.0f um2 of rows)" \
  $utilization [llength [$group getInsts]] [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}]]
if { abs($utilization - $target) > $tolerance } {
  puts "FAIL region utilization $text is outside $target +/- $tolerance %"
  exit 1
}
puts "pass region utilization $text within $target +/- $tolerance %"
