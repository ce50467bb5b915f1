source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] netlist_diff.tcl]
source $macro_list
set_thread_count $threads
# one round reads ECO_FROM and writes ECO_TO; the make stage runs two, because the cells that a
# round adds are timed on wire-load estimates until the next extraction
set source_db $build/$::env(ECO_FROM)
set target_db $build/$::env(ECO_TO)
set reports $build/$::env(ECO_REPORTS)
file mkdir $reports

# extracted parasitics, the slow corner at maximum and the fast corner at minimum capacitance;
# the extraction rules are nominal, and the specification times the corners 12% apart
proc extract_corners {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef.slow
  # the factors apply to the extracted values, not to the last adjustment
  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef $spef.fast
}

proc read_corners {spef} {
  foreach corner {slow fast} { read_spef -corner $corner $spef.$corner }
}

# violators by check in a report_check_types report; a line of any other form stops the stage
proc electrical_counts {file} {
  set counts {slew 0 capacitance 0 fanout 0}
  set check ""
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    switch -regexp -matchvar match -- $line {
      {^max (slew|capacitance|fanout)$} { set check [lindex $match 1] }
      {^\s*$} - {^Pin\s+Limit\s} - {^-+$} - {^\[WARNING STA-1010\]} {}
      {^\S+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]*\s*\(VIOLATED\)$} {
        if {$check eq ""} { error "$file: violator ahead of any check: $line" }
        dict incr counts $check
      }
      default { error "$file: unparsed line: $line" }
    }
  }
  close $stream
  return $counts
}

# slack at both corners and electrical violations, written to a report and returned as figures
proc report_state {name} {
  global reports
  report_summary $reports/$name.rpt {slow fast}
  set figures {}
  foreach corner {slow fast} {
    foreach side {max min} {
      dict set figures $corner $side [slack_summary $corner $side]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
  set figures [dict merge $figures [electrical_counts $reports/${name}_electrical.rpt]]
  set stream [open $reports/$name.rpt a]
  puts $stream [format "\nelectrical violations: slew %d, capacitance %d, fanout %d" \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
  close $stream
  return $figures
}

# the driving pin of each net with a pin over a slew or capacitance limit, by net
proc electrical_drivers {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set drivers {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]*\s*\(VIOLATED\)$} $line -> name]} continue
    # brackets are escaped in instance names only, since a macro's bus pin is named A_DOUT[9]
    set split [string last / $name]
    set inst [string map {"[" "\\[" "]" "\\]"} [string range $name 0 [expr {$split - 1}]]]
    set pin [get_pins -quiet $inst/[string range $name [expr {$split + 1}] end]]
    if {$split < 0 || ![llength $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set drivers [[$iterm getNet] getName] $driver
  }
  close $stream
  return $drivers
}

# next size up, none for a macro, a clock gate or the largest size of a cell
proc larger_size {master} {
  if {[$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} return
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> family size]} return
  foreach next {2 4 8 16} {
    if {$next <= $size} continue
    if {[[ord::get_db] findMaster ${family}_$next] eq "NULL" || "${family}_$next" in [concat $::dont_use sg13g2_buf_1]} continue
    return ${family}_$next
  }
}

# the driver of each pin that still breaks a slew or capacitance limit takes the next size up, for
# up to three passes on the extracted wires; repair_design leaves these, since it times the wires
# that it would change on estimates
proc upsize_electrical_drivers {file} {
  set resized 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set insts {}
    dict for {net driver} [electrical_drivers $file.$pass] {
      dict set insts [[$driver getInst] getName] [$driver getInst]
    }
    set step 0
    dict for {name inst} $insts {
      set master [larger_size [$inst getMaster]]
      if {$master eq ""} continue
      replace_cell $name $master
      incr step
    }
    puts "electrical pass $pass: [dict size $insts] drivers over a limit, $step resized"
    incr resized $step
    if {!$step} break
  }
  return $resized
}

