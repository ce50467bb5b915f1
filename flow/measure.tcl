# defaults for the settings, which take the build folder and threads from the environment
foreach {name value} {BUILD_DIR build/eunice_arq THREADS 1} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
set_thread_count $threads

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "measure: $name is not set" }
  return $::env($name)
}

proc existing {path what} {
  if {![file exists $path]} { error "measure: $path does not exist ($what)" }
  return $path
}

set reports [expr {[info exists ::env(MEASURE_REPORTS)] ? $::env(MEASURE_REPORTS) : "$build/measure"}]
file mkdir $reports
set database [existing [required MEASURE_DB] MEASURE_DB]
set activity [existing [required MEASURE_ACTIVITY] MEASURE_ACTIVITY]
set scope [required MEASURE_SCOPE]
# global_route takes the parasitics from the database's global route instead of extracted files
set spef {}
set estimate [expr {[required MEASURE_SPEF] eq "global_route"}]
if {!$estimate} {
  foreach item $::env(MEASURE_SPEF) {
    if {![regexp {^(typical|slow|fast)=(.+)$} $item -> corner file]} { error "measure: MEASURE_SPEF item $item is not corner=file" }
    dict set spef $corner [existing $file "MEASURE_SPEF, $corner"]
  }
  foreach corner {typical slow fast} {
    if {![dict exists $spef $corner]} { error "measure: MEASURE_SPEF gives no file for the $corner corner" }
  }
}
set changes [expr {[info exists ::env(MEASURE_CHANGES)] ? [existing $::env(MEASURE_CHANGES) MEASURE_CHANGES] : ""}]

# stage of each instance
set stage_of {}
set stages {}
if {[info exists ::env(MEASURE_STAGES)]} {
  foreach item $::env(MEASURE_STAGES) {
    if {![regexp {^(\w+)=(.+)$} $item -> stage file]} { error "measure: MEASURE_STAGES item $item is not stage=database" }
    set stage_db [odb::dbDatabase_create]
    odb::read_db $stage_db [existing $file "MEASURE_STAGES, $stage"]
    foreach inst [[[$stage_db getChip] getBlock] getInsts] {
      if {![dict exists $stage_of [$inst getName]]} { dict set stage_of [$inst getName] $stage }
    }
    odb::dbDatabase_destroy $stage_db
    lappend stages $stage
  }
}

