# Banned cells of the kit update and their replacement by legal cells, shared by the trial and the ECO

# Banned cells: name, rules, family and pin groups
set banned [dict create]
set file [open $::env(BANNED)]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line name rules family
  set groups {}
  foreach group [lrange $line 3 end] {
    lappend groups [split $group ,]
  }
  dict set banned $name [dict create rules [split $rules ,] family $family groups $groups]
}
close $file
if {[dict size $banned] == 0} {
  puts "FAIL banned_instances: no banned cells read from $::env(BANNED)"
  exit 1
}

# Repair must not bring a banned cell back
set banned_lib_cells {}
foreach name [dict keys $banned] {
  lappend banned_lib_cells {*}[get_lib_cells -quiet */$name]
}
set_dont_use $banned_lib_cells

# Base, drive and flavour of a kit cell: INVxp33_ASAP7_75t_SL is INV at 0.33 in SL
proc cell_parts {name} {
  if {![regexp {^(.+?)x([0-9p]+)[A-Za-z]*_ASAP7_75t_([A-Z]+)$} $name -> base drive flavour]} {
    return ""
  }
  set drive [string map {p .} $drive]
  if {[string index $drive 0] eq "."} {
    set drive 0$drive
  }
  return [list $base $drive $flavour]
}

set db [ord::get_db]
set masters [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set parts [cell_parts [$master getName]]
    if {$parts eq ""} continue
    lassign $parts base drive flavour
    dict lappend masters $base,$flavour [list $drive [$master getName]]
  }
}

proc legal {name} {
  if {[dict exists $::banned $name]} {
    return 0
  }
  foreach pattern $::flow_dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Smallest legal drive of a base at or above the given one, else the largest below it
proc pick_master {base flavour drive} {
  if {![dict exists $::masters $base,$flavour]} {
    return ""
  }
  set below ""
  foreach candidate [lsort -real -index 0 [dict get $::masters $base,$flavour]] {
    lassign $candidate size name
    if {![legal $name]} continue
    if {$size >= $drive} {
      return $name
    }
    set below $name
  }
  return $below
}

# Base name of the two-group cell of a family for the given group sizes, largest group first:
# OR2 for {1 1} of AO, AO21 for {2 1}, OA33 for {3 3}
proc two_group_base {family sizes} {
  if {[lsort -unique $sizes] eq "1"} {
    return [dict get {AO OR AOI NOR OA AND OAI NAND} $family][llength $sizes]
  }
  return $family[join $sizes ""]
}

proc master_inputs {master_name} {
  set groups [dict create]
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    set pin [$mterm getName]
    dict lappend groups [regsub {\d+$} $pin ""] $pin
  }
  set result {}
  foreach letter [lsort [dict keys $groups]] {
    lappend result [lsort [dict get $groups $letter]]
  }
  return $result
}

proc master_output {master_name} {
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "$master_name has no output"
}

proc liberty_function {master_name} {
  set port [lindex [get_lib_pins */$master_name/[master_output $master_name]] 0]
  return [$port function]
}

proc evaluate {function values} {
  set expression [string map {* " && " + " || " & " && " | " || "} $function]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$value(\1)} expression
  array set value $values
  return [expr $expression]
}

# Two new cells against the old one over every input value, once for each pattern
set proven [dict create]
proc prove_split {old first first_pins second second_pins} {
  set key [list $old $first $first_pins $second $second_pins]
  if {[dict exists $::proven $key]} {
    return
  }
  set inputs [concat {*}[dict get $::banned $old groups]]
  set old_function [liberty_function $old]
  set first_function [liberty_function $first]
  set second_function [liberty_function $second]
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    set values {}
    foreach pin $inputs bit [lrange [split [format %09b $row] ""] end-[expr {[llength $inputs] - 1}] end] {
      lappend values $pin $bit
    }
    set old_inputs [dict create {*}$values]
    set first_values {}
    foreach {new_pin old_pin} $first_pins {
      lappend first_values $new_pin [dict get $old_inputs $old_pin]
    }
    set middle [evaluate $first_function $first_values]
    set second_values {}
    foreach {new_pin old_pin} $second_pins {
      lappend second_values $new_pin [expr {$old_pin eq "" ? $middle : [dict get $old_inputs $old_pin]}]
    }
    if {[evaluate $second_function $second_values] != [evaluate $old_function $values]} {
      puts "FAIL banned_instances: $first and $second do not make $old ($values)"
      exit 1
    }
  }
  dict set ::proven $key 1
}

# Instance to cell, net by net: old input pins by the new cells' pins, in group order
proc map_groups {master_groups old_groups} {
  set pins {}
  foreach master_group $master_groups old_group $old_groups {
    foreach new_pin $master_group old_pin $old_group {
      lappend pins $new_pin $old_pin
    }
  }
  return $pins
}

