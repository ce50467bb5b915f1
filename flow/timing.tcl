set cell_lib(typical) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# the standard cells and the macros of this design at each corner
proc read_views {corners} {
  global cell_lib macro_libs timing_lib
  set used {}
  foreach inst [macro_instances] { lappend used [[$inst getMaster] getName] }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [expr {[info exists timing_lib($corner)] ? $timing_lib($corner) : $cell_lib($corner)}]
    foreach lib $macro_libs($corner) {
      foreach name [lsort -unique $used] {
        if {[string match "*/${name}_*" $lib]} { read_liberty -corner $corner $lib }
      }
    }
  }
}

# worst slack, total negative slack and failing endpoints of one corner, in ns
proc slack_summary {corner side} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [$path slack])}]
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$path slack]}]
    incr count
  }
  if {$worst > 1e29} { error "no $side path found at the $corner corner" }
  list [expr {$worst * 1e9}] [expr {$total * 1e9}] $count
}

proc report_summary {file corners} {
  set stream [open $file w]
  puts $stream [format "%-8s %-6s %10s %12s %9s" corner check "worst (ns)" "total (ns)" failing]
  foreach corner $corners {
    foreach side {max min} {
      lassign [slack_summary $corner $side] worst total count
      puts $stream [format "%-8s %-6s %10.3f %12.3f %9d" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $count]
    }
  }
  close $stream
  puts [read [set stream [open $file]]][close $stream]
}

# outlines for the layout picture: die, straps, blockages, macros, cells and extra boxes by kind
proc write_picture {file {extra {}}} {
  global top_supply_layer
  set block [ord::get_db_block]
  set stream [open $file w]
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
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set kind clock }
    }
    puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach line $extra { puts $stream $line }
  close $stream
}

# clock arrival at a pin, the mean of early and late, in ns, at one corner
proc pin_arrival {pin corner} {
  # arrivals are brought up to date after any edit of the netlist
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners $corner]} { return [expr {[dict get $corners $corner] * 1e9}] }
  }
  error "no clock arrives at $pin"
}

# the first registers that an SRAM's read data reaches, through buffers or logic
proc read_registers {macro} {
  set found {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^sg13g2_(s?df|dl)} [$master getName]]} {
        if {[[$load getMTerm] getName] eq "D"} { dict set found [$inst getId] $inst }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return [dict values $found]
}

# the nets of a clock tree from its root through buffers, ahead of any clock gate
proc ungated_clock_nets {root} {
  set found {}
  set nets [list [[ord::get_db_block] findNet $root]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $found
}

# each SRAM's clock arrival against the mean arrival at its read-data registers
proc report_sram_clocks {file corners} {
  set stream [open $file w]
  puts $stream [format "%-36s %-6s %10s %10s %10s %6s" macro corner "pin (ns)" "regs (ns)" "diff (ns)" regs]
  foreach macro [macro_instances] {
    set registers [read_registers $macro]
    foreach corner $corners {
      set pin [pin_arrival "[$macro getName]/A_CLK" $corner]
      set sum 0.0
      foreach register $registers { set sum [expr {$sum + [pin_arrival "[$register getName]/CLK" $corner]}] }
      set mean [expr {[llength $registers] ? $sum / [llength $registers] : 0.0}]
      puts $stream [format "%-36s %-6s %10.3f %10.3f %10.3f %6d" [$macro getName] $corner $pin $mean [expr {$pin - $mean}] [llength $registers]]
    }
  }
  close $stream
  puts [read [set stream [open $file]]][close $stream]
}

# the overflowing global-routing cells of a congestion report, as picture lines
proc congestion_boxes {file} {
  set lines {}
  if {![file exists $file]} { return $lines }
  set stream [open $file]
  foreach {whole x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $stream]] {
    lappend lines "overflow [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]"
  }
  close $stream
  return $lines
}

# cells, their area and the utilization of the core, fill left out
proc report_area {file} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set stream [open $file a]
  puts $stream [format "\n%-36s %12d" "standard cells" $cells]
  puts $stream [format "%-36s %12.0f" "standard-cell area (um2)" $cell_area]
  puts $stream [format "%-36s %12.0f" "macro area (um2)" $macro_area]
  puts $stream [format "%-36s %12.1f%%" "utilization of the core" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  close $stream
}

