if {[catch {
  source flow/integration/load.tcl
  read_sdc flow/$level/shift.sdc

  # scan_en is held at 1 by the shift constraints, and the time it needs to
  # settle before a capture edge is what is measured here, so the case
  # analysis is lifted and its 2 ns input delay is kept as the start.
  unset_case_analysis [get_ports scan_en]

  proc late {pin} {
    set time [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    if {abs($time) > 1e6} {
      error "[get_full_name $pin] has no arrival from scan_en"
    }
    return $time
  }

  # enable pins of the scan flops and of the clock gates
  set enables {}
  foreach pin [get_pins -hierarchical */SE] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $master]} {
      set kind flop
    } elseif {[string match ICG* $master]} {
      set kind gate
    } else {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "[get_full_name $pin] has no setup check from scan_en"
    }
    lappend enables [list $kind [get_full_name $pin] [late $pin] $slack]
  }
  if {![llength $enables]} {
    error "no scan enable pin found"
  }

  # A port has no arrival property, so the start is read from its vertex:
  # the 2 ns input delay after the reference register's clock arrival.
  set vertex [lindex [[sta::get_port_pin [get_ports scan_en]] vertices] 0]
  set start [sta::time_sta_ui [[sta::vertex_worst_arrival_path $vertex max] arrival]]
  puts $stream [format "port scan_en %.1f" $start]
  puts $stream "period [get_property [get_clocks core_clk] period]"
  foreach enable $enables {
    lassign $enable kind name time slack
    puts $stream [format "enable %s %s %.1f %.1f" $kind $name [expr {$time - $start}] $slack]
  }

  # The tiles' scan_en pins have no check in the tile's timing view, so
  # their arrival is written with the early clock arrival at the same tile,
  # which the tile's own figures are added to.
  if {$level eq "te_top"} {
    foreach pin [get_pins u_tile_*/scan_en] {
      set tile [get_full_name [get_cells -of_objects $pin]]
      set clock [get_property [get_pins $tile/core_clk] arrival_min_rise]
      puts $stream [format "tile %s %.1f %.1f" $tile [expr {[late $pin] - $start}] $clock]
    }
  }
  finish
} message]} {
  puts "integration scan_en: $message"
  exit 1
}