# Groups of a banned instance from the latest input to the earliest, taken before any edit
# because every query after an edit times the design again
proc rank_groups {inst} {
  set ranked {}
  foreach group [dict get $::banned [[$inst getMaster] getName] groups] {
    set worst 1e30
    foreach pin $group {
      set slack [get_property -quiet [get_pins -quiet [$inst getName]/$pin] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    lappend ranked [list $worst $group]
  }
  return [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]
}

# A three-group cell as two levels of legal cells. The group with the latest input goes on the
# second level, so that the critical path passes one cell only. The first level is the
# non-inverting two-group cell of the other groups, and the second one is the family's
# cell of the remaining group and one more input.
proc split_cell {inst} {
  set old [[$inst getMaster] getName]
  set entry [dict get $::banned $old]
  set family [dict get $entry family]
  set groups [dict get $entry groups]
  lassign [cell_parts $old] base drive flavour

  set first_family [string range $family 0 1]
  set choice {}
  foreach late [dict get $::late_groups [$inst getName]] {
    set early [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
      [lsearch -all -inline -exact -not $groups $late]]
    set early_sizes [lmap group $early {llength $group}]
    set first [pick_master [two_group_base $first_family $early_sizes] $flavour 0]
    set second [pick_master [two_group_base $family [list [llength $late] 1]] $flavour $drive]
    if {$first ne "" && $second ne ""} {
      set choice [list $late $early $first $second]
      break
    }
  }
  if {$choice eq ""} {
    return 0
  }
  lassign $choice late early first second

  set first_pins [map_groups [master_inputs $first] $early]
  set second_groups [master_inputs $second]
  set second_pins [map_groups [lrange $second_groups 0 0] [list $late]]
  lappend second_pins [lindex $second_groups 1 0] ""
  prove_split $old $first $first_pins $second $second_pins

  # Old connections and place, then the new cells in its place. The second level takes the old
  # cell's name, place and output net, so that the frozen comparison sees the start cell resized
  # in place and not removed.
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set output_net [dict get $nets [master_output $old]]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set middle [odb::dbNet_create $::block ${name}_first_level]
  set first_inst [odb::dbInst_create $::block [$::db findMaster $first] ${name}_first_level]
  set second_inst [odb::dbInst_create $::block [$::db findMaster $second] $name]
  foreach new_inst [list $first_inst $second_inst] {
    $new_inst setOrient $orient
    $new_inst setLocation $x $y
    $new_inst setPlacementStatus PLACED
  }
  foreach {new_pin old_pin} $first_pins {
    if {[dict exists $nets $old_pin]} {
      [$first_inst findITerm $new_pin] connect [dict get $nets $old_pin]
    }
  }
  [$first_inst findITerm [master_output $first]] connect $middle
  foreach {new_pin old_pin} $second_pins {
    if {$old_pin eq ""} {
      [$second_inst findITerm $new_pin] connect $middle
    } elseif {[dict exists $nets $old_pin]} {
      [$second_inst findITerm $new_pin] connect [dict get $nets $old_pin]
    }
  }
  [$second_inst findITerm [master_output $second]] connect $output_net
  dict incr ::split_by_pair "$old -> $first + $second"
  return 1
}

# An SLVT xp33 cell becomes a larger SLVT drive of the same function, else the same drive in
# LVT or RVT
proc swap_cell {inst} {
  set old [[$inst getMaster] getName]
  lassign [cell_parts $old] base drive flavour
  set candidates {}
  foreach candidate [lsort -real -index 0 [dict get $::masters $base,$flavour]] {
    lassign $candidate size name
    if {$size > $drive && [legal $name]} {
      lappend candidates $name
    }
  }
  foreach other {L R} {
    set name [string map [list _ASAP7_75t_$flavour _ASAP7_75t_$other] $old]
    if {![dict exists $::banned $name] && [$::db findMaster $name] ne "NULL"} {
      lappend candidates $name
    }
  }
  set old_cell [lindex [get_lib_cells */$old] 0]
  foreach name $candidates {
    set new_cell [lindex [get_lib_cells */$name] 0]
    if {$new_cell ne "" && [sta::equiv_cells $old_cell $new_cell]} {
      replace_cell [get_cells [$inst getName]] $new_cell
      dict incr ::swap_by_pair "$old -> $name"
      return 1
    }
  }
  return 0
}

proc banned_instances {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::banned $master]} {
      dict lappend found $master $inst
    }
  }
  return $found
}

proc check_banned {stage} {
  set left [banned_instances]
  if {[dict size $left] > 0} {
    set count 0
    set detail {}
    dict for {master insts} $left {
      incr count [llength $insts]
      lappend detail "$master [llength $insts]"
    }
    puts "FAIL banned_instances: $count remain after $stage ([join $detail {, }])"
    exit 1
  }
}
