Top: the ECO stage's route converges, and its sign-off run
==========================================================

The ECO stage (``flow/te_top/eco.tcl`` as of commit ee46a28, slew and
capacitance margins of 2%) ran on the detailed route of ``top-final-5``
with its extracted parasitics, at 12 threads, then fill and GDS (``make
top-final`` with ``TOP_ECO=1``) and ``signoff run signoff/te_top.toml -j 12
--record`` (signoff 1.6d, 1 hour 24 minutes to its last check). The tile
is that of ``tile-final-4`` with its views of 41dbd94. Every slack rests on
the SRAMs' typical-only views with their 10% derate.

ECO stage
---------

From its log (``eco`` lines; the stage's timer has SS and FF loaded, with
the SDC's 5% late derate):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the repair
   * - Setup, hold
     - -62.1 ps, -19.7 ps
     - +13.4 ps, +8.0 ps
   * - Slew violations (stage's count)
     - 143
     - 23, on nets it buffered (stale parasitics)
   * - ``core_clk`` port registers against the mean of all 11,153
     - -98.1 to +23.2 ps, 3 beyond 5% of the period
     - -35.0 to +23.2 ps, none beyond
   * - Cells added or resized
     -
     - 114 slew buffers, 348 hold cells, 10 clock delay buffers, 1 clock
       split; 510 in all, none moved by legalisation

The VDD stripe ends at tile 6's pin edge were pulled back (16 ends, 16
vias). Every net was then routed again from the guides
(``detailed_route -droute_end_iter 24``, 2 hours 1 minute). Violations by
round, against the detail stage of ``top-final-5`` and the stage with 10%
margins (``top-final-6``, stopped):

.. list-table::
   :header-rows: 1

   * - Round
     - Detail stage
     - ECO, 10% margins
     - ECO, 2% margins (this run)
   * - 0
     - 20,321
     - 28,571
     - 21,879
   * - 1
     - 5,407
     - 10,848
     - 5,762
   * - 2
     - 5,223
     - 10,515
     - 5,352
   * - 3
     - 762
     - 5,462
     - 848
   * - 5
     - 277
     - 4,389 (stopped)
     - 275
   * - 12
     - 80
     -
     - 75
   * - 16
     - 55 (last round)
     -
     - 33
   * - 24
     -
     -
     - 5

The five that remain lie at the left edge of fetch unit 0's coded buffer
(x 98.3 to 98.7 um, y 177 to 203 um): three M2 spacings between
``spine_data`` wires and the SRAM's obstruction, and two M6 shorts between
leg nets that cross the SRAM to pair 0's left pair registers (x 90 to 95
um) and the slew buffers beside them. The detail stage left 4 at the same
place. None is left at tile 6's pin edge.

Sign-off run
------------

``SIGNOFF FAIL``: 15 checks passed, among them clocks and DRC with nothing
under their pending rows, and setup at every corner.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-final-5``
     - This run
   * - Setup at SS
     - -62.1 ps (16 endpoints)
     - +15.3 ps
   * - Hold at SS, TT, FF
     - -17.8, n/a, -19.7 ps (58 endpoints at FF)
     - +3.9, -5.4, -11.6 ps (5 endpoints at FF, all on ``cfg_clk`` within
       ``u_cfg``)
   * - Port skew, ``core_clk``, SS / TT / FF (limit 44.6 ps)
     - 93.2 / 68.4 / 53.3 ps
     - 33.2 / 24.8 / 19.0 ps
   * - Port skew, ``cfg_clk``, SS (limit 89.3 ps)
     - within
     - 53.3 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 103.6 ps
     - 56.7 ps
   * - Slew over 320 ps, SS / TT / FF
     - 143 / 24 / 14 pins, worst 522 ps
     - 40 / 14 / 7 pins, worst 701 ps
   * - Capacitance
     - within
     - 1 pin, 47.5 against 46.08 fF
   * - Router's rule violations (routing check)
     - 55
     - 5
   * - DRC, judged markers on the windows drawn
     - 24 in 3 rules
     - 0 (456 of 2,279 windows)
   * - LVS shorts
     - 2
     - 2 (the two M6 shorts above)
   * - Nets without parasitics
     - 0
     - 9
   * - Checks that could not read the netlist
     - none
     - rtl, structure, crossings, equiv, gatesim, power, ir

