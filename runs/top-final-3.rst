Top: first detailed route to GDS and the top's first sign-off run
=================================================================

``make top-detail``, ``make top-final`` (with ``TOP_ECO=0``, now the
default), the GDS and ``make top-views`` ran with the flow of fd71267 (the
detailed route's script differing there only in its comment) from the
global route of ``top-final-2``, which is unchanged; the stages
before it were held (``make -o``). The detailed route used 12 threads.
Then ``signoff run signoff/te_top.toml -j 12`` ran on the final database
and GDS, and the top's own checks after it. As in ``top-final-2``, every
slack rests on the SRAMs' typical-only views with their 10% derate.

Detailed route
--------------

The router now stops after its round 8. It repeated ``top-final-2``'s
rounds exactly (same global route, same thread count)::

    round  violations  minutes
        0      28,429       27
        1      10,971       32
        2       9,816       13
        3       4,174       13
        4       3,490        9
        5       3,076        8
        6       2,698        8
        7       2,511        6
        8       2,441       12
    in all                 129 (17 h 23 min of processor time)

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     40      0     48      0    142      0      8      0
    EOL                 11      0     41      0     44      0     51      0     25      0      2
    Metal Spacing       17      0     56      0     50      0    101      0     80      0      2
    Recheck              7      0      2      0      0      0      0      0      0      0      0
    Short               52      6    107      4     78      3    108      4    478      2      9
    eolKeepOut          48      0    144      0    199      0    288      0    178      0      6

Where the 2,441 markers of ``route_drc.rpt`` lie, in 25 um squares (lower
left corner, um): 1,405 in (75, 400) and 518 in (100, 400), that is 1,923
or four fifths at the top of pair 2's left fetch strip (x 92 to 108 um, y
400 to 424 um, the strip and the pin edge of ``g_fetch[4]``'s coded
buffer); 357 in (75, 175), 47 in (75, 150) and 25 in (75, 200), at the foot
of pair 0's left fetch strip over the hub strip; 64 in the foot's pair 3
column (x 325 um); the rest scattered. The nets named there are the leg
trunks (1,043 mentions), ``g_fetch[4]`` (813), ``g_pair[2].g_side[0]``
(500) and the AXI4-Lite write data (65).

The same two places hold most of the global route's overflow (its
congestion report, summed by 25 um square: 629 horizontal at (100, 400),
534 vertical and 331 horizontal at (75, 400); 354, 308, 276 and 180 at the
foot of the leg), out of 3,100 in all. The coded
buffers block M1 to M4, so over them M6 is the only horizontal layer, with
7 tracks a gcell after derating; the congestion map of M6 shows it full
over the upper part of the left coded buffer of pair 2, where the leg's
branches turn into the fetch strip. The tiles' pins are spread evenly over
their 84 um edge (the 512 ``spine_data`` pins from 1.1 to 82.9 um), so the
crowding comes from where the fetch and pair-stage cells sit in the strip,
not from the pins.

Clock tree trial
----------------

One scratch copy of the clock tree stage (not committed) added
``-distance_between_buffers 50`` to ``clock_tree_synthesis``, so that long
clock wires get buffers, and went on to the global route. On global-route
parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-2
     - Trial
   * - ``core_clk`` register arrivals (min, median, p99, max)
     - 684, 770, 970, 976 ps
     - 679, 750, 867, 877 ps
   * - Setup WNS, TNS
     - -29.2 ps, -1,418 ps
     - -82.1 ps, -3,364 ps
   * - Worst hold
     - -128.4 ps
     - -105.5 ps
   * - Full gcell edges
     - 3,100
     - 4,086

The spread shrank from 292 to 198 ps, but the SRAM branches then tapped
nets up to 266 um away, setup got worse and the overflow grew, so the
trial was not adopted.

Sign-off run
------------

