source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
set_thread_count $threads

# clock tree limits in ns: every register within sign-off's 300 ps port-register window of the mean,
# each SRAM clock within one setup uncertainty (256 ps) of its read-data registers, and an insertion
# delay whose 10% early-to-late spread under the 5% derates stays within that uncertainty
set register_skew_limit 0.600
set sram_offset_limit 0.256
set insertion_limit 2.560
set clock_corners {slow fast}
set slew_corners {slow typical fast}
set arrival_corners {slow typical fast}

set failures 0
proc result {passed check detail} {
  global failures
  if {$passed} {
    puts "PASS $check: $detail"
  } else {
    puts "FAIL $check: $detail"
    incr failures
  }
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "check_final: $name is not set" }
  if {![file exists $::env($name)]} { error "check_final: $::env($name) does not exist ($name)" }
  return $::env($name)
}

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
}

# worst rise or fall slew at a pin over the scenes given, in ns
proc slew_at {pin scenes} {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge $scenes max 0 4]
      if {![string is double -strict $value]} { error "check_final: unparsed slew $value at [get_full_name $pin]" }
      set slew [expr {max($slew, $value)}]
    }
  }
  return $slew
}

proc finish {} {
  global failures
  if {$failures} { error "check_final: $failures check(s) failed" }
  puts "check_final: every check passed"
}

set part [expr {[info exists ::env(FINAL_CHECK)] ? $::env(FINAL_CHECK) : "layout"}]
if {$part ni {layout clocks test}} { error "check_final: FINAL_CHECK is $part, not layout, clocks or test" }
read_db [required FINAL_DB]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

