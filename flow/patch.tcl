source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source $macro_list
set_thread_count $threads
set start_db $::env(PATCH_START)
set start_spef(slow) $::env(PATCH_SPEF_SLOW)
set start_spef(fast) $::env(PATCH_SPEF_FAST)
set reports $build/patch
file mkdir $reports
source $build/patch.tcl

proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "patch: no instance $name in the routed database" }
  return $inst
}

# the endpoints, and every copy that the clock tree made of a clock gate
proc endpoint_iterms {name pin} {
  set iterms [list [[find_inst $name] findITerm $pin]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "[db_name $name]_region_*" [$inst getName]]} { lappend iterms [$inst findITerm $pin] }
  }
  return $iterms
}

proc endpoint_pins {} {
  global patch_endpoints patch_registers
  set pins {}
  foreach endpoint $patch_endpoints {
    lassign $endpoint name pin
    foreach iterm [endpoint_iterms $name $pin] {
      lappend pins [list "[[$iterm getInst] getName]/$pin" [get_pins "[[$iterm getInst] getName]/$pin"]]
    }
  }
  foreach register $patch_registers {
    set name [db_name [lindex $register 0]]/D
    lappend pins [list $name [get_pins -quiet $name]]
  }
  return $pins
}

proc endpoint_slack {file pins} {
  set stream [open $file w]
  puts $stream [format "%-56s %10s %10s" endpoint "setup (ns)" "hold (ns)"]
  foreach entry $pins {
    lassign $entry name pin
    set row {}
    foreach side {slack_max slack_min} {
      set value [expr {[llength $pin] ? [get_property -quiet $pin $side] : ""}]
      if {$value eq "" || abs($value) > 1e20} { lappend row none } else { lappend row [format %.3f $value] }
    }
    puts $stream [format "%-56s %10s %10s" [string map [list \\ ""] $name] {*}$row]
  }
  close $stream
}

proc read_layout {odb} {
  global sdc_func platform signal_layers
  read_db $odb
  read_views {slow fast}
  set ::clock_tree_built 1
  read_constraints $sdc_func
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers
}

# the patched layout on its own extraction: the flow's ECO rounds run only if it misses timing or
# an electrical limit, since their repairs move cells that the frozen placement keeps
if {[info exists ::env(PATCH_JUDGE)]} {
  read_layout $build/patch.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $reports/patch.spef.slow
  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef $reports/patch.spef.fast
  foreach corner {slow fast} { read_spef -corner $corner $reports/patch.spef.$corner }
  report_summary $reports/judge.rpt {slow fast}
  set misses 0
  foreach corner {slow fast} {
    foreach side {max min} {
      if {[lindex [slack_summary $corner $side] 2]} { incr misses }
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/judge_electrical.rpt
  set stream [open $reports/judge_electrical.rpt]
  set electrical [regexp -all {\(VIOLATED\)} [read $stream]]
  close $stream
  set stream [open $reports/judge.rpt a]
  puts $stream "pins over an electrical limit: $electrical"
  puts $stream "flow ECO rounds: [expr {$misses || $electrical ? "needed" : "not needed"}]"
  close $stream
  puts [read [set stream [open $reports/judge.rpt]]][close $stream]
  set stream [open $reports/rounds w]
  puts $stream [expr {$misses || $electrical ? "needed" : "none"}]
  close $stream
  exit
}

# slack at the same endpoints on the final layout's extraction
if {[info exists ::env(PATCH_AFTER)]} {
  read_layout $build/final.odb
  foreach corner {slow fast} { read_spef -corner $corner $build/final/final_$corner.spef }
  endpoint_slack $reports/endpoints_after.rpt [endpoint_pins]
  exit
}

# slack at the changed endpoints on the start layout's own extraction
read_layout $start_db
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner {slow fast} { read_spef -corner $corner $start_spef($corner) }
endpoint_slack $reports/endpoints_before.rpt [endpoint_pins]

remove_fillers
global_route -start_incremental

# nets of the patch
set made_nets {}
set touched {}
proc new_net {name} {
  global made_nets touched
  if {[dict exists $made_nets $name]} { return [dict get $made_nets $name] }
  set net_name [expr {[string match *_reg* $name] || ![regexp {^_\d+_$} $name] ? [db_name $name] : "patch_[string trim $name _]"}]
  if {[[ord::get_db_block] findNet $net_name] ne "NULL"} { set net_name patch_net_[dict size $made_nets] }
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  dict set made_nets $name $net
  dict set touched [$net getName] $net
  return $net
}

set ties {}
proc tie_net {value near} {
  global ties touched
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  set index [llength $ties]
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] patch_tie_$index]
  set net [odb::dbNet_create [ord::get_db_block] patch_tie_net_$index]
  [$cell findITerm $pin] connect $net
  lappend ties [list $cell $near]
  dict set touched [$net getName] $net
  return $net
}

