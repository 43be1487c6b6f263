Power on the throughput workload
--------------------------------

The figures below are the power of the routed, extracted final databases on the steady window of the throughput workload (``test=workload``), from 2112.7 to 3511.4 ns (1567 cycles of ``core_clk``). The workload is simulated on the RTL in Icarus and dumped as a VCD of the whole block over that window. OpenSTA takes the activity of every port, tile pin and SRAM pin from the VCD by name, and that of every register output from the RTL register of the same name (the scan flops drive QN, so their duty is inverted). All other pins get the activity that OpenSTA propagates from those, and the clock nets get the clock's. Each corner is run in a session of its own, with the SPEF of the hand-off views. Glitches are left out, because the activity comes from a simulation without delays.

The databases are ``build/te_tile/final/final.odb`` (sha256 425b12338a96, written 2026-12-24 22:25 UTC) and ``build/te_top/final/final.odb`` (sha256 5506dd2c505b, written 2026-12-27 03:57 UTC).

Each copy of ``te_tile`` is annotated with its own activity (scope ``dut.u_tile_0`` to ``dut.u_tile_7``). The table gives the mean, the lowest and the highest of the eight copies. The last two columns give the share of the registers, and of all drivers (cell outputs and input ports), whose activity came from the simulation. A register is left to propagation where its RTL signal is an unpacked array, which the VCD does not hold, or has a name that synthesis changed.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (mW)
     - Lowest (mW)
     - Highest (mW)
     - Leakage (mW)
     - Simulated registers
     - Simulated drivers
   * - SS
     - 46.429
     - 46.300
     - 46.560
     - 0.594
     - 80.2%
     - 12.4%
   * - TT
     - 55.296
     - 55.153
     - 55.447
     - 0.088
     - 80.2%
     - 12.4%
   * - FF
     - 74.826
     - 74.633
     - 75.029
     - 0.055
     - 80.2%
     - 12.4%

The top's own figure counts its standard cells and the 17 SRAMs, whose power is what their Liberty states. The kit's SRAM views are typical only, so the SRAM column is the same at every corner and is an estimate, as is every total that contains it. The tiles are counted at the sum of the eight copies above, since their timing views carry no power.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top cells (mW)
     - SRAMs (mW, estimate)
     - Tiles (mW)
     - Total (mW, estimate)
     - Simulated registers
     - Simulated drivers
   * - SS
     - 19.77
     - 53.42
     - 371.43
     - 444.63
     - 91.0%
     - 22.2%
   * - TT
     - 23.10
     - 53.42
     - 442.37
     - 518.89
     - 91.0%
     - 22.2%
   * - FF
     - 30.11
     - 53.42
     - 598.60
     - 682.14
     - 91.0%
     - 22.2%

The sign-off run of ``te_top`` (``build/signoff/te_top/report.json``) gives 197.7 mW at TT, over the whole workload run rather than its steady window. It counts each tile copy at the 7.219 mW of the tile's own sign-off run (57.75 mW for eight) and adds the SRAM power of the limits (6 mW for each 256x256 and 2 mW for each 256x64 SRAM) to the SRAMs' Liberty power, so its macro share is 177.3 mW. Its IR-drop analysis uses that figure.
