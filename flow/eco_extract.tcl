# Parasitics of the routed database for an ECO round

# The extractor drops the router's patches from the wires it reads, so it runs
# in a session of its own that writes no database.
read_db $::env(ECO_INPUT)

# Take the kit's via resistances and extraction rules
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(ECO_SPEF).nominal

# Scale capacitance to the corner, 12% up at slow and 12% down at fast
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(ECO_CORNER)]
set source [open $::env(ECO_SPEF).nominal r]
set target [open $::env(ECO_SPEF) w]
while {[gets $source line] >= 0} {
  if {[string match "\*C_UNIT *" $line]} {
    set line "*C_UNIT $scale PF"
  }
  puts $target $line
}
close $source
close $target
file delete $::env(ECO_SPEF).nominal
