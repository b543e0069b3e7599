# Shared tie cells

# Every flop of the kit has a reset pin, so synthesis ties RESET_B high on
# each flop without a reset, and the floorplan gives every tied pin a tie cell
# of its own, as the spare step does for the spares' inputs. Once placed, the
# pins are cut into clusters of at most eight that lie together, the fanout
# limit of the kit's Liberty, and each cluster is cut again until its pins lie
# within 80 um (half perimeter). That keeps each tie net within 100 um after
# the later legalisations. Pins at a macro, or within 20 um of its halo, are
# cut to 60 um, because a cluster centre there may fall in the halo, and the
# legaliser then moves the tie cell out of it, up to about 30 um from the pins
# (run full-9: 106.9 um from an 80 um cluster at the transmit FIFO). The tie
# cell nearest each cluster's centre drives the whole cluster from that
# centre, and the others are removed. The detailed placer legalises the
# moved cells.
source [file join [file dirname [info script]] clusters.tcl]
set block [ord::get_db_block]
set tie_span [ord::microns_to_dbu 80]
set tie_span_macro [ord::microns_to_dbu 60]
set macro_margin [ord::microns_to_dbu 40]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
      [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
  }
}
proc ::near_macro {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

foreach {tie_master tie_pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {

  # Find the tied pins by query
  set ties {}
  set sinks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    lappend ties $inst
    set output [$inst findITerm $tie_pin]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm $inst]
      }
    }
  }
  if {![llength $sinks]} {
    puts "tie: no pins on $tie_master"
    continue
  }

  # Cut the pins into clusters and keep the tie cell nearest each centre
  set old_nets [lsort -unique [lmap sink $sinks {[lindex $sink 2] getNet}]]
  set kept [dict create]
  set spans {}
  set index 0
  set near_sinks {}
  set far_sinks {}
  foreach sink $sinks {
    if {[::near_macro $macro_boxes [lindex $sink 0] [lindex $sink 1]]} {
      lappend near_sinks $sink
    } else {
      lappend far_sinks $sink
    }
  }
  set clusters {}
  if {[llength $near_sinks]} {
    set clusters [::cluster_sinks_within $near_sinks 8 $tie_span_macro]
  }
  if {[llength $far_sinks]} {
    set clusters [concat $clusters [::cluster_sinks_within $far_sinks 8 $tie_span]]
  }
  puts [format "tie: %d pins of %s at a macro, cut to 60 um" [llength $near_sinks] $tie_master]
  foreach cluster $clusters {
    set xs [lmap sink $cluster {lindex $sink 0}]
    set ys [lmap sink $cluster {lindex $sink 1}]
    set centre_x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
    set centre_y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    set best ""
    foreach sink $cluster {
      set inst [lindex $sink 3]
      if {[dict exists $kept [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] tie_${tie_master}_cell_$index]
      lappend ties $best
    }
    dict set kept [$best getName] 1

    # Connect the cluster to it through a net of its own
    set output [$best findITerm $tie_pin]
    set net [odb::dbNet_create $block tie_${tie_master}_$index]
    if {[$output getNet] ne "NULL"} {
      $output disconnect
    }
    $output connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    $best setLocation [expr {$centre_x - [[$best getMaster] getWidth] / 2}] $centre_y
    $best setPlacementStatus PLACED

    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend spans [ord::dbu_to_microns $span]
    incr index
  }

  # Remove the other tie cells and the nets left without pins
  set removed 0
  foreach inst $ties {
    if {[dict exists $kept [$inst getName]]} {
      continue
    }
    set output [$inst findITerm $tie_pin]
    if {[$output getNet] ne "NULL"} {
      $output disconnect
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set spans [lsort -real $spans]
  set wide 0
  foreach span $spans {
    if {$span > 100.0} {
      incr wide
    }
  }
  puts [format "tie: %d pins of %d %s cells on %d, %d removed" [llength $sinks] [llength $ties] $tie_master $index $removed]
  puts [format "tie: cluster span (half perimeter) median %.1f um, 95%% within %.1f um, widest %.1f um, %d over 100 um" \
    [lindex $spans [expr {[llength $spans] / 2}]] [lindex $spans [expr {[llength $spans] * 95 / 100}]] [lindex $spans end] \
    $wide]
}
