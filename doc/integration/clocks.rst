.. written by flow/integration/clocks.py (make integration-figures) from run ``top-final-5``, ``build/te_top/final/final.odb`` (sha256 501e15fe5377); run ``tile-final-4``, ``build/te_tile/final/final.odb`` (sha256 425b12338a96); tile views ``build/te_tile/views/te_tile_ss.lib`` (sha256 c53ec208339a), ``build/te_tile/views/te_tile_ff.lib`` (sha256 f82cec3a85ed)

From run ``top-final-5``, ``build/te_top/final/final.odb`` (sha256 501e15fe5377); run ``tile-final-4``, ``build/te_tile/final/final.odb`` (sha256 425b12338a96); tile views ``build/te_tile/views/te_tile_ss.lib`` (sha256 c53ec208339a), ``build/te_tile/views/te_tile_ff.lib`` (sha256 f82cec3a85ed):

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
     - 591
     - 690
     - 723
     - 684
   * - ``te_top``
     - ``core_clk``
     - registers
     - 11,153
     - FF
     - 370
     - 424
     - 454
     - 424
   * - ``te_top``
     - ``core_clk``
     - SRAM clock pins
     - 17
     - SS
     - 556
     - 602
     - 629
     - 600
   * - ``te_top``
     - ``core_clk``
     - SRAM clock pins
     - 17
     - FF
     - 355
     - 376
     - 398
     - 375
   * - ``te_top``
     - ``core_clk``
     - tile clock pins
     - 8
     - SS
     - 409
     - 464
     - 484
     - 454
   * - ``te_top``
     - ``core_clk``
     - tile clock pins
     - 8
     - FF
     - 272
     - 292
     - 310
     - 293
   * - ``te_top``
     - ``cfg_clk``
     - registers
     - 328
     - SS
     - 566
     - 670
     - 685
     - 652
   * - ``te_top``
     - ``cfg_clk``
     - registers
     - 328
     - FF
     - 361
     - 440
     - 452
     - 425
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
     - 644
     - 
     - 745
     - 702
   * - ``te_top``
     - ``core_clk``
     - registers in the tiles, both trees
     - 31,048
     - FF
     - 407
     - 
     - 467
     - 439
