# Top level clock tree

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/corners.tcl
set stage_dir $::env(STAGE_DIR)
set report $stage_dir/4_cts_timing.rpt
set skew_report $stage_dir/4_cts_skew.rpt
file delete $report $skew_report

# Load the slow and the fast corner
load_corners $stage_dir/3_stitch.odb 1
read_sdc_strict $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set_dont_touch [get_nets $::env(UNTIMED_NETS)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free the scan enable
# Function mode holds scan_en at 0, which leaves the shift paths (Q to SI)
# without hold repair. Freed, it needs an arrival, and since it switches
# only between shift and capture it is given one clear of both clock edges.
free_scan_enable 1


# Find the spine between the north and the south partitions
set die [$block getDieArea]
set core [$block getCoreArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set partitions {}
set phy {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq $::env(PHY_MASTER) } {
    set phy $inst
  }
  if { $master ne $::env(PARTITION_MASTER) } {
    continue
  }
  lappend partitions $inst
  set box [$inst getBBox]
  if { [$box yMax] < $middle_y } {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
if { [llength $partitions] == 0 || $phy eq {} } {
  error "cts: no $::env(PARTITION_MASTER) or no $::env(PHY_MASTER) instance"
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
puts [format "cts: spine from y = %.1f to %.1f um, trunk to its centre at (%.1f, %.1f) um" \
  [expr {$spine_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}] \
  [expr {$centre_x / double($dbu)}] [expr {$spine_y / double($dbu)}]]

# Cut the spine into zones at the top logic region's edges
set regions [$block getRegions]
if { [llength $regions] != 1 } {
  error "cts: expected the top logic region alone, found [llength $regions] regions"
}
set region_box [lindex [[lindex $regions 0] getBoundaries] 0]
set zone_edges [list [$region_box xMin] [$region_box xMax]]
proc zone_of { x } {
  lassign $::zone_edges west east
  if { $x < $west } {
    return west
  }
  if { $x > $east } {
    return east
  }
  return centre
}

# Gather the sinks of clk by zone
# Clock gates are sinks here, and their gated nets get trees of their own.
set scan_masters [scan_flop_masters]
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
set gated_nets {}
set clock_pins {}
set sum_x {}
foreach iterm [$clock_net getITerms] {
  set x [lindex [box_centre $iterm] 0]
  set zone [zone_of $x]
  dict lappend sinks $zone $iterm
  dict set sum_x $zone [expr {[dict exists $sum_x $zone] ? [dict get $sum_x $zone] + $x : $x}]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { $master in [list $::env(PHY_MASTER) $::env(PARTITION_MASTER)] } {
    dict lappend clock_pins [$inst getName] "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  if { [[$inst getMaster] isBlock] || [dict exists $scan_masters $master] } {
    continue
  }
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
      lappend gated_nets [[$output getNet] getName]
    }
  }
}
foreach zone {west centre east} {
  if { ![dict exists $sinks $zone] } {
    error "cts: no clk sink in the $zone zone"
  }
  puts [format "cts: %-6s zone, %d sinks" $zone [llength [dict get $sinks $zone]]]
}

# Legalize the cells added since the given set, the rest held
# Legalized with the rest, the tree's buffers moved placed cells up to
# 227 um (HPWL +12%) in the second floorplan's crowded spine, and the tree
# stage read the merge's time rebuild 3.7 ns worse than placement had.
proc legalize_added { before } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  legalize
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
set placed_cells [dict create]
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] 1
}

# Place a line of trunk buffers along a path of points
# A buffer goes every TRUNK_SPACING along the path, and at its end. The
# buffers are fixed and the trunk nets left alone by later repair.
set trunk_buffers {}
set trunk_nets {}
proc trunk_line { net points name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
  set spacing [expr {$::env(TRUNK_SPACING) * $dbu}]
  set places {}
  set carried 0
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {$i + 1}]] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set at [expr {$spacing - $carried}]
    while { $at < $length } {
      set fraction [expr {double($at) / $length}]
      lappend places [list [expr {round($x1 + ($x2 - $x1) * $fraction)}] [expr {round($y1 + ($y2 - $y1) * $fraction)}]]
      set at [expr {$at + $spacing}]
    }
    set carried [expr {$length - ($at - $spacing)}]
  }
  lappend places [lindex $points end]
  set index 0
  foreach place $places {
    set inst [odb::dbInst_create $block $master "${name}_$index"]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_${index}_net"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend ::trunk_buffers $inst
    lappend ::trunk_nets $net
    incr index
  }
  return $net
}