# a driver still over a limit that cannot grow gets a buffer at its pin, which takes over the net;
# one sg13g2_buf_8 drives the 500 um crossbar nets of the lanes well inside the slew limit
proc buffer_electrical_drivers {file prefix} {
  set inserted 0
  dict for {name driver} [electrical_drivers $file] {
    if {[larger_size [[$driver getInst] getMaster]] ne ""} continue
    set net [$driver getNet]
    lassign [$driver getAvgXY] found x y
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_electrical -net_name ${prefix}_electrical_net
    $net setDoNotTouch $held
    incr inserted
  }
  puts "electrical buffers: $inserted inserted"
  return $inserted
}

# arrival of the rising edge at the slow corner, midway between early and late, as check_final reads it
proc sram_check_arrival {pin} {
  sta::worst_slack_cmd max
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] {
    if {[dict exists $corners slow]} { return [expr {[dict get $corners slow] * 1e9}] }
  }
  error "no clock arrives at $pin"
}

proc sram_clock_offset {macro registers} {
  set sum 0.0
  foreach register $registers { set sum [expr {$sum + [sram_check_arrival "[$register getName]/CLK"]}] }
  expr {[sram_check_arrival "[$macro getName]/A_CLK"] - $sum / [llength $registers]}
}

# each SRAM clock brought within a window of its read-data registers' mean on the extracted wires,
# by sg13g2_buf_2 delays ahead of its own buffer; the routing stages move the two apart by up to
# 0.17 ns where the macro and its registers hang on different branches (run R23, banks 2 and 6)
proc set_sram_clock_delays {prefix window} {
  set block [ord::get_db_block]
  set chain_master [[ord::get_db] findMaster sg13g2_buf_2]
  set changed 0
  foreach macro [macro_instances] {
    set registers [read_registers $macro]
    if {![llength $registers]} { error "no read-data register found for [$macro getName]" }
    set buffer [[[[$macro findITerm A_CLK] getNet] getFirstOutput] getInst]
    set start [sram_clock_offset $macro $registers]
    set offset $start
    set added 0
    set removed 0
    set moved 0

    # a late SRAM clock first moves its chain to the tree net within 300 um whose arrival brings it
    # nearest its registers (trial X4: bank 7 at +0.447 ns on the global route)
    if {$offset > $window} {
      set head [$buffer findITerm A]
      while {1} {
        set driver [[$head getNet] getFirstOutput]
        if {$driver eq "NULL" || [llength [[$head getNet] getITerms]] != 2 || \
            ![regexp {sram_clock|route_sram_delay} [[$driver getInst] getName]]} break
        set head [[$driver getInst] findITerm A]
      }
      set feed [$head getNet]
      set feed_driver [$feed getFirstOutput]
      set pin [sram_check_arrival "[$macro getName]/A_CLK"]
      set through [expr {$pin - [sram_check_arrival "[[$feed_driver getInst] getName]/[[$feed_driver getMTerm] getName]"]}]
      set target [expr {$pin - $offset}]
      set box [[$macro findITerm A_CLK] getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best [list [expr {abs($offset)}] $feed]
      foreach net [ungated_clock_nets [[[$block findBTerm clk_core] getNet] getName]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $net eq $feed || [llength [$net getITerms]] > 8 || [string match sram_clock_* [$net getName]]} continue
        lassign [[$driver getInst] getLocation] x y
        if {[microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] > 300} continue
        set error [expr {abs([sram_check_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] + $through - $target)}]
        if {$error < [lindex $best 0]} { set best [list $error $net] }
      }
      if {[lindex $best 1] ne $feed} {
        $head disconnect
        $head connect [lindex $best 1]
        incr changed
        incr moved
        set offset [sram_clock_offset $macro $registers]
      }
    }

    # a late SRAM clock sheds delays of the chain ahead of its buffer
    while {$offset > $window} {
      set input [$buffer findITerm A]
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_2"} break
      set delay [$driver getInst]
      set upstream [[$delay findITerm A] getNet]
      set between [$input getNet]
      if {[llength [$between getITerms]] != 2} break
      $input disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $between
      $input connect $upstream
      incr changed
      incr removed
      set offset [sram_clock_offset $macro $registers]
    }

    # an early one gets delays, unless the last would leave it further off on the late side
    while {$offset < -$window && $added < 8} {
      set input [$buffer findITerm A]
      set source [$input getNet]
      set cell [odb::dbInst_create $block $chain_master ${prefix}_$changed]
      set net [odb::dbNet_create $block ${prefix}_net_$changed]
      $net setSigType CLOCK
      [$cell findITerm A] connect $source
      $input disconnect
      $input connect $net
      [$cell findITerm X] connect $net
      $cell setLocation {*}[$buffer getLocation]
      $cell setPlacementStatus PLACED
      set next [sram_clock_offset $macro $registers]
      if {$next > $window && $next > -$offset} {
        $input disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        $input connect $source
        break
      }
      set offset $next
      incr changed
      incr added
    }
    puts [format "sram clock %s: %.3f -> %.3f ns against its registers, %d moved, %d delays added, %d removed" [$macro getName] $start $offset $moved $added $removed]
  }
  return $changed
}

