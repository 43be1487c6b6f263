Top: the fourth ECO stage, stopped at its own gate
===================================================

``flow/te_top/eco4.tcl`` with ``flow/te_top/eco4_extract.tcl``, on the
third ECO stage's routed database (``eco3.odb``, the layout of
``top-final-9`` and ``top-final-10``), 8 threads, beside the sign-off run
of ``top-final-10``. The stage stopped before its detailed route, at its
own check of the changed nets, so it left no routed database. Its rule in
the Makefile stays (``TOP_ECO=4``), and the default stays at the third
stage.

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
* 182 of those in pair 0's left strip are ``wire`` repeaters of the
  repair stage, each the middle repeater of a straight vertical net from
  the hub's top edge (y 144 to 148 um) to the channel above pair 0 (y 240
  to 241 um), with driver and sink at x 112 to 131 um, over the coded
  buffer. Repair put each at its net's middle, over the SRAM, and
  legalisation moved it to the nearest free row, 17 to 35 um away in the
  strip: each such net runs across and back, and the strip's vertical
  layers carry 364 net ends that have no pin of their own there.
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
marker nets, before an incremental global route and a detailed route of
the changed nets. Its gate: on global-route parasitics, no pin of a
changed net over 300 ps of slew at SS and no setup or hold miss through
one.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Timer before the edits (extraction of the third stage's route)
     - setup +12.0 ps, hold +4.7 ps, no slew violation: the figures of
       ``top-final-9``
   * - Buffers taken out
     - 245 (160 in pair 0's left strip, 81 in its right strip, 4 in pair
       1's), 32 kept for a span over 120 um; 245 nets joined, 23,204 um of
       straight spans
   * - Scan-input repeaters
     - 46 on the 16 nets (2 to 4 a net; the nets' worst pins were 260 to
       1,254 ps at SS), legalised with every other cell locked, largest
       move 0.7 um
   * - Nets without wires before the detailed route
     - 363
   * - Changed nets, global-route parasitics
     - worst slew 1,331.3 ps, setup slack -98.1 ps, hold slack +49.5 ps:
       the gate stopped the stage
   * - Changed nets, placement (Steiner) parasitics, read afterwards on
       the stage's saved database
     - worst slew 238.9 ps (``spine_data[11]``, a marker net with its old
       driver), joined nets 90 to 100 ps with 278.7 ps or more of setup
       slack, scan-input segments at most 175.1 ps

Two starts before that one stopped on faults of the script, each mended in
the next: ``remove_buffers`` stopped with GRT-0703 in the incremental
global route's update, so the stage now moves the sinks itself; deleting
the buffers and their nets at once made ``global_route -end_incremental``
crash in ``updateDirtyRoutes``, so they are now deleted after it.

Why the gate stopped it
-----------------------

The incremental global route gave the changed nets long detours. The
guides of the 363 nets reach beyond their pins' bounding box by a median
of 22.3 um, by more than 50 um for 119 of them and more than 100 um for
89, up to 158 um; 12 of the 62 scan-input segments are among them.
``net27210``, a joined net from the hub's top edge at x 140.8 um to the
channel at x 139.9 um, got guides out to x 263 um, the leg's right edge,
for a span of 93 um; ``net27096`` beside it got a straight column over
the coded buffer. In its model the vertical layers over pair 0 are full,
although on the detailed route 202 of the 692 M5 tracks over the coded
buffer are taken at y = 197 um. A detailed route along such guides would
give those nets several hundred um of wire each, and the slews that the
gate read.

So the repeaters that crowd pair 0's strips are the cause of the halo's
markers, and the cure is where the repair stage places them: with the
strips closed to repair buffers that serve neither neighbour, or with
the coded buffers' columns given their real capacity in the global
route, before the first detailed route. On the routed database the
incremental global route cannot take them out. This is the fourth route
of the top aimed at the halo's markers, after the route of every net in
the first and second ECO stages (runs ``top-final-7`` and
``top-final-8``) and the third stage's route of the marker nets with the
rest kept (run ``top-final-9``); the routing and LVS items stay in
``signoff/pending`` with that cause.

Not done: the stage's detailed route, and a route of the joined nets on
guides drawn by hand straight over the coded buffers, which the router
would accept but which was not written or tried.
