Clean sign-off run
==================

The design was rebuilt and signed off in one run of ``make signoff`` on a fresh clone of commit ``3bb99e6`` with an empty build folder, on 15 cores and 48 GB.
It started at 04:15 and ended at 05:18 on 2026-12-21, 63 minutes in all, at the thread counts pinned in ``tools/tools.mk`` and the Makefile: eight for the layout stages and the lane's sign-off, twelve for the top's, four for each flat timing session group and one for the frame-rate simulation beside them.
Every figure of the README and of ``runs/signoff.csv`` comes from this run, and ``runs/signoff.csv`` is its ``--record`` output.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hdr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  ir           0 of 2 items passed, 737 s
           fail drop/VDD: 3.2363 % (at most 1.4), 22.7 mV at u_lane0 (60.93, 137.43) [open: tool: ...]

The top's only open item is its static drop, the 'tool:' row of ``signoff/pending``.
Its stand-in, ``make top-ir-spread``, passed in the same run (``runs/top_ir.rst``):

.. code-block:: text

   top_ir_spread: VDD total drop 0.604% top + 0.202% lane = 0.806% (5.64 mV), limit 2.0%, PASS
   top_ir_spread: VSS total drop 0.461% top + 0.194% lane = 0.655% (4.58 mV), limit 2.0%, PASS

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - ``hdr_lane``
     - ``hdr_top``
   * - setup at SS, functional mode
     - +20.2 ps
     - +39.0 ps
   * - hold at FF
     - +12.8 ps
     - +12.5 ps
   * - clock insertion delay and skew of the level's own registers, SS
     - 210.1 ps, 19.1 ps
     - 341.0 ps, 20.6 ps
   * - static drop
     - 0.20%
     - open by sign-off, 0.60% VDD and 0.46% VSS by the stand-in
   * - power, typical workload
     - 55.0 mW
     - 265.9 mW with the lanes
   * - synthesized cells, placed cells without taps and fill
     - 27,139, 31,914
     - 20,749, 32,224
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - line and branch coverage
     - 100%, 99.3%
     - 99.9%, 99.4%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - bench throughput
     - 953 pixels a kcycle
     - 3,693 pixels a kcycle

The project's own checks in the run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make lane-scan``, ``make top-scan``)
     - 16 lane chains and 84 top chains, 37,552 flops, all shift through
   * - flat timing (``make flat-timing``)
     - PASS: setup +20.2 ps at SS, hold +12.5 ps at FF, in both modes
   * - flat clock tree (``make clock-tree-flat``)
     - PASS: insertion delay 342.3 to 383.1 ps and skew 40.8 ps at SS (limits 590 and 100 ps); SLVT 3.4% of the lane's cells and 6.9% of the top's
   * - floorplan check (``make lane-check``)
     - PASS
   * - hand-off views and Liberty read-back (``make handoff``, ``make liberty-readback``)
     - 26 files; clock-to-output arcs within 0.9 ps of the routed timing, setup and hold constraints 6.6 to 34.0 ps pessimistic, PASS
   * - four-state check (``make xcheck``) and withdrawn macro (``make check-memories``)
     - PASS, PASS (66 netlists)
   * - frame rate (``tests/run_framerate.sh``)
     - FAIL in the run, PASS when run again after the fix below: 8,823,870 cycles start to start, 3.7% inside 8K120

Failures and what was done
--------------------------

One step failed, of one class: a project script that judged its own log wrongly.
The frame-rate run reached its verdict and printed ``FRAMERATE PASS`` and ``BENCH PASS``, but the script read the last line of the log, which is the simulator's closing report:

.. code-block:: text

   FRAMERATE PASS
   BENCH PASS
   - tests/hdr_top_framerate_tb.sv:711: Verilog $finish
   - Verilator: cpu 609.273 s on 1 threads; allocated 7 MB

