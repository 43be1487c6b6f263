# Port registers' clock arrivals, for the ECO stage.
#
# The port budgets count from the mean clock arrival over all the clock's
# registers, and the sign-off command wants each register on a port path
# within 5% of the period of that mean at every corner (44.6 ps at
# 1.12 GHz). The ECO stage of run top-final-5 measured the port registers
# against their own mean and moved the leaf buffers of 38 drain and ingress
# registers for nothing; its sign-off run (mean of all 11,153 core_clk
# registers 684.3 ps at SS) found three scan chain heads and tails behind
# the root stage's clock gate early instead, up to 93 ps.
#
# Each port register clocked more than eco_port_skew_margin of the limit
# after the mean has its leaf buffer moved one level up the tree builder's
# subtree: the leaf buffer's input is joined to its parent buffer's input
# net, which takes one buffer (about 40 ps at SS) off its path. Tap and trunk buffers
# are never moved. The leaf's other registers move with it, so the repair
# that follows sees their paths with the new clock. Early port registers
# get buffers in front of their clock pins (below).
# Sourced by eco.tcl after the parasitics are read and the incremental
# global route is started; the nets whose pins change are listed in
# eco_port_skew_nets for rerouting.

# The limit is per clock (5% of its period: 44.6 ps for core_clk, 89.3 ps
# for cfg_clk).
set eco_port_skew_margin 0.9
set eco_port_skew_nets {}

proc eco_is_register {master} {
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# registers reached from a port (inputs) or reaching one (outputs) through
# logic alone. scan_en is left out, since case analysis holds it in func
# mode; scan_in and scan_out are not: the timer still times scan_in to the
# chain heads' SI pins and the tails to scan_out in func mode (the scan
# flops' Liberty arcs carry no condition on SE), and the sign-off command
# counts the heads and tails as port registers. In run top-final-5 the
# head u_spine/u_root/root_data[256] (scan_in[16]), behind the root stage's
# clock gate, was clocked 93 ps before the mean at SS.
proc eco_port_registers {block} {
  set regs [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq "scan_en"} continue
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

# per clock: the mean clock arrival over all its registers (macros left
# out), from which the port budgets count and against which the sign-off
# command holds the port registers (in run top-final-5 its mean at SS was
# that of all 11,153 core_clk registers, 684.3 ps, not that of the port
# registers)
proc eco_register_means {block} {
  set regs [dict create]
  foreach inst [$block getInsts] {
    if {[eco_is_register [[$inst getMaster] getName]]} {
      dict set regs [$inst getName] $inst
    }
  }
  set means [dict create]
  dict for {clock items} [eco_port_arrivals $regs] {
    set sum 0.0
    foreach item $items {
      set sum [expr {$sum + [lindex $item 1]}]
    }
    dict set means $clock [list [expr {$sum / [llength $items]}] [llength $items]]
  }
  return $means
}

proc eco_port_spread {regs stage} {
  global block
  set means [eco_register_means $block]
  set spread [dict create]
  dict for {clock items} [eco_port_arrivals $regs] {
    lassign [dict get $means $clock] mean count
    set min 1e9
    set max -1e9
    foreach item $items {
      set a [lindex $item 1]
      set min [expr {min($min, $a)}]
      set max [expr {max($max, $a)}]
    }
    set over 0
    foreach item $items {
      if {abs([lindex $item 1] - $mean) > 0.05 * [get_property [get_clocks $clock] period]} {
        incr over
      }
    }
    puts [format "eco port registers %s, %s: %d, arrival min %.1f max %.1f ps, mean of its %d registers %.1f ps (%+.1f, %+.1f), %d beyond 5%% of the period" \
      $stage $clock [llength $items] $min $max $count $mean [expr {$min - $mean}] [expr {$max - $mean}] $over]
    dict set spread $clock [list $mean $items]
  }
  return $spread
}

if {[info exists eco_port_skew_probe]} {
  return
}

set block [ord::get_db_block]
set port_regs [eco_port_registers $block]
set spread [eco_port_spread $port_regs before]
set moved_leaves [dict create]
proc eco_port_skew_limit {clock} {
  return [expr {0.05 * [get_property [get_clocks $clock] period]}]
}

dict for {clock entry} $spread {
  lassign $entry mean items
  set late [expr {$eco_port_skew_margin * [eco_port_skew_limit $clock]}]
  foreach item $items {
    lassign $item inst arrival
    if {$arrival <= $mean + $late} continue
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

# Each port register clocked more than eco_port_skew_margin of the limit
# before the mean gets a chain of small buffers of the tree's own threshold
# voltage in front of its clock pin, one at a time until it is within a
# third of the limit of the mean (at most five; a BUFx2 with one register beside it adds about 20
# ps at SS). The register keeps its clock gate: no register is moved to
# another branch. On the routed database of run top-final-5 (arrivals with
# the SDC's 5% late derate, so 6% above the sign-off command's) three scan
# chain heads and tails behind the root stage's gate led the mean by 98,
# 63 and 53 ps, and the next 459 by 30 to 35 ps.
set eco_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set eco_delayed 0
set eco_delay_count 0
dict for {clock entry} [eco_port_spread $port_regs moved] {
  lassign $entry mean items
  set lead [expr {$eco_port_skew_margin * [eco_port_skew_limit $clock]}]
  set goal [expr {[eco_port_skew_limit $clock] / 3.0}]
  foreach item $items {
    lassign $item inst arrival
    if {$arrival >= $mean - $lead} continue
    set clk [$inst findITerm CLK]
    set before $arrival
    for {set n 0} {$n < 5 && $arrival < $mean - $goal} {incr n} {
      set net [$clk getNet]
      set name port_clock_delay_$eco_delay_count
      incr eco_delay_count
      set buffer [odb::dbInst_create $block $eco_delay_master $name]
      # The net is not named as its buffer: a netlist would declare one
      # name twice, and a SPEF reader would take the net's nodes for the
      # instance's pins (design review, item M).
      set new_net [odb::dbNet_create $block ${name}_net]
      $new_net setSigType CLOCK
      $clk disconnect
      $clk connect $new_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      lappend eco_port_skew_nets $net $new_net
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    incr eco_delayed
    puts [format "eco: %d buffers before the clock pin of %s: %.1f ps (%+.1f) to %.1f ps (%+.1f)" $n [$inst getName] \
      $before [expr {$before - $mean}] $arrival [expr {$arrival - $mean}]]
  }
}
puts "eco: $eco_delayed early port registers delayed by $eco_delay_count buffers"
eco_port_spread $port_regs after
