read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# the first clock gate by name gets an enable net that nothing drives
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates [$inst getName] }
}
if {![llength $gates]} {
  puts "Error: no sg13g2_slgcp_1 in the database"
  exit 1
}
set gate [lindex [lsort $gates] 0]
set enable [[$block findInst $gate] findITerm GATE]
set old [[$enable getNet] getName]
$enable disconnect
$enable connect [odb::dbNet_create $block gate_enable_open]
puts "gate enable open: $gate"
puts "its GATE pin moved from $old to gate_enable_open, which has no driver"

write_db $::env(FAULT_DB)
