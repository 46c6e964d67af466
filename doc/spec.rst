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
A vector ``(vx, vy)`` is given in pixels.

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
A candidate replaces the best only when its ``V`` is strictly smaller, so of equal values the first visited stays.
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
A tile therefore takes ``512 + d`` cycles, and ``d`` is about 25 in the lane alone and 29 to 33 in the top, which gives 939 to 953 pixels per 1,000 cycles against the 905 that 8K120 needs.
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
     - R pin register; one 512-bit beat register for each lane; serializer of the useful words onto ``in_*``; vector beats to ``hdr_vectors``; error flags of each R beat
   * - ``hdr_vectors``
     - previous-frame vectors for two tile rows of each lane; predictors to ``hdr_fetch``
   * - ``hdr_writeback``
     - staging of block 0's half rows; tile-row beats; vector-record beats; AW, W and B; error flags of each B response
   * - ``hdr_regs``
     - AHB-Lite registers in the ``hclk`` domain; interrupt
   * - ``hdr_cfg_cdc``
     - start, done and error handshakes; frame settings into ``clk``; counters, status and error causes into ``hclk``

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
Its 128 entries bound the read rate at the read latency: a lane tile takes 80 or 112 reads, so four lanes at the rate of 8K120 need about 0.8 reads a cycle, which 128 reads in flight sustain up to about 150 cycles of latency.
At 200 cycles a lane runs at 720 to 800 pixels a kcycle.
The kind and the useful words of a beat follow from the fill order, so ``hdr_read_dist`` regenerates them with a sequencer for each lane instead of storing them, which saves about 1,100 cells.
Correctness does not rest on the spacing: an R beat waits in the pin register, with ``m_axi_rready`` low, while its lane's beat register still holds words.
The share of cycles that ``STALLS`` counts depends on the predictors, and was 0.07% to 6.05% in the full 8K frames of ``runs/frame_rate.rst`` at 100 cycles' read latency.
A skid register behind the pin register lets ``m_axi_rready`` come from flops alone, so it closes one cycle after a beat is held, and the four lanes' ``in_ready`` never reach the port through logic.
The descriptor of a tile is queued for its lane, in a queue two deep, when the tile is set up ahead of its first read, and is sent ahead of that read's words.

Vectors
~~~~~~~

A vector entry is 32 bits: ``vx`` in bits 7:0 and ``vy`` in bits 15:8 (signed pixels), and the block SAD in bits 31:16.
The entry of block ``b`` of lane ``L``'s tile ``(tx, ty)`` lies at ``base + ((ty*4 + L)*64 + tx)*8 + 4*b``, so each lane's tile row takes 512 bytes (eight beats) whatever ``T`` is.
``hdr_vectors`` reads the previous frame's entries from ``VEC_IN_BASE`` one lane-row ahead, into one ``fakeram7_256x32`` a lane (two rows of 128 entries).
These reads share the read channel with the tiles and go ahead of tile reads.

The reads take one lane-row at a time, lanes short of vectors first.
Beat ``k`` of lane ``L``'s tile row ``ty`` lies at ``VEC_IN_BASE + (ty*4 + L)*512 + 64*k``, and a lane-row reads beats 0 to ``(T - 1) / 8`` (integer division), in that order.
The request engine keeps a gap of idle cycles in front of each request, in which the address register takes the new lane-row or beat.
A grant loads a gap of 7, since each beat fills eight entries of the lane's memory.
A lane-row starts only when the engine is idle, and a start loads a gap of 1 where the gap is 0 or 1, and counts a larger gap down by one.
So a request never goes out in the cycle after its lane-row or beat loads.
Release 1.0 and 1.1 loaded 0 at a start in the last cycle of a gap, which sent out the previous lane-row's last beat again in place of the new lane-row's beat 0 (:doc:`release_1.2`).

Every read is one beat on one ID and returns in order, so each R beat pairs with its AR.
In every frame, whatever the cycle in which a request starts, these rules hold at the AXI port:

* The vector reads cover each lane-row's beats exactly once and in beat order.
* Each tile's tile rows and region rows are read at the addresses that its own tile and its own lane-row's predictor give.
* Every write's address and its W beat belong to one record, a tile row of merged words or a beat of vector records.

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

Error causes
~~~~~~~~~~~~

From release 1.1, ``ERROR_CAUSE`` records why ``INT_STATUS.ERROR`` was set, as :doc:`interface` gives it.
``hdr_read_dist`` registers three flags of each R beat that completes, beside ``read_error`` (any RRESP other than OKAY).
They are ``read_decode`` for DECERR and ``read_lane_error``, one bit a lane, which marks the lane that the tracker head names.
The tracker records the lane of tile, region and vector reads alike, so a failed vector read also names its lane.
``hdr_writeback`` registers ``write_decode`` for DECERR beside ``write_error`` (any BRESP other than OKAY).
Each flag is high for the one cycle after its beat or response.

