# Spare cell clusters

# Clusters are placed after global placement, where the logic has found its
# place. A floor of clusters covers every placed cell within the reach of a
# metal-only fix, and each control unit gets a larger cluster at the centre
# of its registers. Every input is tied low through its own tie cell here,
# and the tie step that follows shares those cells. Outputs stay unconnected.
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] spare_mix.tcl]
set control_units {
  u_core.u_scoreboard u_core.u_desc_fetch u_core.u_pass_seq u_core.u_link_rx u_core.u_link_tx
  {u_core.u_spi u_core.u_regs} u_core.u_mbist
}

# The lattice pitch is also the reach of a lattice point. Both are kept inside
# the planned 200 um, because a cluster lands on the placed cell nearest its
# point and the detailed placer still moves cells after this step.
set pitch [ord::microns_to_dbu 170]
set reach [ord::microns_to_dbu 175]

# Collect the placed core cells
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
}
puts "spare: [llength $cells] placed core cells"
set core [$block getCoreArea]


proc ::spare_nearest {cells x y} {
  set best ""
  set best_distance 0
  foreach cell $cells {
    set distance [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Put a control cluster at the centre of each control unit's registers
# A control cluster holds the floor mix too, so the floor below counts it.
set control_sites {}
foreach unit $control_units {
  set unit_cells {}
  foreach cell $cells {
    foreach prefix $unit {
      if {[string first "$prefix." [lindex $cell 2]] == 0} {
        lappend unit_cells $cell
        break
      }
    }
  }
  if {![llength $unit_cells]} {
    error "spare: no placed cell of $unit"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $unit_cells {
    set sum_x [expr {$sum_x + [lindex $cell 0]}]
    set sum_y [expr {$sum_y + [lindex $cell 1]}]
  }
  set centre_x [expr {round($sum_x / [llength $unit_cells])}]
  set centre_y [expr {round($sum_y / [llength $unit_cells])}]
  lassign [::spare_nearest $unit_cells $centre_x $centre_y] cell distance
  lappend control_sites [list [lindex $cell 0] [lindex $cell 1] control]
  puts [format "spare: control cluster of %s at %.1f %.1f um, %d cells" [lindex $unit 0] \
    [ord::dbu_to_microns [lindex $cell 0]] [ord::dbu_to_microns [lindex $cell 1]] [llength $unit_cells]]
}

# Place the floor on a checkerboard lattice
# Points of a square lattice at the pitch, with every other point left out,
# reach the whole plane within the pitch (Manhattan). A point keeps a cluster
# only if some cell lies within its reach, and the cluster sits on that cell.
# Cells that no point reaches, beside the macros, get clusters of their own,
# each on the uncovered cell that reaches most of the others. The control
# clusters count, since they hold the floor mix. The lattice is tried at
# eighteen offsets, in thirds of the pitch over two pitches across (one
# pitch across gives the other half of the squares) and one upright, and the
# one that needs the fewest clusters is kept. Cells that later steps add
# where no cluster reaches get clusters of their own after the tree
# (flow/spare_reach.tcl).
proc ::spare_floor {cells fixed core pitch reach offset_x offset_y} {
  set sites $fixed
  set column 0
  for {set x [expr {[$core xMin] + $offset_x}]} {$x <= [$core xMax] + $pitch} {incr x $pitch} {
    set row 0
    for {set y [expr {[$core yMin] + $offset_y}]} {$y <= [$core yMax] + $pitch} {incr y $pitch} {
      if {($row + $column) % 2 == 0} {
        lassign [::spare_nearest $cells $x $y] cell distance
        if {$cell ne "" && $distance <= $pitch} {
          lappend sites [list [lindex $cell 0] [lindex $cell 1] floor]
        }
      }
      incr row
    }
    incr column
  }
  set lattice [expr {[llength $sites] - [llength $fixed]}]

  set uncovered {}
  foreach cell $cells {
    lassign [::spare_nearest $sites [lindex $cell 0] [lindex $cell 1]] site distance
    if {$distance > $reach} {
      lappend uncovered $cell
    }
  }
  while {[llength $uncovered]} {
    set step [expr {[llength $uncovered] / 400 + 1}]
    set best ""
    set best_count -1
    for {set index 0} {$index < [llength $uncovered]} {incr index $step} {
      lassign [lindex $uncovered $index] x y
      set count 0
      foreach cell $uncovered {
        if {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) <= $reach} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best [lindex $uncovered $index]
        set best_count $count
      }
    }
    lassign $best x y
    lappend sites [list $x $y floor]
    set uncovered [lmap cell $uncovered {
      expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) > $reach ? $cell : [continue]}
    }]
  }

  # Drop the clusters that others have made redundant
  # A lattice cluster whose cells all lie within the reach of
  # other clusters, often of one added beside a macro, is removed, the one
  # with the fewest first.
  set reached [dict create]
  set count [lrepeat [llength $cells] 0]
  for {set site 0} {$site < [llength $sites]} {incr site} {
    dict set reached $site {}
  }
  set index 0
  foreach cell $cells {
    for {set site 0} {$site < [llength $sites]} {incr site} {
      lassign [lindex $sites $site] x y
      if {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) <= $reach} {
        dict lappend reached $site $index
        lset count $index [expr {[lindex $count $index] + 1}]
      }
    }
    incr index
  }
  set order [lsort -integer -index 1 [lmap site [dict keys $reached] {
    expr {$site < [llength $fixed] ? [continue] : [list $site [llength [dict get $reached $site]]]}
  }]]
  set dropped {}
  foreach entry $order {
    set site [lindex $entry 0]
    set needed 0
    foreach index [dict get $reached $site] {
      if {[lindex $count $index] < 2} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      foreach index [dict get $reached $site] {
        lset count $index [expr {[lindex $count $index] - 1}]
      }
      lappend dropped $site
    }
  }
  set kept {}
  for {set site 0} {$site < [llength $sites]} {incr site} {
    if {$site >= [llength $fixed] && $site ni $dropped} {
      lappend kept [lindex $sites $site]
    }
  }
  return [list $kept $lattice [llength $dropped]]
}

