Runs
====

Each row is a run that decided something. Slack is at SS with 5% OCV and the
specification's uncertainty, with ideal clocks before the clock tree; hold
after the clock tree is at FF. Area is
standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``tile-synth-lanes``
     - 1c0a330
     - synthesis, 8 and 16 lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,640 (8), 3,600 (16)
     - `MAC lanes`_
   * - ``tile-place-1``
     - 1c0a330
     - global placement
     - +86.8
     - 0
     - -8.0
     - n/a
     - not run
     - 3,888 (56% of the core)
     - `Tile trial placement`_
   * - ``tile-route-1``
     - uncommitted tile RTL of the same function
     - global route
     - +90.5
     - 0
     - -8.0
     - 0 on M1 to M6
     - not run
     - 3,890
     - `Tile trial placement`_
   * - ``tile-place-0``
     - eafad83, tile RTL before its commit
     - global placement
     - -747.4
     - -865,526
     - -8.0
     - not run
     - not run
     - 4,047
     - `tile-scan-enable.rst <tile-scan-enable.rst>`_
   * - ``tile-route-0``
     - eafad83, tile RTL before its commit
     - global route
     - -54.7 (-22.9 placed)
     - -869.1
     - -8.0
     - 0 on M1 to M6
     - not run
     - 3,994
     - `tile-scan-enable.rst <tile-scan-enable.rst>`_
   * - ``tile-place-2``
     - e6a223f, tile RTL of 1c0a330
     - global placement, with port buffers
     - +86.8
     - 0
     - +7.7
     - not run
     - not run
     - 3,946 (57% of the core)
     - `Tile trial placement`_
   * - ``tile-route-2``
     - e6a223f, tile RTL of 1c0a330
     - global route
     - +56.1
     - 0
     - not read
     - 0 on M1 to M6, none over the gather
     - not run
     - 3,946
     - `Tile trial placement`_
   * - ``tile-final-1``
     - b39a42e
     - GDS, complete sign-off run
     - +37.4
     - 0
     - +3.7
     - 0 on M2 to M6, none over the gather
     - 0 router markers, 0 judged DRC
     - 4,206 (30,582 cells)
     - `tile-final-1.rst <tile-final-1.rst>`_
   * - ``tile-final-2``
     - 8aef4cd
     - GDS, complete sign-off run, recorded
     - +32.9
     - 0
     - +3.9
     - 0 on M2 to M6, none over the gather
     - 0 router markers, 0 judged DRC
     - 4,205 (30,582 cells)
     - `tile-final-1.rst <tile-final-1.rst>`_
   * - ``tile-final-4``
     - 33283f4
     - GDS after the slew ECO, complete sign-off run, SIGNOFF PASS
     - +32.9
     - 0
     - +3.9
     - 0 on M2 to M6, none over the gather
     - 0 router markers, 0 judged DRC
     - 4,205 (30,582 cells)
     - `tile-final-1.rst <tile-final-1.rst>`_
   * - ``top-floorplan-1``
     - 1a1f53b before its commit
     - floorplan, stopped by ``check_macros``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `checks.rst <checks.rst>`_
   * - ``top-place-1``
     - 1a1f53b before its commit
     - global placement, trial route of 3 rounds
     - -161.0
     - -572.7
     - not read
     - 56,287, over tile 6
     - not run
     - 91,834 with macros
     - `top-trial-placement.rst <top-trial-placement.rst>`_
   * - ``top-place-2``
     - e6a223f
     - global placement
     - -30.8
     - -51.6
     - +7.4
     - 162,963 after 3 rounds, none at the mouth or hub strip
     - not run
     - 7,144 (39,800 cells)
     - `top-trial-placement.rst <top-trial-placement.rst>`_
   * - ``top-place-3``
     - abfec26
     - global placement
     - -30.8
     - -51.6
     - +21.6
     - n/a
     - not run
     - 7,143 (40,006 cells)
     - `top-route-1.rst <top-route-1.rst>`_
   * - ``top-route-1``
     - abfec26
     - global route, 30 rounds
     - -899.8 (-30.8 placed)
     - -7,928.2
     - not read
     - 3 on M6 in pair 2, none at the mouth, hub strip or result stream
     - not run
     - 7,143 (40,006 cells)
     - `top-route-1.rst <top-route-1.rst>`_
   * - ``top-cts-0``
     - abfec26, trial clock tree script not landed
     - clock tree, stopped in hold repair
     - -203.8 (shift-only)
     - n/a
     - -291.1 before repair
     - n/a
     - not run
     - n/a
     - `top-cts-0.rst <top-cts-0.rst>`_
   * - ``top-final-1``
     - acccb66 to 31d5245
     - clock trees and global route; detailed route not finished
     - +19.4 after the tree, -76.2 at global route
     - 0 after the tree, -5,934 at global route
     - +3.4 after the tree, -184.2 at global route
     - 3,002 (none at the mouth, in the hub strip or on the result nets)
     - not run
     - 52,372 placed cells, 94,761 with the macros
     - `top-final-1.rst <top-final-1.rst>`_
   * - ``top-final-2``
     - d195457
     - global route with clock nets on M4 to M7; detailed route not finished
       (2,059 violations after 12 rounds); ECO steps tried on the global route
     - -29.2 at global route
     - -1,418 at global route
     - -128.4 at global route
     - 3,100
     - 2,059 router violations, round 11
     - 52,372 placed cells, 94,761 with the macros
     - `top-final-2.rst <top-final-2.rst>`_
   * - ``top-final-3``
     - fd71267
     - detailed route (nine rounds), fill, GDS, views, sign-off run
     - -105.8 extracted
     - -246 extracted (29 endpoints)
     - -113.4 at SS, -97.8 at FF, extracted
     - 3,100 (global route of ``top-final-2``)
     - 2,441 router violations; 450 DRC markers on 456 of 2,279 windows
     - 52,372 placed cells, 94,761 with the macros
     - `top-final-3.rst <top-final-3.rst>`_
   * - ``tile-final-5``
     - 8453de1
     - sign-off of ``tile-final-4``'s layout against the split drop budget
     - +32.9 extracted
     - 0
     - +3.9 extracted
     - 0
     - 0 judged markers
     - 4,205
     - `tile-final-5.rst <tile-final-5.rst>`_
   * - ``top-final-4``
     - 2a54a9e, tile views of 41dbd94
     - repair before the final global route; no detailed route
     - +13.6 on the first route after repair, -576.3 on the route after it
     - -22,229 on the route after repair
     - +5.0 after repair, -79.5 on the route after it
     - 681 (first route), 11,567 (route after repair)
     - not run
     - 94,749 with the macros
     - `top-final-4.rst <top-final-4.rst>`_
   * - ``top-final-5``
     - 42de75a and bd9be3d, tile views of 41dbd94; ECO stage of 4348f20
     - designed core_clk trunk, repair, route after repair, detailed route
       (55 violations), fill, GDS, complete sign-off run; ECO repaired,
       its route not finished
     - -62.1 extracted (+4.8 after the ECO's repair, not routed)
     - -440.8 extracted
     - -19.7 at FF extracted (+4.2 after the ECO's repair, not routed)
     - 728 (first route), 721 (route after repair)
     - 24 markers in 3 rules, 2 LVS shorts
     - 94,258 with the macros
     - `top-final-5.rst <top-final-5.rst>`_
   * - ``top-final-6``
     - 74fe2d4, on the detailed route of ``top-final-5``
     - ECO stage: port registers against the mean of all registers, repair
       with wider margins, route of every net from the guides, stopped
       after round 5 (4,389 violations)
     - +13.4 in the ECO's timer, not routed
     - 0 in the ECO's timer
     - +8.0 in the ECO's timer, not routed
     - n/a
     - not run
     - n/a
     - `top-final-6.rst <top-final-6.rst>`_
   * - ``tile-final-6``
     - 13b8e32
     - sign-off of ``tile-final-4``'s layout with the tile testbench as an
       extra bench, SIGNOFF PASS, then the release bars, SIGNOFF PASS
     - +32.9 extracted
     - 0
     - +3.9 extracted
     - 0
     - 0 judged markers
     - 4,205
     - `tile-final-6.rst <tile-final-6.rst>`_
   * - ``top-final-7``
     - ee46a28 (ECO stage) on the detailed route of ``top-final-5``; tile
       views of 41dbd94
     - ECO stage with 2% slew margins, route of every net (5 violations
       after round 24), fill, GDS, complete sign-off run, recorded; second
       ECO stage repaired, its route stopped in round 4 (6,412 after round 3)
     - +15.3 extracted
     - 0
     - -11.6 at FF extracted (5 endpoints)
     - n/a
     - 0 judged DRC markers on 456 windows; 5 router violations, 2 LVS
       shorts
     - 7,806 by the sign-off command's cell_area_um2 (7,760 in ``top-final-5``)
     - `top-final-7.rst <top-final-7.rst>`_
   * - ``top-final-8``
     - 1470871 (second ECO stage) on the route of ``top-final-7``; tile
       views of 41dbd94
     - second ECO stage: names, 186 drivers given twice the drive, repair
       with 2% margins, route of every net (9 violations after round 40),
       fill, GDS, complete sign-off run, recorded
     - +12.0 extracted
     - 0
     - +4.6 at FF extracted
     - n/a
     - 0 judged DRC markers on the windows drawn; 9 router violations, 4
       LVS shorts
     - 7,816 by the sign-off command's cell_area_um2 (7,806 in ``top-final-7``)
     - `top-final-8.rst <top-final-8.rst>`_
   * - ``release-1.0``
     - a18d3d0, layouts of ``tile-final-4`` and ``top-final-8``
     - ``make signoff`` with the release bars and ``make handoff`` from a
       clean checkout: tile SIGNOFF PASS, top fails on routing, LVS and electrical (stopped in DRC before its verdict); views of
       both levels read back; power at SS, TT and FF
     - +12.0 extracted (top), +32.9 (tile)
     - 0
     - +4.6 at FF extracted (top), +3.9 (tile)
     - n/a
     - as in ``top-final-8``
     - 7,816 (top), 4,205 (tile)
     - `release-1.0.rst <release-1.0.rst>`_
   * - ``top-final-9``
     - a18d3d0 (third ECO stage) on the route of ``top-final-8``
     - third ECO stage: 8 repeaters, 194 nets routed again with the other
       wires kept (10 violations after round 40); own timer only, no fill
       or sign-off run
     - +12.0 in the ECO stages' own timer, extracted
     - 0
     - +4.7 in the same timer
     - n/a
     - not run; 10 router violations, 4 of them M6 shorts
     - n/a
     - `top-final-9.rst <top-final-9.rst>`_
   * - ``top-final-10``
     - e89277d, layout of ``top-final-9`` (third ECO stage), filled and
       streamed; tile views of 41dbd94
     - complete sign-off run, recorded: SIGNOFF OPEN, 27 checks pass,
       open routing and LVS; flat timing at SS and FF passes
     - +12.0 extracted
     - 0
     - +4.7 at FF extracted
     - n/a
     - 0 judged DRC markers on 456 windows; 10 router violations, 4 LVS
       shorts
     - 7,817 by the sign-off command's cell_area_um2
     - `top-final-10.rst <top-final-10.rst>`_
   * - ``top-final-11``
     - 2c94ba6 and a9872bf (fourth ECO stage, ``flow/te_top/eco4.tcl``)
       on the route of ``top-final-9``
     - 240 strip repeaters taken out, 46 scan-input repeaters; three
       forms, none routed: incremental global route (detours, stopped at
       its own check), L-shaped guides by hand (DRT-0218), bounding-box
       guides (round 0 at 37,858 violations half way, stopped)
     - n/a (estimate only)
     - n/a
     - n/a
     - 89 changed nets with guides over 100 um beyond their pins (first
       form)
     - not run
     - n/a
     - `top-final-11.rst <top-final-11.rst>`_
   * - ``top-strips-1``
     - 2b2aeb6 with the patches of ``flow/te_top/trials/``, on the
       databases of ``top-final-5``'s stages
     - repair's cells legalised with the fetch strips blocked: A in the
       repair stage, to global route (766 overflowed edges against 721);
       B in the placement stage, to placement (no pass-through repeater
       left in the strips of pairs 0 and 1, against 161 and 118)
     - 0 at placement (B)
     - 0 (B)
     - +14.4 at placement (B)
     - 766 (A)
     - not run
     - 93,630 design area (B, unchanged)
     - `top-strips-1.rst <top-strips-1.rst>`_
   * - ``top-final-12``
     - bcf3da2 (placement stage: repair kept out of the fetch strips,
       scan-input repeaters), every later stage built again; ECO stages
       of 90deca7 and 88a2924 (hold repair in the third)
     - complete sign-off run, recorded: SIGNOFF PASS, 29 checks pass; flat timing at
       SS and FF, scan shift and layout figures pass
     - +10.2 extracted (+3.3 on global-route parasitics)
     - 0
     - +7.4 at FF extracted
     - 810 at the route stage (M3 304, M5 340, M7 125)
     - 0 router violations after the second and third ECO stages'
       routes; LVS passes; 0 judged DRC markers on 456 windows
     - 94,274 design area at the route stage
     - `top-final-12.rst <top-final-12.rst>`_
   * - ``tile-final-7``
     - 38d428d (M5 and M6 straps every 2.7 um), power on the steady window
     - complete sign-off run: SIGNOFF FAIL on hold and port skew; power
       14.92 mW, IR drop 0.15% / 0.13%
     - +27.0 extracted
     - 0
     - -34.6 at FF extracted
     - 0 at the route stage
     - 0 router violations (22 rounds, 2 h 17 min); 0 judged DRC markers
       on 36 windows; LVS passes
     - 4,236
     - `tile-final-7.rst <tile-final-7.rst>`_
   * - ``tile-final-8``
     - 7c64411 (M6 straps every 2.7 um, M5 every 5.4 um, clock nets on M4
       to M6, hold repair in the ECO stage)
     - final database, GDS and views; ``signoff run --record``: SIGNOFF
       PASS, 14.82 mW over the steady window, IR drop 0.24% / 0.21%, port
       skew 10.5 ps at SS; scan shift and layout figures pass
     - +66.1 at SS (sign-off)
     - 0
     - +8.8 at FF, +28.5 at SS (sign-off); +3.3 before the ECO stage's
       repair, +10.0 after, in its timer
     - 0 at the route stage
     - 0 router violations after the detailed route (6 rounds, 39 min);
       ECO route 0 after 8 rounds; sign-off routing, DRC and LVS pass
     - not measured
     - `tile-final-8.rst <tile-final-8.rst>`_
   * - ``top-final-13``
     - 79bad91 (RTL), 7c64411 (mesh: M8 every 10.8 um, M8 and M9 1.9 um),
       tile abstract of ``tile-final-7``
     - placement; clock tree and later stages not run
     - 0 failing endpoints at placement
     - 0
     - +24.6 at placement
     - not run
     - not run
     - 93,620 design area at placement
     - none
   * - ``top-final-14``
     - 79bad91 (RTL), 7c64411 (mesh), tile views of ``tile-final-8``;
       repair stage of this run's second start (hold repair keeps setup)
     - detailed route; first start: hold repair put a delay cell on
       ``res_out_ready`` (setup -69.7 ps); detailed route 121 violations
       after round 16 (2 h 48 min), the hub's crowded sequencer and
       configuration registers the cause of most (2,148 of 2,721 after
       round 3); early power and drop read on it (scratch configuration):
       260.9 mW, 1.14% / 1.52%
     - -82.3 at the route stage (one endpoint; next -2.7)
     - -86.4
     - -2.8 at the route stage
     - 1,036 (pair 0's strips and coded buffers)
     - 121 router violations after the detailed route; ECO stages not run
     - 94,272 design area at the route stage
     - `top-final-14.rst <top-final-14.rst>`_
   * - ``top-final-15``
     - 95fb3a3 (placement stage: hub cells spread over a band of the hub),
       global placement of ``top-final-14``, every later stage built again
     - detailed route: 83 violations after 1 h 34 min (61 at tile 6's pin
       edge, 22 of one net over tile 1); three ECO stages: the third
       stage's route has no violation; fill and GDS not run; early power
       and drop read on it (scratch configuration): 261.2 mW, 1.11% /
       1.52%
     - -8.0 at the route stage (one endpoint; next +3.6); -83.1 extracted
       after the detailed route
     - -321.9 extracted after the detailed route
     - -32.1 at the route stage; -33.5 extracted after the detailed route
     - 988 (pair 0's strips and coded buffers)
     - 83 router violations after the detailed route
     - 94,256 design area at the route stage
     - `top-final-15.rst <top-final-15.rst>`_
   * - ``top-final-16``
     - 5b13d4b, clean checkout, empty build folder; third ECO stage again
       at 862a42f, clock-pin stage at 09ecf35; the tile built again
       (``tile-final-8``'s figures) and signed off
     - fill and GDS; sign-off run: ``SIGNOFF FAIL te_top``, 28 passed,
       slack failed (hold -9.1 ps at FF); on the third stage's layout,
       clocks failed (one clock pin at 102.67 ps at TT); IR drop 1.092% /
       1.520% at 261.2 mW
     - +12.3 (sign-off run)
     - 0
     - -9.1 at FF (3 endpoints, sign-off run); +7.5 before the clock-pin
       stage
     - 1,019 (route stage)
     - 0 router violations after the third ECO stage's and the clock-pin
       stage's routes; 0 judged DRC markers on 456 windows
     - 7,838.9 (sign-off run)
     - `top-final-16.rst <top-final-16.rst>`_
   * - ``function-1``
     - 7b702c7
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Function checks`_
   * - ``function-2``
     - d85088f
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Function checks after the pair stage change`_
   * - ``function-3``
     - c3a2696
     - mutants and coverage of ``te_tile`` with its own testbench, mutants
       of ``te_top``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Function checks with the tile testbench`_

MAC lanes
---------

Both builds were synthesized by ``make tile-synth`` (ORFS, hierarchical, WC
Liberty, LVT first). The lane count is the ``MAC_LANES`` constant of the
package.

.. list-table::
   :header-rows: 1

   * - MAC lanes
     - te_tile cells
     - Cell area (um2)
     - Distance from 27,000
   * - 8
     - 20,326
     - 2,640
     - 6,674
   * - 16
     - 28,043
     - 3,600
     - 1,043

Sixteen lanes come nearer the estimate, and the design is built with 16.
The top's own logic synthesized to 31,010 cells with the tiles as black
boxes (17 SRAMs among them), above the estimate of 18,000 and within the
limit of 36,000. Most of the excess is pipeline registers of the spine and
the result return path (9,263 flops in all).

Tile trial placement
--------------------

``make tile-place`` on a clean clone at 1c0a330 (the CI flow, 8 threads).
The floorplan is 85.536 x 84.000 um at 52.0% starting utilization, with all
796 signal pins on the right edge on M4 and M6. After the scan swap and
global placement the cells cover 56% of the core. Two chains of 1,940 and
1,941 flops hold all 3,881 scan flops. ``scripts/check_floorplan.py`` passed
every item.

The worst paths are in the C1 prefix sum and the C4 multipliers::

     slack   arrival  cells  startpoint -> endpoint
      86.8     755.1     16  c0_zero[54]$_DFF_P_/QN -> u_decode/position[95]$_DFFE_PP_/D
     100.2     742.7     16  c0_zero[54]$_DFF_P_/QN -> u_decode/position[71]$_DFFE_PP_/D

The threshold mix is 24.9% LVT, 50.3% RVT and 24.8% SLVT, so the SLVT share
sits just under the specification's 25%. It must be watched as repair adds
cells after the clock tree.

The trial global route (``make tile-congestion``, run on the tile RTL before
its last commit, with the same gather) shows no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              172681         88498           51.25%             0 /  0 /  0
    M3              246924        113076           45.79%             0 /  0 /  0
    M4              189752         55329           29.16%             0 /  0 /  0
    M5              182390         24219           13.28%             0 /  0 /  0
    M6              116029         11005            9.48%             0 /  0 /  0

Over the gather (36.6, 17.0 to 80.5, 69.4 um) the mean use is 83% on M2 and
77% on M3, with no overflow marker inside the box.

.. image:: te_tile_congestion.png
   :width: 300

The gather is a direct select per lane in two stages (a 16:1 select of a
4-byte group in C2, then a 4:1 byte select in C3), limited to bytes ``i`` to
63 for lane ``i``. At this congestion a staged compaction network is not
needed, so the direct select is kept. Hold is -8 ps before any repair, as
expected with ideal clocks.

Not run here: clock tree, timing repair, detailed routing, DRC, and the
tile's abstract at the frozen outline.

Function checks
---------------

``signoff run signoff/te_top.toml --only lock,design,bench,coverage,mutants``
and the same for ``te_tile``. All eleven testbench runs pass in 1.6 s of
simulation, and the workload gives 128 products per cycle at 16 lanes
(``FIGURE products_per_cycle``), that is 8.0 per lane against the
specification's 8. Coverage passed at both levels.

The first mutant runs left five survivors. Three were answered by better
tests: a gather sweep that puts every lane on every reachable byte under
walking-one and walking-zero chunks written during bank conflicts (tile
gather and bank write data), and a sweep of a coded beat offered at each
edge around a START write (the load hold). Two cannot be seen at the ports
and stay listed as survivors.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (all, control)
     - After (all, control)
   * - te_top
     - 93.3%, 90%
     - 100%, 90%
   * - te_tile
     - 96.7%, 95%
     - 100%, 95%

Survivors left:

* ``te_ingress`` pop with ``~hub_valid`` stuck at 1. It differs only when the
  queue holds a beat while the hub's activation beat loses a conflict, which
  the ready pacing excludes. A k-induction on the ingress and bank arbiter, in a scratch harness that
  is not part of the repository, showed no difference at the ports, given that chunk reads start two cycles
  after the load hold rises. That assumption was checked over all eleven
  runs, not proved for the whole design.
* The reset term of the result shadow's load select. The first reset edge
  clears the accumulators, so from the second edge the shadow loads zeros
  either way, and the drain never reads a shadow before a load rewrites all
  16 rows. A k-induction in a scratch harness showed ``res_valid``, ``res_sum``, the shadow and
  the accumulators equal outside reset for resets of three edges or more,
  and the interface's minimum is eight. The term is kept because the reset
  rule asks for the shadow to be cleared at once.

Function checks after the pair stage change
-------------------------------------------

With one pair stage per tile (cc2f1fb) the top's mutant run left two new
survivors, the inverted job-last flag of tile 5's pair stage and the reset
term of a pair stage's clock-gate enable, and the score fell to 96.7% and
85%. ``WAIT_CYCLES`` had been checked only as 0 or as a lower bound. The
reference model now gives its exact value from each tile's word counts and
the release round trip, and the workload run adds one job per tile in which
that tile alone is below the no-wait condition (3 words a chunk against
16). The flag mutant then reads 113 against 26 on one job and 91 and 68
against 85 on others. Run ``function-2`` (d85088f, ``signoff run
signoff/te_top.toml --only lock,design,bench,coverage,mutants``) gave 100%
of the draw and 85% of the control mutants, with lines at 99.6% and
branches at 98.9%.

The pair stage's gate term survives. The registers behind that gate have
no reset value, and every reader takes them only when the matching valid
bit is 1. That bit is reset on its own and is set by the same chunk or
write signal that opens the gate, so the registers are always reloaded
before they are read. The two survivors above stay, for the reasons given
there.

Function checks with the tile testbench
---------------------------------------

The tile's mutant run had one survivor, the reset term of the shadow's load
select (``te_tile_accumulator.sv``, line 89), drawn for the shadow row 8
alone. Through the top it cannot be seen, as described above, but the
tile's own ``res_sum`` shows it. At the first edge of a reset the row keeps
its accumulator instead of 0, and ``res_sum`` shows that row one edge later,
while the interface has the shadow cleared at every edge of the tile's
reset. ``tb/te_tile_tb.sv`` now drives the tile's ports alone and is an
extra bench of ``te_tile``. It checks ``res_sum``, ``res_valid`` and
``res_error`` in every cycle against its own reference and reads, at the
second edge of each of its 32 resets, a row that holds a sum and that no
word in flight writes.

On the mutated netlist of the draw, both runs fail with 2 errors each, at
the ninth and 25th resets, which watch row 8 (``res_sum ffffe440, expected
00000000 (shadow row 8)`` at edge 1506 of ``seed=2``). A copy of the RTL
without the term in any row fails with 30 and 31 errors. The unchanged RTL
passes both runs, from the random start and from all ones.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (all, control)
     - After (all, control)
   * - te_tile
     - 100%, 95%
     - 100%, 100% (95% by the top's bench alone)
   * - te_top
     - 100%, 85%
     - 100%, 85%

``signoff run signoff/te_tile.toml --only mutants`` took 110 s at three
cores, and coverage with the extra bench stays at 100% of lines and
branches. Sign-off counts an extra bench only outside a release run, so a
release run of ``te_tile`` still reports 95% of the control mutants.

The top's run (``--only mutants``, 591 s) leaves the same three survivors,
none of which a top port can show. They are the pair stage's gate term of
tile 2 and the ingress pop term, for the reasons given above, and the
shadow's reset term inside tile 3, which the tile's own run now catches.
The scratch k-induction of the ingress pop term was repeated on this
commit with the same result, and with chunk reads allowed at any time it
finds ``LOAD_COUNT`` one short after seven edges, so the proof rests on the
load hold. No other run was made.

Top trial placement
-------------------

The L floorplan and the trial placement of ``te_top`` have landed (commit
e6a223f), with the tiles as placed abstracts. Placed setup at SS is -30.8
ps, and both failing endpoints are shift-only paths from the scan pins to
tile 5. The trial global route does not converge yet. After three rounds
it leaves overflow in the vertical leg, and none at the spine channel's
mouth or in the hub strip. The runs, their diagnosis and what is open are
in `top-trial-placement.rst <top-trial-placement.rst>`_.
