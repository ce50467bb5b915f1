read_db $::env(POWER_DB)
set block [ord::get_db_block]

# fill and tap cells carry no signal
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)

# clock port at the root of a clock pin and the nearest gate, through buffers, inverters and gates
proc root_clock {net} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $gate] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      if {$gate eq ""} { set gate [$inst getName] }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# registers with their output net and clock
set stream [open $::env(POWER_REGISTERS) w]
puts $stream "instance\tcell\toutput\tclock\tgate"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(s?df|dl[lh])} $master]} continue
  set clock_pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]
  lassign [root_clock [[$inst findITerm $clock_pin] getNet]] clock gate
  if {$clock eq ""} { error "power: no clock port found above [$inst getName]/$clock_pin" }
  set output [$inst findITerm Q]
  set net [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? "" : [[$output getNet] getName]}]
  puts $stream [join [list [$inst getName] $master $net $clock $gate] \t]
}
close $stream