``hdr_cfg_cdc`` collects the flags beside ``error_held`` in ``cause_held``, seven sticky bits for ``READ``, ``WRITE``, ``DECODE`` (either decode flag) and the four lanes.
When ``error_launch`` raises ``error_request``, ``cause_held`` moves into the launch register ``cause_launch`` and the collection starts afresh.
A flag of that same cycle goes into the next collection, as for ``error_held``.
``rst_n`` and the AHB reset (``ahb_in_reset``) clear the collection together with ``error_held`` and ``error_request``.
``hdr_regs`` ORs ``cause_launch`` into bits 7:1 of ``ERROR_CAUSE`` in the cycle in which the synchronized request sets ``INT_STATUS.ERROR``, and bit 0 in the cycle in which a start is refused.
The assertion ``error_has_cause`` in ``hdr_regs`` checks that ``ERROR_CAUSE`` is not zero after any cycle that sets ``INT_STATUS.ERROR``.

``cause_launch`` loads only on ``error_launch``, and neither ``rst_n`` nor the AHB reset clears it.
The request synchronizer ``u_error_request_sync`` has no reset, so a request that a reset clears in the core after the synchronizer has caught it still sets ``INT_STATUS.ERROR`` three ``hclk`` edges later.
With a launch at a ``clk`` edge and ``rst_n`` asserted 0.4 ns after it, for example, the core clears the request at 1.8 ns while ``ERROR`` and ``irq`` rise at 8.5 ns.
A launch register cleared by the reset would give that ``ERROR`` no cause.
One released at the acknowledge would lose its data the same way, because the register side samples it 2.5 ns after ``error_seen`` rises.
The launch register therefore holds until the next launch, which in normal operation waits until the acknowledge has returned to the core and fallen again, well after the sample.
A reset breaks that handshake: it clears ``error_request``, and a one-cycle AHB reset lets ``error_seen`` fall for a cycle, so the acknowledge drops while a cut request may still be crossing.
A new error could then be launched and reload ``cause_launch`` before the register side's sample, so that the cut request's causes were lost, and as late as 0.7 ns before it, which the crossing's one-period bound does not cover.
To avoid this, a four-bit re-arm count in ``hdr_cfg_cdc`` is loaded with 15 by ``rst_n`` or ``ahb_in_reset`` and counts down after both have ended, and the acknowledge that the launch logic sees is held high while it runs.
A request that a reset cut is taken by the register side at most four ``hclk`` edges (10 ns) after it was caught, while the next launch comes at least 15 ``clk`` cycles (13.6 ns) after ``ahb_in_reset`` falls, which is 1.8 ns or more after the AHB reset ends.
Errors that arrive meanwhile stay in ``error_held`` and ``cause_held`` and are launched when the count reaches zero.
What a request that crosses a reset does is given in :doc:`interface` (Requests crossing a reset).

The count does not have to outlast the register side's sample.
A cut request that the register side catches raises ``error_seen`` two ``hclk`` edges after the catch, and that acknowledge holds the launch logic before the sample is taken one ``hclk`` edge later.
The count only has to hold launches until the acknowledge arrives.
The tightest case is a one-cycle core reset that clears a request just after an ``hclk`` edge caught it.
The launch logic then sees the acknowledge at the second ``clk`` edge after the first one that follows two ``hclk`` periods from the clearing edge.
A count of N lets the next launch come N + 1 cycles after the clearing edge, so it holds when N - 1 cycles last at least two ``hclk`` periods (5.0 ns).
Counted as N + 2 cycles, the measure used for the synchronizer path, the need is two ``hclk`` periods and three ``clk`` periods: 7.73 ns at 0.909 ns, where the smallest count that holds is 7, and 7.4 ns at 0.8 ns, where it is 8.
A short AHB reset needs one count less.

``make cause-race`` runs the crossing with core resets of one, two and four cycles and AHB resets of one and two cycles, swept over clock phases and the error's timing.
Every synchronizer in it catches a change that comes within 100 ps of a clock edge one edge early or one edge late at random, as a metastable first flop or a shift of clock insertion and wire delay can in hardware.
``make cause-race-counts`` repeats the race for every count from zero to the chosen one and fails if a count under the need passes or the chosen one fails.

The causes take 32 flops: 7 in the collection and 7 in the launch register, 6 flags beside ``read_error`` and ``write_error``, 4 in the re-arm count, and the 8 bits of ``ERROR_CAUSE`` in ``hclk``.
With some 60 gates they were estimated at fewer than 250 cells, scan and buffering included.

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