if {[info exists ::env(ECO_EXTRACT_ONLY)]} {
  read_db $source_db
  extract_corners $reports/before.spef
  exit
}
# the routed block is extracted in a session of its own: extraction rewrites the router's patches
# as skewed wires, which detailed_route later stops on (DRT-1010)
exec env ECO_EXTRACT_ONLY=1 openroad -no_init -no_splash -threads $threads -exit [info script] > $reports/extract.log 2>@1

# a shift round times the shift mode alone: the functional exceptions between the clocks and from the
# resets come off before shift.sdc is read
set shift_round [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "shift"}]
set balance_round [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "balance"}]
# the constraints as a session of the slow corner alone reads them in sign-off's order (reference.tcl),
# so that the port budgets count from the register that sign-off takes there
exec env REFERENCE_DB=$source_db REFERENCE_CORNER=slow REFERENCE_SPEF=$reports/before.spef.slow \
  REFERENCE_MODE=[expr {$shift_round ? "shift" : "func"}] REFERENCE_OUT=$reports/reference.txt \
  REFERENCE_SDC=$reports/constraints.sdc \
  openroad -no_init -no_splash -threads $threads -exit [file join [file dirname [info script]] reference.tcl] \
  > $reports/reference.log 2>@1

read_db $source_db
set block [ord::get_db_block]
read_views {slow fast}
# the sign-off helper's clock arrival procedures, which the clock and SRAM measures below use
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_corners $reports/before.spef
read_constraints $reports/constraints.sdc [expr {!$shift_round}]
read_corners $reports/before.spef
# the registers taken, at the slow corner where they were ranked and at the fast corner
set port_references {}
set stream [open $reports/reference.txt]
foreach line [split [string trim [read $stream]] \n] {
  if {[llength $line] != 5} { error "unparsed line in $reports/reference.txt: $line" }
  lassign $line corner clock pin arrival mean
  lappend port_references [format "%-28s %s, slow %.3f (mean %.3f), fast %.3f (mean %.3f) ns" "port reference $clock" \
    $pin $arrival $mean [pin_arrival $pin fast] [mean_arrival $clock fast]]
}
close $stream
# the gate pins over an antenna limit in a check_antennas report, by net
proc antenna_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} { set net $name; set pin "" }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} { set pin [string map {\\ {}} $name] }
    if {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} { error "antenna_pins: a violation in $report with no net or pin before it" }
      dict set pins $net $pin 1
    }
  }
  close $stream
  if {![dict size $pins]} { error "antenna_pins: no violated pin read from $report" }
  return $pins
}

