Top: built again from placement with repair kept out of the fetch strips
========================================================================

The fifth attempt at the halo markers of design review item P, and the
first fix of item O in the flow: the top is built again from its global
placement with the placement stage of commit bcf3da2
(``flow/te_top/place.tcl``). Every later stage is the flow's own, by
``make`` with the thread counts of the Makefile (placement and clock tree
6, repair, routes and ECO stages 14). The floorplan, global placement,
clock tree scripts and RTL are unchanged.

What changed in the placement stage
-----------------------------------

* Each of the two ``repair_design`` rounds legalises its new cells first
  with every older cell locked and a placement blockage over each fetch
  strip of pairs 0 to 2 (tile edge to coded-buffer edge, the pair's
  height), at a reach of 80 x 80 um, then 200 x 100 um; then the
  blockages go and the whole placement is legalised as before. This is
  trial B of run ``top-strips-1``.
* The port buffers and the new scan-input repeaters are legalised before
  the first repair round (in the trial, the port buffers stood unplaced
  and locked during the blocked legalisation).
* Each of the tiles' 16 ``scan_in`` nets gets a chain of ``BUFx4f``
  repeaters (46 in all) along an L path with segments of at most about
  130 um: up from the port's input buffer to the band between the foot's
  macros and the pairs, along it, and up the middle of the strip that the
  tile's pin faces, with a station in each channel between pairs (design
  review, item O). These are the stations of the fourth ECO stage's
  chains (run ``top-final-11``), placed before repair instead of on a
  routed database.

The first start stopped in the legalisation after the port buffers
(DPL-0036 on 23 ``input`` and ``output`` buffers at the default reach);
their reach is 60 x 60 um, as in the repair rounds, and the second start
ran to its end in 10 minutes.

Placement
---------

Read with OpenROAD's Python interface on the placement database; a
pass-through buffer is one in a strip whose driver and every sink lie
outside that strip (ports not counted as pins).

.. list-table::
   :header-rows: 1

   * - Figure (placement database)
     - Flow before (``top-final-5``'s placement)
     - This run
   * - Pass-through buffers, pair 0 left / right strip
     - 165 / 123 (161 / 118 ``wire`` repeaters)
     - 0 / 0
   * - Pass-through buffers, pair 1 left / right strip
     - 7 / 15
     - 0 / 0
   * - Pass-through port buffers, pair 2 left / right strip (``input`` +
       ``output``)
     - 43 + 3 / 7 + 18
     - 43 + 3 / 7 + 36
   * - Repair round 0 / 1: new cells, reach used
     - 3,627 / 28 (trial B)
     - 3,653 at 200 x 100 um / 2 at 80 x 80 um
   * - Setup (ideal clocks, SS) / hold
     - no violating endpoint / +14.4 ps
     - no violating endpoint / +14.4 ps
   * - Design area
     - 93,630 um2, 42%
     - 93,635 um2, 42%
   * - Half-perimeter wire length change in the last legalisation
     - n/a
     - 1,179,841 to 1,171,904 um (-0.7%)

The port-buffer counts of the flow's placement were read again here: run
``top-strips-1`` gives 8 + 3 / 7 + 12 for them, but its own script on that
database reads 43 + 3 / 7 + 18, so pair 2's left strip was not changed by
the trial and only its right strip gained 18 output buffers, whose ports
stand on the top edge above it.

Slew at the tiles' ``scan_in`` pins, on placement parasitics after the
clock tree stage (scratch script, SS): worst 77.5 ps (``u_tile_6``
``scan_in[1]``), 46.2 to 77.5 ps over the 16 pins, against 1,491.7 ps on
the clock tree database of ``top-final-5`` with the same script.

Clock tree, repair and global route
-----------------------------------

The clock tree stage (15 minutes) gives the same figures as before to the
last digit: the 17 SRAM branches with the same arrivals, 15 buffers at the
``cfg_clk`` root, area 94,116 um2, setup +10.5 ps and hold +5.2 ps on
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-final-5``'s stages
     - This run
   * - Repair stage, after repair: setup / hold (global-route parasitics)
     - +10.5 / -1.7 ps
     - +10.7 / -1.6 ps
   * - Route stage: overflowed gcell edges
     - 721 (M3 299, M5 225, M7 121, M6 65)
     - 810 (M3 304, M5 340, M7 125, M4 20, M6 20, M2 1)
   * - Route stage: setup / hold (global-route parasitics)
     - -6.8 / -9.7 ps
     - +3.3 / +1.5 ps
   * - Route stage: slew violations (global-route parasitics)
     - n/a
     - 56, worst 602.3 ps (a pair register's D pin in pair 0's right
       pair stage)
   * - Route stage: wire length / design area
     - 1,443,159 um / 94,258 um2
     - 1,428,337 um / 94,274 um2
   * - ``core_clk`` register arrivals at SS (min, median, max)
     - n/a
     - 717.9, 771.0, 838.1 ps

Overflow entries of the route stage's congestion report by place (pair 0
spans y 150.5 to 234.5 um; its left strip x 86.6 to 98.7 um, coded buffers
to 165.2 um, right strip to 177.3 um), against trial A of ``top-strips-1``
(766 edges):

