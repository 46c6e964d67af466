Integration notes
=================

You integrate ``hdr_top``, a hard block of 495.072 x 218.16 um that holds the four ``hdr_lane`` blocks (113.67 x 158.22 um each) in a row on its north side and the shared logic and memories in a spine along its south side.
The top is routed on M1 to M7 with its power mesh on M8 and M9, and each lane on M1 to M5.
Ports and registers are defined in :doc:`interface`.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their signed-off layouts into ``build/handoff/hdr_top`` and ``build/handoff/hdr_lane``.
From release 1.2 on, the top's views are those of the top after the vector request ECO (``build/hdr_top_eco_vectors``), which carries release 1.1's error cause ECO, and the lane's are unchanged.
``make handoff CHECK_TOP=eco`` and ``CHECK_TOP=start`` write release 1.1's and 1.0's top instead, once its own sign-off has run.
The top's GDS already contains the lanes, and its LEF and Liberty views stand for the whole block, so the top's views are all you need to place and time it.
The lane's views are there for whatever reads the top's netlist below its boundary, which instantiates ``hdr_lane`` four times: a netlist simulation and flat timing of the hierarchy, for example.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, the top's merged with the lane's
   * - ``LEVEL.def``
     - routed layout, as sign-off read it
   * - ``LEVEL.lef``
     - abstract: signal and supply pins, and an obstruction over the whole outline on every routing layer
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - routed netlist that sign-off judged, without and with supply pins, physical-only cells left out
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the sign-off run's extraction at SS, TT and FF
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and the scan shift mode

``build/handoff/MANIFEST.txt`` lists every file with its size and SHA-256 checksum.
The target fails when a file is missing or empty, when a level's sign-off ended other than PASS or OPEN, and when the GDS, DEF or SDC that it hands off differ from those that the sign-off run read.
It also fails unless each LEF has both supply pins and an obstruction on every routing layer of its level, matches the outline of its DEF, and has the same signal pins as the netlist and all three timing views.

Each timing view is written in a session that holds one corner only, from the layout constraints without port drivers and with that corner's signed-off extraction.
The top's view reads the lanes' view and the memories' view of the same corner.
The views leave on-chip variation, clock uncertainty and port delays to you, and include each level's clock tree from its clock pin.
``make liberty-readback`` holds every view to full timing of its routed netlist (``runs/liberty_readback.rst``): the clock-to-output delays agree within 0.4 ps where the view could err unsafely, and the setup and hold constraints are pessimistic by 4.9 to 36.3 ps in release 1.2 (``runs/clean_run.rst``).

The kit's extraction rules have a single corner, so the three SPEF files of a level are identical.
The SDCs source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which counts each port budget from the register clock pin nearest the mean clock arrival.
Where you time the block without that command, give the same budgets against the mean clock arrival of the table under Clocks.

Pins
----

Every signal pin of the top stands on its south or west edge.
The south pins face the NoC, and the west pins face the register fabric.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - pins
     - position (um)
   * - south, M5
     - lane 0 and lane 1 scan chains
     - x 22.6 to 161.1
   * - south, M5
     - ``m_axi_ar*``
     - x 165.3 to 171.6
   * - south, M5
     - ``m_axi_r*``
     - x 196.6 to 246.4
   * - south, M5
     - ``clk``
     - x 247.55
   * - south, M5
     - ``m_axi_w*``
     - x 248.5 to 304.0
   * - south, M5
     - ``m_axi_aw*``
     - x 332.0 to 338.2
   * - south, M5
     - ``m_axi_b*``
     - x 341.5 to 342.0
   * - south, M5
     - lane 2 and lane 3 scan chains
     - x 343.5 to 457.1
   * - west, M4
     - AHB-Lite inputs, ``ahb_hresetn``
     - y 13.4 to 18.4
   * - west, M4
     - ``ahb_hclk``
     - y 29.15
   * - west, M4
     - AHB-Lite outputs, ``irq``
     - y 30.2 to 33.5
   * - west, M4
     - ``rst_n``, ``test_mode``, ``scan_en``, the top's own 20 chains
     - y 43.8 to 47.8

Signal pins are 24 nm wide and stand at least 0.096 um apart.
Each lane's 16 scan inputs and outputs sit under the lane's own scan pins, moved just outside the AXI pins where those take the stretch (lanes 1 and 2).
The placement is scripted in ``flow/hdr_top/pins.tcl``.