read_db $database
set block [ord::get_db_block]
foreach corner {typical slow fast} {
  set macro_libs($corner) [lsearch -all -inline -not -regexp [glob $sram_dir/lib/*_$sram_corner($corner).lib] $withdrawn_pattern]
}
read_views {typical slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func 0
if {$estimate} {
  source $platform/setRC.tcl
  # wire_rc.tcl scales the nominal rules for the slow and fast corners, and typical takes them as they are
  set stream [open [file join [file dirname [info script]] wire_rc.tcl]]
  eval [string map {"slow 1.12" "slow 1.12 typical 1.00"} [read $stream]]
  close $stream
  estimate_parasitics -global_routing
} else {
  foreach corner {typical slow fast} { read_spef -corner $corner [dict get $spef $corner] }
}
set parasitics [expr {$estimate ? "global-route estimate" : "SPEF [file tail [dict get $spef typical]]"}]

proc plain {name} { string map {\\ {}} $name }

# slew at the slow corner
array set scene_keys [list -scenes slow]
set slow_scenes [sta::parse_scenes_or_all scene_keys]
proc pin_slew {pin} {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge $::slow_scenes max 0 4]
      if {![string is double -strict $value]} { error "measure: unparsed slew $value at [get_full_name $pin]" }
      set slew [expr {max($slew, $value)}]
    }
  }
  return $slew
}

proc area {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc loads {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc mw {watts} { format %.3f [expr {$watts * 1e3}] }

proc write_table {file title header rows {format ""}} {
  set stream [open $file a]
  puts $stream "$title\n"
  if {$format eq ""} { set format [string repeat "%-14s " [llength $header]] }
  puts $stream [string trimright [format $format {*}$header]]
  foreach row $rows { puts $stream [string trimright [format $format {*}$row]] }
  puts $stream ""
  close $stream
}

# cell classes

lassign [clock_network] clock_nets clock_buffers
set on_clock {}
foreach net $clock_nets { dict set on_clock [$net getId] 1 }
set clock_cell {}
foreach inst $clock_buffers { dict set clock_cell [$inst getName] 1 }

proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {$name eq "sg13g2_antennanp"} { return "antenna diode" }
  if {[regexp {^sg13g2_tie(hi|lo)} $name]} { return "tie cell" }
  if {$name eq "sg13g2_slgcp_1"} { return "clock gate" }
  if {[dict exists $::clock_cell [$inst getName]]} { return "clock buffer" }
  if {[regexp {^sg13g2_s?df} $name]} { return flop }
  if {[regexp {^sg13g2_dl[lh]} $name]} { return latch }
  if {[regexp {^sg13g2_dlygate} $name]} { return "hold cell" }
  if {[regexp {^sg13g2_buf_} $name]} { return buffer }
  if {[regexp {^sg13g2_inv_} $name]} { return inverter }
  return logic
}

proc power_group {class} {
  switch -- $class {
    macro { return macros }
    flop - latch { return sequential }
    "clock gate" - "clock buffer" { return "clock network" }
    default { return combinational }
  }
}

# unit from the kept path, e.g. g_bank[3].u_bank.wdata[5]_reg
proc unit_name {name} {
  if {[regexp {^(u_[a-z0-9_]+|g_[a-z0-9_]+\[\d+\])\.} [plain $name] -> unit]} { return $unit }
  return ""
}

# name pattern, place1234 reads placeN
proc name_pattern {name} {
  set name [plain $name]
  if {[regexp {^_\d+_$} $name]} { return "_N_" }
  regsub -all {\[\d+\]} $name {[*]} name
  regsub -all {\d+} $name N name
  return $name
}

set insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lappend insts $inst
}
set class {}
foreach inst $insts { dict set class [$inst getName] [cell_class $inst] }

# workload activity
if {[string match *.vcd* $activity]} {
  read_vcd -scope $scope $activity
} else {
  read_saif -scope $scope $activity
}
# a pin of the ungated tree takes its clock's activity, which the simulation repeats
set origins {}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} continue
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
set pins [tcl::mathop::+ {*}[dict values $origins]]
set annotated 0
foreach origin {saif vcd clock} { if {[dict exists $origins $origin]} { incr annotated [dict get $origins $origin] } }
set coverage [expr {$pins ? double($annotated) / $pins : 0.0}]
set origin_note [join [lmap {origin count} $origins { string cat $count " " $origin }] ", "]
puts [format "measure: %d of %d pins take the workload's activity (%s)" $annotated $pins $origin_note]
if {$coverage < 0.95} { error "measure: [format %.1f [expr {100 * $coverage}]]% of the pins take their activity from $activity under $scope, 95% needed" }

proc density {pin} { lindex [get_property [get_pins $pin] activity] 0 }
proc duty {pin} { lindex [get_property [get_pins $pin] activity] 1 }

# power of each instance
set typical [sta::find_scene typical]
set power {}
foreach inst $insts {
  set sta_inst [get_cells [$inst getName]]
  dict set power [$inst getName] [lrange [sta::instance_power $sta_inst $typical] 0 3]
}
set stream [open $reports/instances.tsv w]
puts $stream "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $insts {
  puts $stream [join [list [plain [$inst getName]] [[$inst getMaster] getName] [dict get $class [$inst getName]] {*}[dict get $power [$inst getName]]] \t]
}
close $stream

proc total {names {field 3}} {
  set sum 0.0
  foreach name $names { set sum [expr {$sum + [lindex [dict get $::power $name] $field]}] }
  return $sum
}

# units
# a cell whose name keeps no path takes the unit of the nearest named cells that it drives
set unit {}
set named {}
set frontier {}
foreach inst $insts {
  set name [$inst getName]
  if {[dict get $class $name] in {"clock gate" "clock buffer"}} continue
  set found [unit_name $name]
  if {$found eq "" && [dict get $class $name] in {flop latch}} { set found "top level" }
  if {$found ne ""} {
    dict set unit $name $found
    dict set named $name 1
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set sources {}
  set votes {}
  foreach inst $frontier {
    set label [dict get $unit [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [dict exists $on_clock [$net getId]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $unit [$source getName]] || [dict get $class [$source getName]] in {"clock gate" "clock buffer"}} continue
      dict set sources [$source getName] $source
      dict incr votes [list [$source getName] $label]
    }
  }
  # a cell that feeds several units equally is shared, and so is the logic that only it drives
  set best {}
  dict for {key count} $votes {
    lassign $key name label
    if {![dict exists $best $name] || $count > [lindex [dict get $best $name] 1]} {
      dict set best $name [list $label $count]
    } elseif {$count == [lindex [dict get $best $name] 1] && $label ne [lindex [dict get $best $name] 0]} {
      dict set best $name [list shared $count]
    }
  }
  set frontier {}
  dict for {name choice} $best {
    dict set unit $name [lindex $choice 0]
    lappend frontier [dict get $sources $name]
  }
}

# clock cells with the unit of their gate
set gates {}
foreach inst $insts {
  if {[dict get $class [$inst getName]] eq "clock gate"} { lappend gates $inst }
}
proc gated_tree {gate} {
  set cells {}
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[dict exists $::clock_cell [$inst getName]]} {
        lappend cells $inst
        lappend nets [output_net $inst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $cells $sinks
}
set behind {}
foreach gate $gates {
  set gate_unit [unit_name [$gate getName]]
  if {$gate_unit eq ""} { set gate_unit "top level" }
  dict set unit [$gate getName] $gate_unit
  lassign [gated_tree $gate] cells sinks
  foreach cell $cells { dict set unit [$cell getName] $gate_unit }
  dict set behind [$gate getName] [list $cells $sinks]
}
foreach inst $insts {
  if {![dict exists $unit [$inst getName]]} {
    dict set unit [$inst getName] [expr {[dict get $class [$inst getName]] eq "clock buffer" ? "clock distribution" : "top level"}]
  }
}

# power by group and unit
file delete $reports/power.rpt
set groups {}
foreach inst $insts {
  dict lappend groups [power_group [dict get $class [$inst getName]]] [$inst getName]
}
set rows {}
set everything {}
foreach group {sequential "clock network" combinational macros} {
  set names [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
  lappend everything {*}$names
  lappend rows [list $group [llength $names] [mw [total $names 0]] [mw [total $names 1]] [mw [total $names 2]] [mw [total $names 3]]]
}
lappend rows [list total [llength $everything] [mw [total $everything 0]] [mw [total $everything 1]] [mw [total $everything 2]] [mw [total $everything 3]]]
write_table $reports/power.rpt "Power by group, typical corner, [file tail $activity] under $scope, $parasitics (pins: $origin_note)" \
  {group cells "internal mW" "switching mW" "leakage mW" "total mW"} $rows "%-16s %8s %12s %13s %11s %9s"

set by_unit {}
foreach inst $insts {
  set name [$inst getName]
  dict lappend by_unit [dict get $unit $name] $name
}
set rows {}
foreach key [lsort [dict keys $by_unit]] {
  set names [dict get $by_unit $key]
  set row [list $key [llength $names]]
  set unit_area 0.0
  set flops 0
  set attributed 0.0
  foreach name $names {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isBlock]} { set unit_area [expr {$unit_area + [area $inst]}] }
    if {[dict get $class $name] eq "flop"} { incr flops }
    if {![dict exists $named $name] && [dict get $class $name] ni {"clock gate" "clock buffer"}} { set attributed [expr {$attributed + [area $inst]}] }
  }
  lappend row $flops [format %.0f $unit_area] [format %.0f $attributed]
  set split {}
  foreach name $names { dict lappend split [power_group [dict get $class $name]] $name }
  foreach group {sequential "clock network" combinational macros} {
    lappend row [mw [expr {[dict exists $split $group] ? [total [dict get $split $group]] : 0.0}]]
  }
  lappend row [mw [total $names]]
  lappend rows $row
}
write_table $reports/power.rpt "Power and area by unit (cells without a path in their name are counted with the nearest named cells that they drive; area in um2 of standard cells, of which by that rule)" \
  {unit cells flops "area" "by drive" sequential "clock net" combinational macros total} $rows \
  "%-20s %7s %6s %9s %9s %11s %10s %14s %8s %8s"

utl::redirectStringBegin
report_power -scene typical -digits 4
set stream [open $reports/power.rpt a]
puts $stream "OpenSTA's own grouping\n[utl::redirectStringEnd]"
close $stream

# cells and area by class
file delete $reports/cells.rpt
set by_class {}
foreach inst $insts { dict lappend by_class [dict get $class [$inst getName]] $inst }
set cell_area 0.0
foreach inst $insts {
  if {![[$inst getMaster] isBlock]} { set cell_area [expr {$cell_area + [area $inst]}] }
}
proc class_row {label members} {
  set sum 0.0
  foreach inst $members { set sum [expr {$sum + [area $inst]}] }
  list $label [llength $members] [format %.0f $sum] [format %.1f%% [expr {100 * $sum / $::cell_area}]] \
    [mw [total [lmap inst $members { $inst getName }]]]
}
set rows {}
foreach key {flop latch "clock gate" "clock buffer" "hold cell" buffer inverter "tie cell" "antenna diode" logic} {
  if {[dict exists $by_class $key]} { lappend rows [class_row $key [dict get $by_class $key]] }
}
set standard {}
foreach inst $insts {
  if {![[$inst getMaster] isBlock]} { lappend standard $inst }
}
lappend rows [class_row "standard cells" $standard]
lappend rows [lreplace [class_row macros [dict get $by_class macro]] 3 3 -]
write_table $reports/cells.rpt "Cells by class, fill and tap cells left out (area in um2, share of the standard-cell area, power in mW)" \
  {class cells "area" share "power"} $rows "%-16s %7s %10s %7s %9s"

# name patterns and stages
proc stage_label {inst} {
  set name [$inst getName]
  if {[dict exists $::stage_of $name]} { return [dict get $::stage_of $name] }
  if {[llength $::stages]} { return "after [lindex $::stages end]" }
  return "not read"
}
foreach key {buffer "hold cell" "clock buffer" "tie cell"} {
  set groups {}
  foreach inst [dict get $by_class $key] {
    dict lappend groups [list [name_pattern [$inst getName]] [stage_label $inst] [[$inst getMaster] getName]] $inst
  }
  set rows {}
  dict for {group members} $groups { lappend rows [concat [class_row "" $members] $group] }
  set rows [lmap row [lsort -integer -decreasing -index 1 $rows] { list [lindex $row 5] [lindex $row 6] [lindex $row 7] {*}[lrange $row 1 2] [lindex $row 4] }]
  write_table $reports/cells.rpt "[string totitle $key]s by name pattern and the stage database that first holds them" \
    {pattern stage cell cells "area" "power"} $rows "%-56s %-10s %-22s %6s %9s %8s"
}

# data buffer trees
proc buffer_root {inst} {
  set seen 0
  while {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && $seen < 64} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [list none ""] }
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list none ""] }
    set inst [$driver getInst]
    incr seen
  }
  list inst [$inst getName]
}
set causes {}
foreach inst [dict get $by_class buffer] {
  lassign [buffer_root $inst] kind name
  if {$kind eq "port"} {
    set cause [expr {$name in {scan_en test_mode rst_core_n rst_ring_n} ? "port $name" : "other input port"}]
    set net [output_net $inst]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { set cause "output port" }
  } elseif {$kind eq "none"} {
    set cause "no driver"
  } else {
    set root_class [dict get $class $name]
    if {$root_class eq "macro"} {
      set cause "SRAM output"
    } elseif {$root_class in {flop latch}} {
      set cause "register output"
    } else {
      set cause "logic output"
    }
  }
  dict lappend causes $cause $inst
  dict lappend trees [list $kind $name] $inst
}
set rows {}
dict for {cause members} $causes {
  set loads 0
  foreach inst $members { incr loads [llength [loads [output_net $inst]]] }
  lappend rows [concat [class_row $cause $members] $loads]
}
write_table $reports/cells.rpt "Data buffers by the driver at the top of their tree (area um2, power mW, loads driven by the buffers)" \
  {"tree root" cells "area" share "power" loads} [lsort -integer -decreasing -index 1 $rows] "%-22s %6s %9s %7s %8s %7s"
proc end_loads {net} {
  set count 0
  foreach iterm [loads $net] {
    if {![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} { incr count }
  }
  return $count
}
set rows {}
dict for {root members} $trees {
  set loads 0
  set roots {}
  foreach inst $members {
    incr loads [end_loads [output_net $inst]]
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {[llength [$input getBTerms]] || ($driver ne "NULL" && ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]])} {
      dict set roots [$input getId] $input
    }
  }
  foreach net [dict values $roots] { incr loads [end_loads $net] }
  lassign $root kind name
  set driver [expr {$kind eq "inst" ? [[[$block findInst $name] getMaster] getName] : $kind}]
  set least [expr {$loads > 8 ? ($loads - 8 + 6) / 7 : 0}]
  lappend rows [list [string range [plain $name] end-47 end] $driver [llength $members] $loads $least]
}
set rows [lsort -integer -decreasing -index 2 $rows]
set buffers [tcl::mathop::+ {*}[lmap row $rows { lindex $row 2 }]]
set least [tcl::mathop::+ {*}[lmap row $rows { lindex $row 4 }]]
lappend rows [list "all [llength $rows] trees" "" $buffers [tcl::mathop::+ {*}[lmap row $rows { lindex $row 3 }]] $least]
write_table $reports/cells.rpt "Data buffer trees: the driver at the top, its buffers, the loads that they drive, and the fewest buffers that a fanout of 8 needs (the 25 largest and the sum of all)" \
  {root cell buffers loads "fanout 8"} [concat [lrange $rows 0 24] [lrange $rows end end]] "%-48s %-20s %8s %7s %9s"

# tie cells
set distances {}
set shared_square [dbu 40.0]
set shared_group 8
set kept 0
foreach inst [dict get $by_class "tie cell"] {
  set net [output_net $inst]
  set members [expr {$net eq "NULL" ? {} : [loads $net]}]
  dict incr fanouts [llength $members]
  lassign [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getAvgXY] found x0 y0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    lappend distances [microns [expr {abs($x - $x0) + abs($y - $y0)}]]
    dict lappend squares [list [[$inst getMaster] getName] [expr {$x / $shared_square}] [expr {$y / $shared_square}]] $iterm
  }
}
dict for {key members} $squares { incr kept [expr {([llength $members] + $shared_group - 1) / $shared_group}] }
set distances [lsort -real $distances]
set count [llength $distances]
set stream [open $reports/cells.rpt a]
puts $stream "Tie cells\n"
dict for {fanout number} [lsort -integer -stride 2 $fanouts] { puts $stream [format "  %6d tie cells with %d load(s)" $number $fanout] }
puts $stream [format "  distance to the load: median %.1f um, 90%% %.1f um, largest %.1f um over %d loads" \
  [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {$count * 9 / 10}]] [lindex $distances end] $count]
set tie_area [expr {[area [lindex [dict get $by_class "tie cell"] 0]]}]
puts $stream [format "  loads gathered in %.0f um squares, up to %d to a cell: %d tie cells instead of %d, %.0f um2 less" \
  [microns $shared_square] $shared_group $kept [llength [dict get $by_class "tie cell"]] \
  [expr {([llength [dict get $by_class "tie cell"]] - $kept) * $tie_area}]]
puts $stream ""
close $stream

# clock network by part
proc clock_part {name} {
  set name [plain $name]
  switch -regexp -- $name {
    {^(clock_pad|ring_delay|sram_clock_delay)_} { return "balancing delay" }
    {^(clock_slew|clock_split)} { return "slew and fanout repair" }
    {^sram_clock_buffer_} { return "SRAM clock buffer" }
    {^clock_local_} { return "local tree" }
    {^clk_core_} { return "clk_core distribution" }
    {^(clkbuf_|clk_ring_)} { return "clk_ring tree" }
    default { return "other" }
  }
}
set parts {}
foreach inst [dict get $by_class "clock buffer"] { dict lappend parts [clock_part [$inst getName]] $inst }
dict set parts "clock gate" [dict get $by_class "clock gate"]
set rows {}
set headroom {}
dict for {part members} $parts {
  set sizes {}
  foreach inst $members { dict incr sizes [regsub {^sg13g2_} [[$inst getMaster] getName] {}] }
  set worst 0.0
  foreach inst $members {
    set own 0.0
    foreach iterm [loads [output_net $inst]] {
      set own [expr {max($own, [pin_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
    }
    set worst [expr {max($worst, $own)}]
    set band [expr {$own < 0.08 ? 0 : ($own <= 0.15 ? 1 : 2)}]
    set key [list $part [[$inst getMaster] getName]]
    if {![dict exists $headroom $key]} { dict set headroom $key {0 0 0 0.0} }
    set counts [dict get $headroom $key]
    lset counts $band [expr {[lindex $counts $band] + 1}]
    if {$band == 0} { lset counts 3 [expr {[lindex $counts 3] + [lindex [dict get $power [$inst getName]] 0]}] }
    dict set headroom $key $counts
  }
  lappend rows [concat [class_row $part $members] [format %.3f $worst] [list [join [lmap {size number} $sizes { string cat $number x $size }] " "]]]
}
write_table $reports/cells.rpt "Clock network by part (area um2, power mW, worst slew in ns at the pins that the part drives, slow corner)" \
  {part cells "area" share "power" slew cells} [lsort -real -decreasing -index 4 $rows] "%-24s %6s %9s %7s %8s %7s  %s"
set rows {}
dict for {key counts} $headroom {
  lassign $counts low middle high internal
  lappend rows [list {*}$key $low $middle $high [mw $internal]]
}
write_table $reports/cells.rpt "Clock cells by the worst slew at the pins that each drives, slow corner, and the internal power of those under 0.08 ns (mW)" \
  {part cell "< 0.08 ns" "0.08-0.15" "> 0.15 ns" "internal"} [lsort -index 0 $rows] "%-24s %-16s %10s %10s %10s %9s"

# cells with slack above their smallest size
set resizable {}
foreach key {logic buffer inverter flop} {
  foreach inst [dict get $by_class $key] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> family size]} continue
    set smallest ""
    foreach candidate {1 2 4} {
      set option [[ord::get_db] findMaster ${family}_$candidate]
      if {$option ne "NULL" && "${family}_$candidate" ni [concat $dont_use sg13g2_buf_1]} { set smallest $option; break }
    }
    if {$smallest eq "" || [$smallest getName] eq $master} continue
    set output ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output [[$iterm getMTerm] getName] } }
    if {$output eq ""} continue
    set slack [get_property [get_pins [$inst getName]/$output] slack_max]
    if {$slack eq "" || $slack > 1e20} continue
    lappend resizable [list $slack [expr {[area $inst] - [microns [$smallest getWidth]] * [microns [$smallest getHeight]]}] $key]
  }
}
set rows {}
foreach limit {0.5 1.0 2.0} {
  set cells 0
  set gain 0.0
  foreach entry $resizable {
    lassign $entry slack saved
    if {$slack < $limit} continue
    incr cells
    set gain [expr {$gain + $saved}]
  }
  lappend rows [list "$limit ns" $cells [format %.0f $gain]]
}
lappend rows [list "any" [llength $resizable] [format %.0f [tcl::mathop::+ 0.0 {*}[lmap entry $resizable { lindex $entry 1 }]]]]
write_table $reports/cells.rpt "Cells above the smallest size of their family with at least this setup slack (worst corner, functional mode), and the area that the smallest size would save" \
  {slack cells "um2 saved"} $rows "%-10s %7s %10s"

# clock gates
set rtl_gates {}
foreach gate [dict get $by_class "clock gate"] {
  regsub {_region_\d+$} [$gate getName] {} rtl_name
  dict lappend rtl_gates $rtl_name $gate
}
set all_flops [lmap inst [concat [dict get $by_class flop] [expr {[dict exists $by_class latch] ? [dict get $by_class latch] : {}}]] { $inst getName }]
set gated_flops {}
set gate_rows {}
foreach rtl_name [lsort [dict keys $rtl_gates]] {
  set copies [dict get $rtl_gates $rtl_name]
  set flops {}
  set tree {}
  set clk 0.0
  set gclk 0.0
  foreach gate $copies {
    lassign [dict get $behind [$gate getName]] cells sinks
    lappend tree [$gate getName] {*}[lmap cell $cells { $cell getName }]
    foreach sink $sinks {
      set name [[$sink getInst] getName]
      if {[dict get $class $name] in {flop latch}} {
        lappend flops $name
        dict set gated_flops $name $rtl_name
      }
    }
    set clk [expr {$clk + [density [$gate getName]/CLK]}]
    set gclk [expr {$gclk + [density [$gate getName]/GCLK]}]
  }
  lappend gate_rows [list [plain $rtl_name] [llength $copies] [llength $flops] [format %.3f [duty [[lindex $copies 0] getName]/GATE]] \
    [format %.3f [expr {$clk > 0 ? $gclk / $clk : 0}]] [mw [total $flops]] [mw [total $tree]]]
}

# cycles in which each register keeps its value
set keep_share {}
foreach name $all_flops {
  set clock [density $name/[expr {[llength [get_pins -quiet $name/CLK]] ? "CLK" : "GATE_N"}]]
  set output [expr {[llength [get_pins -quiet $name/Q]] ? [density $name/Q] : 0.0}]
  dict set keep_share $name [expr {$clock > 0 ? 1.0 - min(1.0, 2.0 * $output / $clock) : 1.0}]
}

# clock-pin power alone
# every duty is read ahead of the first change, since each change starts the propagation again
set quiet {}
foreach name $all_flops {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[$pin is_pwr_gnd] || [get_property $pin direction] ni {input output}} continue
    if {[get_property $pin lib_pin_name] in {CLK GATE_N}} continue
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet { sta::set_power_pin_activity $pin 0.0 $duty }
set clock_only {}
foreach name $all_flops { dict set clock_only $name [lindex [sta::instance_power [get_cells $name] $typical] 3] }
proc clock_figures {names} {
  set idle 0.0
  set kept 0.0
  foreach name $names {
    set idle [expr {$idle + [dict get $::clock_only $name]}]
    set kept [expr {$kept + [dict get $::clock_only $name] * [dict get $::keep_share $name]}]
  }
  list $idle $kept
}

set stream [open $reports/clock_gates.rpt w]
puts $stream [format "Registers behind a clock gate: %d of %d (%.1f%%), %d gates as in the RTL, %d cells with the copies\n" \
  [dict size $gated_flops] [llength $all_flops] [expr {100.0 * [dict size $gated_flops] / [llength $all_flops]}] \
  [dict size $rtl_gates] [llength [dict get $by_class "clock gate"]]]
close $stream
write_table $reports/clock_gates.rpt "Clock gates (copies made by the clock tree counted with their gate): enable is the GATE pin's high time in the workload, clocked is GCLK's toggles over CLK's, power in mW" \
  {gate copies flops enable clocked "flops mW" "gate+tree mW"} [lsort -real -decreasing -index 5 $gate_rows] "%-58s %6s %6s %7s %8s %9s %12s"

set ungated {}
foreach name $all_flops {
  if {![dict exists $gated_flops $name]} { dict lappend ungated [dict get $unit $name] $name }
}
set rows {}
set sums {0 0.0 0.0 0.0}
foreach key [lsort [dict keys $ungated]] {
  set names [dict get $ungated $key]
  lassign [clock_figures $names] idle kept
  set shares [lmap name $names { dict get $keep_share $name }]
  lappend rows [list $key [llength $names] [mw [total $names]] [mw $idle] [mw $kept] [format %.3f [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}]]]
  lassign $sums count all clocked keeping
  set sums [list [expr {$count + [llength $names]}] [expr {$all + [total $names]}] [expr {$clocked + $idle}] [expr {$keeping + $kept}]]
}
lassign $sums count all clocked keeping
lappend rows [list total $count [mw $all] [mw $clocked] [mw $keeping] ""]
lassign [clock_figures [dict keys $gated_flops]] idle kept
lappend rows [list "(gated registers)" [dict size $gated_flops] [mw [total [dict keys $gated_flops]]] [mw $idle] [mw $kept] ""]
write_table $reports/clock_gates.rpt "Registers without a clock gate by unit: power in the workload, power of the clock pin alone (other pins quiet), that clock power in cycles where the register keeps its value, and the mean share of such cycles (mW)" \
  {unit flops "power" "clock only" "keeping" "keep share"} $rows "%-20s %6s %9s %11s %9s %11s"

# a gate on an RTL register group must open in every cycle where one of its bits changes, so its enable
# lies between the busiest bit's change rate and the sum of them all
set groups {}
dict for {key names} $ungated {
  foreach name $names {
    regsub -all {\[\d+\]} [plain $name] {[*]} group
    regsub {_reg(_\d+)?$} $group {} group
    dict lappend groups $group $name
  }
}
set rows {}
set sums {0.0 0.0 0.0}
dict for {group names} $groups {
  lassign [clock_figures $names] idle kept
  set busiest 0.0
  set all 0.0
  foreach name $names {
    set rate [expr {1.0 - [dict get $keep_share $name]}]
    set busiest [expr {max($busiest, $rate)}]
    set all [expr {$all + $rate}]
  }
  set low [expr {$idle * (1.0 - min(1.0, $all))}]
  set high [expr {$idle * (1.0 - $busiest)}]
  lappend rows [list [string range $group end-47 end] [llength $names] [mw $idle] [format %.3f $busiest] [format %.3f [expr {min(1.0, $all)}]] [mw $low] [mw $high]]
  set sums [list [expr {[lindex $sums 0] + $idle}] [expr {[lindex $sums 1] + $low}] [expr {[lindex $sums 2] + $high}]]
}
set rows [lsort -real -decreasing -index 2 $rows]
lappend rows [list "all [dict size $groups] groups" [llength [concat {*}[dict values $ungated]]] [mw [lindex $sums 0]] "" "" [mw [lindex $sums 1]] [mw [lindex $sums 2]]]
write_table $reports/clock_gates.rpt "Ungated registers by RTL group (the 30 with most clock power, and the sum of all): clock-pin power, change rate of the busiest bit and of all bits together, and the clock-pin power that a gate on the group would save at those two enables (mW)" \
  {group flops "clock only" busiest "all bits" "saved low" "saved high"} [concat [lrange $rows 0 29] [lrange $rows end end]] "%-48s %6s %11s %8s %9s %10s %11s"

# clock buffers behind which every register is ungated
set ungated_tree {}
foreach inst [dict get $by_class "clock buffer"] {
  if {[dict get $unit [$inst getName]] ne "clock distribution"} continue
  set nets [list [output_net $inst]]
  set alone 1
  while {[llength $nets] && $alone} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads $net] {
      set name [[$iterm getInst] getName]
      if {[dict exists $clock_cell $name]} {
        lappend nets [output_net [$iterm getInst]]
      } elseif {[dict get $class $name] ni {flop latch} || [dict exists $gated_flops $name]} {
        set alone 0
      }
    }
  }
  if {$alone} { lappend ungated_tree [$inst getName] }
}
set stream [open $reports/clock_gates.rpt a]
puts $stream [format "clock buffers that serve ungated registers alone: %d, %s mW\n" [llength $ungated_tree] [mw [total $ungated_tree]]]
close $stream

# register groups, the gate that serves each, and for the ungated ones the clock power and the share of
# cycles in which any register of the group changes
proc group_name {name} {
  regsub -all {\[\d+\]} [plain $name] {[*]} group
  regsub {_reg(_\d+)?$} $group {} group
  return $group
}
proc gate_kind {name} {
  if {![dict exists $::gated_flops $name]} { return none }
  expr {[regexp {^enable_gate_\d+} [dict get $::gated_flops $name]] ? "synthesis" : "RTL"}
}
proc clock_pin_load {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set pin [expr {[$master findMTerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]
  if {![dict exists $::pin_loads [$master getName]]} {
    set port [lindex [get_lib_pins -quiet sg13g2_stdcell_typ*/[$master getName]/$pin] 0]
    if {$port eq ""} { error "measure: no typical Liberty pin [$master getName]/$pin" }
    dict set ::pin_loads [$master getName] [get_property $port capacitance]
  }
  dict get $::pin_loads [$master getName]
}
if {$changes eq ""} {
  puts "measure: MEASURE_CHANGES is not set, so no register group table is written"
} else {
  set stream [open $changes]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  if {[lindex $lines 0] ne "group\tgate\tclock\tflops\tobserved\tcycles\tchanged"} { error "measure: $changes does not start with its header" }
  set observed {}
  foreach line [lrange $lines 1 end] {
    lassign [split $line \t] group kind clock flops seen cycles changed
    if {[llength [split $line \t]] != 7 || ![string is integer -strict $cycles] || $cycles == 0} { error "measure: unparsed line in $changes: $line" }
    dict set observed [list $group $kind] [list $clock $flops $seen $cycles $changed]
  }

  # ungated-only clock buffers apportioned to the registers below by clock-pin load
  set pin_loads {}
  set tree_share {}
  foreach name $ungated_tree {
    set sinks {}
    set nets [list [output_net [$block findInst $name]]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [loads $net] {
        set load [[$iterm getInst] getName]
        if {[dict exists $clock_cell $load]} { lappend nets [output_net [$iterm getInst]] } else { lappend sinks $load }
      }
    }
    set sum [tcl::mathop::+ 0.0 {*}[lmap sink $sinks { clock_pin_load $sink }]]
    foreach sink $sinks {
      dict set tree_share $sink [expr {([dict exists $tree_share $sink] ? [dict get $tree_share $sink] : 0.0) + \
        [total [list $name]] * [clock_pin_load $sink] / $sum}]
    }
  }

  set parts {}
  foreach name $all_flops { dict lappend parts [list [group_name $name] [gate_kind $name]] $name }
  dict for {key names} $parts {
    if {![dict exists $observed $key]} { error "measure: $changes has no line for [join $key {, }]" }
    if {[lindex [dict get $observed $key] 1] != [llength $names]} {
      error "measure: $changes counts [lindex [dict get $observed $key] 1] registers in [join $key {, }], the database [llength $names]"
    }
  }
  if {[dict size $observed] != [dict size $parts]} { error "measure: $changes lists [dict size $observed] groups, the database [dict size $parts]" }

  set rows {}
  set kinds {}
  foreach key [lsort [dict keys $parts]] {
    lassign $key group kind
    dict set kinds $group $kind [llength [dict get $parts $key]]
  }
  foreach group [lsort [dict keys $kinds]] {
    set counts [lmap kind {synthesis RTL none} { expr {[dict exists $kinds $group $kind] ? [dict get $kinds $group $kind] : 0} }]
    set gates {}
    foreach kind {synthesis RTL} {
      if {![dict exists $parts [list $group $kind]]} continue
      foreach name [dict get $parts [list $group $kind]] { dict set gates [plain [regsub {(_region_\d+)?(_part_\d+)?$} [dict get $gated_flops $name] {}]] 1 }
    }
    set served [expr {[lindex $counts 2] == 0 ? "gated" : ([lindex $counts 2] == [tcl::mathop::+ {*}$counts] ? "none" : "partly")}]
    set first [lindex [lsort [dict keys $gates]] 0]
    lappend rows [list [string range $group end-55 end] [tcl::mathop::+ {*}$counts] {*}$counts $served \
      [expr {[dict size $gates] ? "[dict size $gates]: [string range $first end-39 end]" : "-"}]]
  }
  set all_rows $rows

  set rows {}
  set sums {0 0.0 0.0 0.0}
  dict for {key names} $parts {
    lassign $key group kind
    if {$kind ne "none"} continue
    lassign [dict get $observed $key] clock flops seen cycles changed
    set pin [tcl::mathop::+ 0.0 {*}[lmap name $names { dict get $clock_only $name }]]
    set tree [tcl::mathop::+ 0.0 {*}[lmap name $names { expr {[dict exists $tree_share $name] ? [dict get $tree_share $name] : 0.0} }]]
    set fraction [expr {$seen ? double($changed) / $cycles : 0.0}]
    lappend rows [list [string range $group end-55 end] [llength $names] [mw $pin] [mw $tree] [mw [expr {$pin + $tree}]] \
      [mw [total $names]] $clock $changed $cycles [format %.4f $fraction] [expr {$seen == $flops ? "" : "$seen of $flops seen"}]]
    set sums [list [expr {[lindex $sums 0] + [llength $names]}] [expr {[lindex $sums 1] + $pin}] [expr {[lindex $sums 2] + $tree}] \
      [expr {[lindex $sums 3] + [total $names]}]]
  }
  set rows [lsort -real -decreasing -index 4 $rows]
  set ranked {}
  set rank 0
  foreach row $rows { lappend ranked [list [incr rank] {*}$row] }
  lassign $sums count pin tree registers
  lappend ranked [list "" "all [llength $rows] ungated groups" $count [mw $pin] [mw $tree] [mw [expr {$pin + $tree}]] [mw $registers] "" "" "" "" ""]
  set tree_left [expr {[total $ungated_tree] - $tree}]

  set gated_names [dict keys $gated_flops]
  set ungated_names {}
  foreach name $all_flops { if {![dict exists $gated_flops $name]} { lappend ungated_names $name } }
  set synthesis_count 0
  foreach name $gated_names { if {[gate_kind $name] eq "synthesis"} { incr synthesis_count } }
  set stream [open $reports/groups.rpt w]
  puts $stream "Register groups and their clock gates, [file tail $database], [file tail $activity] under $scope, $parasitics\n"
  puts $stream [format "registers                         %6d" [llength $all_flops]]
  puts $stream [format "behind a synthesis gate           %6d" $synthesis_count]
  puts $stream [format "behind an RTL gate                %6d" [expr {[llength $gated_names] - $synthesis_count}]]
  puts $stream [format "behind no gate                    %6d" [llength $ungated_names]]
  puts $stream [format "share behind a gate               %6.1f%%" [expr {100.0 * [llength $gated_names] / [llength $all_flops]}]]
  puts $stream [format "power of gated registers          %9s mW" [mw [total $gated_names]]]
  puts $stream [format "power of ungated registers        %9s mW" [mw [total $ungated_names]]]
  puts $stream [format "clock-pin power of ungated        %9s mW" [mw $pin]]
  puts $stream [format "ungated-only clock buffers        %9s mW (%d cells)" [mw [total $ungated_tree]] [llength $ungated_tree]]
  puts $stream [format "register groups                   %6d (%d ungated in full, %d in part)" [dict size $kinds] \
    [llength [lsearch -all -index 5 $all_rows none]] [llength [lsearch -all -index 5 $all_rows partly]]]
  puts $stream ""
  close $stream
  if {abs($tree_left) > 1e-9} { error "measure: [mw $tree_left] mW of the ungated-only clock buffers went to no register" }
  write_table $reports/groups.rpt "Ungated register groups ranked by clock-pin power and their share of the ungated-only clock buffers (mW), with the power of their registers in the workload and the clock cycles in which any of them changes" \
    {rank group flops "clock pin" tree "pin+tree" registers clock changed cycles fraction note} $ranked \
    "%4s %-56s %6s %10s %8s %9s %10s %-9s %8s %7s %9s %s"
  write_table $reports/groups.rpt "Every register group: registers behind a synthesis gate, an RTL gate and none, and the gates that serve it (count: first name)" \
    {group flops synthesis RTL none served gates} $all_rows "%-56s %6s %10s %6s %6s %-7s %s"
  puts "measure: [llength $gated_names] of [llength $all_flops] registers behind a gate, [llength $rows] ungated groups, ungated clock pins [mw $pin] mW and tree [mw $tree] mW"
}

