source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] netlist_diff.tcl]
source $macro_list
set_thread_count $threads
set reports $build/clock_shift
file mkdir $reports

# Clock root shift on the routed block, after the ECO rounds and ahead of the final stage.
#
# The top level has integrated the abstract with release 2.1's clock arrival, so each clock's mean
# register arrival and the views' shortest, longest and mean clock paths must stay within 0.05 ns of
# release 2.1's (specification, Clock arrival). Release 2.4's clock gates and their copies left the
# clk_core tree early (views at the slow corner: longest path 0.108 ns, shortest 0.064 ns and mean
# 0.039 ns before release 2.1's) and clk_ring late (shortest +0.053 ns, longest +0.064 ns). Both
# trees are therefore moved as a whole at their root: every register, gate and SRAM clock of a tree
# moves by the same delay, so register-to-register timing inside a clock does not change, the port
# budgets count from the mean arrival and move with it, and the functional crossings are bounded
# without clock latency.
#
# The edits were chosen on run R16's routed block (eco.odb), timed on its extracted parasitics at the
# three corners, once with the functional constraints (as the final check counts the mean) and once
# without the driving cells (as the views are written); the release 2.4 records (trials C1 and C2)
# give the table:
#  - clk_core: an inverter pair (two sg13g2_inv_8) between the port and the first root buffer delays
#    the tree by 0.07 / 0.05 / 0.04 ns (slow / typical / fast) in the views. One sg13g2_buf_16 gives
#    0.092 ns at the slow corner, past the 0.089 ns that the views' mean allows; smaller buffers gain
#    from the port's lighter load in the final check and lose it in the views. Trial C1's pair of
#    sg13g2_inv_8 and sg13g2_inv_16 passed with 0.007 ns left on the mean at the slow corner.
#  - clk_ring: the root delay buffer next to the port comes out (-0.106 ns) and the second buffer of
#    the chain after it goes down to sg13g2_buf_4, about -0.04 / -0.03 / -0.03 ns in all.

set core_pair {sg13g2_inv_8 sg13g2_inv_8}
set ring_resized_position 1
set ring_resized_master sg13g2_buf_4

read_db $build/eco.odb
set block [ord::get_db_block]
read_views {slow fast}
set_routing_layers -signal $signal_layers
source $platform/setRC.tcl

# the buffer chain from a clock port, as long as each net has a single load
proc root_chain {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set chain {}
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [[$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
  }
  return $chain
}

proc chain_text {clock} {
  set words {}
  foreach inst [root_chain $clock] { lappend words "[$inst getName] ([[$inst getMaster] getName])" }
  join $words " -> "
}

set report [open $reports/edits.rpt w]
puts $report "clock root chains before the shift, from the port\n  clk_core: [chain_text clk_core]\n  clk_ring: [chain_text clk_ring]"

remove_fillers
set before [netlist_state]
global_route -start_incremental

# clk_core: the pair goes between the port and the first root buffer, at that buffer's place
set port_net [[$block findBTerm clk_core] getNet]
set first [lindex [root_chain clk_core] 0]
if {$first eq ""} { error "clk_core has no root buffer" }
lassign [$first getLocation] x y
set driven [$first findITerm A]
set index 0
foreach master [lreverse $core_pair] {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_shift_core_$index]
  set output [odb::dbNet_create $block clock_shift_core_net_$index]
  $output setSigType CLOCK
  $driven disconnect
  $driven connect $output
  [$cell findITerm Y] connect $output
  [$cell findITerm A] connect $port_net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set driven [$cell findITerm A]
  incr index
}

# clk_ring: the buffer next to the port is taken out, and a later one is sized down
set chain [root_chain clk_ring]
if {[llength $chain] < 3} { error "clk_ring has [llength $chain] root buffers, fewer than the shift takes" }
set removed [lindex $chain 0]
set port_net [[$block findBTerm clk_ring] getNet]
set old_net [[$removed findITerm X] getNet]
foreach iterm [$old_net getITerms] {
  if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $port_net }
}
set removed_name [$removed getName]
odb::dbInst_destroy $removed
odb::dbNet_destroy $old_net
set resized [lindex [root_chain clk_ring] $ring_resized_position]
$resized swapMaster [[ord::get_db] findMaster $ring_resized_master]

puts $report "\nedits\n  clk_core: [join $core_pair { then }] between the port and [$first getName]"
puts $report "  clk_ring: $removed_name taken out, [$resized getName] sized to $ring_resized_master"
puts $report "\nclock root chains after the shift, from the port\n  clk_core: [chain_text clk_core]\n  clk_ring: [chain_text clk_ring]"

# only the new and resized cells move; the rest stay where they were routed
set movable {}
foreach inst [changed_insts $before] { dict set movable [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set touched [changed_nets $before]
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
file delete $reports/drc.rpt
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $reports/antennas.rpt]

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $log]} { error "check_placement found illegal cells after the clock shift" }
set unconnected [supply_problems]
if {[llength $unconnected]} { error "[llength $unconnected] supply pin(s) are not on their net after the clock shift" }
set markers [count_markers $reports/drc.rpt]

puts $report "\nnew or resized cells: [dict size $movable]\nrerouted nets: [llength $touched] ([join [lsort [lmap net $touched {$net getName}]] {, }])"
puts $report "router markers: $markers\nnets breaking the antenna rules: $antennas"
close $report
puts [read [set stream [open $reports/edits.rpt]]][close $stream]
if {$markers || $antennas} {
  write_db $reports/unclean.odb
  error "the clock shift route left $markers router markers and $antennas antenna nets"
}

write_picture $reports/picture.txt
write_db $build/clock_shift.odb
