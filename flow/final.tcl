source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source $macro_list
set_thread_count $threads
set reports $build/final
file mkdir $reports

# the default block's clock root shift, or the last ECO round where a level has none
read_db $build/$::env(FINAL_FROM).odb
set block [ord::get_db_block]

# legality, supplies and layers of the routed block
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $log]} { error "check_placement found illegal cells" }
set unconnected [supply_problems]
if {[llength $unconnected]} { error "[llength $unconnected] supply pin(s) are not on their net" }
check_power_grid -net VDD -error_file $reports/VDD.rpt
check_power_grid -net VSS -error_file $reports/VSS.rpt

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# extracted parasitics at the slow and fast corners
read_views {slow fast}
source $platform/setRC.tcl
# the extraction rules are nominal, which gives the typical corner; the slow corner is timed at 12% more
# capacitance and the fast one at 12% less, as the specification's corners are, and adjust_rc scales the
# extracted values each time
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/final_typical.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $reports/final_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $reports/final_fast.spef

# slack at each corner in a session of its own, in sign-off's order (reference.tcl), so that the port
# budgets count from the register that sign-off takes at that corner
foreach corner {slow fast} {
  exec env REFERENCE_DB=$build/final.odb REFERENCE_CORNER=$corner REFERENCE_SPEF=$reports/final_$corner.spef \
    REFERENCE_MODE=func REFERENCE_OUT=$reports/reference_$corner.txt REFERENCE_REPORTS=$reports \
    openroad -no_init -no_splash -threads $threads -exit [file join [file dirname [info script]] reference.tcl] \
    > $reports/timing_$corner.log 2>@1
}
set stream [open $reports/summary.rpt w]
puts $stream [format "%-8s %-6s %10s %12s %9s" corner check "worst (ns)" "total (ns)" failing]
foreach corner {slow fast} {
  puts -nonewline $stream [read [set rows [open $reports/slack_$corner.txt]]][close $rows]
}
puts $stream "\nport reference: corner, clock, register clock pin, its arrival and the clock's mean (ns)"
foreach corner {slow fast} {
  puts -nonewline $stream [read [set rows [open $reports/reference_$corner.txt]]][close $rows]
}
close $stream

# the clock and electrical reports at both corners, in sign-off's order
foreach corner {slow fast} { read_spef -corner $corner $reports/final_$corner.spef }
set ::clock_tree_built 1
read_constraints $sdc_func
foreach corner {slow fast} { read_spef -corner $corner $reports/final_$corner.spef }
report_sram_clocks $reports/sram_clocks.rpt {slow fast}
report_clock_skew -digits 3 > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_area $reports/summary.rpt

write_picture $reports/picture.txt