``signoff run signoff/te_top.toml -j 12`` (signoff 1.6d) took 2 hours 4
minutes, the routing check last (7,436 s) and the DRC deck on 456 of the
die's 2,279 windows before it. Verdict ``SIGNOFF FAIL``: seven checks
passed outright (lock, size, design, bench, coverage, mutants, goals);
fourteen failed only because their pending rows, written before the top had
a layout, had nothing left under them, and those rows are gone (gatesim,
equiv, rtl, placement, macros, grid, antenna, power, corners, parasitics,
sdc, constrained, exceptions, levels). What failed on the design:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Figure (the tool's own line, shortened)
   * - structure
     - ``2 constant outputs``: ``axil_bresp[0]``, ``axil_rresp[0]``; ``4
       unread inputs``: ``axil_araddr[1:0]``, ``axil_awaddr[1:0]``
   * - crossings
     - ``275 crossings with no [[crossing]] entry``, all between
       ``cfg_clk`` and ``core_clk``
   * - routing
     - 2,433 rule violations and ``737 shorts``; opens pass
   * - drc
     - 450 markers in 11 rules (``M4.S.2`` 71, ``M5.AUX.3`` 82, ``M5.S.2``
       88, ``V5.S.1-2-3`` 80, ...), at (93 to 100, 407 to 418) um, at the
       foot of pair 0's strip and at (428, 45) um
   * - lvs
     - ``100 shorts: VDD to VSS to axil_wdata[11] to axil_wdata[12], ...``
   * - slack
     - ``setup/func/SS: -0.10581 ns``, 29 of 31,815 endpoints;
       ``hold/func/SS: -0.11336 ns`` (519), ``hold/func/FF: -0.097815 ns``
       (905); the same in shift mode
   * - electrical
     - ``slew/func/SS: 994 pins over; worst ... pair_data[336] ... 0.9252
       ns (at most 0.32)``; one output at 24.25 fF against 23.04
   * - clocks
     - ``port_skew/func/SS/core_clk: 0.069701 ns (at most 0.04464)``;
       ``slew/func/TT: 177.71 ps (at most 60)`` at 3 pins in ``g_fetch[4]``
   * - ir
     - ``drop/VDD: 2.2239 % (at most 2)`` at the input buffer at (61.6,
       1.4) um; ``drop/VSS: 2.1494 %`` at bank 0
   * - record
     - ``runs/signoff.csv has no row for te_top``: the run was made without
       ``--record``

Figures of the run: 52,372 placed cells, 42.5% utilization of the core
with the macros, 1.38 million um of wire, 199.7 mW (177.5 mW in the macros:
each tile copy counts with the 7.219 mW of the tile's own run, design
review item C, and the SRAMs with what their views state).

The structure and crossings failures are the specification's, not the
layout's: the configuration port answers only OKAY or SLVERR and ignores
address bits [1:0] (Maesteg-TE interface), and ``cfg_clk`` is divided from
``core_clk`` outside the block with coinciding edges (Maesteg-TE
specification, Clocking). ``signoff/te_top.toml`` now lists those ports
under ``[[allow]]`` and relates the two clocks. ``signoff run ... --only
structure,crossings`` with that configuration then failed only on the two
stale pending rows, now removed.

The top's own checks on the final database and this run's outputs:
``make scan-shift-top`` passed (20 chains, 42,529 flops, 3,974 shift
cycles, 75 minutes), ``make layout-figures-top`` passed (SLVT 12.2%,
widest channel 12.00 um, pins on their edges), and ``make flat-timing``
failed on the timing misses (setup -105.8 ps at SS, hold -113.4 ps at SS
and -94.6 ps at FF), after three faults of the script had been mended
(``runs/own-checks.rst``, Flat timing). ``make top-views`` wrote the LEF,
netlist, SPEF and the SS, TT and FF Liberty and SDC, one corner a session,
in 6 minutes.

The layout picture is ``te_top_final_3.png``.

Still open
----------

* The detailed route: 2,441 violations after round 8, four fifths at the
  top of pair 2's left fetch strip, where the leg's branches turn over the
  coded buffer on M6, the one horizontal layer there. The next pass has to
  spread or move the fetch and pair-stage cells there (or widen the strip,
  which changes the frozen outline), judged at global route before another
  detailed route.
* Hold after routing: the clock trees are repaired on an M5 wire estimate
  that the routed trunks miss by up to 200 ps (905 endpoints at FF).
* Slew on the long leg and return nets (994 pins at SS), which were not
  rebuffered after the clock tree stage.
* Static IR drop 2.2% against 2%, worst at the bottom edge and at bank 0.
* The run's figures in ``runs/signoff.csv`` (a run with ``--record``).
