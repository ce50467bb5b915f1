source constraints/func.sdc

# both clocks 0.1 ns later at the root, as a delay cell ahead of the tree would make them
set_clock_latency -source 0.1 [get_clocks {clk_core clk_ring}]
