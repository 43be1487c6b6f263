Maesteg-TE integration notes
============================

Maesteg-TE is delivered as one hard macro, ``te_top``, of 526.608 x 427.680 um
in the shape of an L. The NoC router of the cluster is placed in the cut
corner. The load stream enters on the horizontal inner edge of the notch and
the result stream leaves on its vertical inner edge, both beside the inner
corner. The AXI4-Lite port is on the far short edge of the vertical leg, and
clocks, resets and scan are on the bottom edge. The block routes signals on
M1 to M7. Its supply is fed on M8 and M9, which the chip grid must connect
at the bump sites. The ports and registers are given in the Maesteg-TE
interface manual.

These notes describe the top's layout of run ``top-final-12``: the top
built again from its global placement with repair kept out of the fetch
strips, three ECO stages and fill, after release 1.0, whose layout was
that of run ``top-final-8``. Its sign-off run gives ``SIGNOFF PASS``:
setup, hold, slew, clocks, routing, DRC on the windows drawn, LVS, IR drop
and power pass. The tables of pins, clocks, scan, rails and power by
corner describe that database and its sign-off report. The tile's final
database (run ``tile-final-4``) is signed off.

The top of the current RTL (commit 79bad91) and mesh, run
``top-final-16``, is not signed off: its sign-off run fails on hold, 9.1
ps at FF on three ``cfg_clk`` endpoints, and passes every other check
(setup +12.3 ps at SS, clocks, routing, DRC, LVS, power and IR drop). Its
pins and bump sites are those of the committed configuration. The
measured tables below were not taken again on it.

The tables of measured figures are generated from the final databases and
sign-off reports (see `Regenerating the figures`_), and each names the run
and the database that it was measured on.

Pins
----

Every signal pin of ``te_top`` lies on the die edge given below, on M4 to M7.
Pins on the horizontal edges use the vertical layers M5 and M7, and pins on
the vertical edges the horizontal layers M4 and M6. Offsets are those of the
pin centres, in um from the die origin along the edge (x on a horizontal
edge, y on a vertical one). Every group spreads its pins over the whole of
its range, evenly over the free tracks of both layers.

All 796 signal pins of ``te_tile`` lie on its right edge, on M4 and M6. Each
pair in the top holds one tile as placed (R0) and one mirrored (MY), so that
both tiles face the fetch strips and coded buffers between them. The chip
connects to ``te_top`` only, and the tile's pins are given for flat timing
and for reviews of the top.

.. include:: integration/pins.rst

Clocks
------

``core_clk`` runs at 1.12 GHz (0.8928 ns). ``cfg_clk`` runs at 560 MHz
(1.7856 ns) and must be divided from ``core_clk`` outside the block, with
every ``cfg_clk`` rising edge on a ``core_clk`` rising edge. The block uses
rising edges only.

Paths between the two clocks are timed inside the block as synchronous
paths. The skew between the ``core_clk`` and ``cfg_clk`` ports, measured
between coinciding rising edges, must be at most 10 ps at every corner. The
block's timing adds those 10 ps to the uncertainty of the paths between the
clocks, so a larger skew is not covered by its sign-off.

In scan shift both clocks run at 10 ns (100 MHz) with ``scan_en`` = 1.
``scan_en`` must be 0 in functional operation.

``core_clk`` has one tree from its port to the top's registers, the 17 SRAM
clock pins and the eight tile clock pins, and each tile has its own tree
behind its pin. ``cfg_clk`` has its own tree, whose root buffers bring its
mean register arrival close to that of ``core_clk``. The SRAMs are joined
to the register tree ahead of the registers on purpose: an SRAM reads out
218 ps after its clock and holds its inputs for 50 ps, so an early clock
costs only setup slack on the short paths into it.

The table gives the clock arrival at each kind of sink, counted from the
clock port, on the extracted parasitics at SS and at FF, with the port
driven by the SDC's BUFx4. Each arrival is midway between early and late, so
that the 5% OCV derates cancel, as in the sign-off's own clock arrival
figure. The last rows add the arrival at the tile pins to the tile's own
tree.

.. include:: integration/clocks.rst

Resets
------

Both resets are synchronous and active low, each on its own clock, and must
be driven from a register on that clock. The minimum lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Clears
     - Leaves as it is
   * - ``core_rst_n``
     - ``core_clk``
     - 8 cycles
     - Valid bits, accumulators, result shadows, credits, counters and job
       state of the core domain. A running job ends and is reported as
       aborted
     - Job registers of the configuration port
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 cycles
     - Configuration registers and the AXI4-Lite port. A transaction in
       progress is dropped
     - A running job, which keeps the parameters latched at its START

The resets may be asserted alone or together, in any order. Both clocks must
run throughout each reset.

