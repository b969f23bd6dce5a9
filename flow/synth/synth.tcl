# Yosys synthesis of one level (raq_slice or raq_top) at the slow corner
yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow-corner libraries
# LVT is named first, so flops and ties are LVT. ABC picks among all three.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set flop_lib [lindex $cell_libs 0]

set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_128x64 fakeram_256x64 fakeram7_64x256} {
  lappend macro_libs $lib_dir/$macro.lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# Cells kept out of mapping
# The platform's usual list, plus DFFHQx4, which has no scan twin, and the
# larger DFFHQN sizes, so that the scan step finds DFFHQNx1 everywhere.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*} {
  lappend dont_use -dont_use $pattern
}

# Read and elaborate
# Kit cells and macros are already loaded as black boxes, so the behavioural
# memory models are never read. The top reads the slice RTL for its ports only.
set blackboxes {}
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  lappend blackboxes --blackboxed-module $module
}
read_slang --threads $::env(SYNTH_THREADS) --top $top --ignore-assertions {*}$blackboxes {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Generic synthesis, flattened within the level
# No FSM recoding and no registers merged into memory read ports: registers keep the RTL's
# encoding and names, which the sign-off RTL comparison pairs by name. Merged into the read
# ports of u_drain.job_q_count and u_drain.fifo_entry, twelve of them became unnamed address
# registers, and the comparison paired neither them nor the link state registers behind them.
synth -top $top -flatten -noabc -nofsm -nordff -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Clock gates for wide enabled registers
# SE is tied low here and joined to scan_en when scan is inserted.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_GATE_MIN_BITS)

# Register names follow the RTL, so that equivalence matches them directly
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
dfflibmap -liberty $flop_lib {*}$dont_use
opt -purge

# Logic mapping
# The adder map stays empty and ABC maps for delay with its gate-level script.
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constr "set_load 3.9"
close $constr
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$abc_libs {*}$dont_use -constr $out/abc.constr

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -mapped -assert

# Reports
set stat_libs {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/synth.stat.txt stat {*}$stat_libs

proc count {selection} {
  regexp {^(\d+)} [tee -q -s result.string select -count {*}$selection] -> number
  return $number
}
set cells [count t:*_ASAP7_75t_*]
set slvt [count t:*_ASAP7_75t_SL]
set summary [open $out/synth.cells.txt w]
puts $summary "$top synthesis at the slow corner"
puts $summary [format "  %-18s %6d" cells $cells]
puts $summary [format "  %-18s %6d" flops [count {t:DFF*_ASAP7_75t_*}]]
puts $summary [format "  %-18s %6d" "clock gates" [count t:ICG*]]
puts $summary [format "  %-18s %6d" "buffers and ties" [count {t:BUF*_ASAP7_75t_* t:TIE*_ASAP7_75t_*}]]
puts $summary [format "  %-18s %6d" LVT [count t:*_ASAP7_75t_L]]
puts $summary [format "  %-18s %6d" RVT [count t:*_ASAP7_75t_R]]
puts $summary [format "  %-18s %6d (%.1f%%)" SLVT $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "  %-18s %6d" "macros and blocks" [count {t:fakeram* t:raq_slice}]]
close $summary

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
