# the abstract and the timing models as an integrator's OpenROAD reads them
set views $::env(READBACK_VIEWS)
set level $::env(READBACK_LEVEL)
set supply_layer $::env(READBACK_SUPPLY_LAYER)
set out $::env(READBACK_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {ss tt ff}
file mkdir $out

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# every view present
set expected [list $level.lef $level.v ${level}_pg.v $level.spef]
foreach view $corners {
  lappend expected ${level}_$view.lib ${level}_$view.sdc ${level}_shift_$view.sdc
}
foreach name $expected {
  if {![file exists $views/$name]} {
    fail "view $name is missing"
  }
}

# abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $views/$level.lef} message]} {
  fail "read_lef $level.lef: $message"
}
set master [[ord::get_db] findMaster $level]
set lef_pins {}
set supply_pins {}
if {$master eq "NULL"} {
  fail "$level.lef has no macro $level"
} else {
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend layers [$layer getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply_pins $name [$mterm getSigType]
      if {$supply_layer ni $layers} {
        fail "supply pin $name has no shape on $supply_layer (layers: $layers)"
      }
      continue
    }
    dict set lef_pins $name [string tolower [$mterm getIoType]]
    if {$layers eq ""} {
      fail "pin $name has no shape on a layer"
    }
  }
  foreach use {POWER GROUND} {
    if {$use ni [dict values $supply_pins]} {
      fail "$level.lef has no $use pin"
    }
  }
}
puts "READBACK lef: [dict size $lef_pins] signal pins, supply pins [dict keys $supply_pins]"

# timing models, one library a corner
# A view written with several corners loaded carries the slow corner's
# delays under every name, so each library must also state its own corner.
set lib_pins {}
set no_arc {}
foreach view $corners {
  set file $views/${level}_$view.lib
  if {![file exists $file] || [catch {read_liberty $file} message]} {
    fail "corner $view: no readable ${level}_$view.lib"
    continue
  }
  set cell [get_lib_cells -quiet ${level}_$view/$level]
  if {$cell eq ""} {
    fail "corner $view: library ${level}_$view has no cell $level"
    continue
  }

  set kit_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_[string toupper $view]_nldm_220123.lib
  set stated {}
  foreach source [list $file $kit_lib] {
    set handle [open $source]
    set text [read $handle 20000]
    close $handle
    regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
    regexp {nom_temperature\s*:\s*([0-9.-]+)} $text -> temperature
    lappend stated [expr {double($voltage)}] [expr {double($temperature)}]
  }
  lassign $stated voltage temperature kit_voltage kit_temperature
  if {$voltage != $kit_voltage || $temperature != $kit_temperature} {
    fail "corner $view: ${level}_$view.lib states $voltage V and $temperature C, the kit's $view corner $kit_voltage V and $kit_temperature C"
  }

  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [$member name] [get_property $member direction]
      }
      $members finish
    } elseif {![$port is_pwr_gnd]} {
      dict set pins [$port name] [get_property $port direction]
    }
  }
  $ports finish
  dict set lib_pins $view $pins

  set timed {}
  foreach arcs [$cell timing_arc_sets] {
    foreach end [list [$arcs from] [$arcs to]] {
      if {$end ne "NULL"} {
        dict set timed [$end name] 1
      }
    }
  }

  # A port that the functional SDC clocks and that has no arc is listed for
  # the netlist session, which fails it if the netlist times a path through
  # it. Ports held by case analysis or named by a false path are left out.
  set sdc $views/${level}_$view.sdc
  if {![file exists $sdc]} {
    continue
  }
  set handle [open $sdc]
  set clocked {}
  set excluded {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^(set_input_delay|set_output_delay|create_clock)\s.*\[get_ports \{([^\}]+)\}\]} $line -> command names]} {
      foreach name $names {
        dict set clocked $name $command
      }
    } elseif {[regexp {^(set_case_analysis|set_false_path)\s.*\[get_ports \{([^\}]+)\}\]} $line -> command names]} {
      foreach name $names {
        dict set excluded $name $command
      }
    }
  }
  close $handle
  dict for {name command} $clocked {
    if {![dict exists $excluded $name] && ![dict exists $timed $name]} {
      dict lappend no_arc $view $name
    }
  }
  puts "READBACK lib $view: [dict size $pins] pins, [llength [$cell timing_arc_sets]] arc sets,\
    [dict size $clocked] clocked ports, held or false: [lsort [dict keys $excluded]]"
}

# pins between the abstract and the models
foreach view [dict keys $lib_pins] {
  set pins [dict get $lib_pins $view]
  set all_lef [dict merge $lef_pins $supply_pins]
  set only_lef [lsort [lmap name [dict keys $all_lef] {expr {[dict exists $pins $name] ? [continue] : $name}}]]
  set only_lib [lsort [lmap name [dict keys $pins] {expr {[dict exists $all_lef $name] ? [continue] : $name}}]]
  foreach name [lrange $only_lef 0 19] {
    fail "pin $name is in $level.lef and not in ${level}_$view.lib"
  }
  foreach name [lrange $only_lib 0 19] {
    fail "pin $name is in ${level}_$view.lib and not in $level.lef"
  }
  dict for {name direction} $pins {
    if {[dict exists $lef_pins $name] && [dict get $lef_pins $name] ne $direction} {
      fail "pin $name is [dict get $lef_pins $name] in $level.lef and $direction in ${level}_$view.lib"
    }
  }
}

# power and ground netlist
set file $views/${level}_pg.v
if {[file exists $file]} {
  set handle [open $file]
  set text [read $handle 200000]
  close $handle
  if {![regexp "module $level \\((\[^)\]*)\\);" $text -> header]} {
    fail "${level}_pg.v has no module $level"
  } else {
    set header [string map {\\ "" , " "} $header]
    foreach name [dict keys $supply_pins] {
      if {$name ni $header} {
        fail "supply pin $name of $level.lef is no port of ${level}_pg.v"
      }
    }
  }
}

set handle [open $out/abstract_pins.txt w]
dict for {name direction} $lef_pins {
  puts $handle "lef $name $direction"
}
dict for {view pins} $lib_pins {
  dict for {name direction} $pins {
    if {![dict exists $supply_pins $name]} {
      puts $handle "lib_$view $name $direction"
    }
  }
}
dict for {view names} $no_arc {
  foreach name $names {
    puts $handle "no_arc_$view $name"
  }
}
close $handle

if {$failures == 0} {
  puts "READBACK $level abstract PASS"
} else {
  puts "READBACK $level abstract FAIL: $failures faults"
}
