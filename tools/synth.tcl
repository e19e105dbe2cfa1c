# Synthesis of mdp at the slow corner (gatesyn)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Standard cells come first because the first file sets the time unit (ps).
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Flops without a scan twin, so that every flop can become SDFH later
set_dont_use $::env(SYNTH_DONT_USE)

# Design
# Registers stay as written, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
read_rtl -top $top -parameter LQ_DEPTH=$::env(LQ_DEPTH) $::env(SYNTH_RTL)
link_design $top

# Constraints
if {$::env(SYNTH_SDC_DIR) ne ""} {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
} else {
  read_sdc $::env(SYNTH_SDC)
}

# Clock gates of the RTL are instantiated cells and stay as they are.
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

synthesize -stages $out/stages

# Netlist and reports
write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -digits 1 > $out/timing.rpt
report_wns -digits 1 >> $out/timing.rpt
report_tns -digits 1 >> $out/timing.rpt
