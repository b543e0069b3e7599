# Reroute open nets

# The extractor joins a net's wire paths where they meet, and on rare routes
# it leaves the driver's path apart from the loads' paths although the
# shapes touch. Such a net gets no delay from the driver in any timing check,
# so it is routed again from new guides until its network is whole.
read_db $::env(WIRE_INPUT)
set block [ord::get_db_block]

# Read the nets that flow/open_nets.py found
set source [open $::env(WIRE_NETS) r]
set names [split [string trim [read $source]] "\n"]
close $source
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "wire repair: no net $name"
  }
  lappend nets $net
}
puts "wire repair: [llength $nets] open nets"

# Take in the signal nets of every cell near an open net's pins from the
# second pass on, each pass reaching further
set radius_um [lindex {0 10 30} [expr {$::env(WIRE_PASS) - 1}]]
set radius [expr {int($radius_um * [$block getDbUnitsPerMicron])}]
set reroute [dict create]
foreach net $nets {
  dict set reroute [$net getName] $net
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [expr {[$box xMin] - $radius}] [expr {[$box yMin] - $radius}] \
      [expr {[$box xMax] + $radius}] [expr {[$box yMax] + $radius}]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
          dict set reroute [$other getName] $other
        }
      }
      break
    }
  }
  puts "wire repair: [$net getName], [llength [$net getITerms]] pins"
}
puts "wire repair: [dict size $reroute] nets within $radius_um um to reroute"

# Block the straight runs of each open net's old wire while it is routed
# again, because with the same room the router draws the same wire. A run
# keeps 0.5 um free at each end for the vias and pin access.
set margin [expr {[$block getDbUnitsPerMicron] / 2}]
set half_width [expr {[$block getDbUnitsPerMicron] / 10}]
set blockages {}
foreach net $nets {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set previous ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [$decoder getLayer]
      set previous [$decoder getPoint]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$previous ne "" && [$layer getRoutingLevel] >= 2} {
        lassign $previous x1 y1
        lassign $point x2 y2
        set xmin [expr {min($x1, $x2)}]
        set xmax [expr {max($x1, $x2)}]
        set ymin [expr {min($y1, $y2)}]
        set ymax [expr {max($y1, $y2)}]
        if {$xmax - $xmin > 2 * $margin + $half_width} {
          lappend blockages [odb::dbObstruction_create $block $layer \
            [expr {$xmin + $margin}] [expr {$ymin - $half_width}] [expr {$xmax - $margin}] [expr {$ymax + $half_width}]]
        } elseif {$ymax - $ymin > 2 * $margin + $half_width} {
          lappend blockages [odb::dbObstruction_create $block $layer \
            [expr {$xmin - $half_width}] [expr {$ymin + $margin}] [expr {$xmax + $half_width}] [expr {$ymax - $margin}]]
        }
      }
      set previous $point
    }
  }
}
puts "wire repair: [llength $blockages] runs of the old wires blocked"

# Route the nets again from new guides
source $::env(FLOW_DIR)/fastroute.tcl
global_route -allow_congestion
global_route -start_incremental
foreach net [dict values $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(WIRE_REPORT_DIR)/wire_repair_drc.rpt -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(WIRE_REPORT_DIR)/wire_repair_drc.rpt -verbose 1
  incr antenna_round
}
puts "wire repair: $antenna_round rounds of antenna repair"

# Connect the supplies of any new diodes
global_connect
check_placement
write_db $::env(WIRE_OUTPUT)
