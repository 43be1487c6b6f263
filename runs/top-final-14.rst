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

``make top-detail`` (``detailed_route -droute_end_iter 16``, 14 threads).
The first start, at 22:49 UTC, was stopped by hand after round 7 at the
end of a working session. The second start, from the same route stage's
database with the marker report written after every round
(``-drc_report_iter_step 1``), ran to its end: rounds 0 to 16 in 2 h 48
min from 01:43 UTC. Its rounds 0 to 7 repeated the first start's counts.
Violations after each round, from the stage's log:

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
   * - 6 to 10
     - (72 after the last round)
     - 1,377, 1,301, 1,102, 952, 465
   * - 11 to 16
     -
     - 430, 413, 329, 189, 147, 121

Markers by place, from the reports of rounds 1, 3 and 13 and the final
report (hub: below pair 0, x under 263 um; pair 3's row: right of the
hub, y under 87 um):

.. list-table::
   :header-rows: 1

   * - Place
     - Round 1
     - Round 3
     - Round 13
     - Final
   * - Hub
     - 3,887
     - 2,148
     - 234
     - 26
   * - Pair 0's strips
     - 1,421
     - 385
     - 2
     - 2
   * - Pairs 1 and 2's strips
     - 1,039
     - 70
     - 0
     - 0
   * - Pair 0's tiles (guides over them)
     - 66
     - 43
     - 32
     - 32
   * - Pair 3's row
     - 911
     - 72
     - 61
     - 61
   * - Elsewhere
     - 390
     - 3
     - 0
     - 0

The hub's markers lay in a block of x 160 to 185 um and y 118 to 140 um,
on the nets of the sequencer (``u_sequencer``), the configuration
registers (``u_cfg``) and the ingress (``u_ingress``), mostly M2 to M4
end-of-line and spacing rules and shorts. The placement stage had moved
the 2,679 hub cells that the placer drew up the vertical leg onto one row
at the hub's upper edge, straight below where they stood, and legalised
them there: in the placement database, 10 um bins of that block held
cells over 0.49 to 0.63 of their area, and those of the hub below it (y 90
to 120 um, x 90 to 240 um) under 0.2. The global route showed no
overflow in the hub, so the crowding was in pin access and local wiring.
The final report's 61 markers of pair 3's row are spacing rules between
signal wires and the VDD straps at tile 6's pin edge (x 349 um), the
class that the first ECO stage mends (``flow/te_top/eco_stripe_ends.tcl``);
the 32 over pair 0's tiles are shorts of nets whose guides cross a tile,
which the second and third ECO stages redraw
(``flow/te_top/eco_tile_guides.tcl``).

The next run, ``top-final-15``, changes the placement stage so that those
cells are spread over a band of the hub (commit 95fb3a3). This run's
detailed-route database was kept outside the build folder and is not
used further.

Power and drop on the detailed route
------------------------------------

The sign-off command's power and drop checks were run on a copy of this
run's detailed-route database, to read the mesh at the steady rate before
the top's sign-off run: ``signoff run --only power,ir -j 1`` on a scratch
configuration under the build folder, equal to ``signoff/te_top.toml`` but
for its database path (not committed). The copy had ``global_connect``
applied, since the repair stage's cells get their supply pins joined only
in the final stage; on the uncopied database the drop check stopped on
1,076 cells with no supply net. Both checks passed (SIGNOFF PARTIAL, the
rest not run):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-final-12``'s sign-off run (whole run, tiles at 7.219 mW, the
       earlier mesh)
     - This read (steady window, tiles at 14.82 mW, the current mesh)
   * - Power
     - 197.7 mW
     - 260.9 mW (238.4 mW of it in the tiles and SRAMs)
   * - Drop, VDD
     - 1.916%
     - 1.136% (7.95 mV, in pair 0's left strip)
   * - Drop, VSS
     - 2.149%
     - 1.52% (10.6 mV, at activation bank 0)

Activity from 2,112.7 to 3,511.4 ns of the throughput workload. The
databases of the ECO stages and the final stage add cells and fill but do
not change the mesh; the sign-off run on the final database gives the
figures that count.

Not run
-------

The three ECO stages, fill, GDS, the sign-off run, the top's own checks
and its views.
