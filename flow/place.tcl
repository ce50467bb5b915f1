source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $macro_list
set_thread_count $threads
set reports $build/place
file mkdir $reports

read_db $build/stitch.odb
set block [ord::get_db_block]
read_liberty $cell_lib(slow)
foreach lib $macro_libs(slow) { read_liberty $lib }
read_constraints $sdc_func
# scan_en free while its net is buffered, as in global placement
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
set_dont_use [concat $dont_use sg13g2_buf_1]
set_routing_layers -signal $signal_layers

# electrical repair, legal placement, setup repair on the legal placement
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# setup repair in the functional mode, scan_en at 0 again
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
# with no negative slack, this repair_timing still finds thousands of violating endpoints and never ends
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -repair_tns 100
}
detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $log]} { error "check_placement found illegal cells" }

write_db $build/place.odb
write_def $build/place.def

# outlines for the layout picture
set stream [open $reports/picture.txt w]
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq $top_supply_layer} {
      puts $stream "strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $stream "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $stream "[expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream

# timing at the slow corner in the functional mode, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/hold.rpt
report_tns -digits 3 > $reports/summary.rpt
report_wns -digits 3 >> $reports/summary.rpt
report_worst_slack -max -digits 3 >> $reports/summary.rpt
report_worst_slack -min -digits 3 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# failing endpoints gathered by the registers at both ends of their worst path
proc register_group {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(.*)/[^/]+$} $name -> instance]} { set name $instance }
  regsub {(\[\d+\])*_reg$} $name "" name
  return $name
}
set groups {}
foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set key [list [register_group [[[$end path] start_path] pin]] [register_group [$end pin]]]
  set slack [expr {[$end slack] * 1e9}]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}
set rows {}
dict for {key figures} $groups { lappend rows [concat $key $figures] }
set stream [open $reports/failing.rpt w]
puts $stream [format "%-44s %-44s %9s %10s" start end endpoints "worst (ns)"]
foreach row [lsort -real -index 3 $rows] {
  lassign $row start end count worst
  puts $stream [format "%-44s %-44s %9d %10.3f" $start $end $count $worst]
}
close $stream

# region densities
set stream [open $reports/regions.rpt w]
puts $stream [format "%-14s %12s %12s %8s %8s" region "rows (um2)" "cells (um2)" cells density]
dict for {name figures} [region_densities $bank_master] {
  lassign $figures rows area count
  puts $stream [format "%-14s %12.0f %12.0f %8d %7.1f%%" $name $rows $area $count [expr {$rows > 0 ? 100.0 * $area / $rows : 0}]]
}
close $stream

# congestion estimate from two rounds of global routing; the route itself comes with the routing stage
dict for {layers adjustment} $route_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
utl::redirectFileBegin $reports/congestion.rpt
global_route -allow_congestion -congestion_iterations 2 -verbose
utl::redirectFileEnd

foreach file {summary.rpt regions.rpt} {
  puts [read [set stream [open $reports/$file]]][close $stream]
}