Inside the top, each lane has its 396 signal pins on M5 along its south edge, facing the spine, with ``clk`` in the middle (``flow/hdr_lane/pins.tcl``).

Supplies
--------

The top's supply pins are its M9 straps: 61 of ``VDD`` and 62 of ``VSS``, each 1.6 um wide and running the block's full height, with each rail on an 8 um pitch.
Put bumps of each rail on a 40 um grid, ``VSS`` offset from ``VDD`` by 20 um in x and y, so that each bump's 16 um pad covers two straps of its rail.
Sign-off fed the mesh at the points that ``make top-power-sources`` derives from that grid and writes to ``signoff/hdr_top.power.toml``: one point every 4 um along each strap under a pad, 550 points under 55 bumps for ``VDD`` and 720 points under 72 bumps for ``VSS``.
The mesh drops through M7 and M6 straps onto the lanes' supply pins, which are M5 straps 0.12 um wide on a 2.7 um pitch, 41 of each rail (``flow/hdr_top/pdn.tcl``, ``flow/hdr_lane/pdn.tcl``).

The static drop limit of 2% of the supply is shared between the levels, because their drops add: 0.6% for the lane and 1.4% for the top.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - static drop
     - run
   * - ``hdr_lane``
     - 0.6%
     - 0.20% ``VDD``, 0.19% ``VSS``
     - clean sign-off run (``runs/clean_run.rst``)
   * - ``hdr_top``
     - 1.4%
     - open: sign-off reads 3.24% ``VDD`` and 2.13% ``VSS``; 0.67% and 0.68% with the lanes' current along their straps
     - clean sign-off run, ``make top-ir-spread`` (``runs/top_ir.rst``)

The top's figure is open because sign-off draws each lane's whole current at the middle of its supply pins, one row across the lane.
The stand-in figure with the lanes' current drawn along their straps comes from ``make top-ir-spread``, and with the lane's own drop it is 0.87% on ``VDD`` and 0.88% on ``VSS`` against 2%.

Clocks
------

``clk`` runs at 1.1 GHz and is shared with the ISP and the NoC router at this port.
The block's own clock tree takes at most 590 ps from the ``clk`` pin to any register or macro clock pin, with at most 100 ps of skew, so you can balance the neighbours to that latency.
``ahb_hclk`` runs at 400 MHz and is asynchronous to ``clk``.
Keep both clocks at these frequencies, because the counts and crossings between them are sized and checked for them (:doc:`spec`, Clocks and resets).
Every crossing between them goes through a two-flop synchronizer or is qualified by one, so the two clocks need no phase relation.

.. list-table:: Insertion delay of ``clk`` at SS
   :header-rows: 1

   * - from, to
     - delay
     - run
   * - top's ``clk`` pin to every register and memory, flat
     - 346.2 to 391.3 ps, mean 358.0 ps, skew 45.1 ps
     - ``make clock-tree-flat``, clean sign-off run (``runs/clean_run.rst``)
   * - top's ``clk`` pin to the top's own registers
     - mean 349.1 ps, skew 35.4 ps
     - top sign-off, clean sign-off run
   * - a lane's ``clk`` pin to its registers
     - mean 210.1 ps, skew 19.1 ps
     - lane sign-off, clean sign-off run

The top's tree brings each lane's clock pin in early by the lane's own insertion, and the lanes' registers are clocked near 358 ps at SS, within 5 ps of the spine's (mean 359.0 ps).
At TT the flat insertion is 255.4 to 293.6 ps and at FF 203.4 to 239.5 ps.
The timing views carry the same trees as clock tree path arcs (``runs/liberty_readback.rst``).

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers, and assumes a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output.
A budget is the time that the logic outside the block takes: an input may arrive that long after the clock edge, and an output leaves that much of the period to the outside.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode
     - shift mode
   * - AXI4 manager (``m_axi_*``)
     - ``clk``
     - 364 ps (40%) in and out
     - 4 ns
   * - AHB-Lite, ``ahb_hresetn``, ``irq``
     - ``hclk``
     - 1.25 ns of 2.5 ns in and out
     - 4 ns
   * - ``scan_in[63:0]``, ``scan_out[63:0]``, ``scan_in[83:65]``, ``scan_out[83:65]``
     - ``clk``
     - 363.6 ps (40%)
     - 4 ns
   * - ``scan_in[64]``, ``scan_out[64]``
     - ``hclk``
     - 1.0 ns (40%)
     - 4 ns
   * - ``rst_n``
     - none
     - at most 909 ps from the pin to the reset synchronizer, no hold check
     - as an AXI input
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

