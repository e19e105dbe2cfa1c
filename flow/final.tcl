# Hand-off views of the routed mdp: database, DEF and netlist

set previous_stage 8_metal
source flow/open.tcl

# The netlist leaves out the cells without logic, so that equivalence and
# gate simulation see only what the RTL describes.
write_verilog -remove_cells {FILLER* TAPCELL*} $flow_dir/final.v
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