# a term names the new netlist's net: a list of old driver pins, a port, a constant or a new net
proc term_net {term load} {
  foreach candidate $term {
    switch [lindex $candidate 0] {
      pin {
        lassign $candidate - name pin
        set inst [[ord::get_db_block] findInst [db_name $name]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        return [$iterm getNet]
      }
      port {
        set bterm [[ord::get_db_block] findBTerm [lindex $candidate 1]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        return [$bterm getNet]
      }
      const { return [tie_net [lindex $candidate 1] $load] }
      new { return [new_net [lindex $candidate 1]] }
    }
  }
  error "patch: no net of the routed database matches $term"
}

proc connect_term {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# cells of the copied cones, and the added registers as scan flops
set new_insts {}
foreach {list kind} [list $patch_gates gate $patch_registers register] {
  foreach cell $list {
    lassign $cell name master inputs outputs
    if {$kind eq "register"} {
      set inst_name [db_name $name]
      set master [string map {sg13g2_df sg13g2_sdf} $master]
    } else {
      set inst_name patch_[string trim $name _]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    if {$inst eq "NULL"} { error "patch: cannot create $inst_name of $master" }
    dict set new_insts $inst_name [list $inst $kind $inputs]
    foreach output $outputs {
      lassign $output pin net
      connect_term [$inst findITerm $pin] [new_net $net]
    }
  }
}
dict for {inst_name entry} $new_insts {
  lassign $entry inst kind inputs
  foreach input $inputs {
    lassign $input pin term
    if {$kind eq "register" && $pin eq "CLK"} continue
    connect_term [$inst findITerm $pin] [term_net $term $inst]
  }
}

# the changed endpoints take their new cones; what only fed the old ones is swept below
set dropped {}
foreach endpoint $patch_endpoints {
  lassign $endpoint name pin term
  set net [term_net $term ""]
  foreach iterm [endpoint_iterms $name $pin] {
    set old [$iterm getNet]
    if {$old ne "NULL"} { lappend dropped $old }
    connect_term $iterm $net
  }
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend loads $iterm
  }
  return $loads
}

set removed {}
while {[llength $dropped]} {
  set net [lindex $dropped 0]
  set dropped [lrange $dropped 1 end]
  if {[llength [net_loads $net]] || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(s?dfr|dll|slgcp|tie)} [$master getName]]} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]]} { set busy 1 }
  }
  if {$busy} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input isSpecial]} continue
    if {![$iterm isOutputSignal]} {
      lappend dropped $input
      dict set touched [$input getName] $input
    }
  }
  foreach iterm [$net getITerms] {
    set diode [$iterm getInst]
    if {[[$diode getMaster] getName] eq "sg13g2_antennanp"} {
      lappend removed "[$diode getName] sg13g2_antennanp"
      odb::dbInst_destroy $diode
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# places: each new cell at the centre of the pins that it connects to, new cells counted as they settle
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set places {}
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {inst_name entry} $new_insts {
    set inst [lindex $entry 0]
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $new_insts [$other_inst getName]]} {
          if {[dict exists $places [$other_inst getName]]} { lappend points [dict get $places [$other_inst getName]] }
        } else {
          lappend points [pin_place $other]
        }
      }
    }
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points { incr x [lindex $point 0]; incr y [lindex $point 1] }
    dict set places $inst_name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
