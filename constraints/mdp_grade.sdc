# Speed grades of mdp (times in ps)

# A run selects the 1.2 GHz grade by setting MDP_GRADE to 1200, as a Tcl or an
# environment variable. Without it the figures are those of the 1.067 GHz grade.
if {[info exists MDP_GRADE]} {
  set grade $MDP_GRADE
} elseif {[info exists ::env(MDP_GRADE)] && $::env(MDP_GRADE) ne ""} {
  set grade $::env(MDP_GRADE)
} else {
  set grade 1067
}

# Core period, port budgets of the core side, and the bound on crossings and
# resets, which is one core period. The 1.2 GHz budgets are the 1.067 GHz
# grade's scaled with the period (x 0.8892).
switch -- $grade {
  1067 {
    set core_period 937.2
    set core_input_budget 375
    set core_output_budget 375
    set store_input_budget 470
    set rollback_output_budget 515
    set core_bound 937
  }
  1200 {
    set core_period 833.3
    set core_input_budget 333
    set core_output_budget 333
    set store_input_budget 418
    set rollback_output_budget 458
    set core_bound 833
  }
  default {
    error "mdp_grade.sdc: no speed grade $grade (1067 or 1200)"
  }
}