# each net of the report: its violated gate pins behind a buffer placed at their centre; returns the count
proc split_antenna_nets {report prefix} {
  set block [ord::get_db_block]
  set index 0
  dict for {name pins} [antenna_pins $report] {
    if {[$block findNet $name] eq "NULL"} { error "split_antenna_nets: no net $name from $report" }
    set on_net {}
    foreach pin [get_pins -of_objects [get_nets $name]] {
      dict set on_net [string map {\\ {}} [get_full_name $pin]] $pin
    }
    set loads {}
    set xs {}
    set ys {}
    foreach pin [dict keys $pins] {
      if {![dict exists $on_net $pin]} { error "split_antenna_nets: no pin $pin on net $name" }
      lappend loads [dict get $on_net $pin]
      lassign [[sta::sta_to_db_pin [dict get $on_net $pin]] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -load_pins $loads -location [list $x $y] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net
    puts "split_antenna_nets: $name, [llength $loads] gate pin(s) behind a buffer at ($x $y)"
    incr index
  }
  return $index
}

source $platform/setRC.tcl
set_dont_use [concat $dont_use sg13g2_buf_1]
set_routing_layers -signal $signal_layers
set_max_fanout 8 [current_design]

# timing of the routed block as it came
set before_figures [report_state before]

# repair on the extracted parasitics
remove_fillers
set before [netlist_state]
global_route -start_incremental
if {$balance_round} {
  # early branches wait behind pads on the extracted wires, since the global route read some runs
  # round the macros later than their extraction (run R25: clk_core 1.970 to 2.457 ns on the global
  # route and 1.704 to 2.504 ns extracted)
  set ::clock_tree_built 1
  puts "clock pads: [pad_early_branches clk_core 0.45 eco_pad_$::env(ECO_REPORTS) {}] clk_core, [pad_early_branches clk_ring 0.45 eco_ring_pad_$::env(ECO_REPORTS) {}] clk_ring"
} elseif {$shift_round} {
  # shift's crossing paths between the trees, which the functional rounds leave untimed, with delay
  # cells on the endpoints' own short nets (run R25: 20 endpoints at up to -0.019 ns, fast)
  repair_endpoint_hold shift_hold_$::env(ECO_REPORTS) 0.03 ""
} else {
  # clock pins on the extracted wires, 5 ps inside the limit: the global route's estimate leaves a few
  # between 0.15 and 0.16 ns (run R10: clock_local_6_1_0/A at 0.154 ns); the new cells are placed with
  # the others below
  repair_clock_net_slew 0.145 clock_slew_$::env(ECO_REPORTS) "" 1 0
  if {[info exists sram_clock_window]} {
    puts "sram clocks: [set_sram_clock_delays sram_clock_$::env(ECO_REPORTS) $sram_clock_window] delays changed"
  }
  hold_clock_nets
  # repair_design skips nets held constant by case analysis, so the scan-enable tree is repaired with it free
  unset_case_analysis [get_ports scan_en]
  # antenna diodes count as loads here but not in sign-off, and Liberty's fanout limit of 8 binds the
  # repair whatever the SDC says; buffering such a net after routing put sg13g2_buf_2 cells on long
  # wires (trial T3's second round -0.033 -> -1.217 ns, run R4's +0.082 -> -0.262 ns), so nets with
  # diodes are held for this repair
  set diode_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diode_nets $net
        $net setDoNotTouch 1
        break
      }
    }
  }
  repair_design -slew_margin 20 -cap_margin 20
  foreach net $diode_nets { $net setDoNotTouch 0 }
  set_case_analysis 0 [get_ports scan_en]
  # sizing only: a resized cell keeps its pins on the extracted wires, whereas a pin swap or a new
  # buffer leaves a load pin or net that the resizer times with no wire (in run R3 the second round
  # read +0.053 ns after three pin swaps and one resize, and its extracted result -0.267 ns)
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup
  upsize_electrical_drivers $reports/electrical_drivers.rpt
  buffer_electrical_drivers $reports/electrical_buffers.rpt $::env(ECO_REPORTS)
  # the prefix names the round, since a second round would create cells of the first one's names
  repair_scan_hold scan_hold_$::env(ECO_REPORTS) 0.03 ""
  repair_timing -hold -hold_margin 0.03
}

