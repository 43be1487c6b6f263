Top: a designed core_clk distribution
=====================================

The top's clock tree stage was rebuilt around its own ``core_clk`` trunk
(``flow/te_top/clock_trunk.tcl``, commit 42de75a, and the two corrections
below), from the placement of ``top-final-4``, whose floorplan and placement
stages are unchanged. The tile's views are those of 41dbd94. Thread counts
are the Makefile's: 6 for the tree stage, 12 for the repair and route
stages. Every slack rests on the SRAMs' typical-only views with their 10%
derate. The detailed route was started and stopped, unfinished, at the
session's end.

Why the tree was redesigned
---------------------------

The tree builder, left to itself, built one H-tree for the registers over
the L's bounding box, 13 buffer levels deep, behind seven delay buffers that
matched it to a separate macro tree for the eight tile clock pins. The two
trees parted at the root. A scratch report of that stage's database before
its own hold repair (placement parasitics, clock nets on M5, both corners
loaded) found 1,793 endpoints failing hold, worst -95.0 ps. By the group of
the startpoint and the endpoint:

.. list-table::
   :header-rows: 1

   * - Startpoint to endpoint
     - Failing endpoints
     - Cause read on the worst path
   * - input ports to ingress
     - 541
     - the ingress registers clocked at 829 ps at SS, 140 ps after the
       register whose arrival the port budgets count from
   * - pair stage to fetch unit
     - 513
     - the gated pair-stage registers (one clock gate for each side) and
       the fetch unit's ungated registers on different branches of the
       tree, parting near its root
   * - pair stage to pair stage
     - 231
     - ``pair_data`` to ``return_res_sum`` of pair 3's right side: launch on
       the gated branch at 707 ps, capture on an ungated leaf at 874 ps
   * - fetch unit to pair stage
     - 208
     - the same two branches the other way
   * - all others
     - 300
     -

A first attempt kept the builder's tree and added delay buffers in front of
each early clock gate, ungated leaf net and tile pin to bring them to the
median register arrival at SS (scratch, not kept). It made hold worse:
2,215 failing endpoints, worst -103.3 ps, and setup went from -2.5 to
-61.6 ps. Balancing leaf by leaf at SS split registers of one unit that the
builder had kept together, and the fast corner did not follow (350 new
misses between registers of one fetch unit).

The trunk
---------

The top's own buffers now carry the clock from the port to one tap in each
fetch strip and five taps in the hub: from a root buffer at the hub's lower
left corner to a hub node in the hub strip, up the vertical leg through the
channels under pairs 1 and 2 (x 132 um, between the two coded buffer
columns) and east over the spine channel to the fourth pair. Every sink goes
to its nearest tap, so registers near each other share the most of the
tree. A tap drives its tile's clock pin and, behind the strip's own delay
for the tile's insertion, its clock gate and an ungated subtree. The tree
builder builds only the subtrees below the taps and behind the clock gates
(``-clk_nets``). Delay buffers then balance, at SS, each tap's groups to
each other, each strip's registers to its tile pin plus the tile's clock
insertion from its view (223.1 ps at SS, the mean of the early and late
clock tree paths of a rising edge), the hub's taps to each other, and the
taps to the latest.

A scratch run of this design with the SRAM branches chosen as before (110
to 160 ps ahead of the mean register clock at FF) moved the misses:

.. list-table::
   :header-rows: 1

   * - Startpoint to endpoint
     - Builder's tree
     - Trunk, first SRAM branches
   * - pair stage to fetch unit
     - 513
     - 15
   * - pair stage to pair stage
     - 231
     - 14
   * - fetch unit to pair stage
     - 208
     - 5
   * - input ports to ingress
     - 541
     - 539
   * - within a fetch unit
     - 10
     - 1,343
   * - setup WNS
     - -2.5 ps
     - -105.8 ps

