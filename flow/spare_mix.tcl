# Spare cluster mix and layout

# The floor mix covers the fixes that this design most likely needs: an
# inverted or gated condition, a term added to a decode or an enable, a data
# bit selected by a mux, a buffer for a longer wire, and a state or pipeline
# bit. The control mix adds wider gates and three more flops.
set ::spare_floor_mix {inv_2 2 nand2_2 2 nor2_2 2 a21oi_1 1 o21ai_1 1 mux2_2 1 xor2_1 1 buf_4 1 dfrbp_1 1}
set ::spare_control_mix [concat $::spare_floor_mix {nand3_1 1 nor3_1 1 a22oi_1 1 dfrbp_1 3}]

# Create the cells of a cluster and lay them out in two rows around its site
# The cells are connected to the supplies and left PLACED, so that the
# detailed placer legalises them with the rest. Returns the cells.
proc ::spare_create {block name site_x site_y mix} {
  set db [ord::get_db]
  set row_height [ord::microns_to_dbu 3.78]
  set members {}
  set counts [dict create]
  foreach {cell count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set number [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
      dict set counts $cell [expr {$number + 1}]
      lappend members [odb::dbInst_create $block [$db findMaster sg13g2_$cell] ${name}_${cell}_$number]
    }
  }
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {$site_x - $width / 4}]
  set y $site_y
  set row_width 0
  foreach inst $members {
    if {$row_width > $width / 2 && $y == $site_y} {
      set x [expr {$site_x - $width / 4}]
      set y [expr {$site_y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    incr row_width [[$inst getMaster] getWidth]
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
  }
  return $members
}

# Signal inputs of the given cells
proc ::spare_inputs {members} {
  set result {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend result $iterm
      }
    }
  }
  return $result
}

# Area of the given cells in um2
proc ::spare_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}
