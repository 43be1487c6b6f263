# the ECO stage's database, or the detailed route's when the ECO is skipped
read_db $::env(FINAL_INPUT)
source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl

# fill
# Each threshold flavour has its own implant, so each gets its own fillers.
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_macros
check_supplies

file mkdir build/te_top/final
write_db build/te_top/final/final.odb
write_def build/te_top/final/final.def
write_verilog build/te_top/final/final.v
report_vt_share build/te_top/reports/final_vt.rpt
report_design_area