The last two rows have one cause. The ECO stage names each port register's
delay buffer and its output net alike (``port_clock_delay_0`` to ``_9``).
A Verilog reader refuses a module that declares one name as a net and as
an instance (``yosys``: ``Cannot add cell `\port_clock_delay_0' because a
signal with the same name was already created``), so every check that
reads the layout's netlist stopped, and the SPEF's internal nodes of those
nets read as pins of the instances, so 9 of them have no parasitics. The
project's scan shift check on the final database stopped on the same
error (``iverilog``: ``'port_clock_delay_0' has already been declared in
this scope``). The IR drop and power figures of this layout are therefore
not known.

The hold misses come from the ECO's clock split: the ``cfg_clk`` net of
``wire28706``, whose far half (4 of 8 leaf buffers) it put behind a new
``BUFx16f`` to bring the clock-pin slew of ``u_reset/cfg_port_rst_n``
under the limit. The new buffer adds 28 ps at FF to that half, which
clocks the capture registers of all five misses at FF (``u_cfg/chunks[8]``, ``off_base[5]``, ``stride[5]``, ``vectors[8]``, ``chunks[5]``). The stage's
hold repair saw the split net without parasitics, so it did not see the
skew. The slew misses are on nets whose routes the full reroute laid
differently from the detail stage's, which the repair had judged: a scan
flop of fetch unit 1 (``cw_weight[89]``, ``SDFHx1``) drives a 52 um net to
``_0578_`` (701 ps), and an ``INVx2`` in pair 0's right pair stage drives
77 um down the strip to ``leg_repeater24419`` (616 ps).

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make layout-figures-top``
     - ``CHECK layout_figures te_top PASS``: SLVT 14.3%, widest channel
       between stacked tiles 12.00 um, pins on their edges
   * - ``make scan-shift-top``
     - ``CHECK scan_shift te_top FAIL``: the chains were traced (20
       chains), and ``iverilog`` refused the netlist on the name clash
       above
   * - ``make flat-timing`` (SS, FF)
     - ``FAIL`` at both corners on 9 drivers with partial parasitics (the
       same nets); setup +15.3 ps and hold +3.9 ps at SS, hold -11.6 ps at
       FF (TNS -41.2 ps), equal to the sign-off run's

Second ECO stage
----------------

``flow/te_top/eco2.tcl`` (new) works on the ECO stage's routed database,
extracted again (``eco2_extract.tcl``), and keeps every wire but those of
the nets it changes. It renames every net that shares an instance's name
(``_net`` added), repairs slew and capacitance with 10% margins, then
setup and hold with the margins of the first stage, legalises the new
cells with every other cell locked, and takes up the wires of the nets on
changed cells and of the nets that the first stage's router markers name.
Its detailed route retries after DRT-1231 as the first stage's incremental
route once did. Its timer agreed with the sign-off run before its repair:

.. list-table::
   :header-rows: 1

   * - Figure (stage's timer, SS and FF)
     - Sign-off run
     - Before
     - After the repair
   * - Setup
     - +15.3 ps
     - +15.3 ps
     - +15.3 ps
   * - Hold
     - -11.6 ps (FF)
     - -11.6 ps
     - +8.0 ps (47 hold cells)
   * - Slew violations
     - 40 at SS
     - 40
     - 8, on nets it buffered (stale parasitics); 245 buffers on 170
       nets, 8 resized
   * - Port registers, ``core_clk``
     - 33.2 ps at SS (sign-off's own means)
     - -35.7 to +23.1 ps
     - unchanged

It changed 300 cells and took up the wires of 228 nets. Its incremental
global route took up more: 1,429 of 47,640 nets had no wire when the
detailed route began (292 of them new), against 520 that the stage itself
named. The detailed route (12 threads, started at once, with no DRT-1231)
did not converge as the first stage's route of every net had:

.. list-table::
   :header-rows: 1

   * - Round
     - First ECO stage, every net from the guides
     - Second ECO stage, kept wires
   * - 0
     - 21,879
     - 23,015
   * - 1
     - 5,762
     - 8,321
   * - 2
     - 5,352
     - 7,133
   * - 3
     - 848
     - 6,412 (19 minutes, against 7)

It was stopped during round 4 (6,150 at 80%), 1 hour 30 minutes in, and
has no routed database. Round 0 found more violations on a route that kept
about 46,000 nets' wires than the first stage found with none kept, so the
kept wires themselves are in the way of the new ones; where, the router's
log does not say, since it writes its markers only at the end. Not yet
tried: writing the markers of an early round
(``-drc_report_iter_step``) to see where they lie, routing the changed
nets without the incremental global route, or routing every net from the
guides as the first stage does, which converged once and whose new routes
would again want a repair.

What is open
------------

The layout of this run is not signed off. Routing (5), LVS (2 shorts),
slew, capacitance, hold at TT and FF, parasitics and the seven checks that
read the netlist stay in ``signoff/pending`` with this run's figures. The
second ECO stage's repair fixes the names, the hold misses and the slews
in its own timer, but its route did not converge and was stopped, so no
layout carries those fixes yet.
