source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $threads
set reports $build/floorplan
file mkdir $reports

read_db $build/scan.odb
set block [ord::get_db_block]

# outline from the starting utilization of the scan-replaced netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $starting_utilization}]

# the die is width = ratio x height and the core sits a margin inside it
# the vertical margin is a whole number of rows, so that the rows and tracks start on the core edge
set a $aspect_ratio
set b [expr {-2 * ($a * $core_margin_y + $core_margin_x)}]
set c [expr {4 * $core_margin_x * $core_margin_y - $core_target}]
set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_width [expr {round(($a * $height - 2 * $core_margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($height - 2 * $core_margin_y) / $row_height) * $row_height}]
set derived_core [list $core_width $core_height]

# the frozen outline never grows, so a larger derived core is an error rather than a new outline
if {$core_width * $core_height > [lindex $frozen_core 0] * [lindex $frozen_core 1] * (1 + $utilization_tolerance)} {
  error [format "the netlist needs a core of %.2f x %.2f um at %.0f%%, above the frozen %s" \
    $core_width $core_height [expr {100 * $starting_utilization}] $frozen_core]
}
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
if {abs($die_width - [lindex $frozen_die 0]) > 0.001 || abs($die_height - [lindex $frozen_die 1]) > 0.001} {
  error "the frozen core and margins give a die of $die_width x $die_height um, not the frozen $frozen_die"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1

# macro array
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

proc snap_x {value} {
  global core_x site_width
  expr {$core_x + round(($value - $core_x) / $site_width) * $site_width}
}

proc snap_y {value} {
  global core_y row_height
  expr {$core_y + round(($value - $core_y) / $row_height) * $row_height}
}

set banks {}
set descriptor {}
foreach inst [macro_instances] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    dict set banks [bank_index $inst] $inst
  } elseif {$master eq $descriptor_master} {
    lappend descriptor $inst
  } else {
    error "macro [$inst getName] of $master has no place in the floorplan"
  }
}
if {[dict size $banks] != $bank_count} { error "[dict size $banks] bank macros found, the floorplan is drawn for $bank_count" }
if {[llength $descriptor] != 1} { error "[llength $descriptor] descriptor macros found, 1 expected" }

set master [[dict get $banks [lindex [dict keys $banks] 0]] getMaster]
set bank_width [microns [$master getWidth]]
set bank_height [microns [$master getHeight]]
set descriptor [lindex $descriptor 0]
set descriptor_width [microns [[$descriptor getMaster] getWidth]]
set descriptor_height [microns [[$descriptor getMaster] getHeight]]
set row_count [llength $bank_row_orient]
set array_width [expr {2 * $bank_width + $column_gap}]
set array_height [expr {$row_count * $bank_height + [tcl::mathop::+ {*}$bank_row_gaps]}]
if {$west_region + $array_width > $core_width || $array_height + $descriptor_height > $core_height} {
  error "the macro array ($array_width x $array_height um) does not fit the core ($core_width x $core_height um)"
}

# two columns of bank rows on the southern core edge
# a row in MX has its pins on top and an R0 row above it faces it across a pin channel;
# an R0 row under an MX row stands back to back with it
set column_x [list [snap_x [expr {$core_x + $west_region}]]]
lappend column_x [snap_x [expr {[lindex $column_x 0] + $bank_width + $column_gap}]]
set row_y [list $core_y]
foreach gap $bank_row_gaps {
  lappend row_y [snap_y [expr {[lindex $row_y end] + $bank_height + $gap}]]
}

dict for {index inst} $banks {
  lassign [bank_slot $index] row column
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation [lindex $bank_row_orient $row] -exact
}

# descriptor table on the northern core edge just inside the east region, pins facing south;
# over the northern band it would narrow the east-west cut that carries most traffic into the east region
set descriptor_x [snap_x [expr {[lindex $column_x 1] + $bank_width + 2 * $macro_halo_x}]]
set descriptor_y [expr {$core_y + floor(($core_height - $descriptor_height) / $row_height) * $row_height}]
if {$descriptor_x + $descriptor_width + $macro_halo_x > $core_x + $core_width} {
  error "the descriptor macro does not fit the east region"
}
place_macro -macro_name [$descriptor getName] -location [list $descriptor_x $descriptor_y] -orientation R0 -exact

foreach inst [macro_instances] { $inst setPlacementStatus FIRM }
set problems [macro_problems]
if {[llength $problems]} {
  foreach problem $problems { puts "illegal macro placement: $problem" }
  error "[llength $problems] illegal macro placement(s)"
}

