# Replaces every DFFHQN with the SDFH of the same drive and threshold. Both
# have only QN, so the function is kept, and a chain inverts once per flop.
# The instance is rebuilt under its own name, because swapMaster refuses
# masters with different pins.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} {
      error "no scan flop for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# Orders instances along a snake of horizontal bands, left to right in one
# band and right to left in the next, so that chain wires stay short. Given
# column edges (um), the snake covers one column after the other, up the
# first and down the next, and never jumps across what lies on an edge.
proc snake_order {insts band {edges {}}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column 0
    foreach edge $edges {
      if {$x >= $edge * $dbu} {
        incr column
      }
    }
    set row [expr {int($y / ($band * $dbu))}]
    if {$column % 2} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $column $row $along [$inst getName] $inst]
  }
  set keyed [lsort -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap key $keyed { lindex $key 4 }]
}

proc nearest_inst {insts bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set distance inf
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set here [expr {abs($x - $px) + abs($y - $py)}]
    if {$here < $distance} {
      set distance $here
      set best $inst
    }
  }
  return $best
}

# Stitches the scan flops of one clock into chains of equal length, in snake
# order, from scan_in[k] to scan_out[k] for each {in out} pair of ports.
proc stitch_scan_chains {clock ports band {edges {}}} {
  set block [ord::get_db_block]
  set flops {}
  foreach reg [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $reg]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flops [snake_order $flops $band $edges]
  set count [llength $ports]
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total flops on $clock for $count chains"
  }

  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $ports $chain] in_port out_port
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set first [expr {$last + 1}]

    # The flops nearest the two ports open and close the chain, so that the
    # functional path from the last flop to scan_out stays short. The long
    # jumps this leaves are shift paths only.
    set head [nearest_inst $members [$block findBTerm $in_port]]
    set members [lsearch -all -inline -not -exact $members $head]
    set tail [nearest_inst $members [$block findBTerm $out_port]]
    set members [lsearch -all -inline -not -exact $members $tail]
    set members [concat [list $head] $members [list $tail]]

    set bterm [$block findBTerm $in_port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $in_port]
      $bterm connect $net
    }
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
    }

    # the port was held low by a tie cell until now
    set bterm [$block findBTerm $out_port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        foreach iterm [$old getITerms] {
          set inst [$iterm getInst]
          if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbNet_destroy $old
      }
    }
    puts "scan: chain $in_port to $out_port on $clock, [llength $members] flops"
  }
}