# Run the trunk from the clk pin up the south channel to the spine centre
set start_y [expr {[$core yMin] + 5 * $dbu}]
$clock_net setSigType CLOCK
set centre_net [trunk_line $clock_net [list [list $centre_x $start_y] [list $centre_x $spine_y]] trunk_south]

# Run one branch a zone from the centre, each as deep as the longest
# The tap sits at the mean x of its zone's sinks. The branch to a nearer tap
# gets its missing stages at the centre, so that every tap is reached
# through the same number of buffers.
proc branch_stages { tap_x } {
  set spacing [expr {$::env(TRUNK_SPACING) * double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {max(1, int(ceil(abs($tap_x - $::centre_x) / $spacing)))}]
}
set taps {}
set depth 0
foreach zone {west centre east} {
  set tap_x [expr {round([dict get $sum_x $zone] / double([llength [dict get $sinks $zone]]))}]
  dict set taps $zone $tap_x
  set depth [expr {max($depth, [branch_stages $tap_x])}]
}
set tap_nets {}
foreach zone {west centre east} {
  set tap_x [dict get $taps $zone]
  set net $centre_net
  for {set pad [branch_stages $tap_x]} {$pad < $depth} {incr pad} {
    set net [trunk_line $net [list [list $centre_x $spine_y]] trunk_${zone}_pad$pad]
  }
  set tap_net [trunk_line $net [list [list $centre_x $spine_y] [list $tap_x $spine_y]] trunk_$zone]
  dict set tap_nets $zone $tap_net
  puts [format "cts: %-6s tap at x = %.1f um, %d stages from the centre" $zone [expr {$tap_x / double($dbu)}] $depth]
}

# Move the sinks onto their zone's tap
dict for {zone zone_sinks} $sinks {
  set tap_net [dict get $tap_nets $zone]
  foreach iterm $zone_sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
}

# Legalize the trunk, connect its supplies, then fix it
legalize_added $placed_cells
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
}
global_connect
set_dont_touch [get_cells [lmap inst $trunk_buffers {$inst getName}]]
set_dont_touch [get_nets [lmap net [lrange $trunk_nets 0 end] {$net getName}] ]
foreach net [dict values $tap_nets] {
  unset_dont_touch [get_nets [$net getName]]
}
puts "cts: [llength $trunk_buffers] trunk buffers placed"

# Build the trees below the taps, the gated nets and apb_clk
# A leaf takes at most CTS_CLUSTER_SIZE sinks, because the fanout limit of
# 8 binds clock nets too. The tree gets no wide-spacing rule, which global
# routing drops one net at a time where it meets overflow. The partitions'
# and the PHY's insertion delays come from their timing views. The names
# go in as one plain string, since the tool does not read Tcl's braces.
set tree_nets [concat [lmap net [dict values $tap_nets] {$net getName}] $gated_nets \
  [[[$block findBTerm apb_clk] getNet] getName]]
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none \
  -repair_clock_nets

# Move groups of a clock net's loads onto new buffers of their own
# The loads, each {x y iterm}, are cut by x into groups of at most limit,
# and each group gets a buffer of the given master at its centre, driven
# from the net and named after prefix and a running index from start. The
# new nets are clock nets. Returns the number of buffers added.
proc buffer_load_groups { net master loads limit prefix start } {
  set block [ord::get_db_block]
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      incr sum_x $x
      incr sum_y $y
    }
    set name "${prefix}_[expr {$start + $g}]_"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set branch [odb::dbNet_create $block "${name}net"]
    $branch setSigType CLOCK
    [$inst findITerm X] connect $branch
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $branch
    }
  }
  return $groups
}

# Split every clock net that drives more than the fanout limit
# The tree builder leaves a small tree as a root buffer driving every sink:
# sixteen on apb_clk's root and on each gated tree of the merge's stores,
# against the kit's limit of 8 (run top-route-7). Each such net's loads are
# cut by x into groups of at most CTS_CLUSTER_SIZE, and each group gets a
# buffer of the driver's own master at its centre, so that the branches stay
# alike.
proc split_clock_fanout { limit } {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend loads [list {*}[box_centre $iterm] $iterm]
      }
    }
    if { [llength $loads] <= $limit || $driver eq {} } {
      continue
    }
    set master [[$driver getInst] getMaster]
    if { ![string match "sg13g2_buf_*" [$master getName]] } {
      set master [[ord::get_db] findMaster sg13g2_buf_16]
    }
    set groups [buffer_load_groups $net $master $loads $limit clock_split $split]
    incr split $groups
    puts "cts: [$net getName] drove [llength $loads] sinks, now $groups buffers of [$master getName]"
  }
  return $split
}
set split_buffers [split_clock_fanout $::env(CTS_CLUSTER_SIZE)]
puts "cts: $split_buffers buffers split clock nets over a fanout of $::env(CTS_CLUSTER_SIZE)"