# keep-outs
foreach inst [macro_instances] {
  odb::dbBox_create $inst [dbu $macro_halo_x] [dbu $macro_halo_y] [dbu $macro_halo_x] [dbu $macro_halo_y]
}
set array_x0 [lindex $column_x 0]
set array_x1 [expr {[lindex $column_x 1] + $bank_width}]
set channels {}
set back_gaps {}
for {set row 0} {$row < $row_count - 1} {incr row} {
  set gap_y0 [expr {[lindex $row_y $row] + $bank_height}]
  set gap_y1 [lindex $row_y [expr {$row + 1}]]
  if {[lindex $bank_row_orient $row] eq "R0"} {
    lappend back_gaps [expr {$gap_y1 - $gap_y0}]
    create_blockage -region [list $array_x0 $gap_y0 $array_x1 $gap_y1]
  } else {
    lappend channels [expr {$gap_y1 - $gap_y0}]
  }
}
# row pieces narrower than the TopMetal1 pitch can miss every strap of one net (PDN-0179),
# and this also leaves the column gap free of cells as a vertical routing corridor
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $tm1_pitch

# pins: ingress, ring, scan, clocks and resets west; egress, acks and status east
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc place_edge {side names} {
  global die_width core_y core_height track_y pin_layer pin_size
  set x [expr {$side eq "west" ? 0 : $die_width}]
  set low [expr {$core_y + 5}]
  set step [expr {($core_height - 10) / [llength $names]}]
  set previous -1
  set index 0
  foreach name $names {
    set y [expr {round(($low + ($index + 0.5) * $step) / $track_y) * $track_y}]
    if {$y <= $previous} { error "$side edge is too short for [llength $names] pins" }
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    set previous $y
    incr index
  }
}

set west [ports_like {scan_in* scan_out* scan_en test_mode rst_core_n igr_tdata*}]
set west [linsert $west [lsearch -exact $west {igr_tdata[32]}] clk_core]
lappend west {*}[ports_like {igr_tvalid igr_tready clk_ring rst_ring_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}]
set east {}
foreach carrier {0 1 2 3} {
  lappend east {*}[ports_like [list egr${carrier}_tdata* egr${carrier}_tvalid egr${carrier}_tlast egr${carrier}_tready \
    ack${carrier}_valid ack${carrier}_data* sts${carrier}_valid sts${carrier}_rate*]]
}
place_edge west $west
place_edge east $east

set placed [concat $west $east]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} { error "port [$bterm getName] belongs to no edge" }
}
if {[llength [lsort -unique $placed]] != [llength $placed]} { error "a port was placed twice" }

# report
set stream [open $reports/floorplan.rpt w]
puts $stream [format "%-40s %12.1f" "standard-cell area, scan-replaced (um2)" $cell_area]
puts $stream [format "%-40s %12.1f" "macro area (um2)" $macro_area]
puts $stream [format "%-40s %12.1f" "core area at 52% (um2)" $core_target]
puts $stream [format "%-40s %12s" "core derived at 52% (um)" "[format %.2f [lindex $derived_core 0]] x [format %.2f [lindex $derived_core 1]]"]
puts $stream [format "%-40s %12s" "core (um)" "[format %.2f $core_width] x [format %.2f $core_height]"]
puts $stream [format "%-40s %12s" "die (um)" "[format %.2f $die_width] x [format %.2f $die_height]"]
puts $stream [format "%-40s %12.4f" "die aspect ratio" [expr {$die_width / $die_height}]]
puts $stream [format "%-40s %12.4f" "starting utilization" $utilization]
puts $stream [format "%-40s %12.1f" "west region (um)" [expr {$array_x0 - $core_x}]]
puts $stream [format "%-40s %12.1f" "east region (um)" [expr {$core_x + $core_width - $array_x1}]]
puts $stream [format "%-40s %12.1f" "column gap (um)" [expr {[lindex $column_x 1] - [lindex $column_x 0] - $bank_width}]]
set index 0
foreach channel $channels {
  set label [expr {[llength $channels] > 1 ? "pin channel [string index ABCD $index] (um)" : "pin channel (um)"}]
  puts $stream [format "%-40s %12.1f" $label $channel]
  incr index
}
foreach gap $back_gaps { puts $stream [format "%-40s %12.1f" "back-to-back gap (um)" $gap] }
puts $stream [format "%-40s %12.1f" "northern band (um)" [expr {$core_y + $core_height - [lindex $row_y end] - $bank_height}]]
puts $stream ""
puts $stream [format "%-44s %-8s %10s %10s %s" instance orient x y master]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  puts $stream [format "%-44s %-8s %10.2f %10.2f %s" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [[$inst getMaster] getName]]
}
close $stream
puts [read [set stream [open $reports/floorplan.rpt]]][close $stream]

write_db $build/floorplan.odb