.. list-table::
   :header-rows: 1

   * - Place
     - Trial A
     - This run
   * - Pair 0, right strip
     - 234
     - 324
   * - Pair 0, left strip
     - 232
     - 213
   * - Pair 0, over the coded buffers
     - 116
     - 75
   * - Pair 0, over the tiles (right / left)
     - 72 / 9
     - 74 / 11
   * - Pair 2, over the coded buffers
     - 10
     - 10
   * - Hub and foot
     - 0
     - 1

All but 27 entries are vertical. The nets named in the right strip's
entries are, by count, the spine's data nets into pair 0's pair stages
(3,259 mentions), fetch unit and pair-stage nets, repair's nets, and
pair 0's result returns; the new scan-input chains appear 54 times. So the
overflow is the vertical demand through pair 0's rows, as before, and no
longer that of repeaters standing in the strips. The channel reports at
the spine's mouth and in the hub strip show no overflow. Pictures of this
route: ``te_top_route_6.png`` (placement) and
``te_top_route_6_congestion.png``.

The detailed route was started on this route, since the previous routes
with 721 overflowed edges in the same places converged, setup and hold
are positive on global-route parasitics, and the markers that were left
had the strips' repeaters as their cause.

Detailed route
--------------

``make build/te_top/detail.odb`` (``detailed_route -droute_end_iter 16``,
14 threads, 1 h 25 min of routing from 20:42 UTC). Violations after each
round, from the stage's log, against the detail stage of ``top-final-5``
(12 threads):

.. list-table::
   :header-rows: 1

   * - Rounds
     - ``top-final-5``
     - This run
   * - 0, 1, 2
     - 20,321, 5,407, 5,223
     - 19,805, 5,097, 4,708
   * - 3, 4, 5
     - 762, 432, 277
     - 356, 109, 84
   * - last
     - 55
     - 72

Where the 72 markers of ``build/te_top/reports/route_drc.rpt`` lie:

* 51 on tile 6's pin edge in the foot (x 349.4 to 349.6 um, y 7 to 83
  um), metal and end-of-line spacing on M4 to M6 at the VDD stripe ends:
  the class of design review item K, which the first ECO stage's
  stripe-end step mends (it did so on the route of ``top-final-5``, whose
  detail stage left 52 there).
* 21 on one net, ``u_spine/return_res_sum[60]``: shorts on M2 to M6
  against tile 1's obstruction at its left edge (x 177.1 to 180.8 um, y
  173.2 to 203.1 um) and against the VDD and VSS stripes there. The net
  runs 78 um down pair 0's right strip, from an ``INVx1`` of the pair
  stage at (174.9, 225.3) um to its return repeater in the hub at (174.8,
  147.6) um, and the global route, with that strip's vertical layers
  over capacity, laid part of it over the tile, where its report marks
  capacity 0 on that net alone.