``clk`` runs at 1.1 GHz (1.25 GHz in release 2.0) and ``ahb_hclk`` at 400 MHz, the frequencies for which the counts and crossings between them are sized and checked.
In the ``shift`` mode both clocks run at 100 MHz.

Every register resets synchronously, because the kit's scan flops have no asynchronous reset.
The exceptions are the synchronizer flops that carry the core's status and its completion and error requests into ``hclk``, which have no reset so that they follow the core through an AHB reset and ``STATUS`` is right in the first cycle after it, and the launch register of the error causes, which must hold through both resets (Top, Error causes).
Clock gates are forced open while their domain is in reset, so that gated registers reset too.

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer, whose flops are the only asynchronously reset flops of the design.
The synchronizer's second flop, which is asserted at once with ``rst_n``, gates every AXI valid and ready, so no AXI handshake completes once ``rst_n`` is low.
The gating takes the flop itself, not the test-mode bypass, because synthesis otherwise merges the bypass into the gating and case analysis can no longer cut ``rst_n`` from the AXI outputs.
The core reset reaches each lane through one register stage in the top and one in the lane.
In ``test_mode`` the synchronizer is bypassed.

``ahb_hresetn`` is released on an ``ahb_hclk`` edge by the AHB fabric.
It is timed as a synchronous input with the AHB budget and used directly, so an access in the first cycle after its release is taken.

What a reset of one domain alone does is given in :doc:`interface`.

.. list-table:: Crossings between ``clk`` and ``hclk``
   :header-rows: 1

   * - signals
     - into
     - crossing
   * - ``request`` (start)
     - ``clk``
     - two-flop synchronizer ``u_request_sync``
   * - ``ahb_hresetn``
     - ``clk``
     - ``u_hresetn_sync``, whose output is ``ahb_in_reset``
   * - ``done_seen``, ``error_seen`` (acknowledges)
     - ``clk``
     - ``u_done_ack_sync``, ``u_error_ack_sync``
   * - ``alive``, ``active`` (status)
     - ``hclk``
     - ``u_alive_sync``, ``u_active_sync``, without reset
   * - ``done_request``, ``error_request``
     - ``hclk``
     - ``u_done_request_sync``, ``u_error_request_sync``, without reset
   * - frame settings (294 bits)
     - ``clk``
     - bundled, copied through the clock gate that the synchronized start request opens
   * - ``cycles``, ``stalls``
     - ``hclk``
     - bundled, captured through the clock gate that the synchronized completion request opens, so qualified by ``u_done_request_sync``
   * - ``cause_launch`` (release 1.1)
     - ``hclk``
     - bundled, taken in the cycle in which the synchronized error request sets ``INT_STATUS.ERROR``, so qualified by ``u_error_request_sync``

A completion or error request is a level that the core holds until the register side's acknowledge returns.
The register side takes a request when it sees it rise, and its acknowledge (``done_seen``, ``error_seen``) is the synchronized request itself.
The AHB reset sets both acknowledges, so a request that its synchronizer already shows high when the reset ends is not taken again.
Every path between the two clocks is bounded to one core period (0.909 ns), so bundled data settle well inside the two cycles of the synchronizer that qualifies them.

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
The spine is 54 um high and holds each lane's vector macro (8.36 x 42 um) under that lane, nearest the middle of the die for lanes 0 and 3 and farthest from it for lanes 1 and 2, the staging pair 120 um apart on either side of the AXI data pins with ``hdr_read_dist`` and ``hdr_writeback`` between them, and ``hdr_regs`` towards the west end.
Every spine macro stands upright with its pins facing the middle of the die, because on its side each M4 pin lies inside the macro's M4 blockage and the router finds no access to it.
The AXI pins stand on the south edge with ``clk`` at its middle, and the AHB-Lite port, ``irq``, ``rst_n``, ``scan_en`` and ``test_mode`` on the west edge.
The top routes signals on M1 to M7, and M8 and M9 form the power mesh, which drops to the lanes' M5 supply pins through M6 and M7.

Size account
------------

The placed design holds 159,935 cells without taps and fill, four lanes of 31,914 and a top of 32,279.
The first plan gave about 118,000 (26,000 a lane and 14,000 for the top) and did not tell synthesized from placed cells.
Synthesis gives 129,336 cells, 10% over the plan, and layout adds the rest, most of them hold and repair buffers.
A synthesized lane is 4% over its plan and the synthesized top 48% over its own.
The planned sizes are therefore corrected to those of the signed-off design, about 27,100 synthesized and 32,000 placed cells a lane, about 20,800 and 32,300 for the top, and about 160,000 placed cells in all.

