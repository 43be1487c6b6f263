Top: the third ECO stage, on trial
==================================

``flow/te_top/eco3.tcl`` as of commit a18d3d0, on the second ECO stage's
routed database of ``top-final-8`` (``eco2.odb``) with its own extraction
(``flow/te_top/eco3_extract.tcl``, 48 s), 12 threads, signoff 1.6d not
run on it. The machine was shared with the release run
(``release-1.0.rst``) from round 3 on.

What it is for
--------------

The sign-off run of ``top-final-8`` failed on two classes besides the
netlist-free ones: 11 pins over the 320 ps slew limit at SS, on 8 long
leg and return nets, and 9 router violations with 4 LVS shorts in the 2
um halo beside fetch unit 0's coded buffer and beside tile 0. A route of
every net takes three hours, so this stage keeps the other wires: it puts
one ``BUFx4f`` repeater on each net that has a standard cell's pin over
310 ps in its timer (at the middle of the span from the driver to the
farthest sink, or 3 um from a driver whose own output is over 250 ps),
and routes again only the repeaters' nets, the nets of the cells that abut
a repeater in its row, the nets that the second stage's markers name, and
the nets on and within 1 um of two pair registers on which the router had
stopped with DRT-1231.

The stage's timer, with the same extraction rules as the sign-off
command, gave the sign-off run's figures of ``top-final-8`` exactly
before its changes: setup +12.0 ps, hold +4.6 ps, the same 11 slews
(326.34 ps at ``leg_repeater24202/A`` in both).

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Worst pin before
     - Span
     - Repeater
   * - ``u_spine/return_res_sum[63]`` (``INVx4``, 205.6 ps at its output)
     - 483.4 ps
     - 76.8 um, routed with a detour (47.5 fF of wire)
     - middle, (173.72, 186.84) um, pair 0's right strip
   * - ``leg_trunk24184`` (``BUFx4f``, 183.1 ps)
     - 411.7 ps
     - 192.3 um, on M7 over pair 0's coded buffers
     - middle, (161.03, 242.73) um, channel above pair 0
   * - ``leg_trunk24117`` (``BUFx8``)
     - 398.7 ps
     - 189.1 um
     - middle, (102.60, 241.65) um
   * - ``u_spine/leg_data[1218]`` (``INVx1``, 383.5 ps)
     - 398.0 ps
     - 100.3 um, two sinks
     - beside the driver, (107.03, 144.18) um; both sinks
   * - ``u_spine/leg_write[3]`` (``INVx1``, 338.1 ps)
     - 343.1 ps
     - 92.2 um
     - beside the driver, (153.36, 148.23) um
   * - ``net31197`` (``BUFx4``, 183.7 ps)
     - 338.7 ps
     - 131.7 um, two sinks
     - middle over the SRAMs, legalised 34 um away to (96.12, 189.00)
       um, pair 0's left strip; the far sink
   * - ``u_spine/u_root/leg_trunk24509`` (``BUFx8``)
     - 328.6 ps
     - 169.7 um
     - middle, (347.00, 88.83) um
   * - ``leg_trunk24203`` (``BUFx8``)
     - 326.3 ps
     - 189.6 um
     - middle, (164.21, 241.11) um

Trials before the run
---------------------

Three starts of the stage stopped before or in its route, each on a fault
of the script or of the route that the fourth start mends:

.. list-table::
   :header-rows: 1

   * - Start
     - What stopped it
     - Change
   * - 1
     - At a threshold of 300 ps, 26 nets: 13 ``scan_in`` nets whose worst
       pin is a tile's input (458 to 1,257 ps, no limit in the tile's
       views; design review item O), 5 nets between 300 and 309 ps, four
       of them beside fetch unit 0's coded buffer. It stopped on an SRAM
       pin name with brackets
     - the tiles' and SRAMs' pins are left out of the threshold, which
       is 310 ps; pins are found through their instance
   * - 2
     - The cells within 2 um of 13 repeaters named 1,157 nets to route
       again, and the incremental global route was started after the
       edits, so the new nets had no guides
     - only the cells that abut a repeater in its row (45 nets in all);
       the incremental global route starts before the edits
   * - 3
     - DRT-1231 at 70% of round 0 (546 violations) on the SI pin of
       ``u_spine/g_pair[3].g_side[1].u_pair/pair_data[146]``, 90 um from
       the nearest repeater, whose net kept its wire; the first ECO stage
       had stopped on the same pin on the route of ``top-final-5``
     - the nets on and within 1 um of that cell and of the pair register
       that stopped the first ECO stage's incremental route are taken up
       (194 nets in all), and a DRT-1231 retries the route with the
       named cell's surroundings taken up

