# Supply metal that the IR ECO adds to the final layout of release 1.1
#
# Each group names the place where the static drop at the SRAM views' load
# built up, and the segment that carried it (runs/eco-ir-01-metal.rst).
# Coordinates are in um from the die origin.

# Channels between the regfiles of the south band
# The 18 um channels between facing regfiles keep no core M5 strap within
# 5 um of the pin edges, so some channels had one strap of a rail for all
# their rows: VDD at x = 59.4 and 97.2, VSS at 137.7 and 175.5. The rows in
# the escapes drew their current 5 to 10 um along their M1 and M2 rails. A
# strap of that rail now stands just outside each escape, with a via stack
# to every rail of its net, as the grid's own straps have; the escapes keep
# their M4 tracks free.
m5_strap VDD 55.608 1.338 35.358
m5_strap VDD 63.192 1.338 35.358
m5_strap VDD 95.592 1.338 35.358
m5_strap VDD 102.12 1.338 35.358
m5_strap VSS 133.32 1.068 35.358
m5_strap VSS 141.0 1.068 35.358
m5_strap VSS 172.2 1.068 35.358
m5_strap VSS 179.928 1.068 35.358

# Bottom rows of the load-queue channel
# The lowest VDD M6 strap is at y = 9.585, so the rows below it drew their
# current down 8 um of the two VDD M5 straps of the channel. A VDD M6 strap
# at the grid's next position below, y = 2.085, joins the channel's three
# VDD M7 straps to its M5 straps at the bottom.
m6_strap VDD 2.085 167.2 184.9

# Store-set regfiles between the feed columns
# bank[3] to bank[6] draw their current from the VDD feed points at
# x = 67.5, 97.5 and 127.5 along the one VDD M6 strap of the feed row,
# y = 9.585. A second VDD M6 strap beside it, at the wide-metal spacing,
# doubles that path and the M6-M7 vias under the feed points, and reaches
# the regfiles' own M5 straps.
m6_strap VDD 10.201 62.0 133.0