dict for {inst_name entry} $new_insts {
  if {![dict exists $places $inst_name]} { error "patch: $inst_name connects to nothing placed" }
  [lindex $entry 0] setLocation {*}[dict get $places $inst_name]
  [lindex $entry 0] setPlacementStatus PLACED
}

# distance between two instances
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc sink_count {net} { expr {[llength [$net getITerms]] - 1} }

# the leaf nets below a clock net, through the tree's buffers
proc clock_leaves {root} {
  set leaves {}
  set stack [list $root]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend stack [$output getNet] }
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops} { lappend leaves $net }
  }
  return $leaves
}

# the net among these whose driver is nearest, with room for one more load under the fanout limit
proc nearest_net {nets inst} {
  set best ""
  set best_distance 0
  foreach net $nets {
    if {[sink_count $net] >= 8} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set gap [distance [$driver getInst] $inst]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} { error "patch: no net with room for [$inst getName]" }
  return $best
}

# the scan path from a net onwards: the next scan input, through the flow's scan-hop delay cells, lockup
# latches and repair buffers
proc scan_next {net {depth 0}} {
  set hops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} { return [list flop $iterm] }
    if {[string match scan_hold_* [$inst getName]] || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
      lappend hops [list hop $iterm]
    } elseif {$depth < 3 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {[llength [scan_next [output_net $inst] [expr {$depth + 1}]]]} { lappend hops [list hop $iterm] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
  }
  if {[llength $hops] > 1} { error "patch: [$net getName] has [llength $hops] scan paths onwards" }
  return [lindex $hops 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

# scan flops that follow a flop to the chain's output port
proc chain_end {inst} {
  set count 0
  set net [output_net $inst]
  for {set step 0} {$step < 20000} {incr step} {
    set next [scan_next $net]
    if {![llength $next]} { error "patch: the scan path from [$inst getName] ends at [$net getName]" }
    lassign $next kind target
    if {$kind eq "port"} { return [list [$target getName] $count] }
    if {$kind eq "flop"} { incr count }
    set net [output_net [$target getInst]]
  }
  error "patch: the scan path from [$inst getName] does not end"
}

# added registers: clock from the gated tree that serves the registers of their clock gate, scan
# enable from the nearest leaf of its tree, and a place in the scan chain of the nearest flop of that
# tree, so that the hop stays on one local clock tree
set scan_enable_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCE" && ![$iterm isOutputSignal] &&
        [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend scan_enable_nets $net
      break
    }
  }
}
set chain_report {}
set registers [lsort [dict keys [dict filter $new_insts script {name entry} {expr {[lindex $entry 1] eq "register"}}]]]
foreach inst_name $registers {
  lassign [dict get $new_insts $inst_name] inst kind inputs
  set clock_term [lindex [lsearch -inline -index 0 $inputs CLK] 1]
  if {[lindex $clock_term 0 0] ne "pin"} { error "patch: $inst_name has no clock gate output as its clock" }
  lassign [lindex $clock_term 0] - gate_name gate_pin
  set roots {}
  foreach gate [endpoint_iterms $gate_name $gate_pin] { lappend roots [$gate getNet] }
  set leaves {}
  foreach root $roots { lappend leaves {*}[clock_leaves $root] }
  connect_term [$inst findITerm CLK] [nearest_net $leaves $inst]
  connect_term [$inst findITerm SCE] [nearest_net $scan_enable_nets $inst]
  if {[[$inst findITerm RESET_B] getNet] eq "NULL"} { connect_term [$inst findITerm RESET_B] [tie_net 1 $inst] }
}

