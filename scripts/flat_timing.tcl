# sta takes no arguments, so the inputs come from the environment:
#   FLAT_CORNER=SS|FF FLAT_TOP_NETLIST=... FLAT_TILE_NETLIST=... \
#   FLAT_TOP_SPEF=...|none FLAT_TILE_SPEF=... [FLAT_SDC=...] [FLAT_OUT=...] \
#   sta -no_init -exit scripts/flat_timing.tcl

proc verdict {result message} {
  puts "CHECK flat_timing $::corner $result: $message"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    verdict FAIL "$name is not set"
  }
  return $default
}

# Returns a SPEF that names its hierarchy with /, copying the file into
# folder with its name map rewritten if it names another divider.
proc slash_divided_spef {path folder} {
  set in [open $path]
  set header [read $in 4096]
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    close $in
    verdict FAIL "no DIVIDER in the header of $path"
  }
  if {$divider eq "/"} {
    close $in
    return $path
  }
  seek $in 0
  set copy [file join $folder spef_${::corner}_[incr ::spef_copies].spef]
  set out [open $copy w]
  set in_map 0
  set mapped 0
  while {[gets $in line] >= 0} {
    if {[string match {\*DIVIDER*} $line]} {
      set line "*DIVIDER /"
    } elseif {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+\s+)(.*)$} $line -> key name]} {
      regsub -all {(^|[^\\])/} $name {\1\\/} name
      regsub -all {(^|[^\\])/} $name {\1\\/} name
      set line "$key$name"
      incr mapped
    } elseif {$in_map && [string match {\**} $line]} {
      # the name map is over: the rest is copied as it is
      puts $out $line
      fcopy $in $out
      break
    }
    puts $out $line
  }
  close $in
  close $out
  if {$mapped == 0} {
    verdict FAIL "no name map in $path"
  }
  return $copy
}

# Number of load pins on the net of a driver pin or input port, by name.
proc driver_loads {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    set net [get_nets -quiet -of_objects $pins]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] != 1 || [catch {get_full_name $net}]} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  # an output port on the net counts as a load too
  incr loads [llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]]
  return $loads
}

set spef_copies 0
set corner [setting FLAT_CORNER NONE]
if {$corner ni {SS FF}} {
  set corner_name $corner
  set corner NONE
  verdict FAIL "FLAT_CORNER is '$corner_name', expected SS or FF"
}

