Top: pin-level strip placement, repair before the final global route
=====================================================================

The top ran from its floorplan to a repaired global route with the flow of
2a54a9e, at the thread counts of the Makefile (6, and 12 for
the route stages). Its clock tree was built on the tile's new timing views
(41dbd94, record ``tile-final-5``), whose clock insertion is about 50 ps longer. As
before, every slack rests on the SRAMs' typical-only views with their 10%
derate. No detailed route was started on the repaired global route, for
the reason given below. A scratch detailed route of the first global route
converged to 57 violations.

Strip congestion
----------------

In ``top-final-3`` four fifths of the router's violations lay at the top of
pair 2's left fetch strip. The nets named there most often were the pair
stage's data to the tile (``spine_data``), the leg trunks and the pair
stages' own nets. ``hold_in_box`` had spread the strip's cells evenly over
the strip by rank, so a pair-stage register stood up to 40 um above or
below the tile pin it drives:

.. list-table::
   :header-rows: 1

   * - Register above its tile pin (tile 4)
     - -40 to -10 um
     - -10 to 10 um
     - 10 to 30 um
     - 30 to 50 um
   * - ``top-final-3``
     - 4
     - 120
     - 248
     - 148

Each pair-stage output net ends at a tile pin and, for bits 0 to 255, at a
``wd_in`` pin of the coded buffer, 39.7 to 76.5 um up that buffer's pin
edge. A cell of the strip that meets such pins on a net of at most six pins
is now placed level with their mean, at the side of the strip that faces
them, and the others are spread by rank as before: 1,038 of each strip's
1,939 cells. Legalising them moved cells by 0.6 um on average and 10 um at
most. The AXI4-Lite pins now stand over pair 2's coded buffers only, and
no longer over its fetch strips.

Gcell edges over capacity after the first global route, by 25 um square
(lower left corner, um), H and V for the direction:

.. list-table::
   :header-rows: 1

   * - Place
     - ``top-final-2``
     - ``top-final-4``, first route
   * - Top of pair 2's left strip, (75, 400) and (100, 400)
     - 1,494
     - 4
   * - Pair 0's strips, (75, 175) and (150, 175), V
     - 630
     - 546
   * - All
     - 3,095
     - 681

What is left lies in pair 0's two strips, 30 to 44 um above their foot
(y 180 to 194 um), on M3, M5 and M7, at one or two tracks over capacity
per edge. There the pair stage's nets rise from the hub strip, where the
leg's repeaters for pair 0 stand, and cross the band in which its nets to
the tile and to the coded buffer overlap most. Returns of pairs 1 and 2,
which also came down these strips, now leave their strip in the channel
under their pair and come down over the coded buffers: the overflow was
716 edges afterwards, so the pair stage's own wires cause it.

Repair before the final global route
------------------------------------

The repair stage (``flow/te_top/repair.tcl``) routes once, writes that
route's parasitics to SPEF and reads them back, and repairs on them, so
that a move does not route its nets again. Repair with the router's own
parasitics had made no step in 15 minutes. The first attempt stopped on
the SPEF's name, since one file is written for each corner. The repaired
database was then made from that attempt's route by a copy of the stage
without its global route, and the stage's stamp was refreshed, since the
route is the same. On the first route's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS at SS
     - -329.9 ps
     - +13.6 ps
   * - Worst hold
     - -110.2 ps (1,461 endpoints)
     - +5.0 ps
   * - Slew violations
     - 502
     - a few, worst 400 ps on ``pair_data[309]`` of pair 0
   * - Cells added
     -
     - 564 buffers, 229 resized, 2,586 hold buffers

Legalisation moved cells 0.7 um on average and 39.3 um at most. The route
afresh then failed:

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Route after repair
   * - Full gcell edges
     - 723
     - 11,567 (17 H, 19 V at most)
   * - Setup WNS, TNS at SS
     - -329.9 ps
     - -576.3 ps, -22,229 ps
   * - Worst hold
     - -110.2 ps
     - -79.5 ps
   * - ``core_clk`` register arrivals at SS (min, median, max)
     -
     - 779, 850, 953 ps

The overflow grew in pair 0's strips and the hub strip under them (2,341,
2,035, 1,368 and 1,344 in the four worst squares). The hold buffers went
where the overflow already was: pair 0's left strip and the hub strip
under it held 213 hold cells after the clock tree stage (which itself adds
2,915 on placement parasitics) and 1,004 after this repair. Of the 2,586,
722 sit in front of tile inputs, where the tile's new views clock the
tile's registers later. Elsewhere the count of hold cells grew most in
front of the fetch units of tiles 1 (243) and 0 (115) and the pair stage
of tile 2 (98). Hold is the clock tree's skew, not
a delay that buffers should make up (design review item F): no detailed
route was started on this route, and the tree has to be designed before the
repair stage can close hold.

