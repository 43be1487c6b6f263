# one corner a session, so that each view gets its own corner's delays
set kit_corner $::env(KIT_CORNER)
set view [string tolower $kit_corner]
set views_dir build/te_top/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set tile_views build/te_tile/views
if {[info exists ::env(TILE_VIEWS_DIR)]} {
  set tile_views $::env(TILE_VIEWS_DIR)
}

source flow/scripts/kit.tcl
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $tile_views/te_tile_$view.lib
read_db build/te_top/final/final.odb
file mkdir $views_dir

# parasitics
# The kit has one extraction rule set, so the slow session extracts and the
# other corners read its SPEF. extract_parasitics does not annotate the timer,
# so every session reads the SPEF back before a view is written.
set spef $views_dir/te_top.spef
if {$view eq "ss"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} elseif {![file exists $spef] || [file mtime $spef] < [file mtime build/te_top/final/final.odb]} {
  error "$spef is missing or older than the final database: write the SS views first"
}
read_spef $spef
report_parasitic_annotation

# The views are written without the port drivers, so that an integrator
# sees the block's own arcs.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc flow/te_top/func.sdc
write_timing_model -library_name te_top_$view -cell_name te_top $views_dir/te_top_$view.lib
write_sdc -no_timestamp $views_dir/te_top_$view.sdc

if {$view eq "ss"} {
  # abstract and netlists
  # write_abstract_lef obstructs the whole bounding box, the router's notch
  # too. Each obstruction that covers the box is cut to the die outline, so
  # that the NoC router can be placed in the notch.
  write_abstract_lef -bloat_occupied_layers $views_dir/te_top.lef.full
  set block [ord::get_db_block]
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]
  }
  set levels [lsort -real -unique [lmap {x y} $outline {set y}]]
  set slabs {}
  foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach {x0 y0} [lrange $outline 0 end-2] {x1 y1} [lrange $outline 2 end] {
      if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
        lappend crossings $x0
      }
    }
    lappend slabs [list [tcl::mathfunc::min {*}$crossings] $low [tcl::mathfunc::max {*}$crossings] $high]
  }
  set die [$block getDieArea]
  set die_top [ord::dbu_to_microns [$die yMax]]
  set die_right [ord::dbu_to_microns [$die xMax]]

  set source [open $views_dir/te_top.lef.full]
  set target [open $views_dir/te_top.lef w]
  set in_obstruction 0
  while {[gets $source line] >= 0} {
    if {[string match "  OBS*" $line]} {
      set in_obstruction 1
    } elseif {[string match "  END*" $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $x1 == $die_right && $y1 == $die_top && [llength $slabs] > 1} {
      foreach slab $slabs {
        lassign $slab left low right high
        puts $target "${indent}RECT  [expr {max($x0, $left)}] [expr {max($y0, $low)}] [expr {min($x1, $right)}] $high ;"
      }
    } else {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $views_dir/te_top.lef.full

  # Fillers and taps have no timing model, so the logical netlist leaves them
  # out and only the netlist with supplies keeps them.
  write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/te_top.v
  write_verilog -include_pwr_gnd $views_dir/te_top_pg.v
}
