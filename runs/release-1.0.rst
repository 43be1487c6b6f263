Release 1.0
===========

Release 1.0 is commit a18d3d0. The top in it is the best routed database
that the flow had built, that of run ``top-final-8`` (``TOP_ECO=2``, the
default at that commit), which is not signed off; the tile is that of run
``tile-final-4``, which is.

The release run
---------------

A clean clone of commit a18d3d0 (``git clone``, then ``build`` linked to
the build folder of the earlier runs, as any later session of the project
finds it; every stage is judged by the content stamps of its inputs, so a
stage is redone only where its inputs' content changed), signoff 1.6d:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make signoff SIGNOFF_FLAGS="--release -j 3"``
     - no stage of either level rebuilt; the tile's sign-off 35 minutes,
       its own checks 3 minutes; the top's sign-off had run 2 hours 20
       minutes, and its DRC check had judged 181 of its 456 windows, when
       this record was written at the end of the session, which stops it A first start, in a clone beside no lock, had
       drawn the tile's congestion pictures again (their report script had
       changed since) and was stopped after two minutes, since its lock
       check could not compare the limits there
     - ``te_tile``: ``SIGNOFF PASS te_tile: 28 passed`` with the release
       bars (the lock compared, 2 of 2); its own checks pass (scan shift,
       2 chains of 1,940 and 1,941 flops; layout figures, SLVT 22.3%,
       utilization 60.7%, gather overflow 0; four-state reset at five
       ``cfg_clk`` offsets; latencies 5 and 7 edges). ``te_top``: no
       verdict (stopped in DRC, see below); under the release bars it
       fails on routing, LVS and electrical, whose items stand open in
       ``signoff/pending``, and every other check that reported passed
   * - ``make handoff``
     - 13 minutes 18 seconds (beside the sign-off run); the tile's views
       were current and were not written again
     - the top's views at SS, TT and FF written one corner a session from
       ``top-final-8``'s database, GDS of both levels with the tile and
       SRAM cells named, read-back ``READBACK te_top PASS`` (LEF: 545
       signal pins, VDD and VSS; Liberty: 547 pins and 854 arc sets at
       each corner; netlist: 545 ports, 45,249 cells; SPEF: 0 drivers with
       loads and without parasitics; SDC of both modes)
   * - ``make power``
     - 22 minutes 46 seconds (beside the sign-off run); the workload
       simulated again, since the clone's RTL files are newer than the
       earlier simulation
     - power of both levels at SS, TT and FF on the workload's steady
       window (2,112.7 to 3,511.4 ns): a tile 46.4, 55.3 and 74.8 mW (mean
       of the eight copies), the top's own cells 19.8, 23.1 and 30.2 mW,
       the SRAMs 53.4 mW at every corner (typical-only views, an
       estimate), the block 444.7, 518.9 and 682.2 mW (estimates); 80.2%
       of a tile's and 91.0% of the top's registers took their activity
       from the simulation. No sign-off figure was set beside them: the
       release run had emptied the top's sign-off folder when the table
       was written

Comparison with the README
--------------------------

The top's sign-off under the release bars, as far as it ran, against the
recorded run of the same database (``top-final-8``, in
``runs/signoff.csv``) and the README:

.. list-table::
   :header-rows: 1

   * - Check
     - Release run
     - ``top-final-8`` and README
   * - lock, size, design, structure, equiv, bench, coverage, rtl,
       gatesim, grid, mutants, placement, power, parasitics, slack,
       corners, ir, crossings, macros, exceptions, clocks, constrained,
       sdc
     - pass
     - pass
   * - electrical
     - fail: 11 slews at SS, 3 at TT and 3 at FF, worst 483.4 ps at
       ``leg_repeater24419/A``
     - the same (open)
   * - lvs
     - fail: the 4 M6 shorts
     - the same (open)
   * - routing
     - fail: 3 M2 and 2 M4 spacings, 4 M6 shorts
     - the same 9 (open)
   * - drc
     - stopped after 181 of 456 windows
     - pass on the windows drawn

Its notes give the same figures as the recorded run where they print one
(4 shorts, 11 slews at 483.4 ps). The tile's release run gave the same
figures as its recorded run (``tile-final-4``: setup +32.9 ps, hold +3.9
ps, 7.2195 mW, 4,205.4 um2 of cells). The top's power by corner differs
from that of ``top-final-5`` in the integration notes by under 0.1% (its
own cells 23.14 against 23.11 mW at TT), since only the ECO stages'
cells changed.

What the release leaves open
----------------------------

* The top is not signed off: 11 slews on long leg nets, 9 router
  violations and 4 LVS shorts in the halo beside fetch unit 0's coded
  buffer (``signoff/pending``). The third ECO stage after the release
  (run ``top-final-9``) clears the slews in the sign-off command's
  electrical check and leaves 10 router violations there.
* The top's release-bar run did not reach its verdict before the session
  ended; its DRC check had passed on the same database in the recorded
  run ``top-final-8``.
* The scan shift, layout figures and flat timing checks of the top were
  not run again in the release run, since ``make signoff`` stops at the
  top's failing sign-off; they passed on the same database after run
  ``top-final-8``.
