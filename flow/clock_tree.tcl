# clock distribution

proc macro_keepouts {} {
  global macro_halo_x macro_halo_y row_height
  set boxes {}
  foreach macro [macro_instances] {
    set box [$macro getBBox]
    lappend boxes [list [expr {[microns [$box xMin]] - $macro_halo_x - 2}] [expr {[microns [$box yMin]] - $macro_halo_y - $row_height}] \
      [expr {[microns [$box xMax]] + $macro_halo_x + 2}] [expr {[microns [$box yMax]] + $macro_halo_y + $row_height}]]
  }
  return $boxes
}

proc blocked {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# the nearest point off the macros, searched outwards in steps of 5 um
proc free_point {x y keepouts} {
  if {![blocked $x $y $keepouts]} { return [list $x $y] }
  for {set step 5} {$step < 600} {incr step 5} {
    foreach {dx dy} [list 0 $step 0 -$step $step 0 -$step 0 $step $step -$step $step $step -$step -$step -$step] {
      if {![blocked [expr {$x + $dx}] [expr {$y + $dy}] $keepouts]} { return [list [expr {$x + $dx}] [expr {$y + $dy}]] }
    }
  }
  error "no free place near $x $y for a clock buffer"
}

proc clock_buffer {master_name name x y input} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  $cell setLocation [dbu [expr {$x - 3.0}]] [dbu $y]
  $cell setPlacementStatus PLACED
  return $output
}

# the macros with their halos, which a clock run goes round, and the channels under 40 um between
# them, which have no rows for a repeater. The SRAMs block the vertical layers, so the router takes
# a branch across one the long way round (run R7: a 470 um branch routed as 1,200 um read 0.265 ns
# of slew at the slow corner); a repeater put in a channel was legalised 220 um away (trial T5), and
# a run down the 60 um channel between the bank columns read over 0.13 ns on the global route
# (trial T7).
proc macro_obstacles {} {
  set boxes [macro_keepouts]
  set fillers {}
  foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      set low_y [expr {max($ay0, $by0)}]
      set high_y [expr {min($ay1, $by1)}]
      if {$bx0 > $ax1 && $bx0 - $ax1 < 40 && $high_y > $low_y} { lappend fillers [list $ax1 $low_y $bx0 $high_y] }
      set low_x [expr {max($ax0, $bx0)}]
      set high_x [expr {min($ax1, $bx1)}]
      if {$by0 > $ay1 && $by0 - $ay1 < 40 && $high_x > $low_x} { lappend fillers [list $low_x $ay1 $high_x $by0] }
    }
  }
  concat $boxes $fillers
}

# the obstacles that a clock run goes round; with eight banks the column gap stays open to runs,
# though never to buffers: there the west half of the H-tree went round the macros through the west
# region (branches of 1,487 and 1,452 um in trial W16, 1,045 and 1,010 um through the gap in trial W17)
proc clock_route_obstacles {} {
  global bank_count
  if {$bank_count != 8} { return [macro_obstacles] }
  set boxes [macro_keepouts]
  set fillers {}
  foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      set low_x [expr {max($ax0, $bx0)}]
      set high_x [expr {min($ax1, $bx1)}]
      if {$by0 > $ay1 && $by0 - $ay1 < 40 && $high_x > $low_x} { lappend fillers [list $low_x $ay1 $high_x $by0] }
    }
  }
  concat $boxes $fillers
}

# an axis-parallel segment that enters no obstacle
proc segment_free {xa ya xb yb obstacles} {
  set lx [expr {min($xa, $xb)}]
  set hx [expr {max($xa, $xb)}]
  set ly [expr {min($ya, $yb)}]
  set hy [expr {max($ya, $yb)}]
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$hx > $x0 && $lx < $x1 && $hy > $y0 && $ly < $y1} { return 0 }
  }
  return 1
}

