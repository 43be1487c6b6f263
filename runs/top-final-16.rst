Both levels from an empty build folder (commits 5b13d4b and 862a42f)
====================================================================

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

Third ECO stage's route, first run (commit 291ef05's flow)
----------------------------------------------------------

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

The fourth attempt, in the same OpenROAD process, ran to the end: 4,619, 2,820, 2,810, 2,682, 2,673 and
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

Third ECO stage again (commit 862a42f)
--------------------------------------

The first run's logs and databases were read again. Two causes were
found, and commit 862a42f changes both:

* Repeaters 2 and 3 split leg trunks 21719 and 21777, whose sinks sit on
  both sides of fetch units 2's and 0's buffers. The middle of the
  driver-to-farthest-sink span lay over those SRAMs, and the legaliser
  put the repeaters on the nearest free sites, in the left pair
  registers' channel beyond the far sink. A repeater now goes to the
  point off every macro and hard blockage that makes the longer of its
  two stages shortest.
* The four attempts of the first run, in one process, began round 0 with
  234, 563, 1,479 and 2,913 violations at 10%: a stopped route leaves the
  router's state behind. The neighbours of the first DRT-1231 pin
  (pair 3's ``pair_data[360]``) are the same in the second stage's
  database, whose route of every net passed it. Each attempt now runs in
  a process of its own, from the database that the stage wrote before
  its route (``flow/te_top/eco3_route.tcl``, driven by the Makefile).

``make top-final`` at commit 862a42f (09:40 UTC) took the content stamps
of the first run's databases up to the second ECO stage as current and
ran the third stage again from the second stage's database:

.. list-table::
   :header-rows: 1

   * - Step
     - Figures (stage's logs)
   * - Timer on the second stage's extracted route
     - setup +12.8 ps, hold -3.1 ps (TNS -4.8), 16 slew violations, as in
       the first run
   * - Repeaters
     - 9 repeaters, on the 9 nets as before; repeaters 2 and 3 at
       (167.35, 316.98) and (167.35, 218.16) um, in the channel between
       fetch unit 3's and 1's buffers and tiles 3 and 1, within 0.4 um of
       their points
   * - Hold repair
     - 19 hold cells: setup +12.8 ps, hold +8.0 ps in the stage's timer
   * - Wires taken up
     - 217 (254 named), 254 nets without a wire before the route
   * - Route attempts 1 to 3 (one process each)
     - 180, 180 and 197 violations at 10% of round 0; stopped with
       DRT-1231 on pair 3's ``pair_data[360]`` scan enable, then on
       ``wd_in[18]`` and ``wd_in[2]`` of activation bank 2's SRAM, the
       pins of the first run; 105, 7 and 6 nets taken up around them
   * - Route attempt 4 (372 nets without a wire, 21 minutes at 14
       threads)
     - 1,978, 166, 105, 16, 2, 2 and 0 violations after rounds 0 to 6;
       **no violation is left**
   * - The whole stage
     - 51 minutes (09:40 to 10:31 UTC)

Fill and GDS (``make top-final``, the final stage) ended at 10:35 UTC.
The ECO stages' own timer on this route, extracted again
(``eco_check_extract.tcl`` and ``eco_check.tcl``, the commands of ``make
top-eco-check ECO_STAGE=eco3`` run directly at 4 threads): ``ECO_CHECK
setup 12.3 ps (tns 0.0), hold 8.0 ps (tns 0.0), 0 slew and 0 capacitance
violations``.

First sign-off run, on the third stage's layout
------------------------------------------------

``signoff run signoff/te_top.toml -j 10 --record`` (signoff 1.6d, 49
minutes from 11:02 UTC), with every te_top row taken out of
``signoff/pending``, on the final database of the third ECO stage, beside
``make scan-shift-top layout-figures-top``, ``make handoff`` and ``make
power``: ``SIGNOFF FAIL te_top (not signed off): 28 passed; failed:
clocks; not applicable: frozen, antenna, rebuilt, faults, record``. (A
first start of this run was stopped after four minutes: the rows had not
been taken out, and its function checks failed only on ``nothing fails
under the pending row``.)

The one failure: ``slew/func/TT`` and ``slew/shift/TT``, 102.67 ps at
``u_reset/cfg_port_rst_n$_DFF_P_/CLK`` against the 60 ps clock-pin limit,
1 of 11,481 pins over. That register, the configuration port's reset
synchroniser, hangs on the ``cfg_clk`` trunk ``net28697`` beside the leaf
buffers ``clkbuf_leaf_42`` to ``46``, 55 um below the trunk's driver. Its
other figures: setup +12.3 ps at SS; hold +9.6 ps at SS, +10.1 at TT, +7.5
at FF; no slew or capacitance over (worst 307.3 ps at SS); ``core_clk``
port skew 27.5 ps at SS, 22.2 at TT, 22.4 at FF, ``cfg_clk`` 43.2 ps at
SS; IR drop 1.092% (``VDD``, at activation bank 2) and 1.520% (``VSS``, at
bank 0) at 261.2 mW over the steady window; DRC 0 judged markers on 456 of
2,279 windows; routing, LVS, IR, power, placement and grid pass.

``make scan-shift-top layout-figures-top`` on the same database: ``CHECK
scan_shift te_top PASS: 20 chains of 328 to 3718 flops (42529 in all),
inversions even, odd, 3974 shift cycles`` and ``CHECK layout_figures
te_top PASS: SLVT 13.9%, widest channel 12.00 um, pins on their edges``.
``make handoff`` printed ``READBACK te_top PASS``.

The clock-pin stage
-------------------

Commit 09ecf35 adds a stage after the third ECO stage
(``flow/te_top/eco_clock.tcl``, ``TOP_ECO=4``, the default): a register
clock pin on a clock trunk over 60 ps at SS, with a leaf buffer of the same
trunk within 30 um, moves to that leaf's net. On the third stage's
extracted route it found three register clock pins on trunks and moved
one, ``u_reset/cfg_port_rst_n`` (104.5 ps at SS), to
``clknet_leaf_46_cfg_clk``, whose buffer is 25.6 um away; it left two
gated data-clock pins of the root (30.9 ps, and 60.3 ps with the nearest
leaf 76 um away). The move left hold -7.1 ps on that register's ``D``
from the ``cfg_rst_n`` port, and one delay cell brought it to +8.0 ps;
setup stayed +12.3 ps.

The stage's route (``flow/te_top/eco_route.tcl``, 14 threads): attempt 1,
with 4 nets without a wire, stopped with DRT-1231 on ``wd_in[2]`` of
activation bank 2's SRAM at 60% of round 0; attempt 2, with that pin's 6
neighbouring nets taken up (10 nets without a wire), gave 28, 1, 1 and 0
violations after rounds 0 to 3 (15 minutes). **No violation is left.** A
first run of the stage, begun at 11:48 UTC, stopped on the same pin at
attempts 1 and 2 and was stopped by hand; the stage then gained the guide
window for a pin that stops the route twice, a branch that the second
run, begun at 12:14 UTC, did not take. ``eco_route.tcl`` at 09ecf35
differs from what ran only in a comment. Fill and GDS ended at 12:48 UTC.

Second sign-off run, on the clock-pin stage's layout
----------------------------------------------------

``signoff run signoff/te_top.toml -j 12 --record`` (signoff 1.6d, 52
minutes from 12:58 UTC), ``signoff/pending`` empty: ``SIGNOFF FAIL te_top
(not signed off): 28 passed; failed: slack; not applicable: frozen,
antenna, rebuilt, faults, record``.

.. list-table::
   :header-rows: 1

   * - Check
     - First run (third stage's layout)
     - Second run (clock-pin stage's layout)
   * - Setup, func, SS
     - +12.3 ps
     - +12.3 ps (``pair_write`` of pair 2 to fetch unit 4's SRAM
       address); +151.7 ps at TT, +211.5 ps at FF
   * - Hold, func and shift
     - +9.6 ps at SS, +10.1 at TT, +7.5 at FF
     - +9.6 ps at SS, +6.7 at TT, **-9.1 at FF** (3 of 31,815 endpoints,
       17.3 ps in all; ``u_cfg/vectors[9]`` to
       ``u_cfg/response_data[73]``, launched by leaf 45 of ``cfg_clk`` at
       381.0 ps and captured by leaf 39 at 480.6 ps)
   * - Clock-pin slew at TT (limit 60 ps)
     - **102.67 ps** at ``u_reset/cfg_port_rst_n``, 1 of 11,481 pins
     - 52.6 ps
   * - ``core_clk`` / ``cfg_clk`` port skew at SS
     - 27.5 / 43.2 ps
     - 27.5 / 24.4 ps
   * - Slew, capacitance
     - none over (307.3 ps, 6.49 fF)
     - none over (307.3 ps at SS, 293.7 at TT, 288.4 at FF; 6.49 fF)
   * - IR drop (limit 2.5%), power
     - 1.092% ``VDD``, 1.520% ``VSS``, 261.2 mW
     - 1.092% ``VDD`` (at bank 2), 1.520% ``VSS`` (at bank 0), 261.2 mW
   * - Routing, LVS, DRC
     - pass
     - pass: no router violation; LVS (metal and vias traced to the
       cells' pins); 0 judged DRC markers on 456 of 2,279 windows

The clock-pin stage's own timer read +8.0 ps of hold at FF, on the third
stage's extraction with the two changed clock nets not extracted again.
The trunk that lost the 55 um branch also drives leaves 42 to 46, which
launch the failing paths; that its leaves now come earlier is the likely
cause, not measured against the first run's arrivals. The miss stands in
``signoff/pending``; no further ECO stage has been run.

Beside the second run: ``make scan-shift-top layout-figures-top`` gave
``CHECK scan_shift te_top PASS`` (20 chains, 42,529 flops, 3,974 shift
cycles) and ``CHECK layout_figures te_top PASS: SLVT 13.9%, widest channel
12.00 um``; ``make handoff`` gave ``READBACK te_top PASS``. After it,
``make flat-timing`` gave ``CHECK flat_timing SS PASS: setup 12.3 ps, hold
9.6 ps`` and ``CHECK flat_timing FF FAIL: setup 203.0 ps, hold -9.1
ps``, the same miss with every tile copy's netlist and parasitics.

The layout picture (``make pictures``' script on the final database):

.. image:: te_top_final_16.png
   :width: 480
   :alt: te_top, run top-final-16, after fill