The counts are of the RTL and layouts of commit ``c91333e``, from its clean sign-off run (``runs/clean_run.rst``).
``make size-account`` runs ``scripts/size_account.py``, which prints the tables below from three inputs of each level: the netlist of its own synthesis (``make lane-synth``, ``make top-synth``), the netlist of the same synthesis with every module kept apart, and its final DEF (``make lane-final``, ``make top-final LANE_VIEWS=final``).
A level's own synthesis optimizes across the unit borders and leaves no border to count by, so each unit's share comes from the build with the modules kept apart.
That build has the same flops, but 304 more cells in a lane and 1,003 more in the top, which the level's own build saves by merging logic across the borders.
A placed cell is sorted by its instance name.
A name that the synthesized netlist holds marks a synthesized cell, and layout names each cell that it adds after the step that adds it.

.. Printed by scripts/size_account.py, not edited by hand

.. list-table:: Synthesized cells of ``hdr_lane`` by unit
   :header-rows: 1

   * - unit
     - flops
     - cells
     - share
   * - ``hdr_unpack``
     - 3,212
     - 11,765
     - 42.9%
   * - ``hdr_sad``
     - 2,190
     - 7,640
     - 27.8%
   * - ``hdr_blend``
     - 671
     - 3,283
     - 12.0%
   * - ``hdr_pack``
     - 844
     - 2,128
     - 7.8%
   * - ``hdr_align``
     - 363
     - 1,749
     - 6.4%
   * - ``hdr_lane_ctrl``
     - 223
     - 522
     - 1.9%
   * - ``hdr_lane`` itself, with the wrappers it holds
     - 2
     - 356
     - 1.3%
   * - sum, each unit built apart
     - 7,505
     - 27,443
     - 100%
   * - ``hdr_lane`` built whole
     - 7,505
     - 27,139
     - 98.9%

.. list-table:: Synthesized cells of ``hdr_top`` by unit
   :header-rows: 1

   * - unit
     - flops
     - cells
     - share
   * - ``hdr_read_dist``
     - 3,521
     - 7,685
     - 35.3%
   * - ``hdr_writeback``
     - 1,672
     - 5,543
     - 25.4%
   * - ``hdr_fetch``
     - 1,270
     - 4,651
     - 21.4%
   * - ``hdr_cfg_cdc``
     - 400
     - 1,383
     - 6.3%
   * - ``hdr_vectors``
     - 283
     - 1,215
     - 5.6%
   * - ``hdr_regs``
     - 376
     - 1,138
     - 5.2%
   * - ``hdr_top`` itself, with the wrappers it holds
     - 11
     - 168
     - 0.8%
   * - sum, each unit built apart
     - 7,533
     - 21,783
     - 100%
   * - ``hdr_top`` built whole
     - 7,533
     - 20,780
     - 95.4%

.. list-table:: Placed cells of each level
   :header-rows: 1

   * - cells
     - ``hdr_lane``
     - ``hdr_top``
   * - synthesized
     - 27,139
     - 20,780
   * - removed or merged in layout
     - -68
     - -229
   * - added, clock tree
     - 348
     - 406
   * - added, hold repair
     - 2,824
     - 4,933
   * - added, setup and slew repair
     - 1,277
     - 4,890
   * - added, port buffers
     - 389
     - 1,366
   * - added, tie cells
     - 5
     - 133
   * - placed, without taps and fill
     - 31,914
     - 32,279
   * - taps (not counted)
     - 2,126
     - 4,349

.. list-table:: Cells against the plan
   :header-rows: 1

   * - level
     - planned
     - synthesized
     - placed
     - synthesized over plan
     - placed over plan
   * - ``hdr_lane``
     - 26,000
     - 27,139
     - 31,914
     - +4%
     - +23%
   * - ``hdr_top``
     - 14,000
     - 20,780
     - 32,279
     - +48%
     - +131%
   * - design (4 x ``hdr_lane`` + ``hdr_top``)
     - 118,000
     - 129,336
     - 159,935
     - +10%
     - +36%


Where the top's cells go
~~~~~~~~~~~~~~~~~~~~~~~~

The plan gave the top's 14,000 cells without a breakdown.
The synthesized top holds 7,533 flops, and a few groups of wide registers make up most of them.

