# the derivative at the planned window: eight banks in two columns of four rows
set bank_count 8
set pin_channel 210.0
set bank_row_orient {MX R0 MX R0}
set bank_row_gaps [list $pin_channel $back_gap $pin_channel]
# banks of one slot parity face one channel, so each write bus runs along one channel:
# even banks in channel A (rows 0 and 1), odd banks in channel B (rows 2 and 3)
proc bank_slot {index} {
  set channel [expr {$index % 2}]
  set place [expr {$index / 2}]
  list [expr {2 * $channel + $place / 2}] [expr {$place % 2}]
}

# outline frozen at the derivative's trial netlist, as derived by the floorplan stage from its first
# scan-replaced netlist at W = 128 (952,910 um2 of cells and 1,250,308 um2 of macros at 52%, width 1.6 x height)
set frozen_core {2611.68 1621.62}
set frozen_die {2631.84 1644.30}

# the east region holds the ack merge and the egress lanes: at the default block's density they spread
# into channel B and the northern band on both sides of row 3, and their nets then cross the macro rows
set place_density 0.60

# the macro rows leave only the west region and the corridor to vertical routes, and the channels to
# the detours that lead there, so the router keeps less of Metal2 and Metal3 in reserve
set route_adjustments {Metal2 0.30 Metal3 0.30 Metal4-Metal5 0.05}

# clock taps in the floorplan's regions, so that no tap or local tree crosses a macro row: one for
# about 300 registers or clock gates' groups of eight, and none spread over more than 700 um
set clock_tap_sinks 300
set clock_tap_span 700

# no earlier release sets the arrival at this block's ports, and the shift mode clocks both domains
# from one tester edge, so clk_ring follows clk_core's own tree on the global route
set clock_ring_follows clk_core

# the ECO rounds bring each SRAM clock within 0.10 ns of its read-data registers on the extracted
# wires, so that the next extraction keeps it inside the 0.256 ns limit
set sram_clock_window 0.10

# timing reads the standard cells as sign-off does, from the platform's library: the kit's newer
# one gives 412 input pins a capacitance range, whose upper end loads every late path (run R23's
# final database read +0.045 ns of setup slack against sign-off's +0.216 ns). Synthesis keeps the kit's.
set timing_lib(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set timing_lib(typical) $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set timing_lib(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# with the flow reading as sign-off does, the repairs keep sign-off's +0.10 ns setup target
set setup_margin 0.10