if {[catch {
  set top_netlist [setting FLAT_TOP_NETLIST]
  set tile_netlist [setting FLAT_TILE_NETLIST]
  # FLAT_TOP_SPEF=none runs a trial with ideal clocks and no parasitics,
  # which prints its figures and always fails
  set top_spef [setting FLAT_TOP_SPEF]
  set trial [expr {$top_spef eq "none"}]
  set tile_spef [expr {$trial ? "none" : [setting FLAT_TILE_SPEF]}]
  set sdc [setting FLAT_SDC flow/te_top/func.sdc]
  set out [setting FLAT_OUT build/checks/flat_timing]

  set inputs [list $top_netlist $tile_netlist $sdc]
  if {!$trial} {
    lappend inputs $top_spef $tile_spef
  }
  foreach path $inputs {
    if {![file isfile $path]} {
      verdict FAIL "missing file $path"
    }
  }
  file mkdir $out

  # libraries
  # the kit's own libraries carry output timing groups that OpenSTA ignores
  suppress_msg 1212
  # The tile is read as a netlist, never as its timing view, so that paths
  # run through its own registers.
  set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # the SRAMs have a typical view only, which the SDC derates
  read_liberty $libdir/fakeram7_256x256.lib
  read_liberty $libdir/fakeram_256x64.lib

  # design
  read_verilog $top_netlist
  read_verilog $tile_netlist
  link_design te_top

  set tiles [get_cells -filter "ref_name == te_tile" *]
  if {[llength $tiles] != 8} {
    verdict FAIL "[llength $tiles] te_tile instances linked, expected 8"
  }

  # parasitics
  # A flat layout keeps slashes inside its names (escaped in the netlist, as
  # in \u_ingress/_5646_), and OpenROAD's SPEF then names another divider
  # and writes those slashes plainly. OpenSTA matches such names only with
  # the divider / and each slash escaped, so a file with another divider is
  # copied with its name map rewritten so.
  if {!$trial} {
    set parasitics [list $top_spef ""]
    foreach tile $tiles {
      lappend parasitics $tile_spef [get_full_name $tile]
    }
    set copies [dict create]
    foreach {path instance} $parasitics {
      if {![dict exists $copies $path]} {
        dict set copies $path [slash_divided_spef $path $out]
      }
      set readable [dict get $copies $path]
      if {$instance eq ""} {
        read_spef $readable
      } else {
        read_spef -path $instance $readable
      }
    }
    report_parasitic_annotation -report_unannotated > $out/annotation_$corner.rpt
  }

  # constraints, with the clock tree in place unless this is a trial
  set ::clock_tree_built [expr {!$trial}]
  read_sdc $sdc
  # The SDC ends its functional scan false path at the tiles' scan inputs,
  # which are pins of a leaf cell at the top but hierarchical pins here, and
  # so no endpoint. The same exception is set through them.
  set tile_scan_inputs [get_pins -quiet u_tile_*/scan_in*]
  if {[llength $tile_scan_inputs] != 16} {
    verdict FAIL "[llength $tile_scan_inputs] tile scan inputs found, expected 16"
  }
  set_false_path -through $tile_scan_inputs

  # checks
  report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew capacitance fanout} \
    > $out/setup_$corner.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 -fields {slew capacitance fanout} \
    > $out/hold_$corner.rpt
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_tns [sta::total_negative_slack_cmd min]
  set unit [sta::unit_scale time]
  set setup_ps [expr {$setup / $unit}]
  set hold_ps [expr {$hold / $unit}]
  puts [format "FIGURE flat_setup_wns_%s %.1f ps (tns %.1f ps)" $corner $setup_ps [expr {$setup_tns / $unit}]]
  puts [format "FIGURE flat_hold_wns_%s %.1f ps (tns %.1f ps)" $corner $hold_ps [expr {$hold_tns / $unit}]]

  if {!$trial} {
    set handle [open $out/annotation_$corner.rpt]
    set annotation [read $handle]
    close $handle
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      verdict FAIL "annotation report unparsed, see $out/annotation_$corner.rpt"
    }
    # The extractor writes no net for an output that drives nothing (the
    # clock tree's dummy loads, unused SRAM outputs, unread inputs), so only
    # unannotated drivers with a load count.
    set listed 0
    set loaded {}
    # the unannotated drivers are listed between the two counts
    set listing 0
    foreach line [split $annotation \n] {
      if {[string match "Found * partially unannotated drivers." $line]} {
        set listing 0
      } elseif {[string match "Found * unannotated drivers." $line]} {
        set listing 1
      } elseif {$listing && [regexp {^ (\S+)$} $line -> name]} {
        incr listed
        if {[driver_loads $name] > 0} {
          lappend loaded $name
        }
      }
    }
    if {$listed != $unannotated} {
      verdict FAIL "annotation report lists $listed of $unannotated unannotated drivers"
    }
    puts "FIGURE flat_unannotated_$corner $unannotated drivers, [llength $loaded] of them with loads"
    if {[llength $loaded] > 0 || $partial > 0} {
      verdict FAIL "[llength $loaded] loaded drivers without parasitics (first: [lrange $loaded 0 4]) and $partial with some, see $out/annotation_$corner.rpt"
    }
  }
} message]} {
  verdict FAIL "tool error: [lindex [split $message \n] 0]"
}

# Setup is judged at SS only, and hold at both corners.
set summary [format "setup %.1f ps, hold %.1f ps" $setup_ps $hold_ps]
if {$trial} {
  verdict FAIL "trial without parasitics, $summary"
}
if {$hold < 0 || ($corner eq "SS" && $setup < 0)} {
  verdict FAIL $summary
}
verdict PASS $summary