# scan hops get their hold delay at the SCD pin itself, so that no functional path carries it;
# repair_timing put it on shared flop outputs and cost the functional paths up to 1.3 ns of setup
proc repair_scan_hold {prefix margin estimate} {
  set block [ord::get_db_block]
  set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set_case_analysis 1 [get_ports scan_en]
  set inserted 0
  for {set pass 0} {$pass < 6} {incr pass} {
    if {$estimate ne ""} { estimate_parasitics $estimate }
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      if {[get_property [$path pin] lib_pin_name] eq "SCD"} { lappend pins [sta::sta_to_db_pin [$path pin]] }
    }
    if {![llength $pins]} break
    foreach pin $pins {
      set cell [odb::dbInst_create $block $delay ${prefix}_$inserted]
      set net [odb::dbNet_create $block ${prefix}_net_$inserted]
      [$cell findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $net
      [$cell findITerm X] connect $net
      $cell setLocation {*}[[$pin getInst] getLocation]
      $cell setPlacementStatus PLACED
      incr inserted
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  puts "scan hold: $inserted delay cells at SCD pins, [llength $pins] hops still under $margin ns"
  return $inserted
}

# the repair steps leave the clock tree as it was built; nets behind a clock gate can keep the
# signal type, so the traced clock network is held as well
proc hold_clock_nets {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
  }
  lassign [clock_network] nets
  foreach net $nets { $net setDoNotTouch 1 }
}

# nets and buffers from the clock ports to the register clock pins, through buffers, inverters,
# delay cells and the clock pins of clock gates
proc clock_network {{ports {clk_core clk_ring}}} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports { lappend nets [[$block findBTerm $port] getNet] }
  set found {}
  set buffers {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    lappend found $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        dict set buffers [$inst getId] $inst
      } elseif {$master ne "sg13g2_slgcp_1" || [[$load getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  # buffers in the order found: sorted handles would follow their memory addresses, which change
  # from run to run, and remove_buffers would free and reuse the ids in a different order each time
  list $found [dict values $buffers]
}

# mean register clock arrival of a clock at one corner, in ns
proc mean_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} { error "no propagated arrival of $clock at the $corner corner" }
  expr {[dict get $means $corner] * 1e9}
}

# buffers in series at the root of one clock until its mean register arrival is within half a
# buffer of the reference clock's, or of a reference given in ns; returns the number of buffers
proc balance_clock_root {clock reference master corner prefix {estimate -placement}} {
  set block [ord::get_db_block]
  set target [expr {[string is double -strict $reference] ? $reference : [mean_arrival $reference $corner]}]
  if {[mean_arrival $clock $corner] >= $target} {
    puts [format "clock balance: %s arrives %.3f ns after its target %.3f ns, no buffer added" $clock \
      [expr {[mean_arrival $clock $corner] - $target}] $target]
    return 0
  }
  set start [mean_arrival $clock $corner]
  # a sg13g2_buf_16 at the root of either tree delays it by about 0.09 ns at the slow corner, so a
  # tree within half of that of its target stays as it is (trial T10 overshot by 0.089 ns from 0.001 ns)
  if {$target - $start < 0.045} {
    puts [format "clock balance: %s arrives %.3f ns before its target %.3f ns, no buffer added" $clock \
      [expr {$target - $start}] $target]
    return 0
  }
  set count 0
  set step 0.0
  for {set round 0} {$round < 12} {incr round} {
    set gap [expr {$target - [mean_arrival $clock $corner]}]
    if {$count && $gap < $step / 2} break
    # the first buffer drives the old root load, so the step is known only after it; approach from below
    set add [expr {$count ? max(1, int(0.7 * $gap / $step)) : 1}]
    if {$estimate eq "-global_routing"} { global_route -start_incremental }
    # the buffers are made in the database rather than with insert_buffer, which left the global-route
    # parasitics inconsistent for the repairs after it (EST-0104, trial T8)
    for {set i 0} {$i < $add} {incr i} {
      set net [[$block findBTerm $clock] getNet]
      set loads [lsearch -all -inline -not -exact [$net getITerms] NULL]
      set first [[lindex $loads 0] getInst]
      lassign [$first getLocation] x y
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$count]
      set output [odb::dbNet_create $block ${prefix}_net_$count]
      foreach iterm $loads { $iterm disconnect; $iterm connect $output }
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $output
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr count
    }
    foreach net [$block getNets] {
      if {[string match ${prefix}_net_* [$net getName]]} { $net setSigType CLOCK }
    }
    if {$estimate eq "-global_routing"} {
      detailed_placement
      global_route -end_incremental
    }
    estimate_parasitics $estimate
    set step [expr {([mean_arrival $clock $corner] - $start) / $count}]
    if {$step <= 0} { error "buffers at the root of $clock did not delay it" }
  }
  set gap [expr {$target - [mean_arrival $clock $corner]}]

  # finer steps: a buffer of the series one size down, which delays the tree by some 0.01 to 0.03 ns,
  # as long as that brings the mean nearer the target (trial T10: ten root buffers left clk_ring
  # 0.042 ns short, and an eleventh would have overshot by 0.05 ns)
  set trimmed 0
  for {set index 0} {$index < $count} {incr index} {
    set inst [$block findInst ${prefix}_$index]
    foreach size {sg13g2_buf_8 sg13g2_buf_4} {
      if {$gap <= 0.005} break
      set old [$inst getMaster]
      if {$estimate eq "-global_routing"} { global_route -start_incremental }
      $inst swapMaster [[ord::get_db] findMaster $size]
      if {$estimate eq "-global_routing"} {
        detailed_placement
        global_route -end_incremental
      }
      estimate_parasitics $estimate
      set next [expr {$target - [mean_arrival $clock $corner]}]
      if {abs($next) < abs($gap)} {
        set gap $next
        incr trimmed
        continue
      }
      if {$estimate eq "-global_routing"} { global_route -start_incremental }
      $inst swapMaster $old
      if {$estimate eq "-global_routing"} {
        detailed_placement
        global_route -end_incremental
      }
      estimate_parasitics $estimate
      break
    }
  }
  puts [format "clock balance: %d buffers at the root of %s, %d of them smaller, %.3f ns from %s at the %s corner" $count $clock $trimmed $gap $reference $corner]
  return $count
}

