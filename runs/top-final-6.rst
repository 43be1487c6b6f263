Top: ECO stage with a new route of every net
============================================

The ECO stage (``flow/te_top/eco.tcl``) ran on the detailed route of run
``top-final-5`` and its extraction (``build/te_top/eco.spef``), with the
stages before it unchanged, at 12 threads. Its repair and clock changes
closed setup, hold and port skew in its own timer, but its route of every
net from the guides did not converge and was stopped after round 5, so the
run has no routed database and no sign-off run. The cause is the repair's
slew buffers in pair 0's fetch strips, where the route was already
tightest. The top's sign-off figures
stay those of ``top-final-5``.

Port registers
--------------

The sign-off run of ``top-final-5`` failed port skew on the early side
(``u_spine/u_root/root_data[256]`` at 591 ps against a mean of 684 ps at SS).
That register is the head of scan chain 16, and in ``func`` mode the timer
still times ``scan_in[16]`` to its ``SI`` pin, so it counts as a port
register. The mean is that of all 11,153 ``core_clk`` registers, not of the
port registers. The ECO stage of ``top-final-5`` had left the scan ports out
and taken the port registers' own mean, and so had moved 38 leaf buffers of
drain registers that were within the limit. The stage now uses the same set
(691 ``core_clk`` and 92 ``cfg_clk`` port registers, as many as the sign-off
command counts) and mean, and a limit per clock of 5% of its period.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` port registers, ECO stage's timer at SS
     - Before
     - After
   * - Mean of all registers
     - 727.8 ps
     - 727.8 ps
   * - Earliest, latest against the mean
     - -98.1, +23.2 ps
     - -35.0, +23.2 ps
   * - Beyond 44.6 ps
     - 3
     - 0

The three early registers (``root_data[256]``, ``root_data[271]`` and
``root_starts[51]``, chain heads and tails behind the root stage's clock
gate) got 5, 3 and 2 ``BUFx2`` buffers before their clock pins. The
stage's timer carries the SDC's 5% late derate, so its arrivals are about
6% above the sign-off command's. A first start of this run held both clocks
to 30 ps. It moved seven ``cfg_clk`` leaf buffers (limit 89.3 ps) and
then delayed 40 registers that the moves had made early, and was stopped
before its repair.

Repair and changes
------------------

Since every net is routed again, the repair kept wider margins than in
``top-final-5``: 10% on slew and capacitance, 10 ps on setup and 8 ps on
hold.

.. list-table::
   :header-rows: 1

   * - Figure, ECO stage's timer (SS and FF)
     - Before
     - After repair
   * - Setup WNS (TNS)
     - -62.1 ps (-440.8)
     - +13.4 ps (0)
   * - Hold WNS (TNS)
     - -19.7 ps (-321.4)
     - +8.0 ps (0)
   * - Slew violations
     - 143
     - 3
   * - Worst clock-pin slew
     - 107.9 ps (``u_reset/cfg_port_rst_n``)
     - 81.9 ps (bank 7's SRAM)

The repair found 233 slew violations and inserted 298 buffers in 231 nets,
resized 44 cells and 12 more for setup (threshold voltage), and inserted 348
hold buffers. The three slews left are on nets that the repair buffered,
whose driving segment keeps the parasitics of the whole routed net until it
is extracted again (``leg_trunk22476``, a ``BUFx4f`` over 52.7 fF, 334 ps).
The stage trimmed 16 VDD stripe ends at tile 6's pin edge (item K of the
design review) and split the ``cfg_clk`` net of ``u_reset/cfg_port_rst_n``.
In all 713 cells were new, resized or moved, and the legaliser moved none
of the others.

Route
-----

The incremental global route gave new guides to 1,131 nets and guides to
657 new nets (617,968 guides against 600,158). The detailed route of every
net from those guides then lagged the detail stage of ``top-final-5`` from
its first round on:

.. list-table::
   :header-rows: 1

   * - Round
     - Detail stage, ``top-final-5``
     - ECO stage, this run
   * - 0
     - 20,321
     - 28,571
   * - 1
     - 5,407
     - 10,848
   * - 2
     - 5,223
     - 10,515
   * - 3
     - 762
     - 5,462
   * - 4
     - 432
     - 4,578
   * - 5
     - 277
     - 4,389

At round 5 the route had run 1 hour 52 minutes, and with about 200
violations a round gone it was stopped.

Two scratch routes at six threads each, with every wire taken up as in the
ECO stage and no other change, separated the causes. The detail stage's
database gave the detail stage's counts exactly (1,256 and 3,766 markers
at 10% and 20% of round 0, 20,321 after it), so a route of every net on a
database that was routed before behaves as a first route. The ECO stage's
placed database gave the ECO stage's counts exactly (2,410, 5,877 and
28,571). The extra violations therefore come from the ECO stage's 713
changed cells and the guides of their nets.

Both scratch routes ran their round 1 as well (5,407 and 10,848 markers,
as in the two full runs) and wrote their markers. By 25 um square (lower
left corner, um):

.. list-table::
   :header-rows: 1

   * - Square
     - Detail stage's database
     - ECO stage's database
     - New or resized cells in it
   * - (75, 175), pair 0's left strip
     - 748
     - 4,815
     - 58 (35 ``BUFx2``, 21 ``BUFx3``)
   * - (150, 175), pair 0's right strip
     - 441
     - 1,274
     - 39 (18 ``BUFx2``, 17 ``BUFx3``)
   * - x 50 to 200, y 150 to 225 um, pair 0's strips
     - 1,634
     - 7,142
     - 170
   * - the whole die
     - 5,407
     - 10,848
     - 713

All of the increase lies in pair 0's strips, 30 to 50 um above their foot,
where the global route of ``top-final-5`` already overflowed and where the
pair stage's ``spine_data`` nets rise from the hub strip (2,227 of the
markers' net names in the (75, 175) square). The cells added there are the
repair's slew buffers on those nets and on the leg's nets
(``leg_trunk22476``: a ``BUFx4f`` at (116, 148) um driving pair 0's two
``pair_data[208]`` registers at (93, 204) and (168, 201) um), which the 10%
slew margin of this run doubled (233 slew violations found, 110 with 2% in
``top-final-5``). The hold cells are elsewhere (4 of the 348 in the two
squares).

Next
----

The ECO stage's repair is to keep its slew buffers out of pair 0's strips.
Its slew and capacitance margins are back at 2% (``flow/te_top/eco.tcl``
after this run), and a scratch copy of the stage, stopped before its
detailed route, placed the change:

.. list-table::
   :header-rows: 1

   * - ECO stage on the detailed route of ``top-final-5``
     - 10% (this run)
     - 2% (scratch, to placement and global route)
   * - Slew violations found, buffers inserted
     - 233, 298
     - 110, 114
   * - of those buffers in pair 0's strips (x 50 to 200, y 150 to 225 um)
     - 161
     - 44
   * - New or resized cells, all and in pair 0's strips
     - 713, 214
     - 510, 89
   * - In the (75, 175) square
     - 58
     - 16
   * - Setup, hold after repair (stage's timer)
     - +13.4, +8.0 ps
     - +13.4, +8.0 ps
   * - Slews left (stage's count, stale parasitics on buffered nets)
     - 3
     - 23

Whether the route converges with 2% is not yet known. A long net that
crosses the strips could also be repaired at its driver or below the
strips rather than beside its loads, which is not done yet. Setup, hold and
the port-register changes add few cells there (31 hold cells in the
strips). Each route
from the guides takes about 1 hour 45 minutes at 12 threads, and the
sign-off run 1 hour 50 minutes, so the next run of the stage starts at the
beginning of a session.

What is open
------------

Routing, DRC, LVS, slack, electrical and clocks of the top stay open with
the figures of ``top-final-5``. The ECO stage's repair and port-register
changes are judged in its own timer only, on parasitics that are stale for
the nets it changed.
