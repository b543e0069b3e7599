# Hand-off views of one corner

# A session a corner, because with several corners loaded the timing model
# of one corner takes delays of another.
set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_DIR)
puts "handoff: views at the $corner corner"

# Read the layout, the functional constraints and the extracted wires
source $::env(FLOW_DIR)/corner_views.tcl
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max
report_worst_slack -min

# Write the timing model
write_timing_model -library_name kfa_chip_$corner -cell_name kfa_chip $output/kfa_chip_$corner.lib

# Write the abstract and the netlists once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/kfa_chip.lef
  write_verilog $output/kfa_chip.v
  write_verilog -include_pwr_gnd $output/kfa_chip.pg.v
}
