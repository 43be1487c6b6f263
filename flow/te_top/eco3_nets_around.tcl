# nets_around BLOCK ITERM: the names of the nets whose wires are taken up
# around a pin that the router found without an access point (DRT-1231):
# the pin's own net and the nets on every standard cell within 1 um of its
# cell; for a macro's pin, within 1 um of the pin's own shape, with the
# macro's other pins in that window.
proc nets_around {block iterm} {
  set inst [$iterm getInst]
  # A macro's pin: the window is the pin's own shape grown by 1 um, since
  # the macro's box holds no standard cell and its halo keeps them more
  # than 1 um off its edge; the macro's other pins in that window count as
  # its neighbours (a DRT-1231 on an activation bank's data input in the
  # third stage's route of run top-final-16 took up no wire by the box).
  set macro [[$inst getMaster] isBlock]
  set box [expr {$macro ? [$iterm getBBox] : [$inst getBBox]}]
  set x1 [expr {[$box xMin] - 1000}]
  set y1 [expr {[$box yMin] - 1000}]
  set x2 [expr {[$box xMax] + 1000}]
  set y2 [expr {[$box yMax] + 1000}]
  set names {}
  set own [$iterm getNet]
  if {$own ne "NULL" && ![$own isSpecial]} {
    lappend names [$own getName]
  }
  if {$macro} {
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set b [$other getBBox]
      if {[$b xMax] < $x1 || [$b xMin] > $x2 || [$b yMax] < $y1 || [$b yMin] > $y2} continue
      lappend names [$net getName]
    }
  }
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMax] < $x1 || [$b xMin] > $x2 || [$b yMax] < $y1 || [$b yMin] > $y2} continue
    if {[[$inst getMaster] isBlock]} continue
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  return $names
}
