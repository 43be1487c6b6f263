# one corner a session, so that each view gets its own corner's delays
set kit_corner $::env(KIT_CORNER)
set view [string tolower $kit_corner]

source flow/scripts/kit.tcl
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty build/te_tile/views/te_tile_$view.lib
read_db build/te_top/final/final.odb
file mkdir build/te_top/views

# parasitics
# The kit has one extraction rule set, so every corner shares its SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {$view eq "ss"} {
  write_spef build/te_top/views/te_top.spef
}

# The views are written without the port drivers, so that an integrator
# sees the block's own arcs.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc flow/te_top/func.sdc
write_timing_model -library_name te_top_$view -cell_name te_top build/te_top/views/te_top_$view.lib
write_sdc build/te_top/views/te_top_$view.sdc

if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers build/te_top/views/te_top.lef
  write_verilog build/te_top/views/te_top.v
}
