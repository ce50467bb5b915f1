source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source $macro_list
set_thread_count $threads
set reports $build/grt
file mkdir $reports

read_db $build/grt_clock.odb
set block [ord::get_db_block]
read_views {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
set_dont_use [concat $dont_use sg13g2_buf_1]
set_routing_layers -signal $signal_layers
set_max_fanout 8 [current_design]

# Metal2 carries the cell pins and Metal3 most short horizontal wires, so they are derated most;
# the detailed router then finishes in about half the time of a flat derating
dict for {layers adjustment} $route_adjustments { set_global_routing_layer_adjustment $layers $adjustment }

# a route with overflow stops the stage here
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_summary $reports/routed.rpt {slow fast}

# repair at global-route parasitics: electrical rules and setup
hold_clock_nets
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# the scan hops' delay cells are added inside an incremental route, which the hold repair
# otherwise meets with unrouted nets and crashes on (signal 11 in GlobalRouter::addDirtyNet)
global_route -start_incremental
repair_scan_hold scan_hold_grt 0.03 ""
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_scan.rpt

estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.03
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# antenna diodes where the router's first layers would break the ratio, clock nets included
foreach net [$block getNets] { $net setDoNotTouch 0 }
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10

# last repair with the hold cells and diodes in place; the margins cover the extracted
# wires, which load the long nets more than this estimate does
hold_clock_nets
estimate_parasitics -global_routing
# repair_design skips nets held constant by case analysis, so the scan-enable tree is repaired with it free
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# setup repair splits loads up to a fanout of 32
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_final.rpt

# the placement estimate at the clock tree misses long leaf wires, so clock pins are measured again here,
# against a smaller margin, since these wires are routed
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach pass {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_clock_net_slew 0.130 clock_slew_grt_$pass ""
  global_route -end_incremental -congestion_report_file $reports/congestion_clock_$pass.rpt
}

# where the level balances clk_ring on the global route, both trees are balanced again after these
# repairs, which put up to six buffers in series on one branch of clk_ring (trial X6)
if {$clock_ring_follows ne ""} {
  pad_early_branches clk_core 0.45 grt_pad -global_routing
  pad_early_branches clk_ring 0.45 grt_ring_pad -global_routing
  puts [arrival_summary clk_core]
  puts [arrival_summary clk_ring]
}

foreach net [$block getNets] { $net setDoNotTouch 0 }
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10

utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $log]} { error "check_placement found illegal cells" }
check_antennas -report_file $reports/antennas.rpt

estimate_parasitics -global_routing
report_summary $reports/summary.rpt {slow fast}
report_area $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

report_clock_nets $reports/clock_nets.rpt

# shift mode last, as at the clock tree: the functional exceptions between the clocks and from
# the resets come off before shift.sdc is read. The delay cells go on the endpoints' own short
# nets, so the antenna state of the route stays as checked above.
foreach {from to} {clk_core clk_ring clk_ring clk_core} {
  unset_path_exceptions -setup -from [get_clocks $from] -to [get_clocks $to]
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}
unset_path_exceptions -setup -from [get_ports {rst_core_n rst_ring_n}]
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ring_n}]
read_constraints constraints/shift.sdc 0
estimate_parasitics -global_routing
report_summary $reports/shift.rpt {slow fast}
global_route -start_incremental
repair_endpoint_hold shift_hold_grt 0.03 ""
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_shift.rpt
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $log]} { error "check_placement found illegal cells after the shift hold cells" }
estimate_parasitics -global_routing
report_summary $reports/shift_repaired.rpt {slow fast}

write_db $build/grt.odb
write_picture $reports/picture.txt [congestion_boxes $reports/congestion.rpt]