# transition and capacitance by class of net
# scan_en and test_mode are free here, since case analysis leaves their nets without a slew
unset_case_analysis [get_ports {scan_en test_mode}]
proc port_tree {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getId]]} continue
    dict set found [$net getId] 1
    foreach iterm [loads $net] {
      if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} { lappend nets [output_net [$iterm getInst]] }
    }
  }
  dict keys $found
}
set net_class {}
foreach net $clock_nets { dict set net_class [$net getId] "clock network" }
foreach port {scan_en test_mode} {
  foreach id [port_tree $port] { if {![dict exists $net_class $id]} { dict set net_class $id "$port tree" } }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $net_class [$net getId]]} continue
  set driver [$net getFirstOutput]
  set kind data
  if {$driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} { set kind "SRAM output" }
    if {[regexp {^sg13g2_tie} [$master getName]]} { set kind "tie net" }
  }
  dict set net_class [$net getId] $kind
}

utl::redirectStringBegin
report_check_types -max_capacitance -scenes slow -max_count 1000000 -digits 5
set log [utl::redirectStringEnd]
set cap_check {}
foreach line [split $log \n] {
  if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit load slack]} {
    dict set cap_check [plain $pin] [list $limit $load]
  } elseif {![regexp {^\s*$|^max capacitance|^Pin\s+Limit|^-+$} $line]} {
    error "measure: unparsed line in the capacitance report: $line"
  }
}
if {![dict size $cap_check]} { error "measure: the capacitance report lists no pin" }