* None in pair 0's left strip or its SRAM halo, where every earlier
  route left its last markers (10 in ``top-final-9``): the cure of item P
  holds at the detail stage.

First ECO stage
---------------

``make build/te_top/eco.odb`` (``flow/te_top/eco_extract.tcl`` and
``flow/te_top/eco.tcl``, commit d33fea8, 14 threads), on this run's
detailed route. Its timer, on the extraction of that route (SS and FF
loaded, one SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the stage's repair
     - After it (before its route)
   * - Setup (TNS)
     - -84.4 ps (-593.5)
     - +15.5 ps (0)
   * - Hold (TNS)
     - -24.1 ps (-276.2)
     - +8.0 ps (0)
   * - Slew violations
     - 151
     - 42
   * - ``core_clk`` port registers against the mean of its 11,153
       registers
     - -96.0 to +24.6 ps, 4 beyond 5% of the period
     - -29.2 to +24.6 ps, none beyond (12 delay buffers before 4 clock
       pins)

It pulled back the 16 VDD stripe ends at tile 6's pin edge with their
vias, took up the 168 nets on the tile pins beside them, split one
``cfg_clk`` net (worst sink slew 101.6 ps), and changed 398 cells (none
moved by legalisation). Its detailed route of every net from the guides
(1 h 19 min) gave, by round: 20,537, 5,157, 4,540, 422, 115, 63, 27, 27,
24, 24, 24, 24, 20, 20, 24, 24, 17, 17, 14, 14, 14, 14.

All 14 markers that it leaves (``build/te_top/reports/eco_drc.rpt``) are
shorts of one net, ``u_spine/return_res_sum[60]``, against tile 1's
obstruction on M2 to M6 and against the VDD and VSS stripes there, at x
177.2 to 180.8 um, y 173.1 to 200.6 um: the net whose guide the global
route laid over the tile's edge (above). The stripe ends at tile 6 and
pair 0's left strip and halo hold none. This net's guide is kept by the
ECO stage's incremental global route, since the net itself was not
changed, so a route from the same guides lays it there again; it needs
its own guide, clear of the tile, before the next route.

The ECO stages' own timer on this route, extracted again (``make
top-eco-check ECO_STAGE=eco``, 6 threads): setup +7.4 ps, hold -18.6 ps
(TNS -90.7 ps), 52 slew and no capacitance violations, the worst 680.6 ps
at ``u_spine/g_pair[0].g_side[1].u_pair/pair_data[343]`` (D), most of them
pair 0's pair-stage data pins and leg repeaters on routed leg nets. These
are the classes that the second and third ECO stages mend (drive and hold
on the extraction, repeaters on routed lengths), as they did after the
first ECO stage of ``top-final-7``.

The net's guide, read on the first ECO stage's database with OpenROAD's
Python interface: M6 from x 174.4 to 181.3 um at y 199 um, then M5 down at
x 180.7 to 181.3 um from y 199.5 to 174.4 um, then M4 back, that is 3.5 um
inside tile 1, which blocks M1 to M6. Searching every net's guides on M1
to M6 for one more than a gcell inside a tile that the net has no pin on
finds two nets: this one and ``g_fetch[1].u_fetch/_0051_``, which the
router happened to route clean. ``flow/te_top/eco_tile_guides.tcl`` (in
the second and third ECO stages after their incremental global route)
redraws such guides over the box of the net's pins grown by one gcell,
M1 to M7, and stops the stage if that box lies over a tile too. Run by
hand on the first ECO stage's database it redrew both nets (x 173.85 to
175.56 um, y 146.49 to 226.29 um for ``return_res_sum[60]``, inside the
strip), and run again right after it found none. No route has used
those guides yet.

Second ECO stage
----------------