Route
-----

The fourth start took up the wires of 178 nets, 194 with the repeaters'
new nets; the incremental global route took up none besides. Pin access
took 7 minutes, the detailed route 2 hours 23 minutes up to round 40 (the
machine shared with the release run from round 3 on):

.. list-table::
   :header-rows: 1

   * - Round
     - Second ECO stage, every net (``top-final-8``)
     - This stage, 194 nets, the rest kept
   * - 0
     - 22,569
     - 1,298
   * - 1
     - 6,744
     - 199
   * - 3
     - 1,257
     - 76
   * - 6
     - 449
     - 12
   * - 12
     - 111
     - 10
   * - 40
     - 9
     - 10

The ten violations that remain lie where every route of the top left its
last markers: four M6 shorts at x 98.29 to 98.54 um, y 196.6 to 200.5 um,
between leg nets and buffered nets that come down beside the left edge of
fetch unit 0's coded buffer; four M2 spacings between ``spine_data[11]``,
``spine_data[107]`` and ``net26944`` and that SRAM's obstruction at x
98.71 um; and two M4 spacings between ``net31206`` and tile 0's
obstruction at x 86.62 um. Routing the nets of those markers again, with
the rest fixed, moved them along the same edge and did not clear them.

Result
------

The stage's database was extracted and timed by ``flow/te_top/eco_check.tcl``
(new, with ``eco_check_extract.tcl``; ``make top-eco-check
ECO_STAGE=eco3`` runs both; it gave the sign-off run's setup,
hold and 11 slews of ``top-final-8`` exactly on that run's database). Its
fill (``flow/te_top/final.tcl``) was run in a folder of its own for the
picture below; no GDS or sign-off run was made on it yet, since the
release run read the final database of ``top-final-8`` at the same time.

.. list-table::
   :header-rows: 1

   * - Figure (own timer, SS and FF, func)
     - ``top-final-8``
     - This stage
   * - Setup
     - +12.0 ps
     - +12.0 ps
   * - Hold
     - +4.6 ps
     - +4.7 ps
   * - Slew over 320 ps
     - 11 pins
     - none
   * - Capacitance
     - none
     - none
   * - Router's rule violations
     - 9 (4 M6 shorts)
     - 10 (4 M6 shorts)

The sign-off command's electrical check then ran on that filled database
in the same folder (``signoff run signoff/te_top.toml --only
electrical,routing -j 4``, 32 minutes to the electrical verdict): it
finds no pin over a limit in either mode at any corner, worst slew 308.0
ps at SS (``u_spine/g_pair[3].g_side[1].u_pair/_1065_/Y``, an ``INVx1``
that the stage's 310 ps threshold left alone), 279.5 ps at TT and 268.5
ps at FF (``leg_repeater24187/A``), and fails only on its item "nothing
fails under the pending row te_top:electrical: remove the row". The row
is removed. Its routing check (51 minutes in all) finds the router's 10
violations, all under the pending row, and the same 4 M6 shorts:
``net26799`` to ``net26856``, ``net27120`` to ``net31220``, ``net26878``
to ``net26944`` and ``leg_trunk22500`` to ``net27062``, at x 98.37 to
98.46 um, y 196.6 to 200.5 um. LVS, DRC and the other checks were not run
on this database.

So the repeaters clear the slew class without cost to setup or hold, and
the halo's markers stay: their cause is the number of nets that the
floorplan brings down beside that SRAM edge, for the floorplan to fix
when the top is built again. The Makefile now takes this stage's route to fill (``TOP_ECO=3``);
its complete sign-off run is the next step.

.. image:: te_top_final_9.png
   :width: 480
   :alt: te_top after the third ECO stage's route and fill
