Odd vectors in the predictor
============================

The specification (section Predictor and reference region) takes ``py`` as ``clamp(vy', -6, 8)``, where ``vy'`` is ``vy`` with bit 0 cleared.
The model does so, but ``hdr_vectors`` clamped the entry's ``vy`` as it was read.
The engine writes only even vectors, so the two agreed on every frame that followed one of the engine's own.
A vector buffer written by software with an odd ``vy`` from -5 to 7 gave the RTL an odd predictor, and with it an odd search origin and a different region.
No test case held an odd ``vy``, so every bench passed.

Test
----

Four of the software-written vectors of ``top_edges`` are now odd.
Each one rounds to the predictor of the even vector it replaced, so the expected output, the page crossings and the clamps of the case stay as they were.
Only ``top_edges.mem.hex`` changed when the cases were generated again, and the lane cases taken from the same frame did not change.

.. list-table::
   :header-rows: 1

   * - lane
     - old vector
     - new vector
     - predictor
   * - 1
     - (4, -4)
     - (5, -3)
     - (8, -4)
   * - 1
     - (-20, 6)
     - (-20, 7)
     - (-8, 6)
   * - 2
     - (10, -6)
     - (10, -5)
     - (8, -6)
   * - 3
     - (-4, 2)
     - (-3, 3)
     - (0, 2)

The odd ``vx`` values check the rounding of ``px``, which already matched.

On the RTL before the fix, all three runs of ``top_edges`` failed on the lane's region assertion, while the old case still passed:

.. code-block:: text

   FAIL   0.2 s  +case=top_edges
       [3504.0 ns] %Error: hdr_align.sv:296: Assertion failed in hdr_top_tb.dut.u_lane1.u_align.region_bound: 'assert' failed.
   FAIL   0.3 s  +case=top_edges +backpressure=70 +latency=7 +seed=2
   FAIL   0.2 s  +case=top_edges +reset=core +backpressure=20 +seed=3
   9 passed, 3 failed

Built without assertions, the bench finds the wrong output itself:

.. code-block:: text

     mismatch at 0x021100, frame 1 output row 0 column 128 (lane 2, tile 0,0): got 009dd0d382d5c3b30b960e1035644a68 expected 00afdef4b3221c1dacb57067f1f63e1e
   4644.5 ns ERROR: 67 beats differ from top_edges.exp.hex
   BENCH FAIL: 1 errors

Fix
---

``hdr_vectors`` now replaces bit 0 of the entry's ``vy`` with zero ahead of the clamp.
The clamp bounds are even, so no other line changed, and bit 0 of ``pred_py`` is now constant.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before the fix
     - after the fix
   * - top bench runs
     - 9 of 12 passed
     - 12 of 12 passed
   * - sign-off design and bench
     - not run
     - 14 of 14 and 16 of 16 items passed
   * - line and branch coverage
     - not run
     - 99.9% and 99.4%
   * - mutants, all and control
     - 30 of 30 and 18 of 20 caught at the last top sign-off
     - 30 of 30 and 18 of 20 caught
   * - model tests
     - 18 passed
     - 18 passed
   * - four-state reset check
     - not run
     - passed

The two control survivors are the same as before (``next_busy`` in ``hdr_sad`` and ``held_buffer`` in ``hdr_unpack``).
Synthesis, gate simulation, equivalence and the layout were not run again, and they must be before the top is signed off on this RTL.
