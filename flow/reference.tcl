# one corner in sign-off's order: SPEF, SDC, SPEF again. The SDC's at_mean_arrival then takes the
# register nearest this corner's mean clock arrival on the extracted wires, as sign-off does. An SDC read
# ahead of the SPEF ranks the registers on unloaded wires, and a session of two corners ranks them on both
# while one reference pin serves both (run R32: count_losses_reg at 2.026 ns against sign-off's
# bank_rdata[297]_reg at 2.274 ns, slow corner).
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source $macro_list
set_thread_count $threads

# sign-off reads the standard cells from the platform's library at both levels. The default block's other
# stages time with the kit's, whose input-pin capacitance ranges put another register nearest the mean
# (run R33: u_ackmerge.g_slot[65].slot_sent_reg against sign-off's u_ackmerge.g_place[2].field_q[6]_reg),
# so the register taken here and the slack read here come from the platform's library at every level.
foreach {corner_name lib_name} {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} {
  set timing_lib($corner_name) $platform/lib/sg13g2_stdcell_$lib_name.lib
  if {![file exists $timing_lib($corner_name)]} { error "reference: $timing_lib($corner_name) does not exist" }
}

foreach name {REFERENCE_DB REFERENCE_CORNER REFERENCE_SPEF REFERENCE_MODE REFERENCE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "reference: $name is not set" }
}
set corner $::env(REFERENCE_CORNER)
set spef $::env(REFERENCE_SPEF)
set mode $::env(REFERENCE_MODE)
if {$corner ni {slow typical fast}} { error "reference: REFERENCE_CORNER $corner is none of slow, typical, fast" }
if {$mode ni {func shift}} { error "reference: REFERENCE_MODE $mode is neither func nor shift" }
foreach file [list $::env(REFERENCE_DB) $spef] {
  if {![file exists $file]} { error "reference: $file does not exist" }
}

read_db $::env(REFERENCE_DB)
read_views [list $corner]
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_constraints $sdc_func [expr {$mode eq "func"}]
if {$mode eq "shift"} {
  foreach {from to} {clk_core clk_ring clk_ring clk_core} {
    unset_path_exceptions -setup -from [get_clocks $from] -to [get_clocks $to]
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  unset_path_exceptions -setup -from [get_ports {rst_core_n rst_ring_n}]
  unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ring_n}]
  read_constraints constraints/shift.sdc 0
}
# the SDC's arrival query leaves reduced wire models that a later set_load does not reach
read_spef -corner $corner $spef

# registers taken
set taken {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.+)$} $key -> clock pin
  if {[dict exists $taken $clock]} { error "reference: $clock took two registers, [dict get $taken $clock] and $pin" }
  dict set taken $clock $pin
}
foreach clock {clk_core clk_ring} {
  if {![dict exists $taken $clock]} { error "reference: the SDC took no register for $clock" }
}
set stream [open $::env(REFERENCE_OUT) w]
dict for {clock pin} $taken {
  puts $stream [format "%s %s %s %.3f %.3f" $corner $clock $pin [pin_arrival $pin $corner] [mean_arrival $clock $corner]]
}
close $stream

if {[info exists ::env(REFERENCE_SDC)] && $::env(REFERENCE_SDC) ne ""} {
  write_sdc -no_timestamp -digits 6 $::env(REFERENCE_SDC)
}

if {[info exists ::env(REFERENCE_REPORTS)] && $::env(REFERENCE_REPORTS) ne ""} {
  set reports $::env(REFERENCE_REPORTS)
  set stream [open $reports/slack_$corner.txt w]
  foreach side {max min} {
    lassign [slack_summary $corner $side] worst total count
    puts $stream [format "%-8s %-6s %10.3f %12.3f %9d" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $count]
  }
  close $stream
  if {$corner eq "slow"} {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/setup.rpt
  }
  if {$corner eq "fast"} {
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/hold.rpt
  }
}
