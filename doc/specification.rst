Maesteg-TE specification
========================

Maesteg-TE multiplies a sparse INT8 weight matrix by a batch of INT8
activation vectors. The weights are stored as coded words with their zeros
removed, and each word is reused for all vectors of the batch. Eight
identical tiles each hold 16 INT32 row accumulators, so one pass over the
activations gives 128 output rows for one vector. Activations are read 64 at
a time (a chunk) from eight interleaved banks and broadcast to all tiles.
Each tile reads its own coded words from a buffer beside it, selects the 16
activations that a word names, multiplies them by the word's weights and adds
the sum to one accumulator.

The block is a hard macro in ASAP7 at 1.12 GHz with two levels of hierarchy.
``te_tile`` is hardened once and placed eight times (``u_tile_0`` to
``u_tile_7``). ``te_top`` contains the tiles, the 17 SRAMs and the units that
load memories, walk the job and drain results. The planned size is about
234,000 placed cells, of which about 27,000 are in each tile and 18,000 in
the top's own logic.

Ports, registers, load beats, coded-word fields, format errors and the
outcome of the resets are given in the Maesteg-TE interface manual. This
specification gives the design behind them and does not repeat those tables.

Function
--------

Products are exact 8x8 signed multiplications. Sums are accumulated as INT32
with two's-complement wrap and must be bit-exact against the reference
model. Each tile takes one coded word per cycle, so the block performs up to
128 nonzero products per cycle (eight per MAC lane per cycle) while no tile
waits for a chunk.

The number of MAC lanes per tile is a build option of 8 or 16, chosen after
trial synthesis, and 16 is planned. With 8 lanes a coded word occupies the
multipliers for two cycles, and the peak rate is 64 products per cycle.
``CONFIG`` reports the lane count of the build.

Data formats
------------

Activations are INT8. An activation word is 64 bits (eight activations) with
an 11-bit address ``a``. It is held in bank ``a[2:0]`` at row ``a[10:3]``, so
chunk ``c`` is row ``c`` of all eight banks and is read in one cycle. The
eight banks hold 256 chunks (16,384 activations). Byte ``k`` of a chunk is
activation ``64*c + k``.

A coded word is 256 bits and carries up to 16 weights. Each weight is
preceded by a 6-bit run of zeros, so lane ``i`` reads chunk byte
``p_i = p_(i-1) + 1 + z_i`` (with ``p_0 = z_0``). The word also carries a
count of valid lanes (0 to 16), the accumulator row and a last-in-chunk flag.
Positions rise by at least one per lane, so lane ``i`` can only name bytes
``i`` to 63. A tile must have at least one word for each chunk. A tile with
no weights in a chunk carries one word with count 0 and the last flag set.

The offset table has one 64-bit entry per step of a vector. Byte ``t`` of an
entry is the address of tile ``t``'s first coded word for that step.

Job
---

A job is set up over AXI4-Lite with the first activation chunk, the chunks
per vector (1 to 256), the vectors per batch, the chunk stride between
vectors and the first offset entry. For vector ``b`` and step ``j`` the
sequencer reads activation chunk ``ACT_BASE + b*STRIDE + j`` and offset entry
``OFF_BASE + j``, both modulo 256. Each tile then walks its coded buffer from
the address in its byte of the entry, wrapping at 256, up to and including
the first word with its last flag set.

After the last chunk of a vector each tile moves its 16 sums into a result
shadow and clears its accumulators. The drain sends the 128 sums as 32 beats
of 128 bits, with ``res_out_last`` on the last beat. The job ends when the
last beat of the last vector has been taken.

The host loads the activation banks, the coded buffers and the offset table
over ``noc_in_`` before START. Coded and offset beats are held at the head of
the stream while a job runs, so a START issued while such a beat is still in
the stream overtakes it, and the job would run on the previous contents. The
host must therefore read ``LOAD_COUNT`` until it includes the job's last load
beat before it writes START. A beat is counted within 16 core cycles of its
acceptance.

START raises a request level in ``te_cfg`` at the ``cfg_clk`` edge that
accepts the write. The sequencer sees the request at the next core edge and
takes the job at the second, and the request falls at the first ``cfg_clk``
edge after the core has seen it. Coded and offset beats are held at the pins
from the edge after the request rises, and the first chunk read of the job
waits until no such beat is left inside ``te_ingress``, so a beat that was
taken just before START is written before the job reads any memory. Counted
from the ``cfg_clk`` edge ``S`` that completes the write, the request crosses
the two channel stages and rises at ``S+6``, ``noc_in_ready`` is registered
low at ``S+7`` and the first edge at which a coded or offset beat is held is
``S+8``, which is also the edge at which the sequencer takes the job.

A coded word with a count over 16, a valid lane whose position passes 63, or
a walk of 256 words without a last flag is a format error. The error cancels
only the offending word or lanes and sets a sticky status bit. The walk goes
on to the chunk's last flag or its 256th word, so the chunk is always
released, a word that carries ``cw_end`` always reaches its tile, and the sums
never depend on how many words were in the pipeline when the error was
found. The effect of each error is given in the interface manual under
"Format errors".