``make build/te_top/eco2.odb`` (``flow/te_top/eco2_extract.tcl`` and
``flow/te_top/eco2.tcl``, commit 90deca7, 14 threads), on the first ECO
stage's route. Its timer, on that route's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the stage's changes
     - After drive, repair and hold (before its route)
   * - Setup (TNS)
     - +7.4 ps (0)
     - +15.6 ps (0)
   * - Hold (TNS)
     - -18.6 ps (-90.7)
     - +8.0 ps (0)
   * - Slew violations
     - 52
     - 19, worst 626.7 ps at ``pair_data[343]`` (D) of pair 0's right
       pair stage
   * - Port registers against their clock's mean
     - ``core_clk`` -29.9 to +24.4 ps, ``cfg_clk`` -20.5 to +56.5 ps, none
       beyond 5% of the period
     - the same

It gave 164 drivers of nets over 288 ps twice their drive, changed 218
cells in all (legalisation moved them at most 10.9 um), and its guide
check redrew the two nets that the first ECO stage's global route had laid
over tile 1 (``u_spine/return_res_sum[60]`` and
``g_fetch[1].u_fetch/_0051_``). Its detailed route of every net from the
guides (1 h 21 min) gave, by round: 21,407, 5,377, 4,942, 590, 95, 30, 25,
25, 0. **No violation is left** (``build/te_top/reports/eco2_drc.rpt`` is
empty): the first route of the top with none, and the first with none in
pair 0's left strip and halo.

Third ECO stage
---------------

``make build/te_top/eco3.odb`` (``flow/te_top/eco3_extract.tcl`` and
``flow/te_top/eco3.tcl``, 14 threads), on the second ECO stage's route.
Its first start (the stage of commit 90deca7) read in its timer, on that
route's extraction, setup +10.2 ps, 18 slew violations on 9 nets, and
**hold -6.9 ps (TNS -19.2 ps)**: the second stage's hold repair had
predicted +8.0 ps on the first stage's extraction, and its route of every
net moved the wires under it. That stage has no hold step, so the start
was stopped before its route, and the stage now repairs hold with the
kit's delay cells (8 ps kept, setup slack not given up) after its
repeaters, legalises those cells with the repeaters and takes up their
nets and those of their neighbours with the rest. The second start:

