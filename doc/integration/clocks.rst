.. written by flow/integration/clocks.py (make integration-figures) from run ``top-final-3``, ``build/te_top/final/final.odb`` (sha256 f4358c25e526); run ``tile-final-4``, ``build/te_tile/final/final.odb`` (sha256 425b12338a96); tile views ``build/te_tile/views/te_tile_ss.lib`` (sha256 c53ec208339a), ``build/te_tile/views/te_tile_ff.lib`` (sha256 f82cec3a85ed)

From run ``top-final-3``, ``build/te_top/final/final.odb`` (sha256 f4358c25e526); run ``tile-final-4``, ``build/te_tile/final/final.odb`` (sha256 425b12338a96); tile views ``build/te_tile/views/te_tile_ss.lib`` (sha256 c53ec208339a), ``build/te_tile/views/te_tile_ff.lib`` (sha256 f82cec3a85ed):

.. list-table::
   :header-rows: 1
   :widths: 10 11 25 8 8 9 9 9 9

   * - Level
     - Clock
     - Sinks
     - Pins
     - Corner
     - Min (ps)
     - Median (ps)
     - Max (ps)
     - Mean (ps)
   * - ``te_top``
     - ``core_clk``
     - registers
     - 11,153
     - SS
     - 563
     - 660
     - 856
     - 669
   * - ``te_top``
     - ``core_clk``
     - registers
     - 11,153
     - FF
     - 384
     - 434
     - 616
     - 446
   * - ``te_top``
     - ``core_clk``
     - SRAM clock pins
     - 17
     - SS
     - 487
     - 584
     - 642
     - 579
   * - ``te_top``
     - ``core_clk``
     - SRAM clock pins
     - 17
     - FF
     - 334
     - 412
     - 466
     - 407
   * - ``te_top``
     - ``core_clk``
     - tile clock pins
     - 8
     - SS
     - 438
     - 451
     - 468
     - 452
   * - ``te_top``
     - ``core_clk``
     - tile clock pins
     - 8
     - FF
     - 305
     - 315
     - 324
     - 314
   * - ``te_top``
     - ``cfg_clk``
     - registers
     - 328
     - SS
     - 621
     - 713
     - 735
     - 696
   * - ``te_top``
     - ``cfg_clk``
     - registers
     - 328
     - FF
     - 396
     - 477
     - 493
     - 461
   * - ``te_tile``
     - ``core_clk``
     - registers, from the tile's own pin
     - 3,881
     - SS
     - 235
     - 248
     - 261
     - 247
   * - ``te_tile``
     - ``core_clk``
     - registers, from the tile's own pin
     - 3,881
     - FF
     - 135
     - 147
     - 158
     - 146
   * - ``te_top``
     - ``core_clk``
     - registers in the tiles, both trees
     - 31,048
     - SS
     - 672
     - 
     - 729
     - 699
   * - ``te_top``
     - ``core_clk``
     - registers in the tiles, both trees
     - 31,048
     - FF
     - 440
     - 
     - 482
     - 460
