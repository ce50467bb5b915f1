# Mean register clock arrival of a routed block against release 2.1's, before and after trial edits at
# the clock roots, on the block's extracted parasitics at the three corners. Nothing is written back.
#
#   BUILD_DIR=... THREADS=4 TRIAL_EDITS=FILE [TRIAL_DB=final.odb] [TRIAL_VIEWS=1] \
#     openroad -no_init -no_splash -exit scripts/clock_shift_trial.tcl
#
# TRIAL_EDITS is a Tcl file of calls to add_root, swap, remove_buffer and means. Without TRIAL_VIEWS the
# functional constraints are read and the mean is held to the final check's reference (its first
# column in flow/clock_reference.tcl); with TRIAL_VIEWS=1 the views' model constraints (no driving
# cells) are read and the mean is held to the views' reference (its last column). The new nets carry
# no parasitics, so a trial reads the arrival up to 0.012 ns earlier than the routed result (trial C1 of
# release 2.4.1).
set flow [file join [file dirname [info script]] .. flow]
source $flow/config.tcl
source $flow/checks.tcl
source $flow/timing.tcl
source $flow/clock_reference.tcl
source $macro_list
set_thread_count $threads

foreach name {TRIAL_EDITS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "clock_shift_trial: $name is not set or does not exist" }
}
set views [expr {[info exists ::env(TRIAL_VIEWS)] && $::env(TRIAL_VIEWS)}]
set db [expr {[info exists ::env(TRIAL_DB)] ? $::env(TRIAL_DB) : "final.odb"}]
read_db $build/$db
read_views {slow typical fast}
set ::clock_tree_built 1
if {$views} {
  source /opt/signoff/sdc.tcl
  read_sdc $build/views_parts/${design}_func_model.sdc
} else {
  read_constraints $sdc_func 0
}
foreach corner {slow typical fast} {
  set spef $build/final/final_$corner.spef
  if {![file exists $spef]} { error "clock_shift_trial: $spef does not exist" }
  read_spef -corner $corner $spef
}
foreach {clock corner registers model_min model_max views_mean} $clock_reference {
  set reference($clock,$corner) [expr {$views ? $views_mean : $registers}]
}

# mean register arrival of each clock at each corner, printed as the move from the reference
proc means {tag} {
  global reference
  sta::worst_slack_cmd max
  array set times {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match *gcp* [[$inst getMaster] getName]]} continue
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner seconds} $corners { lappend times($clock,$corner) [expr {$seconds * 1e9}] }
    }
  }
  set line "$tag:"
  foreach key [lsort [array names times]] {
    if {![info exists reference($key)]} { error "clock_shift_trial: no reference for $key" }
    set mean [expr {[tcl::mathop::+ {*}$times($key)] / [llength $times($key)]}]
    append line [format " %s %+.3f" $key [expr {$mean - $reference($key)}]]
  }
  puts $line
}

# a cell between a clock port and its first load, at that load's place
proc add_root {clock master name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock] getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] NULL]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads { $iterm disconnect; $iterm connect $output }
  [$cell findITerm A] connect $net
  foreach iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $output } }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

proc swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "clock_shift_trial: no instance $name" }
  $inst swapMaster [[ord::get_db] findMaster $master]
}

proc remove_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "clock_shift_trial: no instance $name" }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $input }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

means base
source $::env(TRIAL_EDITS)
