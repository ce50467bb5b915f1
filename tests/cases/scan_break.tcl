read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# the scan input pin that a net feeds, searched breadth first through the buffers and hold delay
# cells that repair may have added, since a flop output can feed functional buffers as well
proc scan_load {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getMTerm] getName]
        if {$name eq "SCD" || ($name eq "D" && [string match scan_lockup_* [[$iterm getInst] getName]])} {
          return $iterm
        }
        if {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    set frontier $next
  }
  return NULL
}

# the scan input pins of one chain in shift order
proc chain_pins {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set pins {}
  while {[set pin [scan_load $net]] ne "NULL"} {
    lappend pins $pin
    set net [[[$pin getInst] findITerm Q] getNet]
  }
  return $pins
}

# chain 2 skips one flop
set pins [chain_pins 2]
puts "chain 2: [llength $pins] scan inputs traced"
set skipped [lindex $pins 300]
set after [lindex $pins 301]
set feed [$skipped getNet]
$after disconnect
$after connect $feed
puts "chain 2: [[$after getInst] getName] now takes the input of [[$skipped getInst] getName]"

# chain 5 is open
set pins [chain_pins 5]
puts "chain 5: [llength $pins] scan inputs traced"
set open [lindex $pins 480]
$open disconnect
puts "chain 5: scan input of [[$open getInst] getName] disconnected"

write_db $::env(BROKEN_DB)
