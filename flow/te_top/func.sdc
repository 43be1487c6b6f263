# core_clk
create_clock -name core_clk -period 892.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# Divided from core_clk outside the block. Both start at zero, so every
# cfg_clk rising edge meets a core_clk rising edge and paths between the two
# are timed as synchronous.
create_clock -name cfg_clk -period 1785.6 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# between the clocks
# The divider outside lets the two clock ports drift apart, and chip
# integration must hold that skew within 10 ps. Paths between the clocks get
# it on top of the clock uncertainty, in both directions.
set_clock_uncertainty -setup 37 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 37 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 18 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 18 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they are derated by 10% at every
# corner in place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port drive and load
# Timing views are written with ::timing_view set, so that write_timing_model
# does not fold the clock ports' driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}
set_load 4 [all_outputs]

# scan_en is held low in functional mode. Its network is timed by neither
# mode, since it only changes between shift and capture at the shift period.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# load stream
set noc_inputs [get_ports {noc_in_valid noc_in_kind* noc_in_addr* noc_in_data*}]
set_input_delay {*}$core -max 357 $noc_inputs
set_input_delay {*}$core -min 0 $noc_inputs
set_output_delay {*}$core -max 357 [get_ports noc_in_ready]
set_output_delay {*}$core -min 0 [get_ports noc_in_ready]

# result stream
set res_outputs [get_ports {res_out_valid res_out_data* res_out_last}]
set_input_delay {*}$core -max 402 [get_ports res_out_ready]
set_input_delay {*}$core -min 0 [get_ports res_out_ready]
set_output_delay {*}$core -max 402 $res_outputs
set_output_delay {*}$core -min 0 $res_outputs

# configuration port
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$cfg -max 893 $axil_inputs
set_input_delay {*}$cfg -min 0 $axil_inputs
set_output_delay {*}$cfg -max 893 $axil_outputs
set_output_delay {*}$cfg -min 0 $axil_outputs

# resets
set_input_delay {*}$core -max 357 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg -max 357 [get_ports cfg_rst_n]
set_input_delay {*}$cfg -min 0 [get_ports cfg_rst_n]

# scan ports
# Chains 0 to 18 run on core_clk and chain 19 on cfg_clk.
set core_scan_inputs [list scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 357 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 357 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$cfg -max 357 [get_ports {scan_in[19]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$cfg -max 357 [get_ports {scan_out[19]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[19]}]

# scan paths through the tiles
# With scan_en held at 0 every scan flop selects D, so a tile captures
# nothing from its scan inputs and its scan outputs reach only the scan_out
# ports. These chains run straight from the pins on the bottom edge to the
# tiles, up to 400 um, and are timed in shift mode. The testbench drives
# noise on scan_in in every functional run.
set_false_path -to [get_pins u_tile_*/scan_in*]
set_false_path -through [get_pins u_tile_*/scan_out*] -to [get_ports scan_out*]
