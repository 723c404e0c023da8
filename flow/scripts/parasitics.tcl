# Extracted parasitics at each corner, as sign-off reads them
#
# The kit's extraction rules have one process corner. Sign-off scales every
# capacitance of that one extraction by corner: by 1.12 at the slow corner
# (maximum RC), 0.88 at the fast corner (minimum RC) and 1.0 at typical,
# through the *C_UNIT line of its SPEF files; resistances are not scaled.
# The flow and the project's own timing scripts read their extractions the
# same way, so that repair and reports see the wires that sign-off times.
# Read at nominal, the partition's worst path of channel-route-3 read +0.057
# ns in the flow and -0.031 ns in sign-off.

set ::corner_cap_factors {slow 1.12 typ 1.0 fast 0.88}

# The capacitance factor of a corner
proc corner_cap_factor { corner } {
  if { ![dict exists $::corner_cap_factors $corner] } {
    error "parasitics: no capacitance factor for corner $corner"
  }
  return [dict get $::corner_cap_factors $corner]
}

# Write a copy of a nominal SPEF for one corner and return its path
# The copy goes into dir, named after the SPEF and the corner. The SPEF must
# give its capacitance unit as exactly 1 PF, as the extraction writes it;
# anything else stops the script rather than scale a scaled file twice.
proc corner_spef { spef corner dir } {
  set factor [corner_cap_factor $corner]
  set stream [open $spef]
  set text [read $stream]
  close $stream
  set lines [regexp -all -line -inline {^\*C_UNIT.*$} $text]
  if { [llength $lines] != 1 || ![regexp {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} [lindex $lines 0]] } {
    error "parasitics: $spef gives no single nominal capacitance unit of 1 PF ([join $lines {; }])"
  }
  regsub -line {^\*C_UNIT.*$} $text "*C_UNIT $factor PF" text
  file mkdir $dir
  set copy [file join $dir "[file rootname [file tail $spef]]_$corner.spef"]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

# Read a nominal SPEF at each loaded corner, scaled as sign-off scales it
proc read_corner_spefs { spef corners dir } {
  foreach corner $corners {
    set copy [corner_spef $spef $corner $dir]
    puts "parasitics: $corner corner from $copy, capacitance x [corner_cap_factor $corner]"
    read_spef -corner $corner $copy
  }
}

# Give the placement and global-route estimates sign-off's corners too
# The platform's setRC.tcl sets one wire and layer RC for every corner,
# correlated with the nominal extraction. Each of its capacitances is set
# again, scaled by the corner's factor, for each pair of a loaded corner and
# the corner whose factor it takes. An empty loaded corner stands for a
# session with a single, unnamed corner. A line of the file that sets a
# capacitance and can not be read stops the script.
proc scale_estimate_rc { setrc pairs } {
  set stream [open $setrc]
  set lines [split [read $stream] "\n"]
  close $stream
  set scaled 0
  foreach line $lines {
    set line [string trim $line]
    if { ![regexp {^(set_layer_rc|set_wire_rc)\s} $line] || ![string match "*-capacitance*" $line] } {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set at [lsearch -exact $words -capacitance]
    set value [lindex $words [expr {$at + 1}]]
    if { ![string is double -strict $value] } {
      error "parasitics: can not read the capacitance in '$line'"
    }
    foreach {loaded corner} $pairs {
      set command [lreplace $words [expr {$at + 1}] [expr {$at + 1}] \
        [expr {$value * [corner_cap_factor $corner]}]]
      if { $loaded ne "" } {
        lappend command -corner $loaded
      }
      {*}$command
    }
    incr scaled
  }
  if { $scaled == 0 } {
    error "parasitics: no capacitance found in $setrc"
  }
  puts "parasitics: $scaled wire and layer capacitances of [file tail $setrc] set again per corner ([join $pairs { }])"
}
