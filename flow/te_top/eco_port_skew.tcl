# Port registers' clock arrivals, for the ECO stage.
#
# The port budgets count from the mean clock arrival at the registers on
# port paths, and the sign-off command wants each of them within 5% of the
# period of that mean at every corner (44.6 ps at 1.12 GHz). The result
# registers of the drain (u_drain/res_out_data, behind res_out_ready) hang
# at the far end of the hub_east tap's subtree, four buffers below the tap,
# while the ingress registers, four fifths of the port registers, sit near
# their taps: on the clock tree stage's wire estimate at SS the result
# registers came 793 ps on average against a mean of 757 ps over the 685
# port registers, up to 55 ps after it (a scratch probe on the database of
# run top-final-5).
#
# Here each port register that is clocked more than eco_port_skew_target
# after the mean has its leaf buffer moved one level up the tree builder's
# subtree: the leaf buffer's input is joined to its parent buffer's input
# net, which takes one buffer (about 40 ps at SS) off its path. Tap and
# trunk buffers are never moved. The leaf's other registers move with it,
# so the repair that follows sees their paths with the new clock.
# Sourced by eco.tcl after the parasitics are read and the incremental
# global route is started; the nets whose pins change are listed in
# eco_port_skew_nets for rerouting.

set eco_port_skew_target 30.0
set eco_port_skew_nets {}

proc eco_is_register {master} {
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# registers reached from a port (inputs) or reaching one (outputs) through
# logic alone; scan ports are left out, since scan_en is held by case
# analysis in func mode and the scan ports are timed in shift mode only
proc eco_port_registers {block} {
  set regs [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [string match scan_* [$bterm getName]]} continue
    if {[$net getSigType] ni {SIGNAL RESET}} continue
    set dir [$bterm getIoType]
    set front [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
      set next {}
      foreach n $front {
        if {[dict exists $seen [$n getName]]} continue
        dict set seen [$n getName] 1
        foreach iterm [$n getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {$dir eq "INPUT" && ![$iterm isInputSignal]} continue
          if {$dir eq "OUTPUT" && ![$iterm isOutputSignal]} continue
          if {[eco_is_register [$master getName]]} {
            dict set regs [$inst getName] $inst
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL"} continue
            if {($dir eq "INPUT" && [$other isOutputSignal]) || ($dir eq "OUTPUT" && [$other isInputSignal])} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return $regs
}

# per clock: register and its clock pin's latest arrival, in the command
# units (eco.tcl sets ps)
proc eco_port_arrivals {regs} {
  set result [dict create]
  dict for {name inst} $regs {
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    dict lappend result [get_property [lindex $clocks 0] full_name] [list $inst $arrival]
  }
  return $result
}

proc eco_port_spread {regs stage} {
  set spread [dict create]
  dict for {clock items} [eco_port_arrivals $regs] {
    set sum 0.0
    set min 1e9
    set max -1e9
    foreach item $items {
      set a [lindex $item 1]
      set sum [expr {$sum + $a}]
      set min [expr {min($min, $a)}]
      set max [expr {max($max, $a)}]
    }
    set mean [expr {$sum / [llength $items]}]
    puts [format "eco port registers %s, %s: %d, arrival min %.1f mean %.1f max %.1f ps (%+.1f, %+.1f)" \
      $stage $clock [llength $items] $min $mean $max [expr {$min - $mean}] [expr {$max - $mean}]]
    dict set spread $clock [list $mean $items]
  }
  return $spread
}

set block [ord::get_db_block]
set port_regs [eco_port_registers $block]
set spread [eco_port_spread $port_regs before]
set moved_leaves [dict create]
dict for {clock entry} $spread {
  lassign $entry mean items
  foreach item $items {
    lassign $item inst arrival
    if {$arrival <= $mean + $eco_port_skew_target} continue
    set leaf_net [[$inst findITerm CLK] getNet]
    set leaf_out [$leaf_net getFirstOutput]
    if {$leaf_out eq "NULL"} continue
    set leaf [$leaf_out getInst]
    if {[dict exists $moved_leaves [$leaf getName]]} continue
    if {![string match BUF* [[$leaf getMaster] getName]] || [string match clock_* [$leaf getName]]} continue
    set parent_net [[$leaf findITerm A] getNet]
    set parent_out [$parent_net getFirstOutput]
    if {$parent_out eq "NULL"} continue
    set parent [$parent_out getInst]
    if {![string match BUF* [[$parent getMaster] getName]] || [string match clock_* [$parent getName]]} continue
    set upper_net [[$parent findITerm A] getNet]
    set a [$leaf findITerm A]
    $a disconnect
    $a connect $upper_net
    dict set moved_leaves [$leaf getName] 1
    lappend eco_port_skew_nets $parent_net $upper_net
    puts [format "eco: leaf %s of %s (%.1f ps, %+.1f) moved from %s to %s" [$leaf getName] [$inst getName] \
      $arrival [expr {$arrival - $mean}] [$parent_net getName] [$upper_net getName]]
  }
}
puts "eco: [dict size $moved_leaves] leaf buffers moved up for port registers' skew"
eco_port_spread $port_regs after
