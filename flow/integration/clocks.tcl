if {[catch {
  source flow/integration/load.tcl
  read_sdc flow/$level/func.sdc

  # The arrival is taken midway between early and late, so that the OCV
  # derates of the SDC cancel, as in the sign-off's own clock arrival.
  proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      error "[get_full_name $pin] has no clock arrival"
    }
    return [expr {($early + $late) / 2.0}]
  }

  proc summary {clock group pins} {
    set times [lsort -real [lmap pin $pins { arrival $pin }]]
    set count [llength $times]
    if {$count == 0} {
      error "no $group pin on $clock"
    }
    set middle [expr {$count / 2}]
    set median [expr {$count % 2 ? [lindex $times $middle] : ([lindex $times $middle-1] + [lindex $times $middle]) / 2.0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    puts $::stream [format "sinks %s %s %d %.1f %.1f %.1f %.1f" $clock $group $count \
      [lindex $times 0] $median [lindex $times end] $mean]
  }

  # registers by clock
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || $master eq "te_tile"} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] is clocked by [llength $clocks] clocks"
    }
    dict lappend registers [get_full_name [lindex $clocks 0]] $pin
  }

  dict for {clock pins} $registers {
    summary $clock registers $pins
  }
  # memories and tiles
  if {$level eq "te_top"} {
    set memories [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
    set tiles [get_pins u_tile_*/core_clk]
    if {[llength $memories] != 17 || [llength $tiles] != 8} {
      error "[llength $memories] SRAM and [llength $tiles] tile clock pins, expected 17 and 8"
    }
    summary core_clk memories $memories
    summary core_clk tiles $tiles
    foreach pin $tiles {
      puts $stream [format "tile %s %.1f" [get_full_name $pin] [arrival $pin]]
    }
  }
  finish
} message]} {
  puts "integration clocks: $message"
  exit 1
}
