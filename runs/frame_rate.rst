Frame rate at full 8K size
==========================

8K120 gives the engine 9,166,667 cycles a frame at 1.1 GHz, from one ``START`` to the next.
The sign-off benches run frames of two tile rows, which must finish within their time limit, so they can't show whether a full frame fits.
Both rows of such a frame are edge rows, whose clamped search passes are skipped.
On a still scene a lane runs at 876 pixels a kcycle in a two-row frame and at 846 in a full one.
``tests/run_framerate.sh`` builds ``hdr_top_framerate_tb`` with the simulator and runs three frames of 7,680 x 4,320 (``T`` 60, ``R`` 270, ``STRIDE`` 15,360) at the sign-off clocks (0.909 ns and 2.5 ns).
A full run takes about 11 minutes at 41,000 cycles a second.

The testbench has its own AXI memory.
It returns every read in issue order exactly 100 cycles after its AR handshake, never lowers a ready, answers each write the cycle after its AW and W have both arrived, and drops the data after checking the fixed fields, the alignment and the buffer that each address falls in.
Read data is a hash of the address: raw pixels change with every frame and are darker on short exposures, merged words keep exponents of 0 to 9, and the previous frame's vectors are even and spread over the whole search range.
With ``+motion=0`` every previous vector is zero, as in a still scene.
The output is not compared with the reference model.

Software runs frame 1 with ``FIRST_FRAME`` and frames 2 and 3 without, swapping the merged and vector buffers and alternating long and short exposures.
After each ``irq`` it reads ``INT_STATUS``, clears it, reads ``CYCLES``, ``STALLS`` and ``STATUS``, and writes the next frame's twelve settings, 17 accesses in 34 ``hclk`` cycles.
The ``START`` write then completes exactly the restart time after the ``hclk`` edge that first sees ``irq``, by default 800 ``hclk`` cycles (2 us, 2,201 ``clk`` cycles).
A fourth ``START`` closes frame 3's period, and the worst period of frames 2 and 3 is held to the budget.

.. list-table::
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+rows``, ``+tiles``
     - 270, 60
     - geometry, with the budget scaled by the pixel count below full size
   * - ``+frames``
     - 3
     - frames after the first ``START``, at most 7
   * - ``+restart_hclk``
     - 800
     - ``hclk`` cycles from ``irq`` to the completed ``START`` write
   * - ``+latency``
     - 100
     - read latency in ``clk`` cycles
   * - ``+motion``
     - 1
     - 0 makes every previous vector zero
   * - ``+progress``
     - 500,000
     - cycles between progress lines, 0 for none

Results at SAD_WIDTH 32
-----------------------

The design as committed misses the budget by 1.8% with the spread vectors:

.. code-block:: text

   frame  START-DONE  START-START  CYCLES     STALLS  START-read  read-response  response-irq  lane px/kcycle
       1     9867140      9869340    9867118       0          42        9867085            14             840
       2     9326381      9328581    9326359       0          16        9326352            14             889
       3     9323760      9325960    9323737       0          16        9323730            15             889

   FIGURE start_to_start_cycles 9328581
   budget 9166667 cycles (120 frames/s at 1.1 GHz)
   margin -161914 cycles (-1.766%)
   FRAMERATE FAIL

A still scene misses by 6.9%, with frames 2 and 3 at 9,794,082 and 9,794,081 cycles from ``START`` to ``DONE`` (846 pixels a kcycle in each lane).
Frame 1 is the same in both runs, because no vectors are read.
``STALLS`` is zero in every frame and equals the testbench's own count, and ``CYCLES`` is 22 or 23 cycles under the testbench's ``START`` to ``DONE``, which includes both crossings.

The fixed cost of a frame is small.
The first read follows the ``START`` write by 16 cycles, ``irq`` is seen 13 to 15 cycles after the last write response, and the restart adds 2,201 cycles, so a frame spends about 2,230 cycles outside its reads and writes, plus the fill of its first tiles and the drain of its last.
The miss lies in the steady rate: a lane takes 576 cycles a tile with spread vectors and 605 on a still scene, against the 550 of the specification's schedule and the 566 that the budget allows.
With spread vectors the rate holds for millions of cycles at about 906 pixels a kcycle and then drops to about 852 for a few million more, while the still scene stays at about 845.
In a still scene every predictor is zero, which puts each region row 32 bytes past a beat boundary, so every row takes three beats and a tile takes about 112 reads, where a spread field takes about 101.
In short runs of eight tile rows with a read latency of one cycle, the lane reaches 937 to 939 pixels a kcycle, at 32 with either field and at 48 with the spread field, so it is the read latency that the schedule fails to hide.
Where the cycles go inside the lane and the fetch has not been traced.

Search width
------------

The same runs were made with the lane's ``SAD_WIDTH`` set to 48 in a scratch copy of the lane, which is not part of the design:

.. list-table::
   :header-rows: 1

   * - ``SAD_WIDTH``
     - previous vectors
     - frame 2 START-START
     - frame 3 START-START
     - margin
   * - 32
     - spread
     - 9,328,581
     - 9,325,960
     - -161,914 (-1.77%)
   * - 32
     - zero
     - 9,796,282
     - 9,796,281
     - -629,615 (-6.87%)
   * - 48
     - spread
     - 9,477,236
     - 9,540,072
     - -373,405 (-4.07%)
   * - 48
     - zero
     - 8,848,086
     - 8,848,086
     - 318,581 (3.48%)

At 32 a full frame does not reach 8K120 at the specified read latency, with either field.
The specification's 926 pixels a kcycle for interior tiles is not reached in a full frame (846 to 889).
48 meets the budget on a still scene at 937 pixels a kcycle, near the specification's 953, but is 4.1% over on the spread field, worse than 32.
Its first frame takes 8,853,237 cycles against 9,869,340 at 32.
Neither width meets 8K120 for both fields, so the choice of width alone does not close the gap.

Not covered
-----------

* The read latency is fixed at 100 cycles, with no spread, no backpressure, no refresh and no other requester on the NoC.
* The data is a hash, not a scene. The spread field is independent from tile to tile, where a real one is coherent, and a pan would give one predictor for the whole frame.
* The merged frame and the vectors are not checked, since the output is dropped.
* The software restart is a fixed time, with no other traffic on the AHB-Lite port.
* The RTL was simulated, not the netlist.
* The figures at 48 come from a scratch build and carry no area or timing.
