Read bound across a short core reset
====================================

The warped-read assertion ``read_bound`` in ``hdr_align`` stopped the top bench after a core reset of one or two ``clk`` edges while the lanes merged, on release 1.2 and on release 2.0 alike.
The aligner was right, and the check was mended in both delivered releases by a patch to their source copies.
No netlist or layout changed.

Cause
-----

The check read ``$past(read_stage[0], 4) |-> group_fresh`` under ``disable iff (rst_n !== 1'b1 || !checks_armed)``.
The ``disable iff`` cancels only an attempt that is evaluated while the lane's reset is low, and this attempt is evaluated four cycles after the issue that it looks back to.
A pulse on ``rst_n`` over one or two rising edges reaches a lane as a reset of three or four cycles (the two-flop reset synchronizer, the register stage in ``hdr_top`` and the one in ``hdr_lane``).
In the first cycles after such a reset the look-back still reaches a group issue made before it, while the reset has cleared ``read_stage`` and ``group_fresh``, so the consequent is false.
From a pulse over three edges on, the lane's reset lasts five cycles or more and the look-back lands inside it.

Mend
----

``eco/read_bound_rtl.patch`` makes the antecedent require the lane out of reset at each of the four samples that the check looks back over, so only an issue whose whole window holds no reset is checked:

.. code-block:: systemverilog

   read_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     $past(read_stage[0], 4) && $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1) |-> group_fresh);

The patch applies to release 1.2's copy of the sources after that release's own patches, and release 2.0's copy is made from release 1.2's, so both releases carry it.
Releases 1.0 and 1.1 keep their frozen sources and the old check.
The lane's layout is still built from ``rtl/``, which differs from the mended copy only in this assertion, and the lane's sign-off now reads the lane of release 1.2's copy (``signoff/hdr_lane.toml``), so its equivalence check proves the unchanged netlist equal to the mended RTL.
Assertions carry no mutants, but the sign-off command draws its mutants from the design as it reads it, so the lane's default draw changed with the design's files.
In the clean run of ``0ec4700`` (``runs/clean_run.rst``) it catches 28 of 30 and 19 of 20 on the mended copy, with survivors 4, 34 and 105; the same draw on ``rtl/``, run with ``--only design,bench,mutants`` on that build, catches 29 of 30 and 18 of 20, with survivors 4, 101 and 105.
Survivors 34 and 101 both change the reset write of the raw quad line of ``hdr_unpack``, which is rewritten before an odd row reads it (``runs/mutant_review.rst``); 4 and 105 are the lane's settled survivors (``runs/lane_signoff.rst``).

Other properties
----------------

Every other concurrent assertion of the RTL, of the patches and of both benches was read for the same flaw.
None of them looks back past the start of its attempt: each is either checked in one cycle or written with ``|=>``, whose consequent (``$past`` and ``$stable`` included) refers to the attempt's own first cycle.
A small test bench showed that both simulators cancel a ``|=>`` attempt whose first or second sample falls in reset, and do not cancel a ``$past`` look-back whose older sample does.

.. list-table::
   :header-rows: 1

   * - property
     - where
     - window
   * - ``best_update``
     - ``hdr_sad``
     - ``|=>``, ``$past`` of the attempt's first cycle
   * - ``read_channel_open``
     - ``hdr_read_dist``
     - ``|=>``
   * - ``error_has_cause``
     - ``hdr_regs`` (release 1.1's patch)
     - ``|=>``
   * - ``request_address_loaded``
     - ``hdr_vectors`` (release 1.2's patch)
     - ``|=>``
   * - ``ar_request_stable``, ``aw_request_stable``, ``w_beat_stable``, ``slice_hold``, ``slice_leave``
     - ``hdr_fetch``, ``hdr_writeback``, ``hdr_read_slice`` (release 2.0's patch)
     - ``|=>`` with ``$stable``
   * - ``ar_stable``, ``aw_stable``, ``w_stable``, and the lane bench's result hold
     - top and lane benches
     - ``|=>`` with ``$stable``
   * - all others
     - RTL and benches
     - one cycle

Bench
-----

``eco/read_bound_bench.patch`` adds ``run_core_pulses`` to the top bench and runs it in the core reset run (``+case=top_edges +reset=core +backpressure=20 +seed=3 +causes=core``), after ``run_core_reset`` and before the starts at the limits, because sign-off allows a bench twelve runs at most and the bench has twelve.
It gives 16 pulses, alternately over one and two rising ``clk`` edges, 1.00 to 1.97 periods long, that start from 0.05 to 0.95 of a period after an edge.
Each pulse comes after one to five eighths of the frame's writes and then 0 to 540 more cycles, so the pulses fall in different parts of a tile.
After each pulse, one of the reads of ``STATUS`` in the four ``hclk`` cycles after the release must show ``CORE_RESET``, then the check of ``STATUS`` after a core reset follows as in the other reset runs, and a new start is written.
A whole frame runs after the last pulse, and the run ends with the comparison of the whole memory.

The run fails on the present RTL and passes with the mend, at each release's period:

.. list-table::
   :header-rows: 1

   * - sources
     - core reset run
   * - release 1.2, without the mend
     - fails at pulse 3: ``hdr_align.sv:293: Assertion failed in hdr_top_tb.dut.u_lane1.u_align.read_bound``
   * - release 1.2, mended
     - passes: the 16 pulses, then the whole frame after them, with every merged word and vector record as the model gives them
   * - release 2.0 at 0.8 ns, without the mend
     - fails at pulse 1: ``hdr_align.sv:293: Assertion failed in hdr_top_tb.dut.u_lane3.u_align.read_bound``
   * - release 2.0 at 0.8 ns, mended
     - passes, as on release 1.2

The runs without the mend used copies of each release's sources with the bench patch alone applied.
The runs with it are the benches of ``signoff run --only lock,design,bench,coverage,mutants`` on ``signoff/hdr_top_eco_vectors.toml`` and ``signoff/hdr_top_1250.toml``, which passed all 16 bench items each.

The first version of the run followed the release at once, as the other reset runs do, and required ``CORE_RESET`` in the first read.
The core's status crosses into ``hclk`` through two-flop synchronizers, so after a pulse of one or two cycles the first read can still show the frame running, which the interface allows.
Three mutants of release 1.2's default draw that only move timing (30, 101 and 106, which change the vector request gap) moved a pulse against ``hclk`` so, and were counted as caught on that false report:

.. code-block:: text

   15700.4 ns ERROR: pulse 1 over one edge: STATUS 0x00000002 3.6 cycles after a core reset release
   15700.4 ns ERROR: pulse 1 over one edge: STATUS.CORE_RESET fell 3.6 cycles after the release

The run now waits for ``CORE_RESET`` in the four reads first, and fails when none shows it, as it did on a copy of release 1.2's RTL whose ``STATUS.CORE_RESET`` was tied to 0:

.. code-block:: text

   15645.4 ns ERROR: pulse 1 over one edge: STATUS.CORE_RESET not set in the 13.3 cycles after the release
   17490.4 ns ERROR: pulse 2 over two edges: STATUS.CORE_RESET not set in the 11.9 cycles after the release

Limits
------

The pulse phases are fixed by the pulse's number, not drawn at random, so each run repeats them.
Releases 1.0 and 1.1 keep the old check and would fail this run, which their frozen benches do not hold.
