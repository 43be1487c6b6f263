# the netlist, parasitics and constraints as an integrator's OpenSTA reads them
set views $::env(READBACK_VIEWS)
set level $::env(READBACK_LEVEL)
set out $::env(READBACK_OUT)
set corners {ss tt ff}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc verdict {} {
  if {$::failures == 0} {
    puts "READBACK $::level netlist PASS"
  } else {
    puts "READBACK $::level netlist FAIL: $::failures faults"
  }
  exit
}

# Warnings are caught as text, since a name that an SDC or SPEF misses is
# only a warning to the timer.
proc quiet {label script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp -nocase {^\s*\[?(warning|error)} $line]} {
      fail "$label: [string trim $line]"
    }
  }
  if {$status} {
    fail "$label: $message"
  }
  return $text
}

# pins of the abstract and the models
set lef_pins {}
set lib_pins {}
set no_arc {}
if {![file exists $out/abstract_pins.txt]} {
  fail "no pin list from the abstract session"
  verdict
}
set handle [open $out/abstract_pins.txt]
while {[gets $handle line] >= 0} {
  lassign $line source name direction
  if {$source eq "lef"} {
    dict set lef_pins $name $direction
  } elseif {[string match lib_* $source]} {
    dict set lib_pins [string range $source 4 end] $name $direction
  } else {
    dict lappend no_arc [string range $source 7 end] $name
  }
}
close $handle

# cells below the level, slow corner
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach library $::env(READBACK_LIBERTY) {
  read_liberty $library
}

# netlist
quiet "read_verilog $level.v" {
  read_verilog $views/$level.v
}
quiet "link_design $level" {
  link_design $level
}
if {[get_cells -quiet *] eq ""} {
  fail "$level.v links no cell"
  verdict
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set sources [list $level.lef $lef_pins]
foreach view [dict keys $lib_pins] {
  lappend sources ${level}_$view.lib [dict get $lib_pins $view]
}
foreach {source pins} $sources {
  set only_netlist [lsort [lmap name [dict keys $ports] {expr {[dict exists $pins $name] ? [continue] : $name}}]]
  set only_view [lsort [lmap name [dict keys $pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]]
  foreach name [lrange $only_netlist 0 19] {
    fail "port $name of $level.v is not in $source"
  }
  foreach name [lrange $only_view 0 19] {
    fail "pin $name of $source is no port of $level.v"
  }
  dict for {name direction} $pins {
    if {[dict exists $ports $name] && [dict get $ports $name] ne $direction} {
      fail "port $name is [dict get $ports $name] in $level.v and $direction in $source"
    }
  }
}
puts "READBACK netlist: [dict size $ports] ports, [llength [get_cells *]] cells"

# parasitics
quiet "read_spef $level.spef" {
  read_spef $views/$level.spef
}
# The extractor writes no net for an output that drives nothing, so only
# unannotated drivers with a load fail.
set text [quiet "parasitic annotation" {
  report_parasitic_annotation -report_unannotated
}]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no parasitic annotation report"
  set unannotated 0
  set partial 0
}
set loaded {}
set listing 0
foreach line [split $text \n] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set listing 0
  } elseif {[string match "Found * unannotated drivers." $line]} {
    set listing 1
  } elseif {$listing && [regexp {^ (\S+)$} $line -> name]} {
    set pins [get_pins -quiet $name]
    set net [expr {[llength $pins] == 1 ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
    if {[llength $net] != 1 || $net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]]
    if {$loads > 0} {
      lappend loaded $name
    }
  }
}
foreach name [lrange $loaded 0 19] {
  fail "driver $name has loads and no parasitics in $level.spef"
}
if {$partial > 0} {
  fail "$partial drivers are partly annotated by $level.spef"
}
puts "READBACK spef: $unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial partly annotated"

# constraints
# Only the timer's own mode is timed, so the slow corner's functional SDC is
# read into it for the arcs. Every SDC is then read into a mode of its own,
# where its clocks are compared with the mode's source.
quiet "read_sdc ${level}_ss.sdc" {
  read_sdc $views/${level}_ss.sdc
}

# arcs that the models leave out
# A clocked port without an arc fails only where the netlist times a path
# through it in the functional mode.
dict for {view names} $no_arc {
  set untimed {}
  foreach name $names {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay min_max]
    } else {
      set paths [find_timing_paths -to $port -path_delay min_max]
    }
    if {[llength $paths] > 0} {
      fail "port $name has timed paths in $level.v in the functional mode and no arc in ${level}_$view.lib"
    } else {
      lappend untimed $name
    }
  }
  puts "READBACK no arc in ${level}_$view.lib and no timed path in the functional mode: [lsort -dictionary $untimed]"
}

foreach mode {func shift} {
  set expected {}
  set handle [open flow/$level/$mode.sdc]
  foreach line [split [read $handle] \n] {
    if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
      dict set expected $clock $period
    }
  }
  close $handle
  foreach view $corners {
    set file [expr {$mode eq "func" ? "${level}_$view.sdc" : "${level}_shift_$view.sdc"}]
    if {![file exists $views/$file]} {
      fail "$file is missing"
      continue
    }
    quiet "read_sdc $file" {
      read_sdc -mode ${mode}_$view $views/$file
    }
    set_mode ${mode}_$view
    set clocks {}
    foreach clock [get_clocks -quiet *] {
      dict set clocks [get_name $clock] [get_property $clock period]
    }
    dict for {clock period} $expected {
      if {![dict exists $clocks $clock]} {
        fail "$file has no clock $clock"
      } elseif {abs([dict get $clocks $clock] - $period) > 0.01} {
        fail "$file gives $clock a period of [dict get $clocks $clock], flow/$level/$mode.sdc $period"
      }
    }
    puts "READBACK sdc $file: clocks $clocks"
  }
}

verdict
