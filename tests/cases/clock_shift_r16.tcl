# Trial edits at the clock roots of run R16's routed block for scripts/clock_shift_trial.tcl (TRIAL_DB=final.odb
# of R16, whose root chains are the same as its eco.odb's). Each line prints the mean arrival's move from
# release 2.1's; the edits accumulate unless undone.

# clk_core: the first root buffer sized down, alone and behind one added buffer
foreach size {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} { swap route_core_delay_0 $size; means "route_core_delay_0=$size" }
swap route_core_delay_0 sg13g2_buf_16
add_root clk_core sg13g2_buf_16 trial_buffer
foreach added {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
  swap trial_buffer $added
  foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} { swap route_core_delay_0 $size; means "added $added, route_core_delay_0=$size" }
}
swap route_core_delay_0 sg13g2_buf_16
remove_buffer trial_buffer

# clk_core: an inverter pair ahead of the first root buffer, the port driving the first
add_root clk_core sg13g2_inv_16 trial_second
add_root clk_core sg13g2_inv_16 trial_first
foreach first {sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4} {
  swap trial_first $first
  foreach second {sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4} { swap trial_second $second; means "inverters $first then $second" }
}

# clk_ring: the root delay buffer next to the port out, then one of the next two sized down
remove_buffer ring_delay_10
means "ring_delay_10 out"
foreach name {ring_delay_9 ring_delay_8} {
  foreach size {sg13g2_buf_8 sg13g2_buf_4} { swap $name $size; means "ring_delay_10 out, $name=$size" }
  swap $name sg13g2_buf_16
}
