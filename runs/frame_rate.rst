Frame rate at full 8K size
==========================

8K120 gives the engine 9,166,667 cycles a frame at 1.1 GHz, from one ``START`` to the next.
The sign-off benches run frames of two tile rows, which must finish within their time limit, so they can't show whether a full frame fits.
Both rows of such a frame are edge rows, whose clamped search passes are skipped.
``tests/run_framerate.sh`` builds ``hdr_top_framerate_tb`` with the simulator and runs three frames of 7,680 x 4,320 (``T`` 60, ``R`` 270, ``STRIDE`` 15,360) at the sign-off clocks (0.909 ns and 2.5 ns).
A full run takes about 11 minutes at 41,000 cycles a second.

The testbench has its own AXI memory.
It returns every read in issue order exactly the read latency after its AR handshake, 100 cycles by default, never lowers a ready, answers each write the cycle after its AW and W have both arrived, and drops the data after checking the fixed fields, the alignment and the buffer that each address falls in.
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

Results
-------

The design as first committed missed the budget with both fields.
With the buffer released at the start of block 1's merge and the fetch spacing widened by a cycle, both fields meet it with more than 3.7% to spare:

.. code-block:: text

   previous vectors spread (+motion=1)
   frame  START-DONE  START-START  CYCLES     STALLS  START-read  read-response  response-irq  lane px/kcycle
       1     8796840      8799040    8796818    6054          42        8796785            14             942
       2     8797107      8799307    8797085  281418          16        8797078            14             942
       3     8821670      8823870    8821649  534081          16        8821642            13             940

   FIGURE start_to_start_cycles 8823870
   budget 9166667 cycles (120 frames/s at 1.1 GHz)
   margin 342797 cycles (3.740%)
   FRAMERATE PASS

   previous vectors zero (+motion=0)
       2     8797099      8799299    8797077  192745          16        8797070            14             942
       3     8797098      8799299    8797077  309554          16        8797070            13             942

   FIGURE start_to_start_cycles 8799299
   margin 367368 cycles (4.008%)
   FRAMERATE PASS

.. list-table::
   :header-rows: 1

   * - design
     - previous vectors
     - worst START-START
     - margin
     - lane px/kcycle
   * - as first committed
     - spread
     - 9,328,581
     - -161,914 (-1.77%)
     - 889
   * - as first committed
     - zero
     - 9,796,282
     - -629,615 (-6.87%)
     - 846
   * - buffer released at block 1
     - spread
     - 8,823,870
     - 342,797 (3.74%)
     - 940 to 942
   * - buffer released at block 1
     - zero
     - 8,799,299
     - 367,368 (4.01%)
     - 942

The first frame, without vectors, now takes 8,799,040 cycles against 9,869,340.
``STALLS`` is no longer zero: a read beat waits for its lane in 0.07% of the cycles of the first frame and in 6.05% of the third, a share that follows the predictors.

Cause
-----

A copy of the testbench printed the events of lane 0 in frame 2 of a 16-row run.
With the design as first committed, a buffer was freed only when the whole merge of its tile had ended, and the next tile for it was only then requested:

.. code-block:: text

   T 850548 merge_done                  tile in buffer 0 sent its vector record
   T 850550 tile_req
   T 850656 desc buf 0                  request latency and fetch, 106 cycles
   T 850847 word192                     first 192 words, 191 cycles
   T 851124 search_end buf 0 blk 0      block 0 searched, 277 cycles later
   T 851125 merge_start buf 0
   T 851389 merge_blk1_first_issue
   T 851674 merge_done                  549 cycles of merge
   T 851676 tile_req

The loop from one release of a buffer to the next therefore ran through the request latency, the critical words, the search of block 0 and the whole merge, 1,126 cycles for two tiles, or 563 a tile.
On the still scene, where every region row takes three beats, the first 192 words took 240 cycles and a tile about 600.
The search engine, which needs 512 cycles for two tiles, was idle for the rest.
The schedule in the specification had counted this loop as 1,100 cycles, 550 a tile, with 256 cycles for the search of block 0 where it took 277, and with 192 cycles for the first 192 words where the still scene needs 240.