# only new and resized cells move; the rest stay where they were routed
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
puts "eco: [dict size $movable] new or resized cells, [llength $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

file delete $reports/drc.rpt
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1

# longer wires on rerouted nets can break the antenna rules again; one diode a round left a
# 600 um write-bus net over the Metal2 ratio three rounds running (346 against 200, run R4's first
# attempt), so the repair aims 20% under the limit
foreach net [$block getNets] { $net setDoNotTouch 0 }
set antennas [check_antennas -report_file $reports/antennas_first.rpt]
for {set round 1} {$antennas && $round <= 5} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $reports/antennas.rpt]
}

# a net that the diodes leave over the limit is split: the gate pins that the report names go behind a
# buffer at their centre, so that the long wire ends at the buffer's input and the short new net at the
# gates (trial W16's first round left bit 39 of the even write bus at 279 against 200 at bank 6's
# register after five rounds and four diodes; the buffer brought it under the limit)
set splits 0
for {set round 1} {$antennas && $round <= 2} {incr round} {
  global_route -start_incremental
  set split_before [netlist_state]
  incr splits [split_antenna_nets $reports/antennas.rpt antenna_split_$::env(ECO_REPORTS)_$round]
  set split_cells {}
  foreach inst [changed_insts $split_before] { dict set split_cells [$inst getName] 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $split_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach net [changed_nets $split_before] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $reports/antennas.rpt]
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $log]} { error "check_placement found illegal cells after the ECO" }
set unconnected [supply_problems]
if {[llength $unconnected]} { error "[llength $unconnected] supply pin(s) are not on their net after the ECO" }

set markers [count_markers $reports/drc.rpt]
set stream [open $reports/route.rpt w]
puts $stream "new or resized cells: [dict size $movable]"
puts $stream "rerouted nets: [llength $touched]"
puts $stream "router markers: $markers"
puts $stream "nets split for the antenna rules: $splits"
puts $stream "nets breaking the antenna rules: $antennas"
close $stream
puts "eco: $markers router markers, $splits nets split, $antennas nets breaking the antenna rules"
# router markers stop the stage; a net left over the antenna limit goes on to sign-off, whose antenna
# check fails on it and names it, since a first pass is judged on its whole record
if {$markers} {
  write_db $reports/unclean.odb
  error "the ECO route left $markers router markers and $antennas antenna nets"
}
if {$antennas} { puts "eco: WARNING $antennas nets still break the antenna rules, see $reports/antennas.rpt" }

# the database is written ahead of extraction, which drops the router's patches
write_picture $reports/picture.txt
write_db $target_db

extract_corners $reports/after.spef
read_corners $reports/after.spef
set after_figures [report_state after]
set stream [open $reports/summary.rpt w]
puts $stream [format "%-28s %16s %16s" "" before after]
foreach corner {slow fast} {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set cells {}
    foreach figures [list $before_figures $after_figures] {
      lassign [dict get $figures $corner $side] worst total count
      lappend cells [format "%.3f / %.3f (%d)" $worst $total $count]
    }
    puts $stream [format "%-28s %16s %16s" "$corner $check WNS / TNS (ns)" {*}$cells]
  }
}
foreach check {slew capacitance fanout} {
  puts $stream [format "%-28s %16d %16d" "$check violations" [dict get $before_figures $check] [dict get $after_figures $check]]
}
puts $stream [format "%-28s %16s %16d" "new or resized cells" "" [dict size $movable]]
puts $stream [format "%-28s %16s %16d" "rerouted nets" "" [llength $touched]]
puts $stream [format "%-28s %16s %16d" "router markers" "" $markers]
puts $stream [format "%-28s %16s %16d" "antenna nets" "" $antennas]
puts $stream [join $port_references \n]
close $stream
report_area $reports/summary.rpt
puts [read [set stream [open $reports/summary.rpt]]][close $stream]
