# netlist and placement before and after an edit of a routed block, for the ECO stages

# each instance's master and place, and each net's pins
proc netlist_state {} {
  set insts {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  list $insts $nets
}

proc changed_insts {before} {
  set insts [lindex $before 0]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $insts $name] || [dict get $insts $name] ne $now} { lappend changed $inst }
  }
  return $changed
}

# nets whose pins changed, or that reach a new, resized or moved cell
proc changed_nets {before} {
  set nets [lindex $before 1]
  set changed {}
  foreach inst [changed_insts $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $changed $name]} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} { dict set changed $name $net }
  }
  dict values $changed
}

# the router writes its marker report even when it is empty
proc count_markers {file} {
  if {![file exists $file]} { error "$file was not written" }
  set stream [open $file]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $markers
}
