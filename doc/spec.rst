Singaraja-HDR specification
===========================

Singaraja-HDR merges each new sensor frame into a running radiance frame.
The sensor alternates long and short exposures at 120 frames/s.
Every 32x16 raw Bayer tile is matched against the previous merged frame, the matched reference pixels are blended with the exposure-normalized raw pixels, and the result is packed in block floating point and written back as the next reference.
Four identical lanes (``hdr_lane``, instances ``u_lane0`` to ``u_lane3`` from west to east) each own a stripe of the frame.
The top (``hdr_top``) moves all data over one AXI4 512-bit manager port and holds the registers on a 32-bit AHB-Lite port.
The block is built in ASAP7 and closes at 1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C.

Ports, registers and the link protocol are given in :doc:`interface`.
Memory shapes are given in :doc:`memory_map`.
This document defines what the engine computes, bit by bit, and how it is scheduled.
The reference model (``model/hdr_model.py``) follows it exactly.

Frame geometry
--------------

A frame is ``W x H`` pixels with ``W = 4 * T * 32`` and ``H = R * 16``.
``T`` is the number of tiles a lane has in one tile row (1 to 60) and ``R`` is the number of tile rows (2 to 270).
At 8K, ``T = 60`` and ``R = 270`` give 7,680 x 4,320.
Lane ``L`` owns columns ``L*T*32`` to ``(L+1)*T*32 - 1``.
Its tile ``(tx, ty)`` has its origin at ``tile_x = (L*T + tx) * 32`` and ``tile_y = ty * 16``.
Each lane takes its tiles in row-major order: ``ty`` outer, ``tx`` inner.

Data formats
------------

A raw pixel is an unsigned 16-bit value.
Raw frames are stored row-major at two bytes a pixel, little-endian, with a line stride of ``STRIDE`` bytes, so one 32-pixel tile row is one aligned 64-byte AXI beat.

The merged radiance is an unsigned 24-bit value.
It is stored row-major in block floating point (BFP) words of 128 bits, each holding eight horizontally adjacent pixels ``x = 8g`` to ``8g + 7``.
This is the shared-exponent format of the Block floating point section of "Implementation of Hyperspectral Inversion Algorithms on FPGA: Hardware Comparison using High Level Synthesis".

.. list-table:: BFP word
   :header-rows: 1

   * - bits
     - field
   * - ``15*i + 14 : 15*i``, i = 0 to 7
     - mantissa of pixel ``8g + i``
   * - 124:120
     - shared exponent ``e``
   * - 127:125
     - zero

A merged frame therefore also takes two bytes a pixel and uses the same stride as the raw frame.
The word of pixel ``x`` in row ``y`` lies at ``base + y*STRIDE + 2*(x - x mod 8)``.

Unpacking
~~~~~~~~~

A reference pixel is ``R = (m << e) mod 2^24``.
The engine only writes exponents from 0 to 9, so the modulo never acts on its own output.

Packing
~~~~~~~

Eight blended values ``v0`` to ``v7`` are packed as follows.
``bitlen(v)`` is the position of the most significant one plus one, and ``bitlen(0) = 0``.

* ``e = max(0, bitlen(max(v0..v7)) - 15)``, which lies from 0 to 9.
* With ``e = 0``, ``m_i = v_i``.
* With ``e > 0``, ``m_i = min(32767, (v_i + 2^(e-1)) >> e)``.

Mantissas saturate at 32,767, because rounding a value just below full scale (65,535 at ``e = 1``, 16,777,215 at ``e = 9``) would otherwise carry to 2^15 and wrap to zero.

Exposure normalization
----------------------

The gain is an unsigned 8.8 fixed-point value (``GAIN``, 0x0100 is 1.0).
For a raw pixel ``p``:

* ``C = min((p * GAIN) >> 8, 2^24 - 1)``
* ``CLIP = min((SAT_LEVEL * GAIN) >> 8, 2^24 - 1)``

Software sets the gain of each frame so that long and short exposures land on one radiance scale.

Log-luma
--------

