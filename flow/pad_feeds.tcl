# Core ring feeds

# The ring is built without pad connections, because pdngen would join it to
# the supply rail of every pad. Feed it here from the core supply pads only,
# with straps on the layer that crosses the ring's segment on that edge.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set strap_width [ord::microns_to_dbu 10.0]
set strap_offsets [list [ord::microns_to_dbu -20.0] 0 [ord::microns_to_dbu 20.0]]

# Collect the supply shapes on the two top layers
set shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict lappend shapes $net_name,via $box
      } else {
        dict lappend shapes $net_name,[[$box getTechLayer] getName] $box
      }
    }
  }
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

# Place a via array unless one of the net already lies there. Two arrays
# that overlap merge their cuts into oversized, too closely spaced shapes
# (TV2.a, TV2.b), and the one that is there already joins both layers.
proc add_via {swire via x y existing} {
  set box [$via getBBox]
  set half_x [expr {([$box xMax] - [$box xMin]) / 2 + [ord::microns_to_dbu 1.1]}]
  set half_y [expr {([$box yMax] - [$box yMin]) / 2 + [ord::microns_to_dbu 1.1]}]
  foreach other $existing {
    if {[overlaps $other [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]} {
      return
    }
  }
  odb::dbSBox_create $swire $via $x $y STRIPE
}

# Use the ring corner's via, which joins two full-width ring segments
set corner_vias {}
foreach net_name {VDD VSS} {
  foreach via [dict get $shapes $net_name,via] {
    set name [[$via getBlockVia] getName]
    if {[string match via6_7_* $name] && [$via getDX] == [$via getDY] && [$via getDX] >= $strap_width} {
      dict set corner_vias $net_name [$via getBlockVia]
    }
  }
}

# Each supply pad carries two TopMetal1 rails along its core side: vdd at 22
# to 40 um from that side and vss at 2 to 20 um. A VDD feed therefore leaves
# the pad's own TopMetal2 vdd pin (23.5 to 38.5 um in) on TopMetal2 and runs
# over the vss rail to the outer ring. A VSS feed leaves the vss rail on
# TopMetal1 where that layer crosses the outer ring, and on TopMetal2 with a
# via on the rail where it does not.
set metal1 [$tech findLayer TopMetal1]
set metal2 [$tech findLayer TopMetal2]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net_name VDD
    set other VSS
    set depth [ord::microns_to_dbu 38.5]
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net_name VSS
    set other VDD
    set depth [ord::microns_to_dbu 20.0]
  } else {
    continue
  }
  set box [$inst getBBox]
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set via [dict get $corner_vias $net_name]
  set feeds 0

  # Find the edge and the ring layer there
  if {[$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
    set upright 1
    set ring_layer TopMetal2
  } else {
    set upright 0
    set ring_layer TopMetal1
  }
  if {$net_name eq "VDD" || !$upright} {
    set layer TopMetal2
  } else {
    set layer TopMetal1
  }

  foreach offset $strap_offsets {
    # Span the strap from inside the pad to the core edge
    if {$upright} {
      set x [expr {([$box xMin] + [$box xMax]) / 2 + $offset}]
      set x1 [expr {$x - $strap_width / 2}]
      set x2 [expr {$x + $strap_width / 2}]
      if {[$box yMax] <= [$core yMin]} {
        set y1 [expr {[$box yMax] - $depth}]
        set y2 [$core yMin]
      } else {
        set y1 [$core yMax]
        set y2 [expr {[$box yMin] + $depth}]
      }
    } else {
      set y [expr {([$box yMin] + [$box yMax]) / 2 + $offset}]
      set y1 [expr {$y - $strap_width / 2}]
      set y2 [expr {$y + $strap_width / 2}]
      if {[$box xMax] <= [$core xMin]} {
        set x1 [expr {[$box xMax] - $depth}]
        set x2 [$core xMin]
      } else {
        set x1 [$core xMax]
        set x2 [expr {[$box xMin] + $depth}]
      }
    }

    # Find the own ring segment, and stop a TopMetal2 strap at its far side
    # so that it never reaches the other ring on the same layer
    set ring_segment ""
    foreach shape [dict get $shapes $net_name,$ring_layer] {
      if {[overlaps $shape $x1 $y1 $x2 $y2] && [$shape getWireShapeType] eq "RING"} { set ring_segment $shape }
    }
    if {$ring_segment eq ""} continue
    if {$layer eq "TopMetal2"} {
      if {$upright && [$box yMax] <= [$core yMin]} {
        set y2 [$ring_segment yMax]
      } elseif {$upright} {
        set y1 [$ring_segment yMin]
      } elseif {[$box xMax] <= [$core xMin]} {
        set x2 [$ring_segment xMax]
      } else {
        set x1 [$ring_segment xMin]
      }
    }

    # Skip a strap that would touch the other supply's shapes, or pass an
    # own shape closer than the layer's spacing without joining it
    set space [ord::microns_to_dbu 2.5]
    set clear 1
    foreach shape [dict get $shapes $other,$layer] {
      if {[overlaps $shape [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]]} { set clear 0 }
    }
    foreach shape [dict get $shapes $net_name,$layer] {
      if {[overlaps $shape [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]]
          && ![overlaps $shape $x1 $y1 $x2 $y2]} { set clear 0 }
    }
    if {!$clear} continue

    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE

    # Join the strap to the ring where they lie on different layers
    if {$layer ne $ring_layer} {
      if {$upright} {
        set via_x [expr {($x1 + $x2) / 2}]
        set via_y [expr {([$ring_segment yMin] + [$ring_segment yMax]) / 2}]
      } else {
        set via_x [expr {([$ring_segment xMin] + [$ring_segment xMax]) / 2}]
        set via_y [expr {($y1 + $y2) / 2}]
      }
      add_via $swire $via $via_x $via_y [dict get $shapes $net_name,via]
    }

    # Join a TopMetal2 VSS strap to the pad's TopMetal1 vss rail
    if {$net_name eq "VSS" && $layer eq "TopMetal2"} {
      set rail_middle [expr {$depth - [ord::microns_to_dbu 9.0]}]
      if {[$box xMax] <= [$core xMin]} {
        set via_x [expr {[$box xMax] - $rail_middle}]
      } else {
        set via_x [expr {[$box xMin] + $rail_middle}]
      }
      add_via $swire $via $via_x [expr {($y1 + $y2) / 2}] [dict get $shapes $net_name,via]
    }
    incr feeds
  }

  puts "Ring feed [$inst getName] ($net_name on $layer): $feeds straps"
  if {$feeds == 0} {
    utl::error FLW 120 "no strap could join [$inst getName] to the $net_name ring"
  }
}
