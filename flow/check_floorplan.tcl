source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]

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

proc level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name in the technology" }
  return [$layer getRoutingLevel]
}

proc box_text {x0 y0 x1 y1} {
  format "(%.2f %.2f) (%.2f %.2f)" [microns $x0] [microns $y0] [microns $x1] [microns $y1]
}

# the flow's own settings against the specification's targets
result [expr {$starting_utilization == 0.52 && $aspect_ratio == 1.6}] settings \
  "starting utilization $starting_utilization, aspect ratio $aspect_ratio"
result [expr {$scan_chains == 8 && $scan_balance <= 0.05}] settings "$scan_chains chains within [expr {100 * $scan_balance}]%"
result [expr {$top_signal_layer eq "Metal5" && [lindex [split $signal_layers -] end] eq "Metal5" && $top_supply_layer eq "TopMetal1"}] \
  settings "signals up to $top_signal_layer ($signal_layers), supply up to $top_supply_layer"

# the placed design
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# starting utilization and outline at the floorplan
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/floorplan.odb"}]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set die [$floorplan_block getDieArea]
set utilization [expr {$area / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($utilization - $starting_utilization) <= $utilization_tolerance}] utilization \
  [format "%.2f%% at the floorplan (%s), target %.0f%%" [expr {100 * $utilization}] $floorplan_db [expr {100 * $starting_utilization}]]
set placed_die [$block getDieArea]
result [expr {abs([microns [$placed_die dx]] - [lindex $frozen_die 0]) < 0.001 && abs([microns [$placed_die dy]] - [lindex $frozen_die 1]) < 0.001}] \
  "frozen outline" [format "die %.2f x %.2f um, frozen %s" [microns [$placed_die dx]] [microns [$placed_die dy]] $frozen_die]
result [expr {abs($ratio - $aspect_ratio) <= 0.01}] outline \
  [format "%.2f x %.2f um, width %.3f x height" [microns [$die dx]] [microns [$die dy]] $ratio]
set same_core [expr {[$core xMin] == [$floorplan_core xMin] && [$core yMin] == [$floorplan_core yMin] &&
  [$core xMax] == [$floorplan_core xMax] && [$core yMax] == [$floorplan_core yMax]}]
result $same_core outline "core of the placed design as at the floorplan"
odb::dbDatabase_destroy $floorplan

# region densities
dict for {name figures} [region_densities $bank_master] {
  lassign $figures rows cells count
  set density [expr {$rows > 0 ? $cells / $rows : 1.0}]
  result [expr {$density <= $region_density_limit}] "density $name" \
    [format "%.1f%% (%d cells, %.0f of %.0f um2), limit %.0f%%" [expr {100 * $density}] $count $cells $rows [expr {100 * $region_density_limit}]]
}

# macros: legality, orientation, channels
set problems [macro_problems]
result [expr {![llength $problems]}] macros [expr {[llength $problems] ? [join $problems "; "] : "[llength [macro_instances]] macros legal"}]

set rows {}
set descriptor {}
foreach inst [macro_instances] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  } elseif {$master eq $descriptor_master} {
    lappend descriptor $inst
  }
}
set bottoms [lsort -integer [dict keys $rows]]
set planned [llength $bank_row_orient]
result [expr {[llength $bottoms] == $planned}] "macro rows" "[llength $bottoms] rows of bank macros, $planned planned"
result [expr {[llength $bottoms] && [lindex $bottoms 0] == [$core yMin]}] "macro rows" "lowest row on the southern core edge"
set columns [lsort -integer -unique [lmap inst [concat {*}[dict values $rows]] {[$inst getBBox] xMin}]]
set index 0
foreach bottom $bottoms {
  foreach inst [dict get $rows $bottom] {
    set orient [lindex $bank_row_orient $index]
    result [expr {[$inst getOrient] eq $orient}] orientation "[$inst getName] is [$inst getOrient] in row $index, $orient expected"
    set bank [bank_index $inst]
    set column [lsearch -exact $columns [[$inst getBBox] xMin]]
    result [expr {[bank_slot $bank] eq [list $index $column]}] "bank order" "bank $bank in row $index, column $column"
  }
  incr index
}
if {[llength $bottoms] == $planned && [llength $columns] == 2} {
  set sample [lindex [dict get $rows [lindex $bottoms 0]] 0]
  set height [[$sample getMaster] getHeight]
  set width [[$sample getMaster] getWidth]
  set tolerance $row_height
  for {set row 0} {$row < $planned - 1} {incr row} {
    set gap [microns [expr {[lindex $bottoms [expr {$row + 1}]] - [lindex $bottoms $row] - $height}]]
    set want [lindex $bank_row_gaps $row]
    set kind [expr {[lindex $bank_row_orient $row] eq "MX" ? "pin channel" : "back-to-back gap"}]
    result [expr {abs($gap - $want) <= $tolerance}] channels [format "%s above row %d %.2f um, %.0f planned" $kind $row $gap $want]
  }
  set gap [microns [expr {[lindex $columns 1] - [lindex $columns 0] - $width}]]
  result [expr {abs($gap - $column_gap) <= $site_width}] channels [format "column gap %.2f um, %.0f planned" $gap $column_gap]

  # the column gap is a routing corridor without rows
  set gap_x0 [expr {[lindex $columns 0] + $width}]
  set gap_x1 [lindex $columns 1]
  set gap_y1 [expr {[lindex $bottoms end] + $height}]
  set inside {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] >= $gap_x0 && [$rbox xMax] <= $gap_x1 && [$rbox yMin] < $gap_y1} { lappend inside [$row getName] }
  }
  result [expr {![llength $inside]}] corridor "[llength $inside] rows inside the column gap"
}
foreach inst $descriptor {
  set box [$inst getBBox]
  set right [expr {[lindex $columns end] + [[[lindex [dict get $rows [lindex $bottoms 0]] 0] getMaster] getWidth]}]
  result [expr {[$inst getOrient] eq "R0" && [$core yMax] - [$box yMax] < [dbu $row_height] && [$box xMin] > $right}] orientation \
    "descriptor [$inst getName] is [$inst getOrient] on the northern core edge, east of the right column"
}

