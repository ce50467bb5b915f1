source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source $macro_list
set_thread_count $threads
set views $build/views
set parts $build/views_parts
file mkdir $views $parts
set step $::env(VIEW_STEP)

read_db $build/final.odb
set block [ord::get_db_block]

# first driver behind buffers and delay cells, as {kind name inverted} with kind port, pin or open
proc driver_behind {net} {
  set inverted 0
  for {set hops 0} {$hops < 1000} {incr hops} {
    if {$net eq "NULL"} { return [list open "" $inverted] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted] }
      }
      return [list open [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master whole kind]} {
      if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list pin $driver $inverted]
  }
  error "no driver found within 1000 buffers of [$net getName]"
}

if {$step eq "parasitics"} {
  set corner $::env(VIEW_CORNER)
  read_views [list $corner]

  # the extraction rules are nominal, so the slow corner takes 12% more capacitance and the fast one 12% less,
  # as in the final stage
  set factor [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $views/${design}_$corner.spef
  if {$corner ne "typical"} exit

  # abstract and netlists, the second with supply pins for the top's LVS
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_pg.v
  exit
}

if {$step eq "constraints"} {
  set mode $::env(VIEW_MODE)

  # every corner loaded, so that the register picked as the mean clock arrival is near it at each one
  set corners {slow typical fast}
  read_views $corners
  foreach corner $corners { read_spef -corner $corner $views/${design}_$corner.spef }
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc
  write_sdc -no_timestamp -digits 4 $views/${design}_$mode.sdc

  # the models are written without driving cells, because write_timing_model counts a driving cell on the
  # clock port into every arc and one on a data input into its checks, while the top times its own drivers
  set stream [open $views/${design}_$mode.sdc]
  set lines [split [read $stream] \n]
  close $stream
  set stream [open $parts/${design}_${mode}_model.sdc w]
  foreach line $lines {
    if {![string match set_driving_cell* $line]} { puts $stream $line }
  }
  close $stream
  if {$mode ne "func"} exit

  # supply pins
  set report [open $parts/design.rpt w]
  puts $report "views of $design from $build/final.odb\n"
  set die [$block getDieArea]
  puts $report [format "%-6s %-10s %6s %10s %12s %10s" net layer straps "width um" "first x um" "pitch um"]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "the database has no supply pin $name" }
    set layers {}
    set straps {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        if {[$box getDY] == [$die dy]} { lappend straps [list [microns [$box xMin]] [microns [$box getDX]]] }
      }
    }
    set straps [lsort -real -index 0 -unique $straps]
    if {[llength $straps] < 2} { error "$name has [llength $straps] full-height straps" }
    set pitch [expr {[lindex $straps 1 0] - [lindex $straps 0 0]}]
    puts $report [format "%-6s %-10s %6d %10.2f %12.2f %10.2f" $name [join [lsort -unique $layers] ,] \
      [llength $straps] [lindex $straps 0 1] [lindex $straps 0 0] $pitch]
  }

  # scan chains, traced back from each scan_out port through the scan-data pins
  puts $report [format "\n%-6s %-12s %-12s %7s %8s  %s" chain "scan in" "scan out" flops latches clocks]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set latches 0
    set clocks {}
    while 1 {
      lassign [driver_behind $net] kind driver inverted
      if {$inverted} { error "chain $chain is inverted at [expr {$kind eq "pin" ? [[$driver getInst] getName] : $driver}]" }
      if {$kind eq "port"} break
      if {$kind eq "open"} { error "chain $chain is open at $driver" }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        incr flops
        set next SCD
        set clock_pin CLK
      } elseif {[string match sg13g2_dl* $master]} {
        incr latches
        set next D
        set clock_pin GATE_N
      } else {
        error "chain $chain passes through [$inst getName] ($master)"
      }
      foreach clock [get_property [get_pins [$inst getName]/$clock_pin] clocks] { dict set clocks [get_name $clock] 1 }
      set net [[$inst findITerm $next] getNet]
    }
    puts $report [format "%-6d %-12s %-12s %7d %8d  %s" $chain $driver "scan_out\[$chain\]" $flops $latches [join [dict keys $clocks]]]
  }

  # reset synchronizers
  puts $report [format "\n%-14s %-12s %6s  %s" synchronizer reset flops clock]
  foreach prefix {u_core_reset u_ring_reset} {
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match $prefix.* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    if {![llength $flops]} { error "no flops of the reset synchronizer $prefix" }
    lassign [driver_behind [[[lindex $flops 0] findITerm RESET_B] getNet]] kind port
    if {$kind ne "port"} { error "the reset of $prefix comes from no port" }
    set clocks [get_property [get_pins [[lindex $flops 0] getName]/CLK] clocks]
    puts $report [format "%-14s %-12s %6d  %s" $prefix $port [llength $flops] [get_name $clocks]]
  }
  close $report
  exit
}

