source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source $macro_list
set_thread_count $threads
set reports $build/grt_clock
file mkdir $reports

read_db $build/cts.odb
set block [ord::get_db_block]
read_views {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
set_dont_use [concat $dont_use sg13g2_buf_1]
set_routing_layers -signal $signal_layers
dict for {layers adjustment} $route_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
foreach net [$block getNets] { $net setDoNotTouch 0 }
puts [arrival_summary clk_core]

# the clock network is finished on the global route, whose estimate reads the registers' arrival
# about 0.05 ns later than the routed block's extraction (run R7: mean 2.226 against 2.180 ns) and
# its clock slews within 0.01 ns on average, where the placement estimate was 0 to 0.14 ns off by
# branch (runs R7 and T1). The data repairs of the next stage then time the tree that stays, on a
# route of their own, since repair_design stopped with EST-0104 (inconsistent parasitics) after
# these edits in one session (trials T4 and T6).
foreach pass {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_clock_net_slew 0.130 clock_slew_route_$pass ""
  global_route -end_incremental -congestion_report_file $reports/congestion_slew_$pass.rpt
}
estimate_parasitics -global_routing
puts [arrival_summary clk_core]

# the clock-tree stage's delays come out of branches that this estimate finds late, then early
# branches are delayed to within 0.45 ns of the latest (late arrivals), which leaves the extraction
# under the 0.60 ns budget with the spread of this estimate against it
puts "clock unpadding: [unpad_late_branches clk_core 0.45 clock_pad -global_routing] buffers out"
puts [arrival_summary clk_core]
pad_early_branches clk_core 0.45 route_pad -global_routing
puts [arrival_summary clk_core]

# release 2.1's mean register arrival of clk_core, 2.122 ns, plus the 0.046 ns by which the global
# route read later than the extraction in run R7; a root buffer moves the mean by about 0.09 ns, so
# the result can lie half of that from the target (trial T9: 2.198 ns here, 2.173 ns routed)
balance_clock_root clk_core 2.168 sg13g2_buf_16 slow route_core_delay -global_routing
puts "clock trim: [trim_mean clk_core 0.45 2.178 -global_routing] delays out"
estimate_parasitics -global_routing
puts [arrival_summary clk_core]

# where no earlier release sets clk_ring's arrival, it is balanced on this estimate as clk_core is and
# brought up to the mean of the clock that it follows; its tree spread from 0.35 to 0.62 ns between the
# tree stage and this route (trial X3)
if {$clock_ring_follows ne ""} {
  puts "clock unpadding: [unpad_late_branches clk_ring 0.45 ring_pad -global_routing] buffers out"
  pad_early_branches clk_ring 0.45 route_ring_pad -global_routing
  balance_clock_root clk_ring $clock_ring_follows sg13g2_buf_16 slow route_ring_delay -global_routing
}
puts [arrival_summary clk_ring]

# the SRAM clocks were hung on the tree at the clock-tree stage; the balancing here can leave one
# early against its read registers (trial T9: bank 3 at -0.351 ns on the routed block)
puts "sram clocks: [delay_early_sram_clocks route_sram_delay -global_routing] delay buffers in series"
report_sram_clocks $reports/sram_clocks.rpt {slow fast}
report_clock_nets $reports/clock_nets.rpt

write_db $build/grt_clock.odb
