Integration notes
=================

This page is for the chip integrator.
It gives what the block expects of its neighbours, its clocks and resets, its test ports and its supplies.
Ports and registers are defined in :doc:`interface`.

Clocks
------

``clk`` runs at 1.1 GHz and is shared with the ISP and the NoC router at this port.
The block's own clock tree takes at most 590 ps from the ``clk`` pin to any register or macro clock pin, with at most 100 ps of skew, so you can balance the neighbours to that latency.
``ahb_hclk`` runs at 400 MHz and is asynchronous to ``clk``.
Every crossing between them goes through a two-flop synchronizer or is qualified by one, so the two clocks need no phase relation.

AXI port timing
---------------

The AXI4 manager port is budgeted at 364 ps (40% of the period) for inputs and outputs, counted from the mean clock arrival at the port registers.
This assumes the NoC router sits next to the block's south edge.
Every read and write is one aligned 64-byte beat with ID 0, so the port needs no burst splitting and never crosses a 4 KB boundary.
Reads must return in order, which a single ID guarantees.
The block keeps ``m_axi_rready`` high unless a lane stops taking data, so you must not make ``m_axi_rvalid`` wait for ``m_axi_rready``.

AHB-Lite port timing
--------------------

The AHB-Lite subordinate and ``irq`` are budgeted at 1.25 ns of the 2.5 ns period.
``ahb_hresetn`` must be released on an ``ahb_hclk`` edge and is timed as a synchronous input with the same budget.
Every access takes zero wait states.

Resets
------

``rst_n`` may be asserted at any time, asynchronously, and is released inside the block through a two-flop synchronizer.
No AXI handshake completes once it is low, so you must reset the NoC bridge at this port with the same ``rst_n``.
The two resets may be used alone, and :doc:`interface` gives what each does.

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

``test_mode`` bypasses the reset synchronizer and ``scan_en`` selects scan shift, which also opens every clock gate.
The 84 scan chains (16 in each lane, 20 in the top) run from ``scan_in`` to ``scan_out`` at 100 MHz, with at most 500 flops each.
Chains invert, because the kit's scan flop has only an inverted output.

Supplies
--------

The top's power mesh is on M8 and M9 and is fed from bumps of each rail on a 40 um pitch.
The static IR drop limit is 2% of the supply, shared as 0.6% in each lane and 1.4% in the top.