# checks, clock-to-output and clock tree paths of a model by pin, as {type clock index values}
proc model_arcs {library} {
  set arcs {}
  set stream [open $library]
  set pin ""
  set table ""
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line whole pin]} {
      dict set arcs $pin {}
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line whole related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line whole type]} {
    } elseif {[regexp {^\s*(\w+)\((\w*)\)\s*\{} $line whole table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line whole index]} {
    } elseif {[regexp {^\s*values\("([^"]+)"\);} $line whole values]} {
      if {$table in {cell_rise cell_fall rise_constraint fall_constraint}} {
        dict lappend arcs $pin [list $type $related [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
      }
    } elseif {[regexp {values\(} $line]} {
      error "unparsed table in $library: $line"
    }
  }
  close $stream
  return $arcs
}

# shortest and longest clock tree path of a clock in a model
proc tree_paths {arcs clock} {
  set tree {}
  foreach arc [dict get $arcs $clock] {
    lassign $arc type related index values
    if {$type in {min_clock_tree_path max_clock_tree_path}} { dict lappend tree $type [lindex $values 0] }
  }
  if {[dict size $tree] != 2} { error "no clock tree paths of $clock in the model" }
  list [tcl::mathfunc::min {*}[dict get $tree min_clock_tree_path]] [tcl::mathfunc::max {*}[dict get $tree max_clock_tree_path]]
}

# copy of an SDF file with every cell and net delay scaled, the minimum by the early derate and the
# maximum by the late one
proc derate_sdf {from to derates} {
  set in [open $from]
  set out [open $to w]
  set triple {\(([-0-9.eE]+)::([-0-9.eE]+)\)}
  while {[gets $in line] >= 0} {
    if {[regexp {\((IOPATH|INTERCONNECT) } $line whole kind]} {
      set kind [dict get {IOPATH cell_delay INTERCONNECT net_delay} $kind]
      set early [dict get $derates $kind early]
      set late [dict get $derates $kind late]
      set scaled ""
      set start 0
      while {[regexp -start $start -indices $triple $line whole min max]} {
        append scaled [string range $line $start [expr {[lindex $whole 0] - 1}]]
        append scaled [format "(%.6f::%.6f)" [expr {[string range $line {*}$min] * $early}] [expr {[string range $line {*}$max] * $late}]]
        set start [expr {[lindex $whole 1] + 1}]
      }
      if {!$start} { error "no delay found in $from: $line" }
      set line $scaled[string range $line $start end]
    }
    puts $out $line
  }
  close $in
  close $out
}

proc at_load {index values load} {
  if {[llength $values] == 1} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $index] - 1} {incr i} {
    if {$load <= [lindex $index $i]} break
  }
  lassign [lrange $index [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# timing models of one mode at one corner, without and then with the derates
if {$step ne "model"} { error "VIEW_STEP is $step, not parasitics, constraints or model" }
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
read_views [list $corner]
read_sdc $parts/${design}_${mode}_model.sdc
read_spef $views/${design}_$corner.spef
set model [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $model -cell_name $design $views/$model.lib
set arcs [model_arcs $views/$model.lib]

# port budgets and derates from the view SDC
set sdc $views/${design}_$mode.sdc
set stream [open $sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
foreach line [split $text \n] {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line whole clock period]} { dict set periods $clock $period }
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line whole side value clock]} { dict set uncertainty $clock $side $value }
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} \
      $line whole direction value clock side port]} {
    dict set external $port $side $value
    dict set port_clock $port $clock
  }
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line whole value port]} { dict set loads $port $value }
  if {[regexp {^set_max_delay\s+-from .*get_ports \{rst_.*\s(\S+)$} $line whole value]} { set reset_bound $value }
  if {[string match set_timing_derate* $line]} {
    set side ""
    set kinds {}
    set value ""
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
      switch -- $word {
        -early - -late { set side [string range $word 1 end] }
        -cell_delay - -net_delay { lappend kinds [string range $word 1 end] }
        default {
          if {![string is double -strict $word] || $value ne ""} { error "$sdc has a derate other than an early or late cell or net delay derate: $line" }
          set value $word
        }
      }
    }
    if {$side eq "" || $value eq ""} { error "unparsed derate in $sdc: $line" }
    foreach kind [expr {[llength $kinds] ? $kinds : {cell_delay net_delay}}] { dict set derates $kind $side $value }
  }
}
set required {periods derates}
if {$mode eq "func"} { lappend required uncertainty external loads reset_bound }
foreach name $required {
  if {![info exists $name]} { error "no $name found in $sdc" }
}
foreach kind {cell_delay net_delay} {
  foreach side {early late} {
    if {![dict exists $derates $kind $side]} { error "no $side $kind derate in $sdc" }
  }
}

