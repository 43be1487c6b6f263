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
  # A flat layout keeps slashes inside its names, so its SPEF may name
  # another divider. Each file is read with its own and / is restored after.
  if {!$trial} {
    set parasitics [list $top_spef ""]
    foreach tile $tiles {
      lappend parasitics $tile_spef [get_full_name $tile]
    }
    foreach {path instance} $parasitics {
      set handle [open $path]
      set header [read $handle 4096]
      close $handle
      if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
        verdict FAIL "no DIVIDER in the header of $path"
      }
      sta::set_path_divider $divider
      if {$instance eq ""} {
        read_spef $path
      } else {
        read_spef -path $instance $path
      }
      sta::set_path_divider /
    }
    report_parasitic_annotation > $out/annotation_$corner.rpt
  }

  # constraints, with the clock tree in place unless this is a trial
  set ::clock_tree_built [expr {!$trial}]
  read_sdc $sdc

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
    if {$unannotated > 0 || $partial > 0} {
      verdict FAIL "$unannotated drivers without parasitics and $partial with some, see $out/annotation_$corner.rpt"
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
