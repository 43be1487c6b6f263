# Detailed route of the third ECO stage: one attempt a process, on the
# database that eco3.tcl wrote (the Makefile runs the attempts).
#
# The route is incremental: every wire that eco3.tcl kept stays, and the
# nets without a wire are routed from their guides. An attempt that stops
# with DRT-1231 (a pin without an access point) adds that pin to
# ECO3_RETRY_PINS and exits with status 2; the next attempt starts again
# from eco3.tcl's database with the wires around every listed pin taken up
# as well. Each attempt runs in a process of its own because a route that
# stopped leaves the router's state behind: in run top-final-16 four
# attempts in one process began round 0 with 234, 563, 1,479 and 2,913
# violations at 10%, and the fourth held 2,662 from round 5 to round 40.
# An incremental route that ends with markers exits with status 3.
#
# With ECO3_FULL_ROUTE=1 every wire is taken up and every net routed again
# from the guides, as in the first and second ECO stages; the Makefile
# runs that after four DRT-1231 stops or a route that ended with markers.
# Its markers stay in the report and the database is written.
source flow/te_top/settings.tcl
read_db build/te_top/eco3_placed.odb
source flow/scripts/kit.tcl
source flow/te_top/eco3_nets_around.tcl
set block [ord::get_db_block]
set retry_file $::env(ECO3_RETRY_PINS)
set full_route [expr {[info exists ::env(ECO3_FULL_ROUTE)] && $::env(ECO3_FULL_ROUTE) eq "1"}]

proc take_up {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

set retry_pins {}
if {[file exists $retry_file]} {
  set channel [open $retry_file]
  set retry_pins [split [string trim [read $channel]] "\n"]
  close $channel
}
set taken 0
if {$full_route} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr taken [take_up $net]
    }
  }
  puts "eco3 route: wires of all $taken routed nets taken up; detailed route of every net from the guides"
} else {
  foreach pin_name $retry_pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco3 route: pin $pin_name of an earlier attempt's DRT-1231 not found"
    }
    set names [lsort -unique [nets_around $block $iterm]]
    set before $taken
    foreach name $names {
      incr taken [take_up [$block findNet $name]]
    }
    puts "eco3 route: around $pin_name (an earlier attempt's DRT-1231), [expr {$taken - $before}] of [llength $names] nets' wires taken up"
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "eco3 route: incremental route of $unrouted nets without a wire, every other wire kept"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set report build/te_top/reports/eco3_drc.rpt
file delete $report
set log $::env(ECO3_ROUTE_LOG)
utl::redirectFileBegin $log
set failed [catch {
  detailed_route -droute_end_iter 40 -output_drc $report -verbose 1
} message]
utl::redirectFileEnd
set channel [open $log]
set text [read $channel]
close $channel
puts [join [lrange [split [string trimright $text] "\n"] end-39 end] "\n"]
if {$failed} {
  set pins {}
  foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin_name
  }
  if {$full_route || [llength $pins] == 0} {
    puts "eco3 route: detailed route failed: $message"
    exit 1
  }
  set channel [open $retry_file a]
  foreach pin_name $pins {
    puts $channel $pin_name
    puts "eco3 route: stopped on DRT-1231 at $pin_name"
  }
  close $channel
  exit 2
}
# the marker report is written only when there are markers
set markers 0
if {[file exists $report]} {
  set channel [open $report]
  set markers [regexp -all {violation type:} [read $channel]]
  close $channel
}
puts "eco3 route: [expr {$full_route ? {route of every net} : {incremental route}}] ended with $markers markers"
if {!$full_route && $markers > 0} {
  exit 3
}
write_db build/te_top/eco3.odb
