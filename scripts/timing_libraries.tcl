# worst setup and hold slack of a final database at the slow corner in func, with the standard
# cells read from the kit's library or from the platform's (TIMING_LIBRARY kit or platform)
source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]
source $macro_list
set_thread_count $threads

array unset timing_lib
switch $::env(TIMING_LIBRARY) {
  kit {}
  platform { set timing_lib(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib }
  default { error "TIMING_LIBRARY is $::env(TIMING_LIBRARY), not kit or platform" }
}
read_db $build/final.odb
read_views {slow}
set ::clock_tree_built 1
read_constraints $sdc_func
read_spef $build/final/final_slow.spef
foreach side {max min} {
  lassign [slack_summary slow $side] worst total count
  puts [format "%s library: slow %s worst %.3f ns, %d failing" $::env(TIMING_LIBRARY) [expr {$side eq "max" ? "setup" : "hold"}] $worst $count]
}
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -digits 3
