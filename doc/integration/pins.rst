.. written by flow/integration/pins.py (make integration-figures) from run ``top-final-12``, ``build/te_top/final/final.odb`` (sha256 5506dd2c505b); run ``tile-final-4``, ``build/te_tile/final/final.odb`` (sha256 425b12338a96)

``te_top`` (526.608 x 427.680 um, 545 signal pins), run ``top-final-12``, ``build/te_top/final/final.odb`` (sha256 5506dd2c505b):

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 8 24 18

   * - Ports
     - Edge
     - Layer
     - Pins
     - Offset along the edge (um)
     - Pin shape (um)
   * - ``noc_in_``
     - notch, horizontal (y = 130.410)
     - M5
     - 148
     - 265.308 to 304.764
     - 0.024 x 0.192
   * - ``noc_in_``
     - notch, horizontal (y = 130.410)
     - M7
     - 123
     - 264.912 to 304.336
     - 0.032 x 0.192
   * - ``res_out_``
     - notch, vertical (x = 263.844)
     - M4
     - 81
     - 131.532 to 149.340
     - 0.024 x 0.192
   * - ``res_out_``
     - notch, vertical (x = 263.844)
     - M6
     - 50
     - 134.736 to 149.200
     - 0.032 x 0.192
   * - ``axil_``
     - top (y = 427.680)
     - M5
     - 52
     - 101.196 to 162.348
     - 0.024 x 0.192
   * - ``axil_``
     - top (y = 427.680)
     - M7
     - 46
     - 101.840 to 162.960
     - 0.032 x 0.192
   * - ``core_clk``
     - bottom (y = 0.000)
     - M5
     - 1
     - 5.292
     - 0.024 x 0.192
   * - ``cfg_clk``
     - bottom (y = 0.000)
     - M5
     - 1
     - 10.716
     - 0.024 x 0.192
   * - ``core_rst_n``
     - bottom (y = 0.000)
     - M5
     - 1
     - 16.764
     - 0.024 x 0.192
   * - ``cfg_rst_n``
     - bottom (y = 0.000)
     - M5
     - 1
     - 22.284
     - 0.024 x 0.192
   * - ``scan_``
     - bottom (y = 0.000)
     - M5
     - 23
     - 40.044 to 235.980
     - 0.024 x 0.192
   * - ``scan_``
     - bottom (y = 0.000)
     - M7
     - 18
     - 28.304 to 258.896
     - 0.032 x 0.192

``te_tile`` (85.536 x 84.000 um, 796 signal pins), run ``tile-final-4``, ``build/te_tile/final/final.odb`` (sha256 425b12338a96):

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 8 24 18

   * - Ports
     - Edge
     - Layer
     - Pins
     - Offset along the edge (um)
     - Pin shape (um)
   * - ``spine_``
     - right (x = 85.536)
     - M4
     - 313
     - 1.116 to 82.572
     - 0.024 x 0.192
   * - ``spine_``
     - right (x = 85.536)
     - M6
     - 201
     - 3.280 to 82.896
     - 0.032 x 0.192
   * - ``cw_``
     - right (x = 85.536)
     - M4
     - 145
     - 1.308 to 82.428
     - 0.024 x 0.192
   * - ``cw_``
     - right (x = 85.536)
     - M6
     - 91
     - 3.472 to 82.768
     - 0.032 x 0.192
   * - ``res_``
     - right (x = 85.536)
     - M4
     - 22
     - 2.508 to 76.620
     - 0.024 x 0.192
   * - ``res_``
     - right (x = 85.536)
     - M6
     - 17
     - 4.816 to 81.488
     - 0.032 x 0.192
   * - ``core_clk``
     - right (x = 85.536)
     - M6
     - 1
     - 40.656
     - 0.032 x 0.192
   * - ``core_rst_n``
     - right (x = 85.536)
     - M4
     - 1
     - 40.764
     - 0.024 x 0.192
   * - ``scan_``
     - right (x = 85.536)
     - M4
     - 2
     - 41.724 to 41.916
     - 0.024 x 0.192
   * - ``scan_``
     - right (x = 85.536)
     - M6
     - 3
     - 40.848 to 42.000
     - 0.032 x 0.192