.. list-table::
   :header-rows: 1

   * - Figure (the stage's timer)
     - Before
     - After repeaters
     - After hold repair (before its route)
   * - Setup (TNS)
     - +10.2 ps (0)
     - +10.2 ps (0)
     - +10.2 ps (0)
   * - Hold (TNS)
     - -6.9 ps (-19.2)
     - -6.9 ps (-19.2)
     - +8.0 ps (0)
   * - Slew violations
     - 18 (9 nets over 310 ps)
     - 2
     - 2

Nine ``BUFx4f`` repeaters: six on leg nets of 98 to 102 um driven by an
``INVx1`` in the leg (worst 542.6 ps), three on nets of 88 to 135 um from
a repair buffer. The hold repair found 18 endpoints and inserted 15
delay buffers: five in the leg below pair 0, three in the right strips
of pairs 0 and 2, two in pair 1's left strip, one in the ``cfg_clk``
link, two in the hub and two in the foot.
The wires of 255 nets were taken up (288 named, none from router markers,
since the second stage left none), and the guide check found no guide over
a tile. Its detailed route (50 min) gave, by round: 1,524, 117, 58, 7, 4,
4, 0. **No violation is left** (``build/te_top/reports/eco3_drc.rpt`` is
empty).

The ECO stages' own timer on this route, extracted again
(``flow/te_top/eco_check_extract.tcl`` and ``eco_check.tcl``, the
commands of ``make top-eco-check ECO_STAGE=eco3`` run directly, 6
threads): setup +10.2 ps, hold +7.4 ps, no slew and no capacitance
violation. On the same extraction the tiles' 16 ``scan_in`` pins see
41.3 to 120.0 ps at SS (scratch script; design review item O).

Fill, stream and sign-off
-------------------------

``make top-final`` (``TOP_ECO=3``, 11 minutes) filled and streamed the
third ECO stage's database. A first sign-off run was stopped after its
LVS check, which passed on the layout and failed only with ``nothing
fails under the pending row te_top:lvs: remove the row``: both pending
rows (routing, LVS) were taken out, since the router's report is empty
too, and the run was started again, ``signoff run signoff/te_top.toml -j
12 --record`` with signoff 1.6d (1 hour 36 minutes), beside the project's own
checks, the hand-off views and power.

``SIGNOFF PASS te_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``. The run wrote its 20 figures to
``runs/signoff.csv``; ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-final-10``
     - This run
   * - Setup, func, SS
     - +12.0 ps
     - +10.2 ps (``u_cfg/response_data[66]``); +143.2 ps at TT, +211.8
       ps at FF
   * - Hold, func and shift
     - +15.0 ps at SS, +11.7 at TT, +4.7 at FF
     - +14.4 ps at SS, +12.2 at TT, +7.4 at FF
   * - Slew over 320 ps
     - none: worst 308.0 ps at SS, 279.5 at TT, 268.5 at FF
     - none: worst 306.1 ps at SS, 293.3 at TT, 294.6 at FF
   * - Capacitance
     - none over, worst 8.95 fF against 23.04
     - none over, worst 12.02 fF against 23.04
   * - ``core_clk`` port skew (limit 44.6 ps)
     - 31.2 ps at SS, 23.0 at TT, 17.2 at FF
     - 27.0 ps at SS, 19.6 at TT, 14.3 at FF
   * - ``cfg_clk`` port skew (limit 89.3 ps)
     - 54.5 ps at SS
     - 54.9 ps at SS, 46.4 at TT, 42.7 at FF
   * - Clock-pin slew at TT (limit 60 ps)
     - 57.0 ps
     - 56.5 ps
   * - IR drop (limit 2.5% at the top)
     - 2.211% VDD, 2.153% VSS
     - 1.916% VDD (at bank 2), 2.149% VSS (at bank 0)
   * - DRC
     - 0 judged markers on 456 of 2,279 windows; 226,636 markers in 17
       rules that stock blocks break too, not judged
     - 0 judged markers on 456 of 2,279 windows; 229,484 markers in 18
       rules that stock blocks break too, not judged
   * - Router's rule violations
     - 10, all in pair 0's left fetch strip and its halo
     - none (the command's routing check passes)
   * - LVS
     - 4 shorts
     - passes (metal and vias traced to the cells' pins; the kit has no
       device deck)
   * - Standard-cell area
     - 7,816.7 um2
     - 7,824.5 um2
   * - Wire length
     - 1,328,470 um
     - 1,314,627 um
   * - Power at TT, the command's total
     - 197.7 mW
     - 197.7 mW

Project's own checks on the final database
------------------------------------------

* ``make scan-shift-top layout-figures-top``: ``CHECK scan_shift te_top
  PASS`` (20 chains of 328 to 3,718 flops, 42,529 in all, 3,974 shift
  cycles) and ``CHECK layout_figures te_top PASS`` (SLVT 14.2%, 6,466 of
  45,382 cells; widest channel between stacked tiles 12.00 um; pins on
  their edges).
* ``make flat-timing`` (every tile copy's netlist and SPEF from the
  tile's sign-off run with the top's from this run): ``CHECK flat_timing
  SS PASS`` (setup +10.2 ps, hold +15.4 ps) and ``CHECK flat_timing FF
  PASS`` (setup +205.9 ps, hold +3.9 ps).
* ``make handoff`` (``READBACK te_top PASS``) and ``make power`` were
  built again on this database, and ``make integration-doc
  TOP_RUN=top-final-12`` measured the integration notes' tables on it.

One slip of this session's bookkeeping is recorded here: a ``make
top-eco-check`` started beside ``make top-final`` raced it on the first
ECO stage's content stamp, which both rewrite, and deleted it, so that
``make top-final`` began the first ECO stage again. It was stopped
within a minute, before it wrote anything, and the stamp was written
again from the same inputs (their digests unchanged), with its old date. The ECO check was
then run by its two commands directly. Two ``make`` runs over the top's
stages must not run side by side.
