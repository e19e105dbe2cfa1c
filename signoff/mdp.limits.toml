# Buteo-MDP sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling on synthesized size: twice the planned size of about 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 3

# Cut stack: nothing above M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for static IR drop: the views' own power on the workload
# (about 5.9 mW for each 1R1W and 3.0 mW for each single-port macro) is
# already above the specification's estimates of 1.8 and 2.2 mW, so the
# command adds nothing to it.

# Clock-domain crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 0.937

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9372
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_uncore"
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.028]

# Scan shift and capture at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Functional port budgets: issue, load address, predictions, commit
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Store address arrives from beyond the notch
[[timing.port]]
name = "sta_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "rbk_*"
modes = ["func"]
output_ns = [0.0, 0.515]

# Uncore link, on clk_uncore
[[timing.port]]
name = "unc_*"
modes = ["func"]
input_ns = [0.0, 0.845]
output_ns = [0.0, 0.845]

# Test modes
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput and fixed latencies, from the workload run
[[goal]]
figure = "bench_bundles_per_cycle"
min = 1.0

[[goal]]
figure = "bench_predict_latency_cycles"
max = 5

[[goal]]
figure = "bench_rollback_latency_cycles"
max = 5

# All 14 SRAMs at full size
[[goal]]
figure = "macro_area_um2"
min = 5617

# Outline at 58% starting utilization on the frozen netlist:
# a 252.72 x 127.44 um bounding box around the notched die
[[goal]]
figure = "die_area_um2"
max = 32207