Top units
---------

All top units run on ``core_clk`` except ``te_cfg``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``te_ingress``
     - Accepts ``noc_in_`` beats and writes the activation banks, a coded
       buffer or the offset table. Coded and offset beats wait while a job
       runs. Coded-buffer writes are carried to the pairs on the spine's data
       field
   * - ``te_act_store``
     - Eight ``te_sram_256x64`` activation banks. A loader beat writes four
       banks (one aligned half chunk) and a chunk read uses all eight, so they
       always conflict. The loser of a conflict wins the next one
   * - ``te_offset_table``
     - One ``te_sram_256x64``
   * - ``te_sequencer``
     - Walks the job, reads offset entries and chunks, keeps a window credit
       and a result credit per tile and marks the last chunk of each
       vector
   * - ``te_spine``
     - Register stages that carry the chunk, its window half, the tiles'
       start addresses and the vector-end flag to all tiles with equal
       latency. Each pair receives only its own two start addresses
   * - ``te_fetch`` (eight)
     - One ``te_sram_256x256`` coded buffer, its walk counter and output
       registers. Issues a tile's words for a chunk only after that chunk is
       in the tile's window, and returns a release when the chunk's last word
       has passed the gather. Holds a word that carries ``cw_end`` until the
       tile's result credit has returned
   * - ``te_drain``
     - Reads the tiles' result shadows, returns each tile's result credit
       when its shadow has been read, and drives ``res_out_``
   * - ``te_cfg``
     - AXI4-Lite slave on ``cfg_clk`` with the job and status registers, and
       the start and done handshakes with the core domain. Its requests and
       responses pass two register stages in the channels between the pairs.
       Status and performance counters are core-domain levels read over the
       synchronous path
   * - ``te_reset``
     - Pin registers of both resets, the hub stage of ``core_rst_n`` and the
       ``STATUS.core_reset`` level

Flow control
------------

Each tile has a double-buffered chunk window. The sequencer writes chunk
``c+2`` into the half that held chunk ``c`` only after all eight tiles have
released ``c``, so chunks are paced by the slowest tile. A tile releases a
chunk when its last word for that chunk has read the window.

The result shadow of a tile is single. A word that carries ``cw_end`` waits
in ``te_fetch`` for the tile's result credit, which ``te_drain`` returns when
it has read the shadow. A vector shorter than its drain, or a stalled
``res_out_ready``, therefore slows the tiles instead of overwriting results.

Loader writes and chunk reads share the activation banks. The loader wins
the first conflict after a core reset, and from then on the loser of each
conflict wins the next, as in the two-port banked memory of the reference
designs. A cycle without a conflict leaves the order unchanged. A loader beat
is never held for more than one conflict cycle in a row, and a job is never
delayed by more than one cycle for each loader beat.

Release round trip
~~~~~~~~~~~~~~~~~~

The round trip is counted from the RTL at 16 MAC lanes, with ``T`` the edge
at which a tile samples the last word of chunk ``c`` at its pins (C0). It
starts from a sequencer that is waiting for that release, with no loader
beat in the way.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - ``T``
     - Last word of chunk ``c`` sampled at C0
   * - ``T+2``
     - The word has read the window at C2, and ``te_fetch`` drives the release
   * - ``T+3``
     - Release registered in the hub at the end of the return path
   * - ``T+4``
     - Window credits open again, read request registered
   * - ``T+5``
     - Bank read of chunk ``c+2``
   * - ``T+6``, ``T+7``, ``T+8``
     - Spine root, leg stage and pair stage
   * - ``T+9``
     - Chunk ``c+2`` written into the window, and the first coded-buffer read
       for it in ``te_fetch``
   * - ``T+10``
     - ``te_fetch`` output registers at the tile pins
   * - ``T+11``
     - First word of chunk ``c+2`` sampled at C0

The round trip ``D`` is therefore 11 cycles at 16 lanes. At 8 lanes the
release leaves one edge later, because the second half of the word reads
the window at C3, and ``D`` is 12 cycles. Each loader beat that wins a bank
conflict against the read adds one cycle.

No-wait condition
~~~~~~~~~~~~~~~~~

A tile issues one word every ``g`` cycles (``g`` = 1 at 16 lanes and 2 at
8 lanes). While it works through the ``N`` words of chunk ``c+1``, the
release of chunk ``c`` makes its round trip. Let ``T_t`` be the C0 edge of
tile ``t``'s last word of chunk ``c`` and ``T_max`` the latest of these over
the eight tiles, which is the slowest tile's. Chunk ``c+2`` can reach C0 in
any tile no earlier than ``T_max + D``, so tile ``t`` does not wait for it
when

``g * (N_t + 1) >= D + (T_max - T_t)``

