# scan shift constraints as the timer reads them on the final database
set level $::env(LEVEL)
set kit_corner $::env(KIT_CORNER)
set view [string tolower $kit_corner]
set views_dir $::env(VIEWS_DIR)

source flow/scripts/kit.tcl
if {$level eq "te_top"} {
  read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $::env(TILE_VIEWS_DIR)/te_tile_$view.lib
}
read_db build/$level/final/final.odb
read_spef $views_dir/$level.spef

# The port budgets count from the mean clock arrival at this corner, with the
# same settings as the functional views.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc flow/$level/shift.sdc
write_sdc -no_timestamp $views_dir/${level}_shift_$view.sdc
