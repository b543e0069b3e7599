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

# Take in the signal nets of every cell near an open net's pins, since the
# router alone routes a net the same way again. Each pass reaches further.
set radius_um [lindex {10 30 60} [expr {$::env(WIRE_PASS) - 1}]]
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