set best_sites ""
foreach offset_x [list 0 [expr {$pitch / 3}] [expr {2 * $pitch / 3}] $pitch [expr {4 * $pitch / 3}] [expr {5 * $pitch / 3}]] {
  foreach offset_y [list 0 [expr {$pitch / 3}] [expr {2 * $pitch / 3}]] {
    lassign [::spare_floor $cells $control_sites $core $pitch $reach $offset_x $offset_y] sites lattice dropped
    puts [format "spare: lattice offset %.0f %.0f um, %d clusters on the lattice, %d added, %d dropped" \
      [ord::dbu_to_microns $offset_x] [ord::dbu_to_microns $offset_y] $lattice \
      [expr {[llength $sites] + $dropped - $lattice}] $dropped]
    if {$best_sites eq "" || [llength $sites] < [llength $best_sites]} {
      set best_sites $sites
    }
  }
}
set sites $best_sites
puts "spare: [llength $sites] floor clusters"
set sites [concat $sites $control_sites]

# Create the clusters
# Each cluster is laid out in two rows around its site and legalised with the
# rest by the detailed placer. Every input gets a tie cell of its own here,
# which the tie step then shares.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set tie_master [$db findMaster sg13g2_tielo]
set index 0
set tie_index 0
set spare_area 0.0
set spare_count 0
foreach site $sites {
  lassign $site site_x site_y kind
  set mix [expr {$kind eq "control" ? $::spare_control_mix : $::spare_floor_mix}]
  set members [::spare_create $block [format "spare_%02d" $index] $site_x $site_y $mix]
  set spare_area [expr {$spare_area + [::spare_area $members]}]
  incr spare_count [llength $members]
  foreach iterm [::spare_inputs $members] {
    set tie [odb::dbInst_create $block $tie_master tie_spare_$tie_index]
    lassign [$iterm getAvgXY] found pin_x pin_y
    $tie setLocation $pin_x $site_y
    $tie setPlacementStatus PLACED
    [$tie findITerm VDD] connect $vdd
    [$tie findITerm VSS] connect $vss
    set net [odb::dbNet_create $block tie_spare_net_$tie_index]
    [$tie findITerm L_LO] connect $net
    $iterm connect $net
    incr tie_index
  }
  incr index
}
puts [format "spare: %d clusters, %d cells, %.0f um2, %d inputs tied" $index $spare_count $spare_area $tie_index]