# a failing hold endpoint of the current mode gets its own delay cells at the pin, so that no other
# path carries them; used for the shift mode, whose crossing paths the functional mode leaves untimed
proc repair_endpoint_hold {prefix margin estimate} {
  set block [ord::get_db_block]
  set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set inserted 0
  set pins {}
  for {set pass 0} {$pass < 8} {incr pass} {
    if {$estimate ne ""} { estimate_parasitics $estimate }
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      # output ports and macro pins take no cell here
      if {[catch {sta::sta_to_db_pin [$path pin]} pin] || $pin eq "NULL" || [[[$pin getInst] getMaster] isBlock]} continue
      lappend pins $pin
    }
    if {![llength $pins]} break
    foreach pin $pins {
      set cell [odb::dbInst_create $block $delay ${prefix}_$inserted]
      set net [odb::dbNet_create $block ${prefix}_net_$inserted]
      [$cell findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $net
      [$cell findITerm X] connect $net
      $cell setLocation {*}[[$pin getInst] getLocation]
      $cell setPlacementStatus PLACED
      incr inserted
    }
  }
  puts "endpoint hold: $inserted delay cells, [llength $pins] endpoints still under $margin ns"
  return $inserted
}

# fanout of every clock net and the slew at the register clock pins, worst over the loaded corners
proc report_clock_nets {file} {
  lassign [clock_network] nets
  set worst_fanout 0
  set worst_net ""
  set over_fanout 0
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads > $worst_fanout} { set worst_fanout $loads; set worst_net [$net getName] }
    if {$loads > 8} { incr over_fanout }
  }
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    lappend slews [list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * 1e3}] [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over_slew 0
  foreach entry $slews { if {[lindex $entry 0] > 150} { incr over_slew } }
  set stream [open $file w]
  puts $stream [format "%-40s %8d" "clock nets" [llength $nets]]
  puts $stream [format "%-40s %8d  %s" "largest fanout" $worst_fanout $worst_net]
  puts $stream [format "%-40s %8d" "nets over a fanout of 8" $over_fanout]
  puts $stream [format "%-40s %8.0f  %s" "largest clock-pin slew (ps)" {*}[lindex $slews 0]]
  puts $stream [format "%-40s %8d of %d" "clock pins over 150 ps" $over_slew [llength $slews]]
  close $stream
  puts [read [set stream [open $file]]][close $stream]
}

