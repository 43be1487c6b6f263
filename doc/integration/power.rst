.. written by flow/integration/power.py (make integration-figures) from run ``top-final-12``, ``build/te_top/final/final.odb`` (sha256 5506dd2c505b), sign-off report ``build/signoff/te_top``; run ``tile-final-4``, ``build/te_tile/final/final.odb`` (sha256 425b12338a96), sign-off report ``build/signoff/te_tile``

From run ``top-final-12``, ``build/te_top/final/final.odb`` (sha256 5506dd2c505b), sign-off report ``build/signoff/te_top``; run ``tile-final-4``, ``build/te_tile/final/final.odb`` (sha256 425b12338a96), sign-off report ``build/signoff/te_tile``:

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 23 23

   * - Rail
     - Pins (straps, um)
     - Bump sites
     - Columns (um)
     - Rows (um)
   * - ``VDD``
     - 24 on M9, 1.600 wide, pitch 21.600, x 15.880 to 512.680
     - 78
     - x 15.880 to 491.080, pitch 43.200
     - y 9.080 to 397.880, pitch 43.200
   * - ``VSS``
     - 25 on M9, 1.600 wide, pitch 21.600, x 5.080 to 523.480
     - 63
     - x 48.280 to 480.280, pitch 43.200
     - y 30.680 to 376.280, pitch 43.200

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Rail
     - Inside a tile
     - At the top
     - Both levels
   * - ``VDD``
     - 0.21% (1.46 mV), limit 0.5%
     - 1.92% (13.40 mV), limit 2.5%
     - 2.13% (14.9 mV), limit 3%
   * - ``VSS``
     - 0.22% (1.53 mV), limit 0.5%
     - 2.15% (15.00 mV), limit 2.5%
     - 2.37% (16.6 mV), limit 3%

The drops are static, at a 0.7 V supply, from the sign-off runs of the databases named above (verdicts: ``te_tile`` PASS, ``te_top`` PASS). The top's worst points are ``VDD`` at ``u_act_store/g_bank[2].u_bank/u_macro (80.18, 22.32)``; ``VSS`` at ``u_act_store/g_bank[0].u_bank/u_macro (21.86, 21.936)``. Each tile instance is counted at the top with the 7.219 mW of the tile's own run.
