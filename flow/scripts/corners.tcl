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