where ``N_t`` is tile ``t``'s word count for chunk ``c+1``. When all tiles
have the same word count in each chunk, all ``T_t`` are equal and the
condition is ``N >= 10`` words at 16 lanes and ``N >= 5`` at 8 lanes. A tile
that finishes chunk ``c`` earlier than the slowest tile needs that many
cycles more in chunk ``c+1``, so unbalanced tiles can wait even when each of
them has more than 10 words. With one word fewer than the condition, a
balanced tile waits one cycle at every second chunk (two cycles at 8 lanes),
because the wait delays the next release by as much.

The result credit sets a second condition on each vector. With
``res_out_ready`` held high, the drain reads the shadows of four tiles at a
time, tiles 0 to 3 and then tiles 4 to 7, one row per cycle from the edge
after the last of the four has reached the hub. It registers their credits
with the last row request, and the leg and pair stages bring them to
``te_fetch`` two edges later. Counted at 16 lanes from the C0 edge ``E0`` of
a tile's ``cw_end`` word, the shadow is loaded at ``E0+6`` and reaches the
hub at ``E0+8``, its rows are requested at ``E0+9`` to ``E0+24`` if the
drain is free, and the credit reaches ``te_fetch`` at ``E0+26``. The tile's
next ``cw_end`` word reaches C0 no earlier than ``E0+28``, or ``E0+29`` if it
was already waiting, because a held word is read again from the coded
buffer. Each of these edges is one later at 8 lanes. When all eight
shadows are loaded at the same edge, as at the end of a job's first vector,
tiles 4 to 7 also wait for the 16 cycles of tiles 0 to 3, and their next
``cw_end`` word reaches C0 no earlier than ``E0+44`` (``E0+45`` at 8 lanes).

A vector's drain takes 32 cycles, so vectors that keep each tile busy for
less than 32 cycles leave one every 32 cycles on average, at both lane
counts. A vector that keeps each tile busy for at least 44 cycles (45 at 8
lanes) is never slowed by the drain. A shorter one holds tiles 4 to 7 at the
end of the job's first vector when the tiles are balanced. With several
chunks per vector, the lag of tiles 4 to 7 that this leaves can then make
tiles 0 to 3 wait for chunks, as unbalanced tiles do.

The throughput workload gives all tiles the same number of full words
(count 16) in each chunk, at least 10, and at least 44 words per vector.

Tile pipeline
-------------

The tile is a fixed-latency pipeline without backpressure. All flow control
is in the top, so the tile can be verified alone. Edge ``E0`` is the edge at
which a coded word is sampled at the tile's pins.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Stage
     - Edge
     - Work
   * - W
     - any
     - ``spine_data`` is written into the window half that ``spine_half``
       names. Each half has its own clock gate
   * - C0
     - ``E0``
     - Coded word, ``cw_half`` and ``cw_end`` registered at the pins
   * - C1
     - ``E0+1``
     - Prefix sums of the zero runs into 16 positions, lane valid and range
       check
   * - C2, C3
     - ``E0+2``, ``E0+3``
     - Gather. Each lane selects a 4-byte group of the named window half in
       C2 and one byte of it in C3
   * - C4
     - ``E0+4``
     - 16 exact 8x8 signed products
   * - C5
     - ``E0+5``
     - Reduction of the 16 products to a save and carry pair. Products enter
       with their sign bit inverted, so every row of the tree is
       non-negative, and a constant removes the offset. The accumulator row
       that C6 will update is read here
   * - C6
     - ``E0+6``
     - The save and carry pair is added to the row read in C5 with INT32
       wrap and written back. On ``cw_end`` the sums move to the shadow and
       the accumulators clear

A single-cycle read, add and write in C6 missed the period at synthesis, so
the row is read one stage early, in C5. When the word in C6 writes the row
that the next word reads, or clears every row on ``cw_end``, its result is
forwarded to the next word. Back-to-back words of one row therefore
accumulate without a stall, and the testbench runs ``workload`` and
``random_jobs`` carry such words.

Lane ``i`` selects one of bytes ``i`` to 63, which is 904 byte inputs over the
16 lanes. The gather is sized by its wiring, because 512 window bits fan out
to up to 16 lanes at the centre of the tile. Its structure (a direct select
per lane or a staged compaction network) was chosen from the global-route
congestion over the gather at trial placement. The direct select showed no
overflow on any layer (run ``tile-route-1``), so it is kept.

With 8 MAC lanes, C2 to C5 take each word in two halves, ``te_fetch`` issues
at most one word every two cycles and the accumulator is updated at
``E0+7``.

Latencies
---------

Latencies are counted from the RTL in rising edges of ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - Path
     - Edges
     - Limit
   * - Bank read to chunk in all tile windows
     - 5 (bank read, spine root, leg stage, pair stage, window)
     - at most 6
   * - Coded word at the tile pins to accumulator update
     - 7 (C0 to C6), 8 at 8 lanes
     - at most 10
   * - Release round trip ``D``
     - 11, 12 at 8 lanes
     - not specified
   * - Result row request to beat in the drain queue
     - 6 (drain, leg, pair, shadow read in the tile, pair return, hub return)
     - not specified

