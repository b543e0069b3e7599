# Scan shift hold repair

# In scan shift every flop runs on core_clk through the test clock muxes, so
# a chain that steps between clock domains meets a tree of another latency.
# The flow's own repair times the functional mode alone, so this stage reads
# the shift constraints at both corners and repairs hold there.
set results $::env(RESULTS_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Read both corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $pdk/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $pdk/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $results/4_1_cts.odb
source $platform/setRC.tcl
source [file join [file dirname [info script]] clock_wires.tcl]

# Time the shift mode
read_sdc $::env(KFA_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -min

# Repair hold, leaving the clock nets alone
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

# Give the cells that repair and the tree added out of reach a spare cluster
source [file join [file dirname [info script]] spare_reach.tcl]
if {$::spare_reach_added} {
  detailed_placement
}
global_connect
check_placement
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $results/4_2_shift_hold.odb
