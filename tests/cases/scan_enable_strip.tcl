source flow/config.tcl
source flow/checks.tcl

read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# the scan_en tree stripped: every buffer removed and every load on the port's own net
set root [[$block findBTerm scan_en] getNet]
set nets [list $root]
set buffers {}
set loads {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      lappend loads $iterm
      continue
    }
    lappend buffers $inst
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
    }
  }
}
set removed {}
foreach inst $buffers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend removed [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root
}
foreach net $removed { odb::dbNet_destroy $net }
puts "scan_en stripped: [llength $buffers] buffers removed, [llength $loads] loads on the port"

write_db $::env(FAULT_DB)
