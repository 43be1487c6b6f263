# one level at one corner, with its extracted parasitics
set level $::env(INTEGRATION_LEVEL)
set kit_corner $::env(INTEGRATION_CORNER)
set database $::env(INTEGRATION_DB)
set parasitics $::env(INTEGRATION_SPEF)
set out $::env(INTEGRATION_OUT)

foreach path [list $database $parasitics] {
  if {![file isfile $path]} {
    error "no file $path"
  }
}

source flow/scripts/kit.tcl
if {$level eq "te_top"} {
  read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $::env(INTEGRATION_TILE_LIB)
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1

# The database is named by its digest in the content stamp that make wrote
# just before, so that the tables can tell a replaced database from a
# rewritten copy of the same one.
set digest ""
set stamp [open $::env(INTEGRATION_STAMP)]
foreach line [split [read $stamp] \n] {
  if {[lindex $line 1] eq $database} {
    set digest [lindex $line 0]
  }
}
close $stamp
if {$digest eq ""} {
  error "$database is not in $::env(INTEGRATION_STAMP)"
}

set stream [open $out.part w]
puts $stream "database $database $digest"
puts $stream "parasitics $parasitics"
puts $stream "corner $kit_corner"
if {$level eq "te_top"} {
  puts $stream "library $::env(INTEGRATION_TILE_LIB)"
}

proc finish {} {
  puts $::stream "end"
  close $::stream
  file rename -force $::out.part $::out
}
