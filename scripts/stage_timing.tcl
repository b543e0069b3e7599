# Stage timing by mode and corner

# One mode and one corner a session, as sign-off reads them. With several
# corners loaded, a generated clock mixes their latencies.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode $::env(MODE)
set corner $::env(CORNER)
puts "mode $mode corner $corner database $::env(STAGE_DB)"

# Read the views of the corner
source flow/corner_views.tcl
read_db $::env(STAGE_DB)
source $platform/setRC.tcl

# Constrain the mode, with the tree's latency where it exists
read_sdc constraints/$mode.sdc
if {$::env(PARASITICS) ne "placement"} {
  set_propagated_clock [all_clocks]
}

# Estimate parasitics from placement, global routes or the routed wires
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    source flow/fastroute.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  tree {
    estimate_parasitics -placement
  }
  routed {
    read_spef $::env(STAGE_SPEF)
  }
}

# Report
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
