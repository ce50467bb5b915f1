source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source $macro_list
set_thread_count $threads
set reports $build/cts
file mkdir $reports

read_db $build/place.odb
set block [ord::get_db_block]
read_views {slow fast}
read_constraints $sdc_func
source $platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
set_dont_use [concat $dont_use sg13g2_buf_1]
set_routing_layers -signal $signal_layers

# the tree builder would put the SRAMs on the clock-gate tree behind delay buffers, far from the arrival
# at their read-data registers, so their clock pins are taken off here and hung on the tree below
set sram_clocks {}
foreach macro [macro_instances] {
  set pin [$macro findITerm A_CLK]
  dict set sram_clocks $macro [$pin getNet]
  $pin disconnect
}

# the placement's repair buffers on the clock nets would leave the sinks behind them without a tree
lassign [clock_network] clock_nets clock_buffers
if {[llength $clock_buffers]} {
  puts "removing [llength $clock_buffers] repair buffers from the clock nets"
  remove_buffers {*}[lmap inst $clock_buffers { $inst getName }]
}
lassign [clock_network] clock_nets clock_buffers
if {[llength $clock_buffers]} { error "[llength $clock_buffers] buffers are still on the clock nets ahead of the tree" }

# clock gates at the centre of their registers, so that each gated tree is local and the gates'
# own tree reaches them at the same depth as the registers' tree
set gate_move 0.0
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  lassign [$inst getLocation] old_x old_y
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set gate_move [expr {$gate_move + abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation $x $y
  incr gates
}
detailed_placement
puts [format "clock gates: %d placed at the centre of their registers, mean move %.0f um" $gates [microns [expr {$gates ? $gate_move / $gates : 0}]]]

# distribution of clk_core
# a buffered H-tree of three levels from the west port to eight taps, repeaters at most 600 um
# apart and a driver for each branch, since one driver for 750 um on both branches left 0.35 ns of
# slew on the H-tree nets at the slow corner (run R6's layout). The trunk, one branch only, keeps
# 750 um, since a second repeater there put 0.1 ns on every register (trial C3);
# the tree builder's own distribution balanced gated against free branches with delay buffers at
# the root and left the write-bus registers 1.6 ns behind the earliest (run R3)
set local_nets [build_clock_distribution clk_core 3 600 750]
detailed_placement

# local trees
set local_buffers 0
set index 0
foreach net [concat $local_nets [gated_nets [list [[$block findBTerm clk_core] getNet]] 1]] {
  incr local_buffers [build_local_tree $net clock_local_$index]
  incr index
}
puts "clock local trees: $index nets, $local_buffers buffers"
detailed_placement

# with region taps, a lockup latch on clk_ring stands beside the flop that launches into it, inside the
# ring's tree: one left beside its clk_core successor in channel B took its branch round row 3 and
# collected six slew-repair buffers in series (trial X6)
if {[info exists clock_tap_sinks]} {
  set ring_root [[$block findBTerm clk_ring] getNet]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set gate [$inst findITerm GATE_N]
    if {$gate eq "NULL"} { set gate [$inst findITerm GATE] }
    if {$gate eq "NULL"} continue
    # the latch's clock, up through clock gates to its port
    set net [$gate getNet]
    while {$net ne "NULL" && $net ne $ring_root && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      set input [$driver findITerm [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {$net ne $ring_root} continue
    set launch [[[$inst findITerm D] getNet] getFirstOutput]
    if {$launch eq "NULL"} continue
    $inst setLocation {*}[[$launch getInst] getLocation]
    incr moved
  }
  detailed_placement
  puts "clock: $moved clk_ring lockup latches beside their launching flops"
}

# clk_ring spans a corner of the core, so the tree builder serves it
set ring_nets [list [[$block findBTerm clk_ring] getNet]]
set ring_nets [concat $ring_nets [gated_nets $ring_nets]]
clock_tree_synthesis -clk_nets [join [lmap net $ring_nets { $net getName }] " "] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 600 -dont_use_dummy_load -apply_ndr none -repair_clock_nets
split_clock_fanout 8 sg13g2_buf_8 clock_split

set bterm [$block findBTerm clk_ring]
set box [$bterm getBBox]
insert_buffer -buffer_cell sg13g2_buf_16 -net [[$bterm getNet] getName] \
  -location [list [expr {[microns [$box xMax]] + 5.0}] [microns [$box yMin]]] \
  -buffer_name clk_ring_port_buffer -net_name clk_ring_port
foreach net [$block getNets] {
  if {[string match clk_ring_port* [$net getName]]} { $net setSigType CLOCK }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [arrival_summary clk_core]
# the SDC holds every clock pin to 0.15 ns. The platform's clock wire resistance, about six times the
# extracted 0.44 ohm/um, stands for the vias of short leaf nets but made the slew repair buffer long
# runs again and again (trial A3), so the repair judges clock wires at Metal4's figures.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
# 0.13 ns, the global-route stage's figure, so that a clock gate over it gets its buffer here, ahead of
# the balancing, and not after it (run R7: 184 gates took a buffer at global route, 0.13 ns late)
repair_clock_net_slew 0.130 clock_slew_tree -placement
source $platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement

# balance
# early branches wait behind buffers until every register arrives within 0.40 ns of the latest;
# the global-route stage takes out those that its estimate finds late and balances to 0.45 ns
pad_early_branches clk_core 0.40 clock_pad
estimate_parasitics -placement
puts [arrival_summary clk_core]
# the slew repair's larger drivers left clk_ring's registers 0.65 ns apart (trial A3), and at 0.35 ns
# the views' latest clk_ring path came 0.095 ns after release 2.1's (trial T9)
pad_early_branches clk_ring 0.28 ring_pad
estimate_parasitics -placement
puts [arrival_summary clk_ring]

# each SRAM clock pin gets a buffer from the ungated tree net whose arrival, one buffer later,
# comes nearest the mean arrival at the SRAM's read-data registers
# the search widens to 600 um where no tree net lies within 300 um, as for the derivative's descriptor
# macro, whose neighbours on the northern edge are all behind clock gates
proc nearest_source {root pin target delay} {
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach reach {300 600} {
    set best {}
    foreach net [ungated_clock_nets $root] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] > 8 || [string match sram_clock_* [$net getName]]} continue
      lassign [[$driver getInst] getLocation] x y
      if {[microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] > $reach} continue
      set arrival [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slow]
      # a late SRAM clock comes off the read path, an early one only off the input paths, which have
      # slack, and an early one can be brought up by the delay chain below
      set error [expr {$arrival + $delay - $target}]
      set cost [expr {$error > 0 ? 4 * $error : -$error}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival] }
    }
    if {$best ne ""} { return [lrange $best 1 2] }
  }
  error "no tree net within 600 um of [[$pin getInst] getName]/A_CLK"
}