# Give a clock sink far from its buffer a buffer of its own
# The tree builder can leave a sink far from the rest of its leaf: a flop of
# a gated slot clock of the merge hung 874 um from its sg13g2_buf_16 in the
# egress band, and its clock pin's slew read 179.28 ps against 150 ps at the
# typical corner in sign-off (top-route-10). Each register or clock gate on
# a buffer-driven clock net that lies more than CLOCK_REACH (um) from the
# driver's output, in x plus y, moves to a new buffer of the driver's
# master at the far sinks' centre, at most CTS_CLUSTER_SIZE to a buffer. On
# top-route-10's routed tree 326 sinks lay over 200 um from their driver,
# 37 over 400 um and 26 over 500 um, and only the one at 874 um missed.
# CLOCK_REACH is set under half that length, where the wire's share of the
# slew, which grows with the square of its length, is under a quarter.
proc split_far_sinks { reach_um limit } {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set added 0
  set moved 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq {} || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [box_centre $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set load_master [[$iterm getInst] getMaster]
      if { ![$iterm isInputSignal] || [$load_master isBlock] || ![$load_master isSequential] } {
        continue
      }
      lassign [box_centre $iterm] x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
        lappend far [list $x $y $iterm]
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set master [[$driver getInst] getMaster]
    incr added [buffer_load_groups $net $master $far $limit clock_reach $added]
    incr moved [llength $far]
    puts [format "cts: %s had %d sinks over %s um from its driver" [$net getName] [llength $far] $reach_um]
  }
  puts "cts: $moved far clock sinks moved onto $added buffers of their own"
  return $added
}
split_far_sinks $::env(CLOCK_REACH) $::env(CTS_CLUSTER_SIZE)
set_propagated_clock [all_clocks]
legalize_added $placed_cells

# Count the port budgets from the built tree
# Read again with the tree built, the SDC gives every port delay a reference
# pin at the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
free_scan_enable 1
estimate_parasitics -placement
report_corners "tree" $report

# Read a block's internal clock insertion from its timing view
# The view carries it as the clock pin's min and max clock tree path. The
# middle of the two is taken, as the mean arrival is for registers.
proc view_insertion { master corner } {
  foreach library $::env([string toupper $corner]_LIBS) {
    set stream [open $library]
    set text [read $stream]
    close $stream
    set start [string first "cell (\"$master\")" $text]
    if { $start < 0 } {
      set start [string first "cell ($master)" $text]
    }
    if { $start < 0 } {
      continue
    }
    set text [string range $text $start end]
    set times {}
    foreach side {min max} {
      set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;[^{}]*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $side]
      if { ![regexp $pattern $text match time] } {
        error "cts: the $corner view of $master has no $side clock tree path"
      }
      lappend times $time
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  }
  error "cts: no $corner view of $master in $::env([string toupper $corner]_LIBS)"
}

