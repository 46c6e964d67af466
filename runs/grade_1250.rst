1.25 GHz grade, routed and signed off
=====================================

Both levels of release 2.0 went from the trial's placement (``runs/grade_1250_trial.rst``) through scan stitching, the clock tree, routing, the post-route repair stage, fill and GDS at 0.8 ns, and were signed off with ``signoff/hdr_lane_1250.toml`` and ``signoff/hdr_top_1250.toml``, the top on the routed lane's views.
The figures below come from the development build of commits ``96fca2c`` to ``5347dab`` (``make GRADE=1250``), unless a row names the clean run (``runs/clean_run.rst``).

Closure runs
------------

.. list-table::
   :header-rows: 1

   * - run
     - what it fixed
     - lane
     - top
   * - 1, release 1.2's RTL with the grade's constraints and outline
     - the first routing at 0.8 ns
     - flow +13.7 ps setup, +11.8 ps hold at FF; sign-off PASS but for the run record, which had no row of the grade yet
     - flow +15.7 ps setup; not signed off
   * - 2, release 2.0's RTL
     - the R slice, the AR port register and the re-arm count of the grade's patch
     - unchanged RTL; SIGNOFF PASS, 28 checks, setup +18.5 ps, hold +11.4 ps
     - 24 checks passed, setup +21.2 ps, hold +11.5 ps; open: the locked bench's run that fails at 0.8 ns, with coverage, mutants and its netlist runs, and the drop as a fault of the sign-off command
   * - 3, the top again from the same sources
     - nothing; a check that the top's build and sign-off repeat
     - 
     - the same figures and verdicts

No violation had to be burned down.
Both levels met setup and hold at sign-off on their first routing, the post-route repair stage changed nothing at either level (``eco: changed nothing, the routed database stands as it was``), and every slew, capacitance and fanout check passed.
No RTL change followed the trial.

Worst paths at sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - lane
     - top
   * - setup at SS, functional mode
     - +18.5 ps
     - +21.2 ps
   * - hold at FF
     - +11.4 ps
     - +11.5 ps
   * - setup at FF and TT
     - +242.2 ps, +177.1 ps
     - +200.5 ps, +141.7 ps
   * - flat setup at SS, through the hierarchy (``make GRADE=1250 flat-timing``)
     - +18.5 ps, ``u_lane0/u_blend.ghost_span[1]`` to ``u_lane0/u_blend.stage6_weight_high[11]``
     - across a lane boundary +43.5 ps, ``u_lane0/u_unpack.in_ready_q`` to the read distributor's pin-register gate
   * - flat hold at FF, both modes
     - +11.4 ps
     - 
   * - flat shift mode
     - setup +5,249 ps at SS, hold +11.4 ps at FF
     - 

The lane's worst path is the blend's ghost test, one of the two that the plan expected, with 18.5 ps to spare.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - from, to
     - SS
     - TT
     - FF
   * - top's ``clk`` pin to every register and memory clock pin, flat (``make GRADE=1250 clock-tree-flat``)
     - 341.5 to 402.6 ps, skew 61.1 ps
     - 254.0 to 305.5 ps, skew 51.5 ps
     - 203.2 to 251.6 ps, skew 48.4 ps
   * - a lane's ``clk`` pin to its registers (lane sign-off)
     - mean 208.1 ps, skew 24.9 ps
     - mean 153.2 ps
     - mean 122.4 ps

The limits are 590 ps and 100 ps.
At SS the spine's registers are clocked at a mean of 347.9 ps and the lanes' at 351.9 ps (``make GRADE=1250 top-flat``).

Drop
----

The lane's static drop is 0.229% at sign-off, against 0.6%.
The top's sign-off reads 2.52% on VDD and 3.13% on VSS, at the centre rows of ``u_lane1`` and ``u_lane0``, because it draws each lane's whole current at the middle of its supply pins, as on releases 1.0 to 1.2.
The row ``hdr_top_1250:ir`` carries that fault of the command, and ``make GRADE=1250 top-ir-spread`` stands in:

.. code-block:: text

   top_ir_spread: whole pins       2.519% (17.63 mV)  3.104% (21.73 mV)
   top_ir_spread: 1.35 um pieces   0.827% (5.79 mV)   0.729% (5.11 mV)   (151.924, 25.488)  (158.868, 45.360)
   top_ir_spread: VDD total drop 0.827% top + 0.229% lane = 1.056% (7.39 mV), limit 2.0%, PASS
   top_ir_spread: VSS total drop 0.729% top + 0.220% lane = 0.950% (6.65 mV), limit 2.0%, PASS

With the whole pins, the stand-in gives the sign-off's own figures within 0.03 points.
The drop is higher than release 1.2's 0.67% because the memories draw 2.84 mW in place of 2.5 mW, and the lanes 62.5 mW in place of 55.0 mW.

