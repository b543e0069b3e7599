# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set unit_gate_pattern {u_core.u_clk_rst.u_gate_*.u_gate}
source [file join [file dirname [info script]] clusters.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]

proc ::is_clock_gate {inst} {
  return [string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]
}

proc ::input_iterms {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend result $iterm
    }
  }
  return $result
}

# Find the centre of the core clock's registers
set sum_x 0
set sum_y 0
set sink_count 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr sink_count
}
set centre_x [expr {$sum_x / $sink_count}]
set centre_y [expr {$sum_y / $sink_count}]
puts "clock: centre of $sink_count flops at [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] um"

# Move the unit gates and their enable flops beside the centre
# Each gated unit then hangs off the end of the trunk, one gate deep.
set offset 0
foreach inst [$block getInsts] {
  if {![string match $unit_gate_pattern [$inst getName]]} {
    continue
  }
  $inst setLocation [expr {$centre_x + $offset}] $centre_y
  set enable_net [[$inst findITerm GATE] getNet]
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal] && [string match "sg13g2_sdf*" [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setLocation [expr {$centre_x + $offset}] [expr {$centre_y + 3780}]
    }
  }
  puts "clock: [$inst getName] moved to the centre"
  set offset [expr {$offset + 12000}]
}

# Give each unit gate a strong buffer beside its output
# A sg13g2_slgcp_1 has the drive of the smallest buffer. Its unit's tree
# starts where the unit's registers are, up to a millimetre from the centre,
# so the gate drives one sg13g2_buf_16 beside it and the buffer drives that
# wire.
set unit_drivers {}
foreach inst [$block getInsts] {
  if {![string match $unit_gate_pattern [$inst getName]]} {
    continue
  }
  set index [llength $unit_drivers]
  set gated_net [[$inst findITerm GCLK] getNet]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_gate_driver_$index]
  lassign [$inst getLocation] x y
  $driver setLocation $x [expr {$y - 3780}]
  $driver setPlacementStatus PLACED
  set driven_net [odb::dbNet_create $block clock_gate_driver_${index}_net]
  $driven_net setSigType CLOCK
  foreach iterm [::input_iterms $gated_net] {
    $iterm disconnect
    $iterm connect $driven_net
  }
  [$driver findITerm A] connect $gated_net
  [$driver findITerm X] connect $driven_net
  lappend unit_drivers $driver
}

# Split the registers of a gate into groups that lie together
# Registers join a group when they stand within 200 um of one of its members.
proc ::load_groups {loads reach} {
  set groups {}
  set left $loads
  while {[llength $left]} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set index 0} {$index < [llength $group]} {incr index} {
      lassign [[[lindex $group $index] getInst] getLocation] x y
      set rest {}
      foreach iterm $left {
        lassign [[$iterm getInst] getLocation] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= $reach} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set left $rest
    }
    lappend groups $group
  }
  return $groups
}

