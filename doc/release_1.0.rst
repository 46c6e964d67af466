Release 1.0
===========

Release 1.0 of Singaraja-HDR is the four-lane HDR merge engine in ASAP7 at 1.1 GHz, routed at both levels, with the views that chip integration needs.
Its figures come from the clean sign-off run of commit ``c91333e`` (``runs/clean_run.rst``), and the commits after it hold only that run's records and documents.

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - specification, ports and registers, memory map, integration notes
     - ``doc/spec.rst``, ``doc/interface.rst``, ``doc/memory_map.rst``, ``doc/integration.rst``
   * - RTL of ``hdr_lane`` and ``hdr_top`` with the memory wrappers
     - ``rtl/``
   * - bit-exact model, test cases, benches of both levels, frame-rate bench
     - ``model/``, ``tests/``, ``tb/``
   * - constraints of both modes, floorplan, grid, clock, scan and repair scripts
     - ``flow/``
   * - sign-off configurations, locked limits and the open item
     - ``signoff/``
   * - run records, the table of runs and the recorded sign-off figures
     - ``runs/``

``make signoff`` rebuilds every result from a clean checkout in about 66 minutes on 15 cores, and ``make handoff`` then writes, for each level, the GDS, DEF, LEF, Liberty and SPEF at SS, TT and FF, the netlists and the SDC of each mode into ``build/handoff/``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
   * - ``hdr_lane``
     - SIGNOFF PASS, all 28 checks
   * - ``hdr_top``
     - SIGNOFF OPEN, 28 checks passed, the static drop open as a fault of the sign-off command
   * - scan shift, flat timing, flat clock tree, four-state check, withdrawn macro, Liberty read-back
     - PASS
   * - full 8K frame rate
     - PASS, 8,823,870 cycles start to start, 3.7% inside 8K120

The top is therefore not signed off.

Open item
---------

``hdr_top:ir`` stands in ``signoff/pending`` as a 'tool:' row.
Sign-off draws each lane's whole current at the middle of each of its supply pins, one row across the lane, and reads 3.24% on VDD and 2.13% on VSS against the top's 1.4%.
``make top-ir-spread`` solves the same layout with the lanes' current drawn along their straps, and its figure has settled at pieces of 5.4 um: 0.67% on VDD and 0.68% on VSS, and 0.87% and 0.88% with the lane's own drop, against 2% (``runs/top_ir.rst``).

Known limits
------------

* Above about 150 cycles of read latency the 128-entry read tracker limits the rate.
* The memories have typical views only, so power, the drop and the timing through the memories are estimates.
* The hand-off timing views are pessimistic on setup and hold at the ports by 5.0 to 36.1 ps.
* A row segment of the top's grid between ``u_vec1`` and the high staging memory is fed from one side and holds the worst point of the stand-in's drop.
* Top mutant 109 (the unpacker's held raw-write path) is not reached by the benches' fill order.

Changes since the first full pass
---------------------------------

* A post-route repair stage runs on each level's routed database; in the clean run it found nothing to repair.
* Registers that serve nothing were removed, 19 flops a lane and 67 in the top (``runs/size_account.rst``).
* The predictor clears bit 0 of ``vy``, as the specification gives it (``runs/vector_parity.rst``).
* The top's grid has a VDD strap over the spine's first rows, which took the top's VDD drop on the same placement from 0.85% to 0.61%.
* The planned size is corrected in the specification's size account.
