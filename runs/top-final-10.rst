Top: complete sign-off run of the third ECO stage's layout
==========================================================

The layout of ``top-final-9`` (``flow/te_top/eco3.tcl`` on the second ECO
stage's route), filled and streamed by ``make top-final`` at commit
e89277d (``TOP_ECO=3``, the default), then ``signoff run
signoff/te_top.toml -j 7 --record`` with signoff 1.6d, 1 hour 44 minutes,
beside the fourth ECO stage's trial (``top-final-11``) and the project's
own checks. The bump sites equal the committed ones (``cmp``). The
tile's sign-off was run again beside it on the layout of
``tile-final-4`` (``-j 5``, 20 minutes): ``SIGNOFF PASS``.

Verdict
-------

``SIGNOFF OPEN te_top (not signed off): 27 passed; open: routing, lvs``.
Both open checks fail only on items under their rows in
``signoff/pending``; every other check passes, DRC included. The run
wrote its 20 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-final-8`` (release 1.0's layout)
     - This run
   * - Setup, func, SS
     - +12.0 ps
     - +12.0 ps (``pair_write`` of pair 2 to fetch unit 4's address)
   * - Hold, func and shift
     - +15.0 ps at SS, +11.7 at TT, +4.6 at FF
     - +15.0 ps at SS, +11.7 at TT, +4.7 at FF
   * - Slew over 320 ps
     - 11 pins at SS, worst 483.4 ps; 3 at TT and FF
     - none: worst 308.0 ps at SS, 279.5 at TT, 268.5 at FF
   * - Capacitance
     - none over
     - none over, worst 8.95 fF against 23.04
   * - ``core_clk`` port skew (limit 44.6 ps)
     - 33.2 ps at SS (``top-final-7``)
     - 31.2 ps at SS, 23.0 at TT, 17.2 at FF
   * - ``cfg_clk`` port skew (limit 89.3 ps)
     - 53.3 ps at SS (``top-final-7``)
     - 54.5 ps at SS
   * - Clock-pin slew at TT (limit 60 ps)
     - 56.7 ps (``top-final-7``)
     - 57.0 ps
   * - IR drop (limit 2.5% at the top)
     - 2.21% VDD, 2.14% VSS
     - 2.211% VDD (at ``input24847``, bottom edge), 2.153% VSS (at bank 0)
   * - DRC
     - 0 judged markers on the windows drawn
     - 0 judged markers on 456 of 2,279 windows; 226,636 markers in 17
       rules that stock blocks break too, not judged
   * - Router's rule violations
     - 9
     - 10: 4 M6 shorts, 4 M2 and 2 M4 spacings, all in pair 0's left
       fetch strip and its halo
   * - LVS
     - 4 shorts
     - 4 shorts, the router's M6 shorts (``net27120`` to ``net31220``,
       ``leg_trunk22500`` to ``net27062``, ``net26799`` to
       ``net26856``, ``net26878`` to ``net26944``)
   * - Standard-cell area
     - 7,815.8 um2
     - 7,816.7 um2
   * - Power at TT, the command's total
     - 140.0 mW (the tiles left out, see below)
     - 197.7 mW

Power
-----

The command's total at TT is 197.7 mW, over the whole workload run. It
is the top's own cells and SRAMs by their Liberty views (74.0 mW, the same
instance table as in the release run of ``top-final-8``'s layout), each
tile copy at the 7.219 mW of the tile's own sign-off run (57.75 mW for
eight), and the SRAM power that the limits state (6 mW for each 256x256
and 2 mW for each 256x64 SRAM, 66 mW), as ``flow/handoff/power_table.py``
sets out beside the project's own figures. The record of ``top-final-8``
(140.0 mW) is that total without the tiles' 57.75 mW; why that run left
them out is not known, since its report was not kept. The IR drop, which
counts each tile copy at its run's power, is the same in both (2.211%
against 2.21%).

Release bars
------------

The same layout was then judged with the release bars (``signoff run
signoff/te_top.toml -j 10 --release``, its own folder, 1 hour 57 minutes,
beside the fourth ECO stage's trials and the CI run): ``SIGNOFF FAIL
te_top (not signed off): 28 passed; failed: routing, lvs``. Under the
release bars an open item fails, so the two pending items fail as they
must; every other check passes, the mutants with the release draw (the
same three survivors), DRC on the same 456 windows, and the record
check, which compares the run's 22 figures with ``runs/signoff.csv``.
The tile's release-bar run on its layout passed in the release run of
release 1.0 (``runs/release-1.0.rst``).

The project's own checks
------------------------

On this run's final database and parasitics:

* ``make flat-timing``: every tile copy's netlist and SPEF from the
  tile's sign-off run with the top's: SS setup +12.0 ps, hold +15.0 ps;
  FF setup +199.7 ps, hold +3.9 ps; ``CHECK flat_timing`` PASS at both.
* ``make scan-shift-top``: ``CHECK scan_shift te_top PASS``, 20 chains
  of 328 to 3,718 flops (42,529 in all), 3,974 shift cycles.
* ``make layout-figures-top``: ``CHECK layout_figures te_top PASS``, SLVT
  14.3% (6,474 of 45,232 cells), widest channel 12.00 um, pins on their
  edges.
* ``make handoff`` (11 minutes, ``READBACK te_top PASS``), ``make power``
  (15 minutes) and ``make integration-doc TOP_RUN=top-final-10`` were run
  again on this database; the integration notes' tables come from them.

What it settles
---------------

The third ECO stage's repeaters clear the slew class at the top without
cost to setup, hold, the clock skew or the IR drop, and the top is one
class short of sign-off: the router's markers and the four LVS shorts
they make, in pair 0's left fetch strip. Their cause and the attempts on
them are in ``top-final-11`` and design review item P.
