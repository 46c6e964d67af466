Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it.
A second set of cases came from a later reading of the plan.
The error cause register of release 1.1 was reviewed the same way by one reviewer, who was given the requirements, the plan with the new register and the released RTL and documents.
Its fifth row came from simulating the reset races of the patched RTL.
The fix of the vector request gap in release 1.2 was reviewed by one reviewer, who was given the requirements and the plan with the fix, and worked it through every gap value, the resets, the ECO's start database and the budgets.
The 1.25 GHz grade of release 2.0 was reviewed by one reviewer, who was given the requirements, the plan with the grade, the released project and the locked limits of release 1.2, and worked the grade through normal operation at 0.8 ns, the resets, the clock ratios and the budgets.
Each row gives the failing case, its severity, the fix that the specification now holds, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - 1. A lane's link drains one 128-bit word a cycle, so bursts of two or three beats to one lane held ``m_axi_rready`` low for 6.5 cycles a region row; four lanes needed 704 to 896 R cycles a 566-cycle slot.
     - serious
     - Single aligned beats under one ARID, in-order tracker, issue spacing, ``tile_req`` only on free buffers.
     - top bench ``+case=top_workload +latency=100``: 3,637 pixels a kcycle over a full-width frame; assertion ``read_channel_open`` in ``hdr_read_dist``, active in every top run
   * - 2. A raw link word needs two writes into its 64-bit macro, so block 0's search could start only at word 257 and the hidden latency fell from 118 to 53 cycles.
     - serious
     - Raw row ``r`` follows region row ``r`` in the fill, and a raw word queue hides the second write.
     - lane bench ``+case=lane_workload +latency=100``: 945 pixels a kcycle; the bench's assertion that ``in_ready`` stays high during a fill
   * - 3. A three-beat region burst crossed a 4 KB boundary (lane 1's tile at x = 2,048 with a 15,360-byte stride).
     - serious
     - Every read is one aligned 64-byte beat.
     - top bench ``+case=top_edges``, in which 19 region rows straddle a 4 KB page; the memory model asserts that no access crosses one
   * - 4. BFP rounding of 65,535 at shift 1 and 16,777,215 at shift 9 carried to 2^15 and wrapped to zero.
     - serious
     - Mantissas saturate at 32,767.
     - model test ``test_pack_saturates_at_full_scale``; lane bench ``+case=lane_bfp_max``
   * - 5. Clamping the region at the frame edges moved candidates outside it (about 1,000 tiles a frame).
     - serious
     - Candidates are relative to the tile and predictor, the descriptor carries the clamped origin, and a candidate outside the frame gets 0xFFFF.
     - model test of the clamp at every edge; lane bench ``lane_edge_west``, ``lane_edge_east`` and ``lane_narrow_west``; top bench ``top_edges``
   * - 6. On flat tiles the best of 128 noisy SADs is random, so predictors drifted; the first frame searched a reference that does not exist.
     - serious
     - Predictor clamp, motion penalty, strict-less replacement, zero vectors in the first frame, luma clipped at the saturation level times the gain.
     - model tests of a static flat scene and a moving edge; top bench ``+case=top_multi`` (three frames: flat tiles keep zero vectors, the edge is found)
   * - 7. An AHB access in the first cycle after its reset was lost behind a reset synchronizer.
     - serious
     - ``ahb_hresetn`` is used directly as a synchronous reset with the AHB budget.
     - top bench ``+case=top_first +reset=ahb``
   * - 8. A core reset completed AXI handshakes on its first edge, and a stale start handshake reran a frame.
     - serious
     - AXI valids and readies are gated by the asynchronously asserted reset; both handshakes clear on either reset.
     - top bench ``+case=top_edges +reset=core``, with assertions that no AXI handshake completes while ``rst_n`` is low
   * - 9. The IR split gave the lane 0.8% and the top 1.2%, against drops estimated at about 0.2% and 1% from the macros alone.
     - serious
     - Lane 0.6% and top 1.4%; bumps on a 40 um pitch fed along each pad.
     - lane sign-off: 0.20% static drop (``runs/lane_signoff.rst``); top: 0.85% on VDD with the lanes' current drawn along their straps (``make top-ir-spread``), where the top's sign-off, which draws it at the middle of each lane supply pin, reads 3.24% and stays open (``runs/top_signoff.rst``)
   * - 10. Clock gates closed during a synchronous reset, so gated registers left reset unknown.
     - serious
     - Gates are forced open while their domain is in reset.
     - ``make xcheck`` (``runs/xcheck.rst``)
   * - 11. The staging load was miscounted.
     - minor
     - Recounted: about half the cycles of each staging macro at full rate.
     - none needed
   * - 12. A lane's tile row of 60 tiles does not fill whole vector beats.
     - minor
     - Each lane's vector row is laid out for 64 tiles and the last beat has zero strobes.
     - model; top bench ``top_edges``
   * - 13. ``SAD_WIDTH`` 40 adds cells but no speed.
     - minor
     - The parameter takes 32 or 48.
     - ``runs/lane_count.rst``: 26,852 cells at 32, 30,201 at 48
   * - 14. The top's buffers and tracker add flops.
     - minor
     - The top's chain count follows its flop count at 450 a chain.
     - lane: 16 chains of at most 469 flops; top: 20 chains of at most 390 (``runs/top_place.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - 1. The issue spacing counted other lanes' beats, so the last lane with reads left waited for ever; counting cycles instead let a late beat and an early one arrive back to back and overwrite the beat register.
     - serious
     - Idle cycles count toward the spacing, and an R beat waits in the pin register with ``m_axi_rready`` low while its lane's beat register holds words.
     - every top run ends with one lane left, lane 3 starting last; ``+case=top_edges +backpressure=70 +latency=7`` with random R timing; assertion ``read_channel_open``
   * - 2. Block 0's search starts after 192 words, but at the bottom tile row the clamp makes its first pass read region rows 8 to 23, which have not arrived.
     - serious
     - Before each ``dy`` pass the search waits until the plane rows that the pass reads are written.
     - lane bench ``+case=lane_edge_east +backpressure=60 +gaps=30`` (bottom tile row, clamped region)
   * - 3. A design that just meets 905 pixels a kcycle takes 9,165,083 cycles a frame, leaving 1.4 us for the frame's start, drain and software restart.
     - serious
     - A lane's buffer is released when block 1 of its tile's merge starts, and the next tile's fill follows that merge row by row, so the read latency no longer adds to the tile time. Start-to-start over three full 8K frames takes 8,823,870 cycles with spread vectors and 8,799,299 on a still scene, 3.7% and 4.0% inside 8K120.
     - ``tests/run_framerate.sh`` (``runs/frame_rate.rst``)
   * - 4. After an AHB reset alone, the old frame's completion was taken for the new frame's.
     - serious
     - A frame running at an AHB reset ends without ``DONE``, and a start is held until the core is idle.
     - top bench ``+case=top_first +reset=ahb``
   * - 5. An AHB reset during the copy of the settings could start a frame on a mixture of programmed and default settings.
     - serious
     - The core checks for four cycles after the copy that no AHB reset overlapped it, and discards the copy and the start if one did.
     - top bench ``+case=top_first +reset=start``: 24 AHB reset pulses from 1 to 3 ``hclk`` cycles after ``START`` and one at 40 cycles

Release 1.1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - 1. A core reset cleared the causes before the register side took them. With a launch at a ``clk`` edge and ``rst_n`` asserted 0.4 ns later, the reset cleared ``error_request`` and a reset launch register at 1.8 ns, but the unreset ``u_error_request_sync`` had already caught the request, so ``INT_STATUS.ERROR`` and ``irq`` rose at 8.5 ns with ``ERROR_CAUSE`` zero. A launch register released at the acknowledge loses its data the same way, because the sample falls 2.5 ns after ``error_seen`` rises.
     - serious
     - The launch register loads only when an error request is raised, and neither reset clears it.
     - top bench ``+case=top_edges +reset=core +backpressure=20 +seed=3 +causes=core``: R errors with ``rst_n`` asserted within eight cycles of the launch, which check that ``ERROR_CAUSE`` holds ``READ`` and the lane whenever ``ERROR`` is set; assertion ``error_has_cause`` in ``hdr_regs``; ``make cause-race``
   * - 2. A one-cycle AHB reset let a cut request through without its cause. With ``ahb_hresetn`` low for one ``hclk`` edge and a launch just before ``ahb_in_reset`` reached the core, the reset set ``error_seen``, which then took the synchronizer's old low and re-armed, so ``ERROR`` rose two edges after the reset with no cause. ``done_seen`` takes the same path, so a completion crossing at a short AHB reset raises ``DONE`` after it.
     - serious
     - The interface states what a request that crosses either reset does, for ``DONE`` and ``ERROR`` alike, and the causes arrive with the error.
     - top bench ``+case=top_first +reset=ahb +causes=ahb``: a one-cycle ``ahb_hresetn`` just after an error launch and just after a completion launch, and read errors in the 15 ``clk`` cycles after it
   * - 3. ``DECODE`` could not be derived from the collected causes, and EXOKAY set ``ERROR`` with no cause. ``read_error`` and ``write_error`` are any response other than OKAY, so SLVERR and DECERR merged before the crossing, and an EXOKAY (2'b01) set ``ERROR`` while ``READ`` was defined for SLVERR and DECERR only.
     - serious
     - ``READ`` and ``WRITE`` mean any response other than OKAY, and a DECERR flag is registered beside ``read_error`` in ``hdr_read_dist`` and beside ``write_error`` in ``hdr_writeback``.
     - top bench ``+case=top_first +causes=responses``: EXOKAY, SLVERR and DECERR on R and on B
   * - 4. The frozen placement check would fail on the ECO as planned. The routed top of release 1.0 is filled, so sites are free only once fill is removed, and the repair stage relocks only cells whose master is unchanged, so a resized start cell could move in legalization.
     - serious
     - Every start cell is locked and kept out of repair, so none is resized or moved, and new buffers go on new nets only. The fill cells taken out are listed by name in the ECO's record. The frozen check counts no fill cell and refuses an exception that matches no change, so they need no exception in its table.
     - the frozen check of the ECO's sign-off, with placement kept, and its goals of no start cell moved, removed or resized
   * - 5. A short AHB reset let a new error overwrite the causes of a cut one while the register side took them. The reset clears ``error_request`` and lets ``error_seen`` fall for a cycle, so the core saw the acknowledge drop while the cut request was still crossing. An error response of the running frame could then launch a new request and reload ``cause_launch`` before the register side sampled it, so the cut request's causes were lost, and as late as 0.7 ns before the sample, inside the crossing's one-period bound, so that the sample could take bits of both requests or none.
     - serious
     - A re-arm count holds the acknowledge that the launch logic sees high for 15 ``clk`` cycles after either reset ends, so the register side has taken the cut request before the next launch.
     - ``make cause-race``: 47,040 error launches swept against one- and two-cycle AHB resets and core resets over the clock phases, with and without further errors after the reset, on ``hdr_cfg_cdc`` and ``hdr_regs``; without the count it fails with the wrong causes in 1,797 launches and a reload 696 ps before the sample

Release 1.2 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - 1. The plan did not show which next-state bits the fix changes, so an ECO on one cone could fail equivalence. Had release 1.1 loaded anything but 1 at a start at gap 0, the fix would change bits 2:1 too, and an ECO of bit 0's cone alone would differ from the patched RTL at the first start of every frame.
     - serious
     - The plan quotes release 1.1's start expression (gap 0 loads 1, gap ``k`` loads ``k - 1``), so that only a start at gap 1 moves, from 3'b000 to 3'b001. The differing bits are listed by equivalence before the script is written, and the new term lies inside the synchronous reset.
     - ``make vec-diff``: bit 0 of ``u_vectors.request_gap`` alone, with the gap at 1 in the counterexample (``runs/eco_vector_request.rst``); ``equiv`` of release 1.2's sign-off; ``make xcheck``: a core reset in a start cycle loads gap 0 with no request and no unknown
   * - 2. The rule named fields that the read tracker does not hold and that a netlist run cannot see. A tracker entry holds the lane and the kind of a read, not its row or beat, and a check built on ``request_row`` can't elaborate on a netlist. Release 1.2's bench on release 1.0 also fails on the error cause checks, so a failure there proves nothing about the vector address.
     - serious
     - The rule is stated at the AXI port (each R beat pairs with its AR, each lane-row's vector beats once and in order, each tile's reads at its own addresses, each write in one record), and ``make bench-findings`` runs each release with its own bench and expects the port check's message at the stale read.
     - the port check in every run of the top bench, seen failing on release 1.1's RTL at the stale read; ``make bench-findings RELEASE=1.0`` and ``RELEASE=1.1``
   * - 3. The audit of the other request generators was promised inside an ECO of fixed size. A lag found in the fetch or the write-back would need a register stage or a next-state address, flops and cones that a 20-cell ECO without flops has no step for, and the vector unit's own beat advance was left off the list.
     - serious
     - The audit comes before the ECO script, with each generator's result recorded. A fault found there becomes its own ECO item, with its own run, size, scan and clock steps and review. The beat advance is on the list: a grant loads 7, which leaves six cycles for the address.
     - the audit in ``runs/eco_vector_request.rst`` (Other request generators): no other generator has the pattern; assertion ``request_address_loaded`` in ``hdr_vectors``, active in every top run of release 1.2
   * - 4. The ECO started from a database that release 1.1 does not sign off. Release 1.1 signs off its filled final database, so a start before fill is a database that no sign-off saw, and the frozen table would compare against another layout.
     - serious
     - The ECO starts from release 1.1's final, filled database, takes out fill by name only where the gates go, fills those gaps again, and names the removed fill in its record.
     - the ``frozen`` check of release 1.2's sign-off against release 1.1's routed top, with ports, pins, pin order, outline and placement kept, and its goals
   * - 5. The cost of the fix was argued from a frame time that the plan does not derive. The plan's own tile schedule at a SAD width of 32 gives 568 cycles a slot and 9,201,600 cycles a frame, over the limit, while the measured frame takes 8,823,870 cycles.
     - minor
     - The plan cites the measured frame time with its run, and argues the cost from the vector prefetch, which runs a tile row ahead, so that the extra cycle of a start reaches the frame time only at frame start. The specification's schedule governs.
     - ``tests/run_framerate.sh`` on release 1.2's RTL in the clean run

Release 2.0 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - 1. A register on ``m_axi_rvalid`` in front of the read tracker would give a beat the previous beat's lane. With beats for lane 0 at cycle t and lane 1 at t+1, a pop taken from the registered valid pops the head at t+1 and tags the beat of t+1 with lane 0, so lane 0's fill advances twice, lane 1's not at all, and an error on that beat sets ``READ_LANE`` bit 0.
     - serious
     - A stage inside a valid/ready loop holds a transfer. It is a full register slice (valid, data and response together, held while blocked, counted as a second skid entry), and the tracker pops and names the lane at the slice's output. Its flops are counted in area, scan, clock tree and hold.
     - the top bench's workload and lane-cause runs, which pass beats of different lanes back to back, with the port check, on release 2.0's RTL and netlists (sign-off of ``hdr_top_1250``); assertions ``read_pop_at_slice``, ``read_beat_tracked``, ``read_occupancy`` and the slice's own in every top run
   * - 2. The error cause's re-arm count holds too little time at 0.8 ns, and its test runs at 0.909 ns. The count of 15 ``clk`` cycles holds 15.45 ns with the synchronizer at 0.909 ns but 13.6 ns at 0.8 ns, and ``tests/cause_race_tb.sv`` fixed its period at 909 ps.
     - serious
     - Every count that bounds ``hclk``-domain time in ``clk`` cycles is sized again in nanoseconds: the re-arm count becomes 18 in five bits (16.0 ns), and the alive count and the start check are shown to hold (Specification, Release 2.0). The cause race takes its period from the run.
     - ``make GRADE=1250 cause-race`` at 0.8 ns, with every synchronizer catching a change near a clock edge early or late at random and with one-cycle core resets: 78,939 trials pass. ``make GRADE=1250 cause-race-counts`` fails every count up to 7 and passes 8 to 18, against a need of 7.4 ns that corrects the first analysis's 8.2 ns (Specification, Error causes; ``runs/grade_1250.rst``)
   * - 3. An AXI budget of 40% of the new period would be kinder than the requirement. The requirement gives 364 ps to the adjacent NoC router, and 40% of 0.8 ns is 320 ps, so a port closed to 320 ps could miss by 44 ps at integration, and 480 ps inside left out the 30 ps of uncertainty.
     - serious
     - The grade keeps 364 ps for input and output delay, which leaves 406 ps inside, and every AXI input and output is registered at its pin.
     - the ``slack`` and ``sdc`` checks of ``hdr_top_1250`` against the grade's locked limits
   * - 4. A lane outline cap of 19,000 um2 would not hold the area it claimed. From the lane's own derivation, 15% more cell area needs a core of 18,794 um2 and a die of about 19,400 um2.
     - minor
     - No outline cap is locked for the grade. The outline comes from the first 0.8 ns synthesis at 52%, and its die area joins the limits as a goal after the trial.
     - the trial's record of cell area, macro area and outline (``runs/grade_1250_trial.rst``), and the lane's floorplan check
   * - 5. The locked bench would stop reaching release 1.2's fault case. Only the two runs at a vector latency of 26 start a lane-row at request gap 1, at one phase, and any stage on the read path moves that phase.
     - serious
     - The vector latency of those two runs is chosen again on release 2.0's RTL at 0.8 ns. A probe outside the sign-off bench counts the starts at gap 1 and fails when there are none, and ``make bench-findings`` runs on release 2.0.
     - ``make GRADE=1250 gap-probe`` and ``make bench-findings RELEASE=2.0`` (``runs/grade_1250_trial.rst``)

