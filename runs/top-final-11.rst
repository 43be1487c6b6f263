Top: the fourth ECO stage, three forms, no routed database
==========================================================

``flow/te_top/eco4.tcl`` with ``flow/te_top/eco4_extract.tcl``, on the
third ECO stage's routed database (``eco3.odb``, the layout of
``top-final-9`` and ``top-final-10``), run by hand beside the sign-off
runs of ``top-final-10``: the first form at 8 threads (commit 2c94ba6),
the last at 12. None left a routed database. The stage's rule in the
Makefile stays (``TOP_ECO=4``), and the default stays at the third stage.

Why the halo keeps its markers
------------------------------

Every route of the top left its last markers in pair 0's left fetch
strip, the 12.1 um between tile 0 (x up to 86.616 um) and fetch unit 0's
coded buffer (from x 98.712 um), most of them in that SRAM's 2 um halo at
y 183 to 202 um. The third stage's filled route (run ``top-final-9``) was
read there with OpenROAD's Python interface and a reader of its DEF:

* The markers' nets do not cross the SRAM on M6, as the earlier records
  said. ``net26856``, for one, runs up the strip on M3 (x 96.85 um) from
  the hub's top edge, on M5 at x 97.64 um, then on M7 at x 98.32 um, in
  the halo, from y 184.3 to 196.6 um, and drops from M7 through M6 to M5
  there. The four M6 shorts are the landing pads of such stacks, side by
  side in the halo's last columns.
* The strips of pair 0 hold far more buffers that serve neither the tile
  nor the coded buffer beside them than those of the other pairs: of the
  buffers and inverters in each strip whose driver and every sink lie
  outside it, 191 in pair 0's left strip, 155 in its right strip, 25 and
  30 in pair 1's, 12 and 11 in pair 2's.
* 182 of those in pair 0's left strip are ``wire`` repeaters, each the
  middle repeater of a straight vertical net from the hub's top edge (y
  144 to 148 um) to the channel above pair 0 (y 240 to 241 um), with
  driver and sink at x 112 to 131 um, over the coded buffer. Most come
  from the placement stage's electrical repair (``repair_design`` in
  ``flow/te_top/place.tcl``): counted the same way, the strip holds 161
  ``wire`` buffers whose ends all lie outside it in the placement
  database, 162 after the clock tree, 178 after the repair stage and 184
  after the ECO stages. The net runs straight over the SRAM, where no
  cell may stand, so legalisation has moved each repeater to the nearest
  free row, 17 to 35 um away in the strip: each such net runs across and
  back, and the strip's vertical layers carry 364 net ends that have no
  pin of their own there.
* Vertical wires crossing y = 197 um on the third stage's route: 263 on
  M3, 195 on M5 and 125 on M7 in the left strip (336, 252 and 189
  tracks at 36, 48 and 64 nm pitch, before the power stripes), against
  202 on M5 and 265 on M7 over fetch unit 0's coded buffer (692 and 519
  tracks).

The stage
---------

