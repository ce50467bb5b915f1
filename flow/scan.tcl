source [file join [file dirname [info script]] config.tcl]
source $macro_list
set_thread_count $threads
set reports $build/scan
file mkdir $reports

# views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $cell_lib(slow)
foreach lib $macro_libs(slow) { read_liberty $lib }
read_verilog $build/synth.v
link_design $design
set_dont_use $dont_use

# scan flops in place of plain ones; chains are stitched after global placement
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
report_dft_config
scan_replace

# every scan enable on the port now; scan inputs are left open until the chains are stitched
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $enable
}

# enable gates behind a gate of the RTL's own
# a second gate in series put 0.5 ns more into its registers' clock paths (trial A1), so such a gate
# takes the first gate's clock and the AND of both enables instead. Both latches are open while the
# clock is low and both take scan_en, so the gated clock is the same.
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set merged 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match enable_gate_* [$inst getName]]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set outer [$driver getInst]
  set both [odb::dbInst_create $block $and_master [$inst getName]_enable]
  set enable_net [odb::dbNet_create $block [$inst getName]_enable_net]
  [$both findITerm A] connect [[$outer findITerm GATE] getNet]
  [$both findITerm B] connect [[$inst findITerm GATE] getNet]
  [$both findITerm X] connect $enable_net
  foreach {pin net} [list GATE $enable_net CLK [[$outer findITerm CLK] getNet]] {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
  }
  incr merged
}
puts "enable gates moved from behind another gate: $merged"

# report
set plain 0
set scan 0
set area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set area [expr {$area + $size}]
  if {[string match sg13g2_sdf* $name]} { incr scan } elseif {[string match sg13g2_df* $name]} { incr plain }
}
set stream [open $reports/scan.rpt w]
puts $stream [format "%-36s %12d" "scan flops" $scan]
puts $stream [format "%-36s %12d" "flops left without scan" $plain]
puts $stream [format "%-36s %12.1f" "standard-cell area (um2)" $area]
puts $stream [format "%-36s %12.1f" "macro area (um2)" $macro_area]
close $stream
puts [read [set stream [open $reports/scan.rpt]]][close $stream]
if {$plain} { error "scan: $plain flops have no scan equivalent" }

write_verilog $build/scan.v
write_db $build/scan.odb
