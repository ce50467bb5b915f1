source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $macro_list
set_thread_count $threads
set reports $build/place
file mkdir $reports

read_db $build/pdn.odb
read_liberty $cell_lib(slow)
foreach lib $macro_libs(slow) { read_liberty $lib }

# the scan inputs are still open here, so check_setup waits for the stitched design
read_constraints $sdc_func 0
# scan_en stays free in the flow, so that its net is buffered and its paths are timed;
# the sign-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
# repair buffers start at sg13g2_buf_2: chains of sg13g2_buf_1 on wide select nets took 4 ns
# on the lane owner check of run M11
set_dont_use [concat $dont_use sg13g2_buf_1]
set_routing_layers -signal $signal_layers

# one tie cell for each constant pin, the macros' BIST inputs included
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# bank registers at the pin edge: the write-data, address and control registers that drive a bank
# macro's inputs in the first row outside its halo, the read-data registers that its outputs feed in
# the second, each over its own pin. They stay fixed through global placement, so that their logic
# is drawn to the pins, and are legalized with the rest afterwards.
set block [ord::get_db_block]
set row_ys {}
foreach row [$block getRows] { lappend row_ys [lindex [$row getOrigin] 1] }
set row_ys [lsort -integer -unique $row_ys]
set anchored {}
foreach macro [macro_instances] {
  if {[[$macro getMaster] getName] ne $bank_master} continue
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set rows [lmap y $row_ys { expr {$y >= [$box yMax] + [dbu $macro_halo_y] ? $y : [continue]} }]
  } else {
    set rows [lsort -integer -decreasing [lmap y $row_ys { expr {$y + [dbu $row_height] <= [$box yMin] - [dbu $macro_halo_y] ? $y : [continue]} }]]
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isInputSignal] == [$iterm isOutputSignal]} continue
    set registers {}
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} { lappend registers [$driver getInst] }
      set row [lindex $rows 0]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} { lappend registers [$load getInst] }
      }
      set row [lindex $rows 1]
    }
    set pin_box [$iterm getBBox]
    foreach register $registers {
      if {![string match sg13g2_sdf* [[$register getMaster] getName]] || [dict exists $anchored [$register getName]]} continue
      set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$register getMaster] getWidth]) / 2}]
      set x [expr {$x - $x % [dbu $site_width]}]
      $register setLocation $x $row
      $register setPlacementStatus FIRM
      dict set anchored [$register getName] $register
    }
  }
}
puts "bank registers at the pin edge: [dict size $anchored]"

global_placement -timing_driven -density $place_density
dict for {name register} $anchored { $register setPlacementStatus PLACED }

# shared tie cells
# the placer has drawn each tie cell to its pin. The pins are then gathered in 40 um squares and each
# group of up to eight takes one tie cell at its centre, since one cell for each pin cost 39,000 um2
# in release 2.1 for no electrical gain. SRAM pins share one tie cell by three at most, since eight
# of them on one reached 0.47 ns against the macro's own 0.38 ns transition limit (trial A0).
set tie_square [dbu 40.0]
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set squares {}
  set ties {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $cell} continue
    set net [[$inst findITerm $port] getNet]
    if {[llength [$net getBTerms]]} continue
    lappend ties $inst
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      lassign [$load getAvgXY] found x y
      if {!$found} { lassign [[$load getInst] getLocation] x y }
      set kind [expr {[[[$load getInst] getMaster] isBlock] ? 3 : 8}]
      set key [format "%d %05d %05d" $kind [expr {$x / $tie_square}] [expr {$y / $tie_square}]]
      dict lappend squares $key [list $x $y "[[$load getInst] getName]/[[$load getMTerm] getName]" $load]
    }
  }
  set kept 0
  foreach key [lsort [dict keys $squares]] {
    set loads [lsort -index 2 [dict get $squares $key]]
    set tie_group [lindex $key 0]
    for {set first 0} {$first < [llength $loads]} {incr first $tie_group} {
      set group [lrange $loads $first [expr {$first + $tie_group - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] tie_shared_[incr kept]_[string range $cell end-1 end]]
      set net [odb::dbNet_create $block tie_shared_net_${kept}_[string range $cell end-1 end]]
      [$inst findITerm $port] connect $net
      foreach load $group {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $net
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $ties {
    set net [[$inst findITerm $port] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
  puts "tie cells: [llength $ties] $cell replaced by $kept shared ones"
}

write_db $build/gpl.odb
