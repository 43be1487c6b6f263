Top: trial global route of the vertical leg
===========================================

``make top-route`` (6 threads) on the RTL of cc2f1fb and the flow of
abfec26, with the tiles as placed abstracts from ``make tile-abstract`` on
the tile RTL of the same tree. Every slack below rests on the tile's
abstract with ideal clocks and on the SRAMs' typical-only views with their
10% derate, so it is an estimate. The route is global only.

The global route of 30 rounds ends with 3 overflow, all on M6 in three
adjacent gcells of pair 2, and none at the spine channel's mouth, in the hub
strip or on the ``res_out_`` nets. It is not yet zero, and the rounds that
removed the overflow cost timing (see Still open).

Where the overflow was
----------------------

The placement of e6a223f was rebuilt with the new abstract and routed for
three rounds, as in `top-trial-placement.rst <top-trial-placement.rst>`_::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1686712        458547           27.19%             6 /  2 / 18869
    M3             2137101        610617           28.57%             2 / 14 / 61468
    M4             1641071        394178           24.02%             9 /  2 / 17086
    M5             1874772        417724           22.28%             2 /  8 / 21455
    M6             1469308        498624           33.94%            10 /  1 / 35557
    M7             1474572        303625           20.59%             1 /  6 / 7962
    Total         10283536       2683315           26.09%            30 / 33 / 162397

The router's markers name the nets in each full gcell. Over tile 0 and
tile 2 they were the leg's wires and the repair buffers on them, for
example::

    net26069: wire26072/A BUFx12f (90.2, 242.7)   wire26073/Y BUFx12f (88.8, 150.4)
    net26438: g_pair[2].u_pair/pair_data[234]/D (90.9, 398.2)
              g_pair[1].u_pair/pair_data[234]/D (90.8, 305.1)   wire26442/Y BUFx16f (92.4, 271.4)

Every load of a leg wire sat in the left fetch strip (x = 88 to 97 um), so
each wire's Steiner tree, and the repair buffers on it, ran up that strip.
About 600 wires do not fit in a strip 12 um wide, and they spilled over the
left tile, where M7 is the only free layer and its straps leave gcells of
capacity 0. The horizontal overflow lay over the coded buffers next to the
left strip, where those spilled wires turned back on M6. Three other faults
added to it:

* The boxes of ``place.tcl`` let a box take as its own any cell that the
  global placer had left inside it, including cells that a later box should
  hold. Pair 2's return registers (``g_pair[2].u_pair/return_res_sum``)
  stayed in pair 0's strip, 200 um below their tile.
* The placer drew the sequencer, the configuration registers and part of
  the spine root up the leg (1,500 sequencer cells lay in the channels), and
  their wires to the hub ran down over tile 1.
* Each pair stage's one register per bit drove both tiles, so synthesis put
  a port-alias buffer on every tile spine net (2,136 ``BUFx2`` in
  ``u_spine``) and repair another 2,835 buffers on those nets.

Fixes
-----

Each fix was judged at placement and at a global route of three rounds
(scratch runs with the same settings). Overflow is after three rounds.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Overflow
     - Wirelength (um)
   * - 0
     - placement of e6a223f
     - 162,397
     - 1,697,914
   * - 1
     - one pair-stage register set per tile in its own strip, a box no
       longer takes another box's cells, leg stages held over the buffer
       columns, repeaters on the vertical leg's wires in the channels
     - 12,970
     - 1,397,976
   * - 2
     - hub units moved down into the hub, configuration port held with the
       upper slice, repeaters on every leg wire at each pair's edge and on
       pair 3's returns in the spine channel
     - 8,270
     - 1,401,172
   * - 3
     - repeaters on the returns of pairs 0 to 2 in the hub strip, and on
       pair 3's returns at the hub's edge
     - 7,832
     - 1,408,421
   * - 3
     - the same placement with M5 to M7 derated 15% in place of 25%
     - 2,875
     - 1,383,903

The pair stage keeps its latency and function. Each tile's copy loads on a
chunk or on a coded write to its own buffer, and the fetch unit and the
window read those registers only under their valid, so the ports see the
same values on every edge. The copies add 2,112 flops and their output
inverters, and remove the alias and repair buffers above, so the placed
cell count stays level.

The repeaters (``leg_repeater*``, 2,584 in all) are placed straight above or
below their leg register, in the hub strip, the channels and the spine
channel. From there each branch runs along a buffer column on M5 or M7 and
turns once on M6 into each fetch strip. Without them, repair puts its
buffers over the coded buffers, and legalization pulls them into a strip.

