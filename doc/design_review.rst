Maesteg-TE design review
========================

The plan was reviewed against the requirements before design work began,
with each finding shown by a failing case worked by hand. The findings
R1 to R11 came from that review. Cases A to E came from reading the corrected
plan against its own rules. Items F to S came from the top's layout runs and
the hand-off views. The specification and the interface manual
contain all fixes below.

The testbench runs are listed in the verification section of the
specification, and the flow runs and checks in its sign-off plan. Results
of the flow runs are recorded in the run table, under the run names given
here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane ``i`` could only reach bytes ``i`` to ``i+48``. A count-1 word
       with ``z_0`` = 63 is legal and puts lane 0 at byte 63, so its product
       was wrong. A count-2 word with ``z_0`` = 0 and ``z_1`` = 62 fails the
       same way
     - Serious
     - Lane ``i`` selects bytes ``i`` to 63. The gather grows from 784 to 904
       byte inputs, about 15% more wiring
     - Testbench run ``test=r1_words``. Gather overflow check on the routed
       tile (run ``tile-final-1``: no overflow on M2 to M6 over the gather)
   * - R2
     - Two one-chunk vectors of 16 words per tile reach C6 16 cycles apart,
       but the drain needs 32 cycles, so half of the first vector's beats
       carried the second vector's sums. A low ``res_out_ready`` made it
       worse
     - Serious
     - A result credit for each tile. ``te_fetch`` holds a ``cw_end`` word
       until ``te_drain`` has read that tile's shadow
     - ``test=result_stall``
   * - R3
     - A core reset in mid-vector left partial sums in gated accumulator
       rows, and the next job's first vector returned them added to its own.
       A gated spine stage kept a valid chunk into the next job
     - Serious
     - ``core_rst_n`` clears the valid bits, accumulators, shadows and credits,
       and forces the clock-gate enables on while asserted
     - ``test=core_reset`` and the four-state reset simulation
   * - R4
     - A chunk without a last flag made the walk wrap through 256 words
       without a release. The job never ended, and the next coded beat held
       ``noc_in_ready`` low for good
     - Serious
     - The walk of a chunk ends at the last flag or the 256th word. A missing
       flag, a count over 16 and a position past 63 each set a sticky
       status bit, and the job always finishes
     - ``test=format_errors``
   * - R5
     - A core reset at vector 5 of 10 made a held start request re-run
       vectors 0 to 4, or a dropped one left ``te_cfg`` waiting for a done
       that never came. START was taken while the core was in reset. A
       configuration reset alone let ``te_cfg`` report idle and take a new job
       while the core still ran
     - Serious
     - Each domain's reset reaches the other as a level. A core reset ends
       the job and ``te_cfg`` reports it aborted. START gets SLVERR while the
       core is busy or in reset. A configuration reset leaves the job running,
       and status is read from core-domain levels. Only a core reset cuts a
       result packet, and the receiver shares that reset
     - ``test=resets_alone`` and ``test=resets_together``
   * - R6
     - The vertical inner edge beside the inner corner was a tile's outer
       edge. Pins there need a horizontal layer, and the top has only M7,
       which is vertical, over a tile
     - Serious
     - A 20 um hub strip between the hub and the lowest pair reaches that
       edge and holds the ``res_out_`` pins and output registers
     - Floorplan check of pin sides. Top trial global route without
       overflow on the ``res_out_`` nets (runs ``top-route-1`` and
       ``top-final-1``: none in the hub strip or on the result stream)
   * - R7
     - At least 1,170 wires (spine 578, coded-buffer writes 268, NoC data
       260, results 64) crossed the mouth of a 24 um spine channel against
       about 1,056 usable tracks
     - Serious
     - Coded-buffer writes ride the spine's data field, each pair receives
       only its own two start addresses, and the channel is 45 um wide
     - Top trial global route, whose congestion map must show no overflow at
       the mouth (runs ``top-route-1`` and ``top-final-1``: none at the mouth)
   * - R8
     - With 40 words per chunk in tile 0 and 20 in tile 1, tile 1 waits about
       half of the time, because chunks are paced by the slowest tile
     - Minor
     - The no-wait condition is stated against the slowest tile, and the
       throughput workload gives all tiles the same word count per chunk
     - ``test=workload`` (``WAIT_CYCLES`` = 0 and the throughput goal).
       ``test=random_jobs`` for unbalanced tiles
   * - R9
     - The bank-to-window latency was counted as four edges, but the path
       has five registers
     - Minor
     - The latency table counts five edges, and the release round trip is
       counted with the fetch read included
     - Latency check (``make latency``: 5 edges from bank read to every
       window)
   * - R10
     - With eight MAC lanes a word issued every cycle collides at C2 with the
       second half of the word before it
     - Minor
     - With eight lanes ``te_fetch`` issues at most one word every two cycles
     - All testbench runs on the eight-lane build, which is made only if
       trial synthesis selects eight lanes
   * - R11
     - Performance counters on ``cfg_clk`` never counted a one-cycle core
       event between two ``cfg_clk`` edges
     - Minor
     - The counters run on ``core_clk`` and are read over the synchronous
       path
     - ``test=result_stall`` (one-cycle stalls in ``STALL_CYCLES``) and
       ``test=workload`` (``BUSY_CYCLES`` and ``WAIT_CYCLES``)
   * - A
     - The host sends the last coded beats and then writes START. START
       reaches the core while those beats are still in the stream, the beats
       are held until the job ends, and the job runs on the previous
       weights
     - Serious
     - ``LOAD_COUNT`` counts written load beats. The host must wait until it
       includes the job's last load beat before START
     - ``test=random_jobs``, and ``test=fairness``, which offers a coded or
       offset beat at each edge around a START write
   * - B
     - A format error that ends the walk of a chunk leaves the rest of its
       words unread. If one of them carries ``cw_end`` the vector never
       ends, and the words issued after the faulty one depend on the
       pipeline depth, so the sums do too
     - Serious
     - An error cancels only the offending word or lanes. The walk goes on to
       the last flag or the 256th word, so the chunk is always released and
       ``cw_end`` always carried
     - ``test=format_errors``
   * - C
     - The top's drop analysis counted only the 66 mW of the SRAMs. The mesh
       also carries each tile's current to its supply pins, so the analysis
       passed with the top's share of the drop understated
     - Serious
     - The top takes each tile's power from the tile's own routed run on the
       throughput workload, applied at that tile's supply pins
     - IR-drop check of the top's sign-off run, which requires a passing run
       of the tile. Seen in run ``top-final-3``: the power check notes that
       each ``te_tile`` counts with the 7.219 mW of its own run, and the
       drop with that current is 2.22% on VDD, over the 2% limit (open in
       ``signoff/pending``)
   * - D
     - The two clocks enter through separate ports. Chip-level skew between
       them was not specified or timed, so a path between the clocks that
       meets hold with 8 ps of uncertainty can fail with the chip's skew
     - Serious
     - Chip integration must keep the port skew within 10 ps. It is added to
       the uncertainty of the paths between the clocks in both directions
       (37 ps setup, 18 ps hold)
     - The top's functional SDC (``flow/te_top/func.sdc``), checked by the
       timing checks at SS and FF
   * - E
     - A core reset during a load loses beats that were accepted but not
       written, and leaves the SRAM contents undefined. A job started after
       it reads stale or undefined weights and activations
     - Serious
     - The load sender must restart the complete load after a core reset and
       wait for ``LOAD_COUNT`` to include its last beat before START
     - ``test=core_reset``
   * - F
     - The tool builds the ``core_clk`` tree over about 500 um. On the
       routed top (run ``top-final-3``) register clocks arrive from 560 to
       912 ps at SS, and the gated pair-stage registers of tile 0 (median
       752 ps) are clocked 64 ps after the leg registers that feed them
       (688 ps). Hold then fails by 113 ps at SS and 98 ps at FF at 905
       endpoints, so this is skew and not corner spread
     - Serious
     - The top now builds its own ``core_clk`` trunk from the root to one
       tap for each fetch strip and five in the hub, each branch a two-pin
       wire with its own driver, with the tree builder only below the taps
       and the clock gates, and delay buffers that balance the taps, the
       clock gates and each strip's registers against its tile's pin plus
       the tile's insertion from its view. Hold buffers at the tree stage
       fell from 2,915 to 400, and at the first global route 100 endpoints
       fail hold, worst -37.0 ps, against 1,461 at -110.2 ps (run
       ``top-final-5``). A first trunk that fed five branches from one net
       lost its balance in the global route (a 5.6 kohm detour, 185 ps of
       skew at FF) and was replaced
     - Clock and slack checks of the top's sign-off run on the routed,
       extracted layout (run ``top-final-5``): hold -17.8 ps at SS and
       -19.7 ps at FF at 58 endpoints, against -113.4 and -97.8 ps at 905
       (run ``top-final-3``); setup -62.1 ps. After the ECO stage (item L)
       the clock check passes: port skew 33.2 ps at SS against 44.6 ps,
       clock-pin slew 56.7 ps at TT against 60 ps (run ``top-final-7``).
       Hold there fails at 5 endpoints, -11.6 ps at FF (item N)
   * - G
     - Repair ran at the clock tree stage only, so the leg's and the returns'
       long nets were never buffered on their routed lengths. 994 pins
       exceeded the 320 ps slew limit at SS, worst 925 ps (run
       ``top-final-3``)
     - Serious
     - A repair stage works on the parasitics of a first global route, with
       15% slew and capacitance margins, and the router then starts afresh.
       It found 502 slew violations and added 564 buffers (run
       ``top-final-4``), and 511 with 627 buffers on the designed clock
       trunk, leaving none; the route after it has 76 on global-route
       parasitics, worst 495 ps (run ``top-final-5``), for the ECO stage
     - Electrical check of the top's sign-off run (run ``top-final-5``):
       143 pins over the limit at SS, worst 522 ps, against 994 at 925 ps.
       The ECO stage's repair on the extracted route leaves 23 by its own
       count, on nets with stale parasitics. With 10% margins it left 3 but
       crowded pair 0's strips, and its route did not converge (run
       ``top-final-6``). With 2% its route converged to 5 violations and
       the sign-off run found 40 pins over at SS, worst 701 ps, on nets
       whose routes the ECO's route of every net laid anew (run
       ``top-final-7``). A second ECO stage (``flow/te_top/eco2.tcl``)
       gives drivers of nets over 90% of the limit twice their drive and
       repairs on the extracted ECO route; its sign-off run found 11 pins
       over at SS, worst 483 ps, all long leg nets whose wire sets their
       slew and which need repeaters on their routed lengths (run
       ``top-final-8``). A third ECO stage (``flow/te_top/eco3.tcl``) puts
       one repeater on each of those 8 nets, at the middle of its span or
       beside a driver too weak for it, and routes 194 nets again with the
       other wires kept: in the ECO stages' own timer, which gave the 11
       slews of ``top-final-8`` exactly, none is left, and the sign-off
       command's electrical check on its filled database passes: worst
       slew 308.0 ps at SS, 279.5 ps at TT, 268.5 ps at FF (run
       ``top-final-9``, ``--only electrical,routing``; its complete
       sign-off run is still to come)
   * - H
     - Four fifths of the 2,441 router violations lay at the top of pair 2's
       left fetch strip (run ``top-final-3``). The pair stages' registers,
       spread over their strip by rank, stood up to 40 um above or below the
       tile pins they drive, so their wires ran along the strip, and the
       AXI4-Lite pins over the strip brought their wires through it
     - Serious
     - A cell that meets the pins of the tile or coded buffer beside its
       strip is placed level with them, and the AXI4-Lite pins stand over
       the coded buffers only. The first global route's overflow fell from
       3,100 to 681 gcell edges, and from over 1,400 to 3 at the top of pair
       2. What is left lies in pair 0's strips 30 to 44 um above their foot
       (run ``top-final-4``). With few hold cells left in the strips, the
       route after hold repair keeps that figure: 721 gcell edges, against
       11,567 (run ``top-final-5``)
     - Global-route congestion report of the top (``make top-route``), run
       ``top-final-4``. In run ``top-final-5`` the detailed route converged
       to 55 violations, none at the top of pair 2 and 3 in pair 0's strip;
       the rest is item K. LVS has 2 shorts (100 before). Every
       later route left markers in the 2 um halo beside fetch unit 0's
       coded buffer (4 of 55, 5 of 5 and 7 of 9; runs ``top-final-5``,
       ``top-final-7``, ``top-final-8``), where the nets of repair
       repeaters pushed into pair 0's strip come down (item P); the third
       ECO stage's route of 194 nets with the rest kept left 10 there
       (run ``top-final-9``); open in ``signoff/pending``
   * - I
     - Power and drop averaged over the whole workload run, in which the
       tiles are busy 1,847 of 18,444 cycles, understate the drop at the
       sustained rate. The tile drew 7.219 mW over the run and 14.92 mW over
       its steady window
     - Moderate
     - Both sign-off configurations take power over the steady window
       (``[power]`` ``from_ns`` and ``to_ns``). The tile's M6 straps stand
       every 2.7 um and the top's M8 straps every 10.8 um, with 1.9 um M8
       and M9 straps. The tile's run passes; the top's drop passes within a run that fails on hold
     - IR-drop checks of both levels' sign-off runs: 0.24% and 0.21% in the
       tile at 14.82 mW (``tile-final-8``, ``SIGNOFF PASS``). The top's
       sign-off run on the final database of ``top-final-16``: 1.092% and
       1.520% at 261.2 mW, within 2.5%; that run fails on hold (9.1 ps at
       FF), so the item stays open
   * - J
     - The tile's timing views were written from a timer without
       parasitics, since the extraction's result reaches the timer only
       when its SPEF is read back. The SS view gave the clock pin 2.3 fF
       instead of 12.2 fF and a clock insertion of 156 to 216 ps instead of
       204 to 262 ps, so the top balanced its tree against too early a tile
     - Serious
     - Both levels' views scripts read the SPEF back before the views are
       written. The top's clock tree was built again on the new views (run
       ``top-final-4``)
     - The top's read-back of its own views (``make handoff``) and flat
       timing with every tile copy's parasitics (``make flat-timing``)
   * - K
     - The top's M6 stripes stop where a tile begins, but at tile 6's pin
       edge the VDD stripes begin 0.104 um from the tile, at their via to
       an M7 strap that straddles the edge, while at the mirrored tiles'
       pin edges they end 0.404 um short. 52 of the detailed route's 55
       violations, all 24 DRC markers and one of the two LVS shorts lie
       there, one group at each stripe (run ``top-final-5``)
     - Serious
     - The ECO stage pulls every stripe end nearer than 0.404 um to a
       tile's side back to that distance, with its via, and takes up the
       nets on the tile pins beside it (``flow/te_top/eco_stripe_ends.tcl``;
       16 ends at tile 6). The floorplan's grid should keep the distance
       itself when the top is built again
     - Routing, DRC and LVS of the top's sign-off run on the ECO's route
       (run ``top-final-7``): no router marker, DRC marker or short left at
       tile 6's pin edge, DRC passes on the windows drawn
   * - L
     - The ECO stage held the port registers to the mean of their own clock
       arrivals (705.7 ps at SS in its timer) and left the scan ports out.
       The port budgets count from the mean over all the clock's registers
       (727.8 ps in the same timer, 684.3 ps in the sign-off command's), and
       in ``func`` mode the timer still times ``scan_in`` to the chain
       heads and the tails to ``scan_out``. Three such registers behind the
       root stage's clock gate led that mean by 98, 63 and 53 ps
       (``u_spine/u_root/root_data[256]``, 93.2 ps at SS by the sign-off
       command, run ``top-final-5``), while 38 leaf buffers of the drain's
       registers, within 23 ps of it, were moved up their tree for nothing
     - Moderate
     - The ECO stage takes the mean over every register of the clock,
       counts the scan ports, holds each clock to 5% of its own period, and
       puts two to five ``BUFx2`` buffers before the clock pins of the three
       early registers. In its timer the port registers then lie 35.0 ps
       before to 23.2 ps after the mean, none beyond the limit (run
       ``top-final-6``)
     - Clock check of the top's sign-off run (run ``top-final-7``): port
       skew 33.2 ps at SS, 24.8 ps at TT, 19.0 ps at FF, passes
   * - M
     - The ECO stage names each port register's clock delay buffer and its
       output net alike (``port_clock_delay_0`` to ``_9``). The layout's
       netlist then declares ten names as both a net and an instance, which
       Verilog readers refuse, and the SPEF's nodes of those nets read as
       the instances' pins. Seven checks of the top's sign-off run could not
       read the netlist, 9 nets had no full parasitics, and the project's
       scan shift and flat timing checks failed on it (run ``top-final-7``)
     - Serious
     - The second ECO stage renames every net that shares an instance's
       name, adding ``_net`` (10 nets on the route of ``top-final-7``)
     - The top's sign-off run on the second ECO stage's layout (run
       ``top-final-8``): every check that reads the netlist passes, no net
       lacks parasitics, and the project's scan shift and flat timing
       checks pass
   * - N
     - The ECO stage splits a ``cfg_clk`` net whose far sinks see too much
       slew, behind a new buffer. Its hold repair then timed the new branch
       without parasitics, and the routed branch clocked five ``u_cfg``
       capture registers 28 ps later at FF: hold -11.6 ps at FF and -5.4 ps
       at TT (run ``top-final-7``)
     - Moderate
     - The second ECO stage repairs hold on the extraction of the ECO's
       route, where the split branch has its parasitics: +8.0 ps in its
       timer, which agreed with the sign-off run before its repair (-11.6
       ps at FF)
     - Slack check of the top's sign-off run on the second ECO stage's
       layout (run ``top-final-8``): hold +15.0 ps at SS, +11.7 ps at TT,
       +4.6 ps at FF in both modes
   * - O
     - The top's ``scan_in`` ports 0 to 15 run from their input buffers
       straight to the tiles' ``scan_in`` pins, across the die. The tile's
       Liberty gives its input pins no slew limit, so the timer checks no
       slew there: on the extracted route of the first ECO stage the slew
       at those pins reached 1,434 ps at SS (``scan_in[2]``, ``BUFx4``),
       far beyond the table range of the tile's views, while the sign-off
       command's electrical check, which reads the same limits, passed
       them (run ``top-final-7``)
     - Moderate
     - The second ECO stage gives every driver whose sinks see more than
       288 ps (90% of the cells' limit) twice its drive, the 16 input
       buffers of ``scan_in`` among its 186 drivers. The tile's views
       should carry a slew limit on their input pins when the tile is
       built again, so that the timer checks these nets
     - Not checked by any check of the sign-off command or of the
       project, since none reads the slew at a tile's pins. Read by hand
       on the extracted route of the second ECO stage (run
       ``top-final-8``, extraction of ``flow/te_top/eco3_extract.tcl``, in a
       trial of the third ECO stage with a threshold of 300 ps): 13 of the
       16 ``scan_in`` nets still exceed 300 ps at the tile's pin, from 458
       to 1,257 ps (``input24834``, a ``BUFx10``, over a span of 468 um),
       so twice the drive did not mend them; each needs repeaters along
       its length. The fourth ECO stage puts chains of 2 to 4 repeaters
       on all 16 (46 in all; their segments at most 175.1 ps on
       placement parasitics), but it stopped before its route for the
       reasons of item P (run ``top-final-11``), so the layout keeps the
       slews above. The placement stage now puts the same chains on the
       16 nets before repair (commit bcf3da2): on placement parasitics
       after the clock tree the tiles' ``scan_in`` pins see 46.2 to 77.5
       ps at SS (scratch script, run ``top-final-12``), against 1,491.7 ps
       on the earlier build's clock tree database. On that build's
       extracted route (the third ECO stage's database, extraction of
       ``flow/te_top/eco_check_extract.tcl``, the same scratch script at
       SS) the 16 pins see 41.3 to 120.0 ps (worst ``u_tile_1``
       ``scan_in[0]``), against up to 1,257 ps on the route of
       ``top-final-8``. Mended in the layout; the tile's views still
       carry no slew limit on their input pins, so no timer checks these
       nets
   * - P
     - The router's last markers all lie in pair 0's left fetch strip and
       its SRAM halo. That strip holds 191 buffers and inverters whose
       driver and sinks all lie outside it (155 in pair 0's right strip,
       11 to 30 in each strip of pairs 1 and 2). 182 are the middle
       repeaters of straight nets from the hub's top edge to the channel
       above pair 0, over fetch unit 0's coded buffer, 161 of them from
       the placement stage's electrical repair: their nets run straight
       over the SRAM, and legalisation has moved them 17 to 35 um into
       the strip, whose vertical layers then carry 364 net ends with no
       pin there. The markers are stacked M7 to M5 vias of such nets in the
       halo (run ``top-final-11``, read on the route of ``top-final-9``)
     - Serious
     - Taking them out on the routed database failed: the fourth ECO
       stage (``flow/te_top/retired/eco4.tcl``, commits 2c94ba6 and a9872bf) joins 240 such nets (5 stay for
       hold). The incremental global route, whose model has the vertical
       layers over pair 0 full, gave 89 changed nets detours of over 100
       um (worst slew 1,331 ps on its parasitics), so the stage's check
       stopped it; with guides drawn by hand, the router stopped on two
       nets (DRT-0218) or, with bounding-box guides, its first round
       reached 37,858 violations half way and was stopped. The cure is
       in the placement stage's repair, before the first detailed route:
       no repair buffer that serves neither neighbour in a strip. The
       placement stage now does so (commit bcf3da2): each repair
       round's new cells are legalised with every older cell locked and
       the fetch strips of pairs 0 to 2 blocked, then the whole placement
       as before
     - Read by hand on the route of ``top-final-9`` (DEF and database);
       the fourth ECO stage's run ``top-final-11``. The top built again
       on the new placement stage (run ``top-final-12``): no pass-through
       repeater in the strips of pairs 0 and 1 (165 and 123 before), its
       detailed route and its first ECO stage's route leave no marker in
       pair 0's left strip or its halo; the ECO route's 14 markers are
       shorts of one net over tile 1's edge, a guide of the global route,
       which the second and third ECO stages redraw
       (``flow/te_top/eco_tile_guides.tcl``). Both their routes end with
       no violation, and that build's sign-off run passes routing and LVS
       (run ``top-final-12``)
   * - Q
     - The second ECO stage repairs hold on the extraction of the route
       before it and then routes every net again from the guides. On the
       build of run ``top-final-12`` its repair predicted +8.0 ps, and the
       new route's wires left -6.9 ps (TNS -19.2 ps, 18 endpoints) in the
       third ECO stage's timer, a stage that had no hold step
     - Serious
     - The third ECO stage, whose route keeps every wire but those of the
       tens of nets it changes, repairs hold with the kit's delay cells
       after its repeaters (8 ps kept, setup slack not given up): 15
       buffers, legalised with every other cell locked and routed with
       the repeaters
     - The ECO stages' timer on the third stage's extracted route: hold
       +7.4 ps, setup +10.2 ps. The sign-off run of ``top-final-12``:
       hold +14.4 ps at SS, +12.2 ps at TT, +7.4 ps at FF in both modes
   * - R
     - The top's repair stage repaired hold on global-route parasitics
       with setup slack allowed to go. On the build of run
       ``top-final-14`` it put an ``HB4xp67`` delay cell (105 ps at SS)
       on the ``res_out_ready`` port's net, for the 5 ps hold margin of
       the drain's ``res_out_valid``, whose clock pin is 79 ps later than
       the input delay's reference at FF; the port's paths to the 128
       ``res_out_data`` registers went from +18.2 ps to -70.6 ps, and no
       later stage takes a delay cell out
     - Serious
     - The repair stage's hold repair keeps setup slack (commit c22572f);
       hold left over there is repaired on the extracted route by the ECO
       stages
     - The route stage of ``top-final-14``'s second start:
       ``res_out_ready`` paths +22.5 ps, setup -82.3 ps on one other
       endpoint (TNS -86.4 ps, against -2,299.8), hold -2.8 ps. The ECO
       stages and the sign-off run of that build have not been run
   * - S
     - The top's placement stage moved every hub cell that the placer had
       drawn up the vertical leg onto one row at the hub's upper edge,
       straight below where it stood. On the build of run
       ``top-final-14`` those were 2,679 cells, most of the sequencer and
       the configuration registers, and legalised they formed a block of
       x 160 to 185 um, y 118 to 140 um at up to 0.63 of the area, with
       the hub below nearly empty. The global route showed no overflow
       there, but the detailed route kept 2,148 of its 2,721 violations
       in that block after round 3 and needed 16 rounds and 2 h 48 min to
       come down to 121. The top's OR of ``start_request`` and
       ``running``, a cell of no unit, stood between tiles 1 and 3 and
       drove a net 108 um over tile 1
     - Moderate
     - The placement stage spreads those cells by rank over a band of the
       hub 30 um deep below its upper edge and over their own span in x,
       in the placer's order, and moves the top's glue cells whose nets
       meet only hub units with them (commit 95fb3a3)
     - Run ``top-final-15``: the fullest 10 um bin of the hub at 0.32, the
       OR among the 2,680 cells moved; route stage setup -8.0 ps on one
       endpoint (-82.3 ps before), 988 overflow (1,032); its detailed
       route left 11 markers in the hub after round 3 (2,148 before) and
       none at its end, 83 in all after 1 h 34 min (121 after 2 h 48 min
       before). The ECO stages and the sign-off run of that build have not
       been run
