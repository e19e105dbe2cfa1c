# Sign-off of mdp, one flat level on the seven-layer ASAP7 stack
# The feed points under [power] are in signoff/mdp.power.toml, which
# scripts/power_sources.py writes from the floorplan's die width.
include = ["signoff/mdp.limits.toml", "signoff/mdp.power.toml"]
design = "design.json"

[files]
synth = "build/synth/mdp.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mdp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdp_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mdp_capture.sdc"]

# SRAMs
# The kit's behavioural views do not match the regfile's Liberty pins, so both
# macros are simulated from the project's own models.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# Cut stack
[platform]
lef = [
  "build/platform/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef",
]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_uncore.u_*_fifo.wr_gray_q*", "u_uncore.u_*_fifo.rd_gray_q*"]
to = ["*.sync_stage1*"]
reason = "FIFO pointers in Gray code, each bit into a two-flop synchronizer of the reading domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_uncore.u_*_link.up_q", "u_uncore.u_*_link.open_q"]
to = ["*.sync_stage1*"]
reason = "up and open flags of the link handshake, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset_stage2", "u_uncore_reset_sync.reset_stage2"]
to = ["*.u_peer_rst_sync.sync_stage1"]
reason = "each domain's synchronized reset reaches the other domain only through a two-flop synchronizer, which closes the link there"

[[crossing]]
scheme = "qualified"
from = ["u_uncore.u_*_fifo.entry*.word_q*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_uncore_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously into its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_uncore_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the reset synchronizers pass the pins through, and the tester holds each reset still around every capture"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and scan outputs are added after synthesis, and are compared in mission mode"
