# Abstract, supply wires and netlists of the final mdp

set out $::env(VIEW_DIR)
file mkdir $out/raw

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Abstract
# Every layer that the layout uses is blocked over the whole bounding box.
# scripts/views_lef.py cuts the shapes back to the L, which frees the notch.
write_abstract_lef -bloat_occupied_layers $out/raw/mdp.lef

# Supply wires, of which scripts/views_lef.py keeps those under the chip's
# feed points
set shapes [open $out/raw/supply_wires.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getType] ne "ROUTING"} {
        continue
      }
      puts $shapes [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] [[$box getTechLayer] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
close $shapes

# Netlists: the logic alone, and every cell with its supplies
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out/mdp.v
write_verilog -include_pwr_gnd $out/mdp_physical.v