Fix
---

The buffer is now released when block 1 of its tile's merge issues its first group, because both searches and block 0 are then done with it.
The fill of the next tile follows block 1 row by row: a word of tile row ``r`` waits until block 1 has read row ``r``, a region word waits in the cycles where a reference read could meet its write, and a raw write yields to a raw read.
The region origin of the merging tile is copied at the release, and the next search of the buffer waits until the merge has ended, so that the vectors stay in place.
The lane then holds a third tile, and the merge sets the rate:

.. code-block:: text

   T 850360 merge_blk1_first_issue
   T 850362 tile_req
   T 850467 desc buf 0
   T 850608 merge_last_issue
   T 850641 merge_done
   T 850644 merge_start buf 1
   T 850901 merge_blk1_first_issue
   T 850903 tile_req                    541 cycles after the previous request

The fetch spaced a lane's beats by one cycle less than the words they carry, which was harmless while the lanes asked late.
With the lanes asking early, beats arrived before their lane had drained the previous one, and ``STALLS`` rose to about a quarter of the cycles in a 16-row frame.
Spacing each beat by its full word count brought that down to about 3% and gained 0.2% of frame time.

The lane testbench's workload run rose from 945 to 953 pixels a kcycle at 100 cycles' latency, and its checks of ``tile_req`` and ``in_ready`` now allow a third tile and an ``in_ready`` that is low while a fill shares its buffer with a tile not yet returned.
The lane's new assertion ``fill_behind`` checks that a fill write to the buffer that block 1 reads goes only to a row that it has read or never reads.
In a scratch copy that let the fill run two tile rows ahead of the merge, it failed in the lane testbench's workload run at a read latency of one cycle, and ``fill_apart`` failed when the raw writes no longer yielded to the merge's reads.

Read latency
------------

Short runs of 16 tile rows and two frames, frame 2 at the given latency, spread vectors unless stated:

.. list-table::
   :header-rows: 1

   * - latency
     - before, margin
     - after, margin
     - after, lane px/kcycle
   * - 20
     - 2.89%
     - 3.43%
     - 940
   * - 20, zero vectors
     - 3.44%
     - 3.43%
     - 940
   * - 100
     - -0.23%
     - 3.40%
     - 940
   * - 150
     -
     - 2.83%
     - 935
   * - 150, zero vectors
     -
     - 3.18%
     - 938
   * - 200
     - -16.8%
     - -13.2%
     - 802
   * - 200, zero vectors
     -
     - -26.1%
     - 719

At 200 cycles the top's 128 outstanding reads limit the rate, before and after the change: four lanes need about 0.8 reads a cycle, which 128 reads in flight carry only up to about 150 cycles of latency.

Search width
------------

Under the first schedule, runs with the lane's ``SAD_WIDTH`` set to 48 in a scratch copy gave 9,477,236 cycles (-4.07%) with spread vectors and 8,848,086 (3.48%) on the still scene.
Neither width then met 8K120 for both fields.
Since the merge now sets the rate, 48 was not run again.

Not covered
-----------

* The read latency is fixed, with no spread, no backpressure, no refresh and no other requester on the NoC. Beyond about 150 cycles the rate falls below 8K120.
* The data is a hash, not a scene. The spread field is independent from tile to tile, where a real one is coherent, and a pan would give one predictor for the whole frame.
* The merged frame and the vectors are not checked, since the output is dropped. The lane and top testbenches check them against the model on small frames.
* The software restart is a fixed time, with no other traffic on the AHB-Lite port.
* The RTL was simulated, not the netlist. The lane was not synthesized again, and its added logic (about 40 flops) is estimated, not measured.
