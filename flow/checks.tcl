proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# bank index from the instance path, e.g. gen_bank[3].u_bank.u_sram.u_macro
proc bank_index {inst} {
  if {![regexp {bank\D*?(\d+)} [$inst getName] -> index]} {
    error "no bank index in the path of [$inst getName]"
  }
  return [scan $index %d]
}

# placed, inside the core, on the manufacturing and site grids, no overlap
proc macro_problems {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set problems {}
  set boxes {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend problems "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {($x0 - [$core xMin]) % $site_width || ($y0 - [$core yMin]) % $row_height} {
      lappend problems "$name is off the site grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  return $problems
}

# supply pins that are on no net or on the wrong one
proc supply_problems {} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $problems
}

# read an SDC and stop on any name that matches nothing or any gap that check_setup finds
proc read_constraints {sdc {check 1}} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} { error "$sdc: $message" }
  set missing [regexp -all -inline -line {^.*not found.*$} $log]
  if {[llength $missing]} { error "$sdc names objects that do not exist: [join $missing {; }]" }

  if {!$check} return
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]

  # an asynchronous input needs no input delay when a set_max_delay bounds every path from it
  set unbounded {}
  if {[regexp {Warning: There are \d+ input ports missing set_input_delay\.\n((?:  \S+\n?)+)} $log whole list]} {
    foreach port $list {
      set paths [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
        -group_path_count 100000 -endpoint_path_count 1]
      if {![llength $paths]} { lappend unbounded "$port reaches no endpoint" }
      foreach path $paths {
        if {[$path slack] > 1e20} {
          lappend unbounded "$port to [get_full_name [$path pin]] is unbounded"
          break
        }
      }
    }
    set log [string trim [string map [list $whole ""] $log]]
  }
  if {[llength $unbounded]} { error "check_setup on $sdc: [join $unbounded {; }]" }
  if {$log ne ""} { error "check_setup on $sdc is not clean" }
}

# floorplan regions from the placed bank macros: name x0 y0 x1 y1 in microns
proc floorplan_regions {bank_master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cx0 [microns [$core xMin]]
  set cy0 [microns [$core yMin]]
  set cx1 [microns [$core xMax]]
  set cy1 [microns [$core yMax]]
  set rows {}
  set x0 $cx1
  set x1 $cx0
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    dict set rows [microns [$box yMin]] [microns [$box yMax]]
  }
  set bottoms [lsort -real [dict keys $rows]]
  set planned [llength $::bank_row_orient]
  if {[llength $bottoms] != $planned} { error "bank macros stand in [llength $bottoms] rows, $planned expected" }

  # a pin channel lies between a row planned in MX and the row above it
  set channels {}
  for {set row 0} {$row < $planned - 1} {incr row} {
    if {[lindex $::bank_row_orient $row] eq "MX"} {
      lappend channels [dict get $rows [lindex $bottoms $row]] [lindex $bottoms [expr {$row + 1}]]
    }
  }
  set regions [list west $cx0 $cy0 $x0 $cy1 east $x1 $cy0 $cx1 $cy1]
  set index 0
  foreach {bottom top} $channels {
    set name [expr {[llength $channels] > 2 ? "channel_[string index abcd $index]" : "channel"}]
    lappend regions $name $x0 $bottom $x1 $top
    incr index
  }
  lappend regions north_band $x0 [dict get $rows [lindex $bottoms end]] $x1 $cy1
  return $regions
}

# cell area over row area in each region; a cell counts where its centre lies
proc region_densities {bank_master} {
  set block [ord::get_db_block]
  set regions [floorplan_regions $bank_master]
  set result {}
  foreach {name x0 y0 x1 y1} $regions {
    set rows 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set width [expr {min($x1, [microns [$box xMax]]) - max($x0, [microns [$box xMin]])}]
      set height [expr {min($y1, [microns [$box yMax]]) - max($y0, [microns [$box yMin]])}]
      if {$width > 0 && $height > 0} { set rows [expr {$rows + $width * $height}] }
    }
    dict set result $name [list $rows 0.0 0]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach {name x0 y0 x1 y1} $regions {
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lassign [dict get $result $name] rows area count
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        dict set result $name [list $rows $area [incr count]]
        break
      }
    }
  }
  return $result
}
