# Timing of the final mdp in one mode at one corner, on the flow's own
# extraction, one session each as in sign-off

set flow_dir $::env(FLOW_DIR)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set ::clock_tree_built 1

foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef
read_sdc constraints/mdp_$mode.sdc
set_propagated_clock [all_clocks]

set out $flow_dir/timing
file mkdir $out
report_checks -path_delay max -group_path_count 1 -digits 1 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $out/${mode}_${corner}_hold.rpt

# Worst slack and endpoint of each check
set figures [open $out/${mode}_${corner}.txt w]
foreach {check kind} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts $figures "$check none"
    continue
  }
  puts $figures [format "%s %.1f %s" $check [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}
close $figures