.. list-table:: Largest register groups of the top
   :header-rows: 1

   * - unit
     - registers
     - flops
   * - ``hdr_read_dist``
     - pin, skid and four beat registers, 512 bits each
     - 3,072
   * - ``hdr_read_dist``
     - descriptor queues, two entries a lane
     - 328
   * - ``hdr_writeback``
     - four quarters of the W beat and a hold register for each lane, 128 bits each
     - 1,024
   * - ``hdr_writeback``
     - base and row address of each lane
     - 272
   * - ``hdr_fetch``
     - row addresses of each lane
     - 408
   * - ``hdr_fetch``
     - read tracker, 128 entries of 3 bits, each behind its own clock gate
     - 384
   * - ``hdr_regs``, ``hdr_cfg_cdc``
     - frame settings (294 bits), once in each clock domain
     - 588

These groups hold 6,076 flops, 81% of the top's.
The plan described most of them but gave them no cost in cells, and the skid register (512 flops) came after the first placement, so that ``m_axi_rready`` comes from registers alone.
The wide paths also cost the top more in layout, which adds 55% to its synthesized cells against 18% to a lane's.
Hold repair adds 4,933 buffers, most of them on the read data into the pin, skid and beat registers, which load straight from the port or from the register beside them (about 3,000 of 6,306 in the layout of the first full sign-off).
Setup and slew repair adds 4,890 buffers, and the top's ports take 1,366 buffers.

A lane is near its plan.
``hdr_unpack`` and ``hdr_sad`` hold 70% of its cells.
The unpacker keeps two line buffers of pair sums (1,050 flops) and a raw word queue (512), and the search engine keeps the block's raw rows (512) and its row and next-row registers (512).
Layout adds 2,824 hold buffers to a lane, many of them in front of the memories' pins.

Cells that serve nothing
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis keeps every register of the RTL under its own name, also one that is constant or equal to another, so that sign-off can pair the netlist's registers with the RTL.
A trial synthesis that may drop such registers found 48 of them in the lane and 74 in the top (``runs/size_account.rst``).
Those that hold a constant, or repeat a register of their own unit by construction, are removed from the RTL.

.. list-table:: Registers removed after the account
   :header-rows: 1

   * - unit
     - register
     - flops
     - why it serves nothing
   * - ``hdr_sad``
     - index of each candidate in the first stage of the tree
     - 14 a lane
     - its low bits are the candidate's fixed place in the group, so only the group (2 flops) is registered
   * - ``hdr_unpack``
     - search plane address of queued and held writes
     - 5 a lane
     - a region write lies below word 64 and a raw write from word 64 on
   * - ``hdr_vectors``, ``hdr_fetch``, ``hdr_read_dist``
     - ``px`` and ``rox`` of the predictor, the tile setup and the descriptor queues
     - 57
     - both are multiples of 8, so they are kept in steps of eight pixels
   * - ``hdr_fetch``
     - carry of the raw row address
     - 1
     - it equals the sign of ``rox``
   * - ``hdr_fetch``
     - tile column of lane 0
     - 8
     - lane 0's stripe starts at column 0, so its tile counter serves as its column
   * - ``hdr_vectors``
     - bit 0 of the predictor's ``py``
     - 1
     - bit 0 of ``vy`` is cleared, so ``py`` is kept in steps of two pixels

This takes 19 flops from each lane and 67 from the top, 143 from the design, and about 6 um2 of cell area from each lane and 26 um2 from the top.
The tables above are of the RTL after the removal.

The others are kept, because each serves the function or the structure of the design:

* the nine copies of the core reset in the top, one for each lane and unit, which keep each reset tree small;
* the settings that two lane units each register beside their own logic, the gain in the unpacker and the blend and the first-frame bit in the blend and the packer (17 flops a lane);
* the blend's own delay of the aligner's issue and the two raw address bits that match the aligner's (6 flops a lane), which keep the raw reads and their timing inside the blend;
* bits that arithmetic makes equal, such as the low bits of a difference and of its absolute value (5 a lane and 2 in the top);
* 3 index bits in the first level of the search engine's tree, which only an index of its own width at each level would save.

Each lane also receives the tile position in bits 48:32 of the descriptor word, which it does not read.
Its 15 bits take 120 flops in the descriptor queues of the top, and they stay because the link defines them.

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

Derived sizes and margins
-------------------------

Each size below follows from the inputs named with it, and each measured figure names the run record in ``runs/`` (title and section) that holds it.
Where Floorplan, Clock tree or Power above already derives a figure, it is only carried forward here.

Lane outline
~~~~~~~~~~~~

The core of 17,410 um2 derived under Floorplan is rounded to whole sites and rows, and 2,065 sites of 0.054 um by 578 rows of 0.27 um give 111.51 x 156.06 um (17,402 um2, 1:1.40).
The margin of 1.08 um on each side makes the die 113.67 x 158.22 um, which is 17,985 um2 against the lane's die-area limit of 18,000 um2.
At sign-off the cells and memories take 9,525 um2, or 54.7% of the core, against the 9,053 um2 planned, because taps, the clock tree and repair took the 27,121 synthesized cells to 32,043 placed (Lane sign-off, Fourth run).

