Top bench restart after a start
===============================

The top testbench restarts a frame in several tasks and writes settings soon after.
The interface ignores a write to a settings register while ``STATUS.PENDING`` is set (Interface, Registers), and lets settings be written again once the core has taken the start (Interface, Frame start and done).
A restart that writes a setting before the start is taken therefore runs on the old settings.

Fault
-----

In ``causes_meet`` (run ``+case=top_first +latency=1 +backpressure=50 +seed=6 +causes=meet``), the refused-start part writes ``GEOMETRY`` with T = 0 and then ``CTRL.START``, which must be refused.
When a trial misses its read error, the task finishes the frame, starts a new one, and goes straight on to the next trial's ``GEOMETRY`` write while that start is still pending.
The write is ignored, the next start is taken and held behind the running frame, and the bench reports a missing ``REFUSED`` bit and ``STATUS`` at 0x3.
At 0.909 ns no trial of this part misses, so releases 1.0 to 1.2 passed.
At 0.8 ns on release 2.0's RTL the R slice's cycle moves each read error against ``hclk``, the clears before it take 11 trials instead of 8, and the refused starts fall into a new frame.
Release 1.2's RTL falls the same way at 0.78 ns.

Release 2.0's RTL at 0.8 ns, before the mend:

.. code-block:: text

   7766.6 ns frame 3: START for refused starts that meet a read error
   8210.4 ns ERROR axi memory: refused start near a read error: ERROR_CAUSE 0x0000008a, bits 0x01 missing
   8217.9 ns ERROR: STATUS.PENDING after a refused start: register 0x004 reads 0x00000003, expected 0x00000000 under mask 0x00000001
   BENCH FAIL: 17 errors

Release 1.2's RTL at 0.78 ns, before the mend:

.. code-block:: text

   7601.6 ns frame 3: START for refused starts that meet a read error
   7907.9 ns ERROR axi memory: refused start near a read error: ERROR_CAUSE 0x0000004a, bits 0x01 missing
   7915.4 ns ERROR: STATUS.PENDING after a refused start: register 0x004 reads 0x00000003, expected 0x00000000 under mask 0x00000001
   BENCH FAIL: 8 errors

Mend
----

The task ``wait_start_taken`` reads ``STATUS`` until ``PENDING`` reads 0, at most 400 times, and reports an error when it runs out.
Every setting that the bench writes after a ``START`` now follows it:

.. list-table::
   :header-rows: 1

   * - task
     - writes that wait
   * - ``program_settings``
     - the case's settings, so every restart of ``causes_rearm``, ``causes_ahb`` and ``run_start_reset``
   * - ``try_refused_start``, ``try_accepted_start``, ``check_start_limits``
     - ``GEOMETRY`` of each start at the limits, and its restore
   * - ``run_start_reset``
     - ``GEOMETRY`` of each refused start, and its restore
   * - ``causes_core``
     - ``GEOMETRY`` around the start written in a core reset
   * - ``causes_meet``
     - ``GEOMETRY`` before each refused start, and its restore

``run_frame`` already follows ``PENDING`` into ``BUSY`` before anything else is written, so ``run_list`` and the cause tasks that run inside a frame need no wait.
The writes that ``run_held_start`` and ``run_ahb_reset`` make while a start is pending stay as they are, because they check that such writes are ignored.
``causes_meet`` now also counts the refused starts that show the expected causes and reports an error unless all six do.
No check was removed or loosened, and no run or argument changed.
The base bench ``tb/hdr_top_tb.sv`` holds the task and the waits of release 1.0's tasks, and ``eco/error_cause_bench.patch`` those of the cause tasks.

After the mend
--------------

The same run passes on both.
Release 2.0's RTL at 0.8 ns:

.. code-block:: text

   7766.6 ns frame 3: START for refused starts that meet a read error
   8217.9 ns cause: start refused 2 hclk cycles after DECERR on a tile read of lane 3, ERROR first set with the refused start, ERROR_CAUSE 0x8b
   8840.4 ns cause: start refused 5 hclk cycles after DECERR on a tile read of lane 2, read error first, ERROR_CAUSE 0x4b
   8880.4 ns cause: 6 of 6 starts near a read error refused with the expected causes
   BENCH PASS

Release 1.2's RTL at 0.78 ns:

.. code-block:: text

   7601.6 ns frame 3: START for refused starts that meet a read error
   7915.4 ns cause: start refused 5 hclk cycles after DECERR on a tile read of lane 2, read error first, ERROR_CAUSE 0x4b
   7955.4 ns cause: 6 of 6 starts near a read error refused with the expected causes
   BENCH PASS

All twelve runs pass on releases 1.0, 1.1 and 1.2 at 0.909 ns and on release 2.0 at 0.8 ns, built from the sources of ``make eco-src``, ``make vec-src`` and ``make GRADE=1250 grade-src``.

The wait was seen to fail once, on a scratch copy of release 2.0's RTL whose ``STATUS.PENDING`` reads 1 from the first start on (run ``+case=top_first +reset=start`` at 0.8 ns):

.. code-block:: text

   3885.4 ns ERROR: settings of the case: STATUS.PENDING still set after 400 reads

The sign-off verdicts on the mended bench are in ``runs/clean_run.rst``.
