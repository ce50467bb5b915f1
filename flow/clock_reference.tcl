# clock arrival of release 2.1 in ns, measured on run R6's final layout (fix/final.odb); by clock and
# corner: the mean register arrival of check_final.tcl on the final parasitics, then the timing model's
# minimum and maximum clock-tree paths and the mean register arrival from views.tcl
set clock_tolerance 0.05
set clock_reference {
  clk_core slow    2.122 1.801 2.374 2.068
  clk_core typical 1.379 1.176 1.579 1.347
  clk_core fast    0.952 0.808 1.108 0.932
  clk_ring slow    2.262 2.000 2.375 2.202
  clk_ring typical 1.444 1.274 1.542 1.409
  clk_ring fast    0.998 0.889 1.054 0.977
}
