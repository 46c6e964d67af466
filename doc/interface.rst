Interface
=========

This page gives everything that is seen at the ports and registers of ``hdr_top`` and ``hdr_lane``.
The computation behind them is defined in :doc:`spec`.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low, asserted asynchronously
   * - ``m_axi_ar*``
     -
     - out/in
     - ``clk``
     - ``arid[2:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arlock``, ``arcache[3:0]``, ``arprot[2:0]``, ``arvalid``, ``arready``
   * - ``m_axi_r*``
     -
     - in/out
     - ``clk``
     - ``rid[2:0]``, ``rdata[511:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``, ``rready``
   * - ``m_axi_aw*``
     -
     - out/in
     - ``clk``
     - ``awid[2:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awlock``, ``awcache[3:0]``, ``awprot[2:0]``, ``awvalid``, ``awready``
   * - ``m_axi_w*``
     -
     - out/in
     - ``clk``
     - ``wdata[511:0]``, ``wstrb[63:0]``, ``wlast``, ``wvalid``, ``wready``
   * - ``m_axi_b*``
     -
     - in/out
     - ``clk``
     - ``bid[2:0]``, ``bresp[1:0]``, ``bvalid``, ``bready``
   * - ``ahb_hclk``
     - 1
     - in
     -
     - register clock, 400 MHz
   * - ``ahb_hresetn``
     - 1
     - in
     - ``hclk``
     - register reset, active low, released on an ``ahb_hclk`` edge
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_haddr[11:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     -
     - in
     - ``hclk``
     - AHB-Lite subordinate inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     -
     - out
     - ``hclk``
     - AHB-Lite subordinate outputs
   * - ``irq``
     - 1
     - out
     - ``hclk``
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     -
     - scan shift enable; test mode (reset synchronizer bypass)
   * - ``scan_in``, ``scan_out``
     - 84
     - in, out
     -
     - scan chains: bits ``16L`` to ``16L + 15`` are lane ``L``'s, bits 64 to 83 the top's own

AXI outputs that never change hold ``ARID = AWID = 0``, ``ARLEN = AWLEN = 0``, ``ARSIZE = AWSIZE = 6``, ``ARBURST = AWBURST = 1`` (INCR), ``ARLOCK = AWLOCK = 0``, ``ARCACHE = AWCACHE = 4'b0011``, ``ARPROT = AWPROT = 0`` and ``WLAST = 1``.
The AXI data bus is little-endian: byte ``k`` of a beat is ``data[8k + 7 : 8k]``.
``m_axi_bready`` is high whenever the core is out of reset.

Each R beat answers the oldest AR that has no answer yet, since every read is one beat under one ID.
The reads of a frame are exactly those that :doc:`spec` (Reads, Vectors) defines for it, with none missing, none repeated and none out of order: each lane-row's vector beats once and in beat order, and each tile's raw rows and region rows at the addresses of its own tile and its own lane-row's predictor.
Every AW and its W beat belong to one record.
This holds in whatever cycle a request starts, and the memory may return reads with any latency and stall either channel.

Each lane's tile reads keep the spacing that :doc:`spec` (Reads) gives, and the AR channel shows it.
A read arrives in the first cycle in which ``m_axi_arvalid`` is high with its address.
When a lane's read with ``n`` useful words arrives after a cycle in which ``m_axi_arvalid`` was low, that lane's next tile read arrives ``n + 1`` or more cycles later, with the descriptor counted as one word of a tile's first beat.

Lane ports
----------

All lane ports are on ``clk``, and all stand on the lane's south edge.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - clock; reset, active low, synchronous (registered once in the lane)
   * - ``in_valid``, ``in_ready``
     - 1
     - in, out
     - fill link handshake
   * - ``in_data``
     - 128
     - in
     - fill word
   * - ``in_kind``
     - 2
     - in
     - 0 descriptor, 1 raw, 2 region; 3 is never sent
   * - ``out_valid``, ``out_ready``
     - 1
     - out, in
     - result link handshake
   * - ``out_data``
     - 128
     - out
     - merged word or vector record
   * - ``out_kind``
     - 1
     - out
     - 0 merged word, 1 vector record
   * - ``cfg_gain``
     - 16
     - in
     - ``GAIN``
   * - ``cfg_sat_level``, ``cfg_noise_floor``
     - 16
     - in
     - ``SAT_LEVEL``, ``NOISE_FLOOR``
   * - ``cfg_ghost_threshold``
     - 24
     - in
     - ``GHOST_THRESHOLD``
   * - ``cfg_ghost_slope``
     - 5
     - in
     - ``GHOST_SLOPE``
   * - ``cfg_recursion_weight``, ``cfg_motion_penalty``
     - 8
     - in
     - ``RECURSION_WEIGHT``, ``MOTION_PENALTY``
   * - ``cfg_exposure``, ``cfg_first_frame``
     - 1
     - in
     - ``CTRL.EXPOSURE``, ``CTRL.FIRST_FRAME``
   * - ``tile_req``
     - 1
     - out
     - one-cycle pulse for each tile the lane can take
   * - ``idle``
     - 1
     - out
     - no tile held: no fill, search, merge or output word in progress
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - scan shift enable; test mode
   * - ``scan_in``, ``scan_out``
     - 16
     - in, out
     - scan chains

The ``cfg_*`` inputs are static while the lane holds a tile and for 8 cycles before a descriptor moves.

Fill link
~~~~~~~~~

A word moves when ``in_valid`` and ``in_ready`` are both high on a ``clk`` edge.
The sender keeps ``in_valid``, ``in_data`` and ``in_kind`` until the word moves.
The sender sends a tile only against a ``tile_req`` pulse that it has not used yet, and sends its 321 words in the order of :doc:`spec` (Fill order).
Each ``tile_req`` pulse stands for one tile; the sender counts them.
The lane pulses ``tile_req`` twice after reset and once when block 1 of a tile starts its merge, which comes after at least one of that tile's result words has moved.
It therefore holds at most three tiles, and the third shares its buffer with the oldest, whose merge is still reading it.

While it fills such a tile, the lane holds ``in_ready`` low for a word of a tile row that the merge of the older tile has not yet read, and for up to two cycles in each eight-cycle group of that merge, as given in :doc:`spec` (Schedule).
Otherwise ``in_ready`` stays high during a fill unless the result link stalls.

.. list-table:: Descriptor word
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - ``px``, signed pixels
   * - 15:8
     - ``py``, signed pixels
   * - 23:16
     - ``rox``, signed pixels
   * - 31:24
     - ``roy``, signed pixels
   * - 37:32
     - ``tx``, tile column in the lane (information only)
   * - 48:40
     - ``ty``, tile row (information only)
   * - 127:49
     - zero

Result link
~~~~~~~~~~~

A word moves when ``out_valid`` and ``out_ready`` are both high on a ``clk`` edge, and the lane keeps ``out_valid``, ``out_data`` and ``out_kind`` until it moves.
For each tile the lane sends 32 words of block 0 (tile rows 0 to 15, words ``g = 0`` then ``g = 1`` of each row), then 32 words of block 1 (``g = 2`` then ``g = 3``), then one vector record.
Tiles come back in the order in which they were filled.

.. list-table:: Vector record
   :header-rows: 1

   * - bits
     - field
   * - 7:0, 15:8
     - block 0 ``vx``, ``vy``, signed pixels
   * - 31:16
     - block 0 SAD
   * - 39:32, 47:40
     - block 1 ``vx``, ``vy``
   * - 63:48
     - block 1 SAD
   * - 127:64
     - zero

While ``cfg_first_frame`` is high, bits 63:0 are zero too.

Registers
---------

The registers sit on the AHB-Lite port in the ``hclk`` domain.
Every access completes with zero wait states and an OKAY response, whatever its size, so ``ahb_hreadyout`` stays high and ``ahb_hresp`` stays low.
Every access is taken as a 32-bit access to the word at ``haddr[11:2]``.
A read of an unlisted address returns zero, and a write to one is ignored.
Bits outside a register's fields read 0, and writes to them are ignored.
A write to a settings register (``GEOMETRY`` to ``MOTION_PENALTY``, and ``CTRL.FIRST_FRAME`` and ``CTRL.EXPOSURE``) is ignored while ``STATUS.PENDING`` is set.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x000
     - ``CTRL``
     - [0] ``START``, [1] ``FIRST_FRAME``, [2] ``EXPOSURE``
     - RW, ``START`` W1
     - 0
     - writing 1 to ``START`` requests a frame; ``START`` reads 0; ``FIRST_FRAME`` and ``EXPOSURE`` are settings
   * - 0x004
     - ``STATUS``
     - [0] ``PENDING``, [1] ``BUSY``, [2] ``CORE_RESET``
     - RO
     - 0, 0, 1
     - a start waits for the core; a frame runs; the core is in reset
   * - 0x008
     - ``INT_STATUS``
     - [0] ``DONE``, [1] ``ERROR``
     - W1C
     - 0
     - frame done; AXI error response or refused start, as ``ERROR_CAUSE`` tells
   * - 0x00C
     - ``INT_ENABLE``
     - [1:0]
     - RW
     - 0
     - ``irq = |(INT_STATUS & INT_ENABLE)``. ``irq`` is a register that follows ``INT_STATUS`` at the ``ahb_hclk`` edge that changes it, and a write of ``INT_ENABLE`` one edge later.
   * - 0x010
     - ``GEOMETRY``
     - [5:0] ``T``, [24:16] ``R``
     - RW
     - 60, 270
     - tiles a lane row, tile rows
   * - 0x014, 0x018
     - ``RAW_BASE``
     - low [31:6], high [7:0]
     - RW
     - 0
     - raw frame, bits 39:6 of the address
   * - 0x01C, 0x020
     - ``REF_BASE``
     - as above
     - RW
     - 0
     - reference (previous merged) frame
   * - 0x024, 0x028
     - ``OUT_BASE``
     - as above
     - RW
     - 0
     - output merged frame
   * - 0x02C, 0x030
     - ``VEC_IN_BASE``
     - as above
     - RW
     - 0
     - previous frame's vectors
   * - 0x034, 0x038
     - ``VEC_OUT_BASE``
     - as above
     - RW
     - 0
     - this frame's vectors
   * - 0x03C
     - ``STRIDE``
     - [19:6]
     - RW
     - 15,360
     - line stride in bytes, a multiple of 64 and at least 2 x W bytes (256 x T)
   * - 0x040
     - ``GAIN``
     - [15:0]
     - RW
     - 0x0100
     - 8.8 fixed point
   * - 0x044
     - ``SAT_LEVEL``
     - [15:0]
     - RW
     - 0xFFC0
     - raw saturation level
   * - 0x048
     - ``NOISE_FLOOR``
     - [15:0]
     - RW
     - 0x0040
     - raw noise floor
   * - 0x04C
     - ``GHOST_THRESHOLD``
     - [23:0]
     - RW
     - 0x001000
     - radiance difference below which no ghost is seen
   * - 0x050
     - ``GHOST_SLOPE``
     - [4:0]
     - RW
     - 4
     - right shift of the excess difference
   * - 0x054
     - ``RECURSION_WEIGHT``
     - [7:0]
     - RW
     - 0x40
     - weight of the new frame, in 1/256
   * - 0x058
     - ``MOTION_PENALTY``
     - [7:0]
     - RW
     - 4
     - added to the SAD for each 2-pixel step from the predictor
   * - 0x05C
     - ``CYCLES``
     - [31:0]
     - RO
     - 0
     - ``clk`` cycles of the last completed frame, from the edge at which it starts, four cycles after the core takes the start, to the second edge after the handshake of its last B response
   * - 0x060
     - ``STALLS``
     - [31:0]
     - RO
     - 0
     - cycles of that frame with ``m_axi_rvalid`` high and ``m_axi_rready`` low
   * - 0x064
     - ``ERROR_CAUSE``
     - [0] ``REFUSED``, [1] ``READ``, [2] ``WRITE``, [3] ``DECODE``, [7:4] ``READ_LANE``
     - W1C
     - 0
     - why ``INT_STATUS.ERROR`` was set, from release 1.1

Frame start and done
~~~~~~~~~~~~~~~~~~~~

Writing 1 to ``CTRL.START`` sets ``STATUS.PENDING`` unless it is already set or ``STATUS.CORE_RESET`` is set, in which case the write is ignored.
A ``CTRL`` write that sets ``START`` also writes ``FIRST_FRAME`` and ``EXPOSURE``, and the frame that it starts uses them.
A start with ``T`` outside 1 to 60 or ``R`` outside 2 to 270 is refused at the write, whether or not a frame runs.
``INT_STATUS.ERROR`` and ``ERROR_CAUSE.REFUSED`` are then set at the ``ahb_hclk`` edge that ends the write's data phase, ``STATUS.PENDING`` stays clear and nothing starts.
The core takes a pending start only when it is idle, so a start written while a frame runs is held until that frame ends.
The core then copies every setting, checks for four ``clk`` cycles that no AHB reset overlapped the copy, starts the frame and clears ``STATUS.PENDING``.
Settings may be written again from then on, and the running frame keeps its copy.
When the frame is done, ``INT_STATUS.DONE`` is set, and ``CYCLES`` and ``STALLS`` are updated together.

Error causes
~~~~~~~~~~~~

``ERROR_CAUSE`` tells you why ``INT_STATUS.ERROR`` was set.
It was added in release 1.1.
In release 1.0 the offset 0x064 is unlisted and reads zero.

.. list-table:: ``ERROR_CAUSE`` bits
   :header-rows: 1

   * - bits
     - name
     - set when
     - what it tells you
   * - [0]
     - ``REFUSED``
     - a start is refused because of its geometry
     - Nothing ran, so correct settings and a new start are enough.
   * - [1]
     - ``READ``
     - an R beat returns any response other than OKAY (EXOKAY, SLVERR or DECERR), which is the test that sets ``INT_STATUS.ERROR``
     - The frame went on with the data as returned, so its merged frame and vectors rest on bad input.
   * - [2]
     - ``WRITE``
     - a B response is other than OKAY
     - A result beat may be missing, so the next reference is incomplete and the next frame must run with ``CTRL.FIRST_FRAME`` set.
   * - [3]
     - ``DECODE``
     - one of the responses behind ``READ`` or ``WRITE`` was DECERR (2'b11)
     - No subordinate decodes the address, which usually points at a base register or ``STRIDE``.
   * - [7:4]
     - ``READ_LANE``
     - bit ``L``: a read for lane ``L`` (raw tile row, reference region row or vector entry) returned a response other than OKAY
     - The address at fault lies in lane ``L``'s window, which is the part of the raw and reference frames that its tiles and regions cover (:doc:`spec`, Predictor and reference region) and its rows of the vector buffer at ``VEC_IN_BASE`` (:doc:`spec`, Vectors).

A B response names no lane.
One ``INT_STATUS.ERROR`` can carry several causes, because the core gathers the error responses that arrive while an earlier one is still being reported and reports them together.
``READ`` and ``WRITE`` can then both be set, and ``DECODE`` does not tell which of them was DECERR.

Each cause bit is set at the same ``ahb_hclk`` edge as the ``INT_STATUS.ERROR`` that it explains, and never later, so a read of ``ERROR_CAUSE`` after ``irq`` always finds a cause.
This holds in every case on this page, resets and short resets included.
The bits accumulate until you clear them by writing 1, and writing 0 leaves a bit as it is.
Clearing ``INT_STATUS.ERROR`` leaves ``ERROR_CAUSE`` as it is, and clearing ``ERROR_CAUSE`` leaves ``INT_STATUS.ERROR``, so you must clear both.
Write back the value that you read, so that a cause set after your read stays set.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone
     - The engine stops at once and outstanding AXI transfers are abandoned: from the assertion of ``rst_n`` on, no AXI handshake completes, and every AXI valid and ready is low until ``rst_n`` is released. The NoC bridge on this port shares the clock and is reset with ``rst_n``. The registers keep their values, ``ERROR_CAUSE`` among them. ``STATUS.CORE_RESET`` reads 1 until two ``ahb_hclk`` edges after the 20th ``clk`` edge that follows the release, and a ``START`` written meanwhile is ignored. A pending start is dropped (``STATUS.PENDING`` clears) and no ``DONE`` is raised for the stopped frame. A completion or error that was crossing when ``rst_n`` was asserted is handled as given below.
   * - ``ahb_hresetn`` alone
     - Every register but ``STATUS`` returns to its reset value, ``ERROR_CAUSE`` to 0, and ``irq`` falls. ``STATUS`` keeps showing the core. A pending start, whether held behind a running frame or being copied, is dropped. A running frame finishes on its copied settings and writes its results, but raises no ``DONE`` and does not update ``CYCLES``. Its error responses set ``INT_STATUS.ERROR`` and ``ERROR_CAUSE`` as usual, apart from those around the reset that are given below. The next start is held until that frame ends.
   * - an access in the first ``hclk`` cycle after ``ahb_hresetn`` is released
     - It is taken as in any other cycle.
   * - a lane's ``rst_n``
     - Only with the core reset: the lane drops every tile and pulses ``tile_req`` twice after the release.

Requests crossing a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The core reports the end of a frame and its error responses to the registers as requests that cross into ``ahb_hclk``.
The register side's synchronizers of these requests have no reset, so a request that is crossing when either reset is asserted can still set ``INT_STATUS.DONE`` or ``INT_STATUS.ERROR`` after the assertion.
``DONE`` and ``ERROR`` behave alike in every case below, and an ``ERROR`` always comes with its causes in ``ERROR_CAUSE``.
An edge below is a rising edge of ``ahb_hclk``, and the release of ``ahb_hresetn`` is the first edge at which it is sampled high.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``rst_n`` asserted while a completion or an error is crossing
     - ``DONE`` or ``ERROR`` is set at the fourth edge after the assertion at the latest, or not at all. ``CYCLES`` and ``STALLS`` taken with such a ``DONE`` are undefined, because the core reset clears the counters while they cross. After the fourth edge, the core sets neither bit until a new frame starts.
   * - ``ahb_hresetn`` asserted for one or two ``ahb_hclk`` cycles, while a completion or an error that the core raised just before it saw the reset is crossing
     - ``DONE`` or ``ERROR`` can be set at the second edge after the release, and in rare timing at the third. ``DONE`` then comes with the ``CYCLES`` and ``STALLS`` of the frame that ended. ``ERROR`` comes with the causes of the request that crossed. The core raises no new error request for 15 ``clk`` cycles (18 in release 2.0) after it sees either reset end, so an error response that the running frame meets in those cycles is reported afterwards, with its own causes, by a request of its own. ``irq`` rises only if ``INT_ENABLE`` has been written again since the reset.
   * - ``ahb_hresetn`` asserted for three ``ahb_hclk`` cycles or more
     - No request crosses the reset.
   * - an error response that arrives while ``ahb_hresetn`` is asserted, or within four ``clk`` cycles after its release
     - It can be dropped, and then sets neither ``ERROR`` nor a cause.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``START`` written while ``PENDING`` is set
     - ignored
   * - settings written while ``PENDING`` is set
     - ignored
   * - a write of 1 to ``INT_STATUS.DONE`` or ``ERROR`` in the cycle in which that bit is set
     - the set wins and the bit stays set
   * - a write of 1 to a bit of ``ERROR_CAUSE`` in the cycle in which that bit is set
     - the set wins and the bit stays set
   * - a refused start in the cycle in which an AXI error is reported
     - one ``ERROR``, with ``REFUSED`` and the AXI causes set together
   * - the AR and AW channels
     - independent; the engine never reads an address that it writes in the same frame, provided that ``OUT_BASE`` and ``VEC_OUT_BASE`` regions overlap neither ``RAW_BASE``, ``REF_BASE`` nor ``VEC_IN_BASE`` regions
   * - staging macro shared by the four lanes
     - each lane owns a fixed quarter, so lanes never meet on an address
   * - search plane written by the unpacker and read by the search engine in one cycle
     - the write goes first and the search stalls for that cycle
