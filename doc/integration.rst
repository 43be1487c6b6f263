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

Resets
------

Both resets are synchronous and active low, each on its own clock, and must
be driven from a register on that clock. The minimum lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
   * - ``core_rst_n``
     - ``core_clk``
     - 8 cycles
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 cycles

The resets may be asserted alone or together, in any order. Both clocks must
run throughout each reset.

Each reset is registered at its pin, so the ports keep working for the first
two edges of a reset. A load beat or an AXI4-Lite address or data handshake
at those edges is lost, and a result beat can still be offered at the first
three edges of a core reset. The exact edges are given in the interface
manual.

A core reset cuts a packet on ``res_out_``. The receiver of the result stream
must therefore be reset with ``core_rst_n``, so that it discards the part of a
packet that it already holds. A configuration reset drops an AXI4-Lite
transaction in progress, so the master must be reset with ``cfg_rst_n`` or
abandon its outstanding transaction. A core reset also leaves the contents of
all SRAMs undefined and loses load beats that were accepted but not yet
written. After a core reset the load sender must restart the complete load.

Loads and START
---------------

The host loads the activation banks, the coded buffers and the offset table
over ``noc_in_`` and then writes START over AXI4-Lite. Coded and offset beats
are held at the head of the load stream while a job runs, so START can
overtake load beats that are still in the stream. Before START the host must
read ``LOAD_COUNT`` until it includes the job's last load beat. A beat is
counted within 16 ``core_clk`` cycles of its acceptance.

Views
-----

The views are produced by the Makefile of the repository from a clean
checkout. The tile's views are written by ``make tile-views`` and
``make tile-final`` into ``build/te_tile/views`` and ``build/te_tile/final``
(run ``tile-final-2``). The top's are not written yet, because the top has
no routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Source
   * - GDS
     - Routed database of ``te_top``, with the tiles' GDS merged
   * - LEF
     - Abstract of the routed ``te_top``, with pins and obstructions on M1 to
       M7 and the supply pins on M8 and M9
   * - Liberty
     - Timing models of the routed ``te_top`` at SS, TT and FF, written from
       extracted parasitics with one corner in each session
   * - Netlist
     - Final Verilog netlists of ``te_top`` and ``te_tile``
   * - SPEF
     - Extracted parasitics of both levels at each corner
   * - SDC
     - Constraints of the functional and scan shift modes

The kit's SRAM timing views are typical only. Slow-corner figures in the
Liberty models that depend on the SRAMs are estimates derated by 10%.

Power
-----

The supply enters on an M9 and M8 mesh of 1.6 um straps at a pitch of
21.6 um, with VDD and VSS alternating every 10.8 um. The bump sites are on
a 43.2 um grid of staggered rows over every other M9 strap of their net,
VSS rows 21.6 um above VDD rows, with pads of 16 um. The chip's bumps must
land on these sites. The sites that lie wholly on the die are listed, as
the feed points of the drop analysis, in the top's sign-off configuration.

The table gives each figure and the run that gave it, or the run that
will.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Run
   * - Power of one tile on the throughput workload
     - 7.22 mW at TT (run ``tile-final-2``)
     - Sign-off run of ``te_tile``, power check, activity from
       ``test=workload``
   * - Total power of the block on the throughput workload
     - to be measured
     - Sign-off run of ``te_top``, power check, activity from
       ``test=workload``
   * - SRAM power in the drop analysis
     - 66 mW
     - Specified (6 mW for each of 8 coded buffers, 2 mW for each of 9
       256x64 SRAMs)
   * - Static IR drop inside a tile (limit 1.0%)
     - 0.22% (run ``tile-final-2``)
     - IR-drop check of the tile's sign-off run
   * - Static IR drop at the top (limit 2.0%)
     - to be measured
     - IR-drop check of the top's sign-off run, with each tile's power from
       its own run
