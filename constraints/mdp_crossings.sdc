# Clock-domain crossings between clk_core and clk_uncore

source [file join [file dirname [info script]] mdp_grade.sdc]

# Every crossing is bounded by one core period of wire and logic, without the
# clock trees, and has no hold check. The clocks are asynchronous, so the
# timer's edge pairing would be meaningless here. Test modes keep the same bound
# because the tester captures one domain at a time.

# Gray pointers, link flags and the other domain's reset into the first stages of the
# two-flop synchronizers, sorted by the clock that samples them. Only the foreign
# signal is excepted, so a first stage keeps its own domain's paths.
foreach clock {clk_core clk_uncore} {
  set sync_first($clock) {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match {*.sync_stage1*/D} [get_full_name $pin]]} {
      lappend sync_first($clock) $pin
    }
  }
}
# The bound starts at the other domain's registers only. In the scan modes a
# reset pin passes the bypass into the other domain's reset synchronizer as a
# tester input with its own 3 ns budget, which no 937 ps bound could hold.
set_max_delay $core_bound -ignore_clock_latency -from [all_registers -clock clk_core] -to $sync_first(clk_uncore)
set_max_delay $core_bound -ignore_clock_latency -from [all_registers -clock clk_uncore] -to $sync_first(clk_core)
set_false_path -hold -from [all_registers -clock clk_core] -to $sync_first(clk_uncore)
set_false_path -hold -from [all_registers -clock clk_uncore] -to $sync_first(clk_core)

# FIFO words, read in the other domain once the synchronized write pointer
# shows them, so a word has been still for at least two reader edges.
set hint_words [get_cells {u_uncore.u_hint_fifo.entry*.word_q*}]
set config_words [get_cells {u_uncore.u_cfg_fifo.entry*.word_q*}]
set_max_delay $core_bound -ignore_clock_latency -from $hint_words -to [get_clocks clk_uncore]
set_max_delay $core_bound -ignore_clock_latency -from $config_words -to [get_clocks clk_core]
set_false_path -hold -from $hint_words -to [get_clocks clk_uncore]
set_false_path -hold -from $config_words -to [get_clocks clk_core]
