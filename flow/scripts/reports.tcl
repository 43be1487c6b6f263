# Worst paths as one line each: slack, data arrival, cells on the path,
# startpoint and endpoint, for readers of the RTL.
proc report_path_list {file count} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -unique_paths_to_endpoint] {
    set cells {}
    set points [get_property $path_end points]
    foreach point $points {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "output" && [string first / $name] > 0} {
        lappend cells [file dirname $name]
      }
    }
    lappend rows [list [get_property $path_end slack] \
      [get_property [lindex $points end] arrival] \
      [llength [lsort -unique $cells]] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  set out [open $file w]
  puts $out [format "%9s %9s %6s  %s" slack arrival cells "startpoint -> endpoint"]
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row slack arrival cells from to
    puts $out [format "%9.1f %9.1f %6d  %s -> %s" $slack $arrival $cells $from $to]
  }
  close $out
}

# Cell count per threshold flavour, to watch the SLVT share.
proc report_vt_share {file} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set out [open $file w]
  dict for {vt count} $counts {
    puts $out [format "%-3s %7d %5.1f%%" ${vt}VT $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $out
}

# Bounding box (um) of the middle 90% of the instances whose names start with
# prefix, so that a few stragglers do not stretch it over the whole block.
proc unit_box {prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$prefix/*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs [expr {double($x) / $dbu}]
    lappend ys [expr {double($y) / $dbu}]
  }
  if {![llength $xs]} {
    error "no instance under $prefix"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.05 * [llength $xs])}]
  set high [expr {int(0.95 * [llength $xs])}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# Global-route congestion per layer inside a box (um), from the gcell
# congestion map that the router leaves in the database, and the router's
# overflow markers that fall inside the box.
proc report_box_congestion {name box layers markers file} {
  lassign $box lx ly ux uy
  set out [open $file a]
  puts $out [format "%s box %.1f %.1f %.1f %.1f um" $name $lx $ly $ux $uy]
  puts $out [format "%-6s %8s %8s %9s %9s" layer mean% max% full overflow]
  foreach layer $layers {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    set dump [file rootname $file].$layer.csv
    gui::dump_heatmap Routing $dump
    set in [open $dump]
    gets $in
    set sum 0.0
    set bins 0
    set most 0.0
    set full 0
    set over 0
    while {[gets $in line] >= 0} {
      lassign [split $line ,] x0 y0 x1 y1 value
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {$x < $lx || $x > $ux || $y < $ly || $y > $uy} continue
      set sum [expr {$sum + $value}]
      incr bins
      set most [expr {max($most, $value)}]
      if {$value > 99.999} {
        incr full
      }
      if {$value > 100.001} {
        incr over
      }
    }
    close $in
    file delete $dump
    puts $out [format "%-6s %8.1f %8.1f %8.1f%% %9d" $layer [expr {$sum / max($bins, 1)}] $most \
      [expr {100.0 * $full / max($bins, 1)}] $over]
  }

  set inside 0
  if {[file exists $markers]} {
    set in [open $markers]
    set text [read $in]
    close $in
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
      if {$x1 >= $lx && $x0 <= $ux && $y1 >= $ly && $y0 <= $uy} {
        incr inside
      }
    }
  }
  puts $out "overflow markers inside the box: $inside"
  puts $out ""
  close $out
  return $inside
}

# Placement coloured by unit, and the routing congestion map.
proc save_pictures {stem units width} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach unit $units {
    select -type Inst -name "${unit}*" -highlight $group
    incr group
  }
  save_image -area $area -width $width $stem.placement.png
  gui::clear_highlights -1

  gui::set_heatmap Routing Layer All
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -width $width $stem.congestion.png
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
}

# Nets of the clock network, from the named clock ports through buffers,
# inverters and clock gates to the first sequential sinks, marked as clock
# nets so that the global router keeps them to the clock layers. Returns the
# nets.
proc mark_clock_nets {ports} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "mark_clock_nets: no port $port"
    }
    lappend queue [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return [dict values $seen]
}

# Spread of the clock arrivals at the scan flops of one clock, as
# percentiles. The latest arrival over the loaded corners is taken, which is
# the slow corner's.
proc report_clock_spread {clock} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    lappend values [get_property $pin arrival_max_rise]
  }
  set values [lsort -real $values]
  set n [llength $values]
  if {$n == 0} {
    error "report_clock_spread: no registers on $clock"
  }
  puts [format "clock %s: %d registers, latest arrival min %.1f p10 %.1f median %.1f p90 %.1f p99 %.1f max %.1f" \
    $clock $n [lindex $values 0] [lindex $values [expr {$n / 10}]] [lindex $values [expr {$n / 2}]] \
    [lindex $values [expr {$n * 9 / 10}]] [lindex $values [expr {$n * 99 / 100}]] [lindex $values end]]
}
