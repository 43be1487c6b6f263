Own checks
==========

The sign-off command does not trace scan chains, simulate from an unknown
state, measure the latencies of the specification, read the layout figures
of the floorplan plan or time the two levels flat. The project's own checks
cover these. Each is a make target in ``scripts/checks.mk``, which the
Makefile includes, and ``make own-checks`` runs them all. Each writes under
``build/checks``, prints one ``CHECK`` line with its verdict and exits
nonzero on a failure, including a missing input, an unparsed line, a tool
error or a time-out.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Target
     - Script
     - Input (make variable, default)
   * - ``scan-shift-tile``, ``scan-shift-top``
     - ``scripts/scan_shift.py``
     - ``TILE_CHECK_DB``, ``TOP_CHECK_DB``, the final databases
   * - ``reset-x``
     - ``tb/reset_x_tb.sv``
     - the RTL, or a copy patched with ``RTL_PATCH``
   * - ``latency``
     - ``tb/latency_tb.sv``
     - the RTL, or a copy patched with ``RTL_PATCH``
   * - ``layout-figures-tile``, ``layout-figures-top``
     - ``scripts/layout_figures.py``
     - the final databases and ``TILE_CONGESTION``, the tile's gather report
   * - ``flat-timing`` (``-ss``, ``-ff``)
     - ``scripts/flat_timing.tcl``
     - final netlists and SPEF of both levels under ``SIGNOFF_OUT``

