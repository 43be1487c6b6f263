Both levels from an empty build folder (commit 5b13d4b)
=======================================================

Both levels are built by ``make`` from a clean checkout of commit 5b13d4b
with an empty build folder, at the Makefile's thread counts (tile 12; top
6, and 14 for its repair, route, detailed-route and ECO stages):
``make tile-final tile-views tile-congestion`` from 02:59 UTC, then
``make top-final`` from 03:57 UTC. Its databases are kept in the build
folder, with their content stamps.

Commit 5b13d4b changes only the third ECO stage: with more than 300 nets
without a wire before its detailed route, it routes every net again from
the guides, where it used to stop. A clean build of commit 11f8448
stopped there with 337 such nets.

The tile
--------

The tile's build repeats run ``tile-final-8`` figure for figure:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-final-8``
     - This run
   * - Detailed route, violations after each round
     - 11,884, 2,384, 2,132, 114, 3, 0
     - 11,884, 2,384, 2,132, 114, 3, 0 (20 minutes at 12 threads)
   * - ECO stage's timer before its hold repair
     - setup +58.3 ps, hold +3.3 ps
     - setup +58.3 ps, hold +3.3 ps
   * - ECO stage's hold repair
     - 32 delay cells, hold +10.0 ps
     - 32 delay cells, hold +10.0 ps
   * - ECO route, violations after each round
     - 11,104, 1,371, 959, 42, 3, 2, 2, 0
     - 11,104, 1,371, 959, 42, 3, 2, 2, 0

The whole tile, synthesis to views, took 58 minutes.
``signoff run signoff/te_tile.toml -j 8`` (signoff 1.6d, 15 minutes) on
it gives ``SIGNOFF PASS te_tile: 28 passed; not applicable: frozen,
macros, antenna, rebuilt, levels, faults``, and its ``record`` check finds
all 21 figures within 2% of ``runs/signoff.csv`` (setup +66.1 ps at SS,
hold +8.8 ps at FF, 14.819 mW). ``make scan-shift-tile
layout-figures-tile reset-x latency`` passes with the figures of
``runs/own-checks.rst`` (2 chains of 1,940 and 1,941 flops, SLVT 22.0%,
utilization 61.3%, gather overflow 0, latencies 5 and 7 edges). This is
the tile part of ``make signoff``.

The top
-------

The top's bump sites equal ``signoff/te_top.bumps.toml``. Its stages, from
their logs and reports, against run ``top-final-15``, whose placement,
clock tree, repair and route stages ran in a scratch checkout:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top-final-15``
     - This run
   * - Floorplan, global placement, placement
     - 2,680 hub cells moved down from the vertical leg; design area
       93,631 um2
     - the same (4, 20 and 6 minutes)
   * - Clock tree
     - design area 94,114 um2
     - 94,114 um2 (9 minutes)
   * - Repair: first global route, setup / hold
     - -29.5 / -26.4 ps
     - -29.9 / -34.7 ps
   * - Repair: after repair, setup / hold
     - +10.2 / 0.0 ps (653 buffers in 401 nets)
     - +12.2 / +2.3 ps (646 buffers in 393 nets, 3 hold buffers; 29
       minutes)
   * - Route stage: overflow (report total)
     - 988
     - 1,019 (9 minutes)
   * - Route stage: setup / hold, global-route parasitics
     - -8.0 / -32.1 ps
     - +3.8 / -24.4 ps
   * - Route stage: design area
     - 94,256 um2
     - 94,262 um2

So this build leaves ``top-final-15`` at the repair stage, whose first
global route already reads hold 8.3 ps apart; the causes of that
difference were not traced.

Clean builds on other machines do not repeat this one either. A clean
build of commit 11f8448, whose stages up to the third ECO stage's route
are those of this run, read setup +27.3 ps, hold +5.4 ps and 38 slew
violations in the third ECO stage's first timer, and had 337 nets without
a wire before its route; this run reads +12.8 ps, -3.1 ps and 16, and has
248. Which stage first differs between the two was not found, since only
that stage's messages of the other build were read. The tile's build does
repeat across machines (above).