if {$part eq "layout"} {

  # outline against the floorplan
  set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/floorplan.odb"}]
  if {![file exists $floorplan_db]} { error "check_final: $floorplan_db does not exist, so the outline has nothing to compare with" }
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_db
  set floorplan_block [[$floorplan getChip] getBlock]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($ratio - $aspect_ratio) <= 0.01}] outline \
    [format "die %.2f x %.2f um, width %.3f x height, %.1f planned" [microns [$die dx]] [microns [$die dy]] $ratio $aspect_ratio]
  foreach {name final planned} [list die $die [$floorplan_block getDieArea] core $core [$floorplan_block getCoreArea]] {
    set same [expr {[$final xMin] == [$planned xMin] && [$final yMin] == [$planned yMin] &&
      [$final xMax] == [$planned xMax] && [$final yMax] == [$planned yMax]}]
    result $same outline [format "%s (%.2f %.2f) (%.2f %.2f) um, %s at the floorplan" $name \
      [microns [$final xMin]] [microns [$final yMin]] [microns [$final xMax]] [microns [$final yMax]] [expr {$same ? "as" : "not as"}]]
  }
  odb::dbDatabase_destroy $floorplan
  if {![info exists frozen_die]} {
    result 0 "frozen outline" "the flow settings give no frozen die"
  } else {
    result [expr {abs([microns [$die dx]] - [lindex $frozen_die 0]) < 0.001 && abs([microns [$die dy]] - [lindex $frozen_die 1]) < 0.001}] \
      "frozen outline" [format "die %.2f x %.2f um, frozen %s" [microns [$die dx]] [microns [$die dy]] $frozen_die]
  }

  # utilization and density after every repair; fill is left out, every other standard cell counts
  set cell_area 0.0
  set macro_area 0.0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set density [expr {$cell_area / $row_area}]
  result [expr {$density <= $region_density_limit}] utilization \
    [format "%.1f%% of the core (%.0f um2 of cells, %.0f um2 of macros, %d fill cells left out), cells %.1f%% of the row area, limit %.0f%%" \
      [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $fill [expr {100 * $density}] [expr {100 * $region_density_limit}]]

  # a cell counts in the region that holds its centre, as in the floorplan check
  set regions [floorplan_regions $bank_master]
  set figures {}
  foreach {name x0 y0 x1 y1} $regions {
    set rows 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set width [expr {min($x1, [microns [$box xMax]]) - max($x0, [microns [$box xMin]])}]
      set height [expr {min($y1, [microns [$box yMax]]) - max($y0, [microns [$box yMin]])}]
      if {$width > 0 && $height > 0} { set rows [expr {$rows + $width * $height}] }
    }
    dict set figures $name [list $rows 0.0 0]
  }
  dict set figures elsewhere [list 0.0 0.0 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set where elsewhere
    foreach {name x0 y0 x1 y1} $regions {
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set where $name; break }
    }
    lassign [dict get $figures $where] rows area count
    dict set figures $where [list $rows [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}] [incr count]]
  }
  dict for {name values} $figures {
    lassign $values rows area count
    if {$name eq "elsewhere"} {
      result [expr {$count == 0}] density "$count cells outside the regions"
      continue
    }
    set density [expr {$rows > 0 ? $area / $rows : 1.0}]
    result [expr {$density <= $region_density_limit}] "density $name" \
      [format "%.1f%% (%d cells, %.0f of %.0f um2 of rows), limit %.0f%%" [expr {100 * $density}] $count $area $rows [expr {100 * $region_density_limit}]]
  }

  # pin sides
  set misplaced {}
  set counts {west 0 east 0}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want {}
    foreach pattern $west_pins { if {[string match $pattern $name]} { lappend want west } }
    foreach pattern $east_pins { if {[string match $pattern $name]} { lappend want east } }
    set sides {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMin] <= [$die xMin]} { lappend sides west
        } elseif {[$box xMax] >= [$die xMax]} { lappend sides east
        } elseif {[$box yMax] >= [$die yMax]} { lappend sides "north edge"
        } elseif {[$box yMin] <= [$die yMin]} { lappend sides "south edge"
        } else { lappend sides inside }
      }
    }
    set sides [lsort -unique $sides]
    if {[llength $want] != 1 || $sides ne $want} {
      lappend misplaced "$name on [expr {[llength $sides] ? [join $sides /] : "no edge"}], [expr {[llength $want] == 1 ? "$want expected" : "in [llength $want] interface lists"}]"
    } else {
      dict incr counts $want
    }
  }
  result [expr {![llength $misplaced]}] pins \
    "[dict get $counts west] west, [dict get $counts east] east[expr {[llength $misplaced] ? ", misplaced: [join [lrange $misplaced 0 4] {; }]" : ""}]"

  # TopMetal2 and the via below it, in wires, pins, obstructions and the cells' own views
  set forbidden {}
  foreach name $forbidden_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "check_final: no layer $name in the technology" }
    lappend forbidden $name
    if {[$layer getLowerLayer] ne "NULL"} { lappend forbidden [[$layer getLowerLayer] getName] }
  }
  set found {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layers [expr {[$box isVia] ? [via_layers $box] : [[$box getTechLayer] getName]}]
        foreach name $layers { if {$name in $forbidden} { dict lappend found "special wire" "[$net getName] on $name" } }
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_RECT]} {
        set layers [[$decoder getLayer] getName]
      } else continue
      foreach name $layers { if {$name in $forbidden} { dict lappend found wire "[$net getName] on $name" } }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] in $forbidden} { dict lappend found pin "[$bterm getName] on [[$box getTechLayer] getName]" }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set name [[[$obstruction getBBox] getTechLayer] getName]
    if {$name in $forbidden} { dict lappend found obstruction "on $name" }
  }
  set masters {}
  foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $forbidden} {
            dict lappend found "cell view" "$name/[$mterm getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $forbidden} {
        dict lappend found "cell view" "$name obstruction on [[$box getTechLayer] getName]"
      }
    }
  }
  set lines {}
  dict for {kind shapes} $found { lappend lines "[llength $shapes] in ${kind}s ([join [lrange [lsort -unique $shapes] 0 2] {, }])" }
  result [expr {![dict size $found]}] TopMetal2 [expr {[dict size $found] ? [join $lines "; "] :
    "no [join $forbidden { or }] in wires, special wires, pins, obstructions or the views of [dict size $masters] masters"}]

  finish
  exit
}