# keep-outs: a halo on every macro, no row or cell inside it, a blockage over every back-to-back gap
set halo_x [dbu $macro_halo_x]
set halo_y [dbu $macro_halo_y]
foreach inst [macro_instances] {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result 0 halo "[$inst getName] has no halo"
    continue
  }
  result [expr {[$halo xMin] >= $halo_x && [$halo xMax] >= $halo_x && [$halo yMin] >= $halo_y && [$halo yMax] >= $halo_y}] halo \
    [format "%s halo %.1f %.1f %.1f %.1f um" [$inst getName] [microns [$halo xMin]] [microns [$halo yMin]] [microns [$halo xMax]] [microns [$halo yMax]]]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  set intruders {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} { lappend intruders "row [$row getName]" }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x1 && $x0 < [$cbox xMax] && [$cbox yMin] < $y1 && $y0 < [$cbox yMax]} { lappend intruders [$cell getName] }
  }
  result [expr {![llength $intruders]}] halo "[$inst getName]: [llength $intruders] rows or cells inside the halo [lrange $intruders 0 2]"
}
if {[llength $bottoms] == $planned} {
  for {set row 0} {$row < $planned - 1} {incr row} {
    if {[lindex $bank_row_orient $row] ne "R0"} continue
    set first [lindex [dict get $rows [lindex $bottoms $row]] 0]
    set gap_y0 [[$first getBBox] yMax]
    set gap_y1 [lindex $bottoms [expr {$row + 1}]]
    set gap_x0 [$core xMax]
    set gap_x1 [$core xMin]
    foreach inst [concat [dict get $rows [lindex $bottoms $row]] [dict get $rows $gap_y1]] {
      set gap_x0 [expr {min($gap_x0, [[$inst getBBox] xMin])}]
      set gap_x1 [expr {max($gap_x1, [[$inst getBBox] xMax])}]
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {[$bbox xMin] <= $gap_x0 && [$bbox xMax] >= $gap_x1 && [$bbox yMin] <= $gap_y0 && [$bbox yMax] >= $gap_y1} { set covered 1 }
    }
    result $covered blockage "back-to-back gap [box_text $gap_x0 $gap_y0 $gap_x1 $gap_y1] under a placement blockage"
  }
}

# pins: signal pins on the west and east edges only, each interface on its side
set die [$block getDieArea]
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

# scan chains, traced from each scan input through buffers and lockup latches
proc chain_next {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set stitched 0
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend broken "chain $chain breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends on [$object getName]" }
      break
    }
    if {$kind eq "flop"} { incr length }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      lappend broken "chain $chain breaks at [$object getName]"
      break
    }
  }
  if {$length} { incr stitched }
  lappend lengths $length
}
if {!$stitched} {
  result 0 scan "chains are not stitched: no scan input reaches a scan flop ($scan_flops scan flops)"
} else {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
  set total [tcl::mathop::+ {*}$lengths]
  result [expr {![llength $broken]}] scan [expr {[llength $broken] ? [join $broken "; "] : "$stitched chains traced"}]
  result [expr {$total == $scan_flops}] scan "$total of $scan_flops scan flops on the chains"
  result [expr {$spread <= $scan_balance}] scan [format "lengths %s, spread %.1f%%" $lengths [expr {100 * $spread}]]
}

# routing layers: signals up to Metal5, supplies up to TopMetal1, nothing on TopMetal2
set top_signal [level $top_signal_layer]
set top_supply [level $top_supply_layer]
set forbidden {}
foreach name $forbidden_layers { lappend forbidden [level $name] }
set over {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $top_supply : $top_signal}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $limit || [$layer getRoutingLevel] in $forbidden} {
        lappend over "[$net getName] special wire on [$layer getName]"
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    lappend over "[$net getName] has routed wires, which this check does not read yet"
  }
}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $top_supply : $top_signal}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $limit || [$layer getRoutingLevel] in $forbidden} {
        lappend over "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {[$layer getRoutingLevel] in $forbidden} { lappend over "obstruction on [$layer getName]" }
}
result [expr {![llength $over]}] layers \
  [expr {[llength $over] ? "[llength $over] shapes over their layer: [join [lrange [lsort -unique $over] 0 4] {; }]" : "signals up to $top_signal_layer, supply up to $top_supply_layer, nothing on [join $forbidden_layers]"}]

if {$failures} { error "check_floorplan: $failures check(s) failed" }
puts "check_floorplan: every check passed"