set electrical {}
set over_nets {}
foreach sta_net [get_nets *] {
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL" || ![dict exists $net_class [$net getId]]} continue
  set kind [dict get $net_class [$net getId]]
  set limit [expr {$kind eq "clock network" ? 0.15 : 1.5}]
  lassign [expr {[dict exists $electrical $kind] ? [dict get $electrical $kind] : {0 0 0 0.0 "" 0.0 "" 0}}] nets pins over worst worst_pin ratio ratio_pin cap_over
  incr nets
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    incr pins
    set slew [pin_slew $pin]
    if {$slew > $limit} {
      incr over
      set key [list $kind [$net getName]]
      if {![dict exists $over_nets $key] || $slew > [dict get $over_nets $key]} { dict set over_nets $key $slew }
    }
    if {$slew > $worst} { set worst $slew; set worst_pin [plain [get_full_name $pin]] }
    set name [plain [get_full_name $pin]]
    if {[dict exists $cap_check $name]} {
      lassign [dict get $cap_check $name] cap_limit load
      if {$cap_limit > 0 && $load / $cap_limit > $ratio} { set ratio [expr {$load / $cap_limit}]; set ratio_pin "$name [format %.4f $load]/[format %.4f $cap_limit] pF" }
      if {$load > $cap_limit} { incr cap_over }
    }
  }
  dict set electrical $kind [list $nets $pins $over $worst $worst_pin $ratio $ratio_pin $cap_over]
}
set rows {}
foreach kind {"clock network" "scan_en tree" "test_mode tree" "SRAM output" "tie net" data} {
  if {![dict exists $electrical $kind]} { lappend rows [list $kind 0 0 - - - - - -]; continue }
  lassign [dict get $electrical $kind] nets pins over worst worst_pin ratio ratio_pin cap_over
  lappend rows [list $kind $nets $pins [expr {$kind eq "clock network" ? 0.15 : 1.5}] $over [format %.3f $worst] $worst_pin [format %.2f $ratio] $cap_over $ratio_pin]
}
file delete $reports/electrical.rpt
write_table $reports/electrical.rpt "Transition and capacitance by class of net, slow corner, scan_en and test_mode free (slew in ns; load over Liberty's limit)" \
  {class nets pins "limit ns" "pins over" "worst ns" "at" "load/limit" "over" "at"} $rows "%-15s %6s %7s %8s %9s %9s  %-52s %10s %5s  %s"
