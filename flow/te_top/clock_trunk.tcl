# The core_clk distribution of the top, designed from the floorplan.
#
# The tree builder alone spread one H-tree over the L's bounding box, with
# the tiles' clock pins on a separate macro tree that parted from the
# registers' tree at the root: 13 buffer levels to the registers, clocked
# at SS from 725 to 850 ps, with the two sides of a pair 35 to 47 ps apart
# and the hub's input registers 140 ps after the mean that the port budgets
# count from (record top-final-4, "Clock tree", and this stage's scratch
# reports). Every path between a tile and its pair stage then had the whole
# latency, about 650 ps, off the common path, and so 5% of it twice as
# on-chip variation against hold.
#
# Here the top's own buffers carry the clock to the places where its sinks
# are, and the tree builder builds only the short subtrees below those taps:
#
#   core_clk port -- root buffer -- hub node (hub strip, x 132 um)
#     |-- up the vertical leg through the channels under pairs 1 and 2, at
#     |   x 132 um between the two coded buffer columns
#     |-- east over the spine channel to the fourth pair
#     |-- one tap for each fetch strip: its tile's clock pin, and behind
#     |   the strip's own delay for the tile's insertion, its clock gate
#     |   (pair stage side) and its ungated registers (fetch unit)
#     '-- hub_core: five taps for the hub's registers
#
# Every sink goes to the nearest tap, so registers that are near each other,
# and so have the shortest paths between them, share the most of the tree.
# After the tree builder, delay buffers (the tree's own cell, so that they
# follow it across corners) balance the tree at SS: each tap's groups to
# each other, each strip's registers to its tile's pin plus the tile's
# insertion from its timing view, the hub's taps to each other, and all
# taps to the latest.

# trunk points: name, parent, x and y (um). The parent "port" is the port net.
set trunk_nodes {
  root       port      8.0  62.0
  hub        root    132.0 140.0
  leg_1      hub     132.0 241.0
  leg_2      leg_1   132.0 337.0
  east_1     hub     262.0 121.0
  east_2     east_1  394.0 112.0
  hub_core   hub     140.0 118.0
  hub_right  hub_core 300.0 112.0
}
# taps: name, parent, the point (um) that the tap's buffer stands on, and
# the tile whose clock pin the tap drives, if any
set trunk_taps {
  p0_left   hub        92.0 192.0 u_tile_0
  p0_right  hub       170.0 192.0 u_tile_1
  p1_left   leg_1      92.0 288.0 u_tile_2
  p1_right  leg_1     170.0 288.0 u_tile_3
  p2_left   leg_2      92.0 384.0 u_tile_4
  p2_right  leg_2     170.0 384.0 u_tile_5
  p3_left   east_2    355.0  43.0 u_tile_6
  p3_right  east_2    433.0  43.0 u_tile_7
  hub_west  hub_core   60.0 100.0 {}
  hub_mid   hub_core  140.0 122.0 {}
  hub_east  hub_core  215.0 128.0 {}
  hub_far   hub_right 280.0 108.0 {}
  hub_leg   hub_right 380.0 110.0 {}
}

proc trunk_net_name {node} {
  return [expr {$node eq "port" ? "core_clk" : "clock_trunk_${node}_net"}]
}