All tiles see the chunk at the same edge, because each leg and each pair
has one stage. The horizontal leg has one pair and the vertical leg
three, so the vertical leg stage drives three pair stages. A pair stage is
one register set per tile, placed in that tile's fetch strip, so the leg's
wires have loads on both sides of the coded buffers and run up the buffer
columns.

Requests that meet
------------------

Wherever two requests can meet on one address or resource, the outcome is
given in the interface manual, or the manual says that the order is free.
The cases are:

* a loader write and a chunk read of the same bank row (flow rules of the
  load stream, where the order is free and the host must not rewrite a
  chunk that the running job reads),
* a coded or offset beat during a job (held at the head of the stream until
  the job ends),
* START while a job runs or while the core is in reset (SLVERR, and the
  running job is not disturbed),
* job registers written while a job runs (the job keeps the values latched
  at START),
* a register write and read whose handshakes complete at the same edge (the
  write is served first),
* the shadow loaded at the same edge as ``res_clear`` (the load wins),
* each reset alone and both together (the table under "Resets").

Floorplan
---------

The sizes below are derived estimates made before the RTL was written. The
outlines at RTL freeze are given at the end of this section.

Tile
~~~~

The tile is a rectangle 84.0 um tall, the height of the ``fakeram7_256x256``
coded buffer (33.25 x 84.0 um in its LEF), so each pair forms one row of
tiles and buffers. Of the estimated 27,000 cells, 4,335 are flip-flops in
the 16-lane RTL (window 1,024, gather word registers 1,072, accumulators 512,
shadow 512 and the other pipeline registers 1,215). As scan flops (SDFHx1,
0.3645 um2) they take 1,580 um2. The other 22,665 cells are taken at the size
of an AOI22xp5 (0.0875 um2), which is 1,983 um2. At 52% utilization the
3,563 um2 of cells need 6,852 um2, so the tile is about 82 um wide.

The window lies along the pin edge, the gather at the centre, then the
multipliers, the reduction and the accumulators. The tile routes on M1 to
M6, and its supply pins are on M6.

All signal pins of the tile are on the vertical edge that faces its fetch
strip. The edge carries 796 pins (spine 514, coded word 236, results 39,
clock, reset and scan 7). In 84.0 um there are 1,750 M4 tracks (48 nm pitch)
and 1,312 M6 tracks (64 nm pitch). With a pin on every second track of both
layers the edge offers 1,531 places, of which 52% are used. M4 alone would
need 76 um of the 84 um, so both layers are used.

Pair
~~~~

A pair is two tiles that face each other across their two coded buffers.
From left to right it holds a tile (R0, pins on its right edge), a fetch
strip of 12 um, a buffer (R0, pins on its left edge), a buffer (MY), a
fetch strip and a tile (MY). Both buffers have all signal pins on M4 on
the edge towards their fetch strip. The pair is
82.0 + 12 + 33.25 + 33.25 + 12 + 82.0 = 254.5 um wide and 84.0 um tall.

The top may route M5 to M7 over a buffer but only M7 over a tile, so the two
buffer columns (66.5 um) carry the spine through the pair. They offer 1,385
M5 and 1,039 M7 tracks.

Top
~~~

The top is an L whose cut corner holds the NoC router.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Region
     - Contents
     - Size (um)
   * - Vertical leg
     - Three pairs stacked, with 12 um channels between them
     - 254.5 x (3 x 84.0 + 2 x 12) = 254.5 x 276
   * - Hub strip
     - ``res_out_`` pins and output registers, between the hub and the
       lowest pair
     - 254.5 x 20
   * - Hub
     - Activation banks, offset table, ingress, sequencer, spine root, drain,
       configuration
     - 254.5 x 129
   * - Horizontal leg
     - The fourth pair, with the spine channel along its notch side
     - 254.5 x (84.0 + 45) = 254.5 x 129
   * - Bounding box
     -
     - 509 x 425
   * - Cut corner
     - NoC router, outside the block
     - 254.5 x 296

The hub is set by the two legs, not by its contents. Its nine
``fakeram_256x64`` macros (16.72 x 42.0 um each in their LEF) take
6,320 um2 of its 32,830 um2.

Frozen outlines
~~~~~~~~~~~~~~~

The RTL was frozen at commit cc2f1fb. The outlines below are those of the
frozen RTL, and later RTL changes need a reason from a report, a review or a
failing test. The top's RTL was changed at commit 79bad91 for three faults
of the configuration port, the registers and the sequencer, each shown by a
failing test, and the tile's RTL is unchanged.

