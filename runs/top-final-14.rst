Top: the RTL of 79bad91 and the steady-window mesh on the views of tile-final-8
================================================================================

The top is built again from its floorplan by ``make`` with the Makefile's
thread counts (floorplan to clock tree 6, repair, routes and ECO stages
14), on the RTL of commit 79bad91 (the three mends of the configuration
port, the counters and the sequencer), the M8 and M9 mesh of commit
7c64411 (M8 straps every 10.8 um for each rail, M8 and M9 1.9 um wide) and
the views of run ``tile-final-8``, which passes its own sign-off run. Run
``top-final-13`` had reached placement on the abstract of
``tile-final-7``, whose LEF differs, so its databases were not used.

Floorplan to clock tree
-----------------------

``build/te_top/bumps.toml`` is byte-identical to
``signoff/te_top.bumps.toml``. The placement and clock tree stages give,
from their logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-final-12``
     - This run
   * - Placement: design area, setup (ideal clocks, SS), hold
     - 93,635 um2, no violating endpoint, +14.4 ps
     - 93,620 um2, no violating endpoint, +24.6 ps
   * - Clock tree stage: design area, setup, hold (placement parasitics)
     - 94,116 um2, +10.5 ps, +5.2 ps
     - 94,090 um2, +10.4 ps, +5.7 ps

Repair stage: hold repair gave up setup on an input port
--------------------------------------------------------

The first start of the repair stage (``flow/te_top/repair.tcl`` as of
commit 30ccae3) read on its first global route (1,009 overflowed gcell
edges) setup -20.8 ps and hold -25.8 ps. ``repair_design`` inserted 685
buffers in 419 nets, the setup repair left +18.2 ps, and the hold repair of
602 endpoints, with ``-allow_setup_violations``, left hold -5.1 ps and
**setup -70.6 ps**. The route stage then read setup -69.7 ps (TNS -2,299.8
ps) and hold -15.4 ps on global-route parasitics, every one of its 50
worst paths from ``res_out_ready`` to ``u_drain/res_out_data[*]``.

The worst path, read at SS on the route stage's database (scratch
session, ``report_checks``): the port's input delay of 402 ps, then
``hold31032`` (``HB4xp67``, 105.4 ps at SS), the port buffer, and six
gates of the drain's load select, arriving 1,559.9 ps against a required
1,490.2 ps. At FF the same delay cell gives 34.7 ps to the port's
shortest path, to ``u_drain/res_out_valid`` (hold +32.3 ps with it, so
about -2.4 ps without it, under the 5 ps kept), whose clock pin is 78.7
ps later than the input delay's reference. The hold repair had put the
delay cell on the port's net, ahead of the 128 data registers whose paths
bind setup, and no later stage takes a delay cell out.

Fix (this commit): the repair stage's hold repair no longer gives up setup
slack (``-allow_setup_violations`` taken out). Hold left over is repaired
on the extracted route by the ECO stages, as before.

Second start of the repair stage and the route stage
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-final-12``
     - First start
     - Second start
   * - Repair stage, after repair: setup / hold (global-route parasitics)
     - +10.7 / -1.6 ps
     - -70.6 / -5.1 ps
     - +18.2 / -5.1 ps
   * - Route stage: overflowed gcell edges (total overflow)
     - 810
     - 1,038
     - 850 report entries, total 1,036 (at most 5 horizontal and 9
       vertical on one edge)
   * - Route stage: setup (TNS) / hold, global-route parasitics
     - +3.3 / +1.5 ps
     - -69.7 (-2,299.8) / -15.4 ps
     - -82.3 (-86.4) / -2.8 ps
   * - Route stage: ``core_clk`` register arrivals at SS (min, median,
       max)
     - 717.9, 771.0, 838.1 ps
     - 697.4, 739.3, 821.0 ps
     - 697.4, 737.7, 804.1 ps
   * - Route stage: design area
     - 94,274 um2
     - 94,272 um2
     - 94,272 um2

The ``res_out_ready`` paths now have +22.5 ps. One endpoint is left well
under zero: ``u_ingress/hub_valid`` to ``u_sequencer/read_entry[5]``,
-82.3 ps at SS, 13 cells. Its launch clock arrives 788.8 ps and its
capture clock 685.1 ps (104 ps of skew against it), and its last gates
are weak cells on long wires (``AO221x1`` at 119.0 ps into 9.1 fF,
``AO21x1`` at 87.2 ps into 6.5 fF). The next worst endpoint has -2.7 ps.
The repair stage's own route had met it, so it follows from the new
global route after legalisation; the first ECO stage repairs setup on the
extracted route, which resized such gates in ``top-final-12`` (-84.4 ps to
+15.5 ps).

Overflow entries of the route stage's congestion report by place (pair 0
spans y 150.5 to 234.5 um; its left strip x 86.6 to 98.7 um, coded
buffers to 165.2 um, right strip to 177.3 um):

.. list-table::
   :header-rows: 1

   * - Place
     - ``top-final-12``
     - This run
   * - Pair 0, right strip
     - 324
     - 400
   * - Pair 0, left strip
     - 213
     - 262
   * - Pair 0, over the coded buffers
     - 75
     - 86
   * - Pair 0, over the tiles (right / left)
     - 74 / 11
     - 53 / 39
   * - Elsewhere
     - 11
     - 10

All but 30 are vertical: the same class as before (the vertical demand
through pair 0's rows), with about a fifth more entries. The detailed
route was started on this route, since the routes of ``top-final-12``
converged on the same class and the only setup miss beyond 3 ps is the one
endpoint above.

Detailed route
--------------

``make top-detail`` (``detailed_route -droute_end_iter 16``, 14 threads),
started at 22:49 UTC and stopped by hand at 00:30 UTC, after round 7, at
the end of the working session, so no detailed-route database was
written. Violations after each round, from the stage's log:

.. list-table::
   :header-rows: 1

   * - Rounds
     - ``top-final-12``
     - This run
   * - 0, 1, 2
     - 19,805, 5,097, 4,708
     - 22,173, 7,714, 7,063
   * - 3, 4, 5
     - 356, 109, 84
     - 2,721, 1,962, 1,469
   * - 6, 7
     - (72 after the last round)
     - 1,377, 1,301

At rounds 3 to 5 this route keeps 8 to 17 times the violations of
``top-final-12``'s. The router writes its marker report
only at the end of the stage, so where they lie has not been read. The
route stage's overflow is a fifth higher in pair 0's strips, which does
not by itself account for that. The other changes since
``top-final-12`` are the RTL mends, the M8 and M9 mesh (above the top's
signal layers, M2 to M7, but joined to M7 by vias) and the tile's new
abstract; none has been examined as a cause yet.

Not run
-------

The detailed route to its end, the three ECO stages, fill, GDS, the
sign-off run, the top's own checks and its views. The next run restarts
from the route stage's database (``build/te_top/route.odb``).