# one mode on the extracted parasitics
set mode [expr {[info exists ::env(FINAL_MODE)] ? $::env(FINAL_MODE) : "func"}]
set sdc [expr {[info exists ::env(FINAL_SDC)] ? $::env(FINAL_SDC) : "constraints/$mode.sdc"}]
if {![file exists $sdc]} { error "check_final: $sdc does not exist" }
# clock-path slew limits and input drives in the mode's constraints and the files that they source
set files [list $sdc]
set limits {}
set drives {}
for {set index 0} {$index < [llength $files]} {incr index} {
  set file [lindex $files $index]
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {whole name} [regexp -all -inline -line {^\s*source\s+.*?([\w./-]+\.sdc)\]?\s*$} $text] {
    set path [expr {[file exists $name] ? $name : [file join [file dirname $file] [file tail $name]]}]
    if {![file exists $path]} { error "check_final: $file sources $name, which does not exist" }
    if {$path ni $files} { lappend files $path }
  }
  foreach {whole value} [regexp -all -inline -line {^\s*set_max_transition\s+.*-clock_path.*?\s([0-9.]+)\s} $text] {
    lappend limits $value
  }
  if {[regexp -line {^\s*set_max_transition\s+.*-clock_path} $text] && ![llength $limits]} {
    error "check_final: unparsed set_max_transition -clock_path in $file"
  }
  foreach {whole arguments} [regexp -all -inline -line {^\s*set_driving_cell\s+(.*)$} $text] {
    if {![regexp {\-lib_cell\s+(\S+)} $arguments -> cell] || ![regexp {\-pin\s+(\S+)} $arguments -> pin] ||
        ![regexp {(\[.*\])\s*$} $arguments -> objects]} {
      error "check_final: unparsed set_driving_cell in $file: $arguments"
    }
    lappend drives [list $cell $pin $objects]
  }
}
set loaded [expr {$part eq "test" ? {slow} : $slew_corners}]

# FINAL_SPEF names one file for every corner, or corner=file pairs
if {![info exists ::env(FINAL_SPEF)] || $::env(FINAL_SPEF) eq ""} { error "check_final: FINAL_SPEF is not set" }
set spef {}
foreach item $::env(FINAL_SPEF) {
  if {[regexp {^(\w+)=(.+)$} $item -> corner file]} {
    dict set spef $corner $file
  } else {
    foreach corner $loaded { dict set spef $corner $item }
  }
}
foreach corner $loaded {
  if {![dict exists $spef $corner]} { error "check_final: FINAL_SPEF gives no file for the $corner corner" }
  if {![file exists [dict get $spef $corner]]} { error "check_final: [dict get $spef $corner] does not exist (FINAL_SPEF, $corner)" }
}

source $macro_list
read_views $loaded
set ::clock_tree_built 1
read_constraints $sdc 0
foreach corner $loaded { read_spef -corner $corner [dict get $spef $corner] }

