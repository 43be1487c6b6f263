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
