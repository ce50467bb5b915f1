source flow/config.tcl
source flow/checks.tcl

read_db $build/place.odb
set block [ord::get_db_block]

# a west pin moved to the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm igr_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {[$die xMin] + [$die dx] / 2}]
odb::dbBox_create $pin $layer [expr {$x - 100}] [expr {[$die yMax] - 1000}] [expr {$x + 100}] [$die yMax]

# a lower-row bank macro turned to R0
set lowest {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {$lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]} { set lowest $inst }
}
set origin [$lowest getLocation]
$lowest setPlacementStatus PLACED
$lowest setOrient R0
$lowest setLocation {*}$origin
$lowest setPlacementStatus FIRM

# a strap on TopMetal2
set net [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
set top [[[ord::get_db] getTech] findLayer TopMetal2]
odb::dbSBox_create $swire $top [$die xMin] [$die yMin] [expr {[$die xMin] + 4000}] [$die yMax] STRIPE

# a cell inside the halo of the highest bank macro
set highest {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {$highest eq "" || [[$inst getBBox] yMin] > [[$highest getBBox] yMin]} { set highest $inst }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { set cell $inst; break }
}
$cell setLocation [[$highest getBBox] xMin] [expr {[[$highest getBBox] yMax] + [dbu 2]}]

# banks 2 and 3 swapped between the columns
set swapped {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq $bank_master && [bank_index $inst] in {2 3}} { lappend swapped $inst }
}
lassign $swapped first second
lassign [$first getLocation] first_x first_y
lassign [$second getLocation] second_x second_y
foreach inst $swapped { $inst setPlacementStatus PLACED }
$first setLocation $second_x $second_y
$second setLocation $first_x $first_y
foreach inst $swapped { $inst setPlacementStatus FIRM }

# a row in the column gap
set site [[lindex [$block getRows] 0] getSite]
set gap_x [expr {max([[$first getBBox] xMax], [[$second getBBox] xMax]) - [[$first getMaster] getWidth] - [dbu 40]}]
odb::dbRow_create $block corridor_row $site $gap_x [lindex [$first getLocation] 1] R0 HORIZONTAL 10 [$site getWidth]

# a die that has grown past the frozen outline
# the east pins move out with the edge, so that only the outline is wrong
set shift [dbu 4.8]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMax] != [$die xMax]} continue
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
    }
  }
}
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [expr {[$die xMax] + $shift}] [$die yMax]
$block setDieArea $grown

file mkdir $build/faults
write_db $build/faults/place.odb