The tile's width follows from its synthesized cell area (28,336 cells,
3,630.5 um2) at the starting utilization of 52% over the rows of its 84.0 um
height, rounded up to the 0.432 um column pitch, plus its margins. The top's
outline follows from the tiles and buffers. A pair is two tiles, two fetch
strips of 12 um and two coded buffers, 261.684 um wide, the vertical leg
holds three pairs with 12 um channels, and the hub strip, the hub and the
spine channel set the height of the notch.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
   * - ``te_tile``
     - 85.536 x 84.000
     - 7,185.0
   * - ``te_top``
     - L in a bounding box of 526.608 x 427.680, notch corner at
       (263.844, 130.410)
     - 147,107.9 (bounding box 225,219.7)


Spine channel
~~~~~~~~~~~~~

All horizontal wires between the hub and the horizontal leg must pass
through the mouth of the spine channel, because the tile beside the hub
leaves only M7, which is vertical. The wires that cross the mouth are counted
from the RTL of ``te_spine`` and ``te_ingress``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Signals
     - Wires
   * - Horizontal leg stage to the fourth pair (chunk 512, start addresses
       16, coded-write selects and address 10, chunk flags 4, drain row,
       clears and credits 8, reset 1)
     - 551
   * - Returns from the fourth pair (result sums 64, result valid and error
       4, release, starved and error flags of both fetch units 8)
     - 76
   * - ``noc_in_`` from its pins to the ingress
     - 271
   * - Scan, scan enable and clock of the fourth pair
     - 6
   * - Total
     - 904

In 45 um the mouth has 1,250 M2 tracks (36 nm pitch), 937 M4 tracks (48 nm)
and 703 M6 tracks (64 nm), 2,890 in all. The global router derates M2 and M4 by
25% and M6 by 15%, which leaves 2,238 usable tracks, so the 904 wires take
40% of them. To keep at most half of the usable tracks at the mouth, where the wires
turn towards the buffer columns, the channel must be at least
904 / (0.5 x 48.2 tracks per um) = 37.5 um wide, and 45 um leaves room for
the ingress queue beside the ``noc_in_`` pins.

The vertical leg carries its three pairs' spine (595 wires), their returns
(228) and the AXI4-Lite stages (76) over the two buffer columns of the lowest
pair. The 1,385 M5 and 1,039 M7 tracks there leave 2,060 usable tracks at a 15%
derate, of which the 899 wires take 44%.

Channels between the pairs are 12 um, the limit for channels between tiles.
They hold the pipeline stages of the AXI4-Lite path from its pins to the
hub, on ``cfg_clk``.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Ports
     - Pins
     - Edge
   * - ``noc_in_``
     - 271
     - Horizontal inner edge of the notch, in the spine channel, beside the
       inner corner. Vertical layers M5 and M7
   * - ``res_out_``
     - 131
     - Vertical inner edge of the notch, in the hub strip, beside the inner
       corner. Horizontal layers M4 and M6
   * - ``axil_``
     - 98
     - Far short edge (top of the vertical leg), over the buffer columns
   * - Clocks, resets, scan
     - 45
     - Bottom edge below the hub

The edge beside a tile can take no pins, because the top has only M7 there.
The hub strip gives 416 M4 and 312 M6 tracks over its 20 um, so the 131
result pins use 36% of the places at every second track.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 0.8928 ns
     - Input port, 1.12 GHz
   * - ``cfg_clk``
     - 1.7856 ns
     - Input port, 560 MHz, divided from ``core_clk`` outside the block.
       Each rising edge coincides with a rising edge of ``core_clk`` at the
       ports
   * - both, in ``shift``
     - 10 ns
     - Scan shift with ``scan_en`` = 1

Both clocks are timed together as synchronous clocks, with no asynchronous
input and no synchronizer. A path from ``core_clk`` to ``cfg_clk`` or back is
given one ``core_clk`` period, because the nearest capture edge after a
launch is one core period away in both directions. Setup is timed at SS
(0.63 V, 100 C) and hold at SS and FF.

Uncertainty is 27 ps for setup and 8 ps for hold on all paths. The two
clocks reach the block through separate ports, so their edges can differ by
the skew of the chip's own clock distribution. Chip integration must keep
that skew between the ``core_clk`` and ``cfg_clk`` ports within 10 ps at
every corner. The 10 ps is added to the uncertainty of the paths between
the two clocks, in both directions, which gives 37 ps for setup and 18 ps for
hold. A path between the clocks then keeps 0.8928 - 0.037 = 0.856 ns.

.. list-table:: Port delays
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``noc_in_``
     - ``core_clk``
     - 357 ps (40% of the period)
   * - ``res_out_``
     - ``core_clk``
     - 402 ps (45%)
   * - ``axil_``
     - ``cfg_clk``
     - 893 ps (50%)
   * - Resets
     - their own clock
     - 357 ps
   * - all ports in ``shift``
     - both
     - 2.0 ns

Each top port is registered beside its pin, and each port of the tile is
connected to a register on both sides of the boundary. Each boundary path
is therefore one register-to-register path with one top-level wire. The
tile's constraints give 35% of the period (312 ps) to the top's side of each
tile port and 65% to the tile, since the top's stage for each tile signal is
placed beside the tile.

