source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source $macro_list
set_thread_count $threads
set reports $build/patch
file mkdir $reports
source $build/patch.tcl

proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend loads $iterm
  }
  return $loads
}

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

# the patched layout on its own extraction; the sizing step below runs only if it misses timing or
# an electrical limit
if {[info exists ::env(PATCH_JUDGE)]} {
  set judged $::env(PATCH_JUDGE)
  read_layout $build/$judged.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $reports/$judged.spef.slow
  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef $reports/$judged.spef.fast
  foreach corner {slow fast} { read_spef -corner $corner $reports/$judged.spef.$corner }
  report_summary $reports/judge_$judged.rpt {slow fast}
  set misses 0
  foreach corner {slow fast} {
    foreach side {max min} {
      if {[lindex [slack_summary $corner $side] 2]} { incr misses }
    }
  }
  # sign-off counts no antenna diode as a load, so fanout is counted here without them
  report_check_types -max_slew -max_capacitance -violators > $reports/judge_${judged}_electrical.rpt
  set stream [open $reports/judge_${judged}_electrical.rpt]
  set electrical [regexp -all {\(VIOLATED\)} [read $stream]]
  close $stream
  set stream [open $reports/judge_${judged}_electrical.rpt a]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set loads [llength [net_loads $net]]
    if {$loads > 8} {
      puts $stream "fanout [$net getName] $loads (VIOLATED)"
      incr electrical
    }
  }
  close $stream
  set stream [open $reports/judge_$judged.rpt a]
  puts $stream "pins over an electrical limit: $electrical"
  puts $stream "setup repair by sizing in place: [expr {$misses || $electrical ? "needed" : "not needed"}]"
  close $stream
  puts [read [set stream [open $reports/judge_$judged.rpt]]][close $stream]
  set stream [open $reports/needs_$judged w]
  puts $stream [expr {$misses || $electrical ? "needed" : "none"}]
  close $stream
  exit
}

