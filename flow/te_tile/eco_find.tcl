source flow/te_tile/settings.tcl
source flow/scripts/corners.tcl
read_db build/te_tile/detail.odb
source $platform/setRC.tcl

# parasitics
# Extraction drops the router's patches from the database, so the drivers
# are found in this session and swapped in a fresh one by eco.tcl. It fills
# one corner only, so its SPEF is read into each.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/te_tile/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/te_tile/eco.spef
}
set ::clock_tree_built 1
read_sdc flow/te_tile/func.sdc

# drivers of slow pins
# The route stage repairs slew on global-route parasitics, which read a few
# ps low on the longest input wires. A driver whose load comes within 5% of
# the library's 320 ps limit at the slow corner takes its SLVT twin, which
# has the same footprint and pins, so no wire moves.
set slew_limit 320.0
set slew_margin 0.05
set drivers {}
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $slew_limit * (1.0 - $slew_margin)} continue
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst ne "NULL"} {
      dict set drivers [$inst getName] $inst
    }
  }
  puts "eco: [get_full_name $pin] slew [format %.2f $slew] ps"
}

set stream [open build/te_tile/eco_drivers.txt w]
puts $stream [dict keys $drivers]
close $stream
puts "eco: [dict size $drivers] drivers found"
