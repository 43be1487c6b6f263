source flow/te_tile/settings.tcl
read_db build/te_tile/detail.odb
source flow/scripts/kit.tcl

# SLVT twins
set block [ord::get_db_block]
set db [ord::get_db]
set stream [open build/te_tile/eco_drivers.txt]
set names [read $stream]
close $stream
set swapped 0
foreach name $names {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} continue
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} continue
  $inst swapMaster $twin_master
  puts "eco: $name $master -> $twin"
  incr swapped
}
puts "eco: $swapped drivers swapped"
write_db build/te_tile/eco.odb