# the shortest rectilinear path round the obstacles, as a list of corner points from start to end:
# an L along x first if it is free, else along y first, else the shortest path on the grid of the
# end points' and the obstacles' edge lines (a channel's centre line where two obstacles face)
proc route_around {from to obstacles} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {[segment_free $x0 $y0 $x1 $y0 $obstacles] && [segment_free $x1 $y0 $x1 $y1 $obstacles]} {
    return [list $from [list $x1 $y0] $to]
  }
  if {[segment_free $x0 $y0 $x0 $y1 $obstacles] && [segment_free $x0 $y1 $x1 $y1 $obstacles]} {
    return [list $from [list $x0 $y1] $to]
  }
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    lappend xs [expr {$bx0 - 1.0}] [expr {$bx1 + 1.0}]
    lappend ys [expr {$by0 - 1.0}] [expr {$by1 + 1.0}]
  }
  # a channel between two facing obstacles is taken along its centre line
  foreach a $obstacles {
    foreach b $obstacles {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      if {$bx0 > $ax1 && $bx0 - $ax1 < 100} { lappend xs [expr {($ax1 + $bx0) / 2.0}] }
      if {$by0 > $ay1 && $by0 - $ay1 < 100} { lappend ys [expr {($ay1 + $by0) / 2.0}] }
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set nx [llength $xs]
  set ny [llength $ys]
  # Dijkstra over the grid points that lie outside every obstacle
  set start [list [lsearch -real -exact $xs $x0] [lsearch -real -exact $ys $y0]]
  set goal [list [lsearch -real -exact $xs $x1] [lsearch -real -exact $ys $y1]]
  set distance [dict create $start 0.0]
  set previous [dict create]
  set open [list $start]
  set done [dict create]
  while {[llength $open]} {
    set best ""
    foreach node $open {
      if {$best eq "" || [dict get $distance $node] < [dict get $distance $best]} { set best $node }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    if {$best eq $goal} break
    dict set done $best 1
    lassign $best i j
    set bx [lindex $xs $i]
    set by [lindex $ys $j]
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {$ni < 0 || $nj < 0 || $ni >= $nx || $nj >= $ny} continue
      set next [list $ni $nj]
      if {[dict exists $done $next]} continue
      set cx [lindex $xs $ni]
      set cy [lindex $ys $nj]
      if {![segment_free $bx $by $cx $cy $obstacles]} continue
      set length [expr {[dict get $distance $best] + abs($cx - $bx) + abs($cy - $by)}]
      if {![dict exists $distance $next] || $length < [dict get $distance $next] - 1e-6} {
        if {![dict exists $distance $next]} { lappend open $next }
        dict set distance $next $length
        dict set previous $next $best
      }
    }
  }
  if {![dict exists $previous $goal]} { error "no clock path round the macros from $from to $to" }
  set points {}
  set node $goal
  while {1} {
    lassign $node i j
    set points [linsert $points 0 [list [lindex $xs $i] [lindex $ys $j]]]
    if {$node eq $start} break
    set node [dict get $previous $node]
  }
  # only the corners stay
  set corners [list [lindex $points 0]]
  for {set k 1} {$k < [llength $points] - 1} {incr k} {
    lassign [lindex $corners end] ax ay
    lassign [lindex $points $k] bx by
    lassign [lindex $points [expr {$k + 1}]] cx cy
    if {($ax == $bx && $bx == $cx) || ($ay == $by && $by == $cy)} continue
    lappend corners [list $bx $by]
  }
  lappend corners [lindex $points end]
  return $corners
}

# repeaters along the path round the macros, at most a span apart. On a path round a macro they
# stand at its corners, which lie in the rows beside the macros, and evenly between them: a repeater
# put on the straight run through a channel between macros found no row there and was legalised
# 220 um away, which left 810 um of wire and 0.68 ns of slew (trial T5). Returns the net at the far end.
proc clock_run {input from to span prefix keepouts} {
  set path [route_around $from $to [clock_route_obstacles]]
  set length 0.0
  set marks {}
  for {set k 1} {$k < [llength $path]} {incr k} {
    lassign [lindex $path [expr {$k - 1}]] ax ay
    lassign [lindex $path $k] bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    if {$k < [llength $path] - 1} { lappend marks $length }
  }
  if {[llength $path] > 3} {
    set fixed {}
    foreach mark $marks {
      if {$mark >= 50 && $length - $mark >= 50} { lappend fixed $mark }
    }
  } else {
    set fixed {}
  }
  set stops {}
  set low 0.0
  foreach high [concat $fixed $length] {
    set count [expr {max(1, int(ceil(($high - $low) / $span)))}]
    for {set index 1} {$index < $count} {incr index} { lappend stops [expr {$low + ($high - $low) * $index / $count}] }
    if {$high < $length} { lappend stops $high }
    set low $high
  }
  set net $input
  set index 1
  foreach stop $stops {
    # the point at that walked length
    set walked 0.0
    for {set k 1} {$k < [llength $path]} {incr k} {
      lassign [lindex $path [expr {$k - 1}]] ax ay
      lassign [lindex $path $k] bx by
      set piece [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$walked + $piece >= $stop} {
        set part [expr {$piece > 0 ? ($stop - $walked) / $piece : 0}]
        set x [expr {$ax + $part * ($bx - $ax)}]
        set y [expr {$ay + $part * ($by - $ay)}]
        break
      }
      set walked [expr {$walked + $piece}]
    }
    lassign [free_point $x $y $keepouts] x y
    set net [clock_buffer sg13g2_buf_16 ${prefix}_repeater_$index $x $y $net]
    incr index
  }
  if {[llength $path] > 3} {
    puts [format "clock run %s: %.0f um round the macros through %s, %d repeaters" $prefix $length \
      [join [lmap point [lrange $path 1 end-1] { format "(%.0f %.0f)" {*}$point }] " "] [llength $stops]]
  }
  return $net
}

# one level of the H-tree: the box halved along its longer side, or a tap buffer at its centre on the last level
proc htree_level {input box level levels span prefix keepouts} {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  lassign [free_point $x $y $keepouts] px py
  if {$level == $levels} { return [list [list [clock_buffer sg13g2_buf_16 ${prefix} $px $py $input] $x $y]] }
  if {$x1 - $x0 >= $y1 - $y0} {
    set halves [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]]
  } else {
    set halves [list [list $x0 $y0 $x1 $y] [list $x0 $y $x1 $y1]]
  }
  # each half gets its own driver at the centre, in place of one for both, so that no net carries
  # both branches' wire
  set taps {}
  set side 0
  foreach half $halves {
    lassign $half hx0 hy0 hx1 hy1
    set target [free_point [expr {($hx0 + $hx1) / 2.0}] [expr {($hy0 + $hy1) / 2.0}] $keepouts]
    set start [clock_buffer sg13g2_buf_16 ${prefix}_${side}_driver $px $py $input]
    set branch [clock_run $start [list $px $py] $target $span ${prefix}_${side} $keepouts]
    lappend taps {*}[htree_level $branch $half [expr {$level + 1}] $levels $span ${prefix}_${side} $keepouts]
    incr side
  }
  return $taps
}