# A net gets the name of its driver with "_net" added: a net named as an
# instance made the parasitics' node names ("name:14") read as that
# instance's pins, and the trunk nets lost their parasitics.
proc trunk_buffer {block master name feed x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect [$block findNet $feed]
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Builds the trunk and moves every sink of core_clk to its tap. A tap buffer
# drives its tile's clock pin and an inner buffer; the inner net drives the
# region's clock gates and one more buffer, whose net holds the region's
# ungated registers and is the tree builder's to build. Delay for the
# tile's insertion goes in front of the inner buffer, so the registers of
# one strip share it. Sets ::trunk_groups to {inner_net entry_pin kind tap}
# for each group that can be delayed on its own, and returns the nets for
# the tree builder.
proc build_clock_trunk {block buffer_master} {
  global trunk_nodes trunk_taps
  set master [[ord::get_db] findMaster $buffer_master]
  # Each trunk point and tap is fed by a buffer of its own that stands at its
  # parent, so that every long wire has two pins and the parent's net stays
  # within a few um. With one net from the hub node to five points (81 fF),
  # the first global route took the branch to pair 0's right tap through
  # 5.6 kohm, three times its straight length, and clocked that strip 185 ps
  # after the leg registers that feed it at FF.
  set ::trunk_feed {}
  set points {}
  set children {}
  foreach {node parent x y} $trunk_nodes {
    dict set points $node [list $x $y]
    if {$parent eq "port"} {
      set feed core_clk
    } else {
      lassign [dict get $points $parent] px py
      dict incr children $parent
      set index [dict get $children $parent]
      trunk_buffer $block $master clock_trunk_${node}_drive [trunk_net_name $parent] \
        [expr {$px + 1.5 * $index}] $py
      set feed clock_trunk_${node}_drive_net
    }
    trunk_buffer $block $master clock_trunk_$node $feed $x $y
    dict set ::trunk_feed clock_trunk_$node $feed
  }
  set taps {}
  set tile_tap {}
  foreach {tap parent x y tile} $trunk_taps {
    lassign [dict get $points $parent] px py
    dict incr children $parent
    set index [dict get $children $parent]
    trunk_buffer $block $master clock_tap_${tap}_drive [trunk_net_name $parent] \
      [expr {$px + 1.5 * $index}] $py
    trunk_buffer $block $master clock_tap_$tap clock_tap_${tap}_drive_net $x $y
    dict set ::trunk_feed clock_tap_$tap clock_tap_${tap}_drive_net
    trunk_buffer $block $master clock_tap_${tap}_inner clock_tap_${tap}_net [expr {$x + 1.0}] $y
    trunk_buffer $block $master clock_tap_${tap}_regs clock_tap_${tap}_inner_net [expr {$x + 2.0}] $y
    lappend taps $tap $x $y
    if {$tile ne ""} { dict set tile_tap $tile $tap }
  }
  set port_net [$block findNet core_clk]
  set moved 0
  set gates 0
  set ::trunk_groups {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} continue
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "te_tile"} {
      set name [$inst getName]
      if {![dict exists $tile_tap $name]} { error "clock trunk: no tap for $name" }
      $iterm disconnect
      $iterm connect [$block findNet clock_tap_[dict get $tile_tap $name]_net]
      continue
    }
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      error "clock trunk: [$inst getName]/[[$iterm getMTerm] getName] is no clock pin"
    }
    lassign [$iterm getAvgXY] found px py
    set best ""
    set distance inf
    foreach {tap x y} $taps {
      set here [expr {abs($px / 1000.0 - $x) + abs($py / 1000.0 - $y)}]
      if {$here < $distance} {
        set distance $here
        set best $tap
      }
    }
    $iterm disconnect
    if {[string match ICG* $master_name]} {
      $iterm connect [$block findNet clock_tap_${best}_inner_net]
      lappend ::trunk_groups clock_tap_${best}_inner_net [$inst getName]/[[$iterm getMTerm] getName] gate $best
      incr gates
    } else {
      $iterm connect [$block findNet clock_tap_${best}_regs_net]
    }
    incr moved
  }
  if {[dict size $tile_tap] != 8} { error "clock trunk: [dict size $tile_tap] tiles on taps, not 8" }
  set nets {}
  foreach {tap x y} $taps {
    lappend ::trunk_groups clock_tap_${tap}_inner_net clock_tap_${tap}_regs/A registers $tap
    lappend nets clock_tap_${tap}_regs_net
  }
  puts "clock trunk: [expr {[llength $trunk_nodes] / 4}] trunk points, [expr {[llength $taps] / 3}] taps, $moved sinks moved to them ($gates clock gates)"
  return $nets
}