Top outline and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The top's outline is computed from the lane's abstract, and the lanes are then placed on the grids of the macro origins (0.432 um in x, 2.16 um in y).

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - value
   * - die width
     - 4 x 113.67 + 3 x 10 (channels) + 2 x 5 (ends) = 494.68 um, rounded up to 0.432 um
     - 495.072 um
   * - die height
     - 158.22 (lane) + 54 (spine) + 2 (halo) + 2 x 1.08 (margins) = 216.38 um, rounded up to 2.16 um
     - 218.16 um
   * - lane pitch
     - 113.67 + 10 um, rounded up to 0.432 um
     - 123.984 um, so each channel is 10.31 um against the limit of 12 um
   * - lane row
     - centred in the core and rounded down to 0.432 um
     - ``u_lane0`` at x = 4.32 um, and 5.13 um left at the east edge
   * - lanes' south edge
     - core top less 158.22 um, rounded down to 2.16 um
     - y = 58.32 um

The die is 108,005 um2, of which the four lanes take 71,940 um2 (Top sign-off, Run on the released lane).
The channels carry only the supply straps, so they are kept near 10 um rather than at the 12 um allowed.

Spine height
~~~~~~~~~~~~

The spine's height is set by the wires that cross its middle, not by its cells.
M4 (0.048 um pitch) and M6 (0.064 um) are the horizontal layers above the cells' pins, and the M6 supply straps take about 14% of M6 (two straps of 0.288 um every 5.4 um), so each micron of height carries about 34 tracks.
The 1,300 crossing nets planned under Floorplan then stay below 80% of those tracks from 47 um up, so 50 um is the least height.
Placed at 50 um, the top overflowed global routing by 93 tracks, and at 54 um by 16 (Placed top, Placement spread and the staging pair), so the spine is set at 54 um.
The routed top that was last signed off (Top sign-off, Run on the released lane) has 1,454 signal nets with pins on both sides of the middle, which at the same density need 53 um.