Of the 2,875 left in the last row, 1,788 lay over tile 6, on scan chain
wires from pair 3's left strip to root registers in the hub, for example
``g_pair[3].g_side[0].u_pair/pair_data[392]/SI`` at (353.5, 56.4) from
``u_root/hub_res_sum[244]/QN`` at (243.8, 58.0). The snake of 2.16 um bands
crossed the whole die. It now runs up and down columns split at the edges
of the buffer columns and at the inner corner, so no chain wire crosses a
tile or a pair of buffers sideways. The tile's chains are stitched as
before.

M5 to M7 are the only layers over the tiles and buffers, and carry long
straight wires with few vias, so they are derated less than M2 to M4, which
carry the cells' pins. One value, 15%, was tried on this placement, and the
committed route uses it.

Committed route
---------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1673604        347590           20.77%             0 /  0 /  0
    M3             2137101        507772           23.76%             0 /  0 /  0
    M4             1641071        401958           24.49%             0 /  0 /  0
    M5             2131743        483256           22.67%             0 /  0 /  0
    M6             1671728        422919           25.30%             1 /  0 /  3
    M7             1687980        254105           15.05%             0 /  0 /  0
    Total         10943227       2417600           22.09%             1 /  0 /  3
    [INFO GRT-0018] Total wirelength: 1512839 um
    [INFO GRT-0303] Global routing runtime = 00:56:34

The three full gcells lie at x = 163.0 to 164.7 um, y = 389.3 um, on the
edge of pair 2's right coded buffer, where its pins, the fetch unit's read
data and the leg's branches into the right strip meet::

    srcs: net:g_fetch\[5\].u_fetch/read_data\[197\] net:leg_trunk22133 ... net:net27934
    comment: capacity:7 usage:8 overflow:1

``make top-congestion`` found no full gcell and no marker at the two places
of the review::

    spine_mouth box 243.8 85.4 283.8 130.4 um
    layer     mean%     max%      full  overflow
    M2         75.2    100.0     11.2%         0
    M4         75.1    100.0      6.7%         0
    M6         58.1    100.0      3.9%         0
    overflow markers inside the box: 0
    hub_strip box 223.8 130.4 263.8 150.4 um
    M2         70.4    100.0      9.8%         0
    M4         52.7    100.0      2.0%         0
    M6         36.3    100.0      4.2%         0
    overflow markers inside the box: 0

No marker names a ``res_out_`` net.

.. image:: te_top_route_1_congestion.png
   :width: 400

The map shows every macro as full, because it blocks the layers below its
top. The placement is in ``te_top_route_1.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement of e6a223f
     - This run
   * - Placed WNS (ps)
     - -30.8
     - -30.8
   * - Placed TNS (ps)
     - -51.6
     - -51.6
   * - Placed worst hold (ps)
     - +7.4
     - +21.6
   * - Slew, capacitance and fanout misses at placement
     - 182 pins
     - none
   * - Standard cells (without taps)
     - 39,879 (7,148 um2)
     - 40,006 (7,143 um2)
   * - SLVT share
     - 15.9%
     - 15.6%
   * - Global-route overflow
     - 162,397 after 3 rounds
     - 3 after 30 rounds
   * - Global-route WNS, TNS (ps)
     - not read
     - -899.8, -7,928.2

The two failing placed endpoints are still the shift-only paths from
``scan_in[10]`` and ``scan_in[11]`` to tile 5, and the next ten are shift-only paths to the
other tiles. The worst path that is not a shift path is +103.6 ps
(``u_cfg/start_request`` to ``noc_in_ready``). ``check-top`` passes
every item, with chains of 3,717, 3,718, 3,718 and 328 flops.

Still open
----------

* Overflow is 3, not 0. The rounds that removed the last few thousand
  moved wires onto long detours: the wirelength grew from 1.38 to 1.51 mm
  and the run took 57 minutes. On global-route parasitics the worst path is
  ``g_fetch[5].u_fetch/cw_weight[57]`` to tile 5 at -899.8 ps (two cells),
  then shift-only scan paths and leg wires to pair 2, all in pair 2. The
  route is not usable for timing as it stands. The next change should free
  M6 over the coded buffers: the top's M6 straps take about 13% of it there,
  and M5 can reach M7 straight through a via stack. That touches the power
  grid and its IR drop, so it was not tried in this run.
* 40,006 standard cells are above the limit of 36,000. About 11,500 are the
  output inverters that come with the QN-only flops, 3,800 repair buffers
  and 2,584 leg and return repeaters.
* Two mutants of the new pair stage survive in the function checks of the
  same RTL (all 96.7%, control 85%): ``pair_job_last`` inverted for tile 5,
  seen only through ``starved``, which the sequencer ORs over all tiles into
  ``WAIT_CYCLES``, and the reset term of a stage's clock-gate enable, whose
  registers are read only under valid. The first needs a test that makes one
  tile alone wait.
* Not run: clock tree, detailed routing, DRC, and a route at the slow and
  fast corners with extracted parasitics.