Power, share and cells
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - power at TT in the workload
     - 62.5 mW, 1.06 mW of it leakage
     - 304.0 mW with the lanes, 0.83 mW of the top's own leakage
   * - SLVT share of the routed netlist
     - 5.5% of 32,746 cells
     - 11.3% of 33,640 cells
   * - cells, synthesized and placed
     - 28,071 and 32,746
     - 21,544 and 33,640
   * - registers, scan
     - 7,505 in 16 chains of at most 470 flops
     - 8,080; 84 chains of at most 470 flops, 38,098 flops in all, every chain shifts through (``make GRADE=1250 top-scan``)
   * - die
     - 114.372 x 159.300 um, 18,219.5 um2, 54.7% utilization after the tree and repair
     - 497.664 x 218.160 um, 108,570 um2
   * - bench throughput
     - 953 pixels a kcycle, goal 905
     - 3,698 pixels a kcycle, goal 3,619

Benches and mutants of the top
------------------------------

The top's bench fails one run at 0.8 ns because of a fault in the locked bench, shown in ``runs/grade_1250_trial.rst``.
Coverage and mutants need every run to pass, so sign-off can't judge them.
A scratch run of sign-off's coverage and mutant checks on a copy of the design description without that run, outside the project, read:

.. code-block:: text

   coverage lines pass 99.917 % (at least 90), 2400 of 2402 covered
   coverage branches pass 99.425 % (at least 90), 865 of 870 covered
   mutants all pass 100 % (at least 85), 30 of 30 caught (3 others proved equivalent, 1 set aside)
   mutants control pass 95 % (at least 70), 19 of 20 caught
   note: survivor 100 (control): rtl/lane/hdr_sad.sv:161: u_lane1.u_sad.next_busy stuck at 1 in '~next_busy'

Survivor 100 is the one that release 1.0's top sign-off left, which changes only timing (``runs/mutant_review.rst``).
These figures are not the sign-off's, and the rows for coverage and mutants stay open.

Three more scratch draws (seeds 1 to 3) on the same eleven runs kept every module that the grade leaves as it is (the lane, ``hdr_vectors``, ``hdr_writeback``, ``hdr_regs`` and the wrappers), so that the mutants fall in ``hdr_read_slice``, ``hdr_read_dist``, ``hdr_fetch``, ``hdr_cfg_cdc`` and the top's glue:

.. list-table::
   :header-rows: 1

   * - seed
     - all mutants
     - control mutants
     - survivors
   * - 1
     - 27 of 30
     - 18 of 20
     - ``hdr_fetch``: setup pick, wait count, round-robin update, and ``ar_pop`` taking ``m_axi_arready`` alone; ``hdr_read_dist``: the reset term of a clock gate's enable
   * - 2
     - 28 of 30
     - 18 of 20
     - ``hdr_fetch``: round-robin pointer, a bit of the first word's offset, setup pick mask, the reset term of a tracker entry's gate
   * - 3
     - 24 of 30
     - 18 of 20
     - ``hdr_fetch``: setup state, descriptor room, first word offset, round-robin pointer, a row bank's gate, the raw load; ``hdr_read_dist``: the reset terms of the skid and beat gates

No mutant inside ``hdr_read_slice`` survived.
``ar_pop`` with ``m_axi_arvalid`` held at 1 differs from the design only while ``bus_enable`` is low, which is inside the core reset, so it reaches no output.
A reset term in a clock gate's enable only clears a data register whose valid flag the reset already clears, so it reaches no output either.
The other survivors lie in release 1.0's logic of ``hdr_fetch``, which the earlier review draws met as changes of arbitration order and timing (``runs/mutant_review.rst``); the two on the first word's offset were not analysed one by one.
The bench is locked for this release, so no test was added for them, and seed 3's 24 of 30 stays below the bar of 26 in this restricted draw.

Sign-off reports
----------------

.. code-block:: text

   SIGNOFF PASS hdr_lane_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        45 of 45 items passed
   FAIL  bench        15 of 16 items passed
           fail run/case=top_first,latency=1,backpressure=50,seed=6,causes=meet: BENCH FAIL: 17 errors
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.5193 % (at most 1.4), 17.6 mV at u_lane1 (185.778, 135.81)
           fail drop/VSS: 3.1337 % (at most 1.4), 21.9 mV at u_lane0 (62.352, 135.807)

The top's verdict with the rows of ``signoff/pending`` is in ``runs/clean_run.rst``.

.. image:: ../doc/images/hdr_lane_1250_routed.png
   :width: 240
   :alt: routed lane of the grade, the memory columns at the west and east edges

.. image:: ../doc/images/hdr_top_1250_routed.png
   :width: 480
   :alt: routed top of the grade, the four lanes over the spine

Not run
-------

* The top's coverage and mutants on the full bench, which the bench's fault stops.
* No full mutant review of the grade; three restricted draws were run, as given above, and their survivors on the first word's offset were not analysed.