One ``core_clk`` tree at the top reaches the eight tile clock pins, the 17
SRAM clock pins and the top's registers. The tile pins are balanced against
the tiles' own insertion delay from their timing views. ``cfg_clk`` has its
own small tree, which also reaches the AXI4-Lite stages in the channels, and
hold is repaired on the paths between the clocks. Clock gates (the ASAP7 ICG
with its test enable on ``scan_en``) are placed on the window halves, the
accumulator rows, the result shadow and the spine stages.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are synchronous and active low, one for
each clock. Their outcome, alone and together, is given in the interface
manual under "Resets". In short, a core reset clears the valid bits,
accumulator, shadow, credit and job state of the core domain, ends a running
job (reported as aborted) and cuts a result packet. The clock-gate enables are
forced on while it is asserted, so that gated registers are cleared too. A
configuration reset returns the registers to their defaults and leaves a
running job alone, because the core latched its parameters at START. The
core reset reaches ``te_cfg`` as a level over a timed path
(``STATUS.core_reset``), while the core domain never needs the configuration
reset. No port accepts a transfer while the logic behind it is in reset.

A core reset makes the contents of all SRAMs undefined and loses load beats
that were accepted but not yet written. The load sender must therefore
restart the complete load (activation banks, coded buffers and offset table)
after a core reset, and wait until ``LOAD_COUNT`` includes its last beat
before START. The receiver of ``res_out_`` must be reset with ``core_rst_n``.

Reset pipeline
~~~~~~~~~~~~~~

Each reset is registered at its pin. ``core_rst_n`` then travels with the
spine, one register per stage, so that a stage leaves reset when
the data that it receives is valid again. A unit at depth ``d`` is held in
reset at edges ``d+1`` to ``L+d`` when ``core_rst_n`` is sampled low at edges
1 to ``L``. Clock gates take the same reset into their enable, so gated
registers are clocked and cleared at those edges too.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Stage
     - Depth
     - Registers cleared
   * - Pin
     - 1
     - For ``cfg_rst_n``, every register of ``te_cfg``, its AXI4-Lite port and
       both channel stages. For ``core_rst_n``, the ``noc_in_ready`` register,
       which also follows the hub stage so that it rises only when
       ``te_ingress`` has left reset
   * - Hub
     - 2
     - ``te_ingress``, bank arbiter, ``te_sequencer``, ``te_drain``, spine
       root and the hub end of the return path
   * - Leg
     - 3
     - Leg stages of the spine
   * - Pair
     - 4
     - Pair stages, the pair end of the return path and both ``te_fetch``
       units of the pair
   * - Tile
     - 5
     - All registers of ``te_tile``, behind the tile's reset register
   * - Status
     - 3 to 5
     - Three registers that follow the leg, pair and tile stages, so that
       ``STATUS.core_reset`` stays 1 until the tile stage has let go

Minimum lengths
~~~~~~~~~~~~~~~

Forward paths never limit ``L``, because each forward stage is one edge
behind the stage that feeds it, in data and in reset alike. The limit comes
from the return paths, which run from deep stages back to the hub.

* A ``te_fetch`` unit (depth 4) is cleared at edge 5, and until then its
  release, starved and format-error outputs can still carry values from
  before the reset. The hub takes them at edge 5 unless it is held in reset
  there, which needs ``L + 2 >= 5``. A stale release would give a tile a
  third window credit and let the sequencer overwrite a window half in use,
  and a stale error flag would set a sticky status bit after the reset.
* The pair end of the return path (depth 4) takes the tile's ``res_valid``,
  which is clean from edge 6, so it must be in reset at edge 6
  (``L + 4 >= 6``). The hub takes the pair end at edge 5, which again needs
  ``L >= 3``. A stale ``res_valid`` would make the drain send a vector of
  undefined sums.
* ``res_out_valid`` leaves the hub stage, so a beat can still be offered at
  the first three edges of a core reset. A receiver reset directly by
  ``core_rst_n`` discards those beats when ``L >= 3``, so a job whose last
  beat is one of them must end as aborted. A last beat at the first of those
  edges would finish the job at the next edge, before the sequencer is in
  reset, so its condition for finishing a job also takes the pin register of
  ``core_rst_n``.
* ``te_cfg`` must see the core reset at a ``cfg_clk`` edge, to mark a running
  job aborted and to drop a START on its way. ``STATUS.core_reset`` is 1 for
  ``L + 4`` core cycles, which contains a ``cfg_clk`` edge for any ``L``.
  The START request is dropped at the first ``cfg_clk`` edge that sees it,
  at edge 2 or 3, and the sequencer leaves reset at edge ``L + 3``, so the
  request can never start a job after the reset.
* A START request lasts at least one ``cfg_clk`` cycle, and the core takes
  it at the second core edge after it rises, whatever the configuration
  domain does next. The core therefore never needs to see ``cfg_rst_n``, and
  all configuration registers are cleared at the second ``cfg_clk`` edge of
  the reset.