Detailed route of the first global route
----------------------------------------

To see whether the router converges once the strips are placed at pin
level, a scratch copy of the route stage read the clock tree database
without the repair stage, so its global route is the first one above (723
gcell edges over capacity; setup -334.8 ps, hold -109.1 ps, register clocks
789 to 920 ps at SS), and a scratch copy of ``flow/te_top/detail.tcl`` (16
rounds, 12 threads) routed it. It is not the flow's database, which routes
after the repair stage, and it was not filled, streamed or signed off.

.. list-table::
   :header-rows: 1

   * - Round
     - ``top-final-3``
     - Scratch route
   * - 0
     - 28,429
     - 20,422
   * - 1
     - 10,971
     - 5,338
   * - 2
     - 9,816
     - 4,937
   * - 3
     - 4,174
     - 563
   * - 4
     - 3,490
     - 258
   * - 8
     - 2,441
     - 127
   * - 16
     - not run
     - 57
   * - Time
     - 2 h 9 min for rounds 0 to 8
     - 1 h 55 min for rounds 0 to 16

The router converged. Of the 57 markers left, 52 lie along tile 6's pin
edge (x 325 to 350 um, y 0 to 100 um), between ``spine_data`` nets, the
tile's pins and the VDD grid, mostly on M4 to M6, and five in pair 0's left
strip. Nothing is left at the top of pair 2.

Clock tree
----------

The ``core_clk`` tree gives the tiles' clock pins 441 ps at SS and the
register tree's level-2 nets 321 ps at FF, about 35 ps more than on the old
tile views. The hub's SRAMs hang on those level-2 nets, the only ones that
switch early enough, up to 315 um from their tap. One buffer half way left
such a branch to the router, so a branch now gets a buffer every 80 um (2
to 4 each). ``clock_tree_synthesis -balance_levels``, tried in a scratch
copy, is obsolete in this OpenROAD (CTS-0132) and built the same tree.

Clock arrivals at SS after the tree stage, on its own wire estimate (M5
for clock nets), by group of sinks (a scratch report on ``cts.odb``), ps:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Min
     - Median
     - Max
   * - Pair stages, tiles 0 and 1
     - 778, 769
     - 783, 829
     - 812, 833
   * - Pair stages, tiles 6 and 7
     - 763, 799
     - 766, 802
     - 814, 876
   * - Fetch units (eight)
     - 628 to 792
     - 772 to 865
     - 781 to 876
   * - Hub: spine root, ingress, drain, sequencer
     - 758 to 815
     - 804 to 826
     - 830 to 834
   * - Tile clock pins
     - 496
     - 535
     - 561

The two sides of a pair differ by up to 46 ps at their median, the tiles'
clock pins by 65 ps among themselves, and each fetch unit spreads over up
to 154 ps. These are the differences that hold repair fills with delay.

ECO stage on a routed database
------------------------------

The ECO stage ran once on a copy of ``top-final-3``'s routed database (2,441
router violations), its detailed route limited to three rounds:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Extracted timing before repair
     - setup -105.8 ps, hold -113.4 ps, 994 slew violations, the same as
       the sign-off run's
   * - Repair
     - 514 buffers, 249 resized, 1,621 hold buffers: setup -121.4 ps, hold
       +4.0 ps, 152 slew violations
   * - Legalisation with every other cell locked, 60 x 20 um reach
     - 83 new cells found no site (DPL-0036)
   * - Legalisation of every cell
     - 3,347 old cells moved, 6,670 nets to reroute (10,347 and 17,123
       when every cell was free from the start)
   * - Incremental global route
     - not finished after 101 minutes, then stopped

The stage now tries a reach of 400 x 80 um with the other cells locked
before it frees them (not run yet). Until an incremental route of that size
finishes, ``TOP_ECO`` stays 0.

Still open
----------

Every sign-off miss of ``top-final-3`` stays open, since the top has no new
final layout: routing, DRC, LVS, slack, electrical limits, clocks. Its
static drop (2.22% on VDD, 2.15% on VSS) is within the new 2.5% limit.

Pictures
--------

.. image:: te_top_place_4.png
   :width: 400
   :alt: te_top placed after the repair stage

.. image:: te_top_route_4_congestion.png
   :width: 400
   :alt: congestion of the route after the repair stage

The placement after the repair stage, with the hub units, the spine and
the fetch units highlighted, and the congestion map of the route after it,
both from ``make top-congestion``.