set rows {}
set counts {}
dict for {key slew} $over_nets {
  lassign $key kind name
  dict incr counts $kind
  set driver [[$block findNet $name] getFirstOutput]
  set cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
  set source [expr {$driver eq "NULL" ? "" : [plain [[$driver getInst] getName]]}]
  lappend rows [list $kind [string range [plain $name] end-39 end] $cell [string range $source end-35 end] [format %.3f $slew]]
}
set stream [open $reports/electrical.rpt a]
puts $stream "Nets with a pin over the limit: [join [lmap {kind count} $counts { string cat $count " " $kind }] {, }]\n"
close $stream
write_table $reports/electrical.rpt "The 40 slowest of them (worst pin slew in ns) and their drivers" {class net driver instance slew} \
  [lrange [lsort -real -decreasing -index 4 $rows] 0 39] "%-14s %-40s %-20s %-36s %6s"
set_case_analysis 0 [get_ports {scan_en test_mode}]

# hold cells in series and the delay that each mode needs
proc chain_of {inst} {
  set chain [list $inst]
  while 1 {
    set net [output_net [lindex $chain end]]
    if {$net eq "NULL"} break
    set next [loads $net]
    if {[llength $next] != 1 || [dict get $::class [[[lindex $next 0] getInst] getName]] ne "hold cell"} break
    lappend chain [[lindex $next 0] getInst]
  }
  return $chain
}
set chains {}
foreach inst [dict get $by_class "hold cell"] {
  set net [[$inst findITerm A] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [dict get $class [[$driver getInst] getName]] eq "hold cell" && [llength [loads $net]] == 1} continue
  lappend chains [chain_of $inst]
}

