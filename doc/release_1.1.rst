Release 1.1
===========

Release 1.1 of Singaraja-HDR adds the error cause register ``ERROR_CAUSE`` to the top, made as a functional ECO on the routed top of release 1.0.
Software can now tell a refused start, a failed read and a failed write apart, and see which lanes' reads failed (``doc/interface.rst``, Error causes).
The lane does not change.
Its figures come from the clean sign-off run of commit ``dc20d37`` (``runs/clean_run.rst``), and the commits after it hold only that run's records and documents.

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - where
   * - ``ERROR_CAUSE`` at 0x064, W1C: ``REFUSED``, ``READ``, ``WRITE``, ``DECODE`` and ``READ_LANE``, set in the cycle that sets ``INT_STATUS.ERROR``
     - ``doc/interface.rst``, Error causes
   * - the causes cross from ``clk`` to ``ahb_hclk`` beside the error request, from a launch register that neither reset clears
     - ``doc/spec.rst``, Error causes
   * - no new error request for 15 ``clk`` cycles after either reset ends, so that a request that a reset cut keeps its causes
     - ``doc/spec.rst``, Error causes; ``make cause-race``
   * - what a completion or error that is crossing a reset does afterwards
     - ``doc/interface.rst``, Requests crossing a reset
   * - the RTL and bench change as patches that ``make`` applies to a copy
     - ``eco/``
   * - the ECO on the routed database: the new cells in sites freed from fill, scan, clock sinks on existing leaves, repair on new nets, incremental routing
     - ``scripts/eco_patch.py``, ``flow/hdr_top/eco_error_cause.tcl``, ``runs/eco_error_cause.rst``
   * - the ECO's sign-off configuration, with the top's locked limits, a frozen table and its own goals
     - ``signoff/hdr_top_eco.toml``
   * - cause trials in seven of the top bench's twelve runs, among them read errors in the 15 ``clk`` cycles after a short AHB reset
     - ``eco/error_cause_bench.patch``, ``runs/error_cause_bench.rst``
   * - the ECO's sign-off draws its mutants with seed 2, which puts five of them into the new logic, where the default draw puts none
     - ``Makefile`` (``ECO_SIGNOFF_SEED``), ``runs/error_cause_bench.rst``

``make signoff`` builds the lane, release 1.0's routed top as the ECO's start, and the ECO, then signs off the lane and the ECO'd top and runs the project's checks on the ECO'd top and the patched RTL.
``make handoff`` writes release 1.1's views: the ECO'd top and the unchanged lane.
Release 1.0's own sign-off configuration, ``signoff/hdr_top.toml``, still runs on its database (``make top-signoff LANE_VIEWS=final``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
   * - ``hdr_lane``
     - SIGNOFF PASS, 28 checks passed and none open
   * - the ECO'd top, ``signoff/hdr_top_eco.toml``
     - SIGNOFF OPEN, 29 checks passed with ``frozen``, ``equiv`` and ``goals``, the static drop open as a fault of the sign-off command
   * - scan shift, flat timing, flat clock tree, four-state check, reset race of the causes, withdrawn macro, Liberty read-back
     - PASS
   * - full 8K frame rate
     - PASS, 8,823,870 cycles start to start on the patched RTL

The top is therefore not signed off.

ECO
---

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - result
   * - cells added
     - at most 250
     - 211: 32 scan flops, 157 logic cells, 22 repair buffers
   * - start cells moved, removed or resized
     - none
     - none
   * - fill cells taken out
     -
     - 212, listed by name in the ECO's record
   * - longest scan chain
     - at most 500
     - 470, in a lane; the top's grew to 398 at most
   * - setup at SS and hold at FF, sign-off
     - no negative slack
     - +36.8 ps and +13.4 ps, against +37.5 ps and +13.4 ps on release 1.0

Open item
---------

``hdr_top_eco:ir`` stands in ``signoff/pending`` as a 'tool:' row, re-measured on the ECO'd layout and tried again with the installed sign-off command before it was kept.
Sign-off draws each lane's whole current at the middle of each of its supply pins and reads 3.24% on VDD and 2.13% on VSS against the top's 1.4%, as on release 1.0.
``make top-ir-spread`` draws it along the lanes' straps on the same layout and reads 0.67% on VDD and 0.68% on VSS, and 0.87% and 0.88% with the lane's own drop, against 2%.

Known limits
------------

* Above about 150 cycles of read latency the 128-entry read tracker limits the rate.
* The memories have typical views only, so power, the drop and the timing through the memories are estimates.
* The hand-off timing views are pessimistic on setup and hold at the ports.
* The post-route repair stage of release 1.0 (``flow/common/eco_route.tcl``) takes the slack of the last path group in its timing summary, not the least of all groups, so it could skip a repair that another clock needs. Sign-off judges the slack on its own, and in the clean runs it found every group met. The script is frozen with release 1.0 and stays as it is; the ECO script takes the least slack over all groups.
* A row segment of the top's grid between ``u_vec1`` and the high staging memory is fed from one side and holds the worst point of the stand-in's drop.
* One ``INT_STATUS.ERROR`` can carry the causes of several responses, and then ``DECODE`` does not tell whether the read or the write was DECERR.
* Top mutant 109 (``held_buffer`` of the unpacker stuck at 1) still survives release 1.0's sign-off. It changes an output only when a raw plane write is held back behind a region write, and neither the top's fill order nor any timing of the lane's fill link reaches that: the raw word queue of four words drains a raw row before a region write can meet it, and gaps only widen the distance. Probe runs saw it in none of some 450 top runs and 516 lane runs with latencies, backpressure and link gaps swept (``runs/error_cause_bench.rst``, ``runs/mutant_review.rst``).
* A vector read can go out with the previous lane-row's address, found by the mutant review after the release (``runs/mutant_review.rst``, Findings). It was seen at 20 cycles of read latency with the write channels held, on a frame of one tile a row, and ``make bench-findings RELEASE=1.1`` shows it; release 1.2 mends it (``doc/release_1.2.rst``).
* A re-arm count of 11 to 14 in place of 15 passes the top bench, which can't time ``ERROR`` closer than two ``hclk`` periods, and the count after a core reset has no bench case, because no frame runs then. ``make cause-race`` covers only counts of 5 and less at 0.909 ns (``runs/grade_1250_trial.rst``), so a count from 6 to 14 passes every check, and the margin of 15 rests on the analysis in the specification (Error causes).
