# raq_top linked flat with its four slices, or raq_slice alone, with parasitics and one mode's SDC, for
# the flat checks (sta)

# The kit's message list is written for openroad, whose suppress_message is suppress_msg here
proc suppress_message {tool id} {
  suppress_msg $id
}
source flow/pnr/libs.tcl
read_kit_liberty

# Netlists and parasitics; every copy of the slice takes the slice's SPEF. Without a top netlist
# the slice is linked alone, with its own SDC.
set ::level [expr {[info exists ::env(TOP_NETLIST)] ? "raq_top" : "raq_slice"}]
puts "FLAT LINK START"
read_verilog $::env(SLICE_NETLIST)
if {$::level eq "raq_top"} {
  read_verilog $::env(TOP_NETLIST)
}
link_design $::level
puts "FLAT LINK END"
if {$::level eq "raq_top"} {
  set slices [get_cells -quiet u_slice*]
  if {[llength $slices] != 4} {
    puts "FLAT FAIL [llength $slices] slice instances, not 4"
    exit 1
  }
}
puts "FLAT SPEF START"
if {$::level eq "raq_top"} {
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
} else {
  read_spef $::env(SLICE_SPEF)
}
puts "FLAT SPEF END"

# Drivers left without parasitics, with the count of their loads; a net without loads needs none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section [string map {" " _} $kind]
    puts "FLAT annotation $section $count"
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {[llength $driver] > 0} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    puts "FLAT unannotated $section $name $loads"
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    puts "FLAT unannotated_load $name"
  }
}

# An object query of the SDC that finds nothing is recorded with its arguments. The queries are
# wrapped in the namespace that read_sdc evaluates in, and the global names point at the wrappers.
# OpenSTA reads the calling line as a list when it warns, so the wrappers use no {*}.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks} {
  rename ::sta::$query ::sta::${query}_unwatched
  proc ::sta::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [linsert $args 0 ::sta::QUERY_unwatched]]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
  catch {rename ::$query {}}
  interp alias {} ::$query {} ::sta::$query
}

# Slew limits as the SDC sets them, for the clock slew check
set ::max_transitions {}
rename ::sta::set_max_transition ::sta::set_max_transition_unwatched
proc ::sta::set_max_transition {args} {
  lappend ::max_transitions $args
  uplevel 1 [linsert $args 0 ::sta::set_max_transition_unwatched]
}
catch {rename ::set_max_transition {}}
interp alias {} ::set_max_transition {} ::sta::set_max_transition

set ::clock_tree_built 1
puts "FLAT SDC START"
read_sdc constraints/$::level.$::env(MODE).sdc
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
puts "FLAT SDC END"

# In shift the gates are open, but OpenSTA passes no clock edge through a gate whose test pin is
# held at 1, which leaves every register behind it untimed. The test pins are set to unknown, so
# the clock passes as it does in silicon; their enables then keep a gating check.
set ::test_pins {}
if {$::env(MODE) eq "shift"} {
  suppress_msg 1521
  set pins [get_pins -filter "name == SE" -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *]]
  set_logic_dc $pins
  foreach pin $pins {
    dict set ::test_pins [get_full_name $pin] 1
  }
}
foreach entry $::unmatched {
  puts "FLAT UNMATCHED $entry"
}