# clock insertion delay of the model, and of the register clock pins midway between early and late arrival
set title [expr {$mode eq "func" ? "$corner corner" : "$corner corner, $mode mode"}]
set report [open $parts/${mode}_$corner.rpt w]
puts $report "\n$title: clock insertion delay in ns, from the clock pin"
puts $report [format "%-9s %12s %12s %10s %8s %8s %8s" clock "model min" "model max" registers min mean max]
foreach pin [all_registers -clock_pins] {
  set master [[[$pin instance] cell] name]
  if {[string match *gcp* $master] || [string match RM_* $master]} continue
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  foreach clock [get_property $pin clocks] { lappend arrivals([get_name $clock]) $arrival }
}
foreach clock [lsort [dict keys $periods]] {
  if {![info exists arrivals($clock)]} { error "no register clock pin of $clock in the database" }
  lassign [tree_paths $arcs $clock] shortest longest
  set times $arrivals($clock)
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-9s %12.3f %12.3f %10d %8.3f %8.3f %8.3f" $clock $shortest $longest \
    [llength $times] [tcl::mathfunc::min {*}$times] $mean($clock) [tcl::mathfunc::max {*}$times]]
}

# port budgets of the functional mode
if {$mode eq "func"} {
  # worst port of each group, counted from the mean register arrival as the budgets are
  set groups {igr_* egr* ack* sts* ring_* scan_* test_mode rst_*}
  set rows {}
  set left {}
  foreach port [lsort [dict keys $arcs]] {
    if {[dict exists $periods $port] || $port in {VDD VSS}} continue
    set group ""
    foreach pattern $groups { if {[string match $pattern $port]} { set group $pattern; break } }
    if {$group eq ""} { error "$port is in no port group" }
    set found 0
    foreach arc [dict get $arcs $port] {
      lassign $arc type clock index values
      if {$type eq "setup_rising" && [string match rst_* $port]} {
        set value [tcl::mathfunc::max {*}$values]
        set entry [list recovery $value $value $reset_bound]
      } elseif {$type eq "setup_rising"} {
        set value [tcl::mathfunc::max {*}$values]
        set budget [expr {[dict get $periods $clock] - [dict get $external $port max] - [dict get $uncertainty $clock setup]}]
        set entry [list setup $value [expr {$value + $mean($clock)}] $budget]
      } elseif {$type eq "hold_rising"} {
        set value [tcl::mathfunc::max {*}$values]
        set budget [expr {[dict get $external $port min] - [dict get $uncertainty $clock hold]}]
        set entry [list hold $value [expr {$value - $mean($clock)}] $budget]
      } elseif {$type eq "rising_edge"} {
        set value [at_load $index $values [dict get $loads $port]]
        set budget [expr {[dict get $periods $clock] - [dict get $external $port max] - [dict get $uncertainty $clock setup]}]
        set entry [list clock-to-out $value [expr {$value - $mean($clock)}] $budget]
      } else {
        continue
      }
      set found 1
      lassign $entry check value counted budget
      if {$check ne "recovery" && $clock ne [dict get $port_clock $port]} {
        dict set crossing "$port ($check to $clock)" 1
        continue
      }
      set key [list $group $check $clock]
      dict set members $key $port 1
      if {![dict exists $rows $key] || $budget - $counted < [lindex [dict get $rows $key] 4]} {
        dict set rows $key [list $port $value $counted $budget [expr {$budget - $counted}]]
      }
    }
    if {!$found} { lappend left $port }
  }
  # flat slack of the same ports, with the derates that the model leaves out
  puts $report "\n$corner corner: port timing of the model in ns, worst port of each group, and the flat slack of those ports"
  puts $report [format "%-8s %-13s %-9s %6s %-16s %8s %10s %8s %8s %8s" group check clock ports "worst port" model "from mean" budget margin slack]
  foreach group $groups {
    foreach check {setup hold clock-to-out recovery} {
      dict for {key row} $rows {
        if {[lrange $key 0 1] ne [list $group $check]} continue
        set clock [lindex $key 2]
        set ports [get_ports [dict keys [dict get $members $key]]]
        if {$check eq "clock-to-out"} {
          set paths [find_timing_paths -from [get_clocks $clock] -to $ports -path_delay max]
        } else {
          set paths [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay [expr {$check eq "hold" ? "min" : "max"}]]
        }
        if {![llength $paths]} { error "no $check path of the $group ports at the $corner corner" }
        lassign $row port value counted budget margin
        if {$check eq "recovery"} { set counted [format %10s -] } else { set counted [format %10.3f $counted] }
        puts $report [format "%-8s %-13s %-9s %6d %-16s %8.3f %s %8.3f %8.3f %8.3f" $group $check $clock [dict size [dict get $members $key]] \
          $port $value $counted $budget $margin [expr {[[lindex $paths 0] slack] * 1e9}]]
      }
    }
  }
  puts $report "ports without an arc: [join $left]"
  if {[info exists crossing]} {
    puts $report "arcs to the other clock, which the constraints bound as a crossing: [join [dict keys $crossing] {, }]"
  }
}

