# Extraction and slack for the two timing corners of a routed database

# The kit's extraction rules have one corner, so both timing corners read the same file
proc extract_both_corners {file} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  read_spef -corner slow $file
  read_spef -corner fast $file
}

# Setup and hold at each corner, one log line a corner
proc report_corner_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    utl::info FLW 70 [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
      $stage $corner $setup $tns $hold]
  }
}

# Endpoints with negative setup or hold slack at either corner
proc report_violating_endpoints {stage} {
  set setup 0
  set hold 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 0} {
      incr setup
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < 0} {
      incr hold
    }
  }
  utl::info FLW 71 "$stage: $setup endpoints below 0 in setup, $hold in hold"
}