Each reset is registered at its pin, so a port can still complete a
transfer at the first edges of a reset. A load beat taken at the first two
edges of a core reset is lost, and an AXI4-Lite address or data handshake
at the first edge of a configuration reset starts a transaction that the
reset drops. A result beat can still be offered at the first three edges of
a core reset. The exact edges are given in the interface manual.

A core reset cuts a packet on ``res_out_``. The receiver of the result stream
must therefore be reset with ``core_rst_n``, so that it discards the part of a
packet that it already holds. A job whose last beat is taken at an edge at
which ``core_rst_n`` is sampled low is reported as aborted, because the
receiver discards that beat. A configuration reset drops an AXI4-Lite
transaction in progress, so the master must be reset with ``cfg_rst_n`` or
abandon its outstanding transaction. A core reset also leaves the contents of
all SRAMs undefined and loses load beats that were accepted but not yet
written. After a core reset the load sender must restart the complete load
(activation banks, coded buffers and offset table) and wait until
``LOAD_COUNT`` includes its last beat before START.

Loads and START
---------------

The host loads the activation banks, the coded buffers and the offset table
over ``noc_in_`` and then writes START over AXI4-Lite. Coded and offset beats
are held at the head of the load stream while a job runs, so START can
overtake load beats that are still in the stream. Before START the host must
read ``LOAD_COUNT`` until it includes the job's last load beat. A beat is
counted within 16 ``core_clk`` cycles of its acceptance.

Port budgets
------------

Every port is registered beside its pin. The table gives the input and
output delays of the block's constraints, which are the share of each
period that the logic outside may use. A delay counts from the block's mean
register clock arrival of its clock, not from the clock port, because the
constraints name as reference the register whose clock arrival is nearest
that mean (the mean column under `Clocks`_). The chip's tree must therefore
reach the block's clock ports earlier than the registers outside that
exchange data with the block, by that mean, as a tree does that is balanced
with the block's clock ports taken as sinks of that insertion delay. The
minimum delays of 0 assume that data from outside changes no earlier than
that mean arrival.

.. include:: integration/budgets.rst

The chip's timing should use the block's Liberty views, whose arcs run from
the clock ports and include the insertion delay: the SS view for setup, the
FF view for hold and the TT view for typical conditions. The Liberty views
hold the functional mode only. Scan shift at the chip level is timed on the
block's netlist and SPEF with its shift-mode constraints, where every port
has 2 ns against the 10 ns period. The kit's SRAM timing views are typical
only, so slow-corner figures in the views that depend on an SRAM are
estimates derated by 10%.

Scan
----

``te_top`` has 20 chains of mux-D flops (SDFHx1), each from ``scan_in[i]``
to ``scan_out[i]``. Chains 0 to 15 are the two chains of each tile, routed
from the top's ports to the tile and back without any flop or inverter of
the top. Chains 16 to 18 hold the top's ``core_clk`` registers and chain 19
its ``cfg_clk`` registers. A chain stays within one clock. SDFHx1 inverts,
so a chain's output is its input inverted once per flop and once per
inverter on the path, which the last column gives as the parity of the
whole chain. In shift both clocks run at 10 ns (100 MHz) and ``scan_en`` is
1. Chain lengths are traced through the final netlists.

``scan_en`` drives the select pin of every scan flop and the test enable of
every clock gate, at the top and, through the tiles' ``scan_en`` pins, in
every tile. It is held constant by case analysis in both modes, so no
sign-off check times it. Between the last shift edge and a capture edge, and
back, it must settle at every such pin. The second table gives its arrival
after the top's ``scan_en`` port and the time that it needs before the next
clock edge at the clock ports, measured at SS on the extracted parasitics
with the shift-mode constraints, the case analysis lifted, 5% OCV and the
27 ps setup uncertainty. ``scan_en`` must be stable at its port at least the
largest settle time of the table before each capture edge at the clock
ports, and again before the first shift edge after a capture.

.. include:: integration/scan.rst

Views
-----

The views are produced by the Makefile of the repository from a clean
checkout, one corner in each session. ``make tile-views`` and
``make top-views`` write the views that the flow itself uses into
``build/te_tile/views`` and ``build/te_top/views``, and ``make handoff``
writes the hand-off set of both levels into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Source
   * - GDS
     - Routed database of ``te_top``, with the tiles' GDS merged. The SRAMs
       are empty cells, since the kit has no layout for them
   * - LEF
     - Abstract of the routed ``te_top``, with its signal pins on M4 to M7,
       its supply pins on M9 and obstructions over the whole outline
   * - Liberty
     - Timing models of the routed ``te_top`` at SS, TT and FF, written from
       extracted parasitics in the functional mode
   * - Netlist
     - Final Verilog netlists of ``te_top`` and ``te_tile``
   * - SPEF
     - Extracted parasitics of both levels. The kit has one extraction rule
       set, so one SPEF serves every corner
   * - SDC
     - Constraints of the functional and scan shift modes

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and no power domains. The
supply enters on an M9 and M8 mesh of 1.9 um straps. The M9 straps stand at a
pitch of 21.6 um, with ``VDD`` and ``VSS`` alternating every 10.8 um, and the
M8 straps at 10.8 um, alternating every 5.4 um. The M9 straps are the
block's supply pins. The bump sites are on a 43.2 um grid of staggered rows
over every other M9 strap of their net, ``VSS`` rows 21.6 um above ``VDD``
rows, with pads of 16 um. The chip's bumps must land on these sites. The
sites that lie wholly on the die are listed, as the feed points of the drop
analysis, in the top's sign-off configuration, three points along the strap
under each pad. The table gives the pins as found in the final DEF and the
bump sites as listed.

