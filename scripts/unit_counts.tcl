yosys -import
package require json
source [file join [file dirname [info script]] .. flow config.tcl]
source $macro_list
set reports $build/units
file mkdir $reports

# cells and macros as black boxes
read_liberty -lib -overwrite $cell_lib(slow)
foreach lib $macro_libs(slow) { read_liberty -lib -overwrite $lib }

# design, one module per instance
set sources $::env(RTL_FILES)
read_slang --keep-hierarchy -D SYNTHESIS --ignore-assertions --top $design {*}$sources
hierarchy -check -top $design

# the flow's synthesis without flattening
synth -top $design
opt -purge
splitnets
opt_clean -purge

# the new gates' scan enables stay open here, which changes no count
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 3

set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero

set constraints $reports/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $abc_driver"
puts $stream "set_load [expr {$abc_load_ff / 1000.0}]"
close $stream
abc -script [file join [file dirname [info script]] .. flow abc.script] -liberty $cell_lib(slow) {*}$dont_use_args \
  -constr $constraints -D $core_period_ps

splitnets
opt_clean -purge

# statistics per module, standard cells only, so the macros have no area
tee -q -o $reports/stat.rpt stat -liberty $cell_lib(slow)
tee -q -o $reports/stat.json stat -json -liberty $cell_lib(slow)
set stream [open $reports/stat.json]
set text [read $stream]
close $stream
set stats [dict create]
dict for {name module} [dict get [json::json2dict [string range $text [string first "\{" $text] end]] modules] {
  dict set stats [string trimleft $name \\] $module
}

# the json area of a module can include some of its submodules, so the local area is read from the text
set stream [open $reports/stat.rpt]
set text [read $stream]
close $stream
set areas [dict create]
foreach {line name area} [regexp -all -inline -line {^\s*Chip area for module '\\?([^']+)': ([0-9.]+)$} $text] {
  dict set areas $name $area
}
regexp -line {^\s*Chip area for top module '[^']+': ([0-9.]+)$} $text line hierarchy_area

# cells, flops and area of one module with everything below it
proc totals {module} {
  set cells 0
  set flops 0
  set area [dict get $::areas $module]
  dict for {type count} [dict get $::stats $module num_cells_by_type] {
    set type [string trimleft $type \\]
    if {[dict exists $::stats $type]} {
      lassign [totals $type] below_cells below_flops below_area
      incr cells [expr {$count * $below_cells}]
      incr flops [expr {$count * $below_flops}]
      set area [expr {$area + $count * $below_area}]
    } elseif {![string match RM_IHPSG13_* $type]} {
      incr cells $count
      if {[regexp {^sg13g2_(df|sdf|dl)} $type]} { incr flops $count }
    }
  }
  list $cells $flops $area
}

# unit instances of the top, by module name before the instance path
set units {arq_ingress arq_bank arq_xbar arq_egress arq_ackmerge arq_desc arq_carrier arq_ring arq_cfg_core}
set instances [dict create]
lassign [totals $design] top_cells top_flops top_area
if {abs($top_area - $hierarchy_area) > 0.1} {
  error "unit_counts: the module areas sum to $top_area um2, stat gives $hierarchy_area um2"
}
set rest [list $top_cells $top_flops $top_area]
dict for {type count} [dict get $stats $design num_cells_by_type] {
  set type [string trimleft $type \\]
  if {![dict exists $stats $type]} continue
  set unit [lindex [split $type \$] 0]
  if {$unit ni $units} continue
  set figures [totals $type]
  for {set index 0} {$index < $count} {incr index} { dict lappend instances $unit $figures }
  lassign $figures cells flops area
  lset rest 0 [expr {[lindex $rest 0] - $count * $cells}]
  lset rest 1 [expr {[lindex $rest 1] - $count * $flops}]
  lset rest 2 [expr {[lindex $rest 2] - $count * $area}]
}

proc span {values format} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {[format $format $low] eq [format $format $high]} { return [format $format $low] }
  return "[format $format $low]-[format $format $high]"
}

set row "%-24s %14s %14s %18s"
set lines {}
lappend lines "Standard cells by unit of $::env(LEVEL), block window [expr {16 * [llength [dict get $instances arq_bank]]}]."
lappend lines "The split comes from a synthesis that keeps the hierarchy, with the flow's steps otherwise. It does not"
lappend lines "sum exactly to the flow's flat netlist, since no logic is optimized across unit boundaries. Macros are"
lappend lines "left out of every column, and the tie cells and pass-through buffers of the flow are not added."
lappend lines ""
lappend lines [format $row unit cells flops "area (um2)"]
foreach unit $units {
  if {![dict exists $instances $unit]} {
    lappend lines [format $row $unit 0 0 0.0]
    continue
  }
  set figures [dict get $instances $unit]
  set count [llength $figures]
  set sums {0 0 0.0}
  foreach figure $figures {
    foreach column {0 1 2} { lset sums $column [expr {[lindex $sums $column] + [lindex $figure $column]}] }
  }
  if {$count > 1} {
    set each {}
    foreach column {0 1 2} {
      set values {}
      foreach figure $figures { lappend values [lindex $figure $column] }
      lappend each [span $values [expr {$column == 2 ? "%.1f" : "%d"}]]
    }
    lappend lines [format $row "$unit, each" {*}$each]
    lappend lines [format $row "$unit x $count" {*}[lrange $sums 0 1] [format %.1f [lindex $sums 2]]]
  } else {
    lappend lines [format $row $unit {*}[lrange $sums 0 1] [format %.1f [lindex $sums 2]]]
  }
}
lappend lines [format $row "wrappers, top" {*}[lrange $rest 0 1] [format %.1f [lindex $rest 2]]]
lappend lines [format $row total $top_cells $top_flops [format %.1f $top_area]]

set stream [open $reports/units.rpt w]
puts $stream [join $lines \n]
close $stream
log [join $lines \n]
