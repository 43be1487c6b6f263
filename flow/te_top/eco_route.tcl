# Detailed route of an ECO stage after the third: one attempt a process,
# as eco3_route.tcl does for the third stage, with the files named by the
# environment: ECO_ROUTE_IN the database that the stage wrote before its
# route, ECO_ROUTE_OUT the routed database, ECO_ROUTE_DRC the router's
# marker report, ECO_ROUTE_LOG the router's own log, ECO_RETRY_PINS the
# list of earlier attempts' DRT-1231 pins, and ECO_FULL_ROUTE=1 for the
# route of every net. Exit status 2: stopped on DRT-1231 (the pin is added
# to the list); 3: an incremental route that ended with markers.
source flow/te_top/settings.tcl
read_db $::env(ECO_ROUTE_IN)
source flow/scripts/kit.tcl
source flow/te_top/eco3_nets_around.tcl
set block [ord::get_db_block]
set retry_file $::env(ECO_RETRY_PINS)
set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) eq "1"}]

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
  puts "eco route: wires of all $taken routed nets taken up; detailed route of every net from the guides"
} else {
  foreach pin_name [lsort -unique $retry_pins] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco route: pin $pin_name of an earlier attempt's DRT-1231 not found"
    }
    set names [nets_around $block $iterm]
    # A pin that stopped the route again after its neighbours' wires were
    # taken up: the wires of every net with a guide within 2 um of the pin
    # go too. In a first run of the clock-pin stage on run top-final-16,
    # activation bank 2's wd_in[2] stopped two attempts in a row with its 6
    # neighbouring nets taken up (in the second run the second attempt
    # passed it, so the router does not repeat itself exactly). No run has
    # taken this branch yet.
    if {[llength [lsearch -all -exact $retry_pins $pin_name]] > 1} {
      set box [$iterm getBBox]
      set x1 [expr {[$box xMin] - 2000}]
      set y1 [expr {[$box yMin] - 2000}]
      set x2 [expr {[$box xMax] + 2000}]
      set y2 [expr {[$box yMax] + 2000}]
      set near 0
      foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        foreach guide [$net getGuides] {
          set g [$guide getBox]
          if {[$g xMax] < $x1 || [$g xMin] > $x2 || [$g yMax] < $y1 || [$g yMin] > $y2} continue
          lappend names [$net getName]
          incr near
          break
        }
      }
      puts "eco route: $pin_name stopped the route again; $near nets with a guide within 2 um of it"
    }
    set names [lsort -unique $names]
    set before $taken
    foreach name $names {
      incr taken [take_up [$block findNet $name]]
    }
    puts "eco route: around $pin_name (an earlier attempt's DRT-1231), [expr {$taken - $before}] of [llength $names] nets' wires taken up"
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "eco route: incremental route of $unrouted nets without a wire, every other wire kept"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set report $::env(ECO_ROUTE_DRC)
file delete $report
set log $::env(ECO_ROUTE_LOG)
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
    puts "eco route: detailed route failed: $message"
    exit 1
  }
  set channel [open $retry_file a]
  foreach pin_name $pins {
    puts $channel $pin_name
    puts "eco route: stopped on DRT-1231 at $pin_name"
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
puts "eco route: [expr {$full_route ? {route of every net} : {incremental route}}] ended with $markers markers"
if {!$full_route && $markers > 0} {
  exit 3
}
write_db $::env(ECO_ROUTE_OUT)
