# Hand-off views of one corner

# A session a corner, because with several corners loaded the timing model
# of one corner takes delays of another.
set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_DIR)
puts "handoff: views at the $corner corner"

# Copy the constraints without the board driver
# The constraints drive every input through a sg13g2_buf_4 as a board model.
# The timing model leaves it out, so that an integrator's own board model is
# not applied twice. The 10 pF output load stays.
set constraints [file join $output constraints_$corner]
file mkdir $constraints
set removed 0
foreach source [list $::env(HANDOFF_SDC) [file join [file dirname $::env(HANDOFF_SDC)] common.tcl]] {
  set input [open $source]
  set copy [open [file join $constraints [file tail $source]] w]
  foreach line [split [read $input] "\n"] {
    if {[string match "set_driving_cell *" $line]} {
      incr removed
      continue
    }
    puts $copy $line
  }
  close $input
  close $copy
}
if {$removed != 1} {
  error "handoff: expected one set_driving_cell line in the constraints, found $removed"
}

# Read the layout, the functional constraints and the extracted wires
source $::env(FLOW_DIR)/corner_views.tcl
read_db $::env(HANDOFF_DB)
read_sdc [file join $constraints [file tail $::env(HANDOFF_SDC)]]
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