Detailed route and ECO stages
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (stage's log)
   * - Detailed route (14 threads, 43 minutes)
     - 18,017, 4,124, 3,782, 391, 173, 118, 118, 118, 114, 114, 114, 106,
       104, 102, 102, 78 and 78 violations after rounds 0 to 16
   * - First ECO stage, timer on the extracted route
     - setup -57.9 ps (TNS -156.5), hold -22.0 ps (TNS -984.5), 168 slew
       violations
   * - First ECO stage, after its repair
     - setup +10.7 ps, hold +8.0 ps, 53 slew violations: 137 buffers in
       115 nets, 453 hold buffers, 2 clock nets split, 6 early port
       registers delayed by 14 buffers, 16 VDD stripe ends cut back at
       tile 6; 630 new, resized or moved cells
   * - First ECO stage, route of every net (46 minutes for the stage)
     - 18,732, 4,428, 4,303, 436, 129, 69 ... 43 violations after round
       21; 23 of the 43 markers name ``net30568`` and 12
       ``g_fetch[0].u_fetch/_0049_``, nets whose guides lay over tile 1 or
       tile 0 (the class that the second stage redraws)
   * - Second ECO stage, timer on the first stage's extracted route
     - setup +10.2 ps, hold -11.9 ps (TNS -37.7), 64 slew violations
   * - Second ECO stage, after its repair
     - 209 drivers upsized, 64 hold buffers: setup +10.2 ps, hold +8.0 ps,
       29 slew violations; 4 nets with a guide over a tile redrawn
   * - Second ECO stage, route of every net (38 minutes for the stage)
     - 19,169, 4,436, 4,332, 532, 155, 64, 52, 1, 1 and 0 violations
   * - Third ECO stage, timer on the second stage's extracted route
     - setup +12.8 ps, hold -3.1 ps (TNS -4.8), 16 slew violations; no net
       with guides more than 60 um beyond its pins
   * - Third ECO stage, after its repeaters and hold repair
     - 9 repeaters (``BUFx4f``), 19 hold cells: setup +12.8 ps, hold +8.0
       ps, 3 slew violations in its timer (old extraction); 211 wires taken
       up, 248 nets without a wire, so the route is incremental

Third ECO stage's route
-----------------------

The stage's incremental route (14 threads) stopped three times with
DRT-1231, on pins of nets that the stage had not changed:

#. on the scan enable of ``u_spine/g_pair[3].g_side[0].u_pair/pair_data[360]``
   at 20% of round 0; the wires of 105 nets on and beside that cell were
   taken up;
#. on ``wd_in[18]`` of activation bank 2's SRAM at 50% of round 0. The
   retry's window was then the SRAM's box, which holds no standard cell,
   and it took up no wire; the stage was stopped by hand and changed
   (commit 6a44d64: a macro pin's window is its own shape, and its own
   net is taken up), then run again from its start, which repeated its
   figures above and the first stop; this time 7 nets were taken up;
#. on ``wd_in[2]`` of the same SRAM at 80% of round 0 (6 nets taken up).

The fourth attempt ran to the end: 4,619, 2,820, 2,810, 2,682, 2,673 and
2,662 violations after rounds 0 to 5, and 2,662 after every round from
5 to 40 (17 minutes). The route did not converge. Of the 2,662 markers
(``build/te_top/reports/eco3_drc.rpt``), 1,232 are shorts, 859 end-of-line
keep-outs and 262 metal spacing, 938 of them on M3 and 575 on M2; the nets
named most are ``eco3_leg_231722`` (207), ``g_fetch[4].u_fetch/_0441_``
(111), ``eco3_leg_331723`` (63) and the two leg trunks that those
repeaters split (54 and 50). Repeaters 2 and 3 were placed at x 96.1 and
95.5 um, 31 um left of the middle of their spans (x 127.5 and 125.4 um),
where the stage had asked for them; this was read from the stage's log
and not traced further.

The stage then ended with an error and wrote no database: its script was
edited in the checkout while it ran (commit 291ef05, a route of every net
after a fourth DRT-1231 stop), and the running stage read the edited file
at the line after its route loop. Fill, GDS, the sign-off run and the
top's own checks were not run. At the committed flow a new run of this
stage starts again from the second stage's database.
