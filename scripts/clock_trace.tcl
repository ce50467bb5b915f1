# clock nets of the tree stage: placement estimate against a global route of the same netlist,
# and the routing stages' slew-repair buffers on them
source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]
source $macro_list
set_thread_count $threads
set out $::env(TRACE_OUT)

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc region {regions x y} {
  set best ""
  foreach {name x0 y0 x1 y1} $regions {
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $name }
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $name] }
  }
  lindex $best 1
}

proc wire_cap {name} {
  utl::teeStringBegin
  report_net -digits 5 $name
  set text [utl::teeStringEnd]
  if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> cap]} { error "no wire capacitance for $name" }
  return $cap
}

# repair buffers of the routing stages, by the tree-stage net they were put on
if {[info exists ::env(TRACE_REPAIRS)]} {
  read_db $build/$::env(TRACE_REPAIRS).odb
  set stream [open $out w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_slew_(route|grt|eco)} [$inst getName] -> stage]} continue
    set net [[$inst findITerm A] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^clock_slew_(route|grt|eco)} [[$driver getInst] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    puts $stream "$stage [$net getName]"
  }
  close $stream
  exit
}
set repairs {}
set stream [open $::env(TRACE_REPAIR_LIST)]
foreach line [split [string trim [read $stream]] \n] { dict incr repairs $line }
close $stream

read_db $build/$::env(TRACE_STAGE).odb
set block [ord::get_db_block]
read_views {slow}
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl
source [file join [file dirname [info script]] .. flow wire_rc.tcl]
set_routing_layers -signal $signal_layers
set regions [floorplan_regions $bank_master]

# macro rows and the column gap between them
set rows {}
set columns {}
foreach macro [macro_instances] {
  if {[[$macro getMaster] getName] ne $bank_master} continue
  set box [$macro getBBox]
  dict set rows [$box yMin] [$box yMax]
  dict set columns [$box xMin] [$box xMax]
}
set edges [lsort -integer [dict keys $columns]]
set gap [list [dict get $columns [lindex $edges 0]] [lindex $edges end]]

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} { lappend nets $net }
}
estimate_parasitics -placement
set estimate {}
foreach net $nets {
  set driver [$net getFirstOutput]
  lassign [centre [$driver getInst]] x y
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    dict incr kinds [region $regions {*}[centre [$iterm getInst]]]
  }
  dict set estimate [$net getName] [list [[[$driver getInst] getMaster] getName] [region $regions $x $y] $kinds [wire_cap [$net getName]]]
}

dict for {layers adjustment} $route_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
global_route
estimate_parasitics -global_routing
set stream [open $out w]
puts $stream [join {net driver driver_region sink_regions estimate_cap_pf route_cap_pf route_um over_macro_row through_gap grt_clock_repairs grt_repairs eco_repairs} ,]
foreach net $nets {
  set name [$net getName]
  lassign [dict get $estimate $name] master home kinds cap
  utl::teeStringBegin
  report_wire_length -net $name -global_route
  set text [utl::teeStringEnd]
  set length [expr {[regexp {wire length: ([0-9.]+)um} $text -> value] ? $value : ""}]
  set over 0
  set through 0
  # a guide 10 um or more inside a macro row, clear of the pin access at its edges
  set inside [dbu 10]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict for {low high} $rows {
      if {[$box yMin] >= $high - $inside || [$box yMax] <= $low + $inside} continue
      if {[$box xMax] > [lindex $gap 0] && [$box xMin] < [lindex $gap 1]} { set through 1 }
      dict for {left right} $columns {
        if {[$box xMin] < $right - $inside && [$box xMax] > $left + $inside} { set over 1 }
      }
    }
  }
  set counts {}
  foreach stage {route grt eco} {
    lappend counts [expr {[dict exists $repairs "$stage $name"] ? [dict get $repairs "$stage $name"] : 0}]
  }
  set kinds [join [lmap {key value} $kinds { format %s:%d $key $value }] " "]
  puts $stream [join [list $name $master $home $kinds $cap [wire_cap $name] $length $over $through {*}$counts] ,]
}
close $stream
