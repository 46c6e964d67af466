Clean sign-off runs
===================

Read-bound mend and the top's floorplan check
---------------------------------------------

Both parts were built and signed off again by one ``make signoff`` on a fresh clone of commit ``0ec4700`` with an empty build folder, on 15 cores and 48 GB, at the same thread counts.
That commit holds the mended warped-read assertion and the core reset pulses of the top bench (``runs/read_bound_reset.rst``), the top's floorplan check (``runs/top_floorplan_check.rst``) and the corrected documents.
The run ended with no failure (exit 0) in 233 minutes, from 07:27 to 11:20 on 2026-12-23, on a machine on which every step took longer than in the earlier runs.
A dry run of the continuous integration on another clone of the same commit shared the cores for its first 38 minutes and passed 21 of 21 steps, and from 10:42 the sign-offs of releases 1.1 and 1.0 below and a lane mutant draw shared them too.

.. code-block:: text

   SIGNOFF PASS hdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hdr_top_eco_vectors (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hdr_lane_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hdr_top_1250 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Both lanes were signed off on the lane RTL of release 1.2's and release 2.0's source copies, with the mended assertion, and their equivalence checks proved the netlists built from ``rtl/`` and from the grade's copy equal to it.
Both tops are open on the drop's 'tool:' row alone, which was run again with the installed command (1.6d) and reads as before: 3.24% and 2.13% on release 1.2, 2.52% and 3.13% on release 2.0.
Every timing, size and coverage figure of both parts came out as in the run of ``9303bec`` below, and ``runs/signoff.csv``, rewritten by ``--record``, did not change.

.. list-table:: Benches and mutants in the run
   :header-rows: 1

   * - sign-off
     - bench
     - gate-level
     - mutants, all and control
   * - ``hdr_lane``
     - 15 of 15
     - 24 of 24
     - 28 of 30, 19 of 20 (survivors 4, 34, 105)
   * - ``hdr_top_eco_vectors``
     - 16 of 16
     - 24 of 24
     - 26 of 30, 15 of 20 (survivors 8, 11, 16, 30, 94, 97, 101, 102, 106)
   * - ``hdr_lane_1250``
     - 15 of 15
     - 24 of 24
     - 28 of 30, 18 of 20 (survivors 4, 34, 101, 105)
   * - ``hdr_top_1250``
     - 16 of 16
     - 24 of 24
     - 30 of 30, 19 of 20 (survivor 100)

The lanes' draws are taken from the mended copies, so they differ from the draws on ``rtl/`` of the earlier runs (29 of 30 and 19 of 20); their new survivors 34 and 101 change the reset write of the raw quad line, which is rewritten before it is read (``runs/read_bound_reset.rst``).
The survivors of release 1.2's top are the nine of its default draw that reach no output or move only timing (``runs/mutant_review.rst``, Release 1.2's sign-off draw), and 100 of release 2.0's top moves only timing.

.. list-table:: The new check in the run
   :header-rows: 1

   * - check
     - release 1.2, 0.909 ns
     - release 2.0, 0.8 ns
   * - floorplan and scan targets of the placed top (``make top-check``)
     - PASS, channels 10.31 um, spine 55.24 um (at least 54), 20 chains of at most 390 flops
     - PASS, channels 10.04 um, spine 53.08 um (at least 53), 20 chains of at most 405 flops

The other project checks of both parts passed as before: the lane's floorplan targets, scan shift, flat timing and clock tree, the drop stand-ins, the four-state checks, the cause race and its re-arm counts, the withdrawn-macro check over 92 and 66 netlists, the gap-1 probe, the hand-off views with their Liberty read-back, and the frame rate (8,823,870 and 8,824,203 cycles start to start).

An earlier clean run, of ``727db12``, gave the same verdicts, but its top bench's first version of the pulse run read ``STATUS`` too soon after a short pulse, so release 1.2's top counted three timing-only mutants as caught on a false report (``runs/read_bound_reset.rst``); ``0ec4700`` mends the bench.

Releases 1.1 and 1.0 were signed off on the build of this run with the commands of ``make eco-signoff`` and ``make top-signoff`` (``LANE_VIEWS=final``, ``--record``), side by side at 5 threads each, from 10:42 to 12:14:

