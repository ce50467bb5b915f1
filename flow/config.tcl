set design eunice_arq
set build $::env(BUILD_DIR)
set threads $::env(THREADS)

# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $kit/sg13g2_sram
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typical) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
set macro_list $build/macros.tcl

# withdrawn single-port shapes, never to be read
set withdrawn_pattern {RM_IHPSG13_1P_(1024|2048)x[0-9]+[A-Za-z0-9_]*}

# synthesis
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}
set abc_driver sg13g2_buf_4
set abc_load_ff 10
set core_period_ps 8533

# scan
set scan_chains 8
set scan_balance 0.05
set scan_port_clock clk_core

# floorplan
set starting_utilization 0.52
set aspect_ratio 1.6
# outline frozen at RTL freeze, as derived by the floorplan stage from the scan-replaced netlist
# of commit 4bce66d (864,563 um2 of cells and 950,103 um2 of macros at 52%, width 1.6 x height)
set frozen_core {2371.20 1470.42}
set frozen_die {2391.36 1493.10}
set utilization_tolerance 0.005
set core_margin_x 10.08
set core_margin_y 11.34
set site CoreSite
set row_height 3.78
set site_width 0.48
set track_x 0.48
set track_y 0.42
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set descriptor_master RM_IHPSG13_1P_256x32_c2_bm_bist
set bank_count 6
set west_region 150.0
set column_gap 60.0
set pin_channel 210.0
set back_gap 20.0
# bank rows from the south: orientation of each row and the gap above it
set bank_row_orient {MX R0 MX}
set bank_row_gaps [list $pin_channel $back_gap]
# bank b stands in column b mod 2 and row b / 2, so each write bus (slot parity) feeds one column
proc bank_slot {index} {
  list [expr {$index / 2}] [expr {$index % 2}]
}
set macro_halo_x 20.0
set macro_halo_y 10.0
set pin_layer Metal3
set pin_size {1.0 0.2}
set west_pins {scan_* test_mode clk_* rst_* igr_* ring_*}
set east_pins {egr* ack* sts*}
set region_density_limit 0.55

# power grid
set rail_width 0.44
set m5_width 2.0
set m5_pitch 75.6
set tm1_width 2.2
set tm1_pitch 75.6
set tm1_offset 13.6
set macro_m5_width 1.0
set macro_m5_pitch 20.0
set macro_m5_offset 5.0

# setup margin of the timing repairs in the clock-tree, global-route and ECO stages, in ns
set setup_margin 0.05

# clock tree
# clk_ring's mean register arrival at the clock-tree stage in ns, or else the clock whose mean it
# follows on the global route
set clock_ring_reference 2.235
set clock_ring_follows ""

# placement
set place_density 0.50
set signal_layers Metal2-Metal5
# global-route layer adjustments, read by the placement estimate and both routing stages
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set top_signal_layer Metal5
set top_supply_layer TopMetal1
set forbidden_layers {TopMetal2}
set sdc_func constraints/func.sdc

# a derivative level replaces the settings that differ
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "eunice_arq"} {
  source [file join [file dirname [info script]] $::env(LEVEL).tcl]
}
