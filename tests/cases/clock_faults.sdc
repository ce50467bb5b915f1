source constraints/func.sdc

# one leaf of the clk_ring tree made slow, which breaks the ring's skew and insertion delay
set leaf_net [get_nets -of_objects [get_pins u_ring.file_want_sync_reg/CLK]]
set leaf [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
set_timing_derate -late 25.0 -cell_delay $leaf

# a clock-path slew limit that the tree cannot meet
set_max_transition -clock_path 0.020 [all_clocks]

# the descriptor macro's clock buffer made slow, which puts its clock pin late on its read-data registers
set sram_net [get_nets -of_objects [get_pins u_desc.u_ram.u_macro/A_CLK]]
set_timing_derate -late 25.0 -cell_delay [get_cells -of_objects [get_pins -of_objects $sram_net -filter "direction == output"]]
