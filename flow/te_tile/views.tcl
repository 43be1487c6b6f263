# one corner a session, so that each view gets its own corner's delays
set kit_corner $::env(KIT_CORNER)
set view [string tolower $kit_corner]
set views_dir build/te_tile/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}

read_db build/te_tile/final/final.odb
source flow/scripts/kit.tcl
file mkdir $views_dir

# parasitics
# The kit has one extraction rule set, so the slow session extracts and the
# other corners read its SPEF. extract_parasitics does not annotate the timer,
# so every session reads the SPEF back before a view is written.
set spef $views_dir/te_tile.spef
if {$view eq "ss"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} elseif {![file exists $spef] || [file mtime $spef] < [file mtime build/te_tile/final/final.odb]} {
  error "$spef is missing or older than the final database: write the SS views first"
}
read_spef $spef
report_parasitic_annotation

# The views are written without the port drivers, so the top sees the tile's
# own arcs and not the driving cell's delay folded into each.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc flow/te_tile/func.sdc
write_timing_model -library_name te_tile_$view -cell_name te_tile $views_dir/te_tile_$view.lib
write_sdc -no_timestamp $views_dir/te_tile_$view.sdc

if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/te_tile.lef
  # Fillers and taps have no timing model, so the logical netlist leaves them
  # out and only the netlist with supplies keeps them.
  write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/te_tile.v
  write_verilog -include_pwr_gnd $views_dir/te_tile_pg.v
}