set sram_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set targets {}
set index 0
dict for {macro root} $sram_clocks {
  set registers [read_registers $macro]
  if {![llength $registers]} { error "no read-data register found for [$macro getName]" }
  set sum 0.0
  foreach register $registers { set sum [expr {$sum + [pin_arrival "[$register getName]/CLK" slow]}] }
  dict set targets $macro [expr {$sum / [llength $registers]}]

  set pin [$macro findITerm A_CLK]
  lassign [nearest_source [$root getName] $pin [dict get $targets $macro] 0.12] net
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set output [odb::dbNet_create $block sram_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $pin connect $output
  set box [$pin getBBox]
  set edge_y [expr {[$macro getOrient] eq "MX" ? [[$macro getBBox] yMax] + [dbu $macro_halo_y] : [[$macro getBBox] yMin] - [dbu [expr {$macro_halo_y + $row_height}]]}]
  $buffer setLocation [$box xMin] $edge_y
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement
estimate_parasitics -placement

# a second choice with each buffer's own delay, now that it is placed
dict for {macro root} $sram_clocks {
  set pin [$macro findITerm A_CLK]
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set source [[[$input getNet] getFirstOutput] getInst]
  set delay [expr {[pin_arrival "[$macro getName]/A_CLK" slow] - [pin_arrival "[$source getName]/X" slow]}]
  lassign [nearest_source [$root getName] $pin [dict get $targets $macro] $delay] net
  $input disconnect
  $input connect $net
}
estimate_parasitics -placement

# an SRAM clock still more than 0.15 ns early gets buffers in series ahead of its own buffer
puts "sram clocks: [delay_early_sram_clocks sram_clock_delay -placement] delay buffers in series"

# again after the SRAM buffers, which lengthen the tree nets that they are hung on
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
repair_clock_net_slew 0.130 clock_slew -placement
source $platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement

# timing against the built tree: the port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# the top level counts every port budget from release 2.1's mean register arrival, so each tree is
# brought up to it with buffers at its root. clk_core is brought there at the global route, whose
# estimate follows the extraction more closely (flow/clock_route.tcl); clk_ring is brought here to
# 2.235 ns on this estimate at the slow corner: at run R6's 2.263 ns its views' latest clock path
# came 0.095 ns after release 2.1's (trial T9), and at 2.200 ns with tighter balancing its mean
# arrival came 0.059 ns early (trial T10). clk_ring following clk_core's insertion delay also keeps the crossing paths of the
# shift mode, which clocks both from one tester edge, from failing hold.
if {$clock_ring_follows eq ""} { balance_clock_root clk_ring $clock_ring_reference sg13g2_buf_16 slow ring_delay }
detailed_placement
estimate_parasitics -placement
report_sram_clocks $reports/sram_clocks.rpt {slow fast}
report_summary $reports/tree.rpt {slow fast}
report_clock_nets $reports/tree_clock_nets.rpt
puts [arrival_summary clk_core]
puts [arrival_summary clk_ring]

# setup, then the scan hops' hold in shift, then functional hold, which keeps the setup slack of its own mode
hold_clock_nets
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_scan_hold scan_hold_cts 0.03 -placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
detailed_placement
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $log]} { error "check_placement found illegal cells" }

estimate_parasitics -placement
report_summary $reports/summary.rpt {slow fast}
report_area $reports/summary.rpt
report_clock_skew -digits 3 > $reports/skew.rpt
report_clock_nets $reports/clock_nets.rpt

# shift mode in its own pass at the end: the functional exceptions between the clocks and from the
# resets come off first, since reading shift.sdc over them would leave them in force
foreach {from to} {clk_core clk_ring clk_ring clk_core} {
  unset_path_exceptions -setup -from [get_clocks $from] -to [get_clocks $to]
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}
unset_path_exceptions -setup -from [get_ports {rst_core_n rst_ring_n}]
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ring_n}]
set sdc_shift constraints/shift.sdc
read_constraints $sdc_shift 0
estimate_parasitics -placement
report_summary $reports/shift.rpt {slow fast}
repair_endpoint_hold shift_hold_cts 0.03 -placement
detailed_placement
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $log]} { error "check_placement found illegal cells" }
estimate_parasitics -placement
report_summary $reports/shift_repaired.rpt {slow fast}

write_db $build/cts.odb
write_picture $reports/picture.txt
