# Sign-off of the status-and-clear ECO of mdp at 1.067 GHz (release 1.4):
# release 1.2's final layout with the new cells of opcode 0x08 in filler
# sites and their nets routed, on the same limits and feed points. The
# design is the patched copy of the sources under build/clear/src, and its
# resynthesized netlist is the reference. Everything below the goals that is
# not the ECO's own views is release 1.2's configuration, signoff/mdp_eco.toml,
# and scripts/check_eco_config.py keeps the two alike.
include = ["signoff/mdp.limits.toml", "signoff/mdp.power.toml"]
name = "mdp_clear"
design = "design_clear.json"

[files]
synth = "build/clear/synth/mdp.v"
def = "build/clear/flow/final.def"
gds = "build/clear/flow/final.gds"

# Cells added in filler sites only: every placed cell of release 1.2 keeps its
# place, the clock tree keeps every cell and register, and pins, their order
# and the outline stay.
[frozen]
start = "build/eco/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "a functional ECO adds logic cells in filler sites and routes their nets; no placed cell moves and no register is added"

# The goals of release 1.2
[[goal]]
figure = "setup_slack_ns"
min = 0.060

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "ir_drop_pct"
max = 2.5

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

# Structure
# Every one of these follows from the interface, not from the layout.
[[allow]]
what = "constant_output"
names = ["unc_hint_data[48]", "unc_hint_data[49]", "unc_hint_data[50]",
  "unc_hint_data[51]", "unc_hint_data[52]", "unc_hint_data[53]", "unc_hint_data[54]",
  "unc_hint_data[55]", "unc_hint_data[56]", "unc_hint_data[57]", "unc_hint_data[58]",
  "unc_hint_data[59]", "unc_hint_data[60]", "unc_hint_data[61]"]
reason = "bits 61:48 of a hint or status word are zero by the interface"

[[allow]]
what = "unread_input"
names = ["iss_st_pc[0]", "iss_st_pc[1]", "iss_st_pc[48]", "iss_st_pc[49]", "sta_pc[0]",
  "sta_pc[1]", "sta_pc[48]", "sta_pc[49]", "lda_addr[0]", "lda_addr[1]", "lda_addr[2]",
  "lda_addr[44]", "lda_addr[45]", "lda_addr[46]", "sta_addr[0]", "sta_addr[1]",
  "sta_addr[2]", "sta_addr[44]", "sta_addr[45]", "sta_addr[46]"]
reason = "store PCs are hashed from bit 2 up, and addresses are compared on the 8-byte word, bits 43:3, with the byte mask, as the interface states"

[[allow]]
what = "unread_input"
names = ["unc_cfg_data[10]", "unc_cfg_data[11]", "unc_cfg_data[12]",
  "unc_cfg_data[13]", "unc_cfg_data[14]", "unc_cfg_data[15]", "unc_cfg_data[16]",
  "unc_cfg_data[17]", "unc_cfg_data[18]", "unc_cfg_data[19]", "unc_cfg_data[20]",
  "unc_cfg_data[21]", "unc_cfg_data[22]", "unc_cfg_data[23]", "unc_cfg_data[24]",
  "unc_cfg_data[25]", "unc_cfg_data[26]", "unc_cfg_data[27]", "unc_cfg_data[28]",
  "unc_cfg_data[29]", "unc_cfg_data[30]", "unc_cfg_data[31]", "unc_cfg_data[32]",
  "unc_cfg_data[33]", "unc_cfg_data[34]", "unc_cfg_data[35]", "unc_cfg_data[36]",
  "unc_cfg_data[37]", "unc_cfg_data[38]", "unc_cfg_data[39]", "unc_cfg_data[40]",
  "unc_cfg_data[41]", "unc_cfg_data[42]", "unc_cfg_data[43]", "unc_cfg_data[44]",
  "unc_cfg_data[45]", "unc_cfg_data[46]", "unc_cfg_data[47]", "unc_cfg_data[48]",
  "unc_cfg_data[49]", "unc_cfg_data[50]", "unc_cfg_data[51]", "unc_cfg_data[52]",
  "unc_cfg_data[53]", "unc_cfg_data[54]", "unc_cfg_data[55]"]
reason = "no configuration packet has an operand above bit 9"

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

# Committed views of the ECO layout, written by make clear-views and copied by
# make clear-views-copy
[[rebuilt]]
committed = "views/clear/mdp.lef"
built = "build/clear/views/mdp.lef"

[[rebuilt]]
committed = "views/clear/mdp_*.lib"
built = "build/clear/views/mdp_*.lib"

[[rebuilt]]
committed = "views/clear/mdp_*.sdc"
built = "build/clear/views/mdp_*.sdc"