# Mean clk arrival at a pin and corner, in ns
proc pin_arrival { pin_name corner } {
  sta::worst_slack_cmd max
  set vertex [lindex [[lindex [get_pins $pin_name] 0] vertices] 0]
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock key_corner edge
      if { $clock eq "clk" && $key_corner eq $corner } {
        lappend times $time
      }
    }
  }
  if { [llength $times] != 2 } {
    error "cts: no clk arrival at $pin_name at the $corner corner"
  }
  return [expr {1e9 * ([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Measure each partition's clock against the PHY's
# A partition's beat registers see its clock pin plus its insertion, and
# the PHY launches at its pin plus 0.9 ns of its own. The result is the
# partition's lead over the PHY at each corner, worst first.
foreach inst [concat [list $phy] $partitions] {
  set name [$inst getName]
  if { ![dict exists $clock_pins $name] || [llength [dict get $clock_pins $name]] != 1 } {
    error "cts: $name has no single pin on clk"
  }
}
proc measure_skew { } {
  set phy_name [$::phy getName]
  set phy_master [[$::phy getMaster] getName]
  set rows {}
  foreach corner {slow fast} {
    set phy_time [expr {[pin_arrival [dict get $::clock_pins $phy_name] $corner] + [view_insertion $phy_master $corner]}]
    foreach inst $::partitions {
      set name [$inst getName]
      set pin_time [pin_arrival [dict get $::clock_pins $name] $corner]
      set insertion [view_insertion [[$inst getMaster] getName] $corner]
      lappend rows [list $corner $name $phy_time $pin_time $insertion [expr {$pin_time + $insertion - $phy_time}]]
    }
  }
  return $rows
}
proc worst_skew { rows } {
  set worst 0.0
  foreach row $rows {
    set worst [expr {max($worst, abs([lindex $row 5]))}]
  }
  return $worst
}

# Balance the PHY against the partitions with delay cells
# The cells' output nets are marked as clock nets, so that the global route
# stage puts no diode on them. With a delay cell ahead of the PHY's clock
# pin, whose net was not so marked, global routing on channel-route-5's views
# read -11.08 ns of setup and -5.74 ns of hold; that diode is the suspected
# cause, not yet confirmed by a run.
# Each round tries one cell of each kind in BALANCE_CELLS ahead of each
# block's clock pin, the PHY's and every partition's, and keeps the one that
# lowers the worst skew over both corners the most. A single cell for all
# partitions at once, or for the PHY alone, can not close a spread between
# the partitions themselves: in top-route-3 u_channel2 trailed the PHY by
# 0.683 ns at the fast corner while u_channel3 led it by 0.566 ns at the
# slow corner.
proc try_balance_cell { pin cell name } {
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}net
  estimate_parasitics -placement
  set worst [worst_skew [measure_skew]]
  set inst [get_cells -quiet ${name}*]
  if { [llength $inst] != 1 } {
    error "cts: balance cell $name not found"
  }
  remove_buffers $inst
  estimate_parasitics -placement
  return $worst
}
set balance_cells 0
set rows [measure_skew]
while { [worst_skew $rows] > $::env(MACRO_SKEW_LIMIT) / 2.0 && $balance_cells < $::env(BALANCE_MAX_CELLS) } {
  set before [worst_skew $rows]
  set best {}
  foreach inst [concat [list $phy] $partitions] {
    set pin [dict get $clock_pins [$inst getName]]
    foreach cell $::env(BALANCE_CELLS) {
      set worst [try_balance_cell $pin $cell clock_balance_trial_]
      if { $best eq {} || $worst < [lindex $best 0] } {
        set best [list $worst $pin $cell [$inst getName]]
      }
    }
  }
  if { [lindex $best 0] >= $before } {
    puts [format "cts: no delay cell lowers the worst macro skew of %.3f ns" $before]
    break
  }
  lassign $best worst pin cell target
  set name "clock_balance_${balance_cells}_"
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}net
  foreach net [$block getNets] {
    if { [string match "${name}net*" [$net getName]] } {
      $net setSigType CLOCK
    }
  }
  incr balance_cells
  estimate_parasitics -placement
  set rows [measure_skew]
  puts [format "cts: %s ahead of %s, worst macro skew %.3f ns (was %.3f)" $cell $target [worst_skew $rows] $before]
}
legalize_added $placed_cells

# Repair setup, then hold
# Hold goes last so that setup repair can not undo it. The SRAM inputs need
# hold buffers at the slow corner, which the fast corner alone would not
# show.
estimate_parasitics -placement
set regions [release_regions]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
  -max_passes $::env(SETUP_PASSES) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
legalize
restore_regions $regions
check_placement -verbose
check_macros
global_connect
check_supplies

# Report the repaired tree
estimate_parasitics -placement
report_corners "clock tree" $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
report_clock_skew -setup
report_clock_skew -hold

# Report the PHY against the partitions at both corners
set rows [measure_skew]
set stream [open $skew_report w]
set header [format "%-6s %-12s %10s %10s %10s %10s" corner partition "PHY+ins" pin insertion skew]
puts $header
puts $stream $header
foreach row $rows {
  set line [format "%-6s %-12s %10.3f %10.3f %10.3f %10.3f" {*}$row]
  puts $line
  puts $stream $line
}
set worst [worst_skew $rows]
set verdict [expr {$worst <= $::env(MACRO_SKEW_LIMIT) ? "met" : "MISSED"}]
set line [format "cts: PHY to partition clock skew %.3f ns against a limit of %.3f ns, %s, with %d balance cells" \
  $worst $::env(MACRO_SKEW_LIMIT) $verdict $balance_cells]
puts $line
puts $stream $line
close $stream
report_design_area

write_db $stage_dir/4_cts.odb
write_sdc -no_timestamp $stage_dir/4_cts.sdc