# pins split in two across the longer side of their box until each part holds at most a count; the
# first part takes a multiple of the count, so that the parts come out full rather than halved to
# about half the count each (285 gates made 61 groups of 4.7 by halving, trial T3)
proc compact_groups {iterms count} {
  if {[llength $iterms] <= $count} { return [list $iterms] }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} { expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]} }} $axis] $iterms]
  set half [expr {$count * int(ceil([llength $sorted] / (2.0 * $count)))}]
  concat [compact_groups [lrange $sorted 0 [expr {$half - 1}]] $count] [compact_groups [lrange $sorted $half end] $count]
}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [microns [expr {$sum_x / [llength $iterms]}]] [microns [expr {$sum_y / [llength $iterms]}]]
}

# with region taps a sink reaches only the taps of its own region, and the west and east regions
# also the channels and the northern band, whose ends open onto them: any other pair is a run across
# a macro row, which the router takes the long way round (tap 6 of run R23 reached channel B from the
# northern band through the column gap and collected eight slew-repair buffers)
proc region_of {regions x y} {
  set best ""
  foreach {name x0 y0 x1 y1} $regions {
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $name }
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $name] }
  }
  lindex $best 1
}

proc regions_joined {a b} {
  if {$a eq $b} { return 1 }
  set sides {west east}
  expr {([lsearch $sides $a] >= 0) != ([lsearch $sides $b] >= 0)}
}

proc tap_for {taps x y} {
  if {![info exists ::clock_tap_sinks]} { return [nearest_tap $taps $x $y] }
  set region [region_of $::clock_regions $x $y]
  set best ""
  set index 0
  foreach tap $taps {
    lassign $tap tap_net tap_x tap_y tap_region
    if {[regions_joined $region $tap_region]} {
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
    }
    incr index
  }
  if {$best eq ""} { error "no clock tap serves the $region region" }
  lindex $best 1
}

# points {x y weight} split across the longer side of their box into parts of equal weight, and
# a part wider than the span in two again
proc split_points {points count span} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 && max($width, $height) <= $span || [llength $points] < 2} { return [list $points] }
  set count [expr {max($count, 2)}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set total 0.0
  foreach point $sorted { set total [expr {$total + [lindex $point 2]}] }
  set low [expr {$count / 2}]
  set share [expr {$total * $low / $count}]
  set cut 0
  set sum 0.0
  foreach point $sorted {
    set sum [expr {$sum + [lindex $point 2]}]
    incr cut
    if {$sum >= $share} break
  }
  set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
  concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $low $span] \
    [split_points [lrange $sorted $cut end] [expr {$count - $low}] $span]
}

