source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $macro_list
set_thread_count $threads
set reports $build/place
file mkdir $reports

read_db $build/pdn.odb
read_liberty $cell_lib(slow)
foreach lib $macro_libs(slow) { read_liberty $lib }

# the scan inputs are still open here, so check_setup waits for the stitched design
read_constraints $sdc_func 0
# scan_en stays free in the flow, so that its net is buffered and its paths are timed;
# the sign-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
# repair buffers start at sg13g2_buf_2: chains of sg13g2_buf_1 on wide select nets took 4 ns
# on the lane owner check of run M11
set_dont_use [concat $dont_use sg13g2_buf_1]
set_routing_layers -signal $signal_layers

# one tie cell for each constant pin, the macros' BIST inputs included
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

global_placement -timing_driven -density $place_density

write_db $build/gpl.odb
