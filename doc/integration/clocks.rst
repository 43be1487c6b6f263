.. written by flow/integration/clocks.py (make integration-figures) from run ``top-final-12``, ``build/te_top/final/final.odb`` (sha256 5506dd2c505b); run ``tile-final-4``, ``build/te_tile/final/final.odb`` (sha256 425b12338a96); tile views ``build/te_tile/views/te_tile_ss.lib`` (sha256 c53ec208339a), ``build/te_tile/views/te_tile_ff.lib`` (sha256 f82cec3a85ed)

From run ``top-final-12``, ``build/te_top/final/final.odb`` (sha256 5506dd2c505b); run ``tile-final-4``, ``build/te_tile/final/final.odb`` (sha256 425b12338a96); tile views ``build/te_tile/views/te_tile_ss.lib`` (sha256 c53ec208339a), ``build/te_tile/views/te_tile_ff.lib`` (sha256 f82cec3a85ed):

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
     - 595
     - 686
     - 727
     - 682
   * - ``te_top``
     - ``core_clk``
     - registers
     - 11,153
     - FF
     - 374
     - 422
     - 460
     - 422
   * - ``te_top``
     - ``core_clk``
     - SRAM clock pins
     - 17
     - SS
     - 563
     - 600
     - 624
     - 601
   * - ``te_top``
     - ``core_clk``
     - SRAM clock pins
     - 17
     - FF
     - 357
     - 373
     - 403
     - 376
   * - ``te_top``
     - ``core_clk``
     - tile clock pins
     - 8
     - SS
     - 404
     - 461
     - 478
     - 451
   * - ``te_top``
     - ``core_clk``
     - tile clock pins
     - 8
     - FF
     - 268
     - 289
     - 316
     - 291
   * - ``te_top``
     - ``cfg_clk``
     - registers
     - 328
     - SS
     - 569
     - 677
     - 715
     - 660
   * - ``te_top``
     - ``cfg_clk``
     - registers
     - 328
     - FF
     - 363
     - 446
     - 474
     - 431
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
     - 639
     - 
     - 740
     - 698
   * - ``te_top``
     - ``core_clk``
     - registers in the tiles, both trees
     - 31,048
     - FF
     - 403
     - 
     - 473
     - 437
