Top: repair buffers kept out of the fetch strips, two trials
=============================================================

Design review item P traces the halo's router markers to repeaters that
serve neither neighbour of pair 0's fetch strips. Two trials tested the
cure before any route, each in a scratch clone of commit 2b2aeb6 with its
own build folder, reading the top's saved databases of the flow's
stages; the flow itself is unchanged. The patches are committed under
``flow/te_top/trials/``: each wraps a stage's ``repair_design`` so that
its new cells are legalised with every older cell locked and a
placement blockage over each fetch strip of pairs 0 to 2 (tile edge to
coded-buffer edge, the pair's height), after which the blockages go and
the stage continues as before.

Counts are of ``wire`` buffers in a strip whose driver and every sink lie
outside it (``repair_design``'s long-wire repeaters), read with
OpenROAD's Python interface.

A: the repair stage (``strips_repair_stage.patch``)
-----------------------------------------------------

``flow/te_top/repair.tcl`` on the clock tree stage's database (``cts.odb``),
then ``flow/te_top/route.tcl``, 8 threads. 627 cells of ``repair_design``
were legalised with the strips blocked, none failed, largest move 53 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (``top-final-5``'s databases)
     - Trial A
   * - Strip ``wire`` buffers after the repair stage, pair 0 left / right
     - 178 / 138
     - 162 / 119 (162 / 119 after the clock tree: none added)
   * - Setup / hold after the repair stage (global-route parasitics)
     - +10.5 / -1.7 ps
     - +10.5 / -1.7 ps
   * - Global route's overflow after the repair stage (route stage)
     - 721 gcell edges (M3 299, M5 225, M7 121, M6 65)
     - 766 (M3 283, M5 282, M7 130, M6 43)

So the repair stage adds only 16 of pair 0's left-strip repeaters, and
keeping those out changes nothing that the global route sees. 161 are
already in the placement database (``flow/te_top/place.tcl``, two rounds of
``repair_design`` after global placement).

B: the placement stage (``strips_place_stage.patch``)
-----------------------------------------------------

``flow/te_top/place.tcl`` on the global placement (``global.odb``), both
repair rounds wrapped as above. Its first start stopped on one cell
(``load_slew28303``) that found no legal site within 80 um with the strips
blocked (DPL-0036); the second start tries 200 x 100 um next, and
legalises without the blockages if that fails too.

The second start went through: round 0's 3,627 new cells were legalised
at the 200 x 100 um reach, round 1's 28 at 80 um, and the stage ran to
its end (8 threads, 7 minutes).

.. list-table::
   :header-rows: 1

   * - Figure (placement database)
     - Flow
     - Trial B
   * - Strip ``wire`` buffers, pair 0 left / right
     - 161 / 118
     - 0 / 0
   * - Cells in pair 0's left strip (area)
     - 2,164 (405.0 um2)
     - 1,939 (372.9 um2)
   * - Pass-through buffers in pair 1's strips
     - 15 / 20 (after the repair stage)
     - 0 / 0
   * - Port buffers in pair 2's strips (``input``, ``output``)
     - 8 + 3 / 7 + 12
     - 43 + 3 / 7 + 36
   * - Setup at placement (ideal clocks, SS)
     - no violating endpoint
     - no violating endpoint
   * - Hold at placement
     - +14.4 ps
     - +14.4 ps
   * - Half-perimeter wire length after mirroring
     - 1,180,104 um
     - 1,171,236 um (-0.75%)
   * - Design area
     - 93,630 um2, 42%
     - 93,630 um2, 42%

So the strips of pairs 0 and 1 hold no repeater that serves neither
neighbour once repair's own cells are legalised with the strips blocked,
at no cost in timing, area or wire length at placement. One side effect
was seen: more of the AXI4-Lite port buffers, whose pins stand on the top
edge over pair 2's coded buffers, sit in pair 2's strips (89 against 30),
since the ports' buffers were placed before the blocked legalisation and
held there. The trial stopped at placement: the clock tree, repair stage,
global route and routes that would show its effect on the strips'
overflow and on the halo's markers were not run. It is the next step for
the top, and a change to ``flow/te_top/place.tcl`` rebuilds every later
stage of the top (about ten hours to a routed, filled database).
