Tile: clock nets on M4 to M6, hold repaired after routing, M6 straps every 2.7 um
===================================================================================

The tile was built again from its floorplan by ``make tile-final
tile-views`` at 12 threads, on commit 7c64411: M5 straps every 5.4 um, M6
straps every 2.7 um, clock nets kept on M4 to M6 in the route, detail and
ECO stages, and hold repaired on the ECO stage's extraction of the detailed
route (``runs/tile-final-7.rst`` gives the causes).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-final-7``
     - This run
   * - First global route, overflow
     - 0 on M2 to M6
     - 0 on M2 to M6 (resources M3 246,924, M5 182,390, M6 100,637)
   * - Route stage, global-route parasitics
     - not kept
     - setup +53.9 ps, hold +5.8 ps
   * - Detailed route
     - 22 rounds, 2 h 17 min at 8 threads
     - 6 rounds (11,884, 2,384, 2,132, 114, 3, 0), 39 min at 12 threads
   * - ECO stage's timer on its extraction, before repair
     - (sign-off: hold -34.6 ps at FF)
     - setup +58.3 ps, hold +3.3 ps
   * - After the ECO stage's hold repair
     - n/a
     - hold +10.0 ps in the same timer: 32 delay cells inserted and 465
       cells resized for 533 endpoints under the 10 ps kept, and the wires
       of 6,080 nets around them taken up and routed again

With the clock nets on M4 to M6 the detailed route's extracted hold is +3.3
ps before any repair, against -34.6 ps at FF in the sign-off of run
``tile-final-7``, so the clock branch of that run is gone. The 10 ps kept
leaves room for the 4 to 6 ps by which hold inside a block reads worse in
flat timing than alone. The repair resized many cells as well as adding
delay cells, and the incremental route of the 6,080 nets that it took up
started with 11,104 violations.

The ECO stage's route of those nets reached zero violations in 8 rounds
(11,104, 1,371, 959, 42, 3, 2, 2, 0), and fill, GDS and the three views
followed.

Power and drop
--------------

``signoff run signoff/te_tile.toml -j 10 --only power,ir`` (signoff 1.6d,
10 minutes) on the final database::

    PASS  power        3 of 3 items passed, 515 s
            note: activity is counted from 2112.7 to 3511.4 ns of the run's 16452
    PASS  ir           2 of 2 items passed, 617 s
    figures: power_mw=14.819

.. list-table::
   :header-rows: 1

   * - Grid
     - Power over the window
     - ``VDD``
     - ``VSS``
   * - M5 and M6 every 5.4 um (``tile-final-5``, whole run)
     - 7.219 mW
     - 0.21%
     - 0.22%
   * - M5 and M6 every 2.7 um (``tile-final-7``)
     - 14.92 mW
     - 0.15% (1.03 mV)
     - 0.13% (0.91 mV)
   * - M5 every 5.4 um, M6 every 2.7 um (this run)
     - 14.82 mW
     - 0.24% (1.65 mV)
     - 0.21% (1.46 mV)

The drop is within the tile's 0.5%, close to the 0.25% to 0.3% that
scaling had given.

Sign-off
--------

``signoff run signoff/te_tile.toml -j 8 --record`` (signoff 1.6d, 17
minutes) on the final database, with the two pending rows of run
``tile-final-7`` taken out of ``signoff/pending`` first (a first start with
them in failed only on ``nothing fails under the pending row``)::

    SIGNOFF PASS te_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``tile-final-7``
     - This run
   * - Setup, func, SS
     - met
     - +66.1 ps (``c0_zero[54]`` to ``u_decode/position[95]``); +214.8 ps
       at TT, +287.9 ps at FF
   * - Hold, func and shift
     - -34.6 ps at FF (218 endpoints), -24.8 at TT, -13.6 at SS
     - +28.5 ps at SS, +15.5 at TT, +8.8 at FF (``spine_data[259]`` to
       ``u_window/g_half[0].chunk_q[259]``)
   * - ``core_clk`` port skew (limit 44.6 ps)
     - 57.8 ps at SS, 67 of 1,296 port registers over
     - 10.5 ps at SS, 8.0 at TT, 6.8 at FF, none over
   * - Clock-pin slew at TT (limit 60 ps)
     - n/a
     - 20.3 ps
   * - Slew (limit 320 ps) / capacitance
     - n/a
     - worst 307.2 ps at SS, 245.0 at FF / worst 16.2 of 23.0 fF
   * - Routing, LVS
     - n/a
     - 0 rule violations, shorts or opens; LVS passes
   * - DRC
     - n/a
     - passes on the 36 of 81 windows drawn
   * - Power, IR drop (steady window)
     - 14.92 mW; 0.15% / 0.13%
     - 14.82 mW; 0.24% (``VDD``, 1.65 mV) / 0.21% (``VSS``, 1.46 mV)
   * - Gate simulation, mutants, coverage
     - n/a
     - 11 runs from four start states on both netlists; mutants 100% and
       100% (95% of the control mutants by the tile's own bench alone);
       lines and branches 100%

The run wrote its 19 figures to ``runs/signoff.csv``.

Own checks on the final database
--------------------------------

``make scan-shift-tile layout-figures-tile`` (3 minutes)::

    CHECK scan_shift te_tile PASS: 2 chains of 1940 to 1941 flops (3881 in
    all), inversions even, odd, 2197 shift cycles
    CHECK layout_figures te_tile PASS: SLVT 22.0%, utilization 61.3%,
    gather overflow 0 on M2 to M6, pins on their edges

``make reset-x latency`` on the RTL of this commit passed too (no control
output unknown after both resets at the five ``cfg_clk`` offsets; bank read
to every window 5 edges, coded word to accumulator 7 edges).

Not run
-------

The top's stages on this tile's views, and the flat timing of both levels,
which needs the top's final database.