* The AXI4-Lite readies are gated by the pin register as well as by their
  own registers, so they are 0 from the second edge of a configuration reset
  of any length. The response registers clear one ``cfg_clk`` edge after the
  pin register, so they are 0 at the first edge after the reset only if the
  reset lasts at least 2 ``cfg_clk`` cycles.

The design therefore needs ``core_rst_n`` low for 3 ``core_clk`` cycles and
``cfg_rst_n`` low for 2 ``cfg_clk`` cycles, counted from a random start state
as well as from operation. The specified minimums are 8 ``core_clk`` cycles
and 4 ``cfg_clk`` cycles (7.14 ns each). The two resets are then equally
long, so that one reset sequencer counting ``core_clk`` cycles can drive
both, and the margins of 5 core cycles and 2 ``cfg_clk`` cycles cover
register stages that timing closure may add to the spine or the AXI4-Lite
path. Each stage added on a return path, or between the hub and a deeper
stage, raises the need by one cycle. The testbench applies both resets at the
specified minimums.

Port behaviour at the edges of a reset (``noc_in_ready``, the AXI4-Lite
handshakes and ``STATUS.core_reset``) is given in the interface manual.

Power
-----

The tile grid has M1 and M2 rails, M5 straps every 5.4 um and M6 straps
every 2.7 um, with the supply pins on M6. The top adds M5 straps over the
SRAMs (whose own rails are on M4), M7 straps every 10.8 um over the tiles
and an M8 and M9 mesh of 1.9 um straps fed at the bump sites, M9 every 21.6
um and M8 every 10.8 um for each rail.

The static IR drop is at most 3% of the supply on each rail, counted over
both levels because their drops add. It is shared as 0.5% inside the tile
(3.5 mV at 0.7 V) and 2.5% at the top (17.5 mV). Both levels take their
power, and the drop that follows from it, from the steady window of the
throughput workload, between the ``steady_from_ns`` and ``steady_to_ns``
figures that its run prints, since that is the sustained rate at which the
block must hold its drop. The tile draws 14.82 mW there (run
``tile-final-8``, signed off), about twice its average over the whole run, and its
grid drops 0.24% on ``VDD`` and 0.21% on ``VSS``. With M5 straps every 2.7
um as well it dropped 0.15% and 0.13% (run ``tile-final-7``), but the
doubled via stacks from M2 to M5 crowded the routing layers below and
more than doubled the detailed route's time.
The drop of a grid scales with its current, and at 5.4 um on both layers
the tile dropped 0.22% at 7.2 mW, which scales to about 0.46% at the
steady rate (an estimate, not a run). M6 straps every 2.7 um double the crossings that take the current
from M5 to the pins and halve the M5 spans.

The top's drop analysis takes 6 mW for each ``fakeram7_256x256`` and 2 mW
for each ``fakeram_256x64``, which is 8 x 6 + 9 x 2 = 66 mW (94 mA at 0.7 V).
It must also take each tile's own power from the tile's routed sign-off run
over the same window, applied at that tile's supply pins. A drop analysis
that counted only the SRAMs would leave out most of the current that the
mesh carries to the tiles. The top's configuration therefore gives no power
figure for ``te_tile``, so that each instance counts with the power of the
tile's own run. Over the tiles the mesh carries about twice the current of
the whole-run average, so M8, which carries no signal, has twice the straps
of M9, and both are 1.9 um wide against the deck's 2.0 um limit. The M9
straps, and with them the bump sites, stay where the bumps need them. On
the final database of run ``top-final-16`` (this mesh, each tile at 14.82
mW) the sign-off run's power and drop checks gave 261.2 mW over the window
and a drop of 1.092% on ``VDD`` and 1.520% on ``VSS``, within the top's
2.5%, and 1.33% and 1.73% with the tile's own drop added, within 3%. That
run fails on hold (9.1 ps at FF), so the top is not signed off, on IR drop
or otherwise.

Flip-flops and clock buffers are LVT. SLVT cells are used only where timing
repair needs them and must stay at or below 25% of the cells of each level.
RVT can replace LVT in leakage recovery.

Test
----

Scan uses mux-D flops (SDFHx1, which invert) swapped in and stitched by the
project's own scripts after floorplan and global placement. A chain stays
within one clock. Each tile has two chains, and the top routes them to its
``scan_`` ports beside its own three ``core_clk`` chains and one ``cfg_clk``
chain (20 chains in all, listed in the interface manual). Shift runs at
100 MHz on both clocks with ``scan_en`` = 1. With 4,335 flops in a tile, a tile
chain is about 2,170 flops long, which is 22 us of shift at 100 MHz.

Sign-off plan
-------------

Each level has its own sign-off configuration that includes its locked
limits. The tile is run whole first, and its LEF, GDS and Liberty at SS, TT
and FF are read by the top. At the top the tiles are simulated as their RTL,
and ``core_clk`` and ``cfg_clk`` are declared as related clocks of fixed
phase for the crossing check.