The AXI budgets assume that the NoC router sits next to the south edge.
``ahb_hresetn`` also enters the core clock through a two-flop synchronizer, and its path from the pin is bound to 1.25 ns plus one core period.
The layout keeps 25 ps more hold than the budget on every core clock input, because flat timing counts the mean arrival over the lanes' registers too (``runs/flat_timing.rst``).

The top's timing view leaves out the exceptions of its constraints that end on a clock, so you must carry them into your own constraints:

* ``set_max_delay`` of 1.25 ns plus one core period from ``ahb_hresetn`` to ``clk``
* ``set_max_delay`` of one core period between ``clk`` and ``hclk`` in both directions
* no hold check between ``clk`` and ``hclk``

Without them the view times ``ahb_hresetn`` against ``clk`` as an ordinary synchronous input.

Every AXI read and write is one aligned 64-byte beat with ID 0, so the port needs no burst splitting and never crosses a 4 KB boundary.
Reads must return in order, which a single ID guarantees.
The block keeps ``m_axi_rready`` high unless a lane stops taking data, so you must not make ``m_axi_rvalid`` wait for ``m_axi_rready``.
Every AHB-Lite access takes zero wait states.

Resets
------

``rst_n`` may be asserted at any time, asynchronously, and is released inside the block through a two-flop synchronizer.
From its assertion on, no AXI handshake completes, and every AXI valid and ready stays low until it is released, so you must reset the NoC bridge at this port with the same ``rst_n``.
It reaches each lane through one register stage in the top and one in the lane.
``ahb_hresetn`` must be released on an ``ahb_hclk`` edge, and an access in the first ``hclk`` cycle after its release is taken.

The two resets may be used alone:

* ``rst_n`` alone stops the engine at once and abandons the outstanding AXI transfers. The registers keep their values, ``STATUS.CORE_RESET`` reads 1 until two ``ahb_hclk`` edges after the 20th ``clk`` edge that follows the release, and a pending start is dropped without a ``DONE``.
* ``ahb_hresetn`` alone returns every register but ``STATUS`` to its reset value and lowers ``irq``. A running frame finishes on its copied settings and writes its results, but raises no ``DONE``.

:doc:`interface` gives the full outcome of each.

Software sequence
-----------------

#. Write the base addresses, ``STRIDE``, ``GEOMETRY`` and the frame settings.
#. Write ``INT_ENABLE`` with the ``DONE`` and ``ERROR`` bits.
#. Write ``CTRL`` with ``FIRST_FRAME`` and ``EXPOSURE``, then write it again with ``START``.
#. Wait for ``irq``, read ``INT_STATUS`` and clear it by writing the bits back.

The output frame and the output vectors of one frame must not overlap any input of that frame.
For the next frame, the output frame becomes the reference and the output vectors become the input vectors, so you alternate between two pairs of buffers.

Test
----

The block has full scan with 84 chains, which shift from ``scan_in`` to ``scan_out`` at 100 MHz with both clocks at that rate.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - clock
     - flops a chain
   * - ``16L`` to ``16L + 15``
     - lane ``L``'s 16 chains
     - ``clk``
     - 455 to 470
   * - 64 to 83
     - the top's 20 chains
     - ``ahb_hclk`` for bit 64, ``clk`` for the rest
     - 373 to 390

The lengths are those of the clean sign-off run's layouts (``make top-scan``, ``runs/clean_run.rst``), within the limit of 500.
Chains invert, because the kit's scan flop has only an inverted output, so each chain inverts its input once for each flop.
``scan_en`` selects shift and opens every clock gate.
``test_mode`` bypasses the core reset synchronizer, so that ``rst_n`` acts at once, and the lanes do not read it.
Hold both at 0 in functional use.

Known limits
------------

* Reads: the fetch tracks at most 128 outstanding reads, which carry the 8K120 rate up to about 150 cycles of read latency. At 200 cycles a lane falls to 720 to 800 pixels a kcycle (``runs/frame_rate.rst``, Read latency). Full 8K frames at 100 cycles took 8,823,870 cycles from one start to the next, 3.7% inside the 9,166,667 of 8K120.
* Memories: the kit's memories have typical views only, which every corner uses with a 10% derate. Timing into and out of them, their power and the static drop are estimates.
* Static drop: the top's sign-off item is open, as given under Supplies, and stands in ``signoff/pending``.
* Timing views: their setup and hold constraints are pessimistic by 4.9 to 36.3 ps, which costs you margin at the block's ports (``runs/liberty_readback.rst``).
* Vector reads: in releases 1.0 and 1.1 a read of the previous frame's vectors can go out with the address of the lane-row before it, when a lane-row's request starts in the last cycle of the gap after the one before, so that a tile is predicted from another lane's vector and its merged words and vector record differ from the specification's. Release 1.2 mends it (``doc/release_1.2.rst``); take its views in place of the earlier releases'. ``make bench-findings RELEASE=1.0`` and ``RELEASE=1.1`` show the fault.

