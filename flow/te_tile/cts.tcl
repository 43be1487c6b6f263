source flow/te_tile/settings.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl

# libraries first, so that the clock tree builder finds each cell's master
source flow/scripts/corners.tcl
read_db build/te_tile/place.odb
source $platform/setRC.tcl
set_dont_use $dont_use
strict_names
read_sdc flow/te_tile/func.sdc

# clock tree
# Clock wires are estimated on M5, whose resistance is about a third of the
# platform's default, and the tree is built from LVT buffers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc flow/te_tile/func.sdc
check_constraints

# port delay cells
# The inputs' budget allows a minimum delay of 0 from the mean clock arrival,
# so every input register needs hold delay. The input port buffers become
# delay cells of the same function, which holds most of them without a
# second buffer at the crowded pin edge.
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set swapped 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] eq "core_clk" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
      $inst swapMaster $delay_cell
      incr swapped
    }
  }
}
puts "cts: $swapped input port buffers made delay cells"
estimate_parasitics -placement
detailed_placement

# timing repair
# The scan enable network is repaired too, with its case analysis released.
# Hold is repaired with a margin of 6 ps, because inside the top the tile's
# hold reads a few picoseconds worse than alone.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 6 -verbose
detailed_placement
check_placement -verbose
check_supplies

write_db build/te_tile/cts.odb

# reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency -digits 1
report_path_list build/te_tile/reports/cts_path_list.rpt 50
report_vt_share build/te_tile/reports/cts_vt.rpt
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
