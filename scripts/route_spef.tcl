# global-route parasitics of a stage's database as SPEF at the slow and fast corners, so that
# check_final's clock measure can judge a tree before detailed routing
source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]
source $macro_list
set_thread_count $threads
set out $::env(ROUTE_SPEF_DIR)
file mkdir $out

read_db $::env(ROUTE_SPEF_DB)
read_views {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl
source [file join [file dirname [info script]] .. flow wire_rc.tcl]
set_routing_layers -signal $signal_layers
dict for {layers adjustment} $route_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
global_route -congestion_report_file $out/congestion.rpt
# one file for each corner, named route_<corner>.spef
estimate_parasitics -global_routing -spef_file $out/route.spef
foreach corner {slow fast} {
  if {![file exists $out/route_$corner.spef]} { error "no global-route SPEF written for the $corner corner" }
}