if {$part eq "test"} {

  # scan_en and test_mode with their case analysis lifted. Both modes hold them constant and time none
  # of their nets, although scan_en reaches every scan flop and clock gate.
  set test_ports {scan_en test_mode}
  set test_transition_limit 1.5
  unset_case_analysis [get_ports $test_ports]
  sta::worst_slack_cmd max
  set scene [sta::find_scene slow]
  set scenes [list $scene]

  # max_capacitance of every output pin in the slow Liberty, or the library default, in pF
  set stream [open $cell_lib(slow)]
  set capacitance_limits {}
  set cell ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*capacitive_load_unit\s*\(\s*(\S+?)\s*,\s*(\w+)\s*\)} $line -> scale unit] && ($scale != 1 || $unit ne "pf")} {
      error "check_final: $cell_lib(slow) gives capacitance in $scale $unit, not 1 pf"
    } elseif {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set default_capacitance_limit $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      if {$cell eq "" || $pin eq ""} { error "check_final: max_capacitance outside a pin in $cell_lib(slow): $line" }
      dict set capacitance_limits $cell/$pin $value
    }
  }
  close $stream
  if {![info exists default_capacitance_limit]} { error "check_final: $cell_lib(slow) has no default_max_capacitance" }
  proc capacitance_limit {cell pin} {
    global capacitance_limits default_capacitance_limit
    expr {[dict exists $capacitance_limits $cell/$pin] ? [dict get $capacitance_limits $cell/$pin] : $default_capacitance_limit}
  }

  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set unannotated [split [utl::redirectStringEnd] \n]

  foreach port $test_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      result 0 "$port nets" "no port $port, or it drives no net"
      continue
    }

    # the port's drive from the constraints
    set drive ""
    foreach entry $drives {
      lassign $entry cell pin objects
      foreach object [subst -nobackslashes -novariables $objects] {
        if {[get_full_name $object] eq $port} { set drive [list $cell $pin] }
      }
    }
    if {$drive eq ""} {
      result 0 "$port capacitance slow" "[join $files {, }] give $port no driving cell, so its load has no limit"
      continue
    }

    # the nets of the port and of the buffers, inverters and delay cells that it feeds
    set nets [list [$bterm getNet]]
    set seen {}
    set tree {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      lappend tree $net
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$load getInst] getMaster] getName]]} continue
        foreach out [[$load getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }

    set bare {}
    set pins [list [sta::find_pin $port]]
    set drivers [list [list [sta::find_pin $port] [$bterm getNet] {*}$drive]]
    set loads 0
    set names [dict create]
    foreach net $tree { dict set names [$net getName] 1 }
    foreach line $unannotated {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} continue
      set sta_pin [sta::find_pin $name]
      if {$sta_pin eq "NULL"} { error "check_final: unparsed line in the annotation report: $line" }
      set sta_net [$sta_pin net]
      if {$sta_net ne "NULL" && [dict exists $names [get_full_name $sta_net]]} { lappend bare $name }
    }
    foreach net $tree {
      foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set sta_pin [sta::find_pin $name]
        if {$sta_pin eq "NULL"} { error "check_final: $name is in the database but not in the timing graph" }
        lappend pins $sta_pin
        if {[$iterm isOutputSignal]} {
          lappend drivers [list $sta_pin $net [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        } elseif {![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
          incr loads
        }
      }
    }
    result [expr {![llength $bare]}] "$port parasitics slow" \
      "[llength $bare] pins without parasitics on the [llength $tree] nets, from [dict get $spef slow][expr {[llength $bare] ? ": [lrange $bare 0 4]" : ""}]"

    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
      set slew [slew_at $pin $scenes]
      if {$slew > $test_transition_limit} { incr over }
      if {$slew >= $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    result [expr {!$over}] "$port slew slow" \
      [format "%d of %d pins over %.3f ns on %d nets to %d loads, worst %.3f ns at %s" \
        $over [llength $pins] $test_transition_limit [llength $tree] $loads $worst $worst_pin]

    set worst_ratio 0.0
    set worst_detail ""
    set over 0
    foreach entry $drivers {
      lassign $entry pin net cell cell_pin
      set load [expr {[[sta::find_net [$net getName]] capacitance $scene max] * 1e12}]
      set limit [capacitance_limit $cell $cell_pin]
      if {$load > $limit} { incr over }
      if {$load / $limit >= $worst_ratio} {
        set worst_ratio [expr {$load / $limit}]
        set worst_detail [format "%.4f pF at %s (%s/%s, limit %.4f pF)" $load [get_full_name $pin] $cell $cell_pin $limit]
      }
    }
    result [expr {!$over}] "$port capacitance slow" \
      "$over of [llength $drivers] drivers over their Liberty max_capacitance, largest share $worst_detail"
  }

  finish
  exit
}

# every driver on the tree must carry parasitics
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set log [utl::redirectStringEnd]
set bare {}
foreach line [split $log \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
    set term [$inst findITerm $pin_name]
  } else {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} { error "check_final: unparsed line in the annotation report: $line" }
  set net [$term getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend bare $name }
}
result [expr {![llength $bare]}] "parasitics $mode" \
  "[llength $bare] clock-tree drivers without parasitics from [join [lsort -unique [dict values $spef]] {, }][expr {[llength $bare] ? ": [lrange $bare 0 4]" : ""}]"

# arrival of the rising edge at each clock pin, midway between early and late, by clock and corner
sta::worst_slack_cmd max
proc arrivals {pin} {
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner seconds} $corners { dict set found $clock $corner [expr {$seconds * 1e9}] }
  }
  return $found
}

foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match *gcp* [[$inst getMaster] getName]]} continue
  dict for {clock corners} [arrivals $pin] {
    dict for {corner time} $corners { lappend register_times($clock,$corner) $time }
  }
}
set sram_pins {}
foreach macro [macro_instances] {
  set pin [get_pins "[$macro getName]/A_CLK"]
  dict set sram_pins [$macro getName] [arrivals $pin]
  dict for {clock corners} [dict get $sram_pins [$macro getName]] {
    dict for {corner time} $corners { lappend sram_times($clock,$corner) $time }
  }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

foreach clock {clk_core clk_ring} {
  foreach corner $clock_corners {
    set label "$clock $mode $corner"
    if {![info exists register_times($clock,$corner)]} {
      result 0 "skew $label" "no propagated arrival at any register clock pin"
      continue
    }
    set times $register_times($clock,$corner)
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set latest $high
    result [expr {$high - $low <= $register_skew_limit}] "skew $label" \
      [format "%.3f ns at %d registers (arrival %.3f to %.3f, mean %.3f), limit %.3f" \
        [expr {$high - $low}] [llength $times] $low $high [mean $times] $register_skew_limit]
    if {[info exists sram_times($clock,$corner)]} {
      set times $sram_times($clock,$corner)
      set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
      puts [format "INFO insertion %s: %d SRAM clock pins, arrival %.3f to %.3f, mean %.3f ns" $label [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    }
    result [expr {$latest <= $insertion_limit}] "insertion $label" \
      [format "latest arrival %.3f ns at a register or SRAM clock pin, limit %.3f" $latest $insertion_limit]
  }
}

# mean register arrival against release 2.1's, since the top level counts every port budget from it;
# the derivative has no integrated start and no release 2.1 figure, so its trees are held by the skew
# and insertion lines above only
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "eunice_arq"}]
if {$mode eq "func" && $level ne "eunice_arq"} {
  puts "SKIP arrival $mode: $level has no integrated start, so no release 2.1 arrival applies; skew and insertion hold its trees"
} elseif {$mode eq "func"} {
  source [file join [file dirname [info script]] clock_reference.tcl]
  set reference {}
  foreach {clock corner registers model_min model_max views_mean} $clock_reference { dict set reference $clock $corner $registers }
  foreach clock {clk_core clk_ring} {
    foreach corner $arrival_corners {
      set label "arrival $clock $mode $corner"
      if {![info exists register_times($clock,$corner)]} {
        result 0 $label "no propagated arrival at any register clock pin"
        continue
      }
      set times $register_times($clock,$corner)
      if {![dict exists $reference $clock $corner]} {
        result 0 $label [format "mean %.3f ns at %d registers, no release 2.1 figure in flow/clock_reference.tcl" [mean $times] [llength $times]]
        continue
      }
      set moved [expr {[mean $times] - [dict get $reference $clock $corner]}]
      result [expr {abs($moved) <= $clock_tolerance}] $label \
        [format "mean %.3f ns at %d registers, release 2.1 %.3f ns, moved %+.3f, limit %.3f" \
          [mean $times] [llength $times] [dict get $reference $clock $corner] $moved $clock_tolerance]
    }
  }
}

# each SRAM clock pin against the mean of its read-data registers
foreach macro [macro_instances] {
  set registers [read_registers $macro]
  set name [$macro getName]
  if {![llength $registers]} {
    result 0 "sram clock $mode" "$name: no read-data register found"
    continue
  }
  foreach corner $clock_corners {
    set times {}
    set clock ""
    foreach register $registers {
      dict for {clock corners} [arrivals [get_pins "[$register getName]/CLK"]] { lappend times [dict get $corners $corner] }
    }
    if {![dict exists $sram_pins $name $clock $corner] || ![llength $times]} {
      result 0 "sram clock $mode $corner" "$name: no propagated arrival at the clock pin or its registers"
      continue
    }
    set offset [expr {[dict get $sram_pins $name $clock $corner] - [mean $times]}]
    result [expr {abs($offset) <= $sram_offset_limit}] "sram clock $mode $corner" \
      [format "%s: pin %.3f ns, %d read-data registers at %.3f ns, offset %+.3f, limit %.3f" \
        $name [dict get $sram_pins $name $clock $corner] [llength $times] [mean $times] $offset $sram_offset_limit]
  }
}

if {![llength $limits]} {
  puts "SKIP clock slew $mode: [join $files {, }] set no clock-path slew limit (set_max_transition -clock_path), so none is applied and no slew is measured"
} else {
  set limit [tcl::mathfunc::min {*}$limits]
  # the pins that carry a clock in the timing graph, from the clock ports through buffers, gates and muxes
  # to the register and SRAM clock pins; a net type would miss nets behind a clock gate that kept SIGNAL
  set pins {}
  set kinds {}
  foreach port [all_inputs] {
    set pin [sta::find_pin [get_full_name $port]]
    if {[sta::is_clock $pin]} {
      lappend pins $pin
      dict incr kinds port
    }
  }
  foreach pin [get_pins *] {
    if {![sta::is_clock $pin]} continue
    lappend pins $pin
    dict incr kinds [regsub {_\d+$} [get_property [$pin instance] ref_name] {}]/[get_property $pin lib_pin_name]
  }
  puts "INFO clock slew $mode: [llength $pins] clock-tree pins ([join [lmap {kind count} $kinds {list $count $kind}] {, }])"
  foreach corner $slew_corners {
    array unset keys
    array set keys [list -scenes $corner]
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
      set slew [slew_at $pin $scenes]
      if {$slew > $limit} { incr over }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    result [expr {!$over}] "clock slew $mode $corner" \
      [format "%d of %d clock-tree pins over %.3f ns, worst %.3f ns at %s" $over [llength $pins] $limit $worst $worst_pin]
  }
}

finish
