# Spare reach and tie spans on the routed database

# The spare and tie steps run at placement and after the tree, and cells
# move or arrive after them: the global-route repair adds buffers where no
# cluster reaches (run full-11: 3 buffers up to 218.8 um from a cluster
# centre), and legalisation can pull apart the pins of a tie net (run
# full-11: 141.6 um). This stage measures both on the cells that the ECO
# rounds and the port hold stage leave, gives every core cell more than
# 185 um from a cluster centre a floor cluster as the reach step does, and
# cuts every tie net wider than 90 um into groups within 60 um, each with
# its own tie cell. The 10 um under the 100 um limit is left for the
# legalisation of the tie cells. New and moved cells are legalised and their
# nets routed as in an ECO round.
source $::env(FLOW_DIR)/spare_mix.tcl
source $::env(FLOW_DIR)/clusters.tcl
read_db $::env(REACH_INPUT)
set block [ord::get_db_block]
set check_reach [ord::microns_to_dbu 185]
set cover_reach [ord::microns_to_dbu 175]
set split_span [ord::microns_to_dbu 90]
set group_span [ord::microns_to_dbu 60]
set ties {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

# Centre of an instance, and the place of a pin as the tie check takes it
proc ::inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc ::pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [::inst_centre [$iterm getInst]]
}

# Core cells farther than the reach from every spare cluster centre
proc ::uncovered_cells {block reach} {
  set sums [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
      dict lappend sums [scan $number %d] [::inst_centre $inst]
    }
  }
  if {![dict size $sums]} {
    error "reach: no spare cluster in the database"
  }
  set centres {}
  dict for {number points} $sums {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lappend centres [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match "spare_*" [$inst getName]] ||
        [regexp {^sg13g2_(decap|fill|antenna)} [$master getName]]} {
      continue
    }
    lassign [::inst_centre $inst] x y
    set nearest [tcl::mathfunc::min {*}[lmap centre $centres {
      expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}
    }]]
    if {$nearest > $reach} {
      lappend result [list $x $y [$inst getName] $nearest]
    }
  }
  return [list [dict size $sums] [dict keys $sums] $result]
}

# Tie nets wider than a span: the tie cell, its output and its loads
proc ::wide_tie_nets {block ties span} {
  set result {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $ties $master]} {
      continue
    }
    set output [$inst findITerm [dict get $ties $master]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [list {*}[::pin_place $iterm] $iterm]
      }
    }
    set points [concat [list [::pin_place $output]] [lmap load $loads {lrange $load 0 1}]]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width > $span} {
      lappend result [list $inst $net $loads $width]
    }
  }
  return $result
}