The stage takes out each buffer in a strip whose driver and sinks all lie
outside that strip, within the pair's coded-buffer span and on opposite
sides of the pair, if its net's straight span is at most 120 um, so that
the joined net can run straight over the SRAMs on M5 and M7. It also puts
chains of ``BUFx4f`` repeaters on the 16 ``scan_in`` nets of the tiles
(design review item O), and takes up the wires of the third stage's
marker nets and of the cells that abut a new repeater.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Timer before the edits (extraction of the third stage's route)
     - setup +12.0 ps, hold +4.7 ps, no slew violation: the figures of
       ``top-final-9``
   * - Buffers chosen
     - 245 (160 in pair 0's left strip, 81 in its right strip, 4 in pair
       1's); 32 kept for a span over 120 um
   * - Hold bound (second and third forms), on the extraction
     - the hold slack at each sink less the whole delay from the driver's
       output to it, as though the joined net had none: 240 keep +11.5
       ps or more; 5 stay, the ``hold29838``, ``hold29847``, ``hold29882``
       and ``hold29888`` buffers of the AXI4-Lite link (bounds -50.1 to
       -2.7 ps) and ``wire30431`` on a leg net (-7.5 ps)
   * - Scan-input repeaters
     - 46 on the 16 nets (2 to 4 a net; the nets' worst pins were 260 to
       1,254 ps at SS), legalised with every other cell locked, largest
       move 0.7 um
   * - Changed nets on placement (Steiner) parasitics
     - worst slew 184.7 ps, setup slack 278.7 ps or more (the stage's
       check; hold is left to the bound above, since the estimate
       replaces the clocks' extracted parasitics too)

First form: incremental global route
------------------------------------

With the 245 buffers out, 363 nets had no wire. The stage's check then
read the changed nets on global-route parasitics: worst slew 1,331.3 ps,
setup slack -98.1 ps, and stopped. The incremental global route had
given them long detours: their guides reach beyond their pins' bounding
box by a median of 22.3 um, by more than 50 um for 119 of them and more
than 100 um for 89, up to 158 um (12 of the 62 scan-input segments among
them). ``net27210``, a joined net from the hub's top edge at x 140.8 um
to the channel at x 139.9 um, got guides out to x 263 um, the leg's right
edge, for a span of 93 um. In that route's model the vertical layers
over pair 0 are full, although on the detailed route 202 of the 692 M5
tracks over the coded buffer are taken at y = 197 um. Two starts before
it stopped on faults of the script: ``remove_buffers`` stopped with
GRT-0703 in the incremental route's update, and deleting the buffers and
their nets at once made ``global_route -end_incremental`` crash in
``updateDirtyRoutes``.

Second form: L-shaped guides by hand
------------------------------------

Without the incremental global route, each changed net got guides along
an L path, a corridor three gcells (1.7 um) wide on M5 and M7 for its
vertical leg and on M4 and M6 for its horizontal one, with via guides
from M1 to M7 at each pin and corner; the other nets kept their guides.
The check passed (above). After pin access the router stopped with
DRT-0218 ("Guide is not connected to design") on the last segments to
tile 6's two ``scan_in`` pins (``eco4_scan_3231738`` and
``eco4_scan_3531741``); the cause was not found.

Third form: bounding-box guides
-------------------------------

Each changed net got one guide a layer, M1 to M7, over its pins'
bounding box grown by a gcell. The router took them, and its round 0 went
as follows against the third stage's route of 194 nets:

.. list-table::
   :header-rows: 1

   * - Round 0 done
     - Third stage (``top-final-9``)
     - This form
   * - 10%
     - 242
     - 14,569
   * - 20%
     - 307
     - 15,101
   * - 30%
     - 470
     - 15,123
   * - 40%
     - 689
     - 37,762
   * - 50%
     - 740
     - 37,858

It was stopped there, 20 minutes into round 0. No violation report was
written, since the route was stopped, so the violations were not read.
The likely cause: the guides of the 240 joined nets are columns one to
three gcells wide over the coded buffers, at the x of their pins (112 to
131 um for those of pair 0's left strip), where the leg's wires already
take 265 of the 519 M7 tracks at y = 197 um, and many columns overlap.

What it settles
---------------

The repeaters that crowd pair 0's strips are the cause of the halo's
markers, and the cure is where the placement stage's repair places them:
with the strips closed to repair buffers that serve neither neighbour,
before the first detailed route. On the routed database neither
the incremental global route nor narrow guides drawn by hand carry the
joined nets over the coded buffers. This is the fourth route of the top
aimed at the halo's markers, after the route of every net in the first
and second ECO stages (runs ``top-final-7`` and ``top-final-8``) and the
third stage's route of the marker nets with the rest kept (run
``top-final-9``); the routing and LVS items stay in ``signoff/pending``
with that cause. The scan-input repeaters (item O) go with this stage
and are not in any layout.

Not tried: guides that spread the joined nets over the whole width of the
coded buffers, and a route of the joined nets alone with every other net
held as fixed wiring.
