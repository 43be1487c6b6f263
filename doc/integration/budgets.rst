.. written by flow/integration/budgets.py (make integration-figures) from ``flow/te_tile/func.sdc``, ``flow/te_tile/shift.sdc``, ``flow/te_top/func.sdc``, ``flow/te_top/shift.sdc``

From ``flow/te_tile/func.sdc``, ``flow/te_tile/shift.sdc``, ``flow/te_top/func.sdc``, ``flow/te_top/shift.sdc``:

``te_top``:

.. list-table::
   :header-rows: 1
   :widths: 10 18 22 25 25

   * - Mode
     - Ports
     - Clock (period, ps)
     - Input delay (ps)
     - Output delay (ps)
   * - ``func``
     - ``noc_in_``
     - ``core_clk`` (892.8)
     - 357 (40%), min 0
     - 357 (40%), min 0
   * - ``func``
     - ``res_out_``
     - ``core_clk`` (892.8)
     - 402 (45%), min 0
     - 402 (45%), min 0
   * - ``func``
     - ``axil_``
     - ``cfg_clk`` (1,785.6)
     - 893 (50%), min 0
     - 893 (50%), min 0
   * - ``func``
     - ``core_rst_n``
     - ``core_clk`` (892.8)
     - 357 (40%), min 0
     - 
   * - ``func``
     - ``cfg_rst_n``
     - ``cfg_clk`` (1,785.6)
     - 357 (20%), min 0
     - 
   * - ``func``
     - ``scan_in``, ``scan_out``
     - ``core_clk`` (892.8)
     - 357 (40%), min 0
     - 357 (40%), min 0
   * - ``func``
     - ``scan_in``, ``scan_out``
     - ``cfg_clk`` (1,785.6)
     - 357 (20%), min 0
     - 357 (20%), min 0
   * - ``shift``
     - ``noc_in_``
     - ``core_clk`` (10,000)
     - 2,000 (20%), min 0
     - 2,000 (20%), min 0
   * - ``shift``
     - ``res_out_``
     - ``core_clk`` (10,000)
     - 2,000 (20%), min 0
     - 2,000 (20%), min 0
   * - ``shift``
     - ``axil_``
     - ``cfg_clk`` (10,000)
     - 2,000 (20%), min 0
     - 2,000 (20%), min 0
   * - ``shift``
     - ``core_rst_n``
     - ``core_clk`` (10,000)
     - 2,000 (20%), min 0
     - 
   * - ``shift``
     - ``cfg_rst_n``
     - ``cfg_clk`` (10,000)
     - 2,000 (20%), min 0
     - 
   * - ``shift``
     - ``scan_in``, ``scan_out``
     - ``core_clk`` (10,000)
     - 2,000 (20%), min 0
     - 2,000 (20%), min 0
   * - ``shift``
     - ``scan_in``, ``scan_out``
     - ``cfg_clk`` (10,000)
     - 2,000 (20%), min 0
     - 2,000 (20%), min 0

``scan_en`` is held by case analysis, at 0 in ``func`` and 1 in ``shift``, so no delay on it is timed.

``te_tile``:

.. list-table::
   :header-rows: 1
   :widths: 10 18 22 25 25

   * - Mode
     - Ports
     - Clock (period, ps)
     - Input delay (ps)
     - Output delay (ps)
   * - ``func``
     - ``spine_``
     - ``core_clk`` (892.8)
     - 312.5 (35%), min 0
     - 
   * - ``func``
     - ``cw_``
     - ``core_clk`` (892.8)
     - 312.5 (35%), min 0
     - 
   * - ``func``
     - ``res_``
     - ``core_clk`` (892.8)
     - 312.5 (35%), min 0
     - 312.5 (35%), min 0
   * - ``func``
     - ``core_rst_n``
     - ``core_clk`` (892.8)
     - 312.5 (35%), min 0
     - 
   * - ``func``
     - ``scan_in``, ``scan_out``
     - ``core_clk`` (892.8)
     - 312.5 (35%), min 0
     - 312.5 (35%), min 0
   * - ``shift``
     - every port
     - ``core_clk`` (10,000)
     - 2,000 (20%), min 0
     - 2,000 (20%), min 0

``scan_en`` is held by case analysis, at 0 in ``func`` and 1 in ``shift``, so no delay on it is timed.