The new misses within the fetch units were all out of the coded buffer.
The SRAM's view is typical only, so its clock-to-output (196 ps early) is
the same at every corner, while the registers' clock, now mostly buffers,
is 1.75 times later at SS than at FF: a branch 110 ps ahead at FF was 284 ps
ahead at SS, which failed hold out of the SRAM at SS and setup into it
(-105.8 ps, ``pair_write`` to the address of fetch unit 5's SRAM). The
branches are now chosen at SS, on a tree net whose driver switches 150 to
200 ps before the mean register clock.

Two corrections came from the first runs of the stage: a net named as its
driving instance made the parasitics' node names (``clock_trunk_hub:14``)
read as that instance's pins, so the trunk nets lost their parasitics in the
repair stage (now every trunk net is named after its driver with ``_net``
added); and a trunk point's name was given to its net.

Clock tree stage
----------------

``make top-cts``. Register clock arrivals by group after balancing, on the
stage's own estimate (clock nets on M5), ps:

.. list-table::
   :header-rows: 1

   * - Group
     - SS median
     - FF median
   * - Pair stages, 8 gated sides
     - 676 to 696
     - 376 to 391
   * - Fetch strips, 8 ungated subtrees
     - 673 to 699
     - 369 to 397
   * - Hub taps
     - 657 to 675
     - 360 to 378
   * - Leg and root clock gates
     - 659 to 676
     - 353 to 377
   * - Tile clock pins
     - 445 to 482
     - 259 to 274

The tile pins plus the tile's insertion (223.1 ps at SS, 137.0 at FF)
give 668 to 705 ps at SS and 396 to 411 ps at FF. The tree has 73 delay
buffers; the cfg_clk root got 13 buffers to meet core_clk's mean at FF
(390.0 against 384.3 ps).

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - Builder's tree (flow of ``top-final-4``)
     - This run
   * - Register arrivals at SS, min to max, before hold repair
     - 725 to 850 ps (scratch rerun)
     - 614 to 714 ps
   * - Endpoints failing hold before the stage's repair
     - 1,793 (scratch rerun)
     - 1,153
   * - Hold buffers the stage's repair added (its log)
     - 2,915
     - 1,524
   * - Hold cells (``hold*``) in the database, all
     - 3,700 (``top-final-4``'s tree stage, read from its scratch route)
     - 1,087
   * - of which in the eight fetch strips
     - 200 to 347 a strip
     - 15 to 43 a strip
   * - of which in the spine channel (input ports)
     - 1,113
     - 547
   * - Slack after the stage's repair, setup and hold
     - not recorded
     - +15.9, +5.4 ps

The first trunk fed the hub node's five branches from one net. The
repair stage's first global route took that net (81 fF) to pair 0's right
tap through 5.6 kohm of wire, about three times the straight length, so
that strip was clocked 185 ps after the leg registers that feed it at FF,
and 1,091 endpoints failed hold on the route's parasitics, 1,012 of them
from the vertical leg to the pair stages (worst -109.7 ps). That repair was
stopped. Each trunk point and tap now has a driver of its own at its parent,
so every long clock wire has two pins. The tree's latency rose by one
buffer a hop:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trunk, one net a node
     - Trunk, one driver a branch
   * - Register medians by group at SS (stage's estimate)
     - 657 to 699 ps
     - 738 to 762 ps
   * - Register medians by group at FF (stage's estimate)
     - 353 to 397 ps
     - 402 to 433 ps
   * - Delay buffers in the tree
     - 73
     - 80
   * - Endpoints failing hold before the stage's repair
     - 1,153
     - 1,011
   * - Hold buffers the stage's repair added (its log)
     - 1,524
     - 400
   * - Hold cells (``hold*``) in the database
     - 1,087
     - 1,191, 642 of them in the spine channel
   * - First global route: gcell edges over capacity
     - 730
     - 728
   * - First global route: setup, hold
     - -148.7, -109.7 ps
     - -280.6 ps (one endpoint), -37.0 ps
   * - Register arrivals at SS on the first route (min, median, max)
     - not read
     - 728, 778, 832 ps

The flow's tree database is that of the second design: it was written by a
copy of ``flow/te_top/cts.tcl`` that differed only in its output folder,
copied in, and its stamp refreshed (the stage repeats exactly; two runs of
the first design gave the same figures).

Repair stage and route
----------------------

``make top-route`` (repair stage, then the route stage), 12 threads. On the
first global route's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-final-4``
     - This run
   * - Setup before repair
     - -329.9 ps
     - -280.6 ps (one endpoint: ``u_cfg/start_request`` to
       ``u_ingress/noc_in_ready``, across the hub unbuffered)
   * - Hold before repair
     - -110.2 ps, 1,461 endpoints
     - -37.0 ps, 188 endpoints
   * - Slew violations found
     - 502
     - 511
   * - Buffers and resized cells
     - 564 buffers, 229 resized
     - 627 buffers in 422 nets, 241 resized
   * - Hold cells added
     - 2,586
     - 45 (``hold*`` cells 1,191 before, 1,236 after)
   * - After repair: setup, hold
     - +13.6, +5.0 ps
     - +10.5, -1.7 ps (RSZ-0064: not every hold check within the 5 ps
       margin)

Legalisation moved cells 0.2 um on average and 52.4 um at most. The route
stage then routed the repaired placement afresh:

.. list-table::
   :header-rows: 1

   * - Figure, route after repair
     - ``top-final-4``
     - This run
   * - Gcell edges over capacity
     - 11,567
     - 721 (M3 299, M5 225, M7 121, M6 65)
   * - Setup WNS, TNS at SS
     - -576.3 ps, -22,229 ps
     - -6.8 ps, -6.8 ps (one endpoint)
   * - Worst hold
     - -79.5 ps
     - -9.7 ps
   * - Slew violations (320 ps at SS)
     - not read
     - 76, worst 495 ps at ``leg_repeater24416/A``
   * - ``core_clk`` register arrivals at SS (min, median, max)
     - 779, 850, 953 ps
     - 727, 780, 831 ps

Overflow markers of the congestion report by 25 um square (lower left
corner, um; V and H for the direction), first route and route after repair:

.. list-table::
   :header-rows: 1

   * - Square
     - First route
     - Route after repair
   * - (150, 175) V, pair 0's right strip
     - 253
     - 256
   * - (75, 175) V, pair 0's left strip
     - 250
     - 240
   * - (175, 175) V
     - 45
     - 46
   * - (75, 175) H and (150, 175) H
     - 17 and 1
     - 27 and 21
   * - All markers in the band y 175 to 200 um
     - 586
     - 600
   * - All markers
     - 611
     - 609

The hold repair no longer adds cells to pair 0's strips, so the route after
repair overflows where the first route did and by as much: 30 to 50 um above
the strips' foot, where the pair stage's ``spine_data`` nets (5,255 of the
markers' net names) rise from the hub strip and cross the band in which the
strip's nets to the tile and to the coded buffer overlap. The scratch
detailed route of ``top-final-4``'s first global route, with the same
overflow in the same place, converged to 57 violations. This route meets the
condition for a detailed route: a few hundred edges one or two tracks over,
in one place whose cause is stated, and setup within 7 ps on global-route
parasitics.

Detailed route
--------------

``make top-detail`` (16 rounds, 12 threads) was started on the route after
repair at 07:26 UTC and stopped, unfinished, after its round 4 when the
session ended. It was run again from the same database (09:16 to 11:05
UTC, 1 h 43 min of routing), with the same counts for the rounds they share.
Violations after each round, from ``build/te_top/logs/detail.log``:

.. list-table::
   :header-rows: 1

   * - Round
     - Scratch route of ``top-final-4``'s first global route
     - This run, route after repair
     - Minutes
   * - 0
     - 20,422
     - 20,321
     - 24
   * - 1
     - 5,338
     - 5,407
     - 28
   * - 2
     - 4,937
     - 5,223
     - 10
   * - 3
     - 563
     - 762
     - 7
   * - 4
     - 258
     - 432
     - 4
   * - 5 to 8
     -
     - 277, 154, 132, 131
     - 12
   * - 8
     - 127
     - 131
     -
   * - 9 to 15
     -
     - 130, 110, 80, 79, 77, 77, 77
     - 12
   * - 16
     - 57
     - 55
     - 6

Of the 55 markers left (``build/te_top/reports/route_drc.rpt``: 41 metal
spacing, 10 end-of-line spacing, 4 shorts), 52 lie on tile 6's pin edge at
x 349.38 to 349.62 um, one group at each VDD M6 stripe from y 1.8 to
82.8 um, between ``spine_data`` or ``cw_weight`` nets, the tile's pins and
VDD; three lie in pair 0's left strip (x 98.6 um, y 191 to 198 um) between
two ``spine_data`` nets.

The stripes explain the 52. The top's M6 stripes stop where a tile begins,
but at tile 6's pin edge the VDD stripes begin 0.104 um from the tile (at
x 349.484 um), where their via to an M7 strap that straddles the tile's
edge (x 349.08 to 349.62 um) stands, while at the pin edges of the mirrored
tiles 1, 3 and 5 they end 0.404 um short of the tile, and those edges routed
clean (a scratch probe of the stripes, ``build/scratch/s12/stripes2.tcl``,
on this database). The tile's M4 to M6 pins along the edge can be reached
there only past a stripe end. The ECO stage now moves such ends back to
0.404 um, with their vias, and takes up the nets on the tile pins beside
them (``flow/te_top/eco_stripe_ends.tcl``: 16 ends and vias, 168 nets). At
the cause, the floorplan's grid should keep that distance itself; that
changes every later stage and waits for the next full run.

ECO stage
---------

The ECO stage (``make TOP_ECO=1 top-final``) read the detailed route with
its own extraction. Its log (``build/te_top/logs/eco.log``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After repair
   * - Setup, SS (worst, total)
     - -62.1 ps, -440.8 ps
     - +4.8 ps, 0
   * - Hold, worst over SS and FF (worst, total)
     - -19.7 ps, -321.4 ps
     - +4.2 ps, 0
   * - Slew violations
     - 143
     - 23
   * - Worst register or macro clock-pin slew, SS
     - 107.9 ps (``u_reset/cfg_port_rst_n``)
     - 81.9 ps (an activation bank's SRAM)
   * - ``core_clk`` port registers (685), arrival at SS
     - 692.8 to 751.0 ps, mean 705.7 (+45.3 ps)
     - 692.8 to 735.1 ps, mean 700.2 (+34.9 ps)
   * - ``cfg_clk`` port registers (90), arrival at SS
     - 678.6 to 725.6 ps, mean 703.4
     - unchanged

Register arrivals on the routed layout at SS: ``core_clk`` 11,153
registers from 629.6 to 768.0 ps, median 733.0 (727 to 831 ps on the
global route's parasitics before the detailed route).

The port registers: the sign-off command wants each register on a port
path within 5% of the period (44.6 ps) of their mean at every corner. The
drain's result registers hang four buffers below the ``hub_east`` tap and
came up to 45.3 ps after the mean here (54.8 ps on the clock tree stage's
estimate). The ECO stage moves the leaf buffer of each port register more
than 30 ps late one level up its subtree (``flow/te_top/eco_port_skew.tcl``,
38 leaves here), before the repair, which then sees the new clock.

The clock split: the sign-off command limits clock-pin slew to 60 ps at TT;
a buffer's output slew at SS is 1.46 times that at TT in the kit's BUFx12
tables, so the stage splits a clock net whose clock pins see more than 80 ps
at SS. One net was split, the ``cfg_clk`` net whose BUFx16f drove
``u_reset/cfg_port_rst_n`` 149 um away.

339 cells were new, resized or moved, none of them by legalisation, and the
wires of 552 nets were taken up for the incremental route.

The ECO's detailed route did not finish. Its first attempt stopped before
round 0 with DRT-1231 on the SE pin of
``u_spine/g_pair[2].g_side[0].u_pair/pair_data[139]``, a register that the
repair did not touch; the stage now takes up the wires on that cell and its
neighbours and tries again, and the second attempt (78 more nets) passed
the router's set-up. Its round 0 works over the whole die, not only the
taken-up nets: it reached 70% with 4,245 violations 12 minutes in
(11:58 UTC), and then stood there for over an hour with one worker in its
set-up (``FlexDRWorker::initMazeCost_fixedObj`` on the main thread, read
by gdb at 12:41 UTC) and the other eleven threads idle, until it stopped
with DRT-1231 again, about 13:20 UTC, on the SI pin of
``u_spine/g_pair[3].g_side[1].u_pair/pair_data[146]``, another pair
register that the repair did not touch. The third attempt was stopped in
its set-up at 13:26 UTC: at well over an hour an attempt, with a new pin
each time, the route was not converging. Both pins are scan pins of pair
registers in the crowded strips, where the new cells were legalised into
the gaps beside untouched cells; whether a new neighbour takes the pins'
only access points is the next thing to read, on a database written before
the ECO's route. No ECO database was written, so the sign-off run below is
of the detailed route as it is, filled and streamed
(``make TOP_ECO=0 top-final``).

Sign-off run
------------

``make TOP_ECO=0 top-final`` filled the detailed route (1,477,708 fillers)
and streamed it, and ``signoff run signoff/te_top.toml -j 12 --record``
judged it (12:54 to 14:42 UTC): ``SIGNOFF FAIL``, 23 checks passed,
routing, DRC, LVS, slack, clocks and electrical open. The command's lines,
by check:

.. list-table::
   :header-rows: 1

   * - Check
     - This run
     - ``top-final-3``
   * - size, design, bench, structure, coverage, equiv, gatesim, rtl,
       mutants, crossings, grid, placement, power, parasitics, corners,
       exceptions, constrained, sdc, macros
     - pass
     - (several failed on stale pending rows, since removed)
   * - lvs
     - 2 shorts: VDD to ``spine_data[3315]`` and ``spine_data[3577]`` at
       tile 6's pin edge, ``spine_data[112]`` to ``spine_data[36]`` in
       pair 0's left strip
     - 100 shorts, VDD to VSS among them
   * - drc
     - 24 markers in 3 rules (M6.AUX.3 4, M6.S.1 8, M6.S.2 12), all at
       tile 6's pin edge, x 349.48 to 349.57 um, on the windows drawn
     - 450 in 11 rules
   * - electrical
     - 143 pins over 320 ps at SS, 24 at TT, 14 at FF; worst 522 ps at
       ``leg_repeater21833/A``
     - 994 at SS, worst 925 ps
   * - slack
     - setup -62.1 ps at SS (16 endpoints, 440.8 ps in all); hold
       -17.8 ps at SS (15), -17.4 ps at TT (19), -19.7 ps at FF (58);
       both modes alike
     - setup -105.8 ps, hold -113.4 ps at SS, -97.8 ps at FF (905)
   * - clocks
     - port skew 93.2 ps at SS, 68.4 ps at TT, 53.3 ps at FF (at most
       44.6 ps), at ``u_spine/u_root/root_data[256]``, 591 ps against a
       mean of 684 ps at SS, 3 of 691 port registers; clock-pin slew
       103.6 ps at TT at ``u_reset/cfg_port_rst_n``, 1 of 11,481 pins
     - port skew 69.7 ps, clock-pin slew 177.7 ps at 3 pins
   * - routing
     - 55 rule violations (4 of 14 items pass): 51 at tile 6's pin edge,
       between its pins, VDD and ``spine_data``, ``cw_weight``, ``cw_zero``
       or ``res_sum`` nets, and 4 at pair 0's left coded buffer, the
       router's own 55
     - 2,433 violations and 737 shorts
   * - ir
     - pass: 2.17% on VDD, 2.15% on VSS (at most 2.5%), each tile at its
       own run's 7.219 mW; power 197.7 mW
     - pass: 2.22% and 2.15%
   * - record
     - 20 figures written to ``runs/signoff.csv``; the check failed only on
       its own pending row, which is now removed
     - no row

The setup and hold figures equal the ECO stage's own "before" figures on
its extraction to the tenth of a picosecond (-62.1 and -19.7 ps), and its
143 slew violations match too, so the ECO stage's repair (setup +4.8 ps,
hold +4.2 ps, 23 slew violations) is a fair forecast of the layout it
would give once routed.

Causes read from these lines:

* DRC, LVS and routing: tile 6's VDD stripe ends (above); the ECO stage
  pulls them back, and the floorplan should do so once the top is built
  again.
* Clock-pin slew: one ``cfg_clk`` net, split by the ECO stage.
* Port skew: now on the early side. ``root_data[256]`` is clocked through
  the root stage's clock gate with the banks' read data, about 93 ps before
  the mean; its D comes from an activation bank's SRAM and its SI from a
  buffer. Why the command counts it as a register on a port path was not
  read yet, and the ECO stage moves only late port registers.

Own checks on the final database: ``make layout-figures-top`` passes (SLVT
14.4%, widest channel 12.00 um, pins on their edges); ``make
scan-shift-top`` passes (20 chains of 328 to 3,718 flops, 42,529 in all,
3,974 shift cycles); ``make flat-timing`` fails at SS with
setup -62.1 ps and hold -17.8 ps, as the top's own timing does, and at
FF with hold -18.0 ps (setup +195.2 ps).

Still open
----------

The ECO stage's route: on a routed top, its detailed route works over the
whole die from round 0 and stopped twice with DRT-1231 on scan pins of
pair registers that the repair did not touch. Next: read the pins' access
on ``build/te_top/eco_placed.odb``, which the stage now writes, and, as in
the detailed route stage, let the ECO reroute every net from the
incremental guides (about 1 h 45 min at 12 threads) rather than patch the
routed database. Then the early port registers in ``u_root``, the 23 slew
violations that the ECO's repair leaves, and the stripe ends in the
floorplan. The clock tree is balanced at SS; at FF its group medians
spread over 31 ps, since the trunk's wires do not scale with the corner as
its buffers do.

Pictures
--------

.. image:: te_top_final_5.png
   :width: 400
   :alt: te_top after the detailed route, filled

The top after its detailed route and fill, from ``make pictures``' script
on ``build/te_top/final/final.odb``.

.. image:: te_top_place_5.png
   :width: 400
   :alt: te_top placed after the repair stage

.. image:: te_top_route_5_congestion.png
   :width: 400
   :alt: congestion of the route after the repair stage

The placement after the repair stage, with the hub units, the spine and
the fetch units highlighted, and the congestion map of the route after it,
both from ``make top-congestion``.
