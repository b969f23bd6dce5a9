# Global placement, scan stitching and the first timing estimate

source flow/pnr/libs.tcl
source flow/pnr/trace.tcl
source flow/pnr/timing.tcl
source flow/pnr/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/scan.odb
read_kit_liberty

# Constraints: a name that matches nothing stops the flow
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
set misses [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_log]
if {$misses > 0} {
  utl::error FLW 40 "$misses names in $::env(SDC) match nothing"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
setup_parasitics
set_repair_dont_use

global_placement -density $place_density -timing_driven -routability_driven

source flow/pnr/scan_stitch.tcl

# Port buffers, once the scan ports have loads
buffer_ports {*}$port_buffers

# An output port whose net also reaches logic inside (a scan chain's last register, a port
# register that the level reads back) gets a buffer of its own, so that the port's wire and load
# stay off the inner paths. On the fifth slice six scan outputs met logic with no buffer between.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} continue
  set name [$bterm getName]
  insert_buffer -buffer_cell $output_port_buffer -load_pins [get_ports $name] \
    -buffer_name outbuf_[string map {[ _ ] _} $name]
  utl::info FLW 125 "output $name shares its net with $loads loads inside: a buffer of its own"
}
global_connect

# Unconstrained endpoints stop the flow
setup_parasitics
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock
set setup_log [utl::teeStringEnd]
if {[string trim $setup_log] ne ""} {
  utl::error FLW 41 "timing setup is incomplete"
}

report_worst_paths global_place 10
write_db $::env(BUILD)/global_place.odb