The rounding of the die height and of the lanes' south edge adds 1.08 um, so the spine holds 204 rows (55.08 um, 27,150 um2).
Its standard cells take 5,132 um2 (Top sign-off, Run on the released lane), about a fifth of the row area outside the six memories.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level, layer
     - width
     - pitch of one rail
     - set by
   * - lane, M1 and M2 rails
     - 0.018 um
     - 0.54 um
     - the rows, one rail at each row edge
   * - lane, M5 straps (the lane's supply pins)
     - 0.12 um
     - 2.7 um
     - the drop, 0.56% at 5.4 um against the lane's 0.6% and 0.20% at 2.7 um (Lane sign-off, Second and Third run)
   * - spine, M5 straps
     - 0.12 um
     - 5.4 um
     - the kit's grid, whose straps also cross the memories' M4 supply bars
   * - top, M6 straps
     - 0.288 um
     - 5.4 um
     - the lanes' pin row, which lies midway between two straps, 1.2 um from each
   * - top, one VDD M6 strap over the core's first rows
     - 0.288 um
     - one strap
     - the first VDD strap of the pattern, 4.5 um into the core, which left the rows below it fed from one side by thin M5 straps (Static drop of the top, Worst points)
   * - top, M7 straps
     - 0.544 um
     - 10.8 um
     - twice the M6 pitch
   * - top, M8 and M9 mesh
     - 1.6 um
     - 8.0 um
     - the bump pad of 16 um, which spans two straps of its rail
   * - bumps
     - 16 um pad
     - 40 um
     - each rail on its own grid, VSS set off from VDD by 20 um in x and y

At 2.7 um the lane's straps take 18% of its M5 tracks, where signals use 16% (Lane sign-off, Third run).
Centred on the die, the bump grids give 55 VDD bumps (11 by 5) and 72 VSS bumps (12 by 6), each fed at ten points, every 4 um along the two M9 straps under its pad (Top sign-off, Static drop).

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The budget under Clock tree gives the lane's own tree about 250 ps and the top's tree about 300 ps to each lane's clock pin, which leaves 40 ps of the 590 ps unassigned.
The spine's registers and memories lie behind no lane pin, and the top's tree balances them against the lanes' registers, so the skew over the hierarchy is the lane's own skew plus the offset between the lanes and the spine.

.. list-table::
   :header-rows: 1

   * - item, SS
     - limit or budget
     - result
     - run
   * - lane's own insertion delay, mean
     - about 250 ps
     - 210.1 ps
     - Clean sign-off run, Main figures
   * - lane's own skew
     - part of the 100 ps
     - 19.1 ps
     - Clean sign-off run, Main figures
   * - top's tree to the lanes' clock pins
     - about 300 ps
     - about 148 ps (lanes' registers near 358 ps, less 210.1 ps)
     - Clean sign-off run (``make clock-tree-flat``)
   * - spine's registers
     - within the 590 ps
     - 347.3 to 383.1 ps
     - Clean sign-off run (``make clock-tree-flat``)
   * - insertion delay over the hierarchy
     - 590 ps
     - 346.2 to 391.3 ps, 198.7 ps in hand
     - Clean sign-off run (``make clock-tree-flat``)
   * - skew over the hierarchy
     - 100 ps
     - 45.1 ps, 54.9 ps in hand
     - Clean sign-off run (``make clock-tree-flat``)

Skew keeps the larger share of its limit in use.
The lanes' registers arrive within 5 ps of the spine's on average, and the memories, the latest pins, some 15 ps after the registers.

Static IR drop
~~~~~~~~~~~~~~

Sign-off reads the static drop at the typical corner, so the shares given under Power are of 0.7 V.
The top takes the larger share because its mesh carries the lanes' current as well as its own, 266.2 mW (380 mA) in the top's workload against 55.0 mW (79 mA) in one lane (Clean sign-off run, Main figures).

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
     - result, VDD and VSS
     - run
   * - lane
     - 0.6%
     - 4.2 mV
     - 0.20% and 0.19%
     - Clean sign-off run, Main figures
   * - top
     - 1.4%
     - 9.8 mV
     - 0.67% and 0.68% with the lanes' current drawn along their straps, 3.24% and 2.13% as sign-off draws it (open)
     - Clean sign-off run, Verdicts (``make top-ir-spread``)
   * - both
     - 2%
     - 14 mV
     - 0.87% and 0.88%
     - Clean sign-off run, Verdicts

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
     - lane about 27,100 synthesized and 32,000 placed, top about 20,800 and 33,600, about 162,000 placed in all, corrected from the first plan's 26,000, 14,000 and 118,000 (Size account); the locked limits allow twice the first plan
   * - throughput
     - 905 pixels per 1,000 cycles a lane and 3,619 at the top, with reads returned 100 cycles after issue

Release 1.1
-----------

Release 1.1 adds ``ERROR_CAUSE`` (Top, Error causes) as a functional ECO on the routed top of release 1.0, and leaves the lane as it is.
The RTL and scripts of release 1.0 stay frozen, so make still builds that routed top, which is where the ECO starts.
The RTL and bench changes are patches in ``eco/``, which make applies to a copy of the sources under ``build/``.
The copy is synthesized to give the new cells, and sign-off reads it as the design.

The ECO script works on the routed top database.
It adds the new cells and connections and places them near their logic, in sites freed by removing fill cells.
Every start cell stays locked, because the top's repair stage relocks only cells whose master is unchanged, and a resized start cell could move when the new cells are legalized.
A start cell is therefore resized only where the larger cell fits in place, and new buffers go on new nets only.
The new flops become scan flops in a chain of their own clock, which stays within 500 flops, and their clock pins hang on existing leaf buffers of that clock's tree.
The script then repairs, routes the changed nets, fills and writes the views.

The ECO has its own sign-off configuration with the same limits and a frozen table taken from the routed top of release 1.0.
The table keeps the ports, pins, pin order, outline and placement, and excepts the removed and replaced fill cells by name with their reason.
The clock tree and the logic may change, each with its reason.
Equivalence is checked against the patched RTL.
The results of the ECO are recorded in ``runs/``.

Release 2.0
-----------

Release 2.0 is the 1.25 GHz grade of release 1.2's function, for a camera processor whose ISP, NoC and this block share one core clock of 0.8 ns at the same insertion delay.
It has the same memories, ports, register map, modes and floorplan structure, and both levels are implemented anew at 0.8 ns.
Release 1.2 stays the 1.1 GHz part.
``make GRADE=1250`` builds the grade from a copy of release 1.2's sources with one RTL patch, ``eco/grade_1250_rtl.patch``, applied after release 1.2's, and with design descriptions that ``scripts/grade_design.py`` generates from release 1.2's by changing the period, the file list, the flow entries and the vector read latency of two bench runs.
Its builds go to ``build/hdr_lane_1250`` and ``build/hdr_top_1250``, and it is signed off by ``signoff/hdr_lane_1250.toml`` and ``signoff/hdr_top_1250.toml``.

.. list-table:: Budgets of the grade
   :header-rows: 1

   * - item
     - release 1.2, 1.1 GHz
     - release 2.0, 1.25 GHz
   * - core period, SS 0.63 V 100 C
     - 0.909 ns
     - 0.8 ns, with the same uncertainty (30 ps setup, 8 ps hold) and derates
   * - AXI ports
     - 364 ps input and output
     - 364 ps, from the mean clock arrival, which leaves 406 ps inside the block after uncertainty
   * - lane links
     - 40% of the period, 364 ps
     - 40% of the period, 320 ps
   * - AHB-Lite, ``irq``, scan shift
     - 1.25 ns; 100 MHz, ports 40%
     - unchanged, since ``hclk`` stays at 400 MHz
   * - insertion delay, skew, SLVT share, IR drop, cell ceilings
     - 590 ps, 100 ps, 32%, lane 0.6% and top 1.4%, 52,000 and 28,000 cells
     - unchanged
   * - memory power in the drop
     - 2.5 mW for a 256-word macro, 1.8 mW for a 128-word one
     - 2.84 mW and 2.05 mW, scaled with the clock
   * - lane outline
     - at most 18,000 um2
     - 52% utilization of the cells, their scan flops and the memories, near 1:1.4
   * - frame rate, 8K120
     - at most 9,166,667 cycles, reads returned after 100 cycles
     - at most 10,416,667 cycles, reads returned after 114 cycles (the same 91 ns)
   * - throughput
     - 905 and 3,619 pixels a kcycle
     - unchanged per cycle

The AXI budget stays at 364 ps because the adjacent NoC router's port paths do not get faster with the clock.
Every AXI input and output is therefore registered at its pin, so that a port path holds one register and little logic.

Stages and counters
~~~~~~~~~~~~~~~~~~~

The grade changes the top alone, in three places.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - latency
   * - R channel: a full register slice at the pins (``hdr_read_slice``, instance ``u_read_dist.u_slice``) holds ``rvalid``, ``rdata`` and ``rresp`` together and keeps them while they are not taken. ``m_axi_rready`` comes from a flop that counts the slice as a second skid entry, so the channel closes one beat ahead and no beat is lost or taken twice. The read tracker pops and names the beat's lane as the beat leaves the slice, never at the pin.
     - ``m_axi_rvalid`` reached the tracker's head load, the top's worst port path at 1.1 GHz, and a bare register on ``rvalid`` would give a beat the previous beat's lane (Design review, Release 2.0 review)
     - one cycle more from the pin to the pin register, the tracker pop and a read error, and longer while the skid register ahead of the slice is full, because a beat rests in the slice until it can move on; 516 flops
   * - AR channel: the two-entry address queue becomes a port register and one entry behind it, with the same capacity. ``m_axi_arready`` only selects what the port register loads.
     - ``m_axi_arvalid`` and ``m_axi_araddr`` came from a count compare and a pointer mux
     - none; 2 flops fewer
   * - error cause re-arm count: 18 cycles in five bits, in place of 15 in four
     - the count bounds ``hclk``-domain time in ``clk`` cycles; with the synchronizer it holds 16.0 ns at 0.8 ns, against the 7.4 ns that a cut request's acknowledge needs (Error causes) and the 15.45 ns of release 1.2 at 0.909 ns
     - none in normal operation; the first launch after a reset comes 3 cycles later

The handshake outputs ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_rready`` are each a flop gated by ``bus_enable``, the reset synchronizer's output, and ``m_axi_bready`` is ``bus_enable`` itself.
The gate stays, because each of these must fall as soon as ``rst_n`` falls (Clocks and resets), which a flop with a synchronous reset can't do.
The write address and data were already driven from flops, and ``awready``, ``wready``, ``bvalid`` and ``bresp`` already enter flops through one select or gate.

Two other counts stand for ``hclk`` time and hold at 0.8 ns unchanged.
After a one-cycle core reset, ``alive`` stays low for 17 cycles (13.6 ns): the register side needs more than one ``hclk`` period to see ``core_reset``, and a start request that a reset leaves in flight rises at most 7.5 ns after the reset and must reach the first synchronizer flop before 12.0 ns, a margin of 4.5 ns.
The start check's four cycles count edges of its own ``clk`` synchronizer, not ``hclk`` time, so its margin of one cycle holds at any period.
The cause collection now takes 33 flops, one more in the re-arm count.

What does not change
~~~~~~~~~~~~~~~~~~~~

The lane's RTL, the register map, the interface's order and contents, the memories and their banking, the modes, the scan and clock-gating rules and the floorplan structure are release 1.2's.
A stage moves some AXI requests or responses later by a cycle, and the interface leaves port timing free where order and contents hold.
The warped read keeps its four cycles from the address register and the best-SAD compare and update its one cycle, and their assertions stay in every bench run.
The lane keeps 16 chains, since its flops stay under 7,800.
