source flow/te_top/settings.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl

# libraries first, so that the clock tree builder finds each cell's master
# The SRAMs have one typical view, which serves both corners under the
# constraints' 10% derate. The tile's views come from its final layout.
source flow/scripts/corners.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_liberty -corner slow build/te_tile/views/te_tile_ss.lib
read_liberty -corner fast build/te_tile/views/te_tile_ff.lib
read_db build/te_top/place.odb
source $platform/setRC.tcl
set_dont_use $dont_use
strict_names
read_sdc flow/te_top/func.sdc

# SRAM clock pins
# The tree builder would put the SRAMs on one tree with the tiles, whose
# clock pins must lead the registers by the tiles' own insertion delay. The
# SRAMs are taken off the clock net here and hung on the register tree below.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts: [llength $srams] SRAM clock pins held off the tree"

# clock trees
# core_clk: the top's own trunk to one tap for each fetch strip and five in
# the hub, the tree builder below the taps and the clock gates, and delay
# buffers that balance the whole (flow/te_top/clock_trunk.tcl). cfg_clk is
# the tree builder's alone.
source flow/te_top/clock_trunk.tcl
set_wire_rc -clock -layer M5
set tap_nets [build_clock_trunk $block BUFx12_ASAP7_75t_L]
set gated_nets [gated_clock_nets $block]
# The tree builder reads the list as one string of names, some of which
# hold backslashes, so it gets them joined rather than as a Tcl list.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets \
  -clk_nets [join [concat $tap_nets $gated_nets cfg_clk] " "]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: core_clk arrivals by group before balancing"
report_clock_trunk $block
balance_clock_trunk $block BUFx4_ASAP7_75t_L 10.0 build/te_tile/views/te_tile_ss.lib
puts "cts: core_clk arrivals by group after balancing"
report_clock_trunk $block

# SRAM clock branches
# An SRAM reads out 218 ps after its clock and holds its inputs for 50 ps,
# so it is clocked about 100 ps ahead of the registers around it. That
# costs the short paths into it some setup slack, and spares hold buffers on
# every address and data pin. The SRAMs' view is typical only, so their
# clock-to-output is the same at every corner while the registers' clock
# scales with the corner: with the taps' delay buffers the registers are
# clocked 1.75 times later at SS than at FF. A branch chosen 110 to 160 ps
# ahead at FF was 284 ps ahead at SS, which failed both hold out of the
# SRAM and setup into it. Each SRAM now hangs, through buffers, on the
# nearest net of its clock's tree above the clock gates whose driver
# switches 150 to 200 ps before the mean register clock at SS; the branch
# adds 40 to 80 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_latency {clock {side min}} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "is_clock == 1"] {
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
set core_latency [mean_latency core_clk max]
set tree_nets {}
foreach net [trunk_tree_nets $block] { dict set tree_nets [$net getName] 1 }
set candidates {}
foreach net [$block getNets] {
  if {![dict exists $tree_nets [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  if {$arrival eq "" || $arrival < $core_latency - 200.0 || $arrival > $core_latency - 150.0} continue
  lassign [$driver getAvgXY] found dx dy
  lappend candidates [list $net $dx $dy $arrival]
}
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_count 0
foreach entry $srams {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set distance inf
  foreach candidate $candidates {
    lassign $candidate net dx dy arrival
    set here [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$here < $distance} {
      set distance $here
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "cts: no net of $root for [$inst getName]"
  }
  lassign $best net dx dy arrival
  # A branch gets a buffer every 80 um, spread along the L from the tap,
  # first along x and then along y; one buffer half way on a 315 um branch
  # had left it to the router's layer choice.
  set name sram_clock_[incr sram_count]
  set stages [expr {max(1, int(ceil($distance / 80000.0)))}]
  set span_x [expr {$px - $dx}]
  set span_y [expr {$py - $dy}]
  set length [expr {abs($span_x) + abs($span_y)}]
  set feed $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {double($stage) / ($stages + 1) * $length}]
    if {$along <= abs($span_x)} {
      set bx [expr {$dx + ($span_x < 0 ? -$along : $along)}]
      set by $dy
    } else {
      set bx $px
      set by [expr {$dy + ($span_y < 0 ? -1 : 1) * ($along - abs($span_x))}]
    }
    set buffer_name [expr {$stage == 1 ? $name : "${name}_$stage"}]
    set buffer [odb::dbInst_create $block $sram_buffer $buffer_name]
    set branch [odb::dbNet_create $block ${buffer_name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {round($bx)}] [expr {round($by)}]
    $buffer setPlacementStatus PLACED
    set feed $branch
  }
  $pin connect $feed
  puts [format "cts: %s on %s (%.1f ps) through %s and %d buffers, %.1f um away" \
    [$inst getName] [$net getName] $arrival $name $stages [expr {$distance / 1000.0}]]
}
global_connect

# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc flow/te_top/func.sdc
check_constraints
estimate_parasitics -placement

# cfg_clk latency
# The core_clk tree carries the tiles' insertion delay, so its registers are
# clocked about 200 ps after those of the small cfg_clk tree, and every path
# from cfg_clk to core_clk would need that much hold delay. Buffers at the
# root of cfg_clk bring its mean register latency up to that of core_clk at
# the fast corner, where hold binds. They are the tree's own buffer type, so
# the two trees follow each other across corners.
set core_latency [mean_latency core_clk]
set cfg_latency [mean_latency cfg_clk]
set root_buffer [get_cells -of_objects [get_pins -of_objects [get_nets cfg_clk] -filter "direction == input"]]
lassign [[$block findInst [get_full_name $root_buffer]] getLocation] root_x root_y
set location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]]
set inserted 0
while {$cfg_latency < $core_latency - 5.0} {
  set net [get_nets -of_objects [get_pins -of_objects $root_buffer -filter "direction == input"]]
  set buffer [insert_buffer -net [get_full_name $net] -buffer_cell BUFx12_ASAP7_75t_L \
    -location $location -buffer_name cfg_clk_latency]
  set root_buffer $buffer
  incr inserted
  estimate_parasitics -placement
  set cfg_latency [mean_latency cfg_clk]
  if {$inserted > 40} {
    error "cts: cfg_clk latency does not reach core_clk's"
  }
}
puts [format "cts: %d buffers at the cfg_clk root, mean register latency %.1f ps (core_clk %.1f ps) at the fast corner" \
  $inserted $cfg_latency $core_latency]
read_sdc flow/te_top/func.sdc
detailed_placement -max_displacement {60 60}

# timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 6 -verbose
detailed_placement -max_displacement {60 60}
check_placement -verbose
check_macros
check_supplies

write_db build/te_top/cts.odb

# reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency -digits 1
report_path_list build/te_top/reports/cts_path_list.rpt 50
report_vt_share build/te_top/reports/cts_vt.rpt
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
