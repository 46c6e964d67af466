Release 2.0
===========

Release 2.0 of Singaraja-HDR is the 1.25 GHz grade of release 1.2's function.
It serves a camera processor whose ISP, NoC and this block run on one core clock of 0.8 ns at the same insertion delay.
Both levels were implemented anew at 0.8 ns, with the same memories, ports, register map, modes and floorplan structure as release 1.2, which stays the 1.1 GHz part.
The specification of the grade is :doc:`spec` (Release 2.0), and its integration notes are :doc:`integration` (Release 2.0).

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - what it is for
     - where
   * - core period 0.8 ns in both levels' constraints, AXI ports kept at 364 ps, lane links at 40% of the period
     - the shared 1.25 GHz clock, and ports that meet the adjacent NoC router's unchanged paths
     - ``flow/hdr_lane_1250/``, ``flow/hdr_top_1250/``
   * - the R channel behind a full register slice at the pins, the read tracker popping at its output
     - registers every R input at its pin without giving a beat another beat's lane
     - ``eco/grade_1250_rtl.patch`` (``hdr_read_slice``, ``hdr_read_dist``)
   * - the AR queue as a port register and one entry
     - drives ``m_axi_arvalid`` and ``m_axi_araddr`` from flops
     - ``eco/grade_1250_rtl.patch`` (``hdr_fetch``)
   * - the error cause re-arm count at 18 cycles in five bits
     - holds the same time after a reset at the faster clock
     - ``eco/grade_1250_rtl.patch`` (``hdr_cfg_cdc``)
   * - the lane outline from the synthesized area at 52%, 114.372 x 159.300 um, and the top's outline from it
     - room for the cells that the faster clock costs
     - ``flow/hdr_lane_1250/outline.tcl``, ``flow/hdr_top/config.mk``
   * - design descriptions generated from release 1.2's, with the vector read latency of two runs chosen again
     - keeps release 1.2's bench reaching a lane-row start at request gap 1
     - ``scripts/grade_design.py``, ``make GRADE=1250 gap-probe``
   * - sign-off configurations of both levels with the grade's locked limits, and the drop's feed points for the grade's outline
     - the grade's sign-off
     - ``signoff/hdr_lane_1250.toml``, ``signoff/hdr_top_1250.toml``, ``signoff/hdr_top_1250.power.toml``
   * - the cause race and the frame-rate run at the grade's period
     - the project's own checks at 0.8 ns
     - ``make GRADE=1250 cause-race``, ``make GRADE=1250 frame-rate``

Nothing of release 1.2 changes: its RTL, patches, scripts, configurations and make targets build and sign off as before, and ``make signoff`` runs release 1.2 first and then the grade.
The lane's RTL is release 1.2's.
A read response reaches the read logic one cycle later, and the interface's order and contents are unchanged.

How it is built
---------------

``make GRADE=1250`` runs the rules of the 1.1 GHz part on the grade's own sources, constraints, layout settings, sign-off configurations and build folders (``flow/grade_1250.mk``).
``make GRADE=1250 grade-src`` copies release 1.2's sources, applies the grade's patch and writes the design descriptions.
``make GRADE=1250 lane-final`` and ``make GRADE=1250 top-final LANE_VIEWS=final`` take the levels to GDS in ``build/hdr_lane_1250`` and ``build/hdr_top_1250``, ``make GRADE=1250 lane-signoff`` and ``top-signoff`` sign them off, and ``make GRADE=1250 handoff`` writes the views to ``build/handoff_1250``.
``make GRADE=1250 signoff-grade`` does all of this with the project's own checks.

Verdicts
--------

Figures come from the clean sign-off run of commit ``0bdd9c5`` (``runs/clean_run.rst``).

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
   * - ``hdr_lane_1250``
     - SIGNOFF PASS, 28 checks passed and none open; setup +18.5 ps at SS, hold +11.4 ps at FF
   * - ``hdr_top_1250``
     - SIGNOFF OPEN, 24 checks passed, setup +21.2 ps at SS and hold +11.5 ps at FF among them; open: one bench run with its netlist runs, coverage and mutants, and the static drop
   * - scan shift, flat timing, flat clock tree, SLVT share, floorplan targets, four-state check, cause race at 0.8 ns, withdrawn macro, gap-1 probe, hand-off views and Liberty read-back
     - PASS
   * - full 8K frame rate at 1.25 GHz, reads after 114 cycles
     - PASS, 8,824,203 cycles start to start against 10,416,667

The lane is signed off and the top is not.

Open items
----------

Five rows of ``signoff/pending`` hold ``hdr_top_1250`` open.

* The locked top bench fails its run ``case=top_first,latency=1,backpressure=50,seed=6,causes=meet`` at 0.8 ns. The slice's cycle moves the read errors against ``hclk``, the bench's clears that meet a cause then take more trials, and its refused starts begin in a new frame, where it writes ``GEOMETRY`` while that frame's start is pending and then expects the next start to be refused. The specification ignores such a write, and release 1.2's RTL fails the same way at 0.78 ns. The bench is locked for this release, so the run stays open with its synthesized and routed netlist runs (``runs/grade_1250_trial.rst``).
* Coverage and mutants need every bench run to pass, so sign-off can't judge them. Over the other eleven runs the same checks read 99.9% of lines, 99.4% of branches and 30 of 30 and 19 of 20 mutants, in a scratch run that is not a sign-off figure (``runs/grade_1250.rst``).
* The static drop is open as a fault of the sign-off command, which draws each lane's whole current at the middle of its supply pins: 2.52% on VDD and 3.13% on VSS. ``make GRADE=1250 top-ir-spread`` draws it along the straps and reads 0.83% and 0.73%, and 1.06% and 0.95% with the lane's own drop, against 2%.

Known limits
------------

* The limits of release 1.2 stand (``doc/release_1.2.rst``).
* The gap-1 start of release 1.2's fault is met in two runs, each once, at one phase of a vector read latency of 25 cycles; the next is at 33 (``runs/grade_1250_trial.rst``).
* The cause race does not catch a re-arm count from 7 to 17 at 0.8 ns, and the bench models neither a metastable synchronizer nor a one-cycle core reset, so the count's margin in hardware rests on the analysis in :doc:`spec` (Release 2.0).
