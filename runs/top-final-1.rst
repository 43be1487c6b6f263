Top: first pass from placement to GDS
=====================================

``make top-final`` (6 threads, 12 for routing) ran at acccb66 and 60622a2 on
the tiles' final views from ``tile-final-4``. The floorplan and global
placement read the functional constraints before the two scan false paths
of db06d19 and 60622a2 were added, and the stages from the clock tree on
read them. Every slack here rests on the SRAMs' typical-only views with
their 10% derate, so slow-corner figures that involve an SRAM are
estimates.

Floorplan and grid
------------------

The grid now goes up to an M8 and M9 mesh of 1.6 um straps at a pitch of
21.6 um, joined to the M7 straps. The floorplan writes the bump sites,
staggered rows on a 43.2 um grid over every other M9 strap of each net, as
the feed points of the sign-off drop analysis
(``signoff/te_top.bumps.toml``)::

    floorplan: L of 526.608 x 427.680 um, notch corner at (263.844, 130.410), pair 261.684 um wide

Placement gave the same figures as ``top-place-3``, now with the two scan
paths through the tiles excepted in functional mode (setup 0 failing
endpoints, worst hold +21.6 ps, 93,640 um2 of instances).

Clock trees
-----------

The trial of ``top-cts-0`` stopped in hold repair on paths from
``cfg_clk`` to ``core_clk``. Two more causes showed once the trees were
read at the fast corner:

* The ``core_clk`` registers were clocked about 410 ps after the root, the
  ``cfg_clk`` registers about 218 ps, so every path between the clocks
  needed about 190 ps of hold delay.
* The SRAMs, joined to the nearest leaf, were clocked up to 290 ps after
  their registers, because the nearest ungated leaf of the activation banks
  lay 44 to 161 um away. Every address and data pin then needed about
  130 ps of hold delay.

The clock tree stage now joins each SRAM, through a BUFx8 half way, to the
nearest net of its register tree whose driver switches 110 to 160 ps before
the mean register clock. An SRAM reads out 218 ps after its clock and holds
its inputs for 50 ps, so an early clock costs only setup slack on the short
paths into it. Then BUFx12 buffers are added at the root of ``cfg_clk``
until its mean register latency reaches that of ``core_clk`` at the fast
corner::

    cts: 15 buffers at the cfg_clk root, mean register latency 407.9 ps (core_clk 410.8 ps) at the fast corner
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 3538 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9833 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-0
     - This run
   * - Hold before repair (ps)
     - -291.1 (``cfg_clk`` to ``core_clk``)
     - -149.1 (scan input of a leg register)
   * - Hold TNS before repair (ps)
     - -213,261
     - -85,163
   * - Hold repair
     - stopped at 10,932 buffers (RSZ-0060)
     - 9,833 buffers, worst hold +3.4 ps
   * - Setup after repair (ps)
     - -203.8 (shift-only)
     - +19.4, no failing endpoint
   * - Instances after the stage
     - n/a
     - 52,372

The worst endpoints before repair were scan inputs, where a chain passes
between gated and free branches of ``core_clk``, whose latencies the tree
builder balances only coarsely (478 ps of skew over all sinks at SS, the
SRAMs included). How the 9,833 buffers divide between scan and functional
paths was not counted.

Global route
------------

The first global route of the new stage ran 30 rounds in 100 minutes, each
round slower than the one before, then dropped the clock tree's double
spacing rule from one trunk net and started its 30 rounds again::

    [INFO GRT-0102] Start extra iteration 30/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_spine\/g_pair\[0\].g_side\[0\].u_pair\/data_clock
    [INFO GRT-0102] Start extra iteration 1/30

A run of 10 rounds did the same after its ninth. It was stopped, as was the
first. The route stage now takes the rule off all 60 nets that carry it
and runs 10 rounds. Repair on global-route parasitics (680 buffers, 324
resized cells for 611 slew misses) was tried in a copy of the stage, and
its incremental route after detailed placement had not ended after 15
minutes, so the stage no longer repairs and the route goes to the detailed
router as it is. The committed route was made by a copy of the stage that
differs only in its output paths (18.5 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1651920        327218           19.81%             2 /  1 / 80
    M3             2119353        504707           23.81%             0 /  3 / 715
    M4             1627018        377398           23.20%             4 /  1 / 270
    M5             2118403        491562           23.20%             1 /  2 / 502
    M6             1661243        430240           25.90%             6 /  1 / 1110
    M7             1683283        274824           16.33%             0 /  2 / 325
    Total         10861220       2405949           22.15%            13 / 10 / 3002
    [INFO GRT-0018] Total wirelength: 1510788 um

On global-route parasitics setup is -76.2 ps (TNS -5,934 ps) and hold
-184.2 ps, with 600 or so slew misses, most within 1 ps of the limit. These
are estimates, and the detailed route and extraction decide. ``make
top-congestion`` found no full gcell edge and no marker at the spine
channel's mouth or in the hub strip, and no marker names a ``res_out_`` or
drain net::

    spine_mouth box 243.8 85.4 283.8 130.4 um
    M2         76.1    100.0     13.1%         0
    M4         75.8    100.0      7.7%         0
    M6         64.0    100.0      5.6%         0
    overflow markers inside the box: 0
    hub_strip box 223.8 130.4 263.8 150.4 um
    overflow markers inside the box: 0

The 4,090 markers lie over the vertical leg's coded buffers and fetch
strips, on the spine, leg and coded-word nets (``spine_data`` 9,582
mentions, the fetch units 5,691, the pair stages 4,577).

.. image:: te_top_route_2_congestion.png
   :width: 400

Detailed route
--------------

``make top-final`` then started the detailed route (12 threads) from this
global route. Its first round ended with 27,684 violations after 25
minutes, and the second ended with 10,150 about 40 minutes later::

    [INFO DRT-0199]   Number of violations = 27684.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 10150.

The route had not finished when this record was written, so fill, GDS, the
top's sign-off run, the flat timing and the top's scan shift on the final
database were not run. The next pass should start the detailed route with
far fewer full gcell edges. The markers and the congestion map put them
over the vertical leg's buffer columns and fetch strips, where the spine,
leg and coded-word nets run. Freeing M6 over the coded buffers, where the
top's M6 straps take about 13% of the layer, and taking back the 680 repair
buffers on global-route parasitics by a faster repair are the first
candidates.

Still open
----------

* Detailed route, fill, GDS and the top's sign-off run.
* Flat timing and ``scan-shift-top`` on the final database.
* The top's hand-off views (``make top-views``).
* 9,833 hold buffers after the clock tree. Their split between scan and
  functional paths was not counted.