# Move each register-group gate to the centre of its registers
# The gate is then the root of its group's own small tree, and the gated
# clock wire does not cross the unit before it fans out. A gate whose
# registers lie in places far apart, such as the BIST read registers of all
# three small memories, is copied once for each place, and a gate of more
# than 64 registers once for each 64, so that every group tree has at most
# two levels. The tree builder would copy far gates too, but leaves the
# copy's clock pin unconnected when it is given its list of nets.
set group_gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![::is_clock_gate $inst] || [string match $unit_gate_pattern [$inst getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads [::input_iterms $gated_net]
  if {[llength $loads] == 0} {
    continue
  }
  set groups {}
  foreach place [::load_groups $loads [expr {200 * $dbu}]] {
    set sinks [lmap iterm $place {list {*}[[$iterm getInst] getLocation] $iterm}]
    foreach cluster [::cluster_sinks $sinks 64] {
      lappend groups [lmap sink $cluster {lindex $sink 2}]
    }
  }
  foreach group $groups {
    set gate $inst
    if {$group ne [lindex $groups 0]} {
      set name [$inst getName]_copy_$copies
      set gate [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block ${name}_gclk]
      $copy_net setSigType CLOCK
      [$gate findITerm GCLK] connect $copy_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $gate setPlacementStatus PLACED
  }
  incr group_gates
}
puts "clock: $group_gates register-group gates moved to the centre of their registers, $copies copies added"

proc ::centre_of {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Add one tree buffer that drives the given sinks
# Each sink is a list of x, y and the input pin. The buffer is returned as a
# sink of the level above.
proc ::tree_buffer {block name sinks} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  $buffer setLocation {*}[::centre_of $sinks]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  return [list {*}[::centre_of $sinks] [$buffer findITerm A]]
}

# Build the tree below each register-group gate
# The gate stands at the centre of its registers and drives one buffer beside
# it. Up to eight registers hang on that buffer, and up to 64 on leaf buffers
# below it. A tree of one gate is small and lies in one place, so it is built
# here and not by the tree builder, whose trees of this size took a level
# more.
set group_index 0
set group_buffers 0
foreach inst [$block getInsts] {
  if {![::is_clock_gate $inst] || [string match $unit_gate_pattern [$inst getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [::input_iterms $gated_net] {
    lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set prefix clock_group_$group_index
  incr group_index
  set level 0
  while {[llength $sinks] > 8} {
    set upper {}
    foreach cluster [::cluster_sinks $sinks 8] {
      lappend upper [::tree_buffer $block ${prefix}_${level}_[llength $upper] $cluster]
      incr group_buffers
    }
    set sinks $upper
    incr level
  }
  set root [::tree_buffer $block ${prefix}_root $sinks]
  [lindex $root 2] connect $gated_net
  lassign [$inst getLocation] x y
  [$block findInst ${prefix}_root] setLocation $x [expr {$y - 3780}]
  incr group_buffers
}
puts "clock: trees of $group_buffers buffers built below $group_index register-group gates"

# Build the trunk from the west pad to the centre
# A sg13g2_buf_16 drives 500 um of clock wire (73 fF) and the next buffer
# with an edge well inside the slew limit. The trunk runs across at the pad's
# height and then up or down to the centre, with one buffer at the core's
# edge, one at the centre and the fewest between them that keep each run
# within 500 um, spread evenly along the path. Its last net drives every load
# that the pad drove.
set trunk_reach [expr {500 * $dbu}]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set pad_loads [::input_iterms $pad_net]
lassign [[$block findInst u_pad_core_clk] getLocation] pad_x pad_y
set start_x [expr {[$core xMin] + 20 * $dbu}]
set start_y [expr {min(max($pad_y, [$core yMin]), [$core yMax] - 20 * $dbu)}]
set across [expr {$centre_x - $start_x}]
set upright [expr {$centre_y - $start_y}]
set length [expr {abs($across) + abs($upright)}]
set runs [expr {max(1, int(ceil(double($length) / $trunk_reach)))}]
set points {}
for {set step 0} {$step <= $runs} {incr step} {
  set along [expr {double($length) * $step / $runs}]
  if {$along <= abs($across)} {
    lappend points [list [expr {round($start_x + ($across >= 0 ? $along : -$along))}] $start_y]
  } else {
    set rest [expr {$along - abs($across)}]
    lappend points [list $centre_x [expr {round($start_y + ($upright >= 0 ? $rest : -$rest))}]]
  }
}

set input_net $pad_net
set index 0
foreach point $points {
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block clock_trunk_${index}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  set input_net $output_net
  incr index
}

# Drive the unit gates from the end of the trunk
# The unit gates stand together at the centre, so one buffer drives all of
# their clock pins directly. A second buffer drives the rest of the pad's
# loads, and the tree builder buffers that net alone.
set unit_net [odb::dbNet_create $block clock_unit_net]
$unit_net setSigType CLOCK
set unit_driver [odb::dbInst_create $block $trunk_master clock_unit_driver]
$unit_driver setLocation $centre_x [expr {$centre_y - 3780}]
$unit_driver setPlacementStatus PLACED
[$unit_driver findITerm A] connect $input_net
[$unit_driver findITerm X] connect $unit_net
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
set root_driver [odb::dbInst_create $block $trunk_master clock_root_driver]
$root_driver setLocation [expr {$centre_x - 12000}] [expr {$centre_y - 3780}]
$root_driver setPlacementStatus PLACED
[$root_driver findITerm A] connect $input_net
[$root_driver findITerm X] connect $root_net
set unit_count 0
foreach iterm $pad_loads {
  $iterm disconnect
  if {[string match $unit_gate_pattern [[$iterm getInst] getName]]} {
    $iterm connect $unit_net
    incr unit_count
  } else {
    $iterm connect $root_net
  }
}
set ::clock_root_net $root_net
puts "clock: trunk of $index buffers from the pad to the centre, $unit_count unit gates on [$unit_net getName], [expr {[llength $pad_loads] - $unit_count}] loads on [$root_net getName]"

# Build the tree of the ungated registers
# The tree builder spread these 190 registers over its H-tree's leaves by
# count, so leaves stood up to 1,370 um from their registers (run full-9).
# Build their tree here as a group tree, leaves of up to eight within 100 um,
# and keep it off the tree builder's list. The SRAM clocks stay on the root.
set ungated {}
foreach iterm [::input_iterms $root_net] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [::is_clock_gate $inst]} {
    continue
  }
  lappend ungated [list {*}[$inst getLocation] $iterm]
}
set ungated_count [llength $ungated]
set ungated_buffers 0
if {$ungated_count} {
  set sinks {}
  foreach place [::load_groups [lmap sink $ungated {lindex $sink 2}] [expr {200 * $dbu}]] {
    set place_sinks [lmap iterm $place {list {*}[[$iterm getInst] getLocation] $iterm}]
    foreach cluster [::cluster_sinks_within $place_sinks 8 [expr {100 * $dbu}]] {
      lappend sinks [::tree_buffer $block clock_group_ungated_0_[llength $sinks] $cluster]
      incr ungated_buffers
    }
  }
  set level 1
  while {[llength $sinks] > 8} {
    set upper {}
    foreach cluster [::cluster_sinks $sinks 8] {
      lappend upper [::tree_buffer $block clock_group_ungated_${level}_[llength $upper] $cluster]
      incr ungated_buffers
    }
    set sinks $upper
    incr level
  }
  set ungated_net [odb::dbNet_create $block clock_ungated_net]
  $ungated_net setSigType CLOCK
  set ungated_driver [odb::dbInst_create $block $trunk_master clock_ungated_driver]
  $ungated_driver setLocation [expr {$centre_x + 12000}] [expr {$centre_y - 3780}]
  $ungated_driver setPlacementStatus PLACED
  [$ungated_driver findITerm A] connect $input_net
  [$ungated_driver findITerm X] connect $ungated_net
  foreach sink $sinks {
    [lindex $sink 2] connect $ungated_net
  }
}
puts "clock: $ungated_count ungated registers on a tree of $ungated_buffers buffers, [llength [::input_iterms $root_net]] loads left on [$root_net getName]"

# List the nets that the tree builder buffers
# With an explicit list the trunk is kept as built. Every net behind a clock
# gate or clock mux must be on the list, or it gets no tree. The nets between
# trunk buffers are left out, and so are the nets behind the inverters of
# falling-edge registers, because the flow gives each such register its own
# inverter before the tree is built.
set clock_nets {}
set queue [list $::clock_root_net]
foreach driver $unit_drivers {
  lappend queue [[$driver findITerm X] getNet]
}
foreach pad {u_pad_link_rx_clk u_pad_spi_sclk} {
  lappend queue [[[$block findInst $pad] findITerm p2c] getNet]
}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set clock_loads 0
  foreach iterm [::input_iterms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[::is_clock_gate $inst] && $pin eq "CLK"} {
      incr clock_loads
    } elseif {[string match "u_core.u_clk_rst.u_mux_*" [$inst getName]] && $pin in {A0 A1}} {
      lappend queue [[$inst findITerm X] getNet]
      incr clock_loads
    } elseif {[string match "sg13g2_buf_*" $master]} {
      incr clock_loads
    } elseif {[string match "sg13g2_inv_*" $master]} {
      incr clock_loads
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK A_CLK B_CLK}} {
      incr clock_loads
    }
  }
  if {$clock_loads} {
    lappend clock_nets [$net getName]
  }
}
puts "clock: [llength $clock_nets] nets listed for the tree builder"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets { }]}"