Release 2.0
-----------

Release 2.0 is the 1.25 GHz grade (:doc:`release_2.0`).
Everything above holds for it, but for the sizes, the clock, the supply feed points and the latencies given here.
``make GRADE=1250 handoff`` writes its views into ``build/handoff_1250/hdr_top`` and ``build/handoff_1250/hdr_lane``, from the grade's signed-off layouts in ``build/hdr_top_1250`` and ``build/hdr_lane_1250``.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 2.0
   * - top, lane outline
     - 495.072 x 218.16 um, lanes 113.67 x 158.22 um
     - 497.664 x 218.16 um, lanes 114.372 x 159.30 um, 10.04 um apart
   * - ``clk``
     - 1.1 GHz
     - 1.25 GHz (0.8 ns)
   * - flat insertion of ``clk`` at SS, TT and FF
     - 346.2 to 391.3 ps at SS
     - 341.5 to 402.6 ps (skew 61.1 ps), 254.0 to 305.5 ps, 203.2 to 251.6 ps; the spine's registers at a mean of 347.9 ps and the lanes' at 351.9 ps at SS
   * - AXI4 budgets
     - 364 ps in and out
     - 364 ps in and out, from the mean clock arrival, so 406 ps remain inside
   * - lane links inside the top
     - 364 ps, 40%
     - 320 ps, 40%
   * - ``rst_n`` to the reset synchronizer
     - at most 909 ps
     - at most 800 ps
   * - ``clk`` scan ports in the functional mode
     - 363.6 ps, 40%
     - 320 ps, 40%
   * - AHB-Lite, ``irq``, ``ahb_hresetn``, shift mode
     - 1.25 ns, 4 ns
     - unchanged; ``ahb_hresetn`` to ``clk`` is bound to 1.25 ns plus 0.8 ns
   * - supply feed points
     - ``signoff/hdr_top.power.toml``
     - ``signoff/hdr_top_1250.power.toml``: 650 points under 65 bumps for ``VDD`` and 720 under 72 for ``VSS``, on the same 40 um grid over the wider die
   * - scan
     - 84 chains
     - 84 chains, the top's 20 of 390 to 405 flops

The maximum delays between ``clk`` and ``hclk`` that you carry into your own constraints become 0.8 ns, and the one from ``ahb_hresetn`` to ``clk`` 2.05 ns.

Latency at the ports
~~~~~~~~~~~~~~~~~~~~

Every AXI output of release 2.0 comes from a flop, through the gate of the reset synchronizer for the valids and readies, and every AXI input goes into a flop.

.. list-table::
   :header-rows: 1

   * - path
     - change against release 1.2
   * - ``m_axi_rvalid``, ``m_axi_rdata``, ``m_axi_rresp`` to their use
     - one cycle later, and longer while the skid register ahead of the slice is full, because a beat reaches the lane, the read tracker and ``INT_STATUS.ERROR`` only when it can leave the slice
   * - ``m_axi_rready``
     - from a flop that counts the slice as a second skid entry, so it falls one beat ahead of a full skid register and may be high while no read is outstanding
   * - ``m_axi_arvalid``, ``m_axi_araddr``
     - from a port register in place of a queue count and pointer mux; requests leave in the same cycle as before
   * - write address, write data, write response
     - unchanged
   * - error causes after a reset
     - the first error launched after ``rst_n`` or ``ahb_hresetn`` crosses 3 ``clk`` cycles later, 18 cycles after the release

Order and contents at the ports are those of release 1.2, and the full 8K frame takes 8,824,203 cycles at 1.25 GHz with reads returned after 114 cycles, 15.3% inside the 10,416,667 of 8K120 (``runs/grade_1250_trial.rst``).
The top's static drop item is open for release 2.0 as for release 1.2; the stand-in reads 1.06% on ``VDD`` and 0.95% on ``VSS`` with the lane's own drop, against 2% (``runs/grade_1250.rst``).