proc chain_timing {chain} {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set input [get_pins [$first getName]/A]
  set output [get_pins [$last getName]/X]
  set delay ""
  foreach edge {rise fall} {
    set late [get_property $output arrival_min_$edge]
    set early [get_property $input arrival_min_$edge]
    if {abs($late) > 1e20 || abs($early) > 1e20} continue
    set delay [expr {$delay eq "" ? $late - $early : min($delay, $late - $early)}]
  }
  set hold [get_property $output slack_min]
  set setup [get_property $output slack_max]
  set skew ""
  set path [lindex [find_timing_paths -through $output -path_delay min -scenes fast -group_path_count 1] 0]
  if {$path ne ""} { set skew [expr {[$path clk_skew] * 1e9}] }
  list $delay $hold $setup $skew
}

# the clocks have no common period in func, which the path search warns of at every crossing
suppress_message STA 1010
set margin 0.03
foreach mode {func shift} {
  if {$mode eq "shift"} {
    foreach {from to} {clk_core clk_ring clk_ring clk_core} {
      unset_path_exceptions -setup -from [get_clocks $from] -to [get_clocks $to]
      unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    }
    unset_path_exceptions -setup -from [get_ports {rst_core_n rst_ring_n}]
    unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ring_n}]
    read_constraints constraints/shift.sdc 0
  }
  sta::worst_slack_cmd min
  set index 0
  foreach chain $chains {
    lassign [chain_timing $chain] delay hold setup skew
    dict set timing $index $mode [list $delay $hold $setup $skew]
    incr index
  }
}

