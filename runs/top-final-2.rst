Top: clock nets on the upper layers, detailed route and ECO trial
=================================================================

``make top-route`` and ``make top-detail`` (12 threads) ran at d195457 from
the clock tree database of ``top-final-1``, which is unchanged. The stages
before the clock tree were held (``make -o``), since their content stamps
date from before the scan false paths of the functional constraints. As in
``top-final-1``, every slack rests on the SRAMs' typical-only views with
their 10% derate.

Diagnosis
---------

On the global-route parasitics of ``top-final-1`` the worst hold path
(-184.2 ps) ran from the SRAM of ``g_fetch[4]`` to its own coded-word
registers, at SS. The SRAM was clocked at 688 ps, its registers at 1,122
ps. In the register branch one trunk net, ``clknet_6_43_0_core_clk_regs``,
drove 14 leaf buffers over up to 139 um of a fetch strip, and the global
router had taken it through M2 and M3. Its leaf inputs saw 600 ps of slew,
and the net added 287 ps where the estimate on M5, which the tree was built
and repaired on, gave 105::

    14   53.7   22.3   39.9  834.8 ^ clkbuf_6_43_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
    11    7.7   42.6  286.7 1121.5 ^ clkbuf_leaf_231_core_clk_regs/Y (BUFx8_ASAP7_75t_L)

The registers' clock arrivals at SS spread over 417 ps on global-route
parasitics against 157 ps on the estimate (figures from
``report_clock_spread``, the latest arrival over both corners).

Fix: every net from the two clock ports through buffers, inverters and
clock gates to the first sinks is now marked as a clock net (the buffers
added by script after the tree, for the SRAM branches and the ``cfg_clk``
delay, were not), and the global router keeps clock nets on M4 to M7.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics
     - top-final-1
     - This run
   * - ``core_clk`` register arrivals at SS (min, median, p99, max)
     - 705, 855, 1,111, 1,122 ps
     - 684, 770, 970, 976 ps
   * - Setup WNS, TNS at SS
     - -76.2 ps, -5,934 ps
     - -29.2 ps, -1,418 ps
   * - Worst hold
     - -184.2 ps
     - -128.4 ps
   * - Endpoints failing hold, SS and FF
     - 850 and 1,796
     - 470 and 1,006
   * - Endpoints failing setup at SS
     - 213
     - 82
   * - Full gcell edges
     - 3,002
     - 3,100
   * - Router's run time
     - 17:41
     - 17:49

Overflow by layer::

    M2             1651920        320289           19.39%             1 /  0 / 64
    M3             2119353        500516           23.62%             0 /  3 / 845
    M4             1627018        382896           23.53%             3 /  1 / 286
    M5             2118403        498253           23.52%             1 /  2 / 501
    M6             1661243        430631           25.92%             6 /  1 / 1127
    M7             1683283        273638           16.26%             1 /  2 / 277
    Total         10861220       2406223           22.15%            12 /  9 / 3100

The tail of the clock spread is still the trunk net above, now routed on
M4 to M7 but with 480 ps of slew at its 14 leaves (clocked at about 970 ps
against a median of 770). The congestion map of this route was not drawn;
the layers and the total overflow are those of ``top-final-1``, whose map
is committed.

Detailed route
--------------

The route of ``top-final-1`` was stopped in its third round, and this one
was started at 11:25 on the new global route. It was still running when
this record was written, in its 13th round after 3 hours 20 minutes::

    round  violations  minutes
        0      28,429       27
        1      10,971       34
        2       9,816       13
        3       4,174       13
        4       3,490        9
        5       3,076        9
        6       2,698        8
        7       2,511        5
        8       2,441       10
        9       2,387        9
       10       2,275       14
       11       2,059       29

    Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0     26      0     48      0    125      0      8      0
    EOL                 12     26      0     31      0     37      0     23      0      2
    Metal Spacing       15     38      0     42      0     83      0     67      0      2
    Short               38     54      4     86      4    100      4    433      3      6
    eolKeepOut          48     90      0    169      0    249      0    180      0      6

In the 11th round the router used under two of its 12 threads on average
(52 minutes of processor time in 29), so the remaining violations sit in a
few crowded regions. Shorts on M6 lead, on the layer with the most full
gcell edges in the global route. The run ends with the session, so there is
no routed database, fill, GDS or sign-off run of the top from this pass.

ECO trial
---------

The new ECO stage (``flow/te_top/eco_extract.tcl`` and
``flow/te_top/eco.tcl``) runs on the routed database with its extracted
SPEF. Since there was none, its steps up to the incremental global route
were tried on the global route, with the global-route parasitics written as
a SPEF and read as the stage reads its own (a scratch copy of the stage,
not committed):

* The clock net split took the one trunk net whose sinks exceed 300 ps of
  slew (484 ps) and put half of its leaves behind a new BUFx12.
* ``repair_design`` inserted 339 buffers and resized 120 cells for 289 slew
  misses. Setup repair resized one cell.
* Hold repair found 1,565 failing endpoints. With buffers only it inserted
  3,256, and 98 cells beside ``g_pair[2]`` then found no legal site
  (DPL-0036), with the other cells locked and also without locks. With the
  kit's HB1 to HB4 delay cells freed for hold it inserted 1,750, after which
  setup read -97.7 ps (TNS -370.7 ps) and hold +4.0 ps, and legalisation
  with a displacement of up to 1,000 sites placed every cell but moved
  10,006 cells.

An ECO of that size reroutes most of the top, so it is no cure: the hold
misses after routing come from the clock tree's arrivals moving between
the estimate and the route, not from individual paths.

Still open
----------

* The detailed route does not converge in a session. The next pass has to
  start it with fewer full gcell edges on M6 and M3, over the vertical
  leg's fetch strips and pair stages.
* The clock trees are built and hold-repaired on an M5 wire estimate that
  the routed trunks miss by up to 200 ps. The trunk nets over the fetch
  strips need their own buffering before hold repair, so that hold is
  repaired once, on arrivals that routing keeps.
* Fill, GDS, the top's sign-off run, flat timing, the top scan shift on the
  final database, and the top's hand-off views.
