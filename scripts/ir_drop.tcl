# Static drop of the core grid under one workload's power

foreach name {ODB CELLS SCALE IR_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ir_drop: $name is not set"
  }
}
foreach path [list $::env(ODB) $::env(CELLS)] {
  if {![file exists $path]} {
    error "ir_drop: $path is missing"
  }
}
file mkdir $::env(IR_WORK)

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take the kit's via and sheet resistances
# The database holds the flow's signal-wire figures instead, a tenth of the
# kit's via resistance and up to ten times its sheet resistance on Metal1 to
# Metal5.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
                      Metal1 0.135 Metal2 0.103 Metal3 0.103 Metal4 0.103 Metal5 0.103 TopMetal1 0.021 TopMetal2 0.0145} {
  [$tech findLayer $layer] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Load each cell's power, scaled
# Pads are left out, because they draw their core supply from the pad ring's
# own rails and not through the core grid. No liberty is read, so the solver
# sees only these figures and adds no power of its own.
set stream [open $::env(CELLS)]
if {[gets $stream] ne "name,master,type,clock,register,internal,switching,leakage,total,outputs,inputs"} {
  error "ir_drop: $::env(CELLS) does not start with the cell table header"
}
set loaded 0
set total 0.0
set left 0
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 11 || ![string is double -strict [lindex $fields 8]]} {
    error "ir_drop: unparsed line in $::env(CELLS): $line"
  }
  lassign $fields name master type
  set power [expr {[lindex $fields 8] * $::env(SCALE)}]
  if {[string match PAD* $type]} {
    continue
  }
  if {$power <= 0.0} {
    incr left
    continue
  }
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
  incr loaded
}
close $stream
if {$loaded == 0} {
  error "ir_drop: no cell power in $::env(CELLS)"
}
puts [format "ir_drop: %d cells carry %.6e W (x%s), %d cells of no positive power left out" $loaded $total $::env(SCALE) $left]

# Place the sources on the feeds of the core supply pads
# A source square covers the part of each feed strap inside its pad. PSM ties
# sources to the grid's top layer only, so a feed on TopMetal1 is fed from the
# TopMetal2 node nearest its square.
set layout [open $::env(IR_WORK)/layout.txt w]
set die [$block getDieArea]
puts $layout "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach {net_name master voltage} {VDD sg13g2_IOPadVdd 1.2 VSS sg13g2_IOPadVss 0.0} {
  set net [$block findNet $net_name]
  set sources [open $::env(IR_WORK)/sources_$net_name.loc w]
  set pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set pad [$inst getBBox]
    set feeds 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box xMax] <= [$pad xMin] || [$box xMin] >= [$pad xMax]
            || [$box yMax] <= [$pad yMin] || [$box yMin] >= [$pad yMax]} {
          continue
        }
        set x1 [expr {max([$box xMin], [$pad xMin])}]
        set x2 [expr {min([$box xMax], [$pad xMax])}]
        set y1 [expr {max([$box yMin], [$pad yMin])}]
        set y2 [expr {min([$box yMax], [$pad yMax])}]
        set size [expr {min($x2 - $x1, $y2 - $y1)}]
        puts $sources "[expr {($x1 + $x2) / 2000.0}],[expr {($y1 + $y2) / 2000.0}],[expr {$size / 1000.0}],$voltage"
        puts $layout "source $net_name [$inst getName] [[$box getTechLayer] getName] $x1 $y1 $x2 $y2"
        incr feeds
      }
    }
    if {$feeds == 0} {
      error "ir_drop: [$inst getName] has no feed on $net_name"
    }
    puts $layout "pad $net_name [$inst getName] [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]"
    puts "ir_drop: $net_name fed from [$inst getName] through $feeds straps"
    incr pads
  }
  close $sources
  if {$pads == 0} {
    error "ir_drop: no $master pad on $net_name"
  }
}

# Note the SRAMs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $layout "sram [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $layout

# Solve each rail
foreach net_name {VDD VSS} {
  puts "ir_drop: solving $net_name"
  analyze_power_grid -net $net_name -vsrc $::env(IR_WORK)/sources_$net_name.loc \
    -voltage_file $::env(IR_WORK)/voltage_$net_name.csv
}
puts "ir_drop: done"