The simulations read the kit's Verilog models at run time.
``scripts/kit_models.py`` writes copies under ``build/checks/models``: the
RVT cell models renamed for LVT and SLVT, empty modules for taps, fillers
and decaps, 10 ps on every flop output, and the two SRAM models with their
write corrected (the kit's model ORs each write into the old word) and the
timing placeholders that Icarus cannot read removed.

Scan shift
----------

The script writes a netlist from each database with ``write_verilog``,
traces every chain from ``scan_out[i]`` back to ``scan_in[i]`` through scan
flops, buffers, inverters and tile instances, and counts its flops and
inversions. It then simulates the netlist in Icarus with both clocks at
10 ns, ``scan_en`` at 1 and every functional input unknown, so that
anything which leaks into a chain shows as X. A random pattern runs for the
longest chain plus 256 cycles. Each chain must stay unknown until the edge
equal to its length and then give the pattern back, inverted once per
inversion on its path.

The 10 ps on flop outputs keeps a zero-delay clock tree from racing a chain,
since a flop deeper in the tree would otherwise take its neighbour's new
value in the same time step.

.. list-table::
   :header-rows: 1

   * - Database
     - Chains (flops)
     - Inversions
     - Shift cycles
     - Run time
     - Verdict
   * - ``build/te_tile/place.odb``
     - 2 (1940, 1941)
     - even, odd
     - 2197
     - 2 min
     - PASS
   * - ``build/te_tile/cts.odb``, with its clock tree and 19 clock gates
     - 2 (1940, 1941)
     - even, odd
     - 2197
     - 3 min
     - PASS
   * - ``build/te_tile/final/final.odb`` (``make scan-shift-tile``)
     - 2 (1940, 1941)
     - even, odd
     - 2197
     - 3 min
     - PASS
   * - ``build/te_top/place.odb`` with ``build/te_tile/place.odb``
     - 20 (16 through the tiles of 1940 or 1941, three of 3012 to 3013 on
       ``core_clk``, one of 328 on ``cfg_clk``), 40,413 in all
     - even, odd
     - 3269
     - 48 min
     - PASS
   * - ``build/te_top/final/final.odb`` with ``build/te_tile/final/final.odb``
       (``make scan-shift-top``, run ``top-final-3``)
     - 20 (16 through the tiles of 1940 or 1941, three of 3717 to 3718 on
       ``core_clk``, one of 328 on ``cfg_clk``), 42,529 in all
     - even, odd
     - 3974
     - 75 min
     - PASS

The top adds no flop or inverter to the tile chains, so chains 0 to 15 are
exactly the tiles' own.

Four-state reset
----------------

``tb/reset_x_tb.sv`` starts ``te_top`` from the all-X state of Icarus, with
the SRAM wrappers and kit models as they are. ``core_rst_n`` is held low
for exactly 8 ``core_clk`` edges and ``cfg_rst_n`` for exactly 4 ``cfg_clk``
edges, the minimums of the interface manual. Every input other than the
clocks and resets stays unknown until the reset of its own domain ends.
After both have ended, one AXI4-Lite write, three reads and a write to an
unmapped offset run beside three load beats (kinds 0, 2 and 3) and a stall
of ``res_out_ready``, followed by 150 idle cycles.

The control outputs are judged at every edge of their own clock from the
first edge that samples their reset high:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Port
     - Judged
     - Reason
   * - ``noc_in_ready``, ``res_out_valid``, ``res_out_last``
     - yes
     - Handshake and framing of the two streams on ``core_clk``
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``,
       ``axil_bresp``, ``axil_rvalid``, ``axil_rresp``
     - yes
     - Handshakes and responses of AXI4-Lite on ``cfg_clk``
   * - ``res_out_data``, ``axil_rdata``
     - no
     - Data, defined only while its valid is 1
   * - ``scan_out``
     - no
     - Shift data, defined only with ``scan_en`` at 1

The target runs five phases of ``cfg_rst_n`` against ``core_rst_n``
(``+cfg_offset`` in ``cfg_clk`` cycles: -3, -1, 0, 1 and 3), so that either
reset can end first while the two still overlap.

.. list-table::
   :header-rows: 1

   * - ``cfg_offset``
     - ``core_clk`` edges judged
     - ``cfg_clk`` edges judged
     - Verdict
   * - -3
     - 231
     - 118
     - PASS
   * - -1
     - 231
     - 116
     - PASS
   * - 0
     - 233
     - 116
     - PASS
   * - 1
     - 235
     - 116
     - PASS
   * - 3
     - 239
     - 116
     - PASS

Icarus takes an unknown ``if`` or ``case`` condition as false, or as the
default branch, so an X that passes only through such a condition is not
seen. With ``cfg_rst_n`` asserted only after ``core_rst_n`` has ended
(``+cfg_offset=10``), the configuration registers resolved to 0 by this
rule before their reset came. That case lies outside the overlapping resets
that the interface manual describes and is not part of the target.

Latencies
---------

``tb/latency_tb.sv`` loads eight chunks of odd activations and, for every
tile, two count-1 words per chunk, then runs a job of two vectors of four
chunks. In even steps ``j`` the two words go to rows ``2j`` and ``2j + 1``,
and in odd steps both go to row ``2j``, so that every second chunk has
back-to-back words of one row. Probes in the RTL give the events.

* Bank read: the edge at which ``u_act_store`` grants a chunk read.
* Chunk in every tile window: the last edge after which a window half of
  every tile holds the chunk's data.
* Coded word at the tile pins: the edge that samples ``cw_valid`` at a
  tile.
* Accumulator update: the edge after which the word's row holds its sum,
  or for a vector's last word, the edge at which the shadow row holds it
  and ``res_valid`` is 1.

Edges are counted as in the specification's latency table, the first event's
edge included, so a window written four edges after the bank read counts 5.

.. list-table::
   :header-rows: 1

   * - Path
     - Measured
     - Samples
     - Limit
   * - Bank read to chunk in every tile window
     - 5 edges (every read)
     - 8 reads, 8 tiles each
     - at most 6
   * - Coded word at the tile pins to accumulator update
     - 7 edges (every word)
     - 128 words
     - at most 10

All 128 sums matched, which also confirms that each word read its own
chunk and that back-to-back words of one row were both counted.

Layout figures
--------------

``scripts/layout_figures.py`` reads the DEF (written from the database by
openroad) with the floorplan check's own reader and holds:

* SLVT share of the logic cells at most 25%, with taps, fillers and decaps
  left out,
* tile utilization, printed as a figure against the starting 52%,
* pin sides, pin layers and channels between tiles (at most 12 um), through
  the floorplan check's own functions,
* for the tile, the gather report of ``flow/te_tile/congestion.tcl``, read
  strictly. It must name the ``u_gather`` box inside the die, one row for
  each routing layer from M2 to M6 and the marker count, and nothing else.
  Every layer must show 0 gcells over capacity and the box no overflow
  marker.

The floorplan check now also prints the SLVT share of the placed design.

The tile ran on its final database with the flow's own gather report
(``make layout-figures-tile``). Before those existed, the target ran on the
clock-tree and global-route databases, with a gather report written under
``build/checks`` by the flow's ``report_box_congestion`` and ``unit_box`` from
``build/te_tile/route.odb``. The flow's report later came out identical:

.. code-block:: text

   u_gather box 37.9 18.4 80.3 69.1 um
   layer     mean%     max%      full  overflow
   M2         84.6    100.0     25.4%         0
   M3         78.2    100.0     11.9%         0
   M4         68.2    100.0      7.8%         0
   M5         60.9    100.0      0.7%         0
   M6         58.8    100.0      3.1%         0
   overflow markers inside the box: 0

.. list-table::
   :header-rows: 1

   * - Database
     - SLVT share
     - Utilization
     - Widest channel
     - Gather overflow
     - Verdict
   * - ``build/te_tile/cts.odb``
     - 21.1% (6816 of 32289)
     - 62.1%
     -
     - no report
     - FAIL, no gather report
   * - ``build/te_tile/route.odb``
     - 22.3% (6817 of 30582)
     - 60.7%
     -
     - 0 on M2 to M6, no marker
     - PASS
   * - ``build/te_tile/final/final.odb``
     - 22.3% (6817 of 30582)
     - 60.7%
     -
     - 0 on M2 to M6, no marker
     - PASS
   * - ``build/te_top/place.odb``
     - 15.9% (6344 of 39879)
     -
     - 12.00 um (4 channels)
     -
     - PASS
   * - ``build/te_top/final/final.odb`` (run ``top-final-3``)
     - 12.2% (6405 of 52372)
     -
     - 12.00 um (4 channels)
     -
     - PASS

Pin sides, pin layers and pin overlap passed in every run. The channels
between the stacked pairs sit exactly at the 12 um limit.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in ``sta``, one corner per session. It reads
the kit's Liberty for the corner, the SRAM views, the top's final netlist
and the tile's final netlist, links ``te_top`` with 8 ``te_tile`` instances,
reads the top's SPEF and the tile's SPEF once for each instance
(``read_spef -path``), and then the top's functional SDC with propagated
clocks. It fails on any missing file, on a link other than 8 tiles and on
any driver with loads but without parasitics. Setup is
judged at SS and hold at SS and FF. The reports go to
``build/checks/flat_timing``.

A trial on the synthesized netlists of both levels, with ideal clocks and
no parasitics (``FLAT_TOP_SPEF=none``), linked the 8 tiles and timed the
hierarchy in 36 s at SS. Such a trial always fails by design, and its hold
figures mean nothing before the clock tree and hold repair:

.. code-block:: text

   FIGURE flat_setup_wns_SS 254.7 ps (tns 0.0 ps)
   FIGURE flat_hold_wns_SS -14.0 ps (tns -27.9 ps)
   CHECK flat_timing SS FAIL: trial without parasitics, setup 254.7 ps, hold -14.0 ps
   FIGURE flat_setup_wns_FF 353.5 ps (tns 0.0 ps)
   FIGURE flat_hold_wns_FF -16.6 ps (tns -18585.8 ps)
   CHECK flat_timing FF FAIL: trial without parasitics, setup 353.5 ps, hold -16.6 ps

The first run on the final layouts (run ``top-final-3``) found 233,126
drivers without parasitics and 45,916 with some, and 2.9 million names of
the SPEF not found. Three faults of the script, now mended:

* OpenROAD's SPEF of a flat layout names ``|`` as its divider and writes
  the slashes inside names plainly (``u_ingress/_5646_``). OpenSTA finds
  such a name only with the divider ``/`` and the slash escaped
  (``u_ingress\/_5646_``), as a small case of two inverters showed. The
  script now copies a SPEF whose divider is not ``/`` into its output
  folder with the name map rewritten so, and reads the copy.
* The extractor writes no net for an output that drives nothing: the clock
  trees' dummy loads (4,083), 176 unused SRAM outputs, the four unread
  address bits and 36 other open outputs, 4,299 drivers in all. Only an
  unannotated driver with a load pin or an output port on its net now
  fails the check, and the count of both is printed.
* The SDC ends its functional scan false path at the tiles' scan inputs,
  pins of a leaf cell at the top but hierarchical pins in the flat netlist,
  so OpenSTA dropped it (warning 1551) and timed a scan path into a tile
  (-874.3 ps). The script sets the same exception through those 16 pins,
  and fails unless it finds exactly 16.

Then, with the sign-off run's extracted netlists and SPEF of both levels:

.. code-block:: text

   FIGURE flat_setup_wns_SS -105.8 ps (tns -1486.4 ps)
   FIGURE flat_hold_wns_SS -113.4 ps (tns -24449.1 ps)
   FIGURE flat_unannotated_SS 4299 drivers, 0 of them with loads
   CHECK flat_timing SS FAIL: setup -105.8 ps, hold -113.4 ps
   FIGURE flat_setup_wns_FF 172.8 ps (tns 0.0 ps)
   FIGURE flat_hold_wns_FF -94.6 ps (tns -14740.0 ps)
   FIGURE flat_unannotated_FF 4299 drivers, 0 of them with loads
   CHECK flat_timing FF FAIL: setup 172.8 ps, hold -94.6 ps

Setup and hold at SS equal the sign-off run's figures with the tile's
timing view; hold at FF reads 3.2 ps better flat (-94.6 against -97.8 ps).
The check fails on the top's own timing misses, listed under ``te_top:slack``
in ``signoff/pending``, and each run took about 6 minutes.

Runs on bad inputs
------------------

Each check was run once on a bad input kept under ``tests/cases``, and
failed.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - Check
     - Bad input
     - What it printed
   * - scan shift
     - ``bad_scan_shift_te_tile.v``: a flop of chain 0 with its scan enable
       tied low, chain 1 behind a clock gate with its test enable tied low
     - ``CHECK scan_shift te_tile FAIL: chain 0 stays unknown at scan_out
       for all 259 edges; chain 1 stays unknown at scan_out for all 259
       edges``
   * - reset
     - ``bad_reset_x_drain.patch``: the reset of ``res_out_valid`` removed
     - ``X at res_out_valid`` from the first edge after the core reset in
       every phase (``core edge 9`` at ``cfg_offset`` 0), then ``CHECK
       reset_x FAIL: unknown control outputs at cfg_offset -3 -1 0 1 3``
   * - latency
     - ``bad_latency_window.patch``: two more register stages in front of
       the tile window
     - ``CHECK latency FAIL: bank read to every window 7 edges (limit 6),
       coded word to accumulator 7 edges (limit 10)``
   * - latency
     - ``bad_latency_word.patch``: four more stages in front of the tile's
       C0 registers
     - ``CHECK latency FAIL: bank read to every window 5 edges (limit 6),
       coded word to accumulator 11 edges (limit 10)``
   * - latency
     - ``bad_latency_forward.patch``: the accumulator forwards only at a
       vector's end
     - ``ERROR edge 338: tile 0: word 3 at the pins at edge 297 never reached
       row 2 with 178``, one such line for each back-to-back word, then
       ``CHECK latency FAIL: 92 errors in the run``
   * - layout figures
     - ``bad_gather_congestion.rpt``: 6 gcells over capacity on M2 and 4
       markers in the box
     - ``FAIL gather.overflow: {'M2': 6} over capacity, 4 overflow markers
       inside the box``, then ``CHECK layout_figures te_tile FAIL: 1 checks
       failed``
   * - layout figures
     - ``bad_gather_congestion_layers.rpt``: the M6 row missing
     - ``CHECK layout_figures te_tile FAIL: ...: line 7 unparsed: 'overflow
       markers inside the box: 0'``
   * - flat timing
     - no final netlist yet, the default inputs
     - ``CHECK flat_timing SS FAIL: missing file
       build/signoff/te_top/layout/final.v``, and the same at FF
   * - flat timing
     - ``bad_flat_timing_one_net.spef`` for both levels, with the
       synthesized netlists
     - ``CHECK flat_timing SS FAIL: 260649 drivers without parasitics and 1
       with some``
   * - flat timing
     - the top's final SPEF given as the tile's (``FLAT_TILE_SPEF``), at FF,
       with the script as mended in run ``top-final-3``
     - ``FIGURE flat_unannotated_FF 243603 drivers, 239304 of them with
       loads``, then ``CHECK flat_timing FF FAIL: 239304 loaded drivers
       without parasitics (first: u_tile_0/_0885_/Y ...) and 8360 with
       some``

The RTL patches are applied to a copy of ``rtl/`` under ``build/checks``
(``make ... latency RTL_PATCH=tests/cases/bad_latency_word.patch``).

Runs on the final layouts
-------------------------

Every target has run with its defaults on the final databases and sign-off
runs of both levels. The latest runs:

.. list-table::
   :header-rows: 1

   * - Targets
     - Inputs
     - Result
   * - ``scan-shift-tile``, ``layout-figures-tile``
     - the tile's final database of run ``tile-final-8``
     - PASS: 2 chains of 1940 and 1941 flops, 2197 shift cycles (3 min);
       SLVT 22.0%, utilization 61.3%, gather overflow 0 on M2 to M6
   * - ``reset-x``, ``latency``
     - the RTL of commit 79bad91, which the tile's and the top's RTL of
       this commit equal
     - PASS: no control output unknown at the five ``cfg_clk`` offsets;
       5 and 7 edges
   * - ``scan-shift-top``, ``layout-figures-top``, ``flat-timing``
     - the top's final database and sign-off run of ``top-final-12`` (RTL
       before 79bad91)
     - PASS (``runs/top-final-12.rst``)

The top on the RTL of 79bad91 has no final database yet, so its scan
shift, layout figures and flat timing have not been run on it. The 8-lane
build was not simulated.
