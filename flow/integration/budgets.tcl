# Run in plain tclsh, with the output file and LEVEL:MODE:SDC items as
# arguments. Each SDC is evaluated with its commands recorded instead of
# executed, so that its port delays are read as written, loops and
# expressions included. A command that is not defined here stops the run.

set out [lindex $argv 0]
set stream [open $out w]

proc record {args} {
  puts $::stream [join [list $::level $::mode {*}$args] " "]
}

proc create_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  record clock $name $period
  return $name
}

proc delay {direction args} {
  set clock ""
  set side ""
  set mean 0
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -reference_pin { incr i; set mean 1 }
      -max - -min { set side [string range $word 1 end] }
      -add_delay {}
      default { lappend values $word }
    }
  }
  if {[llength $values] != 2 || $clock eq "" || $side eq ""} {
    error "unread $direction delay: $args"
  }
  lassign $values value ports
  foreach port $ports {
    record delay $direction $clock $side $value $mean $port
  }
}

proc set_input_delay {args} { delay input {*}$args }
proc set_output_delay {args} { delay output {*}$args }

# at_mean_arrival needs a timed design, so its reference pin is recorded
# only as the mean register arrival
proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin mean] }

proc get_ports {args} { return [lindex $args end] }
proc get_clocks {args} { return [lindex $args end] }
proc get_pins {args} { return [lindex $args end] }
proc get_lib_cells {args} { return [lindex $args end] }
proc all_clocks {} { return {} }
proc all_inputs {args} { return [list "*"] }
proc all_outputs {} { return [list "*"] }
proc set_case_analysis {value ports} {
  foreach port $ports {
    record case $value $port
  }
}

foreach command {set_clock_uncertainty set_propagated_clock set_timing_derate set_driving_cell set_load set_false_path} {
  proc $command {args} {}
}

rename source tcl_source
proc source {path} {
  if {$path eq "/opt/signoff/sdc.tcl"} {
    return
  }
  uplevel #0 [list tcl_source $path]
}

foreach item [lrange $argv 1 end] {
  lassign [split $item :] level mode sdc
  if {![file isfile $sdc]} {
    puts stderr "no SDC $sdc"
    exit 1
  }
  if {[catch {uplevel #0 [list tcl_source $sdc]} message]} {
    puts stderr "$sdc: $message"
    exit 1
  }
}
puts $stream "end"
close $stream
