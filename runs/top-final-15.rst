Top: hub cells spread over a band of the hub (placement stage of 95fb3a3)
==========================================================================

The top is built again from its global placement (the database of run
``top-final-14``, whose inputs are unchanged) with the placement stage of
commit 95fb3a3: the hub cells that the placer draws up the vertical leg
are spread by rank over a band of the hub 30 um deep below its upper edge
and over their own span in x, in place of one row at that edge, and the
top's glue logic whose nets meet only hub units is moved with them.
Every later stage is the flow's own. The placement, clock tree, repair and
route stages ran in a scratch checkout of the same tree, by the stages'
scripts at the Makefile's thread counts (6 for placement and clock tree,
14 for repair and route) on two cores, while run ``top-final-14``'s
detailed route used the other thirteen; their databases were then put in
the build folder with the stamps that ``make`` writes for them, and the
detailed route ran by ``make top-detail``.

Placement to route
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-final-14``
     - This run
   * - Placement: hub cells moved down from the vertical leg
     - 2,679, onto one row
     - 2,680 (the OR of ``start_request`` and ``running`` among them),
       over x 90.1 to 189.5 um and y 100.5 to 130.5 um
   * - Placement: fullest 10 um bin of the hub, x 90 to 190 um
     - 0.63 (x 160 um, y 120 um)
     - 0.32
   * - Placement: design area, hold (ideal clocks)
     - 93,620 um2, +24.6 ps
     - 93,631 um2, +26.2 ps
   * - Clock tree stage: design area, setup, hold
     - 94,090 um2, +10.4 ps, +5.7 ps
     - 94,114 um2, +10.4 ps, +5.5 ps
   * - Repair stage: first global route, setup / hold
     - -20.8 / -25.8 ps
     - -29.5 / -26.4 ps
   * - Repair stage: after repair, setup / hold
     - +18.2 / -5.1 ps
     - +10.2 / 0.0 ps (653 buffers in 401 nets, 149 cells resized, 3
       hold buffers; RSZ-0064 left hold within the 5 ps margin)
   * - Route stage: overflow (report entries, pair 0's right strip, left
       strip, coded buffers, tiles)
     - 1,032 (850: 400, 262, 86, 92)
     - 988 (830: 346, 282, 101, 94)
   * - Route stage: setup (TNS) / hold, global-route parasitics
     - -82.3 (-86.4) / -2.8 ps
     - -8.0 (-8.0) / -32.1 ps
   * - Route stage: ``core_clk`` register arrivals at SS (min, median,
       max)
     - 697.4, 737.7, 804.1 ps
     - 712.9, 747.8, 798.6 ps
   * - Route stage: design area
     - 94,272 um2
     - 94,256 um2

Figures from the stages' logs and reports (``route_path_list.rpt``,
``congestion.rpt``; bins from the placement databases by a scratch
script). The one setup miss at the route stage is a pair stage's write
strobe into a coded buffer's address
(``u_spine/g_pair[1].g_side[1].u_pair/pair_write`` to
``g_fetch[3].u_fetch/u_buffer/u_macro/addr_in[3]``, 9 cells); the next
worst endpoint has +3.6 ps. The ingress-to-sequencer paths that missed by
82.3 ps in ``top-final-14`` have +3.6 to +14.8 ps. Hold at the route stage
is worse. Its endpoints were not read: a scratch timing session on
global-route parasitics gave hold figures that did not match the route
stage's own for either run (-65 ps against -2.8 ps on ``top-final-14``'s
database), so it was not used. The ECO stages repair hold on the extracted
route, as in ``top-final-12``.

Detailed route
--------------

``make top-detail`` (``detailed_route -droute_end_iter 16``, 14 threads,
the marker report written after every round), from 04:20 UTC: 1 h 28 min
of routing after pin access, 1 h 34 min for the stage. The router ended
after round 14, its count unchanged over the last five rounds. Violations
after each round, from the stage's log:

.. list-table::
   :header-rows: 1

   * - Rounds
     - ``top-final-12``
     - ``top-final-14``
     - This run
   * - 0, 1, 2
     - 19,805, 5,097, 4,708
     - 22,173, 7,714, 7,063
     - 18,188, 4,066, 4,229
   * - 3, 4, 5
     - 356, 109, 84
     - 2,721, 1,962, 1,469
     - 579, 134, 116
   * - 6 to 10
     - (72 after the last round)
     - 1,377, 1,301, 1,102, 952, 465
     - 106, 106, 106, 106, 83
   * - last
     - 72
     - 121 (round 16)
     - 83 (rounds 10 to 14)

The hub kept 427 markers after round 1, 220 after round 2 and 11 after
round 3 (``top-final-14``: 3,887, 3,312 and 2,148), and none at the end.
The 83 that are left are of two classes that the ECO stages mend:

* 61 at tile 6's pin edge (x 349 um, y 7 to 83 um), spacing rules on M4 to
  M6 between the spine's data nets into tile 6 and the VDD straps there,
  the class of ``flow/te_top/eco_stripe_ends.tcl`` in the first ECO stage
  (``top-final-14`` left 61 there too);
* 22 at tile 1's left edge (x 177 to 181 um, y 174 to 198 um): 16 shorts of
  one net, ``g_fetch[1].u_fetch/_0092_``, against tile 1's obstruction,
  and 6 of the same net against its neighbours, a guide laid over the
  tile, which the second and third ECO stages redraw
  (``flow/te_top/eco_tile_guides.tcl``).

The ECO stages' own timer on this route, extracted (``make top-eco-check
ECO_STAGE=detail``, 6 threads), against the first ECO stage's timer on
``top-final-12``'s detailed route before its repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-final-12``
     - This run
   * - Setup (TNS)
     - -84.4 ps (-593.5)
     - -83.1 ps (-321.9)
   * - Hold (TNS)
     - -24.1 ps (-276.2)
     - -33.5 ps (-1,012.6)
   * - Slew violations
     - 151
     - 203 (worst 619.0 ps, a pair 0 register's D pin)
   * - Capacitance violations
     - n/a
     - 0

The worst setup endpoints are coded-buffer addresses driven by the pair
stages' write strobes (``g_fetch[3]`` and ``g_fetch[2]``, -83.1, -56.4 and
-31.9 ps); the worst hold endpoints are configuration registers
(``u_cfg/aborted``, ``u_cfg/start_request``, -33.5 and -33.0 ps) and scan
inputs in the hub. These are the classes that the first ECO stage's
repair mended in ``top-final-12`` (to +15.5 ps and +8.0 ps before its
route).

Power and drop on the detailed route
------------------------------------

As for ``top-final-14``: ``signoff run --only power,ir -j 6`` on a copy
of this run's detailed-route database with ``global_connect`` applied, on a
scratch configuration equal to ``signoff/te_top.toml`` but for its
database path (not committed). Both checks passed (SIGNOFF PARTIAL):
261.2 mW over the steady window (2,112.7 to 3,511.4 ns; 238.4 mW in the
tiles at 14.82 mW each and the SRAMs), drop 1.11% on VDD (7.77 mV, at a
clock buffer in pair 3's right strip) and 1.52% on VSS (10.6 mV, at
activation bank 0), against 2.5%. With the tile's 0.24% and 0.21% the
sums are 1.35% and 1.73%, under 3%. The sign-off run on the final
database gives the figures that count.

Picture of the detailed route: ``te_top_final_15_detail.png`` (signal
wires and cells, supply straps left out; ``flow/scripts/picture.tcl`` on
``build/te_top/detail.odb``).

Not run
-------

The three ECO stages, fill, GDS, the sign-off run, the top's own checks
(scan shift, flat timing, layout figures) and its views.