# Lower left corner that centres an instance on a point
proc ::centre_on {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Make room beside new and moved cells
# Decap cells stay FIRM, as in the ECO rounds, and the nearest ones in the
# cell's row and two rows each side are removed to cover its width.
proc ::clear_room {block cells} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set decaps {}
  foreach inst [$block getInsts] {
    if {[string match "sg13g2_decap*" [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
      lappend decaps $inst
    }
  }
  set removed 0
  foreach inst $cells {
    set box [$inst getBBox]
    set candidates {}
    foreach decap $decaps {
      set decap_box [$decap getBBox]
      set rows [expr {abs([$decap_box yMin] - [$box yMin]) / $row_height}]
      if {$rows <= 2} {
        lappend candidates [list [expr {abs([$decap_box xMin] - [$box xMin]) + $rows * $row_height}] $decap [$decap_box getDX]]
      }
    }
    set freed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      if {$freed >= [$box getDX]} {
        break
      }
      lassign $candidate distance decap width
      set decaps [lsearch -all -inline -not -exact $decaps $decap]
      odb::dbInst_destroy $decap
      incr freed $width
      incr removed
    }
  }
  return $removed
}

# Measure before any change
lassign [::uncovered_cells $block $check_reach] cluster_count numbers uncovered
set wide [::wide_tie_nets $block $ties $split_span]
puts "reach: [llength $uncovered] core cells more than 185 um from the centre of $cluster_count clusters"
puts "reach: [llength $wide] tie nets wider than 90 um"
foreach entry $wide {
  puts [format "reach: tie net %s %.1f um, %d pins" [[lindex $entry 1] getName] \
    [ord::dbu_to_microns [lindex $entry 3]] [llength [lindex $entry 2]]]
}
if {![llength $uncovered] && ![llength $wide]} {
  puts "reach: nothing to repair"
  write_db $::env(REACH_OUTPUT)
  exit
}

# Note each cell's place and master, and open the rows
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
source $::env(FLOW_DIR)/fastroute.tcl
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
global_route -allow_congestion
global_route -start_incremental

# Clusters for the cells out of reach, most first, tied in groups of eight
set tie_master_lo [[ord::get_db] findMaster sg13g2_tielo]
set last_index [tcl::mathfunc::max {*}$numbers]
set new_cells {}
set tie_index 0
set clusters_added 0
while {[llength $uncovered]} {
  set best ""
  set best_count -1
  foreach candidate $uncovered {
    lassign $candidate x y
    set count 0
    foreach cell $uncovered {
      if {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) <= $cover_reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  lassign $best x y name distance
  incr last_index
  puts [format "reach: cluster spare_%02d at %.1f %.1f um for %d cells, first %s at %.1f um" $last_index \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $best_count $name [ord::dbu_to_microns $distance]]
  set members [::spare_create $block [format "spare_%02d" $last_index] $x $y $::spare_floor_mix]
  set sinks [lmap iterm [::spare_inputs $members] {list {*}[lrange [$iterm getAvgXY] 1 2] $iterm}]
  foreach group [::cluster_sinks_within $sinks 8 $group_span] {
    set tie [odb::dbInst_create $block $tie_master_lo tie_spare_late_$tie_index]
    ::centre_on $tie [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}] \
      [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    [$tie findITerm VDD] connect [$block findNet VDD]
    [$tie findITerm VSS] connect [$block findNet VSS]
    set net [odb::dbNet_create $block tie_spare_late_net_$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach sink $group {
      [lindex $sink 2] connect $net
    }
    lappend new_cells $tie
    incr tie_index
  }
  foreach inst $members {
    if {![string match "sg13g2_dfrbp*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set new_cells [concat $new_cells $members]
  incr clusters_added
  set uncovered [lmap cell $uncovered {
    expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) > $cover_reach ? $cell : [continue]}
  }]
}
if {[llength $new_cells]} {
  puts "reach: $clusters_added clusters and $tie_index tie cells added, [::clear_room $block $new_cells] decap cells removed"
  detailed_placement
}

# Cut the wide tie nets, measured again after the new cells are legal
# The group nearest the tie cell keeps it, moved to the group's centre, and
# each other group gets a tie cell of the same kind at its centre.
set split_nets {}
set moved_ties {}
set split_index 0
foreach entry [::wide_tie_nets $block $ties $split_span] {
  lassign $entry tie net loads
  lassign [::inst_centre $tie] tie_x tie_y
  set groups {}
  foreach group [::cluster_sinks_within $loads 8 $group_span] {
    set x [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    lappend groups [list [expr {abs($x - $tie_x) + abs($y - $tie_y)}] $x $y $group]
  }
  set groups [lsort -integer -index 0 $groups]
  lassign [lindex $groups 0] distance x y
  ::centre_on $tie $x $y
  lappend moved_ties $tie
  set master [$tie getMaster]
  set output [dict get $ties [$master getName]]
  foreach item [lrange $groups 1 end] {
    lassign $item distance x y group
    set new_tie [odb::dbInst_create $block $master tie_split_$split_index]
    ::centre_on $new_tie $x $y
    [$new_tie findITerm VDD] connect [$block findNet VDD]
    [$new_tie findITerm VSS] connect [$block findNet VSS]
    set new_net [odb::dbNet_create $block tie_split_net_$split_index]
    [$new_tie findITerm $output] connect $new_net
    foreach sink $group {
      # Spare gates are dont_touch, which bars the move of their pins
      set load [[lindex $sink 2] getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $new_net
      $load setDoNotTouch $kept
    }
    lappend moved_ties $new_tie
    incr split_index
  }
  lappend split_nets $net
  puts [format "reach: tie net %s cut into %d groups" [$net getName] [llength $groups]]
}
if {[llength $moved_ties]} {
  puts "reach: [llength $split_nets] tie nets cut, $split_index tie cells added, [::clear_room $block $moved_ties] decap cells removed"
  detailed_placement
}

# Unroute every net whose pins changed or moved, and route them again
set touched [dict create]
foreach net $split_nets {
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "reach: [dict size $touched] nets to reroute"
global_route -end_incremental
detailed_route -output_drc $::env(REACH_REPORT_DIR)/reach_repair_drc.rpt -verbose 1
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REACH_REPORT_DIR)/reach_repair_drc.rpt -verbose 1
  incr antenna_round
}
puts "reach: $antenna_round rounds of antenna repair"

# Measure again, fill the rows and write
lassign [::uncovered_cells $block $check_reach] cluster_count numbers uncovered
set wide [::wide_tie_nets $block $ties $split_span]
puts "reach: after the repair, [llength $uncovered] core cells out of reach of $cluster_count clusters, [llength $wide] tie nets wider than 90 um"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(REACH_OUTPUT)
