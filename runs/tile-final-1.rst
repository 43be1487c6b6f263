Tile: clock tree, routing and first sign-off
============================================

``make tile-views tile-final`` at b39a42e (8 threads) took the placed tile
through the clock tree, hold and setup repair at SS and FF, global and
detailed routing on M2 to M6, fill, GDS and the hand-off views. Then
``signoff run signoff/te_tile.toml`` ran every check on the result.

Hold repair at the pin edge
---------------------------

The first clock tree run (port buffers as placed, BUFx2) inserted 3,360
hold buffers, and the global route of that database did not converge: after
25 minutes of rounds it still reported overflow, so it was stopped. A route
of three rounds on the same database gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              172490         92818           53.81%             7 /  0 / 867
    M3              246924        132747           53.76%             0 /  5 / 345
    M4              189752         67628           35.64%             6 /  0 / 759
    Total           907585        362145           39.90%            16 / 10 / 2428

against a demand of 288,713 and no overflow on the placed database. The
markers lay between x = 76 and 80 um, beside the pin edge, on port nets and
hold buffer nets. Of the hold buffers, 1,024 drove window register D pins,
736 sat between a port and its input buffer and 1,234 drove SI pins. The
window registers take every spine_data bit, and the pin budget lets an
input change 0 ps after the mean clock arrival, so each of them needs hold
delay.

The clock tree stage now makes every input port buffer an HB4xp67 delay
cell before hold repair. Hold repair then inserted 1,390 buffers, and the
global route had no overflow on any layer. A test session with HB2xp67 in
place of HB4xp67 still needed 2,525 buffers.

Global route repair at first left 7 pins of the scan enable network at a
slew of 693 ps, because repair ran with scan_en under case analysis. The
case analysis is now released around each repair_design, as at placement.

Detailed route and fill
-----------------------

The router reached zero markers in its eighth round (12,161, 2,514, 2,039,
123, 14, 8, 8, 0) in 62 minutes. Fill first stopped with::

    [ERROR DPL-0050] No fillers found for RVTN.

because each threshold flavour has its own implant, and fillers of all
three are now given.

Figures
-------

From ``signoff run signoff/te_tile.toml`` on this layout. Slack is with
extracted parasitics, 5% OCV and the specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (tile-place-2)
     - Routed (tile-final-1)
   * - Setup WNS at SS (ps)
     - +86.8, ideal clocks
     - +37.4
   * - Hold at FF (ps)
     - +7.7, ideal clocks
     - +3.7
   * - Clock skew, port skew (ps)
     - n/a
     - 26.4, 14.0
   * - Clock latency at SS (ps)
     - n/a
     - 247.7
   * - Cells, cell area
     - 3,946 um2
     - 30,582, 4,206 um2 (60.7% of the core)
   * - SLVT share
     - 24.8%
     - 22.3%
   * - Router markers
     - n/a
     - 0
   * - Power (workload, TT)
     - n/a
     - 6.99 mW
   * - Static IR drop
     - n/a
     - 0.22% (1.5 mV)
   * - DRC
     - n/a
     - 0 judged, 16,262 markers of 14 rules that stock blocks break too

Over the gather box (37.9, 18.4 to 80.3, 69.1 um) no layer has overflow, and
no marker lies inside it (``make tile-congestion``)::

    layer     mean%     max%      full  overflow
    M2         84.6    100.0     25.4%         0
    M3         78.2    100.0     11.9%         0
    M4         68.2    100.0      7.8%         0
    M5         60.9    100.0      0.7%         0
    M6         58.8    100.0      3.1%         0

.. image:: te_tile_final_1.png
   :width: 300

.. image:: te_tile_final_1_congestion.png
   :width: 300

What failed
-----------

Every check passed except ``electrical``, with 7 pins over the 0.32 ns slew
limit at SS::

    fail slew/func/SS: 7 pins over; worst c0_zero[81]$_DFF_P_/D 0.3543 ns (at most 0.32), input1721/Y 0.3515 ns (at most 0.32)

They are four cw_zero inputs whose delay cells drive long wires. An ECO
session on the routed database (repair_design with margins, hold repair,
incremental global route and detailed route of the 928 touched nets) showed
483,122 markers halfway through the router's first round, and was stopped.
The global route stage now repairs slew and capacitance with margins of 15%
and 10% before detailed routing, and the tile is routed again from there.
``record`` stays open until a complete run is recorded.

Second route (tile-final-2)
---------------------------

``make tile-views tile-final`` at 8aef4cd ran the global route stage again
from the same clock tree database, now repairing slew and capacitance with
margins of 15% and 10%. Repair resized 7 cells, and the router again reached
zero markers in eight rounds. ``signoff run signoff/te_tile.toml --record``
then passed every check but one, and its figures are in ``runs/signoff.csv``::

    SIGNOFF OPEN te_tile (not signed off): 25 passed; open: electrical
    fail slew/func/SS: 1 pins over; worst c0_zero[75]$_DFF_P_/D 0.3201 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-final-1
     - tile-final-2
   * - Setup WNS at SS (ps)
     - +37.4
     - +32.9
   * - Hold at FF (ps)
     - +3.7
     - +3.9
   * - Clock skew, port skew (ps)
     - 26.4, 14.0
     - 26.1, 13.7
   * - Pins over the slew limit at SS
     - 7 (worst 0.354 ns)
     - 1 (0.32009 ns)
   * - Power (workload, TT)
     - 6.99 mW
     - 7.22 mW
   * - Static IR drop
     - 0.22%
     - 0.22%

The power differs because the workload run now holds more jobs (added by
the mutant work), so its activity differs. The remaining pin is 0.09 ps over the limit, on a wire
that read below it with global-route parasitics. A second ECO session
swapped only its driver (HB4xp67 to HB3xp67) and destroyed the wires of its
two nets, but after the incremental global route the detailed router began
track assignment over all 30,000 nets (143,995 vertical wires), which would
have cost a full detailed route, so it was stopped. The pin stays listed in
``signoff/pending`` until the next full route of the tile.

ECO on the routed database (tile-final-4)
-----------------------------------------

The last pin was closed without routing. A new stage between detailed
routing and fill (``flow/te_tile/eco_find.tcl`` and ``eco.tcl``) extracts
the routed database, finds every pin within 5% of the 320 ps limit at SS,
and gives each such pin's driver its SLVT twin, which has the same footprint
and pins, so no wire moves::

    eco: c0_zero[70]$_DFF_P_/D slew 306.77 ps
    eco: c0_zero[73]$_DFF_P_/D slew 314.07 ps
    eco: c0_zero[75]$_DFF_P_/D slew 320.09 ps
    eco: c0_zero[76]$_DFF_P_/D slew 304.52 ps
    eco: input1709 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL
    eco: 4 drivers swapped

The first version swapped the cells in the same session as the extraction.
Extraction drops the router's patches from the database, and the sign-off
run of that GDS (``tile-final-3``) failed LVS on 10 missing M2 patches::

    fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 4.203 um, ...

The drivers are now found in one session and swapped in a fresh one. With
the pending row removed, ``signoff run signoff/te_tile.toml`` (run
``tile-final-4``, 33283f4) passed every check::

    SIGNOFF PASS te_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-final-2
     - tile-final-4
   * - Setup WNS at SS (ps)
     - +32.9
     - +32.9
   * - Hold at FF (ps)
     - +3.9
     - +3.9
   * - Pins over the slew limit at SS
     - 1 (0.32009 ns)
     - 0
   * - Power (workload, TT)
     - 7.22 mW
     - 7.22 mW
   * - SLVT cells
     - 22.3%
     - 22.3% (4 more of 30,582)