proc path_length {path} {
  set length 0.0
  for {set k 1} {$k < [llength $path]} {incr k} {
    lassign [lindex $path [expr {$k - 1}]] ax ay
    lassign [lindex $path $k] bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  return $length
}

proc point_along {path walk} {
  set walked 0.0
  for {set k 1} {$k < [llength $path]} {incr k} {
    lassign [lindex $path [expr {$k - 1}]] ax ay
    lassign [lindex $path $k] bx by
    set piece [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$walked + $piece >= $walk} {
      set part [expr {$piece > 0 ? ($walk - $walked) / $piece : 0}]
      return [list [expr {$ax + $part * ($bx - $ax)}] [expr {$ay + $part * ($by - $ay)}]]
    }
    set walked [expr {$walked + $piece}]
  }
  lindex $path end
}

# taps in the floorplan's regions; within a region they are joined pair by pair, nearest by route
# length first, at the point of the route between them where both sides have the same run to their
# deepest tap, and each region's tree has its own run from the port. One tree over every tap put its
# root halfway between the west region and the east one, 2,151 um from its deepest tap, and the
# registers 0.35 ns later than the H-tree's (trial X1).
proc region_distribution {input from sinks span port keepouts} {
  set obstacles [clock_route_obstacles]
  # a clock gate weighs as the groups of eight registers that it will drive
  set points {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set weight 1
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set loads 0
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] { if {[$load isInputSignal]} { incr loads } }
      set weight [expr {max(1, ($loads + 7) / 8)}]
    }
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    dict lappend points [region_of $::clock_regions $x $y] [list $x $y $weight]
  }

  set tree {}
  set id 0
  set roots {}
  dict for {region members} $points {
    set weight 0.0
    foreach point $members { set weight [expr {$weight + [lindex $point 2]}] }
    set count [expr {max(1, int(round($weight / $::clock_tap_sinks)))}]
    set nodes {}
    foreach part [split_points $members $count $::clock_tap_span] {
      if {![llength $part]} continue
      set x 0.0
      set y 0.0
      set part_weight 0.0
      foreach point $part {
        set x [expr {$x + [lindex $point 0] / [llength $part]}]
        set y [expr {$y + [lindex $point 1] / [llength $part]}]
        set part_weight [expr {$part_weight + [lindex $point 2]}]
      }
      lassign [free_point $x $y $keepouts] x y
      dict set tree $id [list leaf $x $y 0.0 $region $part_weight]
      lappend nodes $id
      incr id
    }

    set lengths {}
    while {[llength $nodes] > 1} {
      set best ""
      foreach a $nodes {
        foreach b $nodes {
          if {$a >= $b} continue
          if {![dict exists $lengths $a,$b]} {
            lassign [dict get $tree $a] kind ax ay
            lassign [dict get $tree $b] kind bx by
            set path [route_around [list $ax $ay] [list $bx $by] $obstacles]
            dict set lengths $a,$b [list [path_length $path] $path]
          }
          set length [lindex [dict get $lengths $a,$b] 0]
          if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $a $b] }
        }
      }
      lassign $best length a b
      set path [lindex [dict get $lengths $a,$b] 1]
      set depth_a [lindex [dict get $tree $a] 3]
      set depth_b [lindex [dict get $tree $b] 3]
      set walk [expr {min($length, max(0.0, ($length + $depth_b - $depth_a) / 2.0))}]
      lassign [free_point {*}[point_along $path $walk] $keepouts] x y
      set depth [expr {max($depth_a + $walk, $depth_b + $length - $walk)}]
      dict set tree $id [list node $x $y $depth $a $b]
      set nodes [concat [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $nodes $a] $b] $id]
      incr id
    }
    lappend roots [lindex $nodes 0]
  }

  # each region's run from its own driver at the port buffer
  set taps {}
  set side 0
  foreach root $roots {
    lassign [dict get $tree $root] kind x y depth
    set length [path_length [route_around $from [list $x $y] $obstacles]]
    puts [format "clock region %s: %.0f um from the port to its tree, %.0f um to its deepest tap" $side $length $depth]
    set start [clock_buffer sg13g2_buf_16 ${port}_region_${side}_driver {*}$from $input]
    set net [clock_run $start $from [list $x $y] $span ${port}_region_$side $keepouts]
    lappend taps {*}[region_branches $tree $root $net $span ${port}_tree_$side $keepouts]
    incr side
  }
  return $taps
}

proc region_branches {tree id input span prefix keepouts} {
  set entry [dict get $tree $id]
  lassign $entry kind x y depth
  if {$kind eq "leaf"} {
    lassign $entry kind x y depth region count
    puts [format "clock tap %s at (%.0f %.0f) in %s, weight %.0f" $prefix $x $y $region $count]
    return [list [list [clock_buffer sg13g2_buf_16 $prefix $x $y $input] $x $y $region]]
  }
  set taps {}
  set side 0
  foreach child [lrange $entry 4 5] {
    lassign [dict get $tree $child] child_kind child_x child_y
    set start [clock_buffer sg13g2_buf_16 ${prefix}_${side}_driver $x $y $input]
    set branch [clock_run $start [list $x $y] [list $child_x $child_y] $span ${prefix}_${side} $keepouts]
    lappend taps {*}[region_branches $tree $child $branch $span ${prefix}_${side} $keepouts]
    incr side
  }
  return $taps
}

proc nearest_tap {taps x y} {
  set best ""
  set index 0
  foreach tap $taps {
    lassign $tap tap_net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
    incr index
  }
  lindex $best 1
}