.. code-block:: text

   SIGNOFF OPEN hdr_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN hdr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Both end as before, open on their 'tool:' rows alone: release 1.1's top catches 30 of 30 and 17 of 20 mutants of its seed-2 draw and release 1.0's 30 of 30 and 18 of 20 of its default draw, with 16 of 16 bench runs and 24 of 24 gate-level runs each.
Their sources and benches did not change, and their recorded figures did not move.

Release 2.0 closed
------------------

Both parts were built and signed off again by one ``make signoff`` on a fresh clone of commit ``9303bec`` with an empty build folder, on 15 cores and 48 GB, at the same thread counts.
That commit holds the top bench's restart mend, the port check's read spacing, and the cause race with jittered synchronizers and its sweep of the re-arm count.
The run ended with no failure in 113 minutes, from 16:52 to 18:46 on 2026-12-22: a dry run of the continuous integration on another clone of the same commit shared the cores for its first 22 minutes, and passed 21 of 21 steps.

.. code-block:: text

   SIGNOFF PASS hdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hdr_top_eco_vectors (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hdr_lane_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hdr_top_1250 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

``hdr_top_1250`` is open on the drop's 'tool:' row alone.
Its bench passes 16 of 16 runs and its gate-level check 24 of 24, and coverage and mutants are judged now: 99.9% of lines, 99.4% of branches, 30 of 30 mutants and 19 of 20 in control logic, where survivor 100 changes only timing.
The drop was run again with the installed command and reads as before, 2.52% on VDD and 3.13% on VSS, and ``make GRADE=1250 top-ir-spread`` reads 1.06% and 0.95% in all, against 2%.
Every other figure of both parts came out as in the run of ``0bdd9c5`` below, and ``runs/signoff.csv``, rewritten by ``--record``, did not change.

.. list-table:: The new checks in the run
   :header-rows: 1

   * - check
     - release 1.2, 0.909 ns
     - release 2.0, 0.8 ns
   * - cause race (``make cause-race``)
     - PASS, 83,349 trials, worst margin 7,401 ps
     - PASS, 78,939 trials, worst margin 7,402 ps
   * - re-arm counts (``make cause-race-counts``)
     - PASS, counts 0 to 6 fail, 7 to 15 pass, need 7.73 ns
     - PASS, counts 0 to 7 fail, 8 to 18 pass, need 7.4 ns

The other project checks of both parts passed as before: scan shift, flat timing and clock tree, the drop stand-ins, the four-state checks, the withdrawn-macro check over 92 and 66 netlists, the gap-1 probe, the hand-off views with their Liberty read-back, and the frame rate (8,823,870 and 8,824,203 cycles start to start).

Releases 1.1 and 1.0 were then signed off on the same build on the new benches, with the commands of ``make eco-signoff`` and ``make top-signoff`` (``LANE_VIEWS=final``, ``--record``), side by side at 7 threads each, from 18:46 to 19:18:

.. code-block:: text

   SIGNOFF OPEN hdr_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN hdr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Both end as before, open on their 'tool:' rows alone: release 1.1's top catches 30 of 30 and 17 of 20 mutants of its seed-2 draw and release 1.0's 30 of 30 and 18 of 20 of its default draw, with 16 of 16 bench runs and 24 of 24 gate-level runs each.
Their recorded figures did not move, so ``runs/signoff.csv`` did not change.

Release 2.0 and release 1.2
---------------------------

Both parts were built and signed off by one ``make signoff`` on a fresh clone of commit ``0bdd9c5`` with an empty build folder, on 15 cores and 48 GB, at the same thread counts.
It builds and signs off release 1.2 as before, then release 2.0 with ``make GRADE=1250 signoff-grade``: both levels of the grade from the grade's sources to GDS, their sign-off with the figures recorded, and the project's own checks on them.
The run ended with no failure in 93 minutes, from 04:42 to 06:15 on 2026-12-22: 48 minutes for release 1.2 and 45 for release 2.0.
A dry run of the continuous integration on another clone of the same commit shared the cores for the first 13 minutes.

.. code-block:: text

   SIGNOFF PASS hdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hdr_top_eco_vectors (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hdr_lane_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hdr_top_1250 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, ir; not applicable: frozen, antenna, rebuilt, faults, record

Release 1.2's verdicts and figures came out as in the run of ``e4c153a`` below, and ``runs/signoff.csv``, rewritten by ``--record``, did not change: the rows of ``hdr_lane_1250`` and ``hdr_top_1250`` came from the development build and were reproduced.
``hdr_top_1250`` is open on the five rows of ``signoff/pending`` that ``runs/grade_1250.rst`` explains: the locked bench's run that fails at 0.8 ns, its two netlist runs, coverage and mutants, which need every run to pass, and the drop's 'tool:' row.

.. list-table:: Release 2.0's figures in the run
   :header-rows: 1

   * - figure
     - ``hdr_lane_1250``
     - ``hdr_top_1250``
   * - setup at SS, hold at FF
     - +18.5 ps, +11.4 ps
     - +21.2 ps, +11.5 ps
   * - flat, through the hierarchy, both modes
     - setup +18.5 ps at SS, hold +11.4 ps at FF
     - 
   * - flat clock tree at SS, TT, FF
     - 341.5 to 402.6 ps (skew 61.1 ps), 254.0 to 305.5 ps, 203.2 to 251.6 ps
     - 
   * - static drop
     - 0.23%
     - 2.52% VDD and 3.13% VSS by sign-off (open, 'tool:'); 0.83% and 0.73% along the straps, 1.06% and 0.95% in all
   * - SLVT share of the routed netlist
     - 5.5%
     - 11.3%
   * - synthesized and placed cells
     - 28,071 and 32,746
     - 21,544 and 33,640
   * - scan shift
     - 16 chains, 7,505 flops
     - 84 chains, 38,098 flops
   * - throughput in the sign-off workload
     - 953 pixels a kcycle
     - 3,698 pixels a kcycle
   * - frame rate at 1.25 GHz, reads after 114 cycles
     - 
     - 8,824,203 cycles, 15.3% inside 10,416,667
   * - hand-off read-back of the views
     - 
     - setup and hold pessimistic by 5.1 to 35.3 ps at the top's ports and 7.8 to 25.0 ps at the lane's, clock to output within 1.3 ps

The grade's project checks all passed: scan shift of both levels, the lane's floorplan targets, flat timing at SS and FF in both modes, the flat clock tree, the SLVT share, the top's drop stand-in, the four-state reset check, the cause race at 0.8 ns, the withdrawn-macro check over 66 netlists, the gap-1 probe, the hand-off views of both levels and their Liberty read-back.
Step times are in ``build/times_1250/summary.txt``: the top's sign-off took 16 minutes, the lane's 8, and the frame-rate run 10 on one thread beside them.

Release 1.2
-----------

Release 1.2 was built and signed off by ``make signoff`` on a fresh clone of commit ``e4c153a`` with an empty build folder, on 15 cores and 48 GB, at the same thread counts.
It builds the lane, release 1.0's routed top, release 1.1's ECO on it and release 1.2's ECO on that, then signs off the lane and release 1.2's top and runs the project's checks on release 1.2's top and RTL.
The run ended with no failure in 49 minutes, from 00:52 to 01:41 on 2026-12-22; for its first eleven minutes an earlier clean run of ``0131f79``, stopped then, shared the cores.
Releases 1.1 and 1.0 were then signed off on the same build with ``make eco-signoff`` and ``make top-signoff`` (``LANE_VIEWS=final SIGNOFF_RECORD=--record``).
``runs/signoff.csv`` is the ``--record`` output of these runs.

.. code-block:: text

   SIGNOFF PASS hdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hdr_top_eco_vectors (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   OPEN  ir           0 of 2 items passed, 456 s
           fail drop/VDD: 3.2361 % (at most 1.4), 22.7 mV at u_lane0 (60.93, 137.43) [open: tool: ...]
           fail drop/VSS: 2.1301 % (at most 1.4), 14.9 mV at u_lane0 (60.57, 137.427) [open: tool: ...]
   SIGNOFF OPEN hdr_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN hdr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Releases 1.1 and 1.0 end as before, open on their 'tool:' rows alone, on the new benches: release 1.1's top catches 30 of 30 and 17 of 20 mutants of its seed-2 draw, and release 1.0's 30 of 30 and 18 of 20 of its default draw, with line and branch coverage of 99.9% and 99.4%.
Their recorded figures did not move, so ``runs/signoff.csv`` gained only the rows of ``hdr_top_eco_vectors``.
A first try of these two sign-offs, beside a dry run of the continuous integration, stopped when the disk filled up with the folders of earlier runs, and was run again from the start once those were removed.

The 'tool:' rows of the top's drop were tried again with the installed sign-off command.
A development run had passed ``ir`` at 1.07% on VDD and 0.84% on VSS, but that run's lane GDS had no lane sign-off of its own, so the check drew no lane current (the top's power read 46.3 mW against 266.3 mW); in this run, with the lanes' power, it reads as before, and the rows stay.

.. list-table:: Main figures of release 1.2, against release 1.1's clean run
   :header-rows: 1

   * - figure
     - release 1.1 (``93428c2``)
     - release 1.2 (``e4c153a``)
   * - setup at SS and hold at FF, sign-off of the top
     - +36.8 ps, +13.4 ps
     - +36.8 ps, +13.4 ps
   * - synthesized and placed cells of the top
     - 20,819, 32,490
     - 20,851, 32,493
   * - ECO: cells added, start cells moved, removed or resized, nets routed again
     - 211, 0, 0, 0, 356
     - 3, 0, 0, 0, 9
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - line and branch coverage of the top
     - 99.9%, 99.4%
     - 99.9%, 99.4%
   * - mutants caught, all and control
     - 30 of 30, 17 of 20, drawn with seed 2
     - 26 of 30, 15 of 20, the default draw from ``hdr_vectors`` and the top's glue
   * - bench throughput, top
     - 3,693 pixels a kcycle
     - 3,693 pixels a kcycle
   * - top power in the workload
     - 266.3 mW
     - 266.3 mW

.. list-table:: The project's own checks in the run
   :header-rows: 1

   * - check
     - result
   * - differing next-state bits (``make vec-diff``, ``make vec-diff-after``)
     - PASS: 17,852 points compared, bit 0 of ``u_vectors.request_gap`` and the 20 scan outputs of the top's own chains before the ECO, the scan outputs alone after it
   * - scan shift (``make lane-scan``, ``make top-scan``)
     - PASS: 16 lane chains and 84 top chains, 37,583 flops, all shift through
   * - flat timing (``make flat-timing``)
     - PASS: setup +20.2 ps at SS, hold +12.8 ps at FF, in both modes
   * - flat clock tree (``make clock-tree-flat``)
     - PASS: insertion delay 346.2 to 391.6 ps and skew 45.4 ps at SS (limits 590 and 100 ps)
   * - top's drop stand-in (``make top-ir-spread``)
     - PASS: 0.667% + 0.202% = 0.869% on VDD and 0.681% + 0.194% = 0.875% on VSS, against 2%
   * - hand-off views and Liberty read-back (``make handoff``, ``make liberty-readback``)
     - PASS: release 1.2's top and the lane; clock-to-output arcs within 0.4 ps of the routed timing on the unsafe side, setup and hold constraints 4.9 to 36.3 ps pessimistic
   * - four-state checks (``make xcheck``): the top after each reset, and ``hdr_vectors`` with a start at gap 1 and a core reset in a start cycle
     - PASS, PASS
   * - reset race of the causes (``make cause-race``), withdrawn macro (``make check-memories``)
     - PASS (worst margin 7,507 ps), PASS (92 netlists)
   * - frame rate (``tests/run_framerate.sh``, release 1.2's RTL)
     - PASS: 8,823,870 cycles start to start, 3.7% inside 8K120, as on release 1.1

.. list-table:: Wall time of the steps
   :header-rows: 1

   * - step
     - minutes
   * - lane to GDS, lane sign-off, lane checks
     - 1.8, 10.6, 0.6
   * - release 1.0's top to GDS, release 1.1's ECO to GDS, release 1.2's ECO to GDS with both comparisons
     - 1.4, 0.5, 0.6
   * - release 1.2's top sign-off
     - 16.2
   * - top checks, flat checks, hand-off and read-back, source checks
     - 9.2, 7.2, 0.7, 0.6
   * - frame rate, beside the others
     - 10.6

Benches of the mutant review
----------------------------

After the benches were strengthened (``runs/mutant_review.rst``), release 1.1 was rebuilt and signed off again by ``make signoff`` on a fresh clone of commit ``93428c2`` with an empty build folder, on 15 cores and 48 GB, at the same thread counts.
The run ended with no failure in 84 minutes, from 18:59 to 20:23 on 2026-12-21, while review draws of the mutants shared the cores.
Release 1.0's top was then signed off on the same build with ``make top-signoff LANE_VIEWS=final SIGNOFF_RECORD=--record``.
The RTL and the layouts did not change, and every verdict and every figure of the README came out as in the run of ``dc20d37`` below, and release 1.0's top as in its last sign-off, open only on its 'tool:' row ``hdr_top:ir``.
``runs/signoff.csv`` is the ``--record`` output of these runs; of the recorded figures only the power moved, by less than 0.01 mW, because the benches' activity differs.

.. code-block:: text

   SIGNOFF PASS hdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hdr_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   OPEN  ir           0 of 2 items passed, 985 s
           fail drop/VDD: 3.2361 % (at most 1.4), 22.7 mV at u_lane0 (60.93, 137.43) [open: tool: ...]
           fail drop/VSS: 2.1301 % (at most 1.4), 14.9 mV at u_lane0 (60.57, 137.427) [open: tool: ...]
   SIGNOFF OPEN hdr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Benches in sign-off, before and after the review
   :header-rows: 1

   * - figure
     - ``dc20d37``
     - ``93428c2``
   * - lane coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.3%
   * - lane mutants, default draw
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ECO'd top coverage, lines and branches
     - 99.9%, 99.4%
     - 99.9%, 99.4%
   * - ECO'd top mutants, seed 2
     - 29 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - release 1.0's top coverage, lines and branches
     - 99.9%, 99.4%
     - 99.9%, 99.4%
   * - release 1.0's top mutants, default draw
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - setup at SS and hold at FF, lane and ECO'd top
     - +20.2 and +12.8 ps, +36.8 and +13.4 ps
     - +20.2 and +12.8 ps, +36.8 and +13.4 ps
   * - full 8K frame rate, start to start
     - 8,823,870 cycles
     - 8,823,870 cycles

The project's own checks passed in the run as before: scan shift through every chain at both levels, flat timing and the flat clock tree at every corner, the top's drop with the lanes' current along their straps (0.87% and 0.88% in all), the four-state reset check, the reset race of the error causes, the withdrawn-macro check over 92 netlists, the hand-off views and their Liberty read-back.

Release 1.1
-----------

Release 1.1 was rebuilt and signed off by ``make signoff`` on a fresh clone of commit ``dc20d37`` with an empty build folder, on another machine of 15 cores and 48 GB, at the same thread counts.
It builds the lane, release 1.0's routed top as the ECO's start, and the ECO on it, then signs off the lane and the ECO'd top and runs the project's checks on the ECO'd top and the patched RTL.
The run ended with no failure in 79 minutes, from 12:58 to 14:18 on 2026-12-21.
Development runs of single sign-off checks shared the cores for its first 35 minutes, so the time is a little long.
Every figure of the README and ``doc/release_1.1.rst`` comes from this run, and ``runs/signoff.csv`` is its ``--record`` output, with the rows of ``hdr_top_eco`` added and those of ``hdr_lane`` unchanged.

.. code-block:: text

   SIGNOFF PASS hdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hdr_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   OPEN  ir           0 of 2 items passed, 887 s
           fail drop/VDD: 3.2363 % (at most 1.4), 22.7 mV at u_lane0 (60.93, 137.43) [open: tool: ...]
           fail drop/VSS: 2.1301 % (at most 1.4), 14.9 mV at u_lane0 (60.57, 137.427) [open: tool: ...]

The ECO'd top's only open item is its static drop, the 'tool:' row ``hdr_top_eco:ir`` of ``signoff/pending``, with the same figures as on release 1.0.
Its stand-in passed in the same run:

.. code-block:: text

   top_ir_spread: VDD total drop 0.667% top + 0.202% lane = 0.869% (6.08 mV), limit 2.0%, PASS
   top_ir_spread: VSS total drop 0.681% top + 0.194% lane = 0.875% (6.13 mV), limit 2.0%, PASS

.. list-table:: Main figures of release 1.1
   :header-rows: 1

   * - figure
     - ``hdr_lane``
     - ECO'd ``hdr_top``
   * - setup at SS, functional mode
     - +20.2 ps
     - +36.8 ps
   * - hold at FF
     - +12.8 ps
     - +13.4 ps
   * - clock insertion delay and skew of the level's own registers, SS
     - 210.1 ps, 19.1 ps
     - 349.3 ps, 35.4 ps
   * - power, typical workload
     - 55.0 mW
     - 266.3 mW with the lanes
   * - synthesized cells, placed cells without taps and fill
     - 27,139, 31,914
     - 20,819, 32,490
   * - ECO: cells added, start cells moved, removed or resized, nets routed again
     -
     - 211, 0, 0, 0, 356
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - line and branch coverage
     - 100%, 99.3%
     - 99.9%, 99.4%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 17 of 20, drawn with seed 2
   * - bench throughput
     - 953 pixels a kcycle
     - 3,693 pixels a kcycle

.. list-table:: The project's own checks in the run
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make lane-scan``, ``make top-scan``)
     - PASS: 16 lane chains and 84 top chains, 37,583 flops, all shift through
   * - flat timing (``make flat-timing``)
     - PASS: setup +20.2 ps at SS, hold +12.8 ps at FF, in both modes
   * - flat clock tree (``make clock-tree-flat``)
     - PASS: insertion delay 346.2 to 391.6 ps and skew 45.4 ps at SS (limits 590 and 100 ps); SLVT 3.4% of the lane's cells and 6.5% of the top's
   * - floorplan check (``make lane-check``)
     - PASS
   * - top's drop stand-in (``make top-ir-spread``)
     - PASS, as above
   * - hand-off views and Liberty read-back (``make handoff``, ``make liberty-readback``)
     - PASS: the ECO'd top and the lane; clock-to-output arcs within 0.4 ps of the routed timing on the unsafe side, setup and hold constraints 4.9 to 36.3 ps pessimistic
   * - size account (``make size-account``)
     - written, of release 1.0's top, as the specification's section Size account gives it
   * - four-state check (``make xcheck``), reset race of the causes (``make cause-race``), withdrawn macro (``make check-memories``)
     - PASS, PASS (worst margin 7,507 ps), PASS (92 netlists)
   * - frame rate (``tests/run_framerate.sh``, patched RTL)
     - PASS: 8,823,870 cycles start to start, 3.7% inside 8K120

.. list-table:: Wall time of the steps
   :header-rows: 1

   * - step
     - minutes
   * - lane to GDS, lane sign-off, lane checks
     - 2.3, 14.6, 0.8
   * - release 1.0's top to GDS, the ECO to GDS
     - 2.7, 1.0
   * - the ECO'd top's sign-off
     - 29.7
   * - top checks (scan, flat extraction, drop stand-in), flat timing and clock tree
     - 15.6, 10.4
   * - hand-off and read-back, source checks
     - 1.4, 0.9
   * - frame rate, beside the rest
     - 15.3

Release 1.0
-----------

The design was rebuilt and signed off by ``make signoff`` on a fresh clone with an empty build folder, twice, on 15 cores and 48 GB, at the thread counts pinned in ``tools/tools.mk`` and the Makefile: eight for the layout stages and the lane's sign-off, twelve for the top's, four flat timing sessions at a time, and one thread for the frame-rate simulation beside them.
The first run, on commit ``3bb99e6``, failed one project script, which was fixed.
The second, on commit ``c91333e``, ran to its end with no failure in 66 minutes, from 05:23 to 06:29 on 2026-12-21.
Release 1.0's figures in ``doc/release_1.0.rst`` come from the second run, whose ``--record`` output gave the rows of ``hdr_lane`` and ``hdr_top`` in ``runs/signoff.csv``.
A third clean run, of commit ``7e98d87`` on another machine with 15 cores, reproduced every verdict and figure of the second and took 104 minutes, 43 of them in the top's sign-off, so the run time depends on the machine.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS hdr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hdr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  ir           0 of 2 items passed, 616 s
           fail drop/VDD: 3.2363 % (at most 1.4), 22.7 mV at u_lane0 (60.93, 137.43) [open: tool: ...]
           fail drop/VSS: 2.1301 % (at most 1.4), 14.9 mV at u_lane0 (60.57, 137.427) [open: tool: ...]

The top's only open item is its static drop, the 'tool:' row of ``signoff/pending``.
Its stand-in, ``make top-ir-spread``, passed in the same run (``runs/top_ir.rst``, Release run):

.. code-block:: text

   top_ir_spread: VDD total drop 0.667% top + 0.202% lane = 0.869% (6.08 mV), limit 2.0%, PASS
   top_ir_spread: VSS total drop 0.681% top + 0.194% lane = 0.875% (6.13 mV), limit 2.0%, PASS

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - ``hdr_lane``
     - ``hdr_top``
   * - setup at SS, functional mode
     - +20.2 ps
     - +37.5 ps
   * - hold at FF
     - +12.8 ps
     - +13.4 ps
   * - clock insertion delay and skew of the level's own registers, SS
     - 210.1 ps, 19.1 ps
     - 349.1 ps, 35.4 ps
   * - static drop
     - 0.20%
     - open by sign-off, 0.67% VDD and 0.68% VSS by the stand-in
   * - power, typical workload
     - 55.0 mW
     - 266.2 mW with the lanes
   * - synthesized cells, placed cells without taps and fill
     - 27,139, 31,914
     - 20,780, 32,279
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
     - PASS: 16 lane chains and 84 top chains, 37,551 flops, all shift through (the top's count, which takes in the lanes' 4 times 7,505; an earlier copy of this record gave 37,552, from before the predictor's ``py`` bit 0 went in c91333e)
   * - flat timing (``make flat-timing``)
     - PASS: setup +20.2 ps at SS, hold +12.8 ps at FF, in both modes
   * - flat clock tree (``make clock-tree-flat``)
     - PASS: insertion delay 346.2 to 391.3 ps and skew 45.1 ps at SS (limits 590 and 100 ps); SLVT 3.4% of the lane's cells and 6.5% of the top's
   * - floorplan check (``make lane-check``)
     - PASS
   * - top's drop stand-in (``make top-ir-spread``)
     - PASS, as above
   * - hand-off views and Liberty read-back (``make handoff``, ``make liberty-readback``)
     - PASS: 26 files; clock-to-output arcs within 0.4 ps of the routed timing on the unsafe side, setup and hold constraints 5.0 to 36.1 ps pessimistic (``runs/liberty_readback.rst``)
   * - size account (``make size-account``)
     - written, specification section Size account
   * - four-state check (``make xcheck``) and withdrawn macro (``make check-memories``)
     - PASS, PASS (66 netlists)
   * - frame rate (``tests/run_framerate.sh``)
     - PASS: 8,823,870 cycles start to start, 3.7% inside 8K120

Failures and what was done
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run, on ``3bb99e6``, gave the same verdicts at both levels, but ``make signoff`` ended with an error in one step, of one class: a project script that judged its own log wrongly.
The frame-rate run printed ``FRAMERATE PASS`` and ``BENCH PASS``, but the script read the last line of the log, which is the simulator's closing report:

.. code-block:: text

   FRAMERATE PASS
   BENCH PASS
   - tests/hdr_top_framerate_tb.sv:711: Verilog $finish
   - Verilator: cpu 609.273 s on 1 threads; allocated 7 MB

The script now leaves the simulator's ``- `` lines out before it reads the bench's last line (commit ``273db83``).
It passes on that log and fails on the same log with ``BENCH FAIL``.
Only that step's input changed, so the frame-rate run alone was repeated in that run's build folder, and it passed with the same figure.

Before the second run one register that served nothing was removed, bit 0 of the predictor's ``py``, which the fix of ``vy`` (``runs/vector_parity.rst``) had made constant (commit ``c91333e``).
That changed the top, so the whole design was run again from a fresh clone.

Repair stage
~~~~~~~~~~~~

The post-route repair stage (``flow/common/eco_route.tcl``) ran on both routed databases and changed nothing, because no figure lay below its aims (setup 0 ps, hold 5 ps on the flow's own extraction):

.. code-block:: text

   eco: before slow setup 14.9 ps, hold 29.5 ps      (hdr_lane)
   eco: before fast setup 294.9 ps, hold 12.1 ps
   eco: changed nothing, the routed database stands as it was
   eco: before slow setup 466.9 ps, hold 37.2 ps     (hdr_top)
   eco: before fast setup 843.4 ps, hold 15.9 ps
   eco: changed nothing, the routed database stands as it was

The flow's own extraction reads the lane's setup 5 ps worse than sign-off, and the top's setup is bound at sign-off by its port budgets, which the flow's layout constraints count from the mean clock arrival.
With the hold aim raised to 20 ps on the lane, the same stage added 1,734 hold buffers, resized 266 cells and routed them with no violation, taking FF hold from +12.1 to +20.0 ps, which shows that the repair path works.

Against the earlier layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL changed after the last sign-off runs: registers that serve nothing were removed (``runs/size_account.rst``) and the vector reader clears bit 0 of ``vy`` (``runs/vector_parity.rst``), and the top's grid has a VDD strap over the first rows (``runs/top_ir.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - earlier runs
     - first clean run
     - second clean run
   * - lane setup at SS, hold at FF
     - +41.4 ps, +12.1 ps
     - +20.2 ps, +12.8 ps
     - +20.2 ps, +12.8 ps
   * - top setup at SS, hold at FF
     - +21.3 ps, +12.1 ps
     - +39.0 ps, +12.5 ps
     - +37.5 ps, +13.4 ps
   * - flat insertion delay and skew at SS
     - 360 to 444 ps, 84.3 ps
     - 342.3 to 383.1 ps, 40.8 ps
     - 346.2 to 391.3 ps, 45.1 ps
   * - top's drop by the stand-in, VDD and VSS
     - 0.85%, 0.46%
     - 0.60%, 0.46%
     - 0.67%, 0.68%
   * - placed cells, lane and top
     - 32,043, 33,581
     - 31,914, 32,224
     - 31,914, 32,279

The lane is the same in both clean runs to the picosecond, and so was the top in a trial build of the first run's RTL, so the flow repeats at these thread counts.
The lane's worst setup path now runs in the unpacker (``pixel_row`` to ``quad_sum``), a path that the removals did not touch, so its loss of 21 ps against the earlier layout is the new placement's and not a longer path.
In the second run the top's worst VSS point moved to a row segment that reaches an M5 strap from one side only, which ``runs/top_ir.rst`` lists as a weakness of the grid.

Time and memory
~~~~~~~~~~~~~~~

``build/times/summary.txt`` holds every stage (``scripts/stage_times.py``); the second run gave these.
Peak memory is that of the largest process of a step.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - lane flow, synthesis to final views, with the repair stage
     - 2.1 min
     - 1.0 GB
   * - lane sign-off
     - 12.4 min
     - 5.7 GB
   * - lane floorplan check and scan shift
     - 0.9 min
     - 0.7 GB
   * - top flow, synthesis to GDS
     - 2.0 min
     - 1.5 GB
   * - top sign-off
     - 25.6 min
     - 9.3 GB
   * - top scan shift, flow clock figures, drop stand-in at four piece lengths
     - 13.5 min
     - 2.0 GB
   * - flat timing and clock tree, seven sessions, four at a time
     - 7.8 min
     - 2.6 GB
   * - hand-off views, read-back, size account
     - 1.1 min
     - 0.6 GB
   * - four-state and withdrawn-macro checks
     - 0.4 min
     - 0.1 GB
   * - frame rate, beside the others on one thread
     - 12.7 min
     - 0.4 GB

A release run thus takes about 66 minutes on this machine, and its largest process took 9.3 GB.

Not run
~~~~~~~

The run leaves out what CI runs on every landing alone (the lane's placed netlist proved by the equivalence checker outside sign-off, and the early sign-off of the placed levels), since sign-off's own equivalence check covers the routed netlists.
Sign-off's DRC ran on 220 of the top's 1,100 windows and 39 of the lane's 192, as it draws them.
