source flow/config.tcl
source flow/checks.tcl

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the die grown by 20 um to the north
set die [$block getDieArea]
$die set_yhi [expr {[$die yMax] + [dbu 20]}]
$block setDieArea $die

# an east pin moved to the north edge
set pin [lindex [[$block findBTerm egr0_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {[$die xMin] + [$die dx] / 2}]
odb::dbBox_create $pin $layer [expr {$x - 100}] [expr {[$die yMax] - 1000}] [expr {$x + 100}] [$die yMax]

# a supply strap and a signal wire on TopMetal2
set top [$tech findLayer TopMetal2]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $top [$die xMin] [$die yMin] [expr {[$die xMin] + 4000}] [$die yMax] STRIPE
set net [odb::dbNet_create $block fault_top_metal2]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $top ROUTED
$encoder addPoint [dbu 100] [dbu 700]
$encoder addPoint [dbu 600] [dbu 700]
$encoder end

# the west region filled up with buffers at its centre
set west [lrange [floorplan_regions $bank_master] 1 4]
lassign $west x0 y0 x1 y1
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
for {set index 0} {$index < 2500} {incr index} {
  set cell [odb::dbInst_create $block $buffer fault_buffer_$index]
  $cell setLocation [dbu [expr {($x0 + $x1) / 2}]] [dbu [expr {($y0 + $y1) / 2}]]
  $cell setPlacementStatus PLACED
}

write_db $::env(FAULT_DB)
