# Limits of the 1.2 GHz grade of mdp that differ from the 1.067 GHz grade's.
# signoff/mdp_1200.toml includes this file ahead of signoff/mdp.limits.toml,
# and for each clock and port the first entry that matches binds, so these
# entries apply and every other limit is the 1.067 GHz grade's.

# Core clock at 1.2 GHz, 1:1 with the LPDDR5X-9600 command clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.028]

# Core port budgets, the 1.067 GHz grade's scaled with the period (x 0.8892):
# issue, load address, predictions and commit
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Store address, from beyond the notch
[[timing.port]]
name = "sta_*"
modes = ["func"]
input_ns = [0.0, 0.418]

[[timing.port]]
name = "rbk_*"
modes = ["func"]
output_ns = [0.0, 0.458]

# Uncore link on clk_uncore, unchanged
[[timing.port]]
name = "unc_*"
modes = ["func"]
input_ns = [0.0, 0.845]
output_ns = [0.0, 0.845]