# setup repair on the patched layout's extraction by sizing cells in place: a start cell takes a larger
# size only where the larger cell fits between its neighbours, since the frozen placement keeps every
# start cell where it was (the flow's ECO round moved three resized cells by a site or a row on a trial)
if {[info exists ::env(PATCH_SIZE)]} {
  read_layout $build/patch.odb
  set block [ord::get_db_block]
  foreach corner {slow fast} { read_spef -corner $corner $reports/patch.spef.$corner }
  remove_fillers
  global_route -start_incremental
  hold_clock_nets
  set start {}
  foreach inst [$block getInsts] { dict set start [$inst getName] [[$inst getMaster] getName] }
  set accepted {}
  set held {}
  for {set pass 1} {$pass <= 6} {incr pass} {
    repair_timing -setup -setup_margin 0.05 -sequence sizeup
    set rejected 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict get $start $name] eq $master || [dict exists $accepted $name]} continue
      set box [$inst getBBox]
      set blocked 0
      foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
          set blocked 1
          break
        }
      }
      set core [$block getCoreArea]
      if {[$box xMax] > [$core xMax]} { set blocked 1 }
      if {$blocked} {
        replace_cell $name [dict get $start $name]
        $inst setDoNotTouch 1
        lappend held $inst
        incr rejected
      } else {
        dict set accepted $name $master
      }
    }
    puts "patch sizing pass $pass: [dict size $accepted] cells resized in place, $rejected sizes that did not fit taken back"
    if {!$rejected} break
  }
  foreach inst $held { $inst setDoNotTouch 0 }
  foreach net [$block getNets] { $net setDoNotTouch 0 }

  # every cell locked, so that the legalizer only takes the new sizes into its grid
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set touched {}
  dict for {name master} $accepted {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $reports/sizing_congestion.rpt
  file delete $reports/sizing_drc.rpt
  detailed_route -output_drc $reports/sizing_drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $reports/sizing_antennas.rpt]
  for {set round 1} {$antennas && $round <= 5} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    detailed_route -output_drc $reports/sizing_drc.rpt -droute_end_iter 64 -verbose 1
    set antennas [check_antennas -report_file $reports/sizing_antennas.rpt]
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  utl::teeStringBegin
  check_placement -verbose
  set log [utl::teeStringEnd]
  if {[regexp {ERROR|violation} $log]} { error "check_placement found illegal cells after the sizing" }
  set stream [open $reports/sizing_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  set stream [open $reports/sizing.rpt w]
  puts $stream "cells resized in place: [dict size $accepted]"
  dict for {name master} $accepted { puts $stream "  $name [dict get $start $name] -> $master" }
  puts $stream "nets rerouted: [dict size $touched]"
  puts $stream "router markers: $markers"
  puts $stream "nets breaking the antenna rules: $antennas"
  close $stream
  puts [read [set stream [open $reports/sizing.rpt]]][close $stream]
  if {$markers || $antennas} { error "the sizing route left $markers router markers and $antennas antenna nets" }
  write_db $build/sized.odb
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
set start_db $::env(PATCH_START)
set start_spef(slow) $::env(PATCH_SPEF_SLOW)
set start_spef(fast) $::env(PATCH_SPEF_FAST)
read_layout $start_db
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner {slow fast} { read_spef -corner $corner $start_spef($corner) }
endpoint_slack $reports/endpoints_before.rpt [endpoint_pins]

remove_fillers
global_route -start_incremental

# nets of the patch
set made_nets {}
set made_nets_by_name {}
set touched {}
proc new_net {name} {
  global made_nets touched
  if {[dict exists $made_nets $name]} { return [dict get $made_nets $name] }
  set net_name [expr {[string match *_reg* $name] || ![regexp {^_\d+_$} $name] ? [db_name $name] : "patch_[string trim $name _]"}]
  if {[[ord::get_db_block] findNet $net_name] ne "NULL"} { set net_name patch_net_[dict size $made_nets] }
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  dict set made_nets $name $net
  dict set ::made_nets_by_name $net_name 1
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
proc legalize {new_insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_insts [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

global_connect
legalize $new_insts
# a new load goes on the copy of its net, behind the repair buffers, whose driver is nearest and that
# stays within the fanout limit, diodes not counted
proc equivalent_nets {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [output_net $inst]
      if {$output ne "NULL" && $output ni $found && [$output getSigType] ne "CLOCK"} { lappend found $output }
    }
  }
  return $found
}

set start_loads 0
dict for {inst_name entry} $new_insts {
  set inst [lindex $entry 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
    if {[dict exists $made_nets_by_name [$net getName]]} continue
    set best ""
    set best_distance 0
    foreach candidate [equivalent_nets $net] {
      set loads [llength [net_loads $candidate]]
      if {[$iterm getNet] ne $candidate} { incr loads }
      if {$loads > 8} continue
      set driver [$candidate getFirstOutput]
      set gap [expr {$driver eq "NULL" ? 0 : [distance [$driver getInst] $inst]}]
      if {$best eq "" || $gap < $best_distance} {
        set best $candidate
        set best_distance $gap
      }
    }
    if {$best eq ""} {
      puts "patch: [$net getName] and its buffered copies are full, repair buffers it for [$inst getName]"
      continue
    }
    if {$best ne $net} {
      connect_term $iterm $best
      incr start_loads
    }
  }
}

# a start cell keeps its size, so a long wire from it to a new load gets a buffer at the start cell,
# and a new cell with a long output wire gets one at its output; a nand3_1 that drove a new gate
# 620 um away read 3.5 ns of slew on a trial of the patch
proc buffer_net_part {net iterms place prefix} {
  set block [ord::get_db_block]
  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${prefix}_$index]
  set output [odb::dbNet_create $block ${prefix}_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  dict set ::touched [$net getName] $net
  dict set ::touched [$output getName] $output
  return $buffer
}

set long_wire [dbu 150]
# the weakest start drivers get one from 50 um: a nor3_1 that fed its new load over 45 fF took 0.79 ns
set weak_wire [dbu 50]
set buffered 0
dict for {inst_name entry} $new_insts {
  set inst [lindex $entry 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getSigType] eq "SCAN"} continue
    if {[$iterm isOutputSignal]} {
      set far {}
      foreach load [net_loads $net] {
        if {[distance [$load getInst] $inst] > $long_wire} { lappend far $load }
      }
      if {[llength $far]} {
        set buffer [buffer_net_part $net $far [$inst getLocation] patch_drive]
        dict set new_insts [$buffer getName] [list $buffer buffer {}]
        incr buffered
      }
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $new_insts [[$driver getInst] getName]]} continue
    if {[[[$driver getInst] getMaster] isBlock] || [regexp {^sg13g2_(s?dfr|tie)} [[[$driver getInst] getMaster] getName]]} continue
    set gap [distance [$driver getInst] $inst]
    if {$gap > $long_wire || ($gap > $weak_wire && [string match *_1 [[[$driver getInst] getMaster] getName]])} {
      set buffer [buffer_net_part $net [list $iterm] [[$driver getInst] getLocation] patch_drive]
      dict set new_insts [$buffer getName] [list $buffer buffer {}]
      incr buffered
    }
  }
}
puts "patch: $buffered buffers on long wires"

# sizes of the new cells and buffers on their nets, on placement estimates; start cells and every net
# without a new cell are held, so only the patch changes
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_insts [$inst getName]]} {
    $inst setDoNotTouch 1
    dict set held [$inst getName] $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set free 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_insts [[$iterm getInst] getName]]} { set free 1 }
  }
  if {!$free || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before_repair [llength [$block getInsts]]

estimate_parasitics -placement
set_dont_use [concat $dont_use sg13g2_buf_1]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -sequence sizeup
dict for {name inst} $held { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
  if {![dict exists $new_insts [$inst getName]] && ![dict exists $held [$inst getName]]} {
    dict set new_insts [$inst getName] [list $inst buffer {}]
  }
}
puts "patch: repair added [expr {[llength [$block getInsts]] - $before_repair}] buffers"

legalize $new_insts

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
set counts {gate 0 register 0 tie 0 buffer 0}
dict for {inst_name entry} $new_insts { dict incr counts [lindex $entry 1] }
set stream [open $reports/patch.rpt w]
puts $stream [format "%-36s %8d" "gates added" [dict get $counts gate]]
puts $stream [format "%-36s %8d" "registers added" [dict get $counts register]]
puts $stream [format "%-36s %8d" "tie cells added" [dict get $counts tie]]
puts $stream [format "%-36s %8d" "buffers added" [dict get $counts buffer]]
puts $stream [format "%-36s %8d" "new loads moved to buffered copies" $start_loads]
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
