# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# transition limits
# data pins are held to 1.5 ns, well inside Liberty's 2.507 ns, and every pin of the clock network to
# 0.15 ns, the figure the tree is built to at register clock pins. An SDC limit holds at every corner,
# so the slow one binds.
set_max_transition 1.5 [current_design]
set_max_transition -data_path 1.5 [all_clocks]
set_max_transition -clock_path 0.15 [all_clocks]
