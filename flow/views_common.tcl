# HAND-OFF VIEWS SHARED BY THE MODES AND CORNERS
# LEF abstract, with the pins' antenna data, and the netlist without fill cells
read_db $::env(VIEWS_DB)
set top $::env(DESIGN_TOP)
set views $::env(VIEWS_DIR)

# Every layer that the block uses is blocked whole, TopMetal2 stays free for the chip.
write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_verilog -remove_cells $::env(FILL_CELLS) $views/$top.v
