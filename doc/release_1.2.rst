Release 1.2
===========

Release 1.2 of Singaraja-HDR mends a data fault of the vector reads, made as a functional ECO on the routed top of release 1.1.
In releases 1.0 and 1.1 a lane-row of vector reads that started in the last cycle of the request gap went out with the previous lane-row's last beat address in place of its own beat 0, so that lane's tiles were predicted from another lane-row's vectors and their merged words were wrong (:doc:`spec`, Vectors).
A start now waits at least one cycle, so the address has loaded before the request goes out.
The lane's netlist and layout do not change, and neither does any register or port.

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - where
   * - a start of a lane-row loads a request gap of 1 where the gap is 0 or 1; an assertion holds ``vec_req_valid`` low in the cycle after a request field loads
     - ``eco/vector_request_rtl.patch``, :doc:`spec` (Vectors)
   * - the rule at the AXI port: each R beat pairs with its AR, each lane-row's vector beats are read once and in order, each tile's rows at its own addresses, and each write belongs to one record, in whatever cycle a request starts
     - :doc:`spec` (Vectors), :doc:`interface` (Top ports)
   * - the top bench checks that rule at the ports in every run, and a run of release 1.2's bench starts a lane-row in the last cycle of the gap on purpose
     - ``tb/``, ``eco/vector_request_bench.patch``
   * - the list of differing next-state bits of release 1.1's netlist against the twice-patched RTL, which names bit 0 of the gap alone
     - ``make vec-diff``, ``runs/eco_vector_request.rst``
   * - the ECO on release 1.1's final database: three gates in front of the gap's bit 0, in fill taken out by name, with every start cell locked
     - ``flow/hdr_top/eco_vector_request.tcl``, ``runs/eco_vector_request.rst``
   * - the ECO's sign-off configuration, with the top's locked limits, a frozen table against release 1.1's top and its own goals
     - ``signoff/hdr_top_eco_vectors.toml``
   * - a four-state check of ``hdr_vectors`` with a start in the last cycle of the gap and a core reset in a start cycle
     - ``make xcheck``, ``tests/hdr_vectors_xcheck_tb.sv``
   * - the warped-read assertion checks only issues whose four cycles hold no lane reset, so it holds across a core reset of any length, and the lane's sign-off reads the lane RTL of this release's copy
     - ``eco/read_bound_rtl.patch``, ``signoff/hdr_lane.toml``, ``runs/read_bound_reset.rst``
   * - the top bench's core reset run pulses ``rst_n`` over one and two ``clk`` edges at 16 phases while the lanes merge, then runs a whole frame
     - ``eco/read_bound_bench.patch``

Nothing of releases 1.0 and 1.1 changes: their RTL, scripts, patches and sign-off configurations stay, and ``make`` still builds both, release 1.1 as the ECO's start.
``make signoff`` builds releases 1.0, 1.1 and 1.2 in turn, signs off the lane and release 1.2's top, and runs the project's checks on release 1.2.
``make eco-signoff LANE_VIEWS=final`` and ``make top-signoff LANE_VIEWS=final`` still sign off releases 1.1 and 1.0.
``make handoff`` writes release 1.2's views.

Verdicts
--------

Figures come from the clean sign-off run of commit ``e4c153a`` (``runs/clean_run.rst``).

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
   * - ``hdr_lane``
     - SIGNOFF PASS, 28 checks passed and none open
   * - release 1.2's top, ``signoff/hdr_top_eco_vectors.toml``
     - SIGNOFF OPEN, 29 checks passed with ``frozen``, ``equiv``, ``rtl``, ``mutants`` and ``goals``, the static drop open as a fault of the sign-off command
   * - differing next-state bits before and after the ECO (``make vec-diff``, ``make vec-diff-after``)
     - PASS: bit 0 of ``u_vectors.request_gap`` alone before, none after
   * - scan shift, flat timing, flat clock tree, four-state check, reset race of the causes, withdrawn macro, hand-off views and Liberty read-back
     - PASS
   * - full 8K frame rate
     - PASS, 8,823,870 cycles start to start on release 1.2's RTL, as on release 1.1

The top is therefore not signed off.

ECO
---

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - result
   * - cells added
     - at most 20
     - 3: ``AND4x1``, ``INVx1`` and ``AO21x1`` in front of the gap's bit 0
   * - start cells moved, removed or resized
     - none
     - none
   * - fill cells taken out
     -
     - 3, named in the ECO's record, and 6 put back in the gaps
   * - registers, clock pins and scan chains
     - unchanged
     - 7,565 registers and 7,575 clock pins, 84 chains of at most 470 flops, as on release 1.1
   * - setup at SS and hold at FF, sign-off
     - no negative slack
     - +36.8 ps and +13.4 ps, as on release 1.1

Open item
---------

``hdr_top_eco_vectors:ir`` stands in ``signoff/pending`` as a 'tool:' row, with the rows of releases 1.0 and 1.1.
Sign-off draws each lane's whole current at the middle of each of its supply pins and reads 3.24% on VDD and 2.13% on VSS against the top's 1.4%, as on the earlier releases.
``make top-ir-spread`` draws it along the lanes' straps on the same layout and reads 0.67% on VDD and 0.68% on VSS, and 0.87% and 0.88% with the lane's own drop, against 2%.

The fault in earlier releases
-----------------------------

.. list-table::
   :header-rows: 1

   * - release
     - stale vector read
     - ``make bench-findings``
   * - 1.0
     - present
     - fails at the port check's message for the stale read
   * - 1.1
     - present
     - fails at the port check's message for the stale read
   * - 1.2
     - mended
     - passes

With release 1.0 or 1.1, a frame's merged words and vectors are wrong whenever a lane-row starts in the last cycle of the gap, which depends on the memory's read timing, and software has no means to avoid it.
Take release 1.2's views in place of theirs.

Known limits
------------

* The limits of release 1.1 stand (``doc/release_1.1.rst``), but for the stale vector read, which this release mends.
* Release 1.2's bench meets a start at gap 1 in two runs, each once, at one phase of a vector read latency of 26 cycles found by a scan. A change that moved the design's timing by a cycle would need the latency chosen again.
* No run has a lane waiting on an odd half of its vectors that is still filling, so a fault there would go unseen (``runs/mutant_review.rst``).
