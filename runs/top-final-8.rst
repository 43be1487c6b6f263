Top: the second ECO stage, and the checks that read the netlist
================================================================

Two runs on the routed top of ``top-final-7`` (signoff 1.6d; the tile is
that of ``tile-final-4`` with its views of 41dbd94; every slack rests on
the SRAMs' typical-only views with their 10% derate).

Netlist checks on the first ECO stage's route, nets renamed
-----------------------------------------------------------

The first ECO stage's database (``eco.odb`` of ``top-final-7``) with the
ten clashing nets renamed as the second ECO stage's first step renames them
(``_net`` added, nothing else changed), then fill and GDS by
``flow/te_top/final.tcl`` and the Makefile's stream rule, in a checkout of
its own, and ``signoff run signoff/te_top.toml --only
rtl,structure,crossings,equiv,gatesim,power,ir,parasitics`` (-j 3, and -j 2
for ``equiv`` and ``gatesim`` with the synthesised netlist beside them). It
shows what the name clash hid in ``top-final-7``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result (only "remove the pending row" failed in each)
   * - rtl, structure, crossings
     - pass; ``rtl`` and ``equiv`` compare with ``scan_en = 0`` and leave
       the 20 ``scan_out`` ports out, as the tile's run does
   * - equiv, gatesim
     - pass (gatesim: 22 of 22 items besides the pending row)
   * - parasitics
     - 0 of 47,348 loaded nets without full parasitics, at SS, TT and FF
   * - power
     - 140.0 mW at TT on ``test=workload`` (macros 119.6 mW, by their
       Liberty and the tiles' own runs), 100% of 153,056 pins annotated
   * - ir
     - VDD 2.16% (15.1 mV at the input buffer ``input24847``, 61.7, 1.4
       um), VSS 2.14% (15.0 mV at bank 0, 21.9, 21.9 um), limit 2.5%

So the top's IR drop passes its 2.5% share, with the bottom-edge input
buffers still the worst point of VDD and bank 0 of VSS.

The project's scan shift check passed on that database as well
(``CHECK scan_shift te_top PASS``: 20 chains of 328 to 3,718 flops, 42,529
in all, 3,974 shift cycles), where ``top-final-7`` had stopped in
``iverilog`` on the clash.

Second ECO stage
----------------

``flow/te_top/eco2.tcl`` as of commit 1470871, on the first ECO stage's
route with its own extraction (``eco2_extract.tcl``), 12 threads, then
fill and GDS (``make top-final``, ``TOP_ECO=2``). From its log (the
stage's timer has SS and FF loaded, with the SDC's 5% late derate):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, hold
     - Slew violations (stage's count)
   * - Before (equal to the sign-off run of ``top-final-7``)
     - +15.3 ps, -11.6 ps
     - 40
   * - Ten nets renamed; 186 drivers of nets over 288 ps given twice the
       drive (97 ``INVx1``, 34 ``BUFx4f``, 26 ``BUFx2``, 16 ``scan_in``
       input buffers, 9 ``SDFHx1`` among them; one ``OAI21x1`` had no
       stronger cell)
     - +15.3 ps, -11.6 ps
     - 11
   * - Repair with 2% margins: 3 buffers on 9 nets, 43 hold cells
     - +15.3 ps, +8.0 ps
     - 8, on nets whose driving segment keeps the whole old net's
       parasitics until extracted again

It changed 232 cells (against 300 with 10% margins and no stronger
drivers in the stopped attempt of ``top-final-7``; 190 of that attempt's
245 buffers lay in pair 0's fetch strips), none moved farther than 5.4
um by legalisation. Every one of the 46,905 routed nets was then routed
again from the guides, up to round 40 (3 hours 1 minute with pin access,
the machine shared with the runs below):

.. list-table::
   :header-rows: 1

   * - Round
     - First ECO stage (``top-final-7``)
     - Second ECO stage
   * - 0
     - 21,879
     - 22,569
   * - 1
     - 5,762
     - 6,744
   * - 3
     - 848
     - 1,257
   * - 6
     - 216
     - 449
   * - 12
     - 75
     - 111
   * - 16
     - 33
     - 51
   * - 24
     - 5 (last round)
     - 25
   * - 31
     -
     - 13
   * - 40
     -
     - 9 (last round)

The nine that remain lie in the same place as those of every earlier
route: beside the left edge of fetch unit 0's coded buffer (x 98.29 to
98.71 um, y 172 to 202 um), four M6 shorts between leg nets and slew
buffer nets that cross the SRAM on M6 and come down in the 2 um halo
between the SRAM and the strip's cells, and three M2 spacings between
``spine_data`` wires and the SRAM's obstruction at its edge; and two M4
spacings between the buffered net ``net31206`` and tile 0's obstruction
at x 86.6 um. The detailed route left 4 there, the first ECO stage 5, this
one 7 (and 2 beside tile 0): three routes of the whole top, each with a different set of cells,
have not cleared that halo, so its cause is the floorplan's (how many
nets must come down beside that SRAM edge), and the fix belongs to the
floorplan when the top is built again.

Sign-off run
------------

``signoff run signoff/te_top.toml -j 12 --record`` on the final database of
this stage (``make top-final``), 1 hour 53 minutes, started at once with
the pending list of ``top-final-7``. Its verdict: ``SIGNOFF FAIL te_top (not
signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings,
power, ir, parasitics, slack, levels; open: routing, lvs, electrical``. Of
these, the eight checks that the name clash had stopped, and slack, fail
only on their item "remove the pending row", which this commit does.
``levels`` failed because ``make top-final`` streamed the tile's GDS
again from the same database: the stream is not byte for byte the same
(its header carries the date), so no passing run of the tile had judged
that file. The tile's sign-off run on that file (``signoff run
signoff/te_tile.toml -j 12``, no record) then gave ``SIGNOFF PASS te_tile:
28 passed``, and ``--only levels`` of the top after it passed. The
Makefile now streams the tile again only when its final stage's inputs
change. The machine
was shared with the project's own checks below, and the routing check's
windows ran about four times as long as in ``top-final-7``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-final-7``
     - This run
   * - Setup, func, SS / TT / FF
     - +15.3 ps at SS
     - +12.0 / +141.2 / +204.1 ps
   * - Hold, func and shift, SS / TT / FF
     - +3.9 / -5.4 / -11.6 ps
     - +15.0 / +11.7 / +4.6 ps
   * - Clocks (port skew, clock-pin slew)
     - pass
     - pass, 16 of 16 items
   * - Slew over 320 ps, SS / TT / FF
     - 40 / 14 / 7 pins, worst 701 ps
     - 11 / 3 / 3 pins, worst 483 ps at ``leg_repeater24419/A``
   * - Capacitance
     - 1 pin
     - none
   * - Router's rule violations
     - 5
     - 9 (the halo above)
   * - LVS shorts
     - 2
     - 4 (the router's four M6 shorts)
   * - DRC on the windows drawn
     - pass
     - pass
   * - Nets without full parasitics
     - 9
     - 0
   * - rtl, structure, crossings, equiv, gatesim
     - not run (name clash)
     - pass
   * - Static IR drop, VDD / VSS (limit 2.5%)
     - not run
     - 2.21% (15.5 mV at the input buffers ``input24846`` and
       ``input24847``, 61.8, 1.4 um) / 2.14% (15.0 mV at bank 0)

The eleven slews left are long leg nets: leg repeaters' inputs in pair 0
and pair 1 and two inverters of the vertical leg, whose wire sets their
slew, so twice the drive did not bring them under (``leg_repeater24419``
is fed by an ``INVx4``, an ``INVx2`` before this stage, over 77 um); each
needs a repeater on its routed length. The stage's repair judged their
buffered segments on the old net's parasitics and put buffers on three
nets only. The VDD drop rose from 2.16% on the first stage's route to
2.21%, at the ``scan_in`` input buffers on the bottom edge, which this
stage made twice as strong.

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
     - ``CHECK scan_shift te_top PASS``: 20 chains of 328 to 3,718 flops
       (42,529 in all), 3,974 shift cycles
   * - ``make flat-timing`` (every tile copy's netlist and parasitics)
     - ``PASS`` at SS (setup +12.0 ps, hold +15.0 ps) and at FF (setup
       +199.6 ps, hold +3.9 ps)

What is open
------------

The layout of this run is not signed off: routing (9 violations), LVS (4
shorts) and slew (11 pins at SS) stay in ``signoff/pending`` with this
run's figures. A whole run with the pending list of this commit has not
been made. Every other class of the top's sign-off now passes on it.
The router's markers are for the floorplan to fix (fewer nets brought down
beside fetch unit 0's coded buffer, or a wider halo there), the slews for a
repeater stage on the routed lengths of the leg nets; both need another
route of the top.