The search works on 8-bit log-luma at half resolution.
One sample covers one 2x2 Bayer quad, so the Bayer phase is kept.
Each of the four pixels is first clipped at ``CLIP`` on both planes: a raw pixel as ``min(C, CLIP)`` and a reference pixel as ``min(R, CLIP)``.
The quad sum ``s`` of the four clipped values has 26 bits.

``lg(s)`` is zero for ``s = 0``.
Otherwise, with ``p`` the position of the most significant one of ``s`` (0 to 25), ``lg(s) = 8*p + (((s << 3) >> p) & 7)``.
The three fractional bits are the three bits below the leading one, truncated.
The largest value is 207.

The raw luma plane of a tile has 16 x 8 samples and the region's plane has 32 x 16.
Sample ``(i, j)`` covers pixels ``2i`` and ``2i + 1`` of rows ``2j`` and ``2j + 1``.

Predictor and reference region
------------------------------

Each tile has two 16x16 blocks: block 0 is columns 0 to 15 and block 1 is columns 16 to 31.
A vector ``(vx, vy)`` is given in pixels and is always even.

The predictor ``(px, py)`` of a tile is taken from the previous frame's vector of block 0 of the same tile:

* ``px = clamp(floor((vx + 4) / 8) * 8, -8, 16)``
* ``py = clamp(vy', -6, 8)``, where ``vy'`` is ``vy`` with bit 0 cleared

The engine writes only even vectors, so clearing bit 0 matters only for a vector buffer that software wrote itself.

While ``CTRL.FIRST_FRAME`` is set, the predictor is ``(0, 0)`` and no vectors are read.

The reference region is 64 x 32 pixels.
Its unclamped origin is ``ox = tile_x - 16 + px`` and ``oy = tile_y - 8 + py``.
It is clamped inside the frame for the fetch: ``ox' = clamp(ox, 0, W - 64)`` and ``oy' = clamp(oy, 0, H - 32)``.
The descriptor of the tile carries ``rox = ox' - tile_x`` (-32 to 0) and ``roy = oy' - tile_y`` (-16 to 0).
Because ``px`` is a multiple of 8 and ``tile_x`` a multiple of 32, ``ox'`` is a multiple of 8 and every region row is eight whole BFP words.

A point of the frame at tile-relative position ``(x, y)`` lies at region pixel ``(x - rox, y - roy)``.

Motion search
-------------

Block ``b`` of a tile is searched over 128 candidates around the predictor: ``dx`` from -16 to +14 and ``dy`` from -8 to +6 pixels, in steps of two.
The candidate vector is ``(vx, vy) = (px + dx, py + dy)``.
Its block starts at region sample ``cx = (16*b + vx - rox) / 2`` and ``cy = (vy - roy) / 2``.

* The candidate is in the frame when ``0 <= cx <= 24`` and ``0 <= cy <= 8``, which is exactly when its block lies inside the clamped region.
* Its ``SAD`` is the sum over ``i, j`` from 0 to 7 of ``|raw_luma(8*b + i, j) - ref_luma(cx + i, cy + j)|``, at most 64 x 255 = 16,320.
* Its compared value is ``V = min(SAD + MOTION_PENALTY * (|dx| + |dy|) / 2, 0xFFFF)``.
* A candidate outside the frame has ``SAD = V = 0xFFFF``.

Candidates are visited with ``dy`` outermost, both in ascending order.
The best starts at ``V = 0xFFFF`` with the predictor as its vector.
A candidate replaces the best only when its ``V`` is strictly smaller, so an equal value never replaces the best and a flat tile keeps the predictor.
The compare and update take one cycle.

The zero-motion vector ``(0, 0)`` is always a candidate, because ``px`` lies from -8 to 16 and ``py`` from -6 to 8.
It is always inside the frame, and its ``V`` is at most 16,320 + 255 x 12 = 19,380.
The winner is therefore always a candidate inside the frame, and the aligner never reads outside the region.

The block's result is its vector and the plain ``SAD`` of the winner (the block SAD).
While ``CTRL.FIRST_FRAME`` is set, both blocks' results are written as zero and the blend does not use them.

Warped read
-----------

For a pixel ``(x, y)`` of block ``b`` with vector ``(vx, vy)``, the aligned reference pixel ``R`` is the unpacked region pixel ``(x + vx - rox, y + vy - roy)``.
A group of eight output pixels (``x = 8g`` to ``8g + 7``) starts at region column ``xs = 8g + vx - rox``, which is even but in general not a multiple of 8, so the group takes two words of the region row.
The aligner reads word ``floor(xs / 8)`` and the word after it, selects the eight pixels and unpacks them.
At most four cycles pass from the aligner's address register to its aligned group register.

Blend
-----

Each pixel is blended from its raw value ``p``, its normalized value ``C``, the aligned reference ``R`` and the block SAD ``S`` of its block.

* ``excluded`` is ``p >= SAT_LEVEL`` for a long exposure (``CTRL.EXPOSURE = 0``) and ``p < NOISE_FLOOR`` for a short one.
* ``d = |C - R|`` and ``excess = max(d - GHOST_THRESHOLD, 0)``.
* ``g = min(256, (excess >> GHOST_SLOPE) + (S >> 6))``.
* ``w = 0`` if excluded, else ``w = RECURSION_WEIGHT + (((256 - RECURSION_WEIGHT) * g) >> 8)``, which lies from 0 to 256.
* ``out = R + floor((w * (C - R) + 128) / 256)``.
* While ``CTRL.FIRST_FRAME`` is set, ``out = C``.

``out`` always lies between ``R`` and ``C``, so it fits 24 bits.
A clipped highlight of a long exposure and a dark pixel of a short one keep the reference, and a large difference that the search could not explain (a ghost) moves the weight towards the new frame.

Lane
----

A lane merges one pixel per cycle.
It receives each tile over the ``in_*`` link as one descriptor word and 320 data words, and returns 64 merged words and one vector record over the ``out_*`` link.

Fill order
~~~~~~~~~~

A tile's fill is the descriptor, then region row ``r`` (8 words) followed by raw row ``r`` (4 words) for ``r`` from 0 to 15, then region rows 16 to 31 (8 words each).
A raw word holds pixels ``8c`` to ``8c + 7`` of its row, pixel ``i`` in bits ``16*i + 15 : 16*i``.
A region word is the BFP word of region pixels ``8c`` to ``8c + 7``.
The first 192 data words hold the whole raw tile and region rows 0 to 15.

Buffers
~~~~~~~

Three stores are double-buffered, buffer A or B by tile parity (tile 0 of a frame in A).

.. list-table::
   :header-rows: 1

   * - store
     - contents
     - macros a buffer
   * - reference store
     - region row ``r``, word ``c`` at address ``8*r + c``, 128 bits
     - two ``fakeram_256x64``: bits 63:0 and bits 127:64, same address
   * - raw tile
     - raw row ``r``, half-word ``h`` at address ``8*r + h``, pixels ``4h`` to ``4h + 3``
     - one ``fakeram7_128x64``
   * - search plane
     - region luma row ``j`` at addresses ``4*j`` to ``4*j + 3``; raw luma row ``j`` at ``64 + 2*j`` and ``65 + 2*j``; eight samples a word, sample ``k`` in bits ``8k + 7 : 8k``
     - one ``fakeram7_128x64``

Every store has a read latency of one cycle.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``hdr_unpack``
     - link receiver; descriptor capture; writes of the three stores; BFP unpack of region words; gain multiply of raw pixels (four a cycle, behind a raw word queue); quad sums with a one-row line buffer; log2; progress to the controller (region luma rows written, raw tile complete); hold of fill words that block 1 of the merge has not yet read
   * - ``hdr_sad``
     - block search at ``SAD_WIDTH`` absolute differences a cycle; 16 accumulators, one for each ``dx`` of the current ``dy``; best-value register with one-cycle 16-bit compare and select
   * - ``hdr_align``
     - warped read of the reference store, two words a group, select of eight pixels, unpack; count of the tile rows that block 1 has read
   * - ``hdr_blend``
     - raw tile read, ``C``, weight, blend
   * - ``hdr_pack``
     - exponent, rounded mantissas, merged words block by block, then the vector record
   * - ``hdr_lane_ctrl``
     - tile sequencing, buffer parity, buffer release, ``tile_req``, ``idle``

Search engine
~~~~~~~~~~~~~

At ``SAD_WIDTH = 32`` the engine compares 8 samples of one block row against 4 candidates a cycle.
For each ``dy`` it walks the eight block rows, and for each row the four groups of four ``dx`` values, so one block takes 8 x 8 x 4 = 256 cycles.
The 23 region samples that one row of 16 candidates needs start at a multiple of four samples.
The engine reads only the plane words that the row's in-frame candidates touch, which is three for a region that the clamp did not move, one a cycle into a row register while it compares the previous row.
The spare cycle of each row absorbs the unpacker's writes of the same plane buffer.
The block's 64 raw samples are held in a register bank, and each block row is loaded once into a row register, so that no sample drives more than four difference cells at 32 and six at 48.
A ``dy`` pass whose rows lie outside the region is neither read nor compared, because none of its candidates can win.

At ``SAD_WIDTH = 48`` the engine compares 6 candidates a cycle in three groups, and a block row takes three cycles where its reads allow.
This costs about 2,300 more cells.
With the schedule below, the merge sets the lane's rate, and the lane testbench reaches 953 pixels a kcycle on interior tiles at 100 cycles' read latency at 32, which 48 also reached under the earlier schedule.
Because 32 meets the 905 that 8K120 needs and lies nearer the planned 26,000 cells, 32 is the chosen value.

The search plane is single-ported.
While the engine searches block 0 of the tile that is still filling, the unpacker's writes of region luma rows 16 to 31 take priority, and the engine stalls for the cycle.
Before each ``dy`` pass the engine waits until the unpacker has written every region luma row that the pass reads (rows ``cy`` to ``cy + 7``, the clamp included) and the whole raw luma plane.

Schedule
~~~~~~~~

A tile slot is nominally 512 cycles, the 64 groups of the merge at eight cycles each.
In steady state a lane overlaps three tiles:

* the fill of tile ``k`` into buffer ``k mod 2``;
* the search of block 1 of tile ``k - 1`` and then block 0 of tile ``k``;
* the merge (align, blend, pack) of tile ``k - 1``, block 0 and then block 1.

The merge of a tile starts when its block 0 vector is known and its fill is complete, and enters block 1 only when its block 1 vector is known.
The fill must be complete because a search can finish before region rows 30 and 31 arrive, and their writes would then meet the merge's reads of the same reference buffer.

A buffer is released when block 1 of its tile's merge issues its first group.
Both searches and block 0 are done with the buffer by then, so its search plane is free, but block 1 still reads its reference store and raw tile.
A lane pulses ``tile_req`` twice after reset and once at each release, so it holds at most three tiles, two of them in one buffer.
The fill of the next tile follows block 1 through the buffer:

* A word of raw row ``r`` or region row ``r`` waits, with ``in_ready`` low, until block 1 has read tile row ``r``. Block 1 reads region row ``y + vy - roy`` for tile row ``y``, never a row below ``y``, so region row ``r`` is free by then too. A tile row counts as read six cycles after the issue of its second group, one cycle after its last raw read.
* A region word waits while a reference read of the buffer can fall in the cycle of its write, which follows the transfer: at most two cycles in each group of eight.
* A write from the raw word queue yields to a raw read of the same buffer, and the queue absorbs the delay.

The search of the next tile in the released buffer waits until the merge has sent its vector record, so the block vectors held for the buffer stay valid while the merge uses them.
The region origin (``rox``, ``roy``) is copied at the release, because the next descriptor overwrites it.
Data is never returned to a lane that cannot take it.
``in_ready`` stays high during a fill, except while the fill runs into a buffer that block 1 still reads or the output link stalls.

The first group of a tile issues ``8 + d`` cycles after the last group of the tile before, because the merge hands over only once that tile's vector record has left: ``d`` covers the four-cycle read, the eight-pixel shift, the nine blend stages, the exponent delay of the packer, the record and the hand-over in the controller.
A tile therefore takes ``512 + d`` cycles, and ``d`` is about 30, which gives 940 to 950 pixels per 1,000 cycles against the 905 that 8K120 needs.
The merge sets this rate only while the next tiles arrive in time.
Tile ``k + 2`` is requested when block 1 of tile ``k`` starts, and its block 0 must be searched before its merge starts, ``768 + 2d`` cycles later.
With the request latency ``Lr``, the time ``W`` in which the first 192 words arrive (190 to 240 cycles) and the search of block 0 after them (about 280 cycles), this needs ``Lr + W + 280 <= 768 + 2d``, which holds up to about 300 cycles of latency.
Beyond about 150 cycles, the top's 128 outstanding reads limit the rate first, as given under Reads.

The lane registers its ``cfg_*`` inputs and derives ``CLIP`` from them in the following cycles, so the settings must be stable for 8 cycles before a tile's descriptor arrives.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``hdr_fetch``
     - tile sequencing for each lane; descriptors; single-beat reads; issue spacing; in-order tracker of up to 128 outstanding reads
   * - ``hdr_read_dist``
     - R pin register; one 512-bit beat register for each lane; serializer of the useful words onto ``in_*``; vector beats to ``hdr_vectors``
   * - ``hdr_vectors``
     - previous-frame vectors for two tile rows of each lane; predictors to ``hdr_fetch``
   * - ``hdr_writeback``
     - staging of block 0's half rows; tile-row beats; vector-record beats; AW, W and B
   * - ``hdr_regs``
     - AHB-Lite registers in the ``hclk`` domain; interrupt
   * - ``hdr_cfg_cdc``
     - start and done handshakes; frame settings into ``clk``; counters and status into ``hclk``

Reads
~~~~~

Every read is one aligned 64-byte beat (``ARLEN = 0``, ``ARSIZE = 6``, INCR) under ``ARID = 0``, so data returns in issue order and no read crosses a 4 KB boundary.
A raw row is one beat.
Region row ``j`` covers the 128 bytes at ``REF_BASE + (oy' + j)*STRIDE + 2*ox'``, which is two beats when that address is 64-byte aligned and three otherwise.
A beat's useful words are the 16-byte words of the region or raw row that it holds.

``hdr_fetch`` keeps one tile of each lane in progress and issues its beats in fill order.
It serves lanes in turn, and a lane with critical beats left (raw rows and region rows 0 to 15) goes ahead of a lane with only region rows 16 to 31 left.
After a lane's beat with ``n`` useful words, that lane's next beat waits at least ``n`` cycles, so that one lane's reads arrive no faster than its link drains them.
The descriptor counts as one word of the tile's first beat.
Idle cycles count toward the wait, so a single remaining lane is never held up by the others.
At frame start, lane ``L``'s first read waits ``L x 128`` cycles, which staggers the lanes by a quarter slot.

The tracker records the lane of each outstanding read and whether it is a vector read.
Its 128 entries bound the read rate at the read latency: a lane tile takes 101 to 112 reads, so four lanes at the rate of 8K120 need about 0.8 reads a cycle, which 128 reads in flight sustain up to about 150 cycles of latency.
At 200 cycles a lane runs at 720 to 800 pixels a kcycle.
The kind and the useful words of a beat follow from the fill order, so ``hdr_read_dist`` regenerates them with a sequencer for each lane instead of storing them, which saves about 1,100 cells.
Correctness does not rest on the spacing: an R beat waits in the pin register, with ``m_axi_rready`` low, while its lane's beat register still holds words.
With the spacing, ``STALLS`` counts 2 to 6% of the cycles of a full frame at 100 cycles' read latency.
A skid register behind the pin register lets ``m_axi_rready`` come from flops alone, so it closes one cycle after a beat is held, and the four lanes' ``in_ready`` never reach the port through logic.
The descriptor of a tile is queued for its lane, in a queue two deep, when the tile is set up ahead of its first read, and is sent ahead of that read's words.

Vectors
~~~~~~~

A vector entry is 32 bits: ``vx`` in bits 7:0 and ``vy`` in bits 15:8 (signed pixels), and the block SAD in bits 31:16.
The entry of block ``b`` of lane ``L``'s tile ``(tx, ty)`` lies at ``base + ((ty*4 + L)*64 + tx)*8 + 4*b``, so each lane's tile row takes 512 bytes (eight beats) whatever ``T`` is.
``hdr_vectors`` reads the previous frame's entries from ``VEC_IN_BASE`` one lane-row ahead, into one ``fakeram7_256x32`` a lane (two rows of 128 entries).
These reads share the read channel with the tiles and go ahead of tile reads.

Writes
~~~~~~

Every write is one aligned 64-byte beat under ``AWID = 0``, its W beat in the same order as its AW.
A lane returns block 0's 16 half rows, then block 1's.
``hdr_writeback`` holds block 0's half rows in the staging macros (each lane owns a quarter of both), and when block 1's half row ``y`` arrives it writes the four words of tile row ``y`` as one beat to ``OUT_BASE + (tile_y + y)*STRIDE + 2*tile_x``.
It registers each lane's ``out_valid`` before granting one word a cycle across the lanes, so a lane's words move at most every third cycle, which is still three times the rate at which a lane produces them.
Vector records are gathered into beats of eight tiles (sixteen blocks) at ``VEC_OUT_BASE``.
A beat is written when its eighth tile's record arrives, or at the last tile of a lane's row, with zero strobes for the tiles that the row lacks.

A frame is done when every lane's last tile has been written and every B response has been received.
An RRESP or BRESP other than OKAY sets ``INT_STATUS.ERROR``, and the frame goes on with the data as returned.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - ``clk``
     - ``clk``
     - 0.909 ns
     - engine, lanes, AXI
   * - ``hclk``
     - ``ahb_hclk``
     - 2.5 ns
     - registers; asynchronous to ``clk``

In the ``shift`` mode both clocks run at 100 MHz.

Every register resets synchronously, because the kit's scan flops have no asynchronous reset.
The exceptions are the synchronizer flops that carry the core's status into ``hclk``, which have no reset, so that ``STATUS`` is right in the first cycle after an AHB reset.
Clock gates are forced open while their domain is in reset, so that gated registers reset too.

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer, whose flops are the only asynchronously reset flops of the design.
The synchronizer's second flop, which is asserted at once with ``rst_n``, gates every AXI valid and ready, so no AXI handshake completes once ``rst_n`` is low.
The gating takes the flop itself, not the test-mode bypass, because synthesis otherwise merges the bypass into the gating and case analysis can no longer cut ``rst_n`` from the AXI outputs.
The core reset reaches each lane through one register stage in the top and one in the lane.
In ``test_mode`` the synchronizer is bypassed.

``ahb_hresetn`` is released on an ``ahb_hclk`` edge by the AHB fabric.
It is timed as a synchronous input with the AHB budget and used directly, so an access in the first cycle after its release is taken.

What a reset of one domain alone does is given in :doc:`interface`.

Scan and clock gating
---------------------

Full scan uses ``SDFH`` flops, which have only QN, so chains invert.
Chains stay inside one lane or the top and inside one clock domain, with at most 500 flops a chain, planned at 450.
Each lane has 16 chains, and the top has 20 of its own, so the top has 84 scan inputs and outputs.
Clock gates are the kit's ICG cells behind ``hdr_clock_gate``, with the test enable on ``scan_en``.

Floorplan
---------

The lane is a rectangle near 1:1.4 with every signal pin on its south edge, facing the spine.
Its core follows from the standard cells, the macros and a utilization of 52%:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 4 x ``fakeram_256x64`` (16.72 x 42.0 um)
     - 2,809
   * - 4 x ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 1,445
   * - standard cells after synthesis (26,852 cells at ``SAD_WIDTH`` 32)
     - 4,253
   * - growth of the 7,492 flops into scan flops
     - 546
   * - total / 0.52
     - 17,410

The plan's 104 x 146 um rested on 3,700 um2 of cells.
With the synthesized area the core is 111.51 x 156.06 um (1:1.40), and a margin of 1.08 um makes the die 113.67 x 158.22 um.
The macros stand in two columns at the west and east edges with their pins, which the kit's views have on the west side, facing the centre, so the west column is mirrored.
From the south, the west column holds search plane A, B and reference A low and high; the east column holds raw tile A, B and reference B low and high.
Each column is 127.6 um of macros, set against the north corners of the core with four M4 tracks (0.19 um) between macros, which leaves a strip of about 27 um at the south edge for the link logic by the pins.
The unpacker, the link registers and the packer sit along the south edge by the pins, the search engine beside the search plane, the blend beside the raw tile, and the aligner between the two reference buffers, whose halves are stacked so that the capture registers of the warped read sit at their pins.
The lane routes on M1 to M5.
Its grid joins the M1 and M2 rails directly to M5 straps at a 2.7 um pitch, which are also its supply pins and cross the memories' M4 supply bars.
M3 straps under the M5 straps were tried first and broke the M4 maximum-width rule where their vias stacked, and a 5.4 um pitch dropped 0.56% of the supply against the lane's 0.6%.

The top's outline follows from the lane's: four lanes in a row on the north with three 10 um channels and 5 um margins, over a spine about 50 um high, which gives about 495 x 218 um (the plan's 456 x 202 um rested on the smaller lane).
About 1,300 nets cross the middle of the spine, and 50 um is about the least height that carries them below 80% of the routing.
The spine is 54 um high and holds each lane's vector macro (8.36 x 42 um) under the inner part of that lane, the staging pair 120 um apart on either side of the AXI data pins with ``hdr_read_dist`` and ``hdr_writeback`` between them, and ``hdr_regs`` towards the west end.
Every spine macro stands upright with its pins facing the middle of the die, because on its side each M4 pin lies inside the macro's M4 blockage and the router finds no access to it.
The AXI pins stand on the south edge with ``clk`` at its middle, and the AHB-Lite port, ``irq``, ``rst_n``, ``scan_en`` and ``test_mode`` on the west edge.
The top routes signals on M1 to M7, and M8 and M9 form the power mesh, which drops to the lanes' M5 supply pins through M6 and M7.

Clock tree
----------

``clk`` enters at the middle of the top's south edge.
The insertion delay from that pin to any register or macro clock pin of the hierarchy is at most 590 ps and the skew at most 100 ps, because the ISP and NoC neighbours share this clock at that latency.
The budget gives the lane's own tree about 250 ps from its south-edge pin and the top's tree about 300 ps from the top's pin to each lane's pin, balanced against the spine's registers and macros.
Each lane's eight macro clock pins hang on its register tree, not on a macro tree of their own.

Power
-----

The static IR drop limit of 2% per rail is shared between the levels, because their drops add: 0.6% for the lane and 1.4% for the top.
Each 256-word macro is budgeted at 2.5 mW and each 128-word macro at 1.8 mW.
Bumps of each rail stand on a 40 um pitch, and each feeds the M9 mesh as points along its pad's footprint.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - core period, SS 0.63 V 100 C
     - 0.909 ns; setup uncertainty 30 ps, hold 8 ps at SS and FF; 5% OCV, 10% on macros with a typical view only
   * - AXI ports
     - 364 ps (40%) input and output, from the mean clock arrival
   * - AHB-Lite, ``irq``
     - 1.25 ns of 2.5 ns
   * - scan shift
     - 100 MHz, ports 40%
   * - insertion delay, skew
     - 590 ps and 100 ps through the hierarchy, macro clock pins included
   * - IR drop
     - lane 0.6%, top 1.4%
   * - SLVT share
     - at most 32% of cells at each level
   * - cells
     - lane 26,000 planned (26,852 synthesized), top 14,000 planned (19,574 synthesized); the locked limits allow twice the plan
   * - throughput
     - 905 pixels per 1,000 cycles a lane and 3,619 at the top, with reads returned 100 cycles after issue
