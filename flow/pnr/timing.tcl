# Setup at the slow corner from placement parasitics

proc setup_parasitics {} {
  global platform
  source $platform/setRC.tcl

  # Clock nets are estimated on M5, where the tree will be routed, not at the kit's average
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Worst paths as start, end and slack, in the log and in a file beside the database
proc report_worst_paths {stage count} {
  set file [open $::env(BUILD)/${stage}_paths.txt w]
  puts $file [format "%-10s %-60s %s" slack_ps startpoint endpoint]
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [$path_end pin]]
    lappend rows [list [sta::time_sta_ui [$path_end slack]] $start $end]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    puts $file [format "%-10.1f %-60s %s" {*}$row]
  }
  close $file
  report_worst_slack -max -digits 1
  report_tns -digits 1
  utl::info FLW 30 "worst $count paths in $::env(BUILD)/${stage}_paths.txt"
}