# the added registers go into the chain after the nearest flop on their clock trees
set first [dict get $new_insts [lindex $registers 0]]
set candidates {}
foreach inst_name $registers {
  set clock_net [[[lindex [dict get $new_insts $inst_name] 0] findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    set other [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $new_insts [$other getName]]} continue
    if {[string match sg13g2_sdf* [[$other getMaster] getName]]} { lappend candidates $other }
  }
}
if {![llength $candidates]} { error "patch: no scan flop shares a clock leaf with the added registers" }
set neighbour [lindex [lsort -command {apply {{a b} {
  expr {[distance $a [lindex $::first 0]] - [distance $b [lindex $::first 0]]}
}}} $candidates] 0]
lassign [chain_end $neighbour] chain_port flops_after
set next [scan_next [output_net $neighbour]]
lassign $next kind target
set previous [output_net $neighbour]
foreach inst_name $registers {
  set inst [lindex [dict get $new_insts $inst_name] 0]
  connect_term [$inst findITerm SCD] $previous
  set previous [output_net $inst]
}
if {$kind eq "port"} {
  error "patch: the neighbour [$neighbour getName] ends its chain"
}
connect_term $target $previous
puts "patch: [llength $registers] registers join the chain of $chain_port after [$neighbour getName]"

foreach entry $ties {
  lassign $entry cell near
  set box [$near getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  dict set new_insts [$cell getName] [list $cell tie {}]
}

# legal places for the new cells, every other cell locked where it was routed
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved 0
dict for {inst_name entry} $new_insts {
  set inst [lindex $entry 0]
  if {[dict exists $places $inst_name]} {
    lassign [dict get $places $inst_name] x y
    lassign [$inst getLocation] lx ly
    set step [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$step > [dbu 20]} { puts "patch: $inst_name moved [microns $step] um in legalization" }
    set moved [expr {max($moved, $step)}]
  }
}
puts "patch: legalization moved a new cell by up to [microns $moved] um"

# only the touched nets are routed again
foreach inst [dict values [dict map {name entry} $new_insts {lindex $entry 0}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

file delete $reports/drc.rpt
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1

puts "patch: antenna check into $reports/antennas_first.rpt"
set antennas [check_antennas -report_file $reports/antennas_first.rpt]
for {set round 1} {$antennas && $round <= 5} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $reports/antennas.rpt]
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $log]} { error "check_placement found illegal cells after the patch" }
set unconnected [supply_problems]
if {[llength $unconnected]} { error "[llength $unconnected] supply pin(s) are not on their net after the patch" }
if {![file exists $reports/drc.rpt]} { error "$reports/drc.rpt was not written" }
set stream [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream

# report
set counts {gate 0 register 0 tie 0}
dict for {inst_name entry} $new_insts { dict incr counts [lindex $entry 1] }
set stream [open $reports/patch.rpt w]
puts $stream [format "%-36s %8d" "gates added" [dict get $counts gate]]
puts $stream [format "%-36s %8d" "registers added" [dict get $counts register]]
puts $stream [format "%-36s %8d" "tie cells added" [dict get $counts tie]]
puts $stream [format "%-36s %8d" "cells removed" [llength $removed]]
puts $stream [format "%-36s %8d" "nets rerouted" [dict size $touched]]
puts $stream [format "%-36s %8d" "router markers" $markers]
puts $stream [format "%-36s %8d" "nets breaking the antenna rules" $antennas]
puts $stream "scan: the added registers follow [$neighbour getName] in the chain of $chain_port"
puts $stream "removed:"
foreach line [lsort $removed] { puts $stream "  $line" }
puts $stream "added:"
dict for {inst_name entry} $new_insts { puts $stream "  $inst_name [[[lindex $entry 0] getMaster] getName] [lindex $entry 1]" }
close $stream
puts [read [set stream [open $reports/patch.rpt]]][close $stream]

# the chain table of the start layout with the added registers counted
set stream [open $::env(PATCH_CHAINS)]
set lines [split [string trimright [read $stream]] \n]
close $stream
set found 0
set stream [open $reports/chains.rpt w]
foreach line $lines {
  if {[llength $line] >= 5 && [lindex $line 4] eq $chain_port} {
    set length [expr {[lindex $line 1] + [llength $registers]}]
    set line [format "%-8s %6d%s" [lindex $line 0] $length [string range $line 15 end]]
    incr found
  }
  puts $stream $line
}
close $stream
if {$found != 1} { error "patch: $::env(PATCH_CHAINS) has no single row for $chain_port" }
if {$markers || $antennas} {
  write_db $reports/unclean.odb
  error "the patch route left $markers router markers and $antennas antenna nets"
}

write_picture $reports/picture.txt
write_db $build/patch.odb