# a clock net over the fanout limit gets one buffer for each group of loads, grouped along x, so that
# every load of that net sees the same added level
proc split_clock_fanout {limit master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inserted 0
  lassign [clock_network] nets
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    if {$groups > $limit} { error "[$net getName] has [llength $loads] loads, more than one level of buffers can take" }
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set cell [odb::dbInst_create $block $master ${prefix}_$inserted]
      set output [odb::dbNet_create $block ${prefix}_net_$inserted]
      $output setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set iterm [lindex $entry 1]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $output
      }
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $output
      $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $cell setPlacementStatus PLACED
      incr inserted
    }
  }
  puts "clock fanout: $inserted buffers on nets over $limit loads"
  return $inserted
}

# a register clock pin at the far end of a long tree wire gets a buffer halfway along that wire,
# driving that pin alone; the tree builder leaves a few such sinks on its upper nets
proc repair_clock_pin_slew {limit master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inserted 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x0 y0
    lassign [[$iterm getInst] getLocation] x1 y1
    set cell [odb::dbInst_create $block $master ${prefix}_$inserted]
    set output [odb::dbNet_create $block ${prefix}_net_$inserted]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $cell setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $cell setPlacementStatus PLACED
    incr inserted
  }
  puts "clock pin slew: $inserted buffers at pins over [expr {$limit * 1e3}] ps"
  return $inserted
}

# register clock pins more than a radius from their tree driver are grouped by location, at most
# 8 to a group and within the span of one cluster, and each group gets a buffer at its centre;
# the tree builder leaves such sinks on leaf nets of gated trees whose registers are spread out
proc split_far_clock_loads {radius span master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inserted 0
  lassign [clock_network] nets
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq "NULL"} continue
      if {![regexp {^sg13g2_(s?df|dl)} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $radius} { lappend far [list $x $y $iterm] }
    }
    set far [lsort -integer -index 0 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] first_x first_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry x y
        if {[llength $group] < 8 && [microns [expr {abs($x - $first_x) + abs($y - $first_y)}]] <= $span} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set cell [odb::dbInst_create $block $master ${prefix}_$inserted]
      set output [odb::dbNet_create $block ${prefix}_net_$inserted]
      $output setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $output
      }
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $output
      $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $cell setPlacementStatus PLACED
      incr inserted
    }
  }
  puts "clock far loads: $inserted buffers for register clock pins over $radius um from their driver"
  return $inserted
}

