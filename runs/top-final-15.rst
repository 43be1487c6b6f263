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

First ECO stage
---------------

``make top-eco top-eco2 top-eco3`` (14 threads) from 06:47 UTC, on this
run's detailed route. The first stage's timer, on the extraction of that
route (SS and FF loaded, one SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the stage's repair
     - After it (before its route)
   * - Setup (TNS)
     - -83.1 ps (-321.9)
     - +23.0 ps (0)
   * - Hold (TNS)
     - -33.5 ps (-1,012.6)
     - +8.0 ps (0)
   * - Slew violations
     - 203
     - 66
   * - ``core_clk`` port registers against the mean of its 11,153
       registers
     - -64.6 to +14.3 ps, 4 beyond 5% of the period
     - -30.0 to +14.3 ps, none beyond (11 delay buffers before 4 clock
       pins)

It pulled back the 16 VDD stripe ends at tile 6's pin edge with their
vias, took up the 179 nets on the tile pins beside them, split two clock
nets (worst sink slew 99.6 and 193.1 ps), and its repair put 142 buffers
on 124 nets over the slew limit, resized 7 cells for setup and inserted
387 hold buffers: 572 new or resized cells, none moved by legalisation,
725 nets taken up before its incremental global route. Its detailed route
of every net from the guides (1 h 36 min) gave, by round: 18,515, 4,321,
4,171, 471, 160, 113, 84, 82, 82, 42, 36 (rounds 10 to 14), 54, 41, 41,
41, 37 (rounds 19 to 22).

The 37 markers that it leaves (``build/te_top/reports/eco_drc.rpt``) are
of the guide class: 22 of ``g_fetch[1].u_fetch/_0092_`` against tile 1 (as
after the detailed route) and 15 of ``g_fetch[0].u_fetch/_0079_`` against
tile 0 at x 86.6 um, with the stripes beside them; one more is on
``spine_data[792]``.

Nets sent round a tile
----------------------

The second stage's timer, on the first stage's extracted route, read
setup -177.0 ps (TNS -2,003.2) and 159 slew violations, the worst 1,361 ps
at a pair 0 register's D pin, where the first stage had predicted +23.0 ps
and 66. The nets with the largest capacitance on that extraction (60 to
90 fF, against 12 to 17 fF for their like in the other fetch units) were
nets of the first stage's new slew buffers in pair 0's channel between
tiles 0 and 1, and one net that it did not change,
``spine_data[201]``, went from 11.8 to 69.3 fF. A scratch script read
every net's guides against the box of its pins:

.. list-table::
   :header-rows: 1

   * - Database
     - Nets whose guides reach more than 60 um beyond their pins
     - Farthest
   * - Route stage (its global route)
     - 0
     - 41 um (leg trunks)
   * - First ECO stage (its incremental global route)
     - 51
     - 96 um
   * - Second ECO stage, placed (its incremental global route)
     - 16
     - 96 um

Their guides run from pair 0's channel out to x 263 um (tile 1's right
edge) or to the die's left edge, round tile 1 or tile 0: an incremental
global route sees the capacity that the kept routes use, and the channel
had none left. The third stage now takes such nets out of its repeater
list, takes up their wires, and after its global route draws every net's
guides that reach more than 60 um beyond its pins again over the box of
its pins grown by one gcell, M1 to M7, as for a guide over a tile (commit
3a94e9d). Tried on the second stage's placed database, it redrew all 16
and left none. The first and second stages are unchanged.

Second ECO stage
----------------

.. list-table::
   :header-rows: 1

   * - Figure (the stage's timer, on the first stage's extracted route)
     - Before
     - After drive, repair and hold (before its route)
   * - Setup (TNS)
     - -177.0 ps (-2,003.2)
     - -68.2 ps (-238.6)
   * - Hold (TNS)
     - -8.4 ps (-20.9)
     - +8.0 ps (0)
   * - Slew violations
     - 159
     - 80
   * - Port registers against their clock's mean
     - ``core_clk`` -31.6 to +14.2 ps, ``cfg_clk`` -38.9 to +39.9 ps
     - none beyond 5% of the period

It gave 232 drivers twice their drive, put 16 slew buffers on 60 nets,
resized 117 cells for setup and inserted 60 hold buffers (334 new,
resized or moved cells), and its guide check redrew the three nets that
the first stage's global route had laid over tiles 0 and 1
(``g_fetch[0].u_fetch/_0079_``, ``g_fetch[1].u_fetch/_0047_``,
``g_fetch[1].u_fetch/_0092_``). Its detailed route of every net from the
guides (1 h 30 min) gave, by round: 20,191, 5,482, 4,801, 880, 511, 262,
192, 156, 105, 76, 26, 14, 7, 7, then 2 (one round 3) to round 39. The 2
markers left are M4 spacing of ``g_fetch[0].u_fetch/u_buffer/net31085``
against tile 0's edge at x 86.6 um.

Third ECO stage
---------------

``make build/te_top/eco3.odb`` (commit 3a94e9d, 14 threads), on the
second stage's route. Its timer, on that route's extraction:

.. list-table::
   :header-rows: 1

   * - Figure (the stage's timer)
     - Before
     - After repeaters
     - After hold repair (before its route)
   * - Setup (TNS)
     - +27.2 ps (0)
     - +27.2 ps (0)
     - +27.2 ps (0)
   * - Hold (TNS)
     - +6.8 ps (0)
     - +6.8 ps (0)
     - +8.1 ps (0)
   * - Slew violations
     - 57
     - 18
     - 18

The second stage's route of every net brought setup from its predicted
-68.2 ps to +27.2 ps. Most of the 57 slews are on the 16 nets sent round a
tile (up to 949.6 ps), whose extraction still has the detour; the rest
are leg trunks of 104 to 192 um and two scan-enable nets. The stage put 7
``BUFx4f`` repeaters on the latter (none on the 16), 17 hold cells,
redrew the guides of all 16 nets over their own pins, and found no guide
over a tile. 235 nets were taken up, 266 had no wire before the detailed
route. Its detailed route (1 h 4 min, ended 11:28 UTC) gave, by round:
3,115, 404, 257, 135, 99, 1, 0. **No violation is left**
(``build/te_top/reports/eco3_drc.rpt`` is empty).

Not run
-------

The ECO stages' own timer on the third stage's route (``make
top-eco-check ECO_STAGE=eco3``), so the slews of the 16 rerouted nets
have no figure yet; fill and GDS (``make top-final``), the sign-off run,
the top's own checks (scan shift, flat timing, layout figures) and its
views.
