yosys -import
source [file join [file dirname [info script]] config.tcl]
source $macro_list
set reports $build/synth
file mkdir $reports

# cells and macros as black boxes
read_liberty -lib -overwrite $cell_lib(slow)
foreach lib $macro_libs(slow) { read_liberty -lib -overwrite $lib }

# design
set sources $::env(RTL_FILES)
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$sources
hierarchy -check -top $design

# generic synthesis
synth -flatten -top $design
opt -purge

# stable register names for the equivalence check
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}

# clock gates for registers that share a load enable
# clockgate leaves the new gates' scan enable open, so each gets scan_en there, as the RTL's own gates
# do. From two registers up a gate takes less area than their enable multiplexers, and three leaves
# room for its own clock power.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 3
set index 0
yosys cd $design
foreach gate [regexp -all -inline {\S+} [tee -q -s result.string select -list t:sg13g2_slgcp_1]] {
  regsub {^[^/]+/} $gate {} gate
  if {![string match {$*} $gate]} continue
  yosys connect -port $gate SCE scan_en
  yosys rename $gate enable_gate_[incr index]
}
yosys cd ..
log "clock gates for shared enables: $index"

# registers
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero

# logic mapping for delay with area recovery, no buffering
set constraints $build/synth/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $abc_driver"
puts $stream "set_load [expr {$abc_load_ff / 1000.0}]"
close $stream
abc -script [file join [file dirname [info script]] abc.script] -liberty $cell_lib(slow) {*}$dont_use_args \
  -constr $constraints -D $core_period_ps

splitnets
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# reports
set stat_args [list -liberty $cell_lib(slow)]
foreach lib $macro_libs(slow) { lappend stat_args -liberty $lib }
tee -o $reports/check.rpt check -assert -mapped
tee -o $reports/stat.rpt stat {*}$stat_args
tee -q -o $reports/stat.json stat -json {*}$stat_args

proc count {selection} {
  llength [regexp -all -inline {\S+} [tee -q -s result.string select -list {*}$selection]]
}
set total [count t:*]
set macros [count t:RM_IHPSG13_*]
set registers [count {t:sg13g2_df* t:sg13g2_sdf* t:sg13g2_dl*}]
set buffers [count t:sg13g2_buf_*]
set ties [count {t:sg13g2_tiehi t:sg13g2_tielo}]
set stream [open $reports/cells.rpt w]
puts $stream [format "%-36s %8d" "cells" $total]
puts $stream [format "%-36s %8d" "macros" $macros]
puts $stream [format "%-36s %8d" "registers" $registers]
puts $stream [format "%-36s %8d" "buffers" $buffers]
puts $stream [format "%-36s %8d" "tie cells" $ties]
puts $stream [format "%-36s %8d" "cells without buffers and ties" [expr {$total - $buffers - $ties}]]
close $stream
log [read [set stream [open $reports/cells.rpt]]][close $stream]

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