# every pin of the clock network within the SDC's clock-path limit, at the slow corner on the current
# estimate: a buffer driver takes the next size up to sg13g2_buf_16, a clock gate gets a sg13g2_buf_8 at
# its output, a sg13g2_buf_16 still over gives the far half of its loads along the longer side to a
# copy of itself, and one that drives a single load gets a buffer halfway along the wire. Without an estimate it makes one pass, for use
# inside an incremental global route, where a new estimate left the parasitics inconsistent for the
# repairs after it (EST-0104, trial A3).
proc repair_clock_net_slew {limit prefix estimate {passes 4} {place 1}} {
  set block [ord::get_db_block]
  set inserted 0
  set resized 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    sta::worst_slack_cmd max
    set over {}
    lassign [clock_network] nets
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst > $limit} { lappend over $net }
    }
    if {![llength $over]} break
    set step 0
    foreach net $over {
      set driver [$net getFirstOutput]
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_(2|4|8)$} $master -> size]} {
        replace_cell [$inst getName] sg13g2_buf_[expr {$size * 2}]
        incr resized
        incr step
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend loads [list $x $y $iterm]
      }
      set xs [lmap load $loads { lindex $load 0 }]
      set ys [lmap load $loads { lindex $load 1 }]
      set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      lassign [$driver getAvgXY] found x0 y0
      if {!$found} { lassign [$inst getLocation] x0 y0 }
      set reach [expr {abs([tcl::mathop::+ {*}$xs] / [llength $xs] - $x0) + abs([tcl::mathop::+ {*}$ys] / [llength $ys] - $y0)}]
      set feed 0
      foreach iterm [[[$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]] getNet] getITerms] {
        if {[$iterm isInputSignal]} { incr feed }
      }
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      if {$master eq "sg13g2_slgcp_1" && ([llength $loads] == 1 || $feed >= 8)} {
        set groups [list $loads]
      } elseif {[llength $loads] > 1 && $spread >= $reach / 4 && $feed >= 8} {
        set loads [lsort -integer -index $axis $loads]
        set half [expr {([llength $loads] + 1) / 2}]
        set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
      } elseif {[llength $loads] > 1 && ($master eq "sg13g2_slgcp_1" || $spread >= $reach / 4)} {
        # a copy of the driver beside it, a clock gate's on the same enable, takes the far half of
        # the loads, so that no level is added below: a buffer for each half added one on whole
        # taps, 0.11 ns on the mean arrival (trial T6). A driver whose own net already has eight
        # loads is split the old way, since a copy took one net to nine (trial T9).
        set loads [lsort -integer -index $axis $loads]
        set half [expr {([llength $loads] + 1) / 2}]
        lassign [$inst getLocation] x y
        set cell [odb::dbInst_create $block [$inst getMaster] ${prefix}_$inserted]
        set output [odb::dbNet_create $block ${prefix}_net_$inserted]
        $output setSigType CLOCK
        foreach load [lrange $loads $half end] {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $output
        }
        if {$master eq "sg13g2_slgcp_1"} {
          foreach pin {CLK GATE SCE} { [$cell findITerm $pin] connect [[$inst findITerm $pin] getNet] }
          [$cell findITerm GCLK] connect $output
        } else {
          [$cell findITerm A] connect [[$inst findITerm A] getNet]
          [$cell findITerm X] connect $output
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr inserted
        incr step
        continue
      } else {
        set groups [list $loads]
      }
      foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach load $group {
          incr sum_x [lindex $load 0]
          incr sum_y [lindex $load 1]
        }
        if {$master eq "sg13g2_slgcp_1"} {
          lassign [$inst getLocation] x y
        } elseif {[llength $groups] > 1} {
          set x [expr {$sum_x / [llength $group]}]
          set y [expr {$sum_y / [llength $group]}]
        } else {
          # loads that lie together far from their driver go behind a buffer halfway along the wire:
          # one at the loads would leave the wire and its slew as they were (run R7: two such buffers
          # in series on an H-tree branch, 0.25 ns later and still 0.265 ns of slew)
          set x [expr {($x0 + $sum_x / [llength $group]) / 2}]
          set y [expr {($y0 + $sum_y / [llength $group]) / 2}]
          lassign [free_point [microns $x] [microns $y] [macro_keepouts]] x y
          set x [dbu $x]
          set y [dbu $y]
        }
        set size [expr {$master eq "sg13g2_slgcp_1" ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $size] ${prefix}_$inserted]
        set output [odb::dbNet_create $block ${prefix}_net_$inserted]
        $output setSigType CLOCK
        foreach load $group {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $output
        }
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr inserted
      }
      incr step
    }
    puts "clock net slew pass $pass: [llength $over] nets over [format %.3f $limit] ns, $step repaired"
    if {$place} { detailed_placement }
    if {$estimate eq ""} break
    estimate_parasitics $estimate
  }
  puts "clock net slew: $resized drivers resized, $inserted buffers inserted"
  return $inserted
}

# an SRAM clock more than 0.15 ns ahead of the mean arrival at its read-data registers gets
# sg13g2_buf_2 cells in series ahead of its own buffer, about 0.1 ns each at the slow corner;
# returns the number added
proc delay_early_sram_clocks {prefix estimate} {
  set block [ord::get_db_block]
  set chain_master [[ord::get_db] findMaster sg13g2_buf_2]
  set added 0
  foreach macro [macro_instances] {
    set registers [read_registers $macro]
    if {![llength $registers]} { error "no read-data register found for [$macro getName]" }
    set sum 0.0
    foreach register $registers { set sum [expr {$sum + [pin_arrival "[$register getName]/CLK" slow]}] }
    set target [expr {$sum / [llength $registers]}]
    set pin [$macro findITerm A_CLK]
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    for {set step 0} {$step < 12} {incr step} {
      if {[pin_arrival "[$macro getName]/A_CLK" slow] - $target >= -0.15} break
      if {$estimate eq "-global_routing"} { global_route -start_incremental }
      set input [$buffer findITerm A]
      set source [$input getNet]
      set cell [odb::dbInst_create $block $chain_master ${prefix}_$added]
      set net [odb::dbNet_create $block ${prefix}_net_$added]
      $net setSigType CLOCK
      [$cell findITerm A] connect $source
      $input disconnect
      $input connect $net
      [$cell findITerm X] connect $net
      $cell setLocation {*}[$buffer getLocation]
      $cell setPlacementStatus PLACED
      incr added
      if {$estimate eq "-global_routing"} {
        detailed_placement
        global_route -end_incremental
      }
      estimate_parasitics $estimate
    }
  }
  if {$estimate ne "-global_routing"} { detailed_placement }
  estimate_parasitics $estimate
  return $added
}
