.. written by flow/integration/scan.py (make integration-figures) from run ``top-final-12``, ``build/te_top/final/final.odb`` (sha256 5506dd2c505b); run ``tile-final-4``, ``build/te_tile/final/final.odb`` (sha256 425b12338a96); tile view ``build/te_tile/views/te_tile_ss.lib`` (sha256 c53ec208339a)

From run ``top-final-12``, ``build/te_top/final/final.odb`` (sha256 5506dd2c505b); run ``tile-final-4``, ``build/te_tile/final/final.odb`` (sha256 425b12338a96); tile view ``build/te_tile/views/te_tile_ss.lib`` (sha256 c53ec208339a):

.. list-table::
   :header-rows: 1
   :widths: 12 36 14 18 20

   * - Level
     - Chains
     - Clock
     - Flops per chain
     - Inversions
   * - ``te_top``
     - 0, 2, 4, 6, 8, 10, 12, 14
     - ``core_clk``
     - 1,940
     - even
   * - ``te_top``
     - 1, 3, 5, 7, 9, 11, 13, 15
     - ``core_clk``
     - 1,941
     - odd
   * - ``te_top``
     - 16
     - ``core_clk``
     - 3,717
     - odd
   * - ``te_top``
     - 17, 18
     - ``core_clk``
     - 3,718
     - even
   * - ``te_top``
     - 19
     - ``cfg_clk``
     - 328
     - even
   * - ``te_tile``
     - 0
     - ``core_clk``
     - 1,940
     - even
   * - ``te_tile``
     - 1
     - ``core_clk``
     - 1,941
     - odd

The top's 20 chains hold 42,529 flops, and the longest, of 3,718 flops, shifts through in 37.2 us.

.. list-table::
   :header-rows: 1
   :widths: 40 10 20 16 14

   * - Enable pins
     - Pins
     - Arrival after the port (ps)
     - Settle before capture (ps)
     - Share of 10 ns
   * - scan flops of ``te_top``, from the top's ``scan_en``
     - 11,481
     - 59 to 2,828
     - 2,265
     - 22.6%
   * - clock gates of ``te_top``, from the top's ``scan_en``
     - 11
     - 683 to 2,511
     - 2,046
     - 20.5%
   * - scan flops of ``te_tile``, from the tile's ``scan_en``
     - 3,881
     - 28 to 1,114
     - 972
     - 9.7%
   * - clock gates of ``te_tile``, from the tile's ``scan_en``
     - 19
     - 31 to 1,039
     - 966
     - 9.7%
   * - ``scan_en`` pins of the eight tiles, from the top's ``scan_en``
     - 8
     - 775 to 2,550
     - 
     - 
   * - scan flops of the eight tiles, from the top's ``scan_en``
     - 31,048
     - 803 to 3,664
     - 3,081
     - 30.8%
   * - clock gates of the eight tiles, from the top's ``scan_en``
     - 152
     - 806 to 3,589
     - 3,075
     - 30.7%