Signals of the block use M1 to M7. M8 and M9 carry only the block's supply
mesh, and the chip must route no signal over the block on any layer. The
chip's own supply meets the mesh only at the bump sites.

The static IR drop limit of 3% per rail is shared between the levels,
because their drops add: 0.5% inside the tile and 2.5% at the top. Both
levels are judged at the throughput workload's steady rate, with the
activity of its steady window. The top's analysis feeds the mesh at the
bump sites and counts each tile copy with the power of the tile's own
sign-off run over that window and each SRAM at the power that the
specification gives (6 mW for a ``fakeram7_256x256``, 2 mW for a
``fakeram_256x64``). The chip's grid must hold its own drop to the bump
sites, which is not part of these 3%. The tile draws 14.82 mW over the
window and drops 0.24% on ``VDD`` and 0.21% on ``VSS`` (run
``tile-final-8``, signed off). The top's sign-off run on the final
database of run ``top-final-16`` gave 261.2 mW over the window and a drop
of 1.092% on ``VDD`` and 1.520% on ``VSS``, within its 2.5%; that run
fails on hold (9.1 ps at FF), so the top is not signed off. The table
below is that of run ``top-final-12``, whose mesh had 1.6 um straps and M8
straps every 21.6 um, and was not measured again.

.. include:: integration/power.rst

Power by corner
~~~~~~~~~~~~~~~

The table below was measured on the final databases of runs
``tile-final-4`` and ``top-final-12`` (``make power``).

.. include:: integration/power_corners.rst

The tile's sign-off run, which simulates the netlist itself, gives 14.82 mW
at TT over the same steady window (run ``tile-final-8``), against the 55.3
mW per tile of the table. The activity that OpenSTA propagates through the
gather, the multipliers and the reduction is therefore several times too
high, and the figures above are upper bounds.

Known limits
------------

* The release bars of the sign-off command have not been run on the
  signed-off top (run ``top-final-12``), only on the earlier layout of
  run ``top-final-10``.
* The tile's Liberty views give its input pins no slew limit, so the slew
  at the tiles' ``scan_in`` pins, which the top's ``scan_in`` ports drive
  through repeater chains, is checked by no timer; a scratch script read
  41.3 to 120.0 ps at SS on the third ECO stage's extracted route (design
  review item O).
* The SRAM timing views are typical only. Every slow-corner figure that
  rests on them, in the Liberty views and in the top's timing, is an
  estimate with a 10% derate.
* ``scan_en`` is timed only by the settle figures above, at SS. Its hold
  side and its arrival at FF were not measured, and neither was the
  transition of ``scan_en`` between shift and an at-speed capture, which
  the block does not support.
* The clock arrivals are those of the block's own trees from its ports. The
  skew of the chip's distribution between the ``core_clk`` and ``cfg_clk``
  ports is the integrator's, within the 10 ps above.
* The drop analysis is static, at 0.7 V, with ideal supplies at the bump
  sites. Dynamic drop, electromigration limits of the mesh and the chip's
  own grid were not analysed.
* The SRAMs have no layout in the kit, so the GDS holds them as empty cells,
  and LVS and DRC inside them were not run.

Regenerating the figures
------------------------

``make integration-figures`` measures the final databases and writes the
tables under ``build/integration``, and ``make integration-doc`` copies
them into ``doc/integration``, where this manual includes them. The run
names are make variables, so a replaced database is measured with, for
example, ``make integration-doc TOP_RUN=top-final-4``. The final databases,
DEFs, netlists and sign-off reports enter through content stamps, so no
stage of either level is rebuilt. A level's hand-off SPEF is used while it
is newer than its database, and otherwise the database is extracted again.

Every script exits nonzero when an input, a report section, a pin or a
chain that it needs is missing, when a data file was measured on another
database, or when the sign-off report was run on another database than the
one measured. The pin map was seen to fail on the tile DEF
``tests/cases/bad_integration_tile.def``, which lacks most pins, and the
power table on the sign-off report in
``tests/cases/bad_integration_signoff``, which has no IR drop section.