# the H-tree of a clock from its port; returns the nets of the regions' local trees
proc build_clock_distribution {port levels span trunk_span} {
  set block [ord::get_db_block]
  # branch ends and repeaters also stay out of the narrow channels between macros, which have no
  # rows and which a clock run cannot enter (a level centre of the derivative's first floorplan fell
  # in the column gap between its keep-outs)
  set keepouts [macro_obstacles]
  set root [[$block findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set core [$block getCoreArea]
  set box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
  set pin [[$block findBTerm $port] getBBox]
  set port_x [expr {[microns [$pin xMax]] + 5.0}]
  set port_y [microns [$pin yMin]]
  set net [clock_buffer sg13g2_buf_16 ${port}_port_buffer $port_x $port_y $root]
  if {[info exists ::clock_tap_sinks]} {
    set ::clock_regions [floorplan_regions $::bank_master]
    set taps [region_distribution $net [list $port_x $port_y] $sinks $span $port $keepouts]
  } else {
    set centre [list [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]]
    set net [clock_run $net [list $port_x $port_y] [free_point {*}$centre $keepouts] $trunk_span ${port}_trunk $keepouts]
    set taps [htree_level $net $box 0 $levels $span ${port}_htree $keepouts]
  }

  # a clock gate whose registers lie in several regions gets a copy in each further region, so
  # that every gated tree stays local; the copies share the enable nets
  set clones 0
  foreach iterm $sinks {
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set parts {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] x y
      dict lappend parts [tap_for $taps [microns $x] [microns $y]] $load
    }
    if {[dict size $parts] < 2} continue
    set largest ""
    dict for {region loads} $parts {
      if {$largest eq "" || [llength $loads] > [llength [dict get $parts $largest]]} { set largest $region }
    }
    dict for {region loads} $parts {
      if {$region == $largest} { set target $gate } else {
        set target [odb::dbInst_create $block [$gate getMaster] [$gate getName]_region_$region]
        foreach pin {GATE SCE} { [$target findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        [$target findITerm CLK] connect $root
        set output [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_region_$region]
        $output setSigType CLOCK
        [$target findITerm GCLK] connect $output
        foreach load $loads { $load disconnect; $load connect $output }
        lappend sinks [$target findITerm CLK]
        incr clones
      }
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $target setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
      $target setPlacementStatus PLACED
    }
  }
  puts "clock gates: $clones copies for registers in further regions"

  # a gate with more than eight loads gets a copy for each further compact group of eight, at the
  # group's centre, so that every gated register is two cells below its gate's clock pin (the gate
  # and a sg13g2_buf_8) rather than four (run R7 and trial T1: the gate, a sg13g2_buf_8 for the
  # gate's slew, a sg13g2_buf_16 and a leaf buffer, which put 5,000 gated registers 0.25 ns behind
  # the ungated ones and the mean arrival 0.1 ns after release 2.1's); the copies share the enable
  set parts 0
  set copies {}
  foreach iterm $sinks {
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength $loads] <= 8} continue
    set index 0
    foreach group [compact_groups $loads 8] {
      if {![llength $group]} continue
      if {!$index} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part_$index]
        foreach pin {GATE SCE} { [$target findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        [$target findITerm CLK] connect $root
        set net [odb::dbNet_create $block [$output getName]_part_$index]
        $net setSigType CLOCK
        [$target findITerm GCLK] connect $net
        foreach load $group { $load disconnect; $load connect $net }
        lappend copies [$target findITerm CLK]
        incr parts
      }
      lassign [centre_of $group] x y
      $target setLocation [dbu $x] [dbu $y]
      $target setPlacementStatus PLACED
      incr index
    }
  }
  set sinks [concat $sinks $copies]
  puts "clock gates: $parts copies for groups of eight registers"

  # a copy takes its scan enable from the nearest net of the scan_en tree rather than its original's
  # net, which is where the original stands; those long branches reached 4 ns at the slow corner
  # after global routing (trial A1)
  set enable_nets {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
        if {[string match sg13g2_inv_* [$master getName]]} { error "an inverter on the scan_en tree at [[$iterm getInst] getName]" }
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {$loads && $loads < 8} { lappend enable_nets [list $net [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]] }
  }
  set moved 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {_(region|part)_} [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lassign [$inst getLocation] x y
    set best ""
    foreach entry $enable_nets {
      lassign $entry net net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    if {$best eq ""} { error "no scan_en tree net for [$inst getName]" }
    set pin [$inst findITerm SCE]
    $pin disconnect
    $pin connect [lindex $best 0]
    incr moved
  }
  puts "clock gates: $moved copies on their nearest scan_en net"
  foreach iterm $sinks { $iterm disconnect }

  # each sink to its nearest tap; at each tap one buffer for registers and one for clock gates
  set groups {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set best [list 0 [tap_for $taps $x $y]]
    set kind [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" ? "gates" : "registers"}]
    dict lappend groups [lindex $best 1] $kind $iterm
  }
  set local_nets {}
  set index 0
  foreach tap $taps {
    lassign $tap tap_net tap_x tap_y
    set tap_driver [[$tap_net getFirstOutput] getInst]
    lassign [$tap_driver getLocation] driver_x driver_y
    set kinds [expr {[dict exists $groups $index] ? [dict get $groups $index] : {}}]
    set registers {}
    set gates {}
    foreach {kind iterm} $kinds { lappend $kind $iterm }
    if {[llength $registers]} {
      set net [clock_buffer sg13g2_buf_16 ${port}_tap_${index}_registers [expr {[microns $driver_x] + 3.0}] [microns $driver_y] $tap_net]
      foreach iterm $registers { $iterm connect $net }
      lappend local_nets $net
    }
    # gates in compact groups of up to 8, each group on a sg13g2_buf_8 of its own at the group's
    # centre, since eight sg13g2_buf_16 inputs (128 fF) took the middle buffer above them over the
    # slew limit and the repair then split it, one level more for the whole tap (trial T3); beyond
    # seven groups the group buffers hang on a sg13g2_buf_16 of their own, one for every eight,
    # level by level
    set group 0
    set group_inputs {}
    foreach members [compact_groups $gates 8] {
      if {![llength $members]} continue
      lassign [centre_of $members] x y
      lassign [free_point $x $y $keepouts] x y
      set net [clock_buffer sg13g2_buf_8 ${port}_tap_${index}_gates_$group $x $y $tap_net]
      foreach iterm $members { $iterm connect $net }
      lappend group_inputs [[[$net getFirstOutput] getInst] findITerm A]
      incr group
    }
    set level 0
    while {[llength $group_inputs] > 7} {
      set middle 0
      set next {}
      foreach members [compact_groups $group_inputs 8] {
        lassign [centre_of $members] x y
        lassign [free_point $x $y $keepouts] x y
        set net [clock_buffer sg13g2_buf_16 ${port}_tap_${index}_middle[expr {$level ? "_$level" : ""}]_$middle $x $y $tap_net]
        foreach iterm $members { $iterm disconnect; $iterm connect $net }
        lappend next [[[$net getFirstOutput] getInst] findITerm A]
        incr middle
      }
      set group_inputs $next
      incr level
    }
    puts [format "clock tap %s %d: %d registers and small gates, %d gates in %d groups" $port $index [llength $registers] [llength $gates] $group]
    incr index
  }
  return $local_nets
}

# clock nets behind the clock gates of a list of nets
proc gated_nets {nets {every 0}} {
  set found {}
  foreach net [ungated_below $nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
      set output [[$inst findITerm GCLK] getNet]
      if {$output eq "NULL"} continue
      set loads 0
      foreach load [$output getITerms] { if {[$load isInputSignal]} { incr loads } }
      # the tree builder puts two levels under even a single sink, so compact small gated nets get none
      set xs {}
      set ys {}
      foreach load [$output getITerms] {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      if {$every || $loads > 8 || $span > 80} { lappend found $output }
    }
  }
  return $found
}

proc ungated_below {nets} {
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
      lappend nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $found
}

# the tree below each clock net: its driver and the register arrivals that it leads to
# register clock arrivals at the slow corner, the latest of those loaded
proc tree_arrivals {clock} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks $clock]] {
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc downstream {net arrivals cache_name} {
  upvar $cache_name cache
  set id [$net getId]
  if {[info exists cache($id)]} { return $cache($id) }
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
    set range ""
    if {[dict exists $arrivals $name]} {
      set range [list [dict get $arrivals $name] [dict get $arrivals $name]]
    } elseif {[regexp {^sg13g2_(buf|slgcp)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set range [downstream [$out getNet] $arrivals cache] }
      }
    }
    if {$range eq ""} continue
    lassign $range a b
    if {$low eq "" || $a < $low} { set low $a }
    if {$high eq "" || $b > $high} { set high $b }
  }
  set cache($id) [expr {$low eq "" ? "" : [list $low $high]}]
  return $cache($id)
}

# early parts of a clock's tree get buffers in series ahead of the highest driver whose registers
# all arrive early, until every register is within the spread of the latest; returns the count
proc pad_early_branches {clock spread prefix {estimate -placement}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set step 0.15
  set total 0
  for {set pass 0} {$pass < 8} {incr pass} {
    # with no estimate the extracted parasitics stand, and the caller places the new cells
    if {$estimate ne ""} { estimate_parasitics $estimate }
    set arrivals [tree_arrivals $clock]
    # on the global route, the new buffers' nets are routed in an incremental route of each pass
    if {$estimate eq "-global_routing"} { global_route -start_incremental }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set floor [expr {$latest - $spread}]
    array unset cache
    set root [[[$block findBTerm $clock] getNet] getName]
    set queue [list [$block findNet $root]]
    set padded 0
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set early {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
        # registers straight on a net whose driver cannot wait get a buffer of their own
        if {[dict exists $arrivals $pin]} {
          if {[dict get $arrivals $pin] < $floor - $step / 2} { lappend early $iterm }
          continue
        }
        if {![regexp {^sg13g2_(buf|slgcp)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]] getNet]
        if {$output eq "NULL"} continue
        set range [downstream $output $arrivals cache]
        if {$range eq ""} continue
        lassign $range low high
        set gap [expr {min($floor - $low, $latest - $high)}]
        set count [expr {min(4, int(floor($gap / $step)))}]
        if {$count < 1} {
          if {$floor - $low > $step / 2} { lappend queue $output }
          continue
        }
        # the gate's clock input or the buffer's input is fed through the new buffers
        set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
          set source [$input getNet]
          set cell [odb::dbInst_create $block $master ${prefix}_$total]
          set between [odb::dbNet_create $block ${prefix}_net_$total]
          $between setSigType CLOCK
          [$cell findITerm A] connect $source
          $input disconnect
          $input connect $between
          [$cell findITerm X] connect $between
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
          incr total
        }
        incr padded
      }
      if {[llength $early]} {
        lassign [centre_of $early] x y
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${prefix}_$total]
        set output [odb::dbNet_create $block ${prefix}_net_$total]
        $output setSigType CLOCK
        foreach iterm $early { $iterm disconnect; $iterm connect $output }
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
        $cell setLocation [dbu $x] [dbu $y]
        $cell setPlacementStatus PLACED
        incr total
        incr padded
      }
    }
    puts [format "clock padding %s pass %d: latest %.3f ns, floor %.3f ns, %d drivers delayed, %d buffers so far" $clock $pass $latest $floor $padded $total]
    if {$padded && $estimate ne ""} { detailed_placement }
    if {$estimate eq "-global_routing"} { global_route -end_incremental }
    if {!$padded} break
  }
  return $total
}

