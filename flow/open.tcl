# Libraries, design and constraints for a layout stage

source flow/settings.tcl
if {[info exists ::env(MDP_GRADE)] && $::env(MDP_GRADE) ne ""} {
  source flow/settings_$::env(MDP_GRADE).tcl
}
set flow_dir $::env(FLOW_DIR)
set stage $::env(STAGE)

# Slow corner alone up to placement; from the clock tree on, the fast corner
# too, for hold
if {[info exists both_corners] && $both_corners} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

if {[info exists previous_stage]} {
  read_db $flow_dir/$previous_stage.odb
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints, which carry the uncertainty and derates of sign-off
if {[info exists read_constraints] && $read_constraints} {
  read_sdc $::env(SDC_FILE)
}
set_dont_use $::env(DONT_USE)

proc save_stage {} {
  global flow_dir stage
  write_db $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
}
