# Spare clusters for cells out of reach

# Timing repair, the tree and the shift hold repair add cells after the spare
# step, some where no cluster reaches (run full-9: hold cells and buffers at
# the receive pads, 201 to 308 um away). Give each cell more than 185 um from
# every cluster centre a floor cluster, leaving 15 um of the 200 um for the
# ECO's legalisations.
source [file join [file dirname [info script]] spare_mix.tcl]
source [file join [file dirname [info script]] clusters.tcl]
set block [ord::get_db_block]
set check_reach [ord::microns_to_dbu 185]
set cover_reach [ord::microns_to_dbu 175]

# Centres of the clusters that exist
set sums [dict create]
set last_index -1
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> number]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend sums $number [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set last_index [expr {max($last_index, [scan $number %d])}]
}
if {![dict size $sums]} {
  error "spare: no spare cluster found before the reach step"
}
set centres {}
dict for {number points} $sums {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Core cells out of reach
set uncovered {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [string match "spare_*" [$inst getName]] ||
      [regexp {^sg13g2_(decap|fill|antenna)} $name]} {
    continue
  }
  incr cell_count
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $check_reach} {
    lappend uncovered [list $x $y [$inst getName]]
  }
}
puts "spare: [llength $uncovered] of $cell_count core cells more than 185 um from a cluster"

# Cover them, most first
set sites {}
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
  lassign $best x y
  lappend sites [list $x $y]
  puts [format "spare: reach cluster at %.1f %.1f um for %d cells, first %s" \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $best_count [lindex $best 2]]
  set uncovered [lmap cell $uncovered {
    expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) > $cover_reach ? $cell : [continue]}
  }]
}

# Create the clusters and tie their inputs in groups of up to eight
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_index 0
set ::spare_reach_added 0
foreach site $sites {
  incr last_index
  set members [::spare_create $block [format "spare_%02d" $last_index] {*}$site $::spare_floor_mix]
  set sinks [lmap iterm [::spare_inputs $members] {list {*}[lrange [$iterm getAvgXY] 1 2] $iterm}]
  foreach group [::cluster_sinks_within $sinks 8 [ord::microns_to_dbu 60]] {
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    set tie [odb::dbInst_create $block $tie_master tie_spare_reach_$tie_index]
    $tie setLocation [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
      [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    $tie setPlacementStatus PLACED
    [$tie findITerm VDD] connect [$block findNet VDD]
    [$tie findITerm VSS] connect [$block findNet VSS]
    set net [odb::dbNet_create $block tie_spare_reach_net_$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach sink $group {
      [lindex $sink 2] connect $net
    }
    incr tie_index
  }
  foreach inst $members {
    if {![string match "sg13g2_dfrbp*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  incr ::spare_reach_added
}
puts "spare: $::spare_reach_added reach clusters added, $tie_index tie cells"
