Tile: sign-off with the tile testbench, and the release bars again
==================================================================

The tile's sign-off configuration gained its own testbench
(``tb/te_tile_tb.sv``, run with ``+seed=1`` and ``+seed=2``) as an extra
bench at commit 02660dd, after run ``tile-final-5``. The layout is that of
``tile-final-4`` and did not change: the stamps of every tile stage matched
their inputs' contents before the runs. Both runs are from commit 13b8e32,
with signoff 1.6d at ``-j 3``, beside the top's ECO route at 12 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Time
   * - ``tile-final-6``
     - ``signoff run signoff/te_tile.toml -j 3 --record``
     - ``SIGNOFF PASS``, 27 checks passed; frozen, macros, antenna,
       rebuilt, levels, faults and record not applicable
     - 30 minutes (mutants last, at 1,806 s)
   * - ``tile-final-6`` release
     - ``signoff run signoff/te_tile.toml -j 3 --release``
     - ``SIGNOFF PASS``, 28 checks passed, the record check among them
       (21 of 21 figures equal to the rows in ``runs/signoff.csv``)
     - 31 minutes (mutants last, at 1,863 s)

The recorded figures are those of ``tile-final-4`` again (setup +32.9 ps,
hold +3.9 ps, 7.22 mW, die 7,185.0 um2), so ``runs/signoff.csv`` did not
change. The static drop stayed at 0.21% on VDD and 0.22% on VSS against the
tile's 0.5%.

The mutants check reports 95.0% of the control mutants killed by the
design's own bench, the figure that binds at a release, in both runs. The
one survivor it names is mutant 95, ``'~rst_n' stuck at 0 in 'sum_row[row]
| ~rst_n'`` in the accumulator's shadow (``rtl/te_tile_accumulator.sv``
line 89): a shadow row that keeps its accumulator at the first edge of a
core reset. The tile testbench catches it (``Function checks with the tile
testbench`` in ``runs/README.rst``), and the sign-off command counts an
extra bench only outside a release run. Through the top it cannot be seen,
for the reason given in the same file: the drain never reads a shadow
before a load rewrites all 16 rows.
