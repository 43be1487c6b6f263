# power on the steady window of the throughput workload, one corner a session
set level $::env(LEVEL)
set kit_corner $::env(KIT_CORNER)
set view [string tolower $kit_corner]
set views_dir $::env(VIEWS_DIR)
set vcd $::env(POWER_VCD)

source flow/scripts/kit.tcl
if {$level eq "te_top"} {
  read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $::env(TILE_VIEWS_DIR)/te_tile_$view.lib
}
read_db build/$level/final/final.odb
read_spef $views_dir/$level.spef
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc

# simulated toggles of every RTL signal bit, in transitions per second
set activity {}
set handle [open $::env(POWER_ACTIVITY)]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] ne "#"} {
    dict set activity [lindex $line 0] [lrange $line 1 2]
  }
}
close $handle

# Leaf cells are named after their RTL path, with a dot after a generate
# block where the simulation has a scope. A register's name adds the
# flop's type ($_DFF_P_ and the like), and its output is QN on the scan
# flops, which gets the inverted duty.
set cells {}
foreach cell [get_cells -filter "ref_name !~ FILLER* && ref_name !~ TAPCELL*" *] {
  set name [string map {\\ "" . /} [get_full_name $cell]]
  lappend cells $cell $name
}

proc report_figures {copy} {
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  puts $text
  set figures "POWER level=$::level corner=$::view copy=$copy"
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      append figures " [string tolower $group]=$total"
      if {$group eq "Total"} {
        append figures " internal=$internal switching=$switching leakage=$leakage"
      }
    }
  }
  set sram 0.0
  foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
    set sram [expr {$sram + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  append figures " sram=$sram"
  puts $figures

  # A load pin takes its driver's activity, so drivers alone are counted.
  set origins {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    dict incr origins [lindex [get_property $pin activity] 2]
  }
  foreach port [get_ports -filter "direction == input" *] {
    dict incr origins [lindex [get_property $port activity] 2]
  }
  puts "ACTIVITY level=$::level corner=$::view copy=$copy [join [lmap {origin count} $origins {string cat $origin = $count}]]"
}

set copies [expr {$level eq "te_top" ? {top} : {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}}]
foreach copy $copies {
  set scope [expr {$copy eq "top" ? "te_top_tb/dut" : "te_top_tb/dut/$copy"}]
  set prefix [expr {$copy eq "top" ? "" : "$copy/"}]
  read_vcd -scope $scope $vcd

  set registers 0
  set unmapped 0
  set pins 0
  foreach {cell name} $cells {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
      if {![dict exists $activity $prefix$register]} {
        incr unmapped
        continue
      }
      lassign [dict get $activity $prefix$register] density duty
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set pin_duty [expr {[get_name $pin] eq "QN" ? 1.0 - $duty : $duty}]
        sta::set_power_pin_activity $pin $density $pin_duty
      }
      incr registers
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell] {
      set key $prefix$name/[get_name $pin]
      if {[dict exists $activity $key] && [get_property $pin direction] ne "internal"} {
        sta::set_power_pin_activity $pin {*}[dict get $activity $key]
        incr pins
      }
    }
  }
  puts "MAPPED copy=$copy registers=$registers unmapped=$unmapped pins=$pins"
  report_activity_annotation
  report_figures $copy
}
