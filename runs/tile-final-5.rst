Tile: sign-off against the split drop budget, and views with parasitics
=======================================================================

The limits now split the static IR drop as 0.5% inside the tile and 2.5% at
the top (3% per rail in all, as before), and hold each level's frozen outline
as a goal on ``die_area_um2``. ``signoff run signoff/te_tile.toml -j 3
--record`` (signoff 1.6d) ran on the final database and GDS of
``tile-final-4``, which are unchanged, and took 38 minutes.

Verdict ``SIGNOFF PASS``: 27 checks passed, goals among them, and frozen,
macros, antenna, rebuilt, levels, faults and record do not apply. The
figures in ``runs/signoff.csv`` are those of ``tile-final-4`` again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Static IR drop, VDD
     - 0.5%
     - 0.21% (1.46 mV)
   * - Static IR drop, VSS
     - 0.5%
     - 0.22% (1.53 mV)
   * - Die area
     - at most 7,185.1 um2
     - 7,185.0 um2
   * - Setup, hold
     - 0
     - +32.9 ps, +3.9 ps

Timing views
------------

The tile's Liberty views had been written straight after the extraction,
whose result reaches the timer only once its SPEF is read back, so they
carried no wire parasitics. ``flow/te_tile/views.tcl`` now reads the SPEF
back first. At SS the clock pin's capacitance went from 2.3 to 12.2 fF and
the clock tree paths from 156 to 216 ps to 204 to 262 ps. The top's clock
tree was built on the old views up to run ``top-final-3``, and is built on
the new ones from ``top-final-4`` on (design review item J). The views were
also rewritten once more after the netlist view dropped its fill and tap
cells. Their Liberty and SDC files did not change, and only the netlist and
the SPEF's date line did.

Release bars
------------

``signoff run signoff/te_tile.toml -j 3 --release`` then ran on the same
layout (40 minutes): ``SIGNOFF PASS``, 28 checks passed, the record check
among them, which found the run's 21 figures equal to the tile's rows in
``runs/signoff.csv``. No item is open, so none is listed in
``signoff/pending``. The top's release run waits for a passing sign-off of
the top.