proc arrival_summary {clock} {
  set values [lsort -real [dict values [tree_arrivals $clock]]]
  set count [llength $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  format "clock arrivals %s: %d registers, %.3f to %.3f ns, mean %.3f, 1%% %.3f, 99%% %.3f" $clock $count \
    [lindex $values 0] [lindex $values end] [expr {$sum / $count}] [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count * 99 / 100}]]
}


# a local tree below a clock net: its loads in compact groups of up to 8, each on a buffer at the
# group's centre (sg13g2_buf_8 at the leaves, sg13g2_buf_16 above), level by level until the net
# itself drives at most 8. A clock gate, which drives at most eight loads once it is copied for each
# group (build_clock_distribution), first gets a sg13g2_buf_8 beside it when it has more than two
# loads or loads spread over more than 30 um, since the gate comes in one size only: a
# sg13g2_buf_16's input alone (16 fF) took the gate's output over 0.13 ns at the slow corner, and
# four registers within 60 um did too (147 gates in trial T3).
proc build_local_tree {net prefix} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {![llength $sinks]} { return 0 }
  lassign [centre_of $sinks] centre_x centre_y
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set driver [[$net getFirstOutput] getInst]
  set count 0
  if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" && ([llength $sinks] > 2 || $span > 30)} {
    lassign [$driver getLocation] x y
    foreach iterm $sinks { $iterm disconnect }
    set net [clock_buffer sg13g2_buf_8 ${prefix}_drive [expr {[microns $x] + 3.0}] [microns $y] $net]
    foreach iterm $sinks { $iterm connect $net }
    incr count
  }
  set level 0
  while {[llength $sinks] > 8} {
    set next {}
    set index 0
    foreach group [compact_groups $sinks 8] {
      if {![llength $group]} continue
      lassign [centre_of $group] x y
      set master [expr {$level ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
      foreach iterm $group { $iterm disconnect }
      set output [clock_buffer $master ${prefix}_${level}_$index [expr {$x + 3.0}] $y $net]
      foreach iterm $group { $iterm connect $output }
      lappend next [[[$output getFirstOutput] getInst] findITerm A]
      incr index
      incr count
    }
    set sinks $next
    incr level
  }
  return $count
}

# balancing delays of the clock-tree stage come out again, one buffer of a series at a time, where
# the latest register below them stays 0.1 ns over the floor of the spread; the early part of such a
# branch is then delayed further down by pad_early_branches. The placement estimate misjudged the
# branches by up to 0.14 ns, and its delays above whole taps left the gated registers of trial T9
# late, the mean 0.05 ns over its target while the earliest and latest registers were on target.
# Returns the number of buffers taken out.
proc unpad_late_branches {clock spread prefix estimate} {
  set block [ord::get_db_block]
  set removed 0
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics $estimate
    set arrivals [tree_arrivals $clock]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set floor [expr {$latest - $spread}]
    array unset cache
    set taken 0
    set lowered 0.0
    if {$estimate eq "-global_routing"} { global_route -start_incremental }
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {![string match ${prefix}_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      # the last buffer of a series: its output feeds inputs that are not another such buffer
      set output [[$inst findITerm X] getNet]
      set loads [lsearch -all -inline -not -exact [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
      if {![llength $loads]} continue
      set low ""
      set high ""
      foreach load $loads {
        set target [$load getInst]
        if {[string match ${prefix}_* [$target getName]] || ![regexp {^sg13g2_(buf|slgcp)} [[$target getMaster] getName]]} { set low ""; break }
        set below [expr {[[$target getMaster] getName] eq "sg13g2_slgcp_1" ? [$target findITerm GCLK] : [$target findITerm X]}]
        if {$below eq "NULL" || [$below getNet] eq "NULL"} { set low ""; break }
        set range [downstream [$below getNet] $arrivals cache]
        if {$range eq ""} { set low ""; break }
        if {$low eq "" || [lindex $range 0] < $low} { set low [lindex $range 0] }
        if {$high eq "" || [lindex $range 1] > $high} { set high [lindex $range 1] }
      }
      if {$low eq ""} continue
      set input [[$inst findITerm A] getNet]
      set driver [$input getFirstOutput]
      if {$driver eq "NULL"} continue
      set feed 0
      foreach iterm [$input getITerms] { if {[$iterm isInputSignal]} { incr feed } }
      if {$feed - 1 + [llength $loads] > 8} continue
      set delay [expr {[get_property [sta::find_pin "[$inst getName]/X"] arrival_max_rise] - \
        [get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]}]
      # a branch inside one already taken out this pass has lost that delay too; the early part of
      # the branch is delayed again further down by pad_early_branches
      if {$high - $delay - $lowered < $floor + 0.10} continue
      set lowered [expr {$lowered + $delay}]
      # this buffer comes out: its loads go back to the buffer's input net
      foreach load $loads {
        $load disconnect
        $load connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr taken
      incr removed
    }
    if {$estimate eq "-global_routing"} { global_route -end_incremental }
    puts [format "clock unpadding %s pass %d: latest %.3f ns, floor %.3f ns, %d buffers out" $clock $pass $latest $floor $taken]
    if {!$taken} break
  }
  return $removed
}

# a tree whose root buffer left its mean over the target sheds whole delays, one at a time, wherever
# no register below one then falls under the floor of the spread, until the mean is within reach
proc trim_mean {clock spread target estimate} {
  set block [ord::get_db_block]
  set removed 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics $estimate
    if {[mean_arrival $clock slow] <= $target} break
    set arrivals [tree_arrivals $clock]
    set floor [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $spread}]
    array unset cache
    set best ""
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {![regexp {^(route|clock)_pad_} [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      set loads [lsearch -all -inline -not -exact [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
      if {![llength $loads]} continue
      set low ""
      foreach load $loads {
        set target_inst [$load getInst]
        if {[regexp {^(route|clock)_pad_} [$target_inst getName]] || ![regexp {^sg13g2_(buf|slgcp)} [[$target_inst getMaster] getName]]} { set low ""; break }
        set below [expr {[[$target_inst getMaster] getName] eq "sg13g2_slgcp_1" ? [$target_inst findITerm GCLK] : [$target_inst findITerm X]}]
        if {$below eq "NULL" || [$below getNet] eq "NULL"} { set low ""; break }
        set range [downstream [$below getNet] $arrivals cache]
        if {$range eq ""} { set low ""; break }
        if {$low eq "" || [lindex $range 0] < $low} { set low [lindex $range 0] }
      }
      if {$low eq ""} continue
      set input [[$inst findITerm A] getNet]
      set driver [$input getFirstOutput]
      if {$driver eq "NULL"} continue
      set feed 0
      foreach iterm [$input getITerms] { if {[$iterm isInputSignal]} { incr feed } }
      if {$feed - 1 + [llength $loads] > 8} continue
      set delay [expr {[get_property [sta::find_pin "[$inst getName]/X"] arrival_max_rise] - \
        [get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]}]
      if {$low - $delay < $floor} continue
      set best [list $inst $loads $input $output]
      break
    }
    if {$best eq ""} break
    lassign $best inst loads input output
    if {$estimate eq "-global_routing"} { global_route -start_incremental }
    foreach load $loads {
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {$estimate eq "-global_routing"} { global_route -end_incremental }
    incr removed
  }
  estimate_parasitics $estimate
  return $removed
}
