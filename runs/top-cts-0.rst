Top: first clock tree trial
===========================

A trial clock tree stage for ``te_top`` ran on the placement of
``top-place-3`` (abfec26), with the tiles' views from ``tile-final-2``, from
a script that has not landed. It takes the 17 SRAM clock pins off the clock
net before ``clock_tree_synthesis`` and joins each to the nearest leaf of
its clock's register tree afterwards, so that the tree builder balances only
the tiles (by the clock tree paths of their Liberty views) against the
registers.

The tree builder put 19 sinks of ``core_clk``, the 8 tiles among them, on
one macro tree, built the gated spine trees, and inserted 32 delay buffers to balance
``core_clk``. Setup repair left 8 endpoints, the worst of them shift-only
paths to the tiles' ``scan_in`` pins (-203.8 ps at ``u_tile_5/scan_in[0]``).
Hold repair then stopped::

    [INFO RSZ-0046] Found 4678 endpoints with hold violations.
        0 |  ... | -291.118 | -213261.156 | u_sequencer/job_stride[0]$_DFFE_PP_/D
    final | ... | 10932 | ... | -103.637 | -92753.883 | u_sequencer/job_stride[0]$_DFFE_PP_/D
    [ERROR RSZ-0060] Max buffer count reached.

The worst endpoints are core registers of the sequencer that load job
registers of ``te_cfg``, which run on ``cfg_clk``. The constraints time the
two clocks as synchronous, but the tree builder balances each clock on its
own. ``cfg_clk`` has 328 sinks and a short tree, while ``core_clk`` carries
the tiles' insertion delay, so every path from ``cfg_clk`` to ``core_clk``
misses hold by about the difference of the two latencies. The next trial
must build ``cfg_clk`` to the latency of ``core_clk`` (delay at the root of
``cfg_clk``) before hold repair, and then read how many endpoints are left.
No database of this trial is kept in the flow.
