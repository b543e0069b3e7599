# Power and connections of every cell

if {![info exists ::env(CELLS)] || $::env(CELLS) eq ""} {
  error "power_cells: CELLS is not set"
}

# Read the design, views, parasitics and activity, and report the groups
source [file join [file dirname [info script]] power_report.tcl]

# Collect the registers
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
puts "power_cells: [dict size $registers] registers"

# Write one line a cell
# A cell is in the clock network when every output carries a clock, which is
# how report_power groups it. The pad ring's fillers and corners have no power
# model and the core's fill cells draw none, so both are counted and left out.
set scene [sta::cmd_scene]
set stream [open $::env(CELLS) w]
puts $stream "name,master,type,clock,register,internal,switching,leakage,total,outputs,inputs"
set written 0
set fill 0
set unmodelled 0
foreach inst [get_cells *] {
  set type [[[sta::sta_to_db_inst $inst] getMaster] getType]
  if {[$inst liberty_cell] eq "NULL"} {
    if {$type ne "PAD_SPACER" && $type ne "COVER"} {
      error "power_cells: [get_full_name $inst] ([get_property $inst ref_name]) has no power model"
    }
    incr unmodelled
    continue
  }
  set outputs {}
  set inputs {}
  set clock 1
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -of_objects $pin]
    set net [expr {$net eq "NULL" ? "" : [get_full_name $net]}]
    if {[get_property $pin direction] eq "input"} {
      lappend inputs {*}$net
      continue
    }
    if {[get_property $pin clocks] eq ""} {
      set clock 0
    }
    lappend outputs {*}$net
  }
  set power [sta::instance_power $inst $scene]
  if {[llength $power] != 4} {
    error "power_cells: no power for [get_full_name $inst]"
  }
  if {$type eq "CORE_SPACER" && [lindex $power 3] == 0.0} {
    incr fill
    continue
  }
  set name [[sta::sta_to_db_inst $inst] getName]
  set register [dict exists $registers [get_full_name $inst]]
  puts $stream "$name,[get_property $inst ref_name],$type,$clock,$register,[join $power ,],[join $outputs " "],[join $inputs " "]"
  incr written
}
close $stream
puts "power_cells: wrote $written cells to $::env(CELLS), left out $fill fill cells and $unmodelled pad ring cells without a power model"
