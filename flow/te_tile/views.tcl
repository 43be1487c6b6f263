# one corner a session, so that each view gets its own corner's delays
set kit_corner $::env(KIT_CORNER)
set view [string tolower $kit_corner]

read_db build/te_tile/final/final.odb
source flow/scripts/kit.tcl
file mkdir build/te_tile/views

# parasitics
# The kit has one extraction rule set, so every corner shares its SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {$view eq "ss"} {
  write_spef build/te_tile/views/te_tile.spef
}

# The views are written without the port drivers, so the top sees the tile's
# own arcs and not the driving cell's delay folded into each.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc flow/te_tile/func.sdc
write_timing_model -library_name te_tile_$view -cell_name te_tile build/te_tile/views/te_tile_$view.lib
write_sdc build/te_tile/views/te_tile_$view.sdc

if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers build/te_tile/views/te_tile.lef
  write_verilog build/te_tile/views/te_tile.v
}