# model with the derates
# write_timing_model sets the derates of the constraints aside, so this session's delays are written to SDF,
# scaled by the derates and annotated back, and the second model takes them as they are
set sdf $parts/$model.sdf
write_sdf -digits 6 -no_timestamp -no_version $sdf
derate_sdf $sdf $parts/${model}_derated.sdf $derates
read_sdf $parts/${model}_derated.sdf
sta::redirect_string_begin
report_annotated_delay
set annotated [sta::redirect_string_end]
file delete $sdf $parts/${model}_derated.sdf
if {![regexp {\s(\d+)\s*$} $annotated whole missing] || $missing != 0} {
  error "the derated delays did not reach every arc:\n$annotated"
}
write_timing_model -library_name ${model}_derated -cell_name $design $views/${model}_derated.lib
set derated_arcs [model_arcs $views/${model}_derated.lib]

puts $report "\n$title, model with the derates: clock insertion delay in ns, from the clock pin, and its ratio to the model without them"
puts $report [format "%-9s %12s %12s %10s %10s" clock "model min" "model max" "min ratio" "max ratio"]
foreach clock [lsort [dict keys $periods]] {
  lassign [tree_paths $arcs $clock] shortest longest
  lassign [tree_paths $derated_arcs $clock] early late
  puts $report [format "%-9s %12.3f %12.3f %10.3f %10.3f" $clock $early $late [expr {$early / $shortest}] [expr {$late / $longest}]]
}
close $report