So ``make signoff`` ended with an error although every check had passed.
The script now leaves the simulator's ``- `` lines out before it reads the bench's last line (commit ``273db83``).
It passes on the run's log and fails on the same log with ``BENCH FAIL``.
Only that step's input changed, so only the frame-rate run was repeated, in the same build folder, and it passed with the same figure (8,823,870 cycles, 671 s).
No other stage was run again.

Repair stage
------------

The post-route repair stage (``flow/common/eco_route.tcl``) ran on both routed databases and changed nothing, because no figure lay below its aims (setup 0 ps, hold 5 ps on the flow's own extraction):

.. code-block:: text

   eco: before slow setup 14.9 ps, hold 29.5 ps      (hdr_lane)
   eco: before fast setup 294.9 ps, hold 12.1 ps
   eco: changed nothing, the routed database stands as it was
   eco: before slow setup 514.3 ps, hold 44.6 ps     (hdr_top)
   eco: before fast setup 868.4 ps, hold 15.3 ps
   eco: changed nothing, the routed database stands as it was

The flow's own extraction reads the lane's setup 5 ps worse than sign-off, and the top's setup is bound at sign-off by its port budgets, which the flow's layout constraints count from the mean clock arrival.
With the hold aim raised to 20 ps on the lane, the same stage added 1,734 hold buffers, resized 266 cells and routed them with no violation, taking FF hold from +12.1 to +20.0 ps, which shows that the repair path works.

Against the earlier layouts
---------------------------

The RTL changed after the last sign-off runs: registers that serve nothing were removed (``runs/size_account.rst``) and the vector reader clears bit 0 of ``vy`` (``runs/vector_parity.rst``), and the top's grid has a VDD strap over the first rows (``runs/top_ir.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - earlier runs
     - this run
   * - lane setup at SS, hold at FF
     - +41.4 ps, +12.1 ps
     - +20.2 ps, +12.8 ps
   * - top setup at SS, hold at FF
     - +21.3 ps, +12.1 ps
     - +39.0 ps, +12.5 ps
   * - flat insertion delay and skew at SS
     - 360 to 444 ps, 84.3 ps
     - 342.3 to 383.1 ps, 40.8 ps
   * - top's drop by the stand-in, VDD and VSS
     - 0.85%, 0.46%
     - 0.60%, 0.46%
   * - placed cells, lane and top
     - 32,043, 33,581
     - 31,914, 32,224

The lane's worst setup path now runs in the unpacker (``pixel_row`` to ``quad_sum``), a path that the removals did not touch, so the loss of 21 ps is the new placement's and not a longer path.
A trial build of the same RTL before this run gave the same figures to the picosecond, which shows the flow repeats at these thread counts.

Time and memory
---------------

``build/times/summary.txt`` holds every stage (``scripts/stage_times.py``).
Peak memory is that of the largest process of a step.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - lane flow, synthesis to final views, with the repair stage
     - 1.9 min
     - 1.0 GB
   * - lane sign-off
     - 11.7 min
     - 5.2 GB
   * - lane floorplan check and scan shift
     - 0.8 min
     - 0.8 GB
   * - top flow, synthesis to GDS
     - 2.1 min
     - 1.5 GB
   * - top sign-off
     - 25.4 min
     - 9.2 GB
   * - top scan shift, flow clock figures, drop stand-in at four piece lengths
     - 12.8 min
     - 2.1 GB
   * - flat timing and clock tree, seven sessions, four at a time
     - 7.6 min
     - 2.6 GB
   * - hand-off views, read-back, size account
     - 0.9 min
     - 0.6 GB
   * - four-state and withdrawn-macro checks
     - 0.3 min
     - 0.1 GB
   * - frame rate, beside the others on one thread
     - 12.2 min
     - 0.4 GB

A release run thus takes about an hour on this machine, and its largest process took 9.2 GB.

Not run
-------

The run leaves out what CI runs on every landing alone (the lane's placed netlist proved by the equivalence checker outside sign-off, and the early sign-off of the placed levels), since sign-off's own equivalence check covers the routed netlists.
Sign-off's DRC ran on 220 of the top's 1,100 windows and 39 of the lane's 192, as it draws them.