proc ns {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return - }
  format %.3f $value
}

proc needed {cells delay hold} {
  if {[ns $delay] eq "-" || [ns $hold] eq "-"} { return 0 }
  set without [expr {$hold - $delay}]
  if {$without >= $::margin} { return 0 }
  expr {min($cells, int(ceil(($::margin - $without) / ($delay / $cells))))}
}
set summary {}
set stream [open $reports/hold_cells.rpt w]
puts $stream [format "%-28s %-12s %5s %-44s %-8s %8s %8s %8s %8s %8s %6s %6s" chain kind cells endpoint pin "delay" "hold f" "hold s" "setup" "skew s" "need f" "need s"]
set index 0
foreach chain $chains {
  set first [lindex $chain 0]
  set kind [regsub {_\d+$} [name_pattern [$first getName]] {}]
  set endpoints [loads [output_net [lindex $chain end]]]
  set pin_names {}
  foreach iterm $endpoints {
    set name [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] isBlock]} { set name SRAM } elseif {$name ni {D SCD RESET_B}} { set name other }
    lappend pin_names $name
  }
  set pin_names [lsort -unique $pin_names]
  set pin [expr {[llength $pin_names] == 1 ? [lindex $pin_names 0] : "mixed"}]
  lassign [dict get $timing $index func] delay hold_func setup skew_func
  lassign [dict get $timing $index shift] delay_shift hold_shift setup_shift skew_shift
  set need_func [needed [llength $chain] $delay $hold_func]
  set need_shift [needed [llength $chain] $delay_shift $hold_shift]
  set endpoint [expr {[llength $endpoints] ? [plain [[[lindex $endpoints 0] getInst] getName]] : "none"}]
  puts $stream [format "%-28s %-12s %5d %-44s %-8s %8s %8s %8s %8s %8s %6d %6d" [plain [$first getName]] $kind [llength $chain] \
    [string range $endpoint end-43 end] $pin [ns $delay] [ns $hold_func] [ns $hold_shift] [ns $setup] [ns $skew_shift] $need_func $need_shift]
  set key [list $kind $pin]
  lassign [expr {[dict exists $summary $key] ? [dict get $summary $key] : {0 0 0 0 0 0}}] chain_count cells func_cells shift_cells either skew_sum
  dict set summary $key [list [incr chain_count] [incr cells [llength $chain]] [incr func_cells $need_func] [incr shift_cells $need_shift] \
    [incr either [expr {max($need_func, $need_shift)}]] [expr {$skew_sum + ([ns $skew_shift] eq "-" ? 0 : $skew_shift)}]]
  incr index
}
close $stream
set rows {}
set hold_area [area [lindex [dict get $by_class "hold cell"] 0]]
dict for {key figures} $summary {
  lassign $figures chain_count cells func_cells shift_cells either skew_sum
  lappend rows [list {*}$key $chain_count $cells $func_cells $shift_cells $either [expr {$cells - $either}] \
    [format %.0f [expr {($cells - $either) * $hold_area}]] [format %.3f [expr {$skew_sum / $chain_count}]]]
}
set stream [open $reports/hold_cells.rpt r]
set detail [read $stream]
close $stream
file delete $reports/hold_cells.rpt
write_table $reports/hold_cells.rpt "Hold cells by kind and endpoint pin: cells that each mode still needs for its hold slack of $margin ns at the fast corner when the others are taken out, and the mean clock skew of the worst shift-mode hold path as the timer gives it (launch minus capture arrival, ns)" \
  {kind pin chains cells "func" "shift" "either" "spare" "spare um2" "skew"} [lsort -index 3 -integer -decreasing $rows] "%-16s %-6s %6s %6s %6s %6s %7s %6s %10s %7s"
set stream [open $reports/hold_cells.rpt a]
puts $stream "Every chain (delay and slack in ns; hold f/s at the fast corner in func/shift, setup worst corner in func)\n\n$detail"
close $stream

puts "measure: reports in $reports"