# nets behind the clock gates, which the tree builder builds only if named
proc gated_clock_nets {block} {
  set nets {}
  foreach {net pin kind tap} $::trunk_groups {
    if {$kind ne "gate"} continue
    set inst [$block findInst [file dirname $pin]]
    lappend nets [[[$inst findITerm GCLK] getNet] getName]
  }
  return $nets
}

# --- balancing after the tree builder ---------------------------------------

proc trunk_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

# register clock pins reached from a net through buffers (not through gates)
proc trunk_registers {net} {
  set sinks {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[trunk_is_buffer $inst]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc trunk_median {pins} {
  set values {}
  foreach pin $pins { lappend values [get_property $pin arrival_max_rise] }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# location of a pin's instance; pins are STA objects from here on, since the
# names of inserted buffers hold unescaped brackets
proc trunk_pin_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# one buffer on net in front of pin; returns the new buffer's input pin
proc trunk_delay {net pin buffer_cell} {
  set buffer [insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pin \
    -location [trunk_pin_location $pin] -buffer_name clock_balance]
  return [get_pins -of_objects $buffer -filter "direction == input"]
}

# the tile's clock insertion at SS from its view: the mean of the early and
# the late clock tree path of a rising edge, which clocks the tile's registers
proc tile_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "clock trunk: no $kind rise in $liberty"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Brings each group {net entry_pin sinks key} up to the latest median
# arrival at SS among the groups of its key, one buffer a round in front of
# each early group's entry pin, until it is within the tolerance (about
# half a buffer's delay). The caller's list gets the new entry pins.
# Returns the number of buffers.
proc balance_clock_groups {list_name buffer_cell tolerance label} {
  upvar 1 $list_name groups
  set delays 0
  for {set round 1} {$round <= 30} {incr round} {
    estimate_parasitics -placement
    set medians {}
    foreach group $groups { lappend medians [trunk_median [lindex $group 2]] }
    # The targets stay those of the first round: a group one buffer short
    # of its target would otherwise pass it and raise it, round after round.
    if {$round == 1} {
      set targets {}
      foreach group $groups median $medians {
        set key [lindex $group 3]
        if {![dict exists $targets $key] || [dict get $targets $key] < $median} {
          dict set targets $key $median
        }
      }
    }
    set moved 0
    set next {}
    foreach group $groups median $medians {
      lassign $group net pin sinks key
      if {$median < [dict get $targets $key] - $tolerance} {
        set pin [trunk_delay $net $pin $buffer_cell]
        incr moved
      }
      lappend next [list $net $pin $sinks $key]
    }
    set groups $next
    incr delays $moved
    if {$moved == 0} break
  }
  if {$moved} { puts "clock trunk: $label not balanced after 30 rounds" }
  puts "clock trunk: $label balanced in $round rounds, $delays delay buffers"
  return $delays
}

proc balance_clock_trunk {block buffer_cell tolerance tile_liberty} {
  global trunk_taps
  set insertion [tile_insertion $tile_liberty]
  # sinks of each group, which delays do not change
  set groups {}
  set tap_sinks {}
  foreach {net pin kind tap} $::trunk_groups {
    if {$kind eq "gate"} {
      set gclk [[[$block findInst [file dirname $pin]] findITerm GCLK] getNet]
      set sinks [trunk_registers $gclk]
    } else {
      set sinks [trunk_registers [[[$block findInst [file dirname $pin]] findITerm Y] getNet]]
    }
    lappend groups [list $net [get_pins $pin] $sinks $tap]
    dict lappend tap_sinks $tap {*}$sinks
  }
  set delays 0
  # 1. within each tap, its clock gates and its ungated registers to the latest
  incr delays [balance_clock_groups groups $buffer_cell $tolerance "groups within taps"]
  # 2. in each strip, the registers to the tile's clock pin plus the tile's
  #    insertion, by delay in front of the inner buffer or the tile pin
  set strips {}
  foreach {tap parent x y tile} $trunk_taps {
    if {$tile ne ""} {
      lappend strips [list $tap [get_pins clock_tap_${tap}_inner/A] [get_pins $tile/core_clk]]
    }
  }
  # Each strip moves one way only, the way its first gap asks for, since a
  # buffer's delay is more than twice the tolerance.
  set way {}
  for {set round 1} {$round <= 30} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set next {}
    foreach strip $strips {
      lassign $strip tap inner pin
      set registers [trunk_median [dict get $tap_sinks $tap]]
      set gap [expr {$registers - ([get_property $pin arrival_max_rise] + $insertion)}]
      if {$round == 1} { dict set way $tap [expr {$gap < 0 ? "registers" : "tile"}] }
      if {[dict get $way $tap] eq "registers" && $gap < -$tolerance} {
        set inner [trunk_delay clock_tap_${tap}_net $inner $buffer_cell]
        incr moved
      } elseif {[dict get $way $tap] eq "tile" && $gap > $tolerance} {
        trunk_delay [get_full_name [get_nets -of_objects $pin]] $pin $buffer_cell
        incr moved
      }
      lappend next [list $tap $inner $pin]
    }
    set strips $next
    incr delays $moved
    if {$moved == 0} break
  }
  foreach strip $strips {
    lassign $strip tap inner pin
    puts [format "clock trunk: tap %s, registers %.1f ps, tile pin %.1f ps plus %.1f ps at SS" $tap \
      [trunk_median [dict get $tap_sinks $tap]] [get_property $pin arrival_max_rise] $insertion]
  }
  # 3. the hub's taps to each other, then all taps; the hub's taps share
  #    their delay in front of hub_core
  set hub {}
  set hub_sinks {}
  set pairs {}
  foreach {tap parent x y tile} $trunk_taps {
    set entry [list [dict get $::trunk_feed clock_tap_$tap] [get_pins clock_tap_$tap/A] [dict get $tap_sinks $tap] all]
    if {$tile eq ""} {
      lappend hub $entry
      lappend hub_sinks {*}[dict get $tap_sinks $tap]
    } else {
      lappend pairs $entry
    }
  }
  incr delays [balance_clock_groups hub $buffer_cell $tolerance "hub taps"]
  lappend pairs [list [dict get $::trunk_feed clock_trunk_hub_core] [get_pins clock_trunk_hub_core/A] $hub_sinks all]
  incr delays [balance_clock_groups pairs $buffer_cell $tolerance "taps"]
  estimate_parasitics -placement
  puts "clock trunk: $delays delay buffers"
}

# arrivals at SS and FF by group, for the log
proc report_clock_trunk {block} {
  foreach {net pin kind tap} $::trunk_groups {
    if {$kind eq "gate"} {
      set gclk [[[$block findInst [file dirname $pin]] findITerm GCLK] getNet]
      set sinks [trunk_registers $gclk]
      set label [file dirname $pin]
    } else {
      set sinks [trunk_registers [[[$block findInst [file dirname $pin]] findITerm Y] getNet]]
      set label [file dirname $pin]
    }
    set slow {}
    set fast {}
    foreach sink $sinks {
      lappend slow [get_property $sink arrival_max_rise]
      lappend fast [get_property $sink arrival_min_rise]
    }
    set slow [lsort -real $slow]
    set fast [lsort -real $fast]
    set n [llength $slow]
    puts [format "clock trunk: %-50s %5d registers, SS %.1f %.1f %.1f, FF %.1f %.1f %.1f ps" $label $n \
      [lindex $slow 0] [lindex $slow [expr {$n / 2}]] [lindex $slow end] \
      [lindex $fast 0] [lindex $fast [expr {$n / 2}]] [lindex $fast end]]
  }
  foreach pin [get_pins -of_objects [get_cells u_tile_*] -filter "name == core_clk"] {
    puts [format "clock trunk: %-50s SS %.1f FF %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# nets of the core_clk tree above the clock gates
proc trunk_tree_nets {block} {
  set nets {}
  set todo [list [$block findNet core_clk]]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[trunk_is_buffer $inst]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    }
  }
  return $nets
}
