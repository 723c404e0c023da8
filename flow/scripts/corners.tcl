# Slack by corner

# Report setup and hold at each corner, also into the report file
proc report_corners { label report } {
  set stream [open $report a]
  foreach corner {slow fast} {
    set line [format "%-14s %-4s setup WNS %7.3f TNS %9.2f   hold WNS %7.3f TNS %9.2f" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts $line
    puts $stream $line
  }
  close $stream
}

# Load a stage's database with the slow and the fast corner
# Each corner reads its own Liberty (SLOW_LIBS, FAST_LIBS), and the
# platform's wire estimates are read after the database. With scaled, each
# corner's estimates take sign-off's capacitance factor, as the extraction
# does.
proc load_corners { database scaled } {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { $scaled } {
    scale_estimate_rc $::env(PLATFORM_DIR)/setRC.tcl {slow slow fast fast}
  }
}
