# Hold repair at the link transmit outputs

# The link clock reaches the transmit pads as data, through the select delay
# chains of the data and frame muxes (flow/post_cts.tcl), and the transmit
# registers reach them through the muxes' data inputs. The resizer cannot
# repair hold against the forwarded clock, and the ECO rounds delay only
# register and macro pins. So each output port that misses hold by the margin
# at the fast corner gets delay cells right after its transmit mux, where both
# paths pass, and the cells are legalised and routed as in an ECO round. The
# setup window of half a link period has over 4 ns to spare.
set platform $::env(PLATFORM_DIR)
set corner fast
set margin $::env(ECO_MARGIN)
set step $::env(ECO_DELAY_CELL_NS)

# Read the fast views and the extracted wires
read_lef $platform/lef/sg13g2_tech.lef
source $::env(FLOW_DIR)/corner_views.tcl
read_db $::env(ECO_INPUT)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/clock_wires.tcl
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
report_worst_slack -min

# Note each cell's place and master
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Find the pin after the transmit mux of each output that misses
set mux_loads [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {![get_property $endpoint is_port]} {
    continue
  }
  set slack [get_property $path slack]
  set load ""
  set after_mux 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^u_core\.u_link_tx\.(data_mux\[\d+\]\.u_mux|u_frame_mux)$} $name]} {
      set after_mux 1
    } elseif {$after_mux} {
      set load [get_full_name $pin]
      set after_mux 0
    }
  }
  if {$load eq ""} {
    error [format "port hold: %s misses hold by %.3f ns on a path without a transmit mux" [get_full_name $endpoint] $slack]
  }
  puts [format "port hold: %s at %.3f ns, delay at %s" [get_full_name $endpoint] $slack $load]
  if {![dict exists $mux_loads $load] || $slack < [dict get $mux_loads $load]} {
    dict set mux_loads $load $slack
  }
}

# Delay each output
set delay_count 0
dict for {pin slack} $mux_loads {
  set cells [expr {int(ceil(($margin - $slack) / $step))}]
  for {set cell 0} {$cell < $cells} {incr cell} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -buffer_name port_hold_$delay_count -net_name port_hold_net_$delay_count
    set_dont_touch [get_cells port_hold_$delay_count]
    incr delay_count
  }
}
puts "port hold: $delay_count delay cells behind [dict size $mux_loads] transmit muxes"
if {$delay_count == 0} {
  write_db $::env(ECO_OUTPUT)
  exit
}

# Clear room beside the new cells
# Decap cells stay FIRM, as in the ECO rounds, and the nearest ones in the
# cell's row and two rows each side are removed to cover its width.
source $::env(FLOW_DIR)/fastroute.tcl
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
global_route -allow_congestion
global_route -start_incremental
set row_base [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set decaps {}
set changed {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_decap*" [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    lappend decaps $inst
  } elseif {![dict exists $before [$inst getName]]} {
    lappend changed $inst
  }
}
set decap_removed 0
foreach inst $changed {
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
    incr decap_removed
  }
}
puts "port hold: $decap_removed decap cells removed"
detailed_placement

# Reroute the nets whose pins changed or moved
set touched [dict create]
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
puts "port hold: [dict size $touched] nets to reroute"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT_DIR)/port_hold_drc.rpt -verbose 1
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORT_DIR)/port_hold_drc.rpt -verbose 1
  incr antenna_round
}
puts "port hold: $antenna_round rounds of antenna repair"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