The kit's SRAM timing views are typical only. Slow-corner figures that
rest on them are estimates and carry the 10% derate of a typical-only
view.

The project's own scripts cover what the sign-off command does not measure:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Target
   * - Flat timing across the levels
     - Setup and hold met on the flat netlist with the parasitics of both levels
   * - Scan shift simulation
     - Each chain shifts a pattern through with the expected inversions
   * - Four-state reset simulation (Icarus)
     - No control output unknown after reset
   * - Floorplan check
     - Utilization, channel widths, keep-outs, pin sides, macro
       orientation, chains and routing layers as in this specification
   * - SLVT share
     - At most 25% of the cells of each level
   * - Gather overflow
     - Zero global-route overflow on all layers over each tile's gather
   * - Latencies
     - Bank read to all windows within 6 cycles, coded word to accumulator
       within 10 cycles

Verification
------------

The testbench of ``te_top`` is self-checking and written from this
specification and the interface manual. Each run compares the result beats,
in order, with the reference model, and checks the status bits, the
performance counters and the stream handshakes. No result of these runs is
recorded yet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Case
   * - ``test=workload``
     - Sustained jobs with all tiles given the same number of full words
       (count 16) per chunk, above the no-wait condition, and
       ``res_out_ready`` held high. Prints ``FIGURE products_per_cycle`` and
       ``FIGURE mac_lanes``, checks ``WAIT_CYCLES`` = 0 and gives the activity
       for power. Further jobs, in which one tile has twice the words of the
       others or one tile alone is below the no-wait condition, check
       ``WAIT_CYCLES`` exactly against the reference model
   * - ``test=r1_words``
     - A count-1 word with ``z_0`` = 63, a count-2 word with ``z_0`` = 0 and
       ``z_1`` = 62, and random short words. A gather sweep puts every lane
       on every byte that it can reach, with weights of 1 and -128, over
       walking-one and walking-zero chunks that set each bit of each byte
       both ways. Those chunks are written while another job reads the
       banks, so some of their beats lose conflicts
   * - ``test=result_stall``
     - One-word, one-chunk vectors with ``res_out_ready`` held low for long
       stretches, all sums compared in order, and ``STALL_CYCLES``
   * - ``test=core_reset``
     - A core reset in mid-vector, then a complete reload and a job whose
       sums must be exact. Core resets whose first edge falls one edge after,
       at, one and two edges before the edge that takes a job's last beat, in
       both phases of ``cfg_clk``, with ``STATUS.aborted`` read after each
   * - ``test=format_errors``
     - Each malformed word, alone and in the last word of a chunk and of a
       vector. Checks the status bits, the job's end and the stream's
       recovery
   * - ``test=resets_alone``
     - Each reset alone at its minimum length in mid-traffic, with an access
       on each port in the first cycle after it ends. A read and a write held
       on ``axil_`` from each edge of a configuration reset until taken, which
       must be dropped at the first edge and served after the reset otherwise
   * - ``test=resets_together``
     - Both resets at their minimum lengths, from a random start state and
       starting in each cycle of a transfer between the clocks
   * - ``test=fairness``
     - Loader beats against chunk reads, with the alternation of the winner
       and the ``LOAD_COUNT`` delay. Then a coded or offset beat that changes
       the job, offered at each edge from ``S-2`` to ``S+16`` of a START
       write. It must be taken where it is offered up to ``S+7`` and be used
       by the job, and from ``S+8`` on it must wait for the job's end, which
       ``LOAD_COUNT`` read during the job and the next job show
   * - ``test=axi_rules``
     - Each row of the write rules, both orders of address and data, and
       reads of all registers. Writes and reads whose handshakes fall on one
       edge, one of them to the register being written. Reads of each
       counter whose handshake falls on the edge of a START write or the
       next ``cfg_clk`` edge, after a job with stalls and unbalanced tiles.
       The testbench changes the address and data lines after every
       handshake
   * - ``test=random_jobs``
     - Two seeds (``seed=1`` and ``seed=2``). Random job parameters and unbalanced tiles, with the host polling
       ``LOAD_COUNT`` before START and coded beats queued behind a running job

``te_tile`` is verified in place by the top's testbench, and at its own
ports by ``te_tile_tb``, which the tile's sign-off runs as an extra bench
(``seed=1`` and ``seed=2``). It sends random chunks and words, format errors
among them, keeps a reference of the accumulators, the shadow, ``res_valid``
and ``res_error``, and compares ``res_sum`` with the shadow row in every
cycle. Each run applies 32 core resets of 8 to 11 cycles in mid-traffic,
with random values on every input while the tile is in reset, and sends a
chunk and a word at the first edge that the tile takes after each. The row
read at the second edge of each reset holds a sum that no word in flight
writes, so a shadow row that the first edge of the reset leaves uncleared is
seen. Note that sign-off counts an extra bench only outside a release run.

The tile's power for the top's drop analysis comes from the throughput
workload.
